==============
Agena-CRE Runs
==============

Every run that decided something is listed below. Runs on a working tree
name the commit that the tree was based on. Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 32 ps of setup uncertainty.

=========  =====================  ============  ==========  ===========  ==========  ==========  =========  ==============  ===============
Run        Stage                  Source        WNS (ps)    TNS (ns)     Hold (ps)   Overflow    DRC        Area (um2)      Record
=========  =====================  ============  ==========  ===========  ==========  ==========  =========  ==============  ===============
S-SYN-1    slice synthesis        a5a3d50 (1)   n/a         n/a          n/a         n/a         n/a        8,574 cells     slice_first.rst
S-PL-1     slice placement        a5a3d50 (1)   -225.6      -68.2        +22.2       not routed  not run    8,498 (60%)     slice_first.rst
S-CTS-1    slice clock tree       a5a3d50 (1)   -161.8      -52.7        +31.1       not routed  not run    n/a             slice_first.rst
T-SYN-1    top synthesis          a5a3d50 (1)   n/a         n/a          n/a         n/a         n/a        13,896 cells    top_first.rst
T-PL-1     top placement          a5a3d50 (1)   -785.7      -519.4       +11.3       not known   not run    669.8 x 241.9   top_place_first.rst
B-1        RTL bench, 9 runs      a5a3d50 (1)   n/a         n/a          n/a         n/a         n/a        n/a             bench_first.rst
B-2        RTL bench, 9 runs      249fca6 (2)   n/a         n/a          n/a         n/a         n/a        n/a             bench_first.rst
=========  =====================  ============  ==========  ===========  ==========  ==========  =========  ==============  ===============

(1) Working tree after commit a5a3d50, from RTL snapshots taken while the
adder was still changing. These figures are of no committed state. Later
rows repeat the runs on commits.

(2) Commit 249fca6 with the credit-loop change to the ingress, committed
next.

The bench was repeated through ``signoff run --only lock,design,bench`` on
commit 4e2b5ef (run CI-4e2b5ef). Both levels passed every run, with
``bench_throughput_gbps`` 382.3 and ``bench_same_address_cycles`` 8, in
178 s (top) and 180 s (slice) including the build.

The mutant check ran in CI on commit b440dc4 (run CI-b440dc4). At the top
27 of 30 mutants over all modules and 17 of 20 in control logic were
caught. At the slice level 19 of 30 over all modules were caught, against
a bar of 26, and the control draw passed. The CI run of commit 6324c92
repeated both, with the top passing and the slice score open.

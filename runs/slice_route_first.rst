=========================
Slice: first route to GDS
=========================

The slice was taken from synthesis to a routed GDS at four threads. The
first pass, on the RTL of commit bf35f0b, served to debug the clock tree
and repair steps and was stopped in detailed routing when the adder's new
register plan (commit 4382b2c) was merged. The second pass, on the merge
commit f74016c, ran every stage to the GDS. Setup figures are at the slow
corner with 5% OCV and 32 ps of setup uncertainty, hold figures the worse
of the slow and fast corners with the flow's 10 ps hold margin included in
the repair target.

1. Clock tree
=============

The tree builder gives macros a tree of their own. The four macros' clock
pins (``rclk``, ``wclk``) are therefore taken off the clock net before the
tree is built (``flow/common/pre_cts.tcl``) and joined afterwards to the
leaf net whose buffer lies nearest to each pin (``post_cts.tcl``). The tree
is built of ``BUFx12_ASAP7_75t_L`` only, and its wires are estimated with
M5's resistance (``parasitics.tcl``). After the tree the constraints are
read again, so that the port budgets count from the built tree, and setup
and hold are repaired at both corners.

::

    Macro clock pins taken off the clock net: 8
      bank0.high_macro/wclk                on clknet_leaf_125_clk
    [INFO CTS-0018]     Created 677 clock buffers.
    [INFO RSZ-0032] Inserted 1050 hold buffers.
    worst slack max 0.53
    worst slack min 10.05

The stages of both passes are compared below. S-SYN-6 and S-PL-6 ran on
commit bf35f0b, S-CTS-4 and the global route of S-RT-1 on commit b0b817e,
and the second pass (S-SYN-7 to S-RT-2) on commit f74016c. S-PL-6 gave
the same figures as run S-PL-2 in the adder's register-plan
record, and S-PL-7 the same as its S-PL-3. Slack at placement is taken
with ideal clocks, before any hold repair. At the tree and at global
route it is the repair's last line, read after its detailed placement.

===================  ================  ================  ================  ================
Figure               S-PL-6            S-PL-7            S-CTS-4           S-CTS-5
===================  ================  ================  ================  ================
Cells at synthesis   79,505 (S-SYN-6)  80,430 (S-SYN-7)
Setup WNS (ps)       -16.2             +22.6             +1.3              +0.5
Setup TNS (ns)       -0.039            0                 0                 0
Hold WNS (ps)        40 endpoints      57 endpoints      +10.0             +10.1
                     failing           failing
Hold buffers                                             1,062             1,050
Cell area (um2)      8,565 (56%)       8,626 (56%)       8,752 (58%)       8,819 (57%)
===================  ================  ================  ================  ================

Setup before the repair after the tree was -45.6 ps (S-CTS-4, 71
endpoints) and -0.2 ps (S-CTS-5, one endpoint). The tree of S-CTS-5 has
677 buffers in five or six levels, with insertion between 198 and 240 ps
at the slow corner.

Global routing had no overflow in either pass. Its repair, with
parasitics from the global routes, started from a worse figure than the
tree's, since the routes are longer than the placement estimate, and
ended at the following.

===================  =================  =================
Figure               S-RT-1 (global)    S-RT-2 (global)
===================  =================  =================
Overflow             0                  0
M2 usage             59.6%              58.9%
Setup WNS before     -44.2 ps           -68.5 ps
Setup WNS after      +0.4 ps            +0.4 ps
Hold WNS after       +10.1 ps           +10.0 ps
Buffers added        42 setup, 44 hold  46 setup, 61 hold
Cell area (um2)      8,839 (58%)        8,905 (58%)
===================  =================  =================

2. Stage times
==============

Every stage ran with ``NUM_CORES=4`` on a machine shared with other
jobs (load average about 10 on 15 cores). The wall times were as follows.

===================  ===========  ===========
Stage                First pass   Second pass
===================  ===========  ===========
Synthesis            171 s        175 s
Floorplan            131 s        99 s
Placement            587 s        562 s
Clock tree           150 s        167 s
Global route         481 s        489 s
Detailed route       stopped      see section 3
===================  ===========  ===========

Detailed routing's first iteration took 19 to 21 minutes in both passes,
its second 22 minutes, and it held 17 to 19 GB.

3. Detailed routing and GDS
===========================

Detailed routing of S-RT-2 left 25,182 violations after its first
iteration and 4,220 after its second, most of them end-of-line keep-out,
spacing and shorts on M2 and M3, the layers that carry 59% and 43% of the
global routes. In its third iteration, 57 minutes in, the process was
ended by the machine's out-of-memory killer, which took the largest
process when the machine's memory ran out:

::

    [INFO DRT-0199]   Number of violations = 4220.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 50% with 3866 violations.
    Command terminated by signal 9
    Elapsed time: 57:13.44[h:]min:sec. CPU time: user 12738.75 sys 407.46 (382%). Peak memory: 19130212KB.
    Out of memory: Killed process 677 (openroad.bin) total-vm:18442288kB, anon-rss:17681972kB

Detailed routing was started again from the same global routes (run
S-RT-3, commit f74016c) at 22:31 UTC. It repeated the counts of S-RT-2
exactly (25,182 violations after the first iteration, 4,220 after the
second, 52 minutes in). Its process ended in the third iteration, with
no further line in its log, when the session that had started it ended, so
the route, the GDS and everything after it were not reached. Detailed
routing of this slice needs about 18 GB for more than an hour at four
threads; the next run must have the machine's memory to itself.

4. Sign-off
===========

The whole sign-off run (``signoff run signoff/cre_slice.toml --out
build/so-slice-full``, run S-SO-1) needs the routed database and GDS, so
it was not run. Its configuration now names the workload run of the bench
for the activity and reads the slice's supply feed points from
``signoff/cre_slice_sources.toml``. That file is written by
``make slice-sources`` (``flow/common/supply_sources.tcl``) with a point
every 10.8 um along each M6 supply pin, where the top's M7 straps cross
it, and must be written again from the routed database before the run.
The early run on the placed database of the second pass passed (sdc,
constrained, exceptions and taps), as did the floorplan check and its
failing bad input.

5. Not run or not checked
=========================

The following were not run or not checked:

- detailed routing to the end, antenna repair, fill and the GDS;
- the hand-off views from the routed database (``make slice-views``);
  the views in the build folder are from the first pass's clock tree;
- sign-off run S-SO-1 and the routed layout picture;
- extracted timing: every slack above rests on estimated parasitics, and
  every figure that involves the macros rests on their typical view with
  a 10% derate, so it is an estimate.

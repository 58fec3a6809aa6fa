==========================
Slice: second route to GDS
==========================

The slice was taken again from synthesis to a routed GDS, on the RTL that
was later frozen, at eight threads with the machine's memory free for
detailed routing. Two floorplan changes came first (commit 51581b0). Setup
figures are at the slow corner with 5% OCV and 32 ps of setup uncertainty,
hold figures the worse of the slow and fast corners with the flow's 10 ps
hold margin in the repair target.

1. Floorplan
============

The outline used to be sized from the synthesized cell area before the
scan swap, which replaces every flop by a larger scan flop. The own
floorplan script then read 57.05% at the floorplan against the
specification's 54% (run SO-FP-1). The outline step now counts each flop
that the swap will replace at its scan twin's area.

::

    Slice cells       7542.5 um2 in 60538 instances
    Slice macros      1123.6 um2
    Slice core       155.520 x 103.680 um at 54%
    Slice die        157.680 x 105.840 um
    Scan flops swapped in: 6684, flops kept without scan: 0

The top's global route had found the slice's pin groups packed at the
minimum pitch, up to 129 pins in 10 um. The pins keep their groups and
order but now stand at least three tracks apart
(``PLACE_PINS_ARGS``).

2. Placement, clock tree and global route
=========================================

The stages are compared below with the first pass's last runs (S-CTS-5
and S-RT-2, commit f74016c, on the adder's earlier register plan).

===================  =================  =================  =================  =================
Figure               S-CTS-5            S-RT-2 (global)    S-CTS-6            S-RT-4 (global)
===================  =================  =================  =================  =================
Cells at synthesis   80,430 (S-SYN-7)                      71,856 (S-SYN-10)
Setup WNS (ps)       +0.5               +0.4               +34.2              +2.6
Hold WNS (ps)        +10.1              +10.0              +10.0              +10.0
Hold buffers         1,050              61 more            1,286              80 more
Cell area (um2)      8,819 (57%)        8,905 (58%)        8,668 (54%)        8,768 (54%)
Overflow                                0                                     0
M2, M3 usage                            58.9%, 43%                            54.4%, 39.7%
===================  =================  =================  =================  =================

Placement (S-PL-10) met setup with +58.8 ps and no TNS with ideal clocks.
The tree has 672 buffers. Its setup skew as the report reads it is 68 ps,
of which 32 ps is the uncertainty.

3. Detailed routing
===================

Detailed routing (S-RT-4) ran at eight threads with no other large job on
the machine and ended clean after eight iterations, in 47 minutes and
20.4 GB. The first pass (S-RT-2) had stood at 4,220 violations after its
second iteration. The larger outline left M2 and M3 less crowded.

===================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Iteration            0           1           2           3           4           5           6           7
===================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Violations           24,794      4,007       3,118       87          5           4           4           0
===================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 343217 um.
    Elapsed time: 46:49.21[h:]min:sec. CPU time: user 17023.66 sys 641.74 (628%). Peak memory: 20374008KB.

The flow's final report and the whole sign-off run on this database
(S-SO-1) agreed on setup: -14.1 ps at SS in the func and mbist modes, on
three endpoints, all from the adder's last stage to bank 0's write-back
register. The path spends 72 ps on one wire from a placement buffer of
fanout 61 to the next buffer.

::

    fail setup/func/SS: -0.014056 ns (at least 0), comp_adder.u_double.u_step_c.rounded_q[95]$_DFF_P_/QN
         to bank0.wb_high[59]$_DFF_P_/D; 3 of 13687 endpoints miss, by 0.02346 ns in all

4. Timing ECO
=============

The last setup misses were repaired on the routed database by a scripted
stage (``make slice-eco``, ``flow/common/eco_timing.tcl``), which starts
from the flow's filled route and writes the route that the final stage
reads. It builds global routes again, which the routed database does not
keep and the repair needs for the nets it changes, times every other net
from extraction, repairs setup with 10 ps of margin and hold with the
flow's 10 ps, and routes again only the nets whose pins, cells or places
changed. The first attempt stopped at the repair (RSZ-0074) because no
global routes had been built.

::

    ECO input
    worst slack max -13.96
    worst slack min 6.10
    [INFO RSZ-0040] Inserted 16 buffers.
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 84 hold buffers.
    ECO nets to route again: 383
    ECO output
    worst slack max 13.48
    worst slack min 8.57

The ECO's detailed route went through six iterations (3,309, 193, 99, 13,
13 and 0 violations), and the stage took 32 minutes at six threads (run
S-ECO-1).

5. Stage times
==============

The stages ran at eight threads, the ECO at six.

===================  ===========
Stage                Wall time
===================  ===========
Synthesis            3 min
Floorplan            90 s
Placement            476 s
Clock tree           123 s
Global route         340 s
Detailed route       47 min
Final stage          244 s
Timing ECO           32 min
===================  ===========

6. Sign-off
===========

The whole sign-off run was made four times on the routed slice. S-SO-1
(commit 417511e) read the route before the ECO, S-SO-2 (a working tree of
417511e) the first ECO, S-SO-3 (commit 87b6c40) and S-SO-4 (commit 81ed806)
the ECO of commit ff2bd7d. Apart from rows of the
pending list that no longer had a miss under them, the runs found the
following.

===========================  ==============  ==============  ==============  ==============
Check                        S-SO-1          S-SO-2          S-SO-3          S-SO-4
===========================  ==============  ==============  ==============  ==============
slack                        -14.1 ps        met             met             met
structure                    test_mode       listed          listed          passed
                             unread
drc, routing, lvs            passed          6,800 markers   passed          passed
gatesim                      assertion at    passed          passed          planted-fault
                             first edges                                     runs (5)
ir                           0.66%           0.66%           0.66%           0.68% (VSS)
every other check            passed          passed          passed          passed
===========================  ==============  ==============  ==============  ==============

S-SO-4 ran on commit 81ed806 with ``--record``, which wrote
``runs/signoff.csv``. Its verdict:

::

    SIGNOFF FAIL cre_slice (not signed off): 25 passed; failed: gatesim; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures are below.

=================================  ==================
Figure                             S-SO-4
=================================  ==================
setup slack, SS (func, mbist)      +13.5 ps
hold slack, FF                     +9.6 ps
clock latency, skew (SS)           231 ps, 36 ps
power at TT, bench workload        63.1 mW (32.8 mW macros, estimate)
static IR drop                     4.64 mV VDD, 4.75 mV VSS (0.68%)
DRC violations, router violations  0, 0
utilization                        54.4%
placed cells                       59,612
=================================  ==================

The structure check of S-SO-1 found ``test_mode`` unread. The slice's
chains end at the top, which gates each ``scan_out`` with ``test_mode``,
and the slice has no clock gate or test logic that reads it, so the port is
listed under ``[[allow]]`` with that reason.

The gate simulations of S-SO-1 stopped at the drain's bound assertion at
the first edges, in the top's RTL around the slice's netlist. From a random
start the core reset synchronizer can pulse its output before the real
reset arrives. The assertions of the top now wait for a reset of four
cycles or more (``cre_reset_seen``).

S-SO-2 read the first ECO, which had extracted parasitics in the same
session before routing. Extraction reorders the database's wires, and the
routed result then had 9 shapes missing from the GDS and about 6,800
spacing markers (Corner_Spacing, V1.M2.EN.2). The ECO now reads the SPEF
of a separate session, and S-SO-3 and S-SO-4 found the route clean.

S-SO-4 ran the two new planted-fault BIST runs of the bench on the
slice's netlists. The macro model did not find the instance named in the
plusarg, since sign-off's netlist simulation names the macros
``u_bank1.low_macro`` where the RTL has ``bank1.low_macro``, and BIST
passed with no fault planted (``STATUS ... 00000005``). The model's
path match now takes each part of the path in order (run S-GS-1).

The drop is confined to the macros. Standard cells see at most 1.6 mV
(0.23%). Each macro's estimated 3 mW enters through the vias between its
M4 supply pins and the M5 straps of the macro grid, and the four macros'
supply nodes read 4.5 to 4.8 mV. More straps and vias over the macros need
the grid rebuilt and the slice routed again, which this pass did not do.

The same change was then made to the slice's assertions, whose RTL runs
inside the top's gate simulation: the top's synthesized netlist passed its
eleven runs (T-GS-1), the slice's bench, coverage and mutants passed
(B-11, C-S-5, M-S-5), and the rtl check found the routed slice equal to the
frozen RTL (S-RTL-1, six of six items). A fifth whole run (S-SO-5) was
stopped, since the RTL files changed while it read them and its rtl
check compared a mixture.

The own scripts read the routed slice as follows: both chains of 3,342
flops shift clean (SO-SCAN-3), SLVT 15.47% (SO-SLVT-2), the drop map at
1.25 times peak 5.80 mV on VDD and 5.93 mV on VSS (SO-IR-1, picture
``cre_slice_ir_vdd.png``). The four-state probe first stopped with a segmentation fault of Icarus's
vvp (SO-4S-6 to SO-4S-9), with any slice netlist, once the macro model had
gained its fault hook: vvp fails on a queue of strings in the model's path
match, even with no plusarg. The match now takes the path's parts one at a
time. The probe then passed with the routed slice and the top's synthesis
of ff1002d: no control output unknown after the joint power-on reset, each
reset alone or both together (SO-4S-10). The slice's gate simulation
(S-GS-2) and the bench (B-12) passed again with the changed model.

The last whole run, S-SO-6 on commit e946cb7, with ``--record``, left
only the drop open:

::

    SIGNOFF OPEN cre_slice (not signed off): 26 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

7. Not run or not checked
=========================

- The slice's grid was not rebuilt for the macros' drop.
- The macro model has no power or timing of its own: power, drop and the
  paths through the macros are estimates.
- Antenna rules: the kit has none, and the check is not applicable.

================================
Slice: static drop at the macros
================================

The slice's last whole sign-off run (S-SO-6, commit e946cb7) passed every
check but static IR drop: 0.66% on VDD and 0.68% on VSS against the
specification's 0.45%, at the supply nodes of the four
``fakeregfile_128x64`` macros (4.64 and 4.74 mV). Standard cells saw at
most 1.6 mV. This record gives the cause, the trials of a denser grid over
the macros, and the make stage that adds it to the routed database. Every
drop figure rests on estimated macro power.

1. Cause
========

Sign-off charges each macro 8.2 mW, not 3 mW: the kit's Liberty gives
5.06 mW of internal power at the workload's activity and 0.13 mW of
leakage, and the specification's 3 mW is added to that. Each macro
therefore draws 11.7 mA of the slice's 90 mA (63.1 mW at 0.70 V). The drop
analysis draws a macro's current at the middle of each of its 44 M4
supply stripes a net.

The macro current reaches the feed points on the M6 pins through the
resistors listed below, counted for VDD over ``bank0.high_macro``
(S-SO-6's database).

=======================  =================================================
Path                     Resistors
=======================  =================================================
M4 stripes               44 a net, 0.096 um wide, walked from the middle
                         to the nearest M5 strap (up to 1.35 um)
V4                       132 vias of two cuts (three straps by 44 stripes)
M5 straps                three a net, 0.120 um wide, along the 33.6 um
                         height of the macro
V5                       21 vias of two bar cuts
M6 pins                  seven pin straps, fed every 10.8 um (x = 3.08
                         and 13.88 um for bank 0)
=======================  =================================================

The share of each layer was found by cutting its resistance to 1% and
running the drop analysis again (run S-IR-2, VDD, on the unchanged
database). No one layer dominates. The M4 stripes and the M5 straps are
each worth about 1.2 mV because the three straps a net stand 2.7 um
apart, and M6 about 1.5 mV. More cuts at the existing crossings would gain
at most 1.1 mV.

=========================  ===============
Layers at 1% resistance    Worst VDD drop
=========================  ===============
none                       4.64 mV
M1, V1, M2                 4.64 mV
V4                         4.02 mV
V5                         4.19 mV
M4                         3.47 mV
M5                         3.46 mV
M6                         3.10 mV
V4 and V5                  3.55 mV
M5, V5 and M6              1.57 mV
M4 to M6 and V4, V5        1.07 mV
=========================  ===============

2. Trials
=========

Each trial added straps with odb to a copy of the routed database in an
OpenROAD session of its own, kept in the build folder and not in the
repository, and ran ``analyze_power_grid`` on it. The session set the
layer resistances and the instance power of S-SO-6's sign-off run, turned
the supply pins into plain wires and fed each net at the points of the
sign-off sources file, each point as a 0.66 um long piece of its pin
strap. On the unchanged database this gave sign-off's figures exactly
(run S-IR-1: 4.64 mV on VDD, 4.74 mV on VSS). With feed points of only
0.288 um it gave 6.11 mV, because a feed point with no node of the
solver's mesh inside it is dropped.

The trials are listed below with the worst drop at 1.0 times peak.

==========  ====================================================  =========  =========
Run         Grid over each macro                                  VDD        VSS
==========  ====================================================  =========  =========
S-IR-1      as built (M5 at 2.7 um pitch a net)                   4.64 mV    4.74 mV
S-IR-3      M5 at 1.35 um, also over the 2 um halo                3.24 mV    not run
S-IR-4      M5 at 0.9 um, also over the halo                      2.71 mV    not run
S-IR-4      as above, with an M6 pair between each two pins       2.45 mV    not run
S-IR-5      M5 at 0.9 um, over the macro only                     2.77 mV    2.80 mV
S-IR-5      as above, with an M6 pair between each two pins       2.58 mV    2.68 mV
S-IR-7      M5 at 0.675 um, with the M6 pairs                     2.58 mV    2.31 mV
S-IR-7      M5 at 0.9 um, with two M6 pairs between pins          not run    2.59 mV
S-IR-9      the stage's straps (below)                            2.50 mV    2.58 mV
==========  ====================================================  =========  =========

Denser M5 helps until the drop is held by the M4 walk from each stripe's
middle to the nearest strap of its net and by the M6 pins between the
feed points. Over ``bank1.low_macro`` the nearest VDD strap stood 0.35 um
from the middle, which kept VDD at 2.58 mV whatever the M5 pitch. The
chosen grid adds a strap of a net near the middle line wherever the
nearest one is more than 0.2 um away.

3. The stage
============

``make slice-grid`` runs ``flow/common/eco_grid.tcl`` on the flow's filled
route (``5_3_fillcell.odb``) and writes ``5_3_grid.odb``, which the timing
ECO now reads. ``flow/cre_slice/macro_straps.tcl`` draws the straps. Over
each macro, 0.5 um inside its edges, it fills the gaps between the core's
M5 pairs with two more pairs (0.9 um pitch, the core's width and spacing),
adds one strap of a net near the macro's middle line where none is within
0.2 um, and puts one M6 pair halfway between each two M6 pin pairs across
the macro. The new straps take the core grid's own vias at every crossing
with the macro's M4 stripes and with M6. The new M6 straps are not pins,
and the abstract already blocks M6 over the whole slice, so the slice's
pins and abstract keep their shapes.

Over ``bank0.high_macro`` the grid grows as follows.

==========  ==================  ==================
Net         M5 straps           V4 vias, V5 vias
==========  ==================  ==================
VDD         3 to 9              132 to 396, 21 to 117
VSS         4 to 11             132 to 440, 28 to 137
==========  ==================  ==================

The stage removes the wires of every signal net with a wire or via within
0.1 um of a new shape on a shared layer, routes those nets again (global,
then detailed routing), checks that no violation or unrouted net is left
and that both supply nets pass ``check_power_grid``. Before any routing, the router's checker (``drt::check_drc`` on a box
around each macro) found the same markers on the database with the new
straps, less the eight nets' wires, as on the unchanged one. They are false
markers where the boxes cut wires.

4. Runs of the stage, the ECO and the final stage
=================================================

The stage, the timing ECO and the final stage ran at eight threads on a
copy of S-SO-6's build (``make slice-eco``, commit ae5d42e), with no other
detailed route on the machine (run S-ECO-2). Eight signal nets were in the
way of the new straps. Global routing took them with no overflow, and the
detailed route ended clean in six iterations.

::

    Macro straps: 48 M5 and 48 M6 straps, 2856 vias over 4 macros
    Signal nets in the way of the new straps: 8
    [INFO GRT-0014] Routed nets: 8
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:24:51, elapsed time = 00:12:14, memory = 18592.16 (MB), peak = 20890.64 (MB)
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The detailed route's violations by iteration are listed below.

==========  =====  =====  =====  =====  =====  =====
Stage       0      1      2      3      4      5
==========  =====  =====  =====  =====  =====  =====
grid        56     23     23     4      4      0
==========  =====  =====  =====  =====  =====  =====

The timing ECO that followed found the route as S-ECO-1 had (setup
-13.95 ps, hold +6.12 ps against -13.96 ps and +6.10 ps), made the same
repair (16 buffers, 6 threshold swaps, 84 hold buffers), routed 383 nets
again without violation, and ended at +10.85 ps setup and +10.03 ps hold
on its own estimates. The final stage read +13.51 ps of setup on the
extracted database. The stage took 18 minutes and 20.9 GB, the ECO with
its extraction 18 minutes.

The flow's ``finish`` target, called after the ECO, started to build
placement, the clock tree and the route again, because on this copied build
folder earlier stages' files were newer than the route, and it would have
replaced the ECO's route. It was stopped in its detailed route, and
``make slice-eco`` now ends with the final steps alone (``do-finish`` and
``do-gds``). The run's placement, clock tree and global route files were
written again on the way (sizes unchanged), and the S-RT-4 route log in
this build folder was lost.

The feed points written again from the new final database
(``make slice-sources``) are the same as before, since the pins did not
move.

5. Sign-off
===========

``signoff run signoff/cre_slice.toml -j 4 --out build/so-slice-ir`` ran on
the new final database (run S-SO-7, commit 525fa80). The drop analysis
gave the trials' figures to the last digit.

::

    Worstcase IR drop: 2.50e-03 V
    Percentage drop  : 0.36 %
    Worstcase IR drop: 2.58e-03 V
    Percentage drop  : 0.37 %
    FAIL  ir           2 of 3 items passed, 1834 s
            fail pending/*: nothing fails under the pending row cre_slice:ir: remove the row
    SIGNOFF FAIL cre_slice (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The only failing item is the pending row for the drop, which must go. The
lock check had nothing to compare in this working copy. The main figures
before and after are compared below.

=============================  ==================  ==================
Figure                         S-SO-6 (e946cb7)    S-SO-7 (525fa80)
=============================  ==================  ==================
Static drop, VDD               4.64 mV (0.66%)     2.50 mV (0.36%)
Static drop, VSS               4.745 mV (0.68%)    2.585 mV (0.37%)
Drop at 1.25 times peak, VSS   5.93 mV (SO-IR-1)   3.23 mV (0.46%)
Setup, SS, func and mbist      +13.5 ps            +13.5 ps
Hold, FF                       +9.6 ps             +9.5 ps
Power                          63.1 mW             63.1 mW
DRC, router violations         0, 0                0, 0
Signal wire length             343,291 um          343,294 um
Cell area                      7,601 um2 (54%)     7,601 um2 (54%)
=============================  ==================  ==================

Every other check passed as in S-SO-6: bench, coverage, mutants, gate
simulation, equivalence, timing in all three modes and corners, DRC, LVS
and routing. The abstract written from the new database
(``make slice-views``) is the same file as before, pins included, so the
top's routed database can keep the slice as placed. The drop map at 1.25
times peak (``scripts/ir_map.py`` on S-SO-7's output) is
``cre_slice_ir_vss_straps.png``.

6. Not done
===========

``make signoff`` was not run from a clean checkout. The stage ran on a copy
of the routed build, and the flow's earlier stages were not repeated. The
top has not been routed with these views, and the top's own share of the
drop is not yet known.

======================================================
Top grid from M7 up, test_mode buffers and stage keys
======================================================

This record covers the changes that the whole sign-off run T-SO-3 called
for at the top, made ahead of a new top run: the grid from M7 up (static
drop 9.12% and 9.62% against 1.7%), buffers on ``test_mode`` and the scan
outputs (slew 10.05 ns, unbuffered ports), the clock balance's net names,
and build stages of ``make signoff`` that are redone only when their
inputs' content changes. It also covers the slice built again from the
committed files through those stages.


1. Runs
=======

=========  =======================================================  =======  ==========
Run        Command or step                                          Threads  Wall time
=========  =======================================================  =======  ==========
IR-T-2     trial drop estimate, grid of T-RT-2 (see section 3)      1        4 min
IR-T-3     trial, M8 and M9 straps of 1.8 um, centre M7 pair        1        4 min
IR-T-4     trial, M8 pairs on the slice pins, centre pair 0.544 um  1        4 min
IR-T-5     trial, M8 1.96 um at 5.4 um, M9 1.96 um at 4.4 um,       1        4 min
           fewer cuts
IR-T-6     trial, as IR-T-5 with the densest cuts, and V8 at 0.25   1        4 min
IR-T-7     trial, IR-T-6 with M8 and M9, or the vias, of no         1        4 min
           resistance
IR-T-8     trial, the grid as committed (77b69f7), pads of 25 um,   1        4 min
           and four variants
TM-1       ``do-3_4_place_resized`` with the test_mode hooks on     2        1.3 min
           T-PL-9's global placement (8390136's database)
CI-8       ``.ci/run`` in a clean clone of 77b69f7, empty HOME      15       26.6 min
CI-9       ``.ci/run`` in a clean clone of 9969369, empty HOME      15       22.9 min
S-SO-8     ``signoff run signoff/cre_slice.toml -j 3 --record``     3        49 min
CTS-T-1    ``do-cts`` on S-PL-11's placement, macro clock buffers   4        3 min
ECO-T-1    slice timing ECO with ``repair_design``, on S-ECO-3's    6        27 min
           input
T-GR-6     ``do-5_1_grt`` on T-CTS-7's database, clock rules off,   8        stopped
           0.4 on M2 to M6
=========  =======================================================  =======  ==========


2. Stage keys
=============

A full ``make signoff`` takes both levels from RTL to GDS and then signs
them off: about 1.5 h for the slice, 3 h for the top and 3 h for the
sign-off runs, more than one session. ORFS's own targets decide by file
dates, so in a fresh checkout, whose files are all new, every step would
run again. ``scripts/stage.py`` now runs each build stage of ``make
signoff-build`` only when its key has changed: a SHA-256 over the content
of the stage's input paths (RTL, the level's flow files and constraints,
``mk/flow.mk`` or ``mk/top.mk``, ORFS's scripts), its command, its thread
count, the versions of OpenROAD, Yosys and KLayout, and the key of the
stage before it. A stage that passes writes its key, commit, wall time and
end time to ``build/stages/NAME.json``; a stage with an equal key is
reused and listed so in ``build/signoff_times.txt``. The slice's ORFS
steps are now called by their ``do-`` targets, which ignore file dates, as
the top's already were.

Under ``make -n``, make still runs every line that calls make. The first
version of the script therefore wrote a stamp for every stage during a dry
run, each with 0 s, while the slice was being built. The false stamps were
removed before any stage read them (the slice's route was still running),
the stamp of the first stage was given back its own figures, and the
script now writes and removes no stamp in a dry run (commit 80b2898).


3. Static drop at the top
=========================

3.1 Cause
---------

The currents of T-SO-3's drop analysis (``ir/VDD.current.csv``) show
where the 63.9 mV fall at slice 5 comes from:

- Sign-off draws each slice's whole current (63.1 mW, 90 mA) from its M6
  pins at the slice's centre line (x = 440.424 um for slice 5): every M6
  pin strap carries about 5.5 mA into one node there, and the nearest M7
  via was up to 5 um away on a 0.288 um pin.
- The M8 straps (0.288 um at 5.4 um) and one M9 pair under each bump
  column (1.6 um at 50 um) carried the current sideways from the bumps; the
  largest currents of the grid were 10 to 14 mA on M9 segments next to the
  bumps.
- Drop follows the distance from the slice's centre line to the nearest
  VDD bump column: 36 mV at slices 2 and 3 (3.7 um from a column), 60 to
  63 mV at the others (15 to 27 um).

3.2 Trials
----------

The grid was then built again on the floorplan database of run T-FP-9
(same die and slice places) in trial sessions outside the flow:
OpenROAD's ``pdngen`` with the changed ``pdn.tcl``, then
``analyze_power_grid`` with the layer resistances that sign-off's log
gives, the slices' power alone (63.1 mW each, 505 of T-SO-3's 578 mW) and
the bumps as sources. These are estimates to choose a grid, not sign-off
figures: the standard cells are left out, and the sign-off figure comes
from ``signoff run`` on the routed top. The trial scripts are not kept.

=======  ===============================================  ========  ========
Run      Grid                                             VDD       VSS
=======  ===============================================  ========  ========
IR-T-2   as T-RT-2 (check against T-SO-3: 9.12%)          9.09%     n/a
IR-T-3   M8, M9 pairs of 1.8 um at 5.4 um, M7 pair of     2.64%     n/a
         0.288 um beside each centre line
IR-T-4   M8 pairs on the slice pin pairs, M7 centre        2.39%     1.82%
         pair of 0.544 um
IR-T-5   M8 1.96 um at 5.4 um, M9 1.96 um at 4.4 um,       2.59%     2.09%
         V7 cut pitch 0.156, V8 0.5
IR-T-6   as IR-T-5, V7 0.078, V8 0.114                     2.23%     1.74%
IR-T-6b  as IR-T-5, V7 0.078, V8 0.25                      2.35%     1.89%
IR-T-7a  IR-T-6 with M8 and M9 of no resistance            0.92%     n/a
IR-T-7b  IR-T-6 with V6 to V8 of no resistance             1.66%     n/a
IR-T-8   committed: M8 two pairs of 1.25 um in each        1.59%     1.01%
         5.4 um, M9 pairs of 2 um at 4.2 um, V7 0.078,
         V8 0.114, pads of 25 um
IR-T-8b  as IR-T-8, pads of 16 um                          1.83%     n/a
IR-T-8c  as IR-T-8, V7 0.156, V8 0.228                     1.76%     1.23%
IR-T-8d  as IR-T-8, V7 0.078, V8 0.228                     1.70%     n/a
IR-T-8e  as IR-T-8, V7 0.156, V8 0.114                     1.66%     n/a
=======  ===============================================  ========  ========

IR-T-7 splits IR-T-6's 15.6 mV: about 9 mV falls sideways in M8 and M9
and about 6 mV in the vias and short wires at the slices' centre lines.
M9 runs north-south, so the current from a bump column to a slice's
centre line crosses up to 25 um of M8 alone; the committed grid gives M8
46% of the layer for each net and M9 48%. The deck limits M8 and M9
straps to 2 um (M8.W.5, M9.W.5); their wide-metal spacing rules are among
those that stock blocks break and sign-off does not judge. Fewer cuts cost
0.1 to 0.2 points (IR-T-8c to IR-T-8e), so the densest arrays stay; the
database holds them as via arrays, 1.5 MB more than before.

A bump pad of 25 um, half the 50 um pitch, as is usual for such an
array, takes sign-off's points over three to five M9 straps of its net
instead of two to three; with 16 um pads the trial read 1.83% (IR-T-8b).

The committed grid leaves 0.11 points between the trial's VDD figure and
the limit, before the standard cells' current. In T-SO-3 the cells added
little at the slices' nodes, but their own drop in the south band reached
30 mV on the old grid.


4. test_mode and the scan outputs
=================================

The flow SDC holds ``test_mode`` at 0, so that the clock multiplexer
passes ``clk`` alone. The resizer then treats the port's net and the
scan-output gates as constant: ``buffer_ports`` left ``test_mode`` and the
eight ``scan_out`` ports without a buffer (sign-off's port_buffers item)
and ``repair_design`` never buffered the net into the lane clock gates' SE
pins (10.05 ns). The resize step now lifts the case analysis for itself
(``PRE_RESIZE_TCL``), puts a buffer at each of those nine ports, and lets
``repair_design`` buffer the nets. The multiplexer, which is kept from
repair, is freed for that step alone and kept again after it
(``POST_RESIZE_TCL``), since the resizer stops on a net it cannot buffer
for a dont_touch load (RSZ-3006, seen in the first try of TM-1). On
T-PL-9's placement (TM-1) repair then reported:

::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 24 buffers in 5 nets.
    Clock root u_clock_reset.u_clock_mux.u_cell (AO22x2_ASAP7_75t_R), dont_touch again

The clock balance's own nets are now named ``<driver>_out`` where they
were named like their drivers, so the top's final step finds no net to
rename.


5. The slice built again (S-SYN-11 to S-SO-8)
=============================================

The slice ran through the keyed stages on commit 04ce80b in a clean build
folder at 10 threads (``make signoff-build`` limited to the slice's
stages). Its synthesis now reads the frozen RTL (72,289 cells against
71,856 for the slice of S-SO-7, whose synthesis read 6940e87's RTL).

===============  ========================================  ===========
Stage            Figures                                   Wall time
===============  ========================================  ===========
slice-synth      72,289 cells (S-SYN-11)                   163 s
slice-floorplan                                            87 s
slice-place                                                590 s
slice-cts        +31.2 ps setup, +10.0 ps hold (S-CTS-11)  153 s
slice-route      no overflow; detailed route 23,600 ->     2,869 s
                 3,658 -> ... -> 0 violations in 41 min,
                 21.1 GB (S-RT-11)
slice-grid       macro straps, 8 nets routed again         1,112 s
slice-eco        -8.18 ps in, +10.34 ps setup and          2,376 s
                 +10.01 ps hold out, 3 buffers and 86
                 hold buffers, 329 nets routed again to
                 0 violations (S-ECO-3); final +14.92 ps
                 setup, +5.06 ps hold, 8,826 um2 at 54%
slice-views      three corners, one session each           189 s
slice-sources    feed points, equal to the committed ones  2 s
===============  ========================================  ===========

The slice's whole sign-off run on that build (S-SO-8, ``signoff run
signoff/cre_slice.toml -j 3 --record`` on commit b25c67f, 49 min) ends
SIGNOFF FAIL: 25 checks pass, among them bench, coverage (100%/100%),
mutants (93.3%, 85.0% control), gate simulation, equivalence, RTL match,
drc (0 beyond stock), lvs, static drop (0.35% and 0.36% against 0.45%)
and slack (setup +14.9 ps at SS, hold +7.0 ps at FF, every mode); two
fail:

::

    fail slew/func/TT 75.005 ps (at most 60), comp_adder.g_single[0].u_single.u_step_a.aligned_q[70]$_DFF_P_/CLK; 8 of 6684 pins over
    fail slew/func/SS 4 pins over; worst place7831/A 0.3432 ns (at most 0.32), place7832/A 0.3429 ns (at most 0.32)

The clock slew is on the leaf ``clknet_leaf_140_clk``: its BUFx12 at
(17.7, 89.6) um drives 13 registers and, through the flow's post-tree step,
both clock pins of ``bank0.high_macro`` at the core's west edge, which
stretch the net to x = 1.08 um. The slice of S-SO-7 hung its macros on
other leaves and passed. The signal slews were raised by extraction after
the placement estimate; the timing ECO runs only ``repair_timing``.

Two flow changes follow, each tried on a copy of this build:

- The post-tree step gives each macro clock pin a buffer of its own, of
  the tree's cell, beside the nearest leaf driver and fed from that
  driver's input (CTS-T-1, ``do-cts`` on S-PL-11's placement: 8 buffers,
  setup +31.15 ps and hold +10.01 ps as before).
- The timing ECO runs ``repair_design`` with 10% slew and capacitance
  margins ahead of timing repair (ECO-T-1, section 7).

Both change the slice's stage keys, so the slice and the top are built
again by the next ``make signoff-build``.


6. The top built again (T-SYN-14 to T-GR-5)
===========================================

The top's stages ran on commit b25c67f at 12 threads on the slice of
section 5.

===============  ==================================================  ===========
Stage            Figures                                             Wall time
===============  ==================================================  ===========
top-synth        126,481 cells (T-SYN-14)                            252 s
top-floorplan    die 693.252 x 277.830 um (T-FP-11); the grid of     102 s
                 section 3, no channel left by pdngen
top-place        test_mode and 8 scan_out port buffers, repair        1,011 s
                 inserted 18 buffers in 3 nets (T-PL-11)
top-cts          slice pins 490.7 to 508.6 ps against 495.2 ps due;   1,279 s
                 after repair -57.45 ps setup and -281.86 ps hold
                 (both corners loaded), 1,209 hold buffers against
                 440 in T-CTS-5 (T-CTS-7)
top-route        global route did not converge (T-GR-5); stopped     about 50 min
===============  ==================================================  ===========

In T-GR-5 the overflow of the router's reports fell to 145 at round 25
of 30, all of it horizontal and 1 to 2 tracks over, in the south band
over the drain (x = 250 to 300 um, y = 20 to 55 um) among the lanes'
nets and clock nets. After round 30 the router took the non-default rule
off ``clknet_0_core_clk`` (GRT-0273) and began 30 more rounds, the
pattern of T-GR-3 and T-GR-4. The run was stopped in its second series
after about 50 min; no routed top of the new grid exists, and the static
drop of the new grid has no sign-off figure yet.

=======  ============  ============
Round    T-GR-2        T-GR-5
=======  ============  ============
5        12,471        10,863
10       10,025        10,670
15       not given     731
20       not given     851
25       not given     145
=======  ============  ============

The figures are overflow sums of the congestion reports. The suspects
are the hold buffers, nearly three times as many as in T-CTS-5 and most
of them in the south band, and the clock nets' non-default rules, whose
removal by the router restarts the rounds.


7. Trials of the next fixes
===========================

ECO-T-1 ran the slice's timing ECO with ``repair_design`` first on a copy
of S-ECO-3's input (``5_3_grid.odb`` and its extraction), at 6 threads
beside the top's global route, in 27 min:

::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 86 hold buffers.
    ECO nets to route again: 373
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 10.34
    worst slack min 10.01

Its output was not extracted and signed off, so the four slews are
repaired on the ECO's own estimate only.

CTS-T-1 ran the slice's clock tree step with the new post-tree step on
S-PL-11's placement: each of the eight macro clock pins got a buffer
beside the leaf driver nearest to it (``clkbuf_leaf_140_clk`` for
``bank0.high_macro``), fed from that driver's input, and the tree's repair
ended at +31.15 ps setup and +10.01 ps hold, as in S-CTS-11. The slice was
not routed again with it.

T-GR-6 ran the top's global route on T-CTS-7's database with every
non-default rule taken off (52 clock nets) and a capacity reduction of
0.4 instead of 0.5 on M2 to M6. It was worse than T-GR-5 at every report
and was stopped at round 18:

=======  ============  ============
Round    T-GR-5        T-GR-6
=======  ============  ============
5        10,863        31,018
10       10,670        29,702
15       731           18,726
=======  ============  ============


8. Not run or open
==================

- No top of the new grid is routed, so the grid's static drop, the
  buffered ``test_mode`` net and the scan chains without the TAP have no
  sign-off figure on a routed top.
- The global route's failure to converge after T-CTS-7 is not settled;
  the hold buffers are the first suspect. T-CTS-7's database holds 8,038
  cells named ``hold*`` (the repair's own count: 1,209 in its last pass),
  7,858 of them in the south band (y under 50 um), against 4,259 in
  T-CTS-5's, after which T-GR-2 converged at round 13. The slice's
  fast-corner view gives its inputs the same hold times as before (101
  arcs, largest 97.3 ps against 97.3 ps), so the new slice view is not
  the cause; which endpoints took the extra buffers was not read.
- The slice fixes of section 5 (macro clock buffers, ``repair_design`` in
  the ECO) were tried stage by stage, not built through and signed off.
- ``make signoff`` has not run end to end. The slice's stages of commit
  04ce80b are stamped in the build folder, but the fixes of section 5
  change their keys, so the next ``make signoff-build`` builds both levels
  again (about 2.1 h for the slice and 3 h for the top at 10 and 12
  threads), and ``make signoff`` after it reuses them.
- The times file lists a reused stage as passed with the second or so
  that the key took; the stage's own time is in its stamp.

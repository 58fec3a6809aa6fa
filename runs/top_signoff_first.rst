===================================
Top: detailed route and sign-off
===================================

The top's global-routed database of run T-GR-2 (flow of commit 887a589,
TAP flops still in the scan chains) was routed in detail, finished,
streamed with the slice's GDS of run S-SO-6, and signed off in full. The
layout checks now have a database, and every miss below has its figure.
Logs are in ``build/cre_top/logs`` (a link to the route's own build
folder) and in the sign-off folders named in section 4.


1. Runs
=======

The runs are listed below with their wall time at the thread count given.

=========  ====================================================  =======  ==========
Run        Command or step                                       Threads  Wall time
=========  ====================================================  =======  ==========
T-RT-2     ORFS ``do-5_2_route`` on T-GR-2's ``5_1_grt.odb``,    10       96.7 min
           ``DETAILED_ROUTE_END_ITERATION=30``,
           ``MAX_REPAIR_ANTENNAS_ITER_DRT=2``
T-FIN-1    ``do-5_3_fillcell do-5_route do-finish do-gds``       10       7 min
T-SO-2     ``signoff run signoff/cre_top.toml`` (stopped)        4        11 min
T-FIN-2    ``do-6_report do-gds`` with the net renaming          4        7 min
T-SO-3     ``signoff run signoff/cre_top.toml -j 3 --record``    3        189 min
T-SO-4     ``signoff run ... --only drc -j 10``                  10       49.7 min
T-SO-5     ``signoff run ... --only structure,crossings``        3        2 min
IR-T-1     ``signoff run`` of a copy of the configuration        2        18 min
           with ``--only ir`` on a copy of the final database
           whose M8 straps were widened
SO-SCAN-5  ``scripts/scan_shift.py`` on T-SO-3's netlists        1        5.5 min
SO-SLVT-3  ``scripts/slvt_share.py`` on ``6_final.odb``          1        1 min
SO-FP-2    ``scripts/floorplan_figures.py`` on the final files   1        1 min
SO-FLAT-4  ``scripts/flat_timing.py``, T-SO-3's netlists and     2 x 2    57 min
           parasitics with the slice's of S-SO-6
=========  ====================================================  =======  ==========


2. Detailed route (T-RT-2)
==========================

The route started alone on the machine and ended with no violation after
five iterations, at a peak of 23.2 GB. The violation count after each
iteration is listed below.

=========  ===========  ==========
Iteration  Violations   Wall time
=========  ===========  ==========
0          62,308       26.7 min
1          11,787       28.4 min
2          9,395        21.7 min
3          361          11.5 min
4          7            2.2 min
5          0            0.1 min
=========  ===========  ==========

The antenna check after the route found no net and no pin violation. The
finish step gave a design area of 149,758 um2 at 79% utilization. The
routed picture is ``runs/cre_top_route.png`` (``flow/common/render_layout.py``
on ``6_final.gds``, M2 to M6): the eight slices with their macros at the
west and east edges, the top logic in the south band.

The first sign-off run (T-SO-2) stopped in every netlist reader: the
clock balance script had named 17 nets of the slices' branch after the
buffers that drive them (``clock_slice_column_0`` and others), which a
Verilog netlist cannot hold. The final step now renames such nets
(``flow/common/net_names.tcl``, sourced by the top's final report hook),
and T-FIN-2 wrote the final files again from the same routed database.


3. Project's own scripts
========================

The scripts read the final files of T-RT-2 and T-SO-3. Their figures are
listed below.

=========  =====================================================  ==========
Run        Figure                                                 Verdict
=========  =====================================================  ==========
SO-SCAN-5  8 chains, 71,321 flops, longest 8,916; 257 bits        fail
           each, 0 wrong, 0 unknown; chains 6 and 7 change
           clock 16 and 38 times with no lockup latch
SO-SLVT-3  12,896 SLVT of 115,964 standard cells, 11.12%          pass
SO-FP-2    channels 11.664 um (columns) and 7.560 um (rows)       pass
SO-FLAT-4  slow: setup -888.7 ps, hold -448.0 ps (func, mbist),   fail
           shift hold -771.9 ps; fast: setup -447.6 ps, hold
           -246.7 ps, shift hold -499.2 ps
=========  =====================================================  ==========

The clock changes of SO-SCAN-5 are at the TAP's ``tck`` flops, which the
flow has kept out of the chains since commit ff1002d; the database routed
here is older. The flat timing agrees with sign-off's on the worst paths.


4. Sign-off (T-SO-3, T-SO-4, T-SO-5)
====================================

T-SO-3 ran every check on commit b2396c2 into ``build/so-top-full3`` in
189 min, most of it in drc on two processes, which was therefore also run
alone with more (T-SO-4, ``build/so-top-drc``, same verdict). It ended in
SIGNOFF FAIL: 21 checks pass; structure, crossings, ir and electrical
fail; size, slack, clocks and levels are open (levels because the slice's
run it reads, S-SO-6, is OPEN). Its figures are in ``runs/signoff.csv``. The structure and crossings checks failed
in T-SO-3 for want of entries in the configuration, which were then
added (constant results-header and response bits, byte-offset address
bits, and the reset, synchronizer and static crossings that the
specification names) and passed in T-SO-5. The verdicts are listed below.

==============================================  =======  ==================================================
Checks                                          Verdict  Figure or cause
==============================================  =======  ==================================================
lock, design, bench, coverage, mutants,         pass     bench 15 of 15, coverage 1 of 592 points left out,
gatesim                                                  gate simulation 22 of 22
equiv, rtl                                      pass     6 of 6 each
placement, grid, macros, routing, lvs, power,   pass     lvs traces metal to the cells' pins (no deck for
corners, parasitics, sdc, constrained,                   the kit); 63.1 mW counted for each slice
exceptions
drc (T-SO-3, T-SO-4)                            pass     392 of 1,960 windows, as the check samples them;
                                                         312,072 markers in 20 rules that stock blocks
                                                         break too, not judged
structure, crossings                            fail in  17 constant outputs and 4 unread inputs, and 55
                                                T-SO-3,  crossings, had no entry; both pass with the
                                                pass in  entries (T-SO-5)
                                                T-SO-5
size                                            open     1.0492e+05 cells against 43,500
slack                                           open     setup -888.7 ps at SS (1,072 endpoints), hold
                                                         -448 ps (func), -772 ps (shift)
clocks                                          open     port-register skew 119 ps against 53.3 ps, clock
                                                         slew 142.6 ps against 60 ps (13 pins, TT), tck
                                                         port skew 664 ps against 500 ps
electrical                                      fail     slew on 1,146 pins, worst 10.05 ns; capacitance
                                                         on 13 to 15 pins, worst 111.1 fF against 92.2 fF
ir                                              fail     9.12% on VDD, 9.62% on VSS against 1.7%
antenna, frozen, rebuilt                        n/a      the kit has no antenna rules; nothing listed
==============================================  =======  ==================================================

4.1 Setup
---------

The worst setup path, at SS in func, starts at slice 1's ``ret_valid``:
the slice's clock pin is reached at 895 ps through the slices' branch,
whose leg under half 0 takes 270 ps and the leg to the north pin of
column 0 254 ps, while the capturing drain register is clocked at
1,722 - 1,067 = 655 ps. A repeater on the same path (``place22129``)
takes 613 ps on one long wire. Excerpt of
``timing/func/SS/setup.rpt``:

::

     2   47.9617    0.0774    0.2701    0.5144 ^ clock_slice_half_0/Y (BUFx12_ASAP7_75t_L)
     2   65.7598    0.0300    0.0814    0.5958 ^ clock_slice_column_0/Y (BUFx12_ASAP7_75t_L)
     1    0.6763    0.0335    0.2538    0.8496 ^ clock_slice_north_0/Y (BUFx12_ASAP7_75t_L)
                    0.0499    0.0016    0.8950 ^ g_slice[1].u_slice/clk (cre_slice)
     1   15.5913    0.0961    0.6135    2.1045 v place22129/Y (BUFx3_ASAP7_75t_L)
                                       -0.8887   slack (VIOLATED)

4.2 Hold
--------

The worst hold paths run from the TAP's ``dr_shift`` flops, clocked by
``tck`` from the port, into scan inputs of core flops that the core tree
clocks (``u_tap.dr_shift[23]`` to ``u_reg_block.aw_address[3]``, -448 ps
in func; ``u_tap.dr_shift[4]`` to ``u_drain.lane_in_low[177]``, -772 ps in
shift). These are the chain crossings that SO-SCAN-2 found; the flow no
longer stitches the TAP's flops, but no routed top has that yet.

4.3 Electrical
--------------

The slew misses start at ``test_mode``: the flow's SDC holds it at 0 by
case analysis, so repair never buffers its net, and the port drives the
SE pins of the 35 clock gates directly (10.05 ns at SS). The capacitance
misses are on repair buffers left over from placement (``place22538``,
``place22581``).

4.4 Static drop
---------------

The drop analysis with the bumps as sources gave the figures below. The
worst nodes are the slices' supply nodes of columns 0, 2 and 3; standard
cells near them reach about 6.7%.

==========  ===========  ===========  =============================
Run         VDD          VSS          Grid
==========  ===========  ===========  =============================
T-SO-3      9.12%        9.62%        as routed: M8 0.288 um wide,
                                      5.4 um pitch
IR-T-1      4.55%        4.64%        M8 widened to 2.488 um on a
                                      copy of the final database
==========  ===========  ===========  =============================

The M8 straps carry the current from the M9 straps under the bumps, 50 um
apart, to the M7 straps. Widening them halved the drop but leaves it well
above the limit, so the grid from M7 up (M7 pitch, M8 width, feed points
under each pad) must be rebuilt and the top routed again. The trial's
database is not a product of the flow.


5. Not run or open
==================

- The top's IR map at 1.25 times peak was not drawn from T-SO-3's report.
- The routed top is of the flow of commit 887a589 with the TAP in the
  chains and the slices' branch of run T-CTS-5. The flow in the
  repository now keeps the TAP out of the chains and renames clashing
  nets, and has not been routed.
- The top was routed and checked with the slice of run S-SO-6. The slice
  with denser straps over its macros (S-SO-7) has the same abstract but a
  new GDS, and no top has been merged or checked with it.
- Setup, hold, clock skew and slew, the test_mode net and static drop are
  open, each with its cause above.

==========================================
Top: second clock tree, route and sign-off
==========================================

The top was taken from a new synthesis through its clock tree, global and
detailed route on commit 8390136 (one clock gate per lane group, the clock
multiplexer as one kit cell) with the views of the new slice written from
its clock-tree database, copied to ``build/slice_views_cts``. Before those
arrived, the clock tree was worked out on a copy of the T-PL-7 database
(f23eee1) with the older slice views. The working tree held the flow
changes that this record's commit adds. Logs are in ``build/cre_top/logs``
and, for the first part, ``build/cre_top_tpl7/logs``.


1. Runs
=======

The runs are listed below with their wall time at the thread count given.

=========  ================================================  =======  ==========
Run        Command or step                                   Threads  Wall time
=========  ================================================  =======  ==========
T-CTS-3    ``make top-cts`` on T-PL-7, one gate per lane      3        1.7 min
           cloned, slices taken off, hook that only reports
T-CTS-4    ``clock_balance.tcl`` on T-CTS-3's tree, five      2 to 3   4 to 9 min
           versions, the last kept
T-FP-8     ``make top-floorplan``, hard channel blockages     3        2.5 min
T-PL-8     ``make top-place`` on T-FP-8                       3        stopped
T-SYN-13   ``make top-synth``                                 6        3.9 min
T-FP-9     ``make top-floorplan``                             6        0.6 min
T-PL-9     ``make top-place`` (steps 3_3 to 3_5 run again)    6        14.5 min
T-PL-9     ``make top-place-report``                          4        2.5 min
T-CTS-5    ``make top-cts`` with a hook that only reports,    4, 6     1.7 min,
           then ``post_cts.tcl`` on that tree                          22.6 min
T-CTS-5    ``make top-clock-report``, slow and fast           1        1 min each
T-GR-2     ``make top-route`` (global route step)             6        15.9 min
T-RT-1     detailed route, up to 15 iterations                6        stopped
T-RT-1     detailed route, one iteration                      6        killed
SO-T-E1    ``signoff run --early`` on ``5_1_grt.odb``         2        9 min
T-SO-1     ``signoff run`` in two parts (section 7)           2, 3     37 min
=========  ================================================  =======  ==========


2. Floorplan
============

The column step is now a whole multiple of the slice pin grid (0.432 um)
within the channel limit, so all three column channels are equal. The row
step stays a whole number of strap pitches, now the largest one within the
limit. The floorplan step gave these lines:

::

    Clock root    u_clock_reset.u_clock_mux.u_cell (AO22x2_ASAP7_75t_R), dont_touch
    Bands             21.600 um west, 54.000 um south at 40%
    Slice            157.680 x 105.840 um
    Channels          11.664 um between columns, 7.560 um between rows
    Top die          691.524 x 277.560 um

The overflow of run T-GR-1 lay in the row channel under slice 5, where the
placer had put drain cells (2,866 in the whole row channel) below a group
of 129 slice pins in 10 um. The channels between the slices are therefore
placement blockages. Hard blockages (T-PL-8) left 127 repair buffers
(``wire*``, ``place*``) on nets crossing the slices without a legal site
within the legaliser's reach:

::

    [INFO DPL-0034] Detailed placement failed on the following 127 instances:
    [ERROR DPL-0036] Detailed placement failed.

They are soft blockages since T-FP-9, which keep the placer's logic out and
let such buffers stand there. The new slice also spreads its pins along its
south edge.

Run T-PL-9 first stopped in the placement checks: ``global_connect`` skips a
dont_touch cell, so the multiplexer, marked in the floorplan step, had no
supply nets. Its supplies were joined on ``3_2_place_iop.odb`` and steps
3_3 to 3_5 were run again. The flag is now set at the end of the power grid
script, after the supplies are joined.


3. Placement (T-PL-9)
=====================

The placement report gives these lines, at the slow corner with ideal
clocks:

::

    wns max -60.03
    tns max -1886.49
    worst slack min 11.61
    Total          8781316       2275084           25.91%             2 /  6 / 77286

The worst paths are the results-ready fan-out to ``u_drain.select_one`` and
``select_zero`` (-56 ps) and the register-port reset to its synchronizer
(-60 ps). The five-round overflow lies on M3 (53,912) and M5 (22,080) over
the slices, as in T-PL-7.


4. Clock tree
=============

4.1 Tree builder's balance (T-CTS-3)
------------------------------------

With the slice clock pins off the net and one gate per lane, the builder put
83 delay buffers into the tree: 35 between the clock port and the
multiplexer, 8 on the test clock, 31 ahead of the register clock gate and
2 to 3 ahead of some lane gates. The report at the slow corner gave:

=====================================  ========  =====================
Branch                                 Sinks     Arrival (ps)
=====================================  ========  =====================
multiplexer, ungated                   6,002     682 to 803
lane gates 0 to 3                      2,899     617 to 745
register clock gate                    174       1,355 to 1,360
=====================================  ========  =====================

4.2 Balance script (T-CTS-4)
----------------------------

``flow/cre_top/clock_balance.tcl``, sourced by ``post_cts.tcl``, does the
following on the builder's tree:

- It takes out every delay buffer except a chain that feeds one gate alone.
  The gated branches then lay within 22 ps of the mean register (654 ps)
  but for the register clock, whose chain it then trims, 26 of 31 buffers,
  to 675 ps.
- It feeds the slice pins from a branch of their own: a buffer beside the
  multiplexer, one at the centre of the array, one under each half and one
  under each column, which drives the south slice's pin and a buffer beside
  the north slice's pin.
- It puts one buffer beside the multiplexer for both trees, and delays the
  register tree's root with buffers until the latest slice pin is due,
  that is one slice insertion delay (the mean of the views'
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs) ahead of the
  mean register.
- It gives each early slice pin delay cells.

Versions that did not serve are listed below.

=====================================================  =====================
Version                                                Slice pins (ps)
=====================================================  =====================
pins fed from the nearest register-tree net early      1,380 to 1,578
enough (only the multiplexer and the first two levels
qualified, up to 333 um away)
own branch, 5 stages                                   524 south, 608 north
own branch with repeaters every 60 um                  552 south, 658 north
register root delayed by ``insert_buffer`` or a chain  diverged (45 buffers)
on the multiplexer's output
=====================================================  =====================

The last case showed that the multiplexer, a small cell, was the slow part
of both trees: one buffer between it and the register tree took the
registers from 654 to 581 ps and the slice pins from 526 to 405 ps. With
that buffer first, seven delay buffers, and one to three delay cells a
slice pin, the pins came within 4 to 12 ps of their due 513 ps on T-PL-7.

4.3 Tree on the new placement (T-CTS-5)
---------------------------------------

The builder made 1,604 buffers for 17 clock gates and put 54 delay buffers
in. The balance script gave:

::

    Delay buffers taken out: 29, kept ahead of gates: 25, mean register arrival 559.3 ps
    Slice tree 193.0 to 253.9 ps from the views, pins due at 335.8 ps
    Register tree root delayed by 8 buffers, mean register arrival 755.5 ps, slice pins due at 532.1 ps

Repair then ran on both corners:

::

    worst slack max -178.26      (before repair)
    worst slack min -344.89
    [INFO RSZ-0051] Resized 505 instances: 203 up, 0 up match, 0 down, 302 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3711 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 440 hold buffers.
    worst slack max -99.58
    worst slack min -275.22

With one corner loaded at a time (``make top-clock-report``) the tree
reads as below. The hold figure of the repair is the mixed-corner reading
that the closing notes warn of. The slice pins are given against their due
time, the mean register less the slice's own tree.

===================================  ================  ================
Figure                               Slow              Fast
===================================  ================  ================
clk latency, min to max              575 to 864 ps     328 to 526 ps
clk skew (report_clock_skew)         289 ps            197 ps
ungated registers, mean              758 ps            440 ps
gated branches, means                695 to 858 ps     not read
register clock branch, mean          772 ps            438 ps
slice pins                           537 to 542 ps     306 to 316 ps
slice pins due                       534 ps            298 ps
worst setup slack                    -166.0 ps         -5.0 ps
total negative slack                 -16.6 ns          -0.02 ns
worst hold slack                     -10.2 ps          -8.9 ps
===================================  ================  ================

The slices now sit within 8 ps (slow) and 18 ps (fast) of their due time,
against a spread of 280 ps in run T-CTS-2. The skew that is left is
inside the register tree: lane 0's gate group 1 (858 ps) and lane 2's
groups 0 and 2 (799 to 808 ps) end up to 100 ps after the mean, since the
script shortens late chains but does not delay early branches. The worst
hold paths are input ports to the ingress's first register
(``ctb_payload`` to ``u_ingress.p0_payload``).


5. Global route (T-GR-2)
========================

Global route ran in the flow's step (``make top-route`` with
``SKIP_INCREMENTAL_REPAIR=1``, 6 threads) and ended without overflow after
13 of its 30 rounds, in 15.9 min and 5.2 GB:

::

    M2             1644416        618320           37.60%             0 /  0 /  0
    M3             2041650        572088           28.02%             0 /  0 /  0
    M4             1593197        583581           36.63%             0 /  0 /  0
    M5             1482448        227544           15.35%             0 /  0 /  0
    M6             1012001        358918           35.47%             0 /  0 /  0
    M7             1487819         71508            4.81%             0 /  0 /  0
    Total          9261531       2431959           26.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1631085 um

The sums of the overflow in the router's congestion reports are compared
with run T-GR-1 below. The overflow of the early rounds lies over the
south row of slices (y = 60 to 160 um), where the abstract leaves no
horizontal layer, and the router moves it into the channels and the band.

======  ==============  ==============
Round   T-GR-1          T-GR-2
======  ==============  ==============
5       13,351          12,471
10      14,337          10,025
13      not given       0
30      111             not reached
======  ==============  ==============

The row channel is now 7.56 um, against 10.53 um in T-GR-1, since the new
slice is 105.84 um tall and the rows stay a whole number of strap pitches
apart within the 12 um limit. Its overflow went all the same, with the
slice pins spread along the edge and the channel kept free of cells.

With global-route parasitics (``make top-clock-report REPORT_STAGE=5_1_grt``,
one corner loaded at a time) the tree is no longer balanced:

==================================  ================  ================
Figure                              Slow              Fast
==================================  ================  ================
clk latency, min to max             607 to 1,198 ps   346 to 826 ps
clk skew                            591 ps            480 ps
ungated registers, mean             853 ps            509 ps
slice pins                          600 to 944 ps     351 to 657 ps
worst setup slack                   -989.5 ps         -545.1 ps
worst hold slack                    -132.8 ps         -189.4 ps
total negative slack                -548.9 ns         -246.4 ns
==================================  ================  ================

The long legs of the slice branch are the cause. On the placement
estimate they were M5 wires (``set_wire_rc -clock -layer M5``), but the
router may take clock nets from M2 upwards, and with its routes the leg
under half 0 took 261 ps and the leg to the north pin of column 1 258 ps:

::

     2  261.41  531.04 ^ clock_slice_half_0/Y (BUFx12_ASAP7_75t_L)
     2   98.59  629.64 ^ clock_slice_column_1/Y (BUFx12_ASAP7_75t_L)
     1  257.92  887.56 ^ clock_slice_north_1/Y (BUFx12_ASAP7_75t_L)
     1   54.69  942.25 ^ clock_delay_g_slice_3_u_slice_023516/Y (BUFx2_ASAP7_75t_L)

The worst hold path therefore ends at slice 3, whose pin is clocked at
944 ps against 630 ps due. The register tree's own skew grew in the same
way (lane 2's gate groups 0 and 2 at 931 to 942 ps). The branch needs its
long legs on M5 to M7 with a non-default rule, or a repeater under each
slice, and the balance must be measured on routed clock nets; this was not
done in the session.


6. Detailed route (T-RT-1)
==========================

The detailed route started after the slice's route had ended. Its first
attempt, with up to 15 iterations, was at 80% of its first iteration after
31 min, with 36,072 violations and 18.7 GB:

::

        Completing 80% with 36072 violations.
        elapsed time = 00:31:02, memory = 18713.57 (MB).

At that rate the later iterations would have run past the session's end,
so it was stopped and run again with ``DETAILED_ROUTE_END_ITERATION=1``
(the first iteration alone) and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``, to reach
a final database and GDS. The second attempt was ended by the kernel at 90%
of that iteration, with 40,032 violations, after 49 min and a peak of
21.0 GB, while other work held most of the machine's memory:

::

        Completing 90% with 40032 violations.
        elapsed time = 00:42:23, memory = 20089.25 (MB).
    Command terminated by signal 9
    Elapsed time: 49:19.46[h:]min:sec. CPU time: user 16225.60 sys 543.80 (566%). Peak memory: 21023672KB.

No routed database was written, so the finish step, the GDS merge with the
slice's GDS and the routed picture were not reached. The last database is
``5_1_grt.odb`` of run T-GR-2.


7. Sign-off (T-SO-1)
====================

The sign-off run was made in two parts, the function checks while the top
was routed, and the rest once the route had failed:

::

    signoff run signoff/cre_top.toml -j 2 --only lock,design,bench,coverage,mutants --out build/so-top-func
    signoff run signoff/cre_top.toml -j 3 --only size,gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record --out build/so-top-full

The verdicts are listed below.

==========================================  ========  ===================================================
Checks                                      Verdict   Figure or cause
==========================================  ========  ===================================================
design, bench, coverage, mutants            pass      ``bench_throughput_gbps`` 419.1,
                                                      ``bench_same_address_cycles`` 9; mutants 1,349 s
lock                                        n/a       no lock folder
size                                        open      104,925 cells against 43,500
gatesim                                     open      synthesized netlist: every run stops on the slice
                                                      assertion ``one_write_per_bank``
                                                      (cre_hazard_tracker.sv:168) in ``g_slice[1]``;
                                                      final netlist missing
equiv, rtl, structure, crossings,           open      no ``6_final.odb``
placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, levels
sdc, constrained, exceptions                error     no ``6_final.odb`` (not on the open list)
goals                                       error     the second part measured no bench figures
record                                      error     ``runs/signoff.csv`` has no row for cre_top
frozen, rebuilt, faults                     n/a       none listed
==========================================  ========  ===================================================

The constraints were also judged on the global-routed database with
``signoff run signoff/cre_top.toml --early build/cre_top/results/5_1_grt.odb``
(ideal clocks, no parasitics): placement (taps on all 115,964 cells), sdc,
constrained and exceptions passed, with 111,320 timed endpoints and 25
exceptions covering 472 endpoints.


8. Not run or open
==================

- No detailed route ended, so there is no final database, GDS, routed
  picture or extracted timing of the top. The final slice views (written
  at the slice's final step, the LEF equal to the clock-tree one) were
  not used by any top run.
- The tree is balanced on placement estimates only. On global-route
  parasitics its skew is 591 ps (slow), from the slice branch's long legs
  and the lane gate groups, and timing was not repaired at global route.
- The gate-level bench on the synthesized netlist fails on a slice
  assertion, which points at the slice netlist that the run reads and was
  not followed up.
- Detailed route of the top needs more memory than was free (over 21 GB
  in its first iteration at 6 threads) and about 45 min an iteration.

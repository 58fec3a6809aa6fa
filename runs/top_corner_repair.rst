=====================================================
Top repair one corner a session, global route, slices
=====================================================

This record covers why the top's global route did not converge after its
tree (T-GR-5), the repair of the top's timing one corner a session that
replaced the flow's repair with both corners loaded, the global route that
then converged, the slice branch of the clock as the global route leaves
it, and the slice built through its keyed stages from the fixes of
commit 9969369 and signed off.


1. Runs
=======

=========  =======================================================  =======  ==========
Run        Command or step                                          Threads  Wall time
=========  =======================================================  =======  ==========
HT-1       T-CTS-7's ``4_cts.odb`` read one corner a session         2        3 min
           (``set_propagated_clock``, placement estimate)
T-CTS-8    ``make top-cts`` in a trial folder on T-PL-11's           4        31 min
           placement: tree, balance, then repair_corner.tcl at
           slow (setup, hold), fast (hold), slow (setup)
T-GR-7     ``do-5_1_grt`` on T-CTS-8, stock layer adjustment         5        stopped
T-CTS-9    as T-CTS-8 with the slice branch cut into 100 um legs     4        31 min
T-GR-8     ``do-5_1_grt`` on T-CTS-9, M2 to M6 at 0.15               3        24 min
T-GR-9     as T-GR-8 with the clock nets' non-default rules off      4        stopped
GJ-1       T-GR-8's database read one corner a session on            1        4 min
           global-route parasitics
S-RT-12    slice stages route to views, ``make signoff-build``       10       1.7 h
           (commit 89cbe31, slice inputs of 9969369)
S-SO-9     ``signoff run signoff/cre_slice.toml -j 3 --out          3        56 min
           build/so-slice-b9 --record`` on ef72dd0
T-FP-12    top stages of ``make signoff-build`` on ef72dd0, to the   12       see 7
to T-RT-3  detailed route
GJ-2       T-GR-10's database at slow on global-route parasitics    1        4 min
T-CTS-11   ``make top-cts`` in a trial folder, north row fed along   4        31 min
           the channel (working tree on ef72dd0)
T-GR-11    ``do-5_1_grt`` on T-CTS-11                               2        35 min
GJ-3       T-GR-11's database one corner a session                  1        4 min
T-GR-12    as T-GR-11 with setup repair on global-route             2        see 8
           parasitics (``POST_GLOBAL_ROUTE_TCL``)
S-SO-10    ``signoff run signoff/cre_slice.toml -j 3 --out          3        54 min
           build/so-slice-b10 --record`` on 4322575
CI-10      ``.ci/run`` in a clean clone of 4322575, empty HOME,     4        see 9
           on 4 cores beside the top's detailed route
=========  =======================================================  =======  ==========


2. Hold repair with both corners loaded
=======================================

T-CTS-7 ended its repair at -281.86 ps of hold with 1,209 insertions,
which put 8,038 cells named ``hold*`` into the database (the repair
strings several buffers at one pin), 7,858 of them in the south band.
Its worst hold paths cross between the core clock ``clk`` and the
register clock ``clk_reg``, which the SDC generates at the register clock
gate. With both corners loaded, the generated clock's latency took the
other corner's delays: in the fast corner's hold check the capturing
``clk_reg`` was clocked through the tree at slow delays, and in the slow
corner's check the launching ``clk_reg`` at fast ones. Excerpt of the
tree step's log (T-CTS-7, corner fast, capture side):

::

     1   50.51   50.51 ^ clk (in)
     1   55.46  105.97 ^ u_clock_reset.u_clock_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
     ...
     1   36.93  641.18 ^ u_clock_reset.u_register_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                                                  -312.08   slack (VIOLATED)

The same port and multiplexer take 22.42 and 21.23 ps on the launching
side of that path. Sign-off reads one corner a run, so these misses do not
exist there. HT-1 read T-CTS-7's database (after its repair) with one
corner loaded a session:

==================  ==============  ==============
Clock pair (hold)   slow            fast
==================  ==============  ==============
clk to clk          -17.44 ps       -25.71 ps
clk to clk_reg      +39.88 ps       +12.41 ps
clk_reg to clk      +76.24 ps       +22.78 ps
clk_reg to clk_reg  +32.03 ps       +10.11 ps
==================  ==============  ==============

The remaining fast-corner misses run from ungated registers into scan
inputs of registers behind the drain's lane gates, whose branch ends
about 100 ps later on the estimate.

The top's repair after the tree is now a step of its own,
``flow/cre_top/repair_corner.tcl``, run three times by ``make top-cts``
after the tree and its balance (``do-4_1_cts``), each in an OpenROAD
session with one corner loaded (``CORNERS`` given on make's command line):
setup and hold at slow, hold at fast, and setup again at slow for what
the fast corner's hold buffers cost there.


3. Repair one corner a session (T-CTS-8, T-CTS-9)
=================================================

==========================  ===============  ===============  ===============
Session                     Before           Repair           After
==========================  ===============  ===============  ===============
slow, setup and hold        -155.46 /        396 setup ends,  -57.30 /
                            -95.62 ps        91 hold buffers  -18.10 ps
fast, hold                  +79.68 /         3,313 ends,      +66.95 /
                            -25.71 ps        4,235 buffers    +10.01 ps
slow, setup                 -85.81 /         75 ends          -58.24 /
                            +12.25 ps                         +12.25 ps
==========================  ===============  ===============  ===============

Figures are setup / hold worst slack on placement estimates (T-CTS-8;
T-CTS-9 gave the same). Read once more at fast after the last session:
+79.60 ps setup, +0.76 ps hold, no violating endpoint. The worst setup
path at slow starts at the input port ``res_ready`` (693 ps of input
delay) into the drain's ``select_zero`` registers. The step took 31 min
at 4 threads. The database of T-CTS-9 still holds 7,457 cells named
``hold*`` (7,255 in the south band, y under 50 um), against 8,038 after
T-CTS-7: nearly all of them are asked for by the fast corner alone
(3,313 endpoints, most of them scan inputs behind the lane gates), so
the repair with both corners loaded gave wrong figures but not many more
buffers. Why T-CTS-5 had 4,259 was not read.


4. Global route
===============

T-GR-7 routed T-CTS-8 with the stock capacity reduction of 0.25 on M2 to
M6. Its overflow followed T-GR-5's:

=======  ============  ============  ============
Round    T-GR-5        T-GR-7        T-GR-8
=======  ============  ============  ============
5        10,863        13,701        12,147
10       10,670        10,906        10,052
15       731           549           0 at 13
20       851           830
25       145           111
=======  ============  ============  ============

After round 30 the router took the non-default rule off
``clknet_0_u_drain.g_lane[3].u_lane.double_clk`` (GRT-0273) and began 30
more rounds, as in T-GR-3 to T-GR-5; T-GR-7 was stopped there. So the
hold buffers were not what kept the router from converging. The overflow
lay in the south band over the drain (x = 250 to 290 and 400 to 450 um),
horizontal, 1 to 3 tracks over capacities of 16 to 22.

T-GR-8 gave the router 85% of the tracks of M2 to M6 instead of 75%
(``set_global_routing_layer_adjustment M2-M6 0.15`` in the top's
``global_route.tcl``) and ended with no overflow after 13 rounds, in
24 min at 3 threads (peak 5.2 GB), 1,572,029 um of wire. The layers'
use at the end: M2 34.1%, M3 25.2%, M4 33.1%, M5 10.6%, M6 29.3%, M7
2.7%. T-GR-9 (clock rules off as well) was stopped once T-GR-8 had
converged.


5. The slices' clock branch on global routes (GJ-1)
===================================================

GJ-1 read T-GR-8's database one corner a session on global-route
parasitics:

===========  ===========  ===========  ==========================
Corner       Setup        Hold         Slice pins (due 495.2 ps
                                       at slow on the estimate)
===========  ===========  ===========  ==========================
slow         -528.23 ps   -160.01 ps   565 to 881 ps
fast         -85.91 ps    -201.55 ps   330 to 616 ps
===========  ===========  ===========  ==========================

The north row's pins (slices 1, 3, 5, 7) are 100 to 220 ps later than
the south row's. The branch is balanced on placement estimates, which see
straight legs; the global routes are longer. The leg from column 0's
buffer (under the south slice) to the north slice's pin runs 72 um east
on M4 in the south band, 111 um up on M5 in the gap between columns and
72 um back west in the channel between the rows, 255 um against the 111
um straight line over the slice, where the top has only M7; the stage
takes 165 ps. The horizontal legs in the south band wind on M2 to M6
among the congested drain nets (``clock_slice_half_0_out``: 193 to 278 um
in x on 20 segments across five layers), 84 to 129 ps a stage of 85 um.
The worst setup path runs from slice 1's ``ret_valid`` (clock at 752 ps)
into the drain. Cutting the legs at 100 um instead of 200 um (T-CTS-9)
does not reach this: the legs' length is set by the route, not by the
stage count.

This is the cause of the top's setup miss in T-SO-3 (-888.7 ps) and is
not fixed: the branch must follow the path that the router takes (legs
through the gaps between columns and along the channel between rows,
placed so that the estimate sees them), or be routed ahead of the other
nets above the south band's congestion, and be balanced on global-route
parasitics.


6. The slice of commit 9969369 (S-SYN-12 to S-SO-9)
===================================================

The slice's stages ran through ``make signoff-build`` at 10 threads; the
first four ran in the previous session on commits 9969369 and 12e0065
(the slice's inputs equal), the rest in this one on commit 89cbe31, whose
slice inputs are those of 9969369.

=========  ========================================================  ===========
Run        Figures                                                   Wall time
=========  ========================================================  ===========
S-SYN-12   72,293 cells, 9,053.8 um2                                 171 s
S-PL-12    53% after detailed placement                              559 s
S-CTS-12   +29.22 ps setup, +10.01 ps hold; 8 macro clock pins on    139 s
           buffers of their own (``macro_clock_buffer_0`` to 7)
S-RT-12    global route no overflow, detailed route 0 violations     2,305 s
           (33.6 min)
S-GRID-2   straps over the macros (slice-grid)                       1,063 s
S-ECO-4    -9.54 / +0.51 ps on the routed database; repair_design    2,417 s
           3 buffers in 2 slew nets, repair_timing 6 buffers and
           85 hold buffers; 0 violations after the ECO's route;
           +12.87 / +10.02 ps; final 8,802 um2 (54%)
S-VW-2     views one corner a session: slow +9.25 / -0.05 ps,        201 s
           typical hold -0.45 ps, fast hold -5.16 ps (each read
           from the view SDC without input drivers)
=========  ========================================================  ===========

S-SO-9 (``signoff run signoff/cre_slice.toml -j 3 --out build/so-slice-b9
--record``, 56 min) passed every check that applies; its verdict is
SIGNOFF FAIL only because ``signoff/pending`` still held rows for clocks
and electrical, under which nothing fails any more:

::

    FAIL  electrical   19 of 20 items passed, 1582 s
            fail pending/*: nothing fails under the pending row cre_slice:electrical: remove the row
    FAIL  clocks       15 of 16 items passed, 2515 s
            fail pending/*: nothing fails under the pending row cre_slice:clocks: remove the row
    SIGNOFF FAIL cre_slice (not signed off): 25 passed; failed: clocks, electrical; ...

==========================  =========================  ==========================
Figure                      S-SO-8 (commit 04ce80b)    S-SO-9 (slice of 9969369)
==========================  =========================  ==========================
setup, func SS              +14.9 ps                   +9.16 ps
hold, worst (func FF)       +7.0 ps                    +0.54 ps
clock slew at TT            75.0 ps (8 pins over 60)   17.64 ps
signal slew at SS           0.343 ns (4 pins over)     0.2644 ns, none over
static drop VDD / VSS       0.35% / 0.36%              0.349% / 0.355%
drc                         pass                       pass (36 of 176 windows)
mutants all / control       93.3% / 85%                93.3% / 85%
coverage lines / branches   100% / 100%                100% / 100%
power                       63.09 mW                   63.14 mW
==========================  =========================  ==========================

Both rows were taken out of ``signoff/pending``. The hold margin left at
the fast corner is 0.54 ps, from ``bist_expect`` paths and the like; the
flow's own hold margin was 10 ps, so the extraction and the one-corner
reading of sign-off take about 10 ps from it.


7. The top built on the new slice (T-FP-12 to T-RT-3)
=====================================================

``make signoff-build`` ran the top's stages on commit ef72dd0 at 12
threads, after reusing every slice stage. ``top-synth`` took 1 s: its make
target is the netlist file itself, which was newer than its inputs, so
ORFS did not synthesize again; the netlist is T-SYN-14's, whose inputs
(RTL, ``design.json``, the flow SDC and ``config.mk``) have not changed
since commit b25c67f. In a clean checkout the target synthesizes; that
the stage can pass on a file's date is a weakness of the keyed build,
listed in the README.

=========  ========================================================  ===========
Run        Figures                                                   Wall time
=========  ========================================================  ===========
T-FP-12    die 693.252 x 277.830 um, as T-FP-11                      102 s
T-PL-12    repair_design: 277 slew and 1 capacitance violations,     769 s
           434 buffers in 242 nets; 149,551 um2
T-CTS-10   slice tree 178.7 to 216.4 ps from the new views, pins     1,949 s
           due at 514.1 ps, register tree held back by 10 buffers;
           repair one corner a session: slow -273.03 / -98.29 ps
           (613 setup and 1,676 hold endpoints, 3,339 hold
           buffers), fast hold -32.51 ps (3,601 endpoints, 4,930
           hold buffers), slow setup again: -79.83 / +11.68 ps,
           51 setup endpoints, TNS -1.63 ns
T-GR-10    no overflow at round 13 of 30, 1,506,826 um, 12.3 min     see T-RT-3
T-RT-3     detailed route, see below
=========  ========================================================  ===========

At slow the input ports of the contribution and results interfaces ask
for about 100 ps of hold: their delays count from a register chosen
near the mean arrival (``at_mean_arrival``), which the early derate
clocks 5% sooner, against an ingress register that the late derate
clocks 5% later, and the common path earns no credit. Each of the 512
payload bits then gets about five hold buffers. The new slice's views
give a shorter slice tree (178.7 to 216.4 ps against 184.0 to 249.7 ps),
so the slices' pins are due later and the register tree is held back by
ten buffers instead of eight.

GJ-2 read T-GR-10 at slow on global-route parasitics: setup -523.16 ps
(756 endpoints), hold -82.06 ps (265 endpoints), slice pins at 560.7 to
822.3 ps against 514.1 ps due, the north row again the latest (664 to
822 ps).


8. The north row fed along the channel (T-CTS-11, T-GR-11, GJ-3)
================================================================

The trial's clock balance (working tree on ef72dd0, T-PL-11's placement
and the older slice views) feeds the north row from a branch of its own:
from the clock root's buffer through the gap between the two middle
columns up into the channel between the rows, and along the channel to
each north pin, in legs of at most 100 um. The south row keeps the
branch through the south band. The tree held the register tree back by
7 buffers (T-CTS-9: 8), and the global route converged at round 13.

GJ-3 read it on global-route parasitics:

=======  ===========  ===========  ====================  ====================
Corner   Setup        Hold         North pins            South pins
=======  ===========  ===========  ====================  ====================
slow     -312.66 ps   -64.83 ps    502 to 523 ps         545 to 623 ps
fast     -25.23 ps    -88.80 ps    285 to 312 ps         324 to 394 ps
=======  ===========  ===========  ====================  ====================

The pins were due at 471.7 ps at slow. The north row is now within 30 to
51 ps of due, the south row still 73 to 151 ps late, on legs that wind
through the south band. The worst setup path is no longer a clock leg:
slice 1's ``credit_return[1]`` leaves in the channel and reaches the
ingress through placement buffers, one of which (``place22870``, a
BUFx3) takes 470.5 ps on a net that the route takes round the south
slice. Placement repair buffers a net by its straight length, and the
flow's repair at global route is skipped, since it would repair hold with
both corners loaded.


9. The detailed route stopped by lack of memory, CI
===================================================

T-RT-3 ran ORFS's ``do-route`` at 12 threads. Its passes ended with
76,130, 17,938 and 14,991 violations (T-RT-2: 62,308, 11,787 and 9,395),
and its fourth pass was at 90% with 3,499 when the kernel's
out-of-memory killer ended it after 1 h 48 min, at a peak of 28.0 GB:

::

    Completing 90% with 3499 violations.
    elapsed time = 00:15:35, memory = 24118.45 (MB).
    Command terminated by signal 9
    Elapsed time: 1:48:19[h:]min:sec. ... Peak memory: 28024808KB.

Beside it ran the trial global route T-GR-12 (5.5 GB) and, from 00:44, a
second sign-off run of the slice (S-SO-10). Running them beside the top's
detailed route, which needs about 24 to 28 GB, was the error. T-GR-12 was
stopped in its setup repair (1,191 endpoints, started at -312.66 ps) and
gave no figure; the sign-off run's processes were given the highest OOM
score, and the top's route stage was started again alone as T-RT-4
(``make signoff-build``, which reused every stage before it).

CI-10 ran ``.ci/run`` in a clean clone of 4322575 with an empty HOME,
pinned to 4 cores beside the detailed route, and passed in 2,199 s
(36.7 min).


10. The slice signed off (S-SO-10)
==================================

With the two rows out of ``signoff/pending``, the whole sign-off run of
the same slice database (``signoff run signoff/cre_slice.toml -j 3 --out
build/so-slice-b10 --record``, commit 4322575, 54 min, beside the top's
global route and detailed route) ended in a pass:

::

    SIGNOFF PASS cre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal S-SO-9's (setup +9.164 ps, hold +0.535 ps, drop
0.355%, clock slew 17.64 ps, 0 drc and router violations, mutants 93.3%
and 85%, 63.14 mW), so ``runs/signoff.csv`` did not change.


11. The top routed in detail (T-RT-4)
=====================================

T-RT-4, the top's route stage of ``make signoff-build`` started again
alone (global route as T-GR-10, 1,506,826 um, no overflow at round 13),
ended with no violation after ten passes, in 2 h 10 min at 12 threads and
a peak of 27.8 GB; the antenna check found no net and no pin violation.
Its stamp names commit 32393f7, whose flow files are those of ef72dd0.

=====  ===========
Pass   Violations
=====  ===========
0      76,130
1      17,938
2      14,991
3      1,248
4      177
5      49
6      28
7      19
8      19
9      0
=====  ===========

The finish stage (fill, final report, GDS with the slices merged) was
running when this was written; the routed top has no picture, GDS check
or sign-off run yet.


12. Setup repair at global route (T-GR-12)
==========================================

T-GR-12 was run again alone beside T-RT-4: the trial's hook ran
``repair_timing -setup`` on global-route parasitics inside the global
route's session (both corners loaded) and routed the changed nets with
``global_route -end_incremental``. The repair took 4,896 s at 2 threads
(1,191 endpoints from -312.66 ps; 47 buffers inserted, 45 removed, 925
cells resized, 554 of them to another Vt) and did not repair every
endpoint (RSZ-0062); the incremental route then ended with congestion
(GRT-0116) and the step failed, so no slack after the repair was read.
The hook is not in the flow.

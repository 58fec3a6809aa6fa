==================================================
make signoff end to end, and the top's second pass
==================================================

``make signoff`` ran end to end on commit 4a5bbf5: every build stage of
both levels was reused from its stamp (slice: S-SYN-12 to S-ECO-4, top:
T-FP-12 to T-RT-4 and the finish step), and the command and the project's
own scripts ran on their results. Both levels have a routed GDS and a
whole sign-off report. The slice signs off; the top does not, and each of
its misses is listed in ``signoff/pending`` with its figure and cause.
Logs are in ``build/signoff``, ``build/scripts``, ``build/so-top-t7`` and
``build/signoff_times.txt``.


1. Runs
=======

=========  ====================================================  =======  ==========
Run        Command or step                                       Threads  Wall time
=========  ====================================================  =======  ==========
MS-0       ``make signoff`` on a3709b8, stopped after its        n/a      2 min
           bump-table step failed (section 2)
MS-1       ``make signoff`` on 4a5bbf5                           n/a      172 min
S-SO-11    its slice sign-off, ``signoff run                     4        32.6 min
           signoff/cre_slice.toml -j 4 --record``
T-SO-6     its top sign-off, ``signoff run signoff/cre_top.toml  10       68.5 min
           -j 10 --record``, beside S-SO-11
T-SO-8     ``signoff run signoff/cre_top.toml --only levels``,   1        12 s
           after S-SO-11 had ended
T-SO-7     ``signoff run signoff/cre_top.toml -j 6 --out         6        98 min
           build/so-top-t7 --record`` on the same files, after
           S-SO-11, beside a build and the flat timing
SO-SCAN-6  scan shift, slice (MS-1)                              1        70 s
SO-SCAN-7  scan shift, top (MS-1)                                1        352 s
SO-4S-11   four-state simulation (MS-1)                          1        386 s
SO-LAT-1   latency (MS-1)                                        2        1 s
SO-LAT-2   latency with the kit models fixed (commit 0bf9403)    2        85 s
SO-SLVT-4  SLVT share, slice and top (MS-1)                      1        8 s
SO-FP-3    floorplan figures (MS-1)                              1        11 s
SO-IR-2    IR map, slice and top, on S-SO-11 and T-SO-6 (MS-1)   1        5 s
SO-IR-3    IR map, top, on T-SO-7                                1        3 s
SO-FLAT-5  flat timing (MS-1)                                    2 x 2    89 min
CI-11      ``.ci/run`` in a clean clone of 4d6efd5, empty HOME,  4        28.6 min
           on 4 cores beside the build's global and detailed
           route
=========  ====================================================  =======  ==========


2. make signoff
===============

The first attempt (MS-0, commit a3709b8) reused every build stage and
stopped the sign-off part at once: the bump table that make signoff writes
from the final top database had 1,743 points on each of VDD and VSS, and
the table pasted into ``signoff/cre_top.toml`` lacked 105 VDD and 42 VSS
points of it. The table was pasted again from the final database (commit
4a5bbf5) and make signoff started again (MS-1). Its steps and times, from
``build/signoff_times.txt``:

=====================  =======  ==========  ====================================
Step                   Verdict  Wall time   Note
=====================  =======  ==========  ====================================
slice-synth to         pass     1 s each    reused: each key equals its stamp
slice-sources
top-synth to           pass     1 s each    reused: top keys of the flow of
top-finish                                  ef72dd0, which a3709b8 restored
top-bumps              pass     3 s
power-sources          pass     0 s         1,743 points on each net
signoff-cre_slice      pass     1,955 s     SIGNOFF PASS, 27 checks (S-SO-11)
signoff-cre_top        fail     4,111 s     SIGNOFF FAIL (T-SO-6)
scan-slice             pass     70 s        2 chains, 6,684 flops
scan-top               pass     352 s       8 chains, 71,262 flops
four-state             pass     386 s       0 of 9 outputs unknown
latency                fail     1 s         the bench did not build
slvt-slice, slvt-top   pass     3 s, 5 s    15.21%, 10.94%
floorplan              pass     11 s        channels 7.290 to 11.664 um
ir-slice, ir-top       pass     2 s, 3 s    see section 5
flat-timing            fail     5,349 s     the same paths as sign-off
=====================  =======  ==========  ====================================

The build stages were reused since their keys, which hash the content of
their inputs, equal the stamps that the builds of S-SYN-12 to T-RT-4 wrote.
For that the top's clock branch script was restored in a3709b8 to the
form that built T-CTS-10 (the north-row feed of eb8128f entered the flow
after that build). The slice's times to GDS were about 2.5 h and the
top's about 4 h at 10 and 12 threads (stamps of S-SYN-12 to T-RT-4), so a
build from a clean checkout takes about 6.5 h before the 2.3 h above.


3. Slice (S-SO-11)
==================

SIGNOFF PASS, 27 checks: setup +9.164 ps at SS, hold +0.535 ps at FF,
drop 0.355%, 0 drc violations, lvs, mutants 93.3% and 85%, coverage 100%
of lines and branches. The figures equal S-SO-10's.


4. Top (T-SO-6, T-SO-8, T-SO-7)
===============================

T-SO-6 ran beside S-SO-11, and its levels check found no run of the
slice's own, since the slice's run had emptied its folder when the top's
started; with no such run the top counted no power for the slices, so
T-SO-6's power (72.6 mW) and drop (0.53%) leave the slices out. Run after
the slice's had ended, the levels check passes (T-SO-8), and T-SO-7, the
whole run again on the same files, counts each slice at the 63.14 mW of
its own run. make signoff now signs the slice off before the top (commit
d397acb). The verdicts below are T-SO-7's.

It ended in SIGNOFF FAIL in 98 min: 23 checks pass; ir and levels fail
only because their rows in ``signoff/pending`` had nothing left under them
(both rows are removed); size, slack, clocks and electrical are open.

==============================================  =======  ==================================================
Checks                                          Verdict  Figure or cause
==============================================  =======  ==================================================
lock, design, bench, coverage, mutants,         pass     bench 15 of 15, coverage 100%, mutants 93.3% and
gatesim, equiv, rtl, structure, crossings                90%, gate simulation 22 of 22
placement, grid, macros, routing, lvs, power,   pass     lvs traces metal to the cells' pins (no deck for
corners, parasitics, sdc, constrained,                   the kit); 577.7 mW, each slice at 63.14 mW
exceptions, goals
drc                                             pass     0 violations in 392 of 1,960 windows, as the check
                                                         samples them; 597,147 markers in 20 rules that
                                                         stock blocks break too, not judged
ir                                              pass     1.01% on VDD, 1.03% on VSS against 1.7%
levels                                          pass     the slice's own run (S-SO-11) judged this GDS
size                                            open     1.0509e+05 cells against 43,500
slack                                           open     setup -519.5 ps at SS (802 endpoints), hold
                                                         -80.0 ps in func at FF (714), -655.6 ps in shift
                                                         at SS (258)
clocks                                          open     clk port-register skew 53.43 ps against 53.33
                                                         ps, clock slew 67.1 ps against 60 ps (3 pins,
                                                         TT), tck port skew 694 ps against 500 ps (shift)
electrical                                      open     slew on 1,176 pins, worst 1.245 ns; capacitance
                                                         on 2 pins, worst 102.5 fF against 92.2 fF
antenna, frozen, rebuilt, faults, record        n/a      the kit has no antenna rules; nothing listed
==============================================  =======  ==================================================


4.1 Setup
---------

The worst setup path, at SS in func, runs from slice 1's ``ret_high[50]``
into the drain's ``lane_in_high[114]``, -519.5 ps. The slice's clock pin is
reached at 707 ps through the branch of T-CTS-10, in which the north leg
of column 0 takes 179 ps in one repeater; the slice's output drives
60.7 fF of wire to the first placement buffer (291 ps slew, 666 ps from
the clock pin), and that buffer takes 336 ps. Excerpt of
``timing/func/SS/setup.rpt``:

::

     2   30.0717    0.0197    0.0629    0.4420 ^ clock_slice_column_0/Y (BUFx12_ASAP7_75t_L)
     1    1.4931    0.0264    0.1790    0.6210 ^ clock_slice_north_0_repeater_1/Y (BUFx12_ASAP7_75t_L)
                    0.0499    0.0011    0.7074 ^ g_slice[1].u_slice/clk (cre_slice)
     1   60.6923    0.2914    0.6659    1.3733 v g_slice[1].u_slice/ret_high[50] (cre_slice)
     1    3.7256    0.0407    0.3360    1.7093 v place21555/Y (BUFx3_ASAP7_75t_L)
                    0.0228    0.0004    1.6778 ^ u_drain.lane_in_high[114]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.5195   slack (VIOLATED)

Both halves are the causes that GJ-1 to GJ-3 found on global routes: the
branch balanced on placement estimates, and long nets buffered by their
straight length where the route goes round the slices.

Of the 802 endpoints that miss at SS (``sta.tsv``), 546 start at slice
outputs: 525 at slice 1's (worst -519.5 ps), 12 at slice 3's (-369.4
ps), 5 at slice 5's, 3 at slice 7's and 1 at slice 0's, nearly all into
the drain's lane inputs. Slice 1 is the north slice of column 0, whose
leg is the one with the 179 ps repeater. The rest are the contribution
ports into the ingress (85 from ``ctb_payload``, 13 from ``ctb_header``),
``res_ready`` (52) and ``buffer_full`` (63, three of them into slice
inputs), and the
drain's result outputs (31).

4.2 Hold
--------

In func, 215 endpoints at SS and 714 at FF miss by up to 80 ps, on the
scan inputs and delay chains of the drain's lanes (``hold_upper[235]`` to
``g_lane[3].u_lane.out_low[43]/SI``), whose gated branches end later on
the routes than on the estimates that the tree's hold repair used. In
shift the worst is -655.6 ps at SS, from the TAP's ``mbist_start`` into
its synchronizer ``u_tap_start_sync.stage[0]``: in shift the core takes
``tck`` through the multiplexer and the register tree's ten delay buffers
(927 ps) while the TAP takes it from the port (167 ps). The flow's SDC
holds test_mode at 0, so no repair saw that path. Of the 258 shift
misses at SS the rest are the lanes' scan inputs, as in func, and the
register port's inputs, which shift times against ``tck``.

The worst hold path of each mode, from ``timing/MODE/CORNER/hold.rpt``
(launch clock pin, data arrival, capture clock pin and required time):

========  ==================================================  ==========  ==========  =========
Mode      Path                                                Launch and  Capture     Slack
                                                              arrival     and         (ps)
                                                              (ps)        required
                                                                          (ps)
========  ==================================================  ==========  ==========  =========
func FF   ``lane_in_high[197]`` to ``g_lane[3]`` delay stage  373, 439    531, 519    -80.0
          ``stage[0][5]/D``
shift SS  ``u_tap.mbist_start`` to ``u_tap_start_sync``       167, 288    927, 944    -655.6
          ``stage[0]/D``
mbist SS  ``hold_upper[235]`` to ``g_lane[3].out_low[43]``     623, 685    793, 762    -77.2
          ``/SI``
========  ==================================================  ==========  ==========  =========

In each, the capturing register is clocked 100 to 760 ps after the
launching one.

4.3 Clocks
----------

- Port-register skew on ``clk``: 53.43 ps against 53.33 ps, one of 1,676
  port registers (``u_drain.entry_zero[34]``, 0.1 ps over).
- Clock slew at TT: 67.1 ps against 60 ps on three lane registers
  (``g_lane[2].u_double.aligned[243]``).
- Port skew on ``tck`` in shift: 694 ps against 500 ps, 21 of 1,806 port
  registers: the TAP's, for the reason in 4.2.

4.4 Electrical
--------------

Slew over 320 ps on 1,176 pins at SS, worst 1.245 ns at
``place21179/A``: placement buffers whose input nets the router takes
round the slices, buffered on their straight length. Capacitance over on
two repair buffers (``place18629`` 102.5 fF against 92.2 fF,
``place19067`` 193.7 fF against 184.3 fF).

4.5 Static drop
---------------

With each slice at the 63.14 mW of its own run and the bumps as sources
(1,743 points on each net), the drop is 7.05 mV on VDD (1.01%) and 7.22 mV
on VSS (1.03%) against 1.7% of 0.7 V, on the grid rebuilt from M7 up in
commit 77b69f7 (T-SO-3 read 9.12% and 9.62% on the old grid). The worst
nodes are the slices' supply points, where sign-off draws each slice's
current. T-SO-6, which counted no slice power, read 0.53%. The map at 1.25
times peak (SO-IR-3) is ``runs/cre_top_ir_vdd.png``, drawn by
``scripts/ir_map.py`` from T-SO-7's report.

4.6 Route
---------

The routed database is T-RT-4's: global route without overflow after 13
rounds (T-GR-10), detailed route with no violation after ten passes, and
in sign-off 1,310,842 um of wire (M2 270k, M3 337k, M4 365k, M5 111k, M6
206k, M7 23k um) and 1,498,678 vias; the routing check passes (0 router
violations, every net connected).

4.7 Size
--------

1.0509e+05 cells as the size check counts them (buffers and ties aside)
against 43,500, the same cause as before: the four renormalizer lanes
need every stage of their FP64 and two FP32 two-sums.


5. Project's own scripts
========================

=========  =====================================================  ==========
Run        Figure                                                 Verdict
=========  =====================================================  ==========
SO-SCAN-6  slice: 2 chains, 6,684 flops, longest 3,342; no        pass
           lockup needed
SO-SCAN-7  top: 8 chains, 71,262 flops, longest 8,908; no         pass
           lockup needed (the TAP's flops are out of the chains)
SO-4S-11   0 of 9 control outputs unknown after the joint         pass
           power-on reset (32 cycles), each reset alone (32) and
           both together (725)
SO-LAT-1   Verilator stopped on the RTL's kit cells (the clock    fail
           multiplexer's INVx1 and AO22x2), whose models the
           script did not read
SO-LAT-2   13 cycles from port to write-back, isolated and in     pass
           bursts, against 16 (script of commit 0bf9403)
SO-SLVT-4  slice 15.21% (9,050 of 59,482), top 10.94% (13,110 of  pass
           119,844)
SO-FP-3    slice core 155.95 x 103.95 um, 53.87% at floorplan,    pass
           53.97% final; top channels 7.290 to 11.664 um
SO-IR-2    at 1.25 times peak: slice 0.435% (VDD), 0.444% (VSS);  pass
           top 0.617% and 0.659% on T-SO-6, which counted no
           slice power
SO-IR-3    top at 1.25 times peak on T-SO-7: 1.260% (8.82 mV) on  pass
           VDD, 1.290% (9.03 mV) on VSS
SO-FLAT-5  48 sessions of 179,338 cells (each slice copy flat in  fail
           one): slow setup -521.1 ps and hold -77.2 ps (func,
           mbist), shift hold -655.6 ps; fast setup -116.7 ps,
           hold -80.0 ps, shift hold -419.2 ps
=========  =====================================================  ==========

The IR maps rest on the estimated SRAM power (3 mW a macro on top of the
kit Liberty's), as each map's legend says.


6. The next top build
=====================

The fixes below were tried on trial databases and are in the flow from
the commits named; the top is being built on them (``make signoff-build``
from commit d397acb's content) and has no routed result yet.

=======  ==============================================================  =========
Run      Trial and figure                                                Commit
=======  ==============================================================  =========
GJ-4     repair_design on global-route parasitics in the global route's  5de4b20
         own session (route_repair.tcl) on T-GR-11's tree: 404 slew
         misses before, about 95 after, 667 buffers in 389 nets, 58
         cells resized; slow setup -312.7 -> -273.2 ps, fast setup
         -25.2 -> +73.8 ps; the incremental route ended clean (every
         net has guides)
GJ-4     a slice input left at 736 ps of slew on global routes           5de4b20
         (slice 7's ``drn_row[6]``): the slice's views carry no
         transition limit, so the flow SDC sets the kit's 320 ps on
         every pin
GH-1     hold repair on global routes at fast, one corner a session      9d70aaf
         (route_hold.tcl) on GJ-4's database: 1,049 endpoints at -88.8
         ps -> none (+7.9 ps), 4,785 buffers, fast setup +73.8 ->
         +60.8 ps; the incremental route ended clean
GH-2     the same at slow after GH-1: no hold miss left (+20.7 ps),      9d70aaf
         slow setup -273.2 ps (770 endpoints, -109.5 ns)
TT-1     the TAP's tck branch delayed to the core's arrival under tck    05d8e27
         (tap_balance.tcl) on T-CTS-10's tree: 31 buffers, TAP
         registers' mean 201 -> 928 ps against 914 ps
=======  ==============================================================  =========

The north-row clock feed of eb8128f (trial GJ-3: setup -528 -> -313 ps on
global routes) is in the same build. The top's synthesis stage now runs
ORFS's do- targets (5de4b20), so it no longer passes on the netlist
file's date.


6.1 The build so far
--------------------

The build runs ``make signoff-build`` in a folder of its own with the
slice's stamped stages copied in (reused) and the top's stages run anew
on the content of commit d397acb, which equals that of main from
4d6efd5 on. Its figures so far, from the stage logs:

=========  ============================================================
Run        Figure
=========  ============================================================
T-SYN-15   126,489 cells, 14,882 um2 (the slice a black box), 208 s
T-FP-13    106 s
T-PL-13    1,147 s
T-CTS-12   TAP branch delayed by 28 buffers (mean 191 -> 848 ps against
           845 ps); register tree root delayed by 5 buffers; repair one
           corner a session: 2,858 hold buffers at slow and 4,124 at
           fast; setup -38.1 ps (31 endpoints), hold +10.1 ps at
           placement estimates; 1,834 s
T-GR-13    global route without overflow (423 s), then route_repair.tcl:
           596 slew misses before, 17 after (the worst on test_mode's
           net to the slices and to the clock multiplexer's select
           pins, up to 883 ps, which the flow holds by case analysis
           so that repair leaves them), 941
           buffers in 462 nets, 1,139 s; route_hold.tcl at fast: 1,119
           endpoints at -81.6 ps -> none (+5.2 ps), 3,989 buffers; at
           slow: 12 buffers, hold +10.6 ps, setup -244.9 ps (655
           endpoints, -24.2 ns)
T-RT-5     detailed route, started at 08:10 UTC: 82,291 violations
           after pass 0, 21,208 after pass 1, 17,120 after pass 2 and
           5,178 at 90% of pass 3 at 09:52 (T-RT-4: 76,130, 17,938,
           14,991 and 1,248 after pass 3); 26.7 GB at most so far
=========  ============================================================

On global routes the new build's setup (-244.9 ps, -24.2 ns over 655
endpoints) compares with -523 ps (GJ-2) for the tree that was routed and
signed off in MS-1.


7. Not run or open
==================

- The top does not sign off: setup, hold, clocks, electrical and size
  are open with the figures above; the causes of setup and hold are
  known and the fixes of section 6 are not yet built through.
- MS-1's top figures of power, drop and levels are those of a run that
  counted no slice power (T-SO-6); T-SO-7 gives them.
- The build of section 6 was in its detailed route when this was
  written; it has no routed database, GDS or sign-off run yet.
- In that build, test_mode's net reads up to 883 ps of slew on global
  routes at the slices' pins and the clock multiplexer's select; repair
  on global routes leaves it, since the flow's SDC holds it by case
  analysis (the resize step lifts that for placement repair only).

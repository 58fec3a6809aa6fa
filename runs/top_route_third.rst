==========================================
Top: third clock tree and scan without TAP
==========================================

The top was placed again from floorplan run T-FP-10, which keeps the TAP's
flops out of the scan chains, and given a new slice branch whose legs run
in the south band and the channels, never across a slice. Its scan chains
now shift clean with no change of clock. Two global routes of the new tree
did not converge and were stopped, so the tree is judged here on the
placement estimate only, and a new step that trims it on global-route
parasitics was tried on run T-GR-2's database alone. The runs used the
final slice views on a working tree of 4976c6d with trial scripts of the
clock branch (``clock_tools.tcl``, ``clock_route_balance.tcl``,
``clock_route_trim.tcl`` and a new ``clock_balance.tcl``).

Those scripts are not in the repository's flow: since neither global route
converged, the flow keeps the clock balance that produced the routed top
(runs T-CTS-5 to T-RT-2; see the record Top: detailed route and sign-off), and the figures
below are of a trial only.

1. Runs
=======

The runs are listed below with their wall time and largest process at the
thread count given.

=========  ================================================  =======  =========  ========
Run        Command or step                                   Threads  Wall time  Memory
=========  ================================================  =======  =========  ========
T-PL-10    ``make top-place`` on T-FP-10's database          3        13.0 min   2.9 GB
T-PL-10    ``make top-place-report``                         2        2.3 min    n/a
T-CTS-6    ``make top-cts``, first try                       3        stopped    n/a
T-CTS-6    ``make top-cts``                                  3        28.5 min   3.3 GB
T-CTS-6    ``make top-clock-report``, slow and fast          1        2 min      n/a
T-GR-3     ``make top-global-route``, clock layers M5 to M7   3        stopped    4.6 GB
T-GR-4     ``make top-global-route`` with                    3        stopped    4.7 GB
           ``TOP_GRT_BALANCE=1 TOP_GRT_REPAIR=0`` and
           ``-allow_congestion``, 20 extra iterations
SO-SCAN-4  ``make signoff-scan-top`` on T-PL-10's netlist    3        4.5 min    6.5 GB
=========  ================================================  =======  =========  ========


2. Placement (T-PL-10)
======================

The placement report gives these lines at the slow corner with ideal
clocks:

::

    wns max -72.64
    tns max -6765.73
    worst slack min 12.07
    Total          8781207       2313715           26.35%            12 /  8 / 110446

The worst path runs from slice 1 to the drain's lane input register
(``u_drain.lane_in_low[94]``). Against run T-PL-9 the worst slack is 12.6 ps
lower, the total 4.9 ns lower and the five-round overflow 43% higher, most
of it on M3 (70,867) and M5 (32,657) over the slices, as before.


3. Clock tree (T-CTS-6)
=======================

3.1 Slice branch
----------------

With global-route parasitics, run T-GR-2 had the north slices' pins up to
300 ps late. Each column buffer drove the south slice's pin directly and
the north slice's buffer 113 um away, across the south slice. Over a slice
the top has M7 alone, and the north row's signal nets climb it above their
pin groups, so the router took that leg around the slice through a column
channel on M4 and M5. Its guides held 157 um of M4 and 194 um of M5 for
column 1.

The router's source is not installed, but its binary holds
``GlobalRouter::isNonLeafClock``, and the guides of T-GR-2 show that the
clock layers of ``set_routing_layers -clock`` (the platform's M4 to M7) are
given only to clock nets that drive no register clock pin. None of the
builder's 150 nets that drive buffers alone had more than 5 um on M2 or M3,
while a net that drives a slice pin is a leaf net to the router. Three of
the balance script's own buffer-to-buffer nets still ran long on M2 and M3
(110 um for the trunk, 59 um for half 0) through the congested south band,
so the layer range is no guarantee, and short legs are the main fix. The
branch was rebuilt as follows:

- Every slice pin has a buffer of its own 3 um below it, so every long leg
  drives buffers alone and takes the clock layers.
- The north leg climbs the nearer column channel from a repeater at its
  foot to one at the row channel, and turns along the row channel to the
  north pin. No leg crosses a slice.
- A leg longer than 120 um gets repeaters (before: 200 um), which puts one
  repeater between the trunk and each half buffer.

The branch now has seven stages from the multiplexer's buffer to a south
pin and nine to a north pin.

3.2 Gated branches
------------------

The balance script first tried moving each late clock gate one tree level
up until its own group was on time. That made six untouched groups about
60 ps later, since a gate on a higher net loads every branch below it, and
that try was stopped. A second version kept a move only when the worst
group of the whole tree came closer to the mean register. No move did, at
the tree stage or on T-GR-2's global routes, so late groups are now left as
they are and early ones get delay cells ahead of their gate. On the new
placement the builder's groups lay within 38 ps of the mean register
before any change:

::

    Delay buffers taken out: 12, kept ahead of gates: 23, mean register arrival 469.0 ps
    Gated branches within 38.1 ps of the mean register
    Register tree root delayed by 13 buffers, mean register arrival 787.2 ps, slice pins due at 572.7 ps
      g_slice\[0\].u_slice      8 delay cells, arrival   585.9 ps, due   572.7 ps
      g_slice\[1\].u_slice      1 delay cells, arrival   593.3 ps, due   572.7 ps

Every pin ended 13 to 28 ps late, since one delay cell (about 25 ps) was
put ahead of each north pin that was a few ps early. T-CTS-6 put delay
cells in with the resizer's ``insert_buffer``. On global-route parasitics
that command stopped on a floating-point exception, so the scripts now add
every cell in the database alone.


3.3 Tree as built
-----------------

With one corner loaded at a time (``make top-clock-report``) the tree reads
as below, against run T-CTS-5. The slice pins are due one slice insertion
delay (214.5 ps slow, 139.2 ps fast, from the views) ahead of the mean
ungated register. The skew of ``report_clock_skew`` counts the slice pins
without their own tree.

===================================  ================  ================  ================
Figure                               T-CTS-5 slow      T-CTS-6 slow      T-CTS-6 fast
===================================  ================  ================  ================
clk latency, min to max              575 to 864 ps     643 to 860 ps     382 to 532 ps
clk skew (report_clock_skew)         289 ps            313 ps            218 ps
ungated registers, mean              758 ps            792 ps            468 ps
gated branches, means                695 to 858 ps     792 to 830 ps     451 to 485 ps
register clock branch, mean          772 ps            797 ps            463 ps
slice pins                           537 to 542 ps     590 to 602 ps     335 to 365 ps
slice pins due                       534 ps            578 ps            329 ps
worst setup slack                    -166.0 ps         -62.7 ps          +56.1 ps
total negative slack                 -16.6 ns          -2.96 ns          0
worst hold slack                     -10.2 ps          -39.6 ps          -34.3 ps
===================================  ================  ================  ================

The worst hold path at the slow corner runs from ``res_ready`` to
``u_drain.select_zero[15]``, an input port whose budget counts from the
mean register. The tree's repair reported these lines, with both corners
loaded:

::

    [INFO RSZ-0046] Found 3916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2812 hold buffers.
    worst slack max -98.86
    worst slack min -307.34
    tns max -3861.01


4. Global route with M5 to M7 for clocks (T-GR-3)
=================================================

Run T-GR-3 gave the clock nets M5 to M7. Its overflow fell from 33,399 at
round 5 to 2,577 at round 25, and after 30 rounds the router dropped the
non-default rule of one net and began 30 more:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net24398
    [INFO GRT-0102] Start extra iteration 1/30

After the second 30 it dropped the rule of a clock net
(``clknet_0_u_drain.g_lane[3].u_lane.double_clk``) and began again, with
34,025 at round 5. The overflow lay in the south band over the drain
(x = 235 to 252 um, y = 33 to 53 um), among signal and clock nets. The run
was stopped after 1 h 55 min with no database written. Run T-GR-4 keeps
the platform's M4 to M7 for clock nets.


5. Global route with M4 to M7 for clocks (T-GR-4)
=================================================

Run T-GR-4 kept the platform's clock layers, allowed the router to end with
overflow after 20 extra rounds, and asked the new hook to trim the tree on
the global routes. Its overflow did not fall as the rounds went on:

======  ==============  ==============  ==============
Round   T-GR-2          T-GR-3          T-GR-4
======  ==============  ==============  ==============
5       12,471          33,399          23,812
10      10,025          26,915          22,327
15      not given       30,471          28,431
20      0 at round 13   4,127           not given
25                      2,577
======  ==============  ==============  ==============

After 20 rounds the router again dropped a clock net's
non-default rule and began 20 more, which ``-allow_congestion`` did not
prevent:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_drain.g_lane\[3\].u_lane.g_gate.u_lane_gate\[3\].gated_clk
    [INFO GRT-0102] Start extra iteration 1/20

The second series stood at 23,552 at its round 5 when the run was
stopped, after 47 min, before the deadline of the session, so no global-routed
database of the new tree exists, and none of the figures asked for at
global route (latency, skew, slice pins against due, slack, overflow per
corner) was measured on it. Pin access alone took about 25 min at three
threads in both runs.

The placement of T-PL-10 already had 43% more overflow than T-PL-9 in the
five-round estimate, and the tree's repair put in 2,812 hold buffers
(T-CTS-5: 440), most of them in the south band. Which of the two keeps the
router from converging was not settled.


6. Trimming on global routes
============================

``clock_route_balance.tcl`` runs as the flow's hook after global route
(``POST_GLOBAL_ROUTE_TCL``) or alone (``make top-route-balance``). It
measures every gated group and slice pin on global-route parasitics, keeps
the database as read in ``5_1_grt_unbalanced.odb``, and then, with
``TOP_GRT_BALANCE=1``, sources ``clock_route_trim.tcl``: early gate groups
get delay cells, a late slice pin is moved past its last delay cell, pins
still late hold the register tree back by buffers at the multiplexer, and
early pins get delay cells. After every round the changed nets are routed
again (``global_route -end_incremental``) and estimated. With
``TOP_GRT_REPAIR=1`` it then runs the flow's repair steps at global route,
which the configuration now skips in the flow's own place
(``SKIP_INCREMENTAL_REPAIR=1``), since they would come before the trim.

The script was worked out on a copy of T-GR-2's database. Three ways of
editing failed there and were dropped:

=====================================================  ==============================================
Edit inside an incremental global route                Result
=====================================================  ==============================================
``odb::dbInst_destroy`` of a removed buffer            assertion in ``std::vector::operator[]``,
                                                       signal 6, at the next incremental step
a gate moved back to the net it left                   ``[ERROR EST-0104] inconsistent parasitics
                                                       state`` at the next timing query
``insert_buffer`` ahead of a clock gate                signal 8 (floating-point exception),
                                                       also with no incremental step open
=====================================================  ==============================================

Cells are therefore added in the database alone, and a buffer is bypassed
rather than removed. In its last form the trim ran to the end on T-GR-2's
database: the gated groups that ended 28 to 119 ps early came within
12 ps of the mean register (853 ps), with 1 to 6 delay cells each. On
that tree the north pins were 260 to 300 ps late, so the register tree was
held back by 18 buffers, and a first version of the delay-cell step, which
took a step under 3 ps as 3 ps, put 71 and 76 cells ahead of two pins. The
step is now measured again with one cell in that case. The trim has not
run on a tree of this branch's shape.


7. Scan shift (SO-SCAN-4)
=========================

The project's scan-shift script ran on the placed top of T-PL-10 (netlist
written from ``3_place.odb`` with ``write_verilog``) and the final slice
netlist from the slice views:

::

    make signoff-scan-top SCAN_TOP_NETLIST=build/inputs/cre_top_place.v \
        SCAN_SLICE_NETLIST=build/cre_slice/views/cre_slice.v

Every chain now stays on the core tree. Against SO-SCAN-2 chain 4 no longer
changes clock, and every chain shifts its pattern with no wrong bit:

::

    chain scan_in[4] -> scan_out[4]: 8907 flops, 0 lockup latches, 0 clock changes, inverting; ...
    chain scan_in[4]: 257 bits checked at scan_out[4], 0 wrong, 0 unknown
    FIGURE cre_top_scan_chains              8
    FIGURE cre_top_scan_flops               71262
    FIGURE cre_top_scan_chain_longest       8908 flops
    SCAN SHIFT PASS

The table below compares the two runs.

==================  ==================  ==================
Figure              SO-SCAN-2 (T-PL-7)  SO-SCAN-4 (T-PL-10)
==================  ==================  ==================
scan flops          68,537              71,262
longest chain       8,568               8,908
clock changes       22 (chain 4)        0
wrong bits          0                   0
build time          280 s               260 s
verdict             FAIL                PASS
==================  ==================  ==================

The slice netlist is the final one (6,684 scan flops a slice against 6,339
in SO-SCAN-2), which accounts for the longer chains. The top keeps 17,790
of its own flops in the chains.


8. Not run or open
==================

- No global route of the new tree ended (T-GR-3 and T-GR-4 stopped), so
  the slice branch and the trim are not yet judged on routed wires, and
  ``5_1_grt.odb`` is missing from the build folder. The figures in
  section 3 rest on the placement estimate.
- The flow's repair at global route (``TOP_GRT_REPAIR``) was not run.
- The router's failure to converge after T-PL-10 and T-CTS-6 is open, with
  the higher placement overflow and the 2,812 hold buffers as suspects.
- The trim leaves late gate groups as they are. No change that moved a
  gate up the tree made the worst group earlier.

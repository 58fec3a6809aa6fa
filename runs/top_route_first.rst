=======================================
Top: first clock tree and global route
=======================================

The clock tree was built on the placement of run T-PL-6, from
the core clock multiplexer through the register clock gate and the drain's
lane gate to the top's flops and the eight slice clock pins. The slice
views were the copy from the slice clock tree named in
runs/top_place_second.rst, whose ``max_clock_tree_path`` gives the slices'
own insertion delay of 251 ps (rise) and 267 ps (fall) at the slow corner.
The top was not routed in detail. Run T-CTS-1 read the working tree after
commit 0bd9c29 with the stock hook, and runs T-CTS-2 and T-GR-1 the tree
that was then committed as 3092853, whose commit changed only comments.


1. Runs
=======

The runs are listed below with their wall time.

=========  ===================================================  =======  =========
Run        Command                                              Threads  Wall time
=========  ===================================================  =======  =========
T-CTS-1    ``make top-cts``, stock tree, repair in the hook     3        stopped
T-CTS-2    ``make top-cts``, delay buffers taken out            4        3.8 min
T-CTS-2    ``make top-clock-report``                            1        1.2 min
T-GR-1     ORFS ``do-5_1_grt``, ``SKIP_INCREMENTAL_REPAIR=1``   3        36.9 min
=========  ===================================================  =======  =========


2. First tree (T-CTS-1)
=======================

The tree builder took 71 s. It then balanced the two clock gates' subtrees
against the register tree with 160 delay buffers, in chains of up to 50
ahead of the gates, which put the register clock gate's clock pin at
1,467 ps. The hook's report gave:

::

    Clock clk
    1055.23 source latency u_drain.skid_valid$_SDFF_PP0_/CLK ^
    -579.43 target latency u_drain.u_lane_gate.u_cell/CLK ^
     483.09 setup skew
    worst slack max -292.41
    worst slack min -992.13

Hold repair then met a 992 ps miss on every path from a ``clk`` flop to a
``clk_reg`` flop and had inserted 10,907 hold buffers after 20 minutes in
the hook, so the run was stopped. ``-delay_buffer_derate 0`` did not change the tree
(the same 160 buffers), so ``flow/cre_top/post_cts.tcl`` now takes each
delay buffer out and joins its loads to its input.


3. Second tree (T-CTS-2)
========================

Without the delay buffers the latencies at the slow corner, with that
corner alone loaded (``flow/cre_top/clock_report.tcl``), are these:

::

    Clock clk
    rise -> rise
        min     max
     280.67         network latency g_slice[0].u_slice/clk
            1028.54 network latency u_drain.g_lane[3].u_lane.u_high_delay.g_chain.stage[0][34]$_DFF_P_/CLK
     194.51    0.00 internal clock latency
     475.18 1028.54 latency
             553.36 skew
    worst slack max -463.12
    worst slack min -312.71
    tns max -290915.88

The branches of the tree, and the slice pins with the slices' own delay,
arrive as follows.

=====================================  ==============  ==================
Branch                                 Sinks           Arrival (ps)
=====================================  ==============  ==================
slice clock pins                       8               281 to 564
slice flops (pin plus 195 to 267)      8 slices        475 to 831
register clock ``clk_reg``             174             674 to 812
top registers on ``clk``               5,933           up to 752
drain lanes behind their clock gate    11,632          up to 1,029
``tck``                                62              164 to 189
=====================================  ==============  ==================

The slices are therefore not balanced to the top's flops. The builder
treats each slice as one sink of a macro tree four buffers deep and
spreads the eight pins over 280 ps. The lane gate's 11,632 flops form the
deepest branch and arrive about 300 ps after the other top flops, and the
worst setup path (-467 ps, from a lane flop to a results register) is that
skew. The worst hold path (-439 ps in the hook, with both corners loaded) runs
from a ``clk_reg`` flop of the register block to the job table, whose
capture clock comes from the deeper register tree.

The synthesized clock multiplexer is an ``AO21`` cell, and placement repair
cloned it (``clone_2__191313_``), so the core clock leaves the
multiplexer through two cells. The
multiplexer needs a kit cell behind its wrapper, kept from repair.

Timing was not repaired on this tree, since repair cannot remove a skew of
this size. A repair bounded to 20% of the failing endpoints was stopped
after 3 minutes and 610 rounds, with the worst slack held at -373 ps.


4. Global route (T-GR-1)
========================

The global route of the flow ran its 30 rounds of rip-up with M7 at its
whole capacity (``flow/cre_top/global_route.tcl``) and stopped with a
small overflow, so only ``5_1_grt-failed.odb`` was written:

::

    M2             1757920        597953           34.01%             2 /  0 / 43
    M4             1706752        515109           30.18%             2 /  0 / 60
    M5             1592993        219377           13.77%             1 /  0 / 1
    M6             1073280        212043           19.76%             2 /  0 / 35
    M7             1584859         56077            3.54%             0 /  0 / 0
    Total          9922461       2233255           22.51%             7 /  0 / 139
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow fell as the rounds went on. The sums of the overflow in the
router's congestion reports are listed below.

======  ==============  =========================================
Round   Overflow        Where
======  ==============  =========================================
5       13,351          over the south row of slices (M3, M5)
10      14,337          spreading into the row channel
15      8,894
20      144             row channel of column 2
25      116             row channel of column 2
30      111             row channel of column 2, x = 461 to 503 um
======  ==============  =========================================

The M7 setting alone changed little (13,351 at round 5 against 13,953
after the five rounds of the placement report). The later rounds moved the nets of the north row off the columns above its pin
groups, so that they climb M7 elsewhere and reach their pins along the
row channel. What is left is horizontal, in the row channel under slice 5
between x = 461 and 503 um, where the slice's largest pin group (129
pins) meets the cells that the placer put into the row channel (2,866 in
the whole channel). The
fix is a placement blockage over the channels, which keeps the drain's
cells and buffers in the band, and, in the slice, pins spread along its
edge rather than grouped. The database was not routed in detail.


5. Next steps
=============

- Build the tree to a target latency: the slice pins first by their own
  insertion delay, the two clock gates' clock pins early enough that their
  branches end with the register tree, by placing the gates at the root and
  splitting the lane gate by lane.
- Keep the drain lanes and buffers out of the row channel, which needs a
  new placement.
- Repair setup and hold once the tree is balanced, then route in detail.
- Switch to the routed slice's views, whose clock latency the closing notes
  put 40 ps under the clock-tree views.

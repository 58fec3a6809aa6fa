======================
Top: second placement
======================

The top was placed again (run T-PL-6) after the pipelined drain lanes were
merged, with bands sized from the synthesized cell area and with
``test_mode`` held at 0 in the flow constraints. It read commit 7eef7aa,
whose working tree differed only in the function and BIST constraints,
which the flow does not read. The slice views were a copy of those that the
slice flow wrote from its clock-tree database, with a slice insertion delay
of 251 to 267 ps at the slow corner.

.. image:: cre_top_place_second.png
   :width: 600

The picture was drawn by ``flow/cre_top/place_image.py`` from the placed
database, with the drain in blue, the job table in gold, the ingress in
green, control in purple and the overflowed global-route cells of the
placement report in red.


1. Runs
=======

Each step ran on its own, in the order below, with the wall time at the
thread count given.

=========  ========================================  =======  ==========
Run        Command                                   Threads  Wall time
=========  ========================================  =======  ==========
T-SYN-8    ``make top-synth``                        1        4.3 min
T-FP-6     ``make top-floorplan``                    3        2.2 min
T-PL-6     ``make top-place``                        4        24.3 min
T-PL-6     ``make top-place-report``                 1        2.1 min
T-PL-6     ``make top-bumps``                        1        1 min
EA-3       ``signoff run ... --early 3_place.odb``   1        8.8 min
=========  ========================================  =======  ==========

The synthesis gave the 137,519 cells and 15,766 um2 of run T-SYN-2. The
floorplan removed 21,805 dead cells, which leaves 14,090 um2 to place.


2. Floorplan
============

``flow/cre_top/floorplan.tcl`` now sums the master areas of the netlist,
counts the area that the scan flops add, and takes the register block,
the TAP, the BIST control and the clock root (their flops and the logic in
front of them) for the west band. Each band is sized to hold its cells at
``TOP_BAND_UTILIZATION`` of 40%, which leaves room for the repair and
clock tree buffers. The west band keeps ``WEST_BAND_MINIMUM`` of 20 um,
since its own logic would fit in 6 um. The log gives:

::

    Top cells        14089.8 um2, 593.7 um2 west and 14793.0 um2 south with scan flops
    Bands             21.600 um west, 59.400 um south at 40%
    Channels          12.000 um between columns, 10.530 um between rows
    Top die          674.784 x 279.990 um

The band depths are kept on the block as properties, which
``flow/cre_top/macros.tcl`` reads to place the array.


3. Results
==========

The placement report (``make top-place-report``) gives these lines:

::

    wns max -88.59
    tns max -19848.34
    worst slack min 11.85
    u_drain.res_header[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  997.86 1086.45  -88.59 (VIOLATED)
    Total          9411437       1979776           21.04%            12 /  7 / 40802
    [WARNING GRT-0115] Global routing finished with congestion.

The figures of the two runs are compared below. Timing is at the slow
corner with ideal clocks.

=====================================  ==============  ==============
Figure                                 T-PL-5          T-PL-6
=====================================  ==============  ==============
worst setup slack                      -2,385 ps       -88.6 ps
total negative slack                   not kept        -19.8 ns
worst hold slack                       -4,792 ps       +11.9 ps
global-route overflow, 5 rounds        1,033,541       40,802
utilization of the bands               83%             36%
die                                    669.8 x 241.9   674.8 x 280.0
placed cells                           not kept        111,315
=====================================  ==============  ==============

The hold miss of T-PL-5 is gone with the clock multiplexer's gating check.
The worst setup path is the port budget from ``res_ready`` to the 545
enables of the results register, timed before the tree. The early
sign-off run on the placed database (EA-3) passed its placement, sdc,
constrained and exceptions checks.


4. Congestion
=============

After five rounds, 94% of the overflow lies on M3 and M5 over the south
row of slices, where the slice abstract blocks M1 to M6 and the top has
only M7:

::

    M3             2206657        584580           26.49%             1 /  3 / 30520
    M5             1592993        160957           10.10%             1 /  2 / 8007
    M7             1073288         31350            2.92%             0 /  1 /  1

The red streaks in the picture stand above the north row's pin groups.
The slice pins are grouped on its south edge, 129 of them within 10 um
(x = 115 to 125 um of the slice), so the nets from the south band to a
north slice climb in a few narrow columns. M7 there has about six tracks a
global-route cell after the platform's 25% reduction, against about eight
pins a cell, and the router layered the rest on M3 and M5, which have no
capacity over a slice. M7 is 3% used elsewhere, so
``flow/cre_top/global_route.tcl`` gives M7 its whole capacity for the
global route of the flow.

A second hot spot lies at the west end of the row channel of column 2,
where the placer put 315 drain cells and 2,274 other cells, most of them
buffers, into the row channel. A placement blockage over the channels, except for the
north row's staging flops, is not yet tried.

The west band holds 4 cells: the register block and the TAP were placed
in the south band's west end, beside their pins. The 20 um minimum of the
west band is therefore not needed for logic and could be cut to the
depth of its pins' buffers.


5. Not run or open
==================

- T-PL-5 was not repeated, so its figures stand as noted.
- The channel blockage and a smaller west band need a new placement.
- The placement report runs five rounds of global routing only. The full
  global route of the flow is recorded in runs/top_route_first.rst.

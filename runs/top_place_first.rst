=====================
Top: first placement
=====================

The top was floorplanned and placed (run T-PL-1) with the eight slices as
hardened blocks, from timing views of the placed slice (run S-PL-1). The die
is 669.8 by 241.9 um, with column channels of 12 um and a row channel of
8.4 um. The top's logic fills the south and west bands, and its repeaters
and staging flops run up the channels.

.. image:: cre_top_place.png
   :width: 600

Setup missed by 786 ps at the slow corner, with 2,057 endpoints failing.
Hold was met (+11 ps).

::

    worst slack max -785.70
    tns max -519377.75
    worst slack min 11.30
    setup violating endpoints: 2057
    u_drain.g_lane[1].u_lane.out_high[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  986.97 1772.67 -785.70 (VIOLATED)

The worst paths are inside the drain's renormalizer lanes, whose second
stage holds a whole FP64 two-sum. The register outputs ``axi_*ready`` come
from a ``clk`` flop through the reset gating into a port timed against
``clk_reg`` with 960 ps outside, and missed by 369 ps. Both need RTL
changes: a third lane stage (or the narrower fast two-sum that a
normalized pair allows), and ready outputs registered on ``clk_reg``.
Global routing was stopped at its tenth iteration while still clearing
overflow, so the top's congestion is not known. The views were of the
placed slice, not of its clock tree, so the slice insertion delay is not in
these figures.

The picture was drawn by ``flow/common/render_placement.py`` at a scale of 2
from the layout facts of the placed database.

Second placement with views from the slice clock tree
=====================================================

Run T-PL-5 placed the same floorplan with slice views written from the
slice database after its clock tree (``SLICE_VIEW_SOURCE = 4_cts``), so that
the arcs carry the slice's insertion delay. It was run on an earlier working
tree whose logs are lost, so no report lines are kept. The figures below are
those noted from it at the time.

=====================================  ======================
Figure                                 T-PL-5
=====================================  ======================
worst setup slack                      -2,385 ps
worst hold slack                       -4,792 ps
global-route overflow, after 5 rounds  1,033,541
utilization in the two bands           83%
die                                    669.8 x 241.9 um
=====================================  ======================

The hold miss is not a path of any mode. With ``test_mode`` free in the
flow constraints, both ``clk`` and ``tck`` pass the core clock multiplexer,
and the timer checks each clock as gating the other at the multiplexer. The
sign-off modes hold ``test_mode`` by case analysis, so they have no such
check.

The 30 um south band was sized for the plan's 14,500 cells, not for the
130,849 that the top synthesized to. At 83% the bands leave no room for
the repair buffers or for the wires of the 512-bit buses that cross them,
and global routing could not clear the overflow. The next placement holds
``test_mode`` at 0 in the flow constraints and sizes both bands from the
synthesized cell area (runs/top_place_second.rst).

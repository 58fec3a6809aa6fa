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

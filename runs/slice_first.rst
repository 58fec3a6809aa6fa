================================
Slice: first synthesis and place
================================

The first synthesis of ``cre_slice`` (run S-SYN-1) gave 69,045 cells and
8,574 um2 of cell area, with 5,719 flip-flops, against the estimate of
25,000 cells. The locked ceiling is 50,000 planned cells, and the
synthesized netlist may hold 75,000, so the size check still passes. The
excess is in the compensated adder, which carries one FP64 and two FP32
datapaths side by side (about 53,000 cells alone, measured by synthesizing
the adder on its own).

::

    69045 8.57E+03 cells
    5719  1667.66   DFFHQNx1_ASAP7_75t_L

The outline follows from the synthesized area at 54% and 1.5:1. Placement
(run S-PL-1) used a die of 148.4 by 99.6 um with the four macros stacked
in pairs on the west and east edges, and reached 60% after timing-driven
repair. Setup missed by 226 ps at the slow corner, with 524 endpoints
failing. The worst paths run from the C step of the FP64 lane into the
write-back register and through the B step:

::

    worst slack max -225.63
    tns max -68200.80
    worst slack min 22.22
    setup violating endpoints: 524
    bank1.wb_low[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1010.39 1216.32 -205.93 (VIOLATED)
    comp_adder.u_double.u_step_b.sum[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1003.57 1207.79 -204.22 (VIOLATED)

After the clock tree (run S-CTS-1) the worst setup slack was -162 ps and
hold was met at both corners (+31 ps slow, +10 ps fast). The target of
this stage, no worse than -53 ps, is missed.

==================  ==========  ==========
Figure              S-PL-1      S-CTS-1
==================  ==========  ==========
WNS (ps)            -225.6      -161.8
TNS (ns)            -68.2       -52.7
Failing endpoints   524         644
Hold WNS (ps)       +22.2       +31.1
==================  ==========  ==========

The fix is in the RTL. A shared datapath for one FP64 or two FP32 lanes
removes about a third of the adder, and the B and C steps need their
register split rebalanced so that the write-back register sees a short
path. Neither was done in this round. Routing, DRC and IR drop were not
run.

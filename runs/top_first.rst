====================
Top: first synthesis
====================

The first synthesis of ``cre_top`` with ``cre_slice`` as a black box (run
T-SYN-1) gave 130,849 cells of the top's own, 13,896 um2 and 9,261
flip-flops, against the estimate of 14,500 and the locked plan of 29,000
cells (43,500 in the synthesized netlist). Buffers are 28,416 of the cells.

A generic synthesis with the hierarchy kept places 80% of the top's logic
in the four renormalizer lanes of the drain, each of which carries one
FP64 and two FP32 two-sum datapaths:

=====================================  ==============
Unit                                   Generic cells
=====================================  ==============
Renormalizer lanes (4)                 84,516
Job table                              7,793
Drain, rest                            5,664
Register block                         4,896
Ingress                                2,828
TAP, BIST, clocks and resets           496
=====================================  ==============

Every pair that a slice stores is already normalized, so the lanes return
their input unchanged in normal operation. The function is kept, since the
requirements ask for it. A shared lane datapath and a narrower fast
two-sum are the planned fix. The size check of the top fails until then.

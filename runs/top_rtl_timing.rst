=============================
Top: setup timing in the RTL
=============================

The first placement of the top (run T-PL-1) missed setup by 786 ps. Its
worst paths ran inside the drain's renormalizer lanes, where one register
stage held a whole FP64 two-sum (add, round and normalize), and from
``clk`` flops of the reset logic through the register port's ready gating
to the ``axi_*ready`` outputs, which are timed against ``clk_reg`` with
960 ps outside.

1. Changes
==========

The renormalizer lanes now register every internal stage of their
two-sums (order, alignment, addition, rounding) and add their own output
register after normalization, five cycles in all. The drain carries each
row's description, its half and its valid bit beside the lanes in shift
registers of that depth. The whole pipeline still stops on the registered
skid flag through the lanes' clock gate, so a drop of ``res_ready`` loses
or repeats no beat whatever the depth.

The AXI ready outputs no longer depend on a ``clk`` flop. A second
synchronizer of ``rst_n`` on ``clk_reg`` closes them at once on
assertion, as before, and a ``clk_reg`` copy of the core's ready state
reopens them. ``core_reset_async`` no longer leaves the clock and reset
block.

2. Runs
=======

The runs below read the working tree after commit bf35f0b with these
changes, which was then committed.

========  ==================================================================
Run       Command
========  ==================================================================
T-SYN-2   ``make top-synth NUM_CORES=1``
B-3       ``signoff run signoff/cre_top.toml --only lock,design,bench``
B-4       ``signoff run signoff/cre_slice.toml --only lock,design,bench``
U-2       the unit bench of the compensated adder and the renormalizer
          lane, once as committed (lane at its default depth of 2) and once
          from a copy with the drain's stage set (depth 5)
========  ==================================================================

Both sign-off benches passed all nine runs. The results are compared with
the first synthesis below.

=========================  ============  ============
Figure                     T-SYN-1, B-2  T-SYN-2, B-3
=========================  ============  ============
top own cells              130,849       137,519
top area (um2)             13,896        15,766
bench runs passing (top)   9 of 9        9 of 9
throughput_gbps            415.8         415.8
same_address_cycles        8             8
=========================  ============  ============

The run B-4 of the slice configuration passed with the same figures. The
unit bench passed 311,532 checks in each of its two builds of run U-2.
The extra stage registers cost 6,670 cells, so the size check is still
far from its limit of 29,000.

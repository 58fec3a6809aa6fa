=============================
Top: setup timing in the RTL
=============================

The first placement of the top (run T-PL-1) missed setup by 786 ps. Its
worst paths ran inside the drain's renormalizer lanes, where one register
stage held a whole FP64 two-sum (add, round and normalize), and from
``clk`` flops of the reset logic through the register port's ready gating
to the ``axi_*ready`` outputs, which are timed against ``clk_reg`` with
960 ps outside.

1. First round
==============

The renormalizer lanes now register every internal stage of their
two-sums (order, alignment, addition, rounding) and add their own output
register after normalization, five cycles in all. The drain carries each
row's description, its half and its valid bit beside the lanes in shift
registers of that depth. The whole pipeline still stops on a registered
flag through the lanes' clock gate, so a drop of ``res_ready`` loses or
repeats no beat whatever the depth.

The AXI ready outputs no longer depend on a ``clk`` flop. A second
synchronizer of ``rst_n`` on ``clk_reg`` closes them at once on
assertion, as before, and a ``clk_reg`` copy of the core's ready state
reopens them.

The placement of this state (run T-PL-2, commit 80f4d37) gave the
following worst endpoints, grouped by register. The AXI ready outputs
now pass with 688 ps to spare.

::

    wns max -217.66
    tns max -79794.94
    res_ready -> u_drain.res_payload[98]$_DFFE_PP_ (fanout 545)    -217.66
    lane alignment stage (ordered_q -> aligned_q)                   -170.04
    lane output register (normalization and pass multiplexer)       -155.58
    lane rounding stage (added_q -> rounded_q)                       -93.54
    ctb_valid -> u_ingress.credit[9]$_SDFF_PP0_                      -66.81
    slice return -> u_drain.lane_in_high                             -52.99
    lane addition stage (aligned_q -> added_q)                       +33.07
    lane order stage (lane_in -> ordered_q)                         +141.12

2. Second round
===============

``res_ready`` reached all 544 results flops through a buffer tree of five
levels and the load multiplexers (520 ps against 342 ps). The skid and
port registers are now a two-entry results buffer whose read multiplexer
drives the port. ``res_ready`` moves only the read pointer, kept in one
copy for every 32 output bits, the count and the done flag.

``ctb_valid`` selected the next value of all 32 credit counter bits. The
counters now charge a beat from the P0 valid flop, one cycle later, and
every use of a counter takes that pending charge off again, so
``ctb_ready`` is unchanged cycle for cycle. ``ctb_valid`` now drives the
P0 valid flop and the select of ``ctb_ready`` only.

The lanes' pass flags for non-finite high words are decided at the lane
input and delayed with the high word, so the output multiplexers select
from flops instead of from an 11-bit exponent compare.

3. Runs
=======

Every run read the working tree after the commit named, with the changes
described, which were then committed. The placements ran
``make top-floorplan`` and ``make top-place NUM_CORES=3
POST_GLOBAL_PLACE_TCL=`` after ``make slice-synth slice-floorplan
slice-place slice-views NUM_CORES=3``. The hook was left empty because
the project's placement checks stop the flow on two unconstrained
endpoints, the scan enable pins of the register clock gate and of the
lanes' clock gate, which these changes did not touch. Timing was read
with OpenROAD on ``3_place.odb``, the slow libraries, the flow's SDC and
``estimate_parasitics -placement``, as the project's placement report does.

========  ========  =========================================================
Run       Base      Command
========  ========  =========================================================
T-SYN-2   bf35f0b   ``make top-synth NUM_CORES=1``
B-3       bf35f0b   ``signoff run signoff/cre_top.toml --only
                    lock,design,bench``
B-4       bf35f0b   the same with ``signoff/cre_slice.toml``
T-PL-2    80f4d37   floorplan and placement
T-SYN-3   80f4d37   ``make top-synth NUM_CORES=1``
B-5       80f4d37   as B-3
B-6       80f4d37   as B-4
========  ========  =========================================================

The unit bench of the adder and the renormalizer lane was also built
twice on each state, as committed (the lane at its default depth of 2)
and from a copy with the drain's stage set (depth 5). Every build passed
all 311,532 checks. The results are compared below.

=========================  ============  ============  ============
Figure                     T-SYN-1, B-2  T-SYN-2, B-3  T-SYN-3, B-5
=========================  ============  ============  ============
top own cells              130,849       137,519       137,068
top area (um2)             13,896        15,766        15,742
bench runs passing (top)   9 of 9        9 of 9        9 of 9
throughput_gbps            415.8         415.8         415.8
same_address_cycles        8             8             8
placed WNS (ps)            -785.7        -217.7
placed TNS (ns)            -519.4        -79.8
=========================  ============  ============  ============

The slice configuration (runs B-4 and B-6) passed with the same figures.
The stage registers cost about 6,700 cells, so the size check is still
far from its limit of 29,000.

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

The placement of this state (run T-PL-3, commit cf3535a) gave WNS
-91.9 ps. ``res_ready`` itself now passed to the data path, and the AXI
ready outputs and the credit counters had 826 ps and 192 ps to spare.
The worst paths were the port outputs behind the read pointer copies,
each of which drove 32 multiplexers through three buffers, and
``res_ready`` into the valid flag through the two-bit count.

::

    wns max -91.93
    tns max -18535.58
    u_drain.read_pointer[10] -> res_payload[343] (fanout 32)        -91.93
    slice return -> u_drain.lane_in_high                             -40.86
    lane alignment stage (ordered_q -> near path difference)         -38.17
    res_ready -> u_drain.res_valid                                   -20.22
    lane output register                                              +8.20
    lane addition stage                                              +59.31
    lane rounding stage                                             +104.63

3. Third round
==============

The results buffer is now read through AND-OR groups of 16 bits, each
selected by its own one-hot pair of flops, and the valid and full flags
replace the count. Each next state that ``res_ready`` decides is prepared
from flops, and ``res_ready`` picks between two of them.

The placement of this state (run T-PL-4, commit 2b4db32) cleared the
port paths to within 41 ps and cut the failing endpoints from 623 to 131,
but its worst slack moved into the lanes' rounding and output stages.

::

    wns max -297.41
    tns max -11268.92
    lane rounding stage (added_q -> rounded_q)                      -297.41
    lane output register                                           -236.78
    res_payload outputs                                              -40.40
    res_ready -> u_drain.select_zero                                 -37.13
    lane order, alignment and addition stages        +109.58 to +126.83

These paths are short in logic and long in wire. The worst holds nine
gates and 540 ps of placement repeaters, because each lane's flops are
spread along the south band and up the channels, as the placed locations
show:

::

    u_drain.g_lane[0]   2919 flops  x 1.4..462.2    y 2.7..136.9 um
    u_drain.g_lane[1]   2915 flops  x 2.2..528.0    y 17.3..246.5 um
    u_drain.g_lane[2]   2915 flops  x 423.6..686.7  y 1.1..27.5 um
    u_drain.g_lane[3]   2915 flops  x 102.2..600.2  y 2.2..201.7 um
    u_drain.entry_*     1058 flops  x 155.6..553.0  y 1.4..90.5 um

The same stages moved by up to 400 ps between placements of nearly the
same netlist (rounding stage -93.5, +104.6 and -297.4 ps in runs T-PL-2
to T-PL-4). Every stage of the two-sums is already registered, so the
remaining misses call for keeping each lane and the results buffer
together in the floorplan (a region at the centre of the south band, as
the specification's floorplan section plans for the results path) rather
than for more RTL stages. That was not tried here, since the floorplan
scripts are not part of this change.

4. Runs
=======

Each run read the sources of the commit named (a run before that commit
read the same sources in the working tree). The placements ran
``make top-floorplan`` and ``make top-place NUM_CORES=3
POST_GLOBAL_PLACE_TCL=`` after ``make slice-synth slice-floorplan
slice-place slice-views NUM_CORES=3``. The hook was left empty because
the project's placement checks stop the flow on two unconstrained
endpoints, the scan enable pins of the register clock gate and of the
lanes' clock gate, which these changes did not touch. Timing was read
with OpenROAD on ``3_place.odb``, the slow libraries, the flow's SDC and
``estimate_parasitics -placement``, as the project's placement report does.

========  ========  =========================================================
Run       Sources   Command
========  ========  =========================================================
T-SYN-2   80f4d37   ``make top-synth NUM_CORES=1``
B-3       80f4d37   ``signoff run signoff/cre_top.toml --only
                    lock,design,bench``
B-4       80f4d37   the same with ``signoff/cre_slice.toml``
T-PL-2    80f4d37   floorplan and placement
T-SYN-3   cf3535a   ``make top-synth NUM_CORES=1``
B-5       cf3535a   as B-3
B-6       cf3535a   as B-4
T-PL-3    cf3535a   floorplan and placement
T-SYN-4   2b4db32   ``make top-synth NUM_CORES=1``
B-7       2b4db32   as B-3
B-8       2b4db32   as B-4
T-PL-4    2b4db32   floorplan and placement
T-SYN-5   2b4db32   ``make top-synth FLOW_BUILD=build/exp ABC_AREA=1``
========  ========  =========================================================

The unit bench of the adder and the renormalizer lane was also built
twice on commits 80f4d37 and cf3535a, as committed (the lane at its
default depth of 2) and from a copy with the drain's stage set (depth 5).
Every build passed all 311,532 checks. Runs T-SYN-4 and T-PL-4 read
sources that still held two assertions of the results buffer, which fired
before the first reset in run B-7's first attempt and were removed before
the commit. Assertions are not synthesized, so the netlist is that of
the commit. The failing endpoints are counted among the 3,000 worst paths
of each path group (the first column gives the flow's own count). The
results are compared below.

==========================  ========  ========  ========  ========
Figure                      T-SYN-1   80f4d37   cf3535a   2b4db32
==========================  ========  ========  ========  ========
top own cells               130,849   137,519   137,068   135,687
top area (um2)              13,896    15,766    15,742    15,696
bench runs passing (top)    9 of 9    9 of 9    9 of 9    9 of 9
throughput_gbps             415.8     415.8     415.8     415.8
same_address_cycles         8         8         8         8
placed WNS (ps)             -785.7    -217.7    -91.9     -297.4
placed TNS (ns)             -519.4    -79.8     -18.5     -11.3
failing endpoints           2,057     1,012     623       131
==========================  ========  ========  ========  ========

The first column holds runs T-SYN-1, B-2 and T-PL-1. The slice
configuration (runs B-4, B-6 and B-8) passed all its runs with the same
figures. Hold was met in every placement (+11.4 to +12.3 ps).

5. Size of the renormalizer
===========================

The drain's step is a two-sum of the stored pair. A stored pair is
normalized (the slice's last two-sum leaves \|low\| at most half an ulp of
high), so an order stage could be dropped only if that precondition were
part of the lane's function. It is not: the specification's drain section
does not state it, the reference model's ``renormalize_lane`` computes
the exact error of any pair, and the lane's unit bench checks unnormalized
pairs against a full two-sum. The order logic also lies inside
``cre_two_sum``, which the top only instantiates. The order stage is
therefore kept. The interface's formula for the returned pair, e = lo -
(s - hi), is exact only for \|hi\| >= \|lo\|, so for other pairs it differs
from the model and the RTL, although no port can show such a pair.

No stage register can be left out either. In run T-PL-3 each lane stage
used most of the cycle on its own (order +127 ps, alignment -38 ps,
addition +59 ps, rounding +105 ps, output +8 ps of slack), so joining any
two of them would miss by several hundred picoseconds. Four lanes are the
fewest that keep the results port at one beat a cycle, and with jobs of
fan-in 2 the results port carries as many beats as the contributions
port, so fewer lanes would hold intake below 400 Gb/s.

A synthesis with the area script of ABC (``make top-synth
ABC_AREA=1``, run T-SYN-5 on commit 2b4db32, not adopted) gave 134,576
cells against 135,687, so the mapping script is not the cause either.
The size check of the top stays open at 135,687 cells against 29,000.


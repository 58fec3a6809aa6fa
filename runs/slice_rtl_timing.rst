=====================================
Slice: adder register plan for timing
=====================================

Run S-PL-2 repeated the slice flow (synthesis, floorplan, placement) on
commit bf35f0b, because run S-PL-1 had read an earlier snapshot of the
adder. It gave 79,505 cells at synthesis and a placed setup slack of
-16.2 ps at the slow corner, with 6 failing endpoints. Every failing
endpoint was a bit of the WB register of a bank (``wb_low``), reached from
step C's add register through rounding, normalization, the format select
and the write gating:

::

    worst slack max -16.20
    tns max -39.30
    setup violating endpoints: 6
    comp_adder.u_double.u_step_c.added_q[329]$_DFF_P_/QN  72.91
    comp_adder.u_double.u_step_c.u_normalize.u_low_exponent...  459.21
    bank0.write_low[48] (net)                                   1003.31
    bank0.wb_low[48]$_DFF_P_/D                                  1009.24  -16.20 (VIOLATED)

1. Cause
========

The six adder registers left three of the seven adder cycles with three
of the five blocks of a two-sum (order, align, add, round, normalize). The
last of them, C's round and normalize, ended at the WB registers of both
banks, which lie at the west and east edges, so the error word's
normalization (leading-zero shift, exponent add, subnormal select) met
the longest wires of the slice. Placement repair upsized the whole adder
to bring the other two near zero slack.

2. Fix
======

The adder spends one of the three spare cycles of the latency budget. It
now holds seven registers, and no cycle holds more than two blocks. Step B
registers its sum, and step C registers after its alignment and after its
rounding, so the cycle into the WB register holds only C's normalization
and the format select. The latency moved into the slice package
(``ADDER_LATENCY``), the hazard tracker's distances follow from it (stall
1 to 8, forward from WB at 9, from the previous write at 10), and the lane
stops elaboration when its register plan does not add up to it. The
port-to-write-back latency is 14 cycles and the same-row interval 9.

3. Results
==========

Both runs used ``make slice-synth slice-floorplan slice-place`` with
``NUM_CORES=3``. Slack is read from ``3_place.odb`` with the flow's
constraints and parasitics estimated from placement. Hold at placement
is before the clock tree and its repair, and fails at the fast corner on
the macros' write data in both runs.

=========================  ===========  ==============================
Figure                     S-PL-2       S-PL-3
=========================  ===========  ==============================
Source                     bf35f0b      this register plan
Cells at synthesis         79,505       80,430
Flip-flops at synthesis    6,427        6,788
Cell area at synthesis     9,578 um2    9,687 um2
Placed area                8,565 um2    8,626 um2
Utilization                56%          56%
Setup WNS (ps)             -16.2        +22.6
Setup TNS (ps)             -39.3        0
Failing setup endpoints    6            0
Hold WNS (ps), fast        -8.4         -8.1
=========================  ===========  ==============================

The worst path of S-PL-3 is step A's first cycle, from the operand
register through the exponent compare, the operand swap and the
alignment shift:

::

    worst slack max 22.64
    operand_high[60]$_DFF_P_/QN                                  54.5
    place7770/Y (BUFx10_ASAP7_75t_L), fanout 56                  483.0
    comp_adder.u_double.u_step_a.added[69]$_DFF_P_/D             978.2   22.6 (MET)

The adder unit bench (311,532 checks), the model tests, the Murphi models
with their mutants, and the bench runs of both levels through
``signoff run --only lock,design,bench`` passed on this plan. The bench
measured 9 cycles for the same-row interval and 419.1 Gb/s. The clock
tree, routing and the synthesis size bar (75,000 cells) were not
checked here, and the cell count still exceeds that bar.

================================
Slice: adder area without a cost
================================

After the seven-register plan (run S-PL-3) the slice held 80,430 cells at
synthesis against the specification's estimate of 25,000. Most of them
are in the compensated adder.
The adder's own adders keep every level of their carry trees (the
``keep`` attribute that stops area mapping from folding them into ripple
chains), so a tree whose result is never read still survives synthesis.

1. Changes
==========

The changes below remove logic that was built twice or never read. Only
the trailing-zero count moves in its cycle, behind the operand swap and
beside the alignment shift.

* Step B keeps only its sum. The two-sum takes a parameter,
  ``ERROR_OUTPUT``, and without it the normalization builds neither error
  word, so the kept exponent adders of the error path are gone as well.
* The near-path difference uses one compound add. Its sum without carry in
  is the inverse of the reversed difference, so the second compound add in
  the opposite direction is dropped.
* The exponent order uses one compound add in the same way for both
  distances.
* The trailing zeros are counted once, on the smaller operand after the
  swap, in the alignment block, instead of on both operands before it.
* The exponent one up and one down in rounding, and the error exponent one
  down, are prefix-and increments (one down being the inverse of the
  inverse plus one) instead of compound adds with kept carry trees.

The top's renormalizer lanes use the same blocks with their error words,
so they gain every change but the first. The top's synthesis
(``make top-synth NUM_CORES=1``, the slice a black box) gave 130,943 cells
and 13,905 um2 on commit bf35f0b (run T-SYN-6) and 122,262 cells and
13,253 um2 on commit 9b47500 (run T-SYN-7).

2. Results
==========

Run S-PL-4 repeated ``make slice-synth slice-floorplan slice-place`` with
``NUM_CORES=3`` on the first four changes, and run S-PL-5 on all five.
Slack is read from ``3_place.odb`` as in run S-PL-3. Hold at placement is before the clock tree and fails at the
fast corner on the macros' write data, as before.

=========================  ===========  ===========  ===========
Figure                     S-PL-3       S-PL-4       S-PL-5
=========================  ===========  ===========  ===========
Cells at synthesis         80,430       72,556       71,856
Flip-flops at synthesis    6,788        6,684        6,684
Cell area at synthesis     9,687 um2    9,005 um2    8,997 um2
Placed area                8,626 um2    8,427 um2    8,472 um2
Utilization                56%          56%          56%
Setup WNS (ps)             +22.6        +46.1        +59.8
Setup TNS (ps)             0            0            0
Failing setup endpoints    0            0            0
Hold WNS (ps), fast        -8.1         -6.1         -5.8
=========================  ===========  ===========  ===========

The placed area of S-PL-5 is 45 um2 above that of S-PL-4 although its
netlist is smaller, because placement repair sized the two differently.
The worst endpoints of S-PL-5 are step A's alignment register and the
FP32 lanes:

::

    worst slack max 59.75
    setup violating endpoints: 0
    Design area 8472 um^2 56% utilization.
    71856    9E+03 cells

For both runs the adder unit bench (311,532 checks, with the renormalizer
lane of the top) and the bench runs of both levels through
``signoff run --only lock,design,bench`` passed, with 419.1 Gb/s and a
same-row interval of 9 cycles. The floorplan check passed (55.7%
utilization, SLVT 15.1% and 15.3% of the placed cells). Each inverse in
the new identities was also dropped once in the unit bench, which then
failed.

The size check, ``signoff run --only size``, counts the cells without
buffers and ties. It passed on the netlists of both S-PL-2 (61,404 cells)
and S-PL-5 (57,837 cells), against at most 75,000.

3. Clock tree
=============

Run S-CTS-2 built the clock tree on the database of S-PL-5
(``make slice-cts NUM_CORES=3``). The repair in the flow's hook found 965
hold endpoints and inserted 1,414 hold buffers. The figures below are read
again from ``4_cts.odb`` with ``4_cts.sdc`` and propagated clocks, and
agree with the hook's own lines (``worst slack max 33.55``,
``worst slack min 10.01``).

=========================  ==============  ===========
Figure                     S-CTS-1         S-CTS-2
=========================  ==============  ===========
Source                     a5a3d50 (1)     9b47500
Setup WNS (ps)             -161.8          +33.6
Setup TNS (ns)             -52.7           0
Failing setup endpoints    644             0
Hold WNS (ps)              +10.0 (fast)    +9.6
Placed area                not recorded    8,683 um2
=========================  ==============  ===========

(1) Working tree after commit a5a3d50, as recorded in the first slice run.

The flow's own ``4_cts_final.rpt`` gives -85.9 ps on the output
``ret_low[32]``. That report times the output ports without the clock
arrival of the reference register that ``4_cts.sdc`` names. Read with
that file the same path has +149.4 ps (required 843.3 ps, arrival
693.9 ps). The worst register path after the tree runs from the input
queue into the read address of ``bank1.high_macro`` (+33.6 ps).

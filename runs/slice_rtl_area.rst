================================
Slice: adder area without a cost
================================

After the seven-register plan (run S-PL-3) the slice held 80,430 cells at
synthesis, above the 75,000 cells that the size check allows (1.5 times
the specification's 50,000). Most of them are in the compensated adder.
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
so they gain every change but the first.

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
failed. The top was
not synthesized again, so its gain is not measured.

==================================================
Bench: throughput on a random-address FP64 stream
==================================================

1. The workload run
===================

The bench's workload run had sent each job's 32 rows once in a shuffled
order and then each half again, so a row's second contribution came at
least 17 beats after its first. The same-row window is 9 cycles
(specification, section 2.2), so no beat of that stream stalled, and its
419.1 Gb/s (B-9) was the rate without hazards.

The run now keeps eight FP64 jobs of 32 rows open (job k on rows 32k to
32k + 31), each expecting 64 contributions (fan-in 2), and opens a new job
in a slot as soon as the slot's job has returned its last results beat.
Every beat goes to a uniformly random remaining row and contribution of
the open jobs, with all eight words enabled, ``res_ready`` high and a beat
offered in every cycle. Throughput is counted over the cycles of the
steady part in which a beat was offered, and the run prints that part's
start and end for the power window.

2. Results
==========

The figures come from the bench built by Verilator outside sign-off, at
commit a18f2ef.

======  ====  ===========  ===================================
Run     Seed  Throughput   Note
======  ====  ===========  ===================================
W-1     1     362.6 Gb/s   steady part 452.5 to 12,479.1 ns
W-2     2     362.9 Gb/s
W-3     3     366.5 Gb/s
W-4     4     360.5 Gb/s
======  ====  ===========  ===================================

The goal of 400 Gb/s is missed. A probe that reads inside the design
(W-5, not committed) counted where a slice's cycles go:

=========================================  =========
Slice cycle                                Share
=========================================  =========
update issued                              72.4%
stalled on a same-row hazard               11.0%
drain operation with no update beside it   14.6%
input queue empty                          2.0%
=========================================  =========

400 Gb/s needs an update in 83.3% of a slice's cycles. 4.0% of the
beats go to a row among the eight before it in the same slice, inside
the same-row window.

3. Sizes
========

Copies of the tree with one size changed each (not committed) give the
sizing of the credits, the return buffer and the queues on this stream:

======  =====================================  ==============
Run     Change                                 Gb/s (seeds)
======  =====================================  ==============
W-6     8 credits for a north slice            327.1 to 339.0
W-7     10 credits for a north slice           351.6 to 360.8
W-8     2 return-buffer entries                327.6 to 332.2
W-9     16-entry input queues                  356.1 to 361.9
W-10    RTL before the north stage (67fe274)   360.9 to 367.1
======  =====================================  ==============

A south slice has 6.1 of its 8 credits out on average and none left in
8.6% of cycles; a north slice has 8.2 of 11 out and never runs dry. The
return buffer holds 0.7 pairs on average and is never full. Deeper
queues gain nothing, since issue takes the queue in order, so the sizes
stay as built.

4. Sign-off
===========

``signoff run --only lock,design,bench,mutants,coverage`` at three jobs on
48ac933 passed at both levels: the top caught 27 of 30 mutants and 18 of
20 in control logic (W-11), the slice 28 of 30 and 17 of 20 (W-12), with
100% coverage; all twelve runs together took 8.7 s.

5. Open
=======

- The throughput goal is missed and listed in signoff/pending. No change
  to issue or to the hazard window has been tried.
- About 4% of the steady part has no beat offered (all open jobs draining,
  or slots being opened again over the register port); those cycles are
  left out of the figure.
- The other runs still take their beats from the shaped order of
  ``fan_in_two``.

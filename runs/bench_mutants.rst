=============================
Bench: mutant survivors
=============================

The mutant check had left 3 survivors of 30 at the top and 11 of 30 at the
slice, where the bar is 26 caught. The bench gained directed tests for each
survivor that a port can show, and the checks were repeated on the RTL of
both levels after the merge of commit ad93801. The runs are listed below.

=======  ==========================================  ============  ===========================
Run      Command                                     Source        Output under build/
=======  ==========================================  ============  ===========================
M-T-0    ``--only lock,design,bench,mutants``, top   bf35f0b       so-top-base
M-S-0    the same, slice                             bf35f0b       so-slice-base
C-T-0    ``--only coverage``, top                    bf35f0b       cov-top-base
B-3      ``--only design,bench``, top                628f44d       so-top-try
M-T-1    ``--only lock,design,bench,mutants``, top   628f44d (1)   so-top
M-S-1    the same, slice                             99614e9       so-slice
M-S-2    the same, slice                             d528c02 (2)   so-slice2
C-T-1    ``--only coverage``, top                    99614e9       cov-top
C-S-1    ``--only coverage``, slice                  d528c02 (2)   cov-slice
B-4      ``--only design,bench``, top                d528c02       so-top-head
C-T-2    ``--only coverage``, top, exclusions        working tree  cov-top2
C-S-2    ``--only coverage``, slice, exclusions      working tree  cov-slice2
=======  ==========================================  ============  ===========================

(1) Commit 99614e9, which only rewrites the TAP pause walk as TMS paths,
landed while the run was in its mutant step.

(2) Working tree of commit 99614e9 with the bench change committed next as
d528c02.

Runs C-T-2 and C-S-2 read commit d528c02 with the coverage exclusions that
were committed after them.

1. Scores
=========

The scores before and after are listed below. The draw changed with the
merged RTL, so the survivors are not all the same mutants.

=====================  =========  =========  =========  =========  ======
Figure                 M-T-0      M-T-1      M-S-0      M-S-2      Bar
=====================  =========  =========  =========  =========  ======
all modules, caught    27 of 30   28 of 30   19 of 30   28 of 30   26
control, caught        17 of 20   18 of 20   17 of 20   17 of 20   14
=====================  =========  =========  =========  =========  ======

Every run passes at both levels in about 10 s together, and again at the
top on commit d528c02 (run B-4), which the later merge of a run record
leaves unchanged in RTL and bench (run B-3:
workload 1.1 s, same_address 2.1 s, mbist 2.4 s, resets 1.8 s, the rest
under 1 s each). The workload gives 419.1 Gb/s and the same-row interval is
9 cycles on the merged RTL, against 415.8 Gb/s and 8 cycles before it.

2. Adder operand classes
========================

The slice survivors in the adder sat behind operands that random values
seldom reach. Sequences of four addends into a cleared row were searched
against each mutant of the slice draw, with the mutated and the original
slice side by side. A first value H is followed by values below half an
ulp of H, which stay exact errors. Step B then folds two chosen small
values, and step C meets ties, rounding carries into the exponent,
cancellation and subnormal errors. The sequences found are directed cases
of the fp32 and special runs (``directed_sequences`` in the bench
package), rotated over the words so that every slice takes each one, and a
steered random job of 96 rows follows them in each run. Both are checked
against the bench's reference arithmetic. They catch the alignment sticky
bit, step C rounding, the trailing-zero count and the near-path count of
step B, the denormal shift, the exponent carry, the subnormal increment,
the negation and the operand order of step B.

3. Survivors left
=================

The survivors of runs M-T-1 and M-S-2 are listed below with the reason
that no port shows them.

==========================================  =====  ==============================================
Survivor                                    Level  Reason
==========================================  =====  ==============================================
drain row bit 3 stuck at 1, hazard compare  top    The compare is that of distance 3, inside the
of the second queue entry                          stall window, so the mutant only stalls the
                                                   second entry for an extra cycle. The missed
                                                   stall it could also cause needs an update of a
                                                   row 3 cycles after its drain, which the job
                                                   table never allows.
collar fail bit stuck at 0                  top    A compare mismatch needs a faulty macro. The
                                                   sign-off design check fails a bench that binds
                                                   into the macro model, and the mutant model
                                                   flattens the macros, so no bench fault can be
                                                   planted.
clear flag inverted, ``~clear_pending``     top    Each makes one slice's ``init_done`` rise one
stuck at 1                                         cycle early, on the edge of the last clear
                                                   write. The top ANDs the eight slices, so
                                                   ``ctb_ready`` is unchanged.
bank select of dual issue stuck at 1        slice  Bank 1 then follows the head's issue. The two
                                                   differ only when the head is in bank 0 and the
                                                   second entry in bank 1 does not issue, and
                                                   then bank 1's read data is used by nothing.
fold constant bit 42                        slice  The constant replaces the low word only when
                                                   the sum of step A is not finite, and steps B
                                                   and C then return (sum, +0) whatever it is.
read enable of bank 1 stuck at 1, collar    slice  Extra macro reads whose data no operand
read enable stuck at 1                             register or return FIFO takes.
return FIFO valid reset lost                slice  The valid flop follows the occupancy, which
                                                   is reset, so it clears on the second edge of
                                                   any reset, and the shortest slice reset is 9
                                                   edges.
==========================================  =====  ==============================================

The renormalizer group propagate of M-T-0 left the draw with the merged
drain lanes. It could not be shown either, because every stored pair is
already normalized, so the drain's fast two-sum returns it unchanged. The
job table's open step, caught now, needed a register reset in the cycle
after the open was taken: the base row was loaded again from the cleared
JOB_BASE, and the bench now reads the base, count and expected count back
after every open under reset.

4. Coverage
===========

Line and branch coverage of all nine runs are listed below. The rest are
the same-edge read of the macro model, the collar mismatch, the clock
multiplexer's test input and the BIST controller's default state. Runs
C-T-2 and C-S-2 leave them out with the reasons given in the sign-off
configuration of each level.

==============  =======================  =======================  ====
Level and run   Lines                    Branches                 Bar
==============  =======================  =======================  ====
top, C-T-0      923 of 933, 98.9%        450 of 471, 95.5%        90%
top, C-T-1      928 of 934, 99.4%        464 of 468, 99.1%        90%
top, C-T-2      925 of 925, 100%         461 of 461, 100%         90%
slice, C-S-1    308 of 312, 98.7%        150 of 152, 98.7%        90%
slice, C-S-2    306 of 306, 100%         148 of 148, 100%         90%
==============  =======================  =======================  ====

The new tests reached the TAP's pause states and a JOB_EXPECT write
without its upper strobe.

5. Not run
==========

A planted macro fault, and with it a failing fail map, cannot be tested
under the sign-off bench rules (section 3). DROPPED wrapping needs 2^32
dropped beats and is not run. Gate-level runs wait for netlists.

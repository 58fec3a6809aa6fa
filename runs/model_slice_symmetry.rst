==============================================
Slice model: under five minutes on one thread
==============================================

The slice pipeline model took 346 s on one verifier thread, over the
five-minute limit that ``make model`` holds for every verifier. ``make
model`` had not set a thread count, so rumur built each verifier for
every core of the machine that generated it, and the limit was met only
with several threads (126 s on three). Both runs below used the 15-core
development machine beside other jobs, with one thread for each verifier.


1. Runs
=======

=====  ===================================================  ========  ==========
Run    Command                                              Threads   Wall time
=====  ===================================================  ========  ==========
MM-1   verifiers of the model of commit e234d2f and its     1         346 s, and
       four mutants, generated with ``--threads 1`` and                 8.2 min for
       run one at a time, outside ``make model``                        the mutants
MM-2   ``make model MODEL_BUILD=...`` on a working tree     1         440 s
       of 37d5a71 with the model and make file of
       section 2, as committed next
=====  ===================================================  ========  ==========


2. Cause and change
===================

Nothing in the pipeline depends on which bank or which row an operation
names, only on whether two names are equal, yet the verifier stored every
renaming of a state apart. The bank and the row index within a bank are
now scalarsets, and rumur's symmetry reduction (its default, by sorting)
stores one state for each class. Since a scalarset cannot be computed from
a row number, the push rules take a kind, a bank and an index in place of
a row from 0 to 4, and the cycle's work moved into a procedure that each
rule calls before its pushes. The order of the work within the cycle is
unchanged. ``make model`` now builds every verifier for one thread
(``MURPHI_THREADS``, 1 by default), so that its limit means one thread.

The verifier's own last lines, before and after:

::

    MM-1    5050119 states, 10700328 rules fired in 346s.
    MM-2    1262556 states, 2675356 rules fired in 107s.

The count falls to a quarter, as two banks and two rows allow, plus a few
states that are their own renaming.


3. Results
==========

The figures below are the verifiers' own, on one thread.

=========================  =====================  =====================
Verifier                   MM-1                   MM-2
=========================  =====================  =====================
slice_pipeline             pass, 5,050,119        pass, 1,262,556
                           states, 346 s          states, 107 s
mutant 1                   caught, 2,226,735      caught, 557,129
                           states, 126 s          states, 40 s
mutant 2                   caught, 710,073        caught, 177,594
                           states, 39 s           states, 11 s
mutant 3                   caught, 4,775,531      caught, 1,217,720
                           states, 329 s          states, 98 s
mutant 4                   caught, 693 states     caught, 446 states
job_lifecycle              not run                pass, 3,178,156
                                                  states, 153 s
job_lifecycle mutants      not run                all four caught,
                                                  at most 2 s
=========================  =====================  =====================

In MM-1 mutant 3 failed only after 329 s, so under ``make model`` with one
thread it would have run into the limit and counted as not caught. In MM-2
every mutant is caught within 98 s, and every cover point of both models
is reached. Mutant 4's first counterexample is now shorter (an update of
row 3, then an update of row 2 and a drain of row 3 issued together one
cycle later), since the search order changed with the renaming.


4. Not run or open
==================

- The job lifecycle model was not changed. It takes 153 s on one thread,
  about half the limit, and was not run in MM-1.
- The limit was checked on this machine under its load only. Run times
  vary by about a factor of 1.5 with load, which leaves the slice model
  (107 s) and the job model (153 s) within it.

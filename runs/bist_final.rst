============================================================
Memory BIST on the final netlists, TAP clocks and DONE clear
============================================================

March C- was run on the final netlists: the routed top of T-RT-4
(``6_final.v``) with the final netlist of the signed-off slice (S-SO-11)
in each of its eight places, and the slice's final netlist alone inside
the top's RTL. Each level ran once clean and once with each of four
planted stuck bits, and each of those from the AXI4-Lite register port and
from the TAP with ``clk`` and ``tck`` taken in turn. All 20 runs pass, and
every planted fault is named in its own macro and no other. The top level
passed again through ``make bist-final-top`` on the committed bench
(BF-29). The bench
gained the TAP sequence with the clocks taken in turn and a check of the
exact ``clk_reg`` edge at which a DONE clear acts, which the Interface
Specification now states (section 5.1). ``make bist-final`` runs the
netlist simulations, and the inputs are the make variables
``BIST_TOP_NETLIST`` and ``BIST_SLICE_NETLIST``.


1. Runs
=======

The BIST runs on the final netlists are listed below. Each planted fault
holds one read data bit of one row of one macro (``+cre_macro_fault``),
given as slice, bank and word. "Named" gives the macro that both
BIST_FAIL and MBIST_STATUS name, and the script requires both to name the
planted macro and no other. The time is that of the simulation alone, two
at a time on a shared machine.

=====  =====  ========  ==================================  ========  ======  ========
Run    Level  Start     Planted fault (slice/bank word)     Named     Result  Time (s)
=====  =====  ========  ==================================  ========  ======  ========
BF-1   top    register  no fault                            none      pass    59
BF-2   top    TAP       no fault                            none      pass    97
BF-3   top    register  0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    61
BF-4   top    TAP       0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    86
BF-5   top    register  3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    57
BF-6   top    TAP       3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    92
BF-7   top    register  6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    63
BF-8   top    TAP       6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    103
BF-9   top    register  7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    89
BF-10  top    TAP       7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    106
BF-11  slice  register  no fault                            none      pass    34
BF-12  slice  TAP       no fault                            none      pass    41
BF-13  slice  register  0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    29
BF-14  slice  TAP       0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    43
BF-15  slice  register  3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    36
BF-16  slice  TAP       3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    47
BF-17  slice  register  6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    44
BF-18  slice  TAP       6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    53
BF-19  slice  register  7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    41
BF-20  slice  TAP       7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    58
=====  =====  ========  ==================================  ========  ======  ========

Level "top" is the top's final netlist with the slice's final netlist in
its eight places, 595,700 kit cells (119,844 of the top, 59,482 in each
slice) and 32 macro models. Level "slice" is the top's RTL with the same
slice netlist. The other runs of this pass are listed below.

======  =========================================================  ========================
Run     Command or step                                            Outcome
======  =========================================================  ========================
BF-21   ``signoff run signoff/cre_top.toml --only bench -j 2`` on  FAIL, 13 of 15 items
        the first bench change, in a copy placed where
        sign-off finds the specification's lock
BF-22   the same after the fix of section 3                        PASS, 15 of 15, 203 s
BF-23   ``signoff run signoff/cre_slice.toml --only bench -j 1``   PASS, 14 of 14, 351 s
BF-24   the bench's bad inputs on RTL (section 5), on BF-22's      each fails as expected
        binary, and again by ``make bench-checks-bad``
BF-25   ``make bist-final-bad``, the script's judgement on two     FAIL with 3 misses, as
        bad logs                                                   expected
BF-26   a first top build with Verilator's ``--binary`` and four   stopped at 27 GB
        output groups
BF-27   ``signoff run signoff/cre_slice.toml --only                PASS: 100% lines and
        bench,coverage,mutants -j 2``                              branches, mutants 28 of
                                                                   30 and 17 of 20
BF-28   ``signoff run signoff/cre_top.toml --only                  PASS: 100% lines and
        bench,coverage,mutants -j 1``                              branches, mutants 28 of
                                                                   30 and 18 of 20
BF-29   ``make bist-final-top`` on commit 49d6cfa, whose bench     BIST FINAL PASS, 10 of
        reads MBIST_STATUS in turns through one task               10, in 46 min
======  =========================================================  ========================


2. Simulation of the final netlists
===================================

The bench is the project's own (``tb/cre_top_tb.sv``) with its two new
short runs, ``mbist_register`` and ``mbist_tap``, built by Verilator 5.046
with the kit's Verilog cell models read in place from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and the project's macro
model. The kit has models of its RVT cells only, so the script writes a
run-time copy of each netlist in which the LVT and SLVT cells name the RVT
models. Cells carry no delay, and Verilator ignores the models' specify
blocks.

Icarus was tried first on the slice netlist alone: it compiled in 7 s at
0.85 GB, which scales to about 8 GB for the top with eight slice copies,
since Icarus elaborates every instance, and the bench does not compile in
Icarus (as found for B-8). Verilator builds the slice module once for its
eight instances. The build figures, each step's largest process, are
listed below.

====================================  ==================  ==================
Step                                  Top level           Slice level
====================================  ==================  ==================
Verilator front end                   1,693 s, 8.6 GiB    1,093 s, 6.4 GiB
C++ compile, 3 jobs                   537 s, 5.1 GB       311 s
One simulation                        57 to 106 s, 60 MB  29 to 58 s
====================================  ==================  ==================

The largest compiler process is the bench's coroutine file (below), 101 s
and 5.1 GB when compiled alone, and an ordinary file of 1.5 MB takes about
1.5 s and 0.33 GB at -O1. The top's build and the slice's front end ran
side by side, about 13 GB together. BF-29 built the top again through the
make target in 1,623 s and 584 s, with 8.6 GiB and 4.9 GiB as the script
measured them, and its ten runs took 51 to 110 s each.

The first build (BF-26) used ``--binary`` with four output groups. The
front end took 26 min at 8.9 GB and then stayed resident while the
compiler built four groups of about 180 files each, at 2.6 to 4.2 GB per
compiler process, 27 GB together, so it was stopped. The script now
verilates and compiles in two steps, without groups. The bench's initial
processes come out as one 70 MB file of coroutines, which gcc at -O1 had
not finished after 22 min. It runs once, so the script moves it to the
classes that Verilator compiles without optimization, as it does its other
run-once code.


3. Clocks taken in turn
=======================

The bench's TAP steps ran ``tck`` while ``clk`` kept running, although the
Agena-CRE Specification (section 4.1) says that ``tck`` never runs while
``clk`` runs. The clock process can now stop ``clk`` at its low level, and
a monitor fails the run if a ``tck`` edge comes within a ``clk`` period of
a ``clk`` edge, or the reverse, while the clocks are taken in turn. A
tester's run loads MBIST_START with ``clk`` stopped, runs ``clk`` alone
for spans of 256 cycles, and reads MBIST_STATUS with ``clk`` stopped after
each span. The first read must find the run busy, and it must be done
within 4,096 cycles (1,536 were needed in every run, in six spans).

This sequence was added to the existing ``mbist`` run (clean, after its
other steps, then traffic after a core reset) and to both ``mbist_fault``
runs (a third run before the reset, which must name the same macro), so
that sign-off's bench runs it on RTL without a change to the list of runs
in ``design.json``. The two short runs for the netlists start BIST either
by register, with MBIST_STATUS then read with ``clk`` stopped, or by the
TAP in turns, with STATUS and BIST_FAIL then read over the register port.

BF-21 failed both ``mbist_fault`` runs::

    ERROR test=mbist_fault time=4429.763 ns cycle=4155: clk edge within a
    tck period of a tck edge while the clocks are taken in turn

The monitor was armed before ``clk`` was stopped, just after the run's
earlier TAP read with both clocks running. It is now armed once ``clk``
has stopped, and BF-22 and BF-23 pass.


4. Edge of a DONE clear
=======================

The register block holds a write until both its AW and W handshakes are
done (edge A for the later of them). At edge A + 1 it raises the B
response and the clear request with its byte mask, for one ``clk_reg``
cycle. The job table acts on the request only in the ``clk`` cycle in
which ``core_phase`` is high, the one that ends on a ``clk_reg`` edge, so
the DONE bits clear at edge A + 2. That is the first edge at which the B
handshake can complete. A read captures its data at the edge after its AR
handshake, so a read accepted at A + 1 or earlier returns the bit still
set and one accepted at A + 2 or later returns it clear. ``irq`` follows
at A + 3. A done set in the clear's own ``clk`` cycle wins, as section 9
of the Interface Specification states. Nothing here contradicts the
specification: the B response is offered one cycle before the bits clear
but cannot be taken before they do.

The Interface Specification, section 5.1, now gives the edge in one
sentence. The ``registers`` run finishes four jobs and, for each, enables
only its interrupt and writes DONE with AW and W at one edge while a read
of DONE is accepted at edge A + k, k from 0 to 3. It requires the bit set
for k below 2 and clear from 2 on, the B handshake exactly at edge 2 with
``bready`` held high, and ``irq`` high up to edge 3 and low after it.


5. Bad inputs
=============

Each new check was seen to fail once on a bad input. The inputs are kept
in ``tests/cases/bist``, and ``make bench-checks-bad`` and ``make
bist-final-bad`` show them failing. The outcomes are listed below.

=============================================  ==========================================
Bad input                                      Outcome
=============================================  ==========================================
``+test=registers +done_clear_edge=3``         ``DONE read with AR at clk_reg edge 2 of a
                                               clear of job 22: bit 0, expected 1``, with
                                               the B edge and ``irq`` misses of each job
                                               (BF-24)
``+test=mbist_tap +bist_clk_budget=1024``      ``BIST by TAP in turns not done within
                                               1024 clk cycles: MBIST_STATUS 000000001``
                                               (BF-24)
``+test=mbist_tap +clk_free``                  ``tck edge within a clk period of a clk
                                               edge`` (BF-24)
``logs/top-register-s0b1high.log``             ``MBIST_STATUS 000000022, expected
                                               000000012`` (BF-25)
``logs/top-tap-clean.log``                     no BENCH PASS and no result line (BF-25)
=============================================  ==========================================

The two logs give BIST FINAL FAIL with three misses, as ``make
bist-final-bad`` requires.


6. Not run or not checked
=========================

- Mutants and coverage hold on the changed bench (BF-27, BF-28) with the
  scores of M-S-5 and M-T-4. The collar fail bit of slice 0, bank 1 high
  stuck at 0 still survives at the top, because no run of ``design.json``
  plants a fault there. BF-3, BF-4, BF-13 and BF-14 do, but mutants run
  only the runs that ``design.json`` lists.
- Sign-off's ``gatesim`` did not run the new steps of ``mbist`` and
  ``mbist_fault`` on netlists.
- BIST names the failing macro, not its row or bit: the collar keeps one
  sticky fail bit per macro. Each run checks that no other macro is named.
- The slice level holds the top's RTL, not its netlist, around the slice
  netlist. The top level has both final netlists.
- Cells have no delay, so the runs check the netlists' function, not
  their timing in ``mbist`` mode.
- ``mbist_register`` and ``mbist_tap`` are not among sign-off's bench
  runs, because ``design.json`` is an input of every top build stage's key
  and a new run would make the layout build again.
- A tester that leaves MBIST_START at 1 and loads it with 1 again while
  ``clk`` is stopped gets no run, since the core sees the request only as
  a rising edge. The bench always loads 0 with ``clk`` running after a
  run. No run tested the other order.
- ``signoff lock`` fails in this working tree, whose locked limit files
  differ from those of the specification's lock, so the lock was not part of
  BF-22 and BF-23.


7. Staged top of build MS-2
===========================

The same twenty runs were made on the staged top. Level "top" is the final
netlist of MS-2's top (T-FIN-3, written after its ECO stage T-ECO-1) with
the final netlist of the slice that MS-2 was built with (S-ECO-6, build
b11) in its eight places: 640,795 kit cells (132,203 of the top and 63,574
in each slice) and 32 macro models. Level "slice" is the top's RTL, which
now holds the north row's stages, with the same slice netlist. ``make
bist-final`` ran on commit 3375371 with its inputs as make variables
(``BIST_TOP_NETLIST``, ``BIST_SLICE_NETLIST``, ``BIST_OUT`` in a build
folder of its own, ``BIST_JOBS=2``, ``BIST_PARALLEL=1``) and ended in
``BIST FINAL PASS`` after 5,436 s.

All 20 runs pass. Every planted fault is named by BIST_FAIL and
MBIST_STATUS in its own macro and no other, and every TAP run found BIST
done after 1,536 ``clk`` cycles in six spans of 256 with the clocks taken
in turn, as on the unstaged top. The runs are listed below. They ran one
simulation at a time.

=====  =====  ========  ==================================  ========  ======  ========
Run    Level  Start     Planted fault (slice/bank word)     Named     Result  Time (s)
=====  =====  ========  ==================================  ========  ======  ========
BF-30  top    register  no fault                            none      pass    66
BF-31  top    TAP       no fault                            none      pass    99
BF-32  top    register  0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    63
BF-33  top    TAP       0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    98
BF-34  top    register  3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    74
BF-35  top    TAP       3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    92
BF-36  top    register  6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    63
BF-37  top    TAP       6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    109
BF-38  top    register  7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    72
BF-39  top    TAP       7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    98
BF-40  slice  register  no fault                            none      pass    51
BF-41  slice  TAP       no fault                            none      pass    56
BF-42  slice  register  0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    63
BF-43  slice  TAP       0/1 high, row 77 bit 5 stuck at 1   0/1 high  pass    61
BF-44  slice  register  3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    56
BF-45  slice  TAP       3/0 low, row 0 bit 63 stuck at 0    3/0 low   pass    53
BF-46  slice  register  6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    55
BF-47  slice  TAP       6/1 low, row 127 bit 31 stuck at 1  6/1 low   pass    58
BF-48  slice  register  7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    40
BF-49  slice  TAP       7/0 high, row 42 bit 0 stuck at 0   7/0 high  pass    56
=====  =====  ========  ==================================  ========  ======  ========

The build steps took the times below, each with its largest process as the
script measured it. The front end is single-threaded, so it took most of
the wall time.

====================================  ==================  ==================
Step                                  Top level           Slice level
====================================  ==================  ==================
Verilator front end                   1,725 s, 9.1 GiB    1,035 s, 6.6 GiB
C++ compile, 2 jobs                   779 s, 5.5 GiB      515 s, 5.4 GiB
Ten simulations, one at a time        834 s               549 s
====================================  ==================  ==================

Against BF-29 (the unstaged top) the top's front end grew from 1,623 s and
8.6 GiB to 1,725 s and 9.1 GiB, with about 45,000 more kit cells.

Nothing failed. What section 6 lists as not run or not checked holds here
as well: the cells carry no delay, the slice level holds the top's RTL
around the slice's netlist, and sign-off's ``gatesim`` did not run on
these netlists. The slice netlist is that of build b11, which has not been
through a sign-off run of its own (the slice of S-SO-13 is another build
of the same RTL), and the top's netlist is that of MS-2, whose stages
ran on two commits (runs/top_closure.rst, section 15).

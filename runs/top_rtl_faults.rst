=============================================================
Top RTL: BIST behind a drain, TAP starts and resets, readies
=============================================================

1. Faults
=========

Four faults of the top's RTL were found by reading it against the
interface specification (sections 6 to 9) and shown by scratch
simulations. None touches the slice.

==  ==========================================  ===============================================
#   Input                                       Outcome before the mend
==  ==========================================  ===============================================
1   BIST_CONTROL = 1 while job 4 drains with    the issued rows leave, then STATUS stays 0x3
    ``res_ready`` low                           (busy), JOB_STATUS[4] DRAINING and ``ctb_ready``
                                                low until ``rst_n``
2   Update-DR of MBIST_START with 1 in the      no run after a second start, after a TAP reset
    tester flow (clocks taken in turn)          that follows the update, or on about half of
                                                the power-up states
3   ``trst_n`` low with ``tck`` stopped         ``tdo``, the TAP state, instruction and start
                                                request keep their values until ``tck`` runs
4   ``rst_n`` alone 50 to 550 ps before a       the master sees the readies high through its
    ``clk_reg`` edge, AW and W presented        600 ps input delay while the block sees them
                                                low: the write is lost and no B ever comes
==  ==========================================  ===============================================

Causes, in the order above: the drain counted as quiet only with no job
active, and a job held by the BIST stop stays active; the TAP request was
a level that the TAP resets cleared and that the core took on its rising
edge only; the TAP's flops took a reset synchronized to ``tck``; the
readies were gated by an asynchronously asserted reset.

2. Mends
========

=====================  ========================================================
Unit                   Change
=====================  ========================================================
``cre_drain``          quiet once the BIST stop holds and nothing issued is
                       outstanding, with rows of the job still left
``cre_tap``            start request toggled by each Update-DR with 1 while
                       none is pending; a core reset clears it through a
                       synchronizer on ``tck``, a TAP reset leaves it; a start
                       is taken only after the controller has been in
                       Run-Test/Idle or Test-Logic-Reset since the last core
                       reset; ``trst_n`` resets the controller, instruction
                       register and ``tdo`` asynchronously
``cre_mbist_ctrl``     start on any change of the synchronized request
                       against a copy with no reset, masked from the core
                       reset's first delay flop on
``cre_reg_block``      readies closed by a ``clk_reg`` flop that samples the
                       core reset's first delay flop, at the second or third
                       ``clk`` edge after ``rst_n`` falls, before the core
                       takes its reset at the fourth
``cre_clock_reset``    the ``clk_reg`` copy of ``rst_n`` removed, the delay
                       flop brought out, a ``tck`` synchronizer of ``rst_n``
                       for the start request
=====================  ========================================================

The arming of the TAP start came after the first mend, whose request could
still start a run by itself: from a
random power-up state with ``trst_n`` high, the five ``tck`` cycles with
``tms`` at 1 that reach Test-Logic-Reset can pass Update-DR from Pause-DR
or Exit1-DR, and with a random MBIST_START instruction and a 1 in the data
register that toggled the request. No path to Update-DR with ``tms`` at 1
visits Run-Test/Idle or Test-Logic-Reset.

3. Tests
========

The tests were written from the interface specification, not from the
mended RTL, and sit in existing runs, so the bench keeps twelve.

====================  ======  ====================================================
Test                  Run     What it checks
====================  ======  ====================================================
bist_behind_drain     mbist   the issued rows return and match the model, STATUS
                              reads 0x5 within 3,000 cycles, then ``res_valid``
                              and ``ctb_ready`` low and job 4 DRAINING until
                              ``rst_n``
tap_starts_in_turn    mbist   each tester start shows busy after 60 ``clk`` cycles
                              and then done for 1,600 cycles (one run): after
                              power-on, a second start after done, a start after
                              a joint reset with ``trst_n`` low, an update followed
                              by a ``trst_n`` pulse, double updates and an update
                              with 0; MBIST_START's capture before and after
update_without_idle   mbist   after a core reset, an Update-DR of MBIST_START
                              with 1 reached from Pause-DR with ``tms`` at 1
                              starts no run, and a tester start after it runs
                              once
trst_without_tck      resets  ``tdo`` falls with ``trst_n`` while ``tck`` is stopped
                              in Shift-DR of BYPASS, and IDCODE reads out after the
                              release without a ``tms`` reset
late_master_transfer  resets  a master that sees the AXI outputs 600 ps late, with
                              ``rst_n`` falling 50 to 3,500 ps before a ``clk_reg``
                              edge: every write and read taken on both sides and
                              answered once, or on neither
(every run)           all     the AXI handshake outputs change only at a
                              ``clk_reg`` edge or when ``rst_reg_n`` falls; every
                              IR scan captures 0001
====================  ======  ====================================================

Failure lines on the RTL before the mends (FX-1):

::

  STATUS 00000003 3004 clk cycles after a BIST start behind a drain, expected 5 (done)
  STATUS 00000005 60 clk cycles after a TAP start after a TAP run reached done, expected 3 (busy)
  tdo 1 two clk cycles after trst_n fell, tck stopped in Shift-DR
  rst_n 50 ps before a clk_reg edge: after 200 clk_reg edges the master has aw 1 w 1 b 0 ar 1 r 0
  AXI handshake output changed 0.010 ns after a clk edge, not at a clk_reg edge

4. Runs
=======

The figures below are from ``signoff run --only`` at three threads in
scratch worktrees and on main's checkout.

======  ===================================  =====================================
Run     RTL and bench                        Result
======  ===================================  =====================================
FX-1    new tests, RTL before the mends      top bench 11 of 16 items, slice
        (323109f with the tests)             bench 10 of 14: fails in resets,
                                             mbist, both mbist_fault runs and
                                             stage_reset
FX-2    mends alone (5c487f3)                bench 16 of 16 and 14 of 14; top
                                             mutants 27 of 30 and 19 of 20,
                                             slice 28 of 30 and 17 of 20;
                                             coverage 100% at both levels
FX-3    mends with the tests (scratch        bench passes at both levels; the
        merge)                               drain returned 12 rows and the test
                                             ended 1,324 cycles after the start;
                                             longest run 3.1 s, all twelve 9.3 s;
                                             mutants 27 of 30 and 19 of 20
FX-4    as FX-3, mutant draw ``--seed 3``    a survivor in ``cre_tap`` (the
                                             Capture-IR load) led to the IR
                                             capture check: 28 of 30, 20 of 20
FX-5    as FX-3, mutant draw ``--seed 2``    no result: the tool's runs with no
                                             mutant failed in all twelve runs on
                                             the RTL as Yosys reads it
FX-6    ``make top-synth`` of the mends      138,326 cells, no check problem
                                             (139,986 before, same settings)
FX-7    four-state script on FX-6's netlist  pass, no output unknown after reset
        and the slice's synthesized netlist
FX-8    main 2ede526 (mends, arming, tests,  bench 16 of 16 and 14 of 14
        random-address workload)
======  ===================================  =====================================

FX-8's draw left a survivor of the arming flop stuck at 1. A test in
the mbist run (``update_without_idle``) now leaves MBIST_START at 1 in
Pause-DR across a core reset and then passes Update-DR on the way to
Test-Logic-Reset with ``tms`` at 1, and expects no run; with it the
draw of CI-29 on eccb74f caught 28 of 30 at the top and 19 of 20 in
control logic (M-T-5), and 28 of 30 and 17 of 20 at the slice (M-S-6).
That CI run failed its two bench builds when the memory killer took their
compilers beside the slice's ECO route; its mutant and coverage checks
passed.

A draw on the arming test's own branch, whose RTL was that of 2ede526
(before ``trst_n`` reset the TAP directly), left the job table's
``u_reset_seen`` reset stuck at 0 (survivor 1) beside the three listed in
runs/bench_mutants.rst. The default draw on main at 28744e3, whose RTL is
that of c461353 (M-T-6: ``signoff run signoff/cre_top.toml --only
design,bench,mutants -j 3`` with one Yosys thread, in a worktree of its
own), caught it: 28 of 30 and 19 of 20, the survivors being those three
(the hazard compare's drain row bit 3 stuck at 1, slice 0's collar fail
bit stuck at 0, slice 5's ``clearing`` inverted in ``clear_pending``),
each with its reason in that record.

FX-5 is not understood. Its runs were started without the Makefile's
single Yosys thread, which earlier dropped logic in some reads of the same
RTL; the default draw and ``--seed 3`` ran clean.

5. Open
=======

- The top has not been laid out with the mends. The constraints name the
  new asynchronous resets and crossings, but no timing, crossing or
  gate-level run has read them on a layout.
- Zero-delay simulation shows no metastable or split capture; the late
  master uses one delay of 600 ps. ``rst_reg_n`` still closes the readies
  at once, as the interface allows, and is not raced against that master.
- Case a of the TAP start from a random power-up state is exercised only
  by sign-off's gate-level runs from random and all-ones starts, since RTL
  flops start at 0 in the bench.
- Two hand-made mutants of the changed lines survive: ``rst_n`` not
  clearing the TAP request (the core's mask hides the change) and
  ``trst_n`` not resetting the instruction register (Test-Logic-Reset
  reloads IDCODE at the first edge after the release).
- After a core reset a tester that leaves Run-Test/Idle within the first
  two ``tck`` edges and loads MBIST_START without passing it again gets no
  run (interface, section 6).

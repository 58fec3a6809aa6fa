==================================================
Bench: planted macro faults and renormalizer depth
==================================================

Memory BIST had never seen a failing macro, because the macro model was
fault-free and the sign-off bench may not reach inside the design. The
collar's compare-mismatch branch was therefore excluded from coverage, and
the collar fail bit stuck at 0 survived the mutant check at the top. The
unit bench checked the renormalizer lane at a depth of 2 cycles only, while
the drain builds it with a depth of 5. Both gaps are closed here.


1. Runs
=======

The runs are listed below, with their outputs under ``build/``. The top's
sign-off run was pinned to one core and the slice's to two.

=======  ========  ====================================================  =========  ========
Run      Source    Command                                               Wall time  Output
=======  ========  ====================================================  =========  ========
B-8      dd99f3e   ``signoff run signoff/cre_top.toml --only``           54.7 min   so-top
                   ``lock,design,bench,mutants,coverage``
C-T-4    dd99f3e   the coverage step of that run
M-T-4    dd99f3e   the mutant step of that run
C-S-4    dd99f3e   the same command with ``signoff/cre_slice.toml``      10.8 min   so-slice
M-S-4    dd99f3e   the mutant step of that run
U-2      dd99f3e   ``make unit-test``, one core                          44.6 s     unit
=======  ========  ====================================================  =========  ========

The bench steps of both levels passed all 11 runs (B-8 counts both). The
steps of each sign-off run overlap, and the tool gave these times from the
run's start: at the top bench 884 s, coverage 1,112 s and mutants
3,278 s, at the slice bench 482 s, coverage 485 s and mutants 644 s.

The first attempt, on the working tree of 417511e with the fault hook
still among the RTL files, was refused by the design check (output
``so-top-b1``)::

    FAIL  design       13 of 14 items passed, 5 s
            fail rtl/system_tasks: 2 system tasks outside assertions:
            rtl/mem/fakeregfile_128x64.sv:48 $value$plusargs,
            rtl/mem/fakeregfile_128x64.sv:59 $display


2. Fault hook in the macro model
================================

The model of ``fakeregfile_128x64`` reads the plusarg
``+cre_macro_fault=ROW,BIT,VALUE,PATH``. The instance whose path ends in
PATH returns bit BIT of row ROW at VALUE on every read, after the model's
usual read (including the inverted read of a row written at the same
edge). Only the letters and digits of the two paths are compared, so the
escaped instance names of a flattened netlist (``\bank1.low_macro``) match
the RTL's. Without the plusarg the model behaves as before.

A plusarg needs a system task, which sign-off allows in no RTL file. The
model is only a simulation model, since synthesis takes the macro from its
Liberty view and the flow filtered the file out already. It therefore moves
from the RTL files of both design descriptions to their bench files, and
stays the ``[[macro]]`` model that gate simulation uses for netlists.

The two new runs are listed below. Each checks, from the Interface
Specification's register map and section 7, that STATUS reads busy, then
done with the fail bit set, that BIST_FAIL holds exactly bit 4k+m of the
planted macro, and that MBIST_STATUS reads the same map through the TAP. A
second run before reset must leave the same single bit, and a core reset
must clear STATUS, BIST_FAIL and MBIST_STATUS. Traffic before and after
keeps clear of the faulty row. The ``mbist`` run, with no plusarg, is the
fault-free case and still requires BIST_FAIL to read 0.

===========================================  ====================  ============
Plusargs                                     Planted fault         BIST_FAIL
===========================================  ====================  ============
``+test=mbist_fault +seed=10``               slice 5, bank 1 low   0x0080_0000
``+cre_macro_fault=101,17,1,``               (m = 3), address
``g_slice[5].u_slice.bank1.low_macro``       101, bit 17 at 1
``+test=mbist_fault +seed=11``               slice 2, bank 0 high  0x0000_0100
``+cre_macro_fault=0,63,0,``                 (m = 0), address 0,
``g_slice[2].u_slice.bank0.high_macro``      bit 63 at 0
===========================================  ====================  ============

Both runs pass at both levels on the RTL. The collar's mismatch branch is
now reached, so its coverage exclusion is removed, together with the
model's own, which matches nothing now that the model is not RTL.


3. Results
==========

The figures before and after are listed below.

==============================  ===============  ===============
Figure                          Before           After
==============================  ===============  ===============
bench runs, top and slice       9 of 9           11 of 11
top coverage, lines/branches    100%/100%, 3     100%/100%, 1
(exclusions)                    (C-T-3)          (C-T-4)
slice coverage, lines/branches  100%/100%, 2     100%/100%, 0
(exclusions)                    (C-S-3)          (C-S-4)
top mutants, all/control        28/30, 18/20     28/30, 18/20
                                (M-T-3)          (M-T-4)
slice mutants, all/control      28/30, 17/20     28/30, 17/20
                                (M-S-3)          (M-S-4)
unit bench checks               311,532          467,298
unit bench wall time, 1 core    50.3 s (1)       44.6 s
==============================  ===============  ===============

(1) Commit 417511e, built and run the same way outside the tree.

The throughput figure is unchanged at 419.1 Gb/s and the same-row interval
at 9 cycles. The mutant scores hold, but the collar fail bit stuck at 0
still survives at the top (M-T-4, survivor 12), because the draw placed it
in slice 0, bank 1 high, and the planted faults lie in two other macros. A
run with a fault in every macro would reach it in any instance. Leaving the
model out of the RTL moved the slice draw by one mutant: the lost reset of
the slice's BIST select register (survivor 108) replaces the return FIFO's
lost reset. With its reset lost the register still takes its input at
every edge, and the top's BIST controller holds that input low through a
core reset, so no port shows the difference.


4. Renormalizer at the drain's depth
====================================

The unit bench now holds a second ``cre_renorm_lane`` with the stage
parameters of the drain (``RENORM_*_STAGE`` of ``cre_pkg``, a depth of
5), fed with the same operands as the depth-2 lane and checked against the
same reference at its own depth. Its clock gates are left out
(``CLOCK_GATES`` = 0), because the kit's gate model is not part of the unit
bench. The gated lanes are exercised by the top bench's backpressure run.
The simulation takes 1.7 s against 1.5 s before, and the rest of the wall
time is the build.

The new check was seen to fail on a bad input: with the expected depth
set to 4 in a copy of the bench, 154,667 checks failed and the script
exited 1.


5. Not checked
==============

The new runs were not simulated on a netlist. Neither level has a final
netlist, and the gate simulation of the synthesized slice netlist (72,000
cells, eight copies in the top bench) was stopped unfinished: Verilator
was still in its front end after 33 minutes at 3.8 GB, against a memory
budget of 5 GB, and a build without ``-fno-inline`` had reached 6.4 GB.
Icarus cannot compile the bench (``shuffle()`` and an internal assertion).
What was checked instead is listed below.

- The synthesized netlists (``make slice-synth`` and ``make top-synth`` on
  dd99f3e) name the macros ``\bank0.high_macro`` to ``\bank1.low_macro``
  and the slices ``\g_slice[0].u_slice`` to ``\g_slice[7].u_slice``.
- In Verilator 5.046, ``%m`` prints such escaped names without the
  backslash (``top.g_slice[5].u_slice.bank1.low_macro``), and a small
  bench with the model in eight such instances planted the fault in the
  one named and in no other.
- Gate simulation takes the macro from the ``[[macro]]`` model of both
  configurations, which is the same file as the bench's.

Sign-off's ``gatesim`` check will run the new runs on the final netlists.

``scripts/four_state.py`` and ``scripts/latency.py`` take the macro model
from the RTL files of the design descriptions, which no longer list it.
Until they add ``rtl/mem/fakeregfile_128x64.sv`` to their sources, as
``scripts/scan_shift.py`` does through ``--model``, their simulations will
not build. Neither was run here.

================================================
Slice with the top's budgets, under the new lock
================================================

The slice was built again through its keyed stages on commit 0f6ea05 with
three changes: port budgets and loads by pin group from the top's global
routes (returns at 60% of the period outside with a 60 fF load, the drain,
update-row and memory-test controls and the reset at 65%, the layout 2%
beyond), 20 ps of hold margin in its flow and routed ECO, and an outline
held within the specification's die-area goal. It was then signed off
under the locked limits that carry the corrected cell ceilings and the
die-area goals.

1. Build
========

=========  ==================================================================
Run        Result
=========  ==================================================================
S-SYN-13   72,289 cells, as before the change (the budgets do not reach
           synthesis, which runs without ABC)
S-PL-11    die 157.680 x 105.840 um (16,689 um2), core 155.520 x 103.680 um
           at 54.1%; before the cap on the die the rule gave 158.112 x
           106.110 um
S-CTS-13   setup +2.63 ps and hold +20.0 ps after the tree's repair on
           placement estimates
S-RT-13    no violation after the detailed route (3,761 s on 10 threads)
S-ECO-5    2,577 nets routed again for the ECO's repairs; the detailed route
           stopped once with DRT-1231 on a scan input of the input queue and,
           run again outside the stage stamps with the script of commit
           6943dde, finished; setup +1.91 ps and hold +20.0 ps on the ECO's
           own estimate
=========  ==================================================================

The first attempt at the ECO (on commit 0f6ea05's script) ended in the
router's error:

.. code-block:: text

   [ERROR DRT-1231] Pin input_queue.entry\[1\]\[63\]$_DFF_P_/SI does not have access point
   Error: eco_timing.tcl, 103 DRT-1231

``eco_timing.tcl`` now reads the pins that the router names from its log,
takes the wires off their nets and routes again (commit 6943dde). In
S-ECO-5 one such net (``net9223``) lost its wires and the second attempt
routed clean. The grid stage's detailed route of the first attempt was
killed once by the kernel for memory (22 GB beside the top trials) and run
again.

2. Sign-off
===========

``signoff run signoff/cre_slice.toml`` on that slice (S-SO-12, 30 min on 4
jobs) passed 28 checks, among them slack, clocks, electrical, sdc (with the
new port entries), goals (die 16,689 um2 against 16,700), size, drc, lvs,
ir and gate simulation, and failed only ``record``: the cell area (7,972.3
against 7,625.5 um2) and wire length (344,130 against 335,300 um) differ
by more than 2% from the figures recorded for S-SO-4, since the budgets
and the hold margin add drivers and hold buffers. The same files were then
signed off again with ``--record``, which writes the run's figures to
``runs/signoff.csv`` (S-SO-13, 23 min on 6 jobs): **SIGNOFF PASS**, 28
checks, with the same slack, drop and area figures.

========================  ============  ============
Figure                    S-SO-11       S-SO-12
========================  ============  ============
setup slack at SS         +9.16 ps      +12.26 ps
hold slack at FF          +0.54 ps      +16.03 ps
die area                  16,777 um2    16,689 um2
cell area                 n/a           7,972.3 um2
static drop at 1.25x      0.355%        0.37%
power                     63.14 mW      64.06 mW
========================  ============  ============

The hold slack at FF meets the aim of +10 ps. The figures of both runs are
at the slice's pins against its own budgets; how far the earlier returns
take the top's paths is measured only once the top is built on this
slice's views, which has not been done in this pass.

3. The next build of the same slice
===================================

The same slice inputs were built again through the stages under the stage
keys of commit 6943dde (build of main's keys, for the next top). Its grid
stage's detailed route stopped with the same router error on another pin:

.. code-block:: text

   [ERROR DRT-1231] Pin return_fifo.storage_high\[0\]\[171\]$_DFFE_PP_/SE does not have access point
   Error: eco_grid.tcl, 133 DRT-1231

Both routed-database scripts now call one procedure that clears the named
pins' nets and routes again (``flow/common/route_retry.tcl``, commit
f6614a3). Since the slice's stages hash ``flow/common``, that build was
started again from synthesis on f6614a3; it had not ended when this was
written. The first build had passed the grid stage with the same inputs;
whether the two builds' routed databases were equal was not checked.

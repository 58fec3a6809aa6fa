===========================
Top: north row staging
===========================

The top's build on global routes (T-GR-13) still missed setup at SS by
244.9 ps after the wire, slice-port and clock fixes of the architecture
plan's closing steps. Its worst paths run between the south band and the
north row of slices, whose pins face the channel between the rows and
whose nets cross the south row, where the top can place no buffer. The fix
is a staging register on every bus of a north slice, placed in the row
channel, as the specification's floorplan allows. This record gives the
runs that sized and checked it. No layout was run on it.


1. Cause
========

The worst setup paths of T-GR-13 at SS are listed below by bus, as the
build's timing on global routes gave them. Of its reports only the summary
line is kept in the build's logs (``logs/5_1_hold_slow.log``):

::

    worst slack max -244.86

==========================  ===========================  ==========
Start                       End                          Slack (ps)
==========================  ===========================  ==========
``u_ingress.drn_row``       slice 7 ``drn_row``          -245
slice 1 ``ret_low``         ``u_drain.lane_in_low``      -187
``u_drain.buffer_full``     slice 1 ``ret_pop``          -185
``u_mbist.bist_expect``     slice 7                      -146
``u_mbist.bist_data``       slice 7                      -49
``u_ingress.upd_row``       slice 7                      -46
``u_ingress.column_reset``  slice 7 ``rst``              -45
==========================  ===========================  ==========

Each of these nets either ends at a north slice's input, whose view takes
most of the period for the logic inside the slice, or starts at a north
slice's output, which the slice leaves late, and in between crosses a
south slice without a repeater.


2. Fix
======

Each north slice gets a stage (``cre_north_stage``, instance
``g_column[c].u_north_stage``) to be placed in the channel beside its
pins, and its drained pairs wait for the drain in a return buffer of three
entries (``g_column[c].u_return_buffer``, the slice's return FIFO module)
beside the drain. A net from the bands then ends at a stage flop, and a
slice output drives only the short wire to the stage. The specification,
section 2.5, gives the structure and the reasoning for each bus. In short:

- Update bus. Bundles of the update and drain operation of one cycle go to
  the slice one cycle after P1. The stage counts the slice queue's free
  entries itself and holds up to three bundles while the queue is full.
  The queue depth stays 8, so the slice is unchanged.
- Credits. The loop of a north slice is 7 cycles (5 in the south row), so
  the ingress gives it 11 credits, 8 for the queue and 3 for the hold
  entries.
- Return bus. The stage pops the slice's return FIFO from a flop, at most
  every second cycle, captures the head, and sends it to the return buffer
  while it holds a credit for a free entry. The drain sees the buffer as
  it saw the slice's FIFO and is unchanged.
- BIST and reset. One register each. The BIST controller now waits for
  three quiet cycles rather than two, since an operation spends a cycle in
  the stage where neither the ingress's nor the slice's flag covers it.

Only the north row is staged. The south row's pins face the south band,
its paths are not among the misses, and staging it would add about 900
flops a column for nothing. No control needs the two rows to have the same
latency.

While the spec's pipeline table was rewritten for the stage, its cycle
numbering was corrected. It counted the queue write as a cycle of its own,
and so gave 14 cycles from the port to write-back where the latency
script measures 13. An operation that finds its queue empty is issued in
the cycle after P1, and the table now gives 13 cycles for the south row and
14 for the north row.


3. Runs
=======

The runs are listed below. The bench, coverage and mutant runs are
``signoff run signoff/cre_top.toml --only lock,design,bench,mutants,coverage``
(and the same for ``cre_slice``), with ``lock`` not applicable since the
working tree had no copy of the specification's lock beside it. RS-4 to RS-6 ran the top's bench on a
copy of the tree with one size changed.

=======  ============  =============================================  =======  =========
Run      Source        Step                                           Threads  Wall time
=======  ============  =============================================  =======  =========
RS-1     67fe274       top bench before the change                    4        3.3 min
RS-2     (1)           top bench, first version                       4        3.2 min
RS-3     cd6faf9       top bench, coverage, mutants                   3        24 min
RS-4     (2)           top bench, 8 credits for a north slice         1        4.5 min
RS-5     (2)           top bench, 2 return buffer entries             1        4.1 min
RS-6     (2)           top bench, 10 credits for a north slice        1        4.9 min
RS-7     cd6faf9       latency script (``scripts/latency.py``)        1        3 min
RS-8     cd6faf9       ``make model``                                 4        3 min
RS-9     cd6faf9       slice bench, coverage, mutants                 4        8.5 min
RS-10    cdb405d       top synthesis, ``make NUM_CORES=2 top-synth``  2        3.7 min
RS-11    cdb405d       top early sign-off on RS-10's netlist          4        8 min
=======  ============  =============================================  =======  =========

(1) A working tree of 67fe274 with the stage, in which the return buffer
was a module of its own. It was replaced by the slice's return FIFO
module, which is the same logic, before cd6faf9.

(2) cd6faf9 with ``HOLD_DEPTH`` of the ingress or ``RETURN_SLOTS`` of the
top changed.


4. Results
==========

The workload run's figures for each size are listed below (``test=workload
+seed=1``: 4,096 FP64 beats at full rate, jobs of fan-in 2).

=======  ==============================  ==========  =======  ================  ===================
Run      Sizes                           Throughput  Cycles   ``ctb_ready``     Cycles without a
                                         (Gb/s)                low (cycles)      beat offered
=======  ==============================  ==========  =======  ================  ===================
RS-1     before the change               419.1       4,691    595               1
RS-3     11 credits, 3 buffer entries    419.2       4,690    594               1
RS-4     8 credits, 3 buffer entries     346.2       5,679    1,583             1
RS-6     10 credits, 3 buffer entries    402.3       4,887    791               1
RS-5     11 credits, 2 buffer entries    347.9       5,652    319               1,238
=======  ==============================  ==========  =======  ================  ===================

With the credits of the queue alone the north slices run out and
``ctb_ready`` falls, as the loop of 7 cycles predicts (8/7 = 1.14
operations a cycle against 1.25). With 10 the workload only just reaches
400 Gb/s. With two return buffer entries the stage can pop only twice in
five cycles, the drain falls behind, and the bench cannot open new jobs
(its cycles without a beat offered). The chosen sizes give the figures of
the design before the change.

In RS-3 every run of the bench passes, ``same_address_cycles`` stays 9,
and coverage reaches every line and branch but the excluded one, the
stage's included:

::

    PASS  bench        15 of 15 items passed, 348 s
    PASS  coverage     4 of 4 items passed, 433 s
            note: 1 of 625 points left out, in cre_mbist_ctrl: the state register never holds the two unused codes of its three bits; the default arm only returns it to idle

The mutant draw now holds seven mutants in the stage, all caught, and the
bars are met:

::

    PASS  mutants      2 of 2 items passed, 1436 s
            note: survivor 10 (all): rtl/slice/cre_hazard_tracker.sv:71: bit 3 of 'drain_row[d]' stuck at 1 in 'drain_row[d] == next_row', in the logic of g_slice[1].u_slice.hazard_tracker.next_hit (Yosys's $eq, pin A, bit 3 of 8)
            note: survivor 12 (all): rtl/slice/cre_bist_collar.sv:45: g_slice[0].u_slice.bank1.high_collar.fail stuck at 0
            note: survivor 94 (control): rtl/slice/cre_slice.sv:242: g_slice[5].u_slice.clearing inverted in 'if (reset) begin', in the logic of g_slice[5].u_slice.clear_pending

That is 28 of 30 over all modules and 19 of 20 in control logic (93.3%
and 95.0%), against 28 and 18 on the frozen RTL (M-T-4). The survivors are
of the kinds listed in the mutant record: a stall-window compare bit that
only adds stalls, the collar fail bit of a macro without a planted fault,
and a slice's row clear that ends a cycle early behind the top's wait for
every slice.

The latency script (RS-7) sees every word of its 16 beats written back 13
cycles after acceptance in each south slice and 14 in each north slice,
and ``ctb_ready`` rises 142 cycles after the joint reset is released
(within the interface's 160):

::

    FIGURE latency_isolated_min_cycles      13 cycles
    FIGURE latency_isolated_max_cycles      14 cycles  (limit 16)
    FIGURE latency_burst_min_cycles         13 cycles
    FIGURE latency_burst_max_cycles         14 cycles  (limit 16)
    FIGURE latency_port_to_writeback_cycles 14 cycles  (limit 16)
    LATENCY PASS

The Murphi models (RS-8) pass and each of their mutants fails, as before.
They model the slice pipeline and the job lifecycle with one ordered path
from the ingress to the slice queue. The stage keeps that order and adds
only cycles and queue slots, so the models were run as they stand and do
not hold the stage itself.

::

    slice_pipeline: pass,  5050119 states, 10700328 rules fired in 118s.
    job_lifecycle: pass,  3178156 states, 43370536 rules fired in 48s.

The slice's own run (RS-9) uses the same bench through the top, with the
stage in it. Every run passes, coverage of the slice is 100%, and its
mutant draw, which holds only slice RTL, gives 28 of 30 and 17 of 20, as
on the frozen RTL (M-S-5):

::

    PASS  coverage     3 of 3 items passed, 393 s
    PASS  bench        14 of 14 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 505 s

The top's synthesis as CI runs it (RS-10, slice a black box) gives
140,121 cells and 16,984 um2 against 126,489 and 14,882 um2 for T-SYN-15,
with 21,374 flops against 17,851 (3,523 more). Its early sign-off run
(RS-11, ``make early-top``) passes sdc, constrained and exceptions, once as
CI runs it and once with the slice views of the current build linked in,
which also judges the slice pins' endpoints:

::

    PASS  constrained  26 of 26 items passed, 229 s
    PASS  exceptions   3 of 3 items passed, 229 s
    PASS  sdc          30 of 30 items passed, 230 s

========================================  ============  ============
Figure                                    Before        After
========================================  ============  ============
throughput, workload run                  419.1 Gb/s    419.2 Gb/s
same-row interval                         9 cycles      9 cycles
port to write-back, south row             13 cycles     13 cycles
port to write-back, north row             13 cycles     14 cycles
slice queue depth                         8             8
flops added (yosys on the stage alone)                  501 a stage
top cells at synthesis                    126,489       140,121
========================================  ============  ============


5. Not run or open
==================

- No layout was run on this RTL, so the setup gain is not measured. The
  top's stage keys change with its RTL and rebuild it from synthesis. The
  stage's flops must be placed in the channel, and the return buffers
  beside the drain, by instance name, which the flow does not do yet.
- The slice's stage key changes as well, because its design list names the
  new file for its bench, although the slice's RTL is the same.
- Gate simulation, the four-state check, scan shift and flat timing were
  not run on this RTL. The top's cell count, already over its size bar,
  grows by 13,632 cells.
- The return buffer takes its storage enable from the stage's valid flop
  through an AND with its write pointer, so that net reaches 128 enables
  after its route across the south row.
- The interface specification is unchanged: the latency is not a port
  figure, and ``ctb_ready`` still rises within 160 cycles of a reset.


6. Reset and BIST with held bundles
===================================

No bench run reset the core or started BIST while a stage held bundles
(review finding R4). The bench's run ``stage_reset`` does both. It sends
an FP32 stream to one row of one north slice, with only that slice's word
enabled, so the slice issues one update every 9 cycles and the ingress
runs out of that slice's 11 credits. The bench does not reach inside the
design, so the hold entries are judged from the ports. When ``ctb_ready``
has been low for three sampled cycles, P0 and P1 are empty and all 11
operations are past P1. The queue as the stage counts it takes 8, and at
most one credit is on its way back, so at least two bundles are held. A
run that never reaches that state fails.

Case A asserts ``rst_n`` for its minimum of 8 cycles in that state. Case
B writes BIST_CONTROL just after a beat is accepted, and ``ctb_ready``
must stay low from two cycles before the W handshake until the response,
since the start acts between them. After each, the bench checks the
cleared registers, repeats a same-row stream from empty queues (12 beats
back to back, 11 credits and the first beat's credit back after the
7-cycle loop, then one every 9 cycles, the same as after power-on), drains
it against the model, and runs an FP64 and an FP32 job over every slice.
Case B also checks that BIST ends with no fail bit and that no beat is
accepted and ``ctb_ready`` stays low until the core reset.

The run RS-12 (``signoff run signoff/cre_top.toml --only
lock,design,bench -j 1``, 217 s) passed every run of the bench:

::

    PASS  bench        16 of 16 items passed, 217 s
    stage_reset: core reset at cycle 586, slice 3, at least 2 bundles held, 22 beats accepted
    stage_reset: BIST start written in cycles 1556 to 1563 (W in 1559), slice 7, at least 2 bundles held, 23 beats accepted

The run before it, on 39fd548, failed case B only, since the write was
started one cycle later and its response came in the cycle after a credit
returned ("ctb_ready rose during the BIST start"). Case A passed there too.

The inferred count was then compared with the stages' hold flags, and the
run was given bad inputs, in a copy of the tree at a7ce9f7 with the probe
patch of ``tests/cases/bench`` applied. The patch reads
``g_column[c].u_north_stage.held_valid`` through the hierarchy and prints
the number of set bits in the cycle where the bench decides that bundles
are held, in each cycle of the BIST write, and whenever a stage's own reset
register changes. It adds two bad inputs. With ``+bad_skip_reset`` case A
leaves ``rst_n`` high while the bench clears its model and queue as for a
reset. With ``+bad_no_hold`` the filling streams of both cases go to the
south slice of the column (``=south``) or are cut to the 8 beats that the
slice queue takes (``=short``). The copy is built and run as follows:

::

    patch -p1 < tests/cases/bench/stage_reset_probe.patch
    make bench-rtl-build BIST_OUT=OUT BIST_JOBS=3
    OUT/bench_rtl/obj/bench +test=stage_reset +seed=12 +period_ns=1.06667 [+bad_skip_reset | +bad_no_hold=south | +bad_no_hold=short]

The runs and their results are listed below.

=======  ======================================  ========================
Run      Plusargs beyond the clean run           Result
=======  ======================================  ========================
RS-13    none                                    BENCH PASS
RS-14    ``+bad_skip_reset``                     BENCH FAIL (407 errors)
RS-15    ``+bad_no_hold=south``                  BENCH FAIL (1 error)
RS-16    ``+bad_no_hold=short``                  BENCH FAIL (3 errors)
=======  ======================================  ========================

RS-13 repeats RS-12 cycle for cycle, with the same slices, cycles and beat
counts. The held counts are listed below against the bench's inference.

===================================  =====  =====  ====  ==================
Point                                Cycle  Slice  Held  Bench infers
===================================  =====  =====  ====  ==================
Case A, reset decided                586    3      3     at least 2
Case A, the stage's reset acts       593    3      2     (0 from cycle 594)
Case B, BIST start decided           1550   7      3     at least 2
Case B, W handshake                  1559   7      3
Case B, B response                   1563   7      3     at least 2
Case B, end of the probe's trace     1568   7      2
Case B, core reset after BIST        3086   7      0
===================================  =====  =====  ====  ==================

In case A ``rst_n`` falls in cycle 587 and reaches the stage's reset
register in cycle 593. In between, one bundle leaves the hold entries for
the slice queue, so the stage's reset clears exactly the two bundles that
the bench infers, and the bound is tight there. In case B the hold entries
stay full through the register write. BIST then waits for quiet slices, so
the bundles are issued before it runs and none is held at the core reset
that follows (the cycles from 1569 to 3085 were not traced).

::

    PROBE cycle 586: core reset decided, slice 3, 3 held, bench infers at least 2
    PROBE cycle 593: stage of slice 3 reset 1, 2 held
    PROBE cycle 594: slice 3, 0 held, stage reset 1, rst_n 0, ctb_ready 0 (low 0), W in 467
    PROBE cycle 1563: BIST start written, slice 7, 3 held, bench infers at least 2

RS-14 fails at the first register check after the skipped reset, and
RS-16 where no bundle is held:

::

    ERROR test=stage_reset time=658.275 ns cycle=617: register DONE after a core reset with held bundles (020): expected 00000000, seen 00000001 (mask ffffffff)
    ERROR test=stage_reset time=675.331 ns cycle=633: register OPEN_RESULT after a core reset with held bundles (01c): expected 00000000, seen 80000100 (mask ffffffff)
    ERROR test=stage_reset time=2649.553 ns cycle=2485: stage never held two bundles before the core reset (8 beats accepted, ctb_ready low for 0 cycles)

RS-15 shows a weakness of the run. A south slice has 8 credits and runs
out of them as well, so ``ctb_ready`` is low for three cycles and the bench
infers two held bundles where the probe counts none. Case A then passes in
full. The run fails only in case B, on a beat accepted in cycle 1616, the
cycle after the BIST write's response, because a credit of the south slice
came back before the start closed the port. That is the case of finding R3
of the stage's review in the design review, section 4 (a beat after a BIST
start), not a check of the hold entries:

::

    PROBE cycle 611: core reset decided, slice 3, 0 held, bench infers at least 2
    PROBE cycle 1616: slice 7, 0 held, stage reset 0, rst_n 1, ctb_ready 1 (low 0), W in 1611
    ERROR test=stage_reset time=3312.605 ns cycle=3107: 1 beats accepted after the BIST start

The held state therefore rests on the stream's word enable naming a north
slice, which the bench sets but does not check against the design. The
committed bench was not changed. The copy was built twice, with the
commands above and with the sign-off build's Verilator options and the
kit's cell models, and both builds printed the same lines in all four runs.

The slice's design description keeps its own list of runs and does not
run ``stage_reset``.

=======================
Agena-CRE Specification
=======================

Agena-CRE folds FP32 and FP64 reduction contributions arriving from the
network into double-word (high, low) accumulators and returns the
renormalized pairs up the reduction tree. It is built in ASAP7 at 937.5 MHz
at the SS corner (0.63 V, 100 C) as eight copies of one hardened slice
(``cre_slice``) under a top level (``cre_top``) that holds the shared logic
and no SRAMs. The ports, headers and registers are specified in the
Agena-CRE Interface Specification, which is the reference for
verification. This document gives the function, the pipeline, the clocks
and resets, the test modes, the floorplan and the power grid, with the
sizes and margins from which they follow.

The RTL is frozen. From freeze on, a change to the design is made as an
ECO on the frozen database, and the slice and die outlines of section 8
are goals. The one change to the top's RTL after freeze is the north row's
staging (section 2.5), which the top's setup on global routes called for.
It leaves the slice's RTL as it was.


1. Function
===========

A 512-bit beat on the contributions port carries eight 64-bit words, each
one FP64 element or two FP32 elements, for one job. The job table, written
over the AXI4-Lite register port, gives each of the 32 jobs a base row, a
row count, an expected beat count and a format. The ingress checks every
beat against its job and steers word i to slice i, at slice row base + b,
where b is the beat index taken from the element offset. Each slice adds
its word into the stored pair with a compensated addition (two-sum, error
fold, fast two-sum). When a job has received its expected number of beats
it is finished and queued for the drain, which reads every row of the job
from all eight slices, renormalizes each pair once more and returns the row
on the results port as two beats, high words first. Each drained row is
written back to (+0, +0) and is then clear for the next job.

The sustained rate follows from the clock and the slice count. The port
carries 400 Gb/s, which on a 512-bit bus is one beat every 1.28 ns
(781.25 MHz). The core clock is 1.2 times that word rate, and eight slices
each retiring one 64-bit update per cycle take 8 x 64 bit x 937.5 MHz =
480 Gb/s. The 20% margin is meant for same-row stalls and the drain
traffic. On random addresses they take more than that, and the engine
misses 400 Gb/s (section 13).

Additions are IEEE 754 binary64, or binary32 on each 32-bit lane alone,
rounded to nearest even, with subnormals kept. The compensated step for an
update x of the pair (H, L) is listed below.

======  ======  ==============================================================
Step    Cycles  Operation
======  ======  ==============================================================
A       3       s = RNE(H + x), e = (H + x) - s exactly. A non-finite s gives
                the pair (s, +0), and B and C pass it through.
B       2       t = RNE(L + e).
C       2       hi = RNE(s + t), lo = (s + t) - hi exactly. A hi that rounds
                to infinity gives (hi, +0).
======  ======  ==============================================================

A NaN result is the canonical quiet NaN (64'h7FF8_0000_0000_0000,
32'h7FC0_0000 per lane). Zero results follow the IEEE 754 sign rules. A sum
of negative zeros into a cleared row returns +0, because the row starts at
+0. The drain applies the fast two-sum once more and passes a
non-finite high word as (high, +0).


2. Pipeline
===========

2.1 Stages and cycle budget
---------------------------

The top registers the port (P0), looks up the job and stages each word at
its slice column (P1). The buses of a north slice pass one more register
(N) in the channel between the rows (section 2.5). The slice writes the
word into its input queue at its boundary, issues it from the queue head
(IS), reads the bank (RD), runs the three adder steps and writes back
(WB). Only issue stalls, and the write-back slot of every operation is
fixed when it issues. The stages are listed below, with the cycle in which
each holds an operation whose beat was accepted at the edge ending cycle 0
and which finds its slice queue empty.

=====  ======  =====  =====  ==================================================
Stage  Cycles  South  North  Work
=====  ======  =====  =====  ==================================================
P0     1       1      1      contributions port register at the south edge
P1     1       2      2      job lookup and checks, row, staging register at
                             the column
N      1              3      north stage register in the row channel
IS     1       3      4      queue head, hazard compare, read address to both
                             macros of the bank
RD     1       4      5      macro data (218 ps), forward multiplexer, operand
                             register
A      3       5-7    6-8    two-sum of high word and contribution
B      2       8-9    9-10   error folded into the low word
C      3       10-12  11-13  fast two-sum of the new pair
WB     1       13     14     write register, macro write at the edge ending
                             the cycle
=====  ======  =====  =====  ==================================================

The port-to-write-back latency is therefore 13 cycles in the south row and
14 in the north row, against the required 16. The north stage lies outside
the slice, so it leaves the same-row interval of section 2.2 unchanged. The
two spare cycles are the only room for a further stage, and each one spent
inside the slice also lengthens the same-row interval.

The adder holds seven registers between the operand register and the WB
register. Each step is built from five blocks (operand order, alignment,
add, rounding, normalization), and no cycle holds more than two of them.
Where a step ends in the middle of a cycle, the next one starts in the same
cycle. The register plan is given below, in the cycles of the south row.

=====  ==========================================================
Cycle  Blocks
=====  ==========================================================
5      A order, A align
6      A add, A round
7      A normalize, B order (with the low word cleared for a
       non-finite sum)
8      B align, B add
9      B round, B normalize
10     C order, C align
11     C add, C round
12     C normalize, format select, WB register of both banks
=====  ==========================================================

The last adder cycle holds one block only, because its result runs to the
WB registers of both banks, which lie at opposite edges of the slice.

2.2 Same-row issue distance
---------------------------

An operation that issues d cycles after an earlier operation of the same
row is handled as shown below. The read is launched at the edge that ends
IS and the write lands at the edge that ends IS + 10. At distance 10 the
read and the earlier write therefore share an edge. The design never relies on the
macro for that case.

==========  ==========================================================
Distance d  Operands of the later operation
==========  ==========================================================
1 to 8      issue stalls until the distance reaches 9
9           forwarded from the WB register
10          forwarded from a one-entry register holding the row and
            pair written in the previous cycle
11 or more  read from the macro
==========  ==========================================================

A stream aimed at one row therefore sustains one update every 9 cycles,
against the required interval of 16. A stall holds the queue head and every
entry behind it.

2.3 Drain operations
--------------------

A drain operation enters the slice queue behind every earlier update, and
behind an update that arrives in the same cycle. It is ordered by the
hazard tracker like an update. Its pair, taken after the RD forward
multiplexer, enters the slice's return FIFO (8 entries), and it writes (+0,
+0) in its own WB slot, which is also the value it forwards. A drain
operation needs no adder, so issue sends the queue head together with the
entry behind it when one is an update and the other a drain operation,
their rows are in different banks and both are free of hazards. A drain
operation with no update beside it issues alone. Each bank still sees at
most one read and one write per cycle. The top pops the return FIFOs of
the south row and the return buffers of the north row (section 2.5)
together, and tracks the space of the slices' return FIFOs by counting
drain operations sent minus pops. A pop every second cycle keeps pace with
the results port, which takes one row in two beats.

The top renormalizes each popped row in four lanes, four words a cycle.
Each lane holds one FP64 and two FP32 two-sums with every internal stage
registered (order, alignment, addition, rounding) and an output register
after normalization, so a word takes five cycles through the lane. The
row's description (job, format, half, row, last) travels beside it in a
shift register of the same depth. Finished beats enter a two-entry
results buffer, whose read multiplexer drives ``res_header`` and
``res_payload``. ``res_ready`` moves only the buffer's read select (a
one-hot pair of flops for every 16 output bits), its valid and full flags
and the done flag, so it reaches 71 flops rather than the 544 data flops. The lanes, that shift
register and the beat assembly stop together while the buffer is full.
Each lane has four clock gates with that one enable, one for each two-sum
and one for the delay and output registers, so no gate drives more than
about 1,300 flops.
A beat can still leave the assembly in the cycle in which the buffer
fills, and the second entry takes it, so no beat is lost or sent twice.
The lanes' depth adds to the drain's latency only, which no requirement
bounds.

2.4 Credits
-----------

Each slice queue holds 8 entries. The ingress keeps 8 credits for each
south slice, and 11 for each north slice, whose stage holds up to three
bundles more (section 2.5). An accepted beat takes one credit in every
slice at P0, and P1 gives back the credits of the words it does not send
(disabled words and dropped beats). A drain operation takes one credit in
every slice. A slice returns one credit for each entry leaving its queue,
up to two per cycle, and a north stage passes them on through one
register. ``ctb_ready`` is a flop that is set when every slice will still
hold a credit after the beat accepted in the current cycle. The header
therefore reaches only registers, and the P0 payload flops capture every
cycle with no enable.

A credit is taken at the edge that accepts a beat and can serve another
beat after a loop that is listed below, for an operation that finds its
queue empty.

==========================================  =====  =====
Step                                        South  North
==========================================  =====  =====
P0, P1                                      2      2
north stage                                        1
queue head, issue, queue entry freed        1      1
slice credit register                       1      1
north stage credit register                        1
``ctb_ready`` register                      1      1
loop                                        5      7
==========================================  =====  =====

At 400 Gb/s with jobs of fan-in 2, a slice takes 1.25 operations a cycle
(0.83 updates and 0.42 drain operations), so the loop alone holds 6.25
credits in the south row and 8.75 in the north row. Of 8 and 11 credits
that leaves 1.75 and 2.25 for operations that wait in a queue behind a
same-row stall. With 8 credits a north slice could take only 8/7 = 1.14
operations a cycle, less than the port needs, and with 10 it would keep
less room for stalls than a south slice.

The sizes are measured on the workload run, in which eight FP64 jobs of 32
rows are open, fan-in 2, and each beat goes to a uniformly random remaining
row and contribution. Its throughput over seeds 1 to 4 is listed below for
the design as built, for copies with one size changed and for the design
before the north stage.

======================================  =================  ==========
Sizes                                   Throughput (Gb/s)  Runs
======================================  =================  ==========
as built, 11 credits for a north slice  360.5 to 366.5     W-1 to W-4
8 credits for a north slice             327.1 to 339.0     W-6
10 credits for a north slice            351.6 to 360.8     W-7
queues of 16, with 16 and 19 credits    356.1 to 361.9     W-9
before the north stage                  360.9 to 367.1     W-10
======================================  =================  ==========

While the stream of seed 1 runs, a south slice has on average 6.1 of its 8
credits out and none left in 8.6% of cycles, and a north slice 8.2 of its
11 and never none (run W-5). Fewer credits for a north slice cost
throughput. Deeper queues gain nothing, because issue takes the queue in
order, so a full queue only holds more operations behind a stall. The
queue depth therefore stays 8 and the slice is unchanged, and the three
extra credits are held by the stage, which alone can tell when the queue is
full.

2.5 North row staging
---------------------

The north row's pins face the channel between the rows, and its nets to the
bands cross the south row, where the top can place no buffer. Each north
slice therefore has a stage in the channel beside its pins, instance
``g_column[c].u_north_stage`` for slice 2c + 1, and every bus between that
slice and the bands passes one of its registers. A net from the bands ends
at a stage flop rather than at a slice pin, and a slice output drives only
the short wire to the stage. The data and control flops of each stage and
buffer, and the cycles that they add, are listed below. Their counters and
pointers add 15 flops in the stage and 10 in the buffer, about 900 flops a
column in all.

================================================  =========  ======  ======
Bus                                               Direction  Flops   Cycles
================================================  =========  ======  ======
``upd_valid``, ``upd_format``, ``upd_row``,       to slice   83      1
``upd_data``, ``drn_valid``, ``drn_row``
hold entries of the update bus                               249
``credit_return``                                 to top     2       1
``ret_pop``                                       to slice   1
``ret_valid``, ``ret_high``, ``ret_low``          to top     129     3
return buffer at the drain                                   384
``bist_select``, ``bist_write``, ``bist_read``,   to slice   13      1
``bist_address``, ``bist_data``,
``bist_compare``, ``bist_expect``
``bist_fail``                                     to top     4       1
``rst``                                           to slice   1       1
================================================  =========  ======  ======

Only the north row is staged. The south row faces the south band and is
wired to it as before, so its latency and its credit loop stay as they
were. Staging it as well would give every slice the same latency, but no
control depends on that: the credits are counted per slice, the drain waits
for the heads of all eight slices, and each slice runs the BIST sequence on
its own copy of the controls. A south stage would add as many flops again
for no timing gain.

The update bus is staged in bundles, each holding the update and the drain
operation that the ingress sends in one cycle, so a drain operation still
enters the queue behind an update of the same cycle and after every
earlier one. The stage counts the free entries of the slice queue itself,
8 after reset, less the operations that it sends and plus the credits
that the slice returns, and it sends a bundle only when all of its
operations fit. A bundle that does not fit waits in one of three hold
entries, and later bundles wait behind it, so the order is kept. The hold
entries fill only while the queue is full as the stage counts it, a cycle
behind the slice. Otherwise a bundle reaches the slice pins one cycle after
P1. The ingress's 11 credits cover every
operation between its P0 and the stage's credit register, so the hold
entries and the stage's input never carry more than 3 operations beyond
the queue entries that the stage counts as free. A bundle is kept back
only when fewer entries are free than it has operations, so at most one
is free, and the hold entries then carry at most 4 operations, two of them
in the first bundle if one entry is free. At most three bundles are
therefore held.

The stage pops the slice's return FIFO from a flop and captures the FIFO's
head in the cycle of the pop. It sees whether the FIFO still holds a pair
only in the cycle after a pop, so it pops at most every second cycle, which
is the rate at which the drain takes rows. Each captured pair goes to a
return buffer of three entries at the drain (``g_column[c].u_return_buffer``),
which shows the drain the same head, valid flag and pop as a slice's
return FIFO. The stage pops only while it holds a credit for a free entry
of that buffer. Each pop of the drain frees one entry of every buffer and
returns the credit through one flop. A credit is spent when the stage
decides a pop and can be spent again five cycles later (pop, capture,
buffer write, drain pop, credit register), so three entries sustain a pop
every second cycle. With two the drain falls behind, and the workload run
drops to 327.6 to 332.2 Gb/s over seeds 1 to 4 (run W-8). With three, the
first column's buffer holds 0.7 pairs on average and is never full while
the stream of seed 1 runs (run W-5). Every pair is popped once from the
slice, written once into the buffer and popped once by the drain, so none
is lost or repeated. The drain's count of drain operations sent minus pops still
bounds the pairs in the slice's FIFO, the stage and the buffer together,
so the slice's FIFO of 8 never overflows.

The BIST controls and the reset pass one register each, so a north slice
sees every control one cycle after a south slice, and the controls keep
their spacing. Its fail bits return through one register (section 6).

3. Memories
===========

Each slice holds four ``fakeregfile_128x64`` macros (1R1W, 128 words of 64
bits, 8.36 um by 33.6 um, pins on the west edge in M4, power on M4
straps), 32 in all. Bank ``row[0]`` holds the row at macro address
``row[7:1]``, with the high word in one macro and the low word in the
other. Both clocks of every macro are ``clk``. The kit provides a typical
Liberty view only, so the macros are timed with a 10% derate, each is
counted at 3 mW for power, and every figure that rests on them is marked
as an estimate. The project's own behavioural model returns the inverted
old row for a read and a write of one row at the same edge, to make any
reliance on that case fail in simulation.

After a core reset each slice clears its 256 rows to (+0, +0), both banks
in parallel, in 128 cycles, and holds back its credits until the clear is
done.


4. Clocks and resets
====================

4.1 Clocks
----------

The three clocks are listed below. No clock is asynchronous to another.

===========  ==========  ========  ============================================
Clock        Frequency   Period    Source
===========  ==========  ========  ============================================
``clk``      937.5 MHz   1.067 ns  port, through the DFT clock multiplexer
``clk_reg``  468.75 MHz  2.133 ns  clock gate on ``clk``, enable toggling each
                                   cycle
``tck``      100 MHz     10 ns     port, TAP in every mode, every scan flop in
                                   shift
===========  ==========  ========  ============================================

The core clock is ``test_mode ? tck : clk``, selected at the root of the
core tree by one AND-OR cell of the kit (``AO22x2``), with the select
inverted for the ``clk`` input by a kit inverter. Both clocks enter the
cell on the first input of an AND pair, so their arcs match. ``clk_reg`` shares that tree, and its rising edges fall on every
second ``clk`` edge. ``reg_phase`` is a flop on ``clk`` that is high in the
cycle ending on a ``clk_reg`` rising edge. It tells an AXI4-Lite master
running on ``clk`` which edges the register port samples. Paths between ``clk``
and ``clk_reg`` are timed as ordinary synchronous paths, and a register
write is handed to the core domain so that it acts exactly once. ``tck``
never runs while ``clk`` runs. The signals between the TAP and the core are
static test controls, with a ``static`` crossing entry and a bounded
``set_max_delay``. The MBIST start request passes a two-flop synchronizer
into the core domain.

The divider is held clear only while both resets are asserted, so
``clk_reg`` runs through a reset of either domain alone. Its clear passes
its own synchronizer on ``clk``. After a joint reset the divider leaves its
clear two ``clk`` edges after the first of the two resets is released, and
the first ``clk_reg`` rising edge is the fourth ``clk`` edge after that
release.

4.2 Resets
----------

Each reset input is asynchronous and active low, and passes a two-flop
synchronizer (``cre_reset_sync``, asynchronous assert, synchronous release)
whose output serves as a synchronous active-high reset. The TAP is the
exception, because ``tck`` runs only on a tester: ``trst_n`` itself resets
the TAP controller, the instruction register and the ``tdo`` flop
asynchronously, and the synchronizer of ``rst_n`` on ``tck`` resets the
MBIST start request asynchronously. Datapath flops have no reset. The
effect of each reset alone and its minimum length are listed below.

=============  ===========  ================  =================================
Reset          Clock        Minimum length    Clears
=============  ===========  ================  =================================
``rst_n``      ``clk``      8 ``clk`` cycles  job table, DONE, ERROR, DROPPED,
                                              OPEN_RESULT, BIST state, credits,
                                              ingress, drain, results port,
                                              north stages, return buffers,
                                              slices (then the 256-row clear),
                                              the TAP's MBIST start request
``rst_reg_n``  ``clk_reg``  4 ``clk_reg``     JOB_BASE, JOB_EXPECT, IRQ_ENABLE,
                            cycles (8 clk)    AXI channel state, ``irq``
``trst_n``     ``tck``      2 ``tck`` cycles  TAP controller
                                              (Test-Logic-Reset), instruction
                                              register (IDCODE), ``tdo`` flop
=============  ===========  ================  =================================

At power-on ``rst_n`` and ``rst_reg_n`` must be asserted together, for at
least 8 ``clk`` cycles. Only that joint reset clears the ``clk_reg``
divider, which runs on through every later reset of one domain alone, so
before it ``clk_reg`` has no defined phase. A core reset alone at power-on
would also release the core while the register block still holds no
defined state, and the job table and the BIST controller take its
requests as the core leaves reset. A reset of one domain alone is
therefore defined only after the joint power-on reset.

The core synchronizer's output passes three delay flops on ``clk`` and
then the core's own reset flop. The first delay flop resolves the
asynchronous assertion at the first ``clk`` edge after ``rst_n`` falls. The
register block samples it on ``clk_reg`` together with the core's ready
state, and that flop closes ``axi_awready``, ``axi_wready`` and
``axi_arready`` at the next ``clk_reg`` edge, which is the second or third
``clk`` edge after ``rst_n`` falls (the first or second ``clk_reg`` edge).
The second delay flop is an early copy that clears ``ctb_ready`` at the
third edge, and the core's own reset flop asserts at the fourth. Every term
of an AXI ready output is a ``clk_reg`` flop, so the master and the register
block see the same handshake at every edge, and the last transfer that
either port accepts is accepted before the core logic takes the reset. The
south slices take the reset
through a column flop and their own input flop, six edges after the
synchronizer asserts, and their ``init_done`` is low one edge after that.
A north slice takes it through its stage's reset flop as well, which
clears the stage at the seventh edge, and the slice's input flop asserts
at the seventh edge and its ``init_done`` is low at the eighth. The return
buffers take the core's own reset. The ready outputs and ``ctb_ready`` stay
low until the core is out of reset and every slice has finished its clear.
Holding ``rst_n`` for 8 cycles keeps the synchronizer output asserted for
at least nine edges, so every stage of this pipeline, a north slice's
``init_done`` included, has taken the reset before any stage is released,
and no port sees a stale ready state. A stage is released two edges after
the return buffer of its column, and holds its outputs to that buffer low
until then, so the buffer never takes a pair from before the reset.

The register synchronizer runs on ``clk_reg``, and its asynchronously
asserted output gates ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid``, ``axi_rvalid`` and ``irq`` low at once. The minimum of 4
``clk_reg`` cycles lets a write already being handed to the core domain
(one ``clk_reg`` cycle) settle into a state in which it has acted once or
not at all, and leaves at least two ``clk_reg`` edges of synchronous reset
after that. While both resets are asserted the divider is clear and
``clk_reg`` stops, so the synchronous reset of the register block cannot
act. The gating keeps its outputs low all the same, and the register
synchronizer releases two ``clk_reg`` edges after the clock restarts, so
the synchronous reset always acts on at least two edges.

``trst_n`` acts without ``tck``. While it is low the controller is in
Test-Logic-Reset with IDCODE selected and ``tdo`` is 0, whether or not
``tck`` runs. Its release passes the synchronizer on ``tck``, so the
controller stays in Test-Logic-Reset for the first two ``tck`` rising edges
after ``trst_n`` rises. When ``tck`` runs during the reset, the minimum of
two ``tck`` cycles applies. A TAP reset alone leaves the core, the register
port, a running BIST and a pending MBIST start request untouched. The start
request is cleared by ``rst_n`` alone, through a synchronizer of its own on
``tck`` that holds it clear from assertion until the second ``tck`` edge
after release.

The outcome of each reset against traffic and transfers is given in the
Agena-CRE Interface Specification, section 8.


5. Modes and case analysis
==========================

Each mode is timed with its own SDC. The clocks and the values held by case
analysis are listed below.

=========  ==================================  ==================  ==========
Mode       Clocks                              Case analysis       BIST select
=========  ==================================  ==================  ==========
``func``   ``clk``, ``clk_reg``, ``tck``       ``test_mode`` = 0,  held at 0
                                               ``scan_en`` = 0
``shift``  ``tck``                             ``test_mode`` = 1,  not timed
                                               ``scan_en`` = 1
``mbist``  ``clk``, ``clk_reg``, ``tck``       ``test_mode`` = 0,  free
                                               ``scan_en`` = 0
=========  ==================================  ==================  ==========

The BIST select is left free in ``mbist`` because holding it there as well
would leave its own paths, and the collar multiplexers' BIST inputs,
untimed in every mode. The select leaves a flop in the controller and is
registered again at each slice boundary, and for a north slice in its
stage as well. The controller waits 4 cycles after raising it before the
first macro access, to let the slice register and the collar multiplexers
settle, with two cycles to spare, before any macro enable is asserted. The
stage delays the select and every other BIST control by the same cycle,
so a north slice keeps the same spare cycles.

In ``shift`` the core clock multiplexer selects ``tck``, and ``test_mode``
opens the ``clk_reg`` clock gate. Every scan flop then shifts on ``tck``. The
slice sees ``tck`` on its ``clk`` pin, with a period of 10 ns.


6. Memory BIST
==============

One controller in the top runs March C- on all 32 macros in parallel, with
all-0 and all-1 data backgrounds: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0). That is 10 operations on each of the 128
addresses, 1,280 in all, or about 1,300 cycles of ``clk`` including the
select wait. The controller never reads and writes one row at the same
edge. The expected value for each compare is the background bit of the read
issued one cycle earlier, and each slice collar keeps a sticky fail bit per
macro (bank 0 high, bank 0 low, bank 1 high, bank 1 low).

A run is started by a write to BIST_CONTROL or by the TAP instruction
MBIST_START on a tester, with the clocks taken in turn (``tck`` to load,
``clk`` to run, ``tck`` to read MBIST_STATUS). The controller lowers
``ctb_ready`` and stops the drain from issuing operations, waits until
every slice is idle and every drain operation already issued has been
returned, and then raises the select. A job being drained stops where it
is and stays DRAINING, since the drain counts as quiet once the BIST hold
is set and nothing it issued is outstanding. The test overwrites the
accumulators, so ``ctb_ready`` and the drain stay stopped after the run
until a core reset, which also clears the fail bits.

The TAP's start request is a flop on ``tck`` that each Update-DR of
MBIST_START with 1 toggles. It passes a two-flop synchronizer, and the
controller starts on any difference between the synchronized bit and its
own copy, which follows it one edge later. That copy has no reset and
follows the request through every core reset, so during the joint power-on
reset it settles on whatever the request holds, and only a later toggle
starts a run. Once ``clk`` runs after an update, the run starts at the
third ``clk`` edge and ``ctb_ready`` falls at the fourth. The TAP reads the
copy back as a static signal, because ``clk`` is stopped while ``tck`` runs.
While the request differs from the copy it is pending: Capture-DR of
MBIST_START loads 1, and a further Update-DR with 1 leaves the request as it
is, so two updates before ``clk`` runs give one run. ``rst_n`` clears the
request (section 4.2) and the copy settles on it during that reset. The
change can reach the controller at the third ``clk`` edge, ahead of the
core's own reset, so the reset's first delay flop masks the TAP start from
the second edge on. After a core reset the TAP takes an Update-DR as a
start only once its controller has been in Run-Test/Idle or
Test-Logic-Reset, since a controller that powers up in a random state
without ``trst_n`` can pass Update-DR on its way to Test-Logic-Reset with
``tms`` at 1, and no such path visits either state.

The slices' idle flags reach the controller two cycles after the state
that they describe, and an operation spends one cycle in a north stage
after it has left the ingress and before its slice can flag it. The
controller therefore waits until the slices are idle, the ingress is empty,
the drain has nothing outstanding and the core is ready in three
consecutive cycles. After the last read it stays in its flush state for 8
cycles. Counted from the edge that loads that read into the controller's
output flop, a north slice's fail bit reaches BIST_FAIL at the sixth edge
and a south slice's at the fourth, and busy and done change at the ninth.


7. Scan
=======

Scan uses multiplexed scan flops swapped in by an odb script, because the
flow's ``scan_replace`` fails on ASAP7. Each slice has two chains
(``scan_in[1:0]``, ``scan_out[1:0]``), tied off in the RTL and stitched in
the layout. Top chain k (``scan_in[k]`` to ``scan_out[k]``) runs through
both chains of slice k and then through one eighth of the top's own flops,
so the eight top chains are within a few percent of one another in length.
Each ``scan_out`` is gated by ``test_mode`` and is constant outside scan, so
its last flop, which is clocked by ``clk`` in ``func``, is not timed against
a ``tck`` output budget. Shift runs at 100 MHz.


8. Floorplan
============

8.1 Slice
---------

The slice outline is a 1.5:1 rectangle at 54% utilization of cells and
macros, with every pin on its south long edge. The plan's first estimate
assumed 25,000 cells. The outline is derived from the synthesized netlist,
with each flop counted at the area of the scan flop that replaces it. The
goal was set from the netlist of run S-SYN-10 and is held from RTL freeze
on. The slice that signs off (S-SO-11) was synthesized from the frozen RTL
through the keyed stages (S-SYN-12) and floorplanned by the same rule. Both
derivations are listed below.

=====================================  ===========================  ===========================
Quantity                               Goal (S-SYN-10)              Built (S-SYN-12)
=====================================  ===========================  ===========================
standard cells, scan flops included    60,534 cells, 7,542.5 um2    60,922 cells, 7,597.5 um2
macros                                 4 x 8.36 x 33.6 um           4 x 8.36 x 33.6 um
                                       = 1,123.6 um2                = 1,123.6 um2
core area at 54%                       8,666.1 / 0.54 = 16,048 um2  8,721.1 / 0.54 = 16,150 um2
core at 1.5:1, whole rows and sites    155.520 um x 103.680 um      155.952 um x 103.950 um
core area                              16,124 um2 (53.7%)           16,211 um2 (53.8%)
die, 1.08 um margin                    157.680 um x 105.840 um      158.112 um x 106.110 um
die area                               16,689 um2                   16,777 um2
=====================================  ===========================  ===========================

The goal on the slice's die area is 16,700 um2. The slice of S-SO-11 is
one row taller and one site column wider, and its 16,777 um2 exceeds the
goal by 77 um2 (0.5%). From commit 0f6ea05 on, the floorplan gives up rows
until the die fits the goal, so the slice is again 155.520 um x 103.680 um
in its core (157.680 um x 105.840 um die, 16,689 um2) at about 54.3% with
the frozen RTL's cells. The top's die in section 8.2 follows from it.

Bank 0 is stacked (high word above low word) against the west edge and
mirrored so that its pins face east. Bank 1 is stacked against the east
edge unmirrored, its pins facing west. The two stacks are 67.2 um tall,
which with a 2 um halo needs an outline at least 69.2 um tall, reached at
about 23,000 cells. Below that the four macros go in a row along the north
edge in two facing pairs. The hazard tracker, the adder and the forward
paths lie between the banks, and the input queue and return FIFO near the
south pins.

The slice has 242 signal pins (update 74, drain 9, return 130, BIST 17,
clock, reset, status, credit and scan 12). They are placed on M5 and M3,
in groups by interface, at least three routing tracks apart, so that the
top's routes can reach each group.

8.2 Top
-------

The top places the slices in four columns and two rows. Slice k sits in
column k div 2, slice 2c in the south row and slice 2c + 1 in the north
row. Each column then lies above its own 128 bits of the contributions
port. Both rows are unmirrored. The north row's pins face the channel
between the rows, and its nets cross the south row on M7. Channels between slices
are at most 12 um and may hold top repeaters and the staging flops of the
north row. The die follows from the array.

==================================  ============================================
Quantity                            Value
==================================  ============================================
array width                         4 x 107 + 3 x 12 = 464 um
array height                        2 x 71.4 + 12 = 155 um
west band                           36 um (register block, TAP, BIST, clocks)
south band                          30 um (ingress, job table, drain, ports)
die                                 about 500 um x 185 um
==================================  ============================================

The outline derived from the frozen RTL is held as a goal from RTL freeze
on. The bands are sized from the synthesized netlist at 40% of their area,
and the slices have the outline of section 8.1. The row step is a
whole number of strap pitches (21 x 5.4 um = 113.4 um), so that the north
row's M6 supply pins lie under the same M8 straps as the south row's. The
column step is a whole number of slice pin grids (392 x 0.432 um =
169.344 um for the slice at its goal). Both channels are the widest such gaps within the 12 um
limit. The table gives the die for the slice at its goal outline, which
the slice floorplan holds from commit 0f6ea05 on, beside the die of the
rebuilt grid's runs (T-FP-11 and T-FP-12, the floorplan of the routed top
T-RT-4), which were laid out with the larger slice of S-SO-11. Both lie
within the top's die-area goal of 192,700 um2.

==================================  ==============================  ==============================
Quantity                            Slice at its goal               Runs T-FP-12 to T-RT-4
==================================  ==============================  ==============================
slice outline                       157.680 um x 105.840 um         158.112 um x 106.110 um
channels between columns            11.664 um (392 pin grids)       11.664 um (393 pin grids)
channel between rows                7.560 um                        7.290 um
array                               665.712 um x 219.240 um         667.440 um x 219.510 um
west band                           21.600 um                       21.600 um
south band                          54.000 um                       54.000 um
core, whole rows and sites          689.364 um x 275.400 um         691.092 um x 275.670 um
die, 1.08 um margin                 691.524 um x 277.560 um         693.252 um x 277.830 um
die area                            191,939 um2                     192,606 um2
==================================  ==============================  ==============================

The first column is computed by the floorplan's rule from the goal outline
and has not been built yet.

The locked goal on the die area is 192,700 um2. The die is set by the
slices and channels across and by the south band in height, so it changes
with the slice outline and the top's cell area. The build under way
floorplans the same die (T-FP-13).

The west band's own cells (593 um2 with scan flops) would fit in a few um,
so it is given 20 um for the buffers and first flops of its 132 pins,
rounded up to whole strap pitches. The south band's cells (14,459 um2 with
scan flops) need 52.3 um under the 691 um core span at 40%, rounded up to
54 um. The return buses of the columns converge on the drain at the
centre. Up to 512 bits cross the band on each side of it, which needs
about 28 um of M4 and M6 at half their tracks, so the band holds that
wiring as well.

The staging flops of the north row (section 2.5) are placed by the tool.
The slice's port budgets leave 60% of the period outside the slice for its
outputs and 65% for its inputs, which covers the wire across the south row
from a stage flop on either side of it, so no flop is held in the channel
between the rows. Runs ST-1 and ST-3 locked such flops in the channel: the
capture flops took the stage's send decision with them, so that its
enables crossed the south row (ST-1, -264.8 ps on global routes), and the
flops at the slice's inputs, clocked from leaves that hang from branches
in the south band, missed hold at fast by up to 110 ps before repair
(ST-3), against 11 ps with nothing locked (ST-2).

The port pins are grouped as follows.

===================================================  ======  ================
Pins                                                 Count   Edge
===================================================  ======  ================
``ctb_payload`` (128 bits under each column)         512     south
``res_payload``, ``res_header``, ``res_valid``,      582     south, within
``res_ready``, ``ctb_header``, ``ctb_valid``,                120 um of the
``ctb_ready``, ``clk``, ``rst_n``                            centre
``axi_*``, ``irq``, ``reg_phase``, ``rst_reg_n``     109     west
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,      23      west
``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``
===================================================  ======  ================

The centre group puts ``res_ready`` close to the results buffer's read
select flops (section 2.3), and keeps the results path and the job lookup
short.
At 582 pins in 120 um the pitch is about 0.2 um, which M5 and M7 hold with
room.


9. Power grid
=============

The grid layers are listed below.

=====  ===========  ====================================================
Level  Layers       Use
=====  ===========  ====================================================
slice  M1, M2       rails on the cell rows
slice  M5, M6       straps, M5 joined to the macros' M4 power straps.
                    The M6 straps are the slice's power pins.
top    M7           straps at 10.8 um across the die, joined to the slice
                    M6 pins where they cross them, and one pair more on
                    each column of slices beside its centre line
top    M8           two pairs of 1.25 um straps in each 5.4 um, one pair
                    directly above each pair of slice M6 pins, joined by
                    via stacks through M7
top    M9           pairs of 2 um straps at 4.2 um across the die
=====  ===========  ====================================================

Bumps form an array at 50 um pitch over the whole die, alternating VDD and
VSS, 84 in all (14 x 6), with pads of 25 um, half the pitch. Each bump is
given to signoff as the points where its pad meets the M9 straps of its
net.

M8 and M9 carry no signals, so they are dense meshes with straps just
under the kit's 2 um width limit: the current from a bump to a slice
runs sideways through them for up to 25 um. Signoff's drop analysis draws
each slice's whole current from its pins at the slice's centre line, hence
the extra M7 pair there.

The static drop limit is 3% of 0.63 V (18.9 mV) at 1.25 times the peak
workload's power, summed over both levels. Drop is linear in current, so at
1.0 times peak the sum must stay under 15.1 mV. Signoff computes power at
the typical corner and states the drop as a share of its 0.70 V. The split
is derived below.

==============  ========  =========  ============  ================
Level           Share     At 1.0x    At 1.25x      Path
==============  ========  =========  ============  ================
slice           0.45%     3.15 mV    3.94 mV       pins to cells
top             1.7%      11.90 mV   14.88 mV      bumps to pins
sum                       15.05 mV   18.81 mV
limit                     15.12 mV   18.90 mV
==============  ========  =========  ============  ================

The top takes the larger share because it carries the whole die's current
from bumps up to 50 um away, while a slice carries only its own current and
sits directly under the top's M8. The peak workload is random-address FP64
updates in every slice at full rate with every macro reading and writing
each cycle. The macros alone account for 32 x 3 mW = 96 mW (an estimate),
and the logic's share comes from the testbench's workload activity.


10. Timing budgets
==================

10.1 Top ports
--------------

The port budgets below are delays outside the block. The figure inside is
what remains of the period after the uncertainty of 32 ps.

=======================  =========  ========  =========  ==================
Ports                    Clock      Outside   Inside     Note
=======================  =========  ========  =========  ==================
``ctb_*``, ``res_*``     ``clk``    693 ps    342 ps     65% of the period
``reg_phase``            ``clk``    693 ps    342 ps     output
``axi_*``, ``irq``       clk_reg    960 ps    1,141 ps   45% of 2,133 ps
``tdo``                  ``tck``    2.5 ns    2.47 ns    falling-edge launch
other TAP and scan       ``tck``    5 ns      4.97 ns    half the period
=======================  =========  ========  =========  ==================

The 65% budget leaves about 370 ps of the 1,067 ps period inside the top.
At the contributions port that is the path from the pin to the P0 flops,
placed under their columns, and from the ``ctb_ready`` flop to its pin.
At the results port it is the path from ``res_ready`` to the buffer's
read select and next-state flops, the reason for the centre group. The AXI4-Lite ports count from ``clk_reg``.
The master on ``clk`` launches and samples only at the edges that end a
cycle in which ``reg_phase`` is high, which gives it the whole ``clk_reg``
period. ``tdo`` leaves on the falling edge of ``tck`` at 5 ns, and a 5 ns
budget would leave nothing. A budget of 2.5 ns leaves 2.5 ns inside.

10.2 Slice ports
----------------

Every slice input is driven by a top flop (a P1 staging flop, the reset and
BIST flops or the drain in the south row, a stage flop in the north row),
and every slice output is captured by a top flop. No path runs through the
top from one slice pin to another. The slice is therefore constrained with
40% of the period (427 ps) outside on every input and output, which leaves
it 608 ps for its clock insertion delay and the logic to its first or from
its last flop. The top's 427 ps covers the route between the south row and
the south band, or between a north slice and its stage in the channel,
together with the skew between the top's tree and the slice's own. The nets
between a north stage and the bands run from flop to flop with the whole
period. In ``shift`` the same ports are timed on the 10 ns ``tck`` period
at 50%.


11. Threshold-voltage plan
==========================

Cells are mapped to LVT. Repair may swap cells on failing paths to SLVT,
at most 35% of each level's cells, measured by the project's own script.
The paths expected to need it are the RD stage (macro clock-to-output of
218 ps plus 10%, then the forward multiplexer), the adder's stages, and
the port paths of section 10.1. Hold buffers and the ``tck`` logic use RVT.


12. Sizes and slice count
=========================

``NUM_SLICES`` is 8. The plan's first estimates were 25,000 cells for a
slice and 14,500 for the top's own logic, about 215,000 placed in all,
with locked ceilings of twice those (50,000 and 29,000). The top's listed
units were expected to need about 25,000. Synthesis of the frozen RTL gives
nearly three times the slice's estimate and over seven times the top's,
about 700,000 cells in all, so the planned sizes are corrected to the
synthesized counts. Those counts are listed below. Logic cells are the
synthesized cells without buffers and ties, as the size check counts them.

==============  ===========  ===========  ==========  =================
Level           Synthesized  Logic cells  Placed      Run
==============  ===========  ===========  ==========  =================
slice           72,289       58,179       59,482      S-SO-11
top, own logic  126,481      105,087      119,844     T-SO-7
all levels      704,793      570,519      595,700     S-SO-11, T-SO-7
==============  ===========  ===========  ==========  =================

The corrected plan is 72,300 cells for a slice (its synthesized count) and
105,100 for the top's own logic (its logic count). The locked ceilings are
twice those, 145,000 and 210,000.

The size lies in the arithmetic. The compensated adder of every slice
carries a separate FP64 datapath and two FP32 datapaths through each of its
three steps, and each of the drain's four renormalizer lanes holds one FP64
and two FP32 two-sums (section 2.3). Every stage of each datapath is
registered for 937.5 MHz. Logic that was built twice or never read was
taken out of the adder and the lanes before freeze (runs S-SYN-4 and
S-SYN-5, 80,430 to 71,856 slice cells), and the area script of ABC saved
under 1% of the top (run T-SYN-5, 134,576 cells against 135,687). A
datapath shared between the formats (one FP64 lane or two FP32 lanes in one
adder) is the known way to recover area, and it has not been built.

The plan chose six slices if they came nearer 215,000 than eight, which
happens once a slice exceeds about 28,600 cells. At the synthesized size
six slices would still place about 560,000 cells (6 x 72,289 + 126,481),
2.6 times the estimate, with 24 macros instead of 32 and intake at
360 Gb/s (90% of line rate). They would also need a new steering and a 3
by 2 floorplan, through their own review. The slice count cannot bring the
design near its estimate, so it stays at 8 and the sizes are corrected
instead. Seven is excluded. One slice would take two words of every beat,
its credits would drift by one every seven beats until its queue
overflowed, the columns would no longer lie over their port bits, and the
rate would fall to about 378 Gb/s.


13. Measured results
====================

The figures below come from the runs named. Where the corrected plan
differs from the first estimate, the estimate is given in parentheses.

==================================  ==============  ================  ======================  =========
Figure                              Limit or goal   Planned           Measured                Run
==================================  ==============  ================  ======================  =========
slice cells                         145,000         72,300 (25,000)   72,289                  S-SO-11
top cells of its own                210,000         105,100 (14,500)  117,580 logic, 140,269  T-SO-10,
                                                                      synthesized             T-SYN-20
placed cells in all                                 (215,000)         not counted on build    n/a
                                                                      b13's top
slice die area                      16,700 um2      16,689 um2        16,689 um2 (157.680 x   S-SO-15
                                                    (107 x 71 um)     105.840 um)
die area                            192,700 um2     192,606 um2       199,408 um2 (691.524 x  T-SO-10
                                                    (500 x 185 um)    288.360 um), over
port to write-back latency          16 cycles       14 cycles         13 south, 14 north      RS-7
same-row interval                   16 cycles       9 cycles          9 cycles                B-9
throughput, workload run            400 Gb/s (min)  480 Gb/s (peak)   360.5 to 366.5 Gb/s,    W-1 to
                                                                      missed, on eight FP64   W-4
                                                                      jobs of 32 rows open,
                                                                      fan-in 2, each beat to
                                                                      a uniformly random
                                                                      remaining row and
                                                                      contribution
setup slack, every mode and corner  0 ps (min)                        slice +3.4 ps, top      S-SO-15,
                                                                      -55.8 ps                T-SO-10
hold slack, every mode and corner   0 ps (min)                        slice +12.9 ps, top     S-SO-15,
                                                                      -62.0 ps                T-SO-10
static drop, slice at 0.70 V        0.45%                             0.357% VDD, 0.370% VSS  S-SO-15
static drop, top at 0.70 V          1.7%                              1.595% VDD, 1.008% VSS  T-SO-10
SLVT share of cells, slice          35%                               15.21%                  SO-SLVT-4
SLVT share of cells, top            35%                               10.94%                  SO-SLVT-4
==================================  ==============  ================  ======================  =========

The throughput misses its goal by 8% to 10%. While the stream of the
workload run's seed 1 runs, a slice issues an update in 72.4% of its
cycles, those without a beat offered included, and 400 Gb/s needs 83.3%
(400 of 480 Gb/s). Issue stalls on a
same-row hazard (section 2.2) in 11.0% of cycles, since 4.0% of the beats
go to a row among the eight before. It sends a drain operation with no
update beside it in 14.6%, which is 42% of the drain operations, and finds
its queue empty in 2.0% (run W-5). More credits or deeper queues do not
raise the rate (section 2.4). The miss is listed in ``signoff/pending``.

The top's figures come from build b13, whose route (T-RT-8) took the final
stage without an ECO (T-FIN-5) and was signed off in T-SO-10. The placed
cells of that database were not counted.

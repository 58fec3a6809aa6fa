===================================
Agena-CRE Interface Specification
===================================

Agena-CRE takes reduction contributions on a 512-bit valid/ready port,
accumulates them per job in double-word (high, low) pairs, and returns the
renormalized pairs of each finished job on a 512-bit results port. Jobs are
opened and watched over a 32-bit AXI4-Lite register port, and memory BIST
can be run from the register port or from an IEEE 1149.1 test access port.
This document gives everything seen at the ports and registers. The
pipeline, clocking and floorplan behind it are given in the Agena-CRE
Specification.


1. Ports
========

Every port of ``cre_top`` is a scalar or a packed vector. The budgets are
delays outside the block, counted from the rising edge of the clock named.
The ports are listed below.

=================  =====  =====  ===========  ========  ==========================
Port               Dir    Width  Clock        Budget    Function
=================  =====  =====  ===========  ========  ==========================
``clk``            in     1                             core clock, 937.5 MHz
``rst_n``          in     1      async                  core reset, active low
``rst_reg_n``      in     1      async                  register-port reset
``ctb_valid``      in     1      ``clk``      693 ps    contribution offered
``ctb_ready``      out    1      ``clk``      693 ps    contribution taken
``ctb_header``     in     32     ``clk``      693 ps    contribution header
``ctb_payload``    in     512    ``clk``      693 ps    eight 64-bit words
``res_valid``      out    1      ``clk``      693 ps    results beat offered
``res_ready``      in     1      ``clk``      693 ps    results beat taken
``res_header``     out    32     ``clk``      693 ps    results header
``res_payload``    out    512    ``clk``      693 ps    eight 64-bit words
``reg_phase``      out    1      ``clk``      693 ps    register-port phase
``axi_awaddr``     in     12     ``clk_reg``  960 ps    write address (bytes)
``axi_awvalid``    in     1      ``clk_reg``  960 ps
``axi_awready``    out    1      ``clk_reg``  960 ps
``axi_wdata``      in     32     ``clk_reg``  960 ps
``axi_wstrb``      in     4      ``clk_reg``  960 ps
``axi_wvalid``     in     1      ``clk_reg``  960 ps
``axi_wready``     out    1      ``clk_reg``  960 ps
``axi_bresp``      out    2      ``clk_reg``  960 ps
``axi_bvalid``     out    1      ``clk_reg``  960 ps
``axi_bready``     in     1      ``clk_reg``  960 ps
``axi_araddr``     in     12     ``clk_reg``  960 ps    read address (bytes)
``axi_arvalid``    in     1      ``clk_reg``  960 ps
``axi_arready``    out    1      ``clk_reg``  960 ps
``axi_rdata``      out    32     ``clk_reg``  960 ps
``axi_rresp``      out    2      ``clk_reg``  960 ps
``axi_rvalid``     out    1      ``clk_reg``  960 ps
``axi_rready``     in     1      ``clk_reg``  960 ps
``irq``            out    1      ``clk_reg``  960 ps    job done interrupt, level
``tck``            in     1                             test clock, 100 MHz
``trst_n``         in     1      async                  TAP reset, active low
``tms``            in     1      ``tck``      5 ns
``tdi``            in     1      ``tck``      5 ns
``tdo``            out    1      ``tck``      2.5 ns    launched on the falling edge
``test_mode``      in     1      ``tck``      5 ns      scan clock and test select
``scan_en``        in     1      ``tck``      5 ns      scan shift enable
``scan_in``        in     8      ``tck``      5 ns      chain k input on bit k
``scan_out``       out    8      ``tck``      5 ns      chain k output, 0 unless
                                                        ``test_mode``
=================  =====  =====  ===========  ========  ==========================

``clk_reg`` is generated inside at half the ``clk`` rate and is not a port.
A master on ``clk`` uses ``reg_phase`` as described in section 5.1. The
AXI4-Lite protection signals are not present. ``test_mode`` and
``scan_en`` must be 0 in functional operation and memory BIST.


2. Contributions port
=====================

2.1 Handshake
-------------

A beat is accepted at a rising edge of ``clk`` at which ``ctb_valid`` and
``ctb_ready`` are both high. ``ctb_valid`` may fall, and the header and
payload may change, before a beat is taken. ``ctb_ready`` comes from a flop
and never depends on ``ctb_valid`` or the header in the same cycle. It is
low while the core is in reset, until every slice has cleared its rows
after reset (section 8), while memory BIST runs (section 7), and while any
slice has no queue credit. With no same-row stalls and no drain traffic it
stays high for a stream at one beat per cycle. The credit rules are given
in the Agena-CRE Specification, section 2.4.

2.2 Header
----------

The contribution header fields are listed below.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
[4:0]       job           job number, 0 to 31
[5]         format        1 = FP64, 0 = FP32
[7:6]       reserved      must be 0
[15:8]      word enable   bit i enables 64-bit word i
[31:16]     offset        element offset of word 0, from the job's first
                          element
==========  ============  ====================================================

2.3 Payload and rows
--------------------

Word i of the payload is ``ctb_payload[64*i+63:64*i]``. A beat covers 8
FP64 or 16 FP32 elements, and its offset must be a multiple of 8 (FP64) or
16 (FP32). The beat index b = offset / 8 (FP64) or offset / 16 (FP32) is
the job-relative row, and word i goes to slice i at slice row base + b.
The placement of elements is listed below, for a job-relative element
index e.

======  ==============================  ================  =====================
Format  Elements in word i of a beat    Job-relative row  Word and bits
======  ==============================  ================  =====================
FP64    offset + i                      e div 8           word e mod 8
FP32    offset + 2i (bits 31:0),        e div 16          word (e mod 16) div 2,
        offset + 2i + 1 (bits 63:32)                      lane e mod 2
======  ==============================  ================  =====================

2.4 Outcome of an accepted beat
-------------------------------

Every accepted beat is judged against its job in order of acceptance, and
the first rule that applies decides its outcome.

====  ==============================================  ===========================
Rule  Condition                                       Outcome
====  ==============================================  ===========================
1     job not OPEN (IDLE, FINISHED or DRAINING)       dropped, DROPPED + 1, no
                                                      job changes
2     format differs from the job's, reserved bits    dropped, DROPPED + 1,
      nonzero, offset misaligned, or b >= row count   received + 1, error bit set
3     otherwise                                       enabled words added,
                                                      received + 1
====  ==============================================  ===========================

A word enable of 0 is legal under rule 3 (received, no update). When the
received count reaches the expected count the job becomes FINISHED and is
queued for the drain, whichever rule counted the last beat. DROPPED counts
beats since the last core reset and wraps at 2^32.


3. Results port
===============

3.1 Handshake and order
-----------------------

A results beat leaves at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once raised, ``res_valid`` stays high and the
header and payload stay stable until the beat is taken. Finished jobs are
drained one at a time in the order in which they finished, and the beats of
two jobs never interleave. Each job's rows are returned in ascending order
from row 0, each row as two beats, the high words and then the low words.
A job of R rows therefore gives 2R beats. Holding ``res_ready`` low stops
the drain but not the intake of contributions to other jobs.

3.2 Header
----------

The results header fields are listed below.

==========  ============  ====================================================
Bits        Field         Meaning
==========  ============  ====================================================
[4:0]       job           job number
[5]         format        the job's format, 1 = FP64
[6]         half          0 = high words, 1 = low words
[7]         error         the job's error bit
[15:8]      row           job-relative row
[16]        last          set on the low beat of the job's last row
[31:17]     zero
==========  ============  ====================================================

3.3 Payload
-----------

Word i of ``res_payload`` is the high word (half 0) or the low word (half
1) of slice i's pair for the row, after the renormalization below, with
the element mapping of section 2.3. FP32 lanes are renormalized separately
in the same bit positions. Each pair (hi, lo) is returned as
s = RNE(hi + lo) and e = hi + lo - s, exact, and a non-finite hi returns
(hi, +0). A row that received no update returns (+0, +0). The arithmetic of
the accumulation itself is given in the Agena-CRE Specification, section 1.


4. Jobs
=======

4.1 States
----------

Each of the 32 jobs has a state, a format, a base row, a row count, an
expected and a received beat count, and an error bit. DONE is a separate
sticky bit per job. The states are listed below.

=====  ==========  ========================================================
Code   State       Entered when
=====  ==========  ========================================================
0      IDLE        reset, or the job's last results beat has left, at the
                   ``clk`` edge after its handshake (DONE is set at the
                   same edge)
1      OPEN        an open is accepted
2      FINISHED    received reaches expected, queued for the drain
3      DRAINING    the drain takes the job from the queue, before its first
                   results beat
=====  ==========  ========================================================

4.2 Open command
----------------

A write of JOB_OPEN opens the job it names, with the format it carries, and
with the base row and row count of JOB_BASE and the expected count of
JOB_EXPECT as they stand at that write. The core decides the open and
records the outcome in OPEN_RESULT (code, job number, valid). The checks
below are made in order, and the first that applies decides the code.

====  ==================  =====================================================
Code  Outcome             Condition
====  ==================  =====================================================
2     refused, busy       the job is OPEN, FINISHED or DRAINING
3     refused, bad        row count 0, base + row count > 256, or expected 0
      parameters
1     refused, overlap    rows [base, base + count) overlap those of any OPEN,
                          FINISHED or DRAINING job
0     accepted            none of the above
====  ==================  =====================================================

A refused open leaves the job's entry unchanged. An accepted open sets the
state to OPEN, loads format, base, count and expected, and clears the
received count, the error bit and DONE. Its rows hold (+0, +0), because a
core reset clears every row and every drain clears the rows it returns.
Base, count, format and both counts stay readable after the job returns to
IDLE, until the next accepted open or core reset.


5. Register port
================

5.1 Transfers
-------------

The port is an AXI4-Lite slave on ``clk_reg`` with a 12-bit byte address
and 32-bit data. Address bits [1:0] are ignored. It takes one write and one
read at a time, and a write and a read can be accepted on the same edge.
The master runs on ``clk`` and must launch its outputs and complete
handshakes only at a ``clk`` edge that ends a cycle in which ``reg_phase``
is high, which is a ``clk_reg`` rising edge. ``reg_phase`` is low while
``clk_reg`` is stopped (section 8).

The responses are given below.

=====================================  ============  ===========================
Access                                 Response      Effect
=====================================  ============  ===========================
read or write of a mapped address      OKAY 2'b00    as in section 5.2
write of an RO register                OKAY 2'b00    ignored
read of a WO register                  OKAY 2'b00    data 0
read or write of an unmapped address   SLVERR 2'b10  read data 0, write ignored
JOB_OPEN overtaken by a core reset     SLVERR 2'b10  open not decided
=====================================  ============  ===========================

RW registers take the bytes whose ``wstrb`` bit is set. BIST_CONTROL and
JOB_OPEN act only when ``wstrb[0]`` is set, taking every field from
``wdata`` whatever the other strobes. DONE clears the bits written 1 in
each byte whose strobe is set. A read returns the register as it stood at
the ``clk_reg`` edge after its AR handshake, and a write accepted on the
same edge as the read is not seen. The B response of every write is given
only after the write has acted, so a read accepted at or after the B
handshake sees it. For JOB_OPEN that means after the open has been decided,
and OPEN_RESULT then holds its outcome. For DONE it means that the bits
clear at the second ``clk_reg`` edge after the later of the AW and W
handshakes, which is the first edge at which the B handshake can complete,
so a read whose AR handshake is at an earlier edge returns them as they
stood before the write. ``irq`` is a flop on ``clk_reg`` equal to the OR over
all bits of DONE AND IRQ_ENABLE, and follows them one ``clk_reg`` edge
later. It is held low while the register reset is asserted (section 8).

5.2 Register map
----------------

The registers are listed below. Bits not listed read 0 and ignore writes.
The last column names the reset that sets the reset value.

============  =============  ======  =======  ==========================  =========  =============
Address       Register       Bits    Access   Field                       Reset      Reset by
============  =============  ======  =======  ==========================  =========  =============
0x000         ID             31:0    RO       identifier                  1C4E_0001  constant
0x004         STATUS         0       RO       ready: core out of reset    0          ``rst_n``
                                              and row clear done
0x004         STATUS         1       RO       BIST busy                   0          ``rst_n``
0x004         STATUS         2       RO       BIST done                   0          ``rst_n``
0x004         STATUS         3       RO       BIST fail (any macro)       0          ``rst_n``
0x008         BIST_CONTROL   0       WO       start, write 1              reads 0    none
0x00C         BIST_FAIL      31:0    RO       bit 4k+m: macro m of slice  0          ``rst_n``
                                              k failed
0x010         JOB_BASE       7:0     RW       base row                    0          ``rst_reg_n``
0x010         JOB_BASE       24:16   RW       row count, 1 to 256         0          ``rst_reg_n``
0x014         JOB_EXPECT     15:0    RW       expected beats              0          ``rst_reg_n``
0x018         JOB_OPEN       4:0     WO       job                         reads 0    none
0x018         JOB_OPEN       8       WO       format, 1 = FP64            reads 0    none
0x01C         OPEN_RESULT    1:0     RO       code (section 4.2)          0          ``rst_n``
0x01C         OPEN_RESULT    12:8    RO       job                         0          ``rst_n``
0x01C         OPEN_RESULT    31      RO       valid: an open decided      0          ``rst_n``
                                              since reset
0x020         DONE           31:0    RW1C     bit j: job j's last         0          ``rst_n``
                                              results beat has left
0x024         IRQ_ENABLE     31:0    RW       bit j enables DONE[j]       0          ``rst_reg_n``
0x028         ERROR          31:0    RO       bit j: job j's error bit    0          ``rst_n``
0x02C         DROPPED        31:0    RO       dropped beats, wraps        0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  1:0     RO       state (section 4.1)         0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  2       RO       format                      0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  3       RO       error                       0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  4       RO       done (DONE[j])              0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  15:8    RO       base row                    0          ``rst_n``
0x100 + 4j    JOB_STATUS[j]  24:16   RO       row count                   0          ``rst_n``
0x180 + 4j    JOB_COUNT[j]   15:0    RO       received beats              0          ``rst_n``
0x180 + 4j    JOB_COUNT[j]   31:16   RO       expected beats              0          ``rst_n``
============  =============  ======  =======  ==========================  =========  =============

The macro index m of BIST_FAIL is 0 for bank 0 high, 1 for bank 0 low, 2
for bank 1 high and 3 for bank 1 low. The register port accepts no access
while the core is not ready, so STATUS bit 0 reads 1 whenever a read is
accepted. Addresses 0x030 to 0x0FC and 0x200 to 0xFFC are unmapped.


6. Test access port
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that resets
to IDCODE and captures 4'b0001. Data registers shift from ``tdi`` to
``tdo`` least significant bit first. ``tdo`` changes on the falling edge
of ``tck`` and is driven 0 outside Shift-IR and Shift-DR. ``trst_n`` acts
without ``tck``: while it is low the controller is in Test-Logic-Reset with
IDCODE selected and ``tdo`` is 0 (section 8). The instructions are listed
below.

=======  ==============  ======  ==============================================
Code     Instruction     Length  Data register
=======  ==============  ======  ==============================================
4'b0001  IDCODE          32      captures 32'h1C4E_0001
4'b1111  BYPASS          1       captures 0
4'b1000  MBIST_START     1       captures 1 while a start request is
                                 pending, else 0; Update-DR with 1
                                 requests a BIST run
4'b1001  MBIST_STATUS    34      captures [0] busy, [1] done, [33:2] fail map
                                 (BIST_FAIL)
other    BYPASS          1       captures 0
=======  ==============  ======  ==============================================

On a tester the clocks are taken in turn (``tck`` to load MBIST_START,
``clk`` to run, ``tck`` to read MBIST_STATUS), and ``tck`` never runs while
``clk`` runs. Each Update-DR of MBIST_START with 1 requests one run,
whatever the power-up state and whatever earlier starts left behind. The
request is made at the ``tck`` rising edge that leaves Update-DR, and the
core takes it within the first three ``clk`` edges once ``clk`` runs. Until
then it is pending: Capture-DR of MBIST_START loads 1, and a further
Update-DR with 1 adds nothing, so two updates before ``clk`` runs give one
run. Update-DR with 0 has no effect. A TAP reset leaves a pending request
standing, and a core reset withdraws it. After a core reset, and so after
power-up, an Update-DR makes a request only once the TAP controller has
been in Run-Test/Idle or Test-Logic-Reset at a ``tck`` rising edge, the
third or a later one after ``rst_n`` rises. Without ``trst_n`` the
controller powers up in any state, and the ``tms`` sequence that takes it
to Test-Logic-Reset can pass Update-DR on the way, which then makes no
request.


7. Memory BIST
==============

A start, from BIST_CONTROL or from the TAP, is taken when no run is in
progress. It sets STATUS busy and clears done, and ``ctb_ready`` falls.
After a BIST_CONTROL write, ``ctb_ready`` falls at the ``clk`` edge after
the first ``clk_reg`` edge at which the write's ``axi_bvalid`` is high, so
no later than the ``clk`` edge after its B handshake. After a TAP start it
falls at the fourth ``clk`` edge once ``clk`` runs. Beats already accepted
complete their updates. The drain issues no further operation, so a job
being drained stops where it is, and the rows already issued are still
returned on the results port. Once every slice is idle
and every issued operation has been returned, the March C- test runs on
all 32 macros. When it ends, busy clears, done is set, and the fail bits of
failing macros are set. Every row's contents are then undefined, so
``ctb_ready`` stays low and the drain stays stopped until a core reset,
which also clears the fail bits. A further start before that reset runs
the test again, adding to the fail bits. Register accesses are served as
usual throughout.


8. Resets
=========

Each reset is asynchronous on assertion and active low. At power-on
``rst_n`` and ``rst_reg_n`` must be asserted together, and the outcome of
each reset alone, listed below, holds after that joint reset. The minimum
lengths, and the reasons for them, are given in the Agena-CRE
Specification, section 4.2.

=============  ================  ==============================================
Reset          Minimum length    Seen at the ports
=============  ================  ==============================================
``rst_n``      8 ``clk`` cycles  Core state clears (section 5.2, reset by
                                 ``rst_n``), and a pending TAP start request
                                 is withdrawn. The three AXI ready outputs
                                 fall at the first ``clk_reg`` edge after
                                 the first ``clk`` edge of the reset, that
                                 is at the second or third ``clk`` edge
                                 after assertion, and ``ctb_ready`` at the
                                 third. They stay low until the slices have
                                 cleared their rows, within 160 ``clk``
                                 cycles of release. ``irq`` falls within
                                 seven ``clk`` edges of assertion.
                                 ``clk_reg``, ``reg_phase`` and the register
                                 port's own registers carry on.
``rst_reg_n``  4 ``clk_reg``     JOB_BASE, JOB_EXPECT, IRQ_ENABLE and the AXI
               cycles            channels clear. The AXI ready and valid
                                 outputs and ``irq`` are low from
                                 assertion. The port releases two
                                 ``clk_reg`` edges after ``rst_reg_n``
                                 rises. Contributions, results, jobs and
                                 BIST carry on.
``trst_n``     2 ``tck`` cycles  The TAP enters Test-Logic-Reset with IDCODE
                                 selected at assertion, without ``tck``, and
                                 ``tdo`` is 0 while ``trst_n`` is low. The
                                 controller stays there for the first two
                                 ``tck`` rising edges after ``trst_n`` rises,
                                 whatever ``tms`` holds, so an access starts
                                 at the third edge. The core, the register
                                 port, a BIST run and a pending start
                                 request carry on.
=============  ================  ==============================================

While both ``rst_n`` and ``rst_reg_n`` are asserted, ``clk_reg`` stops and
``reg_phase`` is low. The ``clk_reg`` divider leaves its clear two ``clk``
edges after the first of the two resets rises, and the first ``clk_reg``
rising edge is the fourth ``clk`` edge after that rise. The register port
releases at the second ``clk_reg`` edge at which ``clk_reg`` is running and
``rst_reg_n`` is high. Its AXI outputs are low from the first assertion
until then.


9. Requests that meet
=====================

The outcome wherever two requests meet on one row, job or register is
listed below. Beats are numbered in order of acceptance at the port.

==================================  =============================================
Case                                Outcome
==================================  =============================================
Two updates of one row at any       Both act, in order of acceptance. The
issue distance                      distance changes only timing. A stream to
                                    one row sustains one update every 9 cycles.
Two words of one beat               They go to different slices and never meet.
Drain of a row against an update    Every beat counted before the job finished
of it                               is in the drained pair. A later job on the
                                    same rows starts from (+0, +0) whatever its
                                    distance from the drain.
Beat arriving after its job         The beat that makes received equal expected
finishes                            is the last counted. Later beats fall under
                                    rule 1.
JOB_OPEN against beats of that job  A beat accepted before the W handshake is
                                    judged against the old state, one accepted
                                    after the B handshake against the opened
                                    job. Between the two the order is free, and
                                    each beat is counted once, in DROPPED or in
                                    received.
Open whose rows overlap a live job  Refused with code 1, entry unchanged. Rows
                                    of IDLE jobs do not count.
Open of an OPEN, FINISHED or        Refused with code 2, entry unchanged, and
DRAINING job                        the job carries on.
Two opens                           Decided in order of their writes.
DONE clear against a new done of    The bit stays set, so the completion is
the same job in one cycle           not lost.
DONE clear against an open of the   Both leave the bit clear.
same job
IRQ_ENABLE write against a DONE     Free. ``irq`` follows the AND of the two
change                              one ``clk_reg`` edge later.
Read and write of one register on   The read returns the value before the
one edge                            write.
Read between a write's W and B      Free, old or new value.
handshakes
Register read against core updates  The value at one edge, so each 32-bit
                                    register (JOB_COUNT included) is
                                    consistent. A read sampled at the third
                                    ``clk`` edge after a beat's acceptance or
                                    later shows its outcome in JOB_STATUS,
                                    JOB_COUNT, ERROR and DROPPED. One sampled
                                    earlier may show the state before it.
BIST start against traffic          Section 7. Accepted beats complete, a job
                                    being drained stops once its issued rows
                                    are returned, then the test runs.
BIST start during a run, or from    One run. Starts during a run are ignored.
both sources at once
``rst_n`` against a contributions   ``ctb_ready`` falls within three ``clk``
transfer                            edges of assertion, before the core logic
                                    takes the reset. A beat accepted before it
                                    falls is discarded with the core state.
``rst_n`` against a results beat    ``res_valid`` falls within six ``clk``
                                    edges of assertion, and the beat is lost.
``rst_n`` against an AXI transfer   Readies fall at a ``clk_reg`` edge, the
                                    second or third ``clk`` edge after
                                    assertion, before the core takes the reset
                                    at the fourth. Every transfer is accepted
                                    by both sides or by neither. A transfer
                                    already accepted gets its response. A
                                    JOB_OPEN whose decision was overtaken by
                                    the reset gets SLVERR, and OPEN_RESULT
                                    reads 0 afterwards. Another write to core
                                    state may be lost in the reset, and
                                    never acts after the release.
``rst_reg_n`` against an AXI        Outputs fall at once and a pending response
transfer                            is not given. A write already handed to the
                                    core acts once or not at all. An access
                                    presented during reset is accepted after
                                    release.
``trst_n`` against a TAP shift      The shift is abandoned at assertion. A
                                    start request already updated stands.
==================================  =============================================

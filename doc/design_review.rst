========================
Agena-CRE Design Review
========================

The architecture plan of Agena-CRE was reviewed before design work by
reviewers given only the requirements and the plan. They worked concrete
cases through it (ordinary operation, limits, errors and mode changes, and
the budgets) and reported the faults they could show. The plan was then
corrected. A second review of the job lifecycle, the resets and memory BIST
found the cases of section 2. Each finding is listed with its failing case,
its fix or the reason for none, and the testbench run, model or flow run
that covers it. Testbench runs are named by their ``+test`` plusarg, and
the Murphi models run with ``make model``.


1. Plan review
==============

The findings of the first review are listed below.

============================  ==============================================  ========  ==============================================  ========================
Finding                       Failing case                                    Severity  Fix, or reason for none                         Covered by
============================  ==============================================  ========  ==============================================  ========================
R1 stale read at distance 9   Update X issues at t and writes at the edge     serious   Stall at distances 1 to 7, forward from the WB  make model, same_address
                              ending t+9. A same-row update issuing at t+9              register at 8 and from a one-entry register of
                              reads the macro on that edge, gets the old                the previous write at 9, read the macro from
                              row, and at t+10 neither forward source holds             10. No reliance on a read and write of one row
                              X, so X is lost from the sum.                             at one edge.

R2 no register phase          A master on clk that guesses the wrong phase    serious   reg_phase output, a flop on clk with the 693    registers, resets
                              completes a handshake one clk cycle before the            ps budget. The divider is cleared only while
                              port samples. A write is lost, a response is              both resets are asserted.
                              seen twice, and the path has 75 ps instead of
                              1,141 ps.

R3 ctb_ready from header      Ready was raised from the word enable of the    serious   ctb_ready is a flop, set when every slice       top placement run,
                              offered header, a pin-to-pin path of 693 + 693            keeps a credit after the beat of the current    backpressure
                              ps in a 1,067 ps period.                                  cycle. The P0 payload flops have no enable.

R4 drain took update slots    Each drain operation used the single issue      serious   A drain operation issues with an update to the  workload
                              slot of every slice. With fan-in 2 a slice                other bank, or alone when no update waits.
                              needed 1.33 slots per cycle and intake fell to
                              about 300 Gb/s while jobs drained.

R5 seven slices               Choosing the nearest size picks 7 above about   serious   NUM_SLICES is 8, or 6 only after a reviewed     slice synthesis run
                              26,700 cells per slice. One slice then takes              redesign of steering and floorplan. Seven is
                              two words of every beat, credits drift until a            excluded.
                              queue overflows, the columns leave their port
                              bits, and the rate falls to about 378 Gb/s.

R6 infinity became NaN        The textbook two-sum of (1.0, +0) and +Inf      serious   A non-finite sum in A gives (sum, +0) and       special, fp32
                              gives e = Inf - Inf = NaN, and (MAX, +0) + MAX            bypasses B and C. A sum in C that rounds to
                              gives (NaN, NaN) where IEEE 754 gives +Inf.               infinity gives (inf, +0). The drain returns a
                                                                                        non-finite high word with +0.

R7 write after core reset     The register block, on alternate clk edges,     serious   The core synchronizer gives the register block  resets
                              sees the core reset one clk edge late, so a               an early copy one clk_reg cycle ahead. Readies
                              handshake completes with the core already in              stay low until the core is out of reset and
                              reset and the write is lost.                              its clear is done.

R8 IR split on wrong supply   Signoff states drop as a share of 0.70 V, so    serious   0.45% for the slice and 1.7% for the top,       slice routed run, top
                              0.6% + 1.8% is 16.8 mV at peak and 21 mV at               15.05 mV at peak and 18.8 mV at 1.25 times      routed run
                              1.25 times peak, over 18.9 mV.                            peak.

R9 tdo budget                 tdo is launched on the falling edge of tck, 5   serious   tdo has an output budget of 2.5 ns.             top placement run
                              ns into a 10 ns period, which leaves nothing                                                              (shift, func)
                              for a 5 ns outside delay.

M1 res_ready fan-out          res_ready reaches 545 enables spread over 464   minor     The results pins and port register lie within   top placement run
                              um and needs 200 to 250 ps of the 342 ps left.            about 120 um at the centre of the south edge.

M2 top estimate low           The listed top units need about 4,400 flops     minor     None to the estimate, which is the              top synthesis run
                              and four renormalizer lanes, about 25,000                 specification's. The measured count is
                              cells against 14,500.                                     reported against it.

M3 scan_out in func           A chain's last flop is on clk and was timed     minor     Every scan_out is gated by test_mode.           top placement run (func)
                              against a tck output budget with 133 ps
                              between edges.

M4 dropped beat wedged job    A misaligned beat of an open job was never      minor     It counts as received and sets the job's error  lifecycle
                              counted as received, so the job never                     bit, which the status and the results header
                              finished.                                                 carry.

M5 drain forwarded its pair   An update of a new job eight cycles after a     minor     A drain forwards its write data (zero). An      make model, lifecycle
                              drain of the same row took the old sum.                   open that overlaps a live job is refused, and
                                                                                        done is set when the last results beat has
                                                                                        left.

M6 BIST against traffic       BIST could take the macros with operations in   minor     The TAP start passes a synchronizer. BIST       mbist
                              flight, and a TAP reset could end it on                   waits for idle slices, holds ctb_ready low,
                              different edges in different slices.                      stops the drain, and a core reset must follow.

M7 signed zero                Rows clear to +0, so a sum of -0 contributions  minor     None to the design. The specification states    special
                              returns +0.                                               IEEE 754 signs from +0 rows.
============================  ==============================================  ========  ==============================================  ========================


The distances in the findings above are those of the plan, with a six-cycle
adder. The adder has since taken a seventh register (specification, section
2.2), so each distance is one larger in the design: issue stalls at 1 to 8,
forwards from the WB register at 9 and from the previous-write register at
10, and reads the macro from 11. The same holds for C1 to C3 below.


2. Second review
================

The cases found by the second review are listed below.

============================  ==============================================  ========  ==============================================  ========================
Finding                       Failing case                                    Severity  Fix, or reason for none                         Covered by
============================  ==============================================  ========  ==============================================  ========================
S1 credits of dropped beats   A dropped beat took one credit in every slice   serious   P1 gives back the credits of every word it      lifecycle
                              and never gave it back, so after eight dropped            does not send, for disabled words and dropped
                              beats ctb_ready stayed low for good.                      beats.

S2 open of a busy job         An open naming a job that was still OPEN,       serious   Such an open is refused as busy (code 2) and    lifecycle
                              FINISHED or DRAINING was accepted, reset its              the entry is left unchanged.
                              counts under beats and drains in flight, and
                              corrupted sums.

S3 register reset, no clock   clk_reg stops while both resets are asserted,   serious   The register-port outputs are gated by the      resets
                              so a synchronous register reset never acts and            asynchronously asserted synchronizer output,
                              stale AXI outputs survive the reset.                      and the synchronizer releases two clk_reg
                                                                                        edges after the clock restarts.

S4 BIST select untimed        The BIST select was held constant in both fast  serious   The select is left free in mbist mode and       top placement run
                              modes, so neither timed its paths.                        registered at each slice, and the controller    (mbist), mbist
                                                                                        waits 4 cycles before the first access.

S5 beat of wrong format       A beat whose format differed from its job's     serious   It is dropped, counted in DROPPED and as        lifecycle
                              had no defined outcome.                                   received, and sets the job's error bit.
============================  ==============================================  ========  ==============================================  ========================


3. Model checking
=================

The Murphi models of the slice pipeline and of the job lifecycle pass, and
each of their mutants fails (Murphi Model Findings, section 1). The faults
that the mutants reproduce, and the points that the models forced, are
listed below.

============================  ==============================================  ========  ==============================================  ========================
Finding                       Failing case                                    Severity  Fix, or reason for none                         Covered by
============================  ==============================================  ========  ==============================================  ========================
C1 read at distance 9         An update issuing 9 cycles after one of its     serious   Distance 9 forwards from the previous-write     make model,
                              row reads the macro on the edge of that write             register and switches the macro read off.       same_address
                              and takes the inverted row.

C2 forward at distance 7      Forwarding from WB at distance 7 takes the      serious   Issue stalls at distances 1 to 7.               make model,
                              operation behind the intended one.                                                                        same_address

C3 drain forwards its pair    A drain 8 cycles after a drain of its row       serious   The forwarded value of a drain is its write     make model,
                              returns the first drain's sum again.                      data (+0, +0).                                  same_address

C4 dual issue hazard          Queue U(row 1), D(row 0), U(row 2), D(row 1)    serious   Both entries of a dual issue pass the hazard    make model, workload
                              issues the drain of row 1 one cycle after the             compare.
                              update of row 1.

C5 credit of a dropped beat   A dropped beat that keeps its credit ends in    serious   As S1.                                          make model, lifecycle
                              deadlock with a finished job never drained.

C6 overlap against OPEN only  Two jobs hold one row when only OPEN jobs are   serious   Overlap is checked against OPEN, FINISHED and   make model, lifecycle
                              checked.                                                  DRAINING jobs.

C7 drain passes staged beat   A drain operation passes an update staged at    serious   Drain operations enter the slice queue behind   make model, lifecycle
                              P1, and that update lands on the cleared row.             every update staged before them.

C8 renormalization unseen     Every pair that a slice can store is already    minor     None to the function, which the requirements    unit test of
                              normalized, so the drain's fast two-sum                   ask for. The lane is tested alone with          cre_renorm_lane
                              returns it unchanged and a top-level bench                unnormalized pairs.
                              cannot see a faulty renormalizer.
============================  ==============================================  ========  ==============================================  ========================


4. Findings from the first implementation
==========================================

The first synthesis, placement and workload run of the implementation gave
the findings I1 to I3, and the global routes of the top gave I4. I1 is
fixed, and the others stay open. The change for I4 was read against the
requirements and the specification by a reviewer who had no part in it,
whose findings are R1 to R5 below.

============================  ==============================================  ========  ==============================================  ========================
Finding                       Failing case                                    Severity  Fix, or reason for none                         Covered by
============================  ==============================================  ========  ==============================================  ========================
I1 credit loop too long       With fan-in 2 a slice takes about 1.25 queue    serious   Fixed. The top counts the slice's registered    workload
                              entries a cycle, and with the credit return               credit return without a second flop, which
                              registered twice the loop was long enough that            takes one cycle out of the loop. Intake rose
                              eight credits ran out. ctb_ready fell and                 from 382.3 to 415.8 Gb/s.
                              intake was 382.3 Gb/s against 400.

I2 adder size                 Three separate datapaths (FP64 and two FP32     serious   Open. A shared datapath for one FP64 or two     slice synthesis run
                              lanes) make the slice 69,045 cells against                FP32 lanes.
                              25,000, and the renormalizer lanes make the
                              top 130,849 against 14,500.

I3 slice setup at placement   The fold and write-back paths miss by 226 ps    serious   Open. Shared datapath and a rebalanced B and C  slice placement run
                              at SS after placement, against the 53 ps                  step split.
                              allowed at this stage.

I4 north row setup            On the top's global routes (run T-GR-13) the    serious   Open. In the top's RTL, a stage for each north  workload, backpressure,
                              nets between the south band and the north row,            slice registers every bus, with three hold      resets, mbist,
                              which cross the south row where no buffer can             entries for a credit loop two cycles longer     mbist_fault,
                              sit, miss setup at SS: drn_row into slice 7               and a three-entry return buffer at the drain    stage_reset, latency
                              by 245 ps, buffer_full into slice 1's ret_pop             for the pop across a register. Port to          script; top global
                              by 185 ps, slice 1's ret_low into the drain by            write-back 14 cycles in the north row, 13 in    routes (ST-1 on)
                              187 ps, bist_expect into slice 7 by 146 ps.               the south row. The first staged global route
                                                                                        (ST-1) missed by 264.8 ps through its own
                                                                                        placement (finding R1), and no staged top has
                                                                                        been routed.
============================  ==============================================  ========  ==============================================  ========================

The review of the change for I4 gave these findings.

============================  ==============================================  ========  ==============================================  ========================
Finding                       Failing case                                    Severity  Fix, or reason for none                         Covered by
============================  ==============================================  ========  ==============================================  ========================
R1 channel capacity           The row channel holds 11 rows of 158.1 um       medium    Decided: no stage flop is held in the channel.  top global routes,
                              (2.97 um, 470 um2 a column) once the rows                 The slice's port budgets (60% of the period     runs ST-1 to ST-3
                              within 2 um of each slice are cut, while one              outside for outputs, 65% for inputs) cover a
                              stage maps to 1,404 cells, 254 um2 and 497                flop on either side of the south row. Locking
                              flops before scan, hold and repair buffers.               the capture flops in the channel moved the
                                                                                        send decision away from the hold entries
                                                                                        (ST-1, -264.8 ps); locking the flops at the
                                                                                        slice's inputs raised hold at fast before
                                                                                        repair to -109.7 ps against -11.0 ps with
                                                                                        none locked (ST-3, ST-2). Open until a global
                                                                                        route of the staged top meets the route gate.

R2 return credit loop         The return credit comes back six cycles after   low       Open. The specification gives six cycles and    workload
                              the stage's pop decision, not five: three                 names three entries as the minimum.
                              entries give 0.5 pops a cycle, the drain's
                              own maximum, with no margin.

R3 beat after a BIST start    A beat offered in the cycle after start is      low       Open. Close the port a cycle earlier or clear   a bench sweep of the
                              accepted, and its update is taken by the                  the quiet count at start (present before the    beat's offset from
                              collar and never lands (present before the                stage, not made worse by it).                   the start
                              stage). A core reset follows BIST in any case.

R4 reset with held bundles    No bench run resets the core or starts BIST     medium    Fixed by the bench run stage_reset (RS-12),     stage_reset; RS-13 to
                              while a stage holds bundles; only fp32 fills              which passes: a core reset and a BIST start     RS-16 with the probe
                              the hold entries (up to 3).                               with bundles held, then credits, sums and jobs  patch in tests/cases
                                                                                        checked. The stage's hold flags, probed in
                                                                                        RS-13, show 3 held where the bench infers at
                                                                                        least 2, and 2 when the stage's reset acts.
                                                                                        The run fails on a skipped reset (RS-14) and
                                                                                        on a stream too short to fill the stage
                                                                                        (RS-16). Open: a stream to a south slice
                                                                                        looks the same at the ports, so case A passes
                                                                                        with none held (RS-15).

R5 I4 called fixed            The table called I4 fixed before any layout     low       Fixed here: I4 is open until a routed top.      this table
                              of the staged RTL.
============================  ==============================================  ========  ==============================================  ========================

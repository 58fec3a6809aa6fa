============================
Agena-CRE Integration Notes
============================

Agena-CRE is delivered as one hard block, ``cre_top``, which holds eight
copies of the hardened slice ``cre_slice`` and the shared logic. It is
built in ASAP7 for 937.5 MHz at the SS corner (0.63 V, 100 C). The ports
and registers are specified in the Agena-CRE Interface Specification, and
the design behind them in the Agena-CRE Specification.

The top is not signed off (section 9). It carries a staging register for
each slice of the north row (section 1.3). Its outline, pins, bumps, grid,
clock arrivals and hand-off views below are those of the staged top of
build MS-2 (floorplan T-FP-15 on the die of T-FP-14, detailed route T-RT-6,
ECO T-ECO-1 and final stage T-FIN-3), which has not been through a whole
sign-off run. Its power and drop figures are those of build b13's top of
the mended RTL (routed in T-RT-8, final stage T-FIN-5 with no ECO, judged
in sign-off run T-SO-10).
The slice's figures come from its sign-off run S-SO-11 unless another
run is named.


1. Outline and placement
========================

1.1 Outline
-----------

The block's outline is listed below. The die is that of the staged
floorplan (T-FP-14), and the slice places were read from the final
database of build MS-2 (T-FIN-3, run GD-2). The origin is the lower left
corner of the die, and the block is placed unrotated and unmirrored (R0),
because its pin sides and its bump array are fixed to that orientation.

=========================  =============================================
Quantity                   Value
=========================  =============================================
die                        691.524 um x 288.360 um, 199,408 um2
core                       689.364 um x 286.200 um, 1.08 um inside the die
slices                     4 columns of 2, at x = 22.896, 192.240,
                           361.584 and 530.928 um, y = 65.880 um (south
                           row) and 179.280 um (north row), each
                           157.680 um x 105.840 um, R0
standard cell rows         0.270 um, site 0.054 um
=========================  =============================================

The staging adds about 14,000 cells to the top (140,671 at synthesis in
T-SYN-16 against 126,480 before it), and the floorplan sizes the south
band at 40% utilization, so the band is 10.8 um deeper than in the
unstaged floorplan (693.252 um x 277.830 um, T-FP-12) and the die is 3.5%
over its area goal (section 9).

The layers are used as listed below. M8 and M9 are covered by the supply
meshes (section 2), so no route of the chip can cross the block.

=====  ========================================================
Layer  Use inside the block
=====  ========================================================
M1     rails, cell pins
M2     rails, signals
M3     signals (slice and top)
M4     signals, macro pins and supply, west-edge pins
M5     signals, supply straps at 2.7 um, south-edge pins
M6     signals, supply straps at 5.4 um (the slices' supply
       pins), west-edge pins
M7     top signals, supply straps at 10.8 um, south-edge pins
M8     supply mesh only
M9     supply mesh only, the block's supply pins
=====  ========================================================

1.2 Pins
--------

The 1,226 signal pins lie on the south and west edges in the groups below,
placed by the flow's pin script in build MS-2 and read from its final DEF
(T-FIN-3). Spans are those of the pin centres along the edge. The exact
position of every pin is in that build's DEF
(``build/cre_top/results/6_final.def``, written by ``make top-finish``).

=================  =====  =====  ========================  ======
Group              Count  Edge   Span (um)                 Layers
=================  =====  =====  ========================  ======
column 0 data      128    south  x = 22.956 to 65.552      M5, M7
column 1 data      128    south  x = 192.300 to 243.468    M5, M7
column 2 data      128    south  x = 361.644 to 412.908    M5, M7
column 3 data      128    south  x = 551.696 to 584.268    M5, M7
centre             582    south  x = 285.804 to 405.708    M5, M7
register port      104    west   y = 32.460 to 102.252     M4, M6
unused address     4      west   y = 287.244 to 287.532    M4
unused response    1      west   y = 87.276                M4
test               23     west   y = 63.180 to 65.292      M4
=================  =====  =====  ========================  ======

Column c data is ``ctb_payload[128c+127:128c]``. The centre group holds
``res_payload``, ``res_header``, ``res_valid``, ``res_ready``,
``ctb_header``, ``ctb_valid``, ``ctb_ready``, ``clk`` and ``rst_n``. The
register port group holds the ``axi_*`` pins with ``irq``, ``reg_phase``
and ``rst_reg_n``, apart from ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``,
which the block ignores, and ``axi_rresp[0]``, which is always 0. The test
group holds, from south to north, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, ``tck``, ``tdi``, ``tdo``, ``test_mode``, ``tms`` and
``trst_n``.

Each contribution column lies under its own column of slices. The centre
group lies within 60 um of the die's centre line (x = 345.762 um), so that
``res_ready`` reaches the results buffer's select flops in time. The
pin shapes are 0.024 um x 0.084 um on M5, 0.032 um x 0.069 um on M7,
0.084 um x 0.024 um on M4 and 0.069 um x 0.032 um on M6, each touching the
die edge.

1.3 North row staging
---------------------

The north row's nets to the south band cross the south row, where the top
can place no buffer. Each north slice (slice 2c + 1) therefore has a stage,
``g_column[c].u_north_stage``, that registers every bus between the slice
and the bands, and the drain has a three-entry return buffer for it,
``g_column[c].u_return_buffer``. The placer places the stage cells with the
rest of the top's logic, and none is locked in the row channel. The
Agena-CRE Specification, section 2.5, gives the structure.

The stage adds one cycle to the north row's path from the contributions
port to write-back. The latencies and the reset figure that the ports show
are listed below (run RS-7, the latency script on the staged RTL).

=====================================  ===========  ========
Figure                                 Measured     Required
=====================================  ===========  ========
port to write-back, south row          13 cycles    16
port to write-back, north row          14 cycles    16
``ctb_ready`` after the joint reset    142 cycles   160
=====================================  ===========  ========

No port protocol changes with the stage. The ingress gives a north slice
11 credits instead of 8, and the workload run takes 360.5 to 366.5 Gb/s
with them over seeds 1 to 4, against 360.9 to 367.1 Gb/s before the stage
(runs W-1 to W-4 and W-10).


2. Bumps and supply
===================

2.1 Bump array
--------------

The block is supplied from a flip-chip bump array over the whole die, with
VDD and VSS alternating along rows and columns. Sign-off takes each bump
as ideal points on the M9 straps of its net under the bump's pad, so the
chip's bump array must lie on the positions below. The figures are those
that the bump script writes for the staged die from T-FIN-3's database
(run GD-2), and they equal the table of the sign-off configuration.

=========================  ===============================================
Quantity                   Value
=========================  ===============================================
pitch                      50 um in both directions
array                      14 columns x 6 rows, 84 bumps
nets                       42 VDD, 42 VSS
first bump centre          x = 20.762 um, y = 19.180 um, VDD
bump centres               x = 20.762 + 50 i, y = 19.180 + 50 j
                           (i = 0 to 13, j = 0 to 5)
net of bump (i, j)         VDD where i + j is even, VSS where it is odd
pad                        25 um square
sign-off points            1,743 on VDD and 1,764 on VSS, every 3.5 um
                           along the M9 straps under each pad
=========================  ===============================================

2.2 Supply pins and grid
------------------------

The block's supply pins are its M9 straps, 164 for VDD and 164 for VSS,
each 2 um wide and 286.218 um long, in pairs at a 4.2 um pitch (T-FIN-3's
database, run GD-2). The grid is listed below, from the grid scripts of
both levels. The Power Grid Description gives every strap set and via
count of both levels as built.

=====  =====  ====================================================  ===========
Level  Layer  Straps                                                Direction
=====  =====  ====================================================  ===========
slice  M1     rails of 0.018 um on every cell row                   horizontal
slice  M2     rails of 0.018 um on every cell row                   horizontal
slice  M5     0.120 um at 2.7 um, joined to the macros' M4 supply   vertical
              straps
slice  M6     0.288 um at 5.4 um, VSS and VDD 0.384 um apart, the   horizontal
              slice's supply pins
top    M1,    rails of 0.018 um at 0.54 um outside the slices       horizontal
       M2
top    M5     0.120 um at 2.7 um                                    vertical
top    M6     0.288 um at 5.4 um, in line with the slices' pins     horizontal
top    M7     0.544 um at 10.8 um, and one more pair on each slice  vertical
              column's centre line (column 0's VDD strap
              is not laid, see below)
top    M8     two pairs of 1.25 um straps in each 5.4 um, one pair  horizontal
              over each pair of slice M6 pins
top    M9     pairs of 2 um straps at 4.2 um                        vertical
=====  =====  ====================================================  ===========

In the staged die the VDD strap of the first column's centre pair
(x = 101.144 to 101.688 um) would overlap the 10.8 um VDD strap at
x = 100.648 to 101.192 um, and the database holds no strap there (GD-2).
That column's centre line therefore has its nearest VDD strap on M7
0.5 um further west than the other columns.

2.3 Static drop
---------------

The static drop limit is 3% of 0.63 V (18.9 mV) at 1.25 times the peak
workload's power, from the bumps to the cells, summed over both levels.
Sign-off computes power and drop at the typical corner and states the drop
as a share of its 0.70 V. The limit counts from the bumps, which sign-off
takes as ideal sources, so the drop in the package and the bumps is not
included. The figures are listed below. They rest on the estimated macro
power of section 7. The slice's are those of build b13's slice over the
steady part of the random-address workload run (S-SO-15), and the top's
those of build b13's top of the mended RTL over the same steady part,
routed with the final stage and no ECO (T-SO-10, T-FIN-5).

=====  ===========  ==============  ===================  =================
Level  Limit        At 1.0x peak    At 1.25x peak        Runs
=====  ===========  ==============  ===================  =================
slice  0.45%        0.357% VDD,     0.447% VDD (3.13     S-SO-15
                    0.370% VSS      mV), 0.462% VSS
                    (2.59 mV)       (3.23 mV)
top    1.7%         1.595% VDD      1.994% VDD (13.96    T-SO-10
                    (11.2 mV),      mV), 1.260% VSS
                    1.008% VSS      (8.82 mV)
                    (7.06 mV)
=====  ===========  ==============  ===================  =================

The worst drops of the two levels add to 17.1 mV on VDD and 12.1 mV on
VSS at 1.25 times peak against the 18.9 mV limit. At 1.25 times peak the
top's own VDD drop (1.994%) is over the 1.7% that its limit sets at peak
power. The top's worst nodes are the slices' supply
points, where sign-off draws each slice's whole current.


3. Clocks
=========

3.1 Sources
-----------

The block takes two clocks at its ports and makes a third, as listed below.
No clock is asynchronous to another. The constraints carry 32 ps of setup
and 8 ps of hold uncertainty on every clock, which must cover the jitter of
the chip's sources.

===========  ==========  ========  ===================================================
Clock        Frequency   Source    Use
===========  ==========  ========  ===================================================
``clk``      937.5 MHz   port      core, slices and macros, through the clock
                                   multiplexer
``clk_reg``  468.75 MHz  inside    register port, a clock gate on ``clk`` passing
                                   every second pulse
``tck``      100 MHz     port      TAP in every mode, every scan flop in shift
===========  ==========  ========  ===================================================

The core clock is ``test_mode ? tck : clk``, selected by one AND-OR cell
of the kit at the root of the core tree. The cell has no glitch
protection, so ``test_mode`` must change only while both clocks are
stopped. ``tck`` never runs while ``clk`` runs. In the system ``tck`` is
held, and on a tester the two clocks are taken in turn.

``clk_reg`` is not a port. Its rising edges fall on every second ``clk``
edge, and ``reg_phase`` (a flop on ``clk``) is high in the ``clk`` cycle
that ends on a ``clk_reg`` rising edge. An AXI4-Lite master on ``clk``
launches its outputs and completes handshakes only at the ``clk`` edges
that end a cycle in which ``reg_phase`` is high. ``clk_reg`` stops, and
``reg_phase`` is low, only while ``rst_n`` and ``rst_reg_n`` are both
asserted (section 4).

3.2 Modes
---------

The block runs in one of three modes at a time, set at its pins as listed
below. Each is timed with its own constraints.

=========  ==================  ==================  ================================
Mode       ``test_mode``       ``scan_en``         Clocks running
=========  ==================  ==================  ================================
``func``   0                   0                   ``clk`` (and ``clk_reg``)
``mbist``  0                   0                   ``clk`` (and ``clk_reg``), a BIST
                                                   run in progress
``shift``  1                   1                   ``tck`` only
=========  ==================  ==================  ================================

The TAP runs on ``tck`` in every mode. A change between ``func`` and
``shift`` is made with both clocks stopped (section 3.1).

3.3 Insertion delay
-------------------

The insertion delays of the staged top are listed below as the arrivals of
``clk`` from its port at each group's registers and at the slices' clock
pins. They come from the flow's timing of T-FIN-3's database on its own
extraction at the slow (SS) and fast (FF) corners (route_facts.tcl). The
typical corner was not read, and sign-off's clock check on the staged top
had not ended in its timing run (SO-TIM-1).

=================================  =========  ================  =========
Registers or pins                  Sinks      SS mean (range)   FF mean
=================================  =========  ================  =========
ingress                            1,125      729 (699 to 767)  427
job table                          2,324      737 (706 to 767)  433
drain                              14,096     685 (479 to 791)  396
BIST controller                    69         730 (711 to 766)  429
register block (``clk_reg``)       170        748 (741 to 755)  431
slice clock pins, south row        4          585 (574 to 596)  346
slice clock pins, north row        4          565 (551 to 575)  341
=================================  =========  ================  =========

The slice's own tree adds 232 ps at SS (S-SO-11). For ``tck`` only the
unstaged top's figures exist: 184 ps at SS to the TAP in ``func`` and
875 ps to every scan flop in ``shift`` (T-SO-7 on T-RT-4). The port
budgets of section 5 count from the clock as it reaches the block's
registers, so the chip must clock its registers at the ports in step with
the block's, about 729 ps after the edge at the ``clk`` pin at SS for the
contributions port's capture (ingress) in T-FIN-3.


4. Resets
=========

Each reset is asynchronous on assertion, active low, and released through a
two-flop synchronizer in its own domain. The minimum lengths are counted in
cycles of the running clock. The resets, their minimum lengths and what
each does alone are listed below. The outcome of a reset against a transfer
in flight is given in the Agena-CRE Interface Specification, section 9.

=============  ================  ===========================================
Reset          Minimum length    Effect alone
=============  ================  ===========================================
``rst_n``      8 ``clk``         Core state clears: job table, DONE, ERROR,
               cycles            DROPPED, OPEN_RESULT, BIST state and fail
                                 bits, credits, ingress, drain and results
                                 port, and every slice, which then clears
                                 its 256 rows in 128 cycles. The AXI ready
                                 outputs fall at a ``clk_reg`` edge, the
                                 second or third ``clk`` edge after
                                 assertion, and ``ctb_ready`` at the
                                 third, and they stay low until the rows
                                 are clear, within 160 ``clk`` cycles of
                                 release. A pending TAP start request is
                                 withdrawn. ``res_valid`` falls within six
                                 ``clk`` edges, and a beat offered is
                                 lost. ``irq`` falls.
                                 ``clk_reg``, ``reg_phase`` and the
                                 register port's own registers carry on.
``rst_reg_n``  4 ``clk_reg``     JOB_BASE, JOB_EXPECT, IRQ_ENABLE and the
               cycles (8         AXI channels clear. The AXI ready and
               ``clk`` cycles)   valid outputs and ``irq`` are low from
                                 assertion, and the port releases two
                                 ``clk_reg`` edges after ``rst_reg_n``
                                 rises. Contributions, results, jobs and
                                 BIST carry on.
``trst_n``     2 ``tck``         The TAP enters Test-Logic-Reset with
               cycles            IDCODE selected at assertion, without
                                 ``tck``, with ``tdo`` at 0, and stays
                                 there for the first two ``tck`` rising
                                 edges after ``trst_n`` rises. The core,
                                 the register port, a running BIST and a
                                 pending start request carry on.
=============  ================  ===========================================

The order of the resets is as follows.

- At power-on ``rst_n`` and ``rst_reg_n`` must be asserted together for at
  least 8 ``clk`` cycles. Only this joint reset clears the ``clk_reg``
  divider, which leaves its clear two ``clk`` edges after the first of the
  two resets rises, and the first ``clk_reg`` rising edge is the fourth
  ``clk`` edge after that rise. A reset of one domain alone is defined only after it.
- After the joint reset, each reset may be asserted alone at any time, in
  any order.
- ``trst_n`` is independent of the others. Since a TAP reset alone touches
  nothing outside the TAP, it may be held low outside test.
- A core reset must follow every memory BIST run before contributions are
  sent again (section 6.3).


5. Port timing budgets
======================

The budgets are the delays outside the block, from the constraints of
each mode. Every external delay counts from the clock's edge at the
block's registers (a register at the mean clock arrival, section 3.3),
and every minimum external delay is 0 ps. The inside figure is what the
period leaves after the budget and the 32 ps of uncertainty.

=====================  ===========  =======  ========  ===============================
Ports                  Clock        Outside  Inside    Note
=====================  ===========  =======  ========  ===============================
``ctb_*``, ``res_*``   ``clk``      693 ps   342 ps    in and out, 65% of the period
``reg_phase``          ``clk``      693 ps   342 ps    out
``axi_*``, ``irq``     ``clk_reg``  960 ps   1,141 ps  in and out, 45% of 2,133 ps
``tdo``                ``tck``      2.5 ns   2.47 ns   launched on the falling edge
other TAP and scan     ``tck``      5 ns     4.97 ns   in and out
resets                 none                            one ``clk`` period (10 ns in
                                                       ``shift``) from the port to its
                                                       synchronizer
=====================  ===========  =======  ========  ===============================

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs with a
load of 10 fF. ``test_mode`` and ``scan_en`` are held at 0 in ``func`` and
``mbist``, so their budgets apply in ``shift`` only. In sign-off's timing
run on the staged top, four ``res_payload`` outputs miss their budget by
up to 8.9 ps at SS (SO-TIM-1, section 9).


6. Test
=======

6.1 Test access port
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that resets
to IDCODE and captures 4'b0001. Data registers shift least significant bit
first, and ``tdo`` changes on the falling edge of ``tck``. The
instructions are listed below.

=======  ==============  ======  ==============================================
Code     Instruction     Length  Data register
=======  ==============  ======  ==============================================
4'b0001  IDCODE          32      captures 32'h1C4E_0001
4'b1111  BYPASS          1       captures 0
4'b1000  MBIST_START     1       captures 1 while a start request is
                                 pending, else 0; Update-DR with 1
                                 requests a BIST run
4'b1001  MBIST_STATUS    34      captures [0] busy, [1] done, [33:2] fail map
other    BYPASS          1       captures 0
=======  ==============  ======  ==============================================

6.2 Scan
--------

Scan is entered with ``test_mode`` and ``scan_en`` at 1, and every scan
flop then shifts on ``tck`` at up to 100 MHz. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` through both chains of slice k and then
through one eighth of the top's own flops. The TAP's flops and the
synchronizers are outside the chains. Each ``scan_out`` is 0 unless
``test_mode`` is 1. The chain lengths are listed below.

================  =================================  =========
Chains            Flops                              Run
================  =================================  =========
slice, 2 chains   3,342 each, 6,684 in all           SO-SCAN-6
top, 8 chains     71,262 in all, the longest 8,908   SO-SCAN-7
================  =================================  =========

A full load of the longest chain takes 8,908 ``tck`` cycles (89.1 us at
100 MHz). Both runs shifted patterns through every chain of the final netlists
that S-SO-11 and T-SO-7 signed off (``make signoff``, run MS-1), that is
of the unstaged top. The staged top's synthesis holds 3,523 more flops
(RS-10), and its chains have not been counted or shifted yet. The constraints time shift
only (``scan_en`` held at 1), so capture through the
functional paths at 100 MHz is not timed.

6.3 Memory BIST
---------------

One controller runs March C- on all 32 macros in parallel, about 1,300
``clk`` cycles once it has taken the macros. A run is started in either
of two ways.

- From the register port: write 1 to BIST_CONTROL bit 0 with ``wstrb[0]``
  set, then read STATUS until bit 2 (done) is set. Bit 3 gives a fail of
  any macro and BIST_FAIL bit 4k + m the failing macro m of slice k.
- From the TAP on a tester, with the clocks taken in turn: with ``clk``
  stopped, load MBIST_START and pass Update-DR with 1. Stop ``tck`` and run
  ``clk`` for the test, about 1,300 cycles once the start has crossed its
  two-flop synchronizer and every slice is idle. Stop ``clk`` and read
  MBIST_STATUS. If bit 1 (done) is not yet set, run ``clk`` again. Each
  Update-DR with 1 starts one run, also after an earlier run or a TAP
  reset, and a second update before ``clk`` runs adds nothing.

After the start, ``ctb_ready`` falls and the drain issues no further
operation. Beats already accepted complete, a job being drained stops where
it is, and rows already issued by the drain are still returned on the
results port, so ``res_ready`` must take them before the test can begin.
Once every slice is idle the controller raises the macro select, waits 4
cycles, and runs the test. It overwrites every row, so ``ctb_ready`` and the
drain stay stopped until a core reset, which also clears the fail bits.
Register accesses are served throughout.

On the staged top's final netlists (build MS-2), BIST started from the
register port and from the TAP with the clocks taken in turn passes clean
and with each of four stuck bits planted in different slices, banks and
words, and each fault is named in its own macro and no other (runs BF-30
to BF-49, without cell delays). Every TAP run was done within 1,536
``clk`` cycles. On the unstaged top, both bench runs of BIST (``mbist``
and ``mbist_fault``) passed in sign-off's gate simulation of the final
netlist, from four start states each (T-SO-7).


7. Power
========

Sign-off computes power at the typical corner (0.70 V) from the activity
of the bench's workload run (``test=workload``, seed 1), in which eight
FP64 jobs of 32 rows are open, fan-in 2, and each beat goes to a uniformly
random remaining row and contribution. Sign-off at both levels
counts the activity over the run's steady part only, from its figure
``steady_from_ns`` to its figure ``steady_to_ns`` (452.5 to 12,479.1 ns in
run W-1). That part starts once reset, the row clear and the first eight
opens are done, and ends when the first slot is not given a new job,
before the final drain.

Each macro is counted at about 8.2 mW (32.77 mW for the four of a slice),
the kit Liberty's figure plus the estimated 3 mW a macro of the Agena-CRE
Specification, section 3, since the macro models carry no power. Every
figure below therefore rests on that estimate. The slice's figures are
those of build b13's slice over the steady part (S-SO-15), and the top's
those of build b13's top over the same part (T-SO-10), each slice counted
at its own run's 63.14 mW.

==========================  ===========  =========
Part                        Power (mW)   Run
==========================  ===========  =========
one slice                   63.14        S-SO-15
of which its four macros    32.77        S-SO-15
of which its clock tree     7.06         S-SO-15
eight slices                505.12       T-SO-10
top's own logic             77.44        T-SO-10
block                       582.6        T-SO-10
block at 1.25x peak         728.3        from T-SO-10
==========================  ===========  =========

The top's own logic is 140,269 cells at synthesis (T-SYN-20). Its clock
tree is not broken out in T-SO-10's run.


8. Hand-off files
=================

``make handoff`` collects the views of both levels in one folder with a
manifest of sizes, checksums and sources, and reads each view back with
OpenROAD or KLayout. The files of each level are listed below. The folder
of the staged top (run HO-7, from T-FIN-3 and the slice of build b11)
holds 26 files of 1,688,243,532 bytes, and every view passed its
read-back.

==========================  ==================================================
File                        Content
==========================  ==================================================
``LEVEL.gds``               layout, the top's with the slices merged
``LEVEL.lef``               abstract with pins and obstructions
``LEVEL_CORNER.lib``        timing model at slow, typical and fast
``LEVEL.v``                 final netlist
``LEVEL_pg.v``              final netlist with supply pins
``LEVEL_CORNER.spef``       parasitics at slow, typical and fast
``LEVEL_MODE.sdc``          constraints of ``func``, ``shift`` and ``mbist``
==========================  ==================================================

The top's timing models give no arc for the register port (the 106
``axi_*`` pins) or ``irq``, whose constraints count from the generated
``clk_reg``. Every arc of the models is related to ``clk`` or ``tck``
(HO-7). The register port's budgets must therefore be taken from section
5. The three SPEF files of each level hold the same parasitics, since the
kit has one extraction rule set, and the mode constraints source the
sign-off command's ``sdc.tcl``.


9. Known limitations
====================

The block is not signed off. The slice signs off (S-SO-15, build b13).
The top of the mended RTL, build b13's route with the final stage and no
ECO, ended its whole sign-off run in SIGNOFF FAIL (T-SO-10): 25 checks
pass, among them drc, lvs, routing, crossings, gatesim, equiv, rtl,
levels and ir. Its open misses are listed below; the outline, pins,
clock arrivals and hand-off views in the sections above are still those
of build MS-2, since the hand-off has not been written from build b13.

- Setup: -55.8 ps at SS in ``func`` and ``mbist`` over 306 endpoints
  (6.24 ns in all), all of them the drain's lane input registers from
  slice 0's ``ret_valid`` (T-SO-10).
- Output budget: -42.1 ps on 157 of 573 ``res_payload`` outputs, from the
  drain's read selects (T-SO-10).
- Hold: -19.2 ps at SS, -18.5 ps at TT and -18.4 ps at FF in ``func`` and
  ``mbist``, on ``ctb_payload[228]`` into the ingress (16 endpoints at
  FF); in ``shift`` -62.0 ps at SS, -47.0 ps at TT and -42.0 ps at FF on
  the register port's AXI inputs into their channel registers (401
  endpoints at FF).
- Clock slew: 85.8 ps at TT against 60 ps on four ``tck`` pins, the TAP
  start reset synchronizer's among them. The clk port registers meet
  their skew.
- Electrical: slew over 0.32 ns on 94 pins at SS, 76 at TT and 77 at FF,
  the worst 0.474 ns (T-SO-10).
- Not yet judged on build b13's top: flat timing across both levels and
  the project's own scan shift, four-state and latency scripts.
- Die area: the staged top's 199,408 um2 is 3.5% over its goal of
  192,700 um2 (T-FP-14, section 1.1). The slice of MS-2 measures
  157.680 um x 105.840 um (GD-2), the outline of S-PL-11, whose
  16,689 um2 is within its goal of 16,700 um2.

The following also bear on integration.

- The power and drop figures rest on the estimated macro power (sections
  2.3 and 7).
- The slice in MS-2 and in the hand-off views is that of build b11 (ECO
  stage S-ECO-6, hold +20.0 ps at its ECO's margins). The slice that signs
  off in S-SO-13 (hold +16.0 ps at FF) is another build of the same RTL
  and outline, and the b11 slice has not been through a sign-off run of
  its own.
- The top's timing models carry no arc for the register port (section
  8).
- The BIST select is timed only in ``mbist``, whose worst paths in
  SO-TIM-1 are those of ``func``. The select's own slack has not been read
  on a routed top.

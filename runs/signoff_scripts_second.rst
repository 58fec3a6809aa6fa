=================================================
Own sign-off scripts: top scan, flat timing, make
=================================================

The scan shift of the top, which took about two hours in Icarus, now runs in
Verilator in under five minutes and shifts all eight top chains clean. Flat
timing now reads every mode of the top's sign-off configuration at both
corners and runs one slice copy flat per session, and it joins the slice's
parasitics to the top's at the slice pins. ``make signoff`` builds in the
order that sign-off needs and writes a timing line per stage. Nothing is
routed yet, so every run below is on the placed top of run T-PL-7 and on
slice netlists after the clock tree.

The inputs were written into ``build/inputs`` (not committed) from these
databases, with ``write_verilog`` in openroad, and the estimated parasitics
with ``estimate_parasitics -placement -spef_file`` after the flow's layer
and wire RC settings and the database's own SDC.

================  ================================================  ================================
Input             Source                                            Use
================  ================================================  ================================
top netlist       T-PL-7 (f23eee1), ``3_place.odb``                 scan, flat timing, bumps
slice netlist A   slice views after the tree that T-PL-7 used       scan (as the top placed it)
                  (``views_slice_cts/cre_slice.v``)
slice netlist B   S-CTS-5 (f74016c), ``4_cts.odb``                  flat timing, with its parasitics
top parasitics    T-PL-7, placement estimate with the flow's RC     flat timing, both corners
slice parasitics  S-CTS-5, placement estimate with the flow's RC    flat timing, both corners
slice views       ``views_slice_cts``, slow and fast                flat timing, copies not flat
================  ================================================  ================================

Netlist A and netlist B come from different clock-tree runs of the slice
(62,745 and 62,894 instance lines), but both have the ports that the top
connects. SO-SCAN-2 ran the scripts as committed in 5337699 and SO-FLAT-2
as committed in 89e84df. SO-MAKE-1 ran on the working tree after 89e84df,
with the make file and a faster unit lookup in the SPEF reader that were
committed next.


1. Runs
=======

Each run is listed below with its command, thread count, wall time and
largest process. The logs are under ``build/runs`` and ``build/scripts``.

==========  ===============================================  =======  =========  ========
Run         Command                                          Threads  Wall time  Memory
==========  ===============================================  =======  =========  ========
SO-SCAN-2   ``scan_shift.py`` on the slice (netlist A)       3        56 s       1.0 GB
SO-SCAN-2   ``scan_shift.py`` on the top with netlist A      3        4 min 48   6.5 GB
SO-FLAT-2   ``flat_timing.py --parallel 2 --threads 1``      2        18 min 34  1.2 GB
SO-FLAT-3   as SO-FLAT-2, clocks propagated                  2        48 min     2.5 GB
SO-PS-1     ``bumps.tcl`` on T-PL-7, ``power_sources.py``    1        10 s       n/a
SO-MAKE-1   ``make -k signoff-scripts`` with the inputs      3        43 min     6.5 GB
            above in place of the final files
==========  ===============================================  =======  =========  ========


2. Scan shift
=============

2.1 Method
----------

The kit's cell models are built from UDP tables, which Verilator does not
read, and Icarus needed about two hours for the top (SO-SCAN-1). The script
now writes the cell models with Yosys (``read_liberty`` of the typical RVT
Liberty, then ``write_verilog``), adds its own model of the ICG cells, which
``read_liberty`` leaves out, and renames copies for the LVT and SLVT cells.
Verilator builds the netlists with these models and the project's macro
model, and runs the shift with ``tck`` at 100 MHz. Verilator has two
states, so every flop starts from a random value and a bit that is not
shifted shows up as a wrong bit, not as an unknown one.

The chains are still traced from the netlist first. The trace now passes
through lockup latches (DLL and DHL cells), and it follows each scan flop's
clock back through buffers, inverters and clock gates to its root. A chain
that passes from one root to another without a lockup latch between is a
miss, since a zero-delay simulation cannot show the hold race there.

2.2 Results
-----------

Every chain of both levels shifts its pattern to ``scan_out`` with no wrong
bit. The table below gives the chains of the top, each through both chains
of its slice (3,169 and 3,170 flops) and then its share of the top's own
scan flops.

===========  ==========  ============  ==========  ============  =====  =============
Chain        Flops       In the slice  In the top  Bits checked  Wrong  Clock changes
===========  ==========  ============  ==========  ============  =====  =============
0 to 3       8,567 each  6,339         2,228       257           0      0
4            8,567       6,339         2,228       257           0      22
5, 6         8,567 each  6,339         2,228       257           0      0
7            8,568       6,339         2,229       256           0      0
===========  ==========  ============  ==========  ============  =====  =============

The slice alone gave two chains of 3,169 and 3,170 flops, 257 and 256 bits
checked, none wrong. Every chain inverts except chain 7 of the top and
chain 1 of the slice, which hold an even number of scan flops (each gives
only QN).

The build takes almost all of the time. Against SO-SCAN-1 the top went from
a stopped run after 41 minutes to 280 s of build and 0.7 s of shift:

::

    FIGURE cre_top_scan_chains              8
    FIGURE cre_top_scan_flops               68537
    FIGURE cre_top_scan_chain_longest       8568 flops
    FIGURE scan_build_s                     280 s
    FIGURE scan_simulation_s                0.7 s
    chain scan_in[4]: 257 bits checked at scan_out[4], 0 wrong, 0 unknown

2.3 Finding: no lockup latch between the TAP and the core tree
--------------------------------------------------------------

The verdict of SO-SCAN-2 on the top is FAIL for one reason. Chain 4 changes
clock 22 times with no lockup latch, and the netlist holds none:

::

    chain scan_in[4] -> scan_out[4]: 8567 flops, 0 lockup latches, 22 clock changes, inverting; ...
      clock change without lockup before element 6374: core_clk -> tck
      clock change without lockup before element 6377: tck -> core_clk
    miss: chain scan_in[4]: 22 of 22 clock changes have no lockup latch

The 59 scan flops of the TAP (``u_tap``) take ``tck`` straight from its
port, while every other scan flop takes it through the DFT clock
multiplexer (``core_clk``) and the core tree. The top's stitch threads its
flops by location, so the TAP's flops sit among core flops in chain 4. A
bit that leaves a TAP flop reaches the next core flop well before the tree
delivers that flop's edge, so shift hold rests on the wire and buffers in
between. The flow's SDC cannot repair it, because it gives paths from
``tck`` to ``clk`` no hold check. Either the TAP's flops are left out of the
scan swap, or the stitch puts a DLLx1 lockup latch at each change of root.


3. Flat timing
==============

3.1 Method
----------

The script reads the modes and their SDC files from the top's sign-off
configuration, so a new mode is timed without a change here. For each
corner (slow, then fast) and mode it runs OpenSTA sessions in which one
slice copy is linked from its netlist and the other seven by the slice's
Liberty view of that corner. The eight sessions of a corner and mode
together cover every copy flat, and the figure is the worst of them. The
SDC is read as in sign-off: with ``clock_tree_built`` set, the port budgets
count from the mean clock arrival and every clock is propagated.

Two things forced this form.

- One session with all eight copies flat (622,317 cells) grew past 8 GB.
  In a trial with only ``clk`` defined, it held 1.9 GB once the parasitics
  were read, 3.2 GB after timing with the clock ideal and 12.0 GB with it
  propagated. A session with one copy flat (182,031 cells) and the func
  constraints held 2.5 GB with propagated clocks and 1.2 GB with ideal ones.

- OpenSTA keeps one parasitic network for a net that crosses a flat copy's
  edge, so ``read_spef -path`` alone drops one level's part of every such
  net. Read top first, 240 drivers were partially annotated; read top last,
  139 slice output buffers had no network at all. The script therefore
  writes a run-time copy of the top's SPEF in which each net that reaches a
  flat copy's pin carries the slice's network behind that pin (239 nets a
  copy), and a copy of the slice's SPEF without those nets. With these, no
  driver was partially annotated.

A driver with loads but no parasitics is a miss, and so is a development
run (parasitics other than extracted, or ideal clocks).

3.2 Results
-----------

The top has no clock tree at placement, so SO-FLAT-2 ran with ideal clocks
and estimated parasitics. Its figures are therefore no sign-off figures. In
every session the worst paths were the top's own, and the figures are those
of T-PL-7's placement report (+5.16 ps setup, +11.72 ps hold at slow):

===========  ============  ===========  =========================
Corner       Mode          Setup (ps)   Hold (ps)
===========  ============  ===========  =========================
slow         func, mbist   +5.2         +11.7
slow         shift         +2,247.8     +11.7
fast         func, mbist   +137.5       +0.1
fast         shift         +2,331.6     +0.2
===========  ============  ===========  =========================

Six drivers with loads had no parasitics in every session: the clock nets
(``clk``, ``tck``, the clock multiplexer's output and the two clock gates'
outputs), which the placement estimate leaves out. Each session took 38 to
54 s. The 48 sessions took 18.6 minutes, two at a time on one thread each.

SO-FLAT-3 repeated the run with propagated clocks, as the final run will
read the constraints, to try that path: the mean clock arrivals and their
reference pins were found in every session, and each session held at most
2.5 GB and took 93 to 155 s (48 minutes for the 48, two at a time). Its
slacks are of no use. The top has no tree yet and the estimate gives its
clock nets no parasitics, so the core clock reaches its 6,000 sinks through
one unbuffered net (slow func setup -77.0 ns, hold -76.2 ns).

An earlier form of the run, with all copies flat and propagated clocks,
was stopped at 8.6 GB (SO-FLAT-2 is the form described above). The memory
trials of 3.1 were single sessions outside the script.


4. Make signoff
===============

4.1 Order
---------

``make -n signoff`` in a fresh clone of the branch lists the stages in this
order:

#. slice synthesis, floorplan, placement, tree, route and finish (GDS);
#. slice views from ``6_final``, one session a corner;
#. slice supply feed points (``slice-sources``);
#. top synthesis, floorplan, placement, tree, route and finish;
#. ``top-bumps`` from ``6_final`` and ``power_sources.py``, which compares
   the bump table with the one in the top's sign-off configuration;
#. ``signoff run`` on the slice, then on the top;
#. every own script (``make -k``, so that one run lists every miss).

The build stops at its first failure; the later steps all run and the
target fails at the end if any did. Each stage appends a line to
``build/signoff_times.txt`` with its name, verdict, seconds and end time.
Before this, the build left out the slice's feed points and the bump
check, and wrote the views through the top's target.

4.2 Bump table
--------------

The bump table in the top's configuration was pasted from
``flow/cre_top/bumps.tcl``, and nothing compared the two afterwards. On the
placed database of T-PL-7 the script found 14 by 6 bumps and 210 points on
each net, equal to the configuration (SO-PS-1, PASS).

4.3 The scripts on what exists
------------------------------

SO-MAKE-1 ran ``make -k signoff-scripts`` with the inputs above given on the
command line (``SCAN_*_NETLIST``, ``FOUR_STATE_NETLIST`` as T-PL-7's
synthesized netlist, ``SLICE_LATEST`` as S-RT-2's ``5_1_grt.odb``,
``TOP_LATEST`` as T-PL-7's ``3_place.odb`` and ``FLAT_MANIFEST`` as the
development manifest of SO-FLAT-2). The make file then still ran the
top's IR map only after the slice's, so ``make signoff-ir-top`` was run
after it; every script and level now has its own target. The times file
follows.

::

    scan-slice               pass      64 s  2026-12-24T01:37:22Z
    scan-top                 fail     346 s  2026-12-24T01:43:08Z
    four-state               fail     331 s  2026-12-24T01:48:39Z
    latency                  pass      85 s  2026-12-24T01:50:04Z
    slvt-slice               pass       1 s  2026-12-24T01:50:05Z
    slvt-top                 pass       2 s  2026-12-24T01:50:07Z
    floorplan                fail       3 s  2026-12-24T01:50:10Z
    ir-slice                 fail       0 s  2026-12-24T01:50:10Z
    flat-timing              fail    1713 s  2026-12-24T02:18:43Z
    ir-top                   fail       0 s  2026-12-24T02:19:58Z

The verdicts and figures of each script are listed below.

===========  =========================================================  ==========
Script       Figures                                                    Verdict
===========  =========================================================  ==========
scan shift   as SO-SCAN-2: slice clean; top clean, with 22 clock        PASS, FAIL
             changes without a lockup latch in chain 4
four-state   8 of 9 outputs unknown after each reset alone, ``irq``     FAIL
             for 4 of 725 cycles after both, ``ctb_ready`` not high
latency      13 cycles, isolated and at full rate                       PASS
SLVT share   slice 15.09% (S-RT-2), top 11.21% (T-PL-7)                 PASS
floorplan    slice 57.11% at floorplan; middle channel 12.204 um         FAIL
IR map       no sign-off output at either level                         FAIL
flat timing  as SO-FLAT-2, one session at a time on three threads       FAIL
             (30 to 46 s each)
===========  =========================================================  ==========

The four-state, floorplan and IR map misses are those of the first runs
(runs/signoff_scripts_first.rst). The latency is now 13 cycles against 12
in SO-LAT-1, since the RTL changed since then. The top's SLVT share is read
on its placed database (11.21%) where SO-SLVT-1 read its floorplan.

Each script also still fails on its bad input (``make
signoff-scripts-bad``), including the two new cases ``scan_lockup_bad.v``
and ``power_sources_bad.toml``.


5. Not run and open
===================

- ``make signoff`` as a whole: no level is routed. Only ``make -n`` checked
  its build and sign-off steps.
- Flat timing with propagated clocks and extracted parasitics. The SPEF
  names ``parasitics/SS.spef`` and ``FF.spef`` under each level's sign-off
  folder are assumed from the names of its timing folders; a different
  name fails the run as a missing file. The join handles a name map, which
  the estimated SPEF did not have, and was tried on a small hand-written
  pair only.
- Flat timing applies the top's constraints only. The slice's own
  constraints, which hold no exception inside the slice, are not read.
- In flat timing the port budgets count from the mean arrival at every
  register of the session, the flat slice's included, while sign-off's top
  run counts the top's own registers.
- The scan shift has two states and no delays. Shift hold between clock
  roots is judged by the lockup rule of 2.1 and by sign-off's ``shift``
  mode, not by the simulation.

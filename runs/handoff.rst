=======================================
Hand-off views and the grid description
=======================================

The hand-off folder holds, for the slice and the top, the GDS, the LEF
abstract, Liberty timing models and SPEF at the slow, typical and fast
corners, the final netlist with and without supply pins, and the
constraints of the three modes, with a manifest of names, sizes, checksums
and sources. It was written by ``make handoff`` from the slice of run
S-ECO-4 and the routed top of run T-RT-4, which is not signed off (T-SO-7).
The Power Grid Description (doc/grid_description.rst) was generated from
the same two databases. Outputs and logs are in /var/cache/cre/ho. Section
6 gives the same runs on the staged top of build MS-2 (HO-5 to HO-7,
GD-2), whose folder and description replace these.


1. Runs
=======

The runs below were made on the commits named, with the inputs given as
make variables: the slice's results and views of /var/cache/cre/b9, the
slice views that the top was built with and the top's results of
/var/cache/cre/b8, and the stage stamps of each.

=====  ==========================================================  =======  =======  =========
Run    Command                                                     Commit   Threads  Wall time
=====  ==========================================================  =======  =======  =========
HO-1   ``make handoff`` (five steps, below)                        8e3fd4f  3        839 s
HO-2   ``make handoff-bad``, the truncated Liberty                 8e3fd4f  3        1 s
HO-3   ``make handoff-manifest`` with one byte-changed view in     008813f  1        3 s
       place of those the top was built with
HO-4   the netlist and SPEF read-back of ``make handoff`` on a     8e3fd4f  3        22 s
       slice SPEF cut after 19,999 of its 59,363 nets
GD-1   ``make grid-description``                                   ebc2787  1        9 s
=====  ==========================================================  =======  =======  =========

The steps of HO-1 took the times below, from its times file.

=====================  =======  =========  ================================================
Step                   Verdict  Wall time  Work
=====================  =======  =========  ================================================
handoff-collect        pass     1 s        slice views, both GDS and the mode SDCs copied
handoff-slice-netlist  pass     7 s        slice netlist with supply pins
handoff-top-views      pass     604 s      three top sessions, one a corner
handoff-readback       pass     223 s      six OpenROAD sessions and KLayout
handoff-manifest       pass     4 s        checksums and sources
=====================  =======  =========  ================================================

A first try of HO-3 on commit 6072740 left a manifest.json behind
although it failed, so the manifest step now removes the file on a failure
(commit 008813f), on which HO-3 was made again. HO-1 was then made again
from an empty folder on commit 8e3fd4f, whose figures are given here; its
first run on 6072740 gave the same checksums but for the SPEF date lines.


2. Views
========

The folder holds the files below (1,559,916,639 bytes in all). The slice's
files are copies, the top's GDS is the final stage's, and the rest of the
top's was written from its final database.

======================  ===========  =================================================
File                    Bytes        Source
======================  ===========  =================================================
cre_slice.gds           90,034,262   slice views, equal to results/6_final.gds
cre_slice.lef           38,495       slice views
cre_slice_CORNER.lib    211,322 to   slice views, one a corner
                        211,979
cre_slice.v             12,290,528   slice views
cre_slice_pg.v          15,920,966   written from the slice's 6_final.odb
cre_slice_CORNER.spef   105,280,763  slice views, one a corner
cre_top.gds             304,424,556  top results/6_final.gds
cre_top.lef             207,925      written from 6_final.odb, slow session
cre_top_CORNER.lib      910,081 to   written from 6_final.odb, one session a corner
                        914,003
cre_top.v               27,856,700   written from 6_final.odb, slow session
cre_top_pg.v            36,486,782   written from 6_final.odb, slow session
cre_top_CORNER.spef     251,141,021  extracted from 6_final.odb, one a corner
cre_*_MODE.sdc          2,206 to     constraints of commit 8e3fd4f
                        5,861
======================  ===========  =================================================

Every slice view equals by checksum the file of the same name in the slice
views that the top was built with (/var/cache/cre/b8/cre_slice/views), and
the slice's GDS view equals its final GDS. HO-3 shows the check failing:

.. code-block:: text

   miss: cre_slice.lef differs from the view the top was built with, /var/cache/cre/ho/changed_views/cre_slice.lef
   HANDOFF MANIFEST FAIL: 1 miss(es)

The top's SPEF is extracted as the flow's final report does it, with M8 and
M9 given their resistance by the top's final report hook. Past its date
line, the slow SPEF equals the final stage's 6_final.spef byte for byte.
The kit has one extraction rule set, so the three SPEF files of each level
hold the same parasitics and differ only in their date line.

The top's timing models were written from the flow constraints without
their ``set_driving_cell`` lines, read after the parasitics so that the port
budgets count from the extracted tree. Each session's own report shows the
open timing of the routed top, which the models carry:

.. code-block:: text

   slow     worst slack max -519.47   worst slack min -482.73
   typical  worst slack max -262.65   worst slack min -375.06
   fast     worst slack max -110.59   worst slack min -320.55

The slow setup figure is sign-off's -519.5 ps (T-SO-7). The hold figures
come from the flow constraints alone and are not sign-off figures.


3. Read-back
============

Each view was read once by a tool that uses it. For each level one
OpenROAD session reads the three Liberty models and the abstract, one
links the netlist against the kit's LEF and slow Liberty (the top against
the handed-off slice abstract and model) and reads each SPEF onto it, and
one links the netlist with supply pins against the LEF masters alone.
KLayout reads both GDS files. The lines below are from HO-1's log.

.. code-block:: text

   READBACK cre_slice.lef pass size 158.112 x 106.11 um, 242 signal pins
   READBACK cre_slice.v pass 136395 instances, 242 ports
   READBACK cre_slice_slow.spef pass 478 unannotated drivers, 0 of them with a load; 0 partially annotated
   READBACK cre_slice_pg.v pass 136395 instances, 244 ports, 0 supply terminals unconnected
   READBACK cre_top_slow.lib pass cell cre_top, 1228 pins, 1636 timing arc sets
   READBACK cre_top.lef pass size 693.252 x 277.83 um, 1226 signal pins
   READBACK cre_top.v pass 329622 instances, 1226 ports
   READBACK cre_top_slow.spef pass 1232 unannotated drivers, 0 of them with a load; 0 partially annotated
   READBACK cre_top_pg.v pass 329622 instances, 1228 ports, 0 supply terminals unconnected
   READBACK cre_top.gds pass top cell cre_top, 49 layers, box (0.0, 0.0, 693.252, 277.83) um, LEF (0.0, 0.0, 693.252, 277.83) um
   HANDOFF VERDICTS PASS

All 20 views passed. The pins of the abstract, the ports of both netlists
and the pins of the three models agree at each level. No unannotated
driver has a load. In the slice they are the tree's 475 dummy loads, two
tie cells and the unused ``test_mode`` input. HO-2 shows the Liberty read-back
failing on a slow slice model cut inside a timing group
(tests/cases/handoff/cre_slice_slow_truncated.lib):

.. code-block:: text

   [ERROR STA-0164] .../cre_slice_slow_truncated.lib line 124, syntax error
   READBACK cre_slice_slow_truncated.lib fail read_liberty: STA-0164 (not read)
   [ERROR FLW-0961] Read-back failed: cre_slice_slow_truncated.lib
   make: *** [mk/handoff.mk:119: handoff-bad] Error 2

HO-4 read a slow slice SPEF cut after 19,999 of its 59,363 nets onto the
slice netlist, with the same script and settings as the read-back step.
It parsed, and the annotation check failed it:

.. code-block:: text

   READBACK cre_slice_slow.spef fail 39364 unannotated drivers with loads (39842 unannotated drivers, 39364 of them with a load; 0 partially annotated)

In a trial before HO-1 the slice netlist with supply pins was linked
through the slow Liberty, which left the four macros' VDD and VSS
unconnected, since the kit's macro model has no supply pins (STA-0201).
That netlist is therefore linked against the LEF masters alone.


4. What was not checked
=======================

- The mode SDCs are copied as committed and were not read onto the
  hand-off netlists. They source the sign-off command's sdc.tcl
  (/opt/signoff), which an integrator must have to read them.
- The timing models hold VDD and VSS as ordinary inputs without
  ``pg_pin`` groups, and the read-back sets them aside. They model the
  ``func`` constraints of the flow only.
- The GDS read-back checks the top cell, the layer count and the outline
  against the abstract, not the shapes. DRC and LVS of the same GDS files
  are sign-off's (S-SO-11, T-SO-7).
- The netlists were not compared with the sign-off netlists, and the
  netlists with supply pins were not checked against the layout.
- Only the Liberty and SPEF read-backs and the checksum check were seen
  to fail on a bad input (HO-2, HO-4, HO-3). The SPEF and checksum cases
  are not under tests/cases and have no make target, since they need the
  slice's views. The LEF, netlist and GDS read-backs were not seen to
  fail, nor was the count of timer warnings in the read-back logs.
- The views are those of the routed top of T-RT-4, which does not sign
  off. The top being built now will need ``make handoff`` again on its
  own results.


5. Grid description
===================

GD-1 wrote doc/grid_description.rst from
/var/cache/cre/b9/cre_slice/results/6_final.odb (S-ECO-4) and
/var/cache/cre/b8/cre_top/results/6_final.odb (T-RT-4). Straps, vias and
pins are read from the supply nets' shapes. The bump array is laid by the
flow's own bumps.tcl on the top's final database, whose table GD-1 wrote
again byte for byte equal to the final stage's power_sources.toml. The
figures below were cross-checked against the settings of the grid scripts.

==============================  =======================  ====================================  =====
Figure                          Database                 Setting                               Agree
==============================  =======================  ====================================  =====
Slice M5 width, pitch           0.120, 2.700 um          pdn.tcl: 0.120, pitch 2.7             yes
Slice M5 offsets VSS, VDD       0.300, 0.492 um          offset 0.300, spacing 0.072           yes
Slice M6 width, pitch           0.288, 5.400 um          0.288, pitch 5.4                      yes
Slice M6 offsets VSS, VDD       0.513, 0.897 um          offset 0.513, spacing 0.096           yes
Slice M5 over macros            0.900 um pitch           macro_straps.tcl: 0.900               yes
Slice M6 over macros            offset 3.213 um          half the pin pitch past the pins      yes
Rails M1, M2                    0.018 um, 0.540 um       0.018, pitch 0.54                     yes
Top M7 width, offsets           0.544, 2.000, 2.640 um   0.544, offset 2.000, spacing 0.096    yes
Top M7 column pairs             169.776 um pitch         slice column pitch                    yes
Top M6 offsets VSS, VDD         1.593, 1.977 um          on the slice pins (1.593 in a slice)  yes
Top M8 width, pitch             1.250, 2.700 um          pitch 5.4 / 2, width 2.7 / 2 - 0.1    yes
Top M8 offset VSS               1.110 um                 pair gap midway between slice pins    yes
Top M9 width, pitch, offset     2.000, 4.200, 1.000 um   2.0, 4.2, offset 1.000                yes
Top cut pitch V6, V7, V8        0.078, 0.078, 0.114 um   -cut_pitch 0.078, 0.078, 0.114        yes
Bumps                           14 x 6, 42 VDD, 42 VSS   50 um pitch, 25 um pads (config.mk)   yes
==============================  =======================  ====================================  =====

The slice's VSS has two more M5 straps over the macros than its VDD, the
straps that macro_straps.tcl adds near each macro's centre line where no
strap of that net lies within 0.2 um. The top's M6 and M8 offsets were
worked out from the lowest slice pins (slice origin at y 55.080 um) as the
top's pdn.tcl computes them. The via counts, the rails' cuts at the macros
and the bump map were not cross-checked.


6. Staged top of build MS-2
===========================

``make handoff`` and ``make grid-description`` ran again on the staged
top: the final database of build MS-2 (T-FIN-3, after its ECO stage
T-ECO-1) and the slice that MS-2 was built with, whose final results,
views and stage stamps come from build b11 (S-ECO-6). The inputs were
given as make variables (``HANDOFF_TOP_RESULTS``,
``HANDOFF_SLICE_RESULTS``, ``HANDOFF_SLICE_VIEWS`` and
``HANDOFF_BUILT_WITH`` on the b11 views, both ``HANDOFF_*_STAMPS`` on
MS-2's stamp folder, ``HANDOFF_CORES=2``), with the output and work
folders in a build folder of their own. No input had to be linked in: the
hand-off reads only the final database and GDS of each level and the
stamps of the stages top-finish, slice-eco-stage and slice-views. MS-2's
stamp folder has no top-synth stamp, and no step of the hand-off asked
for one.

The runs are listed below.

=====  ============================================================  =======  =======  =========
Run    Command                                                       Commit   Threads  Wall time
=====  ============================================================  =======  =======  =========
GD-2   ``make grid-description``                                     3375371  1        11 s
HO-5   ``make handoff``                                              33c68e2  2        906 s
HO-6   the slow model session's inputs again, with path reports      dd63117  2        about
       before and after the change below                                               5 min
HO-7   ``make handoff`` with that change, from empty folders         3494592  2        904 s
=====  ============================================================  =======  =======  =========

HO-5 passed every step and wrote 26 files of 1,688,243,532 bytes with
their manifest, but the slow model session's own report read setup
-247.2 ps and hold -434.9 ps, where sign-off's timing group reads -79.8 ps
of setup and met hold in ``func`` on the same database (SO-TIM-1). HO-6
found the cause on the path:

.. code-block:: text

   Startpoint: u_job_table.job_received[427]$_SDFFE_PP0P_ (clocked by clk)
   Endpoint: u_reg_block.axi_rdata[11]$_DFFE_PP_ (clocked by clk_reg)
                       2133.33 2133.33   clock clk_reg (rise edge)
                          0.00 2133.33   clock source latency
        1.38 25.98     0.00 2133.33 ^ u_clock_reset.u_register_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                               -247.23   slack (VIOLATED)

The session set the source latency of every clock to 0 after reading the
constraints. For the generated ``clk_reg`` that drops the tree from the
``clk`` port to the register clock gate (about 560 ps at SS), so every
path into the register block was timed as if its registers were clocked
that much early. With only the port clocks zeroed the same path meets by
246.9 ps, and the session reads sign-off's -79.8 ps (commit 3494592,
scripts/handoff_views.tcl). HO-7 wrote the folder again with the change.
Its three Liberty models, netlists, abstract and SPEF files are the same
byte for byte as HO-5's, so the change corrects the session's report and
not the views. The figures of each top session are listed below.

========  ==========================  ==========================
Corner    HO-5 setup / hold (ps)      HO-7 setup / hold (ps)
========  ==========================  ==========================
slow      -247.23 / -434.86           -79.75 / +18.48
typical   +53.97 / -341.44            +53.97 / +16.56
fast      +96.72 / -289.12            +96.72 / +4.16
========  ==========================  ==========================

The HO-7 slow setup figure is sign-off's (SO-TIM-1) and the flow's
(T-FIN-3), on the same worst path (slice 6's ``ret_valid`` into
``u_drain.lane_in_high[112]``). The hold figures come from the flow
constraints without input drivers and are not sign-off figures. HO-1's
hold figures in section 2 were read with the same zeroed latency and were
not read again.

The steps of HO-7 took the times below, from its times file (HO-5's differ
by a few seconds).

=====================  =======  =========
Step                   Verdict  Wall time
=====================  =======  =========
handoff-collect        pass     0 s
handoff-slice-netlist  pass     7 s
handoff-top-views      pass     673 s
handoff-readback       pass     221 s
handoff-manifest       pass     3 s
=====================  =======  =========

The folder holds the 26 files below and the manifest (12,849 bytes).

======================  ===========  =================================================
File                    Bytes        Source
======================  ===========  =================================================
cre_slice.gds           91,690,360   b11 slice views, equal to results/6_final.gds
cre_slice.lef           38,390       b11 slice views
cre_slice_CORNER.lib    216,124 to   b11 slice views, one a corner
                        216,381
cre_slice.v             12,580,147   b11 slice views
cre_slice_pg.v          16,307,953   written from the slice's 6_final.odb
cre_slice_CORNER.spef   107,073,835  b11 slice views, one a corner
cre_top.gds             330,814,498  MS-2's 6_final.gds
cre_top.lef             207,891      written from 6_final.odb, slow session
cre_top_CORNER.lib      909,822 to   written from 6_final.odb, one session a corner
                        912,853
cre_top.v               31,231,153   written from 6_final.odb, slow session
cre_top_pg.v            41,035,501   written from 6_final.odb, slow session
cre_top_CORNER.spef     279,903,706  extracted from 6_final.odb, one a corner
cre_*_MODE.sdc          2,282 to     constraints of the commit
                        5,861
======================  ===========  =================================================

Every slice view equals the b11 view that MS-2 was built with, the slice's
GDS view equals its final GDS, and past its date line the top's slow SPEF
equals MS-2's ``6_final.spef``. The manifest records the stamps as they
stand: the slice views from stage slice-views (commit 9a97d9a), the
slice's database from slice-eco-stage (fc905d6) and the top's from
top-finish (987103b), although MS-2's top stages ran on the content of two
commits (runs/top_closure.rst, section 15).

All 20 views were read back. The lines below are from HO-7's log.

.. code-block:: text

   READBACK cre_slice.lef pass size 157.68 x 105.84 um, 242 signal pins
   READBACK cre_slice.v pass 139429 instances, 242 ports
   READBACK cre_slice_slow.spef pass 495 unannotated drivers, 0 of them with a load; 0 partially annotated
   READBACK cre_slice_pg.v pass 139429 instances, 244 ports, 0 supply terminals unconnected
   READBACK cre_top_slow.lib pass cell cre_top, 1228 pins, 1636 timing arc sets
   READBACK cre_top.lef pass size 691.524 x 288.36 um, 1226 signal pins
   READBACK cre_top.v pass 375460 instances, 1226 ports
   READBACK cre_top_slow.spef pass 1588 unannotated drivers, 0 of them with a load; 0 partially annotated
   READBACK cre_top_pg.v pass 375460 instances, 1228 ports, 0 supply terminals unconnected
   READBACK cre_top.gds pass top cell cre_top, 49 layers, box (0.0, 0.0, 691.524, 288.36) um, LEF (0.0, 0.0, 691.524, 288.36) um
   HANDOFF VERDICTS PASS

Reading the top's models found that the 106 ``axi_*`` pins and
``irq`` carry no timing group at all, in HO-5 and HO-7 alike. Their
constraints count from ``clk_reg``, which is made inside the block, and
every arc of the models is related to ``clk`` (1,626) or ``tck`` (6), so
an integrator gets no setup, hold or output delay for the register port
from the views. The other pins without one are the supplies, the scan and
``test_mode`` pins (false paths in ``func``) and the 15 ``res_header``
bits tied low. HO-1's models have the same count of pins and arc sets and
were not read for this.

GD-2 wrote doc/grid_description.rst from the final databases of the b11
slice and of MS-2's top. The bump array was laid by the flow's bumps.tcl
on the staged die, and its table equals the sign-off configuration's
(``scripts/power_sources.py`` on it: ``POWER SOURCES PASS``, 1,743 VDD and
1,764 VSS points). The changes from GD-1 follow the staged floorplan and
the slice of S-ECO-6, and are listed below.

==============================  =======================  =======================
Figure                          GD-1 (T-RT-4)            GD-2 (T-FIN-3)
==============================  =======================  =======================
Top die (um)                    693.252 x 277.830        691.524 x 288.360
Lowest slice row y (um)         55.080                   65.880
Slice column pitch (um)         169.776                  169.344
Top M6, M8 offsets              unchanged                unchanged
First bump centre (um)          21.626, 13.915           20.762, 19.180
M9 supply pins, VDD and VSS     164 and 165              164 and 164
Top M7 column pair straps       4 VDD, 4 VSS             3 VDD, 4 VSS
Slice die (um)                  158.112 x 106.110        157.680 x 105.840
==============================  =======================  =======================

The slice rows moved up by 10.8 um, two periods of the 5.4 um M6 pitch and
four of the 2.7 um M8 pitch, so the offsets that pdn.tcl computes from the
slice pins are unchanged. The bump array is centred on the die at a 50 um
pitch. The first column's VDD strap of the centre pair (x = 101.144 to
101.688 um) would overlap the 10.8 um VDD strap at x = 100.648 to
101.192 um, and the database holds none there. At the core's east edge
(x = 689.856 to 690.272 um) the top also holds 40 short VDD shapes on M6
(0.276 x 0.288 um), which the description lists as one vertical strap,
and one 0.160 um M7 strap of each net from about y = 62 um to 287 um.
They were not traced to a setting of pdn.tcl.


7. Not checked on the staged top
================================

- What section 4 lists still holds: the mode SDCs were not read onto the
  netlists, the models carry the supplies as plain inputs, the GDS
  read-back checks the outline only, and the LEF, netlist and GDS
  read-backs have not been seen to fail.
- The register port has no arcs in the top's models (section 6).
- The slice in the folder is that of build b11 (S-ECO-6), which has not
  been through a sign-off run of its own. The slice that signs off
  (S-SO-13) is another build of the same RTL and outline.
- The top is not signed off (SO-TIM-1 is a partial run), so the folder
  holds the views of the best routed top, not of a signed-off one.
- No drop run was made on the staged grid, so the missing centre strap of
  the first column is not judged.

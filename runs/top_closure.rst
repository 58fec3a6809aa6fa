=========================================
Top closure: causes read on global routes
=========================================

The top's global route of the build of commit d397acb's content (T-GR-13:
setup -244.9 ps at SS over 655 endpoints, -24.2 ns, no hold miss) was read
once more by ``scripts/route_facts.tcl`` (run RF-1, one corner a session on
global-route parasitics, commit 317846f's script on the database of the
build folder). This record gives what it found for each class of miss, the
changes that followed and the trials that judged them on global routes.

1. Worst paths
==============

The worst setup paths at SS all run between the south band and the north
row of slices (RF-1):

======================================================  ==========  ===========
Path                                                    Slack (ps)  Row
======================================================  ==========  ===========
``u_ingress.drn_row[7]`` to slice 7 ``drn_row[7]``      -244.9      north
``u_ingress.drn_row[0]`` to slice 7                     -231.6      north
slice 1 ``ret_low[29]`` to ``u_drain.lane_in_low[93]``  -187.1      north
``u_drain.buffer_full`` to slice 1 ``ret_pop``          -185.1      north
slice 0 ``ret_low`` to ``u_drain.lane_in_low[24]``      -184.6      south
======================================================  ==========  ===========

Of the 655 endpoints that miss, 528 are drain registers (the lanes' return
inputs), 52 ingress registers, 44 ``res_payload`` outputs and 25 slice pins.
The path from slice 1's return is typical. The slice's output leaves 642 ps
after its clock pin, and the top then takes 661 ps through eight buffers:

.. code-block:: text

     1    7.20   37.54  642.00 1152.10 v g_slice[1].u_slice/ret_low[29] (cre_slice)
     1   20.67   27.95   36.03 1188.12 v place22657/Y (BUFx6f_ASAP7_75t_L)
     1    9.14   38.50  101.20 1289.32 v place22656/Y (BUFx3_ASAP7_75t_L)
     1   24.59   18.28   50.20 1339.53 v wire32146/Y (BUFx16f_ASAP7_75t_R)
     1   24.42   30.56  134.20 1473.72 v wire32145/Y (BUFx16f_ASAP7_75t_R)
     1   21.14   25.71   87.09 1560.81 v wire32144/Y (BUFx16f_ASAP7_75t_R)
     1   18.38   66.39   92.96 1653.77 v place22655/Y (BUFx3_ASAP7_75t_L)
     1   17.70   89.73   81.94 1735.71 v place22654/Y (BUFx2_ASAP7_75t_L)
     1    1.16   24.08   77.57 1813.28 v _166029_/Y (AO222x2_ASAP7_75t_SL)

The north row's worst input path, ``drn_row[7]`` into slice 7, carries
three hold buffers (95 ps) and six placement buffers ahead of the slice pin,
whose view asks 113 ps of setup.

2. North row routed round the south row
=======================================

Each net chain from a north-row pin to the first cell that is not a buffer
was followed through its buffers, and counted as crossing when one of its
nets has an M7 guide over a south-row slice (RF-1):

==============  ======  ===============  ==========  ================  ============
Bus             Chains  Crossing on M7   Round       Mean length (um)  Mean buffers
==============  ======  ===============  ==========  ================  ============
return          524     18               506         417               3.5
update          296     23               273         238               1.4
drain control   40      1                39          732               5.1
BIST            68      4                64          574               4.3
==============  ======  ===============  ==========  ================  ============

The cause is where the buffers stand, not the router's layer costs. Repair
puts a buffer on the straight line of its net, often over a slice, and the
legalizer takes it to the nearest free site, which is mostly in a gap
between two columns: 780 placement and repair buffers stood in the three
inner gaps and 692 in the row channel. A net into a buffer in a gap can
reach it only through the channel and down the gap, since over a slice the
top has M7 alone, which runs north and south. Slice 1's return above runs
from the channel at x = 120 um down the gap at x = 189 um to y = 116 um,
back up to the channel, east to x = 304 um, down the next gap and into the
band, about 1,100 um of guides for 340 um across and 130 um down. M7 keeps
its full capacity in the global route (no adjustment), and the top's M7
supply pairs (two 0.544 um straps every 10.8 um, ``pdn.tcl``) take about an
eighth of its width, so neither the layer costs nor the supply pairs are
what holds these nets off M7. Pin access in the 7.3 um row channel was not
examined on its own.

The flow now moves every movable cell that stands over a slice row or in a
gap straight up or down to the row channel, the band or the strip above the
north row, whichever is nearest, before each legalization
(``flow/cre_top/clear_gaps.tcl``), so that the chain's nets cross the
slices on M7.

3. Slice outputs and budgets
============================

The slice's flow constraints gave every pin 40% of the period outside and a
10 fF load. Its returns therefore left the slice late and weakly driven
(642 ps after the clock pin for ``ret_low[29]``, 666 ps and 291 ps of slew
for ``ret_high[50]`` on the routed top of T-SO-7). The top's worst path
through each group, south and north row, was (RF-1, slack in ps):

=================  =========  =========  ========================================
Group              South      North      Slice view (SS)
=================  =========  =========  ========================================
``ret_low``        -184.6     -187.1     clock to output up to 812 ps in the table
``ret_high``       -106.1     -88.8      up to 838 ps
``ret_valid``      -65.4      -30.1      up to 640 ps
``credit_return``  -66.7      -13.3      up to 619 ps
``drn_row``        +4.3       -244.9     setup 131 ps at the pin
``ret_pop``        +10.6      -185.1     setup 104 ps
``upd_row``        +123.7     -45.5      setup 149 ps
``bist_expect``    +95.3      -146.1     setup -118 ps
``bist_data``      +289.7     -48.8      setup -94 ps
``rst``            +216.0     -45.1      setup -66 ps
=================  =========  =========  ========================================

The slice's constraints now carry the top's figures by pin group as a
partition budget (``signoff/cre_slice.toml``, ``[[timing.port]]``, and the
slice SDCs of every mode): the returns (``ret_high``, ``ret_low``,
``ret_valid``, ``credit_return``) a 60 fF load and 60% of the period
outside, the drain, update-row and memory-test controls and the slice reset
65% outside, the other outputs a 20 fF load. The layout constraints ask 2%
of the period more than sign-off. The slice also repairs hold to 20 ps in
its flow and its routed ECO, against 10 ps before, for S-SO-11's +0.54 ps at
FF.

4. Clock depth
==============

Clock arrival at SS on global routes by sink group (RF-1, ps from the clock
edge at the port; slices at their clock pins, ahead of their own tree of
200 to 236 ps):

==================  ======  =======  =======  =======
Group               Sinks   Minimum  Mean     Maximum
==================  ======  =======  =======  =======
drain               14,096  498.1    717.4    843.3
ingress             1,125   667.2    691.6    728.8
job table           2,324   665.4    698.2    717.1
register block      170     726.4    730.1    733.4
BIST controller     69      667.5    682.0    714.8
TAP                 60      876.0    879.2    881.7
south row (pins)    4       534.7    572.9    623.2
north row (pins)    4       476.0    486.8    510.1
==================  ======  =======  =======  =======

Every group shares only the port, the clock multiplexer and the root buffer
(139 ps). The register tree then passes five delay buffers (123 ps), which
wait for the slices' branch, and eleven levels of the builder's tree
(430 ps); the slices' branch takes 90 ps for each 100 um leg, since its
nets ran on M2 to M4 (the platform's clock layers start at M4). With 5%
derates on about 580 ps of unshared tree on each side, a path between a
slice and the bands pays about 58 ps, and the contribution ports' 0 ps
minimum input delay asks its capture flops for about 70 ps of hold, which
the hold buffers of section 6 supply.

5. test_mode slew
=================

On global routes ``test_mode`` reached 883 ps of slew at slice 3's pin, 615
ps at the clock multiplexer's select and 580 ps at slice 5's (RF-1), since
the flow SDC holds it by case analysis and the resizer skips a constant
net. The global-route repair (``route_repair.tcl``) now lifts the case
analysis and frees the multiplexer for its ``repair_design``, as the
placement's resize step already did.

6. Hold buffers by cause
========================

Each hold buffer was followed through buffers to the first pin it serves
(RF-1, 11,847 buffers):

======  ================================================================
Count   First pin served
======  ================================================================
5,371   scan inputs of drain registers
1,909   data inputs of ingress registers (contribution capture)
519     the same, the buffer driven by the input port itself
344     scan inputs of ingress registers
340     slice ``upd_data`` pins
259     data inputs of drain registers
246     scan inputs of job-table registers
96      scan inputs of register-block registers
======  ================================================================

The scan links were threaded by location alone, so that about half of them
join two gated branches of the drain, whose skew the links then carry. The
top's scan flops are now threaded by clock branch first and by location
within each (``flow/cre_top/scan_stitch.tcl``). The contribution capture
flops stay at their pins; their buffers follow from the clock depth of
section 4.

7. Trials on global routes
==========================

Each trial ran placement (or the tree) to the global route with its hold
repairs, on the slice views of the signed-off slice (S-SO-11), and was read
by ``route_facts.tcl`` one corner a session. Figures at slow unless named;
``route_gate.py`` judged each.

=====  ==========================================================  ==========  ==========  ==========  =============  ==========
Run    Change from T-GR-13's flow                                  WNS (ps)    TNS (ns)    Endpoints   Hold buffers   Gate misses
=====  ==========================================================  ==========  ==========  ==========  =============  ==========
RF-1   none (T-GR-13)                                              -244.9      -24.2       655         11,847         setup, 18 slews
GK-1   cells off the slice rows, clock nets on M5 to M7,           -232.6      -20.3       668         11,666         setup, hold -6.9 ps
       test_mode repaired on global routes                                                                            at fast, 35 slews
GK-2   GK-1 and the top's scan flops threaded by clock branch      -228.9      -55.7       1,123       7,245          setup, 27 slews
GK-3   GK-2's placement, clock wires estimated on M6               -278.3      -50.5       1,059       7,034          setup, 31 slews
=====  ==========================================================  ==========  ==========  ==========  =============  ==========

Moving the cells off the slice rows took the legalizer's largest move from
53.5 um to 3.2 um (GK-1, placement), and the buffers that had stood in the
gaps now stand in the channel and the band. The chains still cross the
south row on M7 no more often than before (22 of 524 returns). Read on
slice 1's return, the global router now runs the net from a channel
buffer along the channel on M2 and down the next gap on M3, though the
same length over the slice on M7 is free: with the gaps open, it takes the
lower layers. Clock nets on M5 to M7 made the global-route hold repair at
fast small (480 buffers against 3,989 in T-GR-13), since the tree's routes
now match the estimates that it was balanced on.

Threading the scan flops by clock branch cut the drain's scan-input hold
buffers from 5,307 to 669 (GK-2). The total fell by 38%, but the ingress's
contribution capture flops took 3,513 (from 2,002): in that placement the
tree reached the ingress's registers at 687.6 to 916.7 ps, up to about
230 ps after the drain's mean of 676.0 ps, while the ports' budgets count
from the mean register, and one path carries nine hold buffers (270 ps)
ahead of its capture flop, which then misses setup by 47.5 ps (GK-2, path
to ``u_ingress.p0_payload[114]``). The capture registers' clock arrival
against the mean is therefore the cause of both their hold buffers and
their setup misses, and of the port-register skew that sign-off judges.

Estimating the clock wires on M6 (GK-3) made the tree no shallower (mean
register arrival 687.5 ps against 680.7 ps, five delay buffers against six
at the root) and spread it wider, so it is not kept.

The tree builder's level balancing across clock gates (``-balance_levels``,
GK-5, on GK-1's placement) built the same tree: 17 delay buffers taken out,
a mean register arrival of 546.1 ps ahead of the root delay and six root
delay buffers, as in GK-1. The run was stopped after the tree and the
option is not kept.

Cutting every lower layer of the three inner gaps to a fifth of its
capacity over their whole height (GK-4, on GK-1's tree, with slew and load
repaired again after the hold repair) left the global route with overflow
after its 30 extra rounds, and the route stopped (GRT-0116). The last
congestion report holds only horizontal overflows of one track, all where
the row channel crosses a gap (for example 191.52 to 192.09 um across,
162.45 to 163.02 um up): the cut had also taken the channel's own tracks
there. The next trial (GK-6) cuts only M3 and M5, and only beside the
slice rows.

GK-6 cut only M3 and M5 of the gaps beside the slice rows and repaired slew
and load again after the hold repair. The kernel stopped it for memory in
its global-route repair, beside the slice's grid stage, and it has no
figures. GK-7 ran the same flow with the top's scan flops threaded again by
clock leaf once the tree was built (``scan_restitch.tcl``), from GK-1's
placement:

========================================  ==========  ==========
Figure at slow, global routes             GK-1        GK-7
========================================  ==========  ==========
setup WNS                                 -232.6 ps   -272.0 ps
setup TNS                                 -20.3 ns    -50.2 ns
setup endpoints                           668         715
hold buffers in all                       11,666      7,644
of them on the drain's scan inputs        5,307       1,328
hold buffers of the tree's repair         7,147       3,828
slew or load violations, slow and fast    24, 11      6, 4
return chains crossing on M7              22 of 524   64 of 524
M7 use in the global route                2.27%       6.54%
========================================  ==========  ==========

The cut gaps send three times as many return chains across the south row
on M7, with no overflow, but setup read worse: slice 1's ``ret_high[16]``
now passes two buffers of about 200 ps each (``wire28804``, ``place22966``)
on its way to ``u_drain.lane_in_high[80]`` (-272.0 ps). Which of the two
changes costs the setup was not separated, since GK-6 was lost. Threading
by leaf after the tree halves the hold buffers of the tree's repair and cuts
the drain's scan-input buffers by three quarters without moving any cell,
and the repair after the hold repair leaves a tenth of the slews. The flow
keeps these two and not the gap cut (commit 5f97566); the route gate
judges the next build's global route before its detailed route.

8. Where the top stands
=======================

No trial comes near the route gate: the best global route (GK-1) misses
setup by 232.6 ps at slow, on the returns into the drain lanes and on the
drain and update controls into the north row. The slice built with the
top's budgets (runs/slice_budgets.rst) leaves its returns about 250 ps
earlier, which these trials, built on the earlier slice's views, do not
yet show. The north row's staging registers are written and reviewed on
the RTL but are not in the design yet (section 9).

9. Staging registers for the north row
======================================

With setup still 232.6 ps short on global routes after the changes above,
staging registers for the north row's buses were written in the top's RTL
(a stage for each north slice on the update and drain bus, the credit
return, the return pop and data, the BIST controls and fail bits and the
slice reset, with three hold entries, eleven credits for north slices and
a three-entry return buffer beside the drain). On the RTL the top bench
passes 15 of 15 runs (419.2 Gb/s), the slice bench 14 of 14, coverage
stays at 100% and the mutant bars are met (28 of 30, 19 of 20), the
latency script gives 13 cycles in the south row and 14 in the north, and
``make model`` passes (runs RS-1 to RS-11, recorded with the change on the
branch ``stage``). A reviewer with no part in the
change read it against the requirements and the specification and found
no function fault, but two medium findings (the row channel holds about
470 um2 of rows a column against 254 um2 of stage logic before scan and
repair, and no bench run resets the core or starts BIST while a stage
holds bundles) and three low ones. The change is therefore not in the
design: its placement has to be decided and its reset case added before
it is built and judged on a global route.


10. North row staging on global routes
======================================

The staging registers were merged into the design after the reset case of
review finding R4 was written (runs RS-12 on, runs/north_stage.rst). The
first layout of the staged top (ST-1) ran on the slice of S-ECO-5, with
every flop that faces a north slice's pins locked in the row channel under
its pin before the full global placement: the flops that drive the slice's
inputs, with their inverters, and those that its outputs drive directly
(1,236 cells). After the tree and its repair the top met setup at slow
(+0.22 ps, hold +11.5 ps), against -38.1 ps for the unstaged top at the
same point (T-CTS-12). The global route then read:

==========================================  ==============
Figure on global routes                     ST-1
==========================================  ==============
overflow                                    0
setup WNS at slow                           -264.8 ps
setup TNS at slow                           -112.7 ns
setup endpoints at slow                     1,219
hold WNS at fast                            -94.7 ps (104)
slew, load or fanout misses, slow and fast  33, 26
hold buffers in all                         8,850
M7 use                                      2.10%
==========================================  ==============

Two causes account for it, read on the paths of route_facts.tcl.

1. 993 of the setup endpoints are the stage's hold entries. Their write
   enables come from the send decision, whose input is the flop that
   captures the slice's credit return. Locked in the channel, that flop
   pulled the send logic with it, and the enables crossed the south row
   to the entries in the band::

     g_column[1].u_north_stage.credit_return[1]$_DFF_P_/CLK    829.54
     wire32614/Y (BUFx16f_ASAP7_75t_R)                 185.79  1162.74
     _200199_/Y (NOR2x2_ASAP7_75t_SL)                   61.07  1740.42
     g_column[1].u_north_stage.held[0][105]$_DFFE_PP_/D        1962.55
     slack (VIOLATED)                                          -264.82

2. The same launch clock is 136 ps later than the capture clock. The row
   channel's leaf buffers hang from branch buffers in the south band, and
   the hold sessions' incremental route, which did not set the clock
   layers again, had routed those branches on M2 and M3 through a column
   gap: ``clknet_6_31_0_core_clk_regs`` reached its six leaf buffers with
   722 ps of slew, and each leaf took 164 to 292 ps. The hold misses at
   fast are the capture flops in the channel behind such leaves
   (``ret_low[7]`` -94.9 ps). The whole route run again with the clock
   layers set put that net on M5 and M6 and left hold at -35.1 ps on 44
   endpoints.

The build that follows keeps the lock only for the flops that drive the
north slices' inputs, leaves the capture flops to the placer (the slice's
output budget, 60% of the period outside it, covers a flop on either side
of the south row), and has route_hold.tcl set the route's layers again
(commit e4d3aff). A trial with no lock at all (ST-2) ran beside it.

Both trials ran on ST-1's synthesis and floorplan, with the route's layers
set again in the hold sessions:

==========================================  ==========  ==========
Figure                                      ST-3 lock   ST-2 none
==========================================  ==========  ==========
setup WNS after the tree, slow              -10.9 ps    -3.6 ps
hold WNS after the tree, slow               +17.3 ps    +2.4 ps
repair buffers on global routes             738         551
hold WNS at fast before its repair          -109.7 ps   -11.0 ps
hold endpoints at fast before its repair    115         14
hold buffers of that repair                 945         330
==========================================  ==========  ==========

In ST-3 the misses at fast were the flops at the slice's inputs, such as
``g_column[1].u_north_stage.slice_upd_data[37]``, whose leaves in the
channel hang from branch buffers in the south band. ST-3 was stopped after
that session to free its threads. With nothing locked the build's flow
follows ST-2 (commit 9a97d9a).

ST-2 went on to the route gate:

==========================================  ==========
Figure on global routes                     ST-2
==========================================  ==========
overflow                                    0
setup WNS at slow                           -69.7 ps
setup TNS at slow                           -7.7 ns
setup endpoints at slow                     461
hold WNS at slow, at fast                   +13.2 ps, +10.0 ps
slew, load or fanout misses, slow and fast  3, 2
==========================================  ==========

The gate refused it for setup and for three slews of 324 to 354 ps on
capture flops of the returns in the channel. The endpoints that miss, by
register group:

==========================================================  =========  ==========
Endpoints                                                   Count      Worst (ps)
==========================================================  =========  ==========
slice 7's ``bist_expect``, ``bist_address``, ``bist_read``   4          -69.7
drain lane inputs (``lane_in_high``, ``lane_in_low``)       170        -52.9
drain lane outputs and selects                              102        -48.9
stage hold entries (``held``)                               116        -45.6
``res_payload`` outputs                                     67         -22.6
==========================================================  =========  ==========

The worst path starts at one flop, ``g_column[1].u_north_stage.slice_bist_expect``,
that drives the ``bist_expect`` pins of all four north slices: the four
stages' memory-test and reset registers hold equal values, and synthesis
merged them, so the path runs through six buffers across the array
(730 ps). The stage now keeps these registers apart with a keep attribute
on their blocks (commit 5361d81). The drain's lane inputs are paths from
a south slice's ``ret_valid``, which leaves the slice 437 ps after its
clock pin, through the drain's selection logic and a fanout of 84 to the
lane registers; the south row has no stage. The setup after the tree was
-3.6 ps, and no session repaired setup on global-route parasitics, which
cost the 66 ps. The build after ST-2 repairs setup at slow on the global
routes in a session of its own before the hold sessions (commit 20da5e8).

That session was tried on ST-2's routed database (ST-2S, after its hold
sessions). Its first form stopped after 200 rounds at -43.6 ps::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (236, 88) usage=65534 limit=3300

The usage had wrapped below zero while the repair removed buffers (seven by
then). With buffer removal left out (commit 3c47b61) the session ran to
its end, resized 196 cells (166 of them to a faster threshold voltage) and
added 19 buffers:

==========================================  ==========  ==========
Figure on global routes                     ST-2        ST-2S
==========================================  ==========  ==========
setup WNS at slow                           -69.7 ps    -6.8 ps
setup TNS at slow                           -7.7 ns     -0.01 ns
setup endpoints at slow                     461         5
hold WNS at slow, at fast                   +13.2 ps,   +13.2 ps,
                                            +10.0 ps    +2.7 ps
slew misses, slow and fast                  3, 2        5, 2
==========================================  ==========  ==========

The gate still refuses ST-2S for its slews, all on capture flops of north
slices' returns that the placer put in the south band away from their
pins, for example ``g_column[3].u_north_stage.ret_high[57]`` at (615, 48) um
fed by a buffer in the channel at (532, 176) um through 35 fF of wire
across the south row (358 ps against 320 ps at slow).


11. The staged top built through the stages
===========================================

The build stages ran the staged top on commit 3c47b61 from the slice stages
that build b11 had stamped (the slice's ECO stage without pin access,
section 12). With the route gate set to print only (ROUTE_GATE=0), so that
the decision could be made on its figures while the detailed route ran:

===========  ==========================================================  ========
Run          Result                                                      Time
===========  ==========================================================  ========
T-SYN-16     140,671 cells, 17,064 um2 (126,480 before the staging)      182 s
T-FP-14      die 691.524 x 288.360 um (199,408 um2)                      80 s
T-PL-14      placed, nothing locked in the channel                       814 s
T-CTS-13     setup +0.01 ps, hold +16.9 ps at slow after the repairs     1,310 s
T-GR-14      gate: setup -62.0 ps at slow (255 endpoints), hold +23.7    about
             ps at slow and +9.7 ps at fast, 8 and 7 slews, no overflow  35 min
===========  ==========================================================  ========

The die is 3.5% over the goal of 192,700 um2: the staging adds about
14,000 cells, and the floorplan sizes the south band at 40% of its area,
so the band grew by 10.8 um. The row is in signoff/pending.

On the global routes the repairs went as follows at slow:

============================================  ==========  ==========
Session on global routes                      WNS (ps)    Endpoints
============================================  ==========  ==========
after the route and its slew repair           -61.9       187
after the setup session                       -12.2       3
after the hold sessions (gate)                -62.0       255
setup session again after them (OF-S)         -9.2        20
============================================  ==========  ==========

The hold session at fast put 1,394 buffers on the paths from the
contribution port into the ingress (``u_ingress.p0_payload``, min input
delay 0), which it cannot see miss setup at slow, and these paths, with the
drain's output selects (``select_zero``, ``select_one``), made the -62 ps.
Repaired once more at slow after the hold sessions (OF-S, on a copy of the
database), setup came to -9.2 ps with hold still met at both corners
(+23.7 ps slow, +1.6 ps fast). The flow now runs the setup session after
the two hold sessions (commit f9e0e07).

The 20 endpoints left in OF-S are the drain's output selects (9),
``res_payload`` outputs (6, -9.2 ps at worst) and the contribution port's
paths into the ingress (5); the drain's lane inputs from the south slices'
returns, -52.9 ps in ST-2, now meet (+9.1 ps at worst).

OF-S still misses the gate on slews: eight at slow and five at fast, the
worst at a leaf clock buffer's input (``clkbuf_leaf_119_core_clk_regs``,
401 ps at slow) and the rest on north return wires across the south row
(up to 342 ps), as in ST-2S. The merged memory-test flop of ST-2 is gone:
no slice pin is among the endpoints that miss.

The build's detailed route of T-GR-14 was stopped once OF-S had shown the
better database, and OF-S's global route is being routed as a trial
(OF-R) to read how setup and the slews move from global routes to the
extracted route. That trial is outside the build stages.


12. The slice's ECO stage in build b11
======================================

The slice stages were run again in build b11 on the content of f6614a3
(the retry of routes past a pin without access had changed an input of
every slice stage). Synthesis to the grid stage passed. The ECO stage then
stopped twice at the same point, in its hold repair, with a segmentation
fault in the detailed router's pin access::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     8# drt::FlexPA::genInstRowPattern(...)

The ECO session runs pin access before its global route, and the
incremental route then computes pin patterns again for each cell that the
repair adds. The build's ECO stage (``slice-eco-stage``, mk/slice_eco.mk)
now runs the same ECO with pin access left out of that session
(flow/eco/eco_no_access.tcl). It passed in 2,227 s (S-ECO-6): 61 hold
buffers, 2,297 nets routed again, and on the ECO's own timing setup
-14.4 ps to +10.2 ps and hold +11.0 ps to +20.0 ps at the ECO's margins.
The slice's views were then written from it (stage slice-views). The slice
of this build has not been signed off by itself: its RTL, constraints and
flow inputs are those of S-SO-13's slice, but the ECO session differs.

CI on clean clones with an empty HOME passed on fc905d6 (CI-14, 28.3
minutes beside layout runs), 8e2fb94 (CI-15, 19.9 minutes) and c4af6cd
(CI-16, 24.6 minutes beside a detailed route).


13. From global route to the extracted route
============================================

OF-R routed OF-S's global route in detail (outside the build stages, twelve
threads, 7,857 s), filled it and wrote the final report. Its extraction
(route_facts.tcl with the final SPEF, one corner a session) against OF-S's
global-route estimate on the same netlist:

==========================================  ==========  ==========
At slow                                     OF-S (GR)   OF-R
==========================================  ==========  ==========
setup WNS (ps)                              -9.2        -95.3
setup endpoints that miss                   20          475
hold WNS at fast (ps)                       +1.6        -7.6
slew or load misses, slow / fast            8 / 5       471 / 380
==========================================  ==========  ==========

The detailed route left 4 metal-spacing violations on M2 at slice 6's edge.
Of the 475 endpoints, 292 are the drain's lane inputs, 76 the contribution
port's paths into the ingress, 32 ``res_payload`` and 21 the north stage's
hold entries. The worst (slice 0's ``ret_valid`` into
``u_drain.lane_in_low[124]``, -95.3 ps) took 71 ps more in its data path at
the top than on global routes, and its capture clock, on the register tree,
arrived 26 ps earlier while the slice's branch was 18 ps later.

Eleven nets read from both databases (``report_net``; wire capacitance in
fF, global-route estimate against extraction):

==================================================  ======  ======  ==========
Net (load pin)                                      GR      OF-R    Guides
==================================================  ======  ======  ==========
north stage ``ret_high[35]`` of column 3            29.2    46.9    M1-M3
``place19419/A``                                    32.9    44.8    M1-M3
slice 7 ``upd_data[56]``                            40.6    55.3    M1-M5
slice 5 ``rst``                                     39.6    63.9    M1-M6
``_107791_/A``                                      39.6    56.4    M1-M5
north stage ``ret_low[38]`` of column 0             47.8    58.7    M1-M4
``clkbuf_leaf_119_core_clk_regs/A`` (clock)         66.3    58.5    M1-M6
``place15230/Y`` (60 loads, drain)                  19.7    20.8    M1-M4
``_113665_/Y`` (drain)                              23.8    29.3    M1-M4
``place19544/Y`` (drain)                            25.1    27.3    M1-M4
``clock_slice_half_0/Y`` (clock)                    36.6    42.0    M1-M7
==================================================  ======  ======  ==========

The six nets that cross the south row read 23 to 62% more capacitance once
routed: their guides lie on M1 to M6 only, so they cross through the 12 um
gaps between the south row's columns, where the routed wires run side by
side. The north stage's ``ret_high[35]`` went from 250 ps of slew on the
global route to 643 ps. The drain's nets in the band read 6 to 23% more.
Over the 142 loaded nets of the worst slice-pin paths of both databases the
median ratio was 1.065 and the wire delays summed 15% more (675 against
775 ps).

Changes made for it, judged below:

- The global route gives the lower layers (M2 to M6) a tenth of their
  capacity in the three gaps over the south row (global_route.tcl,
  ``narrow_south_gaps``), so that most nets that cross the row take M7
  over it, as the specification's section 8.2 has them. No slice pin lies
  in a gap. With no capacity at all (commit 5b454cf, trial GC-1 on the
  tree of T-CTS-13) the first global route passed with no overflow and M7
  at 6.3% use (against about 3% before), but the incremental route after
  the route's slew repair stopped with GRT-0232 on one repair net routed
  across a gap, so a track a gap cell is left.
- The setup session on global routes repairs to 20 ps over met
  (``ROUTE_SETUP_MARGIN``), for the capacitance that the band's nets gain.
- The top's ECO has a session of its own (flow/top_eco/eco_top.tcl): the
  common ECO session routes the database globally first, which on the
  routed top took none of its nets with pin access left out, so that its
  slew repair saw none of the 471 misses and its incremental route then
  stopped with GRT-0232 (trial OF-E on OF-R). The top's session reads the
  extraction, opens an incremental route with the top's route settings,
  repairs slew, load, setup and hold, legalizes, takes the wires off every
  changed net and routes those again.


15. Build MS-2: make signoff with the gaps narrowed
===================================================

``make signoff ROUTE_GATE=0`` started on commit 5b454cf from the slice
stages that build b11 had stamped (all nine reused). The top's stages to
the tree ran on that commit's content; the route stage started after
commit 3bfee76 had narrowed the gaps to a tenth of their capacity, and ran
on its content. The route gate was set to print only, so that the routed
top and its sign-off figures come from this build whatever the gate reads.

===========  ==========================================================  ========
Run          Result                                                      Time
===========  ==========================================================  ========
T-SYN-17     140,671 cells, 17,064 um2 (as T-SYN-16)                     190 s
T-FP-15      die 691.524 x 288.360 um (199,408 um2)                      90 s
T-PL-15      placed                                                      935 s
T-CTS-14     setup +0.01 ps, hold +16.9 ps at slow after the repairs     1,239 s
             (as T-CTS-13)
T-GR-15      gate: setup -22.6 ps at slow (18 endpoints), hold -2.2 ps   about
             at slow (1) and -14.7 ps at fast (17), 11 and 10 slews, no  26 min
             overflow, M7 at 5.4% of its capacity
===========  ==========================================================  ========

On the global routes the sessions went as follows at slow:

============================================  ==========  ==========
Session on global routes                      WNS (ps)    Endpoints
============================================  ==========  ==========
after the hold session at fast                n/a (1)     n/a
after the hold session at slow                -76.9       682
after the setup session (20 ps margin)        -22.6       18
============================================  ==========  ==========

(1) The hold session at fast reads setup at the fast corner only
(+107.3 ps).

The fast hold session put 953 hold buffers in; the setup session at slow,
repairing to 20 ps over met, then left 17 hold misses at fast (-14.7 ps),
which the gate counts, and the route's slews were 11 at slow and 10 at
fast, the worst again at the leaf clock buffer ``clkbuf_leaf_119``
(459 ps against 320 ps) and the rest on the north stages' return inputs
(up to 350 ps).

How the nets between the south band and the rows above it cross the south
row, by bus, on the global routes of OF-S and of T-GR-15
(scripts/crossing_facts.tcl; a net with guides of two kinds counts under
both):

=====  =============  =============  =============  =============
Bus    Nets           On M7          Through gaps   Round west
=====  =============  =============  =============  =============
ret    453 / 465      83 / 252       241 / 219      82 / 78
upd    212 / 214      38 / 85        144 / 118      1 / 1
drn    9 / 13         4 / 6          7 / 8          0 / 0
bist   6 / 7          0 / 3          4 / 4          0 / 0
other  188 / 176      10 / 40        131 / 106      6 / 5
=====  =============  =============  =============  =============

With a tenth of the gaps' capacity the crossings on M7 nearly tripled (135
to 386), but 455 still go through the gaps (527 before).

scripts/crossing_facts.tcl fails on a database without global routes:
on T-CTS-14's database (``4_cts.odb``) it found 901 crossing nets and no
guides, printed "no global route to read" and exited with status 1, writing
no table.

Two ways to close the gaps entirely were tried on T-CTS-14's tree:

- GC-2: no capacity in the gaps below M7 and a hard placement blockage
  over each gap, so that legalization could not put a cell back there. The
  route's slew repair then stopped in its check of the placement
  (DPL-0033): the gap rows' fixed end caps stand under the blockage.
- GC-3: no rows in the gaps at all (``MACRO_ROWS_HALO_X`` of 6 um, against
  gaps of 11.7 um) and no capacity in them below M7, from the floorplan on
  (branch ``gc2``), three threads; running when this section was written.

The detailed route (T-RT-6) took 1 h 49 min and left 8 violations. On
its extraction (route_facts.tcl with the ECO stage's SPEF, one corner a
session):

==========================================  ==========  ==========
At slow                                     T-GR-15     T-RT-6
==========================================  ==========  ==========
setup WNS (ps)                              -22.6       -99.6
setup endpoints that miss                   18          438
hold WNS at slow (ps)                       -2.2        -17.6
slew or load misses at slow                 11          524
==========================================  ==========  ==========

Of the 438 endpoints, 347 are the drain's lane inputs (``lane_in_low``
184, ``lane_in_high`` 163), 42 the north stages' inputs, 16 the drain's
output selects and 11 ``res_payload``. The worst (slice 6's ``ret_valid``
into ``u_drain.lane_in_high[225]``, -99.6 ps) runs through a BUFx5 that
drives 53 loads over 46.6 fF in 181 ps. The worst slews are again north
returns into their stage registers (611 ps). Narrowing the gaps left the
difference between the global route and the extraction where it was
(77 ps here, 86 ps in OF-R): most of it is in the band, not in the gaps.

The ECO stage's session at slow (flow/top_eco/eco_top.tcl) read the same
-99.6 ps, repaired 575 endpoints and 1,270 nets, and reached -15.1 ps at
slow with hold +10.1 ps on its estimates (changed nets from placement
estimates) before routing the changed nets again.


16. The global-route estimate scaled to the extraction
======================================================

The estimate on global routes reads the platform's layer RC. The routed
top's extraction exceeds it, mostly in the band (section 15). The route
facts of T-GR-15's database were read again with the layer RC of M2 to M7
scaled, and compared with the extraction of the same netlist routed
(T-RT-6), at slow:

=====================================  ==========  ==========  ==========
Estimate of T-GR-15's database         WNS (ps)    Endpoints   TNS (ns)
=====================================  ==========  ==========  ==========
platform RC (T-GR-15)                  -22.6       18          -0.23
1.0 R, 1.15 C (CAL-1)                  -33.8       218         -2.53
1.1 R, 1.2 C (CAL-2)                   -70.6       606         -14.56
extraction of the route (T-RT-6)       -99.6       438         -16.61
=====================================  ==========  ==========  ==========

The global-route sessions, their slew repair and the route gate now scale
M2 to M7 by 1.1 in resistance and 1.2 in capacitance
(flow/cre_top/route_rc.tcl, ``ROUTE_RC_SCALE_R`` and ``ROUTE_RC_SCALE_C``
in the top's configuration), once a session, after the layer RC is set.
CAL-3 ran them on T-CTS-14's tree (gaps at a tenth, two threads): the
fast hold session put in 455 hold buffers (953 in T-GR-15), the slow hold
session read -125.8 ps over 1,240 endpoints on the scaled estimate, and
the setup session at slow (20 ps margin) brought it to -39.7 ps over 58
endpoints (0.96 ns of TNS), against -70.6 ps and 14.6 ns for T-GR-15's
database on the same estimate. The gate refuses CAL-3 as well: setup
-39.7 ps, hold -3.8 ps at slow (7 endpoints) and -14.9 ps at fast (48),
27 and 25 slews. CAL-3 has not been routed in detail, so whether the
scaled estimate predicts its route is not yet shown.


17. MS-2's ECO and final stages
===============================

The ECO stage (make top-eco, flow/top_eco/eco_top.tcl) ran on T-RT-6's
database in 7,460 s, one corner a session, each from its own extraction:

==========================================  ==============  ==============
Session                                     slow            fast
==========================================  ==============  ==============
input: setup WNS / hold WNS (ps)            -99.6 / -14.5   +103.2 / -12.4
slew repair                                 270 buffers,    70 buffers,
                                            604 nets        441 nets
setup repair                                575 endpoints   none needed
hold repair                                 none needed     295 buffers
on its estimates after repair (ps)          -15.1 / +10.1   +92.0 / +10.0
nets routed again                           1,270           2,473
violations left by the detailed route       6               6
==========================================  ==============  ==============

The final stage (T-FIN-3) then extracted the whole top again. On that
extraction (route_facts.tcl with the final SPEF, one corner a session):

==========================================  ==========  ==========
At slow                                     T-RT-6      T-FIN-3
==========================================  ==========  ==========
setup WNS (ps)                              -99.6       -79.8
setup TNS (ns)                              -16.61      -17.34
setup endpoints that miss                   438         456
hold WNS at slow (ps)                       -17.6       +22.8
slew or load misses at slow                 524         457
==========================================  ==========  ==========

The ECO gained 20 ps of WNS and mended hold at slow, but its estimate of
the changed nets (placement RC) was again short of their extraction: the
repaired -15.1 ps came out at -79.8 ps, with more endpoints and TNS than
before. Of the 456 endpoints, 378 are the drain's lane inputs and 49 its
output selects. The worst path (slice 6's ``ret_valid`` into
``u_drain.lane_in_high[112]``) leaves the slice 447 ps after its clock pin,
and its wire to the drain's valid logic, 38 fF behind a BUFx16f, takes
about 230 ps to the AND4 that qualifies it: the drain's selection logic
sits near the array's middle, up to 300 um from the outer south slices'
pins. The worst slews after the ECO are on nets to and from the north row
(slice 5's ``drn_valid`` 905 ps, ``upd_data[51]`` 778 ps, north stage
return inputs 772 ps), nets that the ECO routed again.

The build's bump comparison failed after the final stage: the staged die
moved every bump point (1,743 VDD and 1,764 VSS points unmatched). The
configuration's table was written again from MS-2's final database
(commit 55638d0) and the comparison passes on it. MS-2's sign-off run was
stopped once the final stage had ended, since the slice's and the top's
whole runs (2 h 52 min in MS-1) could not end within the working time
left; sign-off's timing group was run on the top by itself instead
(SO-TIM-1, below).

Sign-off's timing group on MS-2's final top (SO-TIM-1: ``signoff run
signoff/cre_top.toml --only timing`` with its own output folder, eight
jobs, on the build's checkout, which holds the final files; not a
sign-off run). The checks that had ended when this was written:

==============  ==========  ====================================================
Check           Result      Sign-off's own line (worst)
==============  ==========  ====================================================
parasitics      pass        3 of 3
corners         pass        14 of 14
slack           open        setup func/mbist SS -79.8 ps, 452 endpoints, 17.31 ns
                            in all (slice 6 ``ret_valid`` to
                            ``u_drain.lane_in_high[112]``); output setup
                            -8.9 ps on 4 ``res_payload`` outputs; hold in shift
                            -46.7 ps at SS, -61.1 ps at TT, -65.6 ps at FF
                            (``u_mbist.fail_map[15]`` to ``u_tap.dr_shift[17]``,
                            10, 13 and 68 endpoints); hold in func and mbist met
electrical      open        slew over 0.32 ns on 356 pins at SS, 278 at TT, 258
                            at FF, worst 0.772 ns at a north stage's
                            ``ret_low[1]`` input
==============  ==========  ====================================================

Sign-off's setup figure equals the flow's on the final extraction
(-79.8 ps). The clocks, sdc, constrained and exceptions checks had not
ended. The shift-mode hold misses are the TAP's capture of the memory-test
status, which the static crossing entry in the configuration describes
(MBIST_STATUS is captured on ``tck`` only while ``clk`` is stopped); they
are timed here as a path all the same.

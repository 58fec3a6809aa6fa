# Agena-CRE

Agena-CRE is a compensated-precision FP32/FP64 reduction engine for the
collective-offload path of a network interface. It folds 512-bit
contribution beats into double-word (high, low) accumulators with a
two-sum, an error fold and a fast two-sum, and returns the renormalized
pairs on a 512-bit results port. It is built in ASAP7 at 937.5 MHz (SS,
0.63 V, 100 C) as eight copies of one hardened slice, `cre_slice`, each with
four 128x64 register-file macros, under a top level, `cre_top`, that holds
the ingress, the job table, the drain, the AXI4-Lite register port, memory
BIST and the test access port.

<img src="runs/cre_slice_route.png" width="480" alt="cre_slice after routing">

*The slice after routing and its timing ECO (runs S-RT-4, S-ECO-1): the
four register-file macros stacked in pairs against the west and east
edges, the pins along the south edge.*

The design is **not signed off**: the slice is, the top is not.

The slice ends in **SIGNOFF PASS** under the locked limits (S-SO-15 on
build b13, on which the top below is laid out, 28 checks; S-SO-17 on build
b15 and S-SO-19 on build b17 at commit 5eb54f7 gave the same figures, and
S-SO-18 on build b16 passed with setup +9.6 ps and hold +13.4 ps): setup
+3.4 ps at SS, hold +12.9 ps
and a die of 16,689 um2 within its 16,700 um2 goal. Over the steady part
of the random-address workload run it draws 63.14 mW, with a static drop
of 0.357% on VDD and 0.370% on VSS against 0.45% (3.13 and 3.23 mV at 1.25
times peak), resting on the estimated macro power.

The top of build b13, laid out on that slice (synthesis T-SYN-20 with
140,269 cells, detailed route T-RT-8 with no violation, final stage T-FIN-5
without an ECO), ends in **SIGNOFF FAIL** (T-SO-10, commit 63f140f). 25
checks pass, among them gatesim, crossings, equiv, rtl, lvs, drc, routing,
levels and ir (1.595% on VDD and 1.008% on VSS against 1.7%, 582.6 mW in
all). These items are missed:

| Item | Figure (T-SO-10) |
|---|---|
| Setup, SS | -55.8 ps, 306 endpoints (slice 0's `ret_valid` into the drain's lane input registers) |
| Output setup | -42.1 ps, 157 `res_payload` outputs |
| Hold, func | -19.2 ps at SS (`ctb_payload[228]` into the ingress) |
| Hold, shift | -62.0 ps at SS (the register port's AXI inputs) |
| Clock slew, TT | 85.8 ps against 60 ps on the TAP start synchronizer |
| Slew | over 320 ps on 94 pins at SS, 76 at TT and 77 at FF |
| Goals | die 199,408 um2 against 192,700 um2, throughput 362.6 Gb/s against 400 |

Each has its row in `signoff/pending` with its figure and cause. The run
failed rather than ended open because the slew at TT and FF had no row
and two port-skew rows covered nothing. On the corrected rows (commit
4ec2afa) the slack and electrical checks end OPEN on the same database
(T-SO-11), and no whole run has been made on them.
Main's top has changed since build b13 to mend the setup, output-setup
and shift-hold misses: the drain's lane input registers load on every
advance, so that slice 0's `ret_valid` no longer reaches their 529 enables
(commit 4f182a7); the top flow repairs hold in shift on the global routes
(commit 567c0c4); and for the output paths the flow sets the results pins in bit order across
their window, takes synthesis's buffers off the read selects and holds the
flops that capture `res_ready` at its pin (commit 9d67936; trials TV-5 and
TV-7 on one netlist and floorplan: the results outputs' worst slack at slow
on placement from -1.2 to +71.9 ps, `res_ready`'s from +48.4 to +41.7 ps).
Build b15 laid out the top at 9d67936: its placement met setup by
40.9 ps at slow with ideal clocks (T-PL-17), its tree by 0.05 ps (T-CTS-19),
and its global route read -1.9 ps at slow on the scaled estimate with hold
-11.1 ps at fast and 12 slew or load misses (T-GR-19; build b13 read
-88.4 ps there). Its detailed route ended with no violations (T-RT-9), and
the ECO stage's extraction of it read -18.43 ps at slow on 12 endpoints
before repair (T-ECO-6, the flow's own figure); that build's folder was
lost with the machine before its ECO stage ended. Build b16 repeated the
same flow: its tree builder put leaf buffers of the row channel on nets
driven from the south band, which crossed the south slice row through the
narrowed column gaps, and its global route missed setup by 359.7 ps at
slow (T-GR-20). The top's clock balance now feeds such leaves from the row
channel (commit 5eb54f7); on a trial with that feed the global route reads
+6.0 ps of setup at slow, -5.6 ps of hold at fast on 18 endpoints and 27
slew or load misses (TV-8). Build b17 lays out main's top at 5eb54f7:
its tree meets setup by 3.20 ps at slow and hold by 10.0 ps at fast on the
flow's estimates (T-CTS-21), and its global route reads -7.1 ps of setup
at slow and -12.4 ps of hold at fast on 38 endpoints, with 18 slew or load
misses and no overflow (T-GR-21); its detailed route was running at this
commit. No sign-off has run on the top of
b15, b16 or b17, so the figures in the table above are those of build b13
(RTL and flow of commit 6afc2c7).
Records: runs/top_closure.rst (section 26 for build b13, 27 and on for the
mends),
runs/top_rtl_faults.rst, runs/slice_budgets.rst, runs/north_stage.rst.

<img src="runs/cre_top_route_b13.png" width="720" alt="cre_top after routing and its final stage">

*The top of the mended RTL that T-SO-10 signed off: build b13's detailed
route with the final stage and no ECO (run T-FIN-5; M2 to M6, drawn by
`make pictures`): the eight slices in two rows, the top logic in the south
band.*

<img src="runs/cre_top_m7_b13.png" width="720" alt="cre_top M7 signal wires">

*The same top's M7 signal wires (red; clock in blue; supply straps left
out): 1,018 nets with 59,173 um of M7.*

<img src="runs/cre_top_place_b15.png" width="720" alt="cre_top of build b15 after placement">

*Main's top (commit 9d67936) after placement in build b15 (run T-PL-17,
drawn by `make top-place-report`): +40.9 ps of setup at slow with ideal
clocks. It has not been routed or signed off yet.*

<img src="runs/cre_top_ir_1p25x_vdd.png" width="560" alt="cre_top static drop on VDD at 1.25 times peak">

*The top's static drop on VDD at 1.25 times peak power over the steady
part of the random-address workload run (drawn by scripts/ir_map.py from
sign-off run T-SO-10): 13.96 mV worst, 1.994% of 0.7 V, at the slices'
supply points, where sign-off draws each slice's current; resting on the
estimated macro power. runs/cre_top_ir_1p25x_vss.png holds VSS
(8.82 mV).*

<img src="runs/cre_slice_ir_1p25x_vss.png" width="480" alt="cre_slice static drop on VSS at 1.25 times peak">

*The slice's static drop on VSS at 1.25 times peak power over the steady
part of the random-address workload run (drawn by scripts/ir_map.py from
sign-off run S-SO-15, build b13): 3.23 mV worst, resting on the estimated
macro power; runs/cre_slice_ir_1p25x_vdd.png holds VDD (3.13 mV).*

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 937.5 MHz at SS | +3.4 ps setup at SS, every mode, with the top's port budgets, SIGNOFF PASS (build b13) | S-SO-15 |
| Core clock, top | 937.5 MHz at SS | missed: the mended top, sign-off of build b13's route without ECO: -55.8 ps (306 endpoints, slice 0's `ret_valid` into the drain's lane inputs), output setup -42.1 ps (157 `res_payload` outputs); MS-3's route of the RTL before the mends: -16.0 ps | T-SO-10, T-SO-9 |
| Placed setup slack, both levels | no worse than -53 ps | slice +58.8 ps (met), top +40.9 ps at slow with ideal clocks (met; build b15's placement of main's top at 9d67936) | S-PL-10, T-PL-17 |
| Hold, both corners | met | slice +12.9 ps (S-SO-15, build b13); top missed: -19.2 ps in func at SS (`ctb_payload[228]` into the ingress; 16 endpoints at FF), -62.0 ps in shift at SS (70 endpoints, the register port's AXI inputs) (T-SO-10) | S-SO-15, T-SO-10 |
| Throughput: eight FP64 jobs of 32 rows open, fan-in 2, each beat to a uniformly random remaining row and contribution | at least 400 Gb/s | missed: 360.5 to 366.5 Gb/s over four seeds, 362.6 on seed 1. A slice issues an update in 72% of its cycles against the 83% needed, since it stalls on a same-row hazard in 11% and issues a drain operation alone in 15% (W-5). Deeper queues gain nothing (W-9). Listed in `signoff/pending` | W-1 to W-4 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-9 |
| Port to write-back latency | at most 16 cycles | 13 cycles to the south row and 14 to the north row with the staging (RS-7); 13 on the frozen RTL (SO-LAT-2; make signoff's own run failed to build, SO-LAT-1) | RS-7, SO-LAT-2 |
| Slice cells | first estimate 25,000; corrected plan about 72,300 (the size check counts at most 1.5 times the 145,000 ceiling) | 72,293 at the flow's synthesis of the frozen RTL, 72,289 at sign-off's; the size check passes | S-SYN-12, S-SO-9 |
| Top own cells | first estimate 14,500; corrected plan about 105,100 (the size check counts at most 1.5 times the 210,000 ceiling) | 140,030 at the flow's synthesis of main's RTL without FSM recoding (T-SYN-22, build b15); the size check passes on build b13's top (T-SO-10: 117,580 cells, buffers and ties aside) | T-SYN-22, T-SO-10 |
| Total placed cells | first estimate about 215,000 | about 700,000 from the two syntheses | S-SYN-10, T-SYN-12 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 15.21% routed; top 10.94% routed | SO-SLVT-4 |
| Slice outline | 1.5:1 at 54% | 155.520 x 103.680 um core at 53.7% (scan flops counted), 54% placed | S-PL-10 |
| Die area, slice | at most 16,700 um2 | 157.680 x 105.840 um, 16,689 um2, at 54.1% with the frozen RTL (the signed-off slice of S-SO-11 is 158.112 x 106.110 um, 16,777 um2) | S-PL-11 (floorplan) |
| Die area, top | at most 192,700 um2 | staged top: 691.524 x 288.360 um, 199,408 um2, over (the south band grew with the stages); before the staging 693.252 x 277.830 um, 192,606 um2 | T-FP-14, T-FP-12 |
| Channels between slices | at most 12 um | 7.290 to 11.664 um on the routed top | SO-FP-3 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 19 of 20 with the mended TAP, drain and register port | M-T-5, M-T-6 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 (93.3%, 85.0%) | M-S-6, S-SO-15 |
| Coverage, lines and branches | 90% | 100% at both levels after one exclusion with its reason | C-T-5, S-SO-9 |
| Static IR drop | 0.45% slice, 1.7% top | slice 0.36% on VDD and 0.37% on VSS over the random-address workload run's steady part (3.13 and 3.23 mV at 1.25 times peak; S-SO-15, build b13); top 1.595% on VDD and 1.008% on VSS over the same steady part, each slice at its own 63.14 mW, 582.6 mW in all (13.96 and 8.82 mV at 1.25 times peak; T-SO-10, build b13) | S-SO-15, T-SO-10 |

The first estimates (25,000 cells a slice, 14,500 of the top's own, about
215,000 placed) came before the datapath was written. Synthesis of the
frozen RTL gives about 72,300 logic cells a slice and 105,100 for the top's
own logic, since the adder and the four renormalizer lanes each carry an
FP64 datapath and two FP32 two-sums. The plan and its ceilings are
corrected to those counts (specification, sizes). `NUM_SLICES` stays 8:
with 6 the design would still be about 2.6 times the first estimate, with
24 macros and intake at 90% of line rate.

## Status

The RTL was frozen on commit 5d65f48. This pass added the north row's
staging registers to the top's RTL (below); the slice's RTL is unchanged.
`make signoff` last ran end to end on commit 4a5bbf5 (MS-1): the slice
signed off (S-SO-11), the top did not (T-SO-7); records
runs/top_signoff_second.rst and earlier.

The slice, rebuilt with the top's port budgets by pin group (a 60 fF load
and 60% of the period outside for the returns, 65% for the drain,
update-row and memory-test controls), 20 ps of hold margin and an outline
within the die-area goal, signs off under the current limits: SIGNOFF
PASS (S-SO-13: setup +12.3 ps, hold +16.0 ps at FF; runs/slice_budgets.rst).

The top's closure (runs/top_closure.rst):
- Flow changes judged on global routes of the unstaged top (GK-1 to GK-7):
  cells moved off the slice rows before each legalization, clock nets on
  M5 to M7, `test_mode`'s slew repaired, slew repaired again after the
  hold repair, the top's scan flops threaded again by clock leaf after the
  tree, and a route gate (`scripts/route_gate.py`) that stops the detailed
  route of a global route missing setup by more than 20 ps or with any
  hold, slew or load miss. The best unstaged global route missed setup by
  232.6 ps (GK-1), on the buses between the south band and the north row.
- The north row's staging registers are now in the design: a stage for
  each north slice registers every bus, with three hold entries, eleven
  credits for a north slice and a three-entry return buffer at the drain
  (latency 13 cycles in the south row, 14 in the north). Benches, mutants,
  coverage, latency and models passed (RS-1 to RS-11), a reviewer with no
  part in the change read it (findings R1 to R5 in doc/design_review.rst),
  and its reset case with held bundles was added (`stage_reset`, RS-12 to
  RS-16).
- The first staged layout (ST-1, on the slice of S-ECO-5) met setup after
  the tree (+0.22 ps at slow, against -38.1 ps unstaged) but missed it by
  264.8 ps on global routes, for two causes read on its paths: every flop
  facing a north slice's pins had been locked in the row channel, which
  took the stage's send decision away from the hold entries it enables,
  and the hold sessions' incremental route had lost the clock layer
  settings, so branches into the channel ran on M2 and M3 with 722 ps of
  slew. The route's layers are now set again in every hold session, and no
  stage cell is locked in the channel: a second trial that locked only the
  flops at the north slices' inputs (ST-3) missed hold at fast by 109.7 ps
  before repair, where the same flow with nothing locked (ST-2) missed it
  by 11.0 ps (commit 9a97d9a).
- ST-2 reached the route gate at -69.7 ps of setup at slow (461
  endpoints), hold met at both corners and five slews, with no overflow.
  Its worst path came from one flop that synthesis had made of the four
  stages' equal memory-test registers and that drove all four north
  slices across the array; each stage now keeps its own (commit 5361d81).
  Next came the south row's returns into the drain's selection logic
  (-52.9 ps) and the stage's hold-entry enables (-45.6 ps). Setup had
  been repaired on placement estimates only, and the global routes cost
  66 ps; the flow now repairs setup at slow on the global routes before
  the hold sessions, keeping every buffer, since with buffer removal the
  incremental route stopped on a wrapped edge usage (GRT-0228). Tried on
  ST-2's database, that session took setup from -69.7 ps to -6.8 ps at
  slow with hold met at both corners (ST-2S); the gate still refuses it
  for five slews of up to 358 ps on return wires across the south row.
- A top ECO stage (`make top-eco`, mk/eco.mk) repairs slew, load, setup
  and hold on the routed top, one corner a session, between the route and
  the final stage.

The staged top was built through the stages on commit 3c47b61 to its
global route (T-SYN-16 to T-GR-14): setup +0.01 ps after the tree, and at
the route gate -62.0 ps at slow with hold met at both corners, since the
hold session at fast, run after the setup session, put 1,394 buffers on
the contribution port's paths. A setup session run once more after the
hold sessions took a copy of that database to -9.2 ps with hold still met
(OF-S), and the flow now runs it last (commit f9e0e07). The gate still
refuses OF-S for eight slews at slow and five at fast (a leaf clock
buffer's input at 401 ps, the rest on north return wires across the south
row).

Routed in detail outside the stages (OF-R), OF-S read -95.3 ps at slow
over 475 endpoints on its extraction, with 471 slew or load misses: the
routed top is about 86 ps worse than its global route. Two causes were
read on the same nets in both databases (runs/top_closure.rst, section
13): nets that cross the south row through the 12 um gaps between its
columns on M2 and M3 gain 23 to 62% of capacitance once routed (a north
return at 643 ps of slew against 250 ps estimated), and the drain's dense
nets in the band 6 to 23%. The global route now gives the gaps a tenth of
their capacity below M7 (with none, the incremental route stopped: GC-1),
and
the setup session on global routes repairs to 20 ps over met.

Build MS-2 (`make signoff ROUTE_GATE=0`, started on commit 5b454cf, its
route on 3bfee76's content; runs/top_closure.rst, section 15) reproduced
the tree (T-CTS-14: +0.01 ps), read -22.6 ps at slow on its global route
with hold -14.7 ps at fast and 11 and 10 slews (T-GR-15, gate refused),
and routed with 8 violations left in 1 h 49 min (T-RT-6). With the gaps
at a tenth, the crossings of the south row on M7 nearly tripled (135 to
386) but 455 still go through the gaps. On its extraction the routed top
reads -99.6 ps at slow over 438 endpoints, 347 of them the drain's lane
inputs from the south slices' returns (a 53-load select buffer at 181 ps),
hold -17.6 ps at slow, and 524 slew or load misses. The top's ECO stage
now has a session of its own (flow/top_eco/eco_top.tcl), since the common
one routed none of the routed top's nets globally and stopped (OF-E); its
first session at slow took MS-2 from -99.6 ps to -15.1 ps on its
estimates before routing 1,270 nets again, and the fast session mended
hold (295 buffers). On the final stage's extraction (T-FIN-3) the top
reads -79.8 ps at slow over 456 endpoints (378 of them the drain's lane
inputs), hold +22.8 ps at slow and +5.0 ps at fast, and 457 slew or load
misses at slow: the ECO's estimate of the nets it changes was short of
their extraction too. The global-route sessions and the route gate now
scale the estimate's layer RC to the extraction (1.1 R, 1.2 C;
flow/cre_top/route_rc.tcl), which read T-GR-15's database at -70.6 ps
(CAL-2); on T-CTS-14's tree they then reach -39.7 ps on that estimate
(CAL-3, not routed). MS-2's sign-off run was stopped after the final
stage for want of time; its bump comparison had failed on the staged
die's moved bumps, and the configuration's bump table was written again.

CI on commit 971c14a failed after 144 s: the machine's disk was full of
trial build folders and the bench could not write its objects (ENOSPC).
The folders were removed; CI on a clean clone with an empty HOME then
passed on commits 5b454cf (CI-17, 22.3 minutes beside the layout runs)
and 55638d0 (CI-18, 20.6 minutes), on cdfcf56 (CI-21, 23.6 minutes
beside a layout trial), on 09244b7 (CI-22, 21.7 minutes) and on cf7e6a2
(CI-23, 19.7 minutes, with Yosys on one thread) and on b052549 (CI-24,
18.9 minutes, after the ECO's new steps and the top's `-nofsm`), on
dedfe90 (CI-25, 32.1 minutes beside a slice build) and on 17beae3 (CI-27,
31.2 minutes beside a top trial), the last change to code. CI-26 on
dbdbf94 failed when the memory killer took the slice bench's compiler
while a slice route and a top trial ran beside it.

The top's ECO stage timed the nets that its repair changed without any
wire, since no estimate source was set after the extraction was read:
MS-2's session read -15.1 ps on them and -79.6 ps once they were routed
and extracted (CAL-4, runs/top_closure.rst, section 18). It now estimates
them from placement at 1.35 times the platform's wire RC, where CAL-4's
figures meet the extraction's, opens the incremental route only after the
repair (open during it, the route stopped with GRT-0703 in trials ET-1
and ET-4), and repairs in its slow session, before slew, setup and hold:
clock pins over 75 ps of slew (the TAP's far flops, 142.7 ps at TT in
SO-TIM-1), the clk port registers' skew by threshold swaps of their last
clock buffers, hold in shift with test_mode and scan_en at 1 (the TAP's
capture of the memory-test status, -65.6 ps at FF in SO-TIM-1), and
register leaves whose inputs miss setup while their outputs have room,
which are clocked later by up to 100 ps. On MS-2's routed database that
session reached -48.6 ps at slow on its estimates (ET-6, not routed).
Build MS-3 (`make signoff-build ROUTE_GATE=0` on commit 3375371's flow,
twelve threads, runs/top_closure.rst, section 20) repeated MS-2 up to the
tree and CAL-3 on its global route (T-GR-16: -39.7 ps on the scaled
estimate). Its detailed route (T-RT-7, 44 violations left) reads -16.2 ps
at slow over 26 endpoints on its extraction, against -99.6 ps over 438 in
MS-2 (T-RT-6): with the scaled estimate the global-route sessions repair
against figures on the safe side of the route. Its ECO stage was stopped
(T-ECO-2): the slow session's setup repair read -72.0 ps on its own timing,
since the 1.35 factor (fitted on the nets that MS-2's ECO routed again)
overstates nets that a move only resizes (CAL-5: MS-3's route is within
1.2 of the placement estimate), and the detailed route of its 3,328
changed nets still had 12,121 violations after three passes. MS-3 ends at
its routed database, with no final stage.

`make signoff` in MS-3's build on commit 8e4f89b ran the ECO stage again
without its setup step (T-ECO-3): 1,373 nets to route again; its detailed
route stopped at 80% of its first pass on a pin without access
(DRT-1231, a lane flop's scan enable on a net the repair had not
touched), and the retry in the same session stalled near 6,200 violations
in its third pass, so it was stopped. The committed final stage was then
run on MS-3's route as it is (T-FIN-4) and signed off (T-SO-9, above).
Trials on MS-3's route (ET-10 to ET-17, runs/top_closure.rst, section 21)
gave the ECO its present form (commits 2d9950d to c7c2394): setup by
threshold swaps, which keep every wire since the kit's threshold twins
share their outline and pins, and by taking hold buffers off paths that
miss setup (the three on `res_ready`, which only the drain's `res_valid`,
`buffer_full` and `drain_finish` need), which took the slow session from
-16.2 ps to +8.4 ps on its timing; a cell's threshold flavour no longer
marks its nets for a new route; unchanged cells are locked while the new
ones are legalized (nets to route again 1,379 to 418 at slow and 2,985
to 801 at fast); and a session that the router stops on a pin without
access records it, fails, and is run again by make with that pin's net
routed again. The fast session's hold repair still costs slow setup on
the contribution ports (-25.6 to -37.3 ps at slow, ET-12, ET-13): on an
input port the budget's reference pin counts late for setup and early for
hold, so 5% derates on the clock tree it shares with no capture register
cost about 56 ps of setup (`res_ready` into a read select) and about
84 ps of hold (`res_ready` into `res_valid`) at slow (ET-10). MS-4 (`make
signoff` on c7c2394 in the same build) ran that ECO (T-ECO-4): the slow
session changed 418 nets, was stopped by the router on the same pin
without access, recorded it and ran again, and its second route went
from 1,813 violations after the first pass to 57 after the fourth and
36 after the seventeenth (MS-3's route itself has 44), at 1.5 minutes a
pass and up to 64 passes. It was stopped there for time: the ECO's route
now ends after 16 passes (commit 96ada08). Since the top's synthesis
changed (`-nofsm`), MS-5 (`make signoff ROUTE_GATE=0` on 96ada08 in the
same build, slice stages reused) builds the top again from synthesis; it
was started at 21:41 UTC and takes longer than this session has left, so
its completed stages stay stamped for the next. Its tree reads -80.7 ps
at slow (T-CTS-16, against +0.01 ps in MS-3) and its global route
-117.7 ps over 587 endpoints after the setup session (T-GR-17, against
-39.7 ps over 58): with only two small state registers changed, the
drain's output paths to `res_payload` moved by about 80 ps with the
placement. The same tree routed globally with branch `gap-obs`'s
narrowing read -111.0 ps over 380 endpoints with no overflow and 27% more
M7 demand (GC-4).

On a new machine, with no build folder left, build b12 (runs/top_closure.rst,
section 24) rebuilt the slice from synthesis on commit f7dec54. Its grid
stage, which adds the macro straps and routes again the eight nets that
they cut, stopped with 16 spacing shapes of the slice's top clock nets
at the input pins of their BUFx12 buffers (FLW-0962, S-GRID-1). Routing
those nets again, with and without their non-default rule, starting from
the route before the fill cells and leaving out the session's own pin
access each left 12 to 16 on the same nets (S-GRID-2 to S-GRID-4).
Builds b10 and b11 had passed the same stage on the same flow. The stage
is gone: the straps are drawn in the floorplan's grid (below).

Meanwhile the top's flow took two changes, judged on views written from
b12's routed slice (TV-1 to TV-3). The drain's results buffer (2,946
cells: entries, read selects, multiplexers and their drivers) is set in
rows under the results pins and held there through the global placement
(flow/cre_top/results_region.tcl), since a placement region made the
global placer diverge (TV-1); with it the tree's repair left -46.8 ps at
slow over 2 endpoints, none of them a results port, against MS-5's
-80.7 ps over 24 (TV-2 against T-CTS-16). The column gaps are narrowed
below M7 from obstruction to obstruction (formerly branch `gap-obs`), and
TV-2's global route had no overflow. Its route repair then stopped on the
clock multiplexer, which the placer had put 255 um from the clock pin, so
the multiplexer is now held at the pin as well (commit b219ad2); TV-3
repeats the trial with it. Build b13's top went through a detailed route
with both (T-RT-8, no violation; the results buffer's outputs then missed
by 42.1 ps at sign-off, T-SO-10).

The drain's lane input registers, which held 378 of MS-2's 456 failing
endpoints, are clock-gated by the fetch on branch `drain-gate`. That
change is not merged: the top's bench passes on it, but sign-off's mutant
check failed with no mutant on, on the RTL as Yosys reads it (DG-5), which
was traced to Yosys's threaded `opt_clean` dropping logic in some reads
(runs/top_closure.rst, section 19).

Build b13 then laid out the mended top on the signed-off slice
(runs/top_closure.rst, section 26): synthesis 140,269 cells (T-SYN-20),
the tree's repair at +0.5 ps of setup (T-CTS-17), the global route with no
overflow but -88.4 ps on its scaled estimate after the setup session
(T-GR-18; the route gate failed and ROUTE_GATE=0 routed all the same),
and a detailed route with no violation after nine passes in 2 h 32 min
(T-RT-8). The held clock multiplexer let both of its global routes' repair
run through. The ECO stage was ended for memory beside sign-off (T-ECO-5),
so sign-off ran on the route with the final stage and no ECO (T-FIN-5,
T-SO-10; figures above).

Closed:
- Specification, interface, integration notes and review table (doc/),
  with the corrected sizes and the slice and die outlines held as goals.
- RTL of both levels at full size, with the project's own model of
  `fakeregfile_128x64`, which can plant a stuck bit for the BIST test.
- Self-checking top-level bench, all runs passing on RTL and at the slice
  level on the slice's netlists; clocks taken in turn in the BIST runs and
  the DONE clear's edge checked; unit benches; mutant bars met at both
  levels; coverage 100% after one exclusion. CI runs the bench, mutants
  and coverage.
- Python reference model with its tests; Murphi models of the slice
  pipeline and the job lifecycle (`make model`, outside CI), each under
  five minutes on one thread.
- Constraints for `func`, `shift` and `mbist` at both levels, with the
  slice's port budgets by pin group.
- Slice: built through the keyed stages to GDS with its routed ECO, its
  views for the top one corner a session; SIGNOFF PASS under the current
  limits (S-SO-15, build b13).
- `make signoff` end to end on a committed state (MS-1, commit 4a5bbf5).
- Top: the mended RTL placed, its tree built and routed with no
  violation through the keyed stages (build b13, T-RT-8), GDS with the
  slices merged, and a whole sign-off run (T-SO-10) in which 25 checks
  pass: gatesim, crossings, equiv, rtl, drc, lvs, routing, levels, ir and
  power among them (slack, clocks, electrical and goals do not).
- Memory BIST on the final netlists (BF-30 to BF-49), the hand-off views
  (HO-7) and the grid description (GD-2), each on the staged top of build
  MS-2 (T-FIN-3); on the unstaged top before it BF-1 to BF-20, HO-1, GD-1.
- The project's own scripts under `make signoff`, each seen to fail on a
  bad input (`make signoff-scripts-bad`, now with the route gate's case).

Open:
- The top does not sign off. The mended top's sign-off (T-SO-10, build
  b13's route with the final stage and no ECO) leaves open setup (-55.8 ps
  at SS, slice 0's `ret_valid` into the drain's lane input registers),
  output setup (-42.1 ps on `res_payload`), hold in func (-19.2 ps at SS)
  and shift (-62.0 ps at SS, the register port's AXI inputs), the TAP
  start synchronizer's clock slew at TT, slew on 94 pins at SS, 76 at TT
  and 77 at FF, and the die-area and throughput goals. The ECO stage's
  slow session on that route (T-ECO-5: 1,458 threshold swaps, -55.8 to
  -40.3 ps on its estimate) stopped on a pin without access, and its
  second session was ended by the memory killer beside T-SO-10; no ECO
  stage has yet ended on a top. The pending rows follow T-SO-10; T-SO-11
  read the slack and electrical rows (OPEN), not yet the clock rows.
- The setup miss on the drain's lane inputs is in the top's structure:
  slice 0's `ret_valid` leaves the slice 441.8 ps after its clock pin at
  slow, crosses the south band behind four wire buffers and selects 306
  lane input registers through a decode of fanout 33. Threshold swaps
  alone do not close it (T-ECO-5). Main's drain loads those registers on
  every advance (commit 4f182a7), so that `ret_valid` no longer reaches
  their enables; no top with that change has been signed off.
- The throughput goal is missed on the random-address workload (362.6 Gb/s
  against 400, W-1 to W-4; runs/bench_random.rst): a slice stalls on
  same-row hazards in 11.0% of its cycles and sends a drain operation with
  no update in 14.6% (W-5).
- MS-3's detailed route left 44 violations at the slices' west edges
  (EDGE-1, runs/top_closure.rst, section 22). With the gaps narrowed from
  obstruction to obstruction, build b13's route ended with none (T-RT-8),
  and sign-off's routing check passes (T-SO-10).
- The drain's output paths to `res_payload` (read select to port, 65% of
  the period outside) vary by about 80 ps with the placement: -39.7 ps at
  MS-3's global route, -117.7 ps at MS-5's, with nearly the same netlist
  (T-GR-16, T-GR-17).
- The top is synthesized with `-nofsm` (MS-3's netlist had the register
  port's `write_step` recoded one-hot, which failed sign-off's rtl check
  in T-SO-9); build b13's top passes that check (T-SO-10).
- The ECO's fast session repairs hold at fast alone and costs slow setup
  on the contribution ports (ET-12, ET-13); with both corners loaded the
  register clock's latency mixes and hold reads -285.9 ps (ET-14). The
  input ports are squeezed by the clock's depth: 5% derates on the tree
  between the budget's reference pin and a capture register cost about
  56 ps of setup and 84 ps of hold at slow (ET-10). On the output ports
  the clock's derates cancel and the data path's 5% costs about 20 ps
  (RP-1a).
- The results buffer's output muxes were placed on their entry flops,
  beside the drain's data and up to 146 um from their pins, so which
  group of `res_payload` missed was placement noise (RP-1a, RP-1b;
  runs/top_closure.rst, section 23). The buffer is now held under its
  pins through the global placement: no results port misses after the
  tree's repair in TV-2, on the slice's pre-ECO views; it costs 5.6% more
  wire, and its routed timing has not been read.
- On MS-3's global route the last setup misses are the drain's read
  selects, which capture `res_ready`, and `res_payload` (-39.7 ps): three
  hold buffers sit on the `res_ready` input ahead of all 68 selects
  (54 ps), and the selects are clocked 76 ps before the registers' mean
  arrival from which the port budgets count. The ECO's hold-buffer step
  takes those three off and the hold repair puts delay back on the
  branches to the registers that need it (ET-11: -14.8 ps to +7.6 ps).
- The earlier gap between the route and its global route (77 to 86 ps,
  OF-R, T-RT-6) is closed by the scaled estimate (T-RT-7 better than
  T-GR-16), which the route gate does not yet use as its threshold's
  basis: the gate still refuses MS-3's global route, so MS-3 was routed
  with the gate off.
- The staged top's die is 3.5% over its area goal (T-FP-14).
- The south row's returns reach the drain's selection logic straight from
  the slices. They missed by 52.9 ps in ST-2 and met (+9.1 ps) once setup
  was repaired on the global routes (OF-S), where the last misses are the
  drain's output selects, `res_payload` and the contribution port's paths
  (-9.2 ps). A return stage for the south row is written and reviewed on
  a branch; the review finds no function fault and asks for a global
  route that shows its gain before it goes in.
- 455 crossings of the south row still go through the column gaps with
  the gaps at a tenth of their capacity (T-GR-15). No capacity at all
  stopped the incremental route on a buffer that legalization put in a
  gap (GC-1), and a placement blockage over the gaps failed the placement
  check on the gap rows' end caps (GC-2); a floorplan with no rows in the
  gaps (GC-3, branch `gc2`) was not carried on, since the scaled estimate
  closed most of the route's loss without it.
- The clock tree is still deep: the registers are reached at about 700
  to 770 ps at slow and the slices' pins at about 540 ps (ST-1).
- Review findings R1 (room in the row channel) and I4 stay open until a
  staged global route meets the route gate; R2 and R3 are low and open.
- The flat timing across both levels (SO-FLAT-5) fails with the same
  paths as sign-off, and the latency row stays until `make signoff` runs
  the fixed script.
- No release has been made: the release commit's `make signoff` from a
  clean checkout and the release notes wait on a top that signs off or on
  the best routed top of the next build. From an empty build folder that
  run takes longer than one working session of eight hours (the slice's
  stages about 2.5 h in build b10, the top's about 5.5 h in MS-3, sign-off
  about 1.5 h), so it can end only by reusing the stages that an earlier
  start of it stamped.

## Known weaknesses

These were found by the bench, the models, the scripts or by reading, and
are not yet mended:
- The branches that earlier records name (`gap-obs`, `gc2`, `drain-gate`,
  `dg-diag` and the south row's return stage) are not in this repository;
  their records stand, and the gap narrowing of `gap-obs` was written
  again on main.
- The row channel's clock feed (clock_balance.tcl) mends only loads of
  the register tree above the clock gates that stand in the channel with
  their driver in the south band. Clock nets that cross a slice row in any
  other way, such as a gated branch or a load above the north row, are
  listed by the balance and by `make top-clock-report` but not mended;
  builds b17 and TV-8 had none of them after the feed. A load in the west
  band at the channel's height is fed from the channel too, though its net
  could go round the array.
- The results buffer and the clock multiplexer are placed by script for
  the global placement (results_region.tcl), not by the placer, so they
  take no part in its timing-driven moves; the legalizer and the later
  repairs may move them.
- BIST names the failing macro, not the row or bit. The collar fail bit
  stuck at 0 in a macro without a planted fault survives the mutant draw
  (M-T-4, BF-28).
- DROPPED wrapping needs 2^32 beats and is not run.
- After a core reset the TAP takes a BIST start only once its controller
  has been in Run-Test/Idle or Test-Logic-Reset at the third or a later
  `tck` edge after `rst_n` rises (interface, section 6). A tester that
  leaves Run-Test/Idle within the first two `tck` edges after the reset
  and loads MBIST_START without passing either state again gets no run.
- A reset of one domain alone from power-on leaves the `clk_reg` divider
  unknown in a four-state simulation, so the specification requires both
  resets together at power-on (section 4.2). Icarus cannot compile the
  top's RTL, so the four-state check runs on netlists.
- The BIST select path is free in the `mbist` constraints; its slack was
  read on the routed slice (S-SO-6) but not on a routed top.
- The Murphi models are cut down to 2 rows a bank, 4 operations and 2 jobs
  (Murphi Model Findings, sections 2.3 and 3.3). With banks and rows as
  scalarsets the slice model takes 107 s on one thread and the job model
  153 s (MM-2; 346 s before, MM-1); the five-minute bound was measured on
  this machine only.
- The slice's hold margin at FF rose from +0.54 ps (S-SO-11) to +16.0 ps
  (S-SO-12); its views of the rebuilt slice have not yet been read at the
  top or in flat timing.
- The routed top that MS-1 signed off took its netlist from T-SYN-14,
  since the top's synthesis stage then called a make target that is the
  netlist file and passed on its date (the synthesis inputs were those of
  ef72dd0, so the netlist matched them). From commit 5de4b20 the stage
  runs ORFS's do- targets and always synthesizes (T-SYN-15, 208 s).
- Macro power is an estimate. Sign-off counts each macro at the kit
  Liberty's 5.2 mW plus the specification's 3 mW (8.2 mW), so the slice's
  drop figures are on the safe side of the specification's count.
- `trst_n` resets the TAP's flops directly as well as through its
  synchronizer, so its crossing entry is of scheme `other`, which the
  crossing check takes on its reason without tracing the structure.
- The slice's ECO stage routes the whole slice again after its repair
  (36 minutes in build b13), since the route of the changed nets alone
  stalled against the kept wires (S-ECO-9 to S-ECO-11); why the router
  left those shorts is not known.
- One draw of the top's mutants (`--seed 2`, FX-5) gave no result: the
  check's runs with no mutant failed on the RTL as Yosys read it there.
  The default draw, which CI runs, and `--seed 3` ran clean.
- A beat offered in the cycle after a BIST start is accepted and its
  update is then taken by the collar and never lands, against the
  interface's promise that accepted beats complete (found by reading and
  a scratch simulation during the staging review; present in the frozen
  RTL). A core reset follows BIST in any case.
- The hand-off's three SPEF files of each level are equal apart from
  their date line (the kit has one extraction rule set); the mode SDCs
  source the sign-off command's `sdc.tcl`; the top's timing models carry
  the supplies as plain input pins; the GDS read-back checks the top
  cell, layer count and outline only, and the LEF, netlist and GDS
  read-backs have not been seen to fail on a bad input.
- The top's timing models carry no arc for the register port (the 106
  `axi_*` pins) or `irq`, whose constraints count from the generated
  `clk_reg`; every arc is related to `clk` or `tck` (HO-5, HO-7).
- The slice in MS-2 and in its hand-off views is build b11's (S-ECO-6),
  which has not been through a sign-off run of its own; S-SO-13 signed
  off another build of the same RTL.
- On the staged die the first slice column has no VDD strap of its M7
  centre pair, which would overlap a 10.8 um strap (GD-2); no drop run
  has judged the staged grid.
- The shared scan-link code of `scan_stitch.tcl` and `scan_restitch.tcl`
  is written twice, since the first is among the slice's build inputs.
- The `stage_reset` bench run infers held bundles from the ports. A
  stream sent to a south slice looks the same there, so its reset case
  passes with none held (RS-15); the probe patch in tests/cases/bench
  shows the real count and is run by hand.
- A stage's key hashes the flow-sources file by its absolute path under
  the checkout, so a build folder is reused only from a checkout at the
  same path; a clean clone elsewhere builds every stage again.
- The top's ECO session (flow/top_eco/eco_top.tcl) repeats the net
  snapshot and route set-up of the common one (flow/common/eco_timing.tcl),
  since the common folder is among the slice's build inputs and a shared
  file there would build the slice again.
- Build MS-2's stamps do not agree with any one commit: its top stages to
  the tree were keyed on 5b454cf's flow and its route on 3bfee76's, so the
  next `make signoff` builds the top again from synthesis.
- Yosys 0.69 runs `opt_clean` on a thread pool sized from the machine's
  cores, and some reads of the same RTL drop logic (the slice input
  queue's entry writes in some slice copies, DG-13 to DG-17 on branch
  `dg-diag`); single-threaded reads were all equal. The Makefile now
  exports `YOSYS_MAX_THREADS=1`, so every Yosys run started by make, sign-off's
  included, takes one thread; the layout netlists built before that (MS-3
  included) were made with the machine's pool, and the entry flops of every
  one checked so far are all present. T-SO-9's rtl failure was not this:
  a one-thread synthesis fails the same way (SYN-1); FSM recoding was its
  cause (SYN-2).
- A stage's key does not hold the Yosys thread count, so the stages
  stamped before the Makefile pinned it (build b11's slice, MS-3's top) are
  reused although their synthesis ran on the machine's pool. The top's are
  built again anyway since its synthesis options changed (`-nofsm`); the
  slice's final netlist of build b11 passes sign-off's rtl check
  (S-RTL-2).
- The ECO session's clock arrival procedure (flow/top_eco/clock_fix.tcl)
  has the shape of the one in flow/cre_top/clock_balance.tcl, since that
  file runs the tree's balance when it is sourced and is among the top's
  build inputs.
- The top's ECO stage has not yet finished on any top: on MS-3 its
  session with setup repair did not converge (T-ECO-2) and the one
  without it stalled after an in-session retry (T-ECO-3). The stage now
  repairs setup by threshold swaps and hold-buffer removal only, locks
  unchanged cells and runs a session again when the router stops on a pin
  without access; its slow session then converged (T-ECO-4), and its
  fast session has not been run with a route. The fast session judges
  setup at fast only (ET-12, ET-13).
- A stage's key does not hold the make variables given on the command
  line, such as ROUTE_GATE=0, with which MS-3 and MS-5 were built.
- The ECO session marks a changed net for the incremental route by taking
  one of its pins off and putting it back, since the route takes only nets
  changed while it is open; the detailed route of the 4,382 nets that ET-6
  changed was not tried outside the build.
- The slice's routed ECO stopped twice in its hold repair with a
  segmentation fault in the router's pin access (build b11). The build's
  ECO stage (`slice-eco-stage`, mk/slice_eco.mk) now runs the same ECO
  with pin access left out of the session (flow/eco/eco_no_access.tcl);
  `make slice-eco` keeps the first form.

## Mutants

With the top's mended RTL and the bench's new tests (commit eccb74f), the
top catches 28 of 30 mutants over all modules and 19 of 20 in control
logic (M-T-5), and the slice 28 of 30 and 17 of 20 (M-S-6); on the frozen
RTL they caught 28 of 30 and 18 of 20 (M-T-4) and 28 of 30 and 17 of 20
(M-S-4). Both meet the bars. A survivor of the TAP's start arming (stuck
at 1) was caught by a new test of an update that passes no idle state
after a core reset. A draw on an earlier tree left the job table's
reset-seen flop's reset stuck at 0; the same draw on main at 28744e3
caught it (M-T-6: 28 of 30, 19 of 20). The survivors left are listed with the reason no port
shows them in runs/bench_mutants.rst, section 3, and runs/bench_faults.rst:
a stall-window compare bit that only adds stalls, the collar fail bit of a
macro without a planted fault, one slice's `init_done` rising a cycle early
behind the top's AND of all eight, reads that nothing uses, the fold
constant of a non-finite sum, and the lost reset of the slice's BIST
select, which the controller holds low through a core reset.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (version 1.6d), which is the project's sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`); Yosys with
read_slang; Verilator 5.046, also for the latency and scan shift scripts;
Icarus Verilog 13 for the four-state script; KLayout for the layout pictures; Python 3.11 with pytest;
rumur (Debian) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite: reference model tests, unit bench, the bench with its mutants and coverage through `signoff run --only lock,design,bench,mutants,coverage` at both levels, slice placement with the floorplan check (and its failing bad input), and `signoff run --early` at both levels |
| `make model` | the Murphi models and their mutants |
| `make slice-place`, `make slice-cts` | the slice flow to a stage |
| `make top-synth` | the top's synthesis with the slice as a black box |
| `make top-floorplan`, `make top-place`, `make top-cts`, `make top-route` | the top flow to a stage, from the slice views in build/cre_slice/views; `make top-route` runs `make top-route-global` (global route, its repair sessions and the route gate) and `make top-route-detail` (detailed route and fill), which the build runs as stages of their own |
| `make slice-route`, `make slice-finish`, `make slice-eco`, `make slice-views` | the slice to its GDS, the timing ECO on its routed database (which runs the final stage again), and its views for the top, one corner a session |
| `make slice-eco-stage` | the slice's ECO as the build runs it: the repair on the extracted route, then the whole slice routed again, with the router's pin access left out of the repair's session |
| `make top-eco` | timing repair on the routed top (slew, load, setup, hold), one corner a session, slow then fast (`make top-eco-slow`, `make top-eco-fast`, which the build runs as stages of their own), writing the route that the final stage reads |
| `make signoff` | both levels to GDS (`make signoff-build`), `signoff run` on the slice and then on the top, and the project's own scripts; it takes hours and runs outside CI (MS-1: 2 h 52 min with every build stage reused) |
| `make signoff-build` | the build stages alone, slice then top; each runs only when its key has changed (`scripts/stage.py`: content of its inputs, command, thread count, tool versions, the stage before), and its stamp in build/stages/ names the commit and wall time it was built on; `make -n signoff-build` lists which stages would run |
| `make signoff-scripts-bad` | each own script on its bad input, which must fail |
| `make bist-final` | memory BIST on the final netlists of both levels: a clean run and four planted faults in different slices, banks and words, each from the register port and from the TAP with `tck` and `clk` taken in turn (BF-30 to BF-49 on MS-2's staged top: 91 min on two threads) |
| `make bist-final-bad`, `make bench-checks-bad` | the BIST script and the bench's new checks on bad inputs, which must fail (BF-24, BF-25) |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, the mode SDCs) in build/handoff with a manifest of checksums, each view read back by OpenROAD or KLayout; inputs as `HANDOFF_*` make variables (HO-7 on MS-2's staged top: 15 min on two threads) |
| `make handoff-bad` | the hand-off's read-back on a truncated Liberty, which must fail (HO-2) |
| `make grid-description` | doc/grid_description.rst, the per-layer grid of both levels read from their routed databases (GD-2) |

CI (`.ci/run`) calls `make test`.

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

The design is **not signed off**: the slice is, the top is not. The RTL
is frozen. The slice was built again through the keyed build stages of
`make signoff` with the fixes for its clock and signal slew (runs
S-SYN-12 to S-ECO-4, slice inputs of commit 9969369) and its whole
sign-off run ends in **SIGNOFF PASS** (S-SO-10, commit 4322575: 27 checks
pass, setup +9.2 ps, hold +0.5 ps, drop 0.36%, drc, lvs, mutants 93.3% and
85%, coverage 100%); the run before it (S-SO-9) passed the same checks
but read FAIL because two rows it had cleared were still in
`signoff/pending`. At
the top, repair after the clock tree now runs one corner a session, since
with both corners loaded the generated register clock mixed their
latencies (T-CTS-7: -281.9 ps of hold that no corner has), and the global
route keeps 85% of M2 to M6 and converges (T-GR-8, T-GR-10: no overflow
at round 13). The top's detailed route of this build (T-RT-3) was ended
by the out-of-memory killer in its fourth pass (3,499 violations at 90%),
when a slice sign-off run and a trial were started beside it; started
again alone, it ended with no violation after ten passes (T-RT-4, 2 h 10
min at 12 threads, 27.8 GB), and the finish step wrote its GDS (753 s);
the top of the new grid has no sign-off run yet. The slices' clock branch, balanced on
placement estimates, is 50 to 310 ps late on global routes (GJ-1, GJ-2),
the cause of the top's setup miss; feeding the north row along the
channel between the rows took the worst setup on global routes from
-528 to -313 ps in a trial (GJ-3); it is in the flow from commit eb8128f
on, after the routed top of this build, and not yet built through. The last
whole top sign-off run is T-SO-3 (commit b2396c2, SIGNOFF FAIL, older grid
and slice). Records: runs/top_corner_repair.rst, runs/top_grid_rebuild.rst.

<img src="runs/cre_top_route_fourth.png" width="720" alt="cre_top after routing">

*The top after routing on the new grid and slice (run T-RT-4, M2 to M6):
the eight slices in two rows, the top logic in the south band.*

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 937.5 MHz at SS | +9.2 ps setup at SS, every mode, SIGNOFF PASS, on the slice of commit 9969369; +14.9 ps on the slice of 04ce80b | S-SO-10, S-SO-8 |
| Core clock, top | 937.5 MHz at SS | -888.7 ps routed (slice branch legs of 270 and 254 ps, one 613 ps wire); -60.0 ps placed | T-SO-3, T-PL-9 |
| Placed setup slack, both levels | no worse than -53 ps | slice +58.8 ps (met), top -60.0 ps (missed by 7 ps) | S-PL-10, T-PL-9 |
| Hold, both corners | met | slice +0.5 ps at FF (S-SO-10); top -448 ps in func and -772 ps in shift at SS, routed, from TAP flops still in the chains (T-SO-3) | S-SO-10, T-SO-3 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 419.1 Gb/s | B-9 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-9 |
| Port to write-back latency | at most 16 cycles | 14 cycles by design (section 2.1 of the specification); 13 measured | SO-MAKE-1 |
| Slice cells | 25,000 (size check counts at most 75,000) | 72,293 at the flow's synthesis of the frozen RTL, 72,289 at sign-off's; the size check passes | S-SYN-12, S-SO-9 |
| Top own cells | 14,500 (size check counts at most 43,500) | 126,530 at synthesis; 104,925 as the size check counts | T-SYN-13, T-SO-1 |
| Total placed cells | about 215,000 | about 700,000 from the two syntheses | S-SYN-10, T-SYN-12 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 15.47% routed; top 11.12% routed | SO-SLVT-2, SO-SLVT-3 |
| Slice outline | 1.5:1 at 54% | 155.520 x 103.680 um core at 53.7% (scan flops counted), 54% placed | S-PL-10 |
| Channels between slices | at most 12 um | 11.664 um between columns, 7.560 um between rows | T-FP-9 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 18 of 20 | M-T-4 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 (93.3%, 85.0%) | M-S-5, S-SO-9 |
| Coverage, lines and branches | 90% | 100% at both levels after one exclusion with its reason | C-T-5, S-SO-9 |
| Static IR drop | 0.45% slice, 1.7% top | slice 0.349% and 0.355% (S-SO-9); top 9.12% VDD, 9.62% VSS on the last routed top (T-SO-3); the rebuilt grid 1.59% and 1.01% in a trial estimate with the slices' power alone, not a sign-off figure (IR-T-8) | S-SO-9, T-SO-3, IR-T-8 |

The slice exceeds 28,600 cells, which by the plan's sizing rule would point
to six slices. Six slices need a reviewed redesign of steering and
floorplan and give only 90% of line rate, so `NUM_SLICES` stays 8. The
slice and top sizes are open items: the adder and the four renormalizer
lanes carry a separate FP64 and two FP32 datapaths each, and a shared
datapath has not been built.

## Status

The RTL was frozen on commit 5d65f48, after the changes that the layout
and script runs of this pass called for: one clock gate per lane group and
the clock multiplexer as a kit cell (top clock tree), a joint reset at
power-on (four-state check), and assertions that wait for a full reset
(gate simulation from random starts). The last of these touched only
assertions, so the slice's layout (synthesis on 6940e87's RTL, flow of
ff2bd7d) still matches the frozen RTL (S-RTL-1); the slice built again
through the keyed stages reads the frozen RTL itself (S-SYN-11, S-SYN-12).
The macro model, which is among the bench's files, changed after the
freeze so that Icarus can run it.

The last pass (runs/top_corner_repair.rst) built the slice with the fixes
for its slews through the keyed stages and signed it off (S-SO-10,
SIGNOFF PASS; `signoff run signoff/cre_slice.toml -j 3`, 54 min), found why the top's global route did not
converge and why its tree's repair read -281.9 ps of hold, and built the
top on the new slice through the keyed stages (T-FP-12 to T-RT-3, commit
ef72dd0). Its detailed route converged more slowly than T-RT-2 (76,130,
17,938 and 14,991 violations after passes 0 to 2, against 62,308, 11,787
and 9,395) and was killed for lack of memory in its fourth pass, since
other runs had been started beside it (section 9 of the record); run
again alone it routed with no violation (T-RT-4) and its GDS was
written; the top of the new grid has no sign-off run yet. CI on commit 4322575 (run CI-10, clean clone, empty
HOME, 4 cores beside the detailed route) passed in 36.7 minutes; later
commits change only records, this file and the reasons of pending rows.

Closed:
- Specification, interface and review table (doc/), with the slice and die
  outlines held as goals from freeze on (specification, section 8).
- RTL of both levels at full size, with the project's own model of
  `fakeregfile_128x64`, which can plant a stuck bit for the BIST test.
- Self-checking top-level bench with eleven runs, all passing on RTL and,
  at the slice level, on the slice's synthesized and final netlists
  (S-SO-6); unit bench of the compensated adder and of the renormalizer
  lane at depths 2 and 5; mutant bars met at both levels; coverage 100%
  after one exclusion. CI runs the bench, mutants and coverage.
- Python reference model with its tests; Murphi models of the slice
  pipeline and the job lifecycle (`make model`, outside CI).
- Constraints for `func`, `shift` and `mbist` at both levels.
- Slice: floorplan at 54% with scan counted, placement, clock tree with the
  macros on the register tree, global and detailed route with no violation
  (S-RT-4), a scripted timing ECO on the routed database (`make slice-eco`,
  S-ECO-1), GDS, views for the top one corner a session, and a grid stage
  on the routed database that adds straps over the macros (`make
  slice-grid`, S-ECO-2), each macro clock pin on a buffer of its own and
  `repair_design` in the ECO. Built through the keyed stages from commit
  9969369's slice inputs, its whole sign-off run ends in SIGNOFF PASS
  (S-SO-10, commit 4322575).
- Top: detailed route with no violation in five iterations (T-RT-2), GDS
  with the slices merged, and a whole sign-off run (T-SO-3) in which
  design, bench, coverage, mutants, gate simulation, equivalence, RTL
  match, placement, grid, macros, routing, drc (T-SO-4 too), lvs, power,
  corners, parasitics, sdc, constrained and exceptions pass; structure
  and crossings pass with the entries added after it (T-SO-5).
- The project's own scripts under `make signoff`, each seen to fail on a
  bad input (`make signoff-scripts-bad`). On the final slice: scan shift
  through both chains (SO-SCAN-3), SLVT share (SO-SLVT-2). Four-state:
  no control output unknown after the joint power-on reset, each reset
  alone and both together (SO-4S-10, synthesized top with the routed
  slice). IR map at 1.25 times peak on the slice (SO-IR-1).

Open:
- A full `make signoff` has not run end to end. Both levels' build
  stages are now stamped (slice: commits 9969369 to 89cbe31, top:
  ef72dd0), so the next `make signoff` reuses them as long as their
  inputs are unchanged and signs both levels off with the scripts. The
  flow changes for the next top build (below) change the top's keys, so
  the top's stages run again then (about 3 h); the slice's are reused.
- Top setup: the slices' clock branch is balanced on placement estimates
  and its global routes are longer, most of all to the north row, whose
  legs the router takes round the south slices through the gaps between
  columns (GJ-1, GJ-2: pins 47 to 308 ps after due, setup -523 ps on
  global routes). Fed along the channel between the rows, the north pins
  came within 30 to 51 ps (trial GJ-3, setup -313 ps); that change is in
  the flow from eb8128f on but not built through, and a setup repair on
  global-route parasitics (trial T-GR-12: 82 min, then the incremental
  route failed with congestion) is not in the flow. The south row's legs still wind through the south band (73
  to 151 ps late). Long nets between the north row and the south band are
  buffered by their straight length (one took 470 ps behind a BUFx3).
- Top sign-off of the new grid, slice and flow: not run (the top is routed
  with no violation, T-RT-4, and its finish step wrote the GDS with the
  slices merged in 753 s); the figures of T-SO-3 (older grid and slice) stand
  in `signoff/pending`.
- Top hold buffers: 8,269 inserted by the tree's repair (T-CTS-10), most
  for the contribution ports, whose 0 ps minimum input delay counts from a
  register clocked 5% early by the derate against ingress registers
  clocked 5% late, and for scan inputs behind the drain's lane gates,
  whose branches end about 100 ps after the ungated registers.
- Top static drop: 9.12% on VDD and 9.62% on VSS against 1.7% on the
  last routed top (T-SO-3); the rebuilt grid reads 1.59% and 1.01% in a
  trial estimate with the slices' power alone (IR-T-8).
- The last signed-off top (T-SO-3) predates the TAP's flops out of the
  chains (SO-SCAN-5: chains 6 and 7 change clock with no lockup latch; the
  placed top without them passes, SO-SCAN-4), the `test_mode` buffers and
  the new grid.
- Cell counts far above the estimates at both levels (size rows).

## Known weaknesses

These were found by the bench, the models, the scripts or by reading, and
are not yet mended:
- BIST is tested against a failing macro: the macro model plants a stuck
  read-data bit from a plusarg, and two bench runs check that STATUS,
  BIST_FAIL and MBIST_STATUS name the failing macro (B-8). They pass on
  the slice's netlists (S-GS-2) and on the top's synthesized netlist
  (T-GS-1), not yet on a routed top. The collar fail bit stuck at 0 in a macro without a planted
  fault survives the mutant draw (M-T-4).
- DROPPED wrapping needs 2^32 beats and is not run. The exact cycle in
  which a DONE clear acts is not specified, so the bench checks only that
  a done bit never returns from set to clear.
- The bench runs `tck` and `clk` together in its TAP steps, although a
  tester takes them in turn.
- A reset of one domain alone from power-on leaves the `clk_reg` divider
  unknown in a four-state simulation, so the specification requires both
  resets together at power-on (section 4.2). Icarus cannot compile the
  top's RTL, so the four-state check runs on netlists.
- The BIST select path is free in the `mbist` constraints; its slack was
  read on the routed slice (S-SO-6) but not on a routed top.
- The Murphi models are cut down to 2 rows a bank, 4 operations and 2 jobs
  (Murphi Model Findings, sections 2.3 and 3.3). The slice model takes 348 s
  on one thread, over the five-minute bound, and 126 s on three.
- The slice's timing views read fast-corner hold at -5.16 ps in a session
  of their own (from the view SDC without input drivers), and sign-off
  reads +0.54 ps at FF (S-SO-9): the slice keeps almost no hold margin,
  and flat timing inside the top may read it a few ps worse.
- The top's synthesis stage of `make signoff-build` calls a make target
  that is the netlist file, so in a build folder whose netlist is newer
  than its inputs it passes without synthesizing (T-SYN-14's netlist
  served the top of ef72dd0, whose synthesis inputs were unchanged). A
  clean checkout synthesizes; the key does not see the file's date.
- Macro power is an estimate. Sign-off counts each macro at the kit
  Liberty's 5.2 mW plus the specification's 3 mW (8.2 mW), so the slice's
  drop figures are on the safe side of the specification's count.

## Mutants

On the frozen RTL the top catches 28 of 30 mutants over all modules and 18
of 20 in control logic (M-T-4), and the slice 28 of 30 and 17 of 20 (M-S-4).
Both meet the bars. The survivors left are listed with the reason no port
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
| `make top-floorplan`, `make top-place`, `make top-cts`, `make top-route` | the top flow to a stage, from the slice views in build/cre_slice/views |
| `make slice-route`, `make slice-finish`, `make slice-grid`, `make slice-eco`, `make slice-views` | the slice to its GDS, the straps over the macros and the timing ECO on its routed database (which runs the final stage again), and its views for the top, one corner a session |
| `make signoff` | both levels to GDS (`make signoff-build`), `signoff run` on each side by side, and the project's own scripts; it takes hours and runs outside CI |
| `make signoff-build` | the build stages alone, slice then top; each runs only when its key has changed (`scripts/stage.py`: content of its inputs, command, thread count, tool versions, the stage before), and its stamp in build/stages/ names the commit and wall time it was built on; `make -n signoff-build` lists which stages would run |
| `make signoff-scripts-bad` | each own script on its bad input, which must fail |

CI (`.ci/run`) calls `make test`.

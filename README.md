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

The design is **not signed off**. The RTL is frozen. The slice was built
again from the committed files through the keyed build stages of `make
signoff` (runs S-SYN-11 to S-ECO-3 on commit 04ce80b), routed to a GDS with
no violation, and signed off in full (S-SO-8): 25 checks pass, clock and
signal slew on 12 pins fail, with fixes committed and tried stage by stage
(CTS-T-1, ECO-T-1). The top's grid from M7 up was rebuilt for static drop
(a trial estimate falls from 9.09% to 1.59%, IR-T-8), and its `test_mode`
and scan-output ports now get buffers; built on the new slice, the top
reached its clock tree (T-CTS-7) but its global route did not converge
(T-GR-5), so no top of the new grid is routed. The last whole top sign-off
run is T-SO-3 (commit b2396c2, SIGNOFF FAIL, on the older grid and slice):
21 checks pass, drc among them; setup (-888.7 ps), hold, clock skew and
slew, the unbuffered `test_mode` net and static drop (9.12% against 1.7%)
miss, each with its cause in `signoff/pending` and
runs/top_signoff_first.rst. Records of the last pass are in
runs/top_grid_rebuild.rst.

<img src="runs/cre_top_route.png" width="720" alt="cre_top after routing">

*The top after routing (run T-RT-2): the eight slices in two rows, the
top logic in the south band.*

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 937.5 MHz at SS | +14.9 ps setup at SS, every mode, on the slice of the keyed build; +13.5 ps on the earlier slice | S-SO-8, S-SO-7 |
| Core clock, top | 937.5 MHz at SS | -888.7 ps routed (slice branch legs of 270 and 254 ps, one 613 ps wire); -60.0 ps placed | T-SO-3, T-PL-9 |
| Placed setup slack, both levels | no worse than -53 ps | slice +58.8 ps (met), top -60.0 ps (missed by 7 ps) | S-PL-10, T-PL-9 |
| Hold, both corners | met | slice +7.0 ps at FF (S-SO-8); top -448 ps in func and -772 ps in shift at SS, routed, from TAP flops still in the chains | S-SO-8, T-SO-3 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 419.1 Gb/s | B-9 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-9 |
| Port to write-back latency | at most 16 cycles | 14 cycles by design (section 2.1 of the specification); 13 measured | SO-MAKE-1 |
| Slice cells | 25,000 (size check counts at most 75,000) | 72,289 at synthesis of the frozen RTL; the size check passes | S-SYN-11, S-SO-8 |
| Top own cells | 14,500 (size check counts at most 43,500) | 126,530 at synthesis; 104,925 as the size check counts | T-SYN-13, T-SO-1 |
| Total placed cells | about 215,000 | about 700,000 from the two syntheses | S-SYN-10, T-SYN-12 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 15.47% routed; top 11.12% routed | SO-SLVT-2, SO-SLVT-3 |
| Slice outline | 1.5:1 at 54% | 155.520 x 103.680 um core at 53.7% (scan flops counted), 54% placed | S-PL-10 |
| Channels between slices | at most 12 um | 11.664 um between columns, 7.560 um between rows | T-FP-9 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 18 of 20 | M-T-4 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 (93.3%, 85.0%) | M-S-5, S-SO-8 |
| Coverage, lines and branches | 90% | 100% at both levels after one exclusion with its reason | C-T-5, S-SO-8 |
| Static IR drop | 0.45% slice, 1.7% top | slice 0.35% and 0.36% (S-SO-8); top 9.12% VDD, 9.62% VSS on the last routed top (T-SO-3); the rebuilt grid 1.59% and 1.01% in a trial estimate with the slices' power alone, not a sign-off figure (IR-T-8) | S-SO-8, T-SO-3, IR-T-8 |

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
through the keyed stages reads the frozen RTL itself (S-SYN-11). CI on
commit 9969369 (run CI-9, clean clone, empty HOME) passed in 22.9 minutes
beside a slice build; later commits change only records and this file. The macro model, which is among the bench's files,
changed after the freeze so that Icarus can run it.

The last pass (runs/top_grid_rebuild.rst) built the slice again from the
committed files through the keyed stages of `make signoff-build` (commit
04ce80b, 2.1 h at 10 threads) and signed it off in full (S-SO-8 on
b25c67f: 25 checks pass, clock slew on 8 pins and signal slew on 4 pins
fail, both with flow fixes committed and tried). It rebuilt the top's grid
from M7 up, buffered `test_mode` and the scan outputs, and ran the top's
stages on that slice to the clock tree (T-CTS-7); the top's global route
did not converge (T-GR-5), so there is no routed top of the new grid.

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
  slice-grid`, S-ECO-2). Its whole sign-off run passes every check
  (S-SO-7); the run's verdict read FAIL only because the slice's IR row
  was still in `signoff/pending`, which is now removed.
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
- A full `make signoff` has not run. Its build stages are now keyed by
  content, so it can run over two sessions on one commit: the slice's
  stages (2.1 h) and the top's (about 3 h) in the first, reused in the
  second, which signs off both levels side by side and runs the scripts.
  The slice fixes below change every stage's key, so the next build starts
  from the slice's synthesis. A keyed build of the slice on commit 9969369
  was started at the end of the last session; the stamps in build/stages
  say which of its stages finished, and no figure here comes from it.
- Top global route with the new grid and the new slice does not converge
  (T-GR-5: 145 overflow at round 25 of 30, in the south band over the
  drain, then a second series after the router dropped a clock net's
  non-default rule). Its database holds 8,038 hold buffers, 7,858 of them
  in the south band, against 4,259 after T-CTS-5. A trial with the clock rules taken off and a lower capacity
  reduction on M2 to M6 (T-GR-6) was worse at round 10. The cause is not
  settled; section 6 of the record lists the figures.
- Top timing on the last routed database (T-SO-3, SO-FLAT-4): setup
  -888.7 ps at SS, from the slices' clock branch (balanced on an M5
  estimate, its legs routed on M2 to M4 at 254 to 270 ps each) and long
  repeater wires in the drain; hold -448 ps (func) and -772 ps (shift)
  from the TAP's flops in the scan chains; port-register skew 119 ps
  against 53.3 ps. On the new build the tree ends -57.5 ps setup and
  -281.9 ps hold with both corners loaded (T-CTS-7).
- Top static drop: 9.12% on VDD and 9.62% on VSS against 1.7% on the last
  routed top (T-SO-3). The rebuilt grid reads 1.59% and 1.01% in a trial
  estimate with the slices' power alone (IR-T-8), 0.11 points under the
  limit before the standard cells' current; it has no sign-off figure.
- `test_mode` and the scan outputs: buffered in the new flow (T-PL-11: 9
  port buffers, 18 repair buffers in 3 nets); the last routed top still
  has the 10.05 ns slew, and no routed top of the new flow exists.
- Slice of the keyed build (S-SO-8): clock slew 75.0 ps against 60 ps at TT
  on 8 registers of the leaf that also carried a macro's clock pins, and
  slew 0.343 ns against 0.32 ns at SS on 4 pins. The post-tree step now
  gives each macro clock pin a buffer of its own (CTS-T-1), and the timing
  ECO runs `repair_design` first (ECO-T-1); neither is yet signed off.
- The routed top predates the TAP's flops out of the chains (SO-SCAN-5:
  chains 6 and 7 change clock with no lockup latch; the placed top without
  them passes, SO-SCAN-4).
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
- The slice's timing views read fast-corner hold at +0.08 ps in a session
  of their own; flat timing inside the top may read it a few ps worse.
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

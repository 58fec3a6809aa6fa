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
is frozen. `make signoff` has run end to end on commit 4a5bbf5 (run MS-1,
2026-12-25): every build stage of both levels was reused from its stamp,
and `signoff run` and the project's own scripts ran on the results. The
slice's run ends in **SIGNOFF PASS** (S-SO-11: 27 checks, setup +9.2 ps,
hold +0.5 ps, drop 0.36%); the top's in SIGNOFF FAIL with setup -519.5 ps
at SS, hold -80 ps in func and -656 ps in shift, clock skew and slew,
signal slew on 1,176 pins and its cell count open (T-SO-6, and T-SO-7, the
same files signed off again after the slice's run so that the top counts
the slices' power: drop 1.01% on VDD and 1.03% on VSS against 1.7%, drc
and lvs clean). Every miss is in `signoff/pending` with its figure and
cause; record: runs/top_signoff_second.rst. The causes of the top's
setup and hold misses were found on global routes, and the fixes (the
north row's clock fed along the channel, slew and hold repair on global
routes one corner a session, the TAP's clock delayed to the core's in
shift) are in the flow from commit 05d8e27 on, tried on trial databases
(GJ-3, GJ-4, GH-1, GH-2, TT-1) but not yet built through to a routed top.

<img src="runs/cre_top_route_fourth.png" width="720" alt="cre_top after routing">

*The top after routing on the new grid and slice (run T-RT-4, M2 to M6):
the eight slices in two rows, the top logic in the south band.*

<img src="runs/cre_top_ir_vdd.png" width="560" alt="cre_top static drop on VDD at 1.25 times peak">

*The top's static drop on VDD at 1.25 times peak power (run SO-IR-3, drawn
by scripts/ir_map.py from sign-off run T-SO-7): 8.82 mV worst, at the
slices' supply points, where sign-off draws each slice's current.*

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 937.5 MHz at SS | +9.2 ps setup at SS, every mode, SIGNOFF PASS, on the slice of commit 9969369 (make signoff on 4a5bbf5) | S-SO-11, S-SO-10 |
| Core clock, top | 937.5 MHz at SS | -519.5 ps routed (802 endpoints; the slice clock branch's north leg and long nets round the slices); -38.1 ps after the tree of the next build, not routed | T-SO-7, T-CTS-12 |
| Placed setup slack, both levels | no worse than -53 ps | slice +58.8 ps (met), top -60.0 ps (missed by 7 ps) | S-PL-10, T-PL-9 |
| Hold, both corners | met | slice +0.5 ps at FF (S-SO-11); top -80.0 ps in func at FF (714 endpoints), -655.6 ps in shift at SS from the TAP into its synchronizer (T-SO-7) | S-SO-11, T-SO-7 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 419.1 Gb/s | B-9 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-9 |
| Port to write-back latency | at most 16 cycles | 14 cycles by design (section 2.1 of the specification); 13 measured on the frozen RTL (make signoff's own run failed to build, SO-LAT-1) | SO-LAT-2 |
| Slice cells | first estimate 25,000; corrected plan about 72,300 (the size check counts at most 1.5 times the 145,000 ceiling) | 72,293 at the flow's synthesis of the frozen RTL, 72,289 at sign-off's; the size check passes | S-SYN-12, S-SO-9 |
| Top own cells | first estimate 14,500; corrected plan about 105,100 (the size check counts at most 1.5 times the 210,000 ceiling) | 126,481 at synthesis (T-SYN-15); the size check passes (126,480) | SO-SIZE-1 |
| Total placed cells | first estimate about 215,000 | about 700,000 from the two syntheses | S-SYN-10, T-SYN-12 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 15.21% routed; top 10.94% routed | SO-SLVT-4 |
| Slice outline | 1.5:1 at 54% | 155.520 x 103.680 um core at 53.7% (scan flops counted), 54% placed | S-PL-10 |
| Die area, slice | at most 16,700 um2 | 157.680 x 105.840 um, 16,689 um2, at 54.1% with the frozen RTL (the signed-off slice of S-SO-11 is 158.112 x 106.110 um, 16,777 um2) | S-PL-11 (floorplan) |
| Die area, top | at most 192,700 um2 | 693.252 x 277.830 um, 192,606 um2 (the rebuilt grid's die, with the larger slice); 691.524 x 277.560 um by the floorplan's rule with the slice at its goal, not built yet | T-FP-12 |
| Channels between slices | at most 12 um | 7.290 to 11.664 um on the routed top | SO-FP-3 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 18 of 20 | M-T-4 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 (93.3%, 85.0%) | M-S-5, S-SO-9 |
| Coverage, lines and branches | 90% | 100% at both levels after one exclusion with its reason | C-T-5, S-SO-9 |
| Static IR drop | 0.45% slice, 1.7% top | slice 0.355% (S-SO-11); top 1.01% on VDD and 1.03% on VSS with each slice at its own run's 63.14 mW, on the rebuilt grid (T-SO-7) | S-SO-11, T-SO-7 |

The first estimates (25,000 cells a slice, 14,500 of the top's own, about
215,000 placed) came before the datapath was written. Synthesis of the
frozen RTL gives about 72,300 logic cells a slice and 105,100 for the top's
own logic, since the adder and the four renormalizer lanes each carry an
FP64 datapath and two FP32 two-sums. The plan and its ceilings are
corrected to those counts (specification, sizes). `NUM_SLICES` stays 8:
with 6 the design would still be about 2.6 times the first estimate, with
24 macros and intake at 90% of line rate.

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

This pass (runs/top_signoff_second.rst) ran `make signoff` end to end on
commit 4a5bbf5 (MS-1, started 2026-12-25 04:20 UTC): the 15 build stages
were reused from their stamps (a clean build to GDS took about 2.5 h for
the slice and 4 h for the top, runs S-SYN-12 to T-RT-4), then the bump
table check, `signoff run` on both levels side by side (slice 32.6 min,
top 68.5 min) and the own scripts (about 1.9 h, most of it flat timing).
The slice signs off (S-SO-11). The top's run beside the slice's found no
run of the slice's own for its levels check and so counted no slice
power; the top was signed off again alone after it (T-SO-7), which gives
its power (578 mW) and drop, and `make signoff` now signs the slice off
first. The latency script failed to build in MS-1, since the RTL's clock
multiplexer is made of kit cells whose models it did not read; fixed, it
measures 13 cycles (SO-LAT-2). The top was then built again through the
keyed stages with the fixes of the top's setup, hold, slew and tck skew
(build of commit d397acb's content, which main carries from 4d6efd5 on):
after the tree -38.1 ps setup and +10.1 ps hold at placement estimates
(T-CTS-12); on global routes, after slew repair (596 slew misses to 17)
and hold repair one corner a session (4,001 buffers), -244.9 ps setup at
slow over 655 endpoints (-24.2 ns) and no hold miss at either corner
(T-GR-13), against -523 ps on the global routes of the top that MS-1
signed off. Its detailed route (T-RT-5) was running when this was
written (17,120 violations after its third pass, 5,178 late in the
fourth, more than T-RT-4's 14,991 and 1,248). CI on commit 4d6efd5 (CI-11, clean clone, empty HOME, 4 cores
beside the build) passed in 28.6 minutes; later commits change records
and this file only.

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
- `make signoff` end to end on a committed state (MS-1, commit 4a5bbf5):
  both levels' build stages, the bump table check, a whole sign-off run
  of each level and the own scripts. Slice: SIGNOFF PASS (S-SO-11).
- Top: placed, its tree built, globally routed without overflow and
  routed with no violation on the rebuilt grid (T-FP-12 to T-RT-4), GDS
  with the slices merged, and whole sign-off runs (T-SO-6 in make
  signoff, T-SO-7 after the slice's run) in which lock, design, bench,
  coverage, mutants, gate simulation, equivalence, RTL match, structure,
  crossings, placement, grid, macros, routing, drc, lvs, power, corners,
  parasitics, ir (1.01% and 1.03% against 1.7%), levels, sdc, constrained,
  exceptions and goals pass.
- The project's own scripts under `make signoff`, each seen to fail on a
  bad input (`make signoff-scripts-bad`). On the final files of MS-1: scan
  shift through both slice chains and all eight top chains (SO-SCAN-6,
  SO-SCAN-7), SLVT share of both levels (SO-SLVT-4), floorplan figures
  (SO-FP-3), four-state with no control output unknown after the joint
  power-on reset, each reset alone and both together (SO-4S-11), IR maps
  at 1.25 times peak (SO-IR-2 for the slice, SO-IR-3 for the top on
  T-SO-7); the latency script measures 13 cycles once fixed (SO-LAT-2).

Open:
- The top does not sign off (T-SO-7 on the routed top of T-RT-4): setup
  -519.5 ps at SS on 802 endpoints, from the slices' clock branch, whose
  north leg is balanced on placement estimates and routed longer, and
  from long nets between the slice rows and the south band, buffered on
  their straight length while the router takes them round the slices.
  The next build feeds the north row along the channel (trial GJ-3: -528
  -> -313 ps on global routes) and repairs slew and load on global routes
  (GJ-4: -273 ps); the remaining setup is not yet understood in full.
- Top hold: -80 ps in func (714 endpoints at FF) on the drain lanes' scan
  inputs behind gated branches that end later on the routes than on the
  estimates the tree's repair used; -656 ps in shift from the TAP into
  its synchronizer, since in shift the core takes `tck` through the
  multiplexer and the register tree's delay. The next build repairs hold
  on global routes one corner a session (GH-1, GH-2: none left) and
  delays the TAP's branch (TT-1).
- Top clocks: `clk` port-register skew 53.43 ps against 53.33 ps (one
  register), clock slew 67.1 ps against 60 ps on three lane registers at
  TT, `tck` port skew 694 ps against 500 ps in shift (the TAP again).
- Top electrical: slew over 320 ps on 1,176 pins (worst 1.245 ns) and
  capacitance on two buffers, on the same long nets.
- Top hold buffers: about 7,000 inserted by the tree's repair in the next
  build (T-CTS-12), most for the contribution ports, whose 0 ps minimum
  input delay counts from a register clocked 5% early by the derate, and
  for the lanes' scan inputs; GH-1 added 4,785 on global routes.
- The flat timing across both levels (SO-FLAT-5) fails with the same
  paths as sign-off.
- In the build under way, test_mode's net reads up to 883 ps of slew on
  global routes at the slices' pins and the clock multiplexer's select,
  which the global-route repair leaves since the flow's SDC holds the net
  by case analysis (T-GR-13).

## Known weaknesses

These were found by the bench, the models, the scripts or by reading, and
are not yet mended:
- BIST names the failing macro, not the row or bit. The collar fail bit
  stuck at 0 in a macro without a planted fault survives the mutant draw
  (M-T-4, BF-28).
- DROPPED wrapping needs 2^32 beats and is not run.
- If a tester leaves MBIST_START at 1 and writes 1 again with `clk`
  stopped, no BIST run starts, since the core acts on a rising start; the
  interface does not say so and no run tests it.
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
- The slice's timing views read fast-corner hold at -5.16 ps in a session
  of their own (from the view SDC without input drivers), and sign-off
  reads +0.54 ps at FF (S-SO-9): the slice keeps almost no hold margin,
  and flat timing inside the top may read it a few ps worse.
- The routed top that MS-1 signed off took its netlist from T-SYN-14,
  since the top's synthesis stage then called a make target that is the
  netlist file and passed on its date (the synthesis inputs were those of
  ef72dd0, so the netlist matched them). From commit 5de4b20 the stage
  runs ORFS's do- targets and always synthesizes (T-SYN-15, 208 s).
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
| `make signoff` | both levels to GDS (`make signoff-build`), `signoff run` on the slice and then on the top, and the project's own scripts; it takes hours and runs outside CI (MS-1: 2 h 52 min with every build stage reused) |
| `make signoff-build` | the build stages alone, slice then top; each runs only when its key has changed (`scripts/stage.py`: content of its inputs, command, thread count, tool versions, the stage before), and its stamp in build/stages/ names the commit and wall time it was built on; `make -n signoff-build` lists which stages would run |
| `make signoff-scripts-bad` | each own script on its bad input, which must fail |
| `make bist-final` | memory BIST on the final netlists of both levels: a clean run and four planted faults in different slices, banks and words, each from the register port and from the TAP with `tck` and `clk` taken in turn (BF-1 to BF-20) |
| `make bist-final-bad`, `make bench-checks-bad` | the BIST script and the bench's new checks on bad inputs, which must fail (BF-24, BF-25) |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty and SPEF at slow, typical and fast, netlists with and without supply pins, the mode SDCs) in build/handoff with a manifest of checksums, each view read back by OpenROAD or KLayout; inputs as `HANDOFF_*` make variables (HO-1: 14 min) |
| `make handoff-bad` | the hand-off's read-back on a truncated Liberty, which must fail (HO-2) |
| `make grid-description` | doc/grid_description.rst, the per-layer grid of both levels read from their routed databases (GD-1) |

CI (`.ci/run`) calls `make test`.

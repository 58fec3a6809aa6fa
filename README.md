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

The design is **not signed off**. The RTL is frozen. The slice is routed to
a GDS with no violation and passes every sign-off check but static IR drop,
which reaches 0.68% at its four macros against 0.45% (run S-SO-6, SIGNOFF
OPEN on commit e946cb7). The top
is placed, has a clock tree balanced to the slices' insertion delay on
placement estimates, and routes globally without overflow (run T-GR-2),
but its timing on global routes is far off (-989.5 ps), and its detailed
route was ended by the kernel for memory in its first iteration (T-RT-1),
so it has no GDS and no whole sign-off run. See the open items below and
`signoff/pending`.

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 937.5 MHz at SS | +13.5 ps setup at SS after routing and the timing ECO, every mode | S-SO-6 |
| Core clock, top | 937.5 MHz at SS | -60.0 ps placed; -166.0 ps after the tree; -989.5 ps on global routes | T-PL-9, T-CTS-5, T-GR-2 |
| Placed setup slack, both levels | no worse than -53 ps | slice +58.8 ps (met), top -60.0 ps (missed by 7 ps) | S-PL-10, T-PL-9 |
| Hold, both corners | met | slice +9.6 ps at FF (S-SO-6); top -10.2 ps slow, -8.9 ps fast after the tree, -189.4 ps on global routes | S-SO-6, T-CTS-5, T-GR-2 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 419.1 Gb/s | B-9 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-9 |
| Port to write-back latency | at most 16 cycles | 14 cycles by design (section 2.1 of the specification); 13 measured | SO-MAKE-1 |
| Slice cells | 25,000 (size check counts at most 75,000) | 71,856 at synthesis; the size check passes | S-SYN-10, S-SO-6 |
| Top own cells | 14,500 (size check counts at most 43,500) | 126,530 at synthesis; 104,925 as the size check counts | T-SYN-13, T-SO-1 |
| Total placed cells | about 215,000 | about 700,000 from the two syntheses | S-SYN-10, T-SYN-12 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 15.47% routed; top 11.21% placed | SO-SLVT-2, SO-MAKE-1 |
| Slice outline | 1.5:1 at 54% | 155.520 x 103.680 um core at 53.7% (scan flops counted), 54% placed | S-PL-10 |
| Channels between slices | at most 12 um | 11.664 um between columns, 7.560 um between rows | T-FP-9 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 18 of 20 | M-T-4 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 | M-S-5, S-SO-6 |
| Coverage, lines and branches | 90% | 100% at both levels after one exclusion with its reason | C-T-5, S-SO-6 |
| Static IR drop | 0.45% slice, 1.7% top | slice 0.66% VDD, 0.68% VSS at its macros (cells 0.23%), 0.85% at 1.25 times peak; top not run | S-SO-6, SO-IR-1 |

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
ff2bd7d) still matches the frozen RTL (S-RTL-1). CI on commit e946cb7
(run CI-5, clean clone, empty HOME) passed in 18.9 minutes, as it did on
ff1002d (CI-4, 21.6 minutes). The macro
model, which is among the bench's files, changed after the freeze so that
Icarus can run it.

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
  S-ECO-1), GDS, views for the top one corner a session, and a whole
  sign-off run in which every check but IR drop passes (S-SO-6).
- The project's own scripts under `make signoff`, each seen to fail on a
  bad input (`make signoff-scripts-bad`). On the final slice: scan shift
  through both chains (SO-SCAN-3), SLVT share (SO-SLVT-2). Four-state:
  no control output unknown after the joint power-on reset, each reset
  alone and both together (SO-4S-10, synthesized top with the routed
  slice). IR map at 1.25 times peak on the slice (SO-IR-1).

Open:
- Slice IR drop (0.66% on VDD, 0.68% on VSS, against 0.45%), all at the
  macros' supply nodes.
  The fix is more vias and straps between the macros' M4 pins and the M6
  supply, which needs the slice's grid rebuilt and the slice routed again.
- Top: placed with setup at -60.0 ps on ideal clocks (T-PL-9), clock tree
  with the slices on a branch of their own within 8 ps (slow) and 18 ps
  (fast) of their due arrival but 289 ps of skew among the registers
  (T-CTS-5: setup -166.0 ps, hold -10.2 ps), global route without overflow
  (T-GR-2). On global-route parasitics the slices' branch, balanced on an
  M5 estimate, takes about 260 ps a leg and setup falls to -989.5 ps; its
  long legs must be held to M5 to M7. The detailed route needs more than
  21 GB at six threads and about 45 minutes an iteration, and was ended by
  the kernel at 40,032 violations. The function checks of the top's
  sign-off pass (T-SO-1, B-10); every layout check waits for a routed
  database.
- Top scan: on the placed top, chain 4 passed between the core tree and
  the TAP's `tck` flops 22 times with no lockup latch (SO-SCAN-2). The
  TAP's flops are kept out of the chains since commit ff1002d (T-FP-10),
  but no placed or routed top has that change yet.
- `make signoff` has not run end to end; its stages ran one by one in this
  pass, and its build, sign-off and script steps were checked with
  `make -n signoff`.
- Flat timing has run only on placed netlists with estimated parasitics
  (SO-FLAT-2); the IR map of the top waits for its drop output.
- Cell counts far above the estimates at both levels.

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
- Macro power (3 mW each) and hence the slice's IR drop are estimates: the
  macro model has no power data.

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
| `make slice-route`, `make slice-finish`, `make slice-eco`, `make slice-views` | the slice to its GDS, the timing ECO on its routed database (which runs the final stage again), and its views for the top, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own scripts; it takes hours and runs outside CI |
| `make signoff-scripts-bad` | each own script on its bad input, which must fail |

CI (`.ci/run`) calls `make test`.

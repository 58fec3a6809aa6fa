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

<img src="runs/cre_top_place_third.png" width="480" alt="cre_top after placement">

*The top after placement (run T-PL-7): eight slices in a 4 by 2 array over
the top's south band, with the global router's overflow marked in red.*

The design is **not signed off**. The RTL of both levels, the bench with
its mutant and coverage checks, the reference model, the Murphi models, the
constraints and the project's own sign-off scripts are in. The slice routes
globally with no overflow and meets setup (+0.4 ps) and hold at both
corners on estimated parasitics (run S-RT-2), but its detailed route did
not finish. The top meets placed setup on the current RTL (run T-PL-7). An
earlier placement was taken through a clock tree and a global route that
left 139 overflow (run T-GR-1); the top is not routed in detail. The RTL is not frozen. See the open
items below and `signoff/pending`.

## Targets

Figures name the run that made them; runs/README.rst lists every run with
its commit and record. CI on commit e69bbbf (run CI-2, 18 minutes) passed
the bench at both levels with the same throughput and interval, and the
mutant checks at both levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz at SS | slice +59.8 ps placed, +33.6 ps after the tree; top +5.2 ps placed, -463.1 ps after an unbalanced tree on the earlier placement | S-PL-5, S-CTS-2, T-PL-7, T-CTS-2 |
| Placed setup slack, both levels | no worse than -53 ps | slice +59.8 ps, top +5.2 ps (both met) | S-PL-5, T-PL-7 |
| Hold, both corners | met | slice +9.6 ps after the tree; top -312.7 ps after the tree | S-CTS-2, T-CTS-2 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 419.1 Gb/s | B-4 |
| Same-accumulator update interval | at most 16 cycles | 9 cycles | B-4 |
| Port to write-back latency | at most 16 cycles | 14 cycles by design (section 2.1 of the specification); 12 measured on the six-cycle adder | SO-LAT-1 |
| Slice cells | 25,000 (size check counts at most 75,000) | 71,856 at synthesis, 57,837 as the size check counts | S-SYN-5 |
| Top own cells | 14,500 (size check counts at most 43,500) | 128,274 at synthesis (T-SYN-9); 109,060 as the size check counts on the RTL of 3aecda5 | T-SYN-9 |
| Total placed cells | about 215,000 | about 703,000 from the two syntheses | S-SYN-5, T-SYN-9 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | slice 16.35% placed, top 27.62% at floorplan | SO-SLVT-1 |
| Slice outline | 1.5:1 at 54% | 57.05% at floorplan (outline sized before the scan swap), 57% after the tree | SO-FP-1, S-CTS-2 |
| Channels between slices | at most 12 um | 12.204 um in the middle column | SO-FP-1 |
| Mutants, top | 85% of all, 70% of control | 28 of 30, 18 of 20 | M-T-1 |
| Mutants, slice | 85% of all, 70% of control | 28 of 30, 17 of 20 | M-S-2 |
| Coverage, lines and branches | 90% | 100% at both levels after four exclusions with reasons | C-T-2, C-S-2 |
| Static IR drop | 0.45% slice, 1.7% top | not run | |

The slice exceeds 28,600 cells, which by the plan's sizing rule would point
to six slices. Six slices need a reviewed redesign of steering and
floorplan and give only 90% of line rate, so `NUM_SLICES` stays 8. The
slice and top sizes are open items: the adder and the four renormalizer
lanes carry a separate FP64 and two FP32 datapaths each, and a shared
datapath has not been built.

## Status

Closed:
- Specification, interface and review table (doc/).
- RTL of both levels at full size, with the project's own model of
  `fakeregfile_128x64`. The adder takes seven cycles (latency 14, same-row
  interval 9).
- Self-checking top-level bench with nine runs, all passing; unit bench of
  the compensated adder; mutant bars met at both levels (M-T-1, M-S-2);
  coverage 100% after exclusions (C-T-2, C-S-2).
- Python reference model with its tests; Murphi models of the slice
  pipeline and the job lifecycle (`make model`, outside CI).
- Constraints for `func`, `shift` and `mbist` at both levels.
- Placed setup within 5% of the period at both levels (S-PL-5, T-PL-7).
- The project's own sign-off scripts (scan shift, four-state reset check,
  latency, SLVT share, floorplan figures, IR map at 1.25 times peak, flat
  timing), each seen to fail on a bad input (`make signoff-scripts-bad`).

Open:
- Slice: detailed routing was ended by the out-of-memory killer with 4,220
  violations after its second iteration (S-RT-2), and its restart (S-RT-3)
  ended unfinished in its third iteration. No GDS, no views from the routed database and no whole
  sign-off run yet; the top used views of the slice's clock-tree database.
- Top: placed setup is met with 5.2 ps to spare on ideal clocks (T-PL-7),
  but no tree was built on that placement. The tree of the earlier
  placement is not balanced (553 ps of skew, T-CTS-2) and timing was not
  repaired; global routing of that placement leaves 139 overflow (T-GR-1).
  No detailed route, GDS or whole sign-off run.
- Cell counts far above the estimates at both levels.
- The own scripts have run only on placed or synthesized netlists, and
  two of them miss (four-state, floorplan): see `signoff/pending`.
- RTL freeze is not declared.

## Known weaknesses

These were found by the bench, the models, the scripts or by reading, and
are not yet mended:
- BIST never sees a failing macro: the macro model is fault-free and the
  sign-off bench may not reach inside the design to plant a fault. The
  collar's mismatch branch is excluded from coverage for that reason.
- DROPPED wrapping needs 2^32 beats and is not run. The exact cycle in
  which a DONE clear acts is not specified, so the bench checks only that
  a done bit never returns from set to clear.
- The bench runs `tck` and `clk` together in its TAP steps, although a
  tester takes them in turn.
- In a four-state simulation of the netlist, each reset alone from power-on
  leaves the `clk_reg` divider unknown, and with it 8 of 9 control outputs;
  after the joint reset `irq` is unknown for 4 `clk` cycles (SO-4S-1).
  Icarus cannot compile the top's RTL, so the check runs on netlists.
- The BIST select path is free in the `mbist` constraints, but its slack in
  that mode has not been read on a routed database.
- The Murphi models are cut down to 2 rows a bank, 4 operations and 2 jobs
  (Murphi Model Findings, sections 2.3 and 3.3). The slice model takes 348 s
  on one thread, over the five-minute bound, and 126 s on three.
- The unit bench checks the renormalizer lane at depth 2 only; the drain
  uses depth 5.
- The top's clock multiplexer is a plain cell that placement repair cloned
  (T-CTS-2), and the lane clock gate drives 11,632 flops in one branch.

## Mutants

On the current RTL the top catches 28 of 30 mutants over all modules and 18
of 20 in control logic (M-T-1), and the slice 28 of 30 and 17 of 20 (M-S-2).
Both meet the bars. The survivors left are listed with the reason no port
shows them in runs/bench_mutants.rst, section 3: a stall-window compare bit
that only adds stalls, the collar fail bit (no faulty macro), one slice's
`init_done` rising a cycle early behind the top's AND of all eight, reads
that nothing uses, the fold constant of a non-finite sum, and a return FIFO
reset that a longer reset covers.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (version 1.6d), which is the project's sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`); Yosys with
read_slang; Verilator 5.046; Icarus Verilog 13 for the four-state and scan
shift scripts; KLayout for the layout pictures; Python 3.11 with pytest;
rumur (Debian) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite: reference model tests, adder unit bench, the bench and its mutants through `signoff run --only lock,design,bench,mutants` at both levels, slice placement with the floorplan check (and its failing bad input), and `signoff run --early` at both levels |
| `make model` | the Murphi models and their mutants |
| `make slice-place`, `make slice-cts` | the slice flow to a stage |
| `make top-synth` | the top's synthesis with the slice as a black box |
| `make top-floorplan`, `make top-place`, `make top-cts`, `make top-route` | the top flow to a stage, from the slice views in build/cre_slice/views |
| `make slice-route`, `make slice-finish`, `make slice-views` | the slice to its GDS, and its views for the top, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own scripts; it takes hours and runs outside CI |
| `make signoff-scripts-bad` | each own script on its bad input, which must fail |

CI (`.ci/run`) calls `make test`.

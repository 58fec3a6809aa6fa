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

<img src="runs/cre_slice_place.png" width="360" alt="cre_slice after placement">

*One slice after placement (run S-PL-1): macros stacked on the west and east
edges, pins on the south edge.*

The design is **not signed off**. The RTL of both levels, the bench, the
reference model, the Murphi models, the constraints and the slice flow to
its clock tree are in, and the top is placed (run T-PL-1). See the open items
below and `signoff/pending`.

## Targets

Figures name the run that made them (runs/README.rst). Runs S-SYN-1,
S-PL-1, S-CTS-1, T-SYN-1 and T-PL-1 read the working tree after commit a5a3d50.
The bench figures were repeated by `signoff run --only lock,design,bench`
on commit 4e2b5ef (run CI-4e2b5ef), with the same values at both levels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz at SS | slice WNS -225.6 ps placed, -161.8 ps after clock tree | S-PL-1, S-CTS-1 |
| Placed setup slack, both levels | no worse than -53 ps | slice -225.6 ps; top -785.7 ps | S-PL-1, T-PL-1 |
| Throughput, random FP64, fan-in 2 | at least 400 Gb/s | 415.8 Gb/s | B-2 |
| Same-accumulator update interval | at most 16 cycles | 8 cycles | B-1, CI-4e2b5ef |
| Port to write-back latency | at most 16 cycles | 13 cycles by design; not measured by a script yet | |
| Slice cells | 25,000 (ceiling 50,000) | 69,045 | S-SYN-1 |
| Top own cells | 14,500 (ceiling 29,000) | 130,849 | T-SYN-1 |
| Total placed cells | about 215,000 | about 683,000 from the two syntheses | S-SYN-1, T-SYN-1 |
| `NUM_SLICES` | 8 (6 only by a reviewed redesign, never 7) | 8 | |
| SLVT share | at most 35% | top 18.8% at synthesis; slice not counted | T-SYN-1 |
| Slice outline | 1.5:1 at 54% | 148.4 x 99.6 um, 60% after placement repair | S-PL-1 |
| Static IR drop | 0.45% slice, 1.7% top | not run | |

The slice exceeds 28,600 cells, which by the plan's sizing rule would point
to six slices. Six slices need a reviewed redesign of steering and
floorplan and give only 90% of line rate, so `NUM_SLICES` stays 8 and the
size is reduced in the RTL instead (shared FP64/FP32 datapath, narrower
renormalizer).

## Status

Closed:
- Specification, interface and review table (doc/).
- RTL of both levels at full size, with the project's own model of
  `fakeregfile_128x64`.
- Self-checking top-level bench with nine runs, all passing on the RTL
  (run B-1); unit bench of the compensated adder.
- Python reference model with its tests; Murphi models of the slice
  pipeline and the job lifecycle (`make model`, outside CI).
- Constraints for `func`, `shift` and `mbist` at both levels; slice flow
  through synthesis, floorplan, scan swap and stitching, placement and clock
  tree.

Open:
- Cell counts far above the estimates in both levels (adder and
  renormalizer datapaths).
- Slice setup -162 ps after the clock tree against the -53 ps goal at
  placement.
- Top setup -786 ps at placement (drain renormalizer lanes, AXI ready
  outputs); routing of both levels, GDS, the whole sign-off run and
  coverage.
- Mutant survivors that still need a better test: see below.

## Known weaknesses

These were found by the bench, the models or by reading, and are not yet
covered:
- The bench asserts both resets together in mid-traffic, but not while
  `axi_bvalid` is high, and a TAP access in the first `tck` cycle after
  `trst_n` is not checked (the bench first clocks two TMS ones).
- The bench runs `tck` and `clk` together in its TAP steps, although a
  tester takes them in turn.
- The BIST select path is free in the `mbist` constraints, but its slack in
  that mode has not been read on a placed database.
- BIST is run only on fault-free macro models, so a failing fail map is
  never seen. DROPPED wrapping, a DONE clear in the cycle of a new done and
  a second BIST start during a run are not exercised.
- The port-to-write-back latency and the SLVT share of the slice are not
  measured by a script yet.
- `reg_phase` is unknown in a four-state simulation until both resets have
  been asserted together once.
- The Murphi models are cut down to 2 rows a bank, 4 operations and 2 jobs.
  What they leave out is listed in the Murphi Model Findings, sections 2.3
  and 3.3.

## Mutants

The mutant check ran in CI on commit b440dc4. At the top 27 of 30 mutants
over all modules and 17 of 20 in control logic were caught, which meets
the bars. At the slice level 19 of 30 were caught over all modules (the bar
is 26) and the control draw passed, so the slice's score is open in
`signoff/pending`. Every survivor still needs a better test:

| Level | Survivor | Place |
|---|---|---|
| top | group propagate stuck at 1 | renormalizer lane rounding (`cre_fp_compound_add`); a stored pair is already normalized, so no port shows it |
| top | drain row bit 3 stuck at 1 in the hazard compare | `cre_hazard_tracker`, drain against a row differing in bit 3 |
| top | collar fail bit stuck at 0 | `cre_bist_collar`; the bench has no way to plant a macro fault |
| top | clear flag inverted in reset, init done forced | `cre_slice` after-reset clear |
| top | open step condition stuck at 1 | `cre_job_table` open sequence |
| slice | alignment sticky, rounding, leading-zero, denormal shift, fold constant and negation bits | adder steps A to C on rare operand classes |
| slice | bank select of dual issue stuck at 1 | `cre_hazard_tracker` |
| slice | read enable stuck at 1, return FIFO reset stuck at 0 | collar and return FIFO |

## Tools

The project needs, as installed on the build machine: the `signoff`
command (version 1.6d), which is the project's sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`); Yosys with
read_slang; Verilator 5.046; Python 3.11 with pytest; rumur (Debian) for
`make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI suite: reference model tests, adder unit bench, the bench and its mutants through `signoff run --only lock,design,bench,mutants` at both levels, slice placement with the floorplan check (and its failing bad input), and `signoff run --early` at both levels |
| `make model` | the Murphi models and their mutants |
| `make slice-place`, `make slice-cts` | the slice flow to a stage |
| `make top-synth` | the top's synthesis with the slice as a black box |

CI (`.ci/run`) calls `make test`.

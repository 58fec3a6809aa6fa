===============================================
Own sign-off scripts: first runs before routing
===============================================

The scripts under ``scripts/`` cover what ``signoff`` does not measure. No
level is routed yet, so they were run on what the flow had built: the slice
placed (run SO-S-PL-1, ``make slice-synth slice-floorplan slice-place
NUM_CORES=2``) and the top synthesized and floorplanned (run SO-T-FP-1,
``make slice-views top-synth top-floorplan NUM_CORES=1``), both from the
working tree of commit bf35f0b, whose RTL, flow and constraints are
unchanged since. The top's placement (``make top-place``) stopped in its own
placement check (FLW-0921, endpoints left untimed), so no top database is
placed. Netlists were written from the databases with ``write_verilog``.

1. Results
==========

The figures of each script under ``scripts/`` are listed below. ``make
signoff-scripts`` runs them all on the final databases.

================  ===========  ======================================  ==================================  ========
Script            Run          Input                                   Figures                             Verdict
================  ===========  ======================================  ==================================  ========
scan shift        SO-SCAN-1    slice, 3_place.odb                      2 chains of 3,169 and 3,170 flops,  PASS
                                                                       513 bits checked, none wrong
four-state        SO-4S-1      top 1_2_yosys.v, slice 3_place.odb      8 of 9 outputs unknown after each   FAIL
                                                                       reset alone, ``irq`` for 4 cycles
                                                                       after both together
latency           SO-LAT-1     RTL (Verilator)                         12 cycles, isolated and at full     PASS
                                                                       rate, 128 words of 16 beats
SLVT share        SO-SLVT-1    slice 3_place.odb, top 2_floorplan.odb  slice 16.35%, top 27.62%            PASS
floorplan         SO-FP-1      slice 2_floorplan.odb, top              slice 57.05% at floorplan; widest   FAIL
                               2_floorplan.odb                         channel 12.204 um
IR map            SO-IR-1      build/signoff (absent)                  none                                FAIL
flat timing       SO-FLAT-1    top 2_floorplan, slice 3_place, no      602,384 cells, 8 copies linked      FAIL
                               parasitics (development run)
================  ===========  ======================================  ==================================  ========

2. Findings
===========

Four-state. Icarus 13 stops on the top's RTL (an internal assertion at the
drain's result header, and enum assignments in the TAP that need casts), and
eight copies of the slice RTL did not finish elaborating in 15 minutes. The
top therefore ran as its synthesized netlist with the slice's placed netlist
(with ``test_mode`` and ``scan_en`` low). With each reset applied alone at
its minimum length from power-on, the ``clk_reg`` divider is never cleared,
and ``ctb_ready``, every AXI ready and valid output, ``irq`` and
``reg_phase`` stay unknown. After both core resets together every output is
known, except ``irq``, which is unknown for 4 ``clk`` cycles after release,
because its flop is on ``clk_reg``, which is stopped during the joint reset.
This extends the weakness that the README lists for ``reg_phase``.

::

    UNKNOWN phase=alone output=reg_phase cycles=32 first_edge=229
    UNKNOWN phase=together output=irq cycles=4 first_edge=270
    CHECKED phase=together cycles=722

Latency. The specification's pipeline table gives 13 cycles, and the RTL
writes the renormalized pair 12 edges after the accepting edge, for
isolated beats and for a burst of 8 beats at full rate alike.

Floorplan. The slice core is sized at 54% from the synthesized area, and the
scan swap in the floorplan step then replaces every flop by a larger scan
flop, so the floorplan database reads 57.05% of cells and macros (55.96%
after placement). The middle column channel of the top is 12.204 um, over
the 12 um limit, while the outer two are 11.772 um and the row channel is
10.530 um.

Flat timing. The sta script linked both levels (602,384 cells) and read the
constraints of every mode at both corners, but with no parasitics, so its
slacks are not sign-off figures. It is untested on final netlists and
SPEF.

3. Not run
==========

The scan shift of the top was started on the stitched top netlist (from
``3_1_place_gp_skip_io.odb``) with the slice's placed netlist. The trace found
eight chains of 7,493 and 7,494 flops (3,169 and 3,170 in slice k, then 1,154
or 1,155 top flops), which agrees with the flow's own chain report. Icarus
had shifted at least 3,640 of the 7,750 cycles after 41 minutes, at a falling rate,
and the run was stopped before any bit reached a scan output, so the top's
chains are not yet checked. A run of the top takes about two hours.

The IR map has no sign-off output to read, and fails with that reason.

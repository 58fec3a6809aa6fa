{
  "top": "cre_top",
  "files": [
    "rtl/common/cre_pkg.sv",
    "rtl/slice/cre_slice_pkg.sv",
    "rtl/common/cre_bit_sync.sv",
    "rtl/common/cre_clock_gate.sv",
    "rtl/common/cre_clock_mux.sv",
    "rtl/common/cre_reset_sync.sv",
    "rtl/common/cre_reset_seen.sv",
    "rtl/slice/cre_bank.sv",
    "rtl/slice/cre_bist_collar.sv",
    "rtl/slice/cre_comp_adder.sv",
    "rtl/slice/cre_fp_add.sv",
    "rtl/slice/cre_fp_align.sv",
    "rtl/slice/cre_fp_compound_add.sv",
    "rtl/slice/cre_fp_delay.sv",
    "rtl/slice/cre_fp_increment.sv",
    "rtl/slice/cre_fp_lzc.sv",
    "rtl/slice/cre_fp_negate.sv",
    "rtl/slice/cre_fp_normalize.sv",
    "rtl/slice/cre_fp_order.sv",
    "rtl/slice/cre_fp_prefix_and.sv",
    "rtl/slice/cre_fp_round.sv",
    "rtl/slice/cre_fp_update_lane.sv",
    "rtl/slice/cre_hazard_tracker.sv",
    "rtl/slice/cre_input_queue.sv",
    "rtl/slice/cre_return_fifo.sv",
    "rtl/slice/cre_slice.sv",
    "rtl/slice/cre_two_sum.sv",
    "rtl/top/cre_clock_reset.sv",
    "rtl/top/cre_drain.sv",
    "rtl/top/cre_ingress.sv",
    "rtl/top/cre_job_table.sv",
    "rtl/top/cre_mbist_ctrl.sv",
    "rtl/top/cre_north_stage.sv",
    "rtl/top/cre_reg_block.sv",
    "rtl/top/cre_renorm_lane.sv",
    "rtl/top/cre_tap.sv",
    "rtl/top/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_top_tb",
    "files": [
      "rtl/mem/fakeregfile_128x64.sv",
      "tb/cre_tb_pkg.sv",
      "tb/cre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_address +seed=2",
      "+test=fp32 +seed=3",
      "+test=special +seed=4",
      "+test=lifecycle +seed=5",
      "+test=registers +seed=6",
      "+test=backpressure +seed=7",
      "+test=resets +seed=8",
      "+test=mbist +seed=9",
      "+test=mbist_fault +seed=10 +cre_macro_fault=101,17,1,g_slice[5].u_slice.bank1.low_macro",
      "+test=mbist_fault +seed=11 +cre_macro_fault=0,63,0,g_slice[2].u_slice.bank0.high_macro",
      "+test=stage_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_128x64",
    "cre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "constraints/cre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "kitimat_rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_ram_256x128.sv",
    "rtl/rse_fp_add.sv",
    "rtl/rse_lane_adder.sv",
    "rtl/rse_bank_count.sv",
    "rtl/rse_bank_pipe.sv",
    "rtl/rse_bank_fifo.sv",
    "rtl/rse_bank_bist.sv",
    "rtl/rse_bank.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_clamp_and.sv",
    "rtl/rse_clamp_or.sv",
    "rtl/rse_regfile_64x64.sv",
    "rtl/rse_regfile_128x64.sv",
    "rtl/rse_carry_save.sv",
    "rtl/rse_first_set.sv",
    "rtl/rse_address.sv",
    "rtl/rse_apb.sv",
    "rtl/rse_pool.sv",
    "rtl/rse_status.sv",
    "rtl/rse_tile_counters.sv",
    "rtl/rse_power.sv",
    "rtl/rse_tap.sv",
    "rtl/rse_mbist.sv",
    "rtl/rse_control.sv",
    "rtl/rse_ingress.sv",
    "rtl/rse_staging.sv",
    "rtl/rse_scheduler.sv",
    "rtl/rse_crossbar.sv",
    "rtl/rse_egress.sv",
    "rtl/rse_isolate_copy.sv",
    "rtl/kitimat_rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kitimat_rse_tb",
    "files": [
      "tb/kitimat_ref_pkg.sv",
      "tb/kitimat_rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp32_add.txt",
      "tests/cases/bf16_add.txt"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=bf16",
      "+test=same_line",
      "+test=backpressure",
      "+test=skew",
      "+test=resets",
      "+test=reset_apb",
      "+test=power",
      "+test=jtag",
      "+test=reset_egress",
      "+test=reset_edges",
      "+test=power_restore"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "rse_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kitimat_rse/config.mk",
    "sdc": [
      "constraints/kitimat_rse/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

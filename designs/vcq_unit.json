{
  "top": "vcq_unit",
  "files": [
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/unit/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_noc",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_test",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcq_unit_tb",
    "files": [
      "tb/sram/bist_fault_pkg.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/vcq_model_pkg.sv",
      "tb/vcq_tb_axi_hbm.sv",
      "tb/vcq_tb_engine.sv",
      "tb/vcq_tb_jtag.sv",
      "tb/vcq_tb_stop_skew.sv",
      "tb/vcq_tb_sync_late.sv",
      "tb/vcq_unit_tb.sv"
    ],
    "inc": [],
    "defines": ["VCQ_SYNC_LATE"],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=virus +seed=1",
      "+test=mixed +seed=2",
      "+test=config +seed=3",
      "+test=axi_error +seed=4",
      "+test=bist_idle +seed=5",
      "+test=bist_tck_stop+bist_traffic +seed=6",
      "+test=startup +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_noc+reset_stop+reset_rbeat +seed=9 +stop_skew +sync_late",
      "+test=reset_jtag +seed=10",
      "+test=reset_sweep+reset_release +seed=11 +sync_late",
      "+test=reset_all+reset_waiting+reset_assembly +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vcq_model_pkg.sv",
  "macros": [
    "vcq_part",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vcq_unit/config.mk",
    "sdc": [
      "constraints/vcq_unit_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

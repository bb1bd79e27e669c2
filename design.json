{
  "top": "shelf_acq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_buffer.sv",
    "rtl/deskew.sv",
    "rtl/write_interleaver.sv",
    "rtl/segment_ctrl.sv",
    "rtl/pattern_match.sv",
    "rtl/minmax.sv",
    "rtl/search_fetch.sv",
    "rtl/readout.sv",
    "rtl/reg_block.sv",
    "rtl/shelf_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "lane_clk0",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "lane_clk1",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "lane_clk2",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "lane_clk3",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low"
    },
    {
      "port": "lane_rst_n1",
      "active": "low"
    },
    {
      "port": "lane_rst_n2",
      "active": "low"
    },
    {
      "port": "lane_rst_n3",
      "active": "low"
    }
  ],
  "bench": {
    "top": "shelf_acq_tb",
    "files": [
      "tb/shelf_acq_model.sv",
      "tb/shelf_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align_skew0,gap_record +seed=2,15",
      "+test=align_skew8 +seed=3",
      "+test=reset_core +seed=4 +verilator+rand+reset+2",
      "+test=reset_lane +seed=5 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=6 +verilator+rand+reset+2",
      "+test=continuous,reopen_arm +seed=7,13",
      "+test=readout,readout_steady +seed=8,14",
      "+test=registers +seed=9",
      "+test=seg32 +seed=10",
      "+test=trigger +seed=11",
      "+test=search +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/shelf_acq_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acq_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "subchannel",
  "files": [
    "rtl/sorachi_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sc_gf_divider.sv",
    "rtl/sc_decoder.sv",
    "rtl/sc_write_encoder.sv",
    "rtl/sc_symbol_port.sv",
    "rtl/sc_lanes.sv",
    "rtl/sc_read_path.sv",
    "rtl/sc_correction_queue.sv",
    "rtl/sc_counters.sv",
    "rtl/subchannel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_par",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_dfi_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_par_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "sorachi_ecc_tb",
    "files": [
      "rtl/lib/clock_mux.sv",
      "rtl/lib/clock_buffer.sv",
      "rtl/lib/sram_64x256.sv",
      "rtl/lib/sram_64x28.sv",
      "rtl/pc_bank.sv",
      "rtl/pc_fetcher.sv",
      "rtl/pc_writeback.sv",
      "rtl/pc_sched_port.sv",
      "rtl/reg_block.sv",
      "rtl/clock_gen.sv",
      "rtl/sorachi_ecc.sv",
      "rtl/sim/fakeram7_64x256.sv",
      "rtl/sim/fakeram7_64x28.sv",
      "tb/tb_pkg.sv",
      "tb/tb_register.sv",
      "tb/tb_scheduler.sv",
      "tb/tb_subchannel.sv",
      "tb/sorachi_ecc_tb.sv"
    ],
    "instance": "dut.u_subchannel0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +decoders=1",
      "+test=storm +seed=3",
      "+test=page_flag",
      "+test=fetch_stall",
      "+test=flush",
      "+test=misuse",
      "+test=rst_dfi",
      "+test=rst_par",
      "+test=rst_reg",
      "+test=sync",
      "+test=review",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sorachi_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/subchannel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subchannel_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

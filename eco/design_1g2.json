{
  "top": "cortes_mc",
  "files": [
    "build/cortes_mc_eco/src/rtl/cmc_pkg.sv",
    "build/cortes_mc_eco/src/rtl/cmc_cmd_intake.sv",
    "build/cortes_mc_eco/src/rtl/cmc_coeff_rom.sv",
    "build/cortes_mc_eco/src/rtl/cmc_core_regs.sv",
    "build/cortes_mc_eco/src/rtl/cmc_handshake.sv",
    "build/cortes_mc_eco/src/rtl/cmc_hfilter.sv",
    "build/cortes_mc_eco/src/rtl/cmc_hlane.sv",
    "build/cortes_mc_eco/src/rtl/cmc_hside.sv",
    "build/cortes_mc_eco/src/rtl/cmc_icg.sv",
    "build/cortes_mc_eco/src/rtl/cmc_packer.sv",
    "build/cortes_mc_eco/src/rtl/cmc_pipe.sv",
    "build/cortes_mc_eco/src/rtl/cmc_reset_sync.sv",
    "build/cortes_mc_eco/src/rtl/cmc_ring_node.sv",
    "build/cortes_mc_eco/src/rtl/cmc_ring_regs.sv",
    "build/cortes_mc_eco/src/rtl/cmc_row_aligner.sv",
    "build/cortes_mc_eco/src/rtl/cmc_scheduler.sv",
    "build/cortes_mc_eco/src/rtl/cmc_sram_256x128.sv",
    "build/cortes_mc_eco/src/rtl/cmc_sram_256x64.sv",
    "build/cortes_mc_eco/src/rtl/cmc_sram_64x256.sv",
    "build/cortes_mc_eco/src/rtl/cmc_sync.sv",
    "build/cortes_mc_eco/src/rtl/cmc_tp_buffer.sv",
    "build/cortes_mc_eco/src/rtl/cmc_tp_stage.sv",
    "build/cortes_mc_eco/src/rtl/cmc_vfilter.sv",
    "build/cortes_mc_eco/src/rtl/cmc_vlane.sv",
    "build/cortes_mc_eco/src/rtl/cmc_vside.sv",
    "build/cortes_mc_eco/src/rtl/cmc_weight.sv",
    "build/cortes_mc_eco/src/rtl/cmc_window_buffer.sv",
    "build/cortes_mc_eco/src/rtl/cmc_window_check.sv",
    "build/cortes_mc_eco/src/rtl/cortes_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cortes_mc_tb",
    "files": [
      "build/cortes_mc_eco/src/tb/cmc_model_pkg.sv",
      "build/cortes_mc_eco/src/tb/cortes_mc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=standards +seed=1",
      "+test=standards +seed=2",
      "+test=sizes +seed=1",
      "+test=backpressure +seed=1",
      "+test=illegal +seed=1",
      "+test=ring +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=both_resets +seed=1",
      "+test=reset_sweep +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/cortes_mc_eco/src/tb/cmc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cortes_mc_func.sdc",
      "constraints/cortes_mc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "large_block_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

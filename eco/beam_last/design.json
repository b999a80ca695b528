{
  "top": "ssim_top",
  "files": [
    "build/eco/beam_last/src/rtl/ssim_accumulator.sv",
    "build/eco/beam_last/src/rtl/ssim_bank_ports.sv",
    "build/eco/beam_last/src/rtl/ssim_beam_router.sv",
    "build/eco/beam_last/src/rtl/ssim_beam_router_output.sv",
    "build/eco/beam_last/src/rtl/ssim_butterfly.sv",
    "build/eco/beam_last/src/rtl/ssim_cell_input.sv",
    "build/eco/beam_last/src/rtl/ssim_clock_gate.sv",
    "build/eco/beam_last/src/rtl/ssim_echo_collector.sv",
    "build/eco/beam_last/src/rtl/ssim_geometry_lane.sv",
    "build/eco/beam_last/src/rtl/ssim_part.sv",
    "build/eco/beam_last/src/rtl/ssim_readout.sv",
    "build/eco/beam_last/src/rtl/ssim_reg_bridge_core.sv",
    "build/eco/beam_last/src/rtl/ssim_reg_bridge_reg.sv",
    "build/eco/beam_last/src/rtl/ssim_reg_file.sv",
    "build/eco/beam_last/src/rtl/ssim_reset_sync.sv",
    "build/eco/beam_last/src/rtl/ssim_rotator.sv",
    "build/eco/beam_last/src/rtl/ssim_sequencer.sv",
    "build/eco/beam_last/src/rtl/ssim_setting_register.sv",
    "build/eco/beam_last/src/rtl/ssim_sine_rom.sv",
    "build/eco/beam_last/src/rtl/ssim_sram_dp256x32.sv",
    "build/eco/beam_last/src/rtl/ssim_sram_sp512x32.sv",
    "build/eco/beam_last/src/rtl/ssim_sync.sv",
    "build/eco/beam_last/src/rtl/ssim_tile_store.sv",
    "build/eco/beam_last/src/rtl/ssim_top.sv",
    "build/eco/beam_last/src/rtl/ssim_transform.sv",
    "build/eco/beam_last/src/rtl/ssim_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssim_tb",
    "files": [
      "build/eco/beam_last/src/tb/ssim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=echo_gaps",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_handshake_core",
      "+test=tile_last",
      "+test=registers",
      "+test=saturate",
      "+test=range",
      "+test=reset_no_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/beam_last/src/model/ssim_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ssim_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ssim_top/config.mk",
    "sdc": [
      "flow/ssim_top/ssim_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

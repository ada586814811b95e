{
  "top": "dochart_arx",
  "files": [
    "rtl/clock_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_capture.sv",
    "rtl/rotation_table.sv",
    "rtl/farrow_resampler.sv",
    "rtl/despreader.sv",
    "rtl/combiner.sv",
    "rtl/packet_queue.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/register_file.sv",
    "rtl/host_link.sv",
    "rtl/arx_core.sv",
    "rtl/dochart_arx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "host_rx_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dochart_arx_tb",
    "files": [
      "tb/arx_pll_model.sv",
      "tb/adc_converter_model.sv",
      "tb/host_driver.sv",
      "tb/host_monitor.sv",
      "tb/register_shadow.sv",
      "tb/dochart_arx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=doppler",
      "+test=spread",
      "+test=delays",
      "+test=reset_core",
      "+test=skips",
      "+test=reset_link,reset_lock",
      "+test=acquisition,reset_all",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=loop_still,loop_doppler",
      "+test=skip_burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/arx_model.py",
  "macros": ["arx_pll", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["sdc/func.sdc", "sdc/common_functional.sdc", "sdc/common_margins.sdc"]
  },
  "goal": {"figure": "bench_user_chip_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

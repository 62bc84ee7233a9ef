{
  "top": "sarlat_favg",
  "files": [
    "rtl/favg_sync.sv",
    "rtl/favg_reset_sync.sv",
    "rtl/favg_clock_gate.sv",
    "rtl/favg_sram_512x32.sv",
    "rtl/favg_aux_pipe.sv",
    "rtl/favg_dwell_divider.sv",
    "rtl/favg_dwell.sv",
    "rtl/favg_strip_capture.sv",
    "rtl/favg_corr_lane.sv",
    "rtl/favg_corr_row.sv",
    "rtl/favg_ref_wall.sv",
    "rtl/favg_ref_hub.sv",
    "rtl/favg_corr.sv",
    "rtl/favg_peak.sv",
    "rtl/favg_register.sv",
    "rtl/favg_axi.sv",
    "rtl/favg_ctrl.sv",
    "rtl/favg_regs.sv",
    "rtl/sarlat_favg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sarlat_favg_tb",
    "files": [
      "tb/favg_model.sv",
      "tb/favg_tb_pkg.sv",
      "tb/favg_tb_axi_slave.sv",
      "tb/favg_tb_apb_master.sv",
      "tb/favg_tb_adc_driver.sv",
      "tb/sarlat_favg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dwell +seed=2",
      "+test=registers +seed=3 +then=apb_stop_at_mark,apb_stop_lone_mark",
      "+test=drift +seed=4",
      "+test=resets +seed=5 +then=apb_stop_frame,apb_stop_search,apb_stop_status,apb_stop_registration",
      "+test=midburst +seed=6",
      "+test=wstall +seed=7 +then=busy_slow_reads",
      "+test=axi_error +seed=8 +then=late_raw_response",
      "+test=corners +seed=9",
      "+test=strip_rules +seed=10 +then=min_strips",
      "+test=commands +seed=11 +then=stop_after_mark",
      "+test=partial_burst +seed=12 +then=busy_overwrite,busy_dropped,double_mark"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/favg_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/sarlat_favg_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
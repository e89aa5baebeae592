{
  "top": "tpp",
  "files": [
    "rtl/tpp_sync.v",
    "rtl/tpp_reset_sync.v",
    "rtl/tpp_domain_monitor.v",
    "rtl/tpp_clock_gate.v",
    "rtl/tpp_sram_256x16.v",
    "rtl/tpp_sram_256x64.v",
    "rtl/tpp_adc_in.v",
    "rtl/tpp_filter_lane.v",
    "rtl/tpp_crosstalk.v",
    "rtl/tpp_cluster.v",
    "rtl/tpp_divider.v",
    "rtl/tpp_hit_lane.v",
    "rtl/tpp_fit_regfile.v",
    "rtl/tpp_selector.v",
    "rtl/tpp_ro_stage.v",
    "rtl/tpp_event_buffer.v",
    "rtl/tpp_sequencer.v",
    "rtl/tpp_config.v",
    "rtl/tpp_apb.v",
    "rtl/tpp_bist.v",
    "rtl/tpp.v"
  ],
  "inc": [],
  "defines": {
    "TPP_FILTER_LANES": 2
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
    "top": "tpp_tb",
    "files": [
      "tb/tpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=resets",
      "+test=drift",
      "+test=hits",
      "+test=extremes",
      "+test=queue",
      "+test=apb",
      "+test=bist",
      "+test=readout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

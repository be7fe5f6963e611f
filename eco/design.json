{
  "top": "glasswort_fec",
  "files": [
    "build/tei/src/rtl/acs_array.v",
    "build/tei/src/rtl/acs_unit.v",
    "build/tei/src/rtl/best_state.v",
    "build/tei/src/rtl/clock_gate.v",
    "build/tei/src/rtl/codeword_store.v",
    "build/tei/src/rtl/deinterleaver.v",
    "build/tei/src/rtl/domain_ready.v",
    "build/tei/src/rtl/event_receiver.v",
    "build/tei/src/rtl/event_sender.v",
    "build/tei/src/rtl/exchange.v",
    "build/tei/src/rtl/gf_inverse.v",
    "build/tei/src/rtl/gf_multiply.v",
    "build/tei/src/rtl/gf_multiply_power.v",
    "build/tei/src/rtl/gf_sum.v",
    "build/tei/src/rtl/glasswort_fec.v",
    "build/tei/src/rtl/input_stage.v",
    "build/tei/src/rtl/output_stage.v",
    "build/tei/src/rtl/registers.v",
    "build/tei/src/rtl/reliability_store.v",
    "build/tei/src/rtl/reset_sync.v",
    "build/tei/src/rtl/rs_decoder.v",
    "build/tei/src/rtl/rs_erasure_list.v",
    "build/tei/src/rtl/rs_syndrome.v",
    "build/tei/src/rtl/rs_trial_engine.v",
    "build/tei/src/rtl/sram_256x32.v",
    "build/tei/src/rtl/sram_256x64.v",
    "build/tei/src/rtl/sram_64x64.v",
    "build/tei/src/rtl/survivor.v",
    "build/tei/src/rtl/sync_search.v",
    "build/tei/src/rtl/synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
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
    "top": "glasswort_fec_tb",
    "files": [
      "build/tei/src/tb/glasswort_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/tei/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=rates",
      "+test=carrier",
      "+test=groups",
      "+test=byte_phase",
      "+test=trials4",
      "+test=sync_loss",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tei/src/model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 300 421, Digital Video Broadcasting (DVB); Framing structure, channel coding and modulation for 11/12 GHz satellite services",
      "DVB-S receiver in VHDL with MATLAB/Simulink",
      "Design and implementation of FPGA based software defined radio using Simulink HDL coder"
    ]
  }
}

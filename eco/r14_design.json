{
  "top": "glasswort_fec",
  "files": [
    "build/r14/src/rtl/acs_array.v",
    "build/r14/src/rtl/acs_unit.v",
    "build/r14/src/rtl/best_state.v",
    "build/r14/src/rtl/clock_gate.v",
    "build/r14/src/rtl/codeword_store.v",
    "build/r14/src/rtl/deinterleaver.v",
    "build/r14/src/rtl/domain_ready.v",
    "build/r14/src/rtl/event_receiver.v",
    "build/r14/src/rtl/event_sender.v",
    "build/r14/src/rtl/exchange.v",
    "build/r14/src/rtl/gf_inverse.v",
    "build/r14/src/rtl/gf_multiply.v",
    "build/r14/src/rtl/gf_multiply_power.v",
    "build/r14/src/rtl/gf_sum.v",
    "build/r14/src/rtl/glasswort_fec.v",
    "build/r14/src/rtl/input_stage.v",
    "build/r14/src/rtl/output_stage.v",
    "build/r14/src/rtl/registers.v",
    "build/r14/src/rtl/reliability_store.v",
    "build/r14/src/rtl/reset_sync.v",
    "build/r14/src/rtl/rs_decoder.v",
    "build/r14/src/rtl/rs_erasure_list.v",
    "build/r14/src/rtl/rs_syndrome.v",
    "build/r14/src/rtl/rs_trial_engine.v",
    "build/r14/src/rtl/sram_256x32.v",
    "build/r14/src/rtl/sram_256x64.v",
    "build/r14/src/rtl/sram_64x64.v",
    "build/r14/src/rtl/survivor.v",
    "build/r14/src/rtl/sync_search.v",
    "build/r14/src/rtl/synchronizer.v"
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
      "build/r14/src/tb/glasswort_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r14/src/tests/cases"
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
  "model": "build/r14/src/model/receiver.py",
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

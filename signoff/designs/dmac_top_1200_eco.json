{
  "top": "dmac_top",
  "files": [
    "build/eco/source_2_2/rtl/tile/dmac_tile_bank.v",
    "build/eco/source_2_2/rtl/tile/dmac_tile_multiply.v",
    "build/eco/source_2_2/rtl/tile/dmac_tile_readout.v",
    "build/eco/source_2_2/rtl/tile/dmac_tile.v",
    "build/eco/source_2_2/rtl/common/dmac_clock_gate.v",
    "build/eco/source_2_2/rtl/common/dmac_ram_256x64.v",
    "build/eco/source_2_2/rtl/common/dmac_rf_64x64.v",
    "build/eco/source_2_2/rtl/common/dmac_rf_128x64.v",
    "build/eco/source_2_2/rtl/common/dmac_sync.v",
    "build/eco/source_2_2/rtl/top/dmac_arbiter.v",
    "build/eco/source_2_2/rtl/top/dmac_broadcast.v",
    "build/eco/source_2_2/rtl/top/dmac_clear.v",
    "build/eco/source_2_2/rtl/top/dmac_compactor.v",
    "build/eco/source_2_2/rtl/top/dmac_encoder.v",
    "build/eco/source_2_2/rtl/top/dmac_list.v",
    "build/eco/source_2_2/rtl/top/dmac_parser.v",
    "build/eco/source_2_2/rtl/top/dmac_readout.v",
    "build/eco/source_2_2/rtl/top/dmac_reset.v",
    "build/eco/source_2_2/rtl/top/dmac_stream_in.v",
    "build/eco/source_2_2/rtl/top/dmac_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "isp_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "isp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmac_tb",
    "files": [
      "build/eco/source_2_2/tb/dmac_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source_2_2/tests/cases_833ps"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=peak +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=config +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=readout_stall +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=short_frames +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=reset_core +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=reset_stream +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=reset_cross +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=reset_random +cases=build/eco/source_2_2/tests/cases_833ps +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ones +cases=build/eco/source_2_2/tests/cases_833ps +verilator+rand+reset+1",
      "+test=reset_packet_cut +cases=build/eco/source_2_2/tests/cases_833ps",
      "+test=rounding_overlong +cases=build/eco/source_2_2/tests/cases_833ps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source_2_2/model/dmac_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.v"
    },
    {
      "name": "dmac_tile",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmac_top/config.tcl",
    "sdc": [
      "constraints/dmac_top_1200/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deltas_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dmac_tile",
  "files": [
    "rtl/tile/dmac_tile_bank.v",
    "rtl/tile/dmac_tile_multiply.v",
    "rtl/tile/dmac_tile_readout.v",
    "rtl/tile/dmac_tile.v",
    "rtl/common/dmac_clock_gate.v",
    "rtl/common/dmac_ram_256x64.v",
    "rtl/common/dmac_rf_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmac_tb",
    "files": [
      "rtl/common/dmac_rf_128x64.v",
      "rtl/common/dmac_sync.v",
      "rtl/top/dmac_arbiter.v",
      "rtl/top/dmac_broadcast.v",
      "rtl/top/dmac_clear.v",
      "rtl/top/dmac_compactor.v",
      "rtl/top/dmac_encoder.v",
      "rtl/top/dmac_list.v",
      "rtl/top/dmac_parser.v",
      "rtl/top/dmac_readout.v",
      "rtl/top/dmac_reset.v",
      "rtl/top/dmac_stream_in.v",
      "rtl/top/dmac_top.v",
      "tb/dmac_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +cases=build/cases",
      "+test=peak +cases=build/cases",
      "+test=config +cases=build/cases",
      "+test=readout_stall +cases=build/cases",
      "+test=short_frames +cases=build/cases",
      "+test=reset_core +cases=build/cases",
      "+test=reset_stream +cases=build/cases",
      "+test=reset_cross +cases=build/cases",
      "+test=reset_random +cases=build/cases +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ones +cases=build/cases +verilator+rand+reset+1",
      "+test=reset_packet_cut +cases=build/cases",
      "+test=rounding_overlong +cases=build/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmac_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "rtl/models/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmac_tile/config.tcl",
    "sdc": [
      "constraints/dmac_tile/func.sdc"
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

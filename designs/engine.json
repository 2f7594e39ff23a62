{
  "top": "tmu_engine",
  "files": [
    "rtl/tmu_regfile_128x64.v",
    "rtl/tmu_regfile_64x64.v",
    "rtl/tmu_sram_256x128.v",
    "rtl/tmu_sram_256x32.v",
    "rtl/tmu_sram_256x34.v",
    "rtl/tmu_sram_256x64.v",
    "rtl/tmu_clock_gate.v",
    "rtl/tmu_sync.v",
    "rtl/tmu_engine.v",
    "rtl/tmu_engine_access.v",
    "rtl/tmu_engine_alu.v",
    "rtl/tmu_engine_events.v",
    "rtl/tmu_engine_find.v",
    "rtl/tmu_engine_ring.v",
    "rtl/tmu_engine_thread.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "rtl/tmu.v",
      "rtl/tmu_core_reset.v",
      "rtl/tmu_dispatch_station.v",
      "rtl/tmu_dispatcher.v",
      "rtl/tmu_event_merger.v",
      "rtl/tmu_event_queue.v",
      "rtl/tmu_find_first.v",
      "rtl/tmu_header_station.v",
      "rtl/tmu_posting_station.v",
      "rtl/tmu_register_bridge.v",
      "rtl/tmu_release_station.v",
      "rtl/tmu_ring_node.v",
      "rtl/tmu_ring_reset.v",
      "rtl/tmu_wait_buffer.v",
      "tb/tmu_model.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "fw/engine.hex",
      "tb/images/tmu_trap_image.hex",
      "tb/images/engine_selfcheck.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=overflow",
      "+test=deep",
      "+test=posting_burst",
      "+test=engine_burst",
      "+test=back_pressure",
      "+test=ring +with_slow_core +slow_core_periods=5,26.5,1000 +slow_core_phases=2 +slow_core_accesses=24 +slow_core_words=16",
      "+test=trap",
      "+test=core_reset",
      "+test=ring_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/engine.rst",
  "model": "tb/tmu_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/engine_func.sdc",
      "constraints/engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

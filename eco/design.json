{
  "top": "kogel_xbr",
  "files": [
    "build/eco/src/rtl/kogel_xbr_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_controller.sv",
    "build/eco/src/rtl/fabric_clock_mux.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_64x64_2clk.sv",
    "build/eco/src/rtl/rx_port.sv",
    "build/eco/src/rtl/rx_fifo.sv",
    "build/eco/src/rtl/input_buffer.sv",
    "build/eco/src/rtl/input_stage.sv",
    "build/eco/src/rtl/route_lookup.sv",
    "build/eco/src/rtl/output_arbiter.sv",
    "build/eco/src/rtl/crossbar.sv",
    "build/eco/src/rtl/deadline_queue.sv",
    "build/eco/src/rtl/tx_port.sv",
    "build/eco/src/rtl/barrier_control.sv",
    "build/eco/src/rtl/trace_pipe.sv",
    "build/eco/src/rtl/ahb_bridge.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/status_registers.sv",
    "build/eco/src/rtl/kogel_xbr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "port_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "fabric_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kogel_xbr_tb",
    "files": [
      "build/eco/src/model/kogel_xbr_model.sv",
      "build/eco/src/tb/kogel_xbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=classes",
      "+test=barrier",
      "+test=overrun",
      "+test=table",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_fabric",
      "+test=reset_all",
      "+test=abort",
      "+test=mixed,barrier_status +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/kogel_xbr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kogel-XBR statement of work",
      "Kogel-XBR architecture plan and its design review",
      "Kogel-XBR architecture plan, section After release 1.0"
    ]
  }
}

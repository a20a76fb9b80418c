{
  "top": "kogel_xbr",
  "files": [
    "build/eco3/src/rtl/kogel_xbr_pkg.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_controller.sv",
    "build/eco3/src/rtl/fabric_clock_mux.sv",
    "build/eco3/src/rtl/sram_256x64.sv",
    "build/eco3/src/rtl/sram_64x64_2clk.sv",
    "build/eco3/src/rtl/rx_port.sv",
    "build/eco3/src/rtl/rx_fifo.sv",
    "build/eco3/src/rtl/input_buffer.sv",
    "build/eco3/src/rtl/input_stage.sv",
    "build/eco3/src/rtl/route_lookup.sv",
    "build/eco3/src/rtl/output_arbiter.sv",
    "build/eco3/src/rtl/crossbar.sv",
    "build/eco3/src/rtl/deadline_queue.sv",
    "build/eco3/src/rtl/tx_port.sv",
    "build/eco3/src/rtl/barrier_control.sv",
    "build/eco3/src/rtl/trace_pipe.sv",
    "build/eco3/src/rtl/ahb_bridge.sv",
    "build/eco3/src/rtl/ahb_slave.sv",
    "build/eco3/src/rtl/status_registers.sv",
    "build/eco3/src/rtl/kogel_xbr.sv"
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
      "build/eco3/src/model/kogel_xbr_model.sv",
      "build/eco3/src/tb/kogel_xbr_tb.sv"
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
      "+test=reset_core,trace_reset",
      "+test=reset_port,port_reset_drop",
      "+test=reset_fabric",
      "+test=reset_all,reset_overlap",
      "+test=abort",
      "+test=mixed,barrier_status,revision +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/kogel_xbr_model.sv",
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
      "Kogel-XBR architecture plan, section After release 1.0",
      "Kogel-XBR architecture plan, subsection Release 1.2",
      "Kogel-XBR interface, section Resets"
    ]
  }
}

{
  "top": "kogel_xbr",
  "files": [
    "build/r2/src/rtl/kogel_xbr_pkg.sv",
    "build/r2/src/rtl/sync_2ff.sv",
    "build/r2/src/rtl/clock_gate.sv",
    "build/r2/src/rtl/reset_sync.sv",
    "build/r2/src/rtl/clock_controller.sv",
    "build/r2/src/rtl/fabric_clock_mux.sv",
    "build/r2/src/rtl/sram_256x64.sv",
    "build/r2/src/rtl/sram_64x64_2clk.sv",
    "build/r2/src/rtl/rx_port.sv",
    "build/r2/src/rtl/rx_fifo.sv",
    "build/r2/src/rtl/input_buffer.sv",
    "build/r2/src/rtl/input_stage.sv",
    "build/r2/src/rtl/route_lookup.sv",
    "build/r2/src/rtl/output_arbiter.sv",
    "build/r2/src/rtl/crossbar.sv",
    "build/r2/src/rtl/deadline_queue.sv",
    "build/r2/src/rtl/tx_port.sv",
    "build/r2/src/rtl/barrier_control.sv",
    "build/r2/src/rtl/trace_pipe.sv",
    "build/r2/src/rtl/ahb_bridge.sv",
    "build/r2/src/rtl/ahb_slave.sv",
    "build/r2/src/rtl/status_registers.sv",
    "build/r2/src/rtl/kogel_xbr.sv"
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
      "build/r2/src/model/kogel_xbr_model.sv",
      "build/r2/src/tb/kogel_xbr_tb.sv"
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
      "+test=mixed,barrier_status,revision +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r2/src/model/kogel_xbr_model.sv",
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
    "figure": "logic_power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kogel-XBR statement of work",
      "Kogel-XBR architecture plan and its design review",
      "Kogel-XBR architecture plan, section After release 1.0",
      "Kogel-XBR architecture plan, subsection Release 1.2",
      "Kogel-XBR architecture plan, subsection Release 2.0"
    ]
  }
}

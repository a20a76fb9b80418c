{
  "top": "kogel_xbr",
  "files": [
    "rtl/kogel_xbr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_controller.sv",
    "rtl/fabric_clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/rx_port.sv",
    "rtl/rx_fifo.sv",
    "rtl/input_buffer.sv",
    "rtl/input_stage.sv",
    "rtl/route_lookup.sv",
    "rtl/output_arbiter.sv",
    "rtl/crossbar.sv",
    "rtl/deadline_queue.sv",
    "rtl/tx_port.sv",
    "rtl/barrier_control.sv",
    "rtl/trace_pipe.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/status_registers.sv",
    "rtl/kogel_xbr.sv"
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
      "model/kogel_xbr_model.sv",
      "tb/kogel_xbr_tb.sv"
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
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kogel_xbr_model.sv",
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
      "Kogel-XBR architecture plan and its design review"
    ]
  }
}
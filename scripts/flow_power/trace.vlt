`verilator_config

// Nets of the design's top level only
// Tracing the testbench makes Verilator 5.046 stop with an internal error in V3Localize, and
// tracing the cells' pins would trace five times as many signals. Each pin takes its net's activity.
tracing_off -scope "*"
tracing_on -scope "power_top.bench.dut" -levels 1

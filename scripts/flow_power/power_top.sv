// Top for the gate-level workload run: the locked testbench, traced in the workload window
`timescale 1ns/1ps

module power_top;

  kogel_xbr_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;
  bit tracing;

  // The run prints its window only at its end, so a first run without +power_from_ns finds it
  // and the second one traces it. Verilator's SAIF writer ignores $dumpoff, so the trace starts
  // at the window and the run stops at its end, where the SAIF is written.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("power_to_ns=%f", to_ns) || !$value$plusargs("power_dump=%s", dump_file)) begin
        $display("POWER FAIL +power_from_ns needs +power_to_ns and +power_dump");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      tracing = 1;
      $display("POWER trace from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("POWER trace to %0.1f ns", $realtime);
      $finish;
    end
  end

  // Test controls
  always @(bench.scan_en or bench.test_mode or tracing) begin
    if (tracing && (bench.scan_en || bench.test_mode)) begin
      $display("POWER FAIL scan_en %b, test_mode %b in the window at %0.1f ns", bench.scan_en, bench.test_mode, $realtime);
    end
  end

endmodule

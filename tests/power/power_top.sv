// ============================================================================
// power_top.sv
// Sustained workload with activity dump, in either rate mode
// ============================================================================

module power_top;

  ishizuchi_ct_tb bench ();

  // The bench's workload powers up in mode_a. In mode_b the rate select is
  // held at 1 from the start, so that the core runs on clk_640 and the
  // bench drives its beats on clk_640 edges.
  string mode;
  string dump;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "mode_a";
    end
    if (mode == "mode_b") begin
      force bench.rate_sel = 1'b1;
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      dump = "activity.saif";
    end
    $dumpfile(dump);
    $dumpvars(0, bench.dut);
  end

endmodule

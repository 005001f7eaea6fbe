// =============================================================================
// power_dump.sv : testbench top that dumps the design's signals
// =============================================================================

`timescale 1ns/1ps

module power_dump;

  ild_tb bench ();

  // High while the bench measures the steady workload
  logic steady;
  assign steady = bench.measure;

  // The dump starts with the first measured pass, because the serial pass
  // before it writes the marks and is not the steady workload.
  string dump_file = "power.vcd";

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) ;
    @(posedge steady);
    $dumpfile(dump_file);
    $dumpvars(1, power_dump);
    $dumpvars(0, bench.dut);
  end

endmodule

// Switching activity dump
`timescale 1ns/1ps

// A second top beside the testbench. It writes a VCD of every net under the
// design from one time given as a plusarg and ends the run at the other. It
// does nothing without them. The simulator ignores $dumpoff, so the run is
// ended to close the window.
module activity_dump;

  string file = "";
  real   from_ns = 0.0;
  real   to_ns = 0.0;

  initial begin
    if ($value$plusargs("activity_file=%s", file)) begin
      void'($value$plusargs("activity_from_ns=%f", from_ns));
      void'($value$plusargs("activity_to_ns=%f", to_ns));
      $display("activity_dump: %s from %0.1f ns to %0.1f ns", file, from_ns, to_ns);
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, fmu_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("activity_dump: closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

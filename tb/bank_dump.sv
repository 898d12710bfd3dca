// Bench wrapper that dumps the design's signals over one window of a run
`timescale 1ns/1ps
module bank_dump;

  stikine_tb bench ();

  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file))
      file = "";
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("dump_to_ns=%f", to_ns))
      to_ns = 0.0;

    // The run ends at to_ns, so it never reaches the bench's own end of test
    if (file != "" && to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP %s from %0.1f to %0.1f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule

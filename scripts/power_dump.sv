// Activity dump for power

`timescale 1ns/1ps

module power_dump;
  string file;
  real from_ns;
  real to_ns;

  // Dump the design alone between the two times, then end the run
  // The run stops at the window's end, so the bench's verdict comes from a run
  // without the dump.
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("power_dump: +dump needs +dump_from_ns and +dump_to_ns");
        $display("POWER DUMP FAIL");
        $finish;
      end
      #(from_ns);
      $display("power_dump: activity of sf_tb.dut from %0.1f ns to %0.1f ns into %s", from_ns, to_ns, file);
      $dumpfile(file);
      $dumpvars(0, sf_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER DUMP DONE");
      $finish;
    end
  end
endmodule

bind sf_tb power_dump u_power_dump ();

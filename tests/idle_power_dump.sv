// Switching activity of the netlist over one time window of a testbench run.
`timescale 1ns / 1ps

module idle_power_dump;

  string file_name;
  real   start_ns;
  real   end_ns;
  logic  window = 1'b0;  // its fall is the last time stamp of the dump

  // The simulator cannot pause a dump, so the run ends with the window and the
  // testbench's own verdict comes from a separate run without a dump.
  initial begin
    if ($value$plusargs("dump_file=%s", file_name)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
          || start_ns <= 0.0 || end_ns <= start_ns) begin
        $display("DUMP FAIL: the window needs +dump_start_ns and +dump_end_ns, with 0 < start < end");
        $finish;
      end
      else begin
        #(start_ns);
        $dumpfile(file_name);
        $dumpvars(0, efw_tb.dut);
        window = 1'b1;
        $display("DUMP START %0.3f ns", $realtime);
        #(end_ns - start_ns);
        window = 1'b0;
        $dumpflush;
        $display("DUMP END %0.3f ns", $realtime);
        $finish;
      end
    end
  end

endmodule

bind efw_tb idle_power_dump dump();

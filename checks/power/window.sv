`timescale 1ns/1ps

// Activity dump of the block over one window of a bench run
module power_window;

  real from_ns;
  string file;

  // The dump starts at the window and runs to the end of the run, because
  // the simulator ignores $dumpoff. Activity is counted up to the window's end.
  initial
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_vcd=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, pawpaw_fdm_tb.dut);
      $display("POWER dump from %0.3f ns", $realtime);
    end

endmodule

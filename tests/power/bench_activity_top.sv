`timescale 1ns/1ps

module bench_activity_top;

  dochart_arx_tb bench ();

  initial begin
    string activity_file;

    if (!$value$plusargs("activity=%s", activity_file)) begin
      $display("bench_activity_top needs +activity=FILE");
      $fatal(1);
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

  // PROGRESS
  // The simulator's output is buffered, so each line is flushed to show how far a long run got.
  initial forever begin
    #100us;
    $display("activity at %t", $realtime);
    $fflush;
  end

endmodule

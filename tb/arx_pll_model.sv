// Behavioural model of the PLL macro, five times the reference frequency.
`timescale 1ns/1ps
module arx_pll (
  input  logic REF,
  input  logic EN,
  output logic LOCK,
  output logic CLK,
  inout  wire  VDDA,
  inout  wire  VSSA
);

  localparam int MULTIPLY = 5;
  localparam int START_CYCLES = 4;
  localparam int LOCK_CYCLES = 20;

  realtime last_edge = 0.0;
  realtime period = 0.0;
  realtime half_period = 0.0;
  int stable_cycles = 0;
  bit ref_alive = 1'b0;
  event burst;

  // REF PERIOD MEASUREMENT
  always @(posedge REF or negedge EN) begin
    if (!EN) begin
      stable_cycles = 0;
      period = 0.0;
      last_edge = 0.0;
    end else if (REF) begin
      realtime measured;
      measured = $realtime - last_edge;
      if (last_edge > 0.0 && period > 0.0 && measured > 0.99 * period && measured < 1.01 * period) begin
        if (stable_cycles < LOCK_CYCLES) begin
          stable_cycles = stable_cycles + 1;
        end
      end else begin
        stable_cycles = 0;
      end
      if (last_edge > 0.0) begin
        period = measured;
      end
      last_edge = $realtime;
      ref_alive = 1'b1;

      // Truncate to whole picoseconds so that a burst never outlasts its REF period.
      half_period = $floor(period * 1000.0 / (2 * MULTIPLY)) / 1000.0;
      if (stable_cycles >= START_CYCLES) begin
        ->burst;
      end
    end
  end

  // MISSING REF DETECTION
  initial begin
    forever begin
      if (period > 0.0) begin
        #(period / 4.0);
      end else begin
        #10.0;
      end
      ref_alive = (period > 0.0) && ($realtime - last_edge < 1.5 * period);
    end
  end

  assign LOCK = EN && ref_alive && (stable_cycles >= LOCK_CYCLES);

  // OUTPUT CLOCK
  initial begin
    CLK = 1'b0;
    forever begin
      @(burst);
      for (int pulse = 0; pulse < MULTIPLY; pulse++) begin
        if (EN) begin
          CLK = 1'b1;
          #(half_period);
          CLK = 1'b0;
          #(half_period);
        end
      end
    end
  end

endmodule

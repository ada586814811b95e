// Converter clocking and capture, fs/4 mixing and decimation for all sixteen elements.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] adc_sdo,
  output logic [3:0]  adc_sclk,
  output logic [3:0]  adc_cnv,

  output logic        dec_valid,
  output logic [3:0]  dec_element,
  output logic [15:0] dec_i,
  output logic [15:0] dec_q
);

  localparam logic [6:0] LAST_CYCLE = 7'd95;
  localparam logic [4:0] FIRST_BIT_PERIOD = 5'd7;
  localparam logic [4:0] LAST_BIT_PERIOD = 5'd22;
  localparam logic [4:0] CNV_END_PERIOD = 5'd4;

  logic [6:0]         frame_cycle;       // core cycle within the 96-cycle frame
  logic [4:0]         period;            // SCLK period within the frame
  logic [3:0]         divider_lead;      // Johnson pair of each group, drives SCLK
  logic [3:0]         divider_lag;
  logic [3:0]         sclk_mid;          // second core cycle of SCLK high
  logic [3:0]         sclk_fall;         // first core cycle of SCLK low
  logic [3:0]         sample_enable;
  logic [15:0]        shift [16];
  logic               sample_ready;
  logic               mixing;
  logic [1:0]         sample_phase;      // n mod 4 of the sample being mixed
  logic signed [15:0] sample;
  logic signed [17:0] sample_times3;

  logic signed [18:0] sum_i [16];        // decimator ring, one slot an element
  logic signed [18:0] sum_q [16];
  logic signed [15:0] held_odd [16];     // x[4m+1]
  logic signed [15:0] held_even [16];    // x[4m+2]
  logic signed [18:0] next_sum_i;
  logic signed [18:0] next_sum_q;
  logic signed [15:0] next_held_odd;
  logic signed [15:0] next_held_even;
  logic signed [18:0] output_q;

  // FRAME COUNTER
  // Reset leaves the counter at the last cycle of a frame, so the first edge
  // after reset starts SCLK period 0 with a rising SCLK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_cycle <= LAST_CYCLE;
    else if (frame_cycle == LAST_CYCLE)
      frame_cycle <= '0;
    else
      frame_cycle <= frame_cycle + 7'd1;
  end

  assign period = frame_cycle[6:2];

  // SCLK DIVIDERS
  // One divider per group, placed beside its pads, so SCLK does not cross the die.
  // All four leave reset together and stay in phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_lead <= '0;
      divider_lag <= '0;
    end else begin
      divider_lead <= ~divider_lag;
      divider_lag <= divider_lead;
    end
  end

  assign sclk_mid = divider_lead & divider_lag;
  assign sclk_fall = ~divider_lead & divider_lag;

  clock_buf u_sclk_buf0 (
    .in  (divider_lead[0]),
    .out (adc_sclk[0])
  );

  clock_buf u_sclk_buf1 (
    .in  (divider_lead[1]),
    .out (adc_sclk[1])
  );

  clock_buf u_sclk_buf2 (
    .in  (divider_lead[2]),
    .out (adc_sclk[2])
  );

  clock_buf u_sclk_buf3 (
    .in  (divider_lead[3]),
    .out (adc_sclk[3])
  );

  // CONVERSION START
  // CNV changes on the core edge in the middle of an SCLK period, half a period
  // away from the SCLK edges, from mid period 0 to mid period 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      adc_cnv <= '0;
    else
      for (int g = 0; g < 4; g++)
        if (sclk_mid[g] && period == '0)
          adc_cnv[g] <= 1'b1;
        else if (sclk_mid[g] && period == CNV_END_PERIOD)
          adc_cnv[g] <= 1'b0;
  end

  // SERIAL CAPTURE
  // Each bit is taken on the core edge that brings the next rising SCLK, one full
  // SCLK period after the edge that launched it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_enable <= '0;
    else
      for (int g = 0; g < 4; g++)
        sample_enable[g] <= sclk_fall[g] && period >= FIRST_BIT_PERIOD && period <= LAST_BIT_PERIOD;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 16; e++)
        shift[e] <= '0;
    end else begin
      for (int e = 0; e < 16; e++)
        if (sample_enable[e / 4])
          shift[e] <= {shift[e][14:0], adc_sdo[e]};
    end
  end

  // MIXING SCHEDULE
  // The last bit lands at cycle 92. Cycles 0 to 15 of the next frame mix element
  // c, long before the first bit of the following sample at cycle 32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_ready <= 1'b0;
    else if (frame_cycle == LAST_CYCLE - 7'd1)
      sample_ready <= 1'b1;
  end

  assign mixing = sample_ready && frame_cycle < 7'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_phase <= '0;
    else if (mixing && frame_cycle == 7'd15)
      sample_phase <= sample_phase + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample <= '0;
    else
      sample <= shift[frame_cycle[3:0] + 4'd1];
  end

  assign sample_times3 = 18'(sample) + (18'(sample) <<< 1);

  // DECIMATOR
  // v[m] needs x[4m-3] to x[4m+3], so each element keeps the I and Q sums of the
  // set in progress and the two samples that also feed the next set.
  always_comb begin
    next_sum_i = sum_i[15];
    next_sum_q = sum_q[15];
    next_held_odd = held_odd[15];
    next_held_even = held_even[15];
    output_q = sum_q[15] + 19'(sample);
    unique case (sample_phase)
      2'd0: begin
        next_sum_i = sum_i[15] + (19'(sample) <<< 2);
      end
      2'd1: begin
        next_sum_q = sum_q[15] - 19'(sample_times3);
        next_held_odd = sample;
      end
      2'd2: begin
        next_sum_i = sum_i[15] - (19'(sample) <<< 1);
        next_held_even = sample;
      end
      2'd3: begin
        next_sum_i = -(19'(held_even[15]) <<< 1);
        next_sum_q = 19'(sample_times3) - 19'(held_odd[15]);
      end
    endcase
  end

  // The ring turns once in the 16 mixing cycles, so slot 15 holds the
  // element numbered by the low bits of the frame cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        sum_i[slot] <= '0;
        sum_q[slot] <= '0;
        held_odd[slot] <= '0;
        held_even[slot] <= '0;
      end
    end else if (mixing) begin
      for (int slot = 1; slot < 16; slot++) begin
        sum_i[slot] <= sum_i[slot - 1];
        sum_q[slot] <= sum_q[slot - 1];
        held_odd[slot] <= held_odd[slot - 1];
        held_even[slot] <= held_even[slot - 1];
      end
      sum_i[0] <= next_sum_i;
      sum_q[0] <= next_sum_q;
      held_odd[0] <= next_held_odd;
      held_even[0] <= next_held_even;
    end
  end

  // OUTPUT
  // Both sums stay within 8 x 32768, so v fits 16 bits after the shift and sat16
  // never acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_element <= '0;
      dec_i <= '0;
      dec_q <= '0;
    end else begin
      dec_valid <= mixing && sample_phase == 2'd3;
      if (mixing && sample_phase == 2'd3) begin
        dec_element <= frame_cycle[3:0];
        dec_i <= 16'(sum_i[15] >>> 4);
        dec_q <= 16'(output_q >>> 4);
      end
    end
  end

  // CHECKS
  // The constraints time SDO as a multicycle path from the launching SCLK edge,
  // which holds only while each enable sits in the cycle before a rising SCLK.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int g = 0; g < 4; g++)
        sample_before_rising_sclk: assert (!sample_enable[g] || (!divider_lead[g] && !divider_lag[g]));
    end
  end

endmodule

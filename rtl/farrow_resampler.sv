// Time-shared cubic Farrow resampler and carrier rotation for all sixteen elements.
module farrow_resampler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dec_valid,
  input  logic [3:0]  dec_element,
  input  logic [15:0] dec_i,
  input  logic [15:0] dec_q,

  input  logic [15:0] dop,
  input  logic        cfg_rotate_en,

  input  logic        stage_free,
  output logic        hist_valid,
  output logic [3:0]  hist_element,
  output logic [15:0] hist_i,
  output logic [15:0] hist_q
);

  localparam int RESULT_STAGE = 14;
  localparam logic [6:0] FIRST_WRITE_STEP = 7'd13;
  localparam logic [6:0] LAST_WRITE_STEP = 7'd88;

  typedef enum logic [1:0] {
    IDLE,
    COMPUTE,
    PARK,
    SEND
  } state_t;

  state_t             state;
  logic               ring_step;
  logic [3:0]         entry_element;       // element in the last stage, next into stage 0
  logic               arrival_done;
  logic               set_start;
  logic               send_start;
  logic               send_last;

  logic [19:0]        mu;
  logic [2:0]         lead;                // i - (m - 2) at the latest arrival m
  logic [21:0]        advanced;
  logic [11:0]        fraction;            // f = mu >> 8 of the set
  logic               rotate;
  logic [6:0]         compute_step;
  logic [2:0]         phase;               // compute_step mod 5
  logic               result_write;

  logic signed [15:0] window [16][2][4];   // ring of v[i-1] to v[i+2], I and Q
  logic signed [15:0] result [16][2];      // ring of finished outputs

  logic signed [18:0] third_difference [2];
  logic signed [19:0] second_difference [2];
  logic signed [16:0] first_difference [2];
  logic signed [20:0] operand [2];
  logic signed [15:0] factor [2];          // f, C or S
  logic signed [36:0] product [2];
  logic signed [19:0] addend [2];
  logic signed [21:0] horner_term [2];     // t1 at phase 1, else t3 or t2
  logic signed [21:0] horner_sum [2];
  logic signed [15:0] interp [2];

  logic [15:0]        cosine;
  logic [15:0]        sine;
  logic signed [31:0] rotation_sum;
  logic signed [15:0] rotated;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value[21:15] == {7{value[21]}})
      saturate = 16'(value);
    else
      saturate = value[21] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // SET CONTROL
  // The ring only turns on an arrival, during a computation and while a set is
  // parked or sent. Each of those leaves element 0 next to enter stage 0, which
  // is where an arrival must find it.
  assign arrival_done = dec_valid && dec_element == 4'd15;
  assign send_start = state == PARK && entry_element == '0 && stage_free;
  assign send_last = state == SEND && entry_element == 4'd15;
  assign set_start = (arrival_done && lead == 3'd1) || (send_last && lead == '0);
  assign ring_step = dec_valid || state == COMPUTE || (state == PARK && entry_element != '0) || send_start || state == SEND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE:
          if (set_start)
            state <= COMPUTE;
        COMPUTE:
          if (compute_step == LAST_WRITE_STEP)
            state <= PARK;
        PARK:
          if (send_start)
            state <= SEND;
        SEND:
          if (set_start)
            state <= COMPUTE;
          else if (send_last)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_element <= '0;
    else if (ring_step)
      entry_element <= entry_element + 4'd1;
  end

  // POSITION
  // p starts at 1 << 20, so i = 1 and the first output set waits for v[3].
  // lead counts i - (m - 2) down by one on each arrival and up by the carry of
  // each step, and a set is due while it is zero.
  assign advanced = {2'b00, mu} + 22'h10_0000 + 22'(signed'(dop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      lead <= 3'd4;
      fraction <= '0;
      rotate <= 1'b0;
    end else if (set_start) begin
      mu <= advanced[19:0];
      lead <= {1'b0, advanced[21:20]};
      fraction <= mu[19:8];
      rotate <= cfg_rotate_en;
    end else if (arrival_done) begin
      lead <= lead - 3'd1;
    end
  end

  rotation_table u_rotation_table (
    .clk    (clk),
    .rst_n  (rst_n),
    .angle  (fraction[11:4]),
    .cosine (cosine),
    .sine   (sine)
  );

  // SCHEDULE
  // One element enters every 5 cycles, 16 elements in 80 cycles. The I and Q lanes
  // each own one multiplier. It is loaded at phases 0, 2 and 4 with d3, d2 + t3
  // and d1 + t2 against f, and at phases 3 and 1 with the element's r against C
  // and S. An element read from stage 0 at step s is written back to the ring at
  // step s + 13, so the set is complete after step 88.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_step <= '0;
      phase <= '0;
    end else if (state == COMPUTE) begin
      compute_step <= compute_step + 7'd1;
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
    end else begin
      compute_step <= '0;
      phase <= '0;
    end
  end

  assign result_write = state == COMPUTE && phase == 3'd3 && compute_step >= FIRST_WRITE_STEP;

  // SAMPLE RING
  // An element sits in stage k at the k-th step after it leaves stage 0, so the
  // lanes take each tap from the stage that the element has reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 16; stage++) begin
        for (int lane = 0; lane < 2; lane++) begin
          result[stage][lane] <= '0;
          for (int tap = 0; tap < 4; tap++)
            window[stage][lane][tap] <= '0;
        end
      end
    end else if (ring_step) begin
      for (int stage = 1; stage < 16; stage++)
        window[stage] <= window[stage - 1];
      for (int stage = 1; stage < 16; stage++)
        if (stage != RESULT_STAGE)
          result[stage] <= result[stage - 1];

      window[0] <= window[15];
      if (dec_valid) begin
        for (int lane = 0; lane < 2; lane++)
          for (int tap = 0; tap < 3; tap++)
            window[0][lane][tap] <= window[15][lane][tap + 1];
        window[0][0][3] <= dec_i;
        window[0][1][3] <= dec_q;
      end
      result[0] <= result[15];

      if (result_write) begin
        result[RESULT_STAGE][0] <= result_i;
        result[RESULT_STAGE][1] <= rotate ? rotated : result_q;
      end else begin
        result[RESULT_STAGE] <= result[RESULT_STAGE - 1];
      end
    end
  end

  // DIFFERENCES
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      third_difference[lane] = 19'(window[0][lane][3]) - 19'(window[0][lane][0])
                             + 19'(window[0][lane][1]) - 19'(window[0][lane][2])
                             + ((19'(window[0][lane][1]) - 19'(window[0][lane][2])) <<< 1);
      second_difference[lane] = (20'(window[1][lane][0]) <<< 1) - (20'(window[1][lane][1]) <<< 2)
                              - 20'(window[1][lane][1]) + (20'(window[1][lane][2]) <<< 2)
                              - 20'(window[1][lane][3]);
      first_difference[lane] = 17'(window[3][lane][2]) - 17'(window[3][lane][0]);
    end
  end

  // HORNER LANES
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      horner_term[lane] = phase == 3'd1 ? 22'(product[lane] >>> 13) : 22'(product[lane] >>> 12);
      horner_sum[lane] = 22'(addend[lane]) + horner_term[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        operand[lane] <= '0;
        factor[lane] <= '0;
        product[lane] <= '0;
        addend[lane] <= '0;
        interp[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        product[lane] <= operand[lane] * factor[lane];

        unique case (phase)
          3'd0: begin
            operand[lane] <= 21'(third_difference[lane]);
            factor[lane] <= signed'({4'b0000, fraction});
            addend[lane] <= 20'(window[5][lane][1]);
          end
          3'd1: begin
            operand[lane] <= 21'(interp[lane]);
            factor[lane] <= lane == 0 ? sine : cosine;
            addend[lane] <= second_difference[lane];
            interp[lane] <= saturate(horner_sum[lane]);
          end
          3'd2: begin
            operand[lane] <= 21'(horner_sum[lane]);
            factor[lane] <= signed'({4'b0000, fraction});
          end
          3'd3: begin
            operand[lane] <= 21'(interp[lane]);
            factor[lane] <= lane == 0 ? cosine : -sine;
            addend[lane] <= 20'(first_difference[lane]);
          end
          3'd4: begin
            operand[lane] <= 21'(horner_sum[lane]);
            factor[lane] <= signed'({4'b0000, fraction});
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CARRIER ROTATION
  // The I lane forms r_i C and r_i S, the Q lane r_q (-S) and r_q C. h_i is the
  // sum of the two products at phase 0 and h_q at phase 3, as the result is
  // written. With the rotation off, both parts of r are kept at phase 0 instead.
  assign rotation_sum = 32'(product[0]) + 32'(product[1]);
  assign rotated = saturate(22'(rotation_sum >>> 15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (phase == 3'd0) begin
      result_i <= rotate ? rotated : interp[0];
      result_q <= interp[1];
    end
  end

  // OUTPUT
  // A finished set leaves from the last stage, element 0 first, once the
  // despreader's staging register is free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_element <= '0;
      hist_i <= '0;
      hist_q <= '0;
    end else begin
      hist_valid <= send_start || state == SEND;
      if (send_start || state == SEND) begin
        hist_element <= entry_element;
        hist_i <= result[15][0];
        hist_q <= result[15][1];
      end
    end
  end

  // CHECKS
  // Arrivals must find the ring parked. Two sets end at most 256 cycles after
  // their arrival starts, plus the two waits for stage_free, which leaves the
  // rest of capture's 384-cycle spacing for those waits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      arrival_while_idle: assert (!dec_valid || state == IDLE);
      arrival_in_ring_order: assert (!dec_valid || dec_element == entry_element);
    end
  end

endmodule

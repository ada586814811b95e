// Spatial-temporal combiner with NLMS weight update, QPSK decisions and the Doppler loop filter.
module combiner (
  input  logic        clk,
  input  logic        rst_n,

  // jobs and despread values
  input  logic        job_valid,
  input  logic [2:0]  job_user,
  input  logic        job_skip,
  input  logic [1:0]  job_slot,
  input  logic        dv_valid,
  input  logic [7:0]  dv_index,
  input  logic [15:0] dv_i,
  input  logic [15:0] dv_q,
  output logic [7:0]  admit_ok,

  // despread slot read ports
  output logic        desp0_b_cs,
  output logic [8:0]  desp0_b_addr,
  input  logic [31:0] desp0_b_rdata,
  output logic        desp1_b_cs,
  output logic [8:0]  desp1_b_addr,
  input  logic [31:0] desp1_b_rdata,

  // weight banks
  output logic        wgt0_cs,
  output logic        wgt0_we,
  output logic [8:0]  wgt0_addr,
  output logic [63:0] wgt0_wdata,
  input  logic [63:0] wgt0_rdata,
  output logic        wgt1_cs,
  output logic        wgt1_we,
  output logic [8:0]  wgt1_addr,
  output logic [63:0] wgt1_wdata,
  input  logic [63:0] wgt1_rdata,

  // configuration
  input  logic        cfg_loop_en,
  input  logic [15:0] cfg_mu,
  input  logic [15:0] cfg_delta,
  input  logic [14:0] cfg_dec_amp,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic        dop_load,
  input  logic [15:0] dop_value,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  user_enable,      // enable edges arrive on enable_start
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] user_train,
  input  logic [7:0]  enable_start,
  input  logic        run_start,

  // rate word, decisions and status
  output logic [15:0] dop,
  input  logic        dec_room,
  output logic        dec_waiting,
  output logic        dec_valid,
  output logic [2:0]  dec_user,
  output logic        dec_skip,
  output logic        dec_train,
  output logic [1:0]  dec_bits,
  output logic [7:0]  dec_seq,
  output logic [15:0] dec_yi,
  output logic [15:0] dec_yq,
  output logic [15:0] loop_max
);

  typedef enum logic [3:0] {
    BE_IDLE,
    BE_LOAD,
    BE_DIVIDE,
    BE_PRODUCT,
    BE_GAIN,
    BE_UPDATE,
    BE_DRAIN,
    BE_SHIFT,
    BE_INTEGRATE,
    BE_RATE,
    BE_DECIDE
  } backend_state_t;

  // SATURATION
  function automatic logic signed [15:0] sat16_from41(input logic signed [40:0] value);
    if (value[40:15] == {26{value[40]}})
      return value[15:0];
    else
      return value[40] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [15:0] sat16_from26(input logic signed [25:0] value);
    if (value[25:15] == {11{value[25]}})
      return value[15:0];
    else
      return value[25] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // Folded square. A negative value is its ones' complement y plus one, so its square is
  // y^2 + 2y + 1, and each cross term y[n] y[k] of y^2 is added once at twice its weight.
  function automatic logic [31:0] square(input logic signed [15:0] value);
    logic [14:0] folded;
    logic [31:0] sum;
    folded = value[14:0] ^ {15{value[15]}};
    sum = {16'd0, folded, value[15]} & {32{value[15]}};
    for (int n = 0; n < 15; n++)
      sum = sum + ((32'({folded >> (n + 1), 2'b01}) << (2 * n)) & {32{folded[n]}});
    return sum;
  endfunction

  // SRAM READ REGISTERS
  logic [63:0] weight_word [2];
  logic [31:0] desp_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_word[0] <= '0;
      weight_word[1] <= '0;
      desp_word[0] <= '0;
      desp_word[1] <= '0;
    end else begin
      weight_word[0] <= wgt0_rdata;
      weight_word[1] <= wgt1_rdata;
      desp_word[0] <= desp0_b_rdata;
      desp_word[1] <= desp1_b_rdata;
    end
  end

  // JOB QUEUES
  logic [2:0] job_users [8];            // despread jobs, in order
  logic [1:0] job_slots [8];
  logic [3:0] job_write;
  logic [3:0] job_read;
  logic [2:0] skip_users [8];           // skipped jobs, in order
  logic [3:0] skip_write;
  logic [3:0] skip_read;
  logic       skip_pending;
  logic [2:0] skip_user;
  logic       skip_decide;
  logic [2:0] pass1_users [8];          // jobs that send values
  logic [2:0] pass1_write;
  logic [2:0] pass1_read;
  logic       job_pending;
  logic       job_pop;
  logic [2:0] head_user;
  logic [1:0] head_slot;
  logic [2:0] pass1_user;
  logic       pass1_last;

  assign job_pending = job_write != job_read;
  assign head_user = job_users[job_read[2:0]];
  assign head_slot = job_slots[job_read[2:0]];
  assign skip_pending = skip_write != skip_read;
  assign skip_user = skip_users[skip_read[2:0]];
  assign pass1_user = pass1_users[pass1_read];
  assign pass1_last = dv_valid && dv_index == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        job_users[n] <= '0;
        job_slots[n] <= '0;
        skip_users[n] <= '0;
        pass1_users[n] <= '0;
      end
      job_write <= '0;
      job_read <= '0;
      skip_write <= '0;
      skip_read <= '0;
      pass1_write <= '0;
      pass1_read <= '0;
    end else begin
      if (job_valid && !job_skip) begin
        job_users[job_write[2:0]] <= job_user;
        job_slots[job_write[2:0]] <= job_slot;
        job_write <= job_write + 4'd1;
      end
      if (job_pop)
        job_read <= job_read + 4'd1;

      if (job_valid && job_skip) begin
        skip_users[skip_write[2:0]] <= job_user;
        skip_write <= skip_write + 4'd1;
      end
      if (skip_decide)
        skip_read <= skip_read + 4'd1;

      if (job_valid && !job_skip) begin
        pass1_users[pass1_write] <= job_user;
        pass1_write <= pass1_write + 3'd1;
      end
      if (pass1_last)
        pass1_read <= pass1_read + 3'd1;
    end
  end

  // BACK-END STATE
  backend_state_t state;
  logic [2:0]  update_user;
  logic [1:0]  update_slot;
  logic        update_train;
  logic [7:0]  update_count;            // next pass 2 tap in issue order
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  // ISSUE
  // Issue order alternates banks: tap 2m, 128+2m, 2m+1, 128+2m+1, so one bank word serves two taps.
  logic       update_bank;
  logic       update_odd;
  logic [5:0] update_word;
  logic [7:0] update_tap;
  logic       update_issue;
  logic       update_read;
  logic [1:0] read_use;
  logic [1:0] write_go;
  logic       clear_go;
  logic       weight_read;
  logic [1:0] queue_full;
  logic [63:0] queue_data [2];
  logic [5:0] write_word [2];
  logic       clear_active;
  logic       clear_all;
  logic [8:0] clear_addr;
  logic [8:0] bank_addr [2];

  assign update_bank = update_count[0];
  assign update_odd = update_count[1];
  assign update_word = update_count[7:2];
  assign update_tap = {update_count[0], update_count[7:1]};
  assign update_issue = state == BE_UPDATE && !dv_valid;
  assign update_read = update_issue && !update_odd;
  assign weight_read = dv_valid && !dv_index[0];

  // Pass 1 reads a word for its even value only, so no bank is read in more than two cycles
  // in a row, and a bank's queued word is written before the next one arrives.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_use[b] = (weight_read && dv_index[7] == b[0]) || (update_read && update_bank == b[0]);
      write_go[b] = queue_full[b] && !read_use[b];
    end
    clear_go = clear_active && read_use == 2'b00 && write_go == 2'b00;

    for (int b = 0; b < 2; b++) begin
      if (clear_go)
        bank_addr[b] = clear_addr;
      else if (write_go[b])
        bank_addr[b] = {update_user, write_word[b]};
      else if (weight_read && dv_index[7] == b[0])
        bank_addr[b] = {pass1_user, dv_index[6:1]};
      else
        bank_addr[b] = {update_user, update_word};
    end
  end

  assign wgt0_cs = read_use[0] || write_go[0] || clear_go;
  assign wgt0_we = write_go[0] || clear_go;
  assign wgt0_addr = bank_addr[0];
  assign wgt0_wdata = clear_go ? 64'd0 : queue_data[0];
  assign wgt1_cs = read_use[1] || write_go[1] || clear_go;
  assign wgt1_we = write_go[1] || clear_go;
  assign wgt1_addr = bank_addr[1];
  assign wgt1_wdata = clear_go ? 64'd0 : queue_data[1];

  assign desp0_b_cs = update_issue && !update_slot[0];
  assign desp0_b_addr = {update_slot[1], update_tap};
  assign desp1_b_cs = update_issue && update_slot[0];
  assign desp1_b_addr = {update_slot[1], update_tap};

  // PIPELINE CONTROL
  // Stage n holds what stage n-1 produced; pass 1 and pass 2 share every stage.
  logic [7:1] stage_valid;
  logic [7:1] stage_update;             // pass 2 tap, else pass 1 value
  logic [7:1] stage_bank;
  logic [6:1] stage_odd;
  logic [7:1] stage_last;
  logic [7:1] stage_first;
  logic       energy_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_update <= '0;
      stage_bank <= '0;
      stage_odd <= '0;
      stage_last <= '0;
      stage_first <= '0;
      energy_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], dv_valid || update_issue};
      stage_update <= {stage_update[6:1], !dv_valid};
      stage_bank <= {stage_bank[6:1], dv_valid ? dv_index[7] : update_bank};
      stage_odd <= {stage_odd[5:1], dv_valid ? dv_index[0] : update_odd};
      stage_last <= {stage_last[6:1], dv_valid ? dv_index == 8'hff : update_count == 8'hff};
      stage_first <= {stage_first[6:1], dv_valid && dv_index == 8'h00};
      energy_done <= stage_valid[7] && !stage_update[7] && stage_last[7];
    end
  end

  // OPERANDS
  logic [31:0] value_s1;
  logic [31:0] value_s2;
  logic [2:0]  pass1_pick;              // pass 1 value: even in bank 0, even in bank 1, odd
  logic [31:0] pass1_odd;               // odd half of the word read for an even pass 1 value
  logic [3:0]  pass2_pick;              // pass 2 tap, one-hot bank and half of the word
  logic [2:0]  value_pick;              // pass 1 value, slot on desp0, slot on desp1
  logic [31:0] weight_pass1;
  logic [31:0] weight_pass2;
  logic [31:0] old_odd [2];             // odd tap of the word read for pass 2
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [15:0] operand_z_i;
  logic signed [16:0] operand_a_sum;    // a_i + a_q
  logic signed [16:0] operand_z_k2;     // z_i - z_q for pass 1, z_i + z_q for pass 2
  logic signed [16:0] operand_z_k3;     // z_i + z_q for pass 1, z_i - z_q for pass 2
  logic signed [15:0] next_a_i;
  logic signed [15:0] next_a_q;
  logic signed [15:0] next_z_i;
  logic signed [15:0] next_z_q;
  logic signed [16:0] next_z_sum;
  logic signed [16:0] next_z_difference;
  logic [31:0] carry_s3;                // pass 1 value or pass 2 old weight
  logic [31:0] carry_s4;
  logic [31:0] carry_s5;

  // Registered one-hot selects keep the fanout of each select to one 32-bit word.
  assign weight_pass1 = ({32{pass1_pick[0]}} & weight_word[0][63:32]) | ({32{pass1_pick[1]}} & weight_word[1][63:32])
                      | ({32{pass1_pick[2]}} & pass1_odd);
  assign weight_pass2 = ({32{pass2_pick[0]}} & weight_word[0][63:32]) | ({32{pass2_pick[1]}} & old_odd[0])
                      | ({32{pass2_pick[2]}} & weight_word[1][63:32]) | ({32{pass2_pick[3]}} & old_odd[1]);
  assign {next_a_i, next_a_q} = weight_pass1 | ({32{stage_update[2]}} & {gain_i, gain_q});
  assign {next_z_i, next_z_q} = ({32{value_pick[0]}} & value_s2) | ({32{value_pick[1]}} & desp_word[0])
                              | ({32{value_pick[2]}} & desp_word[1]);
  assign next_z_sum = 17'(next_z_i) + 17'(next_z_q);
  assign next_z_difference = 17'(next_z_i) - 17'(next_z_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_s1 <= '0;
      value_s2 <= '0;
      pass1_pick <= '0;
      pass1_odd <= '0;
      pass2_pick <= '0;
      value_pick <= '0;
      old_odd[0] <= '0;
      old_odd[1] <= '0;
      operand_a_i <= '0;
      operand_a_q <= '0;
      operand_z_i <= '0;
      operand_a_sum <= '0;
      operand_z_k2 <= '0;
      operand_z_k3 <= '0;
      carry_s3 <= '0;
    end else begin
      value_s1 <= {dv_i, dv_q};
      value_s2 <= value_s1;
      pass1_pick <= stage_update[1] ? 3'd0 : stage_odd[1] ? 3'b100 : stage_bank[1] ? 3'b010 : 3'b001;
      pass2_pick <= stage_update[1] ? 4'(1) << {stage_bank[1], stage_odd[1]} : 4'd0;
      value_pick <= stage_update[1] ? {update_slot[0], !update_slot[0], 1'b0} : 3'b001;

      if (stage_valid[2] && pass2_pick[0])
        old_odd[0] <= weight_word[0][31:0];
      if (stage_valid[2] && pass2_pick[2])
        old_odd[1] <= weight_word[1][31:0];
      if (stage_valid[2] && pass1_pick[0])
        pass1_odd <= weight_word[0][31:0];
      if (stage_valid[2] && pass1_pick[1])
        pass1_odd <= weight_word[1][31:0];

      operand_a_i <= next_a_i;
      operand_a_q <= next_a_q;
      operand_z_i <= next_z_i;
      operand_a_sum <= 17'(next_a_i) + 17'(next_a_q);
      operand_z_k2 <= stage_update[2] ? next_z_sum : next_z_difference;
      operand_z_k3 <= stage_update[2] ? next_z_difference : next_z_sum;
      carry_s3 <= weight_pass2 | ({32{value_pick[0]}} & value_s2);
    end
  end

  // COMPLEX MULTIPLIER
  // Three products instead of four. With k1 = (a_i + a_q) z_i, k2 = a_i (z_i - z_q) and
  // k3 = a_q (z_i + z_q), k1 - k3 and k1 - k2 are the parts of a z, and swapping the sums
  // of k2 and k3 gives a conj(z) for pass 2.
  logic signed [32:0] product_k1;
  logic signed [32:0] product_k2;
  logic signed [32:0] product_k3;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_k1 <= '0;
      product_k2 <= '0;
      product_k3 <= '0;
      carry_s4 <= '0;
      product_re <= '0;
      product_im <= '0;
      carry_s5 <= '0;
    end else begin
      product_k1 <= operand_a_sum * operand_z_i;
      product_k2 <= operand_z_k2 * operand_a_i;
      product_k3 <= operand_z_k3 * operand_a_q;
      carry_s4 <= carry_s3;

      product_re <= product_k1 - product_k3;
      product_im <= product_k1 - product_k2;
      carry_s5 <= carry_s4;
    end
  end

  // OUTPUT ACCUMULATION AND WEIGHT UPDATE
  logic signed [40:0] output_acc_i;
  logic signed [40:0] output_acc_q;
  logic signed [15:0] weight_new_i;
  logic signed [15:0] weight_new_q;
  logic [31:0] new_even [2];
  logic [31:0] square_in;
  logic        update_push;

  assign weight_new_i = sat16_from26(26'($signed(carry_s5[31:16])) + 26'(product_re >>> 8));
  assign weight_new_q = sat16_from26(26'($signed(carry_s5[15:0])) + 26'(product_im >>> 8));
  assign update_push = stage_valid[6] && stage_update[6] && stage_odd[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_acc_i <= '0;
      output_acc_q <= '0;
      new_even[0] <= '0;
      new_even[1] <= '0;
      square_in <= '0;
    end else begin
      if (stage_valid[5] && !stage_update[5]) begin
        output_acc_i <= (stage_first[5] ? 41'sd0 : output_acc_i) + 41'(product_re);
        output_acc_q <= (stage_first[5] ? 41'sd0 : output_acc_q) + 41'(product_im);
      end
      if (stage_valid[6] && stage_update[6] && !stage_odd[6])
        new_even[stage_bank[6]] <= square_in;
      square_in <= stage_update[5] ? {weight_new_i, weight_new_q} : carry_s5;
    end
  end

  // WRITE-BACK REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        queue_full[b] <= 1'b0;
        queue_data[b] <= '0;
        write_word[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (update_push && stage_bank[6] == b[0]) begin
          queue_data[b] <= {new_even[b], square_in};
          queue_full[b] <= 1'b1;
        end else if (write_go[b]) begin
          queue_full[b] <= 1'b0;
        end

        if (state == BE_GAIN)
          write_word[b] <= '0;
        else if (write_go[b])
          write_word[b] <= write_word[b] + 6'd1;
      end
    end
  end

  // COMPLEX SQUARER
  logic [31:0] energy_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      energy_sum <= '0;
    else
      energy_sum <= square(square_in[31:16]) + square(square_in[15:0]);
  end

  // ENERGY ACCUMULATION
  logic [39:0] input_energy;
  logic signed [39:0] energy_difference;  // E_late - E_early
  logic [39:0] energy_term;

  assign energy_term = stage_bank[7] ? 40'(energy_sum) : -40'(energy_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_energy <= '0;
      energy_difference <= '0;
    end else begin
      if (stage_valid[7] && !stage_update[7])
        input_energy <= (stage_first[7] ? 40'd0 : input_energy) + 40'(energy_sum);

      if (state == BE_GAIN)
        energy_difference <= '0;
      else if (stage_valid[7] && stage_update[7])
        energy_difference <= energy_difference + energy_term;
    end
  end

  // PASS 1 HANDOFF
  logic signed [15:0] handoff_y_i;
  logic signed [15:0] handoff_y_q;
  logic [39:0] divisor;                 // P from the end of pass 1, D from the load
  logic        handoff_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_y_i <= '0;
      handoff_y_q <= '0;
      divisor <= '0;
      handoff_valid <= 1'b0;
    end else begin
      if (stage_valid[6] && !stage_update[6] && stage_last[6]) begin
        handoff_y_i <= sat16_from41(output_acc_i >>> 14);
        handoff_y_q <= sat16_from41(output_acc_q >>> 14);
      end
      if (energy_done)
        divisor <= input_energy;
      else if (state == BE_LOAD)
        divisor <= divisor + {8'd0, cfg_delta, 16'd0};

      // The hand-off stays occupied until the divider has finished with the divisor.
      if (energy_done)
        handoff_valid <= 1'b1;
      else if (state == BE_PRODUCT)
        handoff_valid <= 1'b0;
    end
  end

  // USER COUNTERS
  logic [7:0] symbol_count [8];
  logic [7:0] symbols_wrapped;
  logic       head_train;

  assign head_train = !symbols_wrapped[head_user] && symbol_count[head_user] < user_train[8 * head_user +: 8];

  // DECISION, ERROR AND STEP
  logic signed [15:0] out_y_i;
  logic signed [15:0] out_y_q;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [16:0] reference_i;
  logic signed [16:0] reference_q;
  logic [39:0] remainder;
  logic [40:0] remainder_doubled;
  logic [39:0] remainder_difference;
  logic        remainder_borrow;
  logic        remainder_fits;
  logic [4:0]  divide_step;
  logic        step_bit;                // quotient bit of the previous step
  logic        step_bit_valid;
  logic signed [40:0] gain_acc_i;       // step times error, built from quotient bits
  logic signed [40:0] gain_acc_q;

  assign reference_i = (update_train || !handoff_y_i[15]) ? 17'(cfg_dec_amp) : -17'(cfg_dec_amp);
  assign reference_q = (update_train || !handoff_y_q[15]) ? 17'(cfg_dec_amp) : -17'(cfg_dec_amp);
  assign remainder_doubled = {remainder, 1'b0};
  assign {remainder_borrow, remainder_difference} = {1'b0, remainder_doubled[39:0]} - {1'b0, divisor};
  assign remainder_fits = remainder_doubled[40] || !remainder_borrow;

  // STEP TIMES ERROR
  // The product trails the divider by one cycle to keep the subtractor and the adders apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_bit <= 1'b0;
      step_bit_valid <= 1'b0;
      gain_acc_i <= '0;
      gain_acc_q <= '0;
    end else begin
      step_bit <= remainder_fits;
      step_bit_valid <= state == BE_DIVIDE;
      if (state == BE_LOAD) begin
        gain_acc_i <= '0;
        gain_acc_q <= '0;
      end else if (step_bit_valid) begin
        gain_acc_i <= (gain_acc_i <<< 1) + (step_bit ? 41'(error_i) : 41'sd0);
        gain_acc_q <= (gain_acc_q <<< 1) + (step_bit ? 41'(error_q) : 41'sd0);
      end
    end
  end

  // DOPPLER LOOP
  // The integrator keeps 16 fractional bits, so that errors of either sign below 2^ki still move it.
  logic signed [39:0] loop_shifted;
  logic signed [32:0] loop_step;        // shifted error clamped to 33 bits
  logic signed [33:0] loop_sum;
  logic signed [33:0] rate_sum;
  logic signed [31:0] integ;
  logic signed [31:0] integ_sat;
  logic signed [15:0] rate_sat;

  // The difference stays put from the end of the drain until the next gain step.
  assign loop_shifted = $signed({energy_difference[39:16], 16'd0}) >>> (state == BE_INTEGRATE ? cfg_kp : cfg_ki);
  assign loop_sum = 34'(integ) + 34'(loop_step);
  assign integ_sat = loop_sum[33:31] == {3{loop_sum[33]}} ? loop_sum[31:0] : loop_sum[33] ? 32'sh8000_0000 : 32'sh7fff_ffff;
  assign rate_sum = 34'(integ) + (state == BE_RATE ? 34'(loop_step) : 34'sd0) + 34'sd32768;
  assign rate_sat = rate_sum[33:31] == {3{rate_sum[33]}} ? rate_sum[31:16] : rate_sum[33] ? 16'sh8000 : 16'sh7fff;

  // Clamping the step to 33 bits leaves both saturated sums unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_step <= '0;
    else if (loop_shifted[39:32] == {8{loop_shifted[39]}})
      loop_step <= loop_shifted[32:0];
    else
      loop_step <= loop_shifted[39] ? -33'sh1_0000_0000 : 33'sh0_ffff_ffff;
  end

  // BACK-END SEQUENCE
  logic update_busy;

  assign update_busy = |(stage_valid & stage_update) || queue_full != 2'b00;
  assign job_pop = state == BE_IDLE && job_pending && handoff_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BE_IDLE;
      update_user <= '0;
      update_slot <= '0;
      update_train <= 1'b0;
      update_count <= '0;
      gain_i <= '0;
      gain_q <= '0;
      out_y_i <= '0;
      out_y_q <= '0;
      error_i <= '0;
      error_q <= '0;
      remainder <= '0;
      divide_step <= '0;
    end else begin
      case (state)
        BE_IDLE: begin
          if (job_pop) begin
            update_user <= head_user;
            update_slot <= head_slot;
            update_train <= head_train;
            state <= BE_LOAD;
          end
        end

        BE_LOAD: begin
          out_y_i <= handoff_y_i;
          out_y_q <= handoff_y_q;
          error_i <= reference_i - 17'(handoff_y_i);
          error_q <= reference_q - 17'(handoff_y_q);
          remainder <= 40'(cfg_mu);
          divide_step <= 5'd23;
          state <= BE_DIVIDE;
        end

        // MU is below 2^16 and D is at least 2^16, so the step never reaches its 2^24 - 1 limit.
        BE_DIVIDE: begin
          remainder <= remainder_fits ? remainder_difference : remainder_doubled[39:0];
          divide_step <= divide_step - 5'd1;
          if (divide_step == 5'd0)
            state <= BE_PRODUCT;
        end

        BE_PRODUCT: begin
          state <= BE_GAIN;
        end

        BE_GAIN: begin
          gain_i <= sat16_from41(gain_acc_i >>> 18);
          gain_q <= sat16_from41(gain_acc_q >>> 18);
          update_count <= '0;
          state <= BE_UPDATE;
        end

        BE_UPDATE: begin
          if (update_issue) begin
            update_count <= update_count + 8'd1;
            if (update_count == 8'hff)
              state <= BE_DRAIN;
          end
        end

        BE_DRAIN: begin
          if (!update_busy)
            state <= BE_SHIFT;
        end

        BE_SHIFT: begin
          state <= BE_INTEGRATE;
        end

        BE_INTEGRATE: begin
          state <= BE_RATE;
        end

        BE_RATE: begin
          state <= BE_DECIDE;
        end

        BE_DECIDE: begin
          if (dec_room)
            state <= BE_IDLE;
        end

        default: begin
          state <= BE_IDLE;
        end
      endcase
    end
  end

  // RATE WORD
  // With the loop off the rate word follows the integrator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ <= '0;
      dop <= '0;
    end else if (dop_load) begin
      integ <= {dop_value, 16'd0};
      dop <= dop_value;
    end else if (!cfg_loop_en) begin
      dop <= rate_sat;
    end else if (state == BE_INTEGRATE) begin
      integ <= integ_sat;
    end else if (state == BE_RATE) begin
      dop <= rate_sat;
    end
  end

  // DECISION OUTPUT AND LOOP LENGTH
  // A decision is made only while the output queue keeps room for a read response. A waiting
  // despread decision goes first, and skip packets fill the gaps, so a skip never holds the hand-off.
  logic        despread_decide;
  logic        decide;
  logic [2:0]  decide_user;
  logic        decide_train;
  logic [15:0] loop_count;

  assign dec_waiting = state == BE_DECIDE;
  assign despread_decide = state == BE_DECIDE && dec_room;
  assign skip_decide = state != BE_DECIDE && skip_pending && dec_room;
  assign decide = despread_decide || skip_decide;
  assign decide_user = despread_decide ? update_user : skip_user;
  assign decide_train = despread_decide ? update_train
                      : !symbols_wrapped[skip_user] && symbol_count[skip_user] < user_train[8 * skip_user +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_user <= '0;
      dec_skip <= 1'b0;
      dec_train <= 1'b0;
      dec_bits <= '0;
      dec_seq <= '0;
      dec_yi <= '0;
      dec_yq <= '0;
      loop_count <= '0;
      loop_max <= '0;
    end else begin
      dec_valid <= decide;
      if (decide) begin
        dec_user <= decide_user;
        dec_skip <= skip_decide;
        dec_train <= decide_train;
        dec_bits <= despread_decide ? {out_y_i[15], out_y_q[15]} : 2'b00;
        dec_seq <= symbol_count[decide_user];
        dec_yi <= despread_decide ? out_y_i : 16'sd0;
        dec_yq <= despread_decide ? out_y_q : 16'sd0;
      end

      // counts from the last value to the cycle in which dec_valid is high
      if (pass1_last)
        loop_count <= 16'd2;
      else if (loop_count != 16'hffff)
        loop_count <= loop_count + 16'd1;

      if (run_start)
        loop_max <= '0;
      else if (despread_decide && loop_count > loop_max)
        loop_max <= loop_count;
    end
  end

  // CHECKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      handoff_free: assert (!(energy_done && handoff_valid));
      queue_free: assert (!(update_push && queue_full[stage_bank[6]] && !write_go[stage_bank[6]]));
    end
  end

  // WEIGHT CLEAR AND ADMISSION
  logic [7:0] busy;
  logic [7:0] clear_pending;
  logic [2:0] clear_user;
  logic       clear_start;
  logic [2:0] clear_next_user;
  logic [7:0] clear_mask;
  logic [7:0] job_mask;
  logic [7:0] finish_mask;
  logic       clear_end;

  always_comb begin
    clear_start = 1'b0;
    clear_next_user = '0;
    for (int u = 7; u >= 0; u--) begin
      if (clear_pending[u] && !busy[u]) begin
        clear_start = !clear_active;
        clear_next_user = 3'(u);
      end
    end
  end

  assign clear_mask = clear_all ? 8'hff : clear_active ? 8'(1) << clear_user : 8'h00;
  assign job_mask = job_valid ? 8'(1) << job_user : 8'h00;
  assign finish_mask = decide ? 8'(1) << decide_user : 8'h00;
  assign clear_end = clear_all ? clear_addr == 9'h1ff : clear_addr[5:0] == 6'h3f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      clear_pending <= '0;
      clear_user <= '0;
      clear_active <= 1'b1;
      clear_all <= 1'b1;
      clear_addr <= '0;
      admit_ok <= '0;
      for (int u = 0; u < 8; u++)
        symbol_count[u] <= '0;
      symbols_wrapped <= '0;
    end else begin
      busy <= (busy | job_mask) & ~finish_mask;
      admit_ok <= ~(busy | job_mask | clear_pending | enable_start | clear_mask);

      if (clear_go) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_end) begin
          clear_active <= 1'b0;
          clear_all <= 1'b0;
        end
      end else if (clear_start) begin
        clear_active <= 1'b1;
        clear_user <= clear_next_user;
        clear_addr <= {clear_next_user, 6'd0};
      end

      for (int u = 0; u < 8; u++) begin
        if (enable_start[u])
          clear_pending[u] <= 1'b1;
        else if (clear_start && clear_next_user == 3'(u))
          clear_pending[u] <= 1'b0;
      end

      // counts restart when the clear of an enabled user begins
      if (decide) begin
        symbol_count[decide_user] <= symbol_count[decide_user] + 8'd1;
        if (symbol_count[decide_user] == 8'hff)
          symbols_wrapped[decide_user] <= 1'b1;
      end
      if (clear_start) begin
        symbol_count[clear_next_user] <= '0;
        symbols_wrapped[clear_next_user] <= 1'b0;
      end
    end
  end

endmodule

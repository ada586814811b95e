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
    if (value > 41'sd32767)
      return 16'sh7fff;
    else if (value < -41'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [15:0] sat16_from26(input logic signed [25:0] value);
    if (value > 26'sd32767)
      return 16'sh7fff;
    else if (value < -26'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // Split products: the low byte of the second operand is unsigned, the high byte signed.
  function automatic logic signed [24:0] product_low(input logic signed [15:0] a, input logic [7:0] b);
    return 25'(a) * 25'($signed({1'b0, b}));
  endfunction

  function automatic logic signed [23:0] product_high(input logic signed [15:0] a, input logic signed [7:0] b);
    return 24'(a) * 24'(b);
  endfunction

  function automatic logic signed [32:0] product_join(input logic signed [24:0] low, input logic signed [23:0] high);
    return 33'(low) + (33'(high) <<< 8);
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
  logic [2:0] job_users [8];            // every admitted job, in order
  logic       job_skips [8];
  logic [1:0] job_slots [8];
  logic [3:0] job_write;
  logic [3:0] job_read;
  logic [2:0] pass1_users [8];          // jobs that send values
  logic [2:0] pass1_write;
  logic [2:0] pass1_read;
  logic       job_pending;
  logic       job_pop;
  logic [2:0] head_user;
  logic       head_skip;
  logic [1:0] head_slot;
  logic [2:0] pass1_user;
  logic       pass1_last;

  assign job_pending = job_write != job_read;
  assign head_user = job_users[job_read[2:0]];
  assign head_skip = job_skips[job_read[2:0]];
  assign head_slot = job_slots[job_read[2:0]];
  assign pass1_user = pass1_users[pass1_read];
  assign pass1_last = dv_valid && dv_index == 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        job_users[n] <= '0;
        job_skips[n] <= 1'b0;
        job_slots[n] <= '0;
        pass1_users[n] <= '0;
      end
      job_write <= '0;
      job_read <= '0;
      pass1_write <= '0;
      pass1_read <= '0;
    end else begin
      if (job_valid) begin
        job_users[job_write[2:0]] <= job_user;
        job_skips[job_write[2:0]] <= job_skip;
        job_slots[job_write[2:0]] <= job_slot;
        job_write <= job_write + 4'd1;
      end
      if (job_pop)
        job_read <= job_read + 4'd1;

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
  logic        update_skip;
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
  logic [1:0] words_owed [2];           // odd taps issued and not yet written back
  logic       update_issue;
  logic       update_read;
  logic [1:0] read_use;
  logic [1:0] write_go;
  logic       clear_go;
  logic [1:0] queue_count [2];
  logic [63:0] queue_data [2][2];
  logic [5:0] write_word [2];
  logic       clear_active;
  logic       clear_all;
  logic [8:0] clear_addr;
  logic [8:0] bank_addr [2];

  assign update_bank = update_count[0];
  assign update_odd = update_count[1];
  assign update_word = update_count[7:2];
  assign update_tap = {update_count[0], update_count[7:1]};
  assign update_issue = state == BE_UPDATE && !dv_valid && (!update_odd || words_owed[update_bank] != 2'd2);
  assign update_read = update_issue && !update_odd;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_use[b] = (dv_valid && dv_index[7] == b[0]) || (update_read && update_bank == b[0]);
      write_go[b] = queue_count[b] != 2'd0 && !read_use[b];
    end
    clear_go = clear_active && read_use == 2'b00 && write_go == 2'b00;

    for (int b = 0; b < 2; b++) begin
      if (clear_go)
        bank_addr[b] = clear_addr;
      else if (write_go[b])
        bank_addr[b] = {update_user, write_word[b]};
      else if (dv_valid && dv_index[7] == b[0])
        bank_addr[b] = {pass1_user, dv_index[6:1]};
      else
        bank_addr[b] = {update_user, update_word};
    end
  end

  assign wgt0_cs = read_use[0] || write_go[0] || clear_go;
  assign wgt0_we = write_go[0] || clear_go;
  assign wgt0_addr = bank_addr[0];
  assign wgt0_wdata = clear_go ? 64'd0 : queue_data[0][0];
  assign wgt1_cs = read_use[1] || write_go[1] || clear_go;
  assign wgt1_we = write_go[1] || clear_go;
  assign wgt1_addr = bank_addr[1];
  assign wgt1_wdata = clear_go ? 64'd0 : queue_data[1][0];

  assign desp0_b_cs = update_issue && !update_slot[0];
  assign desp0_b_addr = {update_slot[1], update_tap};
  assign desp1_b_cs = update_issue && update_slot[0];
  assign desp1_b_addr = {update_slot[1], update_tap};

  // PIPELINE CONTROL
  // Stage n holds what stage n-1 produced; pass 1 and pass 2 share every stage.
  logic [8:1] stage_valid;
  logic [8:1] stage_update;             // pass 2 tap, else pass 1 value
  logic [8:1] stage_bank;
  logic [6:1] stage_odd;
  logic [8:1] stage_last;
  logic [8:1] stage_first;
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
      stage_valid <= {stage_valid[7:1], dv_valid || update_issue};
      stage_update <= {stage_update[7:1], !dv_valid};
      stage_bank <= {stage_bank[7:1], dv_valid ? dv_index[7] : update_bank};
      stage_odd <= {stage_odd[5:1], dv_valid ? dv_index[0] : update_odd};
      stage_last <= {stage_last[7:1], dv_valid ? dv_index == 8'hff : update_count == 8'hff};
      stage_first <= {stage_first[7:1], dv_valid && dv_index == 8'h00};
      energy_done <= stage_valid[8] && !stage_update[8] && stage_last[8];
    end
  end

  // OPERANDS
  logic [31:0] value_s1;
  logic [31:0] value_s2;
  logic [31:0] weight_pass1;
  logic [31:0] old_odd [2];             // odd tap of the word read for pass 2
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;
  logic signed [15:0] operand_z_i;
  logic signed [15:0] operand_z_q;
  logic [31:0] carry_s3;                // pass 1 value or pass 2 old weight
  logic [31:0] carry_s4;
  logic [31:0] carry_s5;

  assign weight_pass1 = stage_odd[2] ? weight_word[stage_bank[2]][31:0] : weight_word[stage_bank[2]][63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_s1 <= '0;
      value_s2 <= '0;
      old_odd[0] <= '0;
      old_odd[1] <= '0;
      operand_a_i <= '0;
      operand_a_q <= '0;
      operand_z_i <= '0;
      operand_z_q <= '0;
      carry_s3 <= '0;
    end else begin
      value_s1 <= {dv_i, dv_q};
      value_s2 <= value_s1;

      if (stage_valid[2] && stage_update[2] && !stage_odd[2])
        old_odd[stage_bank[2]] <= weight_word[stage_bank[2]][31:0];

      if (stage_update[2]) begin
        operand_a_i <= gain_i;
        operand_a_q <= gain_q;
        {operand_z_i, operand_z_q} <= desp_word[update_slot[0]];
        carry_s3 <= stage_odd[2] ? old_odd[stage_bank[2]] : weight_word[stage_bank[2]][63:32];
      end else begin
        {operand_a_i, operand_a_q} <= weight_pass1;
        {operand_z_i, operand_z_q} <= value_s2;
        carry_s3 <= value_s2;
      end
    end
  end

  // COMPLEX MULTIPLIER
  logic signed [24:0] low_ii;
  logic signed [24:0] low_qq;
  logic signed [24:0] low_iq;
  logic signed [24:0] low_qi;
  logic signed [23:0] high_ii;
  logic signed [23:0] high_qq;
  logic signed [23:0] high_iq;
  logic signed [23:0] high_qi;
  logic signed [32:0] full_ii;
  logic signed [32:0] full_qq;
  logic signed [32:0] full_iq;
  logic signed [32:0] full_qi;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign full_ii = product_join(low_ii, high_ii);
  assign full_qq = product_join(low_qq, high_qq);
  assign full_iq = product_join(low_iq, high_iq);
  assign full_qi = product_join(low_qi, high_qi);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_ii <= '0;
      low_qq <= '0;
      low_iq <= '0;
      low_qi <= '0;
      high_ii <= '0;
      high_qq <= '0;
      high_iq <= '0;
      high_qi <= '0;
      carry_s4 <= '0;
      product_re <= '0;
      product_im <= '0;
      carry_s5 <= '0;
    end else begin
      low_ii <= product_low(operand_a_i, operand_z_i[7:0]);
      low_qq <= product_low(operand_a_q, operand_z_q[7:0]);
      low_iq <= product_low(operand_a_i, operand_z_q[7:0]);
      low_qi <= product_low(operand_a_q, operand_z_i[7:0]);
      high_ii <= product_high(operand_a_i, operand_z_i[15:8]);
      high_qq <= product_high(operand_a_q, operand_z_q[15:8]);
      high_iq <= product_high(operand_a_i, operand_z_q[15:8]);
      high_qi <= product_high(operand_a_q, operand_z_i[15:8]);
      carry_s4 <= carry_s3;

      // w z for pass 1, g conj(z) for pass 2
      if (stage_update[4]) begin
        product_re <= full_ii + full_qq;
        product_im <= full_qi - full_iq;
      end else begin
        product_re <= full_ii - full_qq;
        product_im <= full_iq + full_qi;
      end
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

  // WRITE-BACK QUEUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        queue_count[b] <= '0;
        queue_data[b][0] <= '0;
        queue_data[b][1] <= '0;
        words_owed[b] <= '0;
        write_word[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_go[b])
          queue_data[b][0] <= queue_data[b][1];
        if (update_push && stage_bank[6] == b[0]) begin
          if (queue_count[b] == 2'd2 || (queue_count[b] == 2'd1 && !write_go[b]))
            queue_data[b][1] <= {new_even[b], square_in};
          else
            queue_data[b][0] <= {new_even[b], square_in};
        end
        queue_count[b] <= queue_count[b] + 2'(update_push && stage_bank[6] == b[0]) - 2'(write_go[b]);
        words_owed[b] <= words_owed[b] + 2'(update_issue && update_odd && update_bank == b[0]) - 2'(write_go[b]);

        if (state == BE_GAIN)
          write_word[b] <= '0;
        else if (write_go[b])
          write_word[b] <= write_word[b] + 6'd1;
      end
    end
  end

  // COMPLEX SQUARER
  logic signed [24:0] square_low_i;
  logic signed [24:0] square_low_q;
  logic signed [23:0] square_high_i;
  logic signed [23:0] square_high_q;
  logic [31:0] energy_sum;
  logic signed [32:0] square_i;
  logic signed [32:0] square_q;

  assign square_i = product_join(square_low_i, square_high_i);
  assign square_q = product_join(square_low_q, square_high_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_low_i <= '0;
      square_low_q <= '0;
      square_high_i <= '0;
      square_high_q <= '0;
      energy_sum <= '0;
    end else begin
      square_low_i <= product_low(square_in[31:16], square_in[23:16]);
      square_high_i <= product_high(square_in[31:16], square_in[31:24]);
      square_low_q <= product_low(square_in[15:0], square_in[7:0]);
      square_high_q <= product_high(square_in[15:0], square_in[15:8]);
      energy_sum <= 32'(square_i + square_q);
    end
  end

  // ENERGY ACCUMULATION
  logic [39:0] input_energy;
  logic [38:0] energy_early;
  logic [38:0] energy_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_energy <= '0;
      energy_early <= '0;
      energy_late <= '0;
    end else begin
      if (stage_valid[8] && !stage_update[8])
        input_energy <= (stage_first[8] ? 40'd0 : input_energy) + 40'(energy_sum);

      if (state == BE_GAIN) begin
        energy_early <= '0;
        energy_late <= '0;
      end else if (stage_valid[8] && stage_update[8] && !stage_bank[8]) begin
        energy_early <= energy_early + 39'(energy_sum);
      end else if (stage_valid[8] && stage_update[8] && stage_bank[8]) begin
        energy_late <= energy_late + 39'(energy_sum);
      end
    end
  end

  // PASS 1 HANDOFF
  logic signed [15:0] handoff_y_i;
  logic signed [15:0] handoff_y_q;
  logic [39:0] handoff_energy;
  logic        handoff_valid;
  logic        handoff_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_y_i <= '0;
      handoff_y_q <= '0;
      handoff_energy <= '0;
      handoff_valid <= 1'b0;
    end else begin
      if (stage_valid[6] && !stage_update[6] && stage_last[6]) begin
        handoff_y_i <= sat16_from41(output_acc_i >>> 14);
        handoff_y_q <= sat16_from41(output_acc_q >>> 14);
      end
      if (energy_done) begin
        handoff_energy <= input_energy;
        handoff_valid <= 1'b1;
      end else if (handoff_take) begin
        handoff_valid <= 1'b0;
      end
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
  logic [15:0] delta;
  logic [39:0] divisor;
  logic [39:0] remainder;
  logic [40:0] remainder_doubled;
  logic [39:0] remainder_difference;
  logic        remainder_borrow;
  logic        remainder_fits;
  logic        step_saturated;
  logic        quotient_bit;
  logic [4:0]  divide_step;
  logic        step_bit;                // quotient bit of the previous step
  logic        step_bit_valid;
  logic signed [40:0] gain_acc_i;       // step times error, built from quotient bits
  logic signed [40:0] gain_acc_q;

  assign delta = cfg_delta == 16'd0 ? 16'd1 : cfg_delta;
  assign reference_i = (update_train || !handoff_y_i[15]) ? 17'(cfg_dec_amp) : -17'(cfg_dec_amp);
  assign reference_q = (update_train || !handoff_y_q[15]) ? 17'(cfg_dec_amp) : -17'(cfg_dec_amp);
  assign remainder_doubled = {remainder, 1'b0};
  assign {remainder_borrow, remainder_difference} = {1'b0, remainder_doubled[39:0]} - {1'b0, divisor};
  assign remainder_fits = remainder_doubled[40] || !remainder_borrow;
  assign quotient_bit = step_saturated || remainder_fits;

  // STEP TIMES ERROR
  // The product trails the divider by one cycle to keep the subtractor and the adders apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_bit <= 1'b0;
      step_bit_valid <= 1'b0;
      gain_acc_i <= '0;
      gain_acc_q <= '0;
    end else begin
      step_bit <= quotient_bit;
      step_bit_valid <= state == BE_DIVIDE && divide_step != 5'd24;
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
  logic signed [23:0] loop_error;
  logic signed [23:0] loop_shifted;
  logic signed [16:0] loop_step;        // shifted error clamped to 17 bits
  logic signed [17:0] loop_sum;
  logic signed [15:0] integ;
  logic signed [15:0] loop_sat;
  logic signed [39:0] energy_difference;

  assign energy_difference = 40'(energy_late) - 40'(energy_early);
  assign loop_shifted = loop_error >>> (state == BE_INTEGRATE ? cfg_kp : cfg_ki);
  assign loop_sum = 18'(integ) + 18'(loop_step);
  assign loop_sat = loop_sum > 18'sd32767 ? 16'sh7fff : loop_sum < -18'sd32768 ? 16'sh8000 : loop_sum[15:0];

  // Clamping the step to 17 bits leaves sat(integ + step, 16) unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_step <= '0;
    else if (loop_shifted > 24'sd65535)
      loop_step <= 17'sd65535;
    else if (loop_shifted < -24'sd65536)
      loop_step <= -17'sd65536;
    else
      loop_step <= loop_shifted[16:0];
  end

  // BACK-END SEQUENCE
  logic update_busy;

  assign update_busy = |(stage_valid & stage_update) || words_owed[0] != 2'd0 || words_owed[1] != 2'd0;
  assign handoff_take = state == BE_IDLE && job_pending && !head_skip && handoff_valid;
  assign job_pop = state == BE_IDLE && job_pending && (head_skip || handoff_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BE_IDLE;
      update_user <= '0;
      update_slot <= '0;
      update_skip <= 1'b0;
      update_train <= 1'b0;
      update_count <= '0;
      gain_i <= '0;
      gain_q <= '0;
      out_y_i <= '0;
      out_y_q <= '0;
      error_i <= '0;
      error_q <= '0;
      divisor <= '0;
      remainder <= '0;
      step_saturated <= 1'b0;
      divide_step <= '0;
      loop_error <= '0;
    end else begin
      case (state)
        BE_IDLE: begin
          if (job_pop) begin
            update_user <= head_user;
            update_slot <= head_slot;
            update_skip <= head_skip;
            update_train <= head_train;
            out_y_i <= '0;
            out_y_q <= '0;
            if (head_skip)
              state <= BE_DECIDE;
            else
              state <= BE_LOAD;
          end
        end

        BE_LOAD: begin
          out_y_i <= handoff_y_i;
          out_y_q <= handoff_y_q;
          error_i <= reference_i - 17'(handoff_y_i);
          error_q <= reference_q - 17'(handoff_y_q);
          divisor <= handoff_energy + {8'd0, delta, 16'd0};
          remainder <= {9'd0, cfg_mu, 15'd0};
          step_saturated <= 1'b0;
          divide_step <= 5'd24;
          state <= BE_DIVIDE;
        end

        // The first step only tests MU * 2^16 >= D, which means a step of 2^24 or more.
        BE_DIVIDE: begin
          if (divide_step == 5'd24) begin
            step_saturated <= remainder_fits;
            remainder <= remainder_doubled[39:0];
          end else begin
            remainder <= remainder_fits ? remainder_difference : remainder_doubled[39:0];
          end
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
          if (!update_busy) begin
            loop_error <= 24'(energy_difference >>> 16);
            state <= BE_SHIFT;
          end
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
      integ <= dop_value;
      dop <= dop_value;
    end else if (!cfg_loop_en) begin
      dop <= integ;
    end else if (state == BE_INTEGRATE) begin
      integ <= loop_sat;
    end else if (state == BE_RATE) begin
      dop <= loop_sat;
    end
  end

  // DECISION OUTPUT AND LOOP LENGTH
  logic        decide;
  logic [15:0] loop_count;

  assign decide = state == BE_DECIDE;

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
        dec_user <= update_user;
        dec_skip <= update_skip;
        dec_train <= update_train;
        dec_bits <= {out_y_i[15], out_y_q[15]};
        dec_seq <= symbol_count[update_user];
        dec_yi <= out_y_i;
        dec_yq <= out_y_q;
      end

      // counts from the last value to the cycle in which dec_valid is high
      if (pass1_last)
        loop_count <= 16'd2;
      else if (loop_count != 16'hffff)
        loop_count <= loop_count + 16'd1;

      if (run_start)
        loop_max <= '0;
      else if (decide && !update_skip && loop_count > loop_max)
        loop_max <= loop_count;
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
  assign finish_mask = decide ? 8'(1) << update_user : 8'h00;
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
        symbol_count[update_user] <= symbol_count[update_user] + 8'd1;
        if (symbol_count[update_user] == 8'hff)
          symbols_wrapped[update_user] <= 1'b1;
      end
      if (clear_start) begin
        symbol_count[clear_next_user] <= '0;
        symbols_wrapped[clear_next_user] <= 1'b0;
      end
    end
  end

endmodule

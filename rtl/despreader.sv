// History writes, delay table, job admission and finger despreading for every user.
module despreader #(
  parameter int DESPREAD_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hist_valid,
  input  logic [3:0]   hist_element,
  input  logic [15:0]  hist_i,
  input  logic [15:0]  hist_q,
  output logic         stage_free,

  output logic         hist0_cs,
  output logic         hist0_we,
  output logic [8:0]   hist0_addr,
  output logic [63:0]  hist0_wdata,
  input  logic [63:0]  hist0_rdata,
  output logic         hist1_cs,
  output logic         hist1_we,
  output logic [8:0]   hist1_addr,
  output logic [63:0]  hist1_wdata,
  input  logic [63:0]  hist1_rdata,
  output logic         hist2_cs,
  output logic         hist2_we,
  output logic [8:0]   hist2_addr,
  output logic [63:0]  hist2_wdata,
  input  logic [63:0]  hist2_rdata,
  output logic         hist3_cs,
  output logic         hist3_we,
  output logic [8:0]   hist3_addr,
  output logic [63:0]  hist3_wdata,
  input  logic [63:0]  hist3_rdata,
  output logic         hist4_cs,
  output logic         hist4_we,
  output logic [8:0]   hist4_addr,
  output logic [63:0]  hist4_wdata,
  input  logic [63:0]  hist4_rdata,
  output logic         hist5_cs,
  output logic         hist5_we,
  output logic [8:0]   hist5_addr,
  output logic [63:0]  hist5_wdata,
  input  logic [63:0]  hist5_rdata,
  output logic         hist6_cs,
  output logic         hist6_we,
  output logic [8:0]   hist6_addr,
  output logic [63:0]  hist6_wdata,
  input  logic [63:0]  hist6_rdata,
  output logic         hist7_cs,
  output logic         hist7_we,
  output logic [8:0]   hist7_addr,
  output logic [63:0]  hist7_wdata,
  input  logic [63:0]  hist7_rdata,

  output logic         desp0_a_cs,
  output logic [8:0]   desp0_a_addr,
  output logic [31:0]  desp0_a_wdata,
  output logic         desp1_a_cs,
  output logic [8:0]   desp1_a_addr,
  output logic [31:0]  desp1_a_wdata,

  input  logic         cfg_run,
  input  logic         run_start,
  input  logic [7:0]   user_enable,
  input  logic [7:0]   enable_start,
  input  logic [47:0]  user_phase,
  input  logic [247:0] user_code,

  input  logic         dly_wr,
  input  logic [2:0]   dly_user,
  input  logic [3:0]   dly_finger,
  input  logic [8:0]   dly_value,
  output logic         dly_reject,
  input  logic [2:0]   dly_rd_user,
  input  logic [3:0]   dly_rd_finger,
  output logic [8:0]   dly_rd_value,

  output logic         job_valid,
  output logic [2:0]   job_user,
  output logic         job_skip,
  output logic [1:0]   job_slot,

  output logic         dv_valid,
  output logic [7:0]   dv_index,
  output logic [15:0]  dv_i,
  output logic [15:0]  dv_q,

  input  logic [7:0]   admit_ok,

  output logic [15:0]  skips,
  output logic [31:0]  busy_cycles,
  output logic [31:0]  jobs,
  output logic         skip_event
);

  localparam int LANES = DESPREAD_LANES;
  localparam int GROUPS = 16 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANKS_PER_GROUP = LANES / 2;
  localparam int PAIRS_PER_GROUP = LANES / 4;
  localparam int INDEX_BITS = 24;            // sample indices, compared modulo 2^24
  localparam int LAST_CHIP = 30;
  localparam int LAST_FINGER = 15;
  localparam int SYMBOL_SAMPLES = 62;
  localparam int READY_LAG = 61;             // sample b + dmax + 60 written
  localparam int SKIP_AGE = 505;
  localparam int DELAY_MAX = 447;
  localparam int SPREAD_MAX = 400;
  localparam int EVAL_KEY_STEP = 16;
  localparam int EVAL_LAST_STEP = 17;

  if (DESPREAD_LANES != 4 && DESPREAD_LANES != 8) begin : g_lanes_check
    $error("DESPREAD_LANES must be 4 or 8");
  end

  // BANK PORTS
  logic [7:0]  bank_read;
  logic [7:0]  bank_write;
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic [63:0] bank_rdata [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_data [8];                // read data registered at the macro pins
  logic [8:0]  bank_addr [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_addr
    assign bank_addr[bank] = bank_read[bank] ? read_addr : write_addr;
  end

  assign hist0_cs = bank_read[0] | bank_write[0];
  assign hist0_we = bank_write[0];
  assign hist0_addr = bank_addr[0];
  assign hist0_wdata = bank_wdata[0];
  assign bank_rdata[0] = hist0_rdata;
  assign hist1_cs = bank_read[1] | bank_write[1];
  assign hist1_we = bank_write[1];
  assign hist1_addr = bank_addr[1];
  assign hist1_wdata = bank_wdata[1];
  assign bank_rdata[1] = hist1_rdata;
  assign hist2_cs = bank_read[2] | bank_write[2];
  assign hist2_we = bank_write[2];
  assign hist2_addr = bank_addr[2];
  assign hist2_wdata = bank_wdata[2];
  assign bank_rdata[2] = hist2_rdata;
  assign hist3_cs = bank_read[3] | bank_write[3];
  assign hist3_we = bank_write[3];
  assign hist3_addr = bank_addr[3];
  assign hist3_wdata = bank_wdata[3];
  assign bank_rdata[3] = hist3_rdata;
  assign hist4_cs = bank_read[4] | bank_write[4];
  assign hist4_we = bank_write[4];
  assign hist4_addr = bank_addr[4];
  assign hist4_wdata = bank_wdata[4];
  assign bank_rdata[4] = hist4_rdata;
  assign hist5_cs = bank_read[5] | bank_write[5];
  assign hist5_we = bank_write[5];
  assign hist5_addr = bank_addr[5];
  assign hist5_wdata = bank_wdata[5];
  assign bank_rdata[5] = hist5_rdata;
  assign hist6_cs = bank_read[6] | bank_write[6];
  assign hist6_we = bank_write[6];
  assign hist6_addr = bank_addr[6];
  assign hist6_wdata = bank_wdata[6];
  assign bank_rdata[6] = hist6_rdata;
  assign hist7_cs = bank_read[7] | bank_write[7];
  assign hist7_we = bank_write[7];
  assign hist7_addr = bank_addr[7];
  assign hist7_wdata = bank_wdata[7];
  assign bank_rdata[7] = hist7_rdata;

  // Read data is captured in every cycle with no enable, because the macro
  // leaves only about 1 ns of the period after its clock-to-output delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++)
        bank_data[bank] <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        bank_data[bank] <= bank_rdata[bank];
    end
  end

  // STAGING REGISTER
  logic [15:0] stage_i [16];
  logic [15:0] stage_q [16];
  logic        stage_busy;                   // from the first element until the last pair is written
  logic [3:0]  pair_pending;                 // complete and waiting for a free cycle
  logic [3:0]  pair_write;                   // written in this cycle
  logic [3:0]  pair_written;
  logic [3:0]  pair_arrived;
  logic [3:0]  pair_choice;
  logic [3:0]  read_pairs;
  logic [3:0]  next_read_pairs;
  logic        set_start;
  logic        set_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int element = 0; element < 16; element++) begin
        stage_i[element] <= '0;
        stage_q[element] <= '0;
      end
    end else if (hist_valid) begin
      stage_i[hist_element] <= hist_i;
      stage_q[hist_element] <= hist_q;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_word
    assign bank_wdata[bank] = {stage_i[2 * bank], stage_q[2 * bank], stage_i[2 * bank + 1], stage_q[2 * bank + 1]};
  end

  assign set_start = hist_valid && hist_element == 4'd0;
  assign pair_arrived = (hist_valid && hist_element[1:0] == 2'd3) ? 4'(1 << hist_element[3:2]) : 4'd0;

  // A pair goes to its banks in the first cycle in which the reads leave it alone.
  assign pair_choice = pair_pending & ~next_read_pairs;
  assign set_complete = (pair_written | pair_write) == 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= '0;
      pair_write <= '0;
      pair_written <= '0;
      stage_busy <= 1'b0;
      stage_free <= 1'b0;
    end else begin
      pair_pending <= (pair_pending & ~pair_choice) | pair_arrived;
      pair_write <= pair_choice;
      pair_written <= set_complete ? 4'd0 : pair_written | pair_write;
      stage_busy <= set_start | (stage_busy & ~set_complete);
      stage_free <= ~(set_start | (stage_busy & ~set_complete));
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_banks
    assign bank_write[2 * pair] = pair_write[pair];
    assign bank_write[2 * pair + 1] = pair_write[pair];
    assign bank_read[2 * pair] = read_pairs[pair];
    assign bank_read[2 * pair + 1] = read_pairs[pair];
  end

  // WRITE INDEX
  logic [INDEX_BITS-1:0] write_index;        // sets written
  logic [5:0]            write_phase;        // write_index mod 62

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_phase <= '0;
    end else if (set_complete) begin
      write_index <= write_index + 1'b1;
      write_phase <= (write_phase == 6'(SYMBOL_SAMPLES - 1)) ? 6'd0 : write_phase + 1'b1;
    end
  end

  assign write_addr = write_index[8:0];

  // DELAY TABLE
  logic [15:0][8:0] delay_table [8];
  logic [2:0]  row_user;
  logic [15:0][8:0] row_delay;
  logic [9:0]  spread_high;
  logic [9:0]  spread_low;
  logic [15:0] finger_far;
  logic        delay_bad;
  logic        take_job;
  logic [2:0]  cand_user;
  logic [2:0]  eval_user;

  // One row multiplexer serves the write check and the job latch, which never fall in one
  // cycle. Its select stays off the admission decision, which would otherwise reach the
  // write enables of the whole table.
  assign row_user = dly_wr ? dly_user : cand_user;
  assign row_delay = delay_table[row_user];

  assign dly_rd_value = delay_table[dly_rd_user][dly_rd_finger];

  // The row already keeps its spread within the limit, so only the distance
  // from the new value to each other finger can break it.
  assign spread_high = {1'b0, dly_value} + 10'(SPREAD_MAX);
  assign spread_low = {1'b0, dly_value} - 10'(SPREAD_MAX);

  always_comb begin
    for (int finger = 0; finger < 16; finger++)
      finger_far[finger] = dly_finger != 4'(finger) && ({1'b0, row_delay[finger]} > spread_high || (dly_value > 9'(SPREAD_MAX) && {1'b0, row_delay[finger]} < spread_low));
  end

  assign delay_bad = dly_value > 9'(DELAY_MAX) || finger_far != 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < 8; user++)
        delay_table[user] <= '0;
      dly_reject <= 1'b0;
    end else begin
      if (dly_wr && !delay_bad)
        delay_table[dly_user][dly_finger] <= dly_value;
      dly_reject <= dly_wr && delay_bad;
    end
  end

  // SYMBOL STARTS
  logic [INDEX_BITS-1:0] symbol_base [8];    // 62 (s0 + s), the start without its phase
  logic [INDEX_BITS-1:0] enable_base;
  logic [INDEX_BITS-1:0] admit_base;
  logic                  admit;

  // The first start at or after the write index is the last multiple of 62
  // not above it, plus 62 when the phase is behind the index within the symbol.
  assign enable_base = write_index - INDEX_BITS'(write_phase);
  assign admit_base = symbol_base[cand_user];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < 8; user++)
        symbol_base[user] <= '0;
    end else begin
      for (int user = 0; user < 8; user++) begin
        if (enable_start[user])
          symbol_base[user] <= enable_base + ((user_phase[6 * user +: 6] < write_phase) ? INDEX_BITS'(SYMBOL_SAMPLES) : '0);
        else if (admit && cand_user == 3'(user))
          symbol_base[user] <= admit_base + INDEX_BITS'(SYMBOL_SAMPLES);
      end
    end
  end

  // READINESS SCAN
  logic [4:0]            eval_step;
  logic [8:0]            eval_min;
  logic [8:0]            eval_max;
  logic [8:0]            scan_delay;
  logic [INDEX_BITS-1:0] eval_start;
  logic [5:0]            eval_phase;
  logic [INDEX_BITS-1:0] eval_key;           // b + dmax
  logic [INDEX_BITS-1:0] eval_early;         // b + dmin
  logic [INDEX_BITS-1:0] ready_gap;
  logic [INDEX_BITS-1:0] key_order;
  logic                  eval_restart;
  logic                  eval_wins;
  logic [15:0][8:0]      eval_row;
  logic                  round_end;
  logic                  best_valid;
  logic [2:0]            best_user;
  logic [INDEX_BITS-1:0] best_key;
  logic [INDEX_BITS-1:0] best_early;
  logic [5:0]            best_phase;
  logic                  win_valid;
  logic [2:0]            win_user;
  logic [INDEX_BITS-1:0] win_key;
  logic [INDEX_BITS-1:0] win_early;
  logic [5:0]            win_phase;

  // Each user takes 18 steps: 16 to find its smallest and largest delay, one
  // to form its keys and one to rank it. A round over the eight users sees a
  // single write index, so users that become ready with the same sample are
  // ranked by number.
  assign eval_row = delay_table[eval_user];
  assign scan_delay = eval_row[eval_step[3:0]];
  assign eval_restart = set_complete | dly_wr | admit | enable_start != 8'd0;
  assign ready_gap = write_index - eval_key - INDEX_BITS'(READY_LAG);
  assign key_order = eval_key - best_key;
  assign eval_wins = eval_step == 5'(EVAL_LAST_STEP) && user_enable[eval_user] && admit_ok[eval_user] && !ready_gap[INDEX_BITS-1] && (!best_valid || key_order[INDEX_BITS-1]);
  assign round_end = eval_step == 5'(EVAL_LAST_STEP) && eval_user == 3'd7;

  assign win_valid = eval_wins | best_valid;
  assign win_user = eval_wins ? eval_user : best_user;
  assign win_key = eval_wins ? eval_key : best_key;
  assign win_early = eval_wins ? eval_early : best_early;
  assign win_phase = eval_wins ? eval_phase : best_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_user <= '0;
      eval_step <= '0;
      eval_min <= '0;
      eval_max <= '0;
      eval_start <= '0;
      eval_phase <= '0;
      eval_key <= '0;
      eval_early <= '0;
      best_valid <= 1'b0;
      best_user <= '0;
      best_key <= '0;
      best_early <= '0;
      best_phase <= '0;
    end else if (eval_restart) begin
      eval_user <= '0;
      eval_step <= '0;
      best_valid <= 1'b0;
    end else begin
      if (eval_step == 5'd0) begin
        eval_min <= scan_delay;
        eval_max <= scan_delay;
        eval_start <= symbol_base[eval_user];
        eval_phase <= user_phase[6 * eval_user +: 6];
      end else if (eval_step < 5'(EVAL_KEY_STEP)) begin
        eval_min <= (scan_delay < eval_min) ? scan_delay : eval_min;
        eval_max <= (scan_delay > eval_max) ? scan_delay : eval_max;
      end

      if (eval_step == 5'd1)
        eval_start <= eval_start + INDEX_BITS'(eval_phase);

      if (eval_step == 5'(EVAL_KEY_STEP)) begin
        eval_key <= eval_start + INDEX_BITS'(eval_max);
        eval_early <= eval_start + INDEX_BITS'(eval_min);
      end

      if (eval_step == 5'(EVAL_LAST_STEP)) begin
        eval_step <= '0;
        eval_user <= eval_user + 1'b1;
        best_valid <= win_valid & ~round_end;
        best_user <= win_user;
        best_key <= win_key;
        best_early <= win_early;
        best_phase <= win_phase;
      end else begin
        eval_step <= eval_step + 1'b1;
      end
    end
  end

  // ADMISSION
  logic                  cand_valid;
  logic [INDEX_BITS-1:0] cand_early;
  logic [5:0]            cand_phase;
  logic [INDEX_BITS-1:0] cand_age;
  logic                  cand_ok;
  logic                  cand_skip;
  logic                  may_start;
  logic                  start_job;
  logic                  job_loaded;         // latched and not yet started
  logic                  job_begin;
  logic [15:0][8:0]      job_delay;
  logic [30:0]           job_code;
  logic [8:0]            job_start;
  logic [8:0]            job_start_next;
  logic [1:0]            job_slot_next;
  logic [1:0]            slot_count;
  logic                  read_valid;
  logic                  read_final;
  logic                  read_penultimate;

  assign cand_ok = cand_valid && cfg_run && user_enable[cand_user] && admit_ok[cand_user] && !enable_start[cand_user] && user_phase[6 * cand_user +: 6] == cand_phase && !dly_wr;
  assign cand_age = write_index - cand_early;
  assign cand_skip = !cand_age[INDEX_BITS-1] && cand_age > INDEX_BITS'(SKIP_AGE);

  // A new job may be latched once the running one has formed its last address.
  assign may_start = !job_loaded && (!read_valid || read_penultimate || read_final);
  assign take_job = cand_ok && may_start;
  assign admit = cand_ok && (may_start || cand_skip);
  assign start_job = take_job && !cand_skip;
  assign job_start_next = admit_base[8:0] + 9'(cand_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_user <= '0;
      cand_early <= '0;
      cand_phase <= '0;
    end else if (admit || enable_start[cand_user] || (dly_wr && !delay_bad && dly_user == cand_user)) begin
      cand_valid <= 1'b0;
    end else if (round_end && !eval_restart) begin
      cand_valid <= win_valid;
      cand_user <= win_user;
      cand_early <= win_early;
      cand_phase <= win_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_delay <= '0;
      job_code <= '0;
      job_start <= '0;
      job_slot_next <= '0;
      job_loaded <= 1'b0;
      slot_count <= '0;
    end else begin
      if (start_job) begin
        job_delay <= row_delay;
        job_code <= user_code[31 * cand_user +: 31];
        job_start <= job_start_next;
        job_slot_next <= slot_count;
        slot_count <= slot_count + 1'b1;
      end
      job_loaded <= start_job | (job_loaded & ~job_begin);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_user <= '0;
      job_skip <= 1'b0;
      job_slot <= '0;
      skip_event <= 1'b0;
      skips <= '0;
    end else begin
      job_valid <= admit;
      job_user <= cand_user;
      job_skip <= cand_skip;
      job_slot <= slot_count;
      skip_event <= admit && cand_skip;
      if (admit && cand_skip && skips != 16'hFFFF)
        skips <= skips + 1'b1;
    end
  end

  // READ SEQUENCE
  logic [3:0]            read_finger;
  logic [GROUP_BITS-1:0] read_group;
  logic [4:0]            read_chip;
  logic                  read_sign;
  logic [1:0]            read_slot;
  logic                  next_valid;
  logic [3:0]            next_finger;
  logic [GROUP_BITS-1:0] next_group;
  logic [4:0]            next_chip;
  logic [1:0]            next_slot;
  logic [8:0]            next_addr;
  logic [3:0]            lead_finger;        // finger of the next group start
  logic [8:0]            finger_addr;        // its first address, formed a cycle ahead

  assign read_final = read_valid && read_finger == 4'(LAST_FINGER) && read_group == GROUP_BITS'(GROUPS - 1) && read_chip == 5'(LAST_CHIP);
  assign read_penultimate = read_valid && read_finger == 4'(LAST_FINGER) && read_group == GROUP_BITS'(GROUPS - 1) && read_chip == 5'(LAST_CHIP - 1);

  // Loop order: finger, element group, chip
  always_comb begin
    next_valid = 1'b0;
    next_finger = read_finger;
    next_group = read_group;
    next_chip = read_chip + 1'b1;
    next_slot = read_slot;
    job_begin = 1'b0;
    if (read_valid && !read_final) begin
      next_valid = 1'b1;
      if (read_chip == 5'(LAST_CHIP)) begin
        next_chip = '0;
        next_group = read_group + 1'b1;
        if (read_group == GROUP_BITS'(GROUPS - 1))
          next_finger = read_finger + 1'b1;
      end
    end else if (job_loaded) begin
      next_valid = 1'b1;
      next_finger = '0;
      next_group = '0;
      next_chip = '0;
      next_slot = job_slot_next;
      job_begin = 1'b1;
    end
  end

  // A job begins in the cycle after it is latched, and no group ends in the cycle after a
  // latch or another group end, so the address registered a cycle ahead is always current.
  assign lead_finger = (read_group == GROUP_BITS'(GROUPS - 1)) ? read_finger + 1'b1 : read_finger;
  assign next_addr = (next_chip == 5'd0) ? finger_addr : read_addr + 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      finger_addr <= '0;
    else if (start_job)
      finger_addr <= job_start_next + row_delay[0];
    else
      finger_addr <= job_start + job_delay[lead_finger];
  end

  always_comb begin
    next_read_pairs = '0;
    if (next_valid)
      for (int pair = 0; pair < PAIRS_PER_GROUP; pair++)
        next_read_pairs[PAIRS_PER_GROUP * int'(next_group) + pair] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_finger <= '0;
      read_group <= '0;
      read_chip <= '0;
      read_addr <= '0;
      read_sign <= 1'b0;
      read_slot <= '0;
      read_pairs <= '0;
    end else begin
      read_valid <= next_valid;
      read_finger <= next_finger;
      read_group <= next_group;
      read_chip <= next_chip;
      read_addr <= next_addr;
      read_sign <= job_code[next_chip];
      read_slot <= next_slot;
      read_pairs <= next_read_pairs;
    end
  end

  // DATA PIPELINE
  logic                  macro_valid;
  logic                  macro_first;
  logic                  macro_last;
  logic                  macro_sign;
  logic [3:0]            macro_finger;
  logic [GROUP_BITS-1:0] macro_group;
  logic [1:0]            macro_slot;
  logic                  sum_valid;
  logic                  sum_first;
  logic                  sum_last;
  logic                  sum_sign;
  logic [3:0]            sum_finger;
  logic [GROUP_BITS-1:0] sum_group;
  logic [1:0]            sum_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      macro_sign <= 1'b0;
      macro_finger <= '0;
      macro_group <= '0;
      macro_slot <= '0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_sign <= 1'b0;
      sum_finger <= '0;
      sum_group <= '0;
      sum_slot <= '0;
    end else begin
      macro_valid <= read_valid;
      macro_first <= read_chip == 5'd0;
      macro_last <= read_chip == 5'(LAST_CHIP);
      macro_sign <= read_sign;
      macro_finger <= read_finger;
      macro_group <= read_group;
      macro_slot <= read_slot;
      sum_valid <= macro_valid;
      sum_first <= macro_first;
      sum_last <= macro_last;
      sum_sign <= macro_sign;
      sum_finger <= macro_finger;
      sum_group <= macro_group;
      sum_slot <= macro_slot;
    end
  end

  // ACCUMULATORS
  logic [15:0]        lane_i [LANES];
  logic [15:0]        lane_q [LANES];
  logic signed [20:0] acc_i [LANES];
  logic signed [20:0] acc_q [LANES];
  logic signed [20:0] total_i [LANES];
  logic signed [20:0] total_q [LANES];
  logic [15:0]        hold_i [LANES];
  logic [15:0]        hold_q [LANES];
  logic [3:0]         hold_finger;
  logic [GROUP_BITS-1:0] hold_group;
  logic [1:0]         hold_slot;

  // Lane l of group g is element LANES g + l, in bank LANES g / 2 + l / 2.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_i[lane] = bank_data[BANKS_PER_GROUP * int'(sum_group) + lane / 2][63 - 32 * (lane % 2) -: 16];
      lane_q[lane] = bank_data[BANKS_PER_GROUP * int'(sum_group) + lane / 2][47 - 32 * (lane % 2) -: 16];
    end
  end

  // Chip c counts +1 where code bit c is 0. A subtracted sample enters as its complement
  // plus a carry, so each lane is one adder.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      total_i[lane] = (sum_first ? 21'sd0 : acc_i[lane]) + (21'(signed'(lane_i[lane])) ^ {21{sum_sign}}) + 21'(sum_sign);
      total_q[lane] = (sum_first ? 21'sd0 : acc_q[lane]) + (21'(signed'(lane_q[lane])) ^ {21{sum_sign}}) + 21'(sum_sign);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        acc_i[lane] <= '0;
        acc_q[lane] <= '0;
        hold_i[lane] <= '0;
        hold_q[lane] <= '0;
      end
      hold_finger <= '0;
      hold_group <= '0;
      hold_slot <= '0;
    end else if (sum_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        acc_i[lane] <= total_i[lane];
        acc_q[lane] <= total_q[lane];
      end
      if (sum_last) begin
        for (int lane = 0; lane < LANES; lane++) begin
          hold_i[lane] <= total_i[lane][20:5];
          hold_q[lane] <= total_q[lane][20:5];
        end
        hold_finger <= sum_finger;
        hold_group <= sum_group;
        hold_slot <= sum_slot;
      end
    end
  end

  // DRAIN TO THE DESPREAD SLOT
  logic                 drain_active;
  logic [LANE_BITS-1:0] drain_lane;
  logic [1:0]           dv_slot;
  logic                 job_done;

  assign job_done = drain_active && hold_finger == 4'(LAST_FINGER) && hold_group == GROUP_BITS'(GROUPS - 1) && drain_lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_lane <= '0;
      dv_valid <= 1'b0;
      dv_index <= '0;
      dv_i <= '0;
      dv_q <= '0;
      dv_slot <= '0;
    end else begin
      if (sum_valid && sum_last) begin
        drain_active <= 1'b1;
        drain_lane <= '0;
      end else if (drain_active) begin
        drain_active <= drain_lane != LANE_BITS'(LANES - 1);
        drain_lane <= drain_lane + 1'b1;
      end
      dv_valid <= drain_active;
      if (drain_active) begin
        dv_index <= 8'(16 * int'(hold_finger) + LANES * int'(hold_group) + int'(drain_lane));
        dv_i <= hold_i[drain_lane];
        dv_q <= hold_q[drain_lane];
        dv_slot <= hold_slot;
      end
    end
  end

  // Slot k is bank k mod 2, words 256 (k / 2) onwards.
  assign desp0_a_cs = dv_valid && !dv_slot[0];
  assign desp0_a_addr = {dv_slot[1], dv_index};
  assign desp0_a_wdata = {dv_i, dv_q};
  assign desp1_a_cs = dv_valid && dv_slot[0];
  assign desp1_a_addr = {dv_slot[1], dv_index};
  assign desp1_a_wdata = {dv_i, dv_q};

  // COUNTERS
  logic busy;

  assign busy = read_valid | macro_valid | sum_valid | drain_active | dv_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_cycles <= '0;
      jobs <= '0;
    end else if (run_start) begin
      busy_cycles <= '0;
      jobs <= '0;
    end else begin
      if (busy && busy_cycles != 32'hFFFF_FFFF)
        busy_cycles <= busy_cycles + 1'b1;
      if (job_done && jobs != 32'hFFFF_FFFF)
        jobs <= jobs + 1'b1;
    end
  end

  // CHECKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      staged_set_kept: assert (!hist_valid || (!pair_pending[hist_element[3:2]] && !(set_start && stage_busy)));
      bank_read_or_write: assert ((bank_read & bank_write) == 8'd0);
      holding_drained: assert (!(sum_valid && sum_last && drain_active));
      job_begins_next: assert (!job_loaded || job_begin);
    end
  end

endmodule

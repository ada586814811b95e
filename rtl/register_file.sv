// Configuration and status registers, applied as packets leave the input queue.
module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [43:0]  cmd_word,
  output logic         cfg_run,
  output logic         cfg_loop_en,
  output logic         cfg_rotate_en,
  output logic [15:0]  cfg_mu,
  output logic [15:0]  cfg_delta,
  output logic [14:0]  cfg_dec_amp,
  output logic [4:0]   cfg_kp,
  output logic [4:0]   cfg_ki,
  output logic         dop_load,
  output logic [15:0]  dop_value,
  output logic [7:0]   user_enable,
  output logic [47:0]  user_phase,
  output logic [63:0]  user_train,
  output logic [247:0] user_code,
  output logic         run_start,
  output logic [7:0]   enable_start,
  output logic         dly_wr,
  output logic [2:0]   dly_user,
  output logic [3:0]   dly_finger,
  output logic [8:0]   dly_value,
  input  logic         dly_reject,
  output logic [2:0]   dly_rd_user,
  output logic [3:0]   dly_rd_finger,
  input  logic [8:0]   dly_rd_value,
  input  logic [15:0]  dop,
  input  logic [15:0]  skips,
  input  logic [31:0]  busy_cycles,
  input  logic [31:0]  jobs,
  input  logic         skip_event,
  input  logic [15:0]  loop_max,
  input  logic [7:0]   rx_drops,
  input  logic         rx_drop_event,
  input  logic         rx_frame_event,
  input  logic         tx_overflow_event,
  output logic         resp_valid,
  output logic [47:0]  resp_word,
  output logic         irq_level
);

  localparam logic [31:0] CHIP_ID = 32'hDC0A_0001;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_EN = 8'h03;
  localparam logic [7:0] ADDR_MU = 8'h04;
  localparam logic [7:0] ADDR_DELTA = 8'h05;
  localparam logic [7:0] ADDR_DEC_AMP = 8'h06;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h07;
  localparam logic [7:0] ADDR_DOPPLER = 8'h08;
  localparam logic [7:0] ADDR_RX_DROPS = 8'h09;
  localparam logic [7:0] ADDR_SKIPS = 8'h0A;
  localparam logic [7:0] ADDR_BUSY_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_JOBS = 8'h0C;
  localparam logic [7:0] ADDR_LOOP_MAX = 8'h0D;

  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [30:0] data;
  logic        unused_data_msb;
  logic        write;
  logic        read;
  logic [4:0]  status;
  logic [4:0]  irq_en;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic        read_pending;
  logic [7:0]  read_address;
  logic [31:0] read_data;

  assign opcode = cmd_word[43:40];
  assign address = cmd_word[39:32];
  assign data = cmd_word[30:0];
  assign unused_data_msb = cmd_word[31];
  assign write = cmd_valid & (opcode == 4'h1);
  assign read = cmd_valid & (opcode == 4'h2);

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
      cfg_loop_en <= 1'b0;
      cfg_rotate_en <= 1'b0;
      irq_en <= '0;
      cfg_mu <= 16'h1000;
      cfg_delta <= 16'h0100;
      cfg_dec_amp <= 15'h1000;
      cfg_kp <= 5'd8;
      cfg_ki <= 5'd12;
      run_start <= 1'b0;
      dop_load <= 1'b0;
      dop_value <= '0;
    end else begin
      run_start <= 1'b0;
      dop_load <= 1'b0;
      if (write) begin
        case (address)
          ADDR_CTRL: begin
            cfg_run <= data[0];
            cfg_loop_en <= data[1];
            cfg_rotate_en <= data[2];
            run_start <= data[0] & ~cfg_run;
          end
          ADDR_IRQ_EN: irq_en <= data[4:0];
          ADDR_MU: cfg_mu <= data[15:0];
          ADDR_DELTA: cfg_delta <= (data[15:0] == 16'd0) ? 16'd1 : data[15:0];
          ADDR_DEC_AMP: cfg_dec_amp <= data[14:0];
          ADDR_LOOP_GAIN: begin
            cfg_kp <= data[4:0];
            cfg_ki <= data[12:8];
          end
          ADDR_DOPPLER: begin
            dop_load <= 1'b1;
            dop_value <= data[15:0];
          end
          default: ;
        endcase
      end
    end
  end

  // USER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_enable <= '0;
      user_phase <= '0;
      user_train <= '0;
      user_code <= '0;
      enable_start <= '0;
    end else begin
      enable_start <= '0;
      for (int u = 0; u < 8; u++) begin
        if (write && address == 8'h10 + 8'(u)) begin
          user_enable[u] <= data[0];
          user_phase[6*u +: 6] <= data[6:1];
          user_train[8*u +: 8] <= data[15:8];
          enable_start[u] <= data[0] & ~user_enable[u];
        end
        if (write && address == 8'h18 + 8'(u)) begin
          user_code[31*u +: 31] <= data[30:0];
        end
      end
    end
  end

  // DELAY WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_wr <= 1'b0;
      dly_user <= '0;
      dly_finger <= '0;
      dly_value <= '0;
    end else begin
      dly_wr <= write & address[7];
      if (write && address[7]) begin
        dly_user <= address[6:4];
        dly_finger <= address[3:0];
        dly_value <= data[8:0];
      end
    end
  end

  // STATUS AND INTERRUPT
  assign status_set = {tx_overflow_event, skip_event, rx_frame_event, rx_drop_event, dly_reject};
  assign status_clear = (write && address == ADDR_STATUS) ? data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq_level <= |(status & irq_en);
    end
  end

  // READ RESPONSE
  // The response is built in the cycle after the request leaves the queue, from the registers as they stand then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
    end else begin
      read_pending <= read;
      if (read) begin
        read_address <= address;
      end
    end
  end

  assign dly_rd_user = read_address[6:4];
  assign dly_rd_finger = read_address[3:0];

  always_comb begin
    read_data = '0;
    case (read_address)
      ADDR_ID: read_data = CHIP_ID;
      ADDR_CTRL: read_data = {29'd0, cfg_rotate_en, cfg_loop_en, cfg_run};
      ADDR_STATUS: read_data = {27'd0, status};
      ADDR_IRQ_EN: read_data = {27'd0, irq_en};
      ADDR_MU: read_data = {16'd0, cfg_mu};
      ADDR_DELTA: read_data = {16'd0, cfg_delta};
      ADDR_DEC_AMP: read_data = {17'd0, cfg_dec_amp};
      ADDR_LOOP_GAIN: read_data = {19'd0, cfg_ki, 3'd0, cfg_kp};
      ADDR_DOPPLER: read_data = {16'd0, dop};
      ADDR_RX_DROPS: read_data = {24'd0, rx_drops};
      ADDR_SKIPS: read_data = {16'd0, skips};
      ADDR_BUSY_CYCLES: read_data = busy_cycles;
      ADDR_JOBS: read_data = jobs;
      ADDR_LOOP_MAX: read_data = {16'd0, loop_max};
      default: begin
        if (read_address[7]) begin
          read_data = {23'd0, dly_rd_value};
        end
        for (int u = 0; u < 8; u++) begin
          if (read_address == 8'h10 + 8'(u)) begin
            read_data = {16'd0, user_train[8*u +: 8], 1'b0, user_phase[6*u +: 6], user_enable[u]};
          end
          if (read_address == 8'h18 + 8'(u)) begin
            read_data = {1'b0, user_code[31*u +: 31]};
          end
        end
      end
    endcase
  end

  assign resp_valid = read_pending;
  assign resp_word = {8'h80, read_address, read_data};

endmodule

// Host link: input framer and packet queue, register file, output queue and serializer.
module host_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         host_rx_valid,
  input  logic [3:0]   host_rx_d,
  output logic         host_tx_clk,
  output logic         host_tx_valid,
  output logic [3:0]   host_tx_d,
  output logic         irq,
  output logic         link_reset,
  output logic         soft_reset_req,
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
  output logic         dec_room,
  input  logic         dec_waiting,
  input  logic         dec_valid,
  input  logic [2:0]   dec_user,
  input  logic         dec_skip,
  input  logic         dec_train,
  input  logic [1:0]   dec_bits,
  input  logic [7:0]   dec_seq,
  input  logic [15:0]  dec_yi,
  input  logic [15:0]  dec_yq
);

  logic        rx_push;
  logic [43:0] rx_word;
  logic        queue_full;
  logic [7:0]  drop_gray;
  logic        frame_toggle;
  logic        queue_rst_n;
  logic        head_valid;
  logic [43:0] head_word;
  logic        pop;
  logic        taken;
  logic [43:0] taken_word;
  logic        resp_room;
  logic [7:0]  drop_gray_core;
  logic [7:0]  drop_gray_seen;
  logic [7:0]  rx_drops;
  logic        frame_toggle_core;
  logic        frame_toggle_seen;
  logic        rx_drop_event;
  logic        rx_frame_event;
  logic        resp_valid;
  logic [47:0] resp_word;
  logic        tx_overflow;
  logic        core_active;
  logic        irq_level;
  logic        tx_phase_0;
  logic        tx_phase_1;

  // RX DOMAIN
  host_rx u_rx (
    .clk          (rx_clk),
    .rst_n        (rx_rst_n),
    .rx_valid     (host_rx_valid),
    .rx_d         (host_rx_d),
    .core_active  (core_active),
    .queue_full   (queue_full),
    .push         (rx_push),
    .push_word    (rx_word),
    .link_reset   (link_reset),
    .drop_gray    (drop_gray),
    .frame_toggle (frame_toggle)
  );

  // INPUT QUEUE
  // The read side follows rst_n and the link reset only, so a core reset neither replays nor loses a queued packet.
  reset_sync u_queue_reset (
    .clk       (clk),
    .rst_in_n  (por_rst_n & rx_rst_n),
    .rst_out_n (queue_rst_n)
  );

  packet_queue #(.WIDTH(44)) u_queue (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .push     (rx_push),
    .wr_data  (rx_word),
    .full     (queue_full),
    .rd_clk   (clk),
    .rd_rst_n (queue_rst_n),
    .pop      (pop),
    .rd_valid   (head_valid),
    .rd_data    (head_word),
    .taken      (taken),
    .taken_data (taken_word)
  );

  // CORE RESET HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // A core reset packet stops the queue for one cycle, after which the core reset it starts holds it.
  // A read waits until its response has a slot in the output queue, and while a despread decision
  // waits for one, so that the decision is held up by at most two packets.
  assign pop = head_valid & core_active & ~soft_reset_req & (head_word[43:40] != 4'h2 | resp_room & ~dec_waiting);
  assign soft_reset_req = taken & (taken_word[43:40] == 4'h3);

  // RX STATUS CROSSING
  sync_2ff #(.WIDTH(8)) u_drops_sync (
    .clk   (clk),
    .rst_n (queue_rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  sync_2ff u_frame_sync (
    .clk   (clk),
    .rst_n (queue_rst_n),
    .d     (frame_toggle),
    .q     (frame_toggle_core)
  );

  // Events during a core reset are held back and reach STATUS once the core is running again.
  // The events are registered beside the pairs they compare, because the link reset clears the
  // pairs at any point of the core cycle and STATUS must not take a half-cleared comparison.
  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      drop_gray_seen <= '0;
      frame_toggle_seen <= 1'b0;
      rx_drop_event <= 1'b0;
      rx_frame_event <= 1'b0;
    end else begin
      rx_drop_event <= core_active & (drop_gray_core != drop_gray_seen);
      rx_frame_event <= core_active & (frame_toggle_core ^ frame_toggle_seen);
      if (core_active) begin
        drop_gray_seen <= drop_gray_core;
        frame_toggle_seen <= frame_toggle_core;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rx_drops[i] = ^(drop_gray_core >> i);
    end
  end

  // REGISTERS
  register_file u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (pop),
    .cmd_word          (head_word),
    .cfg_run           (cfg_run),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_rotate_en     (cfg_rotate_en),
    .cfg_mu            (cfg_mu),
    .cfg_delta         (cfg_delta),
    .cfg_dec_amp       (cfg_dec_amp),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .dop_load          (dop_load),
    .dop_value         (dop_value),
    .user_enable       (user_enable),
    .user_phase        (user_phase),
    .user_train        (user_train),
    .user_code         (user_code),
    .run_start         (run_start),
    .enable_start      (enable_start),
    .dly_wr            (dly_wr),
    .dly_user          (dly_user),
    .dly_finger        (dly_finger),
    .dly_value         (dly_value),
    .dly_reject        (dly_reject),
    .dly_rd_user       (dly_rd_user),
    .dly_rd_finger     (dly_rd_finger),
    .dly_rd_value      (dly_rd_value),
    .dop               (dop),
    .skips             (skips),
    .busy_cycles       (busy_cycles),
    .jobs              (jobs),
    .skip_event        (skip_event),
    .loop_max          (loop_max),
    .rx_drops          (rx_drops),
    .rx_drop_event     (rx_drop_event),
    .rx_frame_event    (rx_frame_event),
    .tx_overflow_event (tx_overflow),
    .resp_valid        (resp_valid),
    .resp_word         (resp_word),
    .irq_level         (irq_level)
  );

  // TX CLOCK DIVIDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_phase_0 <= 1'b0;
      tx_phase_1 <= 1'b0;
    end else begin
      tx_phase_0 <= ~tx_phase_1;
      tx_phase_1 <= tx_phase_0;
    end
  end

  clock_buf u_tx_clk_buf (
    .in  (tx_phase_1),
    .out (host_tx_clk)
  );

  // INTERRUPT PORT REGISTER
  always_ff @(posedge host_tx_clk or negedge rst_n) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= irq_level;
  end

  // OUTPUT
  // The serializer sets up each nibble in the core cycle after a rising host_tx_clk edge, three cycles ahead of the edge that launches it.
  host_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .dec_valid     (dec_valid),
    .dec_word      ({1'b0, dec_user, dec_skip, dec_train, dec_bits, dec_seq, dec_yi, dec_yq}),
    .resp_valid    (resp_valid),
    .resp_word     (resp_word),
    .overflow      (tx_overflow),
    .dec_room      (dec_room),
    .resp_room     (resp_room),
    .advance       (tx_phase_0 & tx_phase_1),
    .host_tx_clk   (host_tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_d     (host_tx_d)
  );

endmodule

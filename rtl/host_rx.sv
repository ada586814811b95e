// Input packet framer, link reset detector and drop counter in the RX domain.
module host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [3:0]  rx_d,
  input  logic        core_active,
  input  logic        queue_full,
  output logic        push,
  output logic [43:0] push_word,
  output logic        link_reset,
  output logic [7:0]  drop_gray,
  output logic        frame_toggle
);

  localparam int PACKET_NIBBLES = 11;
  localparam int LINK_RESET_NIBBLES = 16;

  logic       valid_q;
  logic [3:0] d_q;
  logic       core_ready;
  logic       armed;            // a low valid has been seen since reset
  logic       partial_packet;   // burst cut by the reset carries data
  logic [4:0] nibble_count;
  logic       all_ones;
  logic [7:0] drop_count;
  logic [7:0] drop_next;
  logic       burst_end;
  logic       packet_end;
  logic       opcode_known;
  logic       drop;
  logic       frame_error;

  // PIN CAPTURE
  // Left without reset so that the framer sees the true pin state in its first cycle after a reset.
  always_ff @(posedge clk) begin
    valid_q <= rx_valid;
    d_q <= rx_d;
  end

  sync_2ff u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (core_ready)
  );

  // BURST END DECISION
  assign burst_end = armed & ~valid_q & (nibble_count != 0);
  assign packet_end = burst_end & (nibble_count == 5'(PACKET_NIBBLES));
  assign opcode_known = (push_word[43:40] == 4'h1) | (push_word[43:40] == 4'h2) | (push_word[43:40] == 4'h3);
  assign push = packet_end & opcode_known & core_ready & ~queue_full;
  assign drop = (packet_end & opcode_known & ~(core_ready & ~queue_full)) | (~armed & ~valid_q & partial_packet);
  assign frame_error = burst_end & ~(packet_end & opcode_known);

  // FRAMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      partial_packet <= 1'b0;
      nibble_count <= '0;
      all_ones <= 1'b1;
      push_word <= '0;
      link_reset <= 1'b0;
    end else if (!armed) begin
      if (valid_q) begin
        partial_packet <= partial_packet | (d_q != 4'hF);
      end else begin
        armed <= 1'b1;
        partial_packet <= 1'b0;
      end
    end else if (valid_q) begin
      if (nibble_count != 5'd31) begin
        nibble_count <= nibble_count + 5'd1;
      end
      if (nibble_count < 5'(PACKET_NIBBLES)) begin
        push_word <= {push_word[39:0], d_q};
      end
      all_ones <= all_ones & (d_q == 4'hF);
      if (nibble_count == 5'(LINK_RESET_NIBBLES - 1) && all_ones && d_q == 4'hF) begin
        link_reset <= 1'b1;
      end
    end else begin
      nibble_count <= '0;
      all_ones <= 1'b1;
      link_reset <= 1'b0;
    end
  end

  // DROP COUNT AND FRAMING ERRORS
  assign drop_next = drop_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
      frame_toggle <= 1'b0;
    end else begin
      if (drop) begin
        drop_count <= drop_next;
        drop_gray <= drop_next ^ (drop_next >> 1);
      end
      if (frame_error) begin
        frame_toggle <= ~frame_toggle;
      end
    end
  end

endmodule

// Output packet queue and nibble serializer for the forwarded divide-by-4 clock.
module host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_valid,
  input  logic [47:0] dec_word,
  input  logic        resp_valid,
  input  logic [47:0] resp_word,
  output logic        overflow,
  output logic        dec_room,
  output logic        resp_room,
  input  logic        advance,
  input  logic        host_tx_clk,
  output logic        host_tx_valid,
  output logic [3:0]  host_tx_d
);

  localparam int PACKET_NIBBLES = 12;

  logic [47:0] slots [4];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic        push_first;
  logic        push_second;
  logic [47:0] first_word;
  logic [1:0]  push_count;
  logic        pop;
  logic [2:0]  count_ahead;
  logic [47:0] head_word;
  logic        sending;
  logic [3:0]  nibble_index;
  logic        next_valid;
  logic [3:0]  next_d;

  // OUTPUT QUEUE
  // A decision and a read response in one cycle are both taken, the decision first.
  assign first_word = dec_valid ? dec_word : resp_word;
  assign push_first = (dec_valid | resp_valid) & (count != 3'd4);
  assign push_second = dec_valid & resp_valid & (count < 3'd3);
  assign overflow = (dec_valid & resp_valid & (count > 3'd2)) | ((dec_valid | resp_valid) & (count == 3'd4));
  assign push_count = 2'(push_first) + 2'(push_second);

  // ROOM
  // Packets in flight land one cycle after the request. A decision leaves a slot free for a read
  // response, and a read is taken from the input queue only when its response has a slot.
  assign count_ahead = count + 3'(dec_valid) + 3'(resp_valid);
  assign dec_room = count_ahead <= 3'd2;
  assign resp_room = count_ahead <= 3'd3;

  always_ff @(posedge clk) begin
    if (push_first) begin
      slots[wr_ptr] <= first_word;
    end
    if (push_second) begin
      slots[wr_ptr + 2'd1] <= resp_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      wr_ptr <= wr_ptr + push_count;
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      count <= count + 3'(push_count) - 3'(pop);
    end
  end

  // SERIALIZER
  // A packet keeps its slot until its last nibble is out.
  assign head_word = slots[rd_ptr];
  assign pop = advance & sending & (nibble_index == 4'(PACKET_NIBBLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      nibble_index <= '0;
      next_valid <= 1'b0;
      next_d <= '0;
    end else if (advance) begin
      if (sending) begin
        next_valid <= 1'b1;
        next_d <= head_word[4*(PACKET_NIBBLES-1-int'(nibble_index)) +: 4];
        nibble_index <= nibble_index + 4'd1;
        sending <= ~pop;
      end else if (count != 3'd0 && !next_valid) begin
        next_valid <= 1'b1;
        next_d <= head_word[47:44];
        nibble_index <= 4'd1;
        sending <= 1'b1;
      end else begin
        next_valid <= 1'b0;
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge host_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_d <= '0;
    end else begin
      host_tx_valid <= next_valid;
      host_tx_d <= next_d;
    end
  end

endmodule

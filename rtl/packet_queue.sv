// Four-entry asynchronous queue with Gray-coded pointers.
module packet_queue #(
  parameter int WIDTH = 44
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             taken,
  output logic [WIDTH-1:0] taken_data
);

  logic [WIDTH-1:0] slots [4];
  logic [2:0]       wr_bin;
  logic [2:0]       wr_gray;
  logic [2:0]       wr_bin_next;
  logic [2:0]       rd_gray_at_wr;
  logic [2:0]       rd_gray;
  logic [2:0]       rd_bin;
  logic [2:0]       rd_bin_next;
  logic [2:0]       last_gray;
  logic [2:0]       last_bin;
  logic [2:0]       wr_gray_at_rd;

  // WRITE SIDE
  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Slots need no reset, since a slot is read only after the write pointer has passed it.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      slots[wr_bin[1:0]] <= wr_data;
    end
  end

  sync_2ff #(.WIDTH(3)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign full = (wr_gray == {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]});

  // READ SIDE
  // The read pointer is one Gray register. pop can fall at any moment when a lock loss resets the
  // core, and a pop then changes a single flop, which settles as taken or not taken.
  assign rd_bin = {rd_gray[2], rd_gray[2] ^ rd_gray[1], rd_gray[2] ^ rd_gray[1] ^ rd_gray[0]};
  assign rd_bin_next = rd_bin + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_gray <= '0;
    else if (pop)
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
  end

  // Words leave by the pointer alone, so that what the core acts on agrees with the queue.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      last_gray <= '0;
    else
      last_gray <= rd_gray;
  end

  assign last_bin = {last_gray[2], last_gray[2] ^ last_gray[1], last_gray[2] ^ last_gray[1] ^ last_gray[0]};
  assign taken = last_gray != rd_gray;
  assign taken_data = slots[last_bin[1:0]];

  sync_2ff #(.WIDTH(3)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_data = slots[rd_bin[1:0]];

endmodule

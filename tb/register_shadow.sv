`timescale 1ns/1ps

module register_shadow;

  localparam logic [31:0] CHIP_ID = 32'hDC0A_0001;

  logic [31:0] value [256];
  bit written [256];
  bit known [256];     // a read must return value[address]
  bit cfg_reject;
  bit status_known;    // no STATUS write since the latest core reset
  int run_starts;      // CTRL.run rising edges since the latest core reset
  bit loop_used;

  function automatic logic [31:0] writable(logic [7:0] address);
    if (address == 8'h01)
      return 32'h0000_0007;
    if (address == 8'h03)
      return 32'h0000_001F;
    if (address == 8'h04 || address == 8'h05 || address == 8'h08)
      return 32'h0000_FFFF;
    if (address == 8'h06)
      return 32'h0000_7FFF;
    if (address == 8'h07)
      return 32'h0000_1F1F;
    if (address >= 8'h10 && address < 8'h18)
      return 32'h0000_FF7F;
    if (address >= 8'h18 && address < 8'h20)
      return 32'h7FFF_FFFF;
    if (address >= 8'h80)
      return 32'h0000_01FF;
    return 32'h0;
  endfunction

  // CORE RESET VALUES
  function automatic void reset();
    for (int a = 0; a < 256; a++) begin
      value[a] = 0;
      written[a] = 0;
      known[a] = writable(8'(a)) != 0;
    end
    value[8'h00] = CHIP_ID;
    known[8'h00] = 1;
    value[8'h04] = 32'h0000_1000;
    value[8'h05] = 32'h0000_0100;
    value[8'h06] = 32'h0000_1000;
    value[8'h07] = 32'h0000_0C08;
    for (int a = 'h0E; a < 'h10; a++)
      known[a] = 1;
    for (int a = 'h20; a < 'h80; a++)
      known[a] = 1;
    cfg_reject = 0;
    status_known = 1;
    run_starts = 0;
    loop_used = 0;
  endfunction

  initial reset();

  // A DELAY write is rejected above 447 or when the user's spread would exceed 400
  function automatic bit delay_rejected(logic [7:0] address, logic [8:0] delay);
    int user;
    int smallest;
    int largest;
    int d;
    if (delay > 447)
      return 1;
    user = (int'(address) - 'h80) / 16;
    smallest = int'(delay);
    largest = int'(delay);
    for (int f = 0; f < 16; f++) begin
      d = ('h80 + 16 * user + f == int'(address)) ? int'(delay) : int'(value['h80 + 16 * user + f]);
      if (d < smallest)
        smallest = d;
      if (d > largest)
        largest = d;
    end
    return largest - smallest > 400;
  endfunction

  // Returns 1 when the chip must reject the write
  function automatic bit write(logic [7:0] address, logic [31:0] data);
    logic [31:0] mask;
    mask = writable(address);
    if (address == 8'h02) begin
      if (data[0])
        cfg_reject = 0;
      status_known = 0;
      return 0;
    end
    if (mask == 0)
      return 0;
    if (address >= 8'h80 && delay_rejected(address, data[8:0])) begin
      cfg_reject = 1;
      return 1;
    end
    if (address == 8'h01 && data[0] && !value[8'h01][0])
      run_starts++;
    if (address == 8'h01 && data[1])
      loop_used = 1;
    value[address] = data & mask;
    if (address == 8'h05 && data[15:0] == 0)
      value[address] = 1;
    written[address] = 1;
    return 0;
  endfunction

  // The Doppler rate word moves with the loop, so it is only known with the loop off
  function automatic bit readable(logic [7:0] address);
    if (address == 8'h08)
      return !loop_used;
    return known[address];
  endfunction

endmodule

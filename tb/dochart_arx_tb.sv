`timescale 1ns/1ps

module dochart_arx_tb;

  localparam logic [31:0] CHIP_ID = 32'hDC0A_0001;
  localparam int MAX_CONFIG = 1024;
  localparam int USER_CHIP_LIMIT = 64;
  localparam int LOOP_LIMIT = 560;
  localparam realtime CHIP_RESET_LENGTH = 200.0;

  // REGISTER ADDRESSES
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] IRQ_EN = 8'h03;
  localparam logic [7:0] MU = 8'h04;
  localparam logic [7:0] DOPPLER = 8'h08;
  localparam logic [7:0] RX_DROPS = 8'h09;
  localparam logic [7:0] SKIPS = 8'h0A;
  localparam logic [7:0] BUSY_CYCLES = 8'h0B;
  localparam logic [7:0] JOBS = 8'h0C;
  localparam logic [7:0] LOOP_MAX = 8'h0D;
  localparam logic [7:0] USER0 = 8'h10;
  localparam logic [7:0] DELAY0 = 8'h80;

  // PINS
  logic       ref_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        pll_lock;
  wire        irq;
  wire  [3:0] adc_sclk;
  wire  [3:0] adc_cnv;
  wire [15:0] adc_sdo;
  wire        host_tx_clk;
  wire        host_tx_valid;
  wire  [3:0] host_tx_d;
  wire        host_rx_clk;
  wire        host_rx_valid;
  wire  [3:0] host_rx_d;
  int         requests;

  dochart_arx dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pll_lock      (pll_lock),
    .irq           (irq),
    .adc_sclk      (adc_sclk),
    .adc_cnv       (adc_cnv),
    .adc_sdo       (adc_sdo),
    .host_tx_clk   (host_tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_d     (host_tx_d),
    .host_rx_clk   (host_rx_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_d     (host_rx_d)
  );

  adc_converter_model u_converters (
    .adc_sclk (adc_sclk),
    .adc_cnv  (adc_cnv),
    .adc_sdo  (adc_sdo)
  );

  host_driver u_host (
    .host_rx_clk   (host_rx_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_d     (host_rx_d),
    .requests      (requests)
  );

  host_monitor u_monitor (
    .host_tx_clk   (host_tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_d     (host_tx_d),
    .requests      (requests)
  );

  register_shadow u_shadow ();

  // RESULT
  int errors = 0;
  int loop_direction = 0;      // sign of the DOPPLER move that a run with the loop on must show
  realtime deadline = 1.0e6;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + u_converters.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // Watchdog and early stop
  initial forever begin
    #10000;
    if ($realtime > deadline) begin
      fail($sformatf("watchdog: run still going at %0t (%0d of %0d decisions, frame %0d of %0d)", $time,
                     u_monitor.next_expected, u_monitor.expected_count, u_converters.frames_seen,
                     u_converters.lines));
      finish_run();
    end
    if (total_errors() >= 10)
      finish_run();
  end

  // REFERENCE CLOCK
  realtime core_period = 8.51;
  realtime ref_half = 21.275;
  bit ref_running = 0;

  initial ref_clk = 0;

  always begin
    wait (ref_running);
    #(ref_half);
    ref_clk = 1;
    #(ref_half);
    ref_clk = 0;
  end

  // PIN RULES
  // pll_lock falls only after the bench takes the reference or rst_n away, it
  // never rises in bypass, and irq stays low while no interrupt is enabled.
  bit lock_expected = 0;
  bit irq_low_required = 0;
  bit tx_quiet_required = 0;
  bit powered = 0;
  int lock_falls = 0;

  always @(negedge pll_lock) begin
    lock_falls++;
    if (lock_expected)
      fail("pll_lock fell without a reset");
  end

  always @(posedge pll_lock)
    if (powered && test_mode)
      fail("pll_lock rose in bypass");

  always @(posedge irq)
    if (irq_low_required)
      fail("irq rose with no interrupt enabled");

  always @(posedge host_tx_valid)
    if (tx_quiet_required)
      fail("host_tx_valid rose while the core is in reset");

  // In bypass the core clock is ref_clk itself, so the forwarded clocks and
  // adc_cnv change right after its rising edge, never half a period later.
  realtime ref_rise = 0;

  always @(posedge ref_clk)
    ref_rise = $realtime;

  always @(adc_sclk[0] or adc_cnv[0] or host_tx_clk)
    if (powered && test_mode && rst_n && $realtime - ref_rise > core_period / 4)
      fail($sformatf("core clock pins changed %.3f ns after the rising ref_clk edge in bypass",
                     $realtime - ref_rise));

  function automatic void check_quiet(string when, bit with_lock);
    if (irq !== 1'b0)
      fail($sformatf("irq is %b %s", irq, when));
    if (host_tx_valid !== 1'b0)
      fail($sformatf("host_tx_valid is %b %s", host_tx_valid, when));
    if (adc_cnv !== 4'b0)
      fail($sformatf("adc_cnv is %b %s", adc_cnv, when));
    if (with_lock && pll_lock !== 1'b0)
      fail($sformatf("pll_lock is %b %s", pll_lock, when));
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // REGISTER ACCESS
  int drops_expected = 0;
  int rx_drop_status = 0;      // STATUS.rx_drop expected at the end, -1 when not known

  task automatic collect(int ticket, logic [7:0] address, output logic [31:0] data);
    realtime start;
    start = $realtime;
    while (u_monitor.responses <= ticket) begin
      if ($realtime - start > 50000.0) begin
        fail($sformatf("no response to the read of 0x%02h", address));
        finish_run();
      end
      #20;
    end
    if (u_monitor.response_address[ticket] != address)
      fail($sformatf("read of 0x%02h answered for 0x%02h", address, u_monitor.response_address[ticket]));
    data = u_monitor.response_data[ticket];
  endtask

  // Labels and expected values are kept by ticket, for answers checked in the background
  string read_label [int];
  logic [31:0] read_expected [int];

  task automatic compare_later(int ticket, logic [7:0] address);
    logic [31:0] data;
    collect(ticket, address, data);
    if (data !== read_expected[ticket])
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", read_label[ticket], address, data,
                     read_expected[ticket]));
  endtask

  // Request sent with the link held
  task automatic expect_read_held(logic [7:0] address, logic [31:0] expected, string what);
    int ticket;
    u_host.request_held(address, ticket);
    read_label[ticket] = what;
    read_expected[ticket] = expected;
    fork
      compare_later(ticket, address);
    join_none
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    u_host.acquire();
    expect_read_held(address, expected, what);
    u_host.release_link();
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int ticket;
    u_host.acquire();
    u_host.request_held(address, ticket);
    u_host.release_link();
    collect(ticket, address, data);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    if (address == IRQ_EN)
      irq_low_required = 0;
    void'(u_shadow.write(address, data));
    u_host.send(4'h1, address, data);
  endtask

  // CASE FILES
  string cases_dir = "tests/cases";
  logic [71:0] config_lines [MAX_CONFIG];
  int config_count = 0;

  task automatic load_case(string name);
    string directory;
    directory = {cases_dir, "/", name};
    u_converters.load({directory, "/adc.hex"});
    u_monitor.load({directory, "/expect.hex"});
    if (u_monitor.expected_count == 0)
      fail($sformatf("%s/expect.hex lists no decision", directory));
    for (int i = 0; i < MAX_CONFIG; i++)
      config_lines[i] = '1;
    $readmemh({directory, "/cfg.hex"}, config_lines);
    config_count = 0;
    while (config_count < MAX_CONFIG && config_lines[config_count] != '1)
      config_count++;
    if (config_count == MAX_CONFIG)
      fail($sformatf("%s/cfg.hex has no terminating line", directory));
    if (total_errors() > 0)
      finish_run();
    $display("%0t: case %s, %0d frames, %0d packets, %0d decisions", $time, name,
             u_converters.lines, config_count, u_monitor.expected_count);
  endtask

  // One case run lasts about its frames; replays and slow starts get three times that.
  function automatic void set_deadline(int passes);
    deadline = $realtime + 3.0 * passes * u_converters.lines * 96 * core_period + 2.0e6;
  endfunction

  // RESTARTS
  bit frame_errors_sent = 0;

  task automatic wait_restart(int restarts_before, realtime timeout, string what);
    realtime start;
    start = $realtime;
    while (u_converters.restarts <= restarts_before) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("no converter frame within %.0f ns after %s", timeout, what));
        finish_run();
      end
      #10;
    end
  endtask

  task automatic check_lock_later();
    #300;
    if (pll_lock !== 1'b1)
      fail("pll_lock is not high 300 ns after the core reset ended");
    lock_expected = 1;
  endtask

  task automatic open_session(bit replay);
    #100;
    u_monitor.new_session(replay);
    irq_low_required = 1;
  endtask

  // The monitor's reset window closes 100 ns later, while the caller goes on
  task automatic begin_session(bit replay);
    u_shadow.reset();
    frame_errors_sent = 0;
    if (!test_mode)
      fork
        check_lock_later();
      join_none
    fork
      open_session(replay);
    join_none
  endtask

  // CONFIGURATION PLAYER
  // Each line waits for its frame, counted by the converters since the latest
  // core reset. Raising generation stops a player that a chip reset overtook.
  int generation = 0;
  bit player_done = 0;
  int player_next_frame = 0;
  bit verify_first_write = 0;

  task automatic core_reset_packet();
    int restarts_before;
    restarts_before = u_converters.restarts;

    // Sent 300 ns after a CNV rise, so that the reset lands early in a frame and
    // the next CNV rise cannot fall on the old 96-cycle cadence.
    @(posedge adc_cnv[0]);
    #300;
    u_converters.arm();
    u_monitor.enter_reset();
    u_host.send_held(4'h3, 8'($urandom), $urandom);
    u_host.release_link();
    wait_restart(restarts_before, 20000.0, "the core reset packet");
    begin_session(0);
    verify_first_write = 1;
  endtask

  task automatic play_config(int mine);
    logic [71:0] line;
    logic [3:0] opcode;
    logic [7:0] address;
    logic [31:0] data;
    for (int i = 0; i < config_count; i++) begin
      line = config_lines[i];
      opcode = line[43:40];
      address = line[39:32];
      data = line[31:0];
      player_next_frame = int'(line[71:48]);
      wait (u_converters.frames_seen >= player_next_frame || generation != mine);
      u_host.acquire();
      if (generation != mine) begin
        u_host.release_link();
        return;
      end

      if (opcode == 4'h3) begin
        core_reset_packet();
      end
      else if (opcode == 4'h2) begin
        if (u_shadow.readable(address)) begin
          expect_read_held(address, u_shadow.value[address], "configuration read");
        end
        else begin
          int ticket;
          u_host.request_held(address, ticket);
        end
        u_host.release_link();
      end
      else begin
        if (opcode == 4'h1) begin
          if (address == IRQ_EN)
            irq_low_required = 0;
          void'(u_shadow.write(address, data));
        end
        else begin
          frame_errors_sent = 1;
        end
        u_host.send_held(opcode, address, data);

        // The first write after a core reset packet is applied exactly once
        if (verify_first_write && opcode == 4'h1) begin
          verify_first_write = 0;
          if (u_shadow.readable(address))
            expect_read_held(address, u_shadow.value[address], "first write after the core reset");
        end
        u_host.release_link();
      end
    end
    player_done = 1;
  endtask

  task automatic start_player();
    generation++;
    player_done = 0;
    fork
      play_config(generation);
    join_none
  endtask

  // The link may be taken for a reset once the player has no line due soon
  task automatic wait_mid_traffic(int decisions);
    while (!(u_monitor.decisions >= decisions
             && (player_done || player_next_frame > u_converters.frames_seen + 3)))
      #1000;
  endtask

  // Every decision comes within two symbols after the converter data ends
  task automatic wait_case_end();
    realtime data_end;
    data_end = 0;
    while (!(player_done && u_monitor.next_expected >= u_monitor.expected_count
             && u_converters.frames_seen >= u_converters.lines)) begin
      #1000;
      if (data_end == 0 && u_converters.frames_seen >= u_converters.lines)
        data_end = $realtime;
      if (data_end > 0 && $realtime - data_end > 2 * 62 * 4 * 96 * core_period) begin
        fail($sformatf("decisions %0d to %0d missing at the end of the run", u_monitor.next_expected,
                       u_monitor.expected_count - 1));
        finish_run();
      end
    end
    $display("%0t: all %0d decisions received", $time, u_monitor.expected_count);
  endtask

  // POWER-UP
  // Packets sent while the core is still in reset are dropped and counted. With
  // ref_delay the reference starts late, so the core stays in reset meanwhile.
  task automatic power_up(bit bypass, realtime ref_delay, int dropped);
    realtime released;
    test_mode = bypass;
    scan_en = 0;
    scan_in = 0;
    ref_half = (bypass ? core_period : 5 * core_period) / 2;
    u_converters.core_period = core_period;
    u_monitor.core_period = core_period;
    u_converters.arm();
    u_monitor.enter_reset();
    rst_n = 1;
    ref_running = ref_delay == 0;
    #1;
    rst_n = 0;
    #300;
    check_quiet("during the chip reset", 1);
    u_converters.start();
    rst_n = 1;
    released = $realtime;
    powered = 1;

    if (dropped > 0) begin
      u_host.acquire();
      @(posedge host_rx_clk);
      for (int i = 0; i < dropped; i++)
        u_host.send_held(4'h2, ID, 32'h0);
      u_host.release_link();
      drops_expected += dropped;
      rx_drop_status = -1;
    end

    if (ref_delay > 0) begin
      if ($realtime - released > ref_delay)
        fail("the dropped packets outlasted the reference delay");
      #(released + ref_delay - $realtime);
      check_quiet("restarts_before the reference starts", 1);
      ref_running = 1;
    end

    wait_restart(0, 20000.0, "power-up");
    $display("%0t: core running", $time);

    // In bypass the core can leave reset before the RX synchronizer does
    if ($realtime < released + 40.0)
      #(released + 40.0 - $realtime);
    expect_read(ID, CHIP_ID, "ID right after the reset");
    begin_session(1);
  endtask

  // END OF RUN CHECKS
  task automatic read_figures(bit print);
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    logic [31:0] jobs;
    logic [31:0] loop;
    int user_chip;
    int attempt;

    // Counters are compared once the despreader has been idle for longer
    // than a combiner loop, so that every finished job has sent its decision.
    for (attempt = 0; attempt < 40; attempt++) begin
      read_register(BUSY_CYCLES, busy_before);
      #6000;
      read_register(JOBS, jobs);
      read_register(BUSY_CYCLES, busy_after);
      if (busy_after == busy_before)
        break;
      #20000;
    end
    if (attempt == 40)
      fail("the despreader never went idle at the end of the run");
    read_register(LOOP_MAX, loop);

    if (u_shadow.run_starts == 1 && jobs != u_monitor.decisions - u_monitor.skipped)
      fail($sformatf("JOBS is %0d, %0d decisions were despread", jobs, u_monitor.decisions - u_monitor.skipped));
    if (jobs == 0) begin
      if (print)
        fail("no despread job to measure");
      return;
    end

    user_chip = int'((longint'(busy_after) + 31 * longint'(jobs) / 2) / (31 * longint'(jobs)));
    if (print) begin
      $display("FIGURE user_chip_cycles %0d", user_chip);
      $display("FIGURE combiner_loop_cycles %0d", loop[15:0]);
    end
    if (user_chip > USER_CHIP_LIMIT)
      fail($sformatf("%0d cycles a user-chip (BUSY_CYCLES %0d, JOBS %0d), limit %0d",
                     user_chip, busy_after, jobs, USER_CHIP_LIMIT));
    if (loop[15:0] == 0 || int'(loop[15:0]) > LOOP_LIMIT)
      fail($sformatf("combiner loop of %0d cycles, limit %0d", loop[15:0], LOOP_LIMIT));
    if (loop[31:16] != 0)
      fail($sformatf("LOOP_MAX upper bits read 0x%04h", loop[31:16]));
  endtask

  // The loop moves the rate word away from the value last written to DOPPLER
  task automatic check_loop_moved();
    logic [31:0] data;
    int moved;
    read_register(DOPPLER, data);
    moved = int'($signed(data[15:0])) - int'($signed(u_shadow.value[DOPPLER][15:0]));
    if (data[31:16] != 0)
      fail($sformatf("DOPPLER upper bits read 0x%04h", data[31:16]));
    if (loop_direction == 0)
      fail("the loop ran in a case that gives no direction for DOPPLER");
    else if (moved == 0 || (moved > 0) != (loop_direction > 0))
      fail($sformatf("DOPPLER reads %0d after the loop ran, written %0d, expected %s", $signed(data[15:0]),
                     $signed(u_shadow.value[DOPPLER][15:0]), loop_direction > 0 ? "above" : "below"));
  endtask

  task automatic end_checks(bit all_delays, bit figures);
    logic [31:0] status;
    int delays_read;
    int skips;

    read_figures(figures);

    // Registers against their written values
    expect_read(ID, CHIP_ID, "ID");
    for (int a = 1; a < 'h20; a++)
      if (a != int'(STATUS) && u_shadow.readable(8'(a)))
        expect_read(8'(a), u_shadow.value[a], "register");
    expect_read(8'h20, 32'h0, "unused address");
    expect_read(8'h7F, 32'h0, "unused address");
    delays_read = 0;
    for (int a = 'h80; a < 'h100; a++)
      if (u_shadow.written[a] && (all_delays || delays_read < 16)) begin
        expect_read(8'(a), u_shadow.value[a], $sformatf("DELAY[%0d][%0d]", (a - 'h80) / 16, a % 16));
        delays_read++;
      end
    expect_read(8'hFF, u_shadow.value[8'hFF], "DELAY[7][15]");

    if (u_shadow.loop_used)
      check_loop_moved();

    skips = u_monitor.skipped > 65535 ? 65535 : u_monitor.skipped;
    expect_read(SKIPS, 32'(skips), "SKIPS");
    expect_read(RX_DROPS, 32'(drops_expected % 256), "RX_DROPS");

    read_register(STATUS, status);
    if (status[0] != u_shadow.cfg_reject)
      fail($sformatf("STATUS.cfg_reject is %b, expected %b", status[0], u_shadow.cfg_reject));
    if (rx_drop_status >= 0 && status[1] != rx_drop_status[0])
      fail($sformatf("STATUS.rx_drop is %b, expected %0d", status[1], rx_drop_status));
    if (status[2] != frame_errors_sent && u_shadow.status_known)
      fail($sformatf("STATUS.rx_frame is %b, expected %b", status[2], frame_errors_sent));
    if (u_shadow.status_known && status[3] != (u_monitor.skipped > 0))
      fail($sformatf("STATUS.symbol_skip is %b after %0d skips", status[3], u_monitor.skipped));
    if (status[4])
      fail("STATUS.tx_overflow is set");
    if (status[31:5] != 0)
      fail($sformatf("STATUS unused bits read 0x%08h", status));

    // Let the last answers arrive
    #5000;
    while (u_monitor.responses < requests)
      #1000;
  endtask

  // Interrupt follows STATUS & IRQ_EN
  task automatic check_interrupt();
    logic [31:0] status;
    write_register(IRQ_EN, 32'h1);
    #3000;
    if (irq !== u_shadow.cfg_reject)
      fail($sformatf("irq is %b with IRQ_EN.cfg_reject set and STATUS.cfg_reject %b", irq, u_shadow.cfg_reject));
    write_register(STATUS, 32'h1);
    u_shadow.status_known = 1;
    #3000;
    if (irq !== 1'b0)
      fail("irq still high after STATUS.cfg_reject was cleared");
    read_register(STATUS, status);
    if (status[0])
      fail("STATUS.cfg_reject not cleared by a write of 1");
    write_register(IRQ_EN, 32'h0);
    #3000;
    irq_low_required = 1;
  endtask

  // Short, long and unknown packets set STATUS.rx_frame and are not counted as drops
  task automatic check_framing();
    logic [31:0] status;
    u_host.acquire();
    u_host.burst_held(5, 64'h0123_4567_89AB_CDEF);
    u_host.burst_held(12, 64'h0123_4567_89AB_CDEF);
    u_host.burst_held(16, 64'hFFFF_FFFF_FFFF_FFF7);
    u_host.release_link();
    read_register(STATUS, status);
    if (!status[2])
      fail("STATUS.rx_frame not set by bursts of 5, 12 and 16 nibbles");
    write_register(STATUS, 32'h4);
    read_register(STATUS, status);
    if (status[2])
      fail("STATUS.rx_frame not cleared by a write of 1");

    write_register(IRQ_EN, 32'h4);
    u_host.send(4'h5, MU, 32'h0);
    #3000;
    if (irq !== 1'b1)
      fail("irq low with STATUS.rx_frame and its enable set");
    read_register(STATUS, status);
    if (!status[2])
      fail("STATUS.rx_frame not set by an unknown opcode");
    write_register(STATUS, 32'h4);
    write_register(IRQ_EN, 32'h0);
    #3000;
    if (irq !== 1'b0)
      fail("irq high after STATUS.rx_frame was cleared");
    irq_low_required = 1;
    expect_read(RX_DROPS, 32'(drops_expected), "RX_DROPS after framing errors");
    expect_read(MU, u_shadow.value[MU], "MU after an unknown opcode");
  endtask

  // RUNS
  task automatic run_case(string name, bit bypass, bit figures, bit all_delays);
    load_case(name);
    set_deadline(1);
    power_up(bypass, 0, 0);
    start_player();

    // In bypass a core reset packet is masked, so traffic must go on untouched
    if (bypass) begin
      wait_mid_traffic(2);
      $display("%0t: core reset packet in bypass", $time);
      u_host.send(4'h3, 8'h00, 32'h0);
    end

    wait_case_end();
    end_checks(all_delays, figures);
    if (name == "spread")
      check_interrupt();
  endtask

  // Link resets in mid-traffic: the core goes on, RX_DROPS restarts, and a
  // packet that starts in the first cycle after a link reset is dropped. The
  // first link reset is long, so the framer leaves its reset while valid is
  // still high, and the second follows after a single low cycle.
  task automatic run_reset_link();
    load_case("bypass");
    set_deadline(1);
    power_up(0, 2500.0, 2);
    expect_read(RX_DROPS, 32'd2, "RX_DROPS after power-up");
    start_player();
    wait_mid_traffic(2);

    u_host.acquire();
    $display("%0t: link resets", $time);
    u_host.burst_held(24, '1);
    u_host.burst_held(16, '1);
    drops_expected = 0;
    u_host.send_held(4'h2, ID, 32'h0);
    drops_expected = 1;
    rx_drop_status = 1;
    u_host.release_link();

    expect_read(RX_DROPS, 32'd1, "RX_DROPS after the link reset");
    expect_read(ID, CHIP_ID, "ID after the link reset");
    wait_case_end();
    end_checks(0, 0);
  endtask

  // Reference stopped in mid-traffic: lock drops, the core is reset, and the
  // case is played again from its start.
  task automatic run_reset_lock();
    int restarts_before;
    int falls;
    realtime stopped;

    load_case("bypass");
    set_deadline(2);
    power_up(0, 0, 0);
    start_player();
    wait_mid_traffic(2);

    u_host.acquire();
    generation++;
    lock_expected = 0;
    irq_low_required = 0;
    restarts_before = u_converters.restarts;
    falls = lock_falls;
    u_converters.arm();
    u_monitor.enter_reset();
    $display("%0t: reference stopped", $time);
    ref_running = 0;
    stopped = $realtime;

    #1000;
    u_host.send_held(4'h2, ID, 32'h0);
    u_host.send_held(4'h2, ID, 32'h0);
    drops_expected += 2;
    rx_drop_status = -1;
    #(stopped + 3000.0 - $realtime);
    check_quiet("with the reference stopped", 0);

    // One more while the PLL reacquires, ending about 200 ns before LOCK
    tx_quiet_required = 1;
    ref_running = 1;
    #300;
    u_host.send_held(4'h2, ID, 32'h0);
    drops_expected += 1;
    u_host.release_link();
    wait_restart(restarts_before, 20000.0, "the reference restarted");
    tx_quiet_required = 0;
    if (lock_falls == falls)
      fail("pll_lock did not fall while the reference was stopped");

    expect_read(RX_DROPS, 32'(drops_expected), "RX_DROPS right after the lock reset");
    begin_session(1);
    start_player();
    wait_case_end();
    end_checks(0, 0);
  endtask

  // Packets sent restarts_before the PLL has a reference are dropped and counted
  task automatic run_acquisition();
    logic [31:0] data;
    deadline = 1.0e6;
    power_up(0, 3000.0, 5);
    expect_read(RX_DROPS, 32'd5, "RX_DROPS right after acquisition");

    write_register(MU, 32'hFFFF_1234);
    write_register(8'h05, 32'h0);
    write_register(8'h07, 32'hFFFF_FFFF);
    write_register(USER0 + 3, 32'hFFFF_FF3D);
    write_register(8'h18 + 5, 32'hFFFF_FFFF);
    write_register(DELAY0 + 16 * 2 + 5, 32'd300);
    write_register(DELAY0 + 16 * 2 + 6, 32'd448);
    write_register(DELAY0 + 16 * 2 + 7, 32'd401);
    write_register(DELAY0 + 16 * 2 + 8, 32'd100);
    write_register(8'h00, 32'h0);
    write_register(8'h0E, 32'hFFFF_FFFF);
    read_register(ID, data);
    if (data !== CHIP_ID)
      fail($sformatf("ID reads 0x%08h after a write", data));
    end_checks(1, 0);
    check_interrupt();
    check_framing();
    #5000;
  endtask

  // Chip reset at a random moment in mid-traffic for its minimum length, then
  // a full restart, with a packet in the first cycle after each reset ends.
  task automatic run_reset_all();
    int restarts_before;
    int wait_ns;

    load_case("bypass");
    set_deadline(2);
    power_up(0, 0, 0);
    start_player();
    wait_mid_traffic(1);
    wait_ns = int'(next_random() % 150000);
    #(wait_ns + (next_random() % 1000) / 1000.0);

    u_host.acquire();
    generation++;
    lock_expected = 0;
    irq_low_required = 0;
    restarts_before = u_converters.restarts;
    u_converters.arm();
    u_monitor.enter_reset();
    $display("%0t: chip reset", $time);
    rst_n = 0;
    #5;
    check_quiet("right after rst_n fell", 1);
    #(CHIP_RESET_LENGTH - 5);
    check_quiet("at the end of the chip reset", 1);
    rst_n = 1;
    drops_expected = 0;
    rx_drop_status = -1;

    // The RX reset synchronizer lets go on the second host_rx_clk edge
    @(posedge host_rx_clk);
    u_host.send_held(4'h2, ID, 32'h0);
    drops_expected = 1;
    u_host.release_link();

    wait_restart(restarts_before, 20000.0, "the chip reset");
    expect_read(RX_DROPS, 32'd1, "RX_DROPS right after the chip reset");
    begin_session(1);
    start_player();
    wait_case_end();
    end_checks(0, 0);
  endtask

  // TEST SELECTION
  initial begin
    string test;
    string period_text;
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = random_state * 2654435761 | 1;
    void'($value$plusargs("cases=%s", cases_dir));
    $display("run %s, core clock %.3f ns", test, core_period);

    case (test)
      "workload":    run_case("workload", 0, 1, 0);
      "bypass":      run_case("bypass", 1, 0, 0);
      "doppler":     run_case("doppler", 0, 0, 0);
      "spread":      run_case("spread", 0, 0, 1);
      "delays":      run_case("delays", 0, 0, 1);
      "reset_core":  run_case("reset_core", 0, 0, 1);
      "skips": begin
        // The case's paths sit mostly on fingers 0 to 7, so E_early exceeds E_late
        loop_direction = -1;
        run_case("skips", 0, 0, 1);
      end
      "reset_link":  run_reset_link();
      "reset_lock":  run_reset_lock();
      "acquisition": run_acquisition();
      "reset_all":   run_reset_all();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

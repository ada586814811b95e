`timescale 1ns/1ps

module dochart_arx_tb;

  localparam logic [31:0] CHIP_ID = 32'hDC0A_0001;
  localparam int MAX_CONFIG = 1024;
  localparam int USER_CHIP_LIMIT = 64;
  localparam int LOOP_LIMIT = 560;
  localparam realtime CHIP_RESET_LENGTH = 200.0;
  localparam realtime NET_SETTLE_LENGTH = 5000.0;   // PLL lock and every synchronizer's release

  // REGISTER ADDRESSES
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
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
  string waiting_for = "";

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
      fail($sformatf("watchdog: run still going at %0t (%0d of %0d decisions, frame %0d of %0d)%s", $time,
                     u_monitor.next_expected, u_monitor.expected_count, u_converters.frames_seen,
                     u_converters.lines, waiting_for == "" ? "" : {", waiting for ", waiting_for}));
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

  string case_directory;

  task automatic load_case(string name);
    string directory;
    directory = {cases_dir, "/", name};
    case_directory = directory;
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

  // DECISIONS JUDGED BY THE BENCH
  // A loop run's y depends on the schedule, and the skip burst leaves the order between users free, so
  // the bench judges those decisions itself at their last nibble, half a host_tx_clk period before the
  // monitor takes the packet, and gives the monitor the packet to compare in its place.
  localparam int MAX_DECISIONS = 4096;

  bit decisions_only = 0;        // y compared for the first exact_count decisions alone
  bit by_user = 0;               // each user's packets in order, any order between users
  int exact_count = 0;
  int rate_tolerance = 0;
  logic [4:0] sent [MAX_DECISIONS];      // bit 4 marks a line that the file did not give
  logic [47:0] planned [MAX_DECISIONS];
  int user_places [8][$];
  int user_next [8];
  int user_last_count [8];
  logic [47:0] tx_packet;
  int tx_nibbles = 0;

  // Tolerance of DOPPLER, decisions compared with y, and the transmitted symbols
  task automatic load_tracking();
    logic [16:0] track [2];
    track[0] = '1;
    track[1] = '1;
    $readmemh({case_directory, "/track.hex"}, track);
    if (track[0][16] || track[1][16])
      fail($sformatf("%s/track.hex gives no tolerance and count", case_directory));
    rate_tolerance = int'(track[0][15:0]);
    exact_count = int'(track[1][15:0]);
    for (int i = 0; i < MAX_DECISIONS; i++)
      sent[i] = '1;
    $readmemh({case_directory, "/sent.hex"}, sent);
    for (int i = 0; i < u_monitor.expected_count; i++)
      if (sent[i][4]) begin
        fail($sformatf("%s/sent.hex gives %0d symbols for %0d decisions", case_directory, i,
                       u_monitor.expected_count));
        break;
      end
    if (total_errors() > 0)
      finish_run();
  endtask

  task automatic plan_by_user();
    for (int u = 0; u < 8; u++) begin
      user_places[u].delete();
      user_next[u] = 0;
      user_last_count[u] = 0;
    end
    for (int i = 0; i < u_monitor.expected_count; i++) begin
      planned[i] = u_monitor.expected[i];
      user_places[planned[i][46:44]].push_back(i);
    end
  endtask

  function automatic void judge_by_user(logic [47:0] packet);
    int user;
    logic [47:0] expected;
    user = int'(packet[46:44]);
    if (packet[43] && (packet[41:40] != 2'b00 || packet[31:0] != 32'h0))
      fail($sformatf("skip packet with decision bits or y: %h (%s)", packet, u_monitor.fields(packet)));
    if (user_next[user] == 0 && packet[39:32] != 8'd0)
      fail($sformatf("first decision of user %0d has symbol count %0d", user, packet[39:32]));
    if (user_next[user] > 0 && packet[39:32] != 8'(user_last_count[user] + 1))
      fail($sformatf("user %0d symbol count %0d follows %0d", user, packet[39:32], user_last_count[user]));
    user_last_count[user] = int'(packet[39:32]);

    if (user_next[user] >= user_places[user].size()) begin
      fail($sformatf("extra decision of user %0d: %h (%s)", user, packet, u_monitor.fields(packet)));
    end
    else begin
      expected = planned[user_places[user][user_next[user]]];
      if (packet != expected)
        fail($sformatf("decision %0d of user %0d is %h (%s), expected %h (%s)", user_next[user], user, packet,
                       u_monitor.fields(packet), expected, u_monitor.fields(expected)));
    end
    user_next[user]++;

    if (u_monitor.next_expected < u_monitor.expected_count)
      u_monitor.expected[u_monitor.next_expected] = packet;
  endfunction

  // The monitor compares the fields in order; the bench adds the transmitted symbol
  function automatic void judge_without_y(logic [47:0] packet);
    int index;
    index = u_monitor.next_expected;
    if (index >= u_monitor.expected_count)
      return;
    if (index >= exact_count && packet[47:32] == u_monitor.expected[index][47:32])
      u_monitor.expected[index][31:0] = packet[31:0];
    if (!packet[43] && !packet[42] && packet[41:40] != sent[index][1:0])
      fail($sformatf("user %0d decided %b for symbol count %0d, transmitted %b", packet[46:44], packet[41:40],
                     packet[39:32], sent[index][1:0]));
  endfunction

  // COUNT WRAP JUDGE
  // On converter data of zeros every y is 0 and the slicer gives 00. A symbol trains while the user's
  // symbol count since enable, which does not wrap, is below USER[u].train.
  bit count_judge = 0;
  int wrap_train [8];          // -1 for a user that the run never enables
  int wrap_seen [8];           // decisions of the user since its latest enable
  int wrap_total [8];
  int wrap_trained [8];        // decisions with the training bit set, since the run started
  int wrap_skipped [8];        // skip packets, since the run started
  bit wrap_skips_open = 0;     // skip packets are expected

  function automatic void judge_count(logic [47:0] packet);
    int user;
    user = int'(packet[46:44]);
    if (wrap_train[user] < 0) begin
      fail($sformatf("decision of user %0d, which the run did not enable: %h (%s)", user, packet,
                     u_monitor.fields(packet)));
    end
    else begin
      if (packet[39:32] != 8'(wrap_seen[user]))
        fail($sformatf("decision %0d of user %0d since its enable has symbol count %0d, expected %0d",
                       wrap_seen[user], user, packet[39:32], 8'(wrap_seen[user])));
      if (packet[42] != (wrap_seen[user] < wrap_train[user]))
        fail($sformatf("decision %0d of user %0d since its enable has training bit %b with train %0d: %h (%s)",
                       wrap_seen[user], user, packet[42], wrap_train[user], packet, u_monitor.fields(packet)));
      if (packet[41:40] != 2'b00 || packet[31:0] != 32'h0)
        fail($sformatf("decision %0d of user %0d on zero data is %h (%s), expected decision 00 and y 0",
                       wrap_seen[user], user, packet, u_monitor.fields(packet)));
      if (packet[43] && !wrap_skips_open)
        fail($sformatf("decision %0d of user %0d is a skip packet while run stayed 1: %h (%s)",
                       wrap_seen[user], user, packet, u_monitor.fields(packet)));
    end
    wrap_seen[user]++;
    wrap_total[user]++;
    if (packet[42])
      wrap_trained[user]++;
    if (packet[43])
      wrap_skipped[user]++;
    if (u_monitor.next_expected < u_monitor.expected_count)
      u_monitor.expected[u_monitor.next_expected] = packet;
  endfunction

  always @(negedge host_tx_clk) begin
    if (!host_tx_valid) begin
      tx_nibbles = 0;
    end
    else begin
      tx_packet = {tx_packet[43:0], host_tx_d};
      tx_nibbles++;
      if (tx_nibbles == 12 && !tx_packet[47]) begin
        if (by_user)
          judge_by_user(tx_packet);
        else if (decisions_only)
          judge_without_y(tx_packet);
        else if (count_judge)
          judge_count(tx_packet);
      end
    end
  end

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

  // The loop moves the rate word away from the value last written to DOPPLER, into the
  // range that the model gives over its timings (one value where no decision sees the loop)
  task automatic check_loop_moved();
    logic [31:0] data;
    logic [16:0] bounds [2];   // bit 16 marks a line that the file did not give
    int moved;
    read_register(DOPPLER, data);
    bounds[0] = '1;
    bounds[1] = '1;
    $readmemh({case_directory, "/rate.hex"}, bounds);
    if (bounds[0][16] || bounds[1][16])
      fail($sformatf("%s/rate.hex gives no range for the rate word", case_directory));
    else if ($signed(data[15:0]) < $signed(bounds[0][15:0]) || $signed(data[15:0]) > $signed(bounds[1][15:0]))
      fail($sformatf("DOPPLER reads %0d after the loop ran, the model gives %0d to %0d", $signed(data[15:0]),
                     $signed(bounds[0][15:0]), $signed(bounds[1][15:0])));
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
    deadline = $realtime + 1.0e6;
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

  // LOOP TRACKING
  // The loop is on from the start. DOPPLER is read every 100 us and must stay within the case's
  // tolerance of the value written, and every data decision must equal the transmitted symbol.
  localparam realtime RATE_READ_PERIOD = 100000.0;
  localparam int RATE_READS_MIN = 10;

  bit rate_watch_stop;
  bit rate_watch_done;
  int rate_reads;

  task automatic watch_rate();
    logic [31:0] data;
    int written;
    int offset;
    while (!u_shadow.written[DOPPLER])
      #1000;
    written = int'($signed(u_shadow.value[DOPPLER][15:0]));
    while (!rate_watch_stop) begin
      #(RATE_READ_PERIOD);
      if (!rate_watch_stop) begin
        read_register(DOPPLER, data);
        rate_reads++;
        offset = int'($signed(data[15:0])) - written;
        if (offset > rate_tolerance || offset < -rate_tolerance || data[31:16] != 0)
          fail($sformatf("DOPPLER reads %0d, %0d from the written %0d, beyond the tolerance of %0d",
                         $signed(data[15:0]), offset, written, rate_tolerance));
      end
    end
    rate_watch_done = 1;
  endtask

  task automatic run_tracking(string name);
    load_case(name);
    load_tracking();
    set_deadline(1);
    power_up(0, 0, 0);
    decisions_only = 1;
    rate_watch_stop = 0;
    rate_watch_done = 0;
    rate_reads = 0;
    start_player();
    fork
      watch_rate();
    join_none

    wait_case_end();
    rate_watch_stop = 1;
    wait (rate_watch_done);
    if (rate_reads < RATE_READS_MIN)
      fail($sformatf("%0d DOPPLER reads while the loop ran, at least %0d needed", rate_reads, RATE_READS_MIN));
    end_checks(0, 0);
    decisions_only = 0;
  endtask

  // SKIP BURST
  // Only STATUS.tx_overflow is enabled, and nothing may set it
  bit irq_watch = 0;

  always @(posedge irq)
    if (irq_watch)
      fail("irq rose with STATUS.tx_overflow alone enabled");

  task automatic run_skip_burst();
    logic [31:0] status;
    load_case("skip_burst");
    plan_by_user();
    set_deadline(1);
    power_up(0, 0, 0);
    by_user = 1;
    irq_watch = 1;
    start_player();
    wait_case_end();

    for (int u = 0; u < 8; u++)
      if (user_next[u] != user_places[u].size())
        fail($sformatf("user %0d sent %0d decisions, expected %0d", u, user_next[u], user_places[u].size()));
    read_register(STATUS, status);
    if (status !== 32'h8)
      fail($sformatf("STATUS reads 0x%02h after the skips, expected 0x08 (symbol_skip alone)", status));
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after the skips", irq));
    end_checks(0, 0);
    irq_watch = 0;
    by_user = 0;
  endtask

  // COUNT WRAP
  // After the wrap the count field is below both train values again, and neither decisions nor skip
  // packets may train. The run lasts about 280 symbol times (57 ms).
  localparam int WRAP_SYMBOLS = 258;

  task automatic run_count_wrap();
    realtime symbol_time;
    symbol_time = 62 * 4 * 96 * core_period;
    deadline = $realtime + (WRAP_SYMBOLS + 40) * symbol_time + 2.0e6;
    power_up(0, 0, 0);
    for (int u = 0; u < 8; u++) begin
      wrap_train[u] = -1;
      wrap_seen[u] = 0;
      wrap_total[u] = 0;
      wrap_trained[u] = 0;
      wrap_skipped[u] = 0;
    end
    wrap_train[0] = 1;
    wrap_train[5] = 255;
    // The bench gives the monitor each packet that it judged; the monitor's list holds MAX_DECISIONS
    u_monitor.expected_count = MAX_DECISIONS;
    count_judge = 1;

    write_register(USER0 + 0, {16'h0, 8'd1, 1'b0, 6'd0, 1'b1});
    write_register(USER0 + 5, {16'h0, 8'd255, 1'b0, 6'd31, 1'b1});
    write_register(CTRL, 32'h1);
    waiting_for = "the symbol counts to wrap";
    wait (wrap_seen[0] >= WRAP_SYMBOLS && wrap_seen[5] >= WRAP_SYMBOLS);
    $display("%0t: users 0 and 5 past %0d symbols, %0d and %0d trained", $time, WRAP_SYMBOLS,
             wrap_trained[0], wrap_trained[5]);

    // Skips after the wrap
    write_register(CTRL, 32'h0);
    #(14 * symbol_time);
    wrap_skips_open = 1;
    write_register(CTRL, 32'h1);
    waiting_for = "the skip packets after the wrap";
    wait (wrap_seen[0] >= WRAP_SYMBOLS + 16 && wrap_seen[5] >= WRAP_SYMBOLS + 16);
    wrap_skips_open = 0;
    $display("%0t: skip packets of users 0 and 5: %0d and %0d", $time, wrap_skipped[0], wrap_skipped[5]);
    if (wrap_skipped[0] < 5 || wrap_skipped[5] < 5)
      fail($sformatf("users 0 and 5 sent %0d and %0d skip packets after 14 symbol times without run, at least 5",
                     wrap_skipped[0], wrap_skipped[5]));

    // Second enable of user 0, after its last decision
    write_register(USER0 + 0, {16'h0, 8'd1, 1'b0, 6'd0, 1'b0});
    #(2 * symbol_time);
    wrap_seen[0] = 0;
    write_register(USER0 + 0, {16'h0, 8'd1, 1'b0, 6'd0, 1'b1});
    waiting_for = "user 0 after its second enable";
    wait (wrap_seen[0] >= 2);
    write_register(CTRL, 32'h0);
    #(symbol_time);
    waiting_for = "";
    count_judge = 0;
    $display("%0t: user 0 sent %0d decisions, %0d trained; user 5 sent %0d, %0d trained", $time,
             wrap_total[0], wrap_trained[0], wrap_total[5], wrap_trained[5]);

    if (wrap_total[0] < WRAP_SYMBOLS + 18 || wrap_total[5] < WRAP_SYMBOLS + 16)
      fail($sformatf("users 0 and 5 sent %0d and %0d decisions, at least %0d and %0d expected", wrap_total[0],
                     wrap_total[5], WRAP_SYMBOLS + 18, WRAP_SYMBOLS + 16));
    if (wrap_trained[0] != 2 || wrap_trained[5] != 255)
      fail($sformatf("users 0 and 5 trained on %0d and %0d symbols, expected 2 and 255", wrap_trained[0],
                     wrap_trained[5]));
    end_checks(0, 0);
  endtask

  // RESET SWEEP
  // Every case places one reset edge in one cycle of a transfer between clocks,
  // then makes an access in the first host_rx_clk cycle after the reset ends.
  localparam realtime RX_PERIOD = 40.0;
  localparam realtime PACKET_END = 11 * RX_PERIOD + 9.0;   // first rx edge of a packet to its valid fall
  localparam logic [7:0] DEC_AMP = 8'h06;
  localparam logic [7:0] LOOP_GAIN = 8'h07;
  localparam logic [31:0] VALUE_RESET = 32'h1000;           // MU and DEC_AMP

  // Probe outcomes
  localparam int NONE = 0;
  localparam int BEFORE = 1;      // applied before the reset
  localparam int AFTER = 2;       // applied after the reset
  localparam int DROPPED = 3;
  localparam int BAD = 4;

  realtime rx_rise = 0;
  realtime sclk_rise = 0;
  realtime core_restart = 0;
  int core_restarts = 0;

  always @(posedge host_rx_clk)
    rx_rise = $realtime;

  // The first adc_sclk rise after a gap is the first core edge after a core reset
  always @(posedge adc_sclk[0]) begin
    if ($realtime - sclk_rise > 6 * core_period) begin
      core_restart = $realtime;
      core_restarts++;
    end
    sclk_rise = $realtime;
  end

  task automatic wait_until(realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function automatic realtime rx_edge_after(realtime t);
    return rx_rise + RX_PERIOD * ($floor((t - rx_rise) / RX_PERIOD) + 1.0);
  endfunction

  function automatic realtime ref_edge_after(realtime t);
    return ref_rise + 2 * ref_half * ($floor((t - ref_rise) / (2 * ref_half)) + 1.0);
  endfunction

  // Packet whose first nibble follows the rx edge at start
  task automatic read_from(realtime start, logic [7:0] address);
    wait_until(start - RX_PERIOD + 1.0);
    u_host.read_held(address);
  endtask

  // The watchdog ends the run when a wait outlasts its limit
  task automatic await_restart(int previous, realtime limit, string what);
    realtime saved;
    saved = deadline;
    deadline = $realtime + limit;
    waiting_for = what;
    wait (core_restarts > previous);
    deadline = saved;
    waiting_for = "";
  endtask

  // CASE BOOKKEEPING
  string case_name;
  int case_count = 0;
  int case_first_response;
  int case_first_request;
  int drops = 0;                  // RX_DROPS as the bench expects it
  logic [31:0] tag;

  // MU and DEC_AMP get a value of the case, which a core reset returns to 0x1000
  task automatic case_begin(string name);
    case_name = name;
    case_count++;
    tag = 32'h4000 + 32'(case_count % 8192);
    u_host.send_held(4'h1, MU, tag);
    u_host.send_held(4'h1, DEC_AMP, tag);
    #200;
    case_first_response = u_monitor.responses;
    case_first_request = requests;
  endtask

  function automatic int answers(logic [7:0] address, output logic [31:0] data);
    int count;
    count = 0;
    data = '0;
    for (int i = case_first_response; i < u_monitor.responses; i++)
      if (u_monitor.response_address[i] == address) begin
        count++;
        data = u_monitor.response_data[i];
      end
    return count;
  endfunction

  task automatic sweep_read(logic [7:0] address, output logic [31:0] data);
    int first;
    realtime start;
    first = u_monitor.responses;
    start = $realtime;
    u_host.read_held(address);
    forever begin
      for (int i = first; i < u_monitor.responses; i++)
        if (u_monitor.response_address[i] == address) begin
          data = u_monitor.response_data[i];
          return;
        end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: no answer to the read of 0x%02h", case_name, address));
        finish_run();
      end
      #20;
    end
  endtask

  // The access after a chip reset runs beside the wait for the core, which may restart before it ends
  bit access_done;
  realtime access_end;
  int access_dropped;

  task automatic access_behind(logic [7:0] address);
    access_done = 0;
    fork
      begin
        u_host.read_held(address);
        access_end = $realtime;
        access_done = 1;
      end
    join_none
  endtask

  // Counted drops since the bench last knew RX_DROPS, which must lie in sure to sure + unsure,
  // with the access behind a chip reset added when it went unanswered
  task automatic case_end(int sure, int unsure, bit with_access, output int counted);
    logic [31:0] value;
    #1500;
    access_dropped = 0;
    if (with_access) begin
      access_dropped = answers(LOOP_GAIN, value) == 0;
      if (!access_dropped && (access_end < core_restart || value != 32'h0C08))
        fail($sformatf("%s (case %0d): the access ending %.1f ns after the core restarted reads LOOP_GAIN = 0x%08h",
                       case_name, case_count, access_end - core_restart, value));
      sure += access_dropped;
    end
    sweep_read(RX_DROPS, value);
    counted = (int'(value[7:0]) - drops + 256) % 256;
    if (value[31:8] != 0 || counted < sure || counted > sure + unsure)
      fail($sformatf("%s (case %0d): RX_DROPS reads %0d, expected %0d more than %0d%s", case_name, case_count,
                     value, sure, drops, unsure > 0 ? $sformatf(" (up to %0d)", sure + unsure) : ""));
    drops = int'(value[7:0]);
    u_host.withdraw((requests - case_first_request) - (u_monitor.responses - case_first_response));
  endtask

  // Outcome of the probe, a read of MU, from its answers and the drops left to explain
  function automatic int probe_outcome(int unexplained);
    logic [31:0] data;
    int count;
    count = answers(MU, data);
    if (count > 1 || (count == 1 && unexplained > 0)) begin
      fail($sformatf("%s (case %0d): the probe was answered %0d times with %0d drops counted", case_name,
                     case_count, count, unexplained));
      return BAD;
    end
    if (count == 0)
      return unexplained > 0 ? DROPPED : NONE;
    if (data == tag)
      return BEFORE;
    if (data == VALUE_RESET)
      return AFTER;
    fail($sformatf("%s (case %0d): the probe reads MU = 0x%08h, neither 0x%08h nor 0x%08h", case_name,
                   case_count, data, tag, VALUE_RESET));
    return BAD;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      NONE:    return "no answer";
      BEFORE:  return "applied before";
      AFTER:   return "applied after";
      DROPPED: return "dropped";
      default: return "bad";
    endcase
  endfunction

  // Allowed outcomes as a mask of bits NONE to DROPPED
  function automatic void check_outcome(int outcome, int allowed, int placement);
    if (outcome != BAD && !allowed[outcome])
      fail($sformatf("%s (case %0d): probe %s with the reset placed at cycle %0d", case_name, case_count,
                     outcome_name(outcome), placement));
  endfunction

  // An access that must be answered with the given value
  function automatic void check_access(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    int count;
    count = answers(address, data);
    if (count != 1 || data != expected)
      fail($sformatf("%s (case %0d): %s of 0x%02h answered %0d times, last 0x%08h, expected 0x%08h once",
                     case_name, case_count, what, address, count, data, expected));
  endfunction

  // Family results
  int tally [5];
  int placements [int];

  function automatic void family_begin();
    for (int i = 0; i < 5; i++)
      tally[i] = 0;
    placements.delete();
  endfunction

  function automatic void family_end(string name, int first, int last, int cases);
    int covered;
    covered = 0;
    for (int d = first; d <= last; d++)
      if (placements.exists(d))
        covered++;
    $display("%0t: sweep %s: %0d cases, %0d of %0d placements; %0d applied before the reset, %0d after, %0d dropped, %0d without answer",
             $time, name, cases, covered, last - first + 1, tally[BEFORE], tally[AFTER], tally[DROPPED], tally[NONE]);
    if (covered != last - first + 1)
      fail($sformatf("sweep %s placed its reset in %0d of %0d cycles", name, covered, last - first + 1));
  endfunction

  // RESET ACTIONS
  task automatic reset_window_open();
    u_converters.arm();
    u_monitor.enter_reset();
    irq_low_required = 1;
  endtask

  task automatic reset_window_close();
    #100;
    u_monitor.new_session(0);
  endtask

  // Returns at once, so that the caller's access can start in the first rx cycle
  task automatic after_core_restart(string what);
    fork
      begin
        #(core_period / 2);
        check_quiet($sformatf("in the first core cycle after %s", what), 0);
        reset_window_close();
      end
    join_none
  endtask

  // Chip reset at its minimum length
  task automatic chip_reset_pulse();
    lock_expected = 0;
    tx_quiet_required = 1;
    rst_n = 0;
    drops = 0;
    #5;
    check_quiet("5 ns into the chip reset", 1);
    #(CHIP_RESET_LENGTH - 6.0);
    check_quiet("at the end of the chip reset", 1);
    #1;
    rst_n = 1;
  endtask

  // Reference held after the rise at stop_edge, for one missing edge
  task automatic stop_reference(realtime stop_edge);
    realtime period;
    period = 2 * ref_half;
    lock_expected = 0;
    wait_until(stop_edge + 1.0);
    ref_running = 0;
    wait_until(stop_edge + 1.5 * period);
    ref_running = 1;
    #(0.5 * period - 1.0);
    check_quiet("with the reference stopped", 0);
    tx_quiet_required = 1;
  endtask

  task automatic settle_lock();
    #300;
    if (pll_lock !== 1'b1)
      fail($sformatf("%s (case %0d): pll_lock is %b 300 ns after the core restarted", case_name, case_count,
                     pll_lock));
    lock_expected = 1;
  endtask

  task automatic link_reset_burst();
    u_host.burst_held(16, '1);
    drops = 0;
  endtask

  // Ends after the core restarts, with pins checked and the windows closed
  task automatic core_back(int previous, string what);
    await_restart(previous, 20000.0, what);
    tx_quiet_required = 0;
    after_core_restart(what);
  endtask

  // POWER-UP FROM A RANDOM START
  task automatic sweep_power_up();
    int seed;
    int counted;
    int restarts;
    bit random_start;
    bit single_reset;
    if (!$value$plusargs("verilator+seed+%d", seed))
      seed = 0;
    random_start = $test$plusargs("verilator+rand+reset+2");
    single_reset = $test$plusargs("power_up=single");
    // The simulator takes the last +verilator+seed on the command line, $value$plusargs the first
    if (random_start)
      $display("random start: flops and SRAM words from +verilator+rand+reset+2, first seed given +verilator+seed+%0d",
               seed);
    else
      $display("start: flops and SRAM words as the simulator sets them (no random start)");
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ref_half = 5 * core_period / 2;
    u_converters.core_period = core_period;
    u_monitor.core_period = core_period;
    // From a random start the pins are judged from the end of the first chip reset below, which clears the
    // random state; until then a random flop may drive irq or host_tx_valid high.
    if (random_start && !single_reset) begin
      irq_low_required = 0;
      u_monitor.ignoring = 1;
    end else
      reset_window_open();
    rst_n = 1;
    ref_running = 1;
    #1;
    u_host.acquire();

    // A two-state simulator gives no falling edge to a reset net whose random start is already low, so
    // the flops behind a reset synchronizer would keep their random start until their first clock edge.
    // A first chip reset drives the synchronizers' outputs high, and the judged reset below then clears
    // those flops from their random state, as the reset level does in silicon at power-up.
    if (random_start && !single_reset) begin
      rst_n = 0;
      #(CHIP_RESET_LENGTH);
      rst_n = 1;
      #(NET_SETTLE_LENGTH);
      u_monitor.ignoring = 0;
      $display("%0t: reset nets driven high by a first chip reset", $time);
      reset_window_open();
    end
    case_name = "power-up";
    case_first_response = u_monitor.responses;
    case_first_request = requests;
    restarts = core_restarts;

    // Without the first chip reset, the flops behind a synchronizer take the reset only at their
    // first clock edge, so core outputs are judged from the first host_tx_clk rise after the core starts.
    lock_expected = 0;
    rst_n = 0;
    drops = 0;
    #5;
    if (pll_lock !== 1'b0)
      fail("pll_lock is high 5 ns into the power-up chip reset");
    if (random_start && !single_reset)
      check_quiet("5 ns into the power-up chip reset", 0);
    #(CHIP_RESET_LENGTH - 6.0);
    if (random_start && !single_reset)
      check_quiet("at the end of the power-up chip reset", 0);
    #1;
    rst_n = 1;
    powered = 1;
    access_behind(LOOP_GAIN);
    await_restart(restarts, 20000.0, "the power-up chip reset");
    fork
      begin
        @(posedge host_tx_clk);
        #1;
        check_quiet("at the first host_tx_clk rise after the power-up chip reset", 0);
        #(1.5 * core_period);
        u_converters.start();
        reset_window_close();
      end
    join_none
    wait (access_done);
    u_host.read_held(DEC_AMP);
    settle_lock();
    case_end(0, 0, 1, counted);
    check_access(DEC_AMP, VALUE_RESET, "first access after the core started");
  endtask

  // CHIP RESET FAMILIES
  // rst_n falls in each core cycle from before the probe's push to the end of its answer
  task automatic sweep_chip_assert(int first, int last);
    realtime start;
    int restarts;
    int counted;
    int outcome;
    family_begin();
    for (int d = first; d <= last; d++) begin
      case_begin("chip reset over a transfer");
      start = rx_edge_after($realtime + 50.0);
      restarts = core_restarts;
      reset_window_open();
      fork
        read_from(start, MU);
        begin
          wait_until(start + PACKET_END + d * core_period + 0.5);
          chip_reset_pulse();
        end
      join
      access_behind(LOOP_GAIN);
      core_back(restarts, "a chip reset");
      wait (access_done);
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 0, 1, counted);
      outcome = probe_outcome(0);
      if (d < 0)
        check_outcome(outcome, 1 << NONE, d);
      else if (d < 80)
        check_outcome(outcome, 1 << NONE | 1 << BEFORE, d);
      else
        check_outcome(outcome, 1 << BEFORE, d);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[outcome]++;
      placements[d] = 1;
    end
    family_end("chip_assert", first, last, last - first + 1);
  endtask

  // rst_n rises in each core cycle of a packet, which the RX framer sees whole, in part or not at all
  task automatic sweep_chip_release(int first, int last);
    realtime start;
    realtime rise;
    realtime seen;
    int restarts;
    int counted;
    int outcome;
    family_begin();
    for (int d = first; d <= last; d++) begin
      case_begin("chip reset released over a packet");
      start = rx_edge_after($realtime + 250.0);
      rise = start + 9.0 + d * core_period + 0.5;
      restarts = core_restarts;
      reset_window_open();
      fork
        read_from(start, MU);
        begin
          wait_until(rise - CHIP_RESET_LENGTH);
          chip_reset_pulse();
          @(posedge host_rx_clk);
          seen = $realtime;
        end
      join

      // The framer leaves reset on the second rx edge and sees the pins from the first one on
      access_behind(LOOP_GAIN);
      core_back(restarts, "a chip reset");
      wait (access_done);
      u_host.read_held(DEC_AMP);
      settle_lock();
      if (seen <= start + 1.0)
        case_end(1, 0, 1, counted);
      else if (seen > start + 10 * RX_PERIOD + 1.0)
        case_end(0, 0, 1, counted);
      else
        case_end(0, 1, 1, counted);
      outcome = probe_outcome(counted - access_dropped);
      check_outcome(outcome, 1 << NONE | 1 << DROPPED, d);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[outcome]++;
      placements[d] = 1;
    end
    family_end("chip_release", first, last, last - first + 1);
  endtask

  // LOCK LOSS FAMILIES
  // Start edge of a probe and the reference rise after which the reference stops, so that
  // the last core edge falls in cycle d after the probe's valid falls.
  task automatic plan_stop(int d, realtime earliest, output realtime start, output realtime stop_edge);
    realtime period;
    realtime target;
    period = 2 * ref_half;
    start = rx_edge_after(earliest);
    for (int i = 0; i < 200; i++) begin
      target = start + PACKET_END + d * core_period - 4 * core_period;
      stop_edge = ref_edge_after(target - 0.001);
      if (stop_edge > $realtime + 10.0 && stop_edge + 4 * core_period < start + PACKET_END + (d + 1) * core_period)
        return;
      start += RX_PERIOD;
    end
    fail($sformatf("no plan puts the reference stop in cycle %0d", d));
  endtask

  // The reference stops with a probe in flight, in each core cycle from before its push to the end of its answer
  task automatic sweep_lock_assert(int first, int last);
    realtime start;
    realtime stop_edge;
    int restarts;
    int counted;
    int outcome;
    int d;
    int cases;
    family_begin();
    cases = 0;
    for (int target = first; target <= last; target++) begin
      if (placements.exists(target))
        continue;
      case_begin("reference lost over a transfer");
      plan_stop(target, $realtime + 100.0, start, stop_edge);
      d = int'($floor((stop_edge + 4 * core_period - start - PACKET_END) / core_period));
      restarts = core_restarts;
      reset_window_open();
      fork
        read_from(start, MU);
        stop_reference(stop_edge);
      join
      core_back(restarts, "a loss of lock");
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 1, 0, counted);
      outcome = probe_outcome(counted);
      if (d < -30)
        check_outcome(outcome, 1 << DROPPED, d);
      else if (d < 5)
        check_outcome(outcome, 1 << DROPPED | 1 << AFTER, d);
      else if (d < 18)
        check_outcome(outcome, 1 << AFTER | 1 << BEFORE | 1 << NONE, d);
      else if (d < 80)
        check_outcome(outcome, 1 << BEFORE | 1 << NONE, d);
      else
        check_outcome(outcome, 1 << BEFORE, d);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[outcome]++;
      placements[d] = 1;
      cases++;
    end
    family_end("lock_assert", first, last, cases);
  endtask

  // The core leaves a loss-of-lock reset in each core cycle around the end of a probe
  realtime restart_delay = 1000.0;   // reference restart to the first core edge, measured
  bit probe_sent;

  task automatic sweep_lock_release(int first, int last);
    realtime start;
    realtime stop_edge;
    realtime restart;
    realtime period;
    int restarts;
    int counted;
    int outcome;
    int d;
    int cases;
    family_begin();
    cases = 0;
    period = 2 * ref_half;
    for (int attempt = 0; attempt < 3 * (last - first + 1); attempt++) begin
      int target;
      target = first;
      while (target <= last && placements.exists(target))
        target++;
      if (target > last)
        break;
      case_begin("core reset by lock released over a packet");
      stop_edge = ref_edge_after($realtime + 20.0);
      start = rx_edge_after(stop_edge + 2 * period + restart_delay + (target + 0.5) * core_period - PACKET_END);
      restart = start + PACKET_END - restart_delay - (target + 0.5) * core_period;
      restarts = core_restarts;
      reset_window_open();
      probe_sent = 0;
      fork
        begin
          read_from(start, MU);
          probe_sent = 1;
        end
        begin
          lock_expected = 0;
          wait_until(stop_edge + 1.0);
          ref_running = 0;
          wait_until(restart - ref_half);
          ref_running = 1;
        end
      join_none
      wait_until(stop_edge + 2 * period);
      tx_quiet_required = 1;
      check_quiet("with the reference stopped", 0);
      await_restart(restarts, 20000.0, "a loss of lock");
      tx_quiet_required = 0;
      restart_delay = core_restart - restart;
      d = int'($floor((start + PACKET_END - core_restart) / core_period));
      after_core_restart("a loss of lock");
      wait (probe_sent);
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 1, 0, counted);
      outcome = probe_outcome(counted);
      if (d < 0)
        check_outcome(outcome, 1 << DROPPED, d);
      else if (d < 56)
        check_outcome(outcome, 1 << DROPPED | 1 << AFTER, d);
      else
        check_outcome(outcome, 1 << AFTER, d);
      check_access(DEC_AMP, VALUE_RESET, "access after the core restarted");
      tally[outcome]++;
      placements[d] = 1;
      cases++;
    end
    family_end("lock_release", first, last, cases);
  endtask

  // LINK RESET FAMILIES
  // Access gap rx cycles after the link reset ends: dropped at 0, taken from 4 on
  task automatic sweep_link(int repeats);
    int restarts;
    int falls;
    int counted;
    logic [31:0] data;
    family_begin();
    for (int gap = 0; gap <= 6; gap++)
      for (int r = 0; r < repeats; r++) begin
        case_begin("link reset alone");
        restarts = core_restarts;
        falls = lock_falls;
        #(next_random() % 40);
        link_reset_burst();
        repeat (gap)
          @(posedge host_rx_clk);
        u_host.read_held(DEC_AMP);
        case_end(gap == 0 ? 1 : 0, gap > 0 && gap < 4 ? 1 : 0, 0, counted);
        if (answers(DEC_AMP, data) != 1 - counted || (counted == 0 && data != tag))
          fail($sformatf("%s (case %0d): access %0d cycles after the link reset: %0d drops, DEC_AMP 0x%08h, expected 0x%08h",
                         case_name, case_count, gap, counted, data, tag));
        if (core_restarts != restarts || lock_falls != falls)
          fail($sformatf("%s (case %0d): the link reset reached the core", case_name, case_count));
        tally[counted ? DROPPED : BEFORE]++;
        placements[gap] = 1;
      end
    family_end("link", 0, 6, 7 * repeats);
  endtask

  // CORE RESET PACKET FAMILIES
  // A read, then the core reset packet after gap low cycles, so the reset meets the read's answer
  task automatic sweep_packet(int repeats);
    int restarts;
    int counted;
    int outcome;
    family_begin();
    for (int gap = 1; gap <= 4; gap++)
      for (int r = 0; r < repeats; r++) begin
        case_begin("core reset packet");
        restarts = core_restarts;
        reset_window_open();
        #(next_random() % 40);
        u_host.read_held(MU);
        repeat (gap - 1)
          @(posedge host_rx_clk);
        u_host.send_held(4'h3, 8'($urandom), $urandom);
        fork
          begin
            while ($realtime - sclk_rise < 5 * core_period)
              #1;
            check_quiet("during the core reset", 0);
          end
        join_none
        core_back(restarts, "the core reset packet");
        u_host.read_held(DEC_AMP);
        case_end(0, 0, 0, counted);
        outcome = probe_outcome(0);
        check_outcome(outcome, 1 << BEFORE | 1 << NONE, gap);
        check_access(DEC_AMP, VALUE_RESET, "first access after the core reset");
        if (core_restarts != restarts + 1)
          fail($sformatf("%s (case %0d): %0d core restarts for one packet", case_name, case_count,
                         core_restarts - restarts));
        tally[outcome]++;
        placements[gap] = 1;
      end
    family_end("packet", 1, 4, 4 * repeats);
  endtask

  // Core reset packet and link reset back to back, in both orders
  task automatic sweep_packet_link(int repeats);
    int restarts;
    int counted;
    int applied;
    logic [31:0] data;
    family_begin();

    // Reset packet, then the link reset after gap low cycles
    for (int gap = 1; gap <= 3; gap++)
      for (int r = 0; r < repeats; r++) begin
        case_begin("core reset packet, then link reset");
        restarts = core_restarts;
        reset_window_open();
        u_host.send_held(4'h3, 8'h00, 32'h0);
        repeat (gap - 1)
          @(posedge host_rx_clk);
        link_reset_burst();
        u_host.read_held(MU);
        repeat (4)
          @(posedge host_rx_clk);
        u_host.read_held(DEC_AMP);
        case_end(1, 0, 0, counted);
        check_access(DEC_AMP, VALUE_RESET, "access 4 cycles after the link reset");
        if (answers(MU, data) != 0)
          fail($sformatf("%s (case %0d): a read in the first cycle after the link reset was answered", case_name,
                         case_count));
        if (core_restarts != restarts + 1)
          fail($sformatf("%s (case %0d): %0d core restarts", case_name, case_count, core_restarts - restarts));
        tally[DROPPED]++;
        placements[gap] = 1;
        #300;
        u_monitor.new_session(0);
      end

    // Link reset, then the reset packet gap cycles after it ends: dropped at 0, applied from 4 on
    for (int gap = 0; gap <= 5; gap++)
      for (int r = 0; r < repeats; r++) begin
        case_begin("link reset, then core reset packet");
        restarts = core_restarts;
        reset_window_open();
        link_reset_burst();
        repeat (gap)
          @(posedge host_rx_clk);
        u_host.send_held(4'h3, 8'h00, 32'h0);
        repeat (30)
          @(posedge host_rx_clk);
        applied = core_restarts - restarts;
        if (applied == 0)
          u_converters.disarm();
        u_host.read_held(DEC_AMP);
        case_end(gap == 0 ? 1 : 0, gap > 0 && gap < 4 ? 1 : 0, 0, counted);
        if (applied + counted != 1)
          fail($sformatf("%s (case %0d): reset packet %0d cycles after the link reset: applied %0d times, counted %0d",
                         case_name, case_count, gap, applied, counted));
        check_access(DEC_AMP, applied == 1 ? VALUE_RESET : tag, "access after the reset packet");
        tally[applied == 1 ? AFTER : DROPPED]++;
        placements[10 + gap] = 1;
        u_monitor.new_session(0);
      end
    family_end("packet_link", 11, 15, 9 * repeats);
  endtask

  // LOSS OF LOCK WITH A LINK RESET
  // The core clock stops in each cycle of a transfer, and a link reset clears the queue before it runs again
  task automatic sweep_lock_link(int first, int last);
    realtime start;
    realtime stop_edge;
    realtime link_end;
    int restarts;
    int counted;
    int outcome;
    int d;
    int cases;
    family_begin();
    cases = 0;
    for (int target = first; target <= last; target++) begin
      if (placements.exists(target))
        continue;
      case_begin("reference lost, then link reset");
      plan_stop(target, $realtime + 100.0, start, stop_edge);
      d = int'($floor((stop_edge + 4 * core_period - start - PACKET_END) / core_period));
      restarts = core_restarts;
      reset_window_open();
      fork
        begin
          read_from(start, MU);
          link_reset_burst();
          link_end = $realtime;
        end
        stop_reference(stop_edge);
      join
      if (core_restarts == restarts)
        await_restart(restarts, 20000.0, "a loss of lock with a link reset");
      tx_quiet_required = 0;
      after_core_restart("a loss of lock with a link reset");
      u_host.read_held(DEC_AMP);
      settle_lock();

      // The access is taken when it starts 4 rx cycles or more after the link reset's low cycle
      if (core_restart > link_end + 4 * RX_PERIOD)
        case_end(0, 0, 0, counted);
      else
        case_end(0, 1, 0, counted);
      outcome = probe_outcome(0);
      check_outcome(outcome, 1 << BEFORE | 1 << NONE, d);
      if (counted == 0)
        check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[outcome]++;
      placements[d] = 1;
      cases++;
    end
    family_end("lock_link", first, last, cases);
  endtask

  // CHIP RESET WITH THE OTHERS
  // rst_n pulse while the reference is stopped, which restarts offset reference periods after rst_n rises
  task automatic sweep_chip_lock(int first, int last);
    realtime stop_edge;
    realtime period;
    int restarts;
    int counted;
    family_begin();
    period = 2 * ref_half;
    for (int offset = first; offset <= last; offset++) begin
      case_begin("chip reset with the reference stopped");
      restarts = core_restarts;
      reset_window_open();
      stop_edge = ref_edge_after($realtime + 20.0);
      fork
        begin
          lock_expected = 0;
          wait_until(stop_edge + 1.0);
          ref_running = 0;
          wait_until(stop_edge + 2 * period + CHIP_RESET_LENGTH + offset * period - ref_half);
          ref_running = 1;
        end
        begin
          wait_until(stop_edge + 2 * period);
          chip_reset_pulse();
          access_behind(LOOP_GAIN);
        end
      join
      core_back(restarts, "a chip reset with the reference stopped");
      wait (access_done);
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 0, 1, counted);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[DROPPED]++;
      placements[offset] = 1;
    end
    family_end("chip_lock", first, last, last - first + 1);
  endtask

  // rst_n rises in each rx cycle of a link reset burst, so it is asserted in an earlier one
  task automatic sweep_chip_link(int first, int last);
    realtime start;
    int restarts;
    int counted;
    family_begin();
    for (int n = first; n <= last; n++) begin
      case_begin("chip reset over a link reset");
      restarts = core_restarts;
      reset_window_open();
      start = rx_edge_after($realtime + 250.0);
      fork
        begin
          wait_until(start - RX_PERIOD + 1.0);
          link_reset_burst();
        end
        begin
          wait_until(start + n * RX_PERIOD + 20.0 - CHIP_RESET_LENGTH);
          chip_reset_pulse();
        end
      join
      drops = 0;
      access_behind(LOOP_GAIN);
      core_back(restarts, "a chip reset over a link reset");
      wait (access_done);
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 0, 1, counted);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[DROPPED]++;
      placements[n] = 1;
    end
    family_end("chip_link", first, last, last - first + 1);
  endtask

  // All three with their ends in random order
  task automatic sweep_all(int cases);
    realtime start;
    realtime stop_edge;
    realtime link_end;
    realtime rise;
    realtime restart;
    realtime period;
    int restarts;
    int counted;
    family_begin();
    period = 2 * ref_half;
    for (int c = 0; c < cases; c++) begin
      case_begin("chip reset, loss of lock and link reset");
      restarts = core_restarts;
      reset_window_open();
      stop_edge = ref_edge_after($realtime + 20.0);
      start = rx_edge_after(stop_edge + 2 * period);
      link_end = start + 16 * RX_PERIOD + 9.0;
      rise = link_end - 400.0 + (next_random() % 800);
      restart = link_end - 400.0 + (next_random() % 800);
      if (rise < start + CHIP_RESET_LENGTH)
        rise = start + CHIP_RESET_LENGTH;
      if (restart < stop_edge + 2 * period)
        restart = stop_edge + 2 * period;
      fork
        begin
          lock_expected = 0;
          wait_until(stop_edge + 1.0);
          ref_running = 0;
          wait_until(restart - ref_half);
          ref_running = 1;
        end
        begin
          wait_until(start - RX_PERIOD + 1.0);
          link_reset_burst();
        end
        begin
          wait_until(rise - CHIP_RESET_LENGTH);
          chip_reset_pulse();
        end
      join
      drops = 0;
      access_behind(LOOP_GAIN);
      core_back(restarts, "all three resets");
      wait (access_done);
      u_host.read_held(DEC_AMP);
      settle_lock();
      case_end(0, 0, 1, counted);
      check_access(DEC_AMP, VALUE_RESET, "first access after the core restarted");
      tally[DROPPED]++;
      placements[c] = 1;
    end
    family_end("all", 0, cases - 1, cases);
  endtask

  task automatic run_reset_sweep();
    deadline = 1.0e9;
    sweep_power_up();
    sweep_link(3);
    sweep_packet(3);
    sweep_packet_link(2);
    sweep_chip_assert(-16, 84);
    sweep_chip_release(-8, 64);
    sweep_lock_assert(-40, 84);
    sweep_lock_release(-24, 64);
    sweep_lock_link(-32, 40);
    sweep_chip_lock(-4, 6);
    sweep_chip_link(-2, 20);
    sweep_all(12);
    u_host.release_link();
    $display("%0t: %0d reset cases", $time, case_count);
  endtask

  // TEST SELECTION
  task automatic run_test(string test);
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
      "loop_still", "loop_doppler": begin
        // Paths on fingers 5 and 10 with gains 1.0 and 0.85 leave more weight energy early
        loop_direction = -1;
        run_tracking(test);
      end
      "skip_burst":  run_skip_burst();
      "count_wrap":  run_count_wrap();
      "reset_link":  run_reset_link();
      "reset_lock":  run_reset_lock();
      "acquisition": run_acquisition();
      "reset_all":   run_reset_all();
      "reset_sweep": run_reset_sweep();
      default:       fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // A later test of the same run starts from its own power-up
  task automatic between_tests();
    generation++;
    lock_expected = 0;
    irq_low_required = 0;
    tx_quiet_required = 0;
    drops_expected = 0;
    rx_drop_status = 0;
    loop_direction = 0;
    verify_first_write = 0;
    u_monitor.new_session(0);
    #1000;
  endtask

  initial begin
    string tests;
    string period_text;
    int start;
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;
    random_state = random_state * 2654435761 | 1;
    void'($value$plusargs("cases=%s", cases_dir));
    $display("run %s, core clock %.3f ns", tests, core_period);

    // Tests named with commas between them run in turn
    start = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        if (start > 0)
          between_tests();
        $display("%0t: test %s", $time, tests.substr(start, i - 1));
        run_test(tests.substr(start, i - 1));
        start = i + 1;
      end
    finish_run();
  end

endmodule

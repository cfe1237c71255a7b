module bratsk_psu_tb;

  import bratsk_psu_tb_pkg::*;

  localparam int QUIET_CYCLES = 300;
  localparam int STALL_LIMIT = 30000;    // cycles without a command, beat or output

  logic         clk = 0;
  logic         dmp_clk = 0;
  logic         rst_n = 0;
  logic         dmp_rst_n = 0;
  logic         test_mode = 0;       // resets straight from the ports

  logic         eng_cmd_valid;
  logic [1:0]   eng_cmd_op;
  logic         eng_cmd_src;
  logic [3:0]   eng_cmd_stage;
  logic [6:0]   eng_cmd_offset;
  logic [48*PATHS-1:0] eng_rd_data;
  logic         eng_res_valid;
  logic [24*PATHS-1:0] eng_res_data;
  logic         eng_dec_valid;
  logic [4*PATHS-1:0] eng_dec_parent;
  logic [PATHS-1:0]   eng_dec_bit;
  logic [47:0]  dmp_tdata;
  logic         dmp_tvalid;
  logic         dmp_tready;
  logic         dmp_tlast;
  logic [31:0]  dec_tdata;
  logic         dec_tvalid;
  logic         dec_tready;
  logic         dec_tlast;
  logic [7:0]   scan_out;

  bratsk_psu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_cmd_valid  (eng_cmd_valid),
    .eng_cmd_op     (eng_cmd_op),
    .eng_cmd_src    (eng_cmd_src),
    .eng_cmd_stage  (eng_cmd_stage),
    .eng_cmd_offset (eng_cmd_offset),
    .eng_rd_data    (eng_rd_data),
    .eng_res_valid  (eng_res_valid),
    .eng_res_data   (eng_res_data),
    .eng_dec_valid  (eng_dec_valid),
    .eng_dec_parent (eng_dec_parent),
    .eng_dec_bit    (eng_dec_bit),
    .dmp_clk        (dmp_clk),
    .dmp_rst_n      (dmp_rst_n),
    .dmp_tdata      (dmp_tdata),
    .dmp_tvalid     (dmp_tvalid),
    .dmp_tready     (dmp_tready),
    .dmp_tlast      (dmp_tlast),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tready     (dec_tready),
    .dec_tlast      (dec_tlast),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  engine_model engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_tready     (dec_tready),
    .eng_cmd_valid  (eng_cmd_valid),
    .eng_cmd_op     (eng_cmd_op),
    .eng_cmd_src    (eng_cmd_src),
    .eng_cmd_stage  (eng_cmd_stage),
    .eng_cmd_offset (eng_cmd_offset),
    .eng_rd_data    (eng_rd_data),
    .eng_dec_valid  (eng_dec_valid),
    .eng_dec_parent (eng_dec_parent),
    .eng_dec_bit    (eng_dec_bit),
    .eng_res_valid  (eng_res_valid),
    .eng_res_data   (eng_res_data)
  );

  demapper_driver demapper (
    .dmp_clk        (dmp_clk),
    .dmp_rst_n      (dmp_rst_n),
    .rst_n          (rst_n),
    .dmp_tready     (dmp_tready),
    .dmp_tdata      (dmp_tdata),
    .dmp_tvalid     (dmp_tvalid),
    .dmp_tlast      (dmp_tlast)
  );

  output_monitor monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tlast      (dec_tlast),
    .dec_tready     (dec_tready)
  );

  string   test_name = "workload";
  real     period_ns = 1.16257;
  int      dmp_phase_ps = 370;
  bit      dmp_clock_hold = 0;       // stop dmp_clk low after its cycle
  int      seed = 0;
  longint  cycle_limit = 0;
  longint  phase_start = 0;

  // CLOCKS
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // 2034.5 ps, as 1017 ps high and 1018 ps low. Released from a hold, the
  // clock starts again with its phase of time 0.
  initial begin
    void'($value$plusargs("dmp_phase_ps=%d", dmp_phase_ps));
    forever begin
      #(dmp_phase_ps * 1.0e-3);
      while (!dmp_clock_hold) begin
        dmp_clk = 1;
        #1.017;
        dmp_clk = 0;
        #1.018;
      end
      wait (!dmp_clock_hold);
    end
  end

  // RUN CONTROL
  // The caller stops here, so that nothing more runs after the verdict.
  task automatic abort(string reason);
    error(reason);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
    forever
      #1000;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (cycle_limit > 0 && clk_cycle > cycle_limit)
        abort($sformatf("watchdog: the run is past %0d cycles", cycle_limit));
      if (checks_on && $realtime - last_activity > STALL_LIMIT * period_ns)
        abort($sformatf("watchdog: no command, beat or output for %0d cycles", STALL_LIMIT));
    end
  end

  task automatic load_case(string name);
    logic [51:0] stream_lines [MAX_LINES];
    logic [35:0] expect_lines [MAX_LINES];
    for (int i = 0; i < MAX_LINES; i++) begin
      stream_lines[i] = '0;
      expect_lines[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".stream.hex"}, stream_lines);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_lines);
    for (int i = 0; i < MAX_LINES && stream_lines[i] != 52'h8_0000_0000_0000; i++)
      stream.push_back(stream_lines[i]);
    for (int i = 0; i < MAX_LINES && expect_lines[i] != 36'h8_0000_0000; i++)
      expected.push_back(expect_lines[i]);
    if (stream.size() == 0 || stream.size() == MAX_LINES || expected.size() == MAX_LINES)
      abort($sformatf("vectors of case %s are missing or lack their end entry", name));
    parse_stream();
    parse_expected();
  endtask

  function automatic int codewords_in_case();
    int count;
    count = 0;
    foreach (packets[i])
      if (packets[i].codeword && packets[i].good)
        count++;
    return count;
  endfunction

  // A hang guard only: every codeword gets far more than its decode time.
  function automatic longint cycles_allowed();
    longint total;
    total = 20000;
    foreach (packets[i])
      total += packets[i].codeword && packets[i].good ? 8 * (1 << packets[i].log2n) + 2000 : 200;
    return total;
  endfunction

  // RESETS
  task automatic power_up();
    rst_n = 0;
    dmp_rst_n = 0;
    repeat (LATENCY + 3) @(negedge clk);
    checks_on = 1;
    repeat (12) @(posedge clk);
    @(posedge dmp_clk);
    #0.1 dmp_rst_n = 1;
    @(posedge clk);
    #0.1 rst_n = 1;
  endtask

  // Power-up again between the phases of a run. dmp_clk is stopped while both
  // domains are in reset and restarted on a falling edge of clk, so that the
  // next phase sees both clocks with the phases of time 0. The bench's own
  // noise restarts before the first falling edge, as at time 0.
  task automatic restart();
    @(posedge clk);
    #0.1 rst_n = 0;
    @(posedge dmp_clk);
    #0.1 dmp_rst_n = 0;
    repeat (4) @(posedge dmp_clk);
    test_mode = 0;
    dmp_clock_hold = 1;
    repeat (8) @(negedge clk);
    dmp_clock_hold = 0;
    @(posedge clk);
    phase_start = clk_cycle;
    engine.restart();
    monitor.restart();
    power_up();
  endtask

  // Hold rst_n for some cycles. At its release, the held beat and dec_tready
  // go out in the first cycle after the reset.
  task automatic core_reset(int cycles);
    @(posedge clk);
    #0.1 rst_n = 0;
    repeat (cycles) @(posedge clk);
    #0.1 rst_n = 1;
    hold_at = -1;
    monitor.ready_budget = -1;
  endtask

  // Assert rst_n just after the rising edge before the given sample.
  task automatic core_reset_at(longint sample, int cycles);
    @(posedge clk);
    while (clk_cycle < sample - 1)
      @(posedge clk);
    #0.1 rst_n = 0;
    repeat (cycles) @(posedge clk);
    #0.1 rst_n = 1;
    hold_at = -1;
    monitor.ready_budget = -1;
  endtask

  task automatic demapper_reset(int cycles);
    #0.1 dmp_rst_n = 0;
    repeat (cycles) @(posedge dmp_clk);
    #0.1 dmp_rst_n = 1;
  endtask

  // TRAFFIC
  function automatic bit drained();
    return send_queue.size() == 0 && waiting_must() == 0 && in_core.size() == 0 && outstanding() == 0
           && !engine.in_codeword;
  endfunction

  task automatic wait_drained(int quiet);
    int count;
    count = 0;
    while (count < quiet) begin
      @(negedge clk);
      count = drained() ? count + 1 : 0;
    end
  endtask

  task automatic wait_started(int count_before);
    while (started_count == count_before)
      @(negedge clk);
  endtask

  // codewords of the case, smallest N first
  function automatic void codewords_by_size(ref int ordered [$]);
    ordered.delete();
    for (int log2n = 5; log2n <= 10; log2n++)
      foreach (packets[i])
        if (packets[i].codeword && packets[i].good && packets[i].log2n == log2n)
          ordered.push_back(i);
  endfunction

  task automatic run_stream();
    foreach (packets[i])
      send_queue.push_back(i);
  endtask

  // decode time of a codeword without the permutation waits
  function automatic int codeword_time(int packet);
    int size;
    size = 1 << packets[packet].log2n;
    return 2 * size + size / 4 * (packets[packet].log2n - 4) + 5 * packets[packet].k;
  endfunction

  // Four codewords, with dec_tready low for two codeword times from the first output.
  task automatic run_backpressure();
    run_stream();
    while (!dec_tvalid)
      @(negedge clk);
    ready_hold = 1;
    dmp_stall_seen = 0;
    repeat (2 * codeword_time(0)) @(negedge clk);
    stall_reaches_demapper: assert (dmp_stall_seen)
    else error("dmp_tready never held the demapper back while dec_tready was low");
    ready_hold = 0;
  endtask

  // good codeword of N = 2^log2n, after skipping that many of the same length
  function automatic int codeword_of_size(int log2n, int skip);
    foreach (packets[i])
      if (packets[i].codeword && packets[i].good && packets[i].log2n == log2n) begin
        if (skip == 0)
          return i;
        skip--;
      end
    return -1;
  endfunction

  // A codeword of N = 32 fills one buffer while a codeword of N = 512
  // decodes from the other, far from its last channel LLR read. The next
  // packet, a configuration packet and then a codeword descriptor, is
  // offered from the edge after the short one's last beat and must wait
  // until the long one frees its buffer. The long codeword is first in
  // buffer 0, then in buffer 1 behind a short one in buffer 0.
  task automatic run_buffers_held();
    int long_packet;
    int short_packet;
    int next_packet;
    int setting;
    int count_before;
    string offered;
    by_tag = 1;
    long_packet = codeword_of_size(9, 0);
    short_packet = codeword_of_size(5, 0);
    next_packet = codeword_of_size(5, 1);
    setting = -1;
    foreach (packets[i])
      if (!packets[i].codeword && packets[i].good && setting < 0)
        setting = i;
    if (long_packet < 0 || short_packet < 0 || next_packet < 0 || setting < 0)
      abort("the case lacks a codeword of N = 512, two of N = 32 or a configuration packet");

    for (int leading = 0; leading < 2; leading++) begin
      for (int follow = 0; follow < 2; follow++) begin
        wait_drained(50);
        count_before = started_count;
        if (leading)
          send_queue.push_back(next_packet);
        send_queue.push_back(long_packet);
        while (started_count < count_before + 1 + leading)
          @(negedge clk);
        window_packet = short_packet;
        window_closed = 0;
        send_queue.push_back(short_packet);
        send_queue.push_back(follow ? next_packet : setting);
        while (!window_closed)
          @(negedge clk);
        window_packet = -1;
        offered = follow ? "codeword descriptor" : "configuration packet";
        note($sformatf("%s offered from the edge after the last beat of tag %02x, both buffers held for %0d dmp_clk cycles",
                       offered, packets[short_packet].tag, window_edges));
        window_played: assert (window_offered && window_edges >= 100)
        else error($sformatf("the %s was not offered from the edge after the last beat of tag %02x, or tag %02x ended its channel reads within 100 dmp_clk cycles",
                             offered, packets[short_packet].tag, packets[long_packet].tag));
      end
    end
  endtask

  // The first codeword after power-up has list size 1, the next the full list size.
  task automatic run_list_one();
    int single_path;
    int full_list;
    single_path = -1;
    full_list = -1;
    foreach (packets[i]) begin
      if (packets[i].codeword && packets[i].good && packets[i].list_size == 1 && single_path < 0)
        single_path = i;
      if (packets[i].codeword && packets[i].good && packets[i].list_size == PATHS && full_list < 0)
        full_list = i;
    end
    if (single_path < 0 || full_list < 0)
      abort("the case has no codeword of list size 1 or no codeword of the full list size");
    by_tag = 1;
    send_queue.push_back(single_path);
    send_queue.push_back(full_list);
    send_queue.push_back(single_path);
  endtask

  // Core reset alone, in four places, while the demapper side goes on.
  task automatic run_core_reset();
    int ordered [$];
    int long_packet;
    int next;
    int count_before;
    by_tag = 1;
    codewords_by_size(ordered);
    long_packet = ordered[ordered.size() - 1];
    next = 0;

    // mid-decode, with codewords waiting; the held last beat goes in the first cycle after
    send_queue.push_back(long_packet);
    send_queue.push_back(ordered[next++ % ordered.size()]);
    hold_at = packets_sent + send_queue.size();
    send_queue.push_back(ordered[next++ % ordered.size()]);
    while (!(codeword_packet == long_packet && codeword_leaf >= (1 << packets[long_packet].log2n) / 2))
      @(negedge clk);
    core_reset(8);
    wait_drained(50);

    // during the output of a codeword, one beat taken
    monitor.ready_budget = 1;
    count_before = finished_count;
    send_queue.push_back(long_packet);
    send_queue.push_back(ordered[next++ % ordered.size()]);
    while (!(monitor.ready_budget == 0 && dec_tvalid))
      @(negedge clk);
    core_reset(8);
    wait_drained(50);

    // at the first command of a codeword, with the next one waiting
    count_before = started_count;
    send_queue.push_back(ordered[next++ % ordered.size()]);
    send_queue.push_back(ordered[next++ % ordered.size()]);
    wait_started(count_before);
    core_reset(6);
    wait_drained(50);

    // idle, with the last beat of a codeword in the first cycle after
    hold_at = packets_sent + send_queue.size();
    send_queue.push_back(ordered[next++ % ordered.size()]);
    while (!(demapper.beat == packets[send_queue[0]].beats - 1))
      @(negedge clk);
    core_reset(6);

    // in test mode, mid-decode, with the reset straight from the port
    if ($test$plusargs("test_mode")) begin
      wait_drained(50);
      test_mode = 1;
      send_queue.push_back(long_packet);
      send_queue.push_back(ordered[next++ % ordered.size()]);
      while (!(codeword_packet == long_packet && codeword_leaf >= (1 << packets[long_packet].log2n) / 2))
        @(negedge clk);
      core_reset(8);
    end
  endtask

  // Demapper reset alone, swept across the handover of a buffer: on the edge
  // of the second-last beat, then 0 to 7 dmp_clk edges after the last beat,
  // with the core idle and with the core decoding another codeword.
  task automatic run_demapper_reset();
    int ordered [$];
    int positions [8] = '{-1, 0, 1, 2, 3, 4, 5, 7};
    int long_packet;
    int next;
    int count_before;
    by_tag = 1;
    codewords_by_size(ordered);
    long_packet = ordered[ordered.size() - 1];
    next = 0;
    for (int busy = 0; busy < 2; busy++) begin
      foreach (positions[i]) begin
        wait_drained(20);
        if (busy) begin
          count_before = started_count;
          send_queue.push_back(long_packet);
          wait_started(count_before);
        end
        target_packet = ordered[next++ % ordered.size()];
        send_queue.push_back(target_packet);
        send_queue.push_back(ordered[next++ % ordered.size()]);
        @(posedge dmp_clk);
        while (!(positions[i] < 0 ? target_penultimate_edge : target_last_edge))
          @(posedge dmp_clk);
        repeat (positions[i] > 0 ? positions[i] : 0) @(posedge dmp_clk);
        demapper_reset(4);
        target_packet = -1;
      end
    end
  endtask

  // codewords of the case with N = 256, and the shorter ones
  function automatic void split_by_size(ref int long_packets [$], ref int short_packets [$]);
    int ordered [$];
    codewords_by_size(ordered);
    long_packets.delete();
    short_packets.delete();
    foreach (ordered[i])
      if (packets[ordered[i]].log2n == 8)
        long_packets.push_back(ordered[i]);
      else if (packets[ordered[i]].log2n < 8)
        short_packets.push_back(ordered[i]);
  endfunction

  function automatic int waiting_packet(int index);
    return index < waiting.size() ? packet_of(waiting[index]) : -1;
  endfunction

  // A four-cycle core reset, one per codeword, swept from four cycles before
  // to fifteen after the last command of the codeword ahead. The next
  // codeword waits in the other buffer and is taken in that window, and a
  // third one waits for a free buffer. The sweep runs twice, with the taken
  // codeword in buffer 1 and then in buffer 0, where the third one goes
  // when both buffers come free.
  task automatic run_core_reset_short();
    int long_packets [$];
    int short_packets [$];
    int ahead;
    int count_before;
    int round;
    longint due;
    by_tag = 1;
    split_by_size(long_packets, short_packets);
    round = 0;
    for (int leading = 0; leading < 2; leading++) begin
      for (int offset = -4; offset < 16; offset++) begin
        wait_drained(50);
        ahead = long_packets[round % long_packets.size()];
        count_before = started_count;
        if (leading)
          send_queue.push_back(short_packets[(2 * round + 2) % short_packets.size()]);
        send_queue.push_back(ahead);
        send_queue.push_back(short_packets[(2 * round) % short_packets.size()]);
        send_queue.push_back(short_packets[(2 * round + 1) % short_packets.size()]);
        while (started_count < count_before + 1 + leading)
          @(negedge clk);
        while (waiting.size() == 0)
          @(negedge clk);
        @(posedge clk);
        due = engine.last_command_due();
        note($sformatf("core reset at %0d cycles from the last command of tag %02x", offset, packets[ahead].tag));
        core_reset_at(due + offset, 4);
        round++;
      end
    end
  endtask

  // A core reset alone while a codeword of N = 64 decodes and one of N = 32
  // waits full in the other buffer, a survivor pair free. With c the cycle
  // in which the last command of the N = 64 codeword is due, rst_n falls
  // just after the edge of cycle c-4, c-3 or c-2 and is held for 6 to 20
  // cycles, so the reset acts before the waiting codeword has a command on
  // the port. That codeword must come out once after the hold-off, and the
  // one in decode is dropped. The sweep runs twice, with the decoding
  // codeword in buffer 0 and then in buffer 1.
  task automatic run_core_reset_waiting();
    int ahead;
    int behind;
    int leading_packet;
    int ahead_serial;
    int behind_serial;
    int count_before;
    int kept [3] = '{0, 0, 0};
    longint due;
    longint deadline;
    by_tag = 1;
    ahead = codeword_of_size(6, 0);
    behind = codeword_of_size(5, 0);
    leading_packet = codeword_of_size(5, 1);
    if (ahead < 0 || behind < 0 || leading_packet < 0)
      abort("the case lacks a codeword of N = 64 or two of N = 32");
    for (int leading = 0; leading < 2; leading++) begin
      for (int offset = -4; offset <= -2; offset++) begin
        for (int cycles = 6; cycles <= 20; cycles++) begin
          wait_drained(50);
          count_before = started_count;
          if (leading)
            send_queue.push_back(leading_packet);
          send_queue.push_back(ahead);
          send_queue.push_back(behind);
          while (started_count < count_before + 1 + leading)
            @(negedge clk);
          while (waiting.size() == 0)
            @(negedge clk);
          ahead_serial = in_core[in_core.size() - 1];
          behind_serial = waiting[0];
          @(posedge clk);
          due = engine.last_command_due();
          core_reset_at(due + offset, cycles);

          ahead_dropped: assert (ledger[ahead_serial].state == DROPPED && still_due(behind_serial)
                                 && started_count == count_before + 1 + leading)
          else error($sformatf("core reset after cycle c-%0d, c the last command of %s, did not act between the two codewords",
                               -offset, describe(ahead)));
          deadline = clk_cycle + 16 + 4 * codeword_time(behind);
          while (still_due(behind_serial) && clk_cycle < deadline)
            @(negedge clk);
          if (!still_due(behind_serial))
            kept[offset + 4]++;
          waiting_kept: assert (!still_due(behind_serial))
          else begin
            error($sformatf("%s waited full across a core reset of %0d cycles that fell after cycle c-%0d, c the last command of %s, and did not come out",
                            describe(behind), cycles, -offset, describe(ahead)));
            write_off(behind_serial);
          end
        end
      end
    end
    note($sformatf("waiting codeword out after %0d, %0d and %0d of 30 core resets falling after cycles c-4, c-3 and c-2",
                   kept[0], kept[1], kept[2]));
  endtask

  // Buffer order across resets of one domain.
  task automatic run_reset_order();
    int long_packets [$];
    int short_packets [$];
    int count_before;
    by_tag = 1;
    split_by_size(long_packets, short_packets);

    // demapper reset while the core decodes buffer 0 and buffer 1 is free
    wait_drained(50);
    count_before = started_count;
    send_queue.push_back(long_packets[0]);
    wait_started(count_before);
    repeat (20) @(negedge clk);
    @(posedge dmp_clk);
    demapper_reset(4);
    send_queue.push_back(short_packets[0]);
    send_queue.push_back(short_packets[1]);

    // the same with the core on buffer 1 and buffer 0 free
    wait_drained(50);
    count_before = started_count;
    send_queue.push_back(short_packets[2]);
    send_queue.push_back(long_packets[1]);
    while (started_count < count_before + 2)
      @(negedge clk);
    repeat (60) @(negedge clk);
    @(posedge dmp_clk);
    demapper_reset(4);
    send_queue.push_back(short_packets[3]);
    send_queue.push_back(short_packets[4]);

    // Both buffers full across a core reset, with dec_tready low so that both
    // survivor pairs are held. The older codeword is first in buffer 1, then
    // in buffer 0.
    wait_drained(50);
    ready_hold = 1;
    count_before = started_count;
    send_queue.push_back(short_packets[5]);
    wait_started(count_before);
    while (engine.in_codeword)
      @(negedge clk);
    repeat (60) @(negedge clk);
    count_before = started_count;
    send_queue.push_back(long_packets[2]);
    wait_started(count_before);
    send_queue.push_back(short_packets[6]);
    send_queue.push_back(short_packets[7]);
    while (!(send_queue.size() == 0 && waiting.size() == 2 && !engine.in_codeword))
      @(negedge clk);
    repeat (60) @(negedge clk);
    note($sformatf("core reset with tags %02x and %02x waiting", packets[waiting_packet(0)].tag,
                   packets[waiting_packet(1)].tag));
    core_reset(4);
    ready_hold = 0;

    wait_drained(50);
    ready_hold = 1;
    count_before = started_count;
    send_queue.push_back(long_packets[3]);
    wait_started(count_before);
    send_queue.push_back(short_packets[0]);
    send_queue.push_back(short_packets[1]);
    send_queue.push_back(short_packets[2]);
    while (!(send_queue.size() == 0 && waiting.size() == 2 && !engine.in_codeword))
      @(negedge clk);
    repeat (60) @(negedge clk);
    note($sformatf("core reset with tags %02x and %02x waiting", packets[waiting_packet(0)].tag,
                   packets[waiting_packet(1)].tag));
    core_reset(4);
    ready_hold = 0;

    // Core reset in mid-traffic while the core decodes buffer 0 and the
    // writer fills buffer 1, then once that codeword is full and another
    // waits for a buffer.
    for (int full_ahead = 0; full_ahead < 2; full_ahead++) begin
      wait_drained(50);
      count_before = started_count;
      send_queue.push_back(short_packets[3 + full_ahead]);
      send_queue.push_back(long_packets[0]);
      send_queue.push_back(long_packets[1]);
      send_queue.push_back(long_packets[2]);
      send_queue.push_back(short_packets[5 + full_ahead]);
      while (started_count < count_before + 3)
        @(negedge clk);
      if (full_ahead) begin
        while (waiting_packet(0) != long_packets[2])
          @(negedge clk);
        repeat (20) @(negedge clk);
      end else begin
        while (!(send_queue.size() > 0 && send_queue[0] == long_packets[2] && demapper.beat >= 10))
          @(negedge clk);
      end
      core_reset(4);
    end
  endtask

  // PHASES
  // A run plays its phases one after another, each from a power-up reset and
  // with the checks of a run of its own. Any other test name is a single phase.
  function automatic void phases_of(string test, ref string phases [$]);
    phases.delete();
    case (test)
      "resets": begin
        phases.push_back("core_reset");
        phases.push_back("dmp_reset");
        phases.push_back("reset_order");
        phases.push_back("core_reset_waiting");
        phases.push_back("core_reset_short");
      end
      "backpressure": begin
        phases.push_back("backpressure");
        phases.push_back("buffers_held");
      end
      "final_path": begin
        phases.push_back("tail");
        phases.push_back("interleaved");
      end
      default: phases.push_back(test);
    endcase
  endfunction

  function automatic bit reset_phase(string phase);
    return phase == "core_reset" || phase == "dmp_reset" || phase == "core_reset_short" || phase == "reset_order";
  endfunction

  task automatic play(string phase, bit first);
    string case_name;
    if (!first)
      clear_phase();
    case_name = phase;
    if (phase == "buffers_held" || phase == "core_reset_waiting")
      case_name = "handover";
    if (reset_phase(phase))
      case_name = "resets";
    if (phase == "list_one")
      case_name = "lists";
    void'($value$plusargs("case=%s", case_name));

    // stimulus settings
    prng_state = PRNG_SEED;
    gap_percent = 0;
    stall_percent = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      prng_state = PRNG_SEED ^ (32'(seed) * 32'h9e37_79b9);
      gap_percent = 30;
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));

    load_case(case_name);
    $display("NOTE  test %s on case %s: %0d packets, %0d codewords, %0d output packets", phase, case_name,
             packets.size(), codewords_in_case(), outputs.size());
    cycle_limit = clk_cycle + cycles_allowed();
    if (phase == "core_reset_waiting")
      cycle_limit += 100000;
    if (reset_phase(phase))
      cycle_limit += 400000;
    if (phase == "backpressure")
      cycle_limit += 2 * codeword_time(0);

    if (first)
      power_up();
    else
      restart();

    case (phase)
      "backpressure": run_backpressure();
      "buffers_held": run_buffers_held();
      "list_one":     run_list_one();
      "core_reset":   run_core_reset();
      "core_reset_waiting": run_core_reset_waiting();
      "dmp_reset":    run_demapper_reset();
      "core_reset_short": run_core_reset_short();
      "reset_order":  run_reset_order();
      default:        run_stream();
    endcase
    wait_drained(QUIET_CYCLES);

    // end of phase
    engine.report();
    monitor.report();
    if (waiting_must() != 0)
      error($sformatf("%0d codewords accepted but never decoded", waiting_must()));
    if (outstanding() != 0)
      error($sformatf("%0d codewords accepted but never sent", outstanding()));
    $display("NOTE  %0d codewords started, %0d output packets, %0d clk cycles", started_count, finished_count,
             clk_cycle - phase_start);
  endtask

  // MAIN
  initial begin
    string phases [$];
    void'($value$plusargs("test=%s", test_name));
    phases_of(test_name, phases);
    foreach (phases[i])
      play(phases[i], i == 0);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule

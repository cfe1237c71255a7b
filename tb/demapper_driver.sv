module demapper_driver (
  input  logic        dmp_clk,
  input  logic        dmp_rst_n,
  input  logic        rst_n,
  input  logic        dmp_tready,
  output logic [47:0] dmp_tdata,
  output logic        dmp_tvalid,
  output logic        dmp_tlast
);

  import bratsk_psu_tb_pkg::*;

  localparam int STALL_CYCLES = 500;
  localparam int FREE_LIMIT = 40;        // handshake round trip with margin

  int     beat = 0;                      // next beat of the packet at the head of the queue
  bit     ready_seen = 0;                // dmp_tready as the coming edge sees it
  int     reset_age = 0;
  int     release_age = 6;
  longint last_data_edge = -10;
  int     refused = 0;
  int     starved = 0;                   // beat refused while a buffer is free
  bit     window_opens = 0;

  initial begin
    dmp_tdata = '0;
    dmp_tvalid = 0;
    dmp_tlast = 0;
  end

  function automatic bit data_beat(int packet, int index);
    return packets[packet].codeword && packets[packet].good && index > 0;
  endfunction

  function automatic void accepted();
    int packet;
    packet = send_queue[0];
    last_activity = $realtime;
    // each LLR and flag beat takes two buffer write cycles
    if (data_beat(packet, beat)) begin
      if (last_data_edge == dmp_cycle - 1)
        error($sformatf("beats %0d and %0d of %s accepted on consecutive dmp_clk edges", beat - 1, beat,
                        describe(packet)));
      last_data_edge = dmp_cycle;
    end
    beat++;
    if (beat == packets[packet].beats) begin
      void'(send_queue.pop_front());
      packets_sent++;
      beat = 0;
      if (packets[packet].codeword && packets[packet].good)
        codeword_accepted(packet);
      else if (packets[packet].good)
        live_config = stream[packets[packet].first][47:0];
    end
  endfunction

  function automatic int buffers_held();
    return waiting_must() + (channel_reading ? 1 : 0);
  endfunction

  function automatic string offered_text();
    int packet;
    packet = send_queue[0];
    if (!packets[packet].codeword)
      return "configuration packet";
    return $sformatf("descriptor of %s", describe(packet));
  endfunction

  function automatic void present();
    int packet;
    logic [51:0] word;
    if (send_queue.size() == 0) begin
      dmp_tvalid = 0;
      return;
    end
    packet = send_queue[0];
    if (hold_at == packets_sent && beat == packets[packet].beats - 1) begin
      dmp_tvalid = 0;
      return;
    end
    if (gap_percent > 0 && prng() % 100 < gap_percent) begin
      dmp_tvalid = 0;
      return;
    end
    word = stream[packets[packet].first + beat];
    dmp_tdata = word[47:0];
    dmp_tlast = word[48];
    dmp_tvalid = 1;
  endfunction

  always @(negedge dmp_clk) begin
    dmp_cycle++;
    target_last_edge = 0;
    target_penultimate_edge = 0;

    // The ledger holds the transfers up to the previous edge.
    both_held: assert (!(checks_on && buffers_held() >= 2 && dmp_tready))
    else error($sformatf("dmp_tready high while both channel buffers are held (%0d codewords wait, %0d in decode before its last channel LLR read)",
                         waiting_must(), channel_reading));

    if (!dmp_rst_n) begin
      reset_age++;
      release_age = 0;
      live_config = CONFIG_RESET;
      if (checks_on && reset_age > LATENCY && dmp_tready)
        error("dmp_tready high while dmp_rst_n is asserted");
    end else begin
      reset_age = 0;
      if (release_age < 6) begin
        release_age++;
        if (checks_on && dmp_tready)
          error($sformatf("dmp_tready high %0d dmp_clk cycles after the demapper reset", release_age));
      end
    end

    // A demapper in reset sends nothing, and the packet it was sending starts again.
    if (!dmp_rst_n || !checks_on) begin
      dmp_tvalid = 0;
      beat = 0;
    end else if (!(dmp_tvalid && !ready_seen)) begin
      present();
    end

    // From the edge after the watched codeword's last beat, while the codeword in decode still reads.
    if (window_open && channel_reading) begin
      window_edges++;
      if (window_edges == 1)
        window_offered = dmp_tvalid;
      held_refused: assert (!(dmp_tvalid && dmp_tready))
      else error($sformatf("%s accepted %0d dmp_clk cycles after the last beat of %s, while both channel buffers are held",
                           offered_text(), window_edges, describe(window_packet)));
    end else if (window_open) begin
      window_open = 0;
      window_closed = 1;
    end

    // Both sides are steady until the coming edge, so the transfer is known now.
    if (dmp_tvalid && dmp_tready) begin
      if (send_queue[0] == target_packet) begin
        target_last_edge = beat == packets[target_packet].beats - 1;
        target_penultimate_edge = beat == packets[target_packet].beats - 2;
      end
      window_opens = send_queue[0] == window_packet && beat == packets[window_packet].beats - 1;
      accepted();
      if (window_opens) begin
        window_open = 1;
        window_closed = 0;
        window_edges = 0;
        window_offered = 0;
      end
    end

    if (dmp_tvalid && !dmp_tready) begin
      refused++;
      if (refused >= STALL_CYCLES)
        dmp_stall_seen = 1;
    end else begin
      refused = 0;
    end

    // A codeword waiting in a buffer or in decode holds a buffer, so with
    // fewer than two of them the writer must take beats again within a
    // handshake round trip.
    if (dmp_tvalid && !dmp_tready && release_age >= 6 && rst_n
        && waiting.size() + (decoding ? 1 : 0) < 2)
      starved++;
    else
      starved = 0;
    free_buffer: assert (starved < FREE_LIMIT)
    else begin
      error($sformatf("dmp_tready low for %0d dmp_clk cycles while a channel buffer is free", starved));
      starved = 0;
    end
    ready_seen = dmp_tready;
  end

endmodule

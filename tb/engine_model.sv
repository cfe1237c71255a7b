module engine_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_tready,
  input  logic         eng_cmd_valid,
  input  logic [1:0]   eng_cmd_op,
  input  logic         eng_cmd_src,
  input  logic [3:0]   eng_cmd_stage,
  input  logic [6:0]   eng_cmd_offset,
  input  logic [48*bratsk_psu_tb_pkg::PATHS-1:0] eng_rd_data,
  input  logic         eng_dec_valid,
  input  logic [4*bratsk_psu_tb_pkg::PATHS-1:0]  eng_dec_parent,
  input  logic [bratsk_psu_tb_pkg::PATHS-1:0]    eng_dec_bit,
  output logic         eng_res_valid,
  output logic [24*bratsk_psu_tb_pkg::PATHS-1:0] eng_res_data
);

  import bratsk_psu_tb_pkg::*;

  localparam int MAX_COMMANDS = 4096;
  localparam int CYCLE_LIMIT = 6200;
  localparam int HOLD_OFF = 16;          // cycles without a start after a core reset ends
  localparam int unsigned NOISE_SEED = 32'h9e37_79b9;

  // CORES
  logic [191:0]  lower [PATHS][1:5];     // stages 1 to 5 of every core
  logic [511:0]  sums [PATHS][0:9];      // partial sums of the last left child at each stage
  logic [3071:0] upper [PATHS][6:9];     // what each path must read from its bank stages
  logic [191:0]  lower_next [PATHS][1:5];
  logic [511:0]  sums_next [PATHS][0:9];
  logic [3071:0] upper_next [PATHS][6:9];
  int            result [PATHS][4];
  int unsigned   noise = NOISE_SEED;

  // RESULT PIPELINE
  logic          pipe_valid [2];
  logic [24*PATHS-1:0] pipe_data [2];

  // SCHEDULE OF THE CODEWORD IN DECODE
  logic [3:0]    plan_stage [MAX_COMMANDS];
  logic [6:0]    plan_offset [MAX_COMMANDS];
  logic          plan_g [MAX_COMMANDS];
  logic          plan_src [MAX_COMMANDS];
  int            plan_leaf [MAX_COMMANDS];
  int            plan_size = 0;
  int            position = 0;
  int            last_channel_read = 0;

  bit            in_codeword = 0;
  bit            lost = 0;
  int            packet = -1;
  int            serial = -1;
  int            log2n = 5;
  int            size = 32;
  int            list_size = 1;
  longint        last_command_cycle = 0;
  int            last_leaf_kind = -1;
  bit            pending = 0;
  int            pending_leaf = 0;

  // SELECTION MODEL
  int            metric [PATHS];
  int            active = 1;
  logic [4:0]    parity [PATHS];
  logic [3:0]    want_parent [PATHS];
  logic          want_bit [PATHS];
  logic [511:0]  info_bits [PATHS];     // information bits of every path, first leaf in bit 0
  int            info_count = 0;

  // CODEWORD CYCLES
  longint        start_cycle = 0;
  int            previous_size = 0;
  bit            previous_complete = 0;
  realtime       previous_last_time = 0;
  bit            ready_low_seen = 0;
  bit            reset_seen = 0;
  longint        max_codeword_cycles = -1;

  int            reset_age = 0;
  longint        release_cycle = -1000;

  function automatic int unsigned next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  function automatic int saturate(int value);
    if (value > 31)
      return 31;
    if (value < -31)
      return -31;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int f_op(int a, int b);
    int smaller;
    smaller = magnitude(a) < magnitude(b) ? magnitude(a) : magnitude(b);
    return saturate(((a < 0) != (b < 0)) ? -smaller : smaller);
  endfunction

  function automatic int g_op(int a, int b, bit sum);
    return saturate(sum ? b - a : b + a);
  endfunction

  function automatic bit bank_stage(int stage);
    return stage >= 6 && stage <= 9 && stage < log2n;
  endfunction

  // SCHEDULE
  function automatic void plan_node(int stage, bit g, int leaf);
    int chunks;
    chunks = stage >= 2 ? (1 << stage) / 4 : 1;
    for (int offset = 0; offset < chunks; offset++) begin
      plan_stage[plan_size] = 4'(stage);
      plan_offset[plan_size] = 7'(offset);
      plan_g[plan_size] = g;
      plan_src[plan_size] = !(stage + 1 == log2n || bank_stage(stage + 1));
      plan_leaf[plan_size] = stage == 0 ? leaf : -1;
      plan_size++;
    end
  endfunction

  // Depth first, left child first: before leaf i come the g commands of the
  // right child that holds it and the f commands down to it.
  function automatic void plan_codeword();
    int top;
    int trailing;
    plan_size = 0;
    for (int leaf = 0; leaf < size; leaf++) begin
      if (leaf == 0) begin
        top = log2n - 1;
      end else begin
        trailing = 0;
        while (!leaf[trailing])
          trailing++;
        plan_node(trailing, 1, leaf);
        top = trailing - 1;
      end
      for (int stage = top; stage >= 0; stage--)
        plan_node(stage, 0, leaf);
    end
  endfunction

  function automatic string command_text(logic [1:0] op, logic src, logic [3:0] stage, logic [6:0] offset);
    string name;
    name = op[0] ? "g" : "f";
    if (op[1])
      name = {name, " frozen"};
    return $sformatf("%s stage %0d offset %0d src %0d", name, stage, offset, src);
  endfunction

  // PARTIAL SUMS
  function automatic void append_bit(int core, int leaf, bit value);
    logic [511:0] node;
    logic [511:0] left;
    int width;
    node = '0;
    node[0] = value;
    width = 1;
    for (int stage = 0; stage < log2n; stage++) begin
      if (!leaf[stage]) begin
        sums[core][stage] = node;
        return;
      end
      left = sums[core][stage] & ((512'(1) << width) - 512'(1));
      node = (left ^ node) | (node << width);
      width = width * 2;
    end
  endfunction

  // Every core first takes its parent's state, then appends its bit.
  function automatic void apply_decision(int leaf);
    int parent;
    for (int core = 0; core < PATHS; core++) begin
      parent = int'(eng_dec_parent[4 * core +: 4]);
      for (int stage = 1; stage <= 5; stage++)
        lower_next[core][stage] = lower[parent][stage];
      for (int stage = 0; stage <= 9; stage++)
        sums_next[core][stage] = sums[parent][stage];
      for (int stage = 6; stage <= 9; stage++)
        upper_next[core][stage] = upper[parent][stage];
    end
    for (int core = 0; core < PATHS; core++) begin
      for (int stage = 1; stage <= 5; stage++)
        lower[core][stage] = lower_next[core][stage];
      for (int stage = 0; stage <= 9; stage++)
        sums[core][stage] = sums_next[core][stage];
      for (int stage = 6; stage <= 9; stage++)
        upper[core][stage] = upper_next[core][stage];
      append_bit(core, leaf, eng_dec_bit[core]);
    end
  endfunction

  // CODEWORD START
  function automatic bit channel_matches(int candidate);
    int half;
    half = (1 << packets[candidate].log2n) / 2;
    for (int k = 0; k < 4; k++) begin
      if (eng_rd_data[6 * k +: 6] != 6'(channel_llr(candidate, k)))
        return 0;
      if (eng_rd_data[24 + 6 * k +: 6] != 6'(channel_llr(candidate, half + k)))
        return 0;
    end
    return 1;
  endfunction

  function automatic bit open_codeword();
    int stage;
    int pick;
    int again;
    int older [$];
    longint cycles;
    stage = int'(eng_cmd_stage);
    if (eng_cmd_op != 2'b00 || eng_cmd_src || eng_cmd_offset != 0 || stage < 4 || stage > 9)
      error($sformatf("codeword starts with %s, not f at stage n-1 offset 0 from the channel",
                      command_text(eng_cmd_op, eng_cmd_src, eng_cmd_stage, eng_cmd_offset)));
    if (eng_dec_valid)
      error("decision on the first command of a codeword");

    pick = -1;
    foreach (waiting[i])
      if (pick < 0 && packets[packet_of(waiting[i])].log2n == stage + 1 && channel_matches(packet_of(waiting[i])))
        pick = i;
    if (pick < 0) begin
      again = -1;
      foreach (ledger[i])
        if (ledger[i].state >= DROPPED && packets[ledger[i].packet].log2n == stage + 1
            && channel_matches(ledger[i].packet))
          again = i;
      if (again >= 0 && ledger[again].state == DROPPED)
        error($sformatf("codeword %s starts again after the core reset dropped it", describe(packet_of(again))));
      else if (again >= 0)
        error($sformatf("codeword %s starts after a younger one, although a core reset either dropped it or left it due first",
                        describe(packet_of(again))));
      else if (waiting.size() == 0)
        error("a codeword starts while no codeword waits in a buffer");
      else
        error($sformatf("a codeword starts at stage %0d whose channel data match no waiting codeword (next: %s)",
                        stage, describe(packet_of(waiting[0]))));
      return 0;
    end

    // oldest first; a codeword that a core reset may have taken is lost once a younger one starts
    for (int i = 0; i < pick; i++)
      older.push_back(waiting[i]);
    foreach (older[i]) begin
      if (ledger[older[i]].state == MAY) begin
        ledger[older[i]].state = LOST;
        forget(older[i]);
      end else begin
        start_order: assert (0)
        else error($sformatf("codeword %s starts before %s, which was accepted earlier",
                             describe(packet_of(waiting[pick])), describe(packet_of(older[i]))));
      end
    end
    pick = -1;
    foreach (waiting[i])
      if (pick < 0 && packets[packet_of(waiting[i])].log2n == stage + 1 && channel_matches(packet_of(waiting[i])))
        pick = i;

    // codeword cycles, back to back N = 1024 with dec_tready high
    if (previous_complete && previous_size == 1024 && packets[packet_of(waiting[pick])].log2n == 10 && !ready_low_seen
        && !reset_seen && waiting_time[pick] <= previous_last_time) begin
      cycles = clk_cycle - start_cycle;
      if (cycles > max_codeword_cycles)
        max_codeword_cycles = cycles;
      if (cycles > CYCLE_LIMIT)
        error($sformatf("codeword took %0d cycles, over %0d", cycles, CYCLE_LIMIT));
    end

    // a codeword needs a free survivor pair
    if (in_core.size() >= 2)
      error($sformatf("codeword %s starts while %0d earlier codewords still hold survivor pairs",
                      describe(packet_of(waiting[pick])), in_core.size()));

    serial = waiting[pick];
    packet = packet_of(serial);
    if (ledger[serial].state == MAY)
      ledger[serial].state = MUST;
    ledger[serial].start_reset_age = reset_age;
    waiting.delete(pick);
    waiting_time.delete(pick);
    waiting_cycle.delete(pick);
    in_core.push_back(serial);
    started_count++;
    codeword_packet = packet;
    codeword_leaf = -1;

    log2n = packets[packet].log2n;
    size = 1 << log2n;
    list_size = packets[packet].list_size;
    plan_codeword();
    position = 0;
    for (int index = 0; index < plan_size; index++)
      if (int'(plan_stage[index]) == log2n - 1)
        last_channel_read = index;
    in_codeword = 1;
    decoding = 1;
    channel_reading = 1;
    last_leaf_kind = -1;

    active = 1;
    metric[0] = 0;
    info_count = 0;
    for (int slot = 0; slot < PATHS; slot++) begin
      parity[slot] = '0;
      info_bits[slot] = '0;
    end

    start_cycle = clk_cycle;
    previous_size = size;
    previous_complete = 0;
    ready_low_seen = 0;
    reset_seen = 0;
    return 1;
  endfunction

  // COMMAND PROTOCOL
  function automatic void follow_plan();
    longint due;
    bit need_decision;
    int slot;
    need_decision = last_leaf_kind == INFO || last_leaf_kind == PARITY;
    due = last_command_cycle + 1;
    if (last_leaf_kind == INFO)
      due = last_command_cycle + (plan_g[position] && bank_stage(int'(plan_stage[position]) + 1) ? 7 : 6);

    if (last_leaf_kind == INFO)
      turnaround: assert (clk_cycle == due)
      else error($sformatf("decision of information leaf %0d at cycle %0d after the leaf, expected %0d",
                           codeword_leaf, clk_cycle - last_command_cycle, due - last_command_cycle));
    else
      back_to_back: assert (clk_cycle == due)
      else error($sformatf("command %0d of %s at cycle +%0d after the previous one, expected +1",
                           position, describe(packet), clk_cycle - last_command_cycle));

    decision_present: assert (eng_dec_valid == need_decision)
    else error($sformatf("%0s decision on command %0d after leaf %0d", need_decision ? "missing" : "unexpected",
                         position, codeword_leaf));

    command_order: assert (eng_cmd_op == {plan_leaf[position] >= 0 && leaf_kind(packet, plan_leaf[position]) == FROZEN,
                                          plan_g[position]}
                           && eng_cmd_src == plan_src[position] && eng_cmd_stage == plan_stage[position]
                           && eng_cmd_offset == plan_offset[position])
    else error($sformatf("command %0d of %s is %s, expected %s", position, describe(packet),
                         command_text(eng_cmd_op, eng_cmd_src, eng_cmd_stage, eng_cmd_offset),
                         command_text({plan_leaf[position] >= 0 && leaf_kind(packet, plan_leaf[position]) == FROZEN,
                                       plan_g[position]}, plan_src[position], plan_stage[position],
                                      plan_offset[position])));

    if (need_decision && eng_dec_valid) begin
      slot = -1;
      for (int core = PATHS - 1; core >= 0; core--)
        if (eng_dec_parent[4 * core +: 4] != want_parent[core] || eng_dec_bit[core] != want_bit[core])
          slot = core;
      decision_value: assert (slot < 0)
      else error($sformatf("decision of leaf %0d of %s: slot %0d gets (%0d, %0d), expected (%0d, %0d)",
                           codeword_leaf, describe(packet), slot, eng_dec_parent[4 * slot +: 4],
                           eng_dec_bit[slot], want_parent[slot], want_bit[slot]));
    end
  endfunction

  // Paths from slot 0 up to the list's active count read their parent stages
  // through the crossbar, so each must see its own path's LLRs.
  function automatic void check_read_data();
    int parent;
    int half;
    int index;
    logic [5:0] want_low;
    logic [5:0] want_high;
    parent = int'(eng_cmd_stage) + 1;
    half = 1 << int'(eng_cmd_stage);
    for (int core = 0; core < active; core++) begin
      for (int k = 0; k < 4; k++) begin
        index = 4 * int'(eng_cmd_offset) + k;
        if (parent == log2n) begin
          want_low = 6'(channel_llr(packet, index));
          want_high = 6'(channel_llr(packet, half + index));
        end else begin
          want_low = upper[core][parent][6 * index +: 6];
          want_high = upper[core][parent][6 * (half + index) +: 6];
        end
        read_data: assert (eng_rd_data[48 * core + 6 * k +: 6] == want_low
                           && eng_rd_data[48 * core + 24 + 6 * k +: 6] == want_high)
        else begin
          error($sformatf("read data of core %0d at %s, LLR pair %0d: got %0d/%0d, expected %0d/%0d (%s, leaf %0d)",
                          core, command_text(eng_cmd_op, eng_cmd_src, eng_cmd_stage, eng_cmd_offset), k,
                          llr_value(eng_rd_data[48 * core + 6 * k +: 6]),
                          llr_value(eng_rd_data[48 * core + 24 + 6 * k +: 6]),
                          llr_value(want_low), llr_value(want_high), describe(packet), codeword_leaf));
          return;
        end
      end
    end
  endfunction

  // ENGINE ARITHMETIC
  function automatic logic [24*PATHS-1:0] compute();
    logic [24*PATHS-1:0] data;
    int stage;
    int parent;
    int half;
    int outputs;
    int index;
    int a;
    int b;
    stage = int'(eng_cmd_stage);
    parent = stage + 1;
    half = 1 << stage;
    outputs = stage >= 2 ? 4 : (stage == 1 ? 2 : 1);
    for (int core = 0; core < PATHS; core++) begin
      data[24 * core +: 24] = 24'(next_noise());
      for (int k = 0; k < outputs; k++) begin
        index = stage >= 2 ? 4 * int'(eng_cmd_offset) + k : k;
        if (!eng_cmd_src) begin
          a = llr_value(eng_rd_data[48 * core + 6 * k +: 6]);
          b = llr_value(eng_rd_data[48 * core + 24 + 6 * k +: 6]);
        end else if (parent <= 5) begin
          a = llr_value(lower[core][parent][6 * index +: 6]);
          b = llr_value(lower[core][parent][6 * (half + index) +: 6]);
        end else begin
          a = 0;
          b = 0;
        end
        result[core][k] = eng_cmd_op[0] ? g_op(a, b, sums[core][stage][index]) : f_op(a, b);
        data[24 * core + 6 * k +: 6] = 6'(result[core][k]);
        if (stage >= 1 && stage <= 5)
          lower[core][stage][6 * index +: 6] = 6'(result[core][k]);
        else if (stage >= 6)
          upper[core][stage][6 * index +: 6] = 6'(result[core][k]);
      end
    end
    return data;
  endfunction

  // METRICS AND DECISIONS
  function automatic void normalize();
    bit all_high;
    all_high = 1;
    for (int slot = 0; slot < active; slot++)
      if (metric[slot] < 512)
        all_high = 0;
    if (all_high)
      for (int slot = 0; slot < active; slot++)
        metric[slot] -= 512;
  endfunction

  function automatic int add_metric(int value, int increment);
    return value + increment > 1023 ? 1023 : value + increment;
  endfunction

  function automatic void select_paths();
    int candidates;
    int survivors;
    int rank;
    int best;
    int cand_metric [2 * PATHS];
    bit cand_bit [2 * PATHS];
    int new_metric [PATHS];
    logic [4:0] new_parity [PATHS];
    logic [511:0] new_bits [PATHS];
    candidates = 2 * active;
    survivors = candidates < list_size ? candidates : list_size;
    for (int slot = 0; slot < active; slot++) begin
      cand_metric[2 * slot] = metric[slot];
      cand_bit[2 * slot] = result[slot][0] < 0;
      cand_metric[2 * slot + 1] = add_metric(metric[slot], magnitude(result[slot][0]));
      cand_bit[2 * slot + 1] = !(result[slot][0] < 0);
    end
    best = 0;
    for (int k = 0; k < candidates; k++) begin
      rank = 0;
      for (int m = 0; m < candidates; m++)
        if (cand_metric[m] < cand_metric[k] || (cand_metric[m] == cand_metric[k] && m < k))
          rank++;
      if (rank == 0)
        best = cand_metric[k];
      if (rank < survivors) begin
        want_parent[rank] = 4'(k / 2);
        want_bit[rank] = cand_bit[k];
        new_metric[rank] = cand_metric[k];
        new_parity[rank] = parity[k / 2] ^ 5'(cand_bit[k]);
        new_bits[rank] = info_bits[k / 2];
        new_bits[rank][info_count] = cand_bit[k];
      end
    end
    for (int slot = 0; slot < PATHS; slot++) begin
      if (slot < survivors) begin
        metric[slot] = new_metric[slot] - best;
        parity[slot] = new_parity[slot];
        info_bits[slot] = new_bits[slot];
      end else begin
        want_parent[slot] = 4'(slot);
        want_bit[slot] = 0;
      end
    end
    active = survivors;
    info_count++;
  endfunction

  // FINAL PATH
  // The sent path follows from the metrics after the last leaf.
  function automatic void settle_codeword();
    logic [47:0] setting;
    bit passes [PATHS];
    int best;
    int best_passing;
    int sent;
    setting = ledger[serial].config_word;
    if (!crc_known(packet, setting))
      return;
    best = 0;
    best_passing = -1;
    for (int slot = 0; slot < active; slot++) begin
      passes[slot] = crc_passes(info_bits[slot], info_count, packets[packet].crc, setting);
      if (metric[slot] < metric[best])
        best = slot;
      if (passes[slot] && (best_passing < 0 || metric[slot] < metric[best_passing]))
        best_passing = slot;
    end
    sent = setting[0] && best_passing >= 0 ? best_passing : best;
    ledger[serial].final_known = 1;
    ledger[serial].final_slot = sent;
    ledger[serial].final_pass = passes[sent];
    ledger[serial].final_bits = info_bits[sent];
  endfunction

  function automatic void leaf_done(int leaf);
    int kind;
    bit value;
    kind = leaf_kind(packet, leaf);
    codeword_leaf = leaf;
    for (int slot = 0; slot < PATHS; slot++)
      parity[slot] = {parity[slot][0], parity[slot][4:1]};
    case (kind)
      FROZEN: begin
        for (int slot = 0; slot < active; slot++)
          if (result[slot][0] < 0)
            metric[slot] = add_metric(metric[slot], -result[slot][0]);
        normalize();
        for (int core = 0; core < PATHS; core++)
          append_bit(core, leaf, 0);
      end
      PARITY: begin
        for (int slot = 0; slot < PATHS; slot++) begin
          want_parent[slot] = 4'(slot);
          want_bit[slot] = 0;
        end
        for (int slot = 0; slot < active; slot++) begin
          value = parity[slot][0];
          if ((result[slot][0] < 0) != value)
            metric[slot] = add_metric(metric[slot], magnitude(result[slot][0]));
          want_bit[slot] = value;
        end
        normalize();
        pending = 1;
        pending_leaf = leaf;
      end
      default: begin
        select_paths();
        pending = 1;
        pending_leaf = leaf;
      end
    endcase
  endfunction

  // ONE COMMAND
  function automatic logic [24*PATHS-1:0] take_command();
    bit start;
    logic [24*PATHS-1:0] data;
    start = !in_codeword;
    if (start) begin
      if (!open_codeword()) begin
        lost = 1;
        return '0;
      end
    end else begin
      follow_plan();
    end

    if (eng_dec_valid && pending)
      apply_decision(pending_leaf);
    else if (eng_dec_valid)
      error("decision while no leaf waits for one");
    pending = 0;

    if (!eng_cmd_src && !start)
      check_read_data();
    data = compute();
    last_leaf_kind = -1;
    if (plan_leaf[position] >= 0) begin
      leaf_done(plan_leaf[position]);
      last_leaf_kind = leaf_kind(packet, plan_leaf[position]);
    end

    last_command_cycle = clk_cycle;
    if (position == last_channel_read)
      channel_reading = 0;
    position++;
    if (position == plan_size) begin
      settle_codeword();
      in_codeword = 0;
      decoding = 0;
      previous_complete = 1;
      previous_last_time = $realtime;
    end
    return data;
  endfunction

  // SAMPLE AND DRIVE
  initial begin
    eng_res_valid = 0;
    eng_res_data = '0;
    pipe_valid[0] = 0;
    pipe_valid[1] = 0;
    pipe_data[0] = '0;
    pipe_data[1] = '0;
  end

  always @(negedge clk) begin
    clk_cycle++;
    eng_res_valid = pipe_valid[1];
    eng_res_data = pipe_valid[1] ? pipe_data[1] : (24 * PATHS)'({12{32'(next_noise())}});
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1] = pipe_data[0];
    pipe_valid[0] = 0;

    if (!dec_tready)
      ready_low_seen = 1;

    if (!rst_n) begin
      reset_age++;
      reset_seen = 1;
    end else begin
      if (reset_age > 0)
        release_cycle = clk_cycle;
      reset_age = 0;
    end
    // The codeword in decode is gone once the core reset has acted.
    if (reset_age == LATENCY + 1) begin
      if (checks_on)
        core_reset_drops();
      in_codeword = 0;
      decoding = 0;
      channel_reading = 0;
      previous_complete = 0;
    end

    if (checks_on && !lost) begin
      if (eng_dec_valid && !eng_cmd_valid)
        error("eng_dec_valid without a command");
      if (eng_cmd_valid && reset_age > LATENCY)
        error("command while rst_n is asserted");
      else if (eng_cmd_valid) begin
        last_activity = $realtime;
        reset_hold_off: assert (in_codeword || clk_cycle - release_cycle >= HOLD_OFF)
        else error($sformatf("codeword starts %0d cycles after the core reset ends, expected at least %0d",
                             clk_cycle - release_cycle, HOLD_OFF));
        pipe_data[0] = take_command();
        pipe_valid[0] = !lost;
      end
    end
  end

  // sample at which the last command of the codeword in decode is due
  function automatic longint last_command_due();
    longint due;
    int kind;
    due = last_command_cycle;
    kind = last_leaf_kind;
    for (int index = position; index < plan_size; index++) begin
      if (kind == INFO)
        due += plan_g[index] && bank_stage(int'(plan_stage[index]) + 1) ? 7 : 6;
      else
        due += 1;
      kind = plan_leaf[index] >= 0 ? leaf_kind(packet, plan_leaf[index]) : -1;
    end
    return due;
  endfunction

  // idle noise and figure as at time 0, for the next phase of a run
  function automatic void restart();
    noise = NOISE_SEED;
    max_codeword_cycles = -1;
  endfunction

  function automatic void report();
    if (max_codeword_cycles >= 0)
      $display("FIGURE codeword_cycles %0d", max_codeword_cycles);
    if (in_codeword)
      error($sformatf("codeword %s stopped at command %0d of %0d", describe(packet), position, plan_size));
  endfunction

endmodule

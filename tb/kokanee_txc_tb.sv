`timescale 1ns/1ps

module kokanee_txc_tb;
  import txc_ref_pkg::*;
  import txc_stimulus_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;
  logic         tex_valid;
  logic         tex_ready;
  logic [511:0] tex_data;
  logic [7:0]   tex_quad;
  logic         miss_valid;
  logic [31:0]  miss_addr;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kokanee_txc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .tex_valid  (tex_valid),
    .tex_ready  (tex_ready),
    .tex_data   (tex_data),
    .tex_quad   (tex_quad),
    .miss_valid (miss_valid),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  bit     setup_done = 1'b0;
  string  test_name;
  int     seed;
  int     decoders;                   // as built, sets the throughput expected
  real    period_ns;
  real    high_ns;
  real    low_ns;
  longint cycle_limit;
  int     stall_limit;

  // SCOREBOARD STATE
  txc_stimulus  stimulus;
  txc_memory    memory;
  txc_ref_model model;

  typedef struct {
    logic [511:0] packet;
    int           gap;                // idle cycles before it is offered
  } request_t;

  typedef struct {
    logic [127:0] data;
    longint       due;
  } fill_t;

  // What the hit latency rule makes of a quad, decided as it is taken
  typedef enum int {
    TAKEN_OTHER,                      // replayed or missing
    TAKEN_JUDGED,
    TAKEN_BEHIND_FILL,                // a quad ahead still waits for a fill
    TAKEN_LAST_FILL,                  // in the edge of the last fill or the one after it
    TAKEN_BEHIND_REPLAY               // a replayed quad ahead is still in flight
  } taken_kind_t;

  typedef struct {
    longint      accepted;
    int          passes;
    taken_kind_t kind;
  } taken_t;

  request_t     request_queue[$];
  bit           offering;
  int           gap_left;
  longint       offer_edge;

  fill_t        l2_queue[$];
  int           l2_min_latency;
  int           l2_max_latency;
  int           l2_long_percent;
  int           l2_long_latency;
  int           l2_slow_next;         // misses still to get the long latency
  bit           l2_hold;
  bit           fill_is_real;
  bit           stray_fills;
  int           stray_percent;
  bit           stray_after_reset;
  bit           early_fills;          // fills of held_block around a reset, and no others
  logic [127:0] held_block;
  bit           update_on_invalidate; // memory changes as an invalidate is taken

  int           ready_percent;
  int           ready_low_left;
  int           ready_period;

  int           reset_left;
  bit           reset_armed;
  bit [2:0]     reset_mask;           // {request, beat, miss}
  int           reset_length;
  bit           reset_fired;
  bit           in_reset;
  bit           reset_seen;
  bit           flush_on_reset;
  longint       since_release;
  bit           ready_seen;

  longint       cycle;                // number of the coming rising edge
  longint       invalidate_edge;
  longint       progress_edge;
  int           errors;

  taken_t       taken_quads[$];
  logic [31:0]  recent_misses[$];     // cleared by the case that reads it
  int           beat_latency[$];
  longint       beat_edge[$];
  int           last_latency;

  longint       requests_taken;
  longint       quads_taken;
  longint       beats_seen;
  longint       misses_seen;
  longint       quarter_misses[4];    // by miss_addr[31:30]
  longint       fills_sent;
  longint       stray_sent;
  longint       reset_fills;
  longint       stall_cycles;
  longint       resets;
  int           max_outstanding;

  // LATENCY RULE STATE
  longint       last_fill_edge;       // sampled the fill that left nothing owed
  int           replays_in_flight;
  bit           ready_dropped;        // tex_ready low since the last reset
  longint       ready_drop_edge;
  longint       rule_count[5];
  int           rule_worst[5];
  longint       phase_count[5];
  int           phase_worst[5];
  longint       rule_violations;

  bit           tex_stalled;
  logic [511:0] stalled_data;
  logic [7:0]   stalled_quad;

  // REPORTING
  function automatic void finish_run();
    $display("STATS cycles %0d requests %0d quads %0d passes %0d max_passes %0d beats %0d",
             cycle, requests_taken, model.quads, model.passes, model.max_passes, beats_seen);
    $display("STATS misses %0d hits %0d recent_hits %0d evictions %0d invalidates %0d format_writes %0d upper_writes %0d ignored %0d",
             misses_seen, model.hit_count, model.recent_hits, model.victim_evictions,
             model.invalidates, model.format_writes, model.upper_writes, model.ignored_operations);
    $display("STATS fills %0d stray_fills %0d reset_fills %0d max_outstanding %0d stalls %0d resets %0d",
             fills_sent, stray_sent, reset_fills, max_outstanding, stall_cycles, resets);
    report_rule("run", rule_count, rule_worst);
    if (rule_violations > 1)
      $display("NOTE %0d quads over the hit latency limit in all", rule_violations);
    if (ready_dropped)
      $display("NOTE latency rule judged only up to edge %0d, where tex_ready first fell", ready_drop_edge);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", cycle, message);
    if (errors >= 8)
      finish_run();
  endfunction

  function automatic void fatal(string message);
    errors++;
    $display("ERROR edge %0d: %s", cycle, message);
    finish_run();
  endfunction

  function automatic void compare_beat(beat_t expected);
    int shown;
    if (tex_quad !== expected.quad)
      fail($sformatf("beat quad %h, expected %h", tex_quad, expected.quad));
    if (tex_data !== expected.data) begin
      shown = 0;
      for (int t = 0; t < 16; t++)
        if (tex_data[32 * t +: 32] !== expected.data[32 * t +: 32] && shown < 4) begin
          fail($sformatf("quad %h texel %0d is %h, expected %h (%0d passes)",
                         expected.quad, t, tex_data[32 * t +: 32], expected.data[32 * t +: 32], expected.passes));
          shown++;
        end
    end
  endfunction

  // HIT LATENCY RULE
  // A quad that hits in one pass is judged unless a quad ahead of it still
  // waits for a fill or needs more than one pass. A quad waits from the edge
  // that takes it through the edge after the one that samples the fill of its
  // last miss, because req_ready can fall only one edge after that fill.
  function automatic bit fill_owed();
    return model.misses.size() > 0 || l2_queue.size() > 0;
  endfunction

  function automatic taken_kind_t taken_kind();
    if (fill_owed())
      return TAKEN_BEHIND_FILL;
    if (cycle <= last_fill_edge + 1)
      return TAKEN_LAST_FILL;
    if (replays_in_flight > 0)
      return TAKEN_BEHIND_REPLAY;
    return TAKEN_JUDGED;
  endfunction

  function automatic void judge_latency(taken_t taken, logic [7:0] quad, int latency);
    if (decoders < 16 || ready_dropped || taken.kind == TAKEN_OTHER)
      return;
    rule_count[taken.kind]++;
    phase_count[taken.kind]++;
    if (latency > rule_worst[taken.kind])
      rule_worst[taken.kind] = latency;
    if (latency > phase_worst[taken.kind])
      phase_worst[taken.kind] = latency;
    if (taken.kind == TAKEN_JUDGED && latency > 13) begin
      rule_violations++;
      if (rule_violations == 1)
        fail($sformatf("hit quad %h taken at edge %0d with no fill owed took %0d cycles, limit 13 (last fill at edge %0d)",
                       quad, taken.accepted, latency, last_fill_edge));
    end
  endfunction

  function automatic void clear_phase();
    foreach (phase_count[k]) begin
      phase_count[k] = 0;
      phase_worst[k] = 0;
    end
  endfunction

  function automatic void report_rule(string scope, longint counts[5], int worst[5]);
    if (decoders < 16)
      return;
    $display("NOTE %s: %0d one-pass hits judged, worst %0d cycles; excluded %0d behind a fill (worst %0d), %0d at the last fill (worst %0d), %0d behind a replay (worst %0d)",
             scope, counts[TAKEN_JUDGED], worst[TAKEN_JUDGED], counts[TAKEN_BEHIND_FILL], worst[TAKEN_BEHIND_FILL],
             counts[TAKEN_LAST_FILL], worst[TAKEN_LAST_FILL], counts[TAKEN_BEHIND_REPLAY], worst[TAKEN_BEHIND_REPLAY]);
  endfunction

  // L2 LATENCY
  function automatic int l2_latency();
    if (l2_slow_next > 0) begin
      l2_slow_next--;
      return l2_long_latency;
    end
    if (l2_long_percent > 0 && stimulus.chance(l2_long_percent))
      return l2_long_latency;
    return stimulus.random_range(l2_min_latency, l2_max_latency);
  endfunction

  // DRIVE
  // Inputs change on the falling edge, half a cycle from the edge that samples them.
  function automatic void drive_inputs();
    bit ready_next;
    bit entering_reset;
    bit fire;

    ready_next = 1'b1;
    if (ready_low_left > 0) begin
      ready_next = 1'b0;
      ready_low_left--;
    end
    else if (ready_period > 0 && (cycle % ready_period) == 0)
      ready_next = 1'b0;
    else if (!stimulus.chance(ready_percent))
      ready_next = 1'b0;

    if (!offering && request_queue.size() > 0) begin
      if (gap_left < 0)
        gap_left = request_queue[0].gap;
      if (gap_left == 0) begin
        offering = 1'b1;
        gap_left = -1;
        offer_edge = cycle;
      end
      else
        gap_left--;
    end

    // Reset on the chosen channels
    if (reset_armed && rst_n === 1'b1 && reset_left == 0) begin
      fire = 1'b1;
      if (reset_mask[2])
        fire &= (req_ready === 1'b1) && offering;
      if (reset_mask[1])
        fire &= (tex_valid === 1'b1) && ready_next;
      if (reset_mask[0])
        fire &= (miss_valid === 1'b1);
      if (fire) begin
        reset_left = reset_length;
        reset_armed = 1'b0;
        reset_fired = 1'b1;
      end
    end

    entering_reset = (rst_n === 1'b1) && (reset_left > 0);
    rst_n = (reset_left == 0);
    tex_ready = ready_next;
    req_valid = offering;
    req_data = offering ? request_queue[0].packet : stimulus.random512();

    fill_is_real = 1'b0;
    fill_valid = 1'b0;
    fill_data = {stimulus.random64(), stimulus.random64()};
    if (!rst_n) begin
      if (entering_reset || (!early_fills && stimulus.chance(50))) begin
        fill_valid = 1'b1;
        if (early_fills)
          fill_data = held_block;
        reset_fills++;
      end
    end
    else if (early_fills && since_release == 0) begin
      fill_valid = 1'b1;
      fill_data = held_block;
      stray_sent++;
    end
    else if (l2_queue.size() > 0 && !l2_hold && l2_queue[0].due <= cycle) begin
      fill_valid = 1'b1;
      fill_data = l2_queue[0].data;
      fill_is_real = 1'b1;
    end
    else if (l2_queue.size() == 0 && miss_valid !== 1'b1 &&
             ((stray_after_reset && since_release == 0) || (stray_fills && stimulus.chance(stray_percent)))) begin
      fill_valid = 1'b1;
      stray_sent++;
    end
  endfunction

  // SAMPLE
  // Outputs are read a quarter cycle before the rising edge that transfers them.
  function automatic void sample_outputs();
    if (rst_n !== 1'b1) begin
      if (reset_seen && (req_ready !== 1'b0 || tex_valid !== 1'b0 || miss_valid !== 1'b0))
        fail($sformatf("req_ready %b tex_valid %b miss_valid %b while rst_n is low", req_ready, tex_valid, miss_valid));
      if (!in_reset) begin
        model.reset();
        l2_queue.delete();
        taken_quads.delete();
        replays_in_flight = 0;
        if (flush_on_reset) begin
          request_queue.delete();
          offering = 1'b0;
          gap_left = -1;
        end
        resets++;
      end
      in_reset = 1'b1;
      reset_seen = 1'b1;
      ready_dropped = 1'b0;
      tex_stalled = 1'b0;
      since_release = 0;
      ready_seen = 1'b0;
      if (reset_left > 0)
        reset_left--;
      progress_edge = cycle;
      offer_edge = cycle;
      cycle++;
      return;
    end

    in_reset = 1'b0;
    since_release++;
    if (tex_ready !== 1'b1 && !ready_dropped) begin
      ready_dropped = 1'b1;
      ready_drop_edge = cycle;
    end

    if ($isunknown({req_ready, tex_valid, miss_valid}))
      fail($sformatf("unknown control output: req_ready %b tex_valid %b miss_valid %b", req_ready, tex_valid, miss_valid));

    // Tag walk after reset
    if (!ready_seen) begin
      if (req_ready === 1'b1) begin
        ready_seen = 1'b1;
        if (resets == 1)
          $display("NOTE req_ready rose %0d cycles after reset", since_release);
        if (since_release <= 128)
          fail($sformatf("req_ready rose %0d cycles after reset, during the tag walk", since_release));
      end
      else if (since_release == 133)
        fatal("req_ready still low 132 cycles after reset");
    end

    // Held beat
    if (tex_stalled && (tex_valid !== 1'b1 || tex_quad !== stalled_quad || tex_data !== stalled_data))
      fail("beat withdrawn or changed while tex_ready was low");
    tex_stalled = (tex_valid === 1'b1) && (tex_ready !== 1'b1);
    stalled_quad = tex_quad;
    stalled_data = tex_data;
    if (tex_stalled)
      stall_cycles++;

    // Fill
    if (fill_valid && fill_is_real) begin
      void'(l2_queue.pop_front());
      fills_sent++;
      if (!fill_owed())
        last_fill_edge = cycle;
    end

    // Miss
    if (miss_valid === 1'b1) begin
      misses_seen++;
      progress_edge = cycle;
      if ($isunknown(miss_addr))
        fail("unknown miss_addr");
      if (!$isunknown(miss_addr))
        quarter_misses[miss_addr[31:30]]++;
      if (model.misses.size() == 0)
        fail($sformatf("miss to %h that the model does not expect", miss_addr));
      else begin
        miss_t        expected;
        logic [127:0] block;
        expected = model.misses.pop_front();
        recent_misses.push_back(miss_addr);
        if (miss_addr !== expected.address)
          fail($sformatf("miss to %h, expected %h", miss_addr, expected.address));
        block = expected.block;
        if (expected.format == BC1)
          block[127:64] = stimulus.random64();
        l2_queue.push_back('{data: block, due: cycle + l2_latency()});
        if (l2_queue.size() > max_outstanding)
          max_outstanding = l2_queue.size();
        if (l2_queue.size() > 32)
          fail($sformatf("%0d misses outstanding", l2_queue.size()));
      end
    end

    // Beat
    if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
      beats_seen++;
      progress_edge = cycle;
      if (model.beats.size() == 0)
        fail($sformatf("beat for quad %h that the model does not expect", tex_quad));
      else begin
        beat_t  expected;
        taken_t taken;
        expected = model.beats.pop_front();
        taken = taken_quads.pop_front();
        compare_beat(expected);
        last_latency = int'(cycle - taken.accepted);
        beat_latency.push_back(last_latency);
        beat_edge.push_back(cycle);
        if (taken.passes > 1)
          replays_in_flight--;
        judge_latency(taken, expected.quad, last_latency);
      end
    end

    // Request
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      accept_t     result;
      taken_kind_t kind;
      kind = taken_kind();
      result = model.accept(request_queue[0].packet);
      if (result.is_quad) begin
        if (result.passes > 1 || result.misses > 0)
          kind = TAKEN_OTHER;
        taken_quads.push_back('{accepted: cycle, passes: result.passes, kind: kind});
        if (result.passes > 1)
          replays_in_flight++;
        quads_taken++;
      end
      else if (request_queue[0].packet[1:0] == 2'd1) begin
        invalidate_edge = cycle;
        if (update_on_invalidate)
          memory.update();
      end
      void'(request_queue.pop_front());
      offering = 1'b0;
      requests_taken++;
    end

    // Watchdogs
    if (model.beats.size() == 0 && model.misses.size() == 0)
      progress_edge = cycle;
    else if (cycle - progress_edge > stall_limit)
      fatal($sformatf("no beat or miss for %0d cycles, %0d beats and %0d misses expected",
                      stall_limit, model.beats.size(), model.misses.size()));
    if (offering && cycle - offer_edge > stall_limit)
      fatal($sformatf("request offered for %0d cycles and not taken", stall_limit));
    if (cycle >= cycle_limit)
      fatal($sformatf("cycle limit %0d reached", cycle_limit));

    cycle++;
  endfunction

  // CYCLE STEPPING
  // One process drives and samples every cycle. Test code waits for the
  // sample, so whatever it changes takes effect at the next falling edge.
  event sampled;

  initial begin
    wait (setup_done);
    @(negedge clk);
    forever begin
      drive_inputs();
      #(low_ns / 2.0);
      sample_outputs();
      -> sampled;
      @(negedge clk);
    end
  end

  task automatic run_cycle();
    @(sampled);
  endtask

  // A hung clock or loop ends the run too
  initial begin
    #100us;
    fatal("time limit reached");
  end

  task automatic run_cycles(int count);
    repeat (count)
      run_cycle();
  endtask

  function automatic bit block_idle();
    return request_queue.size() == 0 && !offering && model.beats.size() == 0 &&
           model.misses.size() == 0 && l2_queue.size() == 0 && reset_left == 0 && rst_n === 1'b1;
  endfunction

  // An idle block must offer req_ready without waiting for req_valid. The
  // tag clear of an invalidate is given time to finish first.
  task automatic wait_idle(int extra);
    while (!block_idle())
      run_cycle();
    run_cycles(extra);
    if (extra >= 10 && ready_seen && cycle - invalidate_edge > 140 && req_ready !== 1'b1)
      fail("req_ready low on an idle block");
  endtask

  task automatic wait_walk();
    while (!(rst_n === 1'b1 && ready_seen))
      run_cycle();
  endtask

  task automatic reset_block(int low_cycles);
    reset_left = low_cycles;
    run_cycles(low_cycles);
  endtask

  // Until no request is taken and no miss issued for the given cycles
  task automatic wait_quiet(int quiet);
    longint last_change;
    longint taken;
    longint issued;
    last_change = cycle;
    taken = requests_taken;
    issued = misses_seen;
    while (cycle - last_change < quiet) begin
      run_cycle();
      if (requests_taken != taken || misses_seen != issued)
        last_change = cycle;
      taken = requests_taken;
      issued = misses_seen;
    end
  endtask

  function automatic void send(logic [511:0] packet, int gap = 0);
    request_queue.push_back('{packet: packet, gap: gap});
  endfunction

  // REQUEST SHORTHANDS
  function automatic void set_format(int slot, bit format, int gap = 0);
    send(stimulus.config_packet(0, format, slot), gap);
  endfunction

  function automatic void invalidate(int gap = 0);
    send(stimulus.config_packet(1, stimulus.random_below(2), stimulus.random_below(8)), gap);
  endfunction

  function automatic void set_upper(int slot, int upper, int gap = 0);
    send(stimulus.upper_packet(upper, slot), gap);
  endfunction

  function automatic void ignored_operation(int gap = 0);
    send(stimulus.config_packet(3, stimulus.random_below(2), stimulus.random_below(8)), gap);
  endfunction

  // One error for a scenario at most, since the model has already reported
  // every wrong address
  function automatic void expect_misses(logic [31:0] addresses[$], string scenario);
    if (recent_misses.size() != addresses.size()) begin
      fail($sformatf("%s: %0d misses, %0d expected", scenario, recent_misses.size(), addresses.size()));
      return;
    end
    foreach (addresses[m])
      if (recent_misses[m] !== addresses[m]) begin
        fail($sformatf("%s: miss %0d to %h, expected %h", scenario, m, recent_misses[m], addresses[m]));
        return;
      end
  endfunction

  function automatic logic [26:0] same_set_block(logic [26:0] index, logic [17:0] flip);
    return {index[26:9] ^ flip, index[8:0]};
  endfunction

  function automatic void random_formats();
    for (int s = 0; s < 8; s++)
      set_format(s, stimulus.random_below(2));
  endfunction

  // Every upper setting on two slots, so that misses reach all four quarters
  // of the address space
  function automatic void spread_uppers();
    int offset;
    offset = stimulus.random_below(4);
    for (int s = 0; s < 8; s++)
      set_upper(s, (s + offset) % 4);
  endfunction

  function automatic void split_formats();
    for (int s = 0; s < 8; s++)
      set_format(s, s >= 4);
  endfunction

  function automatic void warm_texture(texture_t texture);
    int tiles[$];
    int pick;
    for (int t = 0; t < texture.tiles_x * texture.tiles_y; t++)
      tiles.push_back(t);
    while (tiles.size() > 0) begin
      pick = stimulus.random_below(tiles.size());
      send(stimulus.tile_quad(texture, tiles[pick]));
      tiles.delete(pick);
    end
  endfunction

  function automatic int random_gap(int busy_percent, int longest);
    if (stimulus.chance(busy_percent))
      return 0;
    if (stimulus.chance(80))
      return stimulus.random_range(1, 4);
    return stimulus.random_range(5, longest);
  endfunction

  // LATENCY
  function automatic int max_latency(longint first, longint last);
    int worst;
    worst = 0;
    for (longint b = first; b <= last; b++)
      if (beat_latency[b] > worst)
        worst = beat_latency[b];
    return worst;
  endfunction

  task automatic lone_quad(logic [511:0] packet, output int latency);
    longint beats_before;
    wait_idle(12);
    beats_before = beats_seen;
    send(packet);
    while (beats_seen == beats_before)
      run_cycle();
    latency = last_latency;
  endtask

  // TESTS

  // Sustained all-hit traffic after a warm-up, both formats
  task automatic test_workload();
    texture_t textures[2];
    longint   first;
    int       count;
    longint   misses_before;
    longint   window_first;
    longint   window_last;
    int       rate;
    int       latency;
    int       pick;

    split_formats();
    textures[0] = stimulus.make_texture(stimulus.random_below(128), 8, 8, stimulus.random_below(4));
    textures[1] = stimulus.make_texture(textures[0].base[8:2] + 32, 8, 8, 4 + stimulus.random_below(4));
    l2_min_latency = 4;
    l2_max_latency = 40;
    warm_texture(textures[0]);
    warm_texture(textures[1]);
    wait_idle(20);

    misses_before = model.miss_count;
    first = beats_seen;
    count = 1200;
    for (int q = 0; q < count; q++) begin
      pick = stimulus.random_below(2);
      send(stimulus.bilinear_quad(textures[pick], 4 * pick + stimulus.random_below(4)));
    end
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    while (beats_seen < first + count)
      run_cycle();
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    wait_idle(20);

    if (model.miss_count != misses_before)
      fail($sformatf("workload stream missed %0d times", model.miss_count - misses_before));
    window_first = first + 200;
    window_last = first + count - 100;
    rate = int'((window_last - window_first) * 1000 / (beat_edge[window_last] - beat_edge[window_first]));
    latency = max_latency(window_first, window_last);
    $display("NOTE stream latency %0d cycles at most", latency);
    $display("FIGURE hit_quads_per_kcycle %0d", rate);

    // Loose floors, so that a fault which only slows the block fails here
    // while the figure itself is judged against its goal
    if (rate < (decoders >= 16 ? 900 : 450))
      fail($sformatf("%0d quads per thousand cycles with %0d decoders", rate, decoders));
    if (decoders >= 16 && latency > 13)
      fail($sformatf("hit latency %0d in a stream at one quad a cycle", latency));
  endtask

  // Lone hits on an idle block, then a one-cycle tex_ready drop in a stream
  task automatic test_latency();
    texture_t textures[2];
    texture_t texture;
    int       latency;
    int       idle_figure;
    int       again;
    longint   first;
    int       count;
    int       before_drop;
    int       after_drop;

    split_formats();
    textures[0] = stimulus.make_texture(stimulus.random_below(128), 4, 4, stimulus.random_below(4));
    textures[1] = stimulus.make_texture(stimulus.random_below(128), 4, 4, 4 + stimulus.random_below(4));
    l2_min_latency = 1;
    l2_max_latency = 20;
    warm_texture(textures[0]);
    warm_texture(textures[1]);
    wait_idle(20);

    idle_figure = 0;
    for (int q = 0; q < 24; q++) begin
      texture = textures[q % 2];
      case (q % 3)
        0: lone_quad(stimulus.bilinear_quad(texture), latency);
        1: lone_quad(stimulus.single_block_quad(stimulus.random_texture_block(texture), texture.slot), latency);
        default: lone_quad(stimulus.tile_quad(texture, stimulus.random_below(16)), latency);
      endcase
      if (latency > idle_figure)
        idle_figure = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", idle_figure);
    if (idle_figure > 13)
      fail($sformatf("hit latency %0d on an idle block, limit 13", idle_figure));

    // A stream of hits with a bubble every sixteen quads, so that a queue
    // left behind by the drop can drain. The latency may grow for a while
    // after the drop, but it must come back to what it was before.
    wait_idle(12);
    first = beats_seen;
    count = 256;
    for (int q = 0; q < count; q++)
      send(stimulus.bilinear_quad(textures[stimulus.random_below(2)]), (q % 16 == 15) ? 1 : 0);
    while (quads_taken < first + 128)
      run_cycle();
    ready_low_left = 1;
    wait_idle(12);
    before_drop = max_latency(first + 48, first + 111);
    after_drop = max_latency(first + count - 64, first + count - 1);
    $display("NOTE stream latency %0d cycles before the drop and %0d after", before_drop, after_drop);
    if (after_drop > (decoders >= 16 ? idle_figure : before_drop))
      fail($sformatf("stream latency %0d after a one-cycle tex_ready drop, %0d before and %0d idle",
                     after_drop, before_drop, idle_figure));

    again = 0;
    for (int q = 0; q < 8; q++) begin
      lone_quad(stimulus.bilinear_quad(textures[q % 2]), latency);
      if (latency > again)
        again = latency;
    end
    if (again > idle_figure)
      fail($sformatf("idle latency %0d after the stream, %0d before", again, idle_figure));
  endtask

  // Random traffic with misses, replays, evictions and a variable L2
  task automatic test_misses();
    texture_t textures[3];
    int       count;
    int       kind;
    int       gap;
    int       slot;

    if (seed % 2 == 1) begin
      l2_min_latency = 1;
      l2_max_latency = 12;
      l2_long_percent = 5;
      l2_long_latency = 60;
      ready_percent = 95;
      count = 700;
    end
    else begin
      l2_min_latency = 20;
      l2_max_latency = 110;
      ready_percent = 85;
      count = 500;
    end
    stray_fills = 1'b1;
    stray_percent = 20;

    random_formats();
    spread_uppers();
    for (int t = 0; t < 3; t++)
      textures[t] = stimulus.make_texture(stimulus.random_below(128), stimulus.random_range(2, 6),
                                          stimulus.random_range(2, 6), stimulus.random_below(8));
    stimulus.make_pool(48, stimulus.random_below(128), 6, 5);

    for (int q = 0; q < count; q++) begin
      kind = stimulus.random_below(100);
      gap = random_gap(75, 40);
      slot = stimulus.random_below(8);
      if (kind < 35)
        send(stimulus.bilinear_quad(textures[stimulus.random_below(3)], stimulus.chance(80) ? -1 : slot), gap);
      else if (kind < 70)
        send(stimulus.pool_quad(stimulus.random_range(1, 8), slot), gap);
      else if (kind < 80)
        send(stimulus.conflict_quad(stimulus.random_range(1, 3), slot), gap);
      else if (kind < 90)
        send(stimulus.new_block_quad(slot), gap);
      else if (kind < 96)
        send(stimulus.pair_quad(stimulus.pool_block(), stimulus.random_block(), slot), gap);
      else if (kind < 97)
        set_format(slot, stimulus.random_below(2), gap);
      else if (kind < 99)
        set_upper(slot, stimulus.random_below(4), gap);
      else
        ignored_operation(gap);
      if (q == count / 2)
        stimulus.make_pool(64, stimulus.random_below(128), 24, 3);
    end
    wait_idle(40);

    $display("NOTE misses by quarter of the address space: %0d %0d %0d %0d",
             quarter_misses[0], quarter_misses[1], quarter_misses[2], quarter_misses[3]);
    foreach (quarter_misses[q])
      if (quarter_misses[q] == 0)
        fail($sformatf("no miss in quarter %0d of the address space", q));
  endtask

  // Replays up to sixteen passes, and several passes of one quad in one set
  task automatic test_conflicts();
    logic [511:0] packet;
    int           kind;

    random_formats();
    spread_uppers();
    l2_min_latency = 1;
    l2_max_latency = 30;
    stimulus.make_pool(40, stimulus.random_below(128), 4, 6);

    for (int bank = 0; bank < 4; bank++) begin
      packet = stimulus.bank_quad(bank, 1'b0, stimulus.random_below(8));
      send(packet);
      send(packet);
      packet = stimulus.bank_quad(bank, 1'b1, stimulus.random_below(8));
      send(packet);
      send(packet, stimulus.random_below(3));
      send(stimulus.pool_quad(1, stimulus.random_below(8)));
    end
    wait_idle(10);

    for (int q = 0; q < 24; q++)
      send(stimulus.set_quad(stimulus.random_below(8)), random_gap(70, 20));

    ready_percent = 70;
    for (int q = 0; q < 160; q++) begin
      kind = stimulus.random_below(10);
      if (kind < 4)
        send(stimulus.conflict_quad(stimulus.random_range(2, 4), stimulus.random_below(8)), random_gap(80, 8));
      else if (kind < 8)
        send(stimulus.pool_quad(stimulus.random_range(2, 16), stimulus.random_below(8)), random_gap(80, 8));
      else
        send(stimulus.bank_quad(stimulus.random_below(4), stimulus.chance(50), stimulus.random_below(8)));
    end
    wait_idle(20);

    // Bank compare of every tap pair
    // Whether a third pass follows the second rests on the bank compare of the
    // taps that hold the second and third block alone, so every pair of taps
    // takes those places once in each bank.
    for (int second = 1; second < 15; second++)
      for (int third = second + 1; third < 16; third++)
        for (int bank = 0; bank < 4; bank++)
          send(stimulus.bank_triple_quad(bank, stimulus.random_below(second), second, third, stimulus.random_below(8)),
               random_gap(80, 8));
    wait_idle(20);

    if (model.max_passes < 16)
      fail($sformatf("no quad took sixteen passes (at most %0d)", model.max_passes));
  endtask

  // UPPER INDEX BITS
  function automatic logic [31:0] upper_address(int upper, logic [26:0] index, bit format);
    return txc_ref_model::miss_address({txc_ref_model::cache_upper(2'(upper), format), index}, format);
  endfunction

  // True when the taps of the packet decode to the same texels from both blocks
  function automatic bit same_texels(logic [511:0] packet, logic [31:0] first, logic [31:0] second, bit format);
    int texel;
    for (int t = 0; t < 16; t++) begin
      texel = 4 * packet[31 * t + 2 +: 2] + packet[31 * t +: 2];
      if (txc_ref_model::decode_texel(memory.block(first), format, texel) !==
          txc_ref_model::decode_texel(memory.block(second), format, texel))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The cases that cost the fewest errors where the upper bits are lost come
  // first, so that a run which stops at its error limit still shows each.
  task automatic upper_cases();
    logic [511:0] packet;
    logic [26:0]  block;
    logic [31:0]  addresses[$];

    set_format(2, BC1);
    set_format(4, BC3);
    set_format(5, BC3);
    set_upper(2, 3);
    set_upper(4, 1);
    set_upper(5, 3);
    l2_min_latency = 10;
    l2_max_latency = 20;

    // 3 GiB as BC1 and 2 GiB as BC3. Slots 4 and 5 differ only in upper bit
    // 1, which a BC3 address does not hold, so they share the line.
    recent_misses.delete();
    send(stimulus.single_block_quad('0, 2));
    send(stimulus.single_block_quad('0, 4));
    send(stimulus.single_block_quad('0, 5));
    wait_idle(5);
    addresses = {32'hC000_0000, 32'h8000_0000};
    expect_misses(addresses, "index 0 at 3 GiB as BC1 and 2 GiB as BC3");

    for (int round = 0; round < 2; round++) begin
      block = stimulus.random_block();
      set_upper(4, 1 - round);
      set_upper(5, 3 - round);
      recent_misses.delete();
      send(stimulus.single_block_quad(block, 4 + round));
      send(stimulus.single_block_quad(block, 5 - round), 2 * round);
      wait_idle(5);
      addresses = {upper_address(1 - round, block, BC3)};
      expect_misses(addresses, "one block through two BC3 slots whose upper bits differ in bit 1");
    end

    // Block index 0 at 1 GiB and at 0, two lines of one set. The two quads
    // read the same texels, so each beat shows which block it came from.
    set_format(0, BC1);
    set_upper(0, 0);
    set_upper(2, 1);
    invalidate();
    wait_idle(5);
    packet = stimulus.single_block_quad('0, 2);
    if (memory.block(32'h4000_0000) === memory.block(32'h0) ||
        same_texels(packet, 32'h4000_0000, 32'h0, BC1))
      fail("blocks at 0 and 1 GiB give the same texels, so the case proves nothing");
    recent_misses.delete();
    send(packet);
    send(stimulus.through_slot(packet, 0));
    wait_idle(5);
    addresses = {32'h4000_0000, 32'h0000_0000};
    expect_misses(addresses, "index 0 with upper bits 1 and 0");
    recent_misses.delete();
    send(stimulus.through_slot(packet, 0));
    send(stimulus.through_slot(packet, 2));
    send(stimulus.through_slot(packet, 0), 3);
    wait_idle(5);
    addresses.delete();
    expect_misses(addresses, "index 0 again through both slots");

    // Upper bits changed between two quads of one slot in flight, with no
    // invalidate between them
    for (int round = 0; round < 4; round++) begin
      block = stimulus.random_block();
      set_upper(2, round);
      recent_misses.delete();
      send(stimulus.single_block_quad(block, 2));
      set_upper(2, (round + 1) % 4);
      send(stimulus.single_block_quad(block, 2));
      set_upper(2, round);
      send(stimulus.single_block_quad(block, 2));
      wait_idle(5);
      addresses = {upper_address(round, block, BC1), upper_address((round + 1) % 4, block, BC1)};
      expect_misses(addresses, "upper bits changed between quads in flight");
    end
  endtask

  // Configuration packets between quads in flight
  task automatic test_config();
    texture_t    textures[2];
    block_list_t alias_blocks;
    int          kind;
    int          gap;
    logic [26:0] block;
    int          slot;
    logic [31:0] address;
    logic [127:0] contents;
    logic [31:0] addresses[$];
    int          latencies[4];
    longint      upper_writes;

    // Every invalidate stands for a texture update, so a line kept over an
    // invalidate returns old contents and fails the compare.
    update_on_invalidate = 1'b1;
    l2_min_latency = 10;
    l2_max_latency = 60;
    stray_fills = 1'b1;
    stray_percent = 30;
    textures[0] = stimulus.make_texture(stimulus.random_below(128), 4, 2, 1);
    textures[1] = stimulus.make_texture(stimulus.random_below(128), 2, 4, 6);
    stimulus.make_pool(24, stimulus.random_below(128), 8, 4);

    // Configuration packets first after reset
    set_format(1, BC3);
    set_format(6, BC1);
    send(stimulus.bilinear_quad(textures[0]));
    send(stimulus.bilinear_quad(textures[1]));
    wait_idle(5);

    // Replays "Invalidate clear ahead of a pending tag write" from Protocol
    // model findings. The second fill of X carries the updated contents, so a
    // tag written back after the clear shows as old texels. Sets 0 and 127,
    // the ends of the tag walk, are tried on purpose.
    latencies = '{1, 4, 12, 40};
    for (int round = 0; round < 12; round++) begin
      int set;
      set = (round % 3 == 0) ? 0 : (round % 3 == 1) ? 127 : stimulus.random_below(128);
      l2_min_latency = latencies[round / 3];
      l2_max_latency = latencies[round / 3];
      slot = (round % 2 == 0) ? 1 : 6;
      block = stimulus.block_index(stimulus.random_tag(), set, stimulus.random_below(4));
      address = txc_ref_model::miss_address(block, model.slot_format[slot]);
      contents = memory.block(address);
      recent_misses.delete();
      addresses.delete();
      send(stimulus.single_block_quad(block, slot));
      invalidate();
      send(stimulus.single_block_quad(block, slot));
      wait_idle(5);
      addresses.push_back(address);
      addresses.push_back(address);
      expect_misses(addresses, "miss on both sides of an invalidate");
      if (memory.block(address) === contents)
        fail("contents of X unchanged over the invalidate");
    end
    wait_idle(5);

    upper_cases();

    // One index read through a slot whose format flips
    for (int b = 0; b < 4; b++)
      alias_blocks.push_back(stimulus.block_index(stimulus.random_tag(), stimulus.random_below(128), b));
    for (int q = 0; q < 12; q++) begin
      set_format(3, q % 2);
      send(stimulus.spread_quad(alias_blocks, 3));
      send(stimulus.spread_quad(alias_blocks, 3));
    end
    wait_idle(5);

    // Invalidates while fills are pending, back to back and before a quad
    for (int q = 0; q < 20; q++) begin
      send(stimulus.pool_quad(stimulus.random_range(1, 4), stimulus.random_below(8)));
      send(stimulus.bilinear_quad(textures[stimulus.random_below(2)]));
      if (q % 4 == 0)
        invalidate();
      if (q % 7 == 3) begin
        invalidate();
        invalidate();
      end
      if (q % 5 == 2)
        ignored_operation();
    end
    wait_idle(5);
    invalidate();
    wait_idle(20);

    // Every slot and every operation, with the upper bits of all slots
    // rewritten back to back halfway through
    upper_writes = model.upper_writes;
    for (int q = 0; q < 260; q++) begin
      kind = stimulus.random_below(100);
      gap = random_gap(80, 30);
      if (kind < 30)
        send(stimulus.pool_quad(stimulus.random_range(1, 6), stimulus.random_below(8)), gap);
      else if (kind < 55)
        send(stimulus.bilinear_quad(textures[stimulus.random_below(2)], stimulus.random_below(8)), gap);
      else if (kind < 65)
        send(stimulus.spread_quad(alias_blocks, stimulus.random_below(8)), gap);
      else if (kind < 76)
        set_format(stimulus.random_below(8), stimulus.random_below(2), gap);
      else if (kind < 82)
        set_upper(stimulus.random_below(8), stimulus.random_below(4), gap);
      else if (kind < 88)
        invalidate(gap);
      else
        ignored_operation(gap);
      if (q == 130)
        for (int s = 0; s < 8; s++)
          set_upper(s, stimulus.random_below(4));
    end
    wait_idle(40);

    if (model.invalidates < 10 || model.ignored_operations < 10)
      fail("too few invalidates or ignored operations reached");
    if (model.upper_writes - upper_writes < 16)
      fail($sformatf("only %0d upper-bit packets in the mixed stream", model.upper_writes - upper_writes));
  endtask

  // Random tex_ready patterns against hits and misses
  task automatic test_backpressure();
    texture_t textures[2];
    int       percents[4];
    int       kind;

    percents = '{80, 50, 20, 95};
    split_formats();
    spread_uppers();
    l2_min_latency = 1;
    l2_max_latency = 16;
    textures[0] = stimulus.make_texture(stimulus.random_below(128), 6, 6, stimulus.random_below(4));
    textures[1] = stimulus.make_texture(stimulus.random_below(128), 6, 6, 4 + stimulus.random_below(4));
    stimulus.make_pool(32, stimulus.random_below(128), 10, 4);

    for (int phase = 0; phase < 9; phase++) begin
      ready_percent = 100;
      ready_period = 0;
      if (phase < 4)
        ready_percent = percents[phase];
      else
        ready_period = phase - 2;
      for (int q = 0; q < 60; q++) begin
        kind = stimulus.random_below(10);
        if (kind < 6)
          send(stimulus.bilinear_quad(textures[stimulus.random_below(2)]), random_gap(90, 5));
        else if (kind < 9)
          send(stimulus.pool_quad(stimulus.random_range(1, 5), stimulus.random_below(8)), random_gap(90, 5));
        else
          send(stimulus.new_block_quad(stimulus.random_below(8)));
      end
      wait_idle(4);
    end

    // A long stall with requests still offered, so that every queue fills
    ready_percent = 100;
    ready_period = 0;
    for (int q = 0; q < 200; q++)
      send(stimulus.chance(80) ? stimulus.bilinear_quad(textures[stimulus.random_below(2)])
                               : stimulus.new_block_quad(stimulus.random_below(8)));
    run_cycles(20);
    ready_low_left = 300;
    wait_idle(20);
  endtask

  // Resets in mid-traffic on cycles where the chosen channels would transfer
  function automatic void reset_traffic(int count);
    for (int q = 0; q < count; q++)
      if (stimulus.chance(60))
        send(stimulus.pool_quad(stimulus.random_range(2, 6), stimulus.random_below(8)));
      else
        send(stimulus.new_block_quad(stimulus.random_below(8)));
  endfunction

  task automatic reset_on(bit [2:0] mask, int length, bit offer_during);
    longint limit;
    reset_mask = mask;
    reset_length = length;
    reset_armed = 1'b1;
    reset_fired = 1'b0;
    limit = cycle + 3000;
    while (!reset_fired && cycle < limit) begin
      if (request_queue.size() < 4)
        reset_traffic(8);
      run_cycle();
    end
    if (!reset_fired) begin
      reset_armed = 1'b0;
      fail($sformatf("no cycle found where channels %b would all transfer", mask));
      return;
    end

    if (offer_during)
      send(stimulus.new_block_quad(stimulus.random_below(8)));
    while (reset_left > 0)
      run_cycle();
    if (!offer_during)
      send(stimulus.new_block_quad(stimulus.random_below(8)));
    wait_walk();
    if (request_queue.size() != 0 || offering)
      fail("request offered over reset not taken when req_ready rose");
  endtask

  // Replays "L2 keeps its misses across reset" from Protocol model findings.
  // The L2 discards the held fill of A on reset, but copies of it arrive in
  // the first reset cycle and in the first cycle after. Both must be dropped,
  // or head control later writes A into the line of B.
  task automatic reset_with_held_fill();
    logic [26:0] first;
    logic [26:0] second;
    logic [31:0] addresses[$];
    longint      early_before;

    wait_idle(5);
    first = stimulus.random_block();
    second = same_set_block(first, 18'h3C3C3);
    l2_hold = 1'b1;
    recent_misses.delete();
    send(stimulus.single_block_quad(first, 0));
    while (recent_misses.size() == 0)
      run_cycle();
    held_block = l2_queue[0].data;

    early_before = reset_fills + stray_sent;
    early_fills = 1'b1;
    reset_block(4);
    run_cycle();
    early_fills = 1'b0;
    if (reset_fills + stray_sent != early_before + 2)
      fail($sformatf("%0d fills driven around the reset, 2 intended", reset_fills + stray_sent - early_before));
    wait_walk();

    // B misses in the set of A, and the L2 answers only after B's miss
    recent_misses.delete();
    send(stimulus.single_block_quad(second, 0));
    while (recent_misses.size() == 0)
      run_cycle();
    l2_hold = 1'b0;
    wait_idle(10);
    addresses.push_back(txc_ref_model::miss_address(second, BC1));
    expect_misses(addresses, "miss after reset");
  endtask

  task automatic test_reset();
    longint invalidates_before;

    flush_on_reset = 1'b1;
    stray_after_reset = 1'b1;
    l2_min_latency = 1;
    l2_max_latency = 4;
    random_formats();
    spread_uppers();
    stimulus.make_pool(40, stimulus.random_below(128), 12, 4);

    reset_with_held_fill();

    reset_on(3'b111, 4, 1'b1);
    reset_traffic(30);
    wait_idle(5);
    reset_on(3'b100, 1, 1'b0);
    wait_idle(5);
    reset_on(3'b010, 2, 1'b1);
    wait_idle(5);
    l2_min_latency = 3;
    l2_max_latency = 8;
    reset_on(3'b001, 1, 1'b0);
    wait_idle(5);

    // Again during the tag walk
    reset_traffic(20);
    run_cycles(30);
    reset_block(3);
    run_cycles(40);
    reset_block(2);
    send(stimulus.new_block_quad(stimulus.random_below(8)));
    wait_walk();

    // During the tag clear of an invalidate
    invalidates_before = model.invalidates;
    reset_traffic(10);
    invalidate();
    reset_traffic(10);
    while (model.invalidates == invalidates_before)
      run_cycle();
    run_cycles(stimulus.random_range(20, 40));
    reset_block(1);
    send(stimulus.new_block_quad(stimulus.random_below(8)));
    wait_walk();

    random_formats();
    spread_uppers();
    reset_traffic(60);
    wait_idle(30);

    if (resets < 8)
      fail($sformatf("only %0d resets reached", resets));
  endtask

  // A full latency FIFO behind one outstanding miss, and the miss credits
  task automatic test_fifo();
    texture_t    texture;
    logic [26:0] block;
    longint      taken_before;
    longint      taken;
    longint      last_change;
    int          low_run;
    bit          early_drop;
    int          capacity;
    int          behind;
    logic [26:0] first;
    logic [26:0] second;
    logic [31:0] addresses[$];

    // With 8 decoders every pass reaches a write cycle alone and takes a
    // whole FIFO word, so the FIFO holds half as many quads.
    capacity = (decoders >= 16) ? 128 : 64;
    behind = 0;
    texture = stimulus.make_texture(stimulus.random_below(128), 8, 4, 2);
    l2_min_latency = 1;
    l2_max_latency = 10;
    warm_texture(texture);
    wait_idle(10);

    // One missing quad, then single-pass hits while the L2 holds the fill.
    // The front end may stall for a cycle or two on the miss itself, so only
    // a drop of req_ready that lasts counts.
    for (int round = 0; round < 2; round++) begin
      l2_hold = 1'b1;
      taken_before = requests_taken;
      if (round == 0)
        send(stimulus.new_block_quad(2));
      else
        send(stimulus.four_bank_quad(2));
      for (int q = 0; q < 180; q++)
        send(stimulus.bilinear_quad(texture));

      low_run = 0;
      early_drop = 1'b0;
      taken = requests_taken;
      last_change = cycle;
      while (cycle - last_change < 40) begin
        run_cycle();
        if (requests_taken > taken_before && offering && req_ready !== 1'b1) begin
          low_run++;
          if (low_run > 3 && requests_taken - taken_before <= capacity && !early_drop) begin
            early_drop = 1'b1;
            fail($sformatf("req_ready low with %0d quads taken behind the miss", requests_taken - taken_before - 1));
          end
        end
        else
          low_run = 0;
        if (requests_taken != taken)
          last_change = cycle;
        taken = requests_taken;
      end
      taken = requests_taken - taken_before;
      $display("NOTE %0d quads taken behind the miss with its fill held", taken - 1);
      if (taken <= capacity)
        fail($sformatf("only %0d quads taken behind one outstanding miss, %0d expected", taken - 1, capacity));
      if (round == 0)
        behind = int'(taken) - 1;
      l2_hold = 1'b0;
      wait_idle(10);
    end

    // Replays "Tag write of a missing pass that stays" from Protocol model
    // findings, with the FIFO path full. Hits to X fill the path while its
    // fill is held, and Y misses in the same set behind them. The number of
    // hits is swept up to the count that makes req_ready fall, so that in some
    // round Y is the first pass to find the path full. The path holds one pass
    // more or less depending on how passes pair up in the FIFO, so every count
    // starts on an even and on an odd cycle.
    for (int round = 0; round < 34; round++) begin
      int count;
      count = behind - 16 + round / 2;
      first = stimulus.random_block();
      second = same_set_block(first, 18'h2D2D2);
      l2_hold = 1'b1;
      recent_misses.delete();
      while (cycle % 2 != round % 2)
        run_cycle();
      send(stimulus.single_block_quad(first, 2));
      for (int q = 0; q < count; q++)
        send(stimulus.single_block_quad(first, 2));
      send(stimulus.single_block_quad(second, 2));
      wait_quiet(40);
      l2_hold = 1'b0;
      wait_idle(4);
      addresses.delete();
      addresses.push_back(txc_ref_model::miss_address(first, BC1));
      addresses.push_back(txc_ref_model::miss_address(second, BC1));
      expect_misses(addresses, $sformatf("miss behind %0d hits on a full FIFO path", count));
    end

    // The same finding with the miss queue full. X and 31 more misses take
    // every credit, two missing passes wait in the miss queue, and Y misses
    // behind them in the set of X.
    first = stimulus.random_block();
    second = same_set_block(first, 18'h2D2D2);
    l2_hold = 1'b1;
    recent_misses.delete();
    addresses.delete();
    send(stimulus.single_block_quad(first, 2));
    addresses.push_back(txc_ref_model::miss_address(first, BC1));
    for (int q = 0; q < 33; q++) begin
      block = stimulus.block_index(stimulus.random_tag(), (first[8:2] + 1 + q) % 128, stimulus.random_below(4));
      send(stimulus.single_block_quad(block, 2));
      addresses.push_back(txc_ref_model::miss_address(block, BC1));
    end
    send(stimulus.single_block_quad(second, 2));
    addresses.push_back(txc_ref_model::miss_address(second, BC1));
    wait_quiet(60);
    if (l2_queue.size() != 32)
      fail($sformatf("%0d misses outstanding before Y, 32 expected", l2_queue.size()));
    l2_hold = 1'b0;
    wait_idle(10);
    expect_misses(addresses, "miss behind a full miss queue");

    // Forty missing quads against thirty-two credits
    l2_hold = 1'b1;
    for (int q = 0; q < 40; q++)
      send(stimulus.new_block_quad(stimulus.random_below(8)));
    taken = misses_seen;
    last_change = cycle;
    while (cycle - last_change < 60) begin
      run_cycle();
      if (misses_seen != taken)
        last_change = cycle;
      taken = misses_seen;
    end
    $display("NOTE %0d misses outstanding with the L2 held", l2_queue.size());
    if (l2_queue.size() != 32)
      fail($sformatf("%0d misses outstanding with the L2 held, 32 expected", l2_queue.size()));
    l2_hold = 1'b0;
    wait_idle(10);

    // Hits to lines whose fills are outstanding
    l2_min_latency = 60;
    l2_max_latency = 90;
    for (int q = 0; q < 20; q++) begin
      block = stimulus.random_block();
      send(stimulus.single_block_quad(block, 2));
      send(stimulus.bilinear_quad(texture));
      send(stimulus.single_block_quad(block, 2));
      send(stimulus.pair_quad(block, stimulus.random_texture_block(texture), 2));
    end
    wait_idle(20);
  endtask

  // Lone misses, hits at once behind a miss to their line, and hits whose
  // line a later miss evicts
  task automatic test_order();
    texture_t    texture;
    logic [26:0] block;
    logic [26:0] other;
    logic [26:0] fresh;
    int          latency;
    int          latencies[4];
    logic [26:0] blocks[3];
    logic [31:0] addresses[$];
    int          first_set;

    latencies = '{1, 2, 7, 45};

    // Replays "Pass behind a tag write compared against old tags" from
    // Protocol model findings. X and Y fill an empty set, Z evicts X, and the
    // quad naming X follows Z back to back, so it misses again. The gap ahead
    // of Y and of Z runs from 0 to 4 cycles. Without a gap all four quads are
    // back to back. From 2 cycles on, the tags of X and Y are written before
    // Z compares, which is the state the finding starts from.
    first_set = stimulus.random_below(128);
    for (int round = 0; round < 20; round++) begin
      l2_min_latency = latencies[round % 4];
      l2_max_latency = latencies[round % 4];
      blocks[0] = stimulus.block_index(stimulus.random_tag(), (first_set + round) % 128, round % 4);
      blocks[1] = same_set_block(blocks[0], 18'h00F0F);
      blocks[2] = same_set_block(blocks[0], 18'h0F0F0);
      recent_misses.delete();
      addresses.delete();
      for (int q = 0; q < 4; q++) begin
        send(stimulus.single_block_quad(blocks[q % 3], 0), (q == 1 || q == 2) ? round / 4 : 0);
        addresses.push_back(txc_ref_model::miss_address(blocks[q % 3], BC1));
      end
      wait_idle(4);
      expect_misses(addresses, "pass behind the tag write that evicts its block");
    end

    texture = stimulus.make_texture(stimulus.random_below(128), 4, 4, 5);
    set_format(5, BC3);

    // Lone missing quads followed by idle cycles
    for (int l = 0; l < 4; l++) begin
      l2_min_latency = latencies[l];
      l2_max_latency = latencies[l];
      lone_quad(stimulus.new_block_quad(stimulus.random_below(8)), latency);
      lone_quad(stimulus.four_bank_quad(stimulus.random_below(8)), latency);
      lone_quad(stimulus.conflict_quad(2, stimulus.random_below(8)), latency);
      lone_quad(stimulus.bank_quad(stimulus.random_below(4), stimulus.chance(50), stimulus.random_below(8)), latency);
    end

    // Replays "FIFO-path flag registered from the current cycle" from Protocol
    // model findings. Two hits follow a miss to their line with fill latencies
    // of 1 to 16, so that in some round the first hit enters the FIFO as the
    // miss leaves the head. The miss leaves the head several cycles after its
    // fill arrives, so the gap ahead of the first hit runs to 8 cycles past
    // the latency.
    for (int fill_latency = 1; fill_latency <= 16; fill_latency++)
      for (int gap = 0; gap <= fill_latency + 8; gap++) begin
        l2_min_latency = fill_latency;
        l2_max_latency = fill_latency;
        block = stimulus.random_block();
        wait_idle(4);
        send(stimulus.single_block_quad(block, 0));
        send(stimulus.single_block_quad(block, 0), gap);
        send(stimulus.single_block_quad(block, 0));
      end
    wait_idle(4);

    // A hit at once behind a miss to the same line
    for (int q = 0; q < 16; q++) begin
      l2_min_latency = latencies[q % 4];
      l2_max_latency = latencies[q % 4];
      block = stimulus.random_block();
      wait_idle(4);
      send(stimulus.single_block_quad(block, q % 8));
      send(stimulus.single_block_quad(block, q % 8));
      send(stimulus.pair_quad(block, stimulus.random_block(), q % 8));
      send(stimulus.single_block_quad(block, q % 8), stimulus.random_range(0, 3));
    end
    wait_idle(4);

    // Refills over valid victims. The hit to the old block queues behind a
    // slow miss, so the fill that evicts its line arrives before it reads.
    warm_texture(texture);
    wait_idle(4);
    l2_long_latency = 40;
    for (int q = 0; q < 24; q++) begin
      block = stimulus.random_texture_block(texture);
      other = {block[26:9] ^ 18'h2A5A5, block[8:0]};
      fresh = {block[26:9] ^ 18'h15A5A, block[8:0]};
      l2_min_latency = 1;
      l2_max_latency = 2;
      send(stimulus.single_block_quad(other, 5));
      wait_idle(2);
      if (q % 2 == 0) begin
        l2_slow_next = 1;
        send(stimulus.new_block_quad(5));
      end
      send(stimulus.single_block_quad(block, 5));
      send(stimulus.single_block_quad(fresh, 5));
      send(stimulus.single_block_quad(block, 5));
      send(stimulus.single_block_quad(other, 5));
      wait_idle(2);
      warm_texture(texture);
      wait_idle(2);
    end

    // A hit behind a miss to another line of its set
    for (int q = 0; q < 16; q++) begin
      block = stimulus.random_texture_block(texture);
      l2_min_latency = latencies[q % 4];
      l2_max_latency = latencies[q % 4];
      send(stimulus.single_block_quad({block[26:9] + 18'd77, block[8:0]}, 5));
      send(stimulus.single_block_quad(block, 5));
      send(stimulus.bilinear_quad(texture));
    end
    wait_idle(20);
  endtask

  // DRAIN OF THE FIFO PATH
  texture_t stream_textures[2];
  int       held_cycles;              // request offered and not taken

  // Missing blocks go to the sets that the stream textures leave free, so
  // that no texture line is evicted and every later hit stays a hit.
  function automatic logic [26:0] spare_block();
    return stimulus.block_index(stimulus.random_tag(), (stream_textures[0].base[8:2] + 96 + stimulus.random_below(32)) % 128,
                                stimulus.random_below(4));
  endfunction

  // Two blocks of one bank from tiles two blocks apart
  function automatic logic [511:0] two_pass_quad(texture_t texture);
    int block_x;
    int block_y;
    block_x = stimulus.random_below(2 * texture.tiles_x);
    block_y = stimulus.random_below(2 * texture.tiles_y);
    return stimulus.pair_quad(stimulus.texture_block(texture, block_x, block_y),
                              stimulus.texture_block(texture, (block_x + 2) % (2 * texture.tiles_x), block_y),
                              texture.slot);
  endfunction

  // One request offered in every cycle
  task automatic stream_step(int replay_percent);
    texture_t texture;
    while (request_queue.size() < 4) begin
      texture = stream_textures[stimulus.random_below(2)];
      if (stimulus.chance(replay_percent))
        send(two_pass_quad(texture));
      else
        send(stimulus.bilinear_quad(texture));
    end
    if (offering && req_ready !== 1'b1)
      held_cycles++;
    run_cycle();
  endtask

  task automatic stream_until(longint last, int replay_percent);
    while (cycle < last)
      stream_step(replay_percent);
  endtask

  // One quad in every spacing misses a block of its own, and the rest hit.
  // The rate is taken over whole spacings, from the beat ahead of the
  // first quad of the phase to the beat of its last.
  task automatic isolated_misses(int spacing, int misses, int latency);
    longint first;
    longint misses_before;
    int     count;
    int     sent;
    int     rate;

    l2_min_latency = latency;
    l2_max_latency = latency;
    clear_phase();
    stream_until(cycle + 300, 0);
    first = quads_taken + request_queue.size();
    misses_before = misses_seen;
    count = spacing * misses;
    sent = 0;

    // Missing quad in the middle of each spacing
    while (sent < count) begin
      while (request_queue.size() < 4 && sent < count) begin
        if (sent % spacing == spacing / 2)
          send(stimulus.single_block_quad(spare_block(), stream_textures[0].slot));
        else
          send(stimulus.bilinear_quad(stream_textures[stimulus.random_below(2)]));
        sent++;
      end
      run_cycle();
    end
    while (beats_seen < first + count)
      stream_step(0);
    rate = int'(longint'(count) * 1000 / (beat_edge[first + count - 1] - beat_edge[first - 1]));
    wait_idle(20);

    report_rule($sformatf("one miss in every %0d quads", spacing), phase_count, phase_worst);
    $display("NOTE %0d quads per thousand cycles over %0d quads with one in every %0d missing, %0d misses filled after %0d cycles",
             rate, count, spacing, misses_seen - misses_before, latency);
    if (misses_seen - misses_before != misses)
      fail($sformatf("%0d misses in the phase with one miss in every %0d quads, %0d expected",
                     misses_seen - misses_before, spacing, misses));
  endtask

  // A warm hit stream at one quad a cycle meets misses. After the last fill
  // every one-pass hit must be back at the hit latency, however long the
  // stream runs.
  task automatic test_drain();
    longint fills_before;
    longint fill_edge;
    longint window_beats;
    longint window_edge;
    int     rate;
    int     latencies[8];
    int     count;
    int     slot;
    longint taken_target;

    split_formats();
    stream_textures[0] = stimulus.make_texture(stimulus.random_below(128), 8, 8, 1);
    stream_textures[1] = stimulus.make_texture(stream_textures[0].base[8:2] + 32, 8, 8, 6);
    l2_min_latency = 4;
    l2_max_latency = 12;
    warm_texture(stream_textures[0]);
    warm_texture(stream_textures[1]);
    wait_idle(20);

    // One miss, filled 100 cycles after it is sent
    clear_phase();
    stream_until(cycle + 300, 0);
    l2_slow_next = 1;
    l2_long_latency = 100;
    fills_before = fills_sent;
    send(stimulus.single_block_quad(spare_block(), 1));
    while (fills_sent == fills_before)
      stream_step(0);
    fill_edge = last_fill_edge;
    held_cycles = 0;
    stream_until(fill_edge + 500, 0);
    $display("NOTE req_ready low for %0d cycles of the drain after the fill at edge %0d", held_cycles, fill_edge);
    window_beats = beats_seen;
    window_edge = cycle;
    stream_until(fill_edge + 10100, 0);
    rate = int'((beats_seen - window_beats) * 1000 / (cycle - window_edge));
    wait_idle(20);
    report_rule("one miss filled after 100 cycles", phase_count, phase_worst);
    $display("NOTE %0d quads per thousand cycles in the stream from 500 to 10100 cycles after the fill, the last quad in %0d cycles",
             rate, last_latency);
    if (phase_count[TAKEN_BEHIND_FILL] < 50)
      fail($sformatf("only %0d hits queued behind the miss", phase_count[TAKEN_BEHIND_FILL]));
    if (phase_count[TAKEN_JUDGED] < 9000)
      fail($sformatf("only %0d hits judged after the fill", phase_count[TAKEN_JUDGED]));
    if (rate < 900)
      fail($sformatf("%0d quads per thousand cycles after the drain", rate));

    // Several misses in a row, some replayed, with two-pass hits in the
    // stream until the last fill
    latencies = '{100, 60, 25, 8, 2, 100, 40, 12};
    clear_phase();
    for (int round = 0; round < 8; round++) begin
      stream_until(cycle + 100, 10);
      l2_min_latency = latencies[round];
      l2_max_latency = latencies[round] + round;
      count = 2 + round % 3;
      slot = stream_textures[round % 2].slot;
      taken_target = requests_taken + request_queue.size();
      for (int m = 0; m < count; m++) begin
        case ((round + m) % 3)
          0: send(stimulus.single_block_quad(spare_block(), slot));
          1: send(stimulus.pair_quad(spare_block(), stimulus.random_texture_block(stream_textures[round % 2]), slot));
          default: send(stimulus.pair_quad(spare_block(), spare_block(), slot));
        endcase
        if (m % 2 == 0)
          send(two_pass_quad(stream_textures[round % 2]));
        taken_target += (m % 2 == 0) ? 2 : 1;
      end
      while (requests_taken < taken_target || fill_owed())
        stream_step(20);
      stream_until(cycle + 600, 0);
    end
    wait_idle(20);
    report_rule("misses in a row with two-pass quads", phase_count, phase_worst);
    if (phase_count[TAKEN_JUDGED] < 3000 || phase_count[TAKEN_BEHIND_FILL] < 200)
      fail($sformatf("only %0d hits judged and %0d behind a fill", phase_count[TAKEN_JUDGED], phase_count[TAKEN_BEHIND_FILL]));

    // Isolated misses under steady traffic
    isolated_misses(200, 20, 100);
    isolated_misses(1000, 5, 100);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    tex_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    decoders = 16;
    void'($value$plusargs("decoders=%d", decoders));
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;

    stimulus = new(txc_memory::mix(64'(seed) ^ 64'h5DEE_CE66_D1CE_4E5B));
    memory = new(txc_memory::mix(64'(seed) + 64'h7F4A_7C15));
    model = new(memory);

    request_queue.delete();
    offering = 1'b0;
    gap_left = -1;
    offer_edge = 0;
    l2_queue.delete();
    l2_min_latency = 1;
    l2_max_latency = 8;
    l2_long_percent = 0;
    l2_long_latency = 100;
    l2_hold = 1'b0;
    l2_slow_next = 0;
    fill_is_real = 1'b0;
    stray_fills = 1'b0;
    stray_percent = 0;
    stray_after_reset = 1'b0;
    early_fills = 1'b0;
    held_block = '0;
    update_on_invalidate = 1'b0;
    ready_percent = 100;
    ready_low_left = 0;
    ready_period = 0;
    reset_left = 0;
    reset_armed = 1'b0;
    reset_mask = '0;
    reset_length = 1;
    reset_fired = 1'b0;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    flush_on_reset = 1'b0;
    since_release = 0;
    ready_seen = 1'b0;
    cycle = 0;
    invalidate_edge = -1000;
    progress_edge = 0;
    errors = 0;
    last_latency = 0;
    requests_taken = 0;
    quads_taken = 0;
    beats_seen = 0;
    misses_seen = 0;
    quarter_misses = '{0, 0, 0, 0};
    fills_sent = 0;
    stray_sent = 0;
    reset_fills = 0;
    stall_cycles = 0;
    resets = 0;
    max_outstanding = 0;
    last_fill_edge = -1000;
    replays_in_flight = 0;
    ready_dropped = 1'b0;
    ready_drop_edge = 0;
    foreach (rule_count[k]) begin
      rule_count[k] = 0;
      rule_worst[k] = 0;
    end
    clear_phase();
    rule_violations = 0;
    tex_stalled = 1'b0;
    stalled_data = '0;
    stalled_quad = '0;
    cycle_limit = 60000;
    stall_limit = 2000;

    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    setup_done = 1'b1;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none

    reset_block(8);
    wait_walk();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "misses":       test_misses();
      "conflicts":    test_conflicts();
      "config":       test_config();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "fifo":         test_fifo();
      "order":        test_order();
      "drain":        test_drain();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(30);
    finish_run();
  end

endmodule

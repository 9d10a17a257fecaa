`timescale 1ns / 1ps

module tds_core_tb;
  import tds_model_pkg::*;

  // PINS
  logic        rx_clk;
  logic        rx_rst_n;
  logic [5:0]  hit_valid;
  logic [15:0] hit_word [PORTS];
  logic        req_valid;
  logic [6:0]  req_band;
  logic [5:0]  req_phi;
  logic [11:0] req_bcid;
  logic        req_bcr;
  logic        clk_core;
  logic        core_rst_n;
  logic [29:0] link_word [LINKS];
  logic        pclk;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tds_core dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .hit0_valid (hit_valid[0]),
    .hit0_word  (hit_word[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_word  (hit_word[1]),
    .hit2_valid (hit_valid[2]),
    .hit2_word  (hit_word[2]),
    .hit3_valid (hit_valid[3]),
    .hit3_word  (hit_word[3]),
    .hit4_valid (hit_valid[4]),
    .hit4_word  (hit_word[4]),
    .hit5_valid (hit_valid[5]),
    .hit5_word  (hit_word[5]),
    .req_valid  (req_valid),
    .req_band   (req_band),
    .req_phi    (req_phi),
    .req_bcid   (req_bcid),
    .req_bcr    (req_bcr),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .link0_word (link_word[0]),
    .link1_word (link_word[1]),
    .link2_word (link_word[2]),
    .link3_word (link_word[3]),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  string   test_name;
  int      seed;
  realtime core_period;
  realtime rx_period;
  realtime pclk_period;
  realtime rx_offset;
  realtime pclk_offset;
  bit      core_run;
  bit      rx_run;
  bit      pclk_run;
  realtime rx_slip;
  tds_model model;

  int      failures;
  int      checks;
  int      link_failures;
  bit      link_check_on;
  int      reset_edges;

  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int n);
    return (n <= 1) ? 0 : int'(random_word() % n);
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures == 1) $display("BENCH FAIL");
    $error("%t %s", $realtime, text);
  endtask

  // CLOCKS
  task automatic run_core_clock();
    clk_core = 0;
    #(core_period * 0.3);
    forever begin
      #(core_period / 2) clk_core = 1;
      #(core_period / 2) clk_core = 0;
      while (!core_run) #(core_period / 2);
    end
  endtask

  // A slip lengthens one low phase of rx_clk, which moves its phase against clk_core.
  task automatic run_rx_clock();
    rx_clk = 0;
    #(rx_offset);
    forever begin
      #(rx_period / 2) rx_clk = 1;
      #(rx_period / 2) rx_clk = 0;
      while (!rx_run) #(rx_period / 2);
      if (rx_slip > 0) begin
        #(rx_slip);
        rx_slip = 0;
      end
    end
  endtask

  task automatic run_pclk();
    pclk = 0;
    #(pclk_offset);
    forever begin
      while (!pclk_run) #(pclk_period / 2);
      #(pclk_period / 2) pclk = 1;
      #(pclk_period / 2) pclk = 0;
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_crossings(int crossings);
    longint target;
    target = model.k + crossings;
    while (model.k < target || !model.started) @(posedge clk_core);
  endtask

  task automatic wait_number(int low, int high);
    while (predicted_number(model.k) < low || predicted_number(model.k) > high) wait_crossings(1);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // RESET TRACKING
  realtime core_fall_time;
  realtime core_rise_time;
  realtime presetn_rise_time;
  int      rx_since_rx_release;
  int      rx_since_core_release;

  realtime core_edge_time;
  realtime rx_edge_time;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;
  always @(posedge presetn) presetn_rise_time = $realtime;
  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge rx_clk) rx_edge_time = $realtime;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) rx_since_rx_release <= 0;
    else if (rx_since_rx_release < 1000) rx_since_rx_release <= rx_since_rx_release + 1;
    if (!core_rst_n) rx_since_core_release <= 0;
    else if (rx_since_core_release < 1000) rx_since_core_release <= rx_since_core_release + 1;
  end

  // REQUEST STIMULUS
  bit      requests_on;
  int      request_rate;        // percent at each allowed position
  bit [3:0] request_positions;
  int      mismatch_rate;
  int      band_pool [$];
  bit      band_rotate;
  bit      bcr_plan [longint];
  int      bcr_period;
  longint  bcr_anchor;
  int      misaligned_pending;
  longint  bcr_at_edge;

  // A core reset drops every planned req_bcr, since crossings are counted afresh.
  always @(negedge core_rst_n) begin
    bcr_plan.delete();
    bcr_at_edge = -1;
    misaligned_pending = 0;
  end

  // Edge of the first req_bcr after core reset, if one is planned.
  function automatic longint first_bcr_edge();
    longint first;
    if (!model.started || model.locked) return -1;
    if (bcr_at_edge >= 0) return bcr_at_edge;
    first = -1;
    foreach (bcr_plan[c]) if (c > model.k && (first < 0 || c < first)) first = c;
    if (first < 0) return -1;
    return model.next_start_edge() + 4 * (first - model.k - 1);
  endfunction

  function automatic bit bcr_planned(longint crossing);
    if (bcr_plan.exists(crossing)) return 1;
    if (bcr_period > 0 && crossing > bcr_anchor && (crossing - bcr_anchor) % bcr_period == 0) return 1;
    return 0;
  endfunction

  function automatic void plan_list(output bit plan [$]);
    plan.delete();
    for (int j = 1; j <= 8; j++) plan.push_back(bcr_planned(model.k + j));
  endfunction

  function automatic int predicted_number(longint crossing);
    bit plan [$];
    plan_list(plan);
    return model.number_of(crossing, plan);
  endfunction

  function automatic int pool_entry(int index);
    int value;
    value = 0;
    foreach (band_pool[i]) if (i == index) value = band_pool[i];
    return value;
  endfunction

  task automatic drive_requests();
    bit next_start;
    longint group;
    int position;
    longint lock_edge;
    req_valid = 0;
    req_bcr = 0;
    req_band = 7'(random_word());
    req_phi = 6'(random_word());
    req_bcid = 12'(random_word());
    if (!core_rst_n || !model.running) return;

    next_start = model.next_edge_is_start();
    lock_edge = first_bcr_edge();
    if (bcr_at_edge == model.cycle + 1) begin
      req_bcr = 1;
      bcr_at_edge = -1;
    end
    if (!model.started) return;
    group = next_start ? model.k + 1 : model.k;
    position = next_start ? 0 : int'((model.cycle + 1 - model.last_start) % 4);

    if (next_start && bcr_planned(model.k + 1) && model.locked) req_bcr = 1;
    if (next_start && bcr_plan.exists(model.k + 1) && !model.locked) req_bcr = 1;
    if (!next_start && misaligned_pending > 0 && model.locked && random_below(3) == 0) begin
      req_bcr = 1;
      misaligned_pending--;
    end

    if (!requests_on || band_pool.size() == 0) return;

    // no request from b - 11 until the phase set by the first req_bcr has settled
    if (lock_edge >= 0 && model.cycle + 1 >= lock_edge - 11 && !model.undefined_requests) return;
    if (model.locked && group < model.defined_from && !model.undefined_requests) return;
    if (!request_positions[position] || random_below(100) >= request_rate) return;
    begin
      int centre;
      int latency;
      int orbit;
      int band;
      int pool_size;
      longint pick;
      latency = model.hyp[0].latency;
      if (model.hyp[0].latency_edge >= 0) latency = model.hyp[0].latency_reg;
      orbit = model.hyp[0].orbit;
      centre = modulo(longint'(predicted_number(group + 1)) - latency - 2, orbit);
      pool_size = band_pool.size();
      if (band_rotate) pick = (group * 4 + position) % pool_size;
      else pick = random_below(pool_size);
      band = pool_entry(int'(pick));
      req_valid = 1;
      req_band = 7'(band);
      req_bcid = 12'(centre);
      if (random_below(100) < mismatch_rate) req_bcid = 12'(modulo(centre + 1 + random_below(orbit - 1), orbit));
    end
  endtask

  // HIT STIMULUS
  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FLOOD = 2;

  int      port_mode [PORTS];
  int      hit_rate [PORTS];
  int      strip_pool [PORTS][$];
  bit      port_paused [PORTS];
  bit      hits_paused;
  bit      duplicate_window;
  int      late_pending [PORTS];
  int      strict_late_pending [PORTS];
  int      fifth_pending [PORTS];
  longint  first_crossing [PORTS];
  logic [15:0] first_word [PORTS];
  longint  flood_crossing [PORTS];
  logic [15:0] flood_word [PORTS];
  int      hit_kind [PORTS];
  real     hit_window_low [PORTS];
  real     hit_window_high [PORTS];
  longint  hits_sent [PORTS];
  longint  flood_sent [PORTS];
  longint  flood_first_cycle [PORTS];
  longint  flood_last_cycle [PORTS];
  int      back_pending [PORTS];
  longint  sure_sent;
  longint  late_sent;
  longint  fifth_sent;
  longint  hits_withheld;

  // Outcome of a tag for every arrival crossing that the window allows.
  function automatic bit tag_outcome(int tag, realtime sampled, real low, real high, output longint outcome);
    longint first_edge;
    longint last_edge;
    bit have;
    have = 0;
    outcome = -3;
    first_edge = longint'($ceil((sampled + low * core_period - model.last_start_time) / core_period - 1.0e-6));
    last_edge = longint'($floor((sampled + high * core_period - model.last_start_time) / core_period + 1.0e-6));
    if (first_edge < 0) return 0;
    for (longint n = first_edge; n <= last_edge; n++) begin
      longint x;
      longint y;
      longint result;
      x = model.k + n / 4;
      result = -1;
      for (int j = 0; j < 7; j++) begin
        y = x - j;
        if (y < 0) return 0;
        if (predicted_number(y) % 8 == tag) begin
          result = y;
          break;
        end
      end
      if (!have) begin
        outcome = result;
        have = 1;
      end else if (result != outcome) begin
        return 0;
      end
    end
    return have;
  endfunction

  function automatic bit hits_allowed();
    if (!core_rst_n || !rx_rst_n || !core_run || !rx_run || hits_paused) return 0;
    if (!model.started || model.k < 1 || model.since_release < 16) return 0;
    // The FIFO reopens a few cycles after a reset of either side; 32 rx_clk cycles are allowed.
    if (rx_since_rx_release < 32 || rx_since_core_release < 32) return 0;
    if (!model.numbers_agree()) return 0;
    // Hits for crossings before the one that the first req_bcr starts are undefined.
    if (first_bcr_edge() >= 0) return 0;
    if (model.locked && model.k < model.lock_crossing) return 0;
    return 1;
  endfunction

  function automatic int unread_strip(int port);
    for (int attempt = 0; attempt < 20; attempt++) begin
      int strip;
      bit used;
      strip = random_below(128);
      used = 0;
      foreach (strip_pool[port][i]) if (strip_pool[port][i] == strip) used = 1;
      if (!used) return strip;
    end
    return -1;
  endfunction

  function automatic logic [15:0] random_hit(int port, int tag);
    int strip;
    if (strip_pool[port].size() == 0 || random_below(10) == 0) strip = random_below(128);
    else strip = strip_pool[port][random_below(strip_pool[port].size())];
    return {7'(strip), 6'(random_below(64)), 3'(tag)};
  endfunction

  // FIFO REOPENING PROBE
  // After an rx reset alone, with clk_core running, the FIFO takes hits again at a fixed rx_clk
  // edge, counted from the first edge after rx_rst_n rises (edge 1): the two-stage release
  // synchronizer ends the reset at edge 2, the release count runs four cycles (edges 3 to 6),
  // the stop flag falls at edge 7 (both sides have cleared long before), passes the flag's own
  // two-flop synchronizer (edges 8 and 9) and the hold register (edge 10). The hit sampled at
  // edge 10 is the first taken; the one sampled at edge 9 is lost. The interface bounds the
  // reopening by 32 cycles; the exact edge follows from the specification's structure, and a
  // release through one stage or three moves it. The probe sends both, on strips that a band
  // reads and that no other hit of the port touches nearby, so a lost hit that is taken shows
  // in a MASK bit and a taken hit that is lost is missed.
  localparam int REOPEN_EDGE = 10;
  bit      reopen_probe;
  int      probes_sent;
  int      probe_strip [PORTS];

  // LOSS PROBE AND SCRIPTED HITS
  // loss_probe sends one hit that must be lost on every port at the next falling rx_clk edge, on
  // a quiet strip that a band reads, as the reopening probe does. scripted_hits sends the words in
  // scripted_word on the marked ports at the next falling edge, also as hits that must be lost,
  // whatever the state of the clocks.
  bit      loss_probe;
  bit [PORTS-1:0] scripted_hits;
  logic [15:0] scripted_word [PORTS];
  int      scripted_sent;

  function automatic bit strip_quiet(int port, int strip, longint crossing);
    for (longint c = crossing - 4; c <= crossing + 2; c++) begin
      if (c < 0 || c > model.k) continue;
      for (int i = 0; i < model.store.count[port][c % RING]; i++)
        if (int'(model.store.hits[port][c % RING][i][12:6]) == strip) return 0;
    end
    return 1;
  endfunction

  task automatic drive_probe(realtime sampled, bit lost);
    longint crossing;
    crossing = model.crossing_at(sampled);
    if (crossing < 1) return;
    for (int p = 0; p < PORTS; p++) begin
      int tag;
      int strip;
      longint outcome;
      tag = predicted_number(crossing) % 8;
      if (!tag_outcome(tag, sampled, 2.0, 9.0, outcome) || outcome != crossing) begin
        fail($sformatf("probe of port %0d: the arrival crossing is not determined", p));
        continue;
      end
      strip = -1;
      for (int attempt = 0; attempt < 40 && strip < 0; attempt++) begin
        int pick;
        pick = strip_pool[p][random_below(strip_pool[p].size())];
        if (strip_quiet(p, pick, crossing) && (lost || pick != probe_strip[p])) strip = pick;
      end
      if (strip < 0) begin
        fail($sformatf("probe of port %0d: no quiet strip", p));
        continue;
      end
      hit_valid[p] = 1;
      hit_word[p] = {7'(strip), 6'(1 + random_below(63)), 3'(tag)};
      hit_kind[p] = lost ? HIT_LOST : HIT_SURE;
      hit_window_low[p] = 2.0;
      hit_window_high[p] = 9.0;
      probe_strip[p] = strip;
      probes_sent++;
    end
  endtask

  task automatic drive_hits();
    realtime sampled;
    longint crossing;
    bit allowed;
    sampled = $realtime + rx_period / 2;
    allowed = hits_allowed();
    for (int p = 0; p < PORTS; p++) begin
      hit_valid[p] = 0;
      hit_word[p] = 16'(random_word());
      hit_kind[p] = HIT_SURE;
      hit_window_low[p] = 2.0;
      hit_window_high[p] = 7.0;
    end
    if (reopen_probe && rx_rst_n && core_rst_n && rx_run && core_run && model.started && model.numbers_agree()
        && rx_since_rx_release + 1 >= REOPEN_EDGE - 1 && rx_since_rx_release + 1 <= REOPEN_EDGE) begin
      drive_probe(sampled, rx_since_rx_release + 1 < REOPEN_EDGE);
      return;
    end
    if (loss_probe) begin
      loss_probe = 0;
      if (rx_rst_n && core_rst_n && rx_run && core_run && model.started && model.numbers_agree()) drive_probe(sampled, 1);
      else fail("loss probe: the FIFOs or the crossing numbers are not ready");
      return;
    end
    if (|scripted_hits) begin
      for (int p = 0; p < PORTS; p++) begin
        if (!scripted_hits[p]) continue;
        hit_valid[p] = 1;
        hit_word[p] = scripted_word[p];
        hit_kind[p] = HIT_LOST;
        scripted_hits[p] = 0;
        scripted_sent++;
      end
      return;
    end
    if (!allowed) return;
    crossing = model.crossing_at(sampled);
    if (crossing < 1) return;

    for (int p = 0; p < PORTS; p++) begin
      int tag;
      longint outcome;
      if (port_paused[p] || port_mode[p] == MODE_OFF) continue;
      tag = predicted_number(crossing) % 8;

      // Around a reset only hits whose loss cannot be seen are sent: copies of a
      // hit already placed, or hits on strips that no band reads.
      if (duplicate_window) begin
        if (first_crossing[p] == crossing) begin
          hit_valid[p] = 1;
          hit_word[p] = first_word[p];
          hit_kind[p] = HIT_DUPLICATE;
        end else if (random_below(100) < hit_rate[p] && tag_outcome(tag, sampled, 2.0, 7.0, outcome)
                     && outcome == crossing) begin
          int strip;
          strip = unread_strip(p);
          if (strip >= 0) begin
            hit_valid[p] = 1;
            hit_word[p] = {7'(strip), 6'(random_below(64)), 3'(tag)};
            hit_kind[p] = HIT_DUPLICATE;
          end
        end
        continue;
      end

      if (port_mode[p] == MODE_FLOOD) begin
        hit_window_high[p] = 20.0;
        if (!tag_outcome(tag, sampled, 2.0, 20.0, outcome) || outcome != crossing) begin
          hits_withheld++;
          continue;
        end
        if (flood_crossing[p] != crossing) begin
          flood_crossing[p] = crossing;
          flood_word[p] = random_hit(p, tag);
        end
        hit_valid[p] = 1;
        hit_word[p] = flood_word[p];
        hit_kind[p] = HIT_FLOOD;
        continue;
      end

      if (strict_late_pending[p] > 0) begin
        int late_tag;
        late_tag = (predicted_number(crossing + 2) + 1) % 8;
        if (tag_outcome(late_tag, sampled, 2.75, 6.25, outcome) && outcome == -1) begin
          hit_valid[p] = 1;
          hit_word[p] = random_hit(p, late_tag);
          hit_window_low[p] = 2.75;
          hit_window_high[p] = 6.25;
          strict_late_pending[p]--;
          late_sent++;
          continue;
        end
      end

      if (late_pending[p] > 0) begin
        bit found;
        found = 0;
        for (int t = 0; t < 8 && !found; t++) begin
          if (tag_outcome(t, sampled, 2.0, 7.0, outcome) && outcome == -1) begin
            hit_valid[p] = 1;
            hit_word[p] = random_hit(p, t);
            late_pending[p]--;
            late_sent++;
            found = 1;
          end
        end
        if (found) continue;
      end

      if (fifth_pending[p] > 0) begin
        int old_tag;
        old_tag = predicted_number(crossing - 1) % 8;
        if (tag_outcome(old_tag, sampled, 2.0, 7.0, outcome) && outcome == crossing - 1) begin
          hit_valid[p] = 1;
          hit_word[p] = random_hit(p, old_tag);
          fifth_pending[p]--;
          fifth_sent++;
          continue;
        end
      end

      // on time, but tagged for a crossing two to six back
      if (back_pending[p] > 0) begin
        int back;
        int old_tag;
        back = 2 + random_below(5);
        old_tag = predicted_number(crossing - back) % 8;
        if (tag_outcome(old_tag, sampled, 2.0, 7.0, outcome) && outcome == crossing - back) begin
          hit_valid[p] = 1;
          hit_word[p] = random_hit(p, old_tag);
          back_pending[p]--;
          sure_sent++;
          continue;
        end
      end

      if (random_below(100) >= hit_rate[p]) continue;
      if (!tag_outcome(tag, sampled, 2.0, 7.0, outcome) || outcome < 0) begin
        hits_withheld++;
        continue;
      end
      hit_valid[p] = 1;
      hit_word[p] = random_hit(p, tag);
      sure_sent++;
      if (first_crossing[p] != outcome) begin
        first_crossing[p] = outcome;
        first_word[p] = hit_word[p];
      end
    end
  endtask

  always @(negedge rx_clk) if (model != null) drive_hits();

  always @(posedge rx_clk) begin
    if (model != null && rx_rst_n && core_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (hit_valid[p]) begin
          hit_t h;
          h.port = p;
          h.word = hit_word[p];
          h.sampled = $realtime;
          h.window_low = hit_window_low[p];
          h.window_high = hit_window_high[p];
          h.kind = hit_kind[p];
          model.hit_sampled(h);
          hits_sent[p]++;
          if (hit_kind[p] == HIT_FLOOD) begin
            flood_sent[p]++;
            if (flood_first_cycle[p] < 0) flood_first_cycle[p] = model.cycle;
            flood_last_cycle[p] = model.cycle;
          end
        end
      end
    end
  end

  // CORE SIDE
  longint result_frames;
  longint count_from;
  longint count_to;

  always @(posedge clk_core) begin
    if (model != null) begin
      model.step($realtime, core_rst_n, req_valid, req_band, req_phi, req_bcid, req_bcr);
      if (!core_rst_n && reset_edges < 100) reset_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (model != null) begin
      check_links();
      drive_requests();
    end
  end

  task automatic check_links();
    logic [29:0] seen [LINKS];
    bit fits;
    if (reset_edges < 3) return;
    foreach (seen[l]) seen[l] = link_word[l];
    foreach (seen[l]) if ($isunknown(seen[l])) begin
      fail($sformatf("link %0d word is unknown after reset", l));
      return;
    end
    if (!core_rst_n) begin
      foreach (seen[l]) if (seen[l] != '0) fail($sformatf("link %0d not idle during core reset", l));
      return;
    end
    checks++;
    fits = model.check_links(seen);
    if (!fits) begin
      link_failures++;
      failures++;
      if (failures == 1) $display("BENCH FAIL");
      if (link_failures <= 12) begin
        foreach (seen[l]) $display("    link %0d seen %08h expected %08h (word %0d of %h)", l, seen[l], model.hyp[0].words[l],
                                   model.hyp[0].send_index - 1, model.hyp[0].sending[l]);
        $error("%t link words differ at cycle %0d (crossing %0d, %0d hypotheses)", $realtime, model.cycle, model.k, model.hyp.size());
      end
    end
    if (model.started && model.cycle == model.last_start && model.k >= count_from && model.k < count_to)
      foreach (seen[l]) if (seen[l][29:28] == 2'b01) result_frames++;
  endtask

  // APB
  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_EITHER = 2;
  localparam int APB_AUTO = 3;

  int      apb_pending_id;
  bit      apb_pending;
  int      apb_transfers;
  int      apb_errors_seen;
  realtime apb_start_time;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input int mode = APB_AUTO);
    bit refused;
    bit reset_low_all;
    int id;
    int cycles;
    realtime t0;
    realtime t1;
    int expect_mode;

    refused = apb_refused(write, addr, data);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? data : 32'(random_word());
    @(posedge pclk);
    t0 = $realtime;
    apb_start_time = t0;
    id = 0;
    if (write && !refused && mode != APB_ERROR && !apb_pending) id = model.write_begin(addr, data, 1);
    if (!write) model.read_begin(addr);
    @(negedge pclk);
    apb_enable = 1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!apb_ready && cycles < 100);
    t1 = $realtime;
    read_data = apb_rdata;
    error = apb_slverr;
    apb_transfers++;
    if (error) apb_errors_seen++;
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;

    // expected response
    reset_low_all = !core_rst_n && core_fall_time < t0 && core_rise_time < core_fall_time;
    expect_mode = mode;
    if (mode == APB_AUTO) begin
      expect_mode = APB_OK;
      if (core_fall_time >= t0 - 2 * pclk_period && core_fall_time <= t1) expect_mode = APB_EITHER;
      if (core_rise_time >= t0 - 2 * pclk_period - 10 * core_period && core_rise_time <= t1) expect_mode = APB_EITHER;
      if (presetn_rise_time > t0 - 6 * pclk_period) expect_mode = APB_EITHER;
      if (reset_low_all || apb_pending || !core_run) expect_mode = APB_ERROR;
    end
    if (refused) expect_mode = APB_ERROR;
    if (!apb_ready && cycles >= 100) fail($sformatf("APB 0x%03h got no response in 100 pclk cycles", addr));
    if (cycles > 64 && core_run) fail($sformatf("APB 0x%03h took %0d pclk cycles with clk_core running", addr, cycles));
    if (expect_mode == APB_OK && error) fail($sformatf("APB %s 0x%03h ended with PSLVERR", write ? "write" : "read", addr));
    if (expect_mode == APB_ERROR && !error) fail($sformatf("APB %s 0x%03h data %08h ended without PSLVERR", write ? "write" : "read", addr, data));

    if (id != 0) begin
      if (core_fall_time >= t0 - pclk_period && core_fall_time <= t1) model.write_outcome(id, 0, 0);
      else model.write_outcome(id, 1, !error);
    end
    if (!write) begin
      model.read_end(!error && core_run, read_data);
      while (model.read_open && core_run) @(posedge clk_core);
    end
  endtask

  task automatic apb_write_reg(logic [11:0] addr, logic [31:0] data, int mode = APB_AUTO);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, addr, data, unused, error, mode);
  endtask

  task automatic apb_read_reg(logic [11:0] addr, output logic [31:0] data, input int mode = APB_AUTO);
    bit error;
    apb_transfer(0, addr, 0, data, error, mode);
  endtask

  task automatic apb_check(logic [11:0] addr);
    logic [31:0] unused;
    apb_read_reg(addr, unused);
  endtask

  task automatic check_counters();
    // undefined requests leave the request counters undefined
    if (model.undefined_requests) return;
    for (int p = 0; p < PORTS; p++) begin
      apb_check(ADDR_FIFO_DROP + 12'(4 * p));
      apb_check(ADDR_FIFTH_DROP + 12'(4 * p));
      apb_check(ADDR_LATE_DROP + 12'(4 * p));
      apb_check(ADDR_PARITY + 12'(4 * p));
    end
    for (int a = ADDR_REQ_DROP; a <= ADDR_OVERFLOW; a += 4) apb_check(12'(a));
    apb_check(ADDR_STATUS);
  endtask

  always @(posedge pclk) begin
    if (presetn && apb_start_time > 0) begin
      if ($isunknown(apb_ready) || $isunknown(apb_slverr)) fail("APB response is unknown");
      else if (apb_ready && !(apb_sel && apb_enable)) fail("apb_ready outside an access phase");
    end
  end


  // CONFIGURATION
  int band_first_of [BANDS];

  task automatic configure_bands(int count, bit with_disabled);
    band_pool.delete();
    for (int p = 0; p < PORTS; p++) strip_pool[p].delete();
    for (int b = 0; b < count; b++) begin
      int first;
      int port;
      port = b % PORTS;
      case (b / PORTS)
        0: first = 128 * port + 16 * random_below(7);
        1: first = (port < 5) ? 128 * port + 120 : 752;
        default: first = 128 * port + random_below(113);
      endcase
      if (first > 752) first = 752;
      band_first_of[b] = first;
      apb_write_reg(ADDR_BAND + 12'(4 * b), {16'b0, 1'b1, 5'b0, 10'(first)});
      band_pool.push_back(b);
      for (int s = first; s < first + 16; s++) strip_pool[s / 128].push_back(s % 128);
    end
    if (with_disabled) begin
      apb_write_reg(ADDR_BAND + 12'(4 * 100), {16'b0, 1'b0, 5'b0, 10'd300});
      band_pool.push_back(100);
    end
  endtask

  task automatic configure_thresholds(bit ascending);
    int value;
    value = 0;
    for (int t = 1; t < 16; t++) begin
      if (ascending) value = value + 1 + random_below(4);
      else value = random_below(64);
      if (value > 63) value = 63;
      apb_write_reg(ADDR_THRESHOLD + 12'(4 * t), 32'(value));
    end
  endtask

  task automatic full_load(bit on);
    requests_on = on;
    request_rate = 100;
    request_positions = 4'hF;
    band_rotate = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = on ? MODE_RANDOM : MODE_OFF;
      hit_rate[p] = 100;
    end
  endtask

  task automatic light_load(int hit_percent, int request_percent);
    requests_on = 1;
    request_rate = request_percent;
    request_positions = 4'hF;
    band_rotate = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_RANDOM;
      hit_rate[p] = hit_percent;
    end
  endtask

  task automatic quiet();
    requests_on = 0;
    for (int p = 0; p < PORTS; p++) port_mode[p] = MODE_OFF;
  endtask

  // Assert the core reset for a number of cycles, away from the clock edges.
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #(core_period * 0.1);
    core_rst_n = 0;
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.3);
    core_rst_n = 1;
  endtask

  task automatic rx_reset(int cycles);
    @(negedge rx_clk);
    core_rst_n = core_rst_n;
    rx_rst_n = 0;
    repeat (cycles) @(posedge rx_clk);
    #(rx_period * 0.3);
    rx_rst_n = 1;
  endtask

  // Bring the block up after a core reset: lock the phase and load the bands.
  task automatic start_core(int bands, int latency, int orbit, bit with_disabled);
    bcr_plan.delete();
    // clear of the 16 cycles in which the core side refuses transfers
    while (!model.started || model.since_release < 24) @(posedge clk_core);
    if (latency != 100) apb_write_reg(ADDR_LATENCY, 32'(latency));
    if (orbit != 3564) apb_write_reg(ADDR_ORBIT, 32'(orbit));
    wait_crossings(10);
    bcr_plan[model.k + 10] = 1;
    configure_bands(bands, with_disabled);
  endtask

  // LANE USE
  // The lanes are not seen at the ports, so the model predicts which lane serves each request
  // (taken in turn from the lane pointer) and counts the groups whose frames matched the links.
  // Every lane must carry requests, and some group's lanes must wrap from lane 4 to lane 0, so
  // that its lane order differs from its rank order and the framer's rank queueing picks the
  // links. With every_start, groups of four results must start at each of the five lanes.
  task automatic check_lane_use(bit every_start);
    string counts;
    counts = "";
    for (int l = 0; l < LANES; l++)
      counts = {counts, $sformatf(" lane %0d: %0d requests, %0d groups started (%0d of four)", l,
                                  model.lane_requests[l], model.group_starts[l], model.full_group_starts[l])};
    $display("lane use:%s; %0d groups reordered", counts, model.reordered_groups);
    $display("FIGURE lanes_used %0d", model.lanes_used());
    $display("FIGURE group_start_lanes %0d", model.full_start_lanes());
    $display("FIGURE reordered_groups %0d", model.reordered_groups);
    if (model.lanes_used() < LANES) fail($sformatf("only %0d of %0d lanes carried a checked request", model.lanes_used(), LANES));
    if (model.reordered_groups == 0) fail("no checked group had its lanes out of rank order");
    if (every_start && model.full_start_lanes() < LANES)
      fail($sformatf("groups of four started at only %0d of %0d lanes", model.full_start_lanes(), LANES));
  endtask

  // RUNS
  task automatic test_workload();
    longint full_start;
    longint full_end;
    realtime full_start_time;
    realtime full_end_time;
    realtime idle_start_time;
    logic [31:0] status;

    start_core(12, 100, 3564, 0);
    configure_thresholds(1);
    full_load(1);
    wait_crossings(150);
    full_start = model.k;
    count_from = full_start + 1;
    count_to = count_from + 500;
    full_start_time = $realtime;
    wait_crossings(500);
    full_end_time = $realtime;
    full_end = model.k;
    check_counters();
    full_load(0);
    wait_crossings(300);
    apb_read_reg(ADDR_STATUS, status);
    if (status[13:8] != 6'h3F) fail($sformatf("stores not asleep after the idle stretch (STATUS %08h)", status));
    idle_start_time = $realtime;
    wait_crossings(100);
    check_counters();
    $display("FIGURE bands_per_kcrossing %0d", result_frames * 1000 / (count_to - count_from));
    $display("FIGURE request_latency_cycles %0d", model.hyp[0].latency_seen);
    $display("FIGURE full_start_ns %0d", longint'(full_start_time));
    $display("FIGURE full_end_ns %0d", longint'(full_end_time));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_time));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (result_frames * 1000 / (count_to - count_from) < 4000) fail("fewer than four bands per crossing at full load");
    check_lane_use(1);
  endtask

  task automatic test_orbit();
    int latencies [3] = '{8, 100, 255};
    longint wrap;
    start_core(12, 8, 3564, 0);
    configure_thresholds(1);
    // every req_bcr lands on the crossing that wraps anyway
    bcr_period = 3564;
    bcr_anchor = model.lock_crossing - 1;
    for (int i = 0; i < 3; i++) begin
      wrap = model.lock_crossing + 3564 * (i + 1);
      if (i > 0) begin
        quiet();
        wait_crossings(10);
        apb_write_reg(ADDR_LATENCY, 32'(latencies[i]));
        wait_crossings(5);
      end
      quiet();
      while (model.k < wrap - latencies[i] - 40) wait_crossings(1);
      full_load(1);
      mismatch_rate = 10;
      while (model.k < wrap + 12) wait_crossings(1);
      light_load(60, 70);
      while (model.k < wrap + latencies[i] + 12) wait_crossings(1);
      quiet();
      if (predicted_number(wrap) != 0) fail($sformatf("crossing %0d did not wrap", wrap));
      check_counters();
    end
    wait_crossings(20);
  endtask

  // Lock the phase with a first req_bcr at the given phase of a crossing, with
  // requests at every edge up to b - 12.
  task automatic lock_at_phase(int latency, int phase);
    longint planned;
    bcr_plan.delete();
    while (!model.started || model.since_release < 24) @(posedge clk_core);
    apb_write_reg(ADDR_LATENCY, 32'(latency));
    configure_bands(12, 0);
    light_load(40, 100);
    wait_crossings(8);
    planned = model.next_start_edge() + 4 * 12 + phase;
    bcr_at_edge = planned;
    while (!model.locked) @(posedge clk_core);
    if (model.lock_edge != planned) fail($sformatf("first req_bcr at edge %0d, planned for %0d", model.lock_edge, planned));
    $display("%t first req_bcr at edge %0d, phase %0d, crossing %0d starts at edge %0d",
             $realtime, model.lock_edge, phase, model.lock_crossing, model.lock_edge + 4);
    while (model.k < model.defined_from + 20) wait_crossings(1);
  endtask

  task automatic test_groups();
    lock_at_phase(20, 2 + seed % 2);

    // requests at every position, bcr with a request, mismatches, realignments
    full_load(1);
    mismatch_rate = 30;
    for (int i = 0; i < 6; i++) begin
      bcr_plan[model.k + 10 + random_below(20)] = 1;
      misaligned_pending += 1;
      wait_crossings(40);
    end
    request_rate = 70;
    for (int i = 0; i < 4; i++) begin
      request_positions = 4'(1 << i) | 4'(random_word());
      wait_crossings(30);
    end
    quiet();
    wait_crossings(30);
    check_counters();
    check_lane_use(1);
  endtask

  task automatic test_first_bcr();
    int phases [4] = '{0, 2, 3, 1};
    int latencies [4] = '{8, 20, 60, 13};
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        quiet();
        core_reset(8 + random_below(4));
      end
      lock_at_phase(latencies[round], phases[round]);
      light_load(40, 80);
      mismatch_rate = 20;
      wait_crossings(30);
      check_counters();
    end
    quiet();
    wait_crossings(10);
  endtask

  // Two realignments whose REALIGNED windows overlap, with a LATENCY change between them.
  task automatic test_realign();
    longint first;
    start_core(12, 100, 3564, 0);
    light_load(40, 90);
    while (model.k < model.defined_from + 10) wait_crossings(1);
    for (int round = 0; round < 2; round++) begin
      first = model.k + 10;
      bcr_plan[first] = 1;
      wait_crossings(15);
      apb_write_reg(ADDR_LATENCY, (round == 0) ? 12 : 100);
      while (model.k < first + 40) wait_crossings(1);
      bcr_plan[model.k + 5] = 1;
      $display("%t realignments at crossings %0d and %0d, LATENCY %0d between them", $realtime,
               first + 1, model.k + 6, (round == 0) ? 12 : 100);
      wait_crossings(130);
      check_counters();
    end
    quiet();
    wait_crossings(10);
  endtask

  task automatic check_all_registers();
    apb_check(ADDR_ID);
    apb_check(ADDR_CONTROL);
    apb_check(ADDR_LATENCY);
    apb_check(ADDR_ORBIT);
    for (int t = 1; t < 16; t++) apb_check(ADDR_THRESHOLD + 12'(4 * t));
    for (int b = 0; b < BANDS; b++) apb_check(ADDR_BAND + 12'(4 * b));
    check_counters();
  endtask

  // CORE RESET WITH PCLK STOPPED
  // Three transfers follow a core reset that pclk saw, so the last one, a write of BAND_5, leaves
  // the APB request odd. The next core reset falls while pclk is low, pclk sees it at one rising
  // edge and then stops until well after the reset. No transfer may be carried out when pclk runs
  // again: band 5 stays disabled, its requests are counted in BAND_DISABLED, and every register
  // reads its reset value.
  task automatic core_reset_pclk_stopped();
    quiet();
    wait_crossings(4);
    core_reset(8 + random_below(4));
    while (!model.started || model.since_release < 24) @(posedge clk_core);
    apb_check(ADDR_ID);
    apb_check(ADDR_BAND + 12'(4 * 5));
    apb_write_reg(ADDR_BAND + 12'(4 * 5), 32'h0000_80D2);
    wait_pclk(10);

    @(negedge pclk);
    #(pclk_period * (0.1 + 0.1 * random_below(4)));
    core_rst_n = 0;
    fork
      begin
        repeat (9) @(posedge clk_core);
        #(core_period * 0.3);
        core_rst_n = 1;
      end
      begin
        @(posedge pclk);
        pclk_run = 0;
      end
    join
    wait_core(20 + random_below(61));
    pclk_run = 1;
    $display("%t pclk runs again after the core reset", $realtime);

    band_pool.delete();
    band_pool.push_back(5);
    requests_on = 1;
    request_rate = 100;
    request_positions = 4'hF;
    wait_crossings(40);
    requests_on = 0;
    wait_crossings(4);
    check_all_registers();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    start_core(12, 100, 3564, 0);
    full_load(1);
    wait_crossings(150 + random_below(50));
    for (int round = 0; round < 2; round++) begin
      #(core_period * (0.1 + 0.37 * random_below(7)));
      core_rst_n = 0;
      wait_core(8 + random_below(4));
      @(negedge pclk);
      #(pclk_period * 0.1 * random_below(5));
      core_rst_n = 1;
      @(posedge pclk);
      // transfer started in the first pclk cycle after the reset ends
      apb_transfer(1, ADDR_THRESHOLD + 12'(4 * (5 + round)), 32'(33 + round), value, error, APB_EITHER);
      $display("%t access right after core reset ended with PSLVERR %0d", $realtime, error);
      bcr_plan.delete();
      bcr_plan[model.k + 10] = 1;
      apb_write_reg(ADDR_BAND + 12'(4 * 0), {16'b0, 1'b1, 5'b0, 10'(band_first_of[0])});
      apb_write_reg(ADDR_BAND + 12'(4 * 1), {16'b0, 1'b1, 5'b0, 10'(band_first_of[1])});
      apb_check(ADDR_THRESHOLD + 12'(4 * (5 + round)));
      wait_crossings(60);
      configure_bands(12, 0);
      wait_crossings(120);
      check_counters();
    end
    core_reset_pclk_stopped();
    quiet();
    wait_crossings(10);
  endtask

  // RX RESET RIGHT AFTER A FIFO WRITE
  // The loss probe is sampled at one rx_clk edge and written into the FIFOs at the next, and
  // rx_rst_n falls before the next clk_core edge, the given fraction of the way to it. The core
  // side has seen no edge since the write, so the reset must take the word out of the FIFO. While
  // the reset is held, rx_clk slips so that its rising edge follows that of clk_core by the given
  // part of a period (none for 0). Without a probe the reset comes at the same place.
  task automatic rx_reset_after_write(bit probe, real fraction, real phase);
    realtime gap;
    realtime shift;
    @(posedge rx_clk);
    loss_probe = probe;
    @(posedge rx_clk);
    @(posedge rx_clk);
    gap = core_edge_time + core_period - $realtime;
    #(gap * fraction);
    rx_rst_n = 0;
    repeat (3) @(posedge rx_clk);
    if (phase > 0) begin
      shift = phase * core_period - (rx_edge_time - core_edge_time);
      while (shift < 0) shift += core_period;
      rx_slip = shift;
    end
    repeat (6) @(posedge rx_clk);
    #(rx_period * 0.3);
    rx_rst_n = 1;
    $display("%t rx reset %.2f ns after a FIFO write, %.2f ns before the next clk_core edge%s", $realtime,
             gap * fraction, gap * (1.0 - fraction), probe ? ", probes sent" : "");
  endtask

  // HITS WHILE CLK_CORE IS STOPPED
  // Bands 0 to 3 read the first 16 strips of ports 0 to 3, and each is requested in every group.
  // With clk_core stopped, each of these ports takes one to three hits of the current crossing,
  // the first at strip 2 with charge 20, and rx_rst_n empties the FIFOs before clk_core runs
  // again. No hit may reach a frame or a counter.
  task automatic rx_reset_core_stopped(int latency);
    int count [4];
    int tag;
    for (int p = 0; p < 4; p++) apb_write_reg(ADDR_BAND + 12'(4 * p), 32'h8000 | 32'(128 * p));
    band_pool.delete();
    for (int p = 0; p < 4; p++) band_pool.push_back(p);
    requests_on = 1;
    request_rate = 100;
    request_positions = 4'hF;
    band_rotate = 1;
    for (int p = 0; p < PORTS; p++) port_mode[p] = MODE_OFF;
    wait_crossings(latency + 6);

    @(negedge clk_core);
    core_run = 0;
    @(negedge clk_core);
    tag = predicted_number(model.k) % 8;
    scripted_sent = 0;
    foreach (count[p]) count[p] = 1 + random_below(3);
    repeat (1 + random_below(4)) @(posedge rx_clk);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (i >= count[p]) continue;
        if (i == 0) scripted_word[p] = {7'd2, 6'd20, 3'(tag)};
        else scripted_word[p] = {7'(random_below(16)), 6'(1 + random_below(63)), 3'(tag)};
        scripted_hits[p] = 1;
      end
      @(posedge rx_clk);
    end
    repeat (1 + random_below(4)) @(posedge rx_clk);
    #(rx_period * 0.25);
    rx_rst_n = 0;
    repeat (9) @(posedge rx_clk);
    #(rx_period * 0.3);
    rx_rst_n = 1;
    repeat (1 + random_below(30)) @(posedge rx_clk);
    core_run = 1;
    $display("%t clk_core resumes after %0d hits taken while it stood and an rx reset", $realtime, scripted_sent);
    if (scripted_sent != count.sum()) fail($sformatf("%0d hits sent while clk_core stood, %0d planned", scripted_sent, count.sum()));
    wait_crossings(latency + 8);
    requests_on = 0;
    wait_crossings(4);
  endtask

  task automatic test_rx_reset();
    int  latency;
    real phases [6] = '{0.1, 0.26, 0.42, 0.58, 0.74, 0.9};
    real fractions [3] = '{0.25, 0.5, 0.75};
    start_core(12, 30, 3564, 0);
    full_load(1);
    wait_crossings(60);
    for (int round = 0; round < 3; round++) begin
      duplicate_window = 1;
      wait_core(10 + random_below(4));
      reopen_probe = 1;
      rx_reset(8 + random_below(3));
      wait_core(2);
      duplicate_window = 0;
      wait_crossings(60);
      reopen_probe = 0;
    end
    if (probes_sent != 3 * 2 * PORTS) fail($sformatf("%0d reopening probes sent, %0d planned", probes_sent, 3 * 2 * PORTS));
    check_counters();

    // core reset with rx_clk stopped
    full_load(0);
    wait_crossings(1);
    full_load(1);
    duplicate_window = 1;
    wait_core(3);
    @(negedge rx_clk);
    rx_run = 0;
    wait_core(5);
    duplicate_window = 0;
    core_reset(8);
    wait_core(40);
    rx_run = 1;
    $display("%t rx_clk resumes in crossing %0d", $realtime, model.k);
    start_core(12, 30, 3564, 0);
    wait_crossings(120);
    check_counters();

    // hits written into the FIFOs in the clk_core cycle in which rx_rst_n falls
    latency = 8 + random_below(8);
    apb_write_reg(ADDR_LATENCY, 32'(latency));
    wait_crossings(10);
    probes_sent = 0;
    for (int round = 0; round <= 6; round++) begin
      duplicate_window = 1;
      wait_core(10 + random_below(4));
      rx_reset_after_write(round > 0, fractions[round % 3], (round < 6) ? phases[round] : 0.0);
      wait_core(2);
      duplicate_window = 0;
      wait_crossings(12);
    end
    if (probes_sent != 6 * PORTS) fail($sformatf("%0d loss probes sent, %0d planned", probes_sent, 6 * PORTS));
    wait_crossings(latency + 4);
    check_counters();

    rx_reset_core_stopped(latency);
    check_counters();
    quiet();
    wait_crossings(10);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    int id;
    logic [11:0] unmapped [13] = '{12'h018, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h118, 12'h11C,
                                   12'h178, 12'h198, 12'h200, 12'h3FC, 12'h600, 12'hFFC};

    // reset values and identifier
    apb_check(ADDR_ID);
    apb_check(ADDR_CONTROL);
    apb_check(ADDR_LATENCY);
    apb_check(ADDR_ORBIT);
    apb_check(ADDR_STATUS);
    for (int t = 1; t < 16; t++) apb_check(ADDR_THRESHOLD + 12'(4 * t));
    apb_check(ADDR_BAND + 12'(4 * random_below(128)));
    check_counters();

    // every writable register
    apb_write_reg(ADDR_CONTROL, 32'hFFFF_FFC5);
    apb_check(ADDR_CONTROL);
    apb_write_reg(ADDR_CONTROL, 32'h0000_003F);
    apb_write_reg(ADDR_LATENCY, 8);
    apb_check(ADDR_LATENCY);
    apb_write_reg(ADDR_LATENCY, 255);
    apb_check(ADDR_LATENCY);
    // ORBIT written away from a wrap, so that its landing cycle cannot move the numbering
    wait_number(2, 200);
    apb_write_reg(ADDR_ORBIT, 258);
    apb_check(ADDR_ORBIT);
    wait_number(2, 200);
    apb_write_reg(ADDR_ORBIT, 4095);
    apb_check(ADDR_ORBIT);
    for (int t = 1; t < 16; t++) apb_write_reg(ADDR_THRESHOLD + 12'(4 * t), 32'(random_word()));
    for (int t = 1; t < 16; t++) apb_check(ADDR_THRESHOLD + 12'(4 * t));
    for (int b = 0; b < 128; b++) apb_write_reg(ADDR_BAND + 12'(4 * b), (32'(random_word()) & 32'hFFFF_7DFF) | 32'h8000);
    for (int b = 0; b < 128; b++) apb_check(ADDR_BAND + 12'(4 * b));
    apb_write_reg(ADDR_BAND + 12'(4 * 127), 32'h0000_82F0);
    apb_check(ADDR_BAND + 12'(4 * 127));

    // refused transfers
    apb_write_reg(12'h006, 32'h1);
    apb_check(12'h00A);
    for (int i = 0; i < 13; i++) begin
      apb_write_reg(unmapped[i], 32'h5);
      apb_check(unmapped[i]);
    end
    apb_write_reg(ADDR_ID, 32'h0);
    apb_write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write_reg(ADDR_FIFO_DROP + 12'(4 * 2), 32'h1);
    apb_write_reg(ADDR_MISMATCH, 32'h1);
    apb_write_reg(ADDR_OVERFLOW, 32'h1);
    apb_check(ADDR_CLEAR);
    apb_write_reg(ADDR_LATENCY, 7);
    apb_write_reg(ADDR_LATENCY, 0);
    apb_write_reg(ADDR_ORBIT, 257);
    apb_write_reg(ADDR_ORBIT, 0);
    apb_write_reg(ADDR_BAND + 12'(4 * 5), 32'h0000_82F1);
    apb_write_reg(ADDR_BAND + 12'(4 * 6), 32'h0000_03FF);
    apb_check(ADDR_LATENCY);
    apb_check(ADDR_ORBIT);
    apb_check(ADDR_BAND + 12'(4 * 5));
    apb_check(ADDR_BAND + 12'(4 * 6));

    // counters: traffic, clear, saturation
    apb_write_reg(ADDR_LATENCY, 40);
    wait_number(2, 3000);
    apb_write_reg(ADDR_ORBIT, 3564);
    wait_crossings(12);
    bcr_plan[model.k + 10] = 1;
    configure_bands(6, 1);
    light_load(50, 60);
    mismatch_rate = 40;
    wait_crossings(100);
    check_counters();
    quiet();
    wait_crossings(10);
    apb_write_reg(ADDR_CLEAR, 32'h0);
    // events after a clear count again, with no transfer between the clear and the traffic, so
    // that a clear performed more than once shows
    light_load(50, 60);
    mismatch_rate = 40;
    wait_crossings(40);
    quiet();
    wait_crossings(10);
    check_counters();
    apb_write_reg(ADDR_CLEAR, 32'h0);
    check_counters();

    // accesses during core reset
    @(negedge clk_core);
    core_rst_n = 0;
    wait_pclk(2);
    apb_write_reg(ADDR_THRESHOLD + 12'(4 * 3), 32'h11, APB_ERROR);
    apb_check(ADDR_ID);
    apb_check(ADDR_LATENCY);
    wait_pclk(1);
    core_rst_n = 1;
    wait_pclk(8);
    apb_check(ADDR_THRESHOLD + 12'(4 * 3));
    start_core(6, 20, 3564, 0);
    light_load(50, 50);

    // presetn alone during a transfer
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 1;
    apb_addr = ADDR_THRESHOLD + 12'(4 * 4);
    apb_wdata = 32'h2A;
    @(posedge pclk);
    apb_start_time = $realtime;
    id = model.write_begin(apb_addr, apb_wdata, 1);
    @(negedge pclk);
    apb_enable = 1;
    @(posedge pclk);
    #(pclk_period * 0.3);
    presetn = 0;
    apb_sel = 0;
    apb_enable = 0;
    wait_pclk(4);
    #(pclk_period * 0.3);
    presetn = 1;
    apb_pending = 0;
    do begin
      apb_transfer(0, ADDR_ID, 0, value, error, APB_EITHER);
    end while (error && $realtime - presetn_rise_time < 100 * pclk_period);
    if (error) fail("APB side never recovered after presetn");
    model.write_outcome(id, 1, 1);
    wait_pclk(4);
    apb_transfer(1, ADDR_THRESHOLD + 12'(4 * 6), 32'h15, value, error, APB_OK);
    apb_transfer(0, ADDR_THRESHOLD + 12'(4 * 6), 0, value, error, APB_OK);
    for (int t = 1; t < 16; t++) apb_check(ADDR_THRESHOLD + 12'(4 * t));
    apb_check(ADDR_CONTROL);
    apb_check(ADDR_LATENCY);
    apb_check(ADDR_ORBIT);
    for (int b = 0; b < 8; b++) apb_check(ADDR_BAND + 12'(4 * b));

    // clk_core stopped: timeout, refusals, then the pending write lands
    quiet();
    wait_crossings(10);
    @(negedge clk_core);
    core_run = 0;
    wait_pclk(3);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 1;
    apb_addr = ADDR_THRESHOLD + 12'(4 * 7);
    apb_wdata = 32'h3B;
    @(posedge pclk);
    apb_start_time = $realtime;
    id = model.write_begin(apb_addr, apb_wdata, 1);
    @(negedge pclk);
    apb_enable = 1;
    begin
      int cycles;
      cycles = 0;
      do begin
        @(posedge pclk);
        cycles++;
      end while (!apb_ready && cycles < 100);
      if (!apb_ready || !apb_slverr) fail("stopped clk_core: no PSLVERR timeout");
      if (cycles < 64 || cycles > 70) fail($sformatf("stopped clk_core: timeout after %0d pclk cycles", cycles));
    end
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
    apb_pending = 1;
    apb_transfer(0, ADDR_ID, 0, value, error, APB_ERROR);
    apb_transfer(1, ADDR_THRESHOLD + 12'(4 * 8), 32'h01, value, error, APB_ERROR);
    wait_pclk(3);
    core_run = 1;
    apb_pending = 0;
    do begin
      apb_transfer(0, ADDR_ID, 0, value, error, APB_EITHER);
    end while (error && $realtime - apb_start_time < 100 * pclk_period);
    if (error) fail("pending transfer never completed after clk_core resumed");
    model.write_outcome(id, 1, 1);
    apb_check(ADDR_THRESHOLD + 12'(4 * 7));
    apb_check(ADDR_THRESHOLD + 12'(4 * 8));
    light_load(50, 50);
    wait_crossings(50);
    check_counters();
  endtask

  task automatic sweep_fifo(bit core_side, int offset);
    realtime sent;
    $display("%t %s reset %0d cycles into a FIFO transfer", $realtime, core_side ? "core" : "rx", offset);
    light_load(60, 80);
    wait_crossings(20);
    // every sure hit is placed before the reset, which meets only unseen hits
    duplicate_window = 1;
    sent = $realtime;
    wait_core(8 + offset);
    if (core_side) begin
      core_reset(8);
      duplicate_window = 0;
      start_core(8, 12, 3564, 0);
    end else begin
      rx_reset(8);
      duplicate_window = 0;
    end
    light_load(60, 80);
    wait_crossings(25);
  endtask

  task automatic sweep_apb(bit core_side, int cycle);
    logic [31:0] value;
    bit error;
    int id;
    logic [11:0] addr;
    addr = ADDR_THRESHOLD + 12'(4 * (1 + cycle % 15));
    $display("%t %s reset %0d pclk cycles into an APB write", $realtime, core_side ? "core" : "APB", cycle);
    @(negedge pclk);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = 1;
    apb_addr = addr;
    apb_wdata = 32'(random_word() & 63);
    @(posedge pclk);
    apb_start_time = $realtime;
    id = model.write_begin(apb_addr, apb_wdata, 1);
    fork
      begin
        int cycles;
        cycles = 0;
        @(negedge pclk);
        if (apb_sel) apb_enable = 1;
        do begin
          @(posedge pclk);
          cycles++;
        end while (apb_sel && !apb_ready && cycles < 100);
        @(negedge pclk);
        apb_sel = 0;
        apb_enable = 0;
      end
      begin
        wait_pclk(cycle);
        #(pclk_period * 0.4);
        if (core_side) begin
          core_rst_n = 0;
          model.write_stop(id);
          wait_core(8);
          #(core_period * 0.3);
          core_rst_n = 1;
        end else begin
          presetn = 0;
          apb_sel = 0;
          apb_enable = 0;
          wait_pclk(4);
          #(pclk_period * 0.3);
          presetn = 1;
        end
      end
    join
    apb_sel = 0;
    apb_enable = 0;
    do begin
      apb_transfer(0, ADDR_ID, 0, value, error, APB_EITHER);
    end while (error && $realtime - apb_start_time < 200 * pclk_period);
    if (error) fail("APB side never recovered in the reset sweep");
    model.write_stop(id);
    apb_check(addr);
    if (core_side) start_core(8, 12, 3564, 0);
    light_load(60, 80);
    wait_crossings(20);
    check_counters();
  endtask

  task automatic test_reset_lengths();
    start_core(8, 12, 3564, 0);
    light_load(60, 80);
    wait_crossings(40 + random_below(80));

    // each reset alone at its minimum length
    core_reset(8);
    start_core(8, 12, 3564, 0);
    light_load(60, 80);
    wait_crossings(40 + random_below(40));
    duplicate_window = 1;
    wait_core(10);
    rx_reset(8);
    duplicate_window = 0;
    wait_crossings(40);
    @(negedge pclk);
    presetn = 0;
    wait_pclk(4);
    #(pclk_period * 0.3);
    presetn = 1;
    wait_pclk(6);
    check_counters();

    // all three together
    duplicate_window = 1;
    wait_core(10);
    fork
      core_reset(8);
      rx_reset(8);
      begin
        @(negedge pclk);
        presetn = 0;
        wait_pclk(4);
        #(pclk_period * 0.3);
        presetn = 1;
      end
    join
    duplicate_window = 0;
    start_core(8, 12, 3564, 0);
    light_load(60, 80);
    wait_crossings(40);
    check_counters();

    // resets at each cycle of a FIFO transfer
    for (int offset = 0; offset < 8; offset++) sweep_fifo(1, offset);
    for (int offset = 0; offset < 8; offset++) sweep_fifo(0, offset);
    // resets at each cycle of an APB transfer
    for (int cycle = 0; cycle < 7; cycle++) sweep_apb(1, cycle);
    for (int cycle = 0; cycle < 7; cycle++) sweep_apb(0, cycle);
    quiet();
    wait_crossings(10);
  endtask

  task automatic test_sleep();
    logic [31:0] status;
    int gaps [PORTS] = '{256, 257, 258, 259, 260, 262};
    longint last [PORTS];
    start_core(12, 10, 258, 0);
    requests_on = 1;
    request_rate = 100;
    request_positions = 4'hF;
    band_rotate = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_RANDOM;
      hit_rate[p] = 30;
    end
    wait_crossings(20);
    for (int p = 0; p < PORTS; p++) port_mode[p] = MODE_OFF;
    for (int p = 0; p < PORTS; p++) last[p] = model.k;
    wait_crossings(200);
    apb_read_reg(ADDR_STATUS, status);
    if (status[13:8] != 0) fail("a store sleeps after only 200 empty crossings");
    // one hit on each port after its own gap
    for (int round = 0; round < 2; round++) begin
      bit pending [PORTS];
      foreach (pending[p]) pending[p] = 1;
      while (pending.or()) begin
        @(posedge clk_core);
        for (int p = 0; p < PORTS; p++) begin
          if (pending[p] && model.k >= last[p] + gaps[p] + 1) begin
            port_mode[p] = MODE_RANDOM;
            hit_rate[p] = 100;
            @(posedge rx_clk);
            @(posedge rx_clk);
            port_mode[p] = MODE_OFF;
            pending[p] = 0;
            last[p] = model.k;
          end
        end
      end
      apb_check(ADDR_STATUS);
      foreach (gaps[p]) gaps[p] = (p == 0) ? 261 : 300 + p;
    end
    wait_crossings(280);
    apb_read_reg(ADDR_STATUS, status);
    if (status[13:8] != 6'h3F) fail("stores not asleep after the gaps");
    port_mode[2] = MODE_RANDOM;
    hit_rate[2] = 50;
    wait_crossings(30);
    apb_check(ADDR_STATUS);
    quiet();
    wait_crossings(20);
    check_counters();
  endtask

  // The upset testbench flips single bits of stored hits while this is set. The sign-off runs
  // leave the design alone, so in them it marks the stretch and nothing more.
  bit sram_upsets;

  task automatic test_errors();
    start_core(12, 20, 258, 1);
    configure_thresholds(0);

    // every FIFO full, then fifth, late and old-tag hits on each port in turn
    light_load(45, 70);
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_FLOOD;
      flood_first_cycle[p] = -1;
      flood_sent[p] = 0;
    end
    wait_crossings(300);
    for (int p = 0; p < PORTS; p++) port_mode[p] = MODE_RANDOM;
    wait_crossings(3);
    for (int p = 0; p < PORTS; p++) begin
      longint cycles;
      longint drops;
      cycles = flood_last_cycle[p] - flood_first_cycle[p];
      drops = flood_sent[p] - cycles;
      model.fifo_low[p] = (drops - 16 < 0) ? 0 : int'(drops - 16);
      model.fifo_high[p] = int'(drops + 12);
      $display("%t port %0d flood sent %0d hits in %0d core cycles", $realtime, p, flood_sent[p], cycles);
    end
    check_counters();

    for (int i = 0; i < 6; i++) begin
      fifth_pending[(i + 3) % PORTS] += 2;
      late_pending[(i + 4) % PORTS] += 3;
      strict_late_pending[i] += 1;
      back_pending[(i + 1) % PORTS] += 4;
      for (int p = 0; p < PORTS; p++) hit_rate[p] = (p == (i + 3) % PORTS) ? 90 : 45;
      wait_crossings(90);
    end
    check_counters();

    // parity injection with quiet lines around each change
    hits_paused = 1;
    wait_crossings(9);
    apb_write_reg(ADDR_CONTROL, 32'h0001_003F);
    hits_paused = 0;
    wait_crossings(60);
    hits_paused = 1;
    wait_crossings(9);
    apb_write_reg(ADDR_CONTROL, 32'h0000_003F);
    hits_paused = 0;
    sram_upsets = 1;
    wait_crossings(90);
    sram_upsets = 0;
    check_counters();

    // a port disabled and enabled again
    port_paused[2] = 1;
    wait_crossings(2);
    apb_write_reg(ADDR_CONTROL, 32'h0000_003B);
    port_paused[2] = 0;
    wait_crossings(40);
    port_paused[2] = 1;
    wait_crossings(2);
    apb_write_reg(ADDR_CONTROL, 32'h0000_003F);
    port_paused[2] = 0;
    wait_crossings(40);

    // latency changes in mid-traffic
    apb_write_reg(ADDR_LATENCY, 40);
    wait_crossings(60);
    apb_write_reg(ADDR_LATENCY, 12);
    wait_crossings(40);

    // orbit changes in mid-traffic
    while (predicted_number(model.k) < 30 || predicted_number(model.k) > 200) wait_crossings(1);
    hits_paused = 1;
    wait_crossings(3);
    apb_write_reg(ADDR_ORBIT, 300);
    wait_crossings(10);
    hits_paused = 0;
    wait_crossings(400);
    while (predicted_number(model.k) < 280) wait_crossings(1);
    hits_paused = 1;
    wait_crossings(3);
    apb_write_reg(ADDR_ORBIT, 270);
    wait_crossings(10);
    hits_paused = 0;
    wait_crossings(300);
    quiet();
    wait_crossings(20);
    check_counters();
  endtask

  // POWER-UP
  // pclk stands and presetn is held from power-up until the first core reset has ended. Every
  // register and band entry must then read its reset value, whatever the registers that no reset
  // reaches started at, and transfers work as usual.
  task automatic test_powerup();
    wait_core(20 + random_below(40));
    pclk_run = 1;
    wait_pclk(6);
    #(pclk_period * 0.3);
    presetn = 1;
    wait_pclk(8);
    check_all_registers();

    apb_write_reg(ADDR_CONTROL, 32'h0001_0015);
    apb_write_reg(ADDR_LATENCY, 32'd40);
    apb_write_reg(ADDR_THRESHOLD + 12'(4 * 7), 32'h2A);
    apb_write_reg(ADDR_BAND + 12'(4 * 9), 32'h0000_8123);
    apb_check(ADDR_CONTROL);
    apb_check(ADDR_LATENCY);
    apb_check(ADDR_THRESHOLD + 12'(4 * 7));
    apb_check(ADDR_BAND + 12'(4 * 9));
    apb_write_reg(ADDR_CONTROL, 32'h0000_003F);
    apb_check(ADDR_CONTROL);
    wait_crossings(4);
  endtask

  // WATCHDOG AND END
  task automatic watchdog(realtime limit);
    #(limit);
    $error("watchdog expired after %0t", limit);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_bench();
    quiet();
    wait_core(40);
    if (model.bench_errors > 0) fail($sformatf("%0d stimulus hazards in the bench", model.bench_errors));
    failures += model.errors;
    $display("%0d link cycle failures", link_failures);
    $display("checked %0d link cycles, %0d APB transfers (%0d PSLVERR), %0d hits sent, %0d withheld, peak %0d hypotheses",
             checks, apb_transfers, apb_errors_seen, sure_sent, hits_withheld, model.hyp_peak);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    realtime limit;
    real ratio;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.237;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random_word());
    ratio = 1.0;
    if (test_name == "errors") ratio = 0.975;
    if (test_name == "groups" && seed != 1) ratio = 0.997;
    rx_period = core_period * ratio;
    pclk_period = 25.0;
    rx_offset = core_period * (0.3 + 0.4 * random_below(1000) / 1000.0);
    pclk_offset = core_period * (random_below(1000) / 1000.0);
    core_run = 1;
    rx_run = 1;
    pclk_run = (test_name != "powerup");
    rx_slip = 0;

    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    rx_rst_n = 0;
    presetn = 0;
    hit_valid = '0;
    foreach (hit_word[p]) hit_word[p] = '0;
    req_valid = 0;
    req_band = '0;
    req_phi = '0;
    req_bcid = '0;
    req_bcr = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    core_fall_time = 0;
    core_rise_time = -1.0e6;
    presetn_rise_time = -1.0e6;
    apb_start_time = 0;
    bcr_at_edge = -1;
    count_from = 0;
    count_to = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_mode[p] = MODE_OFF;
      hit_rate[p] = 0;
      first_crossing[p] = -1;
      flood_crossing[p] = -1;
      flood_first_cycle[p] = -1;
    end

    model = new(core_period);
    if ($test$plusargs("trace")) tds_model_pkg::trace = 1;
    if ($test$plusargs("undefined_requests")) model.undefined_requests = 1;

    limit = 2.0e6;
    if (test_name == "orbit") limit = 3.0e6;
    if (test_name == "apb") limit = 2.0e6;
    fork
      run_core_clock();
      run_rx_clock();
      run_pclk();
      watchdog(limit);
    join_none

    // RESET RELEASE
    wait_core(10);
    #(core_period * 0.2);
    rx_rst_n = 1;
    #(core_period * 0.9);
    if (pclk_run) presetn = 1;
    #(core_period * 1.3);
    core_rst_n = 1;
    if (pclk_run) wait_pclk(8);

    case (test_name)
      "workload":     test_workload();
      "orbit":        test_orbit();
      "groups":       test_groups();
      "first_bcr":    test_first_bcr();
      "realign":      test_realign();
      "core_reset":   test_core_reset();
      "rx_reset":     test_rx_reset();
      "apb":          test_apb();
      "reset_lengths": test_reset_lengths();
      "sleep":        test_sleep();
      "errors":       test_errors();
      "powerup":      test_powerup();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

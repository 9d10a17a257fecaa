package tds_model_pkg;

  localparam int PORTS = 6;

  bit trace = 0;
  localparam int LINKS = 4;
  localparam int LANES = 5;   // band lanes of the design, taken in turn
  localparam int BANDS = 128;
  localparam int RING = 512;
  localparam int EDGE_RING = 64;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_LATENCY     = 12'h008;
  localparam logic [11:0] ADDR_ORBIT       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_CLEAR       = 12'h014;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h040;
  localparam logic [11:0] ADDR_FIFO_DROP   = 12'h100;
  localparam logic [11:0] ADDR_FIFTH_DROP  = 12'h120;
  localparam logic [11:0] ADDR_LATE_DROP   = 12'h140;
  localparam logic [11:0] ADDR_PARITY      = 12'h160;
  localparam logic [11:0] ADDR_REQ_DROP    = 12'h180;
  localparam logic [11:0] ADDR_BAND_OFF    = 12'h184;
  localparam logic [11:0] ADDR_MISMATCH    = 12'h188;
  localparam logic [11:0] ADDR_REALIGN     = 12'h18C;
  localparam logic [11:0] ADDR_MISALIGNED  = 12'h190;
  localparam logic [11:0] ADDR_OVERFLOW    = 12'h194;
  localparam logic [11:0] ADDR_BAND        = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5444_5301;

  // EVENT COUNTERS
  localparam int CNT_FIFTH      = 0;
  localparam int CNT_LATE       = 6;
  localparam int CNT_PARITY     = 12;
  localparam int CNT_REQ_DROP   = 18;
  localparam int CNT_BAND_OFF   = 19;
  localparam int CNT_MISMATCH   = 20;
  localparam int CNT_REALIGN    = 21;
  localparam int CNT_MISALIGNED = 22;
  localparam int CNT_OVERFLOW   = 23;
  localparam int COUNTERS       = 24;

  // HIT DELIVERY
  localparam int HIT_SURE      = 0;
  localparam int HIT_DUPLICATE = 1;  // copy of a sure hit of the same crossing, outcome invisible
  localparam int HIT_FLOOD     = 2;  // all hits of the crossing carry one word, FIFO may drop some
  localparam int HIT_LOST      = 3;  // sampled while the FIFO is still closed: never placed, and placing it would show

  typedef struct {
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] care;
  } expect_t;

  typedef struct {
    longint group;
    longint group_edge;
    longint sample_edge;
    int     link;    // rank in the group: the n-th request that got a lane goes out on link n
    int     lane;    // band lane that serves it, predicted from the lane pointer
    logic [6:0]  band;
    logic [5:0]  phi;
    logic [11:0] bcid;
    int     first;
    bit     mismatch;
    bit     realigned;
  } request_t;

  typedef struct {
    int     port;
    logic [15:0] word;
    realtime sampled;
    real    window_low;   // earliest arrival, in core periods after sampling
    real    window_high;  // latest arrival
    int     kind;
  } hit_t;

  function automatic int modulo(longint value, longint base);
    longint r;
    r = value % base;
    if (r < 0) r += base;
    return int'(r);
  endfunction

  function automatic logic [7:0] crc8(logic [119:0] frame);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 119; i >= 8; i--) begin
      feedback = crc[7] ^ frame[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [119:0] make_frame(bit mismatch, bit realigned, logic [6:0] band,
                                              logic [5:0] phi, logic [11:0] bcid,
                                              logic [15:0] mask, logic [63:0] codes);
    logic [119:0] f;
    f = '0;
    f[119:118] = 2'b01;
    f[117] = mismatch;
    f[116] = realigned;
    f[114:108] = band;
    f[107:102] = phi;
    f[101:90] = bcid;
    f[89:74] = mask;
    f[73:10] = codes;
    f[7:0] = crc8(f);
    return f;
  endfunction

  function automatic logic [29:0] frame_word(logic [119:0] f, int index);
    case (index)
      0: return f[119:90];
      1: return f[89:60];
      2: return f[59:30];
      default: return f[29:0];
    endcase
  endfunction

  function automatic bit address_mapped(logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 0;
    if (addr <= ADDR_CLEAR) return 1;
    if (addr >= 12'h044 && addr <= 12'h07C) return 1;
    if (addr >= 12'h100 && addr <= 12'h174) return (addr[4:0] <= 5'h14);
    if (addr >= ADDR_REQ_DROP && addr <= ADDR_OVERFLOW) return 1;
    if (addr >= ADDR_BAND && addr <= 12'h5FC) return 1;
    return 0;
  endfunction

  function automatic bit address_read_only(logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || (addr >= 12'h100 && addr <= ADDR_OVERFLOW);
  endfunction

  // Full-word compare for LATENCY and ORBIT, as the error list reads.
  function automatic bit apb_refused(bit write, logic [11:0] addr, logic [31:0] data);
    if (!address_mapped(addr)) return 1;
    if (write && address_read_only(addr)) return 1;
    if (!write && addr == ADDR_CLEAR) return 1;
    if (write && addr == ADDR_LATENCY && (data < 8 || data > 255)) return 1;
    if (write && addr == ADDR_ORBIT && (data < 258 || data > 4095)) return 1;
    if (write && addr >= ADDR_BAND && data[9:0] > 752) return 1;
    return 0;
  endfunction

  // HIT HISTORY
  // Hits placed in each crossing, shared by every hypothesis. The bench only
  // sends hits whose placement does not depend on the hypothesis.
  class tds_store;
    int          count  [PORTS][RING];
    logic [12:0] hits   [PORTS][RING][4];
    bit          inject [PORTS][RING];
    bit [3:0]    upset  [PORTS][RING];  // slots whose stored word took a bit upset, filled or empty
    bit [3:0]    upset_framed [PORTS][RING];  // upset slots that a result frame's strips covered
    longint      total [COUNTERS];
    longint      fuzzy [COUNTERS];
    longint      busy_until [PORTS];
    longint      unsure_at [PORTS];

    function void clear();
      foreach (count[p, k]) begin
        count[p][k] = 0;
        inject[p][k] = 0;
        upset[p][k] = 0;
        upset_framed[p][k] = 0;
      end
      foreach (total[i]) begin
        total[i] = 0;
        fuzzy[i] = 0;
      end
      foreach (busy_until[p]) begin
        busy_until[p] = 7;
        unsure_at[p] = -1000;
      end
    endfunction

    function void begin_crossing(longint k);
      for (int p = 0; p < PORTS; p++) begin
        count[p][k % RING] = 0;
        inject[p][k % RING] = 0;
        upset[p][k % RING] = 0;
        upset_framed[p][k % RING] = 0;
      end
    endfunction
  endclass

  // ONE HYPOTHESIS
  // Everything that can depend on when an APB write reached clk_core.
  class tds_hypothesis;
    bit [5:0] port_enable;
    bit       parity_inject;
    int       latency_reg;
    int       latency;
    longint   latency_edge;
    int       orbit_reg;
    int       orbit;
    longint   orbit_edge;
    bit [5:0] threshold [16];
    bit       band_enable [BANDS];
    int       band_first [BANDS];

    int       number;
    bit       zero_next;
    int       number_at  [RING];
    int       latency_at [RING];
    int       orbit_at   [RING];
    bit       changed_at [RING];
    longint   realign_crossing [$];
    int       realign_latency [$];

    request_t requests [$];
    int       turn;               // lane that the next request tries first
    int       sent_lanes [$];     // lanes of the results whose frames start after this edge, by link
    logic [119:0] sending [LINKS];
    int       send_index;
    logic [29:0] words [LINKS];
    int       latency_seen;
    int       frames_sent;

    longint   own  [COUNTERS];
    longint   base [COUNTERS];
    longint   base_fuzzy [COUNTERS];
    int       applied [$];
    expect_t  read_expect [$];

    function new();
      reset();
    endfunction

    function void reset();
      port_enable = 6'h3F;
      parity_inject = 0;
      latency_reg = 100;
      latency = 100;
      latency_edge = -1;
      orbit_reg = 3564;
      orbit = 3564;
      orbit_edge = -1;
      for (int k = 0; k < 16; k++) threshold[k] = 6'(4 * k);
      for (int b = 0; b < BANDS; b++) begin
        band_enable[b] = 0;
        band_first[b] = 0;
      end
      number = 4095;
      zero_next = 0;
      foreach (number_at[k]) begin
        number_at[k] = 0;
        latency_at[k] = 100;
        orbit_at[k] = 3564;
        changed_at[k] = 0;
      end
      realign_crossing.delete();
      realign_latency.delete();
      requests.delete();
      turn = 0;
      foreach (sending[l]) begin
        sending[l] = '0;
        words[l] = '0;
      end
      send_index = 4;
      latency_seen = 0;
      frames_sent = 0;
      foreach (own[i]) begin
        own[i] = 0;
        base[i] = 0;
        base_fuzzy[i] = 0;
      end
      applied.delete();
      read_expect.delete();
    endfunction

    function tds_hypothesis copy();
      tds_hypothesis h;
      h = new this;
      return h;
    endfunction

    function int counter_value(tds_store store, int i, output int high);
      longint low_value;
      longint high_value;
      low_value = store.total[i] + own[i] - base[i];
      high_value = low_value + store.fuzzy[i] - base_fuzzy[i];
      high = (high_value > 65535) ? 65535 : int'(high_value);
      return (low_value > 65535) ? 65535 : int'(low_value);
    endfunction

    function void clear_counters(tds_store store);
      for (int i = 0; i < COUNTERS; i++) begin
        base[i] = store.total[i] + own[i];
        base_fuzzy[i] = store.fuzzy[i];
      end
    endfunction

    // Crossing start: counters of the read just done, numbering, latency and flags.
    function void crossing_start(longint k, longint cycle, tds_store store);
      int would;
      bit changed;
      int slot;

      if (k > 0) begin
        longint source;
        source = (k - 1) - latency_at[(k - 1) % RING];
        if (source >= 0) begin
          // parity errors, once per crossing read
          for (int p = 0; p < PORTS; p++) begin
            int line;
            line = int'(source % RING);
            if ((store.count[p][line] > 0 && store.inject[p][line]) || store.upset[p][line] != 0) own[CNT_PARITY + p]++;
          end
        end
      end

      if (orbit_edge >= 0 && cycle >= orbit_edge) begin
        orbit = orbit_reg;
        orbit_edge = -1;
      end

      if (k == 0) begin
        number = 0;
      end else begin
        would = (number >= orbit - 1) ? 0 : number + 1;
        if (zero_next) begin
          number = 0;
          if (trace) $display("%t MODEL crossing %0d number 0, would be %0d", $realtime, k, would);
          if (would != 0) begin
            own[CNT_REALIGN]++;
            realign_crossing.push_back(k);
            realign_latency.push_back(-1);
          end
        end else begin
          number = would;
        end
      end
      zero_next = 0;

      changed = 0;
      if (latency_edge >= 0 && cycle >= latency_edge) begin
        if (latency_reg != latency) changed = 1;
        latency = latency_reg;
        latency_edge = -1;
      end

      slot = int'(k % RING);
      number_at[slot] = number;
      latency_at[slot] = latency;
      orbit_at[slot] = orbit;
      changed_at[slot] = changed;
      if (realign_latency.size() > 0 && realign_latency[$] < 0) realign_latency[$] = latency;
      while (realign_crossing.size() > 4) begin
        void'(realign_crossing.pop_front());
        void'(realign_latency.pop_front());
      end

      // flags of the group that started one crossing ago
      foreach (requests[i]) begin
        if (requests[i].group == k - 1) begin
          int centre;
          centre = modulo(longint'(number) - latency - 2, orbit);
          requests[i].mismatch = (requests[i].bcid != 12'(centre));
          if (requests[i].mismatch) own[CNT_MISMATCH]++;
          requests[i].realigned = 0;
          foreach (realign_crossing[r]) begin
            if (realign_crossing[r] <= k && k <= realign_crossing[r] + realign_latency[r] + 1) requests[i].realigned = 1;
          end
        end
      end
    endfunction

    // A request whose band is enabled takes the first free lane from the lane pointer on, and
    // the pointer moves to the lane after it. Lanes that took a request of the same group are
    // busy; the n-th request of a group to take a lane goes out on link n.
    function void request(longint group, longint group_edge, longint cycle,
                          logic [6:0] band, logic [5:0] phi, logic [11:0] bcid);
      request_t r;
      int rank;
      int lane;
      bit busy [LANES];
      if (trace) $display("%t MODEL request group %0d cycle %0d band %0d enable %0d bcid %0d", $realtime, group, cycle, band, band_enable[band], bcid);
      if (!band_enable[band]) begin
        own[CNT_BAND_OFF]++;
        return;
      end
      rank = 0;
      foreach (busy[l]) busy[l] = 0;
      foreach (requests[i]) if (requests[i].group == group) begin
        rank++;
        busy[requests[i].lane] = 1;
      end
      lane = -1;
      for (int step = 0; step < LANES && lane < 0; step++)
        if (!busy[(turn + step) % LANES]) lane = (turn + step) % LANES;
      if (lane < 0 || rank >= LINKS) begin
        own[CNT_REQ_DROP]++;
        return;
      end
      turn = (lane + 1) % LANES;
      r.group = group;
      r.group_edge = group_edge;
      r.sample_edge = cycle;
      r.link = rank;
      r.lane = lane;
      r.band = band;
      r.phi = phi;
      r.bcid = bcid;
      r.first = band_first[band];
      r.mismatch = 0;
      r.realigned = 0;
      requests.push_back(r);
    endfunction

    function logic [119:0] result_frame(request_t r, tds_store store);
      logic [15:0] mask;
      logic [5:0]  peak [16];
      logic [63:0] codes;
      int port_low;
      longint g;

      g = r.group;
      port_low = r.first / 128;
      if (port_low > 4) port_low = 4;
      mask = '0;
      foreach (peak[k]) peak[k] = '0;

      for (int s = 0; s < 3; s++) begin
        longint y;
        bit emptied;
        y = g - s;
        if (y < 0) continue;
        emptied = 0;
        for (longint j = y + 1; j <= g + 1; j++) if (changed_at[j % RING]) emptied = 1;
        if (emptied) continue;
        begin
          longint source;
          source = y - latency_at[y % RING];
          if (source < 0) continue;
          for (int port = port_low; port <= port_low + 1; port++) begin
            int slot;
            slot = int'(source % RING);
            if (store.inject[port][slot]) continue;

            // Every slot is checked when read, so an empty slot that an upset made valid is dropped
            // too. Its entry in hits holds what it reads back as.
            for (int i = 0; i < 4; i++) begin
              int strip;
              if (i >= store.count[port][slot] && !store.upset[port][slot][i]) continue;
              strip = 128 * port + int'(store.hits[port][slot][i][12:6]);
              if (strip >= r.first && strip < r.first + 16) begin
                int k;
                if (store.upset[port][slot][i]) begin
                  store.upset_framed[port][slot][i] = 1'b1;
                  continue;
                end
                k = strip - r.first;
                mask[k] = 1'b1;
                if (store.hits[port][slot][i][5:0] > peak[k]) peak[k] = store.hits[port][slot][i][5:0];
              end
            end
          end
        end
      end

      codes = '0;
      for (int k = 0; k < 16; k++) begin
        int code;
        code = 0;
        if (mask[k]) for (int t = 1; t < 16; t++) if (threshold[t] <= peak[k]) code++;
        codes[4 * k +: 4] = 4'(code);
      end
      return make_frame(r.mismatch, r.realigned, r.band, r.phi, r.bcid, mask, codes);
    endfunction

    // Link words driven after this edge.
    function void drive(longint cycle, tds_store store);
      int due;
      due = 0;
      sent_lanes.delete();
      foreach (requests[i]) if (requests[i].group_edge + 12 == cycle) due++;
      if (due > 0) begin
        foreach (sending[l]) sending[l] = '0;
        foreach (requests[i]) begin
          if (requests[i].group_edge + 12 == cycle) begin
            sending[requests[i].link] = result_frame(requests[i], store);
            sent_lanes.push_back(requests[i].lane);
            if (trace) $display("%t MODEL frame group %0d link %0d lane %0d %h", $realtime, requests[i].group, requests[i].link,
                                requests[i].lane, sending[requests[i].link]);
            frames_sent++;
            if (int'(cycle - requests[i].sample_edge + 1) > latency_seen)
              latency_seen = int'(cycle - requests[i].sample_edge + 1);
          end
        end
        send_index = 0;
        prune_requests(cycle);
      end
      for (int l = 0; l < LINKS; l++) begin
        if (send_index < 4) words[l] = frame_word(sending[l], send_index);
        else words[l] = '0;
      end
      if (send_index < 4) send_index++;
    endfunction

    function void prune_requests(longint cycle);
      request_t waiting [$];
      foreach (requests[i]) if (requests[i].group_edge + 12 > cycle) waiting.push_back(requests[i]);
      requests = waiting;
    endfunction

    function void write_register(logic [11:0] addr, logic [31:0] data, longint cycle,
                                 longint last_start, bit started, tds_store store);
      if (addr == ADDR_CONTROL) begin
        port_enable = data[5:0];
        parity_inject = data[16];
      end else if (addr == ADDR_LATENCY) begin
        latency_reg = int'(data[7:0]);
        if (started) latency_edge = last_start + 4 * ((cycle + 2 - last_start + 3) / 4);
        else latency_edge = cycle + 2;
      end else if (addr == ADDR_ORBIT) begin
        orbit_reg = int'(data[11:0]);
        if (started) orbit_edge = last_start + 4 * ((cycle + 1 - last_start + 3) / 4);
        else orbit_edge = cycle + 1;
      end else if (addr == ADDR_CLEAR) begin
        clear_counters(store);
      end else if (addr >= 12'h044 && addr <= 12'h07C) begin
        threshold[(addr - ADDR_THRESHOLD) >> 2] = data[5:0];
      end else if (addr >= ADDR_BAND && addr <= 12'h5FC) begin
        band_enable[(addr - ADDR_BAND) >> 2] = data[15];
        band_first[(addr - ADDR_BAND) >> 2] = int'(data[9:0]);
      end
    endfunction

    function expect_t read_register(logic [11:0] addr, tds_store store, bit locked,
                                    longint k, int fifo_low [PORTS], int fifo_high [PORTS]);
      expect_t e;
      int high;
      e.care = '1;
      e.low = '0;
      e.high = '0;
      if (addr == ADDR_ID) begin
        e.low = ID_VALUE;
      end else if (addr == ADDR_CONTROL) begin
        e.low = {15'b0, parity_inject, 10'b0, port_enable};
      end else if (addr == ADDR_LATENCY) begin
        e.low = latency_reg;
      end else if (addr == ADDR_ORBIT) begin
        e.low = orbit_reg;
      end else if (addr == ADDR_STATUS) begin
        e.low[0] = locked;
        for (int p = 0; p < PORTS; p++) begin
          longint quiet;
          quiet = k - store.busy_until[p];
          if (k - store.unsure_at[p] < 300 || (quiet > 250 && quiet < 262)) e.care[8 + p] = 1'b0;
          else e.low[8 + p] = (quiet >= 262);
        end
      end else if (addr >= 12'h044 && addr <= 12'h07C) begin
        e.low = threshold[(addr - ADDR_THRESHOLD) >> 2];
      end else if (addr >= ADDR_FIFO_DROP && addr <= 12'h114) begin
        e.low = fifo_low[(addr - ADDR_FIFO_DROP) >> 2];
        e.high = fifo_high[(addr - ADDR_FIFO_DROP) >> 2];
        return e;
      end else if (addr >= ADDR_FIFTH_DROP && addr <= ADDR_OVERFLOW) begin
        int index;
        if (addr >= ADDR_REQ_DROP) index = CNT_REQ_DROP + ((addr - ADDR_REQ_DROP) >> 2);
        else index = ((addr - ADDR_FIFTH_DROP) >> 5) * 6 + ((addr[4:0]) >> 2);
        e.low = counter_value(store, index, high);
        e.high = high;
        return e;
      end else if (addr >= ADDR_BAND && addr <= 12'h5FC) begin
        e.low = {16'b0, band_enable[(addr - ADDR_BAND) >> 2], 5'b0, 10'(band_first[(addr - ADDR_BAND) >> 2])};
      end
      e.low &= e.care;
      e.high = e.low;
      return e;
    endfunction

    function bit same(tds_hypothesis o, longint k);
      if (port_enable != o.port_enable || parity_inject != o.parity_inject) return 0;
      if (latency_reg != o.latency_reg || latency != o.latency || latency_edge != o.latency_edge) return 0;
      if (orbit_reg != o.orbit_reg || orbit != o.orbit || orbit_edge != o.orbit_edge) return 0;
      if (number != o.number || zero_next != o.zero_next) return 0;
      if (threshold != o.threshold) return 0;
      if (band_enable != o.band_enable || band_first != o.band_first) return 0;
      for (longint j = k - 8; j <= k; j++) begin
        int s;
        if (j < 0) continue;
        s = int'(j % RING);
        if (number_at[s] != o.number_at[s] || latency_at[s] != o.latency_at[s]) return 0;
        if (orbit_at[s] != o.orbit_at[s] || changed_at[s] != o.changed_at[s]) return 0;
      end
      if (realign_crossing != o.realign_crossing || realign_latency != o.realign_latency) return 0;
      if (turn != o.turn) return 0;
      if (requests.size() != o.requests.size()) return 0;
      foreach (requests[i]) if (requests[i] != o.requests[i]) return 0;
      if (sending != o.sending || send_index != o.send_index) return 0;
      if (own != o.own || base != o.base || base_fuzzy != o.base_fuzzy) return 0;
      if (applied != o.applied) return 0;
      return 1;
    endfunction
  endclass

  // OPEN APB WRITE
  typedef struct {
    int          id;
    logic [11:0] addr;
    logic [31:0] data;
    bit          forking;
  } write_t;

  // REFERENCE MODEL
  class tds_model;
    tds_hypothesis hyp [$];
    tds_store store;

    longint cycle;
    bit     running;
    longint since_release;
    bit     started;
    longint k;
    longint last_start;
    realtime last_start_time;
    realtime period;
    bit     locked;
    longint lock_edge;
    longint lock_crossing;   // first crossing of the new phase, number 0
    longint defined_from;    // first group whose requests are defined again
    longint last_request_edge;
    longint stretch_from;    // extra cycles of the lengthened crossing
    longint stretch_to;

    realtime edge_time [EDGE_RING];
    longint  edge_crossing [EDGE_RING];
    longint  edge_index [EDGE_RING];

    hit_t    hits_in_flight [$];
    write_t  writes [$];
    int      next_id;
    bit      read_open;
    logic [11:0] read_addr;
    longint  read_deadline;
    logic [31:0] read_value;

    int      fifo_low [PORTS];
    int      fifo_high [PORTS];

    // LANE USE
    // Counted over the groups whose first frame words matched the links. A group is reordered
    // when the lane order of its results differs from their rank order, i.e. its lanes wrap from
    // lane 4 to lane 0, so the framer's queueing by rank decides which link each result takes.
    longint  lane_requests [LANES];
    longint  group_starts [LANES];      // groups whose first request was served by that lane
    longint  full_group_starts [LANES]; // the same, for groups of four results, one on each link
    longint  reordered_groups;

    // With undefined_requests the bench goes on sending requests through the edges whose results
    // the note leaves undefined (from b - 11 after core reset up to the crossing start L + 3
    // crossings after b + 4), and the link words are checked only from the frames of the first
    // group after them.
    bit      undefined_requests;

    int      errors;
    int      bench_errors;
    int      printed;
    int      hyp_peak;

    function new(realtime core_period);
      period = core_period;
      store = new;
      begin
        tds_hypothesis first;
        first = new;
        hyp.push_back(first);
      end
      errors = 0;
      bench_errors = 0;
      printed = 0;
      hyp_peak = 1;
      foreach (lane_requests[l]) begin
        lane_requests[l] = 0;
        group_starts[l] = 0;
        full_group_starts[l] = 0;
      end
      reordered_groups = 0;
      next_id = 1;
      read_open = 0;
      foreach (edge_index[i]) edge_index[i] = -1;
      reset();
      cycle = 0;
    endfunction

    function void note(string text);
      if (printed < 40) $display("%t MODEL %s", $realtime, text);
      printed++;
    endfunction

    function void reset();
      tds_hypothesis fresh;
      expect_t carried [$];
      if (hyp.size() > 0) carried = hyp[0].read_expect;
      fresh = new;
      fresh.read_expect = carried;
      hyp.delete();
      hyp.push_back(fresh);
      store.clear();
      running = 0;
      started = 0;
      since_release = 0;
      k = -1;
      last_start = 0;
      locked = 0;
      lock_edge = -1;
      lock_crossing = -1;
      defined_from = -1;
      last_request_edge = -1000;
      stretch_from = -1;
      stretch_to = -1;
      hits_in_flight.delete();
      foreach (writes[i]) writes[i].forking = 0;
      foreach (fifo_low[p]) begin
        fifo_low[p] = 0;
        fifo_high[p] = 0;
      end
    endfunction

    // Edge number of the next crossing start, with regular starts.
    function longint next_start_edge();
      if (!started) return cycle + (2 - since_release);
      return last_start + 4;
    endfunction

    function bit next_edge_is_start();
      if (!running) return 0;
      if (!started) return since_release + 1 == 2;
      return cycle + 1 - last_start == 4;
    endfunction

    function int next_number(int n, int orbit_length);
      return (n >= orbit_length - 1) ? 0 : n + 1;
    endfunction

    // Crossing of a later time, with regular starts.
    function longint crossing_at(realtime t);
      if (!started) return -1;
      return k + longint'($floor((t - last_start_time) / (4.0 * period) + 1.0e-6));
    endfunction

    // Crossing numbers of this and the next crossings, assuming the listed bcr plan.
    function int number_ahead(int ahead, bit bcr_plan [$]);
      int n;
      bit zero;
      n = hyp[0].number;
      zero = hyp[0].zero_next;
      for (int j = 1; j <= ahead; j++) begin
        n = zero ? 0 : next_number(n, hyp[0].orbit);
        zero = (j - 1 < bcr_plan.size()) ? bcr_plan[j - 1] : 0;
      end
      return n;
    endfunction

    function int number_of(longint crossing, bit bcr_plan [$]);
      if (crossing <= k) return hyp[0].number_at[crossing % RING];
      return number_ahead(int'(crossing - k), bcr_plan);
    endfunction

    function bit numbers_agree();
      for (int h = 1; h < hyp.size(); h++) begin
        if (hyp[h].number != hyp[0].number || hyp[h].zero_next != hyp[0].zero_next || hyp[h].orbit != hyp[0].orbit
            || hyp[h].orbit_edge != hyp[0].orbit_edge) return 0;
        for (longint j = k - 7; j <= k; j++)
          if (j >= 0 && hyp[h].number_at[j % RING] != hyp[0].number_at[j % RING]) return 0;
      end
      return 1;
    endfunction

    function bit enables_agree(int port);
      foreach (hyp[h]) if (hyp[h].port_enable[port] != hyp[0].port_enable[port]) return 0;
      return 1;
    endfunction

    // TAG RESOLUTION
    function longint resolve(tds_hypothesis h, int tag, longint x);
      for (int j = 0; j < 7; j++) begin
        longint y;
        y = x - j;
        if (y < 0) return -2;
        if (h.number_at[y % RING] % 8 == tag) return y;
      end
      return -1;
    endfunction

    function void hit_sampled(hit_t h);
      hits_in_flight.push_back(h);
    endfunction

    function void place_hits(realtime now);
      while (hits_in_flight.size() > 0 && hits_in_flight[0].sampled + hits_in_flight[0].window_high * period < now) begin
        hit_t h;
        longint candidates [$];
        longint outcome;
        bit decided;
        int port;
        int slot;
        h = hits_in_flight.pop_front();
        port = h.port;
        if (h.kind == HIT_LOST) continue;
        for (int i = 0; i < EDGE_RING; i++) begin
          if (edge_index[i] < 0) continue;
          if (edge_time[i] >= h.sampled + h.window_low * period - 1.0e-3 &&
              edge_time[i] <= h.sampled + h.window_high * period + 1.0e-3) begin
            bit seen;
            seen = 0;
            foreach (candidates[c]) if (candidates[c] == edge_crossing[i]) seen = 1;
            if (!seen) candidates.push_back(edge_crossing[i]);
          end
        end
        if (candidates.size() == 0) begin
          bench_errors++;
          note($sformatf("bench: hit of port %0d has no arrival crossing", port));
          continue;
        end
        decided = 1;
        outcome = resolve(hyp[0], int'(h.word[2:0]), candidates[0]);
        foreach (hyp[j]) foreach (candidates[c]) if (resolve(hyp[j], int'(h.word[2:0]), candidates[c]) != outcome) decided = 0;
        if (!decided || outcome == -2) begin
          bench_errors++;
          note($sformatf("bench: placement of hit %h on port %0d is not determined", h.word, port));
          continue;
        end
        if (!enables_agree(port)) begin
          bench_errors++;
          note($sformatf("bench: port %0d enable changes while its hits arrive", port));
        end
        if (!hyp[0].port_enable[port]) begin
          store.unsure_at[port] = candidates[$];
          continue;
        end
        if (outcome == -1) begin
          if (h.kind != HIT_DUPLICATE) store.total[CNT_LATE + port]++;
          store.unsure_at[port] = candidates[$];
          continue;
        end
        if (h.kind == HIT_DUPLICATE) continue;
        if (trace) $display("%t MODEL hit port %0d word %h crossings %0d..%0d placed in %0d", $realtime, port, h.word, candidates[0], candidates[$], outcome);
        slot = int'(outcome % RING);
        if (store.count[port][slot] < 4) begin
          store.hits[port][slot][store.count[port][slot]] = h.word[15:3];
          store.count[port][slot]++;
          if (outcome + 7 > store.busy_until[port]) store.busy_until[port] = outcome + 7;
          if (candidates[$] > store.busy_until[port]) store.busy_until[port] = candidates[$];
        end else if (h.kind == HIT_FLOOD) begin
          store.fuzzy[CNT_FIFTH + port]++;
        end else begin
          store.total[CNT_FIFTH + port]++;
          store.unsure_at[port] = candidates[$];
        end
      end
    endfunction

    // APB
    function int write_begin(logic [11:0] addr, logic [31:0] data, bit may_apply);
      write_t w;
      w.id = next_id++;
      w.addr = addr;
      w.data = data;
      w.forking = may_apply;
      writes.push_back(w);
      return w.id;
    endfunction

    // Keep the hypotheses that agree with the outcome of a write, and stop forking it.
    function void write_outcome(int id, bit applied_known, bit applied_value);
      tds_hypothesis keep [$];
      foreach (writes[i]) if (writes[i].id == id) writes[i].forking = 0;
      foreach (hyp[h]) begin
        bit has;
        has = 0;
        foreach (hyp[h].applied[a]) if (hyp[h].applied[a] == id) has = 1;
        if (!applied_known || has == applied_value) keep.push_back(hyp[h]);
      end
      if (keep.size() == 0) begin
        errors++;
        $error("%t MODEL no hypothesis fits the outcome of write %0d (applied %0d)", $realtime, id, applied_value);
        keep = hyp;
      end
      hyp = keep;
      foreach (hyp[h]) begin
        int kept [$];
        foreach (hyp[h].applied[a]) if (hyp[h].applied[a] != id) kept.push_back(hyp[h].applied[a]);
        hyp[h].applied = kept;
      end
      begin
        write_t open_writes [$];
        foreach (writes[i]) if (writes[i].id != id) open_writes.push_back(writes[i]);
        writes = open_writes;
      end
      merge();
    endfunction

    // A write whose outcome will never be known stops forking and is forgotten,
    // so that copies which differ only in its bookkeeping can merge.
    function void write_stop(int id);
      write_outcome(id, 0, 0);
    endfunction

    function void read_begin(logic [11:0] addr);
      read_open = 1;
      read_addr = addr;
      read_deadline = -1;
      foreach (hyp[h]) begin
        hyp[h].read_expect.delete();
        collect(hyp[h]);
      end
    endfunction

    function void collect(tds_hypothesis h);
      expect_t e;
      bit seen;
      e = h.read_register(read_addr, store, locked, k, fifo_low, fifo_high);
      seen = 0;
      foreach (h.read_expect[i]) if (h.read_expect[i] == e) seen = 1;
      if (!seen) h.read_expect.push_back(e);
    endfunction

    function void read_end(bit answered, logic [31:0] value);
      if (!answered) begin
        read_open = 0;
        return;
      end
      read_value = value;
      read_deadline = cycle + 6;
    endfunction

    function void read_check();
      tds_hypothesis keep [$];
      foreach (hyp[h]) begin
        bit fits;
        fits = 0;
        foreach (hyp[h].read_expect[i]) begin
          expect_t e;
          e = hyp[h].read_expect[i];
          if ((read_value & e.care) >= e.low && (read_value & e.care) <= e.high) fits = 1;
        end
        if (fits) keep.push_back(hyp[h]);
      end
      if (keep.size() == 0) begin
        expect_t e;
        e = hyp[0].read_expect[$];
        errors++;
        $error("%t APB read of 0x%03h gave 0x%08h, expected 0x%08h to 0x%08h under mask 0x%08h",
               $realtime, read_addr, read_value, e.low, e.high, e.care);
      end else begin
        hyp = keep;
      end
      read_open = 0;
    endfunction

    function void merge();
      tds_hypothesis keep [$];
      foreach (hyp[h]) begin
        bit duplicate;
        duplicate = 0;
        foreach (keep[j]) begin
          if (!duplicate && keep[j].same(hyp[h], k)) begin
            duplicate = 1;
            foreach (hyp[h].read_expect[i]) begin
              bit seen;
              seen = 0;
              foreach (keep[j].read_expect[m]) if (keep[j].read_expect[m] == hyp[h].read_expect[i]) seen = 1;
              if (!seen) keep[j].read_expect.push_back(hyp[h].read_expect[i]);
            end
          end
        end
        if (!duplicate) keep.push_back(hyp[h]);
      end
      hyp = keep;
      if (hyp.size() > hyp_peak) hyp_peak = hyp.size();
      if (hyp.size() > 64) begin
        bench_errors++;
        note("bench: more than 64 hypotheses, dropping the newest");
        while (hyp.size() > 64) void'(hyp.pop_back());
      end
    endfunction

    // CLOCK EDGE
    function void step(realtime now, bit reset_n, bit req_valid, logic [6:0] band,
                       logic [5:0] phi, logic [11:0] bcid, bit bcr);
      bit start;
      bit first_bcr;
      int slot;

      cycle++;
      if (!reset_n) begin
        reset();
        foreach (hyp[h]) foreach (hyp[h].words[l]) hyp[h].words[l] = '0;
        slot = int'(cycle % EDGE_RING);
        edge_time[slot] = now;
        edge_crossing[slot] = -1;
        edge_index[slot] = cycle;
        if (read_open) begin
          foreach (hyp[h]) collect(hyp[h]);
          if (read_deadline >= 0 && cycle >= read_deadline) read_check();
        end
        return;
      end

      if (!running) begin
        running = 1;
        since_release = 0;
      end else begin
        since_release++;
      end

      first_bcr = 0;
      if (!started) start = (since_release == 2);
      else start = (cycle - last_start == 4);

      if (start) begin
        k = started ? k + 1 : 0;
        started = 1;
        last_start = cycle;
        last_start_time = now;
        store.begin_crossing(k);
        foreach (hyp[h]) hyp[h].crossing_start(k, cycle, store);
        if (k >= 7) begin
          for (int p = 0; p < PORTS; p++) begin
            longint line;
            line = k - 7;
            store.inject[p][line % RING] = hyp[0].parity_inject;
            if (store.count[p][line % RING] > 0)
              foreach (hyp[h]) if (hyp[h].parity_inject != hyp[0].parity_inject) begin
                bench_errors++;
                note("bench: PARITY_INJECT changes while a written line holds hits");
              end
          end
        end
      end

      // The first req_bcr lengthens the crossing in progress to end at b + 4.
      if (bcr && started && !locked) begin
        int longest;
        first_bcr = 1;
        locked = 1;
        lock_edge = cycle;
        lock_crossing = k + 1;
        longest = 8;
        foreach (hyp[h]) begin
          if (hyp[h].latency > longest) longest = hyp[h].latency;
          if (hyp[h].latency_reg > longest) longest = hyp[h].latency_reg;
        end
        defined_from = lock_crossing + longest + 3;
        if (last_request_edge >= cycle - 11 && !undefined_requests) begin
          bench_errors++;
          note($sformatf("bench: request at edge %0d, within 11 edges of the first req_bcr", last_request_edge));
        end
        if (!start) begin
          stretch_from = last_start + 4;
          stretch_to = cycle + 3;
          last_start = cycle;
          last_start_time = now;
        end
        foreach (hyp[h]) hyp[h].zero_next = 1;
      end
      if (bcr && start) foreach (hyp[h]) hyp[h].zero_next = 1;
      if (bcr && !start && !first_bcr && locked) foreach (hyp[h]) hyp[h].own[CNT_MISALIGNED]++;

      if (req_valid && started) begin
        last_request_edge = cycle;
        if (locked && k < defined_from && !undefined_requests) begin
          bench_errors++;
          note($sformatf("bench: request in group %0d, before group %0d after the first req_bcr", k, defined_from));
        end
        foreach (hyp[h]) hyp[h].request(k, last_start, cycle, band, phi, bcid);
      end

      slot = int'(cycle % EDGE_RING);
      edge_time[slot] = now;
      edge_crossing[slot] = started ? k : -1;
      edge_index[slot] = cycle;

      foreach (hyp[h]) hyp[h].drive(cycle, store);
      place_hits(now);

      // forks for writes that may reach clk_core at this edge
      foreach (writes[i]) begin
        if (!writes[i].forking) continue;
        begin
          tds_hypothesis forked [$];
          foreach (hyp[h]) begin
            bit has;
            has = 0;
            foreach (hyp[h].applied[a]) if (hyp[h].applied[a] == writes[i].id) has = 1;
            if (!has) begin
              tds_hypothesis c;
              c = hyp[h].copy();
              c.write_register(writes[i].addr, writes[i].data, cycle, last_start, started, store);
              c.applied.push_back(writes[i].id);
              forked.push_back(c);
            end
          end
          foreach (forked[f]) hyp.push_back(forked[f]);
        end
      end
      merge();

      if (read_open) begin
        foreach (hyp[h]) collect(hyp[h]);
        if (read_deadline >= 0 && cycle >= read_deadline) read_check();
      end
    endfunction

    // Compare the link words after the last edge; keep the hypotheses that match.
    function bit check_links(logic [29:0] seen [LINKS]);
      tds_hypothesis keep [$];
      // The link words in the extra cycles of the lengthened crossing are not defined.
      if (cycle >= stretch_from && cycle <= stretch_to) return 1;
      if (undefined_requests && (!locked || cycle < lock_edge + 4 + 4 * (defined_from - lock_crossing) + 12)) return 1;
      foreach (hyp[h]) begin
        bit fits;
        fits = 1;
        foreach (seen[l]) if (seen[l] !== hyp[h].words[l]) fits = 0;
        if (fits) keep.push_back(hyp[h]);
      end
      if (keep.size() == 0) return 0;
      hyp = keep;
      count_lanes(hyp[0].sent_lanes);
      return 1;
    endfunction

    function void count_lanes(int lanes [$]);
      bit reordered;
      if (lanes.size() == 0) return;
      reordered = 0;
      foreach (lanes[n]) begin
        lane_requests[lanes[n]]++;
        if (n > 0 && lanes[n] < lanes[n - 1]) reordered = 1;
      end
      group_starts[lanes[0]]++;
      if (lanes.size() == LINKS) full_group_starts[lanes[0]]++;
      if (reordered) reordered_groups++;
    endfunction

    function int lanes_used();
      int used;
      used = 0;
      foreach (lane_requests[l]) if (lane_requests[l] > 0) used++;
      return used;
    endfunction

    function int full_start_lanes();
      int used;
      used = 0;
      foreach (full_group_starts[l]) if (full_group_starts[l] > 0) used++;
      return used;
    endfunction
  endclass

endpackage

`timescale 1ns / 1ps

module tds_upset_tb;
  import tds_model_pkg::*;

  tds_core_tb bench ();

  // UPSET PLAN
  // Twelve charge upsets, then six valid bits of stored hits cleared and six of empty slots set.
  localparam int PLANNED = 24;
  localparam int CHARGE_UPSETS = 12;
  localparam int CLEARED_UPSETS = 6;
  localparam int SPACING = 3;     // crossings between upsets
  localparam int AGE = 9;         // crossings between the hits' own crossing and the upset
  localparam int VALID_BIT = 15;

  int     upsets;
  longint next_crossing;
  int     target_port [PLANNED];
  longint target_line [PLANNED];
  int     target_slot [PLANNED];

  // The line of crossing y is written at E2 of crossing y + 7 to address y mod 256 and read at E1
  // of crossing y + L. The upset lands after E2 of crossing y + AGE, so L must exceed AGE for the
  // word to be read after it.
  function automatic bit upset_due(int port, output longint line, output int slot, output int flip);
    tds_model model;
    int count;
    model = bench.model;
    if (!bench.sram_upsets || model == null || !model.started) return 0;
    if (upsets >= PLANNED || upsets % PORTS != port || model.k < next_crossing) return 0;
    if (model.cycle - model.last_start != 2 || model.k < AGE) return 0;
    foreach (model.hyp[h])
      if (model.hyp[h].latency != model.hyp[0].latency || model.hyp[h].latency_edge >= 0) return 0;
    if (model.hyp[0].latency <= AGE) return 0;
    line = model.k - AGE;
    count = model.store.count[port][line % RING];
    if (count == 0 || model.store.inject[port][line % RING]) return 0;

    // a charge bit and the charge parity bit in turn
    if (upsets < CHARGE_UPSETS) begin
      slot = (upsets % 4 < count) ? upsets % 4 : count - 1;
      flip = (upsets % 2 == 0) ? 2 + (upsets / 2) % 6 : 0;
      return 1;
    end

    // valid bit of a stored hit
    flip = VALID_BIT;
    if (upsets < CHARGE_UPSETS + CLEARED_UPSETS) begin
      slot = (upsets % 4 < count) ? upsets % 4 : count - 1;
      return 1;
    end

    // valid bit of an empty slot, in a line that holds hits so that the store is awake
    if (count == 4) return 0;
    slot = count + upsets % (4 - count);
    return 1;
  endfunction

  function automatic void record_upset(int port, longint line, int slot, logic [15:0] upset_word);
    target_port[upsets] = port;
    target_line[upsets] = line;
    target_slot[upsets] = slot;
    bench.model.store.upset[port][line % RING][slot] = 1'b1;
    if (slot >= bench.model.store.count[port][line % RING])
      bench.model.store.hits[port][line % RING][slot] = upset_word[14:2];
    upsets++;
    next_crossing = bench.model.k + SPACING;
  endfunction

  // An empty slot is all zero.
  function automatic bit holds_slot(logic [15:0] stored, int port, longint line, int slot);
    if (slot >= bench.model.store.count[port][line % RING]) return stored == 16'h0000;
    return stored[15] && stored[14:2] == bench.model.store.hits[port][line % RING][slot];
  endfunction

  function automatic string slot_text(int port, longint line, int slot);
    if (slot >= bench.model.store.count[port][line % RING]) return "an empty slot";
    return $sformatf("the hit %04h", bench.model.store.hits[port][line % RING][slot]);
  endfunction

  // UPSETS
  // Slots 0 and 1 of a line are held by the low SRAM, slots 2 and 3 by the high one.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(negedge bench.clk_core) begin
      longint line;
      int slot;
      int flip;
      int address;
      int position;
      logic [31:0] word;
      if (upset_due(p, line, slot, flip)) begin
        address = int'(line % 256);
        position = 16 * (slot % 2);
        if (slot < 2) word = bench.dut.g_port[p].u_store.u_sram_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        else word = bench.dut.g_port[p].u_store.u_sram_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        if (!holds_slot(word[position +: 16], p, line, slot)) begin
          bench.fail($sformatf("upset: port %0d address %0d slot %0d holds %04h, not %s of crossing %0d",
                               p, address, slot, word[position +: 16], slot_text(p, line, slot), line));
          next_crossing = bench.model.k + 1;
        end else begin
          word[position + flip] = ~word[position + flip];
          if (slot < 2) bench.dut.g_port[p].u_store.u_sram_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
          else bench.dut.g_port[p].u_store.u_sram_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
          $display("%t upset: port %0d crossing %0d (address %0d) slot %0d bit %0d, read in crossing %0d",
                   $realtime, p, line, address, slot, flip, line + bench.model.hyp[0].latency);
          record_upset(p, line, slot, word[position +: 16]);
        end
      end
    end
  end

  // SUMMARY
  // Taken well after the last upset word has been read, while the run goes on.
  initial begin
    int framed;
    @(posedge bench.sram_upsets);
    @(negedge bench.sram_upsets);
    bench.wait_crossings(40);
    framed = 0;
    for (int i = 0; i < upsets; i++)
      if (bench.model.store.upset_framed[target_port[i]][target_line[i] % RING][target_slot[i]]) framed++;
    $display("FIGURE sram_upsets %0d", upsets);
    $display("FIGURE upsets_in_frames %0d", framed);
    if (upsets != PLANNED) bench.fail($sformatf("%0d SRAM upsets made, %0d planned", upsets, PLANNED));
    if (framed == 0) bench.fail("no upset hit lay in the strips of a checked frame");
  end

endmodule

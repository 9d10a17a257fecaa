// Request input register, band table and lane choice.
module request_dispatch #(
  parameter int N_LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         phase,
  input  logic               flush,

  input  logic               req_valid,
  input  logic [6:0]         req_band,
  input  logic [5:0]         req_phi,
  input  logic [11:0]        req_bcid,
  input  logic               req_bcr,
  output logic               bcr_q,

  input  logic               table_write,
  input  logic [6:0]         table_write_addr,
  input  logic [10:0]        table_write_data,  // {enable, first}
  input  logic [6:0]         table_read_addr,
  output logic [10:0]        table_read_data,

  input  logic [N_LANES-1:0] lane_free,
  output logic               lookup_valid,
  output logic [N_LANES-1:0] assign_valid,
  output logic [1:0]         assign_rank,
  output logic [6:0]         assign_band,
  output logic [5:0]         assign_phi,
  output logic [11:0]        assign_bcid,
  output logic [9:0]         assign_first_strip,
  output logic               ev_req_drop,
  output logic               ev_band_disabled
);

  localparam int N_BANDS = 128;

  // INPUT REGISTERS
  logic        valid_q;
  logic [6:0]  band_q;
  logic [5:0]  phi_q;
  logic [11:0] bcid_q;
  logic        request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      bcr_q   <= 1'b0;
    end else begin
      valid_q <= req_valid;
      bcr_q   <= req_bcr;
    end
  end

  // The request fields are only read while valid_q is set, so they load only with req_valid.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q <= '0;
      phi_q  <= '0;
      bcid_q <= '0;
    end else begin
      band_q <= req_band;
      phi_q  <= req_phi;
      bcid_q <= req_bcid;
    end
  end

  // BAND TABLE
  logic [N_BANDS-1:0][10:0] band_entry;
  logic                     table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar b = 0; b < N_BANDS; b++) begin : g_entry
    logic [10:0] entry_q;
    logic        entry_write;
    logic        entry_clk;

    assign entry_write = table_write && (table_write_addr == 7'(b));

    clock_gate u_entry_gate (
      .clk         (table_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= table_write_data;
      end
    end

    assign band_entry[b] = entry_q;
  end

  assign table_read_data = band_entry[table_read_addr];

  // LOOKUP
  logic [10:0] lookup;
  logic        band_enabled;

  assign lookup             = band_entry[band_q];
  assign band_enabled       = lookup[10];
  assign assign_band        = band_q;
  assign assign_phi         = phi_q;
  assign assign_bcid        = bcid_q;
  assign assign_first_strip = lookup[9:0];

  // LANE CHOICE
  // The free lanes are taken in turn, starting at the lane after the last one that took a
  // request, so that every lane carries requests. A request group is the four lookups from
  // phase 0 to phase 3, and each request carries its rank in the group (the number of
  // requests of the group that took a lane before it), so that the framer can send the n-th
  // request of a group on link n whichever lane served it.
  localparam int TURN_BITS = $clog2(N_LANES);

  logic [TURN_BITS-1:0] turn_q;        // lane that the next request tries first
  logic [TURN_BITS-1:0] turn_next;
  logic [1:0]           rank_q;        // requests of the current group that took a lane
  logic                 request_taken;

  always_comb begin
    logic found;
    found         = 1'b0;
    turn_next     = turn_q;
    assign_valid  = '0;
    for (int step = 0; step < N_LANES; step++) begin
      int lane;
      lane = (int'(turn_q) + step) % N_LANES;
      if (!found && lane_free[lane]) begin
        found              = 1'b1;
        assign_valid[lane] = valid_q && band_enabled;
        turn_next          = (lane == N_LANES - 1) ? '0 : TURN_BITS'(lane + 1);
      end
    end
  end

  assign request_taken = |assign_valid;
  assign assign_rank   = (phase == 2'd0) ? 2'd0 : rank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
      rank_q <= '0;
    end else begin
      if (request_taken) begin
        turn_q <= turn_next;
      end
      rank_q <= flush ? 2'd0 : assign_rank + 2'(request_taken);
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_band_disabled <= 1'b0;
      ev_req_drop      <= 1'b0;
    end else begin
      ev_band_disabled <= valid_q && !band_enabled;
      ev_req_drop      <= valid_q && band_enabled && !(|lane_free);
    end
  end

  // The lanes open their clocks on the registered request, ahead of the lookup.
  assign lookup_valid = valid_q;

endmodule

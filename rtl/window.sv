// Three crossings of six ports in flops, driven one slot a cycle onto the bus.
module window (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          phase,
  input  logic                window_clear,
  input  logic [5:0][63:0]    capture_data,
  input  logic [5:0]          store_asleep,
  output logic [251:0]        bus,
  output logic [5:0]          ev_parity
);

  localparam int N_PORTS = 6;

  logic [2:0][N_PORTS-1:0][3:0][13:0] hits; // crossing, port, slot
  logic [251:0]                       bus_q;
  logic [N_PORTS-1:0]                 ev_parity_q;

  // PARITY CHECK
  logic [N_PORTS-1:0][3:0][13:0] incoming;
  logic [N_PORTS-1:0][3:0]       parity_error;
  logic [N_PORTS-1:0]            port_error;
  logic [N_PORTS-1:0]            port_incoming;

  for (genvar p = 0; p < N_PORTS; p++) begin : g_check
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic [15:0] stored;

      assign stored             = capture_data[p][16*s +: 16];
      assign parity_error[p][s] = (^stored[15:8] != stored[1]) | (^stored[7:2] != stored[0]);
      assign incoming[p][s]     = (stored[15] & ~parity_error[p][s] & ~store_asleep[p]) ? {1'b1, stored[14:2]} : 14'd0;
    end

    assign port_error[p]    = parity_error[p] != 4'd0;
    assign port_incoming[p] = ~store_asleep[p] & (capture_data[p][15] | capture_data[p][31] | capture_data[p][47] | capture_data[p][63]);
  end

  // SHIFT
  logic [2:0][N_PORTS-1:0][3:0][13:0] hits_next;

  always_comb begin
    if (window_clear) begin
      hits_next = '0;
    end else begin
      hits_next[0] = incoming;
      hits_next[1] = hits[0];
      hits_next[2] = hits[1];
    end
  end

  // PORT REGISTERS
  logic [N_PORTS-1:0] port_occupied;

  for (genvar p = 0; p < N_PORTS; p++) begin : g_port
    logic                  port_clk;
    logic [2:0][3:0][13:0] hits_q;

    always_comb begin
      port_occupied[p] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        for (int s = 0; s < 4; s++)
          port_occupied[p] = port_occupied[p] | hits_q[j][s][13];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((phase == 2'd3) & (~store_asleep[p] | port_occupied[p])),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        hits_q <= '0;
      end else begin
        for (int j = 0; j < 3; j++)
          hits_q[j] <= hits_next[j][p];
      end
    end

    for (genvar j = 0; j < 3; j++) begin : g_crossing
      assign hits[j][p] = hits_q[j];
    end
  end

  // BUS
  // Slot 0 is taken at the crossing start from the values being shifted in.
  logic [251:0] bus_next;
  logic         bus_occupied;
  logic         bus_clk;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < N_PORTS; p++) begin
        case (phase)
          2'd0:    bus_next[14*(6*j + p) +: 14] = hits[j][p][1];
          2'd1:    bus_next[14*(6*j + p) +: 14] = hits[j][p][2];
          2'd2:    bus_next[14*(6*j + p) +: 14] = hits[j][p][3];
          default: bus_next[14*(6*j + p) +: 14] = hits_next[j][p][0];
        endcase
      end
    end
  end

  always_comb begin
    bus_occupied = 1'b0;
    for (int h = 0; h < 18; h++)
      bus_occupied = bus_occupied | bus_q[14*h + 13];
  end

  // The bus clock stops while the window, the bus and the incoming crossing are all empty.
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      ((port_occupied != '0) | bus_occupied | ((phase == 2'd3) & (port_incoming != '0))),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n)
      bus_q <= '0;
    else
      bus_q <= bus_next;
  end

  // PARITY EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ev_parity_q <= '0;
    else
      ev_parity_q <= {N_PORTS{(phase == 2'd3) & ~window_clear}} & ~store_asleep & port_error;
  end

  assign bus       = bus_q;
  assign ev_parity = ev_parity_q;

endmodule

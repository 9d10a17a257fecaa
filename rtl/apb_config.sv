// APB3 configuration slave with its clk_core handshake, registers and event counters.
module apb_config #(
  parameter int N_LANES = 5
) (
  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // CORE CLOCK
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CONFIGURATION
  output logic [5:0]             port_enable,
  output logic                   parity_inject,
  output logic [7:0]             latency_cfg,
  output logic [11:0]            orbit_cfg,
  output logic [89:0]            thresholds,

  // BAND TABLE
  output logic                   table_write,
  output logic [6:0]             table_write_addr,
  output logic [10:0]            table_write_data,
  output logic [6:0]             table_read_addr,
  input  logic [10:0]            table_read_data,

  // STATUS AND EVENTS
  input  logic                   phase_locked,
  input  logic [5:0]             store_asleep,
  input  logic [5:0][15:0]       fifo_drop_count,
  input  logic [5:0]             ev_fifth_drop,
  input  logic [5:0]             ev_late_drop,
  input  logic [5:0]             ev_parity,
  input  logic                   ev_req_drop,
  input  logic                   ev_band_disabled,
  input  logic [N_LANES-1:0]     ev_mismatch,
  input  logic                   ev_realign,
  input  logic                   ev_misaligned_bcr,
  input  logic                   ev_overflow
);

  localparam int          N_PORTS        = 6;
  localparam int          MISMATCH_WIDTH = $clog2(N_LANES + 1);
  localparam logic [31:0] BLOCK_ID       = 32'h5444_5301;
  localparam int          TIMEOUT_CYCLES = 64;
  localparam int          SYNC_CYCLES    = 2;  // synchronizer refill after reset
  localparam int          WAKE_CYCLES    = 18; // SYNC_CYCLES plus sixteen answered with PSLVERR

  // APB SIDE
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_BLOCKED
  } apb_state_t;

  apb_state_t  apb_state;
  logic [5:0]  wait_count;
  logic [1:0]  ack_fill;
  logic        ack_seen;
  logic        ack_equal;
  logic        ack_equal_q;
  logic        ack_match;
  logic        access_phase;
  logic        core_up_seen;
  logic        core_down;
  logic        start;
  logic        request_clk;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [13:0] request_data;   // PWDATA bits 16, 15 and 11:0

  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  assign access_phase = apb_sel && apb_enable && !apb_ready;
  assign core_down    = !core_up_seen;
  assign start        = apb_state == APB_IDLE && access_phase && !core_down;

  // Core reset seen from pclk
  // The core reset asserts it at once, so that pclk never sees the core up from a stage that a
  // stopped pclk left behind. presetn must not reach it, or the core would look reset.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_up_seen)
  );

  // Request payload
  clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // The core reset clears the toggle at once, with the acknowledge and the request synchronizer, and
  // only a start moves it otherwise. A clear made by pclk after a stop would reach a running core as a
  // new request, and so would one that only follows the synchronizer above, whose stage keeps no edge
  // of a reset asserted from power-up in a two-state simulation. presetn leaves the toggle and payload
  // alone for the same reason. The reset is released while core_down still holds start off, so the
  // toggle then holds 0.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n)
      request_toggle <= 1'b0;
    else if (start)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge request_clk) begin
    request_write  <= apb_write;
    request_addr   <= apb_addr;
    request_data   <= {apb_wdata[16:15], apb_wdata[11:0]};
  end

  // Acknowledge synchronizer
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  // The synchronizer shows its reset value for two cycles after presetn,
  // which may equal the toggle by chance. ack_fill keeps BLOCKED until then.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ack_fill <= '0;
    end else begin
      ack_fill <= {ack_fill[0], 1'b1};
    end
  end

  assign ack_equal = ack_fill[1] && !core_down && ack_seen == request_toggle;

  // A core reset moves the acknowledge and the core status at the same time,
  // and the two synchronizers may resolve them one cycle apart. Taking a match
  // only when it held for two cycles keeps that move from ending a transfer.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ack_equal_q <= 1'b0;
    end else begin
      ack_equal_q <= ack_equal;
    end
  end

  assign ack_match = ack_equal && ack_equal_q;

  // Transfer state
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state  <= APB_BLOCKED;
      wait_count <= '0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            wait_count <= '0;
            apb_state  <= APB_WAIT;
          end else if (access_phase) begin
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata  <= '0;
          end
        end
        APB_WAIT: begin
          if (ack_match) begin
            apb_ready  <= 1'b1;
            apb_slverr <= response_error;
            apb_rdata  <= response_rdata;
            apb_state  <= APB_IDLE;
          end else if (core_down || wait_count == 6'(TIMEOUT_CYCLES - 1)) begin
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata  <= '0;
            apb_state  <= APB_BLOCKED;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        default: begin
          if (ack_match) begin
            apb_state <= APB_IDLE;
          end else if (access_phase) begin
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata  <= '0;
          end
        end
      endcase
    end
  end

  // CORE SIDE
  logic        request_seen;
  logic [4:0]  wake_count;
  logic        waking;
  logic        wake_answer;
  logic        capture;
  logic        access_pending;
  logic        respond;
  logic        capture_clk;
  logic        response_clk;
  logic        capture_write;
  logic [11:0] capture_addr;
  logic [13:0] capture_data;   // PWDATA bits 16, 15 and 11:0

  // Request synchronizer
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Wake-up after core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (waking) begin
      wake_count <= wake_count + 1'b1;
    end
  end

  assign waking = wake_count != 5'(WAKE_CYCLES);

  // The response registers keep their values through core reset. A toggle
  // change seen in the first sixteen cycles after the synchronizer has refilled
  // is answered with PSLVERR and nothing is performed. The test is an if so
  // that unknown toggles in a four-state simulation stay waiting.
  always_comb begin
    wake_answer = 1'b0;
    capture     = 1'b0;
    if (wake_count >= 5'(SYNC_CYCLES) && request_seen != acknowledge) begin
      if (waking) begin
        wake_answer = 1'b1;
      end else if (!access_pending) begin
        capture = 1'b1;
      end
    end
  end

  assign respond = wake_answer || access_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= capture;
    end
  end

  // Payload capture
  // Reset also opens the gates of reset registers. A simulator applies an
  // asynchronous reset only at its falling edge, and a gated register that
  // is not clocked in reset would keep its start value.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      capture_addr  <= '0;
      capture_data  <= '0;
    end else begin
      capture_write <= request_write;
      capture_addr  <= request_addr;
      capture_data  <= request_data;
    end
  end

  // ADDRESS DECODE
  logic [9:0]  word;
  logic [2:0]  port;
  logic        port_valid;
  logic [11:0] write_value;
  logic        write_bit15;
  logic        write_bit16;
  logic        aligned;
  logic        select_id;
  logic        select_control;
  logic        select_latency;
  logic        select_orbit;
  logic        select_status;
  logic        select_clear;
  logic        select_threshold;
  logic        select_fifo_drop;
  logic        select_port_counter;
  logic        select_block_counter;
  logic        select_band;
  logic        select_config;
  logic        read_only;
  logic        mapped;
  logic        value_bad;
  logic        access_error;
  logic        access_write;
  logic        config_write;
  logic        counter_clear;

  assign word        = capture_addr[11:2];
  assign port        = word[2:0];
  assign port_valid  = port < 3'(N_PORTS);
  assign write_value = capture_data[11:0];
  assign write_bit15 = capture_data[12];
  assign write_bit16 = capture_data[13];
  assign aligned     = capture_addr[1:0] == 2'b00;

  assign select_id            = aligned && word == 10'h000;
  assign select_control       = aligned && word == 10'h001;
  assign select_latency       = aligned && word == 10'h002;
  assign select_orbit         = aligned && word == 10'h003;
  assign select_status        = aligned && word == 10'h004;
  assign select_clear         = aligned && word == 10'h005;
  assign select_threshold     = aligned && word[9:4] == 6'h01 && word[3:0] != 4'h0;
  assign select_fifo_drop     = aligned && word[9:3] == 7'h08 && port_valid;
  assign select_port_counter  = aligned && word[9:5] == 5'h02 && word[4:3] != 2'b00 && port_valid;
  assign select_block_counter = aligned && word[9:3] == 7'h0C && port_valid;
  assign select_band          = aligned && word[9:7] == 3'b010;

  assign select_config = select_control || select_latency || select_orbit || select_threshold;
  assign read_only     = select_id || select_status || select_fifo_drop || select_port_counter || select_block_counter;
  assign mapped        = read_only || select_config || select_band || select_clear;

  // Value limits
  assign value_bad = (select_latency && write_value[7:0] < 8'd8)
                  || (select_orbit && write_value < 12'd258)
                  || (select_band && write_value[9:0] > 10'd752);

  assign access_error = !mapped
                     || (capture_write && read_only)
                     || (capture_write && value_bad)
                     || (!capture_write && select_clear);

  assign access_write = access_pending && capture_write && !access_error;
  assign config_write = access_write && select_config;

  // The clear is registered because it reaches every counter bit. It lands
  // one cycle after the acknowledge moves, well before pclk can send again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= access_write && select_clear;
    end
  end

  // BAND TABLE
  assign table_write      = access_write && select_band;
  assign table_write_addr = word[6:0];
  assign table_write_data = {write_bit15, write_value[9:0]};
  assign table_read_addr  = word[6:0];

  // CONFIGURATION REGISTERS
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable   <= 6'h3F;
      parity_inject <= 1'b0;
      latency_cfg   <= 8'd100;
      orbit_cfg     <= 12'd3564;
      for (int k = 1; k <= 15; k++) begin
        thresholds[6*(k-1) +: 6] <= 6'(4*k);
      end
    end else begin
      if (select_control) begin
        port_enable   <= write_value[5:0];
        parity_inject <= write_bit16;
      end
      if (select_latency) begin
        latency_cfg <= write_value[7:0];
      end
      if (select_orbit) begin
        orbit_cfg <= write_value;
      end
      for (int k = 1; k <= 15; k++) begin
        if (select_threshold && word[3:0] == 4'(k)) begin
          thresholds[6*(k-1) +: 6] <= write_value[5:0];
        end
      end
    end
  end

  // EVENT COUNTERS
  logic [N_PORTS-1:0][15:0] fifth_drop_count;
  logic [N_PORTS-1:0][15:0] late_drop_count;
  logic [N_PORTS-1:0][15:0] parity_count;
  logic [15:0]              req_drop_count;
  logic [15:0]              band_disabled_count;
  logic [15:0]              mismatch_count;
  logic [15:0]              realign_count;
  logic [15:0]              misaligned_bcr_count;
  logic [15:0]              overflow_count;
  logic [MISMATCH_WIDTH-1:0] mismatch_amount;

  for (genvar p = 0; p < N_PORTS; p++) begin : g_port_counter
    event_counter u_fifth_drop (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (counter_clear),
      .amount  (ev_fifth_drop[p]),
      .count   (fifth_drop_count[p])
    );

    event_counter u_late_drop (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (counter_clear),
      .amount  (ev_late_drop[p]),
      .count   (late_drop_count[p])
    );

    event_counter u_parity (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .clear   (counter_clear),
      .amount  (ev_parity[p]),
      .count   (parity_count[p])
    );
  end

  event_counter u_req_drop (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (ev_req_drop),
    .count   (req_drop_count)
  );

  event_counter u_band_disabled (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (ev_band_disabled),
    .count   (band_disabled_count)
  );

  // Mismatches summed over lanes
  always_comb begin
    mismatch_amount = '0;
    for (int l = 0; l < N_LANES; l++) begin
      mismatch_amount = mismatch_amount + MISMATCH_WIDTH'(ev_mismatch[l]);
    end
  end

  event_counter #(
    .AMOUNT_WIDTH (MISMATCH_WIDTH)
  ) u_mismatch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (mismatch_amount),
    .count   (mismatch_count)
  );

  event_counter u_realign (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (ev_realign),
    .count   (realign_count)
  );

  event_counter u_misaligned_bcr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (ev_misaligned_bcr),
    .count   (misaligned_bcr_count)
  );

  event_counter u_overflow (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (counter_clear),
    .amount  (ev_overflow),
    .count   (overflow_count)
  );

  // READ DATA
  logic [15:0] port_value;
  logic [15:0] block_value;
  logic [5:0]  threshold_value;
  logic [31:0] read_data;

  always_comb begin
    port_value = '0;
    for (int p = 0; p < N_PORTS; p++) begin
      if (port == 3'(p)) begin
        case (word[4:3])
          2'b00:   port_value = fifo_drop_count[p];
          2'b01:   port_value = fifth_drop_count[p];
          2'b10:   port_value = late_drop_count[p];
          default: port_value = parity_count[p];
        endcase
      end
    end
  end

  always_comb begin
    threshold_value = '0;
    for (int k = 1; k <= 15; k++) begin
      if (word[3:0] == 4'(k)) begin
        threshold_value = thresholds[6*(k-1) +: 6];
      end
    end
  end

  always_comb begin
    case (port)
      3'd0:    block_value = req_drop_count;
      3'd1:    block_value = band_disabled_count;
      3'd2:    block_value = mismatch_count;
      3'd3:    block_value = realign_count;
      3'd4:    block_value = misaligned_bcr_count;
      default: block_value = overflow_count;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (select_id) begin
      read_data = BLOCK_ID;
    end else if (select_control) begin
      read_data[5:0] = port_enable;
      read_data[16]  = parity_inject;
    end else if (select_latency) begin
      read_data[7:0] = latency_cfg;
    end else if (select_orbit) begin
      read_data[11:0] = orbit_cfg;
    end else if (select_status) begin
      read_data[0]    = phase_locked;
      read_data[13:8] = store_asleep;
    end else if (select_threshold) begin
      read_data[5:0] = threshold_value;
    end else if (select_fifo_drop || select_port_counter) begin
      read_data[15:0] = port_value;
    end else if (select_block_counter) begin
      read_data[15:0] = block_value;
    end else if (select_band) begin
      read_data[15]  = table_read_data[10];
      read_data[9:0] = table_read_data[9:0];
    end
  end

  // RESPONSE
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  // No reset here, because pclk samples these registers once it sees the
  // acknowledge move and an asynchronous change could be caught half-way.
  always_ff @(posedge response_clk) begin
    if (access_pending) begin
      response_error <= access_error;
      response_rdata <= (capture_write || access_error) ? '0 : read_data;
    end else begin
      response_error <= 1'b1;
      response_rdata <= '0;
    end
  end

endmodule

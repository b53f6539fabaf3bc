// ===========================================================================
// qtr_clkrst.sv: resets, clock monitor, restart and idle control
// ===========================================================================
module qtr_clkrst #(
  parameter int CFG_W = 109
) (
  input  logic             rx_clk,
  input  logic             sys_clk,
  input  logic             ring_clk,
  input  logic             por_n,
  input  logic             scan_mode,
  input  logic             scan_en,
  output logic             rx_rst_n,
  output logic             sys_rst_n,
  output logic             ring_rst_n,
  input  logic             sys_restart_write,
  input  logic             sys_cfg_toggle,
  input  logic [CFG_W-1:0] sys_cfg_hold,
  output logic             rx_cfg_ack,
  output logic             sys_rx_lost,
  output logic             sys_lost_pulse,
  output logic             sys_restart_busy,
  output logic             sys_restart_pulse,
  output logic [7:0]       rx_dec_latency,
  output logic [15:0]      rx_interval,
  output logic [3:0]       rx_shift,
  output logic [15:0]      rx_deskew,
  output logic [63:0]      rx_weights,
  output logic             rx_clear,
  input  logic             rx_report_busy,
  output logic [3:0]       clk_lane,
  output logic             clk_comb,
  output logic             clk_integ
);

  localparam logic [CFG_W-1:0] CFG_RESET = {1'b0, 8'h20, 16'h0008, 4'h0, 16'h0000, {4{16'h0040}}};

  typedef enum logic [1:0] {
    RUN   = 2'd0,
    DRAIN = 2'd1,
    IDLE  = 2'd2,
    WAKE  = 2'd3
  } rx_state_t;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  qtr_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .por_n     (por_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_rst_n)
  );

  qtr_reset_sync u_sys_reset (
    .clk       (sys_clk),
    .por_n     (por_n),
    .scan_mode (scan_mode),
    .rst_n     (sys_rst_n)
  );

  qtr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .por_n     (por_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Clock monitor
  // ---------------------------------------------------------------------------
  logic [2:0] monitor_count;
  logic       monitor_sync;
  logic       monitor_seen;
  logic       monitor_change;
  logic [1:0] quiet_count;
  logic       change_seen;
  logic       lost_set;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      monitor_count <= 3'd0;
    end else begin
      monitor_count <= monitor_count + 3'd1;
    end
  end

  qtr_sync u_monitor_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (monitor_count[2]),
    .q     (monitor_sync)
  );

  assign monitor_change = monitor_sync ^ monitor_seen;
  assign lost_set       = ~monitor_change & (quiet_count == 2'd3) & ~sys_rx_lost;

  // Lost after four quiet cycles, found again after two changes. A flag that
  // has seen one change since it rose, with its restart already taken, falls
  // on the third quiet cycle. A stop that begins before the flag is cleared
  // then sets it anew on the fourth, with a restart and a count of its own,
  // because the clear of the restart taken may have begun before the stop.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      monitor_seen   <= 1'b0;
      quiet_count    <= 2'd0;
      change_seen    <= 1'b0;
      sys_rx_lost    <= 1'b0;
      sys_lost_pulse <= 1'b0;
    end else begin
      monitor_seen   <= monitor_sync;
      sys_lost_pulse <= 1'b0;
      if (monitor_change) begin
        quiet_count <= 2'd0;
        change_seen <= sys_rx_lost & ~change_seen;
        if (sys_rx_lost && change_seen) begin
          sys_rx_lost <= 1'b0;
        end
      end else if (quiet_count == 2'd3) begin
        change_seen <= 1'b0;
        if (lost_set) begin
          sys_rx_lost    <= 1'b1;
          sys_lost_pulse <= 1'b1;
        end
      end else begin
        quiet_count <= quiet_count + 2'd1;
        if (quiet_count == 2'd2 && change_seen && !sys_restart_busy) begin
          change_seen <= 1'b0;
          sys_rx_lost <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Restart request, sys side
  // ---------------------------------------------------------------------------
  logic restart_request;
  logic restart_ack;
  logic restart_ack_sync;
  logic restart_ack_seen;
  logic restart_ack_change;
  logic restart_cause;
  logic restart_issue;

  qtr_sync u_restart_ack_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (restart_ack),
    .q     (restart_ack_sync)
  );

  assign restart_ack_change = restart_ack_sync ^ restart_ack_seen;

  // A loss requests the restart on the edge that sets the flag, which saves a
  // sys_clk period of the late-flag restart
  assign restart_cause = (sys_restart_write | lost_set) & ~scan_mode;

  // A cause that meets the acknowledge comes after the clear, so it is issued anew
  assign restart_issue = restart_cause & (~sys_restart_busy | restart_ack_change);

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      restart_request   <= 1'b0;
      restart_ack_seen  <= 1'b0;
      sys_restart_busy  <= 1'b0;
      sys_restart_pulse <= 1'b0;
    end else begin
      restart_ack_seen  <= restart_ack_sync;
      sys_restart_pulse <= restart_issue;
      if (restart_issue) begin
        restart_request  <= ~restart_request;
        sys_restart_busy <= 1'b1;
      end else if (restart_ack_change) begin
        sys_restart_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Restart and configuration, rx side
  // ---------------------------------------------------------------------------
  logic             restart_sync;
  logic             restart_seen;
  logic             restart_event;
  logic             cfg_sync;
  logic             cfg_seen;
  logic             cfg_event;
  logic             cfg_enable;
  logic [CFG_W-1:0] shadow;

  // These two synchronizers have no reset, so they follow the toggles while the
  // rx reset is held, and a request that waited over por_n is taken on the first
  // edge after the release. Both stages hold values sampled after por_n by then,
  // because the release comes on the second rx_clk edge.
  qtr_sync u_restart_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (restart_request),
    .q     (restart_sync)
  );

  qtr_sync u_cfg_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (sys_cfg_toggle),
    .q     (cfg_sync)
  );

  assign restart_event = restart_sync ^ restart_seen;
  assign cfg_event     = cfg_sync ^ cfg_seen;
  assign cfg_enable    = sys_cfg_hold[CFG_W-1];

  // The holding copy is stable while its toggle is unacknowledged
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      restart_seen <= 1'b0;
      restart_ack  <= 1'b0;
      cfg_seen     <= 1'b0;
      rx_cfg_ack   <= 1'b0;
      shadow       <= CFG_RESET;
    end else begin
      restart_seen <= restart_sync;
      cfg_seen     <= cfg_sync;
      if (restart_event) begin
        restart_ack <= ~restart_ack;
      end
      if (cfg_event) begin
        shadow     <= sys_cfg_hold;
        rx_cfg_ack <= ~rx_cfg_ack;
      end
    end
  end

  assign rx_dec_latency = shadow[107:100];
  assign rx_interval    = shadow[99:84];
  assign rx_shift       = shadow[83:80];
  assign rx_deskew      = shadow[79:64];
  assign rx_weights     = shadow[63:0];

  // ---------------------------------------------------------------------------
  // Clear and idle sequence
  // ---------------------------------------------------------------------------
  rx_state_t  state;
  logic [3:0] wait_count;
  logic       clear_extend;
  logic       gate_open;
  logic       clear_cause;

  assign clear_cause = restart_event | (cfg_event & cfg_enable);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      state        <= IDLE;
      wait_count   <= 4'd0;
      clear_extend <= 1'b0;
      gate_open    <= 1'b0;
      rx_clear     <= 1'b1;
    end else begin
      case (state)
        RUN: begin
          if (cfg_event && !cfg_enable) begin
            state      <= DRAIN;
            wait_count <= 4'd15;
            rx_clear   <= 1'b1;
          end else begin
            clear_extend <= clear_cause;
            rx_clear     <= clear_cause | clear_extend;
          end
        end

        // Wait for the run end to reach the integrator, then for the last report
        DRAIN: begin
          if (cfg_event && cfg_enable) begin
            state      <= WAKE;
            wait_count <= 4'd1;
          end else if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!rx_report_busy) begin
            state     <= IDLE;
            gate_open <= 1'b0;
          end
        end

        IDLE: begin
          if (cfg_event && cfg_enable) begin
            state      <= WAKE;
            wait_count <= 4'd1;
            gate_open  <= 1'b1;
          end
        end

        // The gated units see two edges of clear before it is released
        WAKE: begin
          if (cfg_event && !cfg_enable) begin
            state      <= DRAIN;
            wait_count <= 4'd15;
          end else if (clear_cause) begin
            wait_count <= 4'd1;
          end else if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            state        <= RUN;
            clear_extend <= 1'b0;
            rx_clear     <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  for (genvar q = 0; q < 4; q++) begin : g_lane_gate
    qtr_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (gate_open),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[q])
    );
  end

  qtr_clock_gate u_comb_gate (
    .clk         (rx_clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_comb)
  );

  qtr_clock_gate u_integ_gate (
    .clk         (rx_clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_integ)
  );

endmodule

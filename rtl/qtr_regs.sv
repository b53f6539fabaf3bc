// ===========================================================================
// qtr_regs.sv: register bank and configuration transfer
// ===========================================================================
module qtr_regs #(
  parameter int CFG_W = 109
) (
  input  logic             sys_clk,
  input  logic             sys_rst_n,
  input  logic             ring_req_toggle,
  input  logic             ring_req_write,
  input  logic [7:0]       ring_req_addr,
  input  logic [31:0]      ring_req_wdata,
  output logic             sys_ack_toggle,
  output logic [31:0]      sys_ack_rdata,
  output logic             sys_ack_error,
  output logic             sys_cfg_toggle,
  output logic [CFG_W-1:0] sys_cfg_hold,
  input  logic             rx_cfg_ack,
  output logic             sys_restart_write,
  input  logic             sys_rx_lost,
  input  logic             sys_lost_pulse,
  input  logic             sys_restart_busy,
  input  logic             sys_restart_pulse
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_RX_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_DEC_LATENCY   = 8'h03;
  localparam logic [7:0] ADDR_INTERVAL      = 8'h04;
  localparam logic [7:0] ADDR_SHIFT         = 8'h05;
  localparam logic [7:0] ADDR_DESKEW        = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT_0      = 8'h08;
  localparam logic [7:0] ADDR_WEIGHT_1      = 8'h09;
  localparam logic [7:0] ADDR_WEIGHT_2      = 8'h0A;
  localparam logic [7:0] ADDR_WEIGHT_3      = 8'h0B;
  localparam logic [7:0] ADDR_LOST_COUNT    = 8'h0C;
  localparam logic [7:0] ADDR_RESTART_COUNT = 8'h0D;

  localparam logic [31:0]      ID_VALUE  = 32'h5154_0102;
  localparam logic [CFG_W-1:0] CFG_RESET = {1'b0, 8'h20, 16'h0008, 4'h0, 16'h0000, {4{16'h0040}}};

  // ---------------------------------------------------------------------------
  // Ring request
  // ---------------------------------------------------------------------------
  logic        request_sync;
  logic        request_seen;
  logic        request_event;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;

  qtr_sync u_request_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (ring_req_toggle),
    .q     (request_sync)
  );

  assign request_event = request_sync ^ request_seen;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_event;
    end
  end

  // The ring node holds its request fields until it sees the acknowledge
  always_ff @(posedge sys_clk) begin
    if (request_event) begin
      access_write <= ring_req_write;
      access_addr  <= ring_req_addr;
      access_wdata <= ring_req_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic writable;
  logic readable;
  logic clearable;
  logic access_error;
  logic bank_write;

  always_comb begin
    writable = 1'b0;
    readable = 1'b1;
    case (access_addr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_LOST_COUNT,
      ADDR_RESTART_COUNT: begin
        writable = 1'b0;
      end
      ADDR_RX_CTRL,
      ADDR_DEC_LATENCY,
      ADDR_INTERVAL,
      ADDR_SHIFT,
      ADDR_DESKEW,
      ADDR_WEIGHT_0,
      ADDR_WEIGHT_1,
      ADDR_WEIGHT_2,
      ADDR_WEIGHT_3: begin
        writable = 1'b1;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  // STATUS takes writes, which clear only the loss flag and start no transfer
  assign clearable    = access_addr == ADDR_STATUS;
  assign access_error = access_write ? ~(writable | clearable) : ~readable;
  assign bank_write   = access_valid & access_write & writable;

  // ---------------------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------------------
  logic        bank_enable;
  logic [7:0]  bank_dec_latency;
  logic [15:0] bank_interval;
  logic [3:0]  bank_shift;
  logic [15:0] bank_deskew;
  logic [15:0] bank_weight [4];
  logic [7:0]  latency_held;
  logic [15:0] interval_held;

  always_comb begin
    latency_held = access_wdata[7:0];
    if (access_wdata[7:0] < 8'd8) begin
      latency_held = 8'd8;
    end else if (access_wdata[7:0] > 8'd224) begin
      latency_held = 8'd224;
    end
  end

  assign interval_held = (access_wdata[15:0] == 16'd0) ? 16'd1 : access_wdata[15:0];

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      bank_enable      <= CFG_RESET[108];
      bank_dec_latency <= CFG_RESET[107:100];
      bank_interval    <= CFG_RESET[99:84];
      bank_shift       <= CFG_RESET[83:80];
      bank_deskew      <= CFG_RESET[79:64];
      for (int q = 0; q < 4; q++) begin
        bank_weight[q] <= CFG_RESET[16*q +: 16];
      end
    end else if (bank_write) begin
      case (access_addr)
        ADDR_RX_CTRL:     bank_enable      <= access_wdata[0];
        ADDR_DEC_LATENCY: bank_dec_latency <= latency_held;
        ADDR_INTERVAL:    bank_interval    <= interval_held;
        ADDR_SHIFT:       bank_shift       <= access_wdata[3:0];
        ADDR_DESKEW:      bank_deskew      <= access_wdata[15:0];
        ADDR_WEIGHT_0:    bank_weight[0]   <= access_wdata[15:0];
        ADDR_WEIGHT_1:    bank_weight[1]   <= access_wdata[15:0];
        ADDR_WEIGHT_2:    bank_weight[2]   <= access_wdata[15:0];
        ADDR_WEIGHT_3:    bank_weight[3]   <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------
  logic cfg_ack_sync;
  logic cfg_ack_seen;
  logic cfg_ack_change;
  logic cfg_dirty;
  logic cfg_outstanding;
  logic cfg_load;
  logic cfg_busy;

  qtr_sync u_cfg_ack_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (rx_cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_ack_change = cfg_ack_sync ^ cfg_ack_seen;
  assign cfg_busy       = cfg_dirty | cfg_outstanding;

  // The rx domain has taken the holding copy before it acknowledges, so a dirty
  // bank is loaded on the edge that sees the acknowledge
  assign cfg_load = cfg_dirty & (~cfg_outstanding | cfg_ack_change);

  // Every writable register is transferred. A write at the load edge keeps dirty set,
  // so its value follows in the next transfer.
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      cfg_ack_seen    <= 1'b0;
      cfg_dirty       <= 1'b0;
      cfg_outstanding <= 1'b0;
      sys_cfg_toggle  <= 1'b0;
      sys_cfg_hold    <= CFG_RESET;
    end else begin
      cfg_ack_seen    <= cfg_ack_sync;
      cfg_dirty       <= bank_write | (cfg_dirty & ~cfg_load);
      cfg_outstanding <= cfg_load | (cfg_outstanding & ~cfg_ack_change);
      if (cfg_load) begin
        sys_cfg_toggle <= ~sys_cfg_toggle;
        sys_cfg_hold   <= {bank_enable, bank_dec_latency, bank_interval, bank_shift, bank_deskew,
                           bank_weight[3], bank_weight[2], bank_weight[1], bank_weight[0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  logic [15:0] lost_count;
  logic [15:0] restart_count;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      lost_count    <= 16'd0;
      restart_count <= 16'd0;
    end else begin
      if (sys_lost_pulse && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 16'd1;
      end
      if (sys_restart_pulse && restart_count != 16'hFFFF) begin
        restart_count <= restart_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Loss flag
  // ---------------------------------------------------------------------------
  // A read that returns the flag at 1 arms the clear, and a loss disarms it, so a
  // stop after that read, or a repeated write, never erases a loss that was not read.
  logic lost_seen;
  logic lost_armed;
  logic status_read;
  logic lost_clear;

  assign status_read = access_valid & ~access_write & clearable;
  assign lost_clear  = access_valid & access_write & clearable & access_wdata[3] & lost_armed;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      lost_seen  <= 1'b0;
      lost_armed <= 1'b0;
    end else begin
      lost_seen  <= sys_rx_lost | (lost_seen & ~lost_clear);
      lost_armed <= ~sys_rx_lost & ~lost_clear & (lost_armed | (status_read & lost_seen));
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_RX_CTRL:       read_value = {31'd0, bank_enable};
      ADDR_STATUS:        read_value = {28'd0, lost_seen, sys_restart_busy, cfg_busy, sys_rx_lost};
      ADDR_DEC_LATENCY:   read_value = {24'd0, bank_dec_latency};
      ADDR_INTERVAL:      read_value = {16'd0, bank_interval};
      ADDR_SHIFT:         read_value = {28'd0, bank_shift};
      ADDR_DESKEW:        read_value = {16'd0, bank_deskew};
      ADDR_WEIGHT_0:      read_value = {16'd0, bank_weight[0]};
      ADDR_WEIGHT_1:      read_value = {16'd0, bank_weight[1]};
      ADDR_WEIGHT_2:      read_value = {16'd0, bank_weight[2]};
      ADDR_WEIGHT_3:      read_value = {16'd0, bank_weight[3]};
      ADDR_LOST_COUNT:    read_value = {16'd0, lost_count};
      ADDR_RESTART_COUNT: read_value = {16'd0, restart_count};
      default:            read_value = 32'd0;
    endcase
  end

  // The bank takes a write at the same edge as the acknowledge toggles
  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_ack_toggle    <= 1'b0;
      sys_restart_write <= 1'b0;
    end else begin
      sys_restart_write <= bank_write & (access_addr == ADDR_RX_CTRL) & access_wdata[1];
      if (access_valid) begin
        sys_ack_toggle <= ~sys_ack_toggle;
      end
    end
  end

  always_ff @(posedge sys_clk) begin
    if (access_valid) begin
      sys_ack_error <= access_error;
      sys_ack_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule

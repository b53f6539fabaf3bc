// ===========================================================================
// qtr_align.sv: quadrant capture, deskew and alignment buffer
// ===========================================================================
module qtr_align #(
  parameter int K = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [47:0] adc_word,
  input  logic [3:0]  deskew,
  input  logic [7:0]  dec_latency,
  output logic [47:0] aligned_word,
  output logic        aligned_valid,
  output logic [47:0] window_word
);

  // The word written at edge x is read at edge x + L + 4 and captured at the
  // next edge, which is the edge at which the decisions of the word before it
  // arrive
  localparam logic [7:0] READ_OFFSET = 8'd4;

  // Every clear is held for at least two clocked edges, and the words taken on
  // those edges are already fresh. Aligned words are therefore valid from the
  // fourth edge after a clear, when the history holds five fresh words, which
  // covers a deskew of 15.
  localparam logic [1:0] HOLD_OFF = 2'd3;

  // -------------------------------------------------------------------------
  // ADC capture and deskew history
  // -------------------------------------------------------------------------
  logic [47:0]  capture_word;
  logic [47:0]  history [4];
  logic [239:0] history_window;
  logic [47:0]  candidate [16];

  always_ff @(posedge clk) begin
    capture_word <= adc_word;
    history[0]   <= capture_word;
    history[1]   <= history[0];
    history[2]   <= history[1];
    history[3]   <= history[2];
  end

  // Oldest symbol lowest
  assign history_window = {capture_word, history[0], history[1], history[2], history[3]};

  for (genvar d = 0; d < 16; d++) begin : g_candidate
    assign candidate[d] = history_window[12*(16-d) +: 48];
  end

  // -------------------------------------------------------------------------
  // Aligned word
  // -------------------------------------------------------------------------
  logic [1:0] fresh_count;

  always_ff @(posedge clk) begin
    aligned_word <= candidate[deskew];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count   <= '0;
      aligned_valid <= 1'b0;
    end else if (clear) begin
      fresh_count   <= '0;
      aligned_valid <= 1'b0;
    end else begin
      if (fresh_count != HOLD_OFF) begin
        fresh_count <= fresh_count + 2'd1;
      end
      aligned_valid <= (fresh_count == HOLD_OFF);
    end
  end

  // -------------------------------------------------------------------------
  // Buffer pointers
  // -------------------------------------------------------------------------
  logic [7:0] write_pointer;
  logic [7:0] write_next;
  logic [7:0] read_distance;
  logic [7:0] read_pointer;

  assign write_next    = clear ? 8'd0 : write_pointer + 8'd1;
  assign read_distance = dec_latency + READ_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= write_next - read_distance;
    end
  end

  // -------------------------------------------------------------------------
  // Buffer SRAMs
  // -------------------------------------------------------------------------
  logic [31:0] read_low;
  logic [15:0] read_high;

  qtr_sram_256x32 u_sram_low (
    .a_clk    (clk),
    .a_enable (1'b1),
    .a_write  (1'b1),
    .a_addr   (write_pointer),
    .a_wdata  (aligned_word[31:0]),
    .a_rdata  (),
    .b_clk    (clk),
    .b_enable (1'b1),
    .b_write  (1'b0),
    .b_addr   (read_pointer),
    .b_wdata  (32'h0),
    .b_rdata  (read_low)
  );

  qtr_sram_256x16 u_sram_high (
    .a_clk    (clk),
    .a_enable (1'b1),
    .a_write  (1'b1),
    .a_addr   (write_pointer),
    .a_wdata  (aligned_word[47:32]),
    .a_rdata  (),
    .b_clk    (clk),
    .b_enable (1'b1),
    .b_write  (1'b0),
    .b_addr   (read_pointer),
    .b_wdata  (16'h0),
    .b_rdata  (read_high)
  );

  // Read capture row, nothing else on this path
  always_ff @(posedge clk) begin
    window_word <= {read_high, read_low};
  end

endmodule

// ===========================================================================
// qtr_corr_slice.sv: lag window and segment accumulators of one quadrant
// ===========================================================================
module qtr_corr_slice #(
  parameter  int K       = 8,
  localparam int LOCAL_W = $clog2(2 * K)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         decision,
  input  logic               add,
  input  logic               close,
  input  logic [LOCAL_W-1:0] close_local,
  input  logic [47:0]        window_word,
  output logic [15:0]        close_sum
);

  // Window span, OLDEST words before the decision word and one after it
  localparam int ACCUMULATORS = 2 * K;
  localparam int OLDEST       = (K / 2 + 3) / 4;
  localparam int WORDS        = OLDEST + 2;

  // -------------------------------------------------------------------------
  // Replicated decision stage
  // -------------------------------------------------------------------------
  // One decision copy for each lag, so that no copy drives more than one
  // lag's sign flips. The negation count is taken beside the copies, so that
  // the accumulators' sums start from registers.
  localparam int LAGS = ACCUMULATORS / 2;

  logic [LAGS-1:0][3:0] decision_copy;
  logic [2:0]           negations;
  logic [LOCAL_W-1:0]   close_local_copy;
  logic                 add_copy;
  logic                 close_copy;

  always_ff @(posedge clk) begin
    decision_copy    <= {LAGS{decision}};
    negations        <= 3'(decision[0]) + 3'(decision[1]) + 3'(decision[2]) + 3'(decision[3]);
    close_local_copy <= close_local;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_copy   <= 1'b0;
      close_copy <= 1'b0;
    end else begin
      add_copy   <= add;
      close_copy <= close;
    end
  end

  // -------------------------------------------------------------------------
  // Lag window
  // -------------------------------------------------------------------------
  // window[0] holds the word after the decision word, window[1] the decision
  // word itself, and the rest the words before it
  logic [47:0]         window [WORDS];
  logic [48*WORDS-1:0] window_bits;

  always_ff @(posedge clk) begin
    window[0] <= window_word;
    for (int w = 1; w < WORDS; w++) begin
      window[w] <= window[w-1];
    end
  end

  // Oldest symbol lowest
  for (genvar w = 0; w < WORDS; w++) begin : g_window
    assign window_bits[48*(WORDS-1-w) +: 48] = window[w];
  end

  // -------------------------------------------------------------------------
  // Segment accumulators
  // -------------------------------------------------------------------------
  // Without a valid decision nothing is added. The gate sits after the sum,
  // off the path from the window, so the add enable's wide fanout costs no time.
  logic [15:0] accumulator [ACCUMULATORS];

  for (genvar j = 0; j < ACCUMULATORS; j++) begin : g_accumulator
    localparam int LAG       = j / 2 - K / 2;
    localparam int COMPONENT = j % 2;

    logic signed [5:0] flipped [4];
    logic signed [8:0] contribution;
    logic signed [8:0] added;
    logic [15:0]       base;
    logic              closing;

    // A sample times -1 is its complement plus one
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      localparam int BASE = 12 * (4 * OLDEST + s + LAG) + 6 * COMPONENT;
      assign flipped[s] = window_bits[BASE +: 6] ^ {6{decision_copy[j / 2][s]}};
    end

    assign contribution = 9'(flipped[0]) + 9'(flipped[1]) + 9'(flipped[2]) + 9'(flipped[3]) + 9'(negations);
    assign added        = add_copy ? contribution : 9'd0;

    // A close starts the next segment with this edge's own contribution
    assign closing = close_copy & (close_local_copy == LOCAL_W'(j));
    assign base    = closing ? 16'd0 : accumulator[j];

    always_ff @(posedge clk) begin
      accumulator[j] <= base + 16'(added);
    end
  end

  // -------------------------------------------------------------------------
  // Close selection, first rank
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    close_sum <= accumulator[close_local_copy];
  end

endmodule

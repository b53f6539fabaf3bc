// ===========================================================================
// qtr_correlator.sv: correlator bank control, rotation and close selection
// ===========================================================================
module qtr_correlator #(
  parameter  int K       = 8,
  localparam int INDEX_W = $clog2(8 * K),
  localparam int LOCAL_W = $clog2(2 * K)
) (
  input  logic [3:0]         clk_lane,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [7:0]         dec_latency,
  input  logic               soft_valid,
  input  logic [3:0]         dec_decision,
  input  logic               dec_decision_valid,
  input  logic [47:0]        window_word [4],
  output logic               cor_start,
  output logic               cor_end,
  output logic               cor_close,
  output logic [INDEX_W-1:0] cor_index,
  output logic [15:0]        cor_sum
);

  // Run length before the edge, beyond L, that puts the lag window in the run
  localparam logic [8:0] WINDOW_RUN = (K <= 8) ? 9'd1 : 9'd2;

  localparam logic [LOCAL_W-1:0] LOCAL_LAST = LOCAL_W'(2 * K - 1);

  // -------------------------------------------------------------------------
  // Decision input registers at the decoder pins
  // -------------------------------------------------------------------------
  logic [3:0] decision_in;
  logic       decision_valid_in;

  always_ff @(posedge clk) begin
    decision_in <= dec_decision;
  end

  // A decision that meets a clear is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_in <= 1'b0;
    end else begin
      decision_valid_in <= dec_decision_valid & ~clear;
    end
  end

  // -------------------------------------------------------------------------
  // Run length and correlating condition
  // -------------------------------------------------------------------------
  // run_count holds the run length up to the previous edge, so the edge now
  // correlates when its soft valid extends a run of at least L + WINDOW_RUN.
  // The clear ends a run through soft_valid, one edge after the clear edge,
  // and a transfer loads dec_latency on the clear edge. run_latency is taken
  // only between runs, so that the run's last edge is judged with its own L.
  logic [7:0] run_count;
  logic [7:0] run_latency;
  logic [8:0] run_threshold;
  logic       correlating_next;

  assign run_threshold    = {1'b0, run_latency} + WINDOW_RUN;
  assign correlating_next = soft_valid & ({1'b0, run_count} >= run_threshold);

  always_ff @(posedge clk) begin
    if (!soft_valid) begin
      run_latency <= dec_latency;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if (!soft_valid) begin
      run_count <= '0;
    end else if (run_count != 8'hFF) begin
      run_count <= run_count + 8'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Rotation
  // -------------------------------------------------------------------------
  // The rotation also advances on the first edge after a run, so that the
  // segment whose last edge ended the run is closed there. r mod 16K is kept
  // as {slice, local, phase}, with accumulator 2K * slice + local closing
  // when phase is 0.
  logic               correlating;
  logic               starting;
  logic               ending;
  logic               phase;
  logic [LOCAL_W-1:0] local_index;
  logic [1:0]         slice_index;
  logic               wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlating <= 1'b0;
      starting    <= 1'b0;
      ending      <= 1'b0;
      phase       <= 1'b0;
      local_index <= '0;
      slice_index <= '0;
      wrapped     <= 1'b0;
    end else begin
      correlating <= correlating_next;
      starting    <= correlating_next & ~correlating;
      ending      <= correlating & ~correlating_next;

      if (correlating_next & ~correlating) begin
        phase       <= 1'b0;
        local_index <= '0;
        slice_index <= '0;
        wrapped     <= 1'b0;
      end else if (correlating) begin
        phase <= ~phase;
        if (phase) begin
          if (local_index == LOCAL_LAST) begin
            local_index <= '0;
            slice_index <= slice_index + 2'd1;
            if (slice_index == 2'd3) begin
              wrapped <= 1'b1;
            end
          end else begin
            local_index <= local_index + LOCAL_W'(1);
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slice controls
  // -------------------------------------------------------------------------
  logic       add;
  logic       close_edge;
  logic [3:0] slice_close;

  assign add        = correlating & decision_valid_in;
  assign close_edge = (correlating | ending) & ~phase;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    assign slice_close[q] = close_edge & (slice_index == 2'(q));
  end

  // -------------------------------------------------------------------------
  // Correlator slices
  // -------------------------------------------------------------------------
  logic [15:0] slice_sum [4];

  for (genvar q = 0; q < 4; q++) begin : g_lane
    qtr_corr_slice #(
      .K (K)
    ) u_slice (
      .clk         (clk_lane[q]),
      .rst_n       (rst_n),
      .decision    (decision_in),
      .add         (add),
      .close       (slice_close[q]),
      .close_local (local_index),
      .window_word (window_word[q]),
      .close_sum   (slice_sum[q])
    );
  end

  // -------------------------------------------------------------------------
  // Close and run event pipeline
  // -------------------------------------------------------------------------
  // Events of the rotation edge e leave at e + 3, when the slice sum of that
  // edge's close has passed the slice's first rank. cor_end leaves one edge
  // after the last close of the run.
  logic               keep_delay;
  logic [1:0]         slice_delay;
  logic [LOCAL_W-1:0] local_delay;
  logic               keep_select;
  logic [1:0]         slice_select;
  logic [INDEX_W-1:0] index_select;
  logic               start_delay [2];
  logic               end_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep_delay     <= 1'b0;
      keep_select    <= 1'b0;
      start_delay[0] <= 1'b0;
      start_delay[1] <= 1'b0;
      end_delay[0]   <= 1'b0;
      end_delay[1]   <= 1'b0;
      end_delay[2]   <= 1'b0;
      cor_start      <= 1'b0;
      cor_end        <= 1'b0;
      cor_close      <= 1'b0;
    end else begin
      keep_delay     <= close_edge & wrapped;
      keep_select    <= keep_delay;
      start_delay[0] <= starting;
      start_delay[1] <= start_delay[0];
      end_delay[0]   <= ending;
      end_delay[1]   <= end_delay[0];
      end_delay[2]   <= end_delay[1];
      cor_start      <= start_delay[1];
      cor_end        <= end_delay[2];
      cor_close      <= keep_select;
    end
  end

  always_ff @(posedge clk) begin
    slice_delay  <= slice_index;
    local_delay  <= local_index;
    slice_select <= slice_delay;
    index_select <= INDEX_W'(slice_delay) * INDEX_W'(2 * K) + INDEX_W'(local_delay);
    cor_index    <= index_select;
    cor_sum      <= slice_sum[slice_select];
  end

endmodule

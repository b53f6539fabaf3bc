// ===========================================================================
// qtr_report.sv: report buffer and pointing controller port
// ===========================================================================
module qtr_report (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic        rep_valid,
  input  logic        rep_first,
  input  logic [31:0] rep_data,
  output logic        rep_busy,
  output logic [63:0] pnt_report_data,
  output logic        pnt_report_valid,
  output logic        pnt_report_first,
  input  logic        pnt_report_ready
);

  logic [5:0]  write_gray;
  logic [5:0]  read_gray;
  logic [5:0]  write_gray_sync;
  logic [5:0]  read_gray_sync;
  logic        a_enable;
  logic [7:0]  a_addr;
  logic [31:0] a_wdata;
  logic        b_enable;
  logic [7:0]  b_addr;
  logic [31:0] b_rdata;

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------
  // Gray pointers change one bit per step, so each bit has its own synchronizer
  for (genvar i = 0; i < 6; i++) begin : g_pointer_sync
    qtr_sync u_write_sync (
      .clk   (sys_clk),
      .rst_n (sys_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );

    qtr_sync u_read_sync (
      .clk   (rx_clk),
      .rst_n (rx_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Writer, rx side
  // ---------------------------------------------------------------------------
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_gray;
  logic        full;
  logic        receiving;
  logic        storing;
  logic        store_now;
  logic [2:0]  write_word;
  logic        commit;
  logic [15:0] drop_count;
  logic [31:0] word_fields;

  // The pointer advances with the last word, so a report that follows at once sees it
  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full               = write_pointer_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]};
  assign store_now          = rep_valid & (rep_first ? ~full : storing);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
      receiving     <= 1'b0;
      storing       <= 1'b0;
      write_word    <= 3'd0;
      commit        <= 1'b0;
      drop_count    <= 16'd0;
      a_enable      <= 1'b0;
    end else begin
      a_enable <= store_now;
      commit   <= store_now & ~rep_first & (write_word == 3'd7);
      if (rep_valid) begin
        write_word <= rep_first ? 3'd1 : write_word + 3'd1;
        receiving  <= rep_first | (write_word != 3'd7);
        if (rep_first) begin
          storing <= ~full;
        end
      end
      if (rep_valid && rep_first && full && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end else if (store_now && !rep_first && write_word == 3'd1) begin
        drop_count <= 16'd0;
      end
      if (store_now && !rep_first && write_word == 3'd7) begin
        write_pointer <= write_pointer + 6'd1;
      end

      // Published one edge later, once the last word is in the SRAM
      if (commit) begin
        write_gray <= write_pointer_gray;
      end
    end
  end

  // Drops since the last stored report go into words 0 and 1 of this one
  always_comb begin
    word_fields = 32'd0;
    if (rep_first) begin
      word_fields[18] = drop_count != 16'd0;
    end else if (write_word == 3'd1) begin
      word_fields[31:16] = drop_count;
    end
  end

  always_ff @(posedge rx_clk) begin
    a_addr  <= {write_pointer[4:0], rep_first ? 3'd0 : write_word};
    a_wdata <= rep_data | word_fields;
  end

  assign rep_busy = receiving | commit;

  // ---------------------------------------------------------------------------
  // Report SRAM
  // ---------------------------------------------------------------------------
  qtr_sram_256x32 u_sram_report (
    .a_clk    (rx_clk),
    .a_enable (a_enable),
    .a_write  (1'b1),
    .a_addr   (a_addr),
    .a_wdata  (a_wdata),
    .a_rdata  (),
    .b_clk    (sys_clk),
    .b_enable (b_enable),
    .b_write  (1'b0),
    .b_addr   (b_addr),
    .b_wdata  (32'd0),
    .b_rdata  (b_rdata)
  );

  // ---------------------------------------------------------------------------
  // Reader, sys side
  // ---------------------------------------------------------------------------
  logic [5:0]  read_pointer;
  logic [5:0]  read_next;
  logic [1:0]  beat;
  logic        taken;
  logic [31:0] read_capture;

  assign taken     = pnt_report_valid & pnt_report_ready;
  assign read_next = read_pointer + 6'd1;

  // Nothing but this register may sit on the SRAM read path
  always_ff @(posedge sys_clk) begin
    read_capture <= b_rdata;
  end

  // Fetch, one SRAM word a cycle, low word of a beat first
  logic [5:0] fetch_pointer;
  logic [5:0] fetch_next;
  logic [2:0] fetch_word;
  logic       fetch_high;
  logic       available;
  logic [1:0] beats_owned;
  logic       fetch_start;
  logic [2:0] word_valid;
  logic [2:0] word_high;
  logic [2:0] word_first;

  // Three beats may be fetched or held at once, which covers the loop from a
  // fetch to the take that frees its place, so the port offers a beat every
  // second cycle while pnt_report_ready is held high
  assign fetch_next  = fetch_pointer + 6'd1;
  assign available   = (fetch_pointer ^ (fetch_pointer >> 1)) != write_gray_sync;
  assign fetch_start = available & ~fetch_high & ((beats_owned != 2'd3) | taken);

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      fetch_pointer <= 6'd0;
      fetch_word    <= 3'd0;
      fetch_high    <= 1'b0;
      beats_owned   <= 2'd0;
      b_enable      <= 1'b0;
      b_addr        <= 8'h00;
      word_valid    <= 3'b000;
      word_high     <= 3'b000;
      word_first    <= 3'b000;
    end else begin
      b_enable      <= fetch_start | fetch_high;
      fetch_high    <= fetch_start;
      word_valid    <= {word_valid[1:0], fetch_start | fetch_high};
      word_high     <= {word_high[1:0], fetch_high};
      word_first    <= {word_first[1:0], fetch_word[2:1] == 2'd0};
      beats_owned   <= beats_owned + 2'(fetch_start) - 2'(taken);
      if (fetch_start || fetch_high) begin
        b_addr     <= {fetch_pointer[4:0], fetch_word};
        fetch_word <= fetch_word + 3'd1;
      end
      if (fetch_high && fetch_word == 3'd7) begin
        fetch_pointer <= fetch_next;
      end
    end
  end

  // Beat assembly and the beats that wait for the port
  logic [31:0] low_word;
  logic        low_first;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_first;
  logic [63:0] queue_data [2];
  logic        queue_first [2];
  logic [1:0]  queue_count;
  logic        port_free;

  assign beat_ready = word_valid[2] & word_high[2];
  assign beat_data  = {read_capture, low_word};
  assign beat_first = low_first;
  assign port_free  = ~pnt_report_valid | taken;

  always_ff @(posedge sys_clk) begin
    if (word_valid[2] && !word_high[2]) begin
      low_word  <= read_capture;
      low_first <= word_first[2];
    end
  end

  always_ff @(posedge sys_clk) begin
    if (port_free && queue_count != 2'd0) begin
      queue_data[0]  <= (queue_count == 2'd2) ? queue_data[1] : beat_data;
      queue_first[0] <= (queue_count == 2'd2) ? queue_first[1] : beat_first;
      queue_data[1]  <= beat_data;
      queue_first[1] <= beat_first;
    end else if (!port_free && beat_ready) begin
      if (queue_count == 2'd0) begin
        queue_data[0]  <= beat_data;
        queue_first[0] <= beat_first;
      end else begin
        queue_data[1]  <= beat_data;
        queue_first[1] <= beat_first;
      end
    end
  end

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      queue_count      <= 2'd0;
      read_pointer     <= 6'd0;
      read_gray        <= 6'd0;
      beat             <= 2'd0;
      pnt_report_valid <= 1'b0;
      pnt_report_first <= 1'b0;
      pnt_report_data  <= 64'd0;
    end else begin
      if (port_free) begin
        if (queue_count != 2'd0) begin
          pnt_report_valid <= 1'b1;
          pnt_report_data  <= queue_data[0];
          pnt_report_first <= queue_first[0];
          queue_count      <= queue_count - 2'd1 + 2'(beat_ready);
        end else begin
          pnt_report_valid <= beat_ready;
          if (beat_ready) begin
            pnt_report_data  <= beat_data;
            pnt_report_first <= beat_first;
          end
        end
      end else if (beat_ready) begin
        queue_count <= queue_count + 2'd1;
      end
      if (taken) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          read_pointer <= read_next;
          read_gray    <= read_next ^ (read_next >> 1);
        end
      end
    end
  end

endmodule

// ===========================================================================
// qtr_tb_model.sv: testbench reference model of qtr at its pins
// ===========================================================================
package qtr_tb_model_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int K            = 6;
  localparam int LAG_LOW      = K / 2;
  localparam int ACCUMULATORS = 8 * K;
  localparam int SEGMENT      = 16 * K;
  localparam int WINDOW_EXTRA = (K <= 8) ? 2 : 3;
  localparam int HISTORY      = 1024;
  localparam int NODE_ID      = 6'h15;
  localparam int SOFT_LATENCY = 8;
  localparam int FIRST_CHECK  = 8;

  // -------------------------------------------------------------------------
  // Configuration of the rx domain
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic [7:0]  latency;
    logic [15:0] interval;
    logic [3:0]  shift;
    logic [15:0] deskew;
    logic [63:0] weights;
  } cfg_t;

  typedef struct packed {
    logic [7:0][31:0] words;
    logic             loose;
    longint           created_ps;
  } report_t;

  function automatic cfg_t cfg_reset();
    cfg_t c;
    c          = '0;
    c.latency  = 8'd32;
    c.interval = 16'd8;
    for (int q = 0; q < 4; q++)
      c.weights[16*q +: 16] = 16'h0040;
    return c;
  endfunction

  function automatic bit is_config_register(int address);
    return address == 1 || address == 3 || address == 4 || address == 5 || address == 6 ||
           (address >= 8 && address <= 11);
  endfunction

  function automatic cfg_t cfg_write(cfg_t c, int address, logic [31:0] data);
    case (address)
      1: c.enable = data[0];
      3: begin
        if (data[7:0] < 8)
          c.latency = 8'd8;
        else if (data[7:0] > 224)
          c.latency = 8'd224;
        else
          c.latency = data[7:0];
      end
      4: c.interval = (data[15:0] == 0) ? 16'd1 : data[15:0];
      5: c.shift = data[3:0];
      6: c.deskew = data[15:0];
      8, 9, 10, 11: c.weights[16*(address-8) +: 16] = data[15:0];
      default: ;
    endcase
    return c;
  endfunction

  function automatic logic [31:0] cfg_read(cfg_t c, int address);
    case (address)
      1:  return {31'd0, c.enable};
      3:  return {24'd0, c.latency};
      4:  return {16'd0, c.interval};
      5:  return {28'd0, c.shift};
      6:  return {16'd0, c.deskew};
      8, 9, 10, 11: return {16'd0, c.weights[16*(address-8) +: 16]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic int deskew_of(cfg_t c, int q);
    return int'(c.deskew[4*q +: 4]);
  endfunction

  function automatic int weight_of(cfg_t c, int q, int component);
    return int'($signed(c.weights[16*q + 8*component +: 8]));
  endfunction

  function automatic bit same_correlation(cfg_t a, cfg_t b);
    return a.deskew == b.deskew && a.latency == b.latency && a.interval == b.interval;
  endfunction

  function automatic longint abs64(longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic logic [31:0] saturate_unsigned(longint v);
    if (v > 64'sh0FFFF_FFFF)
      return 32'hFFFF_FFFF;
    return v[31:0];
  endfunction

  function automatic logic [31:0] saturate_signed(longint v);
    if (v > 64'sh7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (v < -64'sh8000_0000)
      return 32'h8000_0000;
    return v[31:0];
  endfunction

  function automatic logic [31:0] soft_of_word(cfg_t c, logic [191:0] word);
    logic [31:0] w;
    for (int s = 0; s < 4; s++) begin
      longint v;
      v = 0;
      for (int q = 0; q < 4; q++)
        for (int component = 0; component < 2; component++)
          v += weight_of(c, q, component) * int'($signed(word[48*q + 12*s + 6*component +: 6]));
      if (c.shift > 0)
        v = (v + (64'sd1 <<< (int'(c.shift) - 1))) >>> int'(c.shift);
      if (v > 127)
        v = 127;
      if (v < -128)
        v = -128;
      w[8*s +: 8] = v[7:0];
    end
    return w;
  endfunction

  // -------------------------------------------------------------------------
  // Reference model
  // -------------------------------------------------------------------------
  class qtr_reference;

    // ADC and decoder history, by at_edge
    logic [191:0] adc_word   [HISTORY];
    logic [31:0]  soft_word  [HISTORY];
    bit           soft_valid [HISTORY];

    // configuration history, one snapshot for each configuration write
    cfg_t   history[$];
    longint history_edge[$];
    int     floor_index;
    int     floor_pending;
    longint floor_after_ps;

    // current run of valid soft_in words
    int     run_length;
    longint run_first_edge;
    int     candidates[$];
    bit     resolved;
    bit     unresolved;
    bit     run_failed;
    cfg_t   run_cfg;
    int     run_latency;
    longint clear_bound_edge;
    longint stop_bound_edge;
    longint stop_deadline_edge;
    longint run_first_oldest;
    bit     run_stale_reported;
    int     rotation;
    int     ended_rotation;
    int     ended_length;
    bit     correlating;
    longint entry[3][ACCUMULATORS];

    // correlating edge waiting for the next edge
    bit         held;
    longint     held_edge;
    int         held_rotation;
    bit         held_decision_valid;
    logic [3:0] held_decisions;
    longint     held_ps;

    // statistics and results
    report_t expected[$];
    int      errors;
    longint  soft_checked;
    longint  correlating_edges;
    longint  runs;
    longint  reports_made;
    string   last_error;
    bit      verbose;

    // the newest reports made, for checks of the stimulus
    logic [7:0][31:0] made_log[$];

    function new();
      errors = 0;
      reset_all(0);
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      if (errors <= 40)
        $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    // por_n: every state and the report stream start again
    function void reset_all(longint at_edge);
      history.delete();
      history_edge.delete();
      history.push_back(cfg_reset());
      history_edge.push_back(at_edge);
      floor_index      = 0;
      floor_pending    = 0;
      floor_after_ps   = 0;
      run_length       = 0;
      resolved         = 0;
      unresolved       = 0;
      run_failed       = 0;
      correlating      = 0;
      rotation         = 0;
      clear_bound_edge = at_edge;
      candidates.delete();
      expected.delete();
      stop_bound_edge    = at_edge;
      stop_deadline_edge = at_edge;
      run_first_oldest   = at_edge;
      ended_rotation     = 0;
      ended_length       = 0;
      held               = 0;
      for (int i = 0; i < HISTORY; i++) begin
        soft_valid[i] = 0;
        soft_word[i]  = '0;
      end
    endfunction

    // rx_clk returned at at_edge after a stop that must be flagged, so valid words from samples taken
    // before at_edge end before at_edge + limit
    function void stop_return(longint at_edge, int limit);
      stop_bound_edge    = at_edge;
      stop_deadline_edge = at_edge + limit;
    endfunction

    function cfg_t latest();
      return history[history.size()-1];
    endfunction

    function void add_snapshot(cfg_t c, longint at_edge);
      history.push_back(c);
      history_edge.push_back(at_edge);
    endfunction

    // runs that start after time_ps use the newest snapshot or a later one
    function void settle_floor(longint time_ps);
      floor_pending  = history.size() - 1;
      floor_after_ps = time_ps;
    endfunction

    function bit run_uses_latest();
      if (run_length == 0)
        return 1;
      if (unresolved)
        return 0;
      foreach (candidates[i])
        if (candidates[i] == history.size() - 1)
          return 1;
      return 0;
    endfunction

    // -----------------------------------------------------------------------
    // Samples and soft_in values
    // -----------------------------------------------------------------------
    function int sample(int q, int component, longint index);
      logic [191:0] word;
      logic [5:0]   bits;
      word = adc_word[int'((index >>> 2) % HISTORY)];
      bits = word[48*q + 12*int'(index & 3) + 6*component +: 6];
      return int'($signed(bits));
    endfunction

    function logic [7:0] soft_value(cfg_t c, longint t);
      longint v;
      int     s;
      v = 0;
      for (int q = 0; q < 4; q++)
        for (int component = 0; component < 2; component++)
          v += weight_of(c, q, component) * sample(q, component, t - deskew_of(c, q));
      s = int'(c.shift);
      if (s > 0)
        v = (v + (64'sd1 <<< (s - 1))) >>> s;
      if (v > 127)
        v = 127;
      if (v < -128)
        v = -128;
      return v[7:0];
    endfunction

    function logic [31:0] soft_expected(cfg_t c, longint at_edge);
      logic [31:0] w;
      for (int s = 0; s < 4; s++)
        w[8*s +: 8] = soft_value(c, 4 * (at_edge - SOFT_LATENCY) + s);
      return w;
    endfunction

    function longint oldest_sample_edge(cfg_t c, longint at_edge);
      int deepest;
      deepest = 0;
      for (int q = 0; q < 4; q++)
        if (deskew_of(c, q) > deepest)
          deepest = deskew_of(c, q);
      return (4 * (at_edge - SOFT_LATENCY) - deepest) >>> 2;
    endfunction

    // decoder: decisions returned at at_edge e for the word sampled at e - latency
    function int decoder_latency();
      if (run_length > 0 && resolved)
        return run_latency;
      return int'(latest().latency);
    endfunction

    function bit decoder_return(longint at_edge, output logic [3:0] decisions);
      longint source;
      source = at_edge - decoder_latency();
      decisions = '0;
      if (source < 0 || !soft_valid[int'(source % HISTORY)])
        return 0;
      for (int s = 0; s < 4; s++)
        decisions[s] = soft_word[int'(source % HISTORY)][8*s+7];
      return 1;
    endfunction

    // -----------------------------------------------------------------------
    // Reports
    // -----------------------------------------------------------------------
    function void push_report(logic [7:0][31:0] words, longint now_ps);
      report_t r;
      r.words      = words;
      r.loose   = 0;
      r.created_ps = now_ps;
      expected.push_back(r);
      reports_made++;
      made_log.push_back(words);
      if (made_log.size() > 64)
        void'(made_log.pop_front());
    endfunction

    function void push_wildcard(longint now_ps);
      report_t r;
      r.words      = '0;
      r.loose   = 1;
      r.created_ps = now_ps;
      expected.push_back(r);
    endfunction

    function int segments_done(int interval_number, int last_rotation);
      int n_segments;
      int count;
      n_segments = int'(run_cfg.interval);
      count = 0;
      for (int m = interval_number * n_segments; m < (interval_number + 1) * n_segments; m++)
        if (SEGMENT * (m + 1) + SEGMENT - 3 <= last_rotation)
          count++;
      return count;
    endfunction

    function logic [7:0][31:0] make_report(int slot, bit interrupted, int segments);
      logic [7:0][31:0] w;
      longint a[4][K];
      longint peak[4];
      int     peak_lag[4];
      longint err;
      w = '0;
      w[0][31:24] = 8'h51;
      w[0][23:20] = 4'(K);
      w[0][16]    = interrupted;
      w[0][17]    = interrupted;
      w[1][15:0]  = 16'(segments);
      if (interrupted)
        return w;
      for (int q = 0; q < 4; q++) begin
        peak[q]     = -1;
        peak_lag[q] = 0;
        for (int i = 0; i < K; i++) begin
          a[q][i] = abs64(entry[slot][2*K*q + 2*i]) + abs64(entry[slot][2*K*q + 2*i + 1]);
          if (a[q][i] > peak[q]) begin
            peak[q]     = a[q][i];
            peak_lag[q] = i;
          end
        end
      end
      w[2] = saturate_unsigned(peak[0] + peak[1] + peak[2] + peak[3]);
      w[3] = saturate_signed((peak[0] + peak[3]) - (peak[1] + peak[2]));
      w[4] = saturate_signed((peak[0] + peak[1]) - (peak[2] + peak[3]));
      for (int q = 0; q < 4; q++)
        w[5][4*q +: 4] = 4'(peak_lag[q] - LAG_LOW);
      w[6] = {16'(peak[1] >> 16), 16'(peak[0] >> 16)};
      w[7] = {16'(peak[3] >> 16), 16'(peak[2] >> 16)};
      return w;
    endfunction

    // the run of correlating edges ends: report every begun, incomplete interval
    function void end_run(longint now_ps);
      int n_segments;
      int last_rotation;
      int begun;
      int complete;
      if (!resolved || rotation == 0)
        return;
      n_segments    = int'(run_cfg.interval);
      last_rotation = rotation - 1;
      begun         = last_rotation / (SEGMENT * n_segments) + 1;
      complete      = 0;
      if (last_rotation >= SEGMENT * n_segments + SEGMENT - 3)
        complete = (last_rotation - SEGMENT + 3) / (SEGMENT * n_segments);
      for (int n = complete; n < begun; n++)
        push_report(make_report(n % 3, 1, segments_done(n, last_rotation)), now_ps);
    endfunction

    // -----------------------------------------------------------------------
    // One rx_clk at_edge, as the pins saw it
    // -----------------------------------------------------------------------
    function void step(longint at_edge, logic [191:0] adc, bit valid, logic [31:0] soft_in,
                       bit decision_valid, logic [3:0] decisions, longint now_ps);
      int slot;
      adc_word[int'(at_edge % HISTORY)]   = adc;
      soft_valid[int'(at_edge % HISTORY)] = valid;
      soft_word[int'(at_edge % HISTORY)]  = soft_in;

      // end of a valid run
      if (!valid) begin
        if (run_length > 0) begin
          if (verbose)
            $display("model %0.1f ns: run of %0d words from edge %0d ends, %0d correlating edges", $realtime,
                     run_length, run_first_edge, rotation);
          if (resolved)
            apply_held(1);
          held = 0;
          end_run(now_ps);
          clear_bound_edge = at_edge - 1;
          ended_rotation   = resolved ? rotation : 0;
          ended_length     = run_length;
        end
        run_length  = 0;
        resolved    = 0;
        unresolved  = 0;
        correlating = 0;
        return;
      end

      // start of a valid run
      run_length++;
      if (run_length == 1)
        start_run(at_edge, now_ps);

      // soft_in word against every remaining candidate
      check_soft(at_edge, soft_in);

      // samples from before a flagged stop's return leave the run at its restart
      if (run_length == 1) begin
        run_first_oldest   = (candidates.size() > 0) ? oldest_sample_edge(history[candidates[0]], at_edge) : at_edge;
        run_stale_reported = 0;
      end
      if (run_first_oldest < stop_bound_edge && at_edge >= stop_deadline_edge && !run_stale_reported) begin
        fail($sformatf("edge %0d: the run of valid soft words from edge %0d, with samples of edge %0d, continues after the rx_clk stop that ended at edge %0d; a flagged stop restarts the sample path",
                       at_edge, run_first_edge, run_first_oldest, stop_bound_edge));
        run_stale_reported = 1;
      end

      // pick the configuration lead the first possible correlating at_edge
      if (!resolved && !unresolved && run_length >= min_candidate_latency() + WINDOW_EXTRA - 1)
        resolve(now_ps);
      if (!resolved)
        return;

      // correlation
      correlating = run_length >= run_latency + WINDOW_EXTRA;
      if (!correlating)
        return;
      correlating_edges++;
      apply_held(0);
      held                = 1;
      held_edge           = at_edge;
      held_rotation       = rotation;
      held_decision_valid = decision_valid;
      held_decisions      = decisions;
      held_ps             = now_ps;
      rotation++;
    endfunction

    // A correlating edge is applied at the next edge, because a decision that meets a clear is ignored
    // and the pins show the clear's edge only when dec_soft_valid has fallen after it
    function void apply_held(bit clear_edge);
      int saved;
      int slot;
      if (!held)
        return;
      saved    = rotation;
      rotation = held_rotation;
      n_begin_and_accumulate(held_edge, held_decision_valid && !clear_edge, held_decisions);
      slot = rotation - SEGMENT + 3;
      if (slot > 0 && slot % (SEGMENT * int'(run_cfg.interval)) == 0) begin
        int n;
        n = slot / (SEGMENT * int'(run_cfg.interval)) - 1;
        push_report(make_report(n % 3, 0, int'(run_cfg.interval)), held_ps);
      end
      rotation = saved;
      held     = 0;
    endfunction

    function void start_run(longint at_edge, longint now_ps);
      runs++;
      held           = 0;
      run_first_edge = at_edge;
      run_failed     = 0;
      resolved       = 0;
      unresolved     = 0;
      rotation       = 0;
      if (floor_after_ps != 0 && now_ps >= floor_after_ps && floor_pending > floor_index) begin
        floor_index    = floor_pending;
        floor_after_ps = 0;
      end
      candidates.delete();
      for (int i = floor_index; i < history.size(); i++)
        if (history[i].enable)
          candidates.push_back(i);
      if (candidates.size() == 0) begin
        fail($sformatf("edge %0d: dec_soft_valid is 1 while the rx domain is idle", at_edge));
        run_failed = 1;
      end
    endfunction

    function void check_soft(longint at_edge, logic [31:0] soft_in);
      int alive[$];
      int stale;
      logic [31:0] want;
      if (run_failed)
        return;
      stale = 0;
      foreach (candidates[i]) begin
        cfg_t   c;
        longint bound;
        c = history[candidates[i]];
        if (soft_expected(c, at_edge) != soft_in)
          continue;
        bound = clear_bound_edge;
        if (history_edge[candidates[i]] > bound)
          bound = history_edge[candidates[i]];
        if (run_length == 1 && oldest_sample_edge(c, at_edge) < bound) begin
          stale++;
          continue;
        end
        alive.push_back(candidates[i]);
      end
      soft_checked++;
      if (alive.size() == 0) begin
        want = soft_expected(history[candidates[candidates.size()-1]], at_edge);
        if (stale > 0)
          fail($sformatf("edge %0d: first valid soft word uses samples from before the clear (edge bound %0d)",
                         at_edge, clear_bound_edge));
        else
          fail($sformatf("edge %0d (word %0d of its run): soft word %08h, expected %08h",
                         at_edge, run_length, soft_in, want));
        run_failed = 1;
        unresolved = 1;
        resolved   = 0;
        push_wildcard(0);
        return;
      end
      candidates = alive;
    endfunction

    function int min_candidate_latency();
      int lowest;
      lowest = 255;
      foreach (candidates[i])
        if (int'(history[candidates[i]].latency) < lowest)
          lowest = int'(history[candidates[i]].latency);
      return lowest;
    endfunction

    function void resolve(longint now_ps);
      bit agree;
      if (run_failed)
        return;
      agree = 1;
      foreach (candidates[i])
        if (!same_correlation(history[candidates[i]], history[candidates[0]]))
          agree = 0;
      if (candidates[0] > floor_index)
        floor_index = candidates[0];
      if (verbose)
        $display("model %0.1f ns: run from edge %0d has %0d candidates, first %0d of %0d, %s", $realtime,
                 run_first_edge, candidates.size(), candidates[0], history.size(), agree ? "resolved" : "unresolved");
      if (agree) begin
        resolved    = 1;
        run_cfg     = history[candidates[0]];
        run_latency = int'(run_cfg.latency);
      end else begin
        unresolved = 1;
        push_wildcard(now_ps);
      end
    endfunction

    function void n_begin_and_accumulate(longint at_edge, bit decision_valid, logic [3:0] decisions);
      int     n_segments;
      longint base;
      n_segments = int'(run_cfg.interval);
      if (rotation % (SEGMENT * n_segments) == 0) begin
        int slot;
        slot = (rotation / (SEGMENT * n_segments)) % 3;
        for (int j = 0; j < ACCUMULATORS; j++)
          entry[slot][j] = 0;
      end
      if (!decision_valid)
        return;
      base = 4 * (at_edge - run_latency - SOFT_LATENCY);
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < K; i++)
          for (int component = 0; component < 2; component++) begin
            int     j;
            int     m;
            longint sum;
            j = 2*K*q + 2*i + component;
            if (rotation < 2*j)
              continue;
            m = (rotation - 2*j) / SEGMENT;
            sum = 0;
            for (int s = 0; s < 4; s++) begin
              int y;
              y = sample(q, component, base + s + (i - LAG_LOW) - deskew_of(run_cfg, q));
              sum += decisions[s] ? -y : y;
            end
            entry[(m / n_segments) % 3][j] += sum;
            if (abs64(entry[(m / n_segments) % 3][j]) > 64'sh7FFF_FFFF)
              fail("stimulus drove an entry beyond 32 bits");
          end
    endfunction

  endclass

endpackage

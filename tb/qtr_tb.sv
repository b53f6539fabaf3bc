// ===========================================================================
// qtr_tb.sv: self-checking top-level testbench of qtr
// ===========================================================================
module qtr_tb;

  import qtr_tb_model_pkg::*;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------
  logic         rx_clk;
  logic         sys_clk;
  logic         ring_clk;
  logic         por_n;
  logic [191:0] adc_data;
  logic [31:0]  dec_soft_data;
  logic         dec_soft_valid;
  logic [3:0]   dec_decision;
  logic         dec_decision_valid;
  logic [63:0]  pnt_report_data;
  logic         pnt_report_valid;
  logic         pnt_report_first;
  logic         pnt_report_ready;
  logic         pnt_rx_lost;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  qtr dut (.*);

  // -------------------------------------------------------------------------
  // Settings and shared state
  // -------------------------------------------------------------------------
  localparam int ADC_ZERO       = 0;
  localparam int ADC_RANDOM     = 1;
  localparam int ADC_STRUCTURED = 2;
  localparam int ADC_FILE       = 3;

  localparam real FLAG_LIMIT_NS    = 200.0;
  localparam real MUST_DETECT_NS   = 100.0;
  localparam int  RESTART_LIMIT    = 32;
  localparam real CLEAR_LIMIT_NS   = 200.0;
  localparam int  BUFFER_REPORTS   = 32;
  localparam real LOOSE_LEAD_NS    = 300.0;

  string        test_name;
  int           seed;
  real          rx_period;
  real          watchdog_ns;
  qtr_reference model;
  int           por_epoch;
  longint       rx_edge;

  function automatic longint ps_now();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string text);
    model.fail(text);
    if (model.errors >= 60) begin
      $display("BENCH FAIL %0d errors, stopped early", model.errors);
      $finish;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  real     rx_stop_ns;
  bit      rx_stop_high;
  bit      rx_hold;
  bit      rx_stopped;
  realtime rx_rise_time;
  realtime rx_stop_last_rise;

  // state of the newest stop at its start, for the stop checks
  string   stop_label;
  string   stop_start_label;
  bit      stop_start_lost;
  longint  stop_start_edge;

  task automatic rx_half(bit high);
    real lead;
    if ((rx_stop_ns > 0.0 || rx_hold) && rx_stop_high == high) begin
      lead = rx_period / 2.0 * real'($urandom_range(999)) / 1000.0;
      #(lead);
      rx_stop_last_rise  = rx_rise_time;
      stop_start_label   = stop_label;
      stop_start_lost    = pnt_rx_lost;
      stop_start_edge    = rx_edge;
      rx_stopped         = 1;
      if (rx_hold)
        wait (!rx_hold);
      else
        #(rx_stop_ns);
      rx_stop_ns = 0.0;
      rx_stopped = 0;
      #(rx_period / 2.0 - lead);
    end else begin
      #(rx_period / 2.0);
    end
  endtask

  initial begin : rx_clock
    rx_clk            = 0;
    rx_stop_ns        = 0.0;
    rx_hold           = 0;
    rx_stopped        = 0;
    rx_stop_last_rise = -1.0e9;
    #0.7;
    forever begin
      rx_clk       = 1;
      rx_rise_time = $realtime;
      rx_half(1);
      rx_clk = 0;
      rx_half(0);
    end
  end

  initial begin : sys_clock
    sys_clk = 0;
    #3.3;
    forever begin
      sys_clk = 1;
      #10.0;
      sys_clk = 0;
      #10.0;
    end
  end

  // ring_clk runs only while a transaction needs it, and may pause inside one
  bit  ring_run;
  real ring_pause_ns;
  int  ring_pauses;

  initial begin : ring_clock
    real lead;
    ring_clk      = 0;
    ring_run      = 0;
    ring_pause_ns = 0.0;
    #11.9;
    forever begin
      if (!ring_run) begin
        wait (ring_run);
        #(1.3 + real'($urandom_range(170)) / 10.0);
      end
      ring_clk = ~ring_clk;
      if (ring_pause_ns > 0.0) begin
        lead = 20.0 * real'($urandom_range(999)) / 1000.0;
        #(lead);
        #(ring_pause_ns);
        ring_pause_ns = 0.0;
        ring_pauses++;
        #(20.0 - lead);
      end else begin
        #20.0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reset
  // -------------------------------------------------------------------------
  int  lost_rises;
  int  restarts_expected;
  bit  restart_count_known;
  int  last_seq;
  bit  controller_reset_seen;
  realtime received_times[$];
  logic [7:0][31:0] arrived[$];
  realtime          arrived_time[$];

  task automatic por_assert_state();
    por_epoch++;
    model.reset_all(rx_edge);
    lost_rises            = 0;
    restarts_expected     = 0;
    restart_count_known   = 1;
    last_seq              = -1;
    lost_flag_reset();
    controller_reset_seen = 1;
    received_times.delete();
    arrived.delete();
    arrived_time.delete();
  endtask

  // Outputs are judged only once a reset has acted, since gate-level runs start at random
  bit reset_applied;

  initial begin : reset_watch
    forever begin
      @(negedge por_n);
      reset_applied = 1;
      por_assert_state();
    end
  end

  realtime por_release_time;

  initial begin : reset_release_watch
    por_release_time = -1.0e9;
    forever begin
      @(posedge por_n);
      por_epoch++;
      por_release_time = $realtime;
    end
  end

  function automatic void check_outputs_zero(string where);
    if (dec_soft_valid || pnt_report_valid || pnt_report_first || pnt_rx_lost || ring_out_frame)
      fail($sformatf("output not 0 while por_n is asserted (%s): soft %08h/%0d report %016h/%0d/%0d lost %0d ring %02h/%0d scan %02h",
                     where, dec_soft_data, dec_soft_valid, pnt_report_data, pnt_report_valid, pnt_report_first,
                     pnt_rx_lost, ring_out_data, ring_out_frame, scan_out));
  endfunction

  initial begin : reset_output_check
    forever begin
      @(posedge rx_clk or posedge sys_clk or posedge ring_clk or negedge por_n);
      #0.5;

      // por_n may fall in this very time step, before the reset has reached the outputs
      if (!por_n)
        #0.1;
      if (!por_n && $realtime > 2.0)
        check_outputs_zero("clock edge");
    end
  end

  // -------------------------------------------------------------------------
  // ADC stream
  // -------------------------------------------------------------------------
  int           adc_mode;
  int           amp_i[4];
  int           amp_q[4];
  int           skew[4];
  int           noise;
  bit           symbol_bit[4096];
  logic [191:0] file_adc[$];
  bit           file_started;
  int           file_next;
  longint       file_first_edge;

  function automatic int clamp6(int v);
    if (v > 31)
      return 31;
    if (v < -32)
      return -32;
    return v;
  endfunction

  function automatic logic [191:0] adc_next_word(longint at_edge);
    logic [191:0] w;
    w = '0;
    case (adc_mode)
      ADC_RANDOM: begin
        for (int i = 0; i < 6; i++)
          w[32*i +: 32] = $urandom;
      end
      ADC_STRUCTURED: begin
        for (int s = 0; s < 4; s++)
          symbol_bit[int'((4*at_edge + s) % 4096)] = 1'($urandom_range(1));
        for (int q = 0; q < 4; q++)
          for (int s = 0; s < 4; s++) begin
            longint t;
            int     b;
            int     vi;
            int     vq;
            t  = 4*at_edge + s - skew[q];
            b  = (t >= 0 && symbol_bit[int'(t % 4096)]) ? -1 : 1;
            vi = clamp6(amp_i[q] * b + $urandom_range(2*noise) - noise);
            vq = clamp6(amp_q[q] * b + $urandom_range(2*noise) - noise);
            w[48*q + 12*s +: 6]     = 6'(vi);
            w[48*q + 12*s + 6 +: 6] = 6'(vq);
          end
      end
      ADC_FILE: begin
        if (!file_started && soft_valid_seen) begin
          file_started    = 1;
          file_first_edge = at_edge;
        end
        if (file_started && at_edge > file_first_edge && file_next < file_adc.size()) begin
          w = file_adc[file_next];
          file_next++;
        end
      end
      default: ;
    endcase
    return w;
  endfunction

  task automatic set_stream(int a0, int a1, int a2, int a3, int s0, int s1, int s2, int s3, int level);
    amp_i = '{a0, a1, a2, a3};
    amp_q = '{a0 / 4, -a1 / 3, a2 / 5, -a3 / 2};
    skew  = '{s0, s1, s2, s3};
    noise = level;
    adc_mode = ADC_STRUCTURED;
  endtask

  // deskew that puts quadrant q's correlation peak at lag[q], all aligned to symbol delay common
  function automatic logic [15:0] deskew_for(int common, int l0, int l1, int l2, int l3);
    int lag[4];
    logic [15:0] d;
    lag = '{l0, l1, l2, l3};
    for (int q = 0; q < 4; q++)
      d[4*q +: 4] = 4'(common - skew[q] + lag[q]);
    return d;
  endfunction

  // -------------------------------------------------------------------------
  // rx domain: ADC driver, decoder and reference model
  // -------------------------------------------------------------------------
  logic [191:0] adc_drive;
  bit           soft_valid_seen;
  logic [31:0]  soft_seen;
  int           soft_epoch;
  realtime      rx_previous_rise;
  bit           junk_decisions;
  int           decision_drop_percent;
  longint       valid_edges;
  logic [31:0]  file_soft[$];
  int           file_soft_next;
  bit           stop_checks_off;

  function automatic void drive_decisions(longint at_edge);
    logic [3:0] d;
    bit         v;
    v = model.decoder_return(at_edge, d);
    if (v && decision_drop_percent > 0 && $urandom_range(99) < decision_drop_percent)
      v = 0;
    if (!v && junk_decisions) begin
      v = 1'($urandom_range(1));
      d = 4'($urandom);
    end
    dec_decision_valid = v;
    dec_decision       = v ? d : 4'($urandom);
  endfunction

  initial begin : rx_process
    rx_edge          = 0;
    adc_drive        = '0;
    soft_valid_seen  = 0;
    soft_seen        = '0;
    rx_previous_rise = 0.0;
    valid_edges      = 0;
    forever begin
      @(posedge rx_clk);
      rx_edge++;
      if (soft_epoch != por_epoch || !por_n)
        soft_valid_seen = 0;
      if (rx_edge > 2 && $realtime - rx_previous_rise > 1.5 * rx_period && !stop_checks_off) begin
        realtime last_rise;
        longint  return_edge;
        last_rise   = rx_previous_rise;
        return_edge = rx_edge;
        fork
          stop_check(last_rise, $realtime, return_edge);
        join_none
        if ($realtime - last_rise - rx_period >= MUST_DETECT_NS)
          model.stop_return(return_edge, RESTART_LIMIT);
      end
      rx_previous_rise = $realtime;
      model.step(rx_edge, adc_drive, soft_valid_seen, soft_seen, dec_decision_valid, dec_decision, ps_now());
      if (soft_valid_seen)
        valid_edges++;
      if (arrived.size() > 0)
        match_reports();
      if (adc_mode == ADC_FILE && file_started && rx_edge >= file_first_edge &&
          file_soft_next < file_soft.size()) begin
        if (!soft_valid_seen)
          fail($sformatf("model case: dec_soft_valid is 0 at edge v + %0d", file_soft_next));
        else if (soft_seen != file_soft[file_soft_next])
          fail($sformatf("model case: soft word %0d is %08h, the case expects %08h",
                         file_soft_next, soft_seen, file_soft[file_soft_next]));
        file_soft_next++;
      end
      #1.0;
      soft_valid_seen = dec_soft_valid;
      soft_seen       = dec_soft_data;
      soft_epoch      = por_epoch;
      adc_drive       = adc_next_word(rx_edge + 1);
      adc_data        = adc_drive;
      drive_decisions(rx_edge + 1);
    end
  end

  // -------------------------------------------------------------------------
  // Clock monitor and restart checks
  // -------------------------------------------------------------------------
  realtime last_flag_rise;
  realtime flag_rises[$];
  realtime por_release_in_stop;
  real     worst_flag_ns;
  real     worst_clear_ns;
  int      worst_restart_cycles;
  int      stops_seen;
  int      stops_detected;
  int      restarts_measured;
  int      config_writes_open;
  realtime last_config_response;

  // The monitor starts again at the release of por_n, so a stop that spans it is timed from there
  function automatic realtime flag_reference(realtime last_rise);
    return (por_release_in_stop > last_rise) ? por_release_in_stop : last_rise;
  endfunction

  initial begin : lost_flag_watch
    real flag_ns;
    last_flag_rise      = -1.0e9;
    por_release_in_stop = -1.0e9;
    worst_flag_ns       = 0.0;
    forever begin
      @(posedge pnt_rx_lost);
      if (!por_n || !reset_applied)
        continue;
      lost_rises++;
      restarts_expected++;
      last_flag_rise = $realtime;
      flag_rises.push_back($realtime);
      if (flag_rises.size() > 64)
        void'(flag_rises.pop_front());
      flag_ns = $realtime - flag_reference(rx_stop_last_rise);
      if (flag_ns > FLAG_LIMIT_NS)
        fail($sformatf("pnt_rx_lost set %0.1f ns after the last rx_clk edge before a stop", flag_ns));
      else if (flag_ns > worst_flag_ns)
        worst_flag_ns = flag_ns;
    end
  end

  initial begin : release_in_stop_watch
    forever begin
      @(posedge por_n);
      if (rx_stopped)
        por_release_in_stop = $realtime;
    end
  end

  realtime last_flag_fall;

  initial begin : lost_flag_fall_watch
    last_flag_fall = -1.0e9;
    forever begin
      @(negedge pnt_rx_lost);
      if (por_n && reset_applied)
        last_flag_fall = $realtime;
    end
  end

  // first rise of the flag after a stop's last edge and before the next stop began
  function automatic realtime flag_rise_between(realtime from_time, realtime to_time);
    foreach (flag_rises[i])
      if (flag_rises[i] > from_time && flag_rises[i] <= to_time)
        return flag_rises[i];
    return -1.0e9;
  endfunction

  // One line per stop: the scenario, the flag time and the restart, or why the restart was not timed.
  // The restart counts rx_clk edges from 1 at the first edge after the return to the edge that samples
  // the first valid soft word of the run that lasts to the end of the window (interface 6.3)
  localparam int STOP_WINDOW = 48;

  task automatic stop_check(realtime last_rise, realtime return_time, longint return_edge);
    string   label;
    string   verdict;
    string   flag_text;
    string   restart_text;
    real     extra;
    bit      flagged;
    bit      enabled;
    bit      held;
    bit      writes;
    bit      next_stop;
    bit      cut;
    int      epoch;
    realtime rise;
    realtime next_last_rise;
    longint  next_start_edge;
    longint  fell;
    longint  back;
    int      restart;
    label   = stop_start_label;
    epoch   = por_epoch;
    enabled = model.latest().enable;
    held    = stop_start_lost;
    extra   = return_time - last_rise - rx_period;
    stops_seen++;
    wait (rx_edge >= return_edge + STOP_WINDOW || !por_n);

    // a stop that began after this one owns the flag rises from its own last edge on
    next_stop       = rx_stop_last_rise > last_rise;
    next_last_rise  = next_stop ? rx_stop_last_rise : $realtime;
    next_start_edge = next_stop ? stop_start_edge : rx_edge + 1;
    rise            = flag_rise_between(flag_reference(last_rise), next_last_rise);
    flagged         = rise > 0.0 || held;
    if (flagged)
      stops_detected++;
    if (rise > 0.0)
      flag_text = $sformatf("%0.1f", rise - flag_reference(last_rise));
    else if (held)
      flag_text = "held";
    else
      flag_text = "-";
    writes = config_writes_open > 0 || last_config_response > return_time;

    // first cleared edge, and the start of the valid run that reaches the end of the window
    fell = -1;
    back = -1;
    for (longint e = return_edge; e < return_edge + STOP_WINDOW && e <= rx_edge; e++) begin
      bit v;
      v = model.soft_valid[int'(e % HISTORY)];
      if (!v && fell < 0)
        fell = e;
      if (!v)
        back = -1;
      else if (back < 0)
        back = e;
    end
    cut          = next_stop;
    restart_text = "-";

    // por_n inside the window; a stop that spans por_n is judged like any other
    if (por_epoch != epoch || !por_n) begin
      verdict = "reset";
    end else if (!enabled || !model.latest().enable) begin
      verdict = "idle";
    end else if (writes) begin
      verdict = "write";
    end else if (!flagged) begin
      verdict = "unflagged";
      if (extra >= MUST_DETECT_NS && !(next_stop && next_last_rise < last_rise + FLAG_LIMIT_NS))
        fail($sformatf("rx_clk stop of %0.1f ns (last edge at %0.1f ns) was not flagged", extra, last_rise));
      if (model.soft_valid[int'((return_edge - 1) % HISTORY)] && fell >= 0 && fell <= next_start_edge)
        fail($sformatf("unflagged rx_clk stop of %0.1f ns cleared the sample path (edge %0d)", extra, fell));
    end else if (cut) begin
      verdict = "cut";
    end else begin
      verdict = "timed";
      if (fell < 0) begin
        fail($sformatf("no clear after the flagged rx_clk stop that returned at %0.1f ns", return_time));
      end else if (back < 0) begin
        fail($sformatf("no valid soft words %0d cycles after the rx_clk return at %0.1f ns", STOP_WINDOW,
                       return_time));
      end else begin
        restarts_measured++;
        restart      = int'(back - return_edge) + 1;
        restart_text = $sformatf("%0d", restart);
        if (restart > worst_restart_cycles)
          worst_restart_cycles = restart;
        if (restart > RESTART_LIMIT)
          fail($sformatf("valid soft words again at cycle %0d after the rx_clk return at %0.1f ns",
                         restart, return_time));
      end
    end
    $display("STOP scenario=%s length_ns=%0.1f flag_ns=%s restart_cycles=%s verdict=%s return_ns=%0.1f",
             label, extra, flag_text, restart_text, verdict, return_time);

    if (!por_n)
      return;
    if (pnt_rx_lost) begin
      while (pnt_rx_lost && $realtime <= return_time + CLEAR_LIMIT_NS && por_n)
        @(posedge sys_clk);
      if (pnt_rx_lost && por_n && !rx_stopped && rx_stop_last_rise == last_rise)
        fail($sformatf("pnt_rx_lost still set %0.0f ns after rx_clk returned at %0.1f ns", CLEAR_LIMIT_NS,
                       return_time));
    end
    if (flagged && !pnt_rx_lost && last_flag_fall > return_time && last_flag_fall - return_time > worst_clear_ns)
      worst_clear_ns = last_flag_fall - return_time;
  endtask

  // -------------------------------------------------------------------------
  // STATUS.LOST_SEEN prediction
  // -------------------------------------------------------------------------
  bit     lost_seen;
  bit     lost_seen_known;
  bit     lost_armed;
  bit     lost_armed_known;
  bit     lost_at_edge;
  longint lost_edges;
  int     lost_clears;
  int     lost_clears_done;
  int     lost_clears_kept;

  function automatic void lost_flag_reset();
    lost_seen        = 0;
    lost_seen_known  = 1;
    lost_armed       = 0;
    lost_armed_known = 1;
  endfunction

  // pnt_rx_lost changes only at rising sys_clk edges, so the falling edge shows what the next rising edge takes
  initial begin : lost_edge_watch
    lost_edges = 0;
    forever begin
      @(negedge sys_clk);
      lost_at_edge = pnt_rx_lost === 1'b1 && por_n && reset_applied;
      @(posedge sys_clk);
      if (lost_at_edge && por_n) begin
        lost_edges++;
        lost_seen        = 1;
        lost_seen_known  = 1;
        lost_armed       = 0;
        lost_armed_known = 1;
      end
    end
  end

  // The bench cannot tell which sys_clk edge serves an access, so a loss edge between a request and its
  // response leaves their order open, and the prediction keeps only what holds in either order
  function automatic void status_access(bit write, logic [31:0] value, bit answered, bit error, logic [31:0] data,
                                        bit [3:0] prior, longint edges_before, int epoch_before);
    bit seen;
    bit seen_known;
    bit armed;
    bit armed_known;
    bit loss;
    {seen, seen_known, armed, armed_known} = prior;
    loss = lost_edges != edges_before;
    if (epoch_before != por_epoch || !answered) begin
      lost_seen_known  = 0;
      lost_armed_known = 0;
      return;
    end
    if (error)
      return;

    // read
    if (!write) begin
      if (seen_known && (seen || !loss) && data[3] != seen)
        fail($sformatf("STATUS reads %08h, LOST_SEEN should be %0d", data, seen));
      if (!loss) begin
        lost_seen        = data[3];
        lost_seen_known  = 1;
        lost_armed       = data[3];
        lost_armed_known = 1;
      end else if (!data[3]) begin
        lost_armed       = 0;
        lost_armed_known = 1;
      end else begin
        lost_armed_known = 0;
      end
      return;
    end

    // clearing write
    if (!value[3])
      return;
    lost_clears++;
    if (loss) begin
      lost_clears_kept++;
    end else if (armed_known) begin
      if (armed) begin
        lost_seen       = 0;
        lost_seen_known = 1;
        lost_clears_done++;
      end
    end else if (!(seen_known && !seen)) begin
      lost_seen_known = 0;
    end
    lost_armed       = 0;
    lost_armed_known = 1;
  endfunction

  // -------------------------------------------------------------------------
  // Pointing controller
  // -------------------------------------------------------------------------
  int           ready_mode;
  int           ready_percent;
  bit           ready_drive;
  bit           report_valid_seen;
  bit           report_first_seen;
  logic [63:0]  report_data_seen;
  int           report_epoch;
  logic [63:0]  beats[4];
  int           beat_count;
  longint       reports_received;
  longint       reports_loose;
  longint       reports_discarded;
  longint       dropped_total;
  longint       reports_early;
  real          worst_early_ns;
  logic [31:0]  file_reports[$][8];
  int           file_report_next;
  logic [7:0][31:0] report_log[$];

  function automatic bit same_report(logic [7:0][31:0] got, logic [7:0][31:0] want, int dropped);
    want[0][15:0] = got[0][15:0];
    want[0][18]   = dropped != 0;
    want[1][31:16] = 16'(dropped);
    return got == want;
  endfunction

  function automatic string report_text(logic [7:0][31:0] w);
    return $sformatf("%08h %08h %08h %08h %08h %08h %08h %08h", w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]);
  endfunction

  function automatic void check_drop(longint created_ps);
    int waiting;
    waiting = 0;
    foreach (received_times[i])
      if (longint'(received_times[i] * 1000.0) > created_ps - 20000)
        waiting++;
    if (waiting < BUFFER_REPORTS)
      fail($sformatf("a report was dropped while only %0d stored reports were waiting", waiting));
  endfunction

  function automatic void receive_report(logic [7:0][31:0] w);
    int dropped;
    int want_seq;
    dropped = int'(w[1][31:16]);
    reports_received++;
    report_log.push_back(w);
    if (report_log.size() > 64)
      void'(report_log.pop_front());
    if (model.verbose)
      $display("bench %0.1f ns: report %s", $realtime, report_text(w));

    // format
    if (w[0][31:24] != 8'h51 || w[0][23:20] != 4'(K) || w[0][19] != 1'b0)
      fail($sformatf("report word 0 is %08h", w[0]));
    if (w[0][18] != (dropped != 0))
      fail($sformatf("report DROPPED flag %0d with %0d reports dropped", w[0][18], dropped));
    if (w[0][16] != w[0][17])
      fail($sformatf("report INTERRUPTED and INVALID differ: %08h", w[0]));
    if (w[0][16] && (w[2] != 0 || w[3] != 0 || w[4] != 0 || w[5] != 0 || w[6] != 0 || w[7] != 0))
      fail($sformatf("interrupted report carries measurements: %s", report_text(w)));
    if (w[5][31:16] != 0)
      fail($sformatf("report word 5 is %08h", w[5]));

    // sequence
    want_seq = (last_seq + 1 + dropped) & 16'hFFFF;
    if (int'(w[0][15:0]) != want_seq)
      fail($sformatf("report SEQ %0d after %0d with %0d dropped", w[0][15:0], last_seq, dropped));
    last_seq = int'(w[0][15:0]);
    dropped_total += dropped;

    // case file
    if (adc_mode == ADC_FILE && file_report_next < file_reports.size()) begin
      for (int i = 0; i < 8; i++)
        if (w[i] != file_reports[file_report_next][i])
          fail($sformatf("model case: report %0d word %0d is %08h, the case expects %08h",
                         file_report_next, i, w[i], file_reports[file_report_next][i]));
      file_report_next++;
    end

    received_times.push_back($realtime);
    if (received_times.size() > 80)
      void'(received_times.pop_front());
    arrived.push_back(w);
    arrived_time.push_back($realtime);
    match_reports();
  endfunction

  // report number n of the run, counted from 0, if it is still in the log
  function automatic logic [7:0][31:0] logged_report(longint n);
    logic [7:0][31:0] w;
    longint           first;
    int               index;
    w     = '0;
    first = reports_received - longint'(report_log.size());
    index = int'(n - first);
    if (n >= first && n < reports_received)
      w = report_log[index];
    return w;
  endfunction

  // A report may reach the pins before the model closes its run, because the model ends a run only when
  // dec_soft_valid falls at the pins, so each report waits until the model can decide on it.
  function automatic void match_reports();
    while (arrived.size() > 0) begin
      logic [7:0][31:0] w;
      int               dropped;
      int               exact;
      bit               ready_to_decide;
      realtime          arrival;
      w       = arrived[0];
      arrival = arrived_time[0];
      dropped = int'(w[1][31:16]);
      exact   = -1;
      foreach (model.expected[i])
        if (!model.expected[i].loose) begin
          exact = i;
          break;
        end
      ready_to_decide = exact >= 0 || model.run_length == 0 || $realtime - arrived_time[0] > 3000.0;
      if (!ready_to_decide)
        return;
      void'(arrived.pop_front());
      void'(arrived_time.pop_front());
      if (model.expected.size() == 0) begin
        fail($sformatf("report that the model does not expect: %s", report_text(w)));
        continue;
      end
      // Interrupted reports carry nothing but their segment count, so one that belongs to a run the
      // model could not follow must not be taken for a later one: a report that arrived long before
      // the model made an entry is not that entry
      if (model.expected[0].loose) begin
        if (exact >= 0 && dropped == 0 && same_report(w, model.expected[exact].words, 0) &&
            arrival >= real'(model.expected[exact].created_ps) / 1000.0 - LOOSE_LEAD_NS) begin
          for (int i = 0; i <= exact; i++)
            void'(model.expected.pop_front());
        end else begin
          reports_loose++;
        end
        continue;
      end
      for (int i = 0; i < dropped && model.expected.size() > 0 && !model.expected[0].loose; i++) begin
        check_drop(model.expected[0].created_ps);
        void'(model.expected.pop_front());
      end
      if (model.expected.size() == 0)
        fail($sformatf("report counts %0d dropped, more than the model produced", dropped));
      else if (model.expected[0].loose)
        reports_loose++;
      else begin
        if (!same_report(w, model.expected[0].words, dropped))
          fail($sformatf("report seen     %s\n                       model expects %s", report_text(w),
                         report_text(model.expected[0].words)));
        // The interrupted reports of a clear may pass the fall of dec_soft_valid (order free),
        // but no report can come before its interval ended
        if (real'(model.expected[0].created_ps) / 1000.0 > arrival) begin
          if (!w[0][16])
            fail($sformatf("complete report arrived %0.1f ns before its interval was complete: %s",
                           real'(model.expected[0].created_ps) / 1000.0 - arrival, report_text(w)));
          reports_early++;
          if (real'(model.expected[0].created_ps) / 1000.0 - arrival > worst_early_ns)
            worst_early_ns = real'(model.expected[0].created_ps) / 1000.0 - arrival;
        end
        void'(model.expected.pop_front());
      end
    end
  endfunction

  function automatic void take_beat(bit first, logic [63:0] data);
    if (first) begin
      if (beat_count != 0) begin
        if (controller_reset_seen)
          reports_discarded++;
        else
          fail($sformatf("pnt_report_first after only %0d beats of a report", beat_count));
      end
      beat_count = 0;
    end else if (beat_count == 0) begin
      fail("report beat without pnt_report_first where a report should begin");
      return;
    end
    beats[beat_count] = data;
    beat_count++;
    if (beat_count == 4) begin
      logic [7:0][31:0] w;
      for (int b = 0; b < 4; b++) begin
        w[2*b]   = beats[b][31:0];
        w[2*b+1] = beats[b][63:32];
      end
      beat_count            = 0;
      controller_reset_seen = 0;
      receive_report(w);
    end
  endfunction

  initial begin : sys_process
    bit          held;
    bit          held_first;
    logic [63:0] held_data;
    int          held_epoch;
    ready_drive       = 0;
    report_valid_seen = 0;
    beat_count        = 0;
    forever begin
      @(posedge sys_clk);
      if (report_epoch != por_epoch || !por_n)
        report_valid_seen = 0;
      if (report_valid_seen && ready_drive)
        take_beat(report_first_seen, report_data_seen);
      held       = report_valid_seen && !ready_drive;
      held_first = report_first_seen;
      held_data  = report_data_seen;
      held_epoch = por_epoch;
      #1.0;
      if (held && por_n && held_epoch == por_epoch &&
          (!pnt_report_valid || pnt_report_first != held_first || pnt_report_data != held_data))
        fail("report beat changed or withdrawn before it was taken");
      report_valid_seen = pnt_report_valid;
      report_first_seen = pnt_report_first;
      report_data_seen  = pnt_report_data;
      report_epoch      = por_epoch;
      case (ready_mode)
        0: ready_drive = 1;
        1: ready_drive = $urandom_range(99) < ready_percent;
        default: ready_drive = 0;
      endcase
      pnt_report_ready = ready_drive;
    end
  end

  function automatic int pending_reports();
    int count;
    count = 0;
    foreach (model.expected[i])
      if (!model.expected[i].loose)
        count++;
    return count;
  endfunction

  task automatic drain_reports(real limit_ns);
    realtime start;
    bit      pending;
    start      = $realtime;
    ready_mode = 0;
    forever begin
      pending = 0;
      foreach (model.expected[i])
        if (!model.expected[i].loose)
          pending = 1;
      if ((!pending && arrived.size() == 0) || $realtime - start > limit_ns)
        break;
      #200.0;
      match_reports();
    end
    if (pending)
      fail($sformatf("%0d expected reports never arrived, first %s", model.expected.size(),
                     report_text(model.expected[0].words)));
    #400.0;
    if (beat_count != 0)
      fail($sformatf("controller holds %0d beats of a report that did not finish", beat_count));
  endtask

  // -------------------------------------------------------------------------
  // Register ring controller
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic       frame;
    logic [7:0] data;
  } ring_byte_t;

  typedef struct packed {
    logic       start;
    logic [7:0] data;
    longint     at_edge;
  } ring_seen_t;

  ring_byte_t ring_tx[$];
  ring_seen_t ring_rx[$];
  longint     ring_edge;
  longint     ring_sent_edge;
  event       ring_frame_sent;
  bit         ring_out_frame_seen;
  logic [7:0] ring_out_data_seen;
  bit         ring_previous_frame;
  int         ring_ring_epoch;
  bit         ring_stop_between;
  int         ring_idle_extra;
  bit         ring_busy;
  longint     ring_transactions;
  longint     response_last_edge;
  int         response_last_length;

  initial begin : ring_process
    ring_edge           = 0;
    response_last_edge  = -1;
    ring_in_frame       = 0;
    ring_in_data        = 0;
    ring_out_frame_seen = 0;
    ring_previous_frame = 0;
    forever begin
      @(posedge ring_clk);
      ring_edge++;
      if (ring_ring_epoch != por_epoch || !por_n)
        ring_out_frame_seen = 0;
      if (ring_out_frame_seen)
        ring_rx.push_back('{start: !ring_previous_frame, data: ring_out_data_seen, at_edge: ring_edge});
      ring_previous_frame = ring_out_frame_seen;
      #1.0;
      ring_out_frame_seen = ring_out_frame;
      ring_out_data_seen  = ring_out_data;
      if (ring_edge == response_last_edge && ring_out_frame_seen && ring_ring_epoch == por_epoch && por_n)
        fail($sformatf("response frame continues on ring_out after its %0d bytes; every frame on ring_out is whole and followed by an idle cycle",
                       response_last_length));
      ring_ring_epoch     = por_epoch;
      if (ring_tx.size() > 0) begin
        ring_byte_t b;
        b             = ring_tx.pop_front();
        ring_in_frame = b.frame;
        ring_in_data  = b.data;
        if (ring_tx.size() == 0) begin
          ring_sent_edge = ring_edge + 1;
          -> ring_frame_sent;
        end
      end else begin
        ring_in_frame = 0;
        ring_in_data  = 8'($urandom);
      end
    end
  end

  task automatic ring_acquire();
    while (ring_busy)
      @(ring_busy);
    ring_busy = 1;
  endtask

  task automatic ring_stop_clock();
    if (ring_stop_between) begin
      if ($urandom_range(1))
        #(2.0 + real'($urandom_range(150)) / 10.0);
      else
        #(22.0 + real'($urandom_range(150)) / 10.0);
      ring_run = 0;
    end
  endtask

  // idle cycles, then the frame; returns the at_edge that takes the last byte
  task automatic ring_send(logic [7:0] bytes[$], int idles, int trailing, output longint first_edge,
                           output longint last_edge);
    if (ring_rx.size() != 0) begin
      fail($sformatf("ring_out carried %0d bytes that no request asked for, first %02h at ring edge %0d",
                     ring_rx.size(), ring_rx[0].data, ring_rx[0].at_edge));
      ring_rx.delete();
    end
    for (int i = 0; i < idles; i++)
      ring_tx.push_back('{frame: 1'b0, data: 8'($urandom)});
    for (int i = 0; i < bytes.size(); i++)
      ring_tx.push_back('{frame: 1'b1, data: bytes[i]});
    for (int i = 0; i < trailing; i++)
      ring_tx.push_back('{frame: 1'b0, data: 8'($urandom)});
    ring_sent_edge = -1;
    ring_run       = 1;
    wait (ring_sent_edge >= 0);
    last_edge  = ring_sent_edge - trailing;
    first_edge = last_edge - bytes.size() + 1;
    wait (ring_edge >= ring_sent_edge);
  endtask

  // one request to this node and its response
  task automatic ring_transaction(bit write, int address, logic [31:0] value, int length_change, int node,
                                  output bit error, output logic [31:0] data);
    logic [7:0] bytes[$];
    longint     first_edge;
    longint     last_edge;
    longint     start_edge;
    int         length;
    bit         status;
    bit [3:0]   lost_before;
    longint     lost_edges_before;
    int         epoch_before;
    ring_acquire();
    status            = address == 2 && node == NODE_ID && length_change == 0;
    lost_before       = {lost_seen, lost_seen_known, lost_armed, lost_armed_known};
    lost_edges_before = lost_edges;
    epoch_before      = por_epoch;
    bytes.push_back({write ? 2'b01 : 2'b00, 6'(node)});
    bytes.push_back(8'(address));
    if (write)
      for (int i = 3; i >= 0; i--)
        bytes.push_back(value[8*i +: 8]);
    for (int i = 0; i < length_change; i++)
      bytes.push_back(8'($urandom));
    for (int i = 0; i < -length_change; i++)
      void'(bytes.pop_back());
    ring_send(bytes, 2 + $urandom_range(ring_idle_extra), 0, first_edge, last_edge);
    error = 1;
    data  = '0;
    wait (ring_rx.size() > 0 || ring_edge > last_edge + 40);
    if (ring_rx.size() == 0) begin
      fail($sformatf("no response to the %s of register %02h", write ? "write" : "read", address));
      if (status)
        status_access(write, value, 0, 1, data, lost_before, lost_edges_before, epoch_before);
      ring_stop_clock();
      ring_busy = 0;
      return;
    end
    start_edge = ring_rx[0].at_edge;
    if (!ring_rx[0].start)
      fail("response does not begin a frame");
    if (start_edge - last_edge > 16)
      fail($sformatf("response began %0d ring_clk cycles after the request", start_edge - last_edge));
    if (ring_rx[0].data[5:0] != 6'(NODE_ID) || ring_rx[0].data[7] != 1'b1)
      fail($sformatf("response byte 0 is %02h", ring_rx[0].data));
    error  = ring_rx[0].data[6];
    length = (!error && !write) ? 5 : 1;
    wait (ring_rx.size() >= length || ring_edge > start_edge + length + 1);
    if (ring_rx.size() < length)
      fail($sformatf("read response of %0d bytes", ring_rx.size()));

    // the frame ends with its last byte, ahead of an idle cycle
    if (ring_rx.size() == length && ring_rx[length-1].at_edge == ring_edge) begin
      response_last_edge   = ring_edge;
      response_last_length = length;
    end
    for (int i = 1; i < length && i < ring_rx.size(); i++) begin
      if (ring_rx[i].start || ring_rx[i].at_edge != start_edge + i)
        fail("read response is not one frame of consecutive bytes");
      data = {data[23:0], ring_rx[i].data};
    end
    for (int i = 0; i < length && ring_rx.size() > 0; i++)
      void'(ring_rx.pop_front());
    if (status)
      status_access(write, value, 1, error, data, lost_before, lost_edges_before, epoch_before);
    ring_transactions++;
    ring_stop_clock();
    ring_busy = 0;
  endtask

  // a frame for another node, or a response, is passed on two cycles later
  task automatic ring_pass(logic [7:0] bytes[$]);
    longint first_edge;
    longint last_edge;
    ring_acquire();
    ring_send(bytes, 2 + $urandom_range(ring_idle_extra), 2, first_edge, last_edge);
    wait (ring_edge >= last_edge + 3);
    if (ring_rx.size() != bytes.size())
      fail($sformatf("frame of %0d bytes forwarded as %0d bytes", bytes.size(), ring_rx.size()));
    for (int i = 0; i < bytes.size() && i < ring_rx.size(); i++)
      if (ring_rx[i].data != bytes[i] || ring_rx[i].at_edge != first_edge + 2 + i || ring_rx[i].start != (i == 0))
        fail($sformatf("forwarded byte %0d is %02h at ring edge %0d, expected %02h at %0d",
                       i, ring_rx[i].data, ring_rx[i].at_edge, bytes[i], first_edge + 2 + i));
    ring_rx.delete();
    ring_transactions++;
    ring_stop_clock();
    ring_busy = 0;
  endtask

  // The simulator copies a task into each of its callers, so every transaction runs in this one process
  // and the callers only hand it over
  bit          job_forward;
  bit          job_write;
  int          job_address;
  logic [31:0] job_value;
  int          job_length_change;
  int          job_node;
  logic [7:0]  job_bytes[$];
  bit          job_error;
  logic [31:0] job_data;
  bit          job_open;
  int          jobs_requested;
  int          jobs_served;

  initial begin : ring_server
    jobs_requested = 0;
    jobs_served    = 0;
    forever begin
      wait (jobs_requested != jobs_served);
      if (job_forward)
        ring_pass(job_bytes);
      else
        ring_transaction(job_write, job_address, job_value, job_length_change, job_node, job_error, job_data);
      jobs_served++;
    end
  end

  task automatic ring_job();
    int ticket;
    jobs_requested++;
    ticket = jobs_requested;
    wait (jobs_served == ticket);
  endtask

  task automatic ring_request(bit write, int address, logic [31:0] value, int length_change, int node,
                              output bit error, output logic [31:0] data);
    while (job_open)
      @(job_open);
    job_open          = 1;
    job_forward       = 0;
    job_write         = write;
    job_address       = address;
    job_value         = value;
    job_length_change = length_change;
    job_node          = node;
    ring_job();
    error    = job_error;
    data     = job_data;
    job_open = 0;
  endtask

  task automatic ring_forward(logic [7:0] bytes[$]);
    while (job_open)
      @(job_open);
    job_open    = 1;
    job_forward = 1;
    job_bytes   = bytes;
    ring_job();
    job_open = 0;
  endtask

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h5154_0102;

  function automatic bit readable(int address);
    return address <= 6 || (address >= 8 && address <= 13);
  endfunction

  function automatic bit writable(int address);
    return is_config_register(address) || address == 2;
  endfunction

  task automatic reg_write(int address, logic [31:0] value, bit merged = 0);
    bit          error;
    logic [31:0] data;
    if (is_config_register(address))
      model.add_snapshot(cfg_write(model.latest(), address, value), rx_edge);
    if (address == 1 && value[1] && !merged)
      restarts_expected++;
    if (is_config_register(address))
      config_writes_open++;
    ring_request(1, address, value, 0, NODE_ID, error, data);
    if (is_config_register(address)) begin
      config_writes_open--;
      last_config_response = $realtime;
    end
    if (error)
      fail($sformatf("write of %08h to register %02h answered with an error", value, address));
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit error;
    ring_request(0, address, 0, 0, NODE_ID, error, data);
    if (error)
      fail($sformatf("read of register %02h answered with an error", address));
  endtask

  task automatic reg_check(int address);
    bit          error;
    bit          exact;
    logic [31:0] data;
    logic [31:0] want;
    realtime     start;
    start = $realtime;
    ring_request(0, address, 0, 0, NODE_ID, error, data);
    if (!readable(address)) begin
      if (!error)
        fail($sformatf("read of unused address %02h answered with data %08h", address, data));
      return;
    end
    if (error) begin
      fail($sformatf("read of register %02h answered with an error", address));
      return;
    end
    exact = 1;
    case (address)
      0:  want = ID_VALUE;
      // bit 3 is judged at every access to STATUS
      2: begin
        want  = {28'd0, data[3:1], pnt_rx_lost};
        exact = $realtime - last_flag_rise > 600.0 && !rx_stopped;
        if (!exact)
          want[0] = data[0];
      end
      12: begin
        want  = (lost_rises > 65535) ? 32'd65535 : 32'(lost_rises);
        exact = $realtime - last_flag_rise > 600.0 && start - last_flag_rise > 600.0;
      end
      13: begin
        want  = 32'(restarts_expected);
        exact = restart_count_known && $realtime - last_flag_rise > 600.0;
      end
      default: want = cfg_read(model.latest(), address);
    endcase
    if (exact && data != want)
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, want));
  endtask

  task automatic reg_check_all();
    for (int address = 0; address < 16; address++)
      reg_check(address);
  endtask

  // wait until every transfer and restart is served and the rx domain runs the newest values
  task automatic settle();
    logic [31:0] status;
    bit          error;
    int          polls;
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (polls = 0; polls < 60; polls++) begin
        ring_request(0, 2, 0, 0, NODE_ID, error, status);
        if (!error && status[2:1] == 2'b00)
          break;
      end
      if (polls == 60) begin
        fail($sformatf("STATUS stays %08h", status));
        return;
      end
      model.settle_floor(ps_now() + 200000);
      repeat (24) @(posedge rx_clk);
      if (model.run_uses_latest())
        return;
      if (!model.unresolved) begin
        realtime start;
        start = $realtime;
        while (model.run_length != 0 && $realtime - start <= 3000.0)
          @(posedge sys_clk);
        if (model.run_length != 0)
          fail("the rx domain still runs an older configuration after CFG_BUSY cleared");
        return;
      end
      reg_write(1, {30'd0, 1'b1, model.latest().enable});
    end
  endtask

  task automatic wait_run(real limit_ns = 6000.0);
    realtime start;
    start = $realtime;
    while (!(model.run_length > 16 && model.resolved) && $realtime - start <= limit_ns)
      @(posedge sys_clk);
    if (!(model.run_length > 16 && model.resolved))
      fail($sformatf("no resolved run of valid soft words within %0.0f ns", limit_ns));
  endtask

  task automatic run_edges(int count);
    repeat (count) @(posedge rx_clk);
  endtask

  int          base_latency;
  int          base_interval;
  int          base_shift;
  logic [15:0] base_deskew;
  logic [63:0] base_weights;

  // the register writes of a configuration, and ENABLE last; alone waits for each transfer to end
  task automatic write_configuration(int latency, int interval, int shift, logic [15:0] deskew,
                                     logic [63:0] weights, bit alone = 0);
    base_latency  = latency;
    base_interval = interval;
    base_shift    = shift;
    base_deskew   = deskew;
    base_weights  = weights;
    for (int step = 0; step < 9; step++) begin
      int          address;
      logic [31:0] value;
      case (step)
        0:       {address, value} = {32'd3, 32'(latency)};
        1:       {address, value} = {32'd4, 32'(interval)};
        2:       {address, value} = {32'd5, 32'(shift)};
        3:       {address, value} = {32'd6, 16'd0, deskew};
        8:       {address, value} = {32'd1, 32'd1};
        default: {address, value} = {32'(step + 4), 16'd0, weights[16*(step-4) +: 16]};
      endcase
      reg_write(address, value);
      if (alone)
        transfer_done();
    end
  endtask

  // a write with no transfer outstanding starts exactly one, so this keeps the transfers counted
  task automatic transfer_done();
    logic [31:0] status;
    int          polls;
    for (polls = 0; polls < 20; polls++) begin
      reg_read(2, status);
      if (!status[1])
        break;
    end
    if (polls == 20)
      fail($sformatf("CFG_BUSY stays 1 after a write with rx_clk running (STATUS %08h)", status));
  endtask

  // reconfiguration goes through idle, as a user would do it, so every run has one known configuration
  task automatic configure(int latency, int interval, int shift, logic [15:0] deskew, logic [63:0] weights);
    if (model.latest().enable)
      reg_write(1, 0);
    write_configuration(latency, interval, shift, deskew, weights);
    settle();
    wait_run();
  endtask

  function automatic logic [63:0] weights_of(int wi0, int wq0, int wi1, int wq1, int wi2, int wq2, int wi3, int wq3);
    return {8'(wq3), 8'(wi3), 8'(wq2), 8'(wi2), 8'(wq1), 8'(wi1), 8'(wq0), 8'(wi0)};
  endfunction

  task automatic enable_run();
    reg_write(1, 1);
    settle();
    wait_run();
  endtask

  // -------------------------------------------------------------------------
  // Start and end of every run
  // -------------------------------------------------------------------------
  task automatic power_on();
    por_n              = 1;
    adc_mode           = ADC_RANDOM;
    adc_data           = '0;
    dec_decision       = '0;
    dec_decision_valid = 0;
    pnt_report_ready   = 0;
    scan_en            = 0;
    scan_mode          = 0;
    scan_in            = '0;
    ready_mode         = 0;
    ready_percent      = 50;
    junk_decisions     = 1;
    ring_stop_between  = 1;
    ring_idle_extra    = 0;
    #1.0;
    por_n = 0;
    #(150.0 + real'($urandom_range(200)) / 10.0);
    por_n = 1;
    #100.0;
  endtask

  task automatic finish_test();
    if (model.latest().enable) begin
      reg_write(1, 0);
      settle();
    end
    drain_reports(30000.0);
    reg_check(12);
    reg_check(13);
    $display("FIGURE cycles %0d", rx_edge);
    $display("bench: %0d rx edges, %0d soft words checked, %0d runs, %0d correlating edges, %0d reports made",
             rx_edge, model.soft_checked, model.runs, model.correlating_edges, model.reports_made);
    $display("bench: %0d reports received (%0d checked loosely, %0d dropped, %0d discarded), %0d ring transactions",
             reports_received, reports_loose, dropped_total, reports_discarded, ring_transactions);
    $display("bench: %0d rx_clk stops, %0d flagged, %0d restarts measured", stops_seen, stops_detected,
             restarts_measured);
    $display("bench: %0d interrupted reports reached the pins before dec_soft_valid fell, by up to %0.1f ns",
             reports_early, worst_early_ns);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, last: %s", model.errors, model.last_error);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Test: sustained workload, latency and power windows
  // -------------------------------------------------------------------------
  task automatic measure_latency();
    cfg_t c;
    int   found;
    int   compared;
    c     = model.latest();
    found = -1;
    for (int d = 1; d <= 24; d++) begin
      bit ok;
      ok       = 1;
      compared = 0;
      for (longint e = rx_edge - 200; e <= rx_edge; e++)
        if (model.soft_valid[int'(e % HISTORY)]) begin
          compared++;
          if (model.soft_word[int'(e % HISTORY)] != soft_of_word(c, model.adc_word[int'((e - d) % HISTORY)]))
            ok = 0;
        end
      if (ok && compared > 100) begin
        if (found >= 0)
          fail("latency measurement found two delays");
        found = d;
      end
    end
    if (found < 0)
      fail("no delay from the ADC pins to the soft-output pins matches the combiner");
    $display("FIGURE latency_cycles %0d", found);
  endtask

  task automatic test_workload();
    longint  first_edge;
    longint  first_valid;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    power_on();
    set_stream(22, 17, 12, 9, 3, 7, 0, 5, 4);
    configure(40, 2, 4, 16'h0000, weights_of(70, 20, 60, -25, 45, 15, 35, -30));
    run_edges(400);
    measure_latency();

    reg_write(6, {16'd0, deskew_for(8, 0, 1, 0, -1)});
    settle();
    wait_run();
    run_edges(600);
    full_start  = $realtime;
    first_edge  = rx_edge;
    first_valid = valid_edges;
    run_edges(9000);
    full_end = $realtime;
    $display("FIGURE symbols_per_cycle %0.3f", 4.0 * real'(valid_edges - first_valid) / real'(rx_edge - first_edge));
    if (valid_edges - first_valid != rx_edge - first_edge)
      fail($sformatf("steady state lost %0d soft words", (rx_edge - first_edge) - (valid_edges - first_valid)));

    reg_write(1, 0);
    settle();
    drain_reports(10000.0);
    #2000.0;
    idle_start = $realtime;
    #8000.0;
    $display("FIGURE full_start_ns %0d", longint'(full_start));
    $display("FIGURE full_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: random-phase stops of rx_clk
  // -------------------------------------------------------------------------
  task automatic rx_stop_once(real length, bit hold);
    rx_stop_high = 1'($urandom_range(1));
    if (hold)
      rx_hold = 1;
    else
      rx_stop_ns = length;
    wait (rx_stopped);
    if (!hold)
      wait (!rx_stopped);
  endtask

  task automatic test_rx_stop();
    logic [31:0] data;
    power_on();
    set_stream(20, 16, 14, 10, 2, 6, 1, 4, 5);
    configure(8 + $urandom_range(40), 1, 3, deskew_for(7, 0, 0, 1, 0), weights_of(60, 10, 50, -20, 40, 15, 30, -10));
    decision_drop_percent = 3;
    enable_run();
    run_edges(300);
    for (int i = 0; i < 16; i++) begin
      run_edges(120 + $urandom_range(260));
      case (i % 4)
        0, 1: rx_stop_once(50.0 + real'($urandom_range(3500)) / 10.0, 0);
        2: begin
          // a weight write whose transfer meets the stop
          fork
            begin
              #(real'($urandom_range(900)));
              rx_stop_once(50.0 + real'($urandom_range(3500)) / 10.0, 0);
            end
          join_none
          reg_write(8 + $urandom_range(3), {16'd0, 8'($urandom_range(20, 90)), 8'($urandom_range(20, 90))});
          wait (!rx_stopped);
        end
        3: begin
          if (i == 7 || i == 15) begin
            // a stop of some microseconds with accesses while rx_clk is stopped
            rx_stop_once(0.0, 1);
            #300.0;
            reg_read(2, data);
            if (data[0] != 1'b1 || data[2] != 1'b1 || data[3] != 1'b1)
              fail($sformatf("STATUS reads %08h during a stop of rx_clk", data));
            reg_check(12);
            reg_write(5, 2 + $urandom_range(2));
            reg_read(2, data);
            if (data[1] != 1'b1)
              fail($sformatf("STATUS reads %08h after a write while rx_clk is stopped", data));
            #(real'($urandom_range(1500)));
            rx_hold = 0;
            wait (!rx_stopped);
          end else begin
            rx_stop_once(50.0 + real'($urandom_range(3500)) / 10.0, 0);
          end
        end
      endcase
      run_edges(60);
      if (i % 4 == 3) begin
        settle();
        reg_check(12);
        reg_check(13);
        reg_check(5);
        reg_check(8);
      end
    end
    settle();
    run_edges(600);
    $display("FIGURE rx_lost_flag_ns %0d", int'(worst_flag_ns + 0.999));
    $display("FIGURE rx_lost_clear_ns %0d", int'(worst_clear_ns + 0.999));
    $display("FIGURE restart_cycles %0d", worst_restart_cycles);
    if (restarts_measured == 0)
      fail("no restart was measured");
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: ring_clk stopped at random phases between transactions
  // -------------------------------------------------------------------------
  function automatic string bytes_text(ring_seen_t frame[$]);
    string text;
    text = "";
    foreach (frame[i])
      if (i == 0)
        text = $sformatf("%02h", frame[i].data);
      else
        text = {text, $sformatf(" %02h", frame[i].data)};
    return text;
  endfunction

  // A read of ID whose response meets a frame for another node, sampled from offset cycles after the
  // response's first byte. Up to two cycles after the response's last byte either outcome is allowed.
  task automatic ring_response_meets_frame(int offset);
    logic [7:0] request[$];
    logic [7:0] other[$];
    logic [7:0] response[$];
    longint     first_edge;
    longint     last_edge;
    longint     start_edge;
    longint     other_edge;
    bit         lost_allowed;
    bit         forward_allowed;
    ring_seen_t seen[$];
    ring_seen_t frames[$][$];
    ring_seen_t frame[$];
    ring_acquire();
    request  = '{8'(NODE_ID), 8'h00};
    other    = '{8'h1E, 8'h0D, 8'h1C};
    response = '{8'h80 | 8'(NODE_ID), ID_VALUE[31:24], ID_VALUE[23:16], ID_VALUE[15:8], ID_VALUE[7:0]};
    ring_send(request, 2, 0, first_edge, last_edge);
    wait (ring_rx.size() > 0 || ring_edge > last_edge + 40);
    if (ring_rx.size() == 0) begin
      fail("no response to the read of ID that meets a frame for another node");
      ring_stop_clock();
      ring_busy = 0;
      return;
    end

    // the other frame, sampled from start_edge + offset on
    start_edge = ring_rx[0].at_edge;
    other_edge = start_edge + offset;
    for (int i = 1; i < offset; i++)
      ring_tx.push_back('{frame: 1'b0, data: 8'($urandom)});
    foreach (other[i])
      ring_tx.push_back('{frame: 1'b1, data: other[i]});
    repeat (3)
      ring_tx.push_back('{frame: 1'b0, data: 8'($urandom)});
    wait (ring_edge >= other_edge + other.size() + 4);
    seen = ring_rx;
    ring_rx.delete();

    // frames on ring_out, split at idle cycles
    foreach (seen[i]) begin
      if (seen[i].start && frame.size() > 0) begin
        frames.push_back(frame);
        frame.delete();
      end
      frame.push_back(seen[i]);
    end
    if (frame.size() > 0)
      frames.push_back(frame);

    // the response alone, or the response and then the other frame two cycles after it arrived
    lost_allowed    = other_edge <= start_edge + response.size() - 1 + 2;
    forward_allowed = other_edge + 2 > start_edge + response.size();
    if (frames.size() == 0 || frames[0].size() != response.size() || frames[0][0].at_edge != start_edge) begin
      fail($sformatf("ring_out frame %s from ring edge %0d where the %0d-byte read response is due (frame for another node from edge %0d); a frame that arrives while a response is sent is lost whole, and every frame on ring_out is whole and follows an idle cycle",
                     (frames.size() > 0) ? bytes_text(frames[0]) : "none", start_edge, response.size(), other_edge));
    end else begin
      foreach (response[i])
        if (frames[0][i].data != response[i])
          fail($sformatf("read response %s, expected byte %0d to be %02h", bytes_text(frames[0]), i, response[i]));
      if (frames.size() == 1 && !lost_allowed)
        fail($sformatf("frame for another node from ring edge %0d, after the response that ended at %0d, was not forwarded",
                       other_edge, start_edge + response.size() - 1));
      if (frames.size() == 2) begin
        bit whole;
        whole = frames[1].size() == other.size() && frames[1][0].at_edge == other_edge + 2;
        foreach (other[i])
          if (i < frames[1].size() && frames[1][i].data != other[i])
            whole = 0;
        if (!whole || !forward_allowed)
          fail($sformatf("ring_out frame %s from ring edge %0d after the read response; the frame %02h %02h %02h from edge %0d is lost whole or forwarded whole two cycles later after an idle cycle",
                         bytes_text(frames[1]), frames[1][0].at_edge, other[0], other[1], other[2], other_edge));
      end
      if (frames.size() > 2)
        fail($sformatf("%0d frames on ring_out for one response and one frame for another node", frames.size()));
    end
    ring_transactions++;
    ring_stop_clock();
    ring_busy = 0;
  endtask

  task automatic test_ring_stop();
    bit          error;
    logic [31:0] data;
    logic [7:0]  frame[$];
    power_on();
    set_stream(18, 18, 11, 13, 0, 4, 9, 2, 6);
    configure(24, 1, 3, deskew_for(9, 0, 0, 0, 0), weights_of(50, 12, 48, -12, 40, 10, 44, -8));
    ring_idle_extra = 2;
    for (int i = 0; i < 44; i++) begin
      int choice;
      ring_stop_between = (i % 11) < 8;
      #(real'($urandom_range(30, 1200)));
      choice = $urandom_range(99);
      if (choice < 30)
        reg_check($urandom_range(15));
      else if (choice < 50)
        reg_write($urandom_range(1) ? 8 + $urandom_range(3) : 5,
                  {16'd0, 8'($urandom_range(10, 80)), 8'($urandom_range(10, 80))});
      else if (choice < 58) begin
        reg_write(1, 0);
        if ($urandom_range(1))
          reg_write(3, 8 + $urandom_range(60));
        else
          reg_write(4, 1 + $urandom_range(2));
        reg_write(1, 1);
        settle();
      end else if (choice < 70) begin
        frame.delete();
        frame.push_back({2'($urandom_range(3)), 6'(NODE_ID + 1 + $urandom_range(40))});
        if (frame[0][7:6] == 2'b10 || frame[0][7:6] == 2'b11)
          frame[0][5:0] = 6'($urandom);
        repeat (1 + $urandom_range(5))
          frame.push_back(8'($urandom));
        ring_forward(frame);
      end else if (choice < 80) begin
        ring_request($urandom_range(1), 3, 32'h0000_00AA, $urandom_range(1) ? 1 : -1, NODE_ID, error, data);
        if (!error)
          fail("request of the wrong length answered without an error");
      end else if (choice < 90) begin
        ring_request(1, $urandom_range(1) ? 0 : 12 + $urandom_range(1), $urandom, 0, NODE_ID, error, data);
        if (!error)
          fail("write to a read-only register answered without an error");
      end else
        reg_check(2);
      if (i % 8 == 7) begin
        settle();
        reg_check_all();
      end
    end

    // a frame for another node that meets the node's response
    for (int offset = 1; offset <= 8; offset++)
      ring_response_meets_frame(offset);
    reg_check(0);
    ring_stop_between = 1;
    settle();
    run_edges(500);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: idle entry and exit in mid-traffic
  // -------------------------------------------------------------------------
  // In idle the combiner clock, which also drives the soft output register, is stopped, so
  // dec_soft_data must hold still while the ADC keeps sending
  task automatic check_clocks_stopped(int edges);
    logic [31:0] held;
    @(posedge rx_clk);
    #1.0;
    held = dec_soft_data;
    repeat (edges) begin
      @(posedge rx_clk);
      #1.0;
      if (dec_soft_data !== held) begin
        fail($sformatf("dec_soft_data changes in idle (%08h to %08h), so the combiner clock runs", held,
                       dec_soft_data));
        return;
      end
    end
  endtask

  // ENABLE set and cleared again while rx_clk stops around the wake-up: stop one starts at offset_ns
  // after the ENABLE=1 request and lasts over the ENABLE=0 write, stop two starts after the
  // given number of edges from the return. The rx domain must end idle.
  task automatic wake_cut(real offset_ns, int edges_between);
    logic [31:0] status;
    fork
      begin
        @(ring_frame_sent);
        #(offset_ns);
        rx_stop_high = 1;
        rx_hold      = 1;
      end
    join_none
    reg_write(1, 1);
    wait (rx_hold && rx_stopped);
    reg_write(1, 0);
    #(200.0 + real'($urandom_range(100)));
    rx_hold = 0;
    wait (!rx_stopped);
    repeat (edges_between)
      @(posedge rx_clk);
    rx_stop_high = 0;
    rx_stop_ns   = 120.0 + real'($urandom_range(80));
    wait (rx_stopped);
    wait (!rx_stopped);
    reg_read(2, status);
    if (status[1] == 1'b0 && (dec_soft_valid || model.run_length != 0))
      fail($sformatf("dec_soft_valid is 1 after ENABLE=0 was applied (wake cut at %0.1f ns, %0d edges)",
                     offset_ns, edges_between));
    settle();
    run_edges(40);
    if (dec_soft_valid || model.run_length != 0)
      fail($sformatf("the rx domain runs with ENABLE=0 (wake cut at %0.1f ns, %0d edges)", offset_ns,
                     edges_between));
  endtask

  task automatic test_idle();
    power_on();
    set_stream(21, 15, 13, 11, 1, 3, 5, 0, 4);
    configure(16 + $urandom_range(30), 2, 3, deskew_for(6, 0, 0, 0, 0), weights_of(64, 0, 50, -10, 40, 10, 30, 5));
    for (int i = 0; i < 6; i++) begin
      run_edges(200 + $urandom_range(700));
      case (i)
        2: reg_write(1, 2);
        4: begin
          reg_write(8, {16'd0, 8'd5, 8'd72});
          reg_write(1, 0);
        end
        default: reg_write(1, 0);
      endcase
      settle();
      #(1000.0 + real'($urandom_range(2000)));
      if (model.run_length != 0)
        fail("dec_soft_valid is 1 in idle");
      check_clocks_stopped(64);
      reg_check(1);
      reg_write(1, 1);
      settle();
      wait_run();
    end

    // ENABLE cleared again right behind its own wake-up
    for (int i = 0; i < 4; i++) begin
      run_edges(100 + $urandom_range(300));
      reg_write(1, 0);
      settle();
      fork
        reg_write(1, 1);
        begin
          @(ring_frame_sent);
          #(real'($urandom_range(200)));
          reg_write(1, 0);
        end
      join
      settle();
      run_edges(40);
      if (model.run_length != 0)
        fail("dec_soft_valid is 1 after ENABLE was cleared behind its wake-up");
      reg_write(1, 1);
      settle();
      wait_run();
    end

    // the same with rx_clk stopped around the wake-up, at every phase over 330 ns
    reg_write(1, 0);
    settle();
    stop_label = "wake_cut";
    for (int step = 0; step < 48; step++)
      wake_cut(7.0 * real'(step), 2);
    stop_label = test_name;
    reg_write(1, 1);
    settle();
    wait_run();
    run_edges(900);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: configuration writes while rx_clk is stopped
  // -------------------------------------------------------------------------
  task automatic random_config_write();
    int address;
    address = $urandom_range(7);
    case (address)
      0: reg_write(3, 8 + $urandom_range(50));
      1: reg_write(4, 1 + $urandom_range(1));
      2: reg_write(5, 1 + $urandom_range(5));
      3: reg_write(6, {16'd0, 16'($urandom)});
      default: reg_write(8 + $urandom_range(3), {16'd0, 8'($urandom_range(20, 100)), 8'($urandom_range(20, 100))});
    endcase
  endtask

  // a write that changes the soft values, so the model can tell the configurations apart
  task automatic random_soft_write();
    int choice;
    choice = $urandom_range(9);
    if (choice == 0)
      reg_write(5, 2 + $urandom_range(2));
    else if (choice == 1)
      reg_write(6, {16'd0, 16'($urandom)});
    else
      reg_write(8 + $urandom_range(3), {16'd0, 8'($urandom_range(20, 100)), 8'($urandom_range(20, 100))});
  endtask

  // stop rx_clk after the edge at which the model's rotation reaches r
  task automatic stop_at_rotation(int r);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge rx_clk);
      #0.5;
      if (model.correlating && model.rotation - 1 >= r)
        break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("the run did not reach rotation %0d", r));
        break;
      end
    end
    if (model.rotation - 1 != r)
      fail($sformatf("stop meant for rotation %0d came at %0d", r, model.rotation - 1));
    rx_stop_high = 0;
    rx_hold      = 1;
    wait (rx_stopped);
  endtask

  // stop rx_clk after the first edge at which the decoder samples dec_soft_valid at 0
  task automatic stop_at_run_end();
    realtime start;
    start = $realtime;
    forever begin
      @(posedge rx_clk);
      #0.5;
      if (model.run_length == 0 || $realtime - start > 3000.0)
        break;
    end
    if (model.run_length != 0)
      fail("the run did not end after the configuration transfer");
    rx_stop_high = 0;
    rx_hold      = 1;
    wait (rx_stopped);
  endtask

  // idle entry while rx_clk is stopped, then every report drained; what never came is dropped from
  // the model's list once it has failed, so the next run starts clean
  task automatic idle_through_stop();
    reg_write(1, 0);
    #200.0;
    rx_hold = 0;
    wait (!rx_stopped);
    settle();
    drain_reports(20000.0);
    model.expected.delete();
  endtask

  // DEC_LATENCY 224 to 8 in a run that has not correlated: no report
  task automatic latency_in_short_run();
    longint  received;
    longint  made;
    bit      written;
    realtime start;
    reg_write(1, 0);
    reg_write(3, 224);
    reg_write(4, 1);
    settle();
    drain_reports(20000.0);
    received = reports_received;
    made     = model.reports_made;
    reg_write(1, 1);
    start = $realtime;
    while (model.run_length < 40 && $realtime - start < 3000.0)
      @(posedge rx_clk);
    if (model.run_length < 40)
      fail("no run of valid soft words after ENABLE at DEC_LATENCY 224");
    written = 0;
    fork
      begin
        reg_write(3, 8);
        written = 1;
      end
    join_none
    stop_at_run_end();
    wait (written);
    if (model.ended_length >= 224 + WINDOW_EXTRA)
      fail($sformatf("the run at DEC_LATENCY 224 lasted %0d edges and correlated", model.ended_length));
    idle_through_stop();
    if (reports_received - received != model.reports_made - made)
      fail($sformatf("%0d reports for a run of %0d valid edges at DEC_LATENCY 224, which never correlated; the clear's edge belongs to the run that the clear ends, with that run's DEC_LATENCY",
                     reports_received - received, model.ended_length));
  endtask

  // DEC_LATENCY 8 to 224 written while rx_clk is stopped after rotation r, so that the transfer's
  // clear ends the run a few edges after the return
  task automatic latency_at_clear_edge(int r);
    longint           received;
    longint           made;
    int               last;
    int               reports;
    int               begun;
    int               complete;
    logic [7:0][31:0] words;
    logic [31:0]      word0;
    logic [31:0]      word1;
    reg_write(3, 8);
    settle();
    reg_write(1, 1);
    received = reports_received;
    made     = model.reports_made;
    stop_at_rotation(r);
    reg_write(3, 224);
    #200.0;
    rx_hold = 0;
    wait (!rx_stopped);
    stop_at_run_end();
    last = model.ended_rotation - 1;
    idle_through_stop();

    // the run's reports at INTERVAL 1: interval n begun from r = SEGMENT * n, complete from
    // r = SEGMENT * (n + 2) - 3, and the clear's edge counted
    begun    = last / SEGMENT + 1;
    complete = (last >= 2 * SEGMENT - 3) ? (last - SEGMENT + 3) / SEGMENT : 0;
    reports  = int'(reports_received - received);
    if (last < 0)
      fail($sformatf("the run stopped after rotation %0d did not correlate", r));
    if (reports != int'(model.reports_made - made) || reports != begun)
      fail($sformatf("%0d reports for a run whose clear's edge is at rotation %0d, where %0d intervals have begun; the clear's edge belongs to the run that the clear ends, with that run's DEC_LATENCY and INTERVAL",
                     reports, last, begun));
    for (int n = 0; n < reports && n < begun; n++) begin
      words = logged_report(received + n);
      word0 = words[0];
      word1 = words[1];
      if (n < complete && (word0[16] || word1[15:0] != 16'd1))
        fail($sformatf("interval %0d is complete at the clear's edge at rotation %0d under the run's DEC_LATENCY 8, but its report begins %08h %08h",
                       n, last, word0, word1));
      if (n >= complete && (!word0[16] || word1[15:0] != 16'd0))
        fail($sformatf("interval %0d, begun by the clear's edge at rotation %0d, is not reported as interrupted with no segment: %08h %08h",
                       n, last, word0, word1));
    end
    $display("bench: stop after rotation %0d, clear's edge at rotation %0d, %0d reports", r, last, reports);
  endtask

  task automatic test_cfg_stopped();
    logic [31:0] data;
    power_on();
    set_stream(19, 16, 12, 10, 2, 5, 0, 3, 5);
    configure(20, 1, 3, deskew_for(6, 0, 0, 0, 0), weights_of(55, 10, 45, -15, 40, 10, 35, -5));
    for (int i = 0; i < 5; i++) begin
      run_edges(200 + $urandom_range(300));
      rx_stop_once(0.0, 1);
      #300.0;
      reg_read(2, data);
      if (data[0] != 1'b1 || data[2] != 1'b1 || data[3] != 1'b1)
        fail($sformatf("STATUS reads %08h during a stop of rx_clk", data));
      repeat (3 + $urandom_range(3))
        random_config_write();
      reg_read(2, data);
      if (data[1] != 1'b1)
        fail($sformatf("STATUS reads %08h after writes while rx_clk is stopped", data));
      if (i == 1 || i == 3)
        reg_write(1, 3, 1);
      fork
        begin
          #(real'($urandom_range(700)));
          rx_hold = 0;
        end
      join_none
      random_config_write();
      wait (!rx_hold && !rx_stopped);
      if ($urandom_range(1))
        random_config_write();
      settle();
      wait_run();
      run_edges(int'(model.latest().latency) + 3 * SEGMENT * int'(model.latest().interval) + 200);
      for (int address = 1; address < 12; address++)
        if (is_config_register(address))
          reg_check(address);
      reg_check(12);
      reg_check(13);
    end

    // DEC_LATENCY at the clear's edge
    latency_in_short_run();
    for (int r = SEGMENT - 9; r < SEGMENT; r++)
      latency_at_clear_edge(r);
    for (int r = 2 * SEGMENT - 14; r < 2 * SEGMENT; r++)
      latency_at_clear_edge(r);
    reg_write(3, base_latency);
    reg_write(4, base_interval);
    reg_write(1, 1);
    settle();
    wait_run();
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: por_n and RX_CTRL.RESTART in mid-traffic
  // -------------------------------------------------------------------------
  task automatic reset_pulse_in_report();
    realtime start;
    start = $realtime;
    while (!(beat_count == 2 && report_valid_seen) && $realtime - start <= 20000.0)
      @(posedge sys_clk);
    if (beat_count != 2)
      fail("no report reached its third beat before the reset");
    ready_mode = 2;
    #(45.0 + real'($urandom_range(300)) / 10.0);
    por_n = 0;
    #0.3;
    check_outputs_zero("assertion");
    #(60.0 + real'($urandom_range(400)) / 10.0);
    check_outputs_zero("end of pulse");
    por_n      = 1;
    ready_mode = 0;
  endtask

  // por_n released with ring_clk running and a read of ID whose first byte the node samples on the
  // second ring_clk edge after the release, while the ring domain is still in reset: not answered
  task automatic ring_request_in_reset();
    logic [7:0] bytes[$];
    ring_seen_t seen[$];
    ring_acquire();
    bytes    = '{8'(NODE_ID), 8'h00};
    ring_run = 1;
    @(posedge ring_clk);
    #(2.0 + real'($urandom_range(150)) / 10.0);
    por_n = 0;
    #(60.0 + real'($urandom_range(200)) / 10.0);
    @(posedge ring_clk);
    #(2.0 + real'($urandom_range(150)) / 10.0);
    por_n = 1;

    // idle at the first edge, the frame from the second on
    ring_rx.delete();
    foreach (bytes[i])
      ring_tx.push_back('{frame: 1'b1, data: bytes[i]});
    repeat (20)
      ring_tx.push_back('{frame: 1'b0, data: 8'($urandom)});
    wait (ring_tx.size() == 0);
    repeat (2)
      @(posedge ring_clk);
    seen = ring_rx;
    ring_rx.delete();
    foreach (seen[i])
      if (seen[i].start && seen[i].data[7] && seen[i].data[5:0] == 6'(NODE_ID))
        fail($sformatf("ring_out frame %s answers a request whose first byte came on the second ring_clk edge after por_n, while the ring domain is in reset",
                       bytes_text(seen)));
    ring_stop_clock();
    ring_busy = 0;
  endtask

  task automatic transfer_over_rx_reset();
    logic [31:0] status;
    reg_write(3, 40);
    settle();
    run_edges(30 + $urandom_range(100));
    rx_stop_once(0.0, 1);
    #(real'($urandom_range(200)));
    por_n = 0;
    #(60.0 + real'($urandom_range(100)));
    por_n = 1;
    #(100.0 + real'($urandom_range(200)));
    reg_write(3, 48);
    reg_read(2, status);
    if (status[1] != 1'b1)
      fail($sformatf("STATUS reads %08h with a write made while the rx domain is in reset", status));
    rx_hold = 0;
    wait (!rx_stopped);
    run_edges(40);
    #500.0;
    reg_read(2, status);
    if (status[1] != 1'b0)
      fail($sformatf("STATUS reads %08h 500 ns after the rx domain left reset with a transfer outstanding; the transfer is applied",
                     status));
    reg_check(3);
    settle();
  endtask

  // rx_clk stopped over por_n, then one rising edge and a second stop, so the rx domain is still in
  // reset with a write outstanding. Every transfer before the stop runs alone, so the configuration
  // toggle that the reset-free synchronizer holds through por_n is known (1 after nine transfers).
  task automatic reset_one_edge(bit toggle);
    logic [31:0] status;
    int          measured;

    // por_n with rx_clk running, then the transfers one at a time
    por_n = 0;
    #100.0;
    por_n = 1;
    #200.0;
    if (!toggle) begin
      reg_write(4, 32'd1);
      transfer_done();
    end
    write_configuration(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0), 1);
    settle();
    wait_run();
    run_edges(200);

    // stop in the low phase, por_n, and one write while the rx domain is in reset
    stop_label   = "reset_one_edge";
    rx_stop_high = 0;
    rx_hold      = 1;
    wait (rx_stopped);
    #200.0;
    por_n = 0;
    #100.0;
    por_n = 1;
    #200.0;
    reg_write(8, {16'd0, 8'd20, 8'd90});
    reg_read(2, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS reads %08h with a write made while rx_clk is stopped in reset", status));

    // one rising edge, then the clock stops high: the rx reset is not yet released
    rx_hold = 0;
    wait (!rx_stopped);
    rx_stop_high = 1;
    rx_hold      = 1;
    wait (rx_stopped);
    #200.0;
    reg_read(2, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS reads %08h after one rx_clk edge in reset, CFG_BUSY and RX_LOST should be 1", status));

    // the whole configuration while stopped, then the return
    write_configuration(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0));
    reg_read(2, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS reads %08h after writes while rx_clk is stopped in reset", status));
    measured = restarts_measured;
    #200.0;
    rx_hold = 0;
    wait (!rx_stopped);

    // every write arrives, CFG_BUSY clears and valid soft words return within the restart limit
    settle();
    wait_run();
    run_edges(STOP_WINDOW);
    if (restarts_measured != measured + 1)
      fail("the return after a stop over por_n was not timed");
    for (int address = 1; address < 12; address++)
      if (is_config_register(address))
        reg_check(address);
    stop_label = test_name;
  endtask

  task automatic test_reset();
    bit          error;
    logic [31:0] data;
    power_on();
    set_stream(20, 15, 12, 9, 0, 2, 4, 6, 4);
    configure(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0));
    run_edges(700);

    // por_n with a report half taken, and an access in the first cycle of every domain
    reset_pulse_in_report();
    ring_idle_extra = 0;
    reg_check(0);
    reg_check_all();
    if (model.run_length != 0 || pnt_report_valid)
      fail("the rx domain left idle or a report appeared after por_n");
    configure(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0));
    run_edges(700);

    // por_n again with ring_clk running through the release
    ring_stop_between = 0;
    reg_check(4);
    #(real'($urandom_range(300)));
    por_n = 0;
    #(70.0 + real'($urandom_range(200)) / 10.0);
    por_n = 1;
    ring_request(0, 0, 0, 0, NODE_ID, error, data);
    if (error || data != ID_VALUE)
      fail($sformatf("ID reads %08h right after por_n", data));
    ring_stop_between = 1;
    reg_check_all();
    configure(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0));
    run_edges(500);

    // por_n with a request on the ring's last reset edge
    ring_stop_between = 0;
    ring_request_in_reset();
    ring_stop_between = 1;
    reg_check(0);

    // one transfer after por_n, then por_n with rx_clk stopped and a transfer of the same parity
    // outstanding when the rx domain leaves reset
    transfer_over_rx_reset();
    configure(12, 1, 3, deskew_for(8, 0, 0, 0, 0), weights_of(60, 0, 50, 0, 40, 0, 30, 0));
    run_edges(300);

    // the restart alone in mid-traffic, at random points of the intervals
    for (int i = 0; i < 36; i++) begin
      run_edges(40 + $urandom_range(300));
      reg_write(1, 3);
      settle();
      wait_run();
      if (i % 9 == 8)
        reg_check(13);
    end

    // each domain leaving reset alone: rx with a transfer outstanding, ring with a request outstanding
    for (int i = 0; i < 2; i++) begin
      stop_label = "reset_rx";
      campaign_reset_rx();
      stops_done();
      stop_label = "reset_ring";
      campaign_reset_ring();
      stops_done();
    end

    // por_n over a stop, one edge in reset, with the configuration toggle at 1 and at 0
    reset_one_edge(1);
    reset_one_edge(0);
    stop_label = test_name;
    run_edges(400);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: back-pressure on the report port
  // -------------------------------------------------------------------------
  // pnt_report_ready at 1 on every sys_clk edge while stops of rx_clk cut one interval each
  task automatic backpressure_stops(real length_ns);
    longint  dropped;
    longint  received;
    longint  made;
    int      stops;
    realtime start;
    realtime step_start;
    reg_write(1, 0);
    settle();
    drain_reports(30000.0);
    configure(8, 1, 3, deskew_for(6, 0, 0, 0, 0), weights_of(60, 5, 50, -5, 40, 5, 30, -5));
    ready_mode = 0;
    dropped    = dropped_total;
    received   = reports_received;
    made       = model.reports_made;
    stops      = 0;
    start      = $realtime;
    while ($realtime - start < length_ns) begin
      // valid soft words and the first correlating edge
      step_start = $realtime;
      while (!model.correlating && $realtime - step_start < 3000.0) begin
        @(posedge rx_clk);
        #0.5;
      end
      if (!model.correlating) begin
        fail("no correlating edge after the restart");
        break;
      end

      // a flagged stop, then rx_clk until pnt_rx_lost falls
      rx_stop_once(150.0, 0);
      step_start = $realtime;
      while (!pnt_rx_lost && $realtime - step_start < 300.0)
        @(posedge sys_clk);
      while (pnt_rx_lost && $realtime - step_start < 2000.0)
        @(posedge sys_clk);
      stops++;
    end
    reg_write(1, 0);
    settle();
    drain_reports(30000.0);
    if (dropped_total != dropped)
      fail($sformatf("%0d reports dropped in %0d rx_clk stops while pnt_report_ready was 1 on every sys_clk edge; no report is lost",
                     dropped_total - dropped, stops));
    if (reports_received - received != model.reports_made - made)
      fail($sformatf("%0d reports received for %0d intervals in %0d rx_clk stops with pnt_report_ready at 1",
                     reports_received - received, model.reports_made - made, stops));
    $display("bench: %0d rx_clk stops with pnt_report_ready at 1, %0d reports", stops, reports_received - received);
  endtask

  task automatic test_backpressure();
    int      waiting;
    longint  dropped_before;
    realtime start;
    power_on();
    set_stream(20, 17, 14, 8, 1, 2, 3, 4, 4);
    configure(10, 1, 3, deskew_for(6, 0, 0, 0, 0), weights_of(60, 5, 50, -5, 40, 5, 30, -5));
    ready_mode    = 1;
    ready_percent = 35;
    run_edges(2500);
    if (dropped_total != 0)
      fail("reports dropped while the controller took beats");

    ready_mode = 2;
    run_edges(SEGMENT * (BUFFER_REPORTS + 12));
    waiting = 0;
    foreach (model.expected[i])
      if (!model.expected[i].loose)
        waiting++;
    dropped_before = dropped_total;
    ready_mode     = 1;
    ready_percent  = 80;
    start          = $realtime;
    while (pending_reports() > 3 && $realtime - start < 40000.0)
      @(posedge sys_clk);
    run_edges(SEGMENT * 2);
    if (dropped_total - dropped_before < waiting - BUFFER_REPORTS - 2)
      fail($sformatf("%0d reports waited for a buffer of %0d, but only %0d were dropped", waiting,
                     BUFFER_REPORTS, dropped_total - dropped_before));
    ready_mode    = 1;
    ready_percent = 20;
    run_edges(1500);

    // reports under repeated stops, every beat taken
    backpressure_stops(60000.0);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: extreme settings, every register and error responses
  // -------------------------------------------------------------------------
  // the complete reports that the model made since it had made the given number
  task automatic check_skews(int skew2, int skew3, longint made_before);
    int seen;
    int first;
    seen  = 0;
    first = model.made_log.size() - int'(model.reports_made - made_before);
    if (first < 0)
      first = 0;
    for (int i = first; i < model.made_log.size(); i++)
      if (!model.made_log[i][0][16]) begin
        seen++;
        if ($signed(model.made_log[i][5][11:8]) != skew2 || $signed(model.made_log[i][5][15:12]) != skew3)
          fail($sformatf("stimulus does not put the peaks at lags %0d and %0d: word 5 %08h", skew2, skew3,
                         model.made_log[i][5]));
      end
    if (seen == 0)
      fail("no complete report to check the extreme lags with");
  endtask

  task automatic test_extremes();
    bit          error;
    logic [31:0] data;
    longint      made;
    power_on();
    decision_drop_percent = 5;

    // deskew 15 on quadrant 0, DEC_LATENCY 8, INTERVAL 1
    set_stream(20, 14, 12, 10, 0, 15, 15, 15, 4);
    configure(8, 1, 4, 16'h000F, weights_of(40, 10, 40, -10, 40, 10, 40, -10));
    run_edges(800);
    reg_write(1, 3);
    settle();
    wait_run();
    run_edges(400);

    // peaks at the extreme lags, DEC_LATENCY 224, a longer interval
    set_stream(22, 20, 14, 12, 3, 6, 0, 2, 3);
    configure(224, 3, 4, deskew_for(8, 0, 0, -LAG_LOW, (K + 1) / 2 - 1), weights_of(70, 10, 60, -10, 8, 0, 8, 0));
    made = model.reports_made;
    run_edges(224 + 5 * 3 * SEGMENT);
    check_skews(-LAG_LOW, (K + 1) / 2 - 1, made);
    drain_reports(10000.0);

    // saturation at SHIFT 0, then SHIFT 15
    set_stream(31, 31, 31, 31, 0, 0, 0, 0, 0);
    configure(30, 1, 0, 16'h0000, weights_of(127, -128, 127, -128, -128, 127, 127, 127));
    run_edges(500);
    adc_mode = ADC_RANDOM;
    reg_write(5, 15);
    settle();
    wait_run();
    run_edges(400);
    reg_write(5, 7);
    settle();
    run_edges(500);

    // limits applied on write
    reg_write(1, 0);
    reg_write(3, 3);
    reg_check(3);
    reg_write(3, 32'h0000_01E5);
    reg_check(3);
    reg_write(4, 32'hFFFF_0000);
    reg_check(4);
    reg_write(6, 32'hFFFF_F0F0);
    reg_check(6);
    reg_write(5, 32'hFFFF_FFF6);
    reg_check(5);
    reg_write(1, 32'hFFFF_FFFD);
    reg_check(1);
    settle();
    wait_run(8000.0);
    run_edges(300);

    // every register, unused addresses and error responses
    reg_check_all();
    reg_check(7);
    reg_check(14);
    ring_request(0, 8'h80, 0, 0, NODE_ID, error, data);
    if (!error)
      fail("read of address 80 answered with data");
    ring_request(0, 8'hFF, 0, 0, NODE_ID, error, data);
    if (!error)
      fail("read of address FF answered with data");
    for (int k = 0; k < 8; k++) begin
      int address;
      address = (k == 0) ? 0 : (k == 1) ? 2 : (k == 2) ? 12 : (k == 3) ? 13 : (k == 4) ? 7 :
                (k == 5) ? 14 : (k == 6) ? 16 : 255;
      ring_request(1, address, 32'h1234_5678, 0, NODE_ID, error, data);
      if (address == 2 && error)
        fail("write to STATUS answered with an error");
      else if (address != 2 && !error)
        fail($sformatf("write to address %02h answered without an error", address));
    end
    for (int length = -3; length <= 2; length++) begin
      if (length == 0)
        continue;
      ring_request(1, 9, 32'h0000_7F7F, length, NODE_ID, error, data);
      if (!error)
        fail($sformatf("write request %0d bytes off its length answered without an error", length));
      if (length >= -1) begin
        ring_request(0, 9, 0, length, NODE_ID, error, data);
        if (!error)
          fail($sformatf("read request %0d bytes off its length answered without an error", length));
      end
    end
    reg_check_all();

    // frames for other nodes and responses are passed on
    ring_forward('{8'h03, 8'h01});
    ring_forward('{8'h7F, 8'h09, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    ring_forward('{8'h80 | 8'(NODE_ID), 8'h12, 8'h34, 8'h56, 8'h78});
    ring_forward('{8'hC0 | 8'(NODE_ID)});
    ring_forward('{8'h00, 8'h02});
    run_edges(300);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: stop and restart campaign
  // -------------------------------------------------------------------------
  int stops_pending;

  // Stop lengths are log-uniform from 5 ns to about 6 us, around the 58 ns period of the monitored bit
  function automatic real stop_length();
    return 5.0 * (1200.0 ** (real'($urandom_range(10000)) / 10000.0));
  endfunction

  task automatic stop_after(real delay_ns, real length);
    stops_pending++;
    fork
      begin
        #(delay_ns);
        rx_stop_once(length, 0);
        stops_pending--;
      end
    join_none
  endtask

  // a stop that begins delay_ns after the next request frame has left the controller
  task automatic stop_after_frame(real delay_ns, real length);
    stops_pending++;
    fork
      begin
        @(ring_frame_sent);
        #(delay_ns);
        rx_stop_once(length, 0);
        stops_pending--;
      end
    join_none
  endtask

  // every stop has returned and its check has ended
  task automatic stops_done();
    wait (stops_pending == 0 && !rx_stopped && !rx_hold);
    run_edges(40);
  endtask

  task automatic campaign_traffic();
    run_edges(30 + $urandom_range(300));
    rx_stop_once(stop_length(), 0);
    if ($urandom_range(1))
      status_clear();
  endtask

  // a read of STATUS, then its clearing write
  task automatic status_clear();
    logic [31:0] data;
    reg_read(2, data);
    reg_write(2, 32'h0000_0008);
  endtask

  // the stop meets a write still on the ring (the request frame takes about 320 ns)
  task automatic campaign_ring_write();
    run_edges(30 + $urandom_range(200));
    if ($urandom_range(2) == 0) begin
      stop_after(real'($urandom_range(1200)), stop_length());
      status_clear();
    end else begin
      stop_after(real'($urandom_range(450)), stop_length());
      random_soft_write();
    end
  endtask

  // the stop meets the transfer from the register bank into the rx domain
  task automatic campaign_sys_write();
    run_edges(30 + $urandom_range(200));
    stop_after_frame(real'($urandom_range(250)), stop_length());
    random_soft_write();
  endtask

  // the stop meets a report on its way from the integrator to a held beat at the port
  task automatic campaign_report();
    longint  made;
    realtime start;
    ready_mode    = 1;
    ready_percent = 30;
    made          = model.reports_made;
    start         = $realtime;
    while (model.reports_made == made && $realtime - start < 20000.0)
      @(posedge sys_clk);
    if ($urandom_range(1)) begin
      stop_after(real'($urandom_range(1200)), stop_length());
    end else begin
      wait (pnt_report_valid || $realtime - start > 30000.0);
      stop_after(real'($urandom_range(150)), stop_length());
    end
  endtask

  // idle entry, or idle entry with ENABLE set again behind it while the drain may still run
  task automatic campaign_idle_entry();
    bit back_to_work;
    back_to_work = 1'($urandom_range(1));
    run_edges(50 + $urandom_range(400));
    stop_after_frame(real'($urandom_range(1200)), stop_length());
    reg_write(1, 0);
    if (back_to_work)
      reg_write(1, 1);
    stops_done();
    settle();
    if (!back_to_work) begin
      check_clocks_stopped(32);
      reg_write(1, 1);
      settle();
    end
    wait_run();
  endtask

  task automatic campaign_idle_exit();
    reg_write(1, 0);
    settle();
    #(real'($urandom_range(500)));
    stop_after_frame(real'($urandom_range(600)), stop_length());
    reg_write(1, 1);
    stops_done();
    settle();
    wait_run();
  endtask

  // a stop that meets a RESTART write, or a second stop while the first restart is served
  task automatic campaign_restart();
    run_edges(30 + $urandom_range(200));
    if ($urandom_range(1)) begin
      restart_count_known = 0;
      stop_after_frame(real'($urandom_range(400)), stop_length());
      reg_write(1, 3);
    end else begin
      rx_stop_once(stop_length(), 0);
      run_edges($urandom_range(40));
      rx_stop_once(stop_length(), 0);
    end
  endtask

  task automatic restore_configuration();
    write_configuration(base_latency, base_interval, base_shift, base_deskew, base_weights);
    settle();
    wait_run();
  endtask

  // rx_clk stopped through por_n with a transfer outstanding, so the rx domain leaves reset alone
  // when it returns, with new writes outstanding and decisions valid from its first cycle
  task automatic campaign_reset_rx();
    logic [31:0] status;
    run_edges(30 + $urandom_range(300));
    if ($urandom_range(1)) begin
      rx_stop_once(0.0, 1);
      random_soft_write();
      #(real'($urandom_range(300)));
      por_n = 0;
    end else begin
      por_n = 0;
      #(real'($urandom_range(100)));
      rx_stop_once(0.0, 1);
    end
    #(20.0 + real'($urandom_range(200)));
    por_n = 1;
    #(100.0 + real'($urandom_range(300)));
    write_configuration(base_latency, base_interval, base_shift, base_deskew, base_weights);
    reg_read(2, status);
    if (status[1] != 1'b1)
      fail($sformatf("STATUS reads %08h with writes made while the rx domain is in reset", status));
    #(real'($urandom_range(500)));
    rx_hold = 0;
    wait (!rx_stopped);
    run_edges(40);
    settle();
    wait_run();
  endtask

  // por_n with rx_clk running, and a stop at a random phase around the release
  task automatic campaign_reset_sys();
    run_edges(30 + $urandom_range(300));
    por_n = 0;
    stop_after(20.0 + real'($urandom_range(300)), stop_length());
    #(60.0 + real'($urandom_range(100)));
    por_n = 1;
    stops_done();
    restore_configuration();
  endtask

  // por_n with a ring request outstanding and ring_clk stopped, so the ring domain leaves reset
  // alone at the next transaction, whose first byte follows its two idle cycles. The cut request
  // reads ID and the next one INTERVAL, so a late answer to the first cannot pass for the second.
  task automatic campaign_reset_ring();
    logic [7:0] bytes[$];
    longint     first_edge;
    longint     last_edge;
    run_edges(30 + $urandom_range(300));
    ring_acquire();
    bytes.push_back({2'b00, 6'(NODE_ID)});
    bytes.push_back(8'h00);
    ring_send(bytes, 2, 0, first_edge, last_edge);
    stop_after(real'($urandom_range(400)), stop_length());
    #(real'($urandom_range(150)));
    por_n    = 0;
    ring_run = 0;
    #1.0;
    ring_rx.delete();
    #(60.0 + real'($urandom_range(100)));
    por_n = 1;
    #(100.0 + real'($urandom_range(300)));
    ring_busy = 0;
    stops_done();
    ring_idle_extra = 0;
    reg_check(4);
    restore_configuration();
  endtask

  // ring_clk pauses at random phases inside request and response frames and while a request waits
  // for the register bank
  task automatic campaign_ring_pause();
    bit          error;
    logic [31:0] data;
    logic [7:0]  frame[$];
    int          choice;
    fork
      begin
        #(real'($urandom_range(20, 700)));
        ring_pause_ns = stop_length();
      end
    join_none
    choice = $urandom_range(99);
    if (choice < 30) begin
      random_soft_write();
    end else if (choice < 45) begin
      status_clear();
    end else if (choice < 70) begin
      reg_check($urandom_range(13));
    end else if (choice < 85) begin
      frame.push_back({2'b01, 6'(NODE_ID + 1 + $urandom_range(20))});
      repeat (5)
        frame.push_back(8'($urandom));
      ring_forward(frame);
    end else begin
      ring_request(1, 5, 32'h0000_0003, 1, NODE_ID, error, data);
      if (!error)
        fail("request of the wrong length answered without an error");
    end
    #800.0;
  endtask

  task automatic test_campaign();
    string scenario;
    string name;
    int    stops;
    string names[11];
    names = '{"traffic", "ring_write", "sys_write", "report", "idle_entry", "idle_exit", "restart",
              "reset_rx", "reset_sys", "reset_ring", "ring_pause"};
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "mix";
    if (!$value$plusargs("stops=%d", stops))
      stops = 12;
    watchdog_ns = 100000.0 + 40000.0 * real'(stops);
    power_on();
    set_stream(20, 16, 14, 10, 2, 6, 1, 4, 5);
    configure(8 + $urandom_range(40), 1, 3, deskew_for(7, 0, 0, 1, 0), weights_of(60, 10, 50, -20, 40, 15, 30, -10));
    decision_drop_percent = 3;
    for (int i = 0; i < stops; i++) begin
      name       = (scenario == "mix") ? names[i % 11] : scenario;
      stop_label = name;
      case (name)
        "traffic":    campaign_traffic();
        "ring_write": campaign_ring_write();
        "sys_write":  campaign_sys_write();
        "report":     campaign_report();
        "idle_entry": campaign_idle_entry();
        "idle_exit":  campaign_idle_exit();
        "restart":    campaign_restart();
        "reset_rx":   campaign_reset_rx();
        "reset_sys":  campaign_reset_sys();
        "reset_ring": campaign_reset_ring();
        "ring_pause": campaign_ring_pause();
        default: begin
          $display("BENCH FAIL unknown scenario %s", name);
          $finish;
        end
      endcase
      stops_done();
      ready_mode = 0;
      stop_label = test_name;
      if (i % 4 == 3 || i == stops - 1) begin
        settle();
        for (int address = 1; address < 12; address++)
          if (is_config_register(address))
            reg_check(address);
      end
    end
    if (model.latest().enable)
      wait_run();
    run_edges(400);
    $display("RING scenario=%s pauses=%0d transactions=%0d", scenario, ring_pauses, ring_transactions);
    $display("LOST scenario=%s clears=%0d cleared=%0d kept=%0d", scenario, lost_clears, lost_clears_done,
             lost_clears_kept);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: STATUS.LOST_SEEN
  // -------------------------------------------------------------------------
  string lost_case;

  task automatic status_expect(string step, logic [31:0] want);
    bit          error;
    logic [31:0] data;
    ring_request(0, 2, 0, 0, NODE_ID, error, data);
    if (error)
      fail($sformatf("lost_flag case %s, %s: read of STATUS answered with an error", lost_case, step));
    else if (data !== want)
      fail($sformatf("lost_flag case %s, %s: STATUS reads %08h, expected %08h", lost_case, step, data, want));
  endtask

  task automatic status_write(string step, logic [31:0] value);
    bit          error;
    logic [31:0] data;
    ring_request(1, 2, value, 0, NODE_ID, error, data);
    if (error)
      fail($sformatf("lost_flag case %s, %s: write of %08h to STATUS answered with an error", lost_case, step,
                     value));
  endtask

  task automatic register_expect(string step, int address, logic [31:0] want);
    bit          error;
    logic [31:0] data;
    ring_request(0, address, 0, 0, NODE_ID, error, data);
    if (error || data !== want)
      fail($sformatf("lost_flag case %s, %s: register %02h reads %08h (error %0d), expected %08h", lost_case, step,
                     address, data, error, want));
  endtask

  // rx_clk back, pnt_rx_lost low and the restart served
  task automatic lost_quiet();
    realtime start;
    wait (stops_pending == 0 && !rx_hold && !rx_stopped);
    start = $realtime;
    while (pnt_rx_lost && $realtime - start < 2000.0)
      @(posedge sys_clk);
    if (pnt_rx_lost)
      fail($sformatf("lost_flag case %s: pnt_rx_lost stays set after rx_clk returned", lost_case));
    #600.0;
  endtask

  task automatic lost_stop();
    rx_stop_once(150.0 + real'($urandom_range(3500)) / 10.0, 0);
    lost_quiet();
  endtask

  // every case starts with LOST_SEEN at 0, cleared as software would
  task automatic lost_start(string name);
    bit          error;
    logic [31:0] data;
    lost_case = name;
    if (model.latest().enable)
      wait_run();
    ring_request(0, 2, 0, 0, NODE_ID, error, data);
    if (!error && data[3])
      ring_request(1, 2, 32'h0000_0008, 0, NODE_ID, error, data);
    status_expect("start", 0);
  endtask

  // Saturating LOST_COUNT takes 65,535 losses, so they are made as short as the monitor allows, in idle and
  // without the per-stop checks. It takes minutes of simulation, so it runs only with +saturate.
  task automatic lost_saturate();
    logic [31:0] count;
    reg_write(1, 0);
    settle();
    reg_read(12, count);
    stop_checks_off     = 1;
    restart_count_known = 0;
    watchdog_ns         = $realtime + 40.0e6;
    for (int i = int'(count[15:0]); i < 65535; i++) begin
      rx_stop_high = 1'(i);
      rx_hold      = 1;
      wait (rx_stopped);
      while (!pnt_rx_lost)
        @(posedge sys_clk);
      rx_hold = 0;
      while (pnt_rx_lost)
        @(posedge sys_clk);
    end
    #600.0;
    stop_checks_off = 0;
    register_expect("saturated", 12, 32'h0000_FFFF);
    reg_write(1, 1);
    settle();
    wait_run();
  endtask

  // (a) a stop in mid-traffic
  task automatic lost_case_stop();
    lost_start("a");
    run_edges(100 + $urandom_range(400));
    if (model.run_length == 0)
      fail("lost_flag case a: no traffic before the stop");
    rx_stop_once(150.0 + real'($urandom_range(3500)) / 10.0, 0);
    lost_quiet();
    status_expect("after the stop", 32'h0000_0008);
    wait_run();
    status_expect("after the restart", 32'h0000_0008);
  endtask

  // (b) reads, and LOST_COUNT saturated
  task automatic lost_case_reads(bit saturate);
    lost_start("b");
    if (saturate)
      lost_saturate();
    lost_stop();
    for (int i = 0; i < 4; i++) begin
      status_expect("repeated read", 32'h0000_0008);
      reg_check(12);
    end
    status_write("clear", 32'h0000_0008);
    status_expect("cleared", 0);
    lost_stop();
    status_expect("next stop", 32'h0000_0008);
    if (saturate)
      register_expect("still saturated", 12, 32'h0000_FFFF);
    reg_check(12);
  endtask

  // (c) the clearing write meets the first edge of a new loss; the stop sweeps the edges around it
  task automatic lost_case_same_edge();
    lost_start("c");
    lost_stop();
    for (int step = 0; step < 24; step++) begin
      status_expect("arming read", 32'h0000_0008);
      stop_after(250.0 + 6.0 * real'(step), 150.0 + real'($urandom_range(1000)) / 10.0);
      status_write("clear at a loss", 32'h0000_0008);
      lost_quiet();
      status_expect("after the clear at a loss", 32'h0000_0008);
    end
  endtask

  // (d) a stop that starts and ends between the arming read and the clearing write
  task automatic lost_case_between();
    lost_start("d");
    for (int i = 0; i < 3; i++) begin
      lost_stop();
      status_expect("arming read", 32'h0000_0008);
      rx_stop_once(120.0 + real'($urandom_range(2000)) / 10.0, 0);
      lost_quiet();
      status_write("clear after a new loss", 32'h0000_0008);
      status_expect("after the clear", 32'h0000_0008);
      status_write("armed clear", 32'h0000_0008);
      status_expect("cleared", 0);
    end
  endtask

  // (e) the clearing write repeated, as after a lost done response
  task automatic lost_case_repeat();
    lost_start("e");
    lost_stop();
    status_expect("arming read", 32'h0000_0008);
    status_write("clear", 32'h0000_0008);
    lost_stop();
    status_write("repeated clear", 32'h0000_0008);
    status_expect("after the repeated clear", 32'h0000_0008);
    status_write("clear", 32'h0000_0008);
    status_write("repeated clear", 32'h0000_0008);
    status_expect("after two clears", 0);
  endtask

  // (f) a clear while rx_clk is stopped
  task automatic lost_case_stopped();
    lost_start("f");
    lost_stop();
    status_expect("arming read", 32'h0000_0008);
    rx_stop_once(0.0, 1);
    #300.0;
    status_expect("during the stop", 32'h0000_000D);
    status_write("clear during the stop", 32'h0000_0008);
    status_expect("after the clear during the stop", 32'h0000_000D);
    status_write("second clear during the stop", 32'h0000_0008);
    rx_hold = 0;
    lost_quiet();
    status_write("clear armed only during the stop", 32'h0000_0008);
    status_expect("after the return", 32'h0000_0008);
    status_write("clear", 32'h0000_0008);
    status_expect("cleared", 0);
  endtask

  // (g) writes without an arming read, and writes with bit 3 at 0
  task automatic lost_case_unarmed();
    lost_start("g");
    lost_stop();
    reg_check(0);
    reg_check(12);
    status_write("unarmed clear", 32'h0000_0008);
    status_write("second unarmed clear", 32'hFFFF_FFFF);
    status_expect("after the unarmed clears", 32'h0000_0008);
    status_write("bit 3 at 0", 32'h0000_0007);
    status_expect("after a write with bit 3 at 0", 32'h0000_0008);
    status_write("bits but 3", 32'hFFFF_FFF7);
    status_write("clear", 32'h0000_0008);
    status_expect("cleared", 0);
    status_write("clear at 0", 32'h0000_0008);
    lost_stop();
    status_write("clear armed by a read of 0", 32'h0000_0008);
    status_expect("after a clear armed by a read of 0", 32'h0000_0008);
  endtask

  // (h) each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic lost_case_resets();
    logic [7:0] bytes[$];
    longint     first_edge;
    longint     last_edge;
    lost_start("h");

    // por_n with every clock running, ring_clk through the release
    lost_stop();
    status_expect("before por_n", 32'h0000_0008);
    ring_stop_between = 0;
    ring_idle_extra   = 0;
    register_expect("ring running", 0, ID_VALUE);
    #(real'($urandom_range(300)));
    por_n = 0;
    #(70.0 + real'($urandom_range(200)) / 10.0);
    por_n = 1;
    status_expect("first access after por_n", 0);
    ring_stop_between = 1;
    register_expect("LOST_COUNT after por_n", 12, 0);
    status_write("clear after por_n", 32'h0000_0008);
    lost_stop();
    status_write("unarmed clear after por_n", 32'h0000_0008);
    status_expect("loss after por_n", 32'h0000_0008);
    restore_configuration();

    // the sys domain alone: rx_clk and ring_clk stopped through por_n
    status_expect("before the sys reset", 32'h0000_0008);
    run_edges(30 + $urandom_range(300));
    rx_stop_once(0.0, 1);
    #(real'($urandom_range(200)));
    por_n = 0;
    #(60.0 + real'($urandom_range(100)));
    por_n = 1;
    status_expect("first access after the sys reset", 32'h0000_000D);
    register_expect("LOST_COUNT after the sys reset", 12, 1);
    #(real'($urandom_range(500)));
    rx_hold = 0;
    lost_quiet();
    status_expect("after the return", 32'h0000_0008);
    status_write("clear", 32'h0000_0008);
    status_expect("cleared", 0);
    restore_configuration();

    // the ring domain alone: a read of STATUS cut by por_n with ring_clk stopped, rx_clk running
    lost_stop();
    status_expect("before the ring reset", 32'h0000_0008);
    ring_acquire();
    bytes.push_back({2'b00, 6'(NODE_ID)});
    bytes.push_back(8'h02);
    ring_send(bytes, 2, 0, first_edge, last_edge);
    #(real'($urandom_range(150)));
    por_n    = 0;
    ring_run = 0;
    #1.0;
    ring_rx.delete();
    #(60.0 + real'($urandom_range(100)));
    por_n = 1;
    #(100.0 + real'($urandom_range(300)));
    ring_busy       = 0;
    ring_idle_extra = 0;
    status_expect("first access after the ring reset", 0);
    restore_configuration();

    // the rx domain alone: rx_clk stopped through por_n, decisions valid from its first edge back
    lost_stop();
    status_expect("before the rx reset", 32'h0000_0008);
    por_n = 0;
    #(real'($urandom_range(100)));
    rx_stop_once(0.0, 1);
    #(20.0 + real'($urandom_range(200)));
    por_n = 1;
    #(real'($urandom_range(300)));
    status_expect("rx domain in reset", 32'h0000_000D);
    rx_hold = 0;
    lost_quiet();
    status_expect("after the rx reset", 32'h0000_0008);
    restore_configuration();

    // the clear, the rx domain's own reset, leaves the flag and its arm alone
    status_expect("arming read before a restart", 32'h0000_0008);
    reg_write(1, 3);
    settle();
    wait_run();
    status_write("clear armed before the restart", 32'h0000_0008);
    status_expect("after the restart", 0);
    reg_write(1, 3);
    settle();
    wait_run();
    status_expect("restart with the flag at 0", 0);
  endtask

  // (i) a clearing write starts no transfer, no restart and no clear, and the error rules
  task automatic lost_case_config();
    bit          error;
    logic [31:0] data;
    logic [31:0] restarts;
    longint      runs_before;
    lost_start("i");
    lost_stop();
    wait_run();
    reg_read(13, restarts);
    runs_before = model.runs;
    status_expect("arming read", 32'h0000_0008);
    ring_request(1, 2, 32'h0000_0008, 1, NODE_ID, error, data);
    if (!error)
      fail("lost_flag case i: a write to STATUS one byte too long answered without an error");
    ring_request(1, 2, 32'h0000_0008, -1, NODE_ID, error, data);
    if (!error)
      fail("lost_flag case i: a write to STATUS one byte short answered without an error");
    ring_request(1, 7, 32'h0000_0008, 0, NODE_ID, error, data);
    if (!error)
      fail("lost_flag case i: a write to the unused address 07 answered without an error");
    for (int k = 0; k < 3; k++) begin
      ring_request(1, (k == 0) ? 0 : 11 + k, 32'h0000_0008, 0, NODE_ID, error, data);
      if (!error)
        fail($sformatf("lost_flag case i: a write to read-only register %02h answered without an error",
                       (k == 0) ? 0 : 11 + k));
    end
    status_expect("after the refused writes", 32'h0000_0008);
    status_write("clear with every bit set", 32'hFFFF_FFFF);
    status_expect("after the clear", 0);
    run_edges(300);
    if (model.runs != runs_before || model.run_length < 300)
      fail("lost_flag case i: the clearing write cleared the sample path");
    register_expect("RESTART_COUNT", 13, restarts);
    for (int address = 1; address < 12; address++)
      if (is_config_register(address))
        reg_check(address);
    reg_check(0);
    reg_check(7);
    reg_check(14);
  endtask

  // pnt_rx_lost through the second stop of case l, sampled at falling sys_clk edges
  bit      second_stop_open;
  int      second_stop_edges;
  realtime second_stop_last_rise;
  int      second_stop_rises;
  bit      second_stop_cleared;

  // The earlier flag is cleared outright once the monitor has seen two changes of its divided rx_clk,
  // which takes five edges. That clear comes within three sys_clk periods of the last edge, and the
  // new flag four periods after it.
  function automatic void second_stop_low(int low, realtime fall);
    if (low == 1) begin
      second_stop_rises++;
    end else if (second_stop_edges >= 5 && !second_stop_cleared && fall - second_stop_last_rise <= 60.0 &&
                 low <= 4) begin
      second_stop_cleared = 1;
    end else begin
      fail($sformatf("lost_flag case l: pnt_rx_lost low for %0d sys_clk cycles during a stop that began %0d edges after a return; the flag falls for one sys_clk cycle and rises again",
                     low, second_stop_edges));
    end
  endfunction

  initial begin : second_stop_watch
    bit      was_high;
    int      low;
    realtime fall;
    second_stop_open = 0;
    forever begin
      wait (second_stop_open);
      was_high = 0;
      low      = 0;
      while (second_stop_open) begin
        @(negedge sys_clk);
        if (!second_stop_open)
          break;
        if (pnt_rx_lost === 1'b1) begin
          if (low > 0)
            second_stop_low(low, fall);
          was_high = 1;
          low      = 0;
        end else if (was_high) begin
          if (low == 0)
            fall = $realtime - 10.0;
          low++;
        end
      end
    end
  end

  // (l) a second stop a few edges after the first one's return, before pnt_rx_lost falls
  task automatic lost_case_second_stop();
    longint      return_edge;
    longint      cleared;
    longint      first_valid;
    logic [31:0] count;
    int          shown;
    string       shown_edges;
    lost_start("l");
    shown       = 0;
    shown_edges = "";
    reg_write(6, 32'h0000_FFFF);
    settle();
    for (int edges = 1; edges <= 8; edges++) begin
      wait_run();
      run_edges(50);

      // 300 ns, then the given number of edges
      rx_stop_high = 0;
      rx_stop_ns   = 300.0;
      wait (rx_stopped);
      wait (!rx_stopped);
      repeat (edges)
        @(posedge rx_clk);

      // 600 ns, watched from its last edge to the return
      second_stop_edges     = edges;
      second_stop_last_rise = $realtime;
      second_stop_rises     = 0;
      second_stop_cleared   = 0;
      second_stop_open      = 1;
      rx_stop_high          = 0;
      rx_stop_ns            = 600.0;
      wait (rx_stopped);
      #250.0;
      if (!pnt_rx_lost)
        fail($sformatf("lost_flag case l: pnt_rx_lost is 0 250 ns into a stop that began %0d edges after the return",
                       edges));
      wait (!rx_stopped);
      @(posedge rx_clk);
      second_stop_open = 0;
      if (second_stop_rises > 0) begin
        shown++;
        shown_edges = {shown_edges, $sformatf(" %0d", edges)};
      end
      #0.5;
      return_edge = rx_edge;
      lost_quiet();
      wait_run();

      // the run after the clear within 32 cycles, counted from 1 at the first edge after the return
      cleared     = -1;
      first_valid = -1;
      for (longint e = return_edge; e <= rx_edge && first_valid < 0; e++)
        if (!model.soft_valid[int'(e % HISTORY)] && cleared < 0)
          cleared = e;
        else if (model.soft_valid[int'(e % HISTORY)] && cleared >= 0)
          first_valid = e;
      if (cleared < 0)
        fail($sformatf("lost_flag case l: dec_soft_valid never fell after the return of a stop that began %0d edges after the previous return",
                       edges));
      else if (first_valid < 0 || first_valid - return_edge + 1 > RESTART_LIMIT)
        fail($sformatf("lost_flag case l: dec_soft_valid first sampled at 1 at cycle %0d after the return of a stop that began %0d edges after the previous return",
                       first_valid - return_edge + 1, edges));

      // the first valid soft word after the clear takes samples from the return on
      if (first_valid >= 0 && model.oldest_sample_edge(model.latest(), first_valid) < return_edge)
        fail($sformatf("lost_flag case l: the first valid soft word after the return at edge %0d (edge %0d) uses samples of edge %0d; the stop restarts the sample path",
                       return_edge, first_valid, model.oldest_sample_edge(model.latest(), first_valid)));

      // LOST_COUNT counts the rises of pnt_rx_lost
      reg_read(12, count);
      if (count != ((lost_rises > 65535) ? 32'd65535 : 32'(lost_rises)))
        fail($sformatf("lost_flag case l: LOST_COUNT reads %0d after pnt_rx_lost rose %0d times (stop after %0d edges); LOST_COUNT counts the times pnt_rx_lost is set",
                       count, lost_rises, edges));
    end
    $display("bench: lost_flag case l, pnt_rx_lost fell for one sys_clk cycle and rose again in %0d of 8 second stops%s",
             shown, (shown > 0) ? $sformatf(" (after%s edges)", shown_edges) : "");
    status_expect("after the stops", 32'h0000_0008);
    reg_write(6, {16'd0, base_deskew});
    settle();
  endtask

  // (j) the revision in ID
  task automatic lost_case_id();
    lost_case = "j";
    register_expect("ID", 0, 32'h5154_0102);
  endtask

  // (k) the normal clear
  task automatic lost_case_clear();
    lost_start("k");
    lost_stop();
    status_expect("arming read", 32'h0000_0008);
    status_write("clear", 32'h0000_0008);
    status_expect("cleared", 0);
    status_expect("second read", 0);
  endtask

  task automatic test_lost_flag();
    string chosen;
    if (!$value$plusargs("case=%s", chosen))
      chosen = "all";
    watchdog_ns = 1.2e6;
    power_on();
    set_stream(20, 16, 14, 10, 2, 6, 1, 4, 5);
    configure(8 + $urandom_range(40), 1, 3, deskew_for(7, 0, 0, 1, 0), weights_of(60, 10, 50, -20, 40, 15, 30, -10));
    decision_drop_percent = 3;
    if (chosen == "all" || chosen == "j")
      lost_case_id();
    if (chosen == "all" || chosen == "k")
      lost_case_clear();
    if (chosen == "all" || chosen == "a")
      lost_case_stop();
    if (chosen == "all" || chosen == "b")
      lost_case_reads($test$plusargs("saturate"));
    if (chosen == "all" || chosen == "c")
      lost_case_same_edge();
    if (chosen == "all" || chosen == "d")
      lost_case_between();
    if (chosen == "all" || chosen == "e")
      lost_case_repeat();
    if (chosen == "all" || chosen == "f")
      lost_case_stopped();
    if (chosen == "all" || chosen == "g")
      lost_case_unarmed();
    if (chosen == "all" || chosen == "i")
      lost_case_config();
    if (chosen == "all" || chosen == "l")
      lost_case_second_stop();
    if (chosen == "all" || chosen == "h")
      lost_case_resets();
    lost_case = chosen;
    run_edges(400);
    $display("LOST scenario=%s clears=%0d cleared=%0d kept=%0d", test_name, lost_clears, lost_clears_done,
             lost_clears_kept);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Test: case from the Python reference model
  // -------------------------------------------------------------------------
  task automatic test_model();
    int           file;
    int           case_k;
    string        line;
    string        word;
    logic [31:0]  address;
    logic [31:0]  value;
    logic [191:0] adc;
    logic [31:0]  report[8];
    logic [31:0]  cfg_address[$];
    logic [31:0]  cfg_value[$];
    realtime      start;
    bit           ended;
    case_k = -1;
    ended  = 0;
    file   = $fopen("tests/cases/model_case.txt", "r");
    if (file == 0) begin
      fail("tests/cases/model_case.txt cannot be read");
      finish_test();
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      void'($sscanf(line, "%s", word));
      case (word)
        "K":      void'($sscanf(line, "K %d", case_k));
        "CFG": begin
          void'($sscanf(line, "CFG %h %h", address, value));
          cfg_address.push_back(address);
          cfg_value.push_back(value);
        end
        "ADC": begin
          void'($sscanf(line, "ADC %h", adc));
          file_adc.push_back(adc);
        end
        "SOFT": begin
          void'($sscanf(line, "SOFT %h", value));
          file_soft.push_back(value);
        end
        "REPORT": begin
          void'($sscanf(line, "REPORT %h %h %h %h %h %h %h %h", report[0], report[1], report[2], report[3],
                        report[4], report[5], report[6], report[7]));
          file_reports.push_back(report);
        end
        "END":    ended = 1;
        default:  fail($sformatf("model case: line not understood: %s", line));
      endcase
    end
    $fclose(file);
    if (case_k != K)
      fail($sformatf("model case is for K = %0d, the bench for K = %0d", case_k, K));
    if (!ended || file_soft.size() == 0)
      fail("model case has no END or no SOFT records");

    power_on();
    junk_decisions = 0;
    adc_mode       = ADC_ZERO;
    foreach (cfg_address[i])
      reg_write(int'(cfg_address[i]), cfg_value[i]);
    settle();
    adc_mode = ADC_FILE;
    reg_write(1, 1);
    start = $realtime;
    while (!(file_soft_next >= file_soft.size() && file_report_next >= file_reports.size()) &&
           $realtime - start <= 60000.0)
      @(posedge sys_clk);
    if (file_soft_next < file_soft.size())
      fail($sformatf("model case: %0d of %0d soft words seen", file_soft_next, file_soft.size()));
    if (file_report_next < file_reports.size())
      fail($sformatf("model case: %0d of %0d reports seen", file_report_next, file_reports.size()));
    $display("bench: model case with %0d ADC words, %0d soft words and %0d reports compared", file_adc.size(),
             file_soft_next, file_report_next);
    finish_test();
  endtask

  // -------------------------------------------------------------------------
  // Watchdog and test selection
  // -------------------------------------------------------------------------
  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end

  initial begin : main
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", rx_period))
      rx_period = 7.272;
    void'($urandom(seed));
    model.verbose = $test$plusargs("verbose");
    watchdog_ns           = 400000.0;
    restart_count_known   = 1;
    stop_label            = test_name;
    $display("bench: test %s, seed %0d, rx_clk period %0.3f ns", test_name, seed, rx_period);
    case (test_name)
      "workload":     test_workload();
      "rx_stop":      test_rx_stop();
      "ring_stop":    test_ring_stop();
      "idle":         test_idle();
      "cfg_stopped":  test_cfg_stopped();
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "extremes":     test_extremes();
      "model":        test_model();
      "campaign":     test_campaign();
      "lost_flag":    test_lost_flag();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule

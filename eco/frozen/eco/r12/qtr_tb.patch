--- a/tb/qtr_tb.sv
+++ b/tb/qtr_tb.sv
@@ -182,6 +182,7 @@
     restarts_expected     = 0;
     restart_count_known   = 1;
     last_seq              = -1;
+    lost_flag_reset();
     controller_reset_seen = 1;
     received_times.delete();
     arrived.delete();
@@ -319,6 +320,7 @@
   longint       valid_edges;
   logic [31:0]  file_soft[$];
   int           file_soft_next;
+  bit           stop_checks_off;
 
   function automatic void drive_decisions(longint at_edge);
     logic [3:0] d;
@@ -346,7 +348,7 @@
       rx_edge++;
       if (soft_epoch != por_epoch || !por_n)
         soft_valid_seen = 0;
-      if (rx_edge > 2 && $realtime - rx_previous_rise > 1.5 * rx_period) begin
+      if (rx_edge > 2 && $realtime - rx_previous_rise > 1.5 * rx_period && !stop_checks_off) begin
         realtime last_rise;
         longint  return_edge;
         last_rise   = rx_previous_rise;
@@ -561,6 +563,99 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // STATUS.LOST_SEEN prediction
+  // -------------------------------------------------------------------------
+  bit     lost_seen;
+  bit     lost_seen_known;
+  bit     lost_armed;
+  bit     lost_armed_known;
+  bit     lost_at_edge;
+  longint lost_edges;
+  int     lost_clears;
+  int     lost_clears_done;
+  int     lost_clears_kept;
+
+  function automatic void lost_flag_reset();
+    lost_seen        = 0;
+    lost_seen_known  = 1;
+    lost_armed       = 0;
+    lost_armed_known = 1;
+  endfunction
+
+  // pnt_rx_lost changes only at rising sys_clk edges, so the falling edge shows what the next rising edge takes
+  initial begin : lost_edge_watch
+    lost_edges = 0;
+    forever begin
+      @(negedge sys_clk);
+      lost_at_edge = pnt_rx_lost === 1'b1 && por_n && reset_applied;
+      @(posedge sys_clk);
+      if (lost_at_edge && por_n) begin
+        lost_edges++;
+        lost_seen        = 1;
+        lost_seen_known  = 1;
+        lost_armed       = 0;
+        lost_armed_known = 1;
+      end
+    end
+  end
+
+  // The bench cannot tell which sys_clk edge serves an access, so a loss edge between a request and its
+  // response leaves their order open, and the prediction keeps only what holds in either order
+  function automatic void status_access(bit write, logic [31:0] value, bit answered, bit error, logic [31:0] data,
+                                        bit [3:0] prior, longint edges_before, int epoch_before);
+    bit seen;
+    bit seen_known;
+    bit armed;
+    bit armed_known;
+    bit loss;
+    {seen, seen_known, armed, armed_known} = prior;
+    loss = lost_edges != edges_before;
+    if (epoch_before != por_epoch || !answered) begin
+      lost_seen_known  = 0;
+      lost_armed_known = 0;
+      return;
+    end
+    if (error)
+      return;
+
+    // read
+    if (!write) begin
+      if (seen_known && (seen || !loss) && data[3] != seen)
+        fail($sformatf("STATUS reads %08h, LOST_SEEN should be %0d", data, seen));
+      if (!loss) begin
+        lost_seen        = data[3];
+        lost_seen_known  = 1;
+        lost_armed       = data[3];
+        lost_armed_known = 1;
+      end else if (!data[3]) begin
+        lost_armed       = 0;
+        lost_armed_known = 1;
+      end else begin
+        lost_armed_known = 0;
+      end
+      return;
+    end
+
+    // clearing write
+    if (!value[3])
+      return;
+    lost_clears++;
+    if (loss) begin
+      lost_clears_kept++;
+    end else if (armed_known) begin
+      if (armed) begin
+        lost_seen       = 0;
+        lost_seen_known = 1;
+        lost_clears_done++;
+      end
+    end else if (!(seen_known && !seen)) begin
+      lost_seen_known = 0;
+    end
+    lost_armed       = 0;
+    lost_armed_known = 1;
+  endfunction
+
+  // -------------------------------------------------------------------------
   // Pointing controller
   // -------------------------------------------------------------------------
   int           ready_mode;
@@ -915,7 +1010,15 @@
     longint     last_edge;
     longint     start_edge;
     int         length;
+    bit         status;
+    bit [3:0]   lost_before;
+    longint     lost_edges_before;
+    int         epoch_before;
     ring_acquire();
+    status            = address == 2 && node == NODE_ID && length_change == 0;
+    lost_before       = {lost_seen, lost_seen_known, lost_armed, lost_armed_known};
+    lost_edges_before = lost_edges;
+    epoch_before      = por_epoch;
     bytes.push_back({write ? 2'b01 : 2'b00, 6'(node)});
     bytes.push_back(8'(address));
     if (write)
@@ -931,6 +1034,8 @@
     wait (ring_rx.size() > 0 || ring_edge > last_edge + 40);
     if (ring_rx.size() == 0) begin
       fail($sformatf("no response to the %s of register %02h", write ? "write" : "read", address));
+      if (status)
+        status_access(write, value, 0, 1, data, lost_before, lost_edges_before, epoch_before);
       ring_stop_clock();
       ring_busy = 0;
       return;
@@ -954,6 +1059,8 @@
     end
     for (int i = 0; i < length && ring_rx.size() > 0; i++)
       void'(ring_rx.pop_front());
+    if (status)
+      status_access(write, value, 1, error, data, lost_before, lost_edges_before, epoch_before);
     ring_transactions++;
     ring_stop_clock();
     ring_busy = 0;
@@ -1043,14 +1150,14 @@
   // -------------------------------------------------------------------------
   // Registers
   // -------------------------------------------------------------------------
-  localparam logic [31:0] ID_VALUE = 32'h5154_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5154_0102;
 
   function automatic bit readable(int address);
     return address <= 6 || (address >= 8 && address <= 13);
   endfunction
 
   function automatic bit writable(int address);
-    return is_config_register(address);
+    return is_config_register(address) || address == 2;
   endfunction
 
   task automatic reg_write(int address, logic [31:0] value, bit merged = 0);
@@ -1098,14 +1205,15 @@
     exact = 1;
     case (address)
       0:  want = ID_VALUE;
+      // bit 3 is judged at every access to STATUS
       2: begin
-        want  = {29'd0, data[2:1], pnt_rx_lost};
+        want  = {28'd0, data[3:1], pnt_rx_lost};
         exact = $realtime - last_flag_rise > 600.0 && !rx_stopped;
         if (!exact)
           want[0] = data[0];
       end
       12: begin
-        want  = 32'(lost_rises);
+        want  = (lost_rises > 65535) ? 32'd65535 : 32'(lost_rises);
         exact = $realtime - last_flag_rise > 600.0 && start - last_flag_rise > 600.0;
       end
       13: begin
@@ -1376,7 +1484,7 @@
             rx_stop_once(0.0, 1);
             #300.0;
             reg_read(2, data);
-            if (data[0] != 1'b1 || data[2] != 1'b1)
+            if (data[0] != 1'b1 || data[2] != 1'b1 || data[3] != 1'b1)
               fail($sformatf("STATUS reads %08h during a stop of rx_clk", data));
             reg_check(12);
             reg_write(5, 2 + $urandom_range(2));
@@ -1623,7 +1731,7 @@
       rx_stop_once(0.0, 1);
       #300.0;
       reg_read(2, data);
-      if (data[0] != 1'b1 || data[2] != 1'b1)
+      if (data[0] != 1'b1 || data[2] != 1'b1 || data[3] != 1'b1)
         fail($sformatf("STATUS reads %08h during a stop of rx_clk", data));
       repeat (3 + $urandom_range(3))
         random_config_write();
@@ -1855,7 +1963,9 @@
       address = (k == 0) ? 0 : (k == 1) ? 2 : (k == 2) ? 12 : (k == 3) ? 13 : (k == 4) ? 7 :
                 (k == 5) ? 14 : (k == 6) ? 16 : 255;
       ring_request(1, address, 32'h1234_5678, 0, NODE_ID, error, data);
-      if (!error)
+      if (address == 2 && error)
+        fail("write to STATUS answered with an error");
+      else if (address != 2 && !error)
         fail($sformatf("write to address %02h answered without an error", address));
     end
     for (int length = -3; length <= 2; length++) begin
@@ -1925,13 +2035,27 @@
   task automatic campaign_traffic();
     run_edges(30 + $urandom_range(300));
     rx_stop_once(stop_length(), 0);
+    if ($urandom_range(1))
+      status_clear();
+  endtask
+
+  // a read of STATUS, then its clearing write
+  task automatic status_clear();
+    logic [31:0] data;
+    reg_read(2, data);
+    reg_write(2, 32'h0000_0008);
   endtask
 
   // the stop meets a write still on the ring (the request frame takes about 320 ns)
   task automatic campaign_ring_write();
     run_edges(30 + $urandom_range(200));
-    stop_after(real'($urandom_range(450)), stop_length());
-    random_soft_write();
+    if ($urandom_range(2) == 0) begin
+      stop_after(real'($urandom_range(1200)), stop_length());
+      status_clear();
+    end else begin
+      stop_after(real'($urandom_range(450)), stop_length());
+      random_soft_write();
+    end
   endtask
 
   // the stop meets the transfer from the register bank into the rx domain
@@ -2092,8 +2216,10 @@
       end
     join_none
     choice = $urandom_range(99);
-    if (choice < 40) begin
+    if (choice < 30) begin
       random_soft_write();
+    end else if (choice < 45) begin
+      status_clear();
     end else if (choice < 70) begin
       reg_check($urandom_range(13));
     end else if (choice < 85) begin
@@ -2159,6 +2285,400 @@
       wait_run();
     run_edges(400);
     $display("RING scenario=%s pauses=%0d transactions=%0d", scenario, ring_pauses, ring_transactions);
+    $display("LOST scenario=%s clears=%0d cleared=%0d kept=%0d", scenario, lost_clears, lost_clears_done,
+             lost_clears_kept);
+    finish_test();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Test: STATUS.LOST_SEEN
+  // -------------------------------------------------------------------------
+  string lost_case;
+
+  task automatic status_expect(string step, logic [31:0] want);
+    bit          error;
+    logic [31:0] data;
+    ring_request(0, 2, 0, 0, NODE_ID, error, data);
+    if (error)
+      fail($sformatf("lost_flag case %s, %s: read of STATUS answered with an error", lost_case, step));
+    else if (data !== want)
+      fail($sformatf("lost_flag case %s, %s: STATUS reads %08h, expected %08h", lost_case, step, data, want));
+  endtask
+
+  task automatic status_write(string step, logic [31:0] value);
+    bit          error;
+    logic [31:0] data;
+    ring_request(1, 2, value, 0, NODE_ID, error, data);
+    if (error)
+      fail($sformatf("lost_flag case %s, %s: write of %08h to STATUS answered with an error", lost_case, step,
+                     value));
+  endtask
+
+  task automatic register_expect(string step, int address, logic [31:0] want);
+    bit          error;
+    logic [31:0] data;
+    ring_request(0, address, 0, 0, NODE_ID, error, data);
+    if (error || data !== want)
+      fail($sformatf("lost_flag case %s, %s: register %02h reads %08h (error %0d), expected %08h", lost_case, step,
+                     address, data, error, want));
+  endtask
+
+  // rx_clk back, pnt_rx_lost low and the restart served
+  task automatic lost_quiet();
+    realtime start;
+    wait (stops_pending == 0 && !rx_hold && !rx_stopped);
+    start = $realtime;
+    while (pnt_rx_lost && $realtime - start < 2000.0)
+      @(posedge sys_clk);
+    if (pnt_rx_lost)
+      fail($sformatf("lost_flag case %s: pnt_rx_lost stays set after rx_clk returned", lost_case));
+    #600.0;
+  endtask
+
+  task automatic lost_stop();
+    rx_stop_once(150.0 + real'($urandom_range(3500)) / 10.0, 0);
+    lost_quiet();
+  endtask
+
+  // every case starts with LOST_SEEN at 0, cleared as software would
+  task automatic lost_start(string name);
+    bit          error;
+    logic [31:0] data;
+    lost_case = name;
+    if (model.latest().enable)
+      wait_run();
+    ring_request(0, 2, 0, 0, NODE_ID, error, data);
+    if (!error && data[3])
+      ring_request(1, 2, 32'h0000_0008, 0, NODE_ID, error, data);
+    status_expect("start", 0);
+  endtask
+
+  // Saturating LOST_COUNT takes 65,535 losses, so they are made as short as the monitor allows, in idle and
+  // without the per-stop checks. It takes minutes of simulation, so it runs only with +saturate.
+  task automatic lost_saturate();
+    logic [31:0] count;
+    reg_write(1, 0);
+    settle();
+    reg_read(12, count);
+    stop_checks_off     = 1;
+    restart_count_known = 0;
+    watchdog_ns         = $realtime + 40.0e6;
+    for (int i = int'(count[15:0]); i < 65535; i++) begin
+      rx_stop_high = 1'(i);
+      rx_hold      = 1;
+      wait (rx_stopped);
+      while (!pnt_rx_lost)
+        @(posedge sys_clk);
+      rx_hold = 0;
+      while (pnt_rx_lost)
+        @(posedge sys_clk);
+    end
+    #600.0;
+    stop_checks_off = 0;
+    register_expect("saturated", 12, 32'h0000_FFFF);
+    reg_write(1, 1);
+    settle();
+    wait_run();
+  endtask
+
+  // (a) a stop in mid-traffic
+  task automatic lost_case_stop();
+    lost_start("a");
+    run_edges(100 + $urandom_range(400));
+    if (model.run_length == 0)
+      fail("lost_flag case a: no traffic before the stop");
+    rx_stop_once(150.0 + real'($urandom_range(3500)) / 10.0, 0);
+    lost_quiet();
+    status_expect("after the stop", 32'h0000_0008);
+    wait_run();
+    status_expect("after the restart", 32'h0000_0008);
+  endtask
+
+  // (b) reads, and LOST_COUNT saturated
+  task automatic lost_case_reads(bit saturate);
+    lost_start("b");
+    if (saturate)
+      lost_saturate();
+    lost_stop();
+    for (int i = 0; i < 4; i++) begin
+      status_expect("repeated read", 32'h0000_0008);
+      reg_check(12);
+    end
+    status_write("clear", 32'h0000_0008);
+    status_expect("cleared", 0);
+    lost_stop();
+    status_expect("next stop", 32'h0000_0008);
+    if (saturate)
+      register_expect("still saturated", 12, 32'h0000_FFFF);
+    reg_check(12);
+  endtask
+
+  // (c) the clearing write meets the first edge of a new loss; the stop sweeps the edges around it
+  task automatic lost_case_same_edge();
+    lost_start("c");
+    lost_stop();
+    for (int step = 0; step < 24; step++) begin
+      status_expect("arming read", 32'h0000_0008);
+      stop_after(250.0 + 6.0 * real'(step), 150.0 + real'($urandom_range(1000)) / 10.0);
+      status_write("clear at a loss", 32'h0000_0008);
+      lost_quiet();
+      status_expect("after the clear at a loss", 32'h0000_0008);
+    end
+  endtask
+
+  // (d) a stop that starts and ends between the arming read and the clearing write
+  task automatic lost_case_between();
+    lost_start("d");
+    for (int i = 0; i < 3; i++) begin
+      lost_stop();
+      status_expect("arming read", 32'h0000_0008);
+      rx_stop_once(120.0 + real'($urandom_range(2000)) / 10.0, 0);
+      lost_quiet();
+      status_write("clear after a new loss", 32'h0000_0008);
+      status_expect("after the clear", 32'h0000_0008);
+      status_write("armed clear", 32'h0000_0008);
+      status_expect("cleared", 0);
+    end
+  endtask
+
+  // (e) the clearing write repeated, as after a lost done response
+  task automatic lost_case_repeat();
+    lost_start("e");
+    lost_stop();
+    status_expect("arming read", 32'h0000_0008);
+    status_write("clear", 32'h0000_0008);
+    lost_stop();
+    status_write("repeated clear", 32'h0000_0008);
+    status_expect("after the repeated clear", 32'h0000_0008);
+    status_write("clear", 32'h0000_0008);
+    status_write("repeated clear", 32'h0000_0008);
+    status_expect("after two clears", 0);
+  endtask
+
+  // (f) a clear while rx_clk is stopped
+  task automatic lost_case_stopped();
+    lost_start("f");
+    lost_stop();
+    status_expect("arming read", 32'h0000_0008);
+    rx_stop_once(0.0, 1);
+    #300.0;
+    status_expect("during the stop", 32'h0000_000D);
+    status_write("clear during the stop", 32'h0000_0008);
+    status_expect("after the clear during the stop", 32'h0000_000D);
+    status_write("second clear during the stop", 32'h0000_0008);
+    rx_hold = 0;
+    lost_quiet();
+    status_write("clear armed only during the stop", 32'h0000_0008);
+    status_expect("after the return", 32'h0000_0008);
+    status_write("clear", 32'h0000_0008);
+    status_expect("cleared", 0);
+  endtask
+
+  // (g) writes without an arming read, and writes with bit 3 at 0
+  task automatic lost_case_unarmed();
+    lost_start("g");
+    lost_stop();
+    reg_check(0);
+    reg_check(12);
+    status_write("unarmed clear", 32'h0000_0008);
+    status_write("second unarmed clear", 32'hFFFF_FFFF);
+    status_expect("after the unarmed clears", 32'h0000_0008);
+    status_write("bit 3 at 0", 32'h0000_0007);
+    status_expect("after a write with bit 3 at 0", 32'h0000_0008);
+    status_write("bits but 3", 32'hFFFF_FFF7);
+    status_write("clear", 32'h0000_0008);
+    status_expect("cleared", 0);
+    status_write("clear at 0", 32'h0000_0008);
+    lost_stop();
+    status_write("clear armed by a read of 0", 32'h0000_0008);
+    status_expect("after a clear armed by a read of 0", 32'h0000_0008);
+  endtask
+
+  // (h) each reset alone in mid-traffic, with an access in the first cycle after it
+  task automatic lost_case_resets();
+    logic [7:0] bytes[$];
+    longint     first_edge;
+    longint     last_edge;
+    lost_start("h");
+
+    // por_n with every clock running, ring_clk through the release
+    lost_stop();
+    status_expect("before por_n", 32'h0000_0008);
+    ring_stop_between = 0;
+    ring_idle_extra   = 0;
+    register_expect("ring running", 0, ID_VALUE);
+    #(real'($urandom_range(300)));
+    por_n = 0;
+    #(70.0 + real'($urandom_range(200)) / 10.0);
+    por_n = 1;
+    status_expect("first access after por_n", 0);
+    ring_stop_between = 1;
+    register_expect("LOST_COUNT after por_n", 12, 0);
+    status_write("clear after por_n", 32'h0000_0008);
+    lost_stop();
+    status_write("unarmed clear after por_n", 32'h0000_0008);
+    status_expect("loss after por_n", 32'h0000_0008);
+    restore_configuration();
+
+    // the sys domain alone: rx_clk and ring_clk stopped through por_n
+    status_expect("before the sys reset", 32'h0000_0008);
+    run_edges(30 + $urandom_range(300));
+    rx_stop_once(0.0, 1);
+    #(real'($urandom_range(200)));
+    por_n = 0;
+    #(60.0 + real'($urandom_range(100)));
+    por_n = 1;
+    status_expect("first access after the sys reset", 32'h0000_000D);
+    register_expect("LOST_COUNT after the sys reset", 12, 1);
+    #(real'($urandom_range(500)));
+    rx_hold = 0;
+    lost_quiet();
+    status_expect("after the return", 32'h0000_0008);
+    status_write("clear", 32'h0000_0008);
+    status_expect("cleared", 0);
+    restore_configuration();
+
+    // the ring domain alone: a read of STATUS cut by por_n with ring_clk stopped, rx_clk running
+    lost_stop();
+    status_expect("before the ring reset", 32'h0000_0008);
+    ring_acquire();
+    bytes.push_back({2'b00, 6'(NODE_ID)});
+    bytes.push_back(8'h02);
+    ring_send(bytes, 2, 0, first_edge, last_edge);
+    #(real'($urandom_range(150)));
+    por_n    = 0;
+    ring_run = 0;
+    #1.0;
+    ring_rx.delete();
+    #(60.0 + real'($urandom_range(100)));
+    por_n = 1;
+    #(100.0 + real'($urandom_range(300)));
+    ring_busy       = 0;
+    ring_idle_extra = 0;
+    status_expect("first access after the ring reset", 0);
+    restore_configuration();
+
+    // the rx domain alone: rx_clk stopped through por_n, decisions valid from its first edge back
+    lost_stop();
+    status_expect("before the rx reset", 32'h0000_0008);
+    por_n = 0;
+    #(real'($urandom_range(100)));
+    rx_stop_once(0.0, 1);
+    #(20.0 + real'($urandom_range(200)));
+    por_n = 1;
+    #(real'($urandom_range(300)));
+    status_expect("rx domain in reset", 32'h0000_000D);
+    rx_hold = 0;
+    lost_quiet();
+    status_expect("after the rx reset", 32'h0000_0008);
+    restore_configuration();
+
+    // the clear, the rx domain's own reset, leaves the flag and its arm alone
+    status_expect("arming read before a restart", 32'h0000_0008);
+    reg_write(1, 3);
+    settle();
+    wait_run();
+    status_write("clear armed before the restart", 32'h0000_0008);
+    status_expect("after the restart", 0);
+    reg_write(1, 3);
+    settle();
+    wait_run();
+    status_expect("restart with the flag at 0", 0);
+  endtask
+
+  // (i) a clearing write starts no transfer, no restart and no clear, and the error rules
+  task automatic lost_case_config();
+    bit          error;
+    logic [31:0] data;
+    logic [31:0] restarts;
+    longint      runs_before;
+    lost_start("i");
+    lost_stop();
+    wait_run();
+    reg_read(13, restarts);
+    runs_before = model.runs;
+    status_expect("arming read", 32'h0000_0008);
+    ring_request(1, 2, 32'h0000_0008, 1, NODE_ID, error, data);
+    if (!error)
+      fail("lost_flag case i: a write to STATUS one byte too long answered without an error");
+    ring_request(1, 2, 32'h0000_0008, -1, NODE_ID, error, data);
+    if (!error)
+      fail("lost_flag case i: a write to STATUS one byte short answered without an error");
+    ring_request(1, 7, 32'h0000_0008, 0, NODE_ID, error, data);
+    if (!error)
+      fail("lost_flag case i: a write to the unused address 07 answered without an error");
+    for (int k = 0; k < 3; k++) begin
+      ring_request(1, (k == 0) ? 0 : 11 + k, 32'h0000_0008, 0, NODE_ID, error, data);
+      if (!error)
+        fail($sformatf("lost_flag case i: a write to read-only register %02h answered without an error",
+                       (k == 0) ? 0 : 11 + k));
+    end
+    status_expect("after the refused writes", 32'h0000_0008);
+    status_write("clear with every bit set", 32'hFFFF_FFFF);
+    status_expect("after the clear", 0);
+    run_edges(300);
+    if (model.runs != runs_before || model.run_length < 300)
+      fail("lost_flag case i: the clearing write cleared the sample path");
+    register_expect("RESTART_COUNT", 13, restarts);
+    for (int address = 1; address < 12; address++)
+      if (is_config_register(address))
+        reg_check(address);
+    reg_check(0);
+    reg_check(7);
+    reg_check(14);
+  endtask
+
+  // (j) the revision in ID
+  task automatic lost_case_id();
+    lost_case = "j";
+    register_expect("ID", 0, 32'h5154_0102);
+  endtask
+
+  // (k) the normal clear
+  task automatic lost_case_clear();
+    lost_start("k");
+    lost_stop();
+    status_expect("arming read", 32'h0000_0008);
+    status_write("clear", 32'h0000_0008);
+    status_expect("cleared", 0);
+    status_expect("second read", 0);
+  endtask
+
+  task automatic test_lost_flag();
+    string chosen;
+    if (!$value$plusargs("case=%s", chosen))
+      chosen = "all";
+    watchdog_ns = 1.2e6;
+    power_on();
+    set_stream(20, 16, 14, 10, 2, 6, 1, 4, 5);
+    configure(8 + $urandom_range(40), 1, 3, deskew_for(7, 0, 0, 1, 0), weights_of(60, 10, 50, -20, 40, 15, 30, -10));
+    decision_drop_percent = 3;
+    if (chosen == "all" || chosen == "j")
+      lost_case_id();
+    if (chosen == "all" || chosen == "k")
+      lost_case_clear();
+    if (chosen == "all" || chosen == "a")
+      lost_case_stop();
+    if (chosen == "all" || chosen == "b")
+      lost_case_reads($test$plusargs("saturate"));
+    if (chosen == "all" || chosen == "c")
+      lost_case_same_edge();
+    if (chosen == "all" || chosen == "d")
+      lost_case_between();
+    if (chosen == "all" || chosen == "e")
+      lost_case_repeat();
+    if (chosen == "all" || chosen == "f")
+      lost_case_stopped();
+    if (chosen == "all" || chosen == "g")
+      lost_case_unarmed();
+    if (chosen == "all" || chosen == "i")
+      lost_case_config();
+    if (chosen == "all" || chosen == "h")
+      lost_case_resets();
+    lost_case = chosen;
+    run_edges(400);
+    $display("LOST scenario=%s clears=%0d cleared=%0d kept=%0d", test_name, lost_clears, lost_clears_done,
+             lost_clears_kept);
     finish_test();
   endtask
 
@@ -2276,6 +2796,7 @@
       "extremes":     test_extremes();
       "model":        test_model();
       "campaign":     test_campaign();
+      "lost_flag":    test_lost_flag();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;

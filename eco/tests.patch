--- a/tb/erc_tb.sv
+++ b/tb/erc_tb.sv
@@ -26,6 +26,7 @@
   int seed = 1;
   bit trace = 0;                           // +trace prints every handshake of the ports
   bit cycle_trace = 0;                     // +cycle_trace prints every port transfer as a "CYCLE" line
+  bit ctrl_reserve = 0;                    // +reserve: CTRL.port0_reserve in every CTRL write of the bench
 
   // DUT PORTS
   logic scan_en = 1'b0;
@@ -406,6 +407,11 @@
   longint window_first = -1;
   longint window_last = -1;
 
+  // RESERVE CASES
+  bit eco_log = 0;                         // +reserve cases print their events as ECO lines
+  bit ready_watch [2] = '{0, 0};
+  longint ready_low_cycles [2] = '{0, 0};
+
   // AXI4-LITE MANAGER STATE
   typedef struct {
     bit          write;
@@ -793,6 +799,9 @@
       outstanding_slice[port][s]--;
       answered_total++;
       answer_log.push_back('{key: lookups[port][tag].key, port: port, first_cycle: row_first_cycle[s], error: was_error});
+      if (eco_log) begin
+        $display("ECO %0d answer %0d %h %0d", cycle, port, lookups[port][tag].key, was_error);
+      end
       if (was_error) begin
         error_rows++;
       end else begin
@@ -1014,6 +1023,9 @@
 
       // AR OWNERSHIP
       if (m_axi_arvalid && m_axi_arready) begin
+        if (eco_log) begin
+          $display("ECO %0d read %0d %h", cycle, m_axi_arid, m_axi_araddr);
+        end
         if (!burst_has_owner(m_axi_araddr, int'(m_axi_arlen) + 1, int'(m_axi_arid))) begin
           fail($sformatf("AR at %h (%0d beats, ID %0d) matches no outstanding row of that slice", m_axi_araddr,
                          int'(m_axi_arlen) + 1, m_axi_arid));
@@ -1036,11 +1048,21 @@
           outstanding_slice[p][slice]++;
           accepted_total++;
           accept_log.push_back('{key: lk_key[p], port: p, cycle: cycle});
+          if (eco_log) begin
+            $display("ECO %0d send %0d %h", cycle, p, lk_key[p]);
+          end
           if (flush_watch) begin
             flush_accepts.push_back(cycle);
           end
         end
       end
+
+      // PORT READY
+      for (int p = 0; p < 2; p++) begin
+        if (ready_watch[p] && !lk_ready[p]) begin
+          ready_low_cycles[p]++;
+        end
+      end
     end
     clk_was_in_reset = clk_in_reset;
 
@@ -1161,6 +1183,9 @@
       if (!request.data[0] && closed_since < 0) begin
         closed_since = cycle + 8;
       end
+      if (eco_log) begin
+        $display("ECO %0d reserve %0d", cycle, request.data[2]);
+      end
     end
   endtask
 
@@ -1490,8 +1515,12 @@
     end
   endtask
 
+  function automatic logic [31:0] ctrl_word(input bit enable, input bit flush_request = 0);
+    return {29'd0, ctrl_reserve, flush_request, enable};
+  endfunction
+
   task automatic enable_block();
-    axil_write(ADDR_CTRL, 32'd1);
+    axil_write(ADDR_CTRL, ctrl_word(1));
   endtask
 
   task automatic wait_initialized();
@@ -1853,9 +1882,13 @@
   task automatic register_checks();
     logic [31:0] original;
     read_expect(ADDR_CONFIG, {16'd0, 4'd2, 4'd8, 8'(LANES)});
-    read_expect(ADDR_CTRL, 32'h0000_0001);
+    read_expect(ADDR_CTRL, ctrl_word(1));
     axil_write(ADDR_CTRL, 32'hFFFF_FFFD);
+    read_expect(ADDR_CTRL, 32'h0000_0005);
+    axil_write(ADDR_CTRL, 32'hFFFF_FFF9);
     read_expect(ADDR_CTRL, 32'h0000_0001);
+    axil_write(ADDR_CTRL, ctrl_word(1));
+    read_expect(ADDR_CTRL, ctrl_word(1));
     axil_write(ADDR_CONFIG, 32'hFFFF_FFFF);
     read_expect(ADDR_CONFIG, {16'd0, 4'd2, 4'd8, 8'(LANES)});
     axil_write(12'h240, 32'hFFFF_FFFF);
@@ -3064,7 +3097,7 @@
     send_random(300);
     wait_cycles(100);
     pulse_reset(0, 1, 0.6);
-    read_expect(ADDR_CTRL, 32'd1);
+    read_expect(ADDR_CTRL, ctrl_word(1));
     check_descriptors(0, 15);
     drain();
     check_counters();
@@ -3172,7 +3205,7 @@
         wait_cycles(1);
       end
       if (kind != 1) begin
-        read_expect(ADDR_CTRL, 32'd1);
+        read_expect(ADDR_CTRL, ctrl_word(1));
       end
       drain();
     end
@@ -3321,7 +3354,7 @@
           fail($sformatf("transfer %0d lost in a reset of rst_n alone", id));
         end
         if (done && k >= 8) begin
-          if (clk_domain && axil_value[id] != 32'd1 && axil_value[id] != 32'd0) begin
+          if (clk_domain && axil_value[id] != ctrl_word(1) && axil_value[id] != 32'd0) begin
             fail($sformatf("CTRL read across a reset returned %h", axil_value[id]));
           end
           if (!clk_domain && axil_value[id] != descriptor_word(shadow_descriptor[15], 2)) begin
@@ -3346,7 +3379,7 @@
           check_descriptors(1, 3);
           read_expect(desc_address(15, 0), descriptor_word(shadow_descriptor[15], 0));
           read_expect(desc_address(15, 2), descriptor_word(shadow_descriptor[15], 2));
-          read_expect(ADDR_CTRL, 32'd1);
+          read_expect(ADDR_CTRL, ctrl_word(1));
         end
         drain();
       end
@@ -3375,7 +3408,7 @@
     longint closed_until;
     flush_accepts.delete();
     flush_watch = 1;
-    id = axil_post(1, ADDR_CTRL, {30'd0, 1'b1, enable}, 4'hF);
+    id = axil_post(1, ADDR_CTRL, ctrl_word(enable, 1), 4'hF);
     axil_wait(id, done);
     closed_from = axil_answered_at[id] + 8;
     closed_until = -1;
@@ -3446,7 +3479,7 @@
     send_random(200);
     wait_cycles(60);
     flush();
-    read_expect(ADDR_CTRL, 32'h0000_0001);
+    read_expect(ADDR_CTRL, ctrl_word(1));
     drain();
 
     // every row cached before the flush is fetched again
@@ -3492,7 +3525,7 @@
     axil_write(desc_address(3, 1), 32'h0300_0000);
     axil_write(desc_address(3, 2), 32'h0000_1000);
     memory_settings(5, 40, 90, 90);
-    axil_write(ADDR_CTRL, 32'h0000_0003);
+    axil_write(ADDR_CTRL, ctrl_word(1, 1));
     axil_write(desc_address(3, 0), 32'h0000_000B);
     wait_flush_done();
     foreach (slow[i]) begin
@@ -3507,7 +3540,7 @@
 
     // a flush with nothing in flight, then a disabled block that keeps its ports closed
     flush();
-    axil_write(ADDR_CTRL, 32'h0000_0000);
+    axil_write(ADDR_CTRL, ctrl_word(0));
     send_random(20);
     wait_cycles(100);
     if (outstanding_total != 0) begin
@@ -3618,12 +3651,972 @@
     check_idle_status();
   endtask
 
+  // ===========================================================================================
+  // PORT 0 RESERVE
+  // ===========================================================================================
+
+  // CASE FRAME
+  // Each case starts from a reset of both domains with table 1 alone (8-bit values, length code 1,
+  // base 0x100000), the layout of the model-checking cases. Its events are printed as ECO lines,
+  // which tests/eco/model_replay.py replays on the reference model.
+  localparam int RESERVE_SLICE = 0;
+  localparam int HIT_LATENCY = 12;
+  string eco_name = "";
+  int eco_bursts = 0;
+  int eco_answers = 0;
+  int eco_accepts = 0;
+
+  task automatic eco_begin(input string name, input bit reserve, input string compare);
+    u_memory.row_hold.delete();
+    memory_settings(4, 12);
+    set_ready(100);
+    valid_percent = 100;
+    pulse_reset(1, 1, 0.35);
+    wait_cycles(4);
+    wait_initialized();
+    configure_table(1, 1, 2'd1, 48'h0000_0010_0000);
+    ctrl_reserve = reserve;
+    enable_block();
+    read_expect(ADDR_CTRL, ctrl_word(1));
+    snapshot_counters();
+    eco_name = name;
+    eco_bursts = burst_log.size();
+    eco_answers = answer_log.size();
+    eco_accepts = accept_log.size();
+    ready_low_cycles[0] = 0;
+    ready_low_cycles[1] = 0;
+    eco_log = 1;
+    $display("ECO %0d case %s reserve %0d compare %s table 1 wide 1 length 1 base 100000", cycle, name, reserve,
+             compare);
+  endtask
+
+  task automatic eco_end();
+    drain();
+    eco_log = 0;
+    ready_watch[0] = 0;
+    ready_watch[1] = 0;
+    $display("ECO %0d end %s", cycle, eco_name);
+  endtask
+
+  task automatic eco_counters(input longint hits, input longint misses);
+    longint hits_expected [SLICES];
+    longint misses_expected [SLICES];
+    for (int s = 0; s < SLICES; s++) begin
+      hits_expected[s] = s == RESERVE_SLICE ? hits : -1;
+      misses_expected[s] = s == RESERVE_SLICE ? misses : -1;
+    end
+    check_counter_delta(hits_expected, misses_expected);
+    check_counters();
+  endtask
+
+  task automatic write_reserve(input bit reserve, output longint effect_edge);
+    int id;
+    bit done;
+    ctrl_reserve = reserve;
+    id = axil_post(1, ADDR_CTRL, ctrl_word(1), 4'hF);
+    axil_wait(id, done);
+    // BVALID rises at the effect edge and BREADY is high, so the B handshake is one ctrl_clk later.
+    effect_edge = axil_answered_at[id] - 2;
+  endtask
+
+  // KEYS AND ROWS
+  function automatic logic [31:0] case_key(input logic [31:0] key, input int set);
+    if (key_slice(key) != RESERVE_SLICE || key_set(key) != set) begin
+      fail($sformatf("case key %h is in slice %0d set %0d, expected slice %0d set %0d", key, key_slice(key),
+                     key_set(key), RESERVE_SLICE, set));
+    end
+    return key;
+  endfunction
+
+  task automatic hold_rows(input logic [31:0] keys [$]);
+    foreach (keys[i]) begin
+      u_memory.row_hold[key_row(keys[i])] = 1;
+      if (eco_log) begin
+        $display("ECO %0d hold %h", cycle, key_row(keys[i]));
+      end
+    end
+  endtask
+
+  task automatic release_row(input logic [31:0] key);
+    u_memory.row_hold.delete(key_row(key));
+    if (eco_log) begin
+      $display("ECO %0d release %h", cycle, key_row(key));
+    end
+  endtask
+
+  task automatic release_all();
+    if (eco_log) begin
+      foreach (u_memory.row_hold[address]) begin
+        $display("ECO %0d release %h", cycle, address);
+      end
+    end
+    u_memory.row_hold.delete();
+  endtask
+
+  task automatic send_all(input logic [31:0] keys [$], input int port);
+    foreach (keys[i]) begin
+      send(keys[i], port);
+    end
+  endtask
+
+  // OBSERVATIONS
+  task automatic wait_port_idle(input string label, input int port, input int limit);
+    int waited;
+    waited = 0;
+    while (lookup_queue[port].size() != 0 || lk_valid[port] || outstanding_slice[port][RESERVE_SLICE] != 0) begin
+      wait_cycles(1);
+      waited++;
+      if (waited == limit) begin
+        fail($sformatf("%s: port %0d still has %0d lookups for slice %0d after %0d cycles", label, port,
+                       outstanding_slice[port][RESERVE_SLICE] + lookup_queue[port].size(), RESERVE_SLICE, limit));
+        return;
+      end
+    end
+  endtask
+
+  function automatic int slice_reads(input int slice, input int since);
+    int count;
+    count = 0;
+    for (int k = since; k < burst_log.size(); k++) begin
+      if (burst_log[k].id == slice) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic int port_accepts(input int port, input int since);
+    int count;
+    count = 0;
+    for (int k = since; k < accept_log.size(); k++) begin
+      if (accept_log[k].port == port) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  function automatic longint answer_at(input logic [31:0] key, input int port, input int since);
+    for (int k = since; k < answer_log.size(); k++) begin
+      if (answer_log[k].key == key && answer_log[k].port == port) begin
+        return answer_log[k].first_cycle;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic longint latency_of(input logic [31:0] key, input int port, input int accepts, input int answers);
+    longint taken;
+    longint answered;
+    taken = accept_cycle(key, port, 0, accepts);
+    answered = answer_at(key, port, answers);
+    return taken < 0 || answered < 0 ? -1 : answered - taken;
+  endfunction
+
+  task automatic wait_reads(input string label, input int count, input int since, input int limit);
+    int waited;
+    waited = 0;
+    while (slice_reads(RESERVE_SLICE, since) < count) begin
+      wait_cycles(1);
+      waited++;
+      if (waited == limit) begin
+        fail($sformatf("%s: %0d reads of slice %0d after %0d cycles, expected %0d", label,
+                       slice_reads(RESERVE_SLICE, since), RESERVE_SLICE, limit, count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_port_answer(input string label, input logic [31:0] key, input int port, input int since,
+                                  input int limit);
+    int waited;
+    waited = 0;
+    while (answer_at(key, port, since) < 0) begin
+      wait_cycles(1);
+      waited++;
+      if (waited == limit) begin
+        fail($sformatf("%s: key %h on port %0d not answered after %0d cycles", label, key, port, limit));
+        return;
+      end
+    end
+  endtask
+
+  // The slice's reads since the mark must be exactly the rows of these keys, in this order.
+  task automatic expect_reads(input string label, input logic [31:0] keys [$], input int since);
+    string got;
+    string wanted;
+    bit same;
+    int position;
+    got = "";
+    wanted = "";
+    position = 0;
+    same = 1;
+    for (int k = since; k < burst_log.size(); k++) begin
+      if (burst_log[k].id == RESERVE_SLICE) begin
+        got = {got, $sformatf(" %h", burst_log[k].address)};
+        if (position >= keys.size() || burst_log[k].address != key_row(keys[position])) begin
+          same = 0;
+        end
+        position++;
+      end
+    end
+    foreach (keys[i]) begin
+      wanted = {wanted, $sformatf(" %h", key_row(keys[i]))};
+    end
+    if (!same || position != keys.size()) begin
+      fail($sformatf("%s: slice %0d read%s, expected%s", label, RESERVE_SLICE, got, wanted));
+    end
+  endtask
+
+  task automatic expect_no_read(input string label, input logic [31:0] key, input int since);
+    if (fetch_count(key, since) != 0) begin
+      fail($sformatf("%s: row of key %h read at cycle %0d", label, key, fetch_cycle(key, since)));
+    end
+  endtask
+
+  task automatic expect_latency(input string label, input logic [31:0] key, input int port, input int accepts,
+                                input int answers);
+    longint latency;
+    latency = latency_of(key, port, accepts, answers);
+    if (latency != HIT_LATENCY) begin
+      fail($sformatf("%s: hit of key %h on port %0d took %0d cycles, expected %0d", label, key, port, latency,
+                     HIT_LATENCY));
+    end
+  endtask
+
+  // Resident row H in set 11, installed by port 0 with the bit clear.
+  task automatic install_resident(input logic [31:0] key);
+    int answers;
+    answers = answer_log.size();
+    send(key, 0);
+    wait_port_answer("resident row", key, 0, answers, 300);
+    wait_cycles(20);
+  endtask
+
+  // MODEL-CHECKING CASES
+  // One task per case of tests/cases/eco_*.txt, keys typed in from the case. A case that states the
+  // outcome with the bit clear runs that way too, so the bench shows the bit makes the difference.
+  logic [31:0] case_u [9] = '{32'h1B39D18C, 32'h13085E73, 32'h108C214A, 32'h1BD6EF38, 32'h18529001, 32'h10631FFE,
+                              32'h13E760C7, 32'h18B5AEF5, 32'h1B31D1CC};
+  logic [31:0] case_h = 32'h1084210A;
+
+  function automatic logic [31:0] case_set_key(input int set);
+    return case_key(case_u[set - 1], set);
+  endfunction
+
+  task automatic case_port1_race(input bit reserve);
+    logic [31:0] p [$];
+    logic [31:0] all [$];
+    logic [31:0] order [$];
+    logic [31:0] q;
+    logic [31:0] r;
+    logic [31:0] s;
+    logic [31:0] t;
+    string label;
+    longint taken;
+    label = reserve ? "port1_race" : "port1_race_clear";
+    eco_begin(label, reserve, "order");
+    for (int i = 1; i <= 5; i++) begin
+      p.push_back(case_set_key(i));
+    end
+    q = case_set_key(6);
+    r = case_set_key(7);
+    s = case_set_key(8);
+    t = case_set_key(9);
+    all = p;
+    all.push_back(q);
+    all.push_back(r);
+    all.push_back(s);
+    all.push_back(t);
+    hold_rows(all);
+
+    // five entries busy, then Q on port 0 and R on port 1 one edge apart
+    send_all(p, 0);
+    wait_reads(label, 5, eco_bursts, 200);
+    wait_cycles(10);
+    send(q, 0);
+    wait_cycles(1);
+    send(r, 1);
+    wait_cycles(9);
+    send(s, 0);
+    wait_cycles(1);
+    send(t, 0);
+    wait_cycles(40);
+    taken = accept_cycle(q, 0, 0, eco_accepts);
+    if (taken < 0 || accept_cycle(r, 1, 0, eco_accepts) != taken + 1 || accept_cycle(s, 0, 0, eco_accepts) != taken + 10
+        || accept_cycle(t, 0, 0, eco_accepts) != taken + 11) begin
+      fail($sformatf("%s: bench timing, Q R S T taken at %0d %0d %0d %0d", label, taken,
+                     accept_cycle(r, 1, 0, eco_accepts), accept_cycle(s, 0, 0, eco_accepts),
+                     accept_cycle(t, 0, 0, eco_accepts)));
+    end
+    order = p;
+    order.push_back(q);
+    if (reserve) begin
+      order.push_back(s);
+      order.push_back(t);
+    end else begin
+      order.push_back(r);
+      order.push_back(s);
+    end
+    expect_reads({label, " with all rows held"}, order, eco_bursts);
+
+    // free P1, P2 and P3 one at a time
+    for (int i = 0; i < 3; i++) begin
+      release_row(p[i]);
+      wait_port_answer(label, p[i], 0, eco_answers, 300);
+      wait_cycles(20);
+      if (reserve && i < 2) begin
+        expect_no_read($sformatf("%s after P%0d was freed", label, i + 1), r, eco_bursts);
+      end
+    end
+    release_all();
+    eco_end();
+    if (reserve) begin
+      order.push_back(r);
+      if (fetch_cycle(r, eco_bursts) <= fill_cycle(p[2], eco_bursts)) begin
+        fail($sformatf("%s: R read at cycle %0d, before P3's fill ended at %0d", label, fetch_cycle(r, eco_bursts),
+                       fill_cycle(p[2], eco_bursts)));
+      end
+    end else begin
+      order.push_back(t);
+    end
+    expect_reads(label, order, eco_bursts);
+    expect_answers(label, r, eco_answers, 1, 0);
+    eco_counters(0, 9);
+  endtask
+
+  task automatic case_threshold(input bit reserve);
+    logic [31:0] u [$];
+    logic [31:0] held [$];
+    logic [31:0] order [$];
+    logic [31:0] v8;
+    logic [31:0] v9;
+    logic [31:0] h;
+    string label;
+    int bursts;
+    int answers;
+    int accepts;
+    label = reserve ? "threshold" : "threshold_clear";
+    eco_begin(label, 0, "order");
+    for (int i = 1; i <= 7; i++) begin
+      u.push_back(case_set_key(i));
+    end
+    v8 = case_set_key(8);
+    v9 = case_set_key(9);
+    h = case_key(case_h, 11);
+    install_resident(h);
+    if (reserve) begin
+      ctrl_reserve = 1;
+      enable_block();
+    end
+    bursts = burst_log.size();
+    answers = answer_log.size();
+    accepts = accept_log.size();
+    held = u;
+    held.push_back(v8);
+    held.push_back(v9);
+    hold_rows(held);
+
+    // step 1: six entries for port 1
+    // Six lookups for one slice in six cycles outrun the credit loop, so lk1_ready can fall here.
+    for (int i = 0; i < 6; i++) begin
+      send(u[i], 1);
+    end
+    wait_reads(label, 6, bursts, 200);
+    wait_cycles(30);
+    order = u[0:5];
+    expect_reads({label, " step 1"}, order, bursts);
+    ready_watch[1] = 1;
+
+    // step 2: H on port 1, ten cycles later on port 0
+    send(h, 1);
+    wait_cycles(10);
+    send(h, 0);
+    wait_port_answer(label, h, 0, answers, 100);
+    expect_latency({label, " step 2"}, h, 0, accepts, answers);
+    if (reserve && answer_at(h, 1, answers) >= 0) begin
+      fail($sformatf("%s: port 1's H answered at cycle %0d with six entries busy", label, answer_at(h, 1, answers)));
+    end
+    if (!reserve) begin
+      expect_latency({label, " step 2"}, h, 1, accepts, answers);
+    end
+
+    // step 3: U7 on port 1, V8 and V9 on port 0
+    send(u[6], 1);
+    send(v8, 0);
+    send(v9, 0);
+    wait_cycles(40);
+    if (reserve) begin
+      order.push_back(v8);
+      order.push_back(v9);
+    end else begin
+      order.push_back(u[6]);
+      order.push_back(v8);
+    end
+    expect_reads({label, " step 3"}, order, bursts);
+
+    // step 4: U1, U2 and U3 freed one at a time
+    for (int i = 0; i < 3; i++) begin
+      release_row(u[i]);
+      wait_port_answer(label, u[i], 1, answers, 300);
+      wait_cycles(20);
+      if (reserve && i < 2) begin
+        if (answer_at(h, 1, answers) >= 0) begin
+          fail($sformatf("%s: port 1's H answered with U%0d freed", label, i + 1));
+        end
+        expect_no_read($sformatf("%s with U%0d freed", label, i + 1), u[6], bursts);
+      end
+    end
+    if (reserve) begin
+      wait_port_answer(label, h, 1, answers, 100);
+      if (answer_at(h, 1, answers) <= answer_at(u[2], 1, answers)) begin
+        fail($sformatf("%s: port 1's H answered at cycle %0d, U3 at %0d", label, answer_at(h, 1, answers),
+                       answer_at(u[2], 1, answers)));
+      end
+      wait_reads(label, 9, bursts, 100);
+    end
+
+    // step 5
+    release_all();
+    eco_end();
+    if (reserve) begin
+      order.push_back(u[6]);
+    end else begin
+      order.push_back(v9);
+    end
+    expect_reads(label, order, bursts);
+    if (ready_low_cycles[1] != 0) begin
+      fail($sformatf("%s: lk1_ready low for %0d cycles", label, ready_low_cycles[1]));
+    end
+    eco_counters(2, 10);
+  endtask
+
+  task automatic case_port0_turn();
+    logic [31:0] u [$];
+    logic [31:0] h;
+    string label;
+    int bursts;
+    int answers;
+    int accepts;
+    label = "port0_turn";
+    eco_begin(label, 0, "order");
+    for (int i = 1; i <= 6; i++) begin
+      u.push_back(case_set_key(i));
+    end
+    h = case_key(case_h, 11);
+    install_resident(h);
+    ctrl_reserve = 1;
+    enable_block();
+    bursts = burst_log.size();
+    hold_rows(u);
+    send_all(u, 1);
+    wait_reads(label, 6, bursts, 200);
+    wait_cycles(20);
+
+    // H on port 0 alone passes the turn to port 1
+    answers = answer_log.size();
+    send(h, 0);
+    wait_port_answer(label, h, 0, answers, 100);
+    wait_cycles(10);
+
+    // H on both ports at one edge
+    answers = answer_log.size();
+    accepts = accept_log.size();
+    send(h, 0);
+    send(h, 1);
+    wait_port_answer(label, h, 0, answers, 100);
+    if (accept_cycle(h, 0, 0, accepts) != accept_cycle(h, 1, 0, accepts)) begin
+      fail($sformatf("%s: bench timing, H taken at %0d and %0d", label, accept_cycle(h, 0, 0, accepts),
+                     accept_cycle(h, 1, 0, accepts)));
+    end
+    expect_latency(label, h, 0, accepts, answers);
+    wait_cycles(50);
+    if (answer_at(h, 1, answers) >= 0) begin
+      fail($sformatf("%s: port 1's H answered at cycle %0d with six entries busy", label, answer_at(h, 1, answers)));
+    end
+    release_all();
+    wait_port_answer(label, h, 1, answers, 400);
+    if (answer_at(h, 1, answers) <= answer_at(u[0], 1, answers)) begin
+      fail($sformatf("%s: port 1's H answered at cycle %0d, before U1 at %0d", label, answer_at(h, 1, answers),
+                     answer_at(u[0], 1, answers)));
+    end
+    eco_end();
+    expect_reads(label, u, bursts);
+    eco_counters(3, 7);
+  endtask
+
+  task automatic case_replay_not_held();
+    logic [31:0] u [$];
+    logic [31:0] order [$];
+    string label;
+    int released;
+    label = "replay_not_held";
+    eco_begin(label, 1, "order");
+    for (int i = 1; i <= 7; i++) begin
+      u.push_back(case_set_key(i));
+    end
+    hold_rows(u);
+    send_all(u, 1);
+    wait_reads(label, 6, eco_bursts, 200);
+    wait_cycles(40);
+    order = u[0:5];
+    expect_reads({label, " before U1 is released"}, order, eco_bursts);
+
+    // U1's waiter replay is issued while port 1 is held and frees an entry for U7
+    released = answer_log.size();
+    release_row(u[0]);
+    wait_cycles(100);
+    if (answer_at(u[0], 1, released) < 0) begin
+      fail($sformatf("%s: U1 not answered 100 cycles after its data was released", label));
+    end
+    if (fetch_count(u[6], eco_bursts) != 1) begin
+      fail($sformatf("%s: U7 read %0d times in the 100 cycles after U1's release", label,
+                     fetch_count(u[6], eco_bursts)));
+    end
+    release_all();
+    eco_end();
+    order.push_back(u[6]);
+    expect_reads(label, order, eco_bursts);
+    eco_counters(0, 7);
+  endtask
+
+  task automatic case_reserve_park_release();
+    logic [31:0] j;
+    logic [31:0] k;
+    logic [31:0] p [$];
+    logic [31:0] held [$];
+    logic [31:0] order [$];
+    string label;
+    int set_numbers [6] = '{1, 2, 3, 4, 6, 8};
+    label = "reserve_park_release";
+    eco_begin(label, 0, "order");
+    j = case_set_key(5);
+    k = case_key(32'h1E8C135B, 5);
+    foreach (set_numbers[i]) begin
+      p.push_back(case_set_key(set_numbers[i]));
+    end
+    held = p;
+    held.push_back(j);
+    held.push_back(k);
+    hold_rows(held);
+
+    // K parks behind J's busy set, then seven entries busy and the bit set
+    send(j, 0);
+    wait_cycles(5);
+    send(k, 1);
+    wait_cycles(20);
+    send_all(p, 0);
+    wait_reads(label, 7, eco_bursts, 200);
+    ctrl_reserve = 1;
+    enable_block();
+
+    // J's install and freed entry both release K, which parks again
+    wait_cycles(40);
+    release_row(j);
+    wait_port_answer(label, j, 0, eco_answers, 300);
+    wait_cycles(20);
+    expect_no_read({label, " with J freed"}, k, eco_bursts);
+
+    // P1's freed entry leaves five busy
+    wait_cycles(40);
+    release_row(p[0]);
+    wait_port_answer(label, p[0], 0, eco_answers, 300);
+    wait_reads(label, 8, eco_bursts, 100);
+    if (fetch_count(k, eco_bursts) != 1 || fetch_cycle(k, eco_bursts) <= fill_cycle(p[0], eco_bursts)) begin
+      fail($sformatf("%s: K read %0d times, first at %0d, P1's fill ended at %0d", label, fetch_count(k, eco_bursts),
+                     fetch_cycle(k, eco_bursts), fill_cycle(p[0], eco_bursts)));
+    end
+    release_all();
+    eco_end();
+    order.push_back(j);
+    order = {order, p, k};
+    expect_reads(label, order, eco_bursts);
+    expect_answers(label, k, eco_answers, 1, 0);
+    eco_counters(0, 8);
+  endtask
+
+  task automatic test_reserve_cases();
+    watchdog_cycles = 60000;
+    case_port1_race(1);
+    case_port1_race(0);
+    case_threshold(1);
+    case_threshold(0);
+    case_port0_turn();
+    case_replay_not_held();
+    case_reserve_park_release();
+    set_ready(100);
+    check_idle_status();
+  endtask
+
+  // DIRECTED TESTS
+  // Keys come from the key search, table 1, all in their own sets of slice 0 unless named otherwise.
+  task automatic slice_keys(input int count, output logic [31:0] keys [$]);
+    find_keys(1, RESERVE_SLICE, count);
+    keys = found_keys;
+  endtask
+
+  // Port 1 takes exactly six entries, then fills its four request credits and the two-entry input
+  // stage, and lk1_ready falls. Port 0 is served and takes the last two entries. When the third
+  // held row is freed, port 1 issues in the cycle after the last waiter of that row (first beat at
+  // F, so the waiter was issued at F - 9), and the lookup waiting at lk1 is taken at F - 3.
+  task automatic reserve_threshold();
+    logic [31:0] keys [$];
+    logic [31:0] resident;
+    logic [31:0] first [$];
+    logic [31:0] waiting [$];
+    logic [31:0] last_two [$];
+    logic [31:0] others [$];
+    logic [31:0] order [$];
+    logic [31:0] held [$];
+    string label;
+    int bursts;
+    int accepts;
+    int answers;
+    longint freed_beat;
+    longint expected_take;
+    label = "threshold_ready";
+    eco_begin(label, 1, "order");
+    slice_keys(17, keys);
+    resident = keys[0];
+    first = keys[1:6];
+    waiting = keys[7:14];
+    last_two = keys[15:16];
+    for (int s = 1; s < SLICES; s++) begin
+      find_keys(1, s, 1);
+      others.push_back(found_keys[0]);
+    end
+    install_resident(resident);
+    bursts = burst_log.size();
+    accepts = accept_log.size();
+    answers = answer_log.size();
+    held = {first, waiting, last_two};
+    hold_rows(held);
+
+    // six entries, then eight more port 1 lookups
+    send_all(first, 1);
+    wait_reads(label, 6, bursts, 200);
+    wait_cycles(40);
+    expect_reads({label, " six entries"}, first, bursts);
+    send_all(waiting, 1);
+    wait_cycles(60);
+    if (port_accepts(1, accepts) != 12 || lk_ready[1] !== 1'b0) begin
+      fail($sformatf("%s: port 1 took %0d lookups and lk1_ready is %b, expected 12 and 0", label,
+                     port_accepts(1, accepts), lk_ready[1]));
+    end
+    expect_reads({label, " port 1 held"}, first, bursts);
+
+    // port 0 still served, on every slice
+    send_all(others, 0);
+    send(resident, 0);
+    foreach (others[i]) begin
+      wait_port_answer(label, others[i], 0, answers, 300);
+    end
+    wait_port_answer(label, resident, 0, answers, 300);
+    expect_latency({label, " port 0 hit"}, resident, 0, accepts, answers);
+    send_all(last_two, 0);
+    wait_reads(label, 8, bursts, 200);
+    wait_cycles(40);
+    order = {first, last_two};
+    expect_reads({label, " port 0 takes the last two"}, order, bursts);
+
+    // two frees leave port 1 held, the third ends the hold
+    for (int i = 0; i < 3; i++) begin
+      release_row(first[i]);
+      wait_port_answer(label, first[i], 1, answers, 300);
+      wait_cycles(30);
+      if (i < 2 && (port_accepts(1, accepts) != 12 || slice_reads(RESERVE_SLICE, bursts) != 8)) begin
+        fail($sformatf("%s: with %0d rows freed port 1 took %0d lookups and slice %0d read %0d rows, expected 12 and 8",
+                       label, i + 1, port_accepts(1, accepts), RESERVE_SLICE, slice_reads(RESERVE_SLICE, bursts)));
+      end
+    end
+    // the waiter issued at F - 9, port 1 at F - 8, its credit back to the router, lk1_ready up at F - 4
+    freed_beat = answer_at(first[2], 1, answers);
+    expected_take = freed_beat - (HIT_LATENCY - 3) + 1 + 5;
+    if (accept_cycle(waiting[6], 1, 0, accepts) != expected_take) begin
+      fail($sformatf("%s: lk1 took the thirteenth lookup at cycle %0d, expected %0d (first beat of the freed row at %0d)",
+                     label, accept_cycle(waiting[6], 1, 0, accepts), expected_take, freed_beat));
+    end
+    wait_cycles(40);
+    order.push_back(waiting[0]);
+    expect_reads({label, " one entry for port 1"}, order, bursts);
+
+    release_all();
+    eco_end();
+    order = {order, waiting[1:7]};
+    expect_reads(label, order, bursts);
+    eco_counters(1, 17);
+  endtask
+
+  // Setting the bit at edge W holds port 1 from the cycle that starts at W + 1, and clearing it
+  // lets port 1 issue in that cycle. Port 0 keeps six entries busy while port 1 sends a hit every
+  // seven cycles, so no row waits for the channel and a hit issued in cycle c has its first beat at
+  // c + 9. Each pass moves the stream by one cycle against the set write.
+  task automatic reserve_write_timing();
+    logic [31:0] keys [$];
+    logic [31:0] busy [$];
+    logic [31:0] hit;
+    string label;
+    int answers;
+    int accepts;
+    int id;
+    int order;
+    int at_edge;
+    int after_edge;
+    bit done;
+    longint set_edge;
+    longint clear_edge;
+    longint queued;
+    longint first;
+    longint first_after;
+    label = "write_timing";
+    eco_begin(label, 0, "order");
+    slice_keys(7, keys);
+    hit = keys[0];
+    busy = keys[1:6];
+    install_resident(hit);
+    hold_rows(busy);
+    send_all(busy, 0);
+    wait_reads(label, 7, eco_bursts, 200);
+    wait_cycles(20);
+    at_edge = 0;
+    after_edge = 0;
+    for (int pass = 0; pass < 7; pass++) begin
+      answers = answer_log.size();
+      accepts = accept_log.size();
+      ctrl_reserve = 1;
+      for (int t = 0; t < 140; t++) begin
+        if (t >= pass && (t - pass) % 7 == 0) begin
+          send(hit, 1);
+        end
+        if (t == 30) begin
+          id = axil_post(1, ADDR_CTRL, ctrl_word(1), 4'hF);
+        end
+        if (t == 90) begin
+          send(hit, 0);
+        end
+        wait_cycles(1);
+      end
+      axil_wait(id, done);
+      set_edge = axil_answered_at[id] - 2;
+      expect_latency($sformatf("%s pass %0d, port 0 while port 1 is held", label, pass), hit, 0, accepts, answers);
+      write_reserve(0, clear_edge);
+      wait_port_idle(label, 1, 2000);
+
+      // port 1 answers come in accept order, since every one is a hit of one slice
+      order = 0;
+      first_after = -1;
+      for (int k = accepts; k < accept_log.size(); k++) begin
+        if (accept_log[k].port != 1) begin
+          continue;
+        end
+        queued = accept_log[k].cycle + 3;
+        first = -1;
+        for (int m = answers, n = 0; m < answer_log.size(); m++) begin
+          if (answer_log[m].port == 1) begin
+            if (n == order) begin
+              first = answer_log[m].first_cycle;
+            end
+            n++;
+          end
+        end
+        order++;
+        at_edge += int'(queued == set_edge);
+        after_edge += int'(queued == set_edge + 1);
+        if (queued <= set_edge && first != queued + 9) begin
+          fail($sformatf("%s pass %0d: port 1 hit queued at %0d, set at edge %0d, first beat at %0d, expected %0d",
+                         label, pass, queued, set_edge, first, queued + 9));
+        end
+        if (queued > set_edge && queued <= clear_edge) begin
+          if (first_after < 0 || first < first_after) begin
+            first_after = first;
+          end
+        end
+      end
+      if (first_after != clear_edge + 10) begin
+        fail($sformatf("%s pass %0d: set at edge %0d, cleared at edge %0d, first beat of a held port 1 hit at %0d, expected %0d",
+                       label, pass, set_edge, clear_edge, first_after, clear_edge + 10));
+      end
+    end
+    $display("%s: %0d port 1 hits queued at the set edge and %0d one cycle later", label, at_edge, after_edge);
+    if (at_edge == 0 || after_edge == 0) begin
+      fail($sformatf("%s: %0d hits queued at the set edge and %0d one cycle later, expected some of each", label,
+                     at_edge, after_edge));
+    end
+    release_all();
+    eco_end();
+    check_counters();
+  endtask
+
+  // A port 1 lookup parked on the hold stays parked after the bit is cleared, until the next install
+  // write or freed entry, although entries are free.
+  task automatic reserve_clear_parked();
+    logic [31:0] keys [$];
+    logic [31:0] p [$];
+    logic [31:0] q;
+    logic [31:0] r;
+    logic [31:0] s;
+    string label;
+    longint clear_edge;
+    label = "clear_parked";
+    eco_begin(label, 1, "answers");
+    slice_keys(8, keys);
+    p = keys[0:4];
+    q = keys[5];
+    r = keys[6];
+    s = keys[7];
+    hold_rows(keys);
+    send_all(p, 0);
+    wait_reads(label, 5, eco_bursts, 200);
+    wait_cycles(10);
+    send(q, 0);
+    wait_cycles(1);
+    send(r, 1);
+    wait_cycles(40);
+    expect_no_read({label, " R parked on the hold"}, r, eco_bursts);
+    write_reserve(0, clear_edge);
+    wait_cycles(60);
+    expect_no_read({label, " bit cleared"}, r, eco_bursts);
+    send(s, 0);
+    wait_cycles(40);
+    expect_no_read({label, " S allocated"}, r, eco_bursts);
+    release_row(p[0]);
+    wait_reads(label, 8, eco_bursts, 200);
+    if (fetch_cycle(r, eco_bursts) <= fill_cycle(p[0], eco_bursts)) begin
+      fail($sformatf("%s: R read at cycle %0d, P1's fill ended at %0d", label, fetch_cycle(r, eco_bursts),
+                     fill_cycle(p[0], eco_bursts)));
+    end
+    release_all();
+    eco_end();
+    eco_counters(0, 8);
+  endtask
+
+  // Both ports send back-to-back lookups of four keys of one set, two of them cached, while port 0
+  // has five and then six other entries busy on long fills. Fills return in allocation order, so the
+  // set's own misses wait for those fills. With six busy, no port 1 lookup is answered before the
+  // first of the six rows.
+  task automatic reserve_one_set();
+    logic [31:0] background [$];
+    logic [31:0] same_set [$];
+    string label;
+    int answers;
+    int set;
+    longint freed;
+    longint port1_first;
+    label = "one_set";
+    eco_begin(label, 1, "answers");
+    slice_keys(12, background);
+    find_keys(1, RESERVE_SLICE, 1);
+    set = key_set(found_keys[0]);
+    find_keys(1, RESERVE_SLICE, 4, set);
+    same_set = found_keys;
+    send(same_set[0], 0);
+    send(same_set[1], 1);
+    drain();
+    foreach (background[i]) begin
+      u_memory.row_latency[key_row(background[i])] = 250;
+    end
+
+    for (int busy = 5; busy <= 6; busy++) begin
+      answers = answer_log.size();
+      for (int i = 0; i < busy; i++) begin
+        send(background[(busy - 5) * 6 + i], 0);
+      end
+      wait_cycles(busy + 8);
+      for (int i = 0; i < 40; i++) begin
+        send(same_set[random_below(4)], 0);
+        send(same_set[random_below(4)], 1);
+      end
+      drain();
+      if (busy == 6) begin
+        freed = answer_at(background[6], 0, answers);
+        port1_first = -1;
+        for (int k = answers; k < answer_log.size(); k++) begin
+          if (answer_log[k].port == 1 && (port1_first < 0 || answer_log[k].first_cycle < port1_first)) begin
+            port1_first = answer_log[k].first_cycle;
+          end
+        end
+        if (port1_first <= freed) begin
+          fail($sformatf("%s: a port 1 lookup answered at %0d, before the first of six busy rows at %0d", label,
+                         port1_first, freed));
+        end
+      end
+    end
+    foreach (background[i]) begin
+      u_memory.row_latency.delete(key_row(background[i]));
+    end
+    eco_end();
+    check_counters();
+  endtask
+
+  // The bit is a clk register: kept by a ctrl_clk reset, cleared by a clk reset, and a write with a
+  // partial strobe leaves it.
+  task automatic reserve_registers();
+    logic [31:0] keys [$];
+    string label;
+    label = "registers";
+    eco_begin(label, 1, "order");
+    slice_keys(7, keys);
+    hold_rows(keys);
+    send_all(keys, 1);
+    wait_reads(label, 6, eco_bursts, 200);
+    axil_write(ADDR_CTRL, 32'h0000_0001, 4'h1);
+    read_expect(ADDR_CTRL, 32'h0000_0005);
+    pulse_reset(0, 1, 0.6);
+    read_expect(ADDR_CTRL, 32'h0000_0005);
+    wait_cycles(40);
+    expect_reads({label, " after a partial write and a ctrl_clk reset"}, keys[0:5], eco_bursts);
+    release_all();
+    eco_end();
+    expect_reads(label, keys, eco_bursts);
+    flush();
+    read_expect(ADDR_CTRL, 32'h0000_0005);
+    pulse_reset(1, 0, 0.35);
+    wait_cycles(4);
+    read_expect(ADDR_CTRL, 32'h0000_0000);
+    wait_initialized();
+  endtask
+
+  // Random traffic on both ports with long fills while the bit is set and cleared every few hundred
+  // cycles. The scoreboard checks every answer.
+  task automatic reserve_toggle_traffic();
+    longint effect;
+    memory_settings(30, 160, 90, 90);
+    set_ready(90);
+    configure_table(1, 1, 2'd1, 48'h0000_0010_0000);
+    configure_table(2, 0, 2'd3, 48'h1000_2000_0000);
+    configure_table(3, 1, 2'd0, 48'h1000_2100_0000);
+    pool_tables = '{1, 2, 3};
+    pool_size = 300;
+    ctrl_reserve = 0;
+    enable_block();
+    for (int i = 0; i < 12; i++) begin
+      send_random(120);
+      wait_cycles(150 + random_below(150));
+      write_reserve(i % 2 == 0, effect);
+    end
+    drain();
+    set_ready(100);
+    check_counters();
+  endtask
+
+  task automatic test_reserve();
+    watchdog_cycles = 80000;
+    reserve_threshold();
+    reserve_write_timing();
+    reserve_clear_parked();
+    reserve_one_set();
+    reserve_registers();
+    reserve_toggle_traffic();
+    check_idle_status();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     cycle_trace = $test$plusargs("cycle_trace");
+    ctrl_reserve = $test$plusargs("reserve");
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = mix64(64'(seed) ^ 64'h5EED);
     u_memory.random_state = mix64(64'(seed) ^ 64'hFAB1);
@@ -3653,6 +4646,8 @@
       "flush": test_flush();
       "errors": test_errors();
       "random": test_random();
+      "reserve": test_reserve();
+      "reserve_cases": test_reserve_cases();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();

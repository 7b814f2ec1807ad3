diff -ruN a/rtl/slice/erc_slice.sv b/rtl/slice/erc_slice.sv
--- a/rtl/slice/erc_slice.sv
+++ b/rtl/slice/erc_slice.sv
@@ -154,7 +154,7 @@
   );
 
   // CONTROL
-  // req0_spare is the reserved control bit and is not read in this revision.
+  // req0_spare carries CTRL.port0_reserve, a level that is valid in every cycle.
   erc_slice_control u_control (
     .clk             (clk),
     .rst_n           (reset_n),
@@ -166,6 +166,7 @@
     .req0_wide       (req0_wide),
     .req0_length     (req0_length),
     .req0_addr       (req0_addr),
+    .req0_spare      (req0_spare),
     .req0_credit     (req0_credit),
     .req1_valid      (req1_valid),
     .req1_hash       (req1_hash),
diff -ruN a/rtl/slice/erc_slice_arbiter.sv b/rtl/slice/erc_slice_arbiter.sv
--- a/rtl/slice/erc_slice_arbiter.sv
+++ b/rtl/slice/erc_slice_arbiter.sv
@@ -60,6 +60,7 @@
   input  logic [1:0]            port1_length,
   input  logic [ROW_ADDR_W-1:0] port1_addr,
   output logic                  port1_grant,
+  input  logic                  port1_hold,     // the table is down to port 0's reserve
 
   // ROW QUEUE SLOTS
   input  logic                  s2_release,
@@ -92,6 +93,7 @@
   logic       lookup_open;
   logic       park_room;
   logic       port_open;
+  logic       port1_request;
   logic       sweep_write;
   logic       lookup_read;
 
@@ -109,8 +111,11 @@
   // brings back its own slot, and a waiter replay always hits.
   assign park_room = ({1'b0, park_count} + 4'(s1_parkable)) < 4'(PARK_DEPTH);
   assign port_open = lookup_open & ~replay_valid & ~parked_released & park_room;
-  assign port0_grant = port_open & port0_valid & (~port1_valid | ~port1_first);
-  assign port1_grant = port_open & port1_valid & (~port0_valid | port1_first);
+
+  // A held port 1 counts as empty, so port 0 never waits for its turn.
+  assign port1_request = port1_valid & ~port1_hold;
+  assign port0_grant = port_open & port0_valid & (~port1_request | ~port1_first);
+  assign port1_grant = port_open & port1_request & (~port0_valid | port1_first);
 
   assign issue = replay_grant | parked_grant | port0_grant | port1_grant;
   assign issue_replay = replay_grant;
@@ -133,7 +138,7 @@
       issue_wide = parked_wide;
       issue_length = parked_length;
       issue_addr = parked_addr;
-    end else if (port0_valid && (!port1_valid || !port1_first)) begin
+    end else if (port0_valid && (!port1_request || !port1_first)) begin
       issue_hash = port0_hash;
       issue_tag = port0_tag;
       issue_port = 1'b0;
diff -ruN a/rtl/slice/erc_slice_control.sv b/rtl/slice/erc_slice_control.sv
--- a/rtl/slice/erc_slice_control.sv
+++ b/rtl/slice/erc_slice_control.sv
@@ -14,6 +14,7 @@
   input  logic                  req0_wide,
   input  logic [1:0]            req0_length,
   input  logic [ROW_ADDR_W-1:0] req0_addr,
+  input  logic                  req0_spare,     // port 0 reserve enable
   output logic                  req0_credit,
 
   // REQUEST PORT 1
@@ -143,6 +144,7 @@
   logic                  replay_last;
   logic                  replay_grant;
   logic                  table_empty;
+  logic                  port1_hold;
   logic                  miss_request;
   logic                  retire;
   logic [1:0]            retire_beats;
@@ -271,6 +273,7 @@
     .port1_length       (port1_length),
     .port1_addr         (port1_addr),
     .port1_grant        (port1_grant),
+    .port1_hold         (port1_hold),
     .s2_release         (s2_release),
     .row_done           (row_done),
     .issue              (issue),
@@ -317,6 +320,7 @@
     .can_merge      (can_merge),
     .set_busy       (set_busy),
     .free_available (free_available),
+    .port1_hold     (port1_hold),
     .merge          (merge),
     .allocate       (allocate),
     .park           (park),
@@ -374,6 +378,8 @@
     .replay_addr     (replay_addr),
     .replay_last     (replay_last),
     .replay_grant    (replay_grant),
+    .reserve_enable  (req0_spare),
+    .port1_hold      (port1_hold),
     .empty           (table_empty)
   );
 
diff -ruN a/rtl/slice/erc_slice_lookup.sv b/rtl/slice/erc_slice_lookup.sv
--- a/rtl/slice/erc_slice_lookup.sv
+++ b/rtl/slice/erc_slice_lookup.sv
@@ -32,6 +32,7 @@
   input  logic                  can_merge,
   input  logic                  set_busy,
   input  logic                  free_available,
+  input  logic                  port1_hold,
   output logic                  merge,
   output logic                  allocate,
   output logic                  park,
@@ -61,6 +62,7 @@
   logic       lookup;
   logic       miss;
   logic       row_write;
+  logic       reserved;
 
   // S1 REGISTER
   always_ff @(posedge clk) begin
@@ -107,11 +109,13 @@
 
   // DECISION
   // The table inputs come from registers, so only the tag compare lies in front of these gates.
+  // A port 1 lookup that finds the table down to port 0's reserve parks instead of allocating.
   assign lookup = s1_valid & ~s1_error;
   assign miss = lookup & ~hit;
+  assign reserved = s1_port & port1_hold;
   assign merge = miss & can_merge;
-  assign allocate = miss & ~set_busy & free_available;
-  assign park = miss & ~can_merge & (set_busy | ~free_available);
+  assign allocate = miss & ~set_busy & free_available & ~reserved;
+  assign park = miss & ~can_merge & (set_busy | ~free_available | reserved);
   assign row_write = s1_valid & (s1_error | hit);
 
   // REPLAY CHECK
diff -ruN a/rtl/slice/erc_slice_miss_table.sv b/rtl/slice/erc_slice_miss_table.sv
--- a/rtl/slice/erc_slice_miss_table.sv
+++ b/rtl/slice/erc_slice_miss_table.sv
@@ -52,6 +52,10 @@
   output logic                  replay_last,
   input  logic                  replay_grant,
 
+  // PORT 0 RESERVE
+  input  logic                  reserve_enable,
+  output logic                  port1_hold,     // busy entries at the reserve threshold
+
   output logic                  empty
 );
 
@@ -59,6 +63,8 @@
   localparam int POINTER_W = INDEX_W + 1;
   localparam int COUNT_W = $clog2(WAITERS + 1);
   localparam int WAITER_W = $clog2(WAITERS);
+  localparam int RESERVE = 2;                       // entries kept for port 0
+  localparam int HOLD_BUSY = ENTRIES - RESERVE;
 
   localparam logic [2:0] FREE = 3'd0;
   localparam logic [2:0] PENDING = 3'd1;
@@ -117,6 +123,10 @@
   logic                 install_pending;
   logic [INDEX_W-1:0]   install_entry;
 
+  logic [POINTER_W-1:0] busy_count;
+  logic [POINTER_W-1:0] kept_count;                 // busy entries not freed this cycle
+  logic                 freed;
+
   function automatic logic [1:0] row_beats(input logic [1:0] length);
     case (length)
       2'd0: return 2'd1;
@@ -346,4 +356,27 @@
     end
   end
 
+  // PORT 0 RESERVE
+  // The hold flag is registered from the count of the next cycle. Only its last mux waits for the
+  // allocate decision, so the S1 loop gains one gate input and S0 a flop output.
+  always_comb begin
+    busy_count = '0;
+    for (int e = 0; e < ENTRIES; e++) begin
+      busy_count = busy_count + POINTER_W'(busy[e]);
+    end
+  end
+
+  assign freed = replay_grant & replay_last;
+  assign kept_count = busy_count - POINTER_W'(freed);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port1_hold <= 1'b0;
+    end else if (allocate) begin
+      port1_hold <= reserve_enable & (kept_count >= POINTER_W'(HOLD_BUSY - 1));
+    end else begin
+      port1_hold <= reserve_enable & (kept_count >= POINTER_W'(HOLD_BUSY));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/erc_control.sv b/rtl/top/erc_control.sv
--- a/rtl/top/erc_control.sv
+++ b/rtl/top/erc_control.sv
@@ -23,6 +23,7 @@
 
   // PIPELINE
   output logic                      ports_open,
+  output logic                      port0_reserve,       // CTRL.port0_reserve to every slice
   input  logic                      lookups_drained,     // input stages, routers and request credits
   input  logic [SLICES-1:0]         slice_idle,
   input  logic [SLICES-1:0]         slice_sweeping,
@@ -116,6 +117,15 @@
     end
   end
 
+  // PORT 0 RESERVE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      port0_reserve <= 1'b0;
+    end else if (ctrl_write) begin
+      port0_reserve <= bus_write_data[2];
+    end
+  end
+
   // DESCRIPTORS
   // Format and base change only while the table is disabled. A write that finds the table
   // disabled may set its enable together with the new format. The stride terms (32, 64, 64 and
@@ -305,7 +315,7 @@
     case (bus_read_address[11:8])
       4'h0: begin
         case (bus_read_address[7:2])
-          6'd0: read_word = {30'd0, 1'b0, enable};
+          6'd0: read_word = {29'd0, port0_reserve, 1'b0, enable};
           6'd1: read_word = {29'd0, flush_busy, initializing, drained};
           6'd2: read_word = {16'd0, 4'(PORTS), 4'(SLICES), 8'(LANES)};
           default: read_word = '0;
diff -ruN a/rtl/top/erc_top.sv b/rtl/top/erc_top.sv
--- a/rtl/top/erc_top.sv
+++ b/rtl/top/erc_top.sv
@@ -130,6 +130,7 @@
   logic                                 ctrl_reset_n;         // ctrl_clk domain, synchronized
 
   logic                                 ports_open;
+  logic                                 port0_reserve;
   logic [15:0]                          desc_enable;
   logic [15:0]                          desc_wide;
   logic [31:0]                          desc_length;
@@ -306,6 +307,7 @@
     .desc_stride_one   (desc_stride_one),
     .desc_stride_two   (desc_stride_two),
     .ports_open        (ports_open),
+    .port0_reserve     (port0_reserve),
     .lookups_drained   (lookup0_empty & lookup1_empty & router0_drained & router1_drained),
     .slice_idle        (strip_idle),
     .slice_sweeping    (strip_sweeping),
@@ -526,7 +528,7 @@
     .req0_wide   (req0_wide[0]),
     .req0_length (req0_length[0]),
     .req0_addr   (req0_addr[0]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[0]),
     .req1_valid  (req1_valid[0]),
     .req1_hash   (req1_hash[0]),
@@ -573,7 +575,7 @@
     .req0_wide   (req0_wide[1]),
     .req0_length (req0_length[1]),
     .req0_addr   (req0_addr[1]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[1]),
     .req1_valid  (req1_valid[1]),
     .req1_hash   (req1_hash[1]),
@@ -620,7 +622,7 @@
     .req0_wide   (req0_wide[2]),
     .req0_length (req0_length[2]),
     .req0_addr   (req0_addr[2]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[2]),
     .req1_valid  (req1_valid[2]),
     .req1_hash   (req1_hash[2]),
@@ -667,7 +669,7 @@
     .req0_wide   (req0_wide[3]),
     .req0_length (req0_length[3]),
     .req0_addr   (req0_addr[3]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[3]),
     .req1_valid  (req1_valid[3]),
     .req1_hash   (req1_hash[3]),
@@ -714,7 +716,7 @@
     .req0_wide   (req0_wide[4]),
     .req0_length (req0_length[4]),
     .req0_addr   (req0_addr[4]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[4]),
     .req1_valid  (req1_valid[4]),
     .req1_hash   (req1_hash[4]),
@@ -761,7 +763,7 @@
     .req0_wide   (req0_wide[5]),
     .req0_length (req0_length[5]),
     .req0_addr   (req0_addr[5]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[5]),
     .req1_valid  (req1_valid[5]),
     .req1_hash   (req1_hash[5]),
@@ -808,7 +810,7 @@
     .req0_wide   (req0_wide[6]),
     .req0_length (req0_length[6]),
     .req0_addr   (req0_addr[6]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[6]),
     .req1_valid  (req1_valid[6]),
     .req1_hash   (req1_hash[6]),
@@ -855,7 +857,7 @@
     .req0_wide   (req0_wide[7]),
     .req0_length (req0_length[7]),
     .req0_addr   (req0_addr[7]),
-    .req0_spare  (1'b0),
+    .req0_spare  (port0_reserve),
     .req0_credit (req0_credit[7]),
     .req1_valid  (req1_valid[7]),
     .req1_hash   (req1_hash[7]),

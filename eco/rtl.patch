diff -ruN a/rtl/fdb_regfile.sv b/rtl/fdb_regfile.sv
--- a/rtl/fdb_regfile.sv
+++ b/rtl/fdb_regfile.sv
@@ -91,10 +91,12 @@
   localparam logic [15:0] A_RESULT_LO   = 16'h0056;
   localparam logic [15:0] A_RESULT_HI   = 16'h0057;
   localparam logic [15:0] A_RESULT_DATA = 16'h0058;
+  localparam logic [15:0] A_WAY_COUNT   = 16'h00A0;
 
   localparam logic [31:0] ID_VALUE      = 32'h4644_4201;
   localparam logic [63:0] GOLDEN        = 64'h9E37_79B9_7F4A_7C15;
   localparam logic [11:0] CSR_JRN_FLAG  = 12'h005;
+  localparam logic [11:0] CSR_COUNT     = 12'h006;
   localparam logic [2:0]  BAD_OPERATION = 3'd7;
 
   // ==========================================================================
@@ -105,6 +107,7 @@
   logic       is_seed_stage;
   logic       is_seed_active;
   logic       is_jrn;
+  logic       is_count;
   logic       is_window;
   logic       is_commit;
   logic       is_go;
@@ -116,6 +119,7 @@
   assign is_seed_stage  = acc_addr[15:4] == 12'h002;
   assign is_seed_active = (acc_addr[15:4] == 12'h003) && !acc_we;
   assign is_jrn         = acc_addr[15:5] == 11'h004;
+  assign is_count       = (acc_addr[15:3] == A_WAY_COUNT[15:3]) && !acc_we;
   assign is_window      = (acc_addr[15:13] == 3'b100) && !acc_we;
   assign is_commit      = (acc_addr == A_SEED_COMMIT) && acc_we;
   assign is_go          = (acc_addr == A_CMD_GO) && acc_we;
@@ -129,6 +133,8 @@
       target_way = acc_addr[3:1];
     else if (is_jrn)
       target_way = acc_addr[4:2];
+    else if (is_count)
+      target_way = acc_addr[2:0];
     else
       target_way = acc_addr[12:10];
   end
@@ -197,7 +203,7 @@
 
   always_ff @(posedge clk) begin
     start_status <= is_status;
-    start_csr    <= is_seed_active || is_window || (is_jrn && (!acc_we || jrn_writable));
+    start_csr    <= is_seed_active || is_window || is_count || (is_jrn && (!acc_we || jrn_writable));
     start_commit <= is_commit;
     start_go     <= is_go && go_valid;
     start_target <= 8'(1) << target_way;
@@ -286,6 +292,8 @@
         csr_addr <= {11'd0, acc_addr[0]};
       else if (is_jrn)
         csr_addr <= 12'h002 + {10'd0, acc_addr[1:0]};
+      else if (is_count)
+        csr_addr <= CSR_COUNT;
       else
         csr_addr <= {2'b01, acc_addr[9:0]};
     end
diff -ruN a/rtl/way/fdb_way.sv b/rtl/way/fdb_way.sv
--- a/rtl/way/fdb_way.sv
+++ b/rtl/way/fdb_way.sv
@@ -119,7 +119,7 @@
   logic [15:0] jrn_tail;
   logic [31:0] jrn_drops;
   logic        jrn_flag;
-  logic [10:0] count;
+  logic [11:0] count;
   logic        tail_we;
   logic [15:0] tail_wdata;
   logic        flag_clr;
diff -ruN a/rtl/way/fdb_way_csr.sv b/rtl/way/fdb_way_csr.sv
--- a/rtl/way/fdb_way_csr.sv
+++ b/rtl/way/fdb_way_csr.sv
@@ -20,7 +20,7 @@
   input  logic [15:0]  jrn_tail,
   input  logic [31:0]  jrn_drops,
   input  logic         jrn_flag,
-  input  logic [10:0]  count,
+  input  logic [11:0]  count,
   output logic         tail_we,
   output logic [15:0]  tail_wdata,
   output logic         flag_clr,
@@ -150,7 +150,7 @@
         A_JRN_TAIL:  read_value = {16'd0, jrn_tail};
         A_JRN_DROPS: read_value = jrn_drops;
         A_JRN_FLAG:  read_value = {31'd0, jrn_flag};
-        A_COUNT:     read_value = {21'd0, count};
+        A_COUNT:     read_value = {20'd0, count};
         default:     read_value = 32'd0;
       endcase
     end
diff -ruN a/rtl/way/fdb_way_write.sv b/rtl/way/fdb_way_write.sv
--- a/rtl/way/fdb_way_write.sv
+++ b/rtl/way/fdb_way_write.sv
@@ -51,7 +51,7 @@
   output logic         rec_valid,
   output logic [127:0] rec,
 
-  output logic [10:0]  count,
+  output logic [11:0]  count,
 
   output logic [1:0]   w0_jid,
   output logic [1:0]   w1_jid
@@ -211,14 +211,14 @@
     if (!rst_n) begin
       count_up   <= 1'b0;
       count_down <= 1'b0;
-      count      <= 11'd0;
+      count      <= 12'd0;
     end else begin
       count_up   <= tbl_we && (op == OP_ENTRY) && !was_valid;
       count_down <= tbl_we && (op == OP_CLEAR) && was_valid;
       if (count_up)
-        count <= count + 11'd1;
+        count <= count + 12'd1;
       else if (count_down)
-        count <= count - 11'd1;
+        count <= count - 12'd1;
     end
   end
 

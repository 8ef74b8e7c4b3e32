diff --git a/designs/chip.json b/designs/chip.json
index 44c18d2..ea317a7 100644
--- a/designs/chip.json
+++ b/designs/chip.json
@@ -13,6 +13,7 @@
     "rtl/common/ppmrx_sram_1p.sv",
     "rtl/common/ppmrx_sram_2p.sv",
     "rtl/common/ppmrx_sync.sv",
+    "rtl/common/ppmrx_revision.sv",
     "rtl/lane/ppmrx_lane_settings.sv",
     "rtl/lane/ppmrx_lane_binner.sv",
     "rtl/lane/ppmrx_lane_writer.sv",
diff --git a/rtl/chip/ppmrx_core.sv b/rtl/chip/ppmrx_core.sv
index 381fc3e..f92b1c1 100644
--- a/rtl/chip/ppmrx_core.sv
+++ b/rtl/chip/ppmrx_core.sv
@@ -46,6 +46,7 @@ module ppmrx_core (
   logic [3:0]  cfg_kp;
   logic [3:0]  cfg_ki;
   logic [3:0]  cfg_freeze;
+  logic [3:0]  lane_enable;
   logic [3:0]  cfg_slip_req;
   logic [5:0]  cfg_slip;
   logic [3:0]  diag_req;
@@ -284,6 +285,7 @@ module ppmrx_core (
     .dec_k(dec_k),
     .dec_erased(dec_erased),
     .dec_seq(dec_seq),
+    .lane_enable(lane_enable),
     .dec_ready(dec_ready),
     .record_valid(record_valid),
     .record(record)
@@ -349,6 +351,7 @@ module ppmrx_core (
     .cfg_kp(cfg_kp),
     .cfg_ki(cfg_ki),
     .cfg_freeze(cfg_freeze),
+    .lane_enable(lane_enable),
     .cfg_slip_req(cfg_slip_req),
     .cfg_slip(cfg_slip),
     .diag_req(diag_req),
diff --git a/rtl/chip/ppmrx_demapper.sv b/rtl/chip/ppmrx_demapper.sv
index 8f41ee6..992b1f6 100644
--- a/rtl/chip/ppmrx_demapper.sv
+++ b/rtl/chip/ppmrx_demapper.sv
@@ -8,6 +8,7 @@ module ppmrx_demapper (
   input  logic [3:0][2:0]  dec_k,
   input  logic [3:0]       dec_erased,
   input  logic [3:0][1:0]  dec_seq,
+  input  logic [3:0]       lane_enable,
   output logic [3:0]       dec_ready,
   output logic             record_valid,
   output logic [31:0]      record
@@ -235,7 +236,8 @@ module ppmrx_demapper (
       if (term_valid) begin
         sum <= sum_next;
       end
-      record_valid <= term_valid && term_last;
+      // a lane whose enable is clear gets no record for its decision
+      record_valid <= term_valid && term_last && lane_enable[term_lane];
       if (term_valid && term_last) begin
         record <= {term_lane, term_erased, term_seq, sum_next};
       end
diff --git a/rtl/chip/ppmrx_regfile.sv b/rtl/chip/ppmrx_regfile.sv
index c3e89b9..6767efe 100644
--- a/rtl/chip/ppmrx_regfile.sv
+++ b/rtl/chip/ppmrx_regfile.sv
@@ -18,6 +18,7 @@ module ppmrx_regfile
   output logic [3:0]       cfg_kp,
   output logic [3:0]       cfg_ki,
   output logic [3:0]       cfg_freeze,
+  output logic [3:0]       lane_enable,
   output logic [3:0]       cfg_slip_req,
   output logic [5:0]       cfg_slip,
   output logic [3:0]       diag_req,
@@ -54,6 +55,8 @@ module ppmrx_regfile
   localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h0007;
   localparam logic [14:0] ADDR_FE_CONFIG = 15'h0008;
   localparam logic [14:0] ADDR_FIFO_LEVEL = 15'h0009;
+  localparam logic [14:0] ADDR_LANE_ENABLE = 15'h000A;
+  localparam logic [14:0] ADDR_REVISION = 15'h000B;
 
   localparam logic [3:0] LANE_STATUS = 4'h0;
   localparam logic [3:0] LANE_SYMBOL = 4'h1;
@@ -112,6 +115,13 @@ module ppmrx_regfile
   logic [2:0]  outcome;
   logic        accepted_write;
   logic [31:0] read_value;
+  logic [15:0] revision;
+
+  // The release number comes from one tie cell a bit, so that a change of
+  // the metal layers alone can alter it.
+  ppmrx_revision #(.VALUE(REVISION)) u_revision (
+    .value(revision)
+  );
 
   // synchronize the request toggle
   ppmrx_sync u_request_sync (
@@ -147,7 +157,8 @@ module ppmrx_regfile
     end else begin
       window_done_q <= stat_window_done;
       nco_load_q <= stat_nco_load;
-      dec_lost_q <= stat_dec_lost;
+      // a lane whose enable is clear raises no lost-decision event
+      dec_lost_q <= stat_dec_lost & lane_enable;
       slip_done_q <= stat_slip_done;
       slip_pending_q <= stat_slip_pending;
       frozen_q <= stat_frozen;
@@ -157,7 +168,7 @@ module ppmrx_regfile
   // decode the access
   assign config_busy = fe_config_busy || fe_config_start;
   assign slip_pending = slip_pending_q | slip_sent;
-  assign is_chip_register = access_addr <= ADDR_FIFO_LEVEL;
+  assign is_chip_register = access_addr <= ADDR_REVISION;
   assign lane_block = access_addr[6:4];
   assign lane_offset = access_addr[3:0];
   assign lane = lane_block[1:0] - 2'd1;
@@ -213,6 +224,8 @@ module ppmrx_regfile
         ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
         ADDR_FE_CONFIG: read_value = {16'd0, fe_config};
         ADDR_FIFO_LEVEL: read_value = {23'd0, fifo_level};
+        ADDR_LANE_ENABLE: read_value = {28'd0, lane_enable};
+        ADDR_REVISION: read_value = {16'd0, revision};
         default: read_value = '0;
       endcase
     end
@@ -289,6 +302,7 @@ module ppmrx_regfile
       cfg_kp <= 4'(KP_RESET);
       cfg_ki <= 4'(KI_RESET);
       cfg_freeze <= '0;
+      lane_enable <= LANE_ENABLE_RESET;
       irq_enable <= 5'h1F;
       fe_config <= FE_CONFIG_RESET;
       fe_config_start <= 1'b0;
@@ -309,6 +323,7 @@ module ppmrx_regfile
             cfg_ki <= access_wdata[11:8];
           end
           ADDR_FREEZE: cfg_freeze <= access_wdata[3:0];
+          ADDR_LANE_ENABLE: lane_enable <= access_wdata[3:0];
           ADDR_IRQ_ENABLE: irq_enable <= access_wdata[4:0];
           ADDR_FE_CONFIG: begin
             fe_config <= access_wdata[15:0];
diff --git a/rtl/common/ppmrx_pkg.sv b/rtl/common/ppmrx_pkg.sv
index cd5cda6..54b2fc3 100644
--- a/rtl/common/ppmrx_pkg.sv
+++ b/rtl/common/ppmrx_pkg.sv
@@ -19,6 +19,9 @@ package ppmrx_pkg;
   localparam int FREQ_SPAN = 1 << 21;
 
   localparam logic [31:0] CHIP_ID = 32'h50504D31;
+  // release 1.1: major in [15:8], minor in [7:0]
+  localparam logic [15:0] REVISION = 16'h0101;
+  localparam logic [3:0] LANE_ENABLE_RESET = 4'hF;
   localparam logic [15:0] FE_CONFIG_RESET = 16'h00F0;
 
 endpackage
diff --git a/rtl/common/ppmrx_revision.sv b/rtl/common/ppmrx_revision.sv
new file mode 100644
index 0000000..44cd843
--- /dev/null
+++ b/rtl/common/ppmrx_revision.sv
@@ -0,0 +1,21 @@
+// Release number from tie cells, one a bit
+
+module ppmrx_revision #(
+  parameter logic [15:0] VALUE = 16'h0000
+) (
+  output logic [15:0] value
+);
+
+  for (genvar i = 0; i < 16; i++) begin : g_bit
+    if (VALUE[i]) begin : g_one
+      sg13g2_tiehi u_tie (
+        .L_HI(value[i])
+      );
+    end else begin : g_zero
+      sg13g2_tielo u_tie (
+        .L_LO(value[i])
+      );
+    end
+  end
+
+endmodule
diff --git a/tb/chip/files.f b/tb/chip/files.f
index e021db2..7bacf93 100644
--- a/tb/chip/files.f
+++ b/tb/chip/files.f
@@ -19,6 +19,7 @@ rtl/common/ppmrx_reset_sync.sv
 rtl/common/ppmrx_sram_1p.sv
 rtl/common/ppmrx_sram_2p.sv
 rtl/common/ppmrx_sync.sv
+rtl/common/ppmrx_revision.sv
 rtl/lane/ppmrx_lane_settings.sv
 rtl/lane/ppmrx_lane_binner.sv
 rtl/lane/ppmrx_lane_writer.sv

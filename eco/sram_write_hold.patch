SRAM write enables held low in scan mode

--- a/rtl/hcal_tpg.sv
+++ b/rtl/hcal_tpg.sv
@@ -381,6 +381,7 @@
   );
 
   tpg_hist_ram u_history_low (
+    .scan_mode     (scan_mode),
     .write_clk     (clk_core),
     .write_enable  (history_write),
     .write_address (history_pointer),
@@ -392,6 +393,7 @@
   );
 
   tpg_hist_ram u_history_high (
+    .scan_mode     (scan_mode),
     .write_clk     (clk_core),
     .write_enable  (history_write),
     .write_address (history_pointer),
--- a/rtl/ihp/tpg_coef_ram.sv
+++ b/rtl/ihp/tpg_coef_ram.sv
@@ -3,6 +3,7 @@
 module tpg_coef_ram (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        scan_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -11,13 +12,18 @@
 );
 
   logic [63:0] macro_data;
+  logic        macro_write;
   logic        accessed;
   logic        capture_clk;
 
+  // Hold the write enable low in scan mode. A_REN stays on the ungated
+  // write, so a write cycle in scan mode neither writes nor reads.
+  assign macro_write = write & ~scan_mode;
+
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
-    .A_WEN       (write),
+    .A_WEN       (macro_write),
     .A_REN       (~write),
     .A_ADDR      (address),
     .A_DIN       (write_data),
--- a/rtl/ihp/tpg_hist_ram.sv
+++ b/rtl/ihp/tpg_hist_ram.sv
@@ -1,6 +1,7 @@
 // History memory, 512 x 32
 
 module tpg_hist_ram (
+  input  logic        scan_mode,
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
@@ -13,12 +14,16 @@
 
   logic [31:0] macro_data;
   logic [31:0] unused_write_port;
+  logic        macro_write;
+
+  // Hold the write enable low in scan mode
+  assign macro_write = write_enable & ~scan_mode;
 
   // Write on port A, read on port B
   RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
     .A_CLK       (write_clk),
     .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
+    .A_WEN       (macro_write),
     .A_REN       (1'b0),
     .A_ADDR      (write_address),
     .A_DIN       (write_data),
--- a/rtl/sky130/tpg_coef_ram.sv
+++ b/rtl/sky130/tpg_coef_ram.sv
@@ -3,6 +3,7 @@
 module tpg_coef_ram (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        scan_mode,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -11,15 +12,19 @@
 );
 
   logic [63:0] macro_data;
+  logic        macro_write;
   logic        accessed;
   logic        capture_clk;
 
+  // Hold the write enable low in scan mode
+  assign macro_write = write & ~scan_mode;
+
   // Two 32-bit halves on the read-write port. The macro gives its data after
   // the falling edge, so the capture at the next rising edge matches IHP.
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
     .clk0   (clk),
     .csb0   (~enable),
-    .web0   (~write),
+    .web0   (~macro_write),
     .wmask0 (4'b1111),
     .addr0  (address),
     .din0   (write_data[31:0]),
@@ -33,7 +38,7 @@
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
     .clk0   (clk),
     .csb0   (~enable),
-    .web0   (~write),
+    .web0   (~macro_write),
     .wmask0 (4'b1111),
     .addr0  (address),
     .din0   (write_data[63:32]),
--- a/rtl/sky130/tpg_hist_ram.sv
+++ b/rtl/sky130/tpg_hist_ram.sv
@@ -1,6 +1,7 @@
 // History memory, 512 x 32
 
 module tpg_hist_ram (
+  input  logic        scan_mode,
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [8:0]  write_address,
@@ -14,11 +15,11 @@
   logic [31:0] macro_data;
   logic [31:0] unused_write_port;
 
-  // Write on port 0, read on port 1
+  // Write on port 0, read on port 1. Port 0 reads instead in scan mode.
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
     .clk0   (write_clk),
     .csb0   (!write_enable),
-    .web0   (1'b0),
+    .web0   (scan_mode),
     .wmask0 (4'hF),
     .addr0  (write_address),
     .din0   (write_data),
--- a/rtl/tpg_channel.sv
+++ b/rtl/tpg_channel.sv
@@ -6,6 +6,7 @@
   input  logic                        clk_core,
   input  logic                        rst_n,
   input  logic                        scan_en,
+  input  logic                        scan_mode,
 
   // sample from the west-edge register
   input  logic [CODE_W-1:0]           code,
@@ -111,6 +112,7 @@
   tpg_coef_ram u_coef_ram (
     .clk        (clk_core),
     .scan_en    (scan_en),
+    .scan_mode  (scan_mode),
     .enable     (ram_enable),
     .write      (ram_write),
     .address    (ram_address),
--- a/rtl/tpg_tower.sv
+++ b/rtl/tpg_tower.sv
@@ -36,10 +36,8 @@
 
   // scan
   input  logic                         scan_en,
-  // The scan_mode pin is kept for the frozen pin-out. Nothing in the
-  // partition reads it, because every clock gate takes scan_en.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                         scan_mode,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [TOWER_CHAINS-1:0]      scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [TOWER_CHAINS-1:0]      scan_out
@@ -150,6 +148,7 @@
       .clk_core        (clk_core),
       .rst_n           (rst_n),
       .scan_en         (scan_en),
+      .scan_mode       (scan_mode),
       .code            (code[CODE_W*depth +: CODE_W]),
       .capid           (capid[CAPID_W*depth +: CAPID_W]),
       .start           (start),

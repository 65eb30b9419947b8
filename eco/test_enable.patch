Clock gates' test enable from scan_en

--- a/rtl/hcal_tpg.sv
+++ b/rtl/hcal_tpg.sv
@@ -293,7 +293,7 @@
   tpg_tower_result u_result0 (
     .clk                (clk_core),
     .rst_n              (core_reset_n),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .fit_valid          (fit_valid[0]),
     .fit_amp            (fit_amp[0]),
     .fit_time           (fit_time[0]),
@@ -309,7 +309,7 @@
   tpg_tower_result u_result1 (
     .clk                (clk_core),
     .rst_n              (core_reset_n),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .fit_valid          (fit_valid[1]),
     .fit_amp            (fit_amp[1]),
     .fit_time           (fit_time[1]),
@@ -325,7 +325,7 @@
   tpg_tower_result u_result2 (
     .clk                (clk_core),
     .rst_n              (core_reset_n),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .fit_valid          (fit_valid[2]),
     .fit_amp            (fit_amp[2]),
     .fit_time           (fit_time[2]),
@@ -341,7 +341,7 @@
   tpg_tower_result u_result3 (
     .clk                (clk_core),
     .rst_n              (core_reset_n),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .fit_valid          (fit_valid[3]),
     .fit_amp            (fit_amp[3]),
     .fit_time           (fit_time[3]),
@@ -358,7 +358,7 @@
   tpg_primitive u_primitive (
     .clk                (clk_core),
     .rst_n              (core_reset_n),
-    .scan_mode          (scan_mode),
+    .scan_en            (scan_en),
     .result_valid       (result_valid),
     .result_positive    (result_positive),
     .result_energy      (result_energy),
@@ -434,7 +434,7 @@
   tpg_ahb_slave u_ahb_slave (
     .clk            (clk_ahb),
     .rst_n          (ahb_reset_n),
-    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
     .core_reset_n   (core_released_n),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
@@ -458,7 +458,7 @@
   tpg_config_core u_config_core (
     .clk                     (clk_core),
     .rst_n                   (core_reset_n),
-    .scan_mode               (scan_mode),
+    .scan_en                 (scan_en),
     .request                 (request),
     .held_address            (held_address),
     .held_write              (held_write),
--- a/rtl/ihp/tpg_coef_ram.sv
+++ b/rtl/ihp/tpg_coef_ram.sv
@@ -2,7 +2,7 @@
 
 module tpg_coef_ram (
   input  logic        clk,
-  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -43,7 +43,7 @@
   tpg_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (accessed),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (capture_clk)
   );
 
--- a/rtl/sky130/tpg_coef_ram.sv
+++ b/rtl/sky130/tpg_coef_ram.sv
@@ -2,7 +2,7 @@
 
 module tpg_coef_ram (
   input  logic        clk,
-  input  logic        scan_mode,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -53,7 +53,7 @@
   tpg_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (accessed),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (capture_clk)
   );
 
--- a/rtl/tpg_ahb_slave.sv
+++ b/rtl/tpg_ahb_slave.sv
@@ -5,7 +5,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        scan_mode,
+  input  logic        scan_en,
 
   // synchronized core reset, core domain
   input  logic        core_reset_n,
@@ -93,14 +93,14 @@
   tpg_clock_gate u_address_gate (
     .clk         (clk),
     .enable      (address_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (address_clock)
   );
 
   tpg_clock_gate u_data_gate (
     .clk         (clk),
     .enable      (data_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (data_clock)
   );
 
--- a/rtl/tpg_channel.sv
+++ b/rtl/tpg_channel.sv
@@ -5,7 +5,7 @@
 (
   input  logic                        clk_core,
   input  logic                        rst_n,
-  input  logic                        scan_mode,
+  input  logic                        scan_en,
 
   // sample from the west-edge register
   input  logic [CODE_W-1:0]           code,
@@ -73,7 +73,7 @@
   // Calibrate the samples
   tpg_linearize u_linearize (
     .clk_core  (clk_core),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .code      (code),
     .capid     (capid),
     .pedestal  (pedestal),
@@ -90,7 +90,7 @@
   tpg_sram_schedule u_schedule (
     .clk_core        (clk_core),
     .rst_n           (rst_n),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .first_read      (start),
     .bank            (bank),
     .pileup_class    (pileup_class),
@@ -110,7 +110,7 @@
 
   tpg_coef_ram u_coef_ram (
     .clk        (clk_core),
-    .scan_mode  (scan_mode),
+    .scan_en    (scan_en),
     .enable     (ram_enable),
     .write      (ram_write),
     .address    (ram_address),
@@ -133,7 +133,7 @@
   tpg_clock_gate u_read_word_gate (
     .clk         (clk_core),
     .enable      (coef_done | coef_clear | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (read_word_clk)
   );
 
@@ -154,7 +154,7 @@
   tpg_fit u_fit (
     .clk_core       (clk_core),
     .rst_n          (rst_n),
-    .scan_mode      (scan_mode),
+    .scan_en        (scan_en),
     .history        (history),
     .word           (ram_read_data),
     .first          (stage[3]),
@@ -212,7 +212,7 @@
   tpg_clock_gate u_result_gate (
     .clk         (clk_core),
     .enable      (stage[10] | stage[11] | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
 
--- a/rtl/tpg_config_core.sv
+++ b/rtl/tpg_config_core.sv
@@ -5,7 +5,7 @@
 (
   input  logic                         clk,
   input  logic                         rst_n,
-  input  logic                         scan_mode,
+  input  logic                         scan_en,
 
   // request from the AHB slave, with held address and data
   input  logic                         request,
@@ -121,7 +121,7 @@
   tpg_clock_gate u_access_gate (
     .clk         (clk),
     .enable      (accept),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (access_clock)
   );
 
@@ -178,35 +178,35 @@
   tpg_clock_gate u_relock_gate (
     .clk         (clk),
     .enable      (relock_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (relock_clock)
   );
 
   tpg_clock_gate u_flag_energy_gate (
     .clk         (clk),
     .enable      (flag_energy_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (flag_energy_clock)
   );
 
   tpg_clock_gate u_flag_time_gate (
     .clk         (clk),
     .enable      (flag_time_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (flag_time_clock)
   );
 
   tpg_clock_gate u_ro_offset_gate (
     .clk         (clk),
     .enable      (ro_offset_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (ro_offset_clock)
   );
 
   tpg_clock_gate u_ro_window_gate (
     .clk         (clk),
     .enable      (ro_window_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (ro_window_clock)
   );
 
@@ -265,7 +265,7 @@
   tpg_clock_gate u_response_gate (
     .clk         (clk),
     .enable      (finish),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (response_clock)
   );
 
--- a/rtl/tpg_config_register.sv
+++ b/rtl/tpg_config_register.sv
@@ -6,7 +6,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             scan_mode,
+  input  logic             scan_en,
   input  logic             write,
   input  logic [WIDTH-1:0] data,
   output logic [WIDTH-1:0] value
@@ -22,7 +22,7 @@
   tpg_clock_gate u_gate (
     .clk         (clk),
     .enable      (open),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
 
--- a/rtl/tpg_fit.sv
+++ b/rtl/tpg_fit.sv
@@ -5,7 +5,7 @@
 (
   input  logic                            clk_core,
   input  logic                            rst_n,
-  input  logic                            scan_mode,
+  input  logic                            scan_en,
   input  logic [3:0][SAMPLE_W-1:0]        history,
   input  logic [COEF_DATA_W-1:0]          word,
   input  logic                            first,
@@ -68,28 +68,28 @@
   tpg_clock_gate u_weigh_gate (
     .clk         (clk_core),
     .enable      (first | second),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (weigh_clk)
   );
 
   tpg_clock_gate u_finish_gate (
     .clk         (clk_core),
     .enable      (first_result | second_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (finish_clk)
   );
 
   tpg_clock_gate u_first_kept_gate (
     .clk         (clk_core),
     .enable      (first_load | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (first_kept_clk)
   );
 
   tpg_clock_gate u_second_kept_gate (
     .clk         (clk_core),
     .enable      (second_load | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (second_kept_clk)
   );
 
--- a/rtl/tpg_linearize.sv
+++ b/rtl/tpg_linearize.sv
@@ -4,7 +4,7 @@
   import tpg_pkg::*;
 (
   input  logic                        clk_core,
-  input  logic                        scan_mode,
+  input  logic                        scan_en,
   input  logic [CODE_W-1:0]           code,
   input  logic [CAPID_W-1:0]          capid,
   input  logic [3:0][9:0]             pedestal,
@@ -31,21 +31,21 @@
   tpg_clock_gate u_move_gate (
     .clk         (clk_core),
     .enable      (move),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (move_clk)
   );
 
   tpg_clock_gate u_subtract_gate (
     .clk         (clk_core),
     .enable      (subtract),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (subtract_clk)
   );
 
   tpg_clock_gate u_shift_gate (
     .clk         (clk_core),
     .enable      (shift),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (shift_clk)
   );
 
--- a/rtl/tpg_pileup.sv
+++ b/rtl/tpg_pileup.sv
@@ -4,7 +4,7 @@
   import tpg_pkg::*;
 (
   input  logic                             clk_core,
-  input  logic                             scan_mode,
+  input  logic                             scan_en,
   input  logic [DEPTHS-1:0][SAMPLE_W-1:0]  charge,
   input  logic                             charge_valid,
   input  logic                             charge_load,
@@ -34,7 +34,7 @@
   tpg_clock_gate u_total_gate (
     .clk         (clk_core),
     .enable      (charge_load),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (total_clk)
   );
 
--- a/rtl/tpg_primitive.sv
+++ b/rtl/tpg_primitive.sv
@@ -5,7 +5,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
-  input  logic                     scan_mode,
+  input  logic                     scan_en,
 
   // E24 tower results
   input  logic [TOWERS-1:0]        result_valid,
@@ -56,7 +56,7 @@
   tpg_clock_gate u_word_gate (
     .clk         (clk),
     .enable      (word_valid | prim_valid | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (word_clk)
   );
 
--- a/rtl/tpg_reciprocal.sv
+++ b/rtl/tpg_reciprocal.sv
@@ -2,7 +2,7 @@
 
 module tpg_reciprocal (
   input  logic        clk,
-  input  logic        scan_mode,
+  input  logic        scan_en,
 
   // stage enables, E21 to E23
   input  logic        load_log,
@@ -95,21 +95,21 @@
   tpg_clock_gate u_log_gate (
     .clk         (clk),
     .enable      (load_log),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (log_clk)
   );
 
   tpg_clock_gate u_index_gate (
     .clk         (clk),
     .enable      (load_index),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (index_clk)
   );
 
   tpg_clock_gate u_reciprocal_gate (
     .clk         (clk),
     .enable      (load_reciprocal),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (reciprocal_clk)
   );
 
--- a/rtl/tpg_sram_schedule.sv
+++ b/rtl/tpg_sram_schedule.sv
@@ -5,7 +5,7 @@
 (
   input  logic                    clk_core,
   input  logic                    rst_n,
-  input  logic                    scan_mode,
+  input  logic                    scan_en,
   input  logic                    first_read,
   input  logic                    bank,
   input  logic [1:0]              pileup_class,
@@ -70,7 +70,7 @@
   tpg_clock_gate u_address_gate (
     .clk         (clk_core),
     .enable      (first_read | second_read | grant),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (address_clk)
   );
 
--- a/rtl/tpg_tower.sv
+++ b/rtl/tpg_tower.sv
@@ -35,8 +35,10 @@
   output logic [TIME_W*DEPTHS-1:0]     fit_time,
 
   // scan
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                         scan_en,
+  // The scan_mode pin is kept for the frozen pin-out. Nothing in the
+  // partition reads it, because every clock gate takes scan_en.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                         scan_mode,
   input  logic [TOWER_CHAINS-1:0]      scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -76,7 +78,7 @@
   tpg_clock_gate u_sample_gate (
     .clk         (clk_core),
     .enable      (frame_start),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (sample_clk)
   );
 
@@ -104,7 +106,7 @@
   // Pileup class from the tower's charge
   tpg_pileup u_pileup (
     .clk_core     (clk_core),
-    .scan_mode    (scan_mode),
+    .scan_en      (scan_en),
     .charge       (previous_charge),
     .charge_valid (charge_valid),
     .charge_load  (charge_load),
@@ -118,7 +120,7 @@
   tpg_tower_config u_config (
     .clk_core          (clk_core),
     .rst_n             (rst_n),
-    .scan_mode         (scan_mode),
+    .scan_en           (scan_en),
     .cfg_req           (cfg_req),
     .cfg_write         (cfg_write),
     .cfg_addr          (cfg_addr),
@@ -147,7 +149,7 @@
     tpg_channel u_channel (
       .clk_core        (clk_core),
       .rst_n           (rst_n),
-      .scan_mode       (scan_mode),
+      .scan_en         (scan_en),
       .code            (code[CODE_W*depth +: CODE_W]),
       .capid           (capid[CAPID_W*depth +: CAPID_W]),
       .start           (start),
@@ -176,7 +178,7 @@
   tpg_clock_gate u_fit_gate (
     .clk         (clk_core),
     .enable      (fit_load | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (fit_clk)
   );
 
--- a/rtl/tpg_tower_config.sv
+++ b/rtl/tpg_tower_config.sv
@@ -5,7 +5,7 @@
 (
   input  logic                                  clk_core,
   input  logic                                  rst_n,
-  input  logic                                  scan_mode,
+  input  logic                                  scan_en,
 
   // requests from the top
   input  logic                                  cfg_req,
@@ -71,7 +71,7 @@
   ) u_request (
     .clk       (clk_core),
     .rst_n     (rst_n),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .write     (cfg_req),
     .data      ({cfg_write, cfg_addr, cfg_wdata}),
     .value     ({write, address, write_data})
@@ -100,7 +100,7 @@
   ) u_threshold1 (
     .clk       (clk_core),
     .rst_n     (rst_n),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .write     (register_write && tower_hit && address[3:2] == 2'd0),
     .data      (write_data[15:0]),
     .value     (pileup_threshold1)
@@ -112,7 +112,7 @@
   ) u_threshold2 (
     .clk       (clk_core),
     .rst_n     (rst_n),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .write     (register_write && tower_hit && address[3:2] == 2'd1),
     .data      (write_data[15:0]),
     .value     (pileup_threshold2)
@@ -124,7 +124,7 @@
   ) u_threshold3 (
     .clk       (clk_core),
     .rst_n     (rst_n),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .write     (register_write && tower_hit && address[3:2] == 2'd2),
     .data      (write_data[15:0]),
     .value     (pileup_threshold3)
@@ -136,7 +136,7 @@
   ) u_amp_floor (
     .clk       (clk_core),
     .rst_n     (rst_n),
-    .scan_mode (scan_mode),
+    .scan_en   (scan_en),
     .write     (register_write && tower_hit && address[3:2] == 2'd3),
     .data      (write_data[AMP_W-2:0]),
     .value     (amp_floor)
@@ -156,7 +156,7 @@
       ) u_pedestal (
         .clk       (clk_core),
         .rst_n     (rst_n),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .write     (selected && item == 3'(capacitor)),
         .data      (write_data[9:0]),
         .value     (pedestal[depth][capacitor])
@@ -169,7 +169,7 @@
     ) u_gain (
       .clk       (clk_core),
       .rst_n     (rst_n),
-      .scan_mode (scan_mode),
+      .scan_en   (scan_en),
       .write     (selected && item == 3'd4),
       .data      (write_data[9:0]),
       .value     (gain[depth])
@@ -181,7 +181,7 @@
     ) u_nominal_phase (
       .clk       (clk_core),
       .rst_n     (rst_n),
-      .scan_mode (scan_mode),
+      .scan_en   (scan_en),
       .write     (selected && item == 3'd5),
       .data      (write_data[4:0]),
       .value     (nominal_phase[depth])
@@ -192,7 +192,7 @@
     ) u_staging (
       .clk       (clk_core),
       .rst_n     (rst_n),
-      .scan_mode (scan_mode),
+      .scan_en   (scan_en),
       .write     (staging_write),
       .data      (write_data),
       .value     (coef_data[depth][31:0])
@@ -261,7 +261,7 @@
   tpg_clock_gate u_answer_gate (
     .clk         (clk_core),
     .enable      (request | memory_done | cfg_ack | ~rst_n),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (answer_clk)
   );
 
--- a/rtl/tpg_tower_result.sv
+++ b/rtl/tpg_tower_result.sv
@@ -5,7 +5,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
-  input  logic                     scan_mode,
+  input  logic                     scan_en,
 
   // fit results from the partition, loaded there at E18
   input  logic                     fit_valid,
@@ -50,28 +50,28 @@
   tpg_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (fit_valid),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (capture_clk)
   );
 
   tpg_clock_gate u_sum_gate (
     .clk         (clk),
     .enable      (valid_pipe[0]),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (sum_clk)
   );
 
   tpg_clock_gate u_field_gate (
     .clk         (clk),
     .enable      (valid_pipe[1]),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (field_clk)
   );
 
   tpg_clock_gate u_result_gate (
     .clk         (clk),
     .enable      (valid_pipe[4]),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
 
@@ -99,7 +99,7 @@
   // Take the reciprocal of the energy (E21 to E23)
   tpg_reciprocal u_reciprocal (
     .clk             (clk),
-    .scan_mode       (scan_mode),
+    .scan_en         (scan_en),
     .load_log        (valid_pipe[1]),
     .load_index      (valid_pipe[2]),
     .load_reciprocal (valid_pipe[3]),
@@ -126,7 +126,7 @@
     tpg_clock_gate u_gate (
       .clk         (clk),
       .enable      (valid_pipe[stage+1]),
-      .test_enable (scan_mode),
+      .test_enable (scan_en),
       .gated_clk   (carry_clk)
     );
 

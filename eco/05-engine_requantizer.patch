--- a/rtl/engine_requantizer.sv
+++ b/rtl/engine_requantizer.sv
@@ -394,6 +394,7 @@
   logic        value_clock;
   logic [6:0]  next_position;
   logic        alternate_scan;
+  logic [5:0]  dead_zone;
 
   clock_gate u_value_gate (.clk(clk), .enable(advance && in_valid), .scan_en(scan_en), .gated_clk(value_clock));
 
@@ -414,6 +415,7 @@
   logic        value_mark;
   logic [3:0]  value_mark_kind;
   logic [5:0]  weight_index;
+  logic        in_dead_zone;
 
   assign value_coefficient = value_token.kind == KIND_COEFFICIENT;
   assign table_value = value_token.info[0] && value_token.data[31] ? {5'd0, 6'd1, 5'd1}
@@ -440,6 +442,7 @@
   assign value_mark = value_token.kind == KIND_MARK;
   assign value_mark_kind = value_token.info[3:0];
   assign weight_index = alternate_scan ? alternate_index(position[5:0]) : position[5:0];
+  assign in_dead_zone = dead_zone != 6'd0 && position >= {2'b00, dead_zone};
 
   // A dropped token goes on as a no-op, so that no stall or enable waits for the drop.
   logic value_leaves;
@@ -463,6 +466,7 @@
       next_position <= '0;
       killing <= 1'b0;
       alternate_scan <= 1'b0;
+      dead_zone <= '0;
     end else begin
       if (advance) value_valid <= in_valid;
       if (context_clear) next_position <= '0;
@@ -472,7 +476,10 @@
         if (block_start_intra && !dropped) next_position <= 7'd1;
         if (overflow) killing <= 1'b1;
         if (value_mark && value_mark_kind == MARK_ABORT) killing <= 1'b0;
-        if (value_mark && value_mark_kind == MARK_PARAMS) alternate_scan <= value_token.data[8];
+        if (value_mark && value_mark_kind == MARK_PARAMS) begin
+          alternate_scan <= value_token.data[8];
+          dead_zone <= value_token.data[22:17];
+        end
       end
     end
   end
@@ -500,7 +507,7 @@
       address_token.kind <= '0;
       address_token.flags <= '0;
     end
-    if (value_coefficient) address_token.data <= {run, sign, 25'd0};
+    if (value_coefficient) address_token.data <= {run, sign, in_dead_zone, 24'd0};
     address_magnitude <= magnitude;
     address_index <= weight_index;
   end
@@ -804,7 +811,8 @@
   logic [11:0] quotient;
   assign quotient = {third_bits[7:0], digit_e[9:8], digit_f};
   assign out_level = third_keep ? quotient : 12'((quotient + {11'd0, third_token.info[3]}) >> 1);
-  assign out_zero = third_zero || out_level == 12'd0;
+  // a magnitude-one level in the dead zone goes the way of a zero level, bit 24 being the stage 2 flag
+  assign out_zero = third_zero || out_level == 12'd0 || (third_token.data[24] && out_level == 12'd1);
 
   assign out_valid = third_valid;
   assign out_token = third_token;

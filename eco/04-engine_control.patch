--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -151,13 +151,14 @@
   logic [2:0]  region;
   logic [26:0] parameters;
   logic [7:0]  ratio;
+  logic [5:0]  dead_zone;
 
   // chunk
   logic [3:0]  chunk_kind;
   logic [3:0]  chunk_program;
   logic [7:0]  chunk_bytes;
   logic        chunk_initialize;
-  logic [9:0]  chunk_config;
+  logic [14:0] chunk_config;
   logic [5:0]  words_left;
   logic [2:0]  last_bytes;
   logic [2:0]  record_words;
@@ -249,7 +250,7 @@
       own_valid = 1'b1;
       own_info = {12'd0, mark_now};
       if (mark_now == MARK_PARAMS)
-        own_data = {15'd0, ratio, parameters[1], parameters[3], parameters[10:8], current};
+        own_data = {9'd0, dead_zone, ratio, parameters[1], parameters[3], parameters[10:8], current};
       if (action_done[A_INITIALIZE]) own_length = {3'd0, RECORD_INITIALIZE};
       if (action_done[A_RECORD]) own_length = {3'd0, record_kind};
       if (mark_now == MARK_COPIED) own_flags = 4'b1000;
@@ -308,6 +309,7 @@
   assign save_word_index = state == C_SAVE_EARLY ? {1'b0, save_index} : {1'b1, save_index};
   assign save_word = context_save[save_word_index * 32 +: 32]
                       | (save_word_index == 3'd1 ? {1'b0, ratio, region, 20'd0} : 32'd0)
+                      | (save_word_index == 3'd2 ? {dead_zone, 26'd0} : 32'd0)
                       | (save_word_index == 3'd3 ? {5'd0, parameters} : 32'd0);
 
   logic [2:0] read_word_index;
@@ -371,6 +373,7 @@
       region <= REGION_NONE;
       parameters <= '0;
       ratio <= '0;
+      dead_zone <= '0;
       chunk_kind <= '0;
       chunk_program <= '0;
       chunk_bytes <= '0;
@@ -403,6 +406,7 @@
         ratio <= context_word[30:23];
       end
       if (context_load[3]) parameters <= context_word[26:0];
+      if (context_load[2]) dead_zone <= context_word[31:26];
       if (load_flight[1]) arrived <= arrived + 3'd1;
 
       case (state)
@@ -432,14 +436,14 @@
             last_bytes <= head_bytes[1:0] == 2'd0 ? 3'd4 : {1'b0, head_bytes[1:0]};
             chunk_kind <= head_kind;
             chunk_bytes <= head_bytes;
-            chunk_config <= head_word[9:0];
+            chunk_config <= head_word[14:0];
             state <= C_FEED;
           end else if (head_valid && settled) begin
             chunk_kind <= head_kind;
             chunk_program <= head_word[27:24];
             chunk_bytes <= head_bytes;
             chunk_initialize <= head_word[15];
-            chunk_config <= head_word[9:0];
+            chunk_config <= head_word[14:0];
             words_left <= head_words;
             last_bytes <= head_bytes[1:0] == 2'd0 ? 3'd4 : {1'b0, head_bytes[1:0]};
             record_words <= '0;
@@ -483,6 +487,7 @@
             region <= REGION_NONE;
             parameters <= '0;
             ratio <= '0;
+            dead_zone <= '0;
             state <= C_DRAIN;
           end else if (context_grant) begin
             read_index <= read_index + 2'd1;
@@ -622,6 +627,7 @@
             end
             CHUNK_SLICE_START: begin
               ratio <= chunk_config[8:1];
+              dead_zone <= chunk_config[14:9];
               copy_mode <= copy_mode_next;
               first_record_kind <= '0;
               if (!chunk_config[0] || !parameters[0] || copy_mode_next) begin

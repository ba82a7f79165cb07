module engine_rate (
  input  logic        clk,
  input  logic        rst_n,

  // steps as they leave stage 2
  input  logic        step,
  input  logic        request,
  input  logic        macroblock_end,

  // counts from the packer
  input  logic        count_valid,
  input  logic        count_copied,
  input  logic [28:0] count_output,
  input  logic [18:0] count_input_low,
  input  logic [17:0] count_input_high,

  // switch
  input  logic        switch_request,
  input  logic [4:0]  switch_data,
  output logic        switch_sent,
  output logic        idle,
  output logic        unit_joins,

  // port, registered at the engine's edge
  output logic        message_valid,
  output logic [1:0]  message_kind,
  output logic [25:0] message_data,
  input  logic        answer_valid,
  input  logic [4:0]  answer_offset,

  // answers for stage 4 and stage 12
  output logic        scale_ready,
  output logic [4:0]  scale_offset,
  input  logic        scale_take,
  output logic        encode_ready,
  output logic [4:0]  encode_offset,
  input  logic        encode_take
);

  localparam logic [1:0] MESSAGE_COUNT = 2'd0;
  localparam logic [1:0] MESSAGE_REQUEST = 2'd1;
  localparam logic [1:0] MESSAGE_SWITCH = 2'd2;
  localparam logic [5:0] STEP_DISTANCE = 6'd24;

  // the last steps of counted units within the last 24 steps, with how many counts they sent
  // A copied slice ends without a step. Copied slices with no step between them end in one entry, and
  // they join one run that sends one count, so an entry holds at most a macroblock's count and a run's.
  logic [5:0]  steps;
  logic [5:0]  ends_step [8];
  logic [1:0]  ends_units [8];
  logic [2:0]  ends_head;
  logic [2:0]  ends_tail;
  logic [3:0]  ends_count;
  logic [7:0]  included;
  logic [5:0]  end_step;
  logic        merge_end;
  logic        age;
  logic [2:0]  newest;
  logic        copied_end;
  logic        run_open;

  assign end_step = step ? steps : steps - 6'd1;
  assign newest = ends_tail - 3'd1;
  assign merge_end = macroblock_end && ends_count != 4'd0 && ends_step[newest] == end_step;
  assign age = step && ends_count != 4'd0 && ends_step[ends_head] == steps - STEP_DISTANCE;
  assign copied_end = macroblock_end && !step;
  assign unit_joins = copied_end && run_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
      ends_head <= '0;
      ends_tail <= '0;
      ends_count <= '0;
      included <= '0;
      run_open <= 1'b0;
    end else if (switch_sent) begin
      steps <= '0;
      ends_head <= '0;
      ends_tail <= '0;
      ends_count <= '0;
      included <= '0;
      run_open <= 1'b0;
    end else begin
      if (step) steps <= steps + 6'd1;
      if (age) begin
        included <= included + {6'd0, ends_units[ends_head]};
        ends_head <= ends_head + 3'd1;
      end
      if (macroblock_end && !merge_end) ends_tail <= ends_tail + 3'd1;
      ends_count <= ends_count - {3'd0, age} + {3'd0, macroblock_end && !merge_end};
      if (copied_end) run_open <= 1'b1;
      else if (step || switch_request) run_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_end) ends_units[newest] <= ends_units[newest] + {1'b0, !unit_joins};
    else if (macroblock_end) begin
      ends_step[ends_tail] <= end_step;
      ends_units[ends_tail] <= 2'd1;
    end
  end

  // counts, saturated to 26 bits
  logic [29:0] difference;
  logic [25:0] count_value;
  assign difference = {1'b0, count_output} - {11'd0, count_input_low} - {1'b0, count_input_high, 11'd0};
  assign count_value = (!difference[29] && difference[28:25] != 4'd0) ? 26'h1FF_FFFF
                     : (difference[29] && difference[28:25] != 4'hF) ? 26'h200_0000 : difference[25:0];

  // the count is registered ahead of the run sum, which would otherwise follow the subtraction in one cycle
  logic        staged_valid;
  logic        staged_copied;
  logic [25:0] staged_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_copied <= 1'b0;
      staged_value <= '0;
    end else begin
      staged_valid <= count_valid;
      if (count_valid) begin
        staged_copied <= count_copied;
        staged_value <= count_value;
      end
    end
  end

  // units whose counts are still in the packer, in order, each with {copied, joins its run}
  logic [1:0]  units [8];
  logic [2:0]  units_head;
  logic [2:0]  units_tail;
  logic [3:0]  units_waiting;
  logic        head_joins;
  assign head_joins = units_waiting != 4'd0 && units[units_head][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_head <= '0;
      units_tail <= '0;
      units_waiting <= '0;
    end else begin
      if (macroblock_end) units_tail <= units_tail + 3'd1;
      if (staged_valid) units_head <= units_head + 3'd1;
      units_waiting <= units_waiting + {3'd0, macroblock_end} - {3'd0, staged_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (macroblock_end) units[units_tail] <= {copied_end, unit_joins};
  end

  // run sum, held until its run is closed and its last count is in
  // Counts of copied slices are never negative, and any sum at or above 2^24 saturates the excess, so
  // saturating the sum at the count's own limit loses nothing.
  logic        held_valid;
  logic [24:0] held;
  logic [25:0] held_sum;
  logic        held_closed;
  logic        count_joins;
  logic        release_held;
  logic        hold_count;
  logic        count_push;
  logic [25:0] push_value;
  assign held_sum = {1'b0, held} + {1'b0, staged_value[24:0]};
  assign held_closed = units_waiting != 4'd0 ? !units[units_head][0] : !run_open;
  assign count_joins = staged_valid && head_joins;
  assign release_held = held_valid && !count_joins && (staged_valid || held_closed);
  assign hold_count = staged_valid && !count_joins && (staged_copied || release_held);
  assign count_push = release_held || (staged_valid && !count_joins && !hold_count);
  assign push_value = release_held ? {1'b0, held} : staged_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held <= '0;
    end else begin
      if (hold_count) held_valid <= 1'b1;
      else if (release_held) held_valid <= 1'b0;
      if (count_joins) held <= held_sum[25] ? 25'h1FF_FFFF : held_sum[24:0];
      else if (hold_count) held <= staged_value[24:0];
    end
  end

  logic [25:0] counts [2];
  logic [1:0]  counts_filled;
  logic [7:0]  requests [4];
  logic [2:0]  requests_filled;
  logic        send_count;
  logic        send_request;
  logic        send_switch;
  logic        switch_pending;

  assign send_count = counts_filled != 2'd0;
  assign send_request = !send_count && requests_filled != 3'd0;
  assign send_switch = switch_pending && !send_count && requests_filled == 3'd0 && !count_valid && !staged_valid
                       && !held_valid;
  assign idle = counts_filled == 2'd0 && requests_filled == 3'd0 && !count_valid && !staged_valid && !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts_filled <= '0;
      requests_filled <= '0;
      switch_pending <= 1'b0;
      switch_sent <= 1'b0;
      message_valid <= 1'b0;
      message_kind <= '0;
      message_data <= '0;
    end else begin
      counts_filled <= counts_filled - {1'b0, send_count} + {1'b0, count_push};
      requests_filled <= requests_filled - {2'b00, send_request} + {2'b00, request};
      switch_sent <= send_switch;
      if (switch_request) switch_pending <= 1'b1;
      else if (send_switch) switch_pending <= 1'b0;
      message_valid <= send_count || send_request || send_switch;
      if (send_count) begin
        message_kind <= MESSAGE_COUNT;
        message_data <= counts[0];
      end else if (send_request) begin
        message_kind <= MESSAGE_REQUEST;
        message_data <= {18'd0, requests[0]};
      end else if (send_switch) begin
        message_kind <= MESSAGE_SWITCH;
        message_data <= {21'd0, switch_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_count) counts[0] <= counts[1];
    if (count_push) counts[1'(counts_filled - {1'b0, send_count})] <= push_value;
    if (send_request) begin
      requests[0] <= requests[1];
      requests[1] <= requests[2];
      requests[2] <= requests[3];
    end
    if (request) requests[2'(requests_filled - {2'b00, send_request})] <= included;
  end

  // answers, one queue for each stage that takes them
  logic [4:0] scale_queue [4];
  logic [4:0] encode_queue [4];
  logic [2:0] scale_filled;
  logic [2:0] encode_filled;
  assign scale_ready = scale_filled != 3'd0;
  assign scale_offset = scale_queue[0];
  assign encode_ready = encode_filled != 3'd0;
  assign encode_offset = encode_queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_filled <= '0;
      encode_filled <= '0;
    end else begin
      scale_filled <= scale_filled - {2'b00, scale_take} + {2'b00, answer_valid};
      encode_filled <= encode_filled - {2'b00, encode_take} + {2'b00, answer_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (scale_take) begin
      scale_queue[0] <= scale_queue[1];
      scale_queue[1] <= scale_queue[2];
      scale_queue[2] <= scale_queue[3];
    end
    if (answer_valid) scale_queue[2'(scale_filled - {2'b00, scale_take})] <= answer_offset;
    if (encode_take) begin
      encode_queue[0] <= encode_queue[1];
      encode_queue[1] <= encode_queue[2];
      encode_queue[2] <= encode_queue[3];
    end
    if (answer_valid) encode_queue[2'(encode_filled - {2'b00, encode_take})] <= answer_offset;
  end

  // queues never overflow
  assert property (@(posedge clk) disable iff (!rst_n) !(count_push && counts_filled == 2'd2 && !send_count));
  assert property (@(posedge clk) disable iff (!rst_n) !(request && requests_filled == 3'd4 && !send_request));
  assert property (@(posedge clk) disable iff (!rst_n) !(answer_valid && scale_filled == 3'd4 && !scale_take));
  assert property (@(posedge clk) disable iff (!rst_n) !(answer_valid && encode_filled == 3'd4 && !encode_take));
  assert property (@(posedge clk) disable iff (!rst_n) !(macroblock_end && !merge_end && ends_count == 4'd8 && !age));
  assert property (@(posedge clk) disable iff (!rst_n) !(merge_end && !unit_joins && ends_units[newest] == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) !(macroblock_end && units_waiting == 4'd8 && !staged_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(staged_valid && (units_waiting == 4'd0 || units[units_head][1] != staged_copied)));

endmodule

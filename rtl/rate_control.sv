module rate_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  engine_busy,

  input  logic [1:0]  message_valid,
  input  logic [3:0]  message_kind,
  input  logic [51:0] message_data,
  output wire  [1:0]  answer_valid,
  output wire  [9:0]  answer_offset,

  output logic        context_request,
  output logic        context_write,
  output logic [7:0]  context_address,
  output logic [47:0] context_write_data,
  input  logic        context_grant,
  input  logic        context_read_valid,
  input  logic [47:0] context_read_data
);

  localparam logic [1:0] MESSAGE_COUNT = 2'd0;
  localparam logic [1:0] MESSAGE_REQUEST = 2'd1;
  localparam logic [1:0] MESSAGE_SWITCH = 2'd2;

  localparam logic [1:0] MEMORY_IDLE = 2'd0;
  localparam logic [1:0] MEMORY_SAVE = 2'd1;
  localparam logic [1:0] MEMORY_LOAD = 2'd2;
  localparam logic [1:0] MEMORY_WAIT = 2'd3;

  // queue sizes, derived in the specification
  localparam int COUNT_DEPTH = 16;
  localparam int COUNT_BITS = $clog2(COUNT_DEPTH);
  localparam int CONTROL_DEPTH = 8;
  localparam int CONTROL_BITS = $clog2(CONTROL_DEPTH);

  logic        memory_owner;
  wire  [1:0]  memory_idle;
  wire  [1:0]  switch_done;
  wire  [1:0]  wants_memory;
  wire  [1:0]  start_access;
  wire  [1:0]  start_write;
  wire  [1:0]  load_follows;
  wire  [7:0]  start_address [2];
  wire  [7:0]  load_address [2];
  wire  [23:0] excess [2];

  // one slot at a time owns the context port until its switch is done, and a waiting slot goes next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_owner <= 1'b0;
    end else if ((memory_idle[memory_owner] && !wants_memory[memory_owner])
                 || (switch_done[memory_owner] && wants_memory[!memory_owner])) begin
      memory_owner <= !memory_owner;
    end
  end

  // context port, registered
  // The owner's first access is loaded in every idle cycle and the next one as each access is granted, so
  // the arbiter sees registers and not the owner's state. The excess does not change during a switch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_request <= 1'b0;
      context_write <= 1'b0;
      context_address <= 8'd0;
      context_write_data <= 48'd0;
    end else if (!context_request) begin
      context_request <= start_access != 2'b00;
      context_write <= start_write[memory_owner];
      context_address <= start_address[memory_owner];
      context_write_data <= {{24{excess[memory_owner][23]}}, excess[memory_owner]};
    end else if (engine_busy[memory_owner]) begin
      context_request <= 1'b0;
    end else if (context_grant) begin
      context_request <= context_write && load_follows[memory_owner];
      context_write <= 1'b0;
      context_address <= load_address[memory_owner];
    end
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_slot
    logic [1:0]  kind;
    logic [25:0] data;
    logic        busy;
    logic        owner;

    wire  [28:0] counts [COUNT_DEPTH];
    logic [COUNT_BITS-1:0] count_head;
    logic [COUNT_BITS-1:0] count_tail;
    logic [COUNT_BITS:0]   count_number;
    logic [2:0]  arrival_epoch;
    logic [2:0]  process_epoch;
    logic        count_push;
    logic        count_ready;
    logic [28:0] head_count;

    logic [8:0]  controls [CONTROL_DEPTH];
    logic [CONTROL_BITS-1:0] control_head;
    logic [CONTROL_BITS-1:0] control_tail;
    logic [CONTROL_BITS:0]   control_number;
    logic        control_push;
    logic        control_pop;
    logic        control_advance;
    logic [CONTROL_BITS-1:0] next_head;
    logic [8:0]  next_control;
    logic [8:0]  head_control;

    logic        program_valid;
    logic [3:0]  slot_program;
    logic [23:0] slot_excess;
    logic [1:0]  slot_memory_state;
    logic        slot_answer_valid;
    logic [4:0]  slot_answer_offset;
    logic        slot_wants_memory;
    logic [7:0]  applied;
    logic        apply;
    logic [26:0] sum;
    logic [23:0] saturated;
    logic [4:0]  offset;

    assign excess[engine] = slot_excess;
    assign memory_idle[engine] = slot_memory_state == MEMORY_IDLE;
    assign switch_done[engine] = slot_memory_state == MEMORY_WAIT && (head_control[4] || context_read_valid);
    assign start_access[engine] = slot_wants_memory && owner && !busy && (program_valid || !head_control[4]);
    assign start_write[engine] = program_valid;
    assign start_address[engine] = program_valid ? {slot_program, 4'd6} : {head_control[3:0], 4'd6};
    assign load_follows[engine] = !head_control[4];
    assign load_address[engine] = {head_control[3:0], 4'd6};
    assign answer_valid[engine] = slot_answer_valid;
    assign answer_offset[engine*5 +: 5] = slot_answer_offset;
    assign wants_memory[engine] = slot_wants_memory;

    assign kind = message_kind[engine*2 +: 2];
    assign data = message_data[engine*26 +: 26];
    assign busy = engine_busy[engine];
    assign owner = memory_owner == engine[0];

    // counts, each tagged with the program period it arrived in
    assign count_push = message_valid[engine] && kind == MESSAGE_COUNT;
    // the head count sits in a register of its own, so the adder does not wait for the queue's read;
    // after each applied count it takes a cycle to reload, so counts are applied every other cycle
    logic [28:0] head_count_q;
    logic        reloading;

    assign head_count = head_count_q;

    always_ff @(posedge clk) begin
      head_count_q <= count_push && count_tail == count_head ? {arrival_epoch, data} : counts[count_head];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reloading <= 1'b1;
      end else begin
        reloading <= apply || count_number == '0;
      end
    end
    assign count_ready = count_number != '0 && !reloading && head_count[28:26] == process_epoch;

    for (genvar entry = 0; entry < COUNT_DEPTH; entry++) begin : g_count
      localparam logic [COUNT_BITS-1:0] INDEX = entry;
      logic entry_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(count_push && count_tail == INDEX),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      logic [28:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= {arrival_epoch, data};
      end

      assign counts[entry] = stored;
    end

    // requests and switches in order, a request with its count number and a switch with {initialize, program}
    assign control_push = message_valid[engine] && (kind == MESSAGE_REQUEST || kind == MESSAGE_SWITCH);
    assign next_control = {kind == MESSAGE_SWITCH, data[7:0]};

    always_ff @(posedge clk) begin
      if (control_push) begin
        controls[control_tail] <= next_control;
      end
    end

    // the head entry sits in a register of its own, loaded from the entry after it as the head leaves
    assign control_advance = control_pop || switch_done[engine];
    assign next_head = control_head + CONTROL_BITS'(control_advance);

    always_ff @(posedge clk) begin
      head_control <= control_push && control_tail == next_head ? next_control : controls[next_head];
    end

    // excess update
    assign sum = {{3{slot_excess[23]}}, slot_excess} + {head_count[25], head_count[25:0]};
    assign saturated = $signed(sum) > 27'sd8388607 ? 24'h7fffff
                     : $signed(sum) < -27'sd8388608 ? 24'h800000
                     : sum[23:0];
    assign offset = slot_excess[23] ? 5'd0
                  : slot_excess[22:19] != 4'd0 ? 5'd31
                  : slot_excess[18:14];

    always_comb begin
      apply = 1'b0;
      control_pop = 1'b0;
      slot_wants_memory = 1'b0;
      if (control_number != '0 && slot_memory_state == MEMORY_IDLE) begin
        if (!head_control[8]) begin
          if (applied == head_control[7:0]) begin
            control_pop = 1'b1;
          end else if (count_ready) begin
            apply = 1'b1;
          end
        end else if (count_ready) begin
          apply = 1'b1;
        end else if (count_number == '0 || (!reloading && head_count[28:26] != process_epoch)) begin
          slot_wants_memory = 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_head <= '0;
        count_tail <= '0;
        count_number <= '0;
        arrival_epoch <= 3'd0;
        process_epoch <= 3'd0;
        control_head <= '0;
        control_tail <= '0;
        control_number <= '0;
        program_valid <= 1'b0;
        slot_program <= 4'd0;
        applied <= 8'd0;
        slot_excess <= 24'd0;
        slot_memory_state <= MEMORY_IDLE;
        slot_answer_valid <= 1'b0;
        slot_answer_offset <= 5'd0;
      end else if (busy) begin
        count_head <= '0;
        count_tail <= '0;
        count_number <= '0;
        arrival_epoch <= 3'd0;
        process_epoch <= 3'd0;
        control_head <= '0;
        control_tail <= '0;
        control_number <= '0;
        program_valid <= 1'b0;
        applied <= 8'd0;
        slot_memory_state <= MEMORY_IDLE;
        slot_answer_valid <= 1'b0;
      end else begin
        slot_answer_valid <= control_pop && !head_control[8];
        if (control_pop) begin
          slot_answer_offset <= offset;
        end

        if (count_push) begin
          count_tail <= count_tail + 1'b1;
        end
        if (apply) begin
          count_head <= count_head + 1'b1;
          slot_excess <= saturated;
          applied <= applied + 8'd1;
        end
        count_number <= count_number + (COUNT_BITS+1)'(count_push) - (COUNT_BITS+1)'(apply);
        if (message_valid[engine] && kind == MESSAGE_SWITCH) begin
          arrival_epoch <= arrival_epoch + 3'd1;
        end

        if (control_push) begin
          control_tail <= control_tail + 1'b1;
        end
        control_number <= control_number + (CONTROL_BITS+1)'(control_push) - (CONTROL_BITS+1)'(control_pop);
        if (control_pop) begin
          control_head <= control_head + 1'b1;
        end

        // switch: save the old excess, then load the new one or start from zero
        case (slot_memory_state)
          MEMORY_IDLE: begin
            if (slot_wants_memory && owner) begin
              if (program_valid) begin
                slot_memory_state <= MEMORY_SAVE;
              end else if (!head_control[4]) begin
                slot_memory_state <= MEMORY_LOAD;
              end else begin
                slot_memory_state <= MEMORY_WAIT;
              end
            end
          end
          MEMORY_SAVE: begin
            if (context_grant && owner) begin
              slot_memory_state <= head_control[4] ? MEMORY_WAIT : MEMORY_LOAD;
            end
          end
          MEMORY_LOAD: begin
            if (context_grant && owner) begin
              slot_memory_state <= MEMORY_WAIT;
            end
          end
          default: begin
            if (head_control[4] || context_read_valid) begin
              slot_excess <= head_control[4] ? 24'd0 : context_read_data[23:0];
              slot_memory_state <= MEMORY_IDLE;
              slot_program <= head_control[3:0];
              program_valid <= 1'b1;
              applied <= 8'd0;
              process_epoch <= process_epoch + 3'd1;
              control_head <= control_head + 1'b1;
              control_number <= control_number + (CONTROL_BITS+1)'(control_push) - 1'b1;
            end
          end
        endcase
      end
    end

    // queues never overflow
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(!busy && count_push && count_number == (COUNT_BITS+1)'(COUNT_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(!busy && control_push && control_number == (CONTROL_BITS+1)'(CONTROL_DEPTH)));
  end

endmodule

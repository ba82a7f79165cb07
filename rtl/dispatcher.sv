module dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   input_busy,
  input  logic [61:0]  start_arrival,

  input  logic [1:0]   entry_empty,
  input  logic [19:0]  entry,
  output logic [1:0]   entry_pop,

  output logic [1:0]   context_request,
  output logic [1:0]   context_write,
  output logic [15:0]  context_address,
  output logic [95:0]  context_write_data,
  input  logic [1:0]   context_grant,
  input  logic [1:0]   context_read_valid,
  input  logic [47:0]  context_read_data,

  output logic [1:0]   alloc_request,
  input  logic [1:0]   alloc_grant,
  input  logic [4:0]   alloc_slot,
  output logic [1:0]   access_request,
  output logic [1:0]   access_write,
  output logic [1:0]   access_complete,
  output logic [9:0]   access_slot,
  output logic [11:0]  access_word,
  output logic [63:0]  access_data,
  input  logic [1:0]   access_grant,
  input  logic [1:0]   read_valid,
  input  logic [31:0]  read_data,
  output logic [1:0]   free_request,
  output logic [9:0]   free_slot,

  output logic [3:0]   chunk_command,
  output logic [63:0]  chunk_data,
  input  logic [1:0]   chunk_credit,

  input  logic         program_write,
  input  logic [3:0]   program_index,
  input  logic [31:0]  program_write_data,
  output logic [31:0]  program_read_data,
  output logic [207:0] program_pid,

  input  logic [1:0]   table_write_pending,
  input  logic [9:0]   table_write_address,
  input  logic [31:0]  table_write_data,
  output logic [1:0]   table_write_taken,

  output logic [1:0]   event_drop,
  output logic [1:0]   event_sync_lost,
  output logic [1:0]   event_break,
  output logic [1:0]   event_overflow
);

  // program table: the entry in use and the one the host wrote last
  wire  [15:0] active_enable;
  wire  [15:0] active_input;
  wire  [12:0] active_pid [16];
  wire  [15:0] written_enable;
  wire  [15:0] written_input;
  wire  [12:0] written_pid [16];
  logic [15:0] resync;
  logic [15:0] break_pending;
  logic [15:0] break_reported;
  logic [15:0] flush_pending [2];
  // by input: the program's parse words on that input were saved before its soft reset
  logic [15:0] stale [2];
  logic [1:0]  parser_alloc_request;
  logic        reserve_valid;
  logic [4:0]  reserve_slot;
  logic [1:0]  reserve_claim;
  logic        reserve_request;

  logic        slot_owner;
  logic [1:0]  match_request;
  logic [25:0] match_pid;
  logic [1:0]  match_pusi;
  logic [1:0]  match_error;
  logic [1:0]  match_old_here;
  logic [1:0]  match_stale;
  logic [1:0]  match_hit;
  logic [7:0]  match_program;
  logic [1:0]  match_apply;
  logic [1:0]  match_new_here;
  logic [1:0]  match_resync;
  logic [1:0]  match_break;
  logic [1:0]  match_break_reported;
  logic [1:0]  table_apply;
  logic [25:0] table_pid;
  logic [1:0]  table_apply_step;
  logic [1:0]  table_set_break_step;
  logic [1:0]  table_break_reported_step;
  logic [1:0]  table_clear_break_step;
  logic [7:0]  table_program_step;
  logic [1:0]  flush_sent_step;
  logic [7:0]  flush_program_step;
  logic [1:0]  drop_step;
  logic [1:0]  sync_lost_step;
  logic [1:0]  break_step;
  logic [1:0]  overflow_step;
  logic [1:0]  table_set_break;
  logic [1:0]  table_break_reported;
  logic [1:0]  table_clear_break;
  logic [7:0]  table_program;
  logic [1:0]  flush_sent;
  logic [7:0]  flush_program;

  // one byte a cycle: the inputs take turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_owner <= 1'b0;
    end else begin
      slot_owner <= !slot_owner;
    end
  end

  // reserve slot for loaded matrices. It is asked for on input B's allocation port in input A's cycles, in
  // which input B never asks, so that it never takes a slot from an input's own request
  assign reserve_request = !reserve_valid && !slot_owner;
  assign alloc_request = {parser_alloc_request[1] || reserve_request, parser_alloc_request[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserve_slot <= 5'd0;
    end else begin
      if (reserve_claim != 2'b00) begin
        reserve_valid <= 1'b0;
      end
      if (reserve_request && alloc_grant[1]) begin
        reserve_valid <= 1'b1;
        reserve_slot <= alloc_slot;
      end
    end
  end

  // PID match in two stages: candidates in the requesting input's slot, the winner in the next cycle
  logic [12:0] pid;
  logic        pusi;
  logic        error;
  logic [15:0] changing;
  logic [15:0] applicable;
  logic [15:0] candidate;
  logic [15:0] new_hit;
  logic        stage_valid;
  logic        stage_input;
  logic [15:0] stage_applicable;
  logic [15:0] stage_candidate;
  logic [15:0] stage_new_hit;
  logic        hit;
  logic [3:0]  hit_program;

  assign pid = match_pid[slot_owner*13 +: 13];
  assign pusi = match_pusi[slot_owner];
  assign error = match_error[slot_owner];

  // a changing entry is applied at a packet of its old or new PID with payload_unit_start_indicator set. An
  // entry that was applied without its packet has its flag clear, and starts at any packet of its new PID
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      changing[index] = resync[index] || written_enable[index] != active_enable[index]
                        || written_input[index] != active_input[index] || written_pid[index] != active_pid[index];
      new_hit[index] = written_enable[index] && written_input[index] == slot_owner && written_pid[index] == pid;
      applicable[index] = changing[index] && !error && (pusi || (!resync[index] && new_hit[index]));
      candidate[index] = (active_enable[index] && active_input[index] == slot_owner && active_pid[index] == pid)
                         || (applicable[index] && new_hit[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_input <= 1'b0;
      stage_applicable <= 16'd0;
      stage_candidate <= 16'd0;
      stage_new_hit <= 16'd0;
    end else begin
      stage_valid <= match_request[slot_owner];
      stage_input <= slot_owner;
      stage_applicable <= applicable;
      stage_candidate <= candidate;
      stage_new_hit <= new_hit;
    end
  end

  always_comb begin
    hit = 1'b0;
    hit_program = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (stage_candidate[index]) begin
        hit = 1'b1;
        hit_program = 4'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_hit <= 2'b00;
      match_program <= 8'd0;
      match_apply <= 2'b00;
      match_new_here <= 2'b00;
      match_resync <= 2'b00;
      match_break <= 2'b00;
      match_break_reported <= 2'b00;
      match_old_here <= 2'b00;
      match_stale <= 2'b00;
    end else if (stage_valid) begin
      match_hit[stage_input] <= hit;
      // constant selects: in the netlist that Yosys writes, a variable one becomes a part-select with a
      // negative base, which Verilator reads as zero
      if (stage_input) begin
        match_program[7:4] <= hit_program;
      end else begin
        match_program[3:0] <= hit_program;
      end
      match_apply[stage_input] <= stage_applicable[hit_program];
      match_new_here[stage_input] <= stage_new_hit[hit_program];
      match_old_here[stage_input] <= active_enable[hit_program] && active_input[hit_program] == stage_input;
      match_stale[stage_input] <= stale[stage_input][hit_program];
      match_resync[stage_input] <= resync[hit_program];
      match_break[stage_input] <= break_pending[hit_program];
      match_break_reported[stage_input] <= break_reported[hit_program];
    end
  end

  // host writes that set a resynchronize flag between a packet's match and its application. The match reads
  // the written entry a cycle before it knows the program, so the last cycle's write is kept for it
  logic        rewrite;
  logic        rewrite_previous;
  logic [3:0]  rewrite_index;
  logic [1:0]  match_rewritten;

  assign rewrite = program_write && program_write_data[31]
                   && (!written_enable[program_index] || written_input[program_index] != program_write_data[30]
                       || written_pid[program_index] != program_write_data[12:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_previous <= 1'b0;
      rewrite_index <= 4'd0;
      match_rewritten <= 2'b00;
    end else begin
      rewrite_previous <= rewrite;
      rewrite_index <= program_index;
      for (int parser = 0; parser < 2; parser++) begin
        if (stage_valid && stage_input == parser[0]) begin
          match_rewritten[parser] <= (rewrite && program_index == hit_program)
                                     || (rewrite_previous && rewrite_index == hit_program);
        end else if (rewrite && program_index == match_program[parser*4 +: 4]) begin
          match_rewritten[parser] <= 1'b1;
        end
      end
    end
  end

  // the parsers' table changes and events take effect a cycle after their step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_apply <= 2'b00;
      table_set_break <= 2'b00;
      table_break_reported <= 2'b00;
      table_clear_break <= 2'b00;
      table_program <= 8'd0;
      flush_sent <= 2'b00;
      flush_program <= 8'd0;
      event_drop <= 2'b00;
      event_sync_lost <= 2'b00;
      event_break <= 2'b00;
      event_overflow <= 2'b00;
    end else begin
      table_apply <= table_apply_step;
      table_set_break <= table_set_break_step;
      table_break_reported <= table_break_reported_step;
      table_clear_break <= table_clear_break_step;
      table_program <= table_program_step;
      flush_sent <= flush_sent_step;
      flush_program <= flush_program_step;
      event_drop <= drop_step;
      event_sync_lost <= sync_lost_step;
      event_break <= break_step;
      event_overflow <= overflow_step;
    end
  end

  // program entries: the host's entry loads on its write. The entry in use loads the entry that the packet
  // matched, from the packet itself, since the host can write the entry again before it is applied. An entry
  // whose packet passed through is left disabled until its new PID's first packet applies it again
  logic [15:0] applied;
  logic        apply_taken;
  logic [12:0] apply_pid;

  // an entry that the other input applied since the match stays as that input left it
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      applied[index] = changing[index] && ((table_apply[0] && table_program[3:0] == 4'(index))
                                           || (table_apply[1] && table_program[7:4] == 4'(index)));
    end
  end

  // the parsers step in alternate cycles, so only one applies an entry at a time
  assign apply_taken = table_apply[1] ? match_new_here[1] : match_new_here[0];
  assign apply_pid = table_apply[1] ? table_pid[25:13] : table_pid[12:0];

  for (genvar index = 0; index < 16; index++) begin : g_entry
    localparam logic [3:0] INDEX = index;
    logic        written_clk;
    logic        active_clk;
    logic        written_enable_q;
    logic        written_input_q;
    logic [12:0] written_pid_q;
    logic        active_enable_q;
    logic        active_input_q;
    logic [12:0] active_pid_q;

    clock_gate u_written_gate (
      .clk(clk),
      .enable(program_write && program_index == INDEX),
      .scan_en(scan_en),
      .gated_clk(written_clk)
    );

    clock_gate u_active_gate (
      .clk(clk),
      .enable(applied[index]),
      .scan_en(scan_en),
      .gated_clk(active_clk)
    );

    always_ff @(posedge written_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_enable_q <= 1'b0;
        written_input_q <= 1'b0;
        written_pid_q <= 13'd0;
      end else begin
        written_enable_q <= program_write_data[31];
        written_input_q <= program_write_data[30];
        written_pid_q <= program_write_data[12:0];
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_enable_q <= 1'b0;
        active_input_q <= 1'b0;
        active_pid_q <= 13'd0;
      end else begin
        active_enable_q <= apply_taken;
        active_input_q <= table_apply[1];
        active_pid_q <= apply_pid;
      end
    end

    assign written_enable[index] = written_enable_q;
    assign written_input[index] = written_input_q;
    assign written_pid[index] = written_pid_q;
    assign active_enable[index] = active_enable_q;
    assign active_input[index] = active_input_q;
    assign active_pid[index] = active_pid_q;
  end

  // program flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 16'd0;
      break_pending <= 16'd0;
      break_reported <= 16'd0;
      flush_pending[0] <= 16'd0;
      flush_pending[1] <= 16'd0;
      stale[0] <= 16'd0;
      stale[1] <= 16'd0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        for (int parser = 0; parser < 2; parser++) begin
          if (table_program[parser*4 +: 4] == 4'(index)) begin
            if (table_clear_break[parser]) begin
              break_pending[index] <= 1'b0;
              break_reported[index] <= 1'b0;
            end
            // a break after a drop for lack of credit is not reported as a continuity or transport error
            if (table_set_break[parser]) begin
              break_pending[index] <= 1'b1;
              if (table_break_reported[parser]) begin
                break_reported[index] <= 1'b1;
              end
            end
            // an old entry on the other input has its ring closed by a flush through that engine. Its stale
            // flag there stays, so that the flush leaves out held bytes saved before a soft reset. A host write
            // since the match keeps the resynchronize flag, so its entry waits for a later packet
            if (table_apply[parser] && changing[index]) begin
              resync[index] <= match_rewritten[parser];
              break_pending[index] <= 1'b0;
              break_reported[index] <= 1'b0;
              stale[parser][index] <= 1'b0;
              if (active_enable[index] && active_input[index] != parser[0]) begin
                flush_pending[active_input[index]][index] <= 1'b1;
              end
            end
            // the other input applied the entry since this packet's match, and this input has flushed the old
            // ring through its own engine already
            if (table_apply[parser] && !changing[index]) begin
              flush_pending[parser][index] <= 1'b0;
            end
          end
          if (flush_sent[parser] && flush_program[parser*4 +: 4] == 4'(index)) begin
            flush_pending[parser][index] <= 1'b0;
          end
        end

        if (rewrite && program_index == 4'(index)) begin
          resync[index] <= 1'b1;
        end

        // a soft reset restarts every program of that input
        if (active_enable[index] && input_busy[active_input[index]]) begin
          resync[index] <= 1'b1;
          break_pending[index] <= 1'b0;
          break_reported[index] <= 1'b0;
          stale[active_input[index]][index] <= 1'b1;
        end
      end
      for (int parser = 0; parser < 2; parser++) begin
        if (input_busy[parser]) begin
          flush_pending[parser] <= 16'd0;
        end
      end
    end
  end

  always_comb begin
    program_read_data = {written_enable[program_index], written_input[program_index], resync[program_index],
                         16'd0, written_pid[program_index]};
    for (int index = 0; index < 16; index++) begin
      program_pid[index*13 +: 13] = active_pid[index];
    end
  end

  for (genvar parser = 0; parser < 2; parser++) begin : g_parser
    input_parser #(
      .INPUT_INDEX(parser)
    ) u_parser (
      .clk(clk),
      .rst_n(rst_n),
      .input_busy(input_busy[parser]),
      .slot(slot_owner == parser[0]),
      .start_arrival(start_arrival[parser*31 +: 31]),
      .entry_empty(entry_empty[parser]),
      .entry(entry[parser*10 +: 10]),
      .entry_pop(entry_pop[parser]),
      .match_request(match_request[parser]),
      .match_pid(match_pid[parser*13 +: 13]),
      .match_pusi(match_pusi[parser]),
      .match_error(match_error[parser]),
      .match_hit(match_hit[parser]),
      .match_program(match_program[parser*4 +: 4]),
      .match_apply(match_apply[parser]),
      .match_new_here(match_new_here[parser]),
      .match_old_here(match_old_here[parser]),
      .match_stale(match_stale[parser]),
      .match_resync(match_resync[parser]),
      .match_break(match_break[parser]),
      .match_break_reported(match_break_reported[parser]),
      .table_apply(table_apply_step[parser]),
      .table_set_break(table_set_break_step[parser]),
      .table_break_reported(table_break_reported_step[parser]),
      .table_clear_break(table_clear_break_step[parser]),
      .table_program(table_program_step[parser*4 +: 4]),
      .packet_pid(table_pid[parser*13 +: 13]),
      .flush_pending(flush_pending[parser]),
      .program_stale(stale[parser]),
      .flush_sent(flush_sent_step[parser]),
      .flush_program(flush_program_step[parser*4 +: 4]),
      .context_request(context_request[parser]),
      .context_write(context_write[parser]),
      .context_address(context_address[parser*8 +: 8]),
      .context_write_data(context_write_data[parser*48 +: 48]),
      .context_grant(context_grant[parser]),
      .context_read_valid(context_read_valid[parser]),
      .context_read_data(context_read_data),
      .alloc_request(parser_alloc_request[parser]),
      .alloc_grant(alloc_grant[parser] && slot_owner == parser[0]),
      .alloc_slot(alloc_slot),
      .reserve_valid(reserve_valid),
      .reserve_slot(reserve_slot),
      .reserve_claim(reserve_claim[parser]),
      .access_request(access_request[parser]),
      .access_write(access_write[parser]),
      .access_complete(access_complete[parser]),
      .access_slot(access_slot[parser*5 +: 5]),
      .access_word(access_word[parser*6 +: 6]),
      .access_data(access_data[parser*32 +: 32]),
      .access_grant(access_grant[parser]),
      .read_valid(read_valid[parser]),
      .read_data(read_data),
      .free_request(free_request[parser]),
      .free_slot(free_slot[parser*5 +: 5]),
      .chunk_command(chunk_command[parser*2 +: 2]),
      .chunk_data(chunk_data[parser*32 +: 32]),
      .chunk_credit(chunk_credit[parser]),
      .table_write_pending(table_write_pending[parser]),
      .table_write_address(table_write_address),
      .table_write_data(table_write_data),
      .table_write_taken(table_write_taken[parser]),
      .event_drop(drop_step[parser]),
      .event_sync_lost(sync_lost_step[parser]),
      .event_break(break_step[parser]),
      .event_overflow(overflow_step[parser])
    );
  end

endmodule

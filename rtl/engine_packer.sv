module engine_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // from stage 12
  input  logic        in_valid,
  input  logic [60:0] in_token,
  input  logic [31:0] in_bits,
  input  logic [5:0]  in_length,

  // output buffer
  output logic        buffer_enable,
  output logic        buffer_write,
  output logic [9:0]  buffer_address,
  output logic [31:0] buffer_write_data,
  input  logic        ring_read,
  input  logic [9:0]  ring_read_address,

  // ring release and commit
  input  logic        release_valid,
  input  logic [3:0]  release_program,
  input  logic [6:0]  release_words,
  output logic        commit_valid,
  output logic [3:0]  commit_program,
  output logic [3:0]  commit_words,
  output logic [5:0]  commit_bytes,
  output logic        commit_close,

  // counts
  output logic        count_valid,
  output logic        count_copied,
  output logic [28:0] count_output,
  output logic [18:0] count_input_low,
  output logic [17:0] count_input_high,

  // stall and ring state of the current program
  output logic        write_full,
  output logic        ring_low,
  output logic        ring_half,
  output logic        empty,

  // context
  input  logic [2:0]   context_load,
  input  logic [31:0]  context_word,
  input  logic         context_clear,
  input  logic [3:0]   load_program,
  output logic [255:0] context_save
);

  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  flags;
    logic [31:0] data;
    logic [5:0]  length;
    logic [15:0] info;
  } token_t;

  localparam logic [2:0] KIND_MARK = 3'd4;
  localparam logic [2:0] KIND_WORD = 3'd5;

  localparam logic [3:0] MARK_PARAMS = 4'd1;
  localparam logic [3:0] MARK_SLICE_END = 4'd2;
  localparam logic [3:0] MARK_CLOSE = 4'd3;
  localparam logic [3:0] MARK_RECORD = 4'd4;
  localparam logic [3:0] MARK_ABORT = 4'd5;
  localparam logic [3:0] MARK_COPIED = 4'd7;
  localparam logic [3:0] MARK_DROP = 4'd8;

  // stage 13: accumulate
  logic        pack_valid;
  token_t      pack_token;
  logic [31:0] pack_bits;
  logic [5:0]  pack_length;
  logic        pack_clock;

  clock_gate u_pack_gate (.clk(clk), .enable(advance && in_valid), .scan_en(scan_en), .gated_clk(pack_clock));

  always_ff @(posedge pack_clock) begin
    pack_token <= token_t'(in_token);
    pack_bits <= in_bits;
    pack_length <= in_length;
  end

  logic [63:0] accumulator;
  logic [4:0]  fill;
  logic        upper_full;
  logic        mark;
  logic [3:0]  mark_kind;
  assign mark = pack_token.kind == KIND_MARK;
  assign mark_kind = pack_token.info[3:0];

  // accumulate loop
  // A completed word stays in the upper half of the accumulator for one more cycle, where stage 14 takes it,
  // and is shifted out as the next bits merge. The word thus reaches the ring's write path from a register
  // beside the shifter, and the shifter's own path ends at the accumulator.
  logic [63:0] partial;
  logic [31:0] new_bits;
  logic [63:0] merged;
  logic [5:0]  filled;
  assign partial = upper_full ? {accumulator[31:0], 32'd0} : accumulator;
  assign new_bits = pack_length[5] ? pack_bits : pack_bits & ~(32'hFFFF_FFFF >> pack_length[4:0]);
  assign merged = partial | ({new_bits, 32'd0} >> fill);
  assign filled = {1'b0, fill} + pack_length;

  // closing a record takes the whole bytes of the partial word
  logic [2:0]  close_bytes;
  logic [4:0]  close_shift;
  logic [31:0] close_mask;
  assign close_bytes = mark_kind == MARK_SLICE_END ? {1'b0, fill[4:3]} + {2'b00, fill[2:0] != 3'd0}
                                                 : {1'b0, fill[4:3]};
  assign close_shift = {close_bytes[1:0], 3'b000};
  assign close_mask = close_bytes[2] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> close_shift);

  logic        word_valid;
  logic        word_upper;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_record_first;
  logic        word_record_last;
  logic [2:0]  word_record_kind;
  logic        closing;
  logic        explicit_record;

  always_comb begin
    word_valid = 1'b0;
    word_upper = 1'b0;
    word_data = pack_token.data;
    word_bytes = 3'd4;
    word_record_first = 1'b0;
    word_record_last = 1'b0;
    word_record_kind = 3'd0;
    closing = 1'b0;
    explicit_record = 1'b0;
    if (pack_valid) begin
      if (pack_token.kind == KIND_WORD) begin
        word_valid = 1'b1;
        word_data = pack_token.data;
        word_bytes = pack_token.info[2:0];
        word_record_kind = pack_token.info[5:3];
        word_record_first = pack_token.info[6];
        word_record_last = pack_token.info[7];
        explicit_record = 1'b1;
      end else if (mark && (mark_kind == MARK_SLICE_END || mark_kind == MARK_CLOSE)) begin
        word_valid = close_bytes != 3'd0;
        word_data = partial[63:32] & close_mask;
        word_bytes = close_bytes;
        closing = 1'b1;
      end else if (!mark) begin
        word_valid = filled[5];
        word_upper = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pack_valid <= 1'b0;
    else if (advance) pack_valid <= in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (context_clear) begin
      fill <= '0;
    end else if (context_load[0]) begin
      fill <= context_word[15:11];
    end else if (advance && pack_valid) begin
      if (mark && (mark_kind == MARK_SLICE_END || mark_kind == MARK_DROP)) fill <= '0;
      else if (mark && mark_kind == MARK_CLOSE) fill <= {2'b00, fill[2:0]};
      else if (!mark && pack_token.kind != KIND_WORD) fill <= filled[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_full <= 1'b0;
    end else if (context_clear || context_load[1]) begin
      upper_full <= 1'b0;
    end else if (advance && pack_valid) begin
      if (mark && (mark_kind == MARK_SLICE_END || mark_kind == MARK_DROP || mark_kind == MARK_CLOSE))
        upper_full <= 1'b0;
      else if (!mark && pack_token.kind != KIND_WORD)
        upper_full <= filled[5];
    end
  end

  always_ff @(posedge clk) begin
    if (context_clear) accumulator <= '0;
    else if (context_load[1]) accumulator <= {context_word, 32'd0};
    else if (advance && pack_valid) begin
      if (mark && (mark_kind == MARK_SLICE_END || mark_kind == MARK_DROP)) accumulator <= '0;
      else if (mark && mark_kind == MARK_CLOSE) accumulator <= partial << close_shift;
      else if (!mark && pack_token.kind != KIND_WORD) accumulator <= merged;
    end
  end

  // bit counts of the macroblock or copied slice
  logic [20:0] bits_in;
  logic [13:0] bits_out;
  logic [7:0]  ratio;
  logic [21:0] in_sum;
  logic [14:0] out_sum;
  logic [20:0] in_next;
  logic [13:0] out_next;
  logic        counted;
  logic        copied;
  assign counted = pack_valid && pack_token.flags[2];
  assign copied = mark && mark_kind == MARK_COPIED;
  assign in_sum = {1'b0, bits_in} + {16'd0, pack_token.length};
  assign out_sum = {1'b0, bits_out} + {9'd0, pack_token.kind == KIND_WORD ? pack_token.length : pack_length};
  assign in_next = counted ? (in_sum[21] ? 21'h1F_FFFF : in_sum[20:0]) : bits_in;
  assign out_next = counted ? (out_sum[14] ? 14'h3FFF : out_sum[13:0]) : bits_out;

  logic        count_pending;
  logic        pending_copied;
  logic [20:0] count_bits_in;
  logic [13:0] count_bits_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_in <= '0;
      bits_out <= '0;
      ratio <= '0;
      count_pending <= 1'b0;
      pending_copied <= 1'b0;
      count_bits_in <= '0;
      count_bits_out <= '0;
    end else begin
      count_pending <= 1'b0;
      if (context_clear) begin
        bits_in <= '0;
        bits_out <= '0;
      end else if (context_load[2] || context_load[0]) begin
        if (context_load[2]) bits_in <= context_word[20:0];
        if (context_load[0]) bits_out <= context_word[29:16];
      end else if (advance && pack_valid) begin
        if (pack_token.flags[3]) begin
          count_pending <= 1'b1;
          pending_copied <= copied;
          count_bits_in <= in_next;
          count_bits_out <= out_next;
          bits_in <= '0;
          bits_out <= '0;
        end else if (mark && mark_kind == MARK_ABORT) begin
          bits_in <= '0;
          bits_out <= '0;
        end else begin
          bits_in <= in_next;
          bits_out <= out_next;
        end
        if (mark && mark_kind == MARK_PARAMS) ratio <= pack_token.data[16:9];
      end
    end
  end

  // 256 Bout and ratio Bin in two parts, subtracted by the rate port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_copied <= 1'b0;
      count_output <= '0;
      count_input_low <= '0;
      count_input_high <= '0;
    end else begin
      count_valid <= count_pending;
      if (count_pending) begin
        count_copied <= pending_copied;
        count_output <= pending_copied ? {count_bits_in, 8'd0} : {7'd0, count_bits_out, 8'd0};
        count_input_low <= 19'(count_bits_in[10:0] * ratio);
        count_input_high <= 18'(count_bits_in[20:11] * ratio);
      end
    end
  end

  // stage 14: records into the ring
  logic [31:0] record_data;
  logic        record_upper;
  logic [2:0]  record_bytes_in;
  logic        record_first;
  logic        record_last;
  logic [2:0]  record_kind_in;
  logic        record_closing;
  logic        record_explicit;
  logic        record_mark;
  logic [3:0]  record_mark_kind;
  logic [2:0]  record_empty_kind;
  logic        record_params;
  logic [3:0]  record_program_in;
  logic        record_clock;

  clock_gate u_record_gate (.clk(clk), .enable(advance && pack_valid), .scan_en(scan_en), .gated_clk(record_clock));

  always_ff @(posedge record_clock) begin
    record_data <= word_data;
    record_upper <= word_upper;
    record_bytes_in <= word_bytes;
    record_first <= word_record_first;
    record_last <= word_record_last;
    record_kind_in <= word_record_kind;
    record_closing <= closing;
    record_explicit <= explicit_record;
    record_mark <= mark;
    record_mark_kind <= mark_kind;
    record_empty_kind <= pack_token.length[2:0];
    record_params <= mark && mark_kind == MARK_PARAMS;
    record_program_in <= pack_token.data[3:0];
  end

  logic       record_word;
  logic       record_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_word <= 1'b0;
      record_event <= 1'b0;
    end else if (advance) begin
      record_word <= pack_valid && word_valid;
      record_event <= pack_valid;
    end
  end

  // ring of the current program
  logic [3:0] program_number;
  logic [5:0] write_pointer;
  logic       open;
  logic [3:0] open_words;
  logic [2:0] open_kind;
  logic [5:0] release_pointer [16];

  logic [5:0] header_slot;
  logic       opening;
  logic       with_word;
  logic       finish;
  logic [5:0] bytes_total;
  logic       empty_record;
  logic       drop;
  assign header_slot = open ? write_pointer - {2'b00, open_words} - 6'd1 : write_pointer;
  assign with_word = record_event && record_word;
  assign opening = with_word && !open;
  assign bytes_total = {open_words, 2'b00} + (with_word ? {3'd0, record_bytes_in} : 6'd0);
  assign finish = record_event && (record_closing ? (open || with_word)
                                   : with_word && (record_explicit ? (record_last || open_words == 4'd7)
                                                                   : open_words == 4'd7));
  assign empty_record = record_event && record_mark && record_mark_kind == MARK_RECORD;
  assign drop = record_event && record_mark && record_mark_kind == MARK_DROP;

  logic [2:0]  kind_now;
  logic [5:0]  word_slot;
  logic [5:0]  pointer_next;
  assign kind_now = open ? open_kind : (record_explicit && record_first ? record_kind_in : 3'd0);
  assign word_slot = opening ? write_pointer + 6'd1 : write_pointer;

  always_comb begin
    pointer_next = write_pointer;
    if (drop && open) pointer_next = header_slot;
    else if (empty_record) pointer_next = write_pointer + 6'd1;
    else if (with_word) pointer_next = word_slot + 6'd1;
  end

  // writes of the word and its record's header
  logic        push_word;
  logic        push_header;
  logic [9:0]  word_address;
  logic [9:0]  header_address;
  logic [31:0] header_word;
  assign push_word = advance && with_word;
  assign push_header = advance && (finish || empty_record);
  assign word_address = {program_number, word_slot};
  assign header_address = {program_number, empty_record ? write_pointer : header_slot};
  assign header_word = empty_record ? {1'b0, record_empty_kind, 28'd0}
                                    : {1'b0, kind_now, 20'd0, 2'b00, bytes_total};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_number <= '0;
      write_pointer <= '0;
      open <= 1'b0;
      open_words <= '0;
      open_kind <= '0;
      for (int index = 0; index < 16; index++) release_pointer[index] <= '0;
    end else begin
      if (release_valid) release_pointer[release_program] <= release_pointer[release_program] + release_words[5:0];
      if (context_load[0]) begin
        program_number <= load_program;
        write_pointer <= context_word[5:0];
        open <= context_word[6];
        open_words <= context_word[10:7];
        open_kind <= '0;
      end else if (advance) begin
        if (record_event && record_params) program_number <= record_program_in;
        write_pointer <= pointer_next;
        if (drop || finish) begin
          open <= 1'b0;
          open_words <= '0;
        end else if (with_word) begin
          open <= 1'b1;
          open_words <= open_words + 4'd1;
          if (!open) open_kind <= kind_now;
        end
      end
    end
  end

  // write buffer
  // Ring reads take the port first. Four entries carry the packer through the reads of a whole record. The
  // entries stay in place and two indices go round them, so that a ring read only moves the read index.
  logic [3:0][42:0] entries;
  logic [31:0] word_written;
  logic [2:0]  entry_count;
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic        pop;
  logic [2:0]  pushes;
  logic [42:0] first_push;
  logic [42:0] second_push;
  assign word_written = record_upper ? accumulator[63:32] : record_data;
  assign pop = entry_count != 3'd0 && !ring_read;
  assign pushes = {2'b00, push_word} + {2'b00, push_header};
  assign first_push = push_word ? {1'b0, word_address, word_written} : {1'b1, header_address, header_word};
  assign second_push = {1'b1, header_address, header_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      entry_count <= entry_count - {2'b00, pop} + pushes;
      read_index <= read_index + {1'b0, pop};
      write_index <= write_index + pushes[1:0];
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clock;
    assign first_here = pushes != 3'd0 && write_index == 2'(entry);
    assign second_here = pushes == 3'd2 && write_index + 2'd1 == 2'(entry);

    clock_gate u_entry_gate (.clk(clk), .enable(first_here || second_here), .scan_en(scan_en),
                             .gated_clk(entry_clock));

    always_ff @(posedge entry_clock) begin
      entries[entry] <= first_here ? first_push : second_push;
    end
  end

  logic [42:0] head;
  assign head = entries[read_index];

  // the stall keeps the waiting words within the entries
  assert property (@(posedge clk) disable iff (!rst_n) entry_count <= 3'd4);

  assign buffer_enable = ring_read || pop;
  assign buffer_write = !ring_read;
  assign buffer_address = ring_read ? ring_read_address : head[41:32];
  assign buffer_write_data = head[31:0];

  // a record is committed once its header is in the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_program <= '0;
      commit_words <= '0;
      commit_bytes <= '0;
      commit_close <= 1'b0;
    end else begin
      commit_valid <= pop && head[42];
      commit_program <= head[41:38];
      commit_bytes <= head[5:0];
      commit_words <= 4'd1 + 4'((head[5:0] + 6'd3) >> 2);
      commit_close <= head[30:28] != 3'd0;
    end
  end

  // stall conditions, registered
  logic [5:0] used_next;
  logic [5:0] release_next;
  assign release_next = release_pointer[program_number]
                        + (release_valid && release_program == program_number ? release_words[5:0] : 6'd0);
  assign used_next = (context_load[0] ? context_word[5:0] : (advance ? pointer_next : write_pointer)) - release_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_full <= 1'b0;
      ring_low <= 1'b0;
      ring_half <= 1'b0;
    end else begin
      write_full <= (entry_count - {2'b00, pop} + pushes) >= 3'd3;
      ring_low <= used_next > 6'd60;
      ring_half <= used_next <= 6'd48;
    end
  end

  // the ring's reader releases no more than it was given
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(release_valid && release_program == program_number
                     && release_words > {1'b0, write_pointer - release_pointer[program_number]}));

  assign empty = !pack_valid && !record_event && !count_pending && !count_valid;

  // context words 5 to 7
  always_comb begin
    context_save = '0;
    context_save[5 * 32 +: 30] = {bits_out, fill, open_words, open, write_pointer};
    context_save[6 * 32 +: 32] = partial[63:32];
    context_save[7 * 32 +: 21] = bits_in;
  end

endmodule

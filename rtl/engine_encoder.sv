module engine_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance_front,
  input  logic        advance,

  // from stage 9
  input  logic        in_valid,
  input  logic [60:0] in_token,
  input  logic [11:0] in_level,
  input  logic        in_zero,

  // code table
  output logic        table_enable,
  output logic        table_write,
  output logic [9:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [20:0] table_read_data,
  output logic        table_cleared,

  // host read of the code table, in the cycle that the front stages wait
  input  logic        host_read,
  input  logic [9:0]  host_address,

  // answers at stage 12
  input  logic        answer_ready,
  input  logic [4:0]  answer_offset,
  output logic        answer_take,
  output logic        answer_wait,

  // to the packer
  output logic        out_valid,
  output logic [60:0] out_token,
  output logic [31:0] out_bits,
  output logic [5:0]  out_length,
  output logic        busy,

  // context, word 4
  input  logic         context_load,
  input  logic [31:0]  context_word,
  input  logic         context_clear,
  output logic [255:0] context_save
);

  typedef struct packed {
    logic [2:0]  kind;
    logic [3:0]  flags;
    logic [31:0] data;
    logic [5:0]  length;
    logic [15:0] info;
  } token_t;

  localparam logic [2:0] KIND_BITS = 3'd1;
  localparam logic [2:0] KIND_COEFFICIENT = 3'd2;
  localparam logic [2:0] KIND_END_OF_BLOCK = 3'd3;
  localparam logic [2:0] KIND_MARK = 3'd4;
  localparam logic [2:0] KIND_MATRIX = 3'd6;
  localparam logic [2:0] KIND_TABLE = 3'd7;

  localparam logic [3:0] MARK_PARAMS = 4'd1;
  localparam logic [3:0] MARK_ABORT = 4'd5;
  localparam logic [3:0] MARK_DRAIN = 4'd6;

  localparam logic [2:0] HEADER_SLICE_QUANT = 3'd1;
  localparam logic [2:0] HEADER_MB_TYPE = 3'd2;
  localparam logic [2:0] HEADER_MB_QUANT = 3'd3;

  // clear after reset
  logic [10:0] clear_count;
  assign table_cleared = clear_count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clear_count <= '0;
    else if (!table_cleared && !host_read) clear_count <= clear_count + 11'd1;
  end

  // stage 10: requantized level, run merging, kept coefficient of an empty block
  logic        merge_valid;
  token_t      merge_token;
  logic [11:0] merge_level;
  logic        merge_zero;
  logic        merge_clock;
  logic [6:0]  merged_run;
  logic        block_kept;
  logic        last_sign;

  clock_gate u_merge_gate (.clk(clk), .enable(advance_front && in_valid), .scan_en(scan_en),
                           .gated_clk(merge_clock));

  always_ff @(posedge merge_clock) begin
    merge_token <= token_t'(in_token);
    merge_level <= in_level;
    merge_zero <= in_zero;
  end

  logic        coefficient;
  logic        end_of_block;
  logic        intra;
  logic        block_start;
  logic [5:0]  run;
  logic        sign;
  logic [11:0] level;
  logic        dropped;
  logic [6:0]  run_base;
  logic [6:0]  out_run;
  logic        with_coefficient;
  logic        escape;
  logic        first_code;
  logic        table_one;

  assign coefficient = merge_token.kind == KIND_COEFFICIENT;
  assign end_of_block = merge_token.kind == KIND_END_OF_BLOCK;
  assign intra = merge_token.info[3];
  assign table_one = merge_token.info[1];
  assign block_start = (coefficient && merge_token.info[0])
                       || (merge_token.kind == KIND_BITS && merge_token.info[2:0] == 3'd0 && merge_token.info[9]);
  assign run = merge_token.data[31:26];
  assign sign = merge_token.data[25];
  assign level = merge_level;
  assign dropped = coefficient && merge_zero;
  assign run_base = block_start ? 7'd0 : merged_run;
  assign with_coefficient = end_of_block && !intra && !block_kept;
  assign out_run = with_coefficient ? merged_run - 7'd1 : run_base + {1'b0, run};
  assign escape = out_run > 7'd31 || (coefficient && level > 12'd16);
  assign first_code = with_coefficient ? out_run == 7'd0
                    : !intra && (block_start || !block_kept) && out_run == 7'd0 && level == 12'd1;

  // code table port
  // Stage 10 uses the port once, in the token's first cycle there unless a host read has it. The access does
  // not wait for a stall, so that the port is driven almost straight from registers.
  logic merge_leaves;
  logic merge_used;
  logic table_read;
  logic table_store;
  logic table_access;
  assign merge_leaves = advance_front && merge_valid;
  assign table_access = merge_valid && !merge_used && !host_read && table_cleared;
  assign table_read = table_access && ((coefficient && !dropped) || with_coefficient);
  assign table_store = table_access && merge_token.kind == KIND_TABLE;

  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = '0;
    table_write_data = '0;
    if (!table_cleared) begin
      table_enable = !host_read;
      table_write = 1'b1;
      table_address = clear_count[9:0];
    end
    if (host_read) begin
      table_enable = 1'b1;
      table_write = 1'b0;
      table_address = host_address;
    end else if (table_store) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = merge_token.info[9:0];
      table_write_data = merge_token.data;
    end else if (table_read) begin
      table_enable = 1'b1;
      table_address = with_coefficient ? {1'b0, out_run[4:0], 4'd0} : {table_one, out_run[4:0], level[3:0] - 4'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merged_run <= '0;
      block_kept <= 1'b0;
      last_sign <= 1'b0;
    end else begin
      if (advance_front) merge_valid <= in_valid;
      if (context_clear) begin
        merged_run <= '0;
        block_kept <= 1'b0;
        last_sign <= 1'b0;
      end else if (context_load) begin
        merged_run <= context_word[6:0];
        block_kept <= context_word[7];
        last_sign <= context_word[8];
      end else if (merge_leaves) begin
        if (block_start) begin
          merged_run <= '0;
          block_kept <= 1'b0;
        end
        if (coefficient) begin
          last_sign <= sign;
          if (dropped) merged_run <= run_base + {1'b0, run} + 7'd1;
          else begin
            merged_run <= '0;
            block_kept <= 1'b1;
          end
        end
        if (end_of_block || (merge_token.kind == KIND_MARK && merge_token.info[3:0] == MARK_ABORT)) begin
          merged_run <= '0;
          block_kept <= 1'b0;
        end
      end
    end
  end

  // coefficient fields travel in the data word from here on
  logic [31:0] merge_data;
  logic [2:0]  merge_kind;
  always_comb begin
    merge_data = merge_token.data;
    merge_kind = merge_token.kind;
    if (coefficient || end_of_block)
      merge_data = {out_run[5:0], with_coefficient ? last_sign : sign, with_coefficient ? 12'd1 : level, escape,
                    first_code, with_coefficient, table_one, dropped, 8'd0};
    if (merge_token.kind == KIND_TABLE || merge_token.kind == KIND_MATRIX) merge_kind = KIND_MARK;
  end

  // stage 11
  logic        read_valid;
  token_t      read_token;
  logic        read_clock;

  clock_gate u_read_gate (.clk(clk), .enable(advance_front && merge_valid), .scan_en(scan_en),
                          .gated_clk(read_clock));

  always_ff @(posedge read_clock) begin
    read_token <= merge_token;
    read_token.kind <= merge_kind;
    read_token.data <= merge_data;
    if (merge_token.kind == KIND_TABLE || merge_token.kind == KIND_MATRIX) read_token.info <= '0;
  end

  // stage 12: encode
  logic        encode_valid;
  token_t      encode_token;
  logic        encode_clock;

  clock_gate u_encode_gate (.clk(clk), .enable(advance && read_valid), .scan_en(scan_en),
                            .gated_clk(encode_clock));

  always_ff @(posedge encode_clock) begin
    encode_token <= read_token;
  end

  // code table data
  // Data arrives two cycles after its read, whichever of stages 10 to 12 then holds the token. The oldest
  // token still waiting takes it and keeps it until it is encoded.
  logic [1:0]  issued;
  logic        arrived;
  logic        merge_pending;
  logic        read_pending;
  logic        encode_pending;
  logic        merge_has;
  logic        read_has;
  logic        encode_has;
  logic [20:0] merge_entry;
  logic [20:0] read_entry;
  logic [20:0] encode_entry;
  logic        to_encode;
  logic        to_read;
  logic        to_merge;
  logic [20:0] arriving;
  logic [20:0] entry;
  assign arrived = issued[1];
  assign arriving = table_read_data;
  assign to_encode = arrived && encode_valid && encode_pending && !encode_has;
  assign to_read = arrived && !to_encode && read_valid && read_pending && !read_has;
  assign to_merge = arrived && !to_encode && !to_read && merge_valid && merge_pending && !merge_has;
  assign entry = encode_has ? encode_entry : arriving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      merge_used <= 1'b0;
      merge_pending <= 1'b0;
      merge_has <= 1'b0;
      read_valid <= 1'b0;
      read_pending <= 1'b0;
      read_has <= 1'b0;
      encode_valid <= 1'b0;
      encode_pending <= 1'b0;
      encode_has <= 1'b0;
    end else begin
      issued <= {issued[0], table_read};

      if (advance_front) begin
        merge_used <= 1'b0;
        merge_pending <= 1'b0;
        merge_has <= 1'b0;
      end else begin
        if (table_access) merge_used <= 1'b1;
        if (table_read) merge_pending <= 1'b1;
        if (to_merge) merge_has <= 1'b1;
      end

      if (advance_front) begin
        read_valid <= merge_valid;
        read_pending <= merge_pending || table_read;
        read_has <= merge_has || to_merge;
      end else if (advance) begin
        read_valid <= 1'b0;
        read_pending <= 1'b0;
        read_has <= 1'b0;
      end else if (to_read) begin
        read_has <= 1'b1;
      end

      if (advance) begin
        encode_valid <= read_valid;
        encode_pending <= read_pending;
        encode_has <= read_has || to_read;
      end else if (to_encode) begin
        encode_has <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_merge) merge_entry <= arriving;
    if (advance_front) read_entry <= merge_has ? merge_entry : arriving;
    else if (to_read) read_entry <= arriving;
    if (advance) encode_entry <= read_has ? read_entry : arriving;
    else if (to_encode) encode_entry <= arriving;
  end

  // answers and scale codes of the slice and macroblock
  logic       need_answer;
  logic [4:0] offset;
  logic       carry;
  logic [4:0] last_sent;
  logic [2:0] coding_type;

  logic       encode_start;
  logic       encode_abort;
  logic       encode_drain;
  logic       header;
  logic [2:0] header_kind;
  logic       pops;
  logic [4:0] offset_now;
  logic [4:0] original_code;
  logic [5:0] code_sum;
  logic [4:0] new_code;
  logic       type_intra;
  logic       type_pattern;
  logic       type_quant;
  logic       carries;

  assign encode_start = encode_token.flags[1];
  assign encode_abort = encode_token.kind == KIND_MARK && encode_token.info[3:0] == MARK_ABORT;
  assign encode_drain = encode_token.kind == KIND_MARK && encode_token.info[3:0] == MARK_DRAIN;
  assign header = encode_token.kind == KIND_BITS;
  assign header_kind = encode_token.info[2:0];
  assign pops = encode_valid && need_answer
                && (encode_start || encode_abort || encode_drain
                    || (header && (header_kind == HEADER_SLICE_QUANT || header_kind == HEADER_MB_TYPE)));
  assign answer_wait = pops && !answer_ready;
  assign answer_take = pops && advance;
  assign offset_now = need_answer ? answer_offset : offset;
  assign original_code = header_kind == HEADER_SLICE_QUANT ? encode_token.data[31:27] : encode_token.info[8:4];
  assign code_sum = {1'b0, original_code} + {1'b0, offset_now};
  assign new_code = code_sum[5] ? 5'd31 : code_sum[4:0];
  assign type_intra = encode_token.info[14];
  assign type_pattern = encode_token.info[11];
  assign type_quant = encode_token.info[10];
  assign carries = (type_intra || type_pattern) && new_code != last_sent;

  // tables B.2 to B.4 by macroblock type and quant flag, as {length, code}
  function automatic logic [9:0] type_code(input logic [2:0] picture, input logic [3:0] modes, input logic quant);
    // modes are {intra, forward, backward, pattern}
    if (modes[3]) begin
      if (picture == 3'd1) return quant ? {4'd2, 6'b000001} : {4'd1, 6'b000001};
      return quant ? {4'd6, 6'b000001} : {4'd5, 6'b000011};
    end
    if (picture == 3'd2) begin
      case (modes[2:0])
        3'b101: return quant ? {4'd5, 6'b000010} : {4'd1, 6'b000001};
        3'b001: return quant ? {4'd5, 6'b000001} : {4'd2, 6'b000001};
        default: return {4'd3, 6'b000001};
      endcase
    end
    case (modes[2:0])
      3'b110: return {4'd2, 6'b000010};
      3'b111: return quant ? {4'd5, 6'b000010} : {4'd2, 6'b000011};
      3'b010: return {4'd3, 6'b000010};
      3'b011: return quant ? {4'd6, 6'b000010} : {4'd3, 6'b000011};
      3'b100: return {4'd4, 6'b000010};
      3'b101: return quant ? {4'd6, 6'b000011} : {4'd4, 6'b000011};
      default: return {4'd0, 6'b000000};
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_answer <= 1'b0;
      offset <= '0;
      carry <= 1'b0;
      last_sent <= '0;
      coding_type <= '0;
    end else if (context_clear) begin
      need_answer <= 1'b0;
      offset <= '0;
      carry <= 1'b0;
      last_sent <= '0;
    end else if (context_load) begin
      need_answer <= 1'b0;
      offset <= context_word[19:15];
      carry <= context_word[9];
      last_sent <= context_word[14:10];
    end else if (advance && encode_valid) begin
      if (pops) offset <= answer_offset;
      if (encode_start) need_answer <= 1'b1;
      else if (pops) need_answer <= 1'b0;
      if (header && header_kind == HEADER_SLICE_QUANT) last_sent <= new_code;
      if (header && header_kind == HEADER_MB_TYPE) begin
        carry <= carries;
        if (carries) last_sent <= new_code;
      end
      if (encode_token.kind == KIND_MARK && encode_token.info[3:0] == MARK_PARAMS) coding_type <= encode_token.data[6:4];
    end
  end

  // output bits, left-aligned
  logic [23:0] escape_bits;
  logic [4:0]  entry_length;
  logic [31:0] entry_bits;
  logic [31:0] coefficient_bits;
  logic [5:0]  coefficient_length;
  logic [9:0]  type_result;
  logic [4:0]  inserted_code;
  logic [31:0] header_bits;
  logic [5:0]  header_length;
  logic        type_quant_slot;
  logic        slot_carry;
  logic        mb_quant;

  logic [5:0]  code_run;
  logic        code_sign;
  logic [11:0] code_level;
  logic        code_escape;
  logic        code_first;
  logic        code_with_coefficient;
  logic        code_table;
  logic        code_dropped;
  assign {code_run, code_sign, code_level, code_escape, code_first, code_with_coefficient, code_table,
          code_dropped} = encode_token.data[31:8];

  assign escape_bits = {6'b000001, code_run, code_sign ? 12'd0 - code_level : code_level};
  assign entry_length = entry[20:16];
  assign entry_bits = 32'({16'd0, entry[15:0]} << (6'd32 - {1'b0, entry_length}));

  always_comb begin
    if (code_first) begin
      coefficient_bits = {1'b1, code_sign, 30'd0};
      coefficient_length = 6'd2;
    end else if (code_escape || entry_length == 5'd0) begin
      coefficient_bits = {escape_bits, 8'd0};
      coefficient_length = 6'd24;
    end else begin
      coefficient_bits = entry_bits | ({31'd0, code_sign} << (5'd31 - entry_length));
      coefficient_length = {1'b0, entry_length} + 6'd1;
    end
  end

  assign type_result = type_code(coding_type, encode_token.info[14:11], carries);
  assign inserted_code = header_kind == HEADER_MB_TYPE ? new_code
                       : 5'(({1'b0, encode_token.info[8:4]} + {1'b0, offset}) > 6'd31 ? 5'd31
                             : encode_token.info[8:4] + offset);

  // a copied header element keeps only its own bits of the window
  logic [31:0] copied_bits;
  assign copied_bits = encode_token.length[5] ? encode_token.data
                                              : encode_token.data & ~(32'hFFFF_FFFF >> encode_token.length[4:0]);

  always_comb begin
    header_bits = copied_bits;
    header_length = encode_token.length;
    case (header_kind)
      HEADER_SLICE_QUANT: begin
        header_bits = {new_code, 27'd0};
        header_length = 6'd5;
      end
      HEADER_MB_TYPE: begin
        header_bits = {type_result[5:0], 26'd0} << (6'd6 - {2'b00, type_result[9:6]});
        header_length = {2'b00, type_result[9:6]};
      end
      HEADER_MB_QUANT: begin
        header_bits = {inserted_code, 27'd0};
        header_length = carry ? 6'd5 : 6'd0;
      end
      default: ;
    endcase
    if (encode_token.info[3] && !type_quant_slot && slot_carry) begin
      header_bits = header_bits | ({inserted_code, 27'd0} >> header_length);
      header_length = header_length + 6'd5;
    end
  end

  // a quantiser code goes after the last mode element of a macroblock without quant
  assign type_quant_slot = header_kind == HEADER_MB_TYPE ? type_quant : mb_quant;
  assign slot_carry = header_kind == HEADER_MB_TYPE ? carries : carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mb_quant <= 1'b0;
    else if (context_clear) mb_quant <= 1'b0;
    else if (context_load) mb_quant <= context_word[27];
    else if (advance && encode_valid && header && header_kind == HEADER_MB_TYPE) mb_quant <= type_quant;
  end

  always_comb begin
    out_bits = '0;
    out_length = '0;
    case (encode_token.kind)
      KIND_BITS: begin
        out_bits = header_bits;
        out_length = header_length;
      end
      KIND_COEFFICIENT: begin
        out_bits = coefficient_bits;
        out_length = code_dropped ? 6'd0 : coefficient_length;
      end
      KIND_END_OF_BLOCK: begin
        if (code_with_coefficient) begin
          out_bits = coefficient_bits | ((code_table ? 32'h6000_0000 : 32'h8000_0000) >> coefficient_length);
          out_length = coefficient_length + (code_table ? 6'd4 : 6'd2);
        end else begin
          out_bits = code_table ? 32'h6000_0000 : 32'h8000_0000;
          out_length = code_table ? 6'd4 : 6'd2;
        end
      end
      default: ;
    endcase
  end

  assign out_valid = encode_valid;
  assign busy = merge_valid || read_valid || encode_valid;
  assign out_token = encode_token;

  // context word 4
  // The offset is saved from the requantizer, whose copy is the same after a drain.
  always_comb begin
    context_save = '0;
    context_save[4 * 32 +: 15] = {last_sent, carry, last_sign, block_kept, merged_run};
    context_save[4 * 32 + 27] = mb_quant;
  end

endmodule

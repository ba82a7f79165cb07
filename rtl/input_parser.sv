module input_parser #(
  parameter int INPUT_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_busy,
  input  logic        slot,
  input  logic [30:0] start_arrival,

  input  logic        entry_empty,
  input  logic [9:0]  entry,
  output logic        entry_pop,

  output logic        match_request,
  output logic [12:0] match_pid,
  output logic        match_pusi,
  output logic        match_error,
  input  logic        match_hit,
  input  logic [3:0]  match_program,
  input  logic        match_apply,
  input  logic        match_new_here,
  input  logic        match_old_here,
  input  logic        match_stale,
  input  logic        match_resync,
  input  logic        match_break,
  input  logic        match_break_reported,
  output logic        table_apply,
  output logic        table_set_break,
  output logic        table_break_reported,
  output logic        table_clear_break,
  output logic [3:0]  table_program,
  output logic [12:0] packet_pid,
  input  logic [15:0] flush_pending,
  input  logic [15:0] program_stale,
  output logic        flush_sent,
  output logic [3:0]  flush_program,

  output logic        context_request,
  output logic        context_write,
  output logic [7:0]  context_address,
  output logic [47:0] context_write_data,
  input  logic        context_grant,
  input  logic        context_read_valid,
  input  logic [47:0] context_read_data,

  output logic        alloc_request,
  input  logic        alloc_grant,
  input  logic [4:0]  alloc_slot,
  input  logic        reserve_valid,
  input  logic [4:0]  reserve_slot,
  output logic        reserve_claim,
  output logic        access_request,
  output logic        access_write,
  output logic        access_complete,
  output logic [4:0]  access_slot,
  output logic [5:0]  access_word,
  output logic [31:0] access_data,
  input  logic        access_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        free_request,
  output logic [4:0]  free_slot,

  output logic [1:0]  chunk_command,
  output logic [31:0] chunk_data,
  input  logic        chunk_credit,

  input  logic        table_write_pending,
  input  logic [9:0]  table_write_address,
  input  logic [31:0] table_write_data,
  output logic        table_write_taken,

  output logic        event_drop,
  output logic        event_sync_lost,
  output logic        event_break,
  output logic        event_overflow
);

  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_START = 2'd1;
  localparam logic [1:0] ENTRY_START_AFTER_OVERFLOW = 2'd2;

  localparam logic [1:0] COMMAND_OPEN = 2'd1;
  localparam logic [1:0] COMMAND_WORD = 2'd2;
  localparam logic [1:0] COMMAND_CLOSE = 2'd3;

  localparam logic [3:0] CHUNK_COPY = 4'd0;
  localparam logic [3:0] CHUNK_SLICE = 4'd1;
  localparam logic [3:0] CHUNK_CONTINUATION = 4'd2;
  localparam logic [3:0] CHUNK_PARAMETERS = 4'd3;
  localparam logic [3:0] CHUNK_MATRIX = 4'd4;
  localparam logic [3:0] CHUNK_PES = 4'd5;
  localparam logic [3:0] CHUNK_PCR = 4'd6;
  localparam logic [3:0] CHUNK_BREAK = 4'd7;
  localparam logic [3:0] CHUNK_TABLE = 4'd8;
  localparam logic [3:0] CHUNK_FLUSH = 4'd9;
  localparam logic [3:0] CHUNK_DISCARD = 4'd10;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_HEAD = 4'd1;
  localparam logic [3:0] STATE_LOAD = 4'd2;
  localparam logic [3:0] STATE_FLUSH = 4'd3;
  localparam logic [3:0] STATE_PRE = 4'd4;
  localparam logic [3:0] STATE_BODY = 4'd5;
  localparam logic [3:0] STATE_PASS = 4'd6;
  localparam logic [3:0] STATE_TRAILER = 4'd7;
  localparam logic [3:0] STATE_DROP = 4'd8;
  localparam logic [3:0] STATE_END = 4'd9;
  localparam logic [3:0] STATE_EMIT = 4'd10;
  localparam logic [3:0] STATE_MOVED = 4'd11;

  localparam logic [2:0] HEADER_NONE = 3'd0;
  localparam logic [2:0] HEADER_SEQUENCE = 3'd1;
  localparam logic [2:0] HEADER_EXTENSION = 3'd2;
  localparam logic [2:0] HEADER_QUANT_MATRIX = 3'd3;
  localparam logic [2:0] HEADER_PICTURE = 3'd4;
  localparam logic [2:0] HEADER_CODING = 3'd5;

  // where a matrix chunk comes from
  localparam logic [1:0] MATRIX_NONE = 2'd0;
  localparam logic [1:0] MATRIX_SLOT = 2'd1;
  localparam logic [1:0] MATRIX_DEFAULT = 2'd2;

  localparam logic [9:0] PACKET_CREDITS = 10'd96;
  localparam logic [9:0] QUEUE_WORDS = 10'd896;
  localparam logic [7:0] LARGEST_CHUNK = 8'd184;

  // each input keeps its own parse words of a program, so that a flush on the old input never reads the new one's
  localparam logic [3:0] PARSE_WORD = INPUT_INDEX == 0 ? 4'd1 : 4'd3;
  // saved slot number of a program that holds no matrix slot
  localparam logic [4:0] NO_SLOT = 5'd31;

  // local copies of the input's soft reset, a cycle behind the engine's ready flag, so that the flag itself
  // drives few loads. queue_ready is stored inverted to keep synthesis from merging it with busy
  logic        busy;
  logic        queue_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      queue_ready <= 1'b0;
    end else begin
      busy <= input_busy;
      queue_ready <= !input_busy;
    end
  end

  // byte taken from the input FIFO
  logic        byte_valid;
  logic [1:0]  byte_kind;
  logic [7:0]  byte_value;

  // packet
  logic [3:0]  state;
  logic [7:0]  byte_index;
  logic        transport_error;
  logic        pusi;
  logic [1:0]  adaptation_control;
  logic [3:0]  continuity;
  logic [7:0]  af_length;
  logic        pass_pcr;
  logic [30:0] arrival;
  logic        pass_slot_valid;
  logic [4:0]  pass_slot;
  logic [3:0]  packet_program;
  logic        initialize;
  logic        break_now;
  logic        break_reported;
  logic [14:0] configuration;
  logic [1:0]  pes_state;
  logic [3:0]  pes_count;
  logic [7:0]  pes_left;
  logic [8:0]  payload_start;
  logic        pcr_finish;
  logic        flush_stale;
  logic        program_after_flush;
  logic        flush_here;

  // chunk being written
  logic        chunk_open;
  logic [3:0]  chunk_kind;
  logic [7:0]  chunk_bytes;
  logic [31:0] pack;
  logic        initialize_mark;
  logic        table_close;

  // saved parse state of the program
  logic [3:0]  cc_last;
  logic        cc_valid;
  logic [1:0]  held_zeros;
  logic        held_one;
  logic [2:0]  header_kind;
  logic [3:0]  header_index;
  logic        matrix_active;
  logic        matrix_intra;
  logic [5:0]  matrix_index;
  logic [2:0]  matrix_shift;
  logic [7:0]  previous_byte;
  logic        sequence_seen;
  logic [2:0]  picture_type;
  logic [1:0]  emit_intra;
  logic [1:0]  emit_non_intra;
  logic        emit_parameters;
  logic [15:0] f_codes;
  logic [1:0]  picture_structure;
  logic [4:0]  picture_flags;
  logic [23:0] matrix_word;

  // matrix assembly slot of the packet's program: intra weights in words 0 to 15, non-intra in 16 to 31. Its
  // number is saved with the program's parse words, and matrix_owned marks the slots of this input's programs
  logic        matrix_slot_valid;
  logic [4:0]  matrix_slot;
  logic [20:0] matrix_owned;
  logic        matrix_claim;
  logic        matrix_release;
  logic [4:0]  owned_first;
  logic [4:0]  saved_slot;
  logic        saved_owned;
  logic        matrix_starting;
  logic        matrix_waits;

  // matrix and parameter chunks at a region's end
  logic        emit_opened;
  logic [4:0]  emit_count;
  logic [4:0]  emit_reads;

  // packet FIFO word access
  logic        write_pending;
  logic        write_complete;
  logic [4:0]  write_slot;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic        read_pending;
  logic [5:0]  read_word;

  // context words of the program
  logic [1:0]  save_count;
  logic [1:0]  load_count;
  logic [1:0]  load_returns;
  logic [3:0]  save_program;
  logic [47:0] save_word1;
  logic [47:0] save_word2;

  // commands to the engine
  logic [33:0] queue [2];
  logic [1:0]  queue_count;
  logic [9:0]  credits;
  logic [9:0]  credits_returned;
  logic        step;
  logic [1:0]  push_number;
  logic [1:0]  push_words;
  logic [33:0] push_first;
  logic [33:0] push_second;

  logic        in_af;
  logic        in_payload;
  logic        before_payload;
  logic        before_advanced;
  logic [31:0] chunk_header;
  logic        emit_pending;
  logic        region_kind;
  logic        header_open;

  assign step = slot && queue_count <= 2'd1 && credits >= 10'd2 && !write_pending && !read_pending;
  assign emit_pending = emit_intra != MATRIX_NONE || emit_non_intra != MATRIX_NONE || emit_parameters;
  assign in_af = adaptation_control[1] && before_payload;
  assign in_payload = adaptation_control[0] && !before_payload;
  assign credits_returned = credits + {9'd0, chunk_credit};
  assign before_advanced = before_payload && {1'b0, byte_index} + 9'd1 != payload_start;
  assign chunk_header = {chunk_kind, packet_program, chunk_bytes, initialize_mark, configuration};
  assign region_kind = chunk_kind == CHUNK_COPY || chunk_kind == CHUNK_SLICE || chunk_kind == CHUNK_CONTINUATION;
  assign header_open = chunk_open && (chunk_kind == CHUNK_PES || chunk_kind == CHUNK_PCR);

  assign entry_pop = !byte_valid && !entry_empty && !busy;

  assign match_pid = {pack[20:16], byte_value};
  // pack keeps the PID until the packet's fifth byte, after the cycle in which its table change takes effect
  assign packet_pid = {pack[20:16], pack[15:8]};
  assign match_pusi = pack[22];
  assign match_error = pack[23];

  assign access_request = write_pending || read_pending;
  assign access_write = write_pending;
  assign access_complete = write_complete;
  assign access_slot = write_pending ? write_slot : matrix_slot;
  assign access_word = write_pending ? write_word : read_word;
  assign access_data = write_data;

  assign context_request = save_count != 2'd0 || load_count != 2'd0;
  assign context_write = save_count != 2'd0;
  assign context_address = save_count != 2'd0 ? {save_program, save_count == 2'd2 ? PARSE_WORD : PARSE_WORD + 4'd1}
                          : load_count == 2'd3 ? {packet_program, 4'd0}
                          : load_count == 2'd2 || state == STATE_MOVED ? {packet_program, PARSE_WORD}
                          : {packet_program, PARSE_WORD + 4'd1};
  assign context_write_data = save_count == 2'd2 ? save_word1 : save_word2;

  assign save_word1 = {matrix_slot_valid ? matrix_slot : NO_SLOT, emit_parameters, emit_non_intra, emit_intra,
                       picture_type, sequence_seen, previous_byte, matrix_shift, matrix_index, matrix_intra,
                       matrix_active, header_index, header_kind, held_one, held_zeros, cc_valid, cc_last};
  // a program whose packet ended before its first chunk keeps the initialize mark for its next packet
  assign save_word2 = {initialize_mark, matrix_word, picture_flags, picture_structure, f_codes};

  // next state
  logic        consume;
  logic [3:0]  state_next;
  logic [7:0]  byte_index_next;
  logic        transport_error_next;
  logic        pusi_next;
  logic [1:0]  adaptation_control_next;
  logic [3:0]  continuity_next;
  logic [7:0]  af_length_next;
  logic        pass_pcr_next;
  logic [30:0] arrival_next;
  logic        pass_slot_valid_next;
  logic [4:0]  pass_slot_next;
  logic [3:0]  packet_program_next;
  logic        initialize_next;
  logic        break_now_next;
  logic        break_reported_next;
  logic [14:0] configuration_next;
  logic [1:0]  pes_state_next;
  logic [3:0]  pes_count_next;
  logic [7:0]  pes_left_next;
  logic [8:0]  payload_start_next;
  logic        before_payload_next;
  logic        pcr_finish_next;
  logic        flush_stale_next;
  logic        program_after_flush_next;
  logic        flush_here_next;
  logic        chunk_open_next;
  logic [3:0]  chunk_kind_next;
  logic [7:0]  chunk_bytes_next;
  logic [31:0] pack_next;
  logic        initialize_mark_next;
  logic        table_close_next;
  logic [3:0]  cc_last_next;
  logic        cc_valid_next;
  logic [1:0]  held_zeros_next;
  logic        held_one_next;
  logic [2:0]  header_kind_next;
  logic [3:0]  header_index_next;
  logic        matrix_active_next;
  logic        matrix_intra_next;
  logic [5:0]  matrix_index_next;
  logic [2:0]  matrix_shift_next;
  logic [7:0]  previous_byte_next;
  logic        sequence_seen_next;
  logic [2:0]  picture_type_next;
  logic [1:0]  emit_intra_next;
  logic [1:0]  emit_non_intra_next;
  logic        emit_parameters_next;
  logic [15:0] f_codes_next;
  logic [1:0]  picture_structure_next;
  logic [4:0]  picture_flags_next;
  logic [23:0] matrix_word_next;
  logic        matrix_slot_valid_next;
  logic [4:0]  matrix_slot_next;
  logic        emit_opened_next;
  logic [4:0]  emit_count_next;
  logic [4:0]  emit_reads_next;
  logic        write_pending_next;
  logic        write_complete_next;
  logic [4:0]  write_slot_next;
  logic [5:0]  write_word_next;
  logic [31:0] write_data_next;
  logic        read_pending_next;
  logic [5:0]  read_word_next;
  logic [1:0]  save_count_next;
  logic [1:0]  load_count_next;
  logic [1:0]  load_returns_next;
  logic [3:0]  save_program_next;

  // work shared by several states, asked for by flags
  logic        region_request;
  logic [7:0]  region_value;
  logic        close_request;
  logic        break_request;
  logic        cut_request;
  logic        fresh_request;
  logic        pass_request;
  logic        matrix_request;
  logic        matrix_request_intra;
  logic [2:0]  matrix_request_shift;
  logic [7:0]  weight;
  logic [3:0]  flushed_program;
  logic        program_packet;
  logic [7:0]  pes_value;
  logic        pes_last;
  logic        release_request;
  logic [4:0]  release_slot;

  // matrix and parameter chunk being sent: the intra matrix first, then the non-intra one, then parameters
  logic        emit_is_intra;
  logic        emit_is_non_intra;
  logic        emit_from_slot;
  logic        emit_skip;
  logic [4:0]  emit_words;
  logic [7:0]  emit_bytes;
  logic [3:0]  emit_kind;
  logic [31:0] emit_word;
  logic        emit_word_ready;

  always_comb begin
    flushed_program = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (flush_pending[index]) begin
        flushed_program = 4'(index);
      end
    end
  end

  always_comb begin
    owned_first = 5'd0;
    for (int index = 20; index >= 0; index--) begin
      if (matrix_owned[index]) begin
        owned_first = 5'(index);
      end
    end
  end

  assign saved_slot = context_read_data[47:43];

  // the byte that starts a matrix, as the header parse below finds it
  assign matrix_starting = !matrix_active
                           && ((header_kind == HEADER_SEQUENCE && header_index == 4'd11 && byte_value[1:0] != 2'd0)
                               || (header_kind == HEADER_EXTENSION && byte_value[7:4] == 4'd3
                                   && byte_value[3:2] != 2'd0));
  assign matrix_waits = matrix_starting && !matrix_slot_valid && !reserve_valid;
  assign reserve_claim = matrix_claim;

  always_comb begin
    saved_owned = 1'b0;
    for (int index = 0; index < 21; index++) begin
      if (saved_slot == 5'(index) && matrix_owned[index]) begin
        saved_owned = 1'b1;
      end
    end
  end

  // PES header bytes are counted: PES_packet_length is zeroed, PES_header_data_length gives the end
  // data_alignment_indicator is cleared because the slice before the header ends after it in the output
  assign pes_value = pes_count == 4'd4 || pes_count == 4'd5 ? 8'h00
                   : pes_count == 4'd6 ? byte_value & 8'hFB
                   : byte_value;
  assign pes_last = (pes_count == 4'd8 && byte_value == 8'd0) || (pes_count == 4'd9 && pes_left == 8'd1);

  always_comb begin
    emit_is_intra = emit_intra != MATRIX_NONE;
    emit_is_non_intra = !emit_is_intra && emit_non_intra != MATRIX_NONE;
    emit_from_slot = (emit_is_intra && emit_intra == MATRIX_SLOT) || (emit_is_non_intra && emit_non_intra == MATRIX_SLOT);
    // a matrix flag loaded from a context word that the host wrote has no slot behind it
    emit_skip = emit_from_slot && !matrix_slot_valid;
    emit_kind = emit_is_intra || emit_is_non_intra ? CHUNK_MATRIX : CHUNK_PARAMETERS;
    emit_words = emit_kind == CHUNK_PARAMETERS ? 5'd1 : 5'd16;
    emit_bytes = emit_kind == CHUNK_PARAMETERS ? 8'd4 : emit_is_intra ? 8'd65 : 8'd64;
    emit_word = emit_from_slot ? read_data
              : emit_is_intra ? default_intra_word(emit_count[3:0])
              : emit_is_non_intra ? 32'h10101010
              : {f_codes, picture_type, picture_structure, picture_flags, sequence_seen, 5'd0};
    emit_word_ready = emit_from_slot ? read_valid : 1'b1;
  end

  always_comb begin
    consume = 1'b0;
    push_number = 2'd0;
    push_words = 2'd0;
    push_first = 34'd0;
    push_second = 34'd0;
    match_request = 1'b0;
    table_apply = 1'b0;
    table_set_break = 1'b0;
    table_break_reported = 1'b1;
    table_clear_break = 1'b0;
    table_program = packet_program;
    flush_sent = 1'b0;
    flush_program = flushed_program;
    alloc_request = 1'b0;
    release_request = 1'b0;
    release_slot = pass_slot;
    table_write_taken = 1'b0;
    event_drop = 1'b0;
    event_sync_lost = 1'b0;
    event_break = 1'b0;
    event_overflow = 1'b0;
    region_request = 1'b0;
    region_value = byte_value;
    close_request = 1'b0;
    break_request = 1'b0;
    cut_request = 1'b0;
    fresh_request = 1'b0;
    pass_request = 1'b0;
    matrix_request = 1'b0;
    matrix_request_intra = 1'b0;
    matrix_request_shift = 3'd0;
    weight = 8'd0;
    program_packet = match_hit && (match_apply ? match_new_here : !match_resync);

    state_next = state;
    byte_index_next = byte_index;
    transport_error_next = transport_error;
    pusi_next = pusi;
    adaptation_control_next = adaptation_control;
    continuity_next = continuity;
    af_length_next = af_length;
    pass_pcr_next = pass_pcr;
    arrival_next = arrival;
    pass_slot_valid_next = pass_slot_valid;
    pass_slot_next = pass_slot;
    packet_program_next = packet_program;
    initialize_next = initialize;
    break_now_next = break_now;
    break_reported_next = break_reported;
    configuration_next = configuration;
    pes_state_next = pes_state;
    pes_count_next = pes_count;
    pes_left_next = pes_left;
    payload_start_next = payload_start;
    before_payload_next = before_payload;
    pcr_finish_next = pcr_finish;
    flush_stale_next = flush_stale;
    program_after_flush_next = program_after_flush;
    flush_here_next = flush_here;
    chunk_open_next = chunk_open;
    chunk_kind_next = chunk_kind;
    chunk_bytes_next = chunk_bytes;
    pack_next = pack;
    initialize_mark_next = initialize_mark;
    table_close_next = table_close;
    cc_last_next = cc_last;
    cc_valid_next = cc_valid;
    held_zeros_next = held_zeros;
    held_one_next = held_one;
    header_kind_next = header_kind;
    header_index_next = header_index;
    matrix_active_next = matrix_active;
    matrix_intra_next = matrix_intra;
    matrix_index_next = matrix_index;
    matrix_shift_next = matrix_shift;
    previous_byte_next = previous_byte;
    sequence_seen_next = sequence_seen;
    picture_type_next = picture_type;
    emit_intra_next = emit_intra;
    emit_non_intra_next = emit_non_intra;
    emit_parameters_next = emit_parameters;
    f_codes_next = f_codes;
    picture_structure_next = picture_structure;
    picture_flags_next = picture_flags;
    matrix_word_next = matrix_word;
    matrix_slot_valid_next = matrix_slot_valid;
    matrix_slot_next = matrix_slot;
    matrix_claim = 1'b0;
    matrix_release = 1'b0;
    emit_opened_next = emit_opened;
    emit_count_next = emit_count;
    emit_reads_next = emit_reads;
    write_pending_next = write_pending && !access_grant;
    write_complete_next = write_complete && !access_grant;
    write_slot_next = write_slot;
    write_word_next = write_word;
    write_data_next = write_data;
    read_pending_next = read_pending && !access_grant;
    read_word_next = read_word;
    save_count_next = save_count;
    load_count_next = load_count;
    load_returns_next = load_returns;
    save_program_next = save_program;

    // context words: saves go first, loads return in order
    if (context_grant) begin
      if (save_count != 2'd0) begin
        save_count_next = save_count - 2'd1;
        if (save_count == 2'd1) begin
          initialize_mark_next = 1'b0;
        end
      end else begin
        load_count_next = load_count - 2'd1;
      end
    end
    if (context_read_valid) begin
      load_returns_next = load_returns - 2'd1;
      if (load_returns == 2'd3) begin
        configuration_next = context_read_data[14:0];
      end else if ((load_returns == 2'd2 || state == STATE_MOVED) && !initialize) begin
        // a slot that this input does not own comes from before a soft reset or from a host write
        matrix_slot_valid_next = saved_owned && !flush_stale;
        matrix_slot_next = saved_slot;
        cc_last_next = context_read_data[3:0];
        cc_valid_next = context_read_data[4];
        held_zeros_next = context_read_data[6:5];
        held_one_next = context_read_data[7];
        header_kind_next = context_read_data[10:8];
        header_index_next = context_read_data[14:11];
        matrix_active_next = context_read_data[15];
        matrix_intra_next = context_read_data[16];
        matrix_index_next = context_read_data[22:17];
        matrix_shift_next = context_read_data[25:23];
        previous_byte_next = context_read_data[33:26];
        sequence_seen_next = context_read_data[34];
        picture_type_next = context_read_data[37:35];
        emit_intra_next = context_read_data[39:38];
        emit_non_intra_next = context_read_data[41:40];
        emit_parameters_next = context_read_data[42];
      end else if (load_returns == 2'd1 && state != STATE_MOVED && !initialize) begin
        // a packet that closes the old entry's ring starts the program afresh or passes through
        initialize_mark_next = context_read_data[47] && !flush_here;
        f_codes_next = context_read_data[15:0];
        picture_structure_next = context_read_data[17:16];
        picture_flags_next = context_read_data[22:18];
        matrix_word_next = context_read_data[46:23];
      end
    end

    if (busy) begin
      // the input's slots being filled are returned, one a cycle
      state_next = STATE_IDLE;
      chunk_open_next = 1'b0;
      initialize_mark_next = 1'b0;
      table_close_next = 1'b0;
      pcr_finish_next = 1'b0;
      emit_opened_next = 1'b0;
      write_pending_next = 1'b0;
      write_complete_next = 1'b0;
      read_pending_next = 1'b0;
      save_count_next = 2'd0;
      load_count_next = 2'd0;
      load_returns_next = 2'd0;
      if (pass_slot_valid) begin
        release_request = 1'b1;
        release_slot = pass_slot;
        pass_slot_valid_next = 1'b0;
      end else if (matrix_owned != 21'd0) begin
        release_request = 1'b1;
        release_slot = owned_first;
      end
      matrix_slot_valid_next = 1'b0;

    end else if (state == STATE_EMIT) begin
      // a region ended: its matrices and picture parameters go out a command a cycle
      if (!emit_pending) begin
        state_next = STATE_BODY;
      end else if (emit_skip) begin
        if (emit_is_intra) begin
          emit_intra_next = MATRIX_NONE;
        end else begin
          emit_non_intra_next = MATRIX_NONE;
        end
      end else if (!emit_opened) begin
        if (credits >= 10'd17) begin
          push_number = 2'd1;
          push_words = 2'd1;
          push_first = {COMMAND_OPEN, 32'd0};
          emit_opened_next = 1'b1;
          emit_count_next = 5'd0;
          emit_reads_next = 5'd0;
        end
      end else if (emit_count != emit_words) begin
        if (emit_word_ready) begin
          push_number = 2'd1;
          push_words = 2'd1;
          push_first = {COMMAND_WORD, emit_word};
          emit_count_next = emit_count + 5'd1;
        end
      end else begin
        push_number = 2'd1;
        push_first = {COMMAND_CLOSE, emit_kind, packet_program, emit_bytes, initialize_mark, configuration};
        initialize_mark_next = 1'b0;
        emit_opened_next = 1'b0;
        if (emit_is_intra) begin
          emit_intra_next = MATRIX_NONE;
        end else if (emit_is_non_intra) begin
          emit_non_intra_next = MATRIX_NONE;
        end else begin
          emit_parameters_next = 1'b0;
        end
      end
      // slot reads go out one a cycle and come back in order
      if (emit_from_slot && !emit_skip && emit_opened && emit_reads != 5'd16 && (!read_pending || access_grant)) begin
        read_pending_next = 1'b1;
        read_word_next = {1'b0, emit_is_non_intra, emit_reads[3:0]};
        emit_reads_next = emit_reads + 5'd1;
      end

    end else if (step) begin
      case (state)
        STATE_IDLE, STATE_HEAD: begin
          if (table_close) begin
            push_number = 2'd1;
            push_first = {COMMAND_CLOSE, CHUNK_TABLE, 4'd0, 8'd4, 6'd0, table_write_address};
            table_close_next = 1'b0;
            table_write_taken = 1'b1;
          end else if (flush_pending != 16'd0 && state == STATE_IDLE && save_count != 2'd0) begin
            // the last packet's state is still being saved from the working registers
          end else if (flush_pending != 16'd0 && state == STATE_IDLE) begin
            // a program that moved to the other input: its first parse word here gives the bytes held at the
            // end of its last packet and its matrix slot. Only that word is read, so that this input's
            // accesses next to its save stay within the three of a packet's load
            flush_sent = 1'b1;
            packet_program_next = flushed_program;
            configuration_next = 15'd0;
            initialize_next = 1'b0;
            flush_stale_next = program_stale[flushed_program];
            matrix_slot_valid_next = 1'b0;
            load_count_next = 2'd1;
            load_returns_next = 2'd1;
            state_next = STATE_MOVED;
          end else if (table_write_pending && state == STATE_IDLE) begin
            push_number = 2'd2;
            push_words = 2'd2;
            push_first = {COMMAND_OPEN, 32'd0};
            push_second = {COMMAND_WORD, table_write_data};
            table_close_next = 1'b1;
          end else if (byte_valid && state == STATE_IDLE) begin
            consume = 1'b1;
            if (byte_kind == ENTRY_START || byte_kind == ENTRY_START_AFTER_OVERFLOW) begin
              state_next = STATE_HEAD;
              byte_index_next = 8'd1;
              before_payload_next = 1'b1;
              pack_next = {8'h47, 24'd0};
              event_overflow = byte_kind == ENTRY_START_AFTER_OVERFLOW;
            end else begin
              event_sync_lost = byte_kind != ENTRY_DATA;
            end
          end else if (byte_valid && byte_kind != ENTRY_DATA) begin
            cut_request = 1'b1;
          end else if (byte_valid && byte_index == 8'd3 && save_count != 2'd0) begin
            // the last packet's state is still being saved from the working registers
          end else if (byte_valid) begin
            consume = 1'b1;
            byte_index_next = byte_index + 8'd1;
            before_payload_next = before_advanced;
            if (byte_index == 8'd1) begin
              // the sync byte's stamp is complete once the byte after it has shown
              arrival_next = start_arrival;
              pack_next[23:16] = byte_value;
              transport_error_next = byte_value[7];
              pusi_next = byte_value[6];
            end else if (byte_index == 8'd2) begin
              pack_next[15:8] = byte_value;
              match_request = 1'b1;
            end else begin
              // byte 3 decides what the packet is
              adaptation_control_next = byte_value[5:4];
              continuity_next = byte_value[3:0];
              pack_next[7:0] = byte_value;
              af_length_next = 8'd0;
              payload_start_next = byte_value[5] ? 9'd5 : 9'd4;
              before_payload_next = byte_value[5];
              pes_count_next = 4'd0;
              pass_pcr_next = 1'b0;
              pes_state_next = 2'd0;
              pcr_finish_next = 1'b0;
              packet_program_next = match_program;
              matrix_slot_valid_next = 1'b0;
              initialize_next = 1'b0;
              break_now_next = 1'b0;
              break_reported_next = match_break_reported;
              flush_stale_next = match_stale;
              program_after_flush_next = program_packet;
              flush_here_next = 1'b0;
              table_program = match_program;
              if ({pack[20:16], pack[15:8]} == 13'h1fff) begin
                state_next = STATE_DROP;
              end else if (match_hit && !match_apply && match_resync) begin
                // a program waiting to resynchronize takes no packet before one with payload_unit_start_indicator
                state_next = STATE_DROP;
              end else if (program_packet && transport_error) begin
                state_next = STATE_DROP;
                table_set_break = 1'b1;
              end else if (program_packet && credits < PACKET_CREDITS) begin
                // the table change waits for a packet that can be taken
                state_next = STATE_DROP;
                event_drop = 1'b1;
                table_set_break = !match_apply;
                table_break_reported = 1'b0;
              end else if (match_hit && match_apply && match_old_here) begin
                // the old entry's ring is closed through this engine first. The header word waits in
                // write_data, because the released held bytes are packed in pack
                table_apply = 1'b1;
                flush_here_next = 1'b1;
                write_data_next = {pack[31:8], byte_value};
                state_next = STATE_LOAD;
                load_count_next = 2'd3;
                load_returns_next = 2'd3;
              end else if (program_packet) begin
                table_apply = match_apply;
                initialize_next = match_apply;
                break_now_next = match_break && !match_apply;
                state_next = STATE_LOAD;
                load_count_next = 2'd3;
                load_returns_next = 2'd3;
                if (match_apply) begin
                  fresh_request = 1'b1;
                end
              end else begin
                table_apply = match_hit && match_apply;
                pass_request = 1'b1;
              end
            end
          end
        end

        STATE_FLUSH, STATE_MOVED: begin
          if (load_count != 2'd0 || load_returns != 2'd0) begin
            // the moved program's word is still on its way
          end else if (!flush_stale && (held_zeros != 2'd0 || held_one)) begin
            // a flush releases the held bytes into the current region
            region_request = 1'b1;
            region_value = held_zeros != 2'd0 ? 8'h00 : 8'h01;
            if (held_zeros != 2'd0) begin
              held_zeros_next = held_zeros - 2'd1;
            end else begin
              held_one_next = 1'b0;
            end
          end else if (chunk_open) begin
            close_request = 1'b1;
          end else begin
            push_number = 2'd2;
            push_words = 2'd1;
            push_first = {COMMAND_OPEN, 32'd0};
            push_second = {COMMAND_CLOSE, CHUNK_FLUSH, packet_program, 8'd0, 1'b0, configuration};
            flush_here_next = 1'b0;
            if (matrix_slot_valid) begin
              release_request = 1'b1;
              release_slot = matrix_slot;
              matrix_release = 1'b1;
              matrix_slot_valid_next = 1'b0;
            end
            if (state == STATE_MOVED) begin
              state_next = STATE_IDLE;
            end else if (program_after_flush) begin
              fresh_request = 1'b1;
              initialize_next = 1'b1;
              state_next = STATE_PRE;
              if (adaptation_control[0]) begin
                cc_last_next = continuity;
                cc_valid_next = 1'b1;
              end
            end else begin
              pass_request = 1'b1;
            end
          end
        end

        STATE_PRE: begin
          break_request = break_now && !initialize;
          break_now_next = 1'b0;
          state_next = STATE_BODY;
        end

        STATE_BODY, STATE_END: begin
          if (state == STATE_BODY && byte_valid && byte_kind != ENTRY_DATA) begin
            cut_request = 1'b1;
          end else if (pcr_finish) begin
            push_number = 2'd2;
            push_words = 2'd1;
            push_first = {COMMAND_WORD, 1'b0, arrival};
            push_second = {COMMAND_CLOSE, CHUNK_PCR, packet_program, 8'd12, initialize_mark, configuration};
            initialize_mark_next = 1'b0;
            chunk_open_next = 1'b0;
            pcr_finish_next = 1'b0;
            pack_next = 32'd0;
          end else if (chunk_open && region_kind && chunk_bytes == LARGEST_CHUNK) begin
            close_request = 1'b1;
          end else if (state == STATE_END && header_open) begin
            // a PES header or PCR that did not arrive whole is lost data. The engine skips its chunk, of the
            // PCR's words only the one already sent, and a break follows at once
            chunk_kind_next = CHUNK_DISCARD;
            if (chunk_kind == CHUNK_PCR) begin
              chunk_bytes_next = byte_index > 8'd9 ? 8'd4 : 8'd0;
            end
            break_reported_next = 1'b1;
          end else if (state == STATE_END && chunk_kind == CHUNK_DISCARD) begin
            if (chunk_open) begin
              close_request = 1'b1;
            end else begin
              break_request = 1'b1;
              chunk_kind_next = CHUNK_BREAK;
            end
          end else if (state == STATE_END) begin
            if (chunk_open) begin
              close_request = 1'b1;
            end else begin
              save_count_next = 2'd2;
              save_program_next = packet_program;
              state_next = STATE_IDLE;
            end
          end else if (in_payload && pusi && pes_state == 2'd0 && chunk_open) begin
            // a PES header closes the open chunk and leaves held bytes held
            close_request = 1'b1;
          end else if (byte_valid) begin
            consume = 1'b1;
            byte_index_next = byte_index + 8'd1;
            before_payload_next = before_advanced;
            if (byte_index == 8'd187) begin
              state_next = STATE_END;
            end

            if (in_af) begin
              // adaptation field, with a PCR chunk when it carries one
              if (byte_index == 8'd4) begin
                af_length_next = byte_value;
                payload_start_next = {1'b0, byte_value} + 9'd5;
                before_payload_next = byte_value != 8'd0;
              end else if (byte_index == 8'd5 && byte_value[4] && af_length >= 8'd7) begin
                push_number = 2'd1;
                push_words = 2'd1;
                push_first = {COMMAND_OPEN, 32'd0};
                chunk_open_next = 1'b1;
                chunk_kind_next = CHUNK_PCR;
                chunk_bytes_next = 8'd12;
              end else if (chunk_open && chunk_kind == CHUNK_PCR) begin
                if (byte_index == 8'd6 || byte_index == 8'd10) begin
                  pack_next = {byte_value, 24'd0};
                end else if (byte_index == 8'd7) begin
                  pack_next[23:16] = byte_value;
                end else if (byte_index == 8'd8) begin
                  pack_next[15:8] = byte_value;
                end else if (byte_index == 8'd9) begin
                  push_number = 2'd1;
                  push_words = 2'd1;
                  push_first = {COMMAND_WORD, pack[31:8], byte_value};
                end else if (byte_index == 8'd11) begin
                  push_number = 2'd1;
                  push_words = 2'd1;
                  push_first = {COMMAND_WORD, pack[31], 6'd0, pack[24], byte_value, 16'd0};
                  pcr_finish_next = 1'b1;
                end
              end

            end else if (in_payload && pusi && pes_state != 2'd2) begin
              // PES header, with PES_packet_length set to zero
              pes_count_next = pes_count == 4'd9 ? 4'd9 : pes_count + 4'd1;
              pes_left_next = pes_count == 4'd8 ? byte_value : pes_left - 8'd1;
              if (pes_state == 2'd0) begin
                push_number = 2'd1;
                push_words = 2'd1;
                push_first = {COMMAND_OPEN, 32'd0};
                chunk_open_next = 1'b1;
                chunk_kind_next = CHUNK_PES;
                chunk_bytes_next = 8'd1;
                pack_next = {pes_value, 24'd0};
                pes_state_next = 2'd1;
              end else if (pes_last) begin
                push_number = 2'd2;
                push_words = 2'd1;
                case (chunk_bytes[1:0])
                  2'd0:    push_first = {COMMAND_WORD, pes_value, 24'd0};
                  2'd1:    push_first = {COMMAND_WORD, pack[31:24], pes_value, 16'd0};
                  2'd2:    push_first = {COMMAND_WORD, pack[31:16], pes_value, 8'd0};
                  default: push_first = {COMMAND_WORD, pack[31:8], pes_value};
                endcase
                push_second = {COMMAND_CLOSE, CHUNK_PES, packet_program, chunk_bytes + 8'd1, initialize_mark,
                               configuration};
                chunk_open_next = 1'b0;
                initialize_mark_next = 1'b0;
                pack_next = 32'd0;
                pes_state_next = 2'd2;
              end else begin
                chunk_bytes_next = chunk_bytes + 8'd1;
                case (chunk_bytes[1:0])
                  2'd0: pack_next = {pes_value, 24'd0};
                  2'd1: pack_next = {pack[31:24], pes_value, 16'd0};
                  2'd2: pack_next = {pack[31:16], pes_value, 8'd0};
                  default: begin
                    push_number = 2'd1;
                    push_words = 2'd1;
                    push_first = {COMMAND_WORD, pack[31:8], pes_value};
                    pack_next = 32'd0;
                  end
                endcase
              end

            end else if (in_payload) begin
              // elementary stream: start codes are found here, with up to three bytes held back
              if (held_one) begin
                if (chunk_open || emit_pending) begin
                  // the region ends first: its last chunk, then its matrices and parameters
                  consume = 1'b0;
                  byte_index_next = byte_index;
                  before_payload_next = before_payload;
                  state_next = emit_pending ? STATE_EMIT : state;
                  close_request = chunk_open;
                  emit_opened_next = 1'b0;
                end else begin
                  push_number = 2'd2;
                  push_words = 2'd2;
                  push_first = {COMMAND_OPEN, 32'd0};
                  push_second = {COMMAND_WORD, 24'h000001, byte_value};
                  chunk_open_next = 1'b1;
                  chunk_kind_next = byte_value >= 8'h01 && byte_value <= 8'haf ? CHUNK_SLICE : CHUNK_COPY;
                  chunk_bytes_next = 8'd4;
                  pack_next = 32'd0;
                  held_zeros_next = 2'd0;
                  held_one_next = 1'b0;
                  matrix_active_next = 1'b0;
                  header_index_next = 4'd4;
                  case (byte_value)
                    8'hb3:   header_kind_next = HEADER_SEQUENCE;
                    8'hb5:   header_kind_next = HEADER_EXTENSION;
                    8'h00:   header_kind_next = HEADER_PICTURE;
                    default: header_kind_next = HEADER_NONE;
                  endcase
                  if (matrix_slot_valid) begin
                    release_request = 1'b1;
                    release_slot = matrix_slot;
                    matrix_release = 1'b1;
                    matrix_slot_valid_next = 1'b0;
                  end
                end
              end else if (byte_value == 8'h00 && held_zeros != 2'd2) begin
                held_zeros_next = held_zeros + 2'd1;
              end else if (byte_value == 8'h00) begin
                region_request = 1'b1;
              end else if (byte_value == 8'h01 && held_zeros == 2'd2) begin
                held_one_next = 1'b1;
              end else if (held_zeros != 2'd0) begin
                consume = 1'b0;
                byte_index_next = byte_index;
                before_payload_next = before_payload;
                state_next = state;
                region_request = 1'b1;
                region_value = 8'h00;
                held_zeros_next = held_zeros - 2'd1;
              end else if (matrix_waits) begin
                // a load that finds the reserve slot taken waits at its first weight byte for the next one
                consume = 1'b0;
                byte_index_next = byte_index;
                before_payload_next = before_payload;
                state_next = state;
              end else begin
                region_request = 1'b1;
              end
            end
          end
        end

        STATE_PASS: begin
          if (byte_valid && byte_kind != ENTRY_DATA) begin
            cut_request = 1'b1;
          end else if (byte_valid) begin
            consume = 1'b1;
            byte_index_next = byte_index + 8'd1;
            before_payload_next = before_advanced;
            case (byte_index[1:0])
              2'd0: pack_next = {byte_value, 24'd0};
              2'd1: pack_next[23:16] = byte_value;
              2'd2: pack_next[15:8] = byte_value;
              default: begin
                write_pending_next = 1'b1;
                write_complete_next = 1'b0;
                write_slot_next = pass_slot;
                write_word_next = byte_index[7:2];
                write_data_next = {pack[31:8], byte_value};
              end
            endcase
            if (byte_index == 8'd4) begin
              af_length_next = byte_value;
            end
            if (byte_index == 8'd5) begin
              pass_pcr_next = adaptation_control[1] && af_length >= 8'd7 && byte_value[4];
            end
            if (byte_index == 8'd187) begin
              state_next = STATE_TRAILER;
            end
          end
        end

        STATE_TRAILER: begin
          write_pending_next = 1'b1;
          write_complete_next = 1'b1;
          write_slot_next = pass_slot;
          write_word_next = 6'd47;
          write_data_next = {pass_pcr, arrival};
          pass_slot_valid_next = 1'b0;
          state_next = STATE_IDLE;
        end

        STATE_DROP: begin
          if (byte_valid && byte_kind != ENTRY_DATA) begin
            cut_request = 1'b1;
          end else if (byte_valid) begin
            consume = 1'b1;
            byte_index_next = byte_index + 8'd1;
            before_payload_next = before_advanced;
            if (byte_index == 8'd187) begin
              state_next = STATE_IDLE;
            end
          end
        end

        default: begin
        end
      endcase
    end

    // after the context words are in: continuity is checked on packets with payload
    if (!busy && state == STATE_LOAD && load_count == 2'd0 && load_returns == 2'd0) begin
      if (flush_here) begin
        state_next = STATE_FLUSH;
      end else begin
        state_next = STATE_PRE;
        if (adaptation_control[0]) begin
          // a gap right after a drop for lack of credit is that drop's break, so it is not reported again
          if (cc_valid && continuity != cc_last + 4'd1) begin
            break_now_next = 1'b1;
            break_reported_next = break_reported || !break_now;
          end
          cc_last_next = continuity;
          cc_valid_next = 1'b1;
        end
      end
    end

    // a packet ended early: a pass-through slot is returned, a program gets a break
    if (cut_request) begin
      consume = byte_kind != ENTRY_START && byte_kind != ENTRY_START_AFTER_OVERFLOW;
      event_overflow = byte_kind == ENTRY_START_AFTER_OVERFLOW;
      event_sync_lost = byte_kind != ENTRY_START_AFTER_OVERFLOW;
      if (state == STATE_PASS) begin
        release_request = 1'b1;
        release_slot = pass_slot;
        pass_slot_valid_next = 1'b0;
        state_next = STATE_IDLE;
      end else if (state == STATE_BODY) begin
        table_set_break = !header_open;
        state_next = STATE_END;
      end else begin
        state_next = STATE_IDLE;
      end
    end

    // a packet that passes through gets a slot and its first word
    if (pass_request) begin
      alloc_request = 1'b1;
      if (alloc_grant) begin
        state_next = STATE_PASS;
        pass_slot_valid_next = 1'b1;
        pass_slot_next = alloc_slot;
        write_pending_next = 1'b1;
        write_complete_next = 1'b0;
        write_slot_next = alloc_slot;
        write_word_next = 6'd0;
        if (state != STATE_FLUSH) begin
          write_data_next = {pack[31:8], byte_value};
        end
      end else begin
        state_next = STATE_DROP;
        event_drop = 1'b1;
      end
    end

    // a program starts over: its saved words are not used
    if (fresh_request) begin
      initialize_mark_next = 1'b1;
      cc_last_next = 4'd0;
      cc_valid_next = 1'b0;
      held_zeros_next = 2'd0;
      held_one_next = 1'b0;
      header_kind_next = HEADER_NONE;
      header_index_next = 4'd0;
      matrix_active_next = 1'b0;
      matrix_intra_next = 1'b0;
      matrix_index_next = 6'd0;
      matrix_shift_next = 3'd0;
      previous_byte_next = 8'd0;
      sequence_seen_next = 1'b0;
      picture_type_next = 3'd0;
      emit_intra_next = MATRIX_NONE;
      emit_non_intra_next = MATRIX_NONE;
      emit_parameters_next = 1'b0;
      f_codes_next = 16'd0;
      picture_structure_next = 2'd0;
      picture_flags_next = 5'd0;
      matrix_word_next = 24'd0;
    end

    // last partial word and header of the open chunk
    if (close_request) begin
      if (chunk_bytes[1:0] != 2'd0) begin
        push_number = 2'd2;
        push_words = 2'd1;
        push_first = {COMMAND_WORD, pack};
        push_second = {COMMAND_CLOSE, chunk_header};
      end else begin
        push_number = 2'd1;
        push_first = {COMMAND_CLOSE, chunk_header};
      end
      chunk_open_next = 1'b0;
      // the engine skips a discarded chunk, so its initialize mark goes with the break after it
      initialize_mark_next = chunk_kind == CHUNK_DISCARD && initialize_mark;
      pack_next = 32'd0;
    end

    // break chunk, and the parse state that the loss cuts
    if (break_request) begin
      push_number = 2'd2;
      push_words = 2'd1;
      push_first = {COMMAND_OPEN, 32'd0};
      push_second = {COMMAND_CLOSE, CHUNK_BREAK, packet_program, 8'd0, initialize_mark, configuration};
      initialize_mark_next = 1'b0;
      held_zeros_next = 2'd0;
      held_one_next = 1'b0;
      header_kind_next = HEADER_NONE;
      matrix_active_next = 1'b0;
      table_clear_break = 1'b1;
      event_break = break_reported;
    end

    // one byte of the current region: packing, then parameters and matrices
    if (region_request) begin
      if (!chunk_open) begin
        push_number = 2'd1;
        push_words = 2'd1;
        push_first = {COMMAND_OPEN, 32'd0};
        chunk_open_next = 1'b1;
        chunk_kind_next = CHUNK_CONTINUATION;
        chunk_bytes_next = 8'd1;
        pack_next = {region_value, 24'd0};
      end else begin
        chunk_bytes_next = chunk_bytes + 8'd1;
        case (chunk_bytes[1:0])
          2'd0: pack_next = {region_value, 24'd0};
          2'd1: pack_next = {pack[31:24], region_value, 16'd0};
          2'd2: pack_next = {pack[31:16], region_value, 8'd0};
          default: begin
            push_number = 2'd1;
            push_words = 2'd1;
            push_first = {COMMAND_WORD, pack[31:8], region_value};
            pack_next = 32'd0;
          end
        endcase
      end

      header_index_next = header_index == 4'd15 ? 4'd15 : header_index + 4'd1;
      previous_byte_next = region_value;

      if (state == STATE_FLUSH || state == STATE_MOVED) begin
        // bytes released by a flush belong to a region that is not parsed further
      end else if (matrix_active && !matrix_slot_valid) begin
        // state from a host write of the context words: no slot to collect into
        matrix_active_next = 1'b0;
      end else if (matrix_active) begin
        weight = 8'(({previous_byte, region_value} >> matrix_shift));
        matrix_index_next = matrix_index + 6'd1;
        matrix_word_next = {matrix_word[15:0], weight};
        if (matrix_index[1:0] == 2'd3) begin
          write_pending_next = 1'b1;
          write_complete_next = 1'b0;
          write_slot_next = matrix_slot;
          write_word_next = {1'b0, !matrix_intra, matrix_index[5:2]};
          write_data_next = {matrix_word, weight};
        end
        if (matrix_index == 6'd63) begin
          matrix_active_next = 1'b0;
          if (matrix_intra) begin
            emit_intra_next = MATRIX_SLOT;
          end else begin
            emit_non_intra_next = MATRIX_SLOT;
          end
          // the non-intra load flag is the bit after the last intra weight
          if (matrix_intra && region_value[matrix_shift - 3'd1]) begin
            matrix_active_next = 1'b1;
            matrix_intra_next = 1'b0;
            matrix_index_next = 6'd0;
            matrix_shift_next = matrix_shift - 3'd1;
          end else if (matrix_intra && header_kind == HEADER_SEQUENCE) begin
            emit_non_intra_next = MATRIX_DEFAULT;
          end
        end
      end else begin
        case (header_kind)
          HEADER_SEQUENCE: begin
            if (header_index == 4'd11) begin
              sequence_seen_next = 1'b1;
              if (region_value[1]) begin
                matrix_request = 1'b1;
                matrix_request_intra = 1'b1;
                matrix_request_shift = 3'd1;
              end else begin
                emit_intra_next = MATRIX_DEFAULT;
                if (region_value[0]) begin
                  matrix_request = 1'b1;
                end else begin
                  emit_non_intra_next = MATRIX_DEFAULT;
                end
              end
            end
          end
          HEADER_EXTENSION: begin
            if (region_value[7:4] == 4'd3) begin
              header_kind_next = HEADER_QUANT_MATRIX;
              matrix_request = region_value[3] || region_value[2];
              matrix_request_intra = region_value[3];
              matrix_request_shift = region_value[3] ? 3'd3 : 3'd2;
            end else if (region_value[7:4] == 4'd8) begin
              header_kind_next = HEADER_CODING;
              f_codes_next[15:12] = region_value[3:0];
            end else begin
              header_kind_next = HEADER_NONE;
            end
          end
          HEADER_PICTURE: begin
            if (header_index == 4'd5) begin
              picture_type_next = region_value[5:3];
            end
          end
          HEADER_CODING: begin
            if (header_index == 4'd5) begin
              f_codes_next[11:4] = region_value;
            end else if (header_index == 4'd6) begin
              f_codes_next[3:0] = region_value[7:4];
              picture_structure_next = region_value[1:0];
            end else if (header_index == 4'd7) begin
              picture_flags_next = region_value[6:2];
              emit_parameters_next = 1'b1;
              header_kind_next = HEADER_NONE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // a matrix starts: its weights are collected in a packet FIFO slot of the program, the reserve slot when it
    // has none
    if (matrix_request) begin
      matrix_claim = !matrix_slot_valid;
      matrix_active_next = 1'b1;
      matrix_intra_next = matrix_request_intra;
      matrix_index_next = 6'd0;
      matrix_shift_next = matrix_request_shift;
      if (!matrix_slot_valid) begin
        matrix_slot_valid_next = 1'b1;
        matrix_slot_next = reserve_slot;
      end
    end
  end

  // state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_kind <= 2'd0;
      byte_value <= 8'd0;
      state <= STATE_IDLE;
      byte_index <= 8'd0;
      transport_error <= 1'b0;
      pusi <= 1'b0;
      adaptation_control <= 2'd0;
      continuity <= 4'd0;
      af_length <= 8'd0;
      pass_pcr <= 1'b0;
      arrival <= 31'd0;
      pass_slot_valid <= 1'b0;
      pass_slot <= 5'd0;
      packet_program <= 4'd0;
      initialize <= 1'b0;
      break_now <= 1'b0;
      break_reported <= 1'b0;
      configuration <= 15'd0;
      pes_state <= 2'd0;
      pes_count <= 4'd0;
      pes_left <= 8'd0;
      payload_start <= 9'd4;
      before_payload <= 1'b1;
      pcr_finish <= 1'b0;
      flush_stale <= 1'b0;
      program_after_flush <= 1'b0;
      flush_here <= 1'b0;
      chunk_open <= 1'b0;
      chunk_kind <= 4'd0;
      chunk_bytes <= 8'd0;
      pack <= 32'd0;
      initialize_mark <= 1'b0;
      table_close <= 1'b0;
      cc_last <= 4'd0;
      cc_valid <= 1'b0;
      held_zeros <= 2'd0;
      held_one <= 1'b0;
      header_kind <= HEADER_NONE;
      header_index <= 4'd0;
      matrix_active <= 1'b0;
      matrix_intra <= 1'b0;
      matrix_index <= 6'd0;
      matrix_shift <= 3'd0;
      previous_byte <= 8'd0;
      sequence_seen <= 1'b0;
      picture_type <= 3'd0;
      emit_intra <= MATRIX_NONE;
      emit_non_intra <= MATRIX_NONE;
      emit_parameters <= 1'b0;
      f_codes <= 16'd0;
      picture_structure <= 2'd0;
      picture_flags <= 5'd0;
      matrix_word <= 24'd0;
      matrix_slot_valid <= 1'b0;
      matrix_slot <= 5'd0;
      emit_opened <= 1'b0;
      emit_count <= 5'd0;
      emit_reads <= 5'd0;
      write_pending <= 1'b0;
      write_complete <= 1'b0;
      write_slot <= 5'd0;
      write_word <= 6'd0;
      write_data <= 32'd0;
      read_pending <= 1'b0;
      read_word <= 6'd0;
      save_count <= 2'd0;
      load_count <= 2'd0;
      load_returns <= 2'd0;
      save_program <= 4'd0;
      queue[0] <= 34'd0;
      queue[1] <= 34'd0;
      queue_count <= 2'd0;
      credits <= QUEUE_WORDS;
    end else begin
      if (busy) begin
        byte_valid <= 1'b0;
      end else if (entry_pop) begin
        byte_valid <= 1'b1;
        byte_kind <= entry[9:8];
        byte_value <= entry[7:0];
      end else if (consume) begin
        byte_valid <= 1'b0;
      end

      state <= state_next;
      byte_index <= byte_index_next;
      transport_error <= transport_error_next;
      pusi <= pusi_next;
      adaptation_control <= adaptation_control_next;
      continuity <= continuity_next;
      af_length <= af_length_next;
      pass_pcr <= pass_pcr_next;
      arrival <= arrival_next;
      pass_slot_valid <= pass_slot_valid_next;
      pass_slot <= pass_slot_next;
      packet_program <= packet_program_next;
      initialize <= initialize_next;
      break_now <= break_now_next;
      break_reported <= break_reported_next;
      configuration <= configuration_next;
      pes_state <= pes_state_next;
      pes_count <= pes_count_next;
      pes_left <= pes_left_next;
      payload_start <= payload_start_next;
      before_payload <= before_payload_next;
      pcr_finish <= pcr_finish_next;
      flush_stale <= flush_stale_next;
      program_after_flush <= program_after_flush_next;
      flush_here <= flush_here_next;
      chunk_open <= chunk_open_next;
      chunk_kind <= chunk_kind_next;
      chunk_bytes <= chunk_bytes_next;
      pack <= pack_next;
      initialize_mark <= initialize_mark_next;
      table_close <= table_close_next;
      cc_last <= cc_last_next;
      cc_valid <= cc_valid_next;
      held_zeros <= held_zeros_next;
      held_one <= held_one_next;
      header_kind <= header_kind_next;
      header_index <= header_index_next;
      matrix_active <= matrix_active_next;
      matrix_intra <= matrix_intra_next;
      matrix_index <= matrix_index_next;
      matrix_shift <= matrix_shift_next;
      previous_byte <= previous_byte_next;
      sequence_seen <= sequence_seen_next;
      picture_type <= picture_type_next;
      emit_intra <= emit_intra_next;
      emit_non_intra <= emit_non_intra_next;
      emit_parameters <= emit_parameters_next;
      f_codes <= f_codes_next;
      picture_structure <= picture_structure_next;
      picture_flags <= picture_flags_next;
      matrix_word <= matrix_word_next;
      matrix_slot_valid <= matrix_slot_valid_next;
      matrix_slot <= matrix_slot_next;
      emit_opened <= emit_opened_next;
      emit_count <= emit_count_next;
      emit_reads <= emit_reads_next;
      write_pending <= write_pending_next;
      write_complete <= write_complete_next;
      write_slot <= write_slot_next;
      write_word <= write_word_next;
      write_data <= write_data_next;
      read_pending <= read_pending_next;
      read_word <= read_word_next;
      save_count <= save_count_next;
      load_count <= load_count_next;
      load_returns <= load_returns_next;
      save_program <= save_program_next;

      // engine commands: one leaves each cycle, a step adds up to two
      if (!queue_ready) begin
        queue_count <= 2'd0;
        credits <= QUEUE_WORDS;
      end else begin
        case ({queue_count != 2'd0, push_number})
          {1'b0, 2'd1}: queue[0] <= push_first;
          {1'b0, 2'd2}: begin
            queue[0] <= push_first;
            queue[1] <= push_second;
          end
          {1'b1, 2'd0}: queue[0] <= queue[1];
          {1'b1, 2'd1}: begin
            if (queue_count == 2'd2) begin
              queue[0] <= queue[1];
              queue[1] <= push_first;
            end else begin
              queue[0] <= push_first;
            end
          end
          {1'b1, 2'd2}: begin
            queue[0] <= push_first;
            queue[1] <= push_second;
          end
          default: begin
          end
        endcase
        queue_count <= queue_count - {1'b0, queue_count != 2'd0} + push_number;
        case (push_words)
          2'd0: credits <= credits_returned;
          2'd1: credits <= credits_returned - 10'd1;
          default: credits <= credits_returned - 10'd2;
        endcase
      end
    end
  end

  // engine command register, so that the queue can stay with the parse logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_command <= 2'd0;
      chunk_data <= 32'd0;
    end else begin
      chunk_command <= queue_ready && queue_count != 2'd0 ? queue[0][33:32] : 2'd0;
      if (queue_count != 2'd0) begin
        chunk_data <= queue[0][31:0];
      end
    end
  end

  // slot releases leave through a register, since the packet FIFO's free map lies across the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_request <= 1'b0;
      free_slot <= 5'd0;
    end else begin
      free_request <= release_request;
      if (release_request) begin
        free_slot <= release_slot;
      end
    end
  end

  // matrix slots of this input's programs, returned one a cycle in a soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_owned <= 21'd0;
    end else begin
      for (int index = 0; index < 21; index++) begin
        if (!queue_ready && !pass_slot_valid && owned_first == 5'(index)) begin
          matrix_owned[index] <= 1'b0;
        end
        if (matrix_claim && reserve_slot == 5'(index)) begin
          matrix_owned[index] <= 1'b1;
        end
        if (matrix_release && matrix_slot == 5'(index)) begin
          matrix_owned[index] <= 1'b0;
        end
      end
    end
  end

  function automatic logic [31:0] default_intra_word(input logic [3:0] index);
    case (index)
      4'd0:    default_intra_word = 32'h08101013;
      4'd1:    default_intra_word = 32'h10131616;
      4'd2:    default_intra_word = 32'h16161616;
      4'd3:    default_intra_word = 32'h1a181a1b;
      4'd4:    default_intra_word = 32'h1b1b1a1a;
      4'd5:    default_intra_word = 32'h1a1a1b1b;
      4'd6:    default_intra_word = 32'h1b1d1d1d;
      4'd7:    default_intra_word = 32'h2222221d;
      4'd8:    default_intra_word = 32'h1d1d1b1b;
      4'd9:    default_intra_word = 32'h1d1d2020;
      4'd10:   default_intra_word = 32'h22222526;
      4'd11:   default_intra_word = 32'h25232322;
      4'd12:   default_intra_word = 32'h23262628;
      4'd13:   default_intra_word = 32'h28283030;
      4'd14:   default_intra_word = 32'h2e2e3838;
      default: default_intra_word = 32'h3a454553;
    endcase
  endfunction

endmodule

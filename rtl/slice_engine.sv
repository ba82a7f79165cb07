module slice_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [1:0]  chunk_command,
  input  logic [31:0] chunk_data,
  output logic        chunk_credit,
  input  logic        ring_read_request,
  input  logic        ring_read_table,
  input  logic [9:0]  ring_read_address,
  output logic        ring_read_valid,
  output logic [31:0] ring_read_data,
  output logic        ring_commit_valid,
  output logic [3:0]  ring_commit_program,
  output logic [3:0]  ring_commit_words,
  output logic [5:0]  ring_commit_bytes,
  output logic        ring_commit_close,
  input  logic        ring_release_valid,
  input  logic [3:0]  ring_release_program,
  input  logic [6:0]  ring_release_words,
  input  logic        ring_congested,
  output logic        rc_message_valid,
  output logic [1:0]  rc_message_kind,
  output logic [25:0] rc_message_data,
  input  logic        rc_answer_valid,
  input  logic [4:0]  rc_answer_offset
);

  // scan chains are stitched in the layout flow
  assign scan_out = 2'b00;

  // local resets
  // Each unit takes its reset from a register of its own, set asynchronously by rst_n and released on the
  // clock, so that the release reaches the unit's registers as an ordinary register path. The copies are kept
  // apart in synthesis because each one is placed beside its unit.
  localparam int UNITS = 8;
  localparam int PORTS = 0;
  localparam int FETCH = 1;
  localparam int CONTROL = 2;
  localparam int DECODER = 3;
  localparam int REQUANTIZER = 4;
  localparam int ENCODER = 5;
  localparam int PACKER = 6;
  localparam int RATE = 7;

  logic [UNITS-1:0] released;
  logic [UNITS-1:0] unit_rst_n;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_reset
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) released[unit] <= 1'b0;
      else released[unit] <= 1'b1;
    end

    // in test mode the reset comes straight from the port so that scan controls it
    assign unit_rst_n[unit] = test_mode ? rst_n : released[unit];
  end

  // input port registers
  logic [1:0]  command;
  logic [31:0] command_data;
  logic        read_request;
  logic        read_table;
  logic [9:0]  read_address;
  logic        release_valid;
  logic [3:0]  release_program;
  logic [6:0]  release_words;
  logic        congested;
  logic        answer_valid;
  logic [4:0]  answer_offset;

  // the port registers leave reset one cycle after rst_n rises, so the cycle in which it ends is ignored
  always_ff @(posedge clk or negedge unit_rst_n[PORTS]) begin
    if (!unit_rst_n[PORTS]) begin
      command <= '0;
      read_request <= 1'b0;
      read_table <= 1'b0;
      read_address <= '0;
      release_valid <= 1'b0;
      release_program <= '0;
      release_words <= '0;
      congested <= 1'b0;
      answer_valid <= 1'b0;
      answer_offset <= '0;
    end else begin
      command <= chunk_command;
      read_request <= ring_read_request;
      read_table <= ring_read_table;
      read_address <= ring_read_address;
      release_valid <= ring_release_valid;
      release_program <= ring_release_program;
      release_words <= ring_release_words;
      congested <= ring_congested;
      answer_valid <= rc_answer_valid;
      answer_offset <= rc_answer_offset;
    end
  end

  always_ff @(posedge clk) begin
    command_data <= chunk_data;
  end

  // memories
  logic        input_enable;
  logic        input_write;
  logic [9:0]  input_address;
  logic [31:0] input_write_data;
  logic [31:0] input_read_data;
  logic        output_enable;
  logic        output_write;
  logic [9:0]  output_address;
  logic [31:0] output_write_data;
  logic [31:0] output_read_data;
  logic        table_enable;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;
  logic        matrix_enable;
  logic        matrix_write;
  logic [8:0]  matrix_address;
  logic [31:0] matrix_write_data;
  logic [31:0] matrix_read_data;

  sram_1024x32 u_input_buffer (
    .clk(clk),
    .enable(input_enable),
    .write_enable(input_write),
    .address(input_address),
    .write_data(input_write_data),
    .read_data(input_read_data)
  );

  sram_1024x32 u_output_buffer (
    .clk(clk),
    .enable(output_enable),
    .write_enable(output_write),
    .address(output_address),
    .write_data(output_write_data),
    .read_data(output_read_data)
  );

  sram_1024x32 u_code_table (
    .clk(clk),
    .enable(table_enable),
    .write_enable(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  sram_512x32 u_matrix (
    .clk(clk),
    .enable(matrix_enable),
    .write_enable(matrix_write),
    .address(matrix_address),
    .write_data(matrix_write_data),
    .read_data(matrix_read_data)
  );

  // stalls
  // Every stage waits for the ring, the write buffer or a late answer. A host read of the code table
  // holds the stages up to the table read for one cycle.
  logic hold;
  logic front_hold;
  logic advance;
  logic advance_front;
  logic write_full;
  logic ring_low;
  logic ring_room;
  logic scale_wait;
  logic encode_wait;
  logic host_table_read;
  logic host_buffer_read;
  assign hold = write_full || ring_low || scale_wait || encode_wait;
  assign host_table_read = read_request && read_table;
  assign host_buffer_read = read_request && !read_table;
  assign front_hold = host_table_read;
  assign advance = !hold;
  assign advance_front = !hold && !front_hold;

  // fetch
  logic        head_valid;
  logic [31:0] head_word;
  logic        head_take;
  logic [9:0]  occupancy;
  logic        context_request;
  logic        context_write;
  logic [6:0]  context_address;
  logic        context_grant;
  logic        context_read_valid;
  logic [31:0] context_read_data;
  logic        contexts_cleared;
  logic [31:0] save_word;

  engine_fetch u_fetch (
    .clk(clk),
    .rst_n(unit_rst_n[FETCH]),
    .chunk_command(command),
    .chunk_data(command_data),
    .chunk_credit(chunk_credit),
    .buffer_enable(input_enable),
    .buffer_write(input_write),
    .buffer_address(input_address),
    .buffer_write_data(input_write_data),
    .buffer_read_data(input_read_data),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_take(head_take),
    .occupancy(occupancy),
    .context_request(context_request),
    .context_write(context_write),
    .context_address(context_address),
    .context_write_data(save_word),
    .context_grant(context_grant),
    .context_read_valid(context_read_valid),
    .context_read_data(context_read_data),
    .contexts_cleared(contexts_cleared)
  );

  // chunk controller and decoder
  logic [2:0]   decoder_load;
  logic         stage_load;
  logic [2:0]   packer_load;
  logic [31:0]  context_word;
  logic         context_clear;
  logic [3:0]   context_program;
  logic [255:0] decoder_context;
  logic [255:0] requantizer_context;
  logic [255:0] encoder_context;
  logic [255:0] packer_context;
  logic         feed_valid;
  logic [31:0]  feed_word;
  logic [2:0]   feed_bytes;
  logic         feed_take;
  logic         feed_exhausted;
  logic         region_closed;
  logic         begin_slice;
  logic         stop;
  logic [15:0]  f_code;
  logic [2:0]   picture_coding_type;
  logic [1:0]   picture_structure;
  logic         frame_pred_frame_dct;
  logic         concealment_motion_vectors;
  logic         intra_vlc_format;
  logic         decoder_active;
  logic         decoder_starved;
  logic         decoder_finished;
  logic         decoder_failed;
  logic         decoder_token_valid;
  logic [2:0]   decoder_token_kind;
  logic [31:0]  decoder_token_data;
  logic [5:0]   decoder_token_length;
  logic [15:0]  decoder_token_info;
  logic [3:0]   decoder_token_flags;
  logic         token_valid;
  logic [60:0]  token;
  logic         killing;
  logic         table_cleared;
  logic         pipeline_empty;
  logic         switch_request;
  logic [4:0]   switch_data;
  logic         switch_sent;
  logic         rate_idle;
  logic         requantizer_busy;
  logic         encoder_busy;
  logic         packer_empty;

  assign pipeline_empty = !requantizer_busy && !encoder_busy && packer_empty;

  engine_control u_control (
    .clk(clk),
    .rst_n(unit_rst_n[CONTROL]),
    .advance(advance_front),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_take(head_take),
    .occupancy(occupancy),
    .contexts_cleared(contexts_cleared),
    .table_cleared(table_cleared),
    .context_request(context_request),
    .context_write(context_write),
    .context_address(context_address),
    .context_grant(context_grant),
    .context_read_valid(context_read_valid),
    .context_read_data(context_read_data),
    .context_save(decoder_context | requantizer_context | encoder_context | packer_context),
    .decoder_load(decoder_load),
    .stage_load(stage_load),
    .packer_load(packer_load),
    .context_word(context_word),
    .context_clear(context_clear),
    .context_program(context_program),
    .save_word(save_word),
    .feed_valid(feed_valid),
    .feed_word(feed_word),
    .feed_bytes(feed_bytes),
    .feed_take(feed_take),
    .feed_exhausted(feed_exhausted),
    .region_closed(region_closed),
    .begin_slice(begin_slice),
    .stop(stop),
    .f_code(f_code),
    .picture_coding_type(picture_coding_type),
    .picture_structure(picture_structure),
    .frame_pred_frame_dct(frame_pred_frame_dct),
    .concealment_motion_vectors(concealment_motion_vectors),
    .intra_vlc_format(intra_vlc_format),
    .decoder_active(decoder_active),
    .decoder_starved(decoder_starved),
    .decoder_finished(decoder_finished),
    .decoder_failed(decoder_failed),
    .decoder_token_valid(decoder_token_valid),
    .decoder_token_kind(decoder_token_kind),
    .decoder_token_data(decoder_token_data),
    .decoder_token_length(decoder_token_length),
    .decoder_token_info(decoder_token_info),
    .decoder_token_flags(decoder_token_flags),
    .token_valid(token_valid),
    .token(token),
    .pipeline_empty(pipeline_empty),
    .ring_room(ring_room),
    .ring_congested(congested),
    .switch_request(switch_request),
    .switch_data(switch_data),
    .switch_sent(switch_sent),
    .rate_idle(rate_idle)
  );

  engine_decoder u_decoder (
    .clk(clk),
    .rst_n(unit_rst_n[DECODER]),
    .advance(advance_front),
    .feed_valid(feed_valid),
    .feed_word(feed_word),
    .feed_bytes(feed_bytes),
    .feed_take(feed_take),
    .feed_exhausted(feed_exhausted),
    .region_closed(region_closed),
    .begin_slice(begin_slice),
    .stop(stop),
    .kill(killing),
    .f_code(f_code),
    .picture_coding_type(picture_coding_type),
    .picture_structure(picture_structure),
    .frame_pred_frame_dct(frame_pred_frame_dct),
    .concealment_motion_vectors(concealment_motion_vectors),
    .intra_vlc_format(intra_vlc_format),
    .active(decoder_active),
    .starved(decoder_starved),
    .finished(decoder_finished),
    .failed(decoder_failed),
    .token_valid(decoder_token_valid),
    .token_kind(decoder_token_kind),
    .token_data(decoder_token_data),
    .token_length(decoder_token_length),
    .token_info(decoder_token_info),
    .token_flags(decoder_token_flags),
    .context_load(decoder_load),
    .context_word(context_word),
    .context_save(decoder_context)
  );

  // requantizer, stages 2 to 9
  logic        step;
  logic        request;
  logic        macroblock_end;
  logic        scale_ready;
  logic [4:0]  scale_offset;
  logic        scale_take;
  logic        requantized_valid;
  logic [60:0] requantized_token;
  logic [11:0] level;
  logic        zero;

  engine_requantizer u_requantizer (
    .clk(clk),
    .rst_n(unit_rst_n[REQUANTIZER]),
    .scan_en(scan_en),
    .advance(advance_front),
    .in_valid(token_valid),
    .in_token(token),
    .step(step),
    .request(request),
    .macroblock_end(macroblock_end),
    .killing(killing),
    .matrix_enable(matrix_enable),
    .matrix_write(matrix_write),
    .matrix_address(matrix_address),
    .matrix_write_data(matrix_write_data),
    .matrix_read_data(matrix_read_data),
    .answer_ready(scale_ready),
    .answer_offset(scale_offset),
    .answer_take(scale_take),
    .answer_wait(scale_wait),
    .out_valid(requantized_valid),
    .out_token(requantized_token),
    .out_level(level),
    .out_zero(zero),
    .busy(requantizer_busy),
    .context_load(stage_load),
    .context_word(context_word[26:15]),
    .context_clear(context_clear),
    .context_save(requantizer_context)
  );

  // encoder, stages 10 to 12
  logic        encode_ready;
  logic [4:0]  encode_offset;
  logic        encode_take;
  logic        encoded_valid;
  logic [60:0] encoded_token;
  logic [31:0] encoded_bits;
  logic [5:0]  encoded_length;

  engine_encoder u_encoder (
    .clk(clk),
    .rst_n(unit_rst_n[ENCODER]),
    .scan_en(scan_en),
    .advance_front(advance_front),
    .advance(advance),
    .in_valid(requantized_valid),
    .in_token(requantized_token),
    .in_level(level),
    .in_zero(zero),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data[20:0]),
    .table_cleared(table_cleared),
    .host_read(host_table_read),
    .host_address(read_address),
    .answer_ready(encode_ready),
    .answer_offset(encode_offset),
    .answer_take(encode_take),
    .answer_wait(encode_wait),
    .out_valid(encoded_valid),
    .out_token(encoded_token),
    .out_bits(encoded_bits),
    .out_length(encoded_length),
    .busy(encoder_busy),
    .context_load(stage_load),
    .context_word(context_word),
    .context_clear(context_clear),
    .context_save(encoder_context)
  );

  // packer, stages 13 and 14
  logic        count_valid;
  logic        count_copied;
  logic [28:0] count_output;
  logic [18:0] count_input_low;
  logic [17:0] count_input_high;

  engine_packer u_packer (
    .clk(clk),
    .rst_n(unit_rst_n[PACKER]),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(encoded_valid),
    .in_token(encoded_token),
    .in_bits(encoded_bits),
    .in_length(encoded_length),
    .buffer_enable(output_enable),
    .buffer_write(output_write),
    .buffer_address(output_address),
    .buffer_write_data(output_write_data),
    .ring_read(host_buffer_read),
    .ring_read_address(read_address),
    .release_valid(release_valid),
    .release_program(release_program),
    .release_words(release_words),
    .commit_valid(ring_commit_valid),
    .commit_program(ring_commit_program),
    .commit_words(ring_commit_words),
    .commit_bytes(ring_commit_bytes),
    .commit_close(ring_commit_close),
    .count_valid(count_valid),
    .count_copied(count_copied),
    .count_output(count_output),
    .count_input_low(count_input_low),
    .count_input_high(count_input_high),
    .write_full(write_full),
    .ring_low(ring_low),
    .ring_half(ring_room),
    .empty(packer_empty),
    .context_load(packer_load),
    .context_word(context_word),
    .context_clear(context_clear),
    .load_program(context_program),
    .context_save(packer_context)
  );

  // rate controller port
  logic        unit_joins;

  engine_rate u_rate (
    .clk(clk),
    .rst_n(unit_rst_n[RATE]),
    .step(step),
    .request(request),
    .macroblock_end(macroblock_end),
    .count_valid(count_valid),
    .count_copied(count_copied),
    .count_output(count_output),
    .count_input_low(count_input_low),
    .count_input_high(count_input_high),
    .switch_request(switch_request),
    .switch_data(switch_data),
    .switch_sent(switch_sent),
    .idle(rate_idle),
    .unit_joins(unit_joins),
    .message_valid(rc_message_valid),
    .message_kind(rc_message_kind),
    .message_data(rc_message_data),
    .answer_valid(answer_valid),
    .answer_offset(answer_offset),
    .scale_ready(scale_ready),
    .scale_offset(scale_offset),
    .scale_take(scale_take),
    .encode_ready(encode_ready),
    .encode_offset(encode_offset),
    .encode_take(encode_take)
  );

  // ring port reads
  logic [1:0] reads;
  logic [1:0] table_reads;

  always_ff @(posedge clk or negedge unit_rst_n[PORTS]) begin
    if (!unit_rst_n[PORTS]) begin
      reads <= '0;
      table_reads <= '0;
      ring_read_valid <= 1'b0;
      ring_read_data <= '0;
    end else begin
      reads <= {reads[0], read_request};
      table_reads <= {table_reads[0], host_table_read};
      ring_read_valid <= reads[1];
      if (reads[1]) ring_read_data <= table_reads[1] ? table_read_data : output_read_data;
    end
  end

  // latency bounds
  // One code and one macroblock are followed at a time. Cycles in which the engine waits for the ring,
  // an answer or a host read do not count.
  logic        working;
  logic [15:0] tokens_in;
  logic [15:0] tokens_out;
  logic        code_followed;
  logic [15:0] code_index;
  logic [4:0]  code_cycles;
  logic        code_arrives;
  logic [15:0] units_ended;
  logic [15:0] counts_out;
  logic        unit_followed;
  logic [15:0] unit_index;
  logic [4:0]  unit_cycles;
  logic        count_leaves;
  assign working = !hold && !front_hold;
  assign code_arrives = code_followed && tokens_out == code_index
                        && advance && encoded_valid;
  assign count_leaves = unit_followed && counts_out == unit_index && rc_message_valid && rc_message_kind == 2'd0;

  always_ff @(posedge clk or negedge unit_rst_n[PORTS]) begin
    if (!unit_rst_n[PORTS]) begin
      tokens_in <= '0;
      tokens_out <= '0;
      code_followed <= 1'b0;
      code_index <= '0;
      code_cycles <= '0;
      units_ended <= '0;
      counts_out <= '0;
      unit_followed <= 1'b0;
      unit_index <= '0;
      unit_cycles <= '0;
    end else begin
      tokens_in <= tokens_in + {15'd0, advance_front && token_valid};
      tokens_out <= tokens_out + {15'd0, advance && encoded_valid};
      if (code_arrives) code_followed <= 1'b0;
      else if (!code_followed && advance_front && decoder_token_valid) begin
        code_followed <= 1'b1;
        code_index <= tokens_in;
        code_cycles <= 5'd2;
      end else if (code_followed && working && code_cycles != 5'd31) begin
        code_cycles <= code_cycles + 5'd1;
      end
      units_ended <= units_ended + {15'd0, macroblock_end && !unit_joins};
      counts_out <= counts_out + {15'd0, rc_message_valid && rc_message_kind == 2'd0};
      if (count_leaves) unit_followed <= 1'b0;
      else if (!unit_followed && macroblock_end && step) begin
        unit_followed <= 1'b1;
        unit_index <= units_ended;
        unit_cycles <= 5'd2;
      end else if (unit_followed && working && unit_cycles != 5'd31) begin
        unit_cycles <= unit_cycles + 5'd1;
      end
    end
  end

  // a code reaches the packer at most 16 cycles after it entered the decoder
  assert property (@(posedge clk) disable iff (!unit_rst_n[PORTS]) !(code_arrives && code_cycles > 5'd16));

  // a macroblock's count leaves the engine at most 20 cycles after its last step
  assert property (@(posedge clk) disable iff (!unit_rst_n[PORTS]) !(count_leaves && unit_cycles > 5'd20));

endmodule

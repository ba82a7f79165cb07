module similaun_core (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic       ts_a_clk,
  input  logic [7:0] ts_a_data,
  input  logic       ts_a_valid,
  input  logic       ts_a_start,
  input  logic       ts_b_clk,
  input  logic [7:0] ts_b_data,
  input  logic       ts_b_valid,
  input  logic       ts_b_start,

  output logic [7:0] ts_out_data,
  output logic       ts_out_valid,
  output logic       ts_out_start,
  output logic       ts_out_clk,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n
);

  // clocks: in test mode every domain runs on the core clock pin
  logic       clk;
  logic [1:0] byte_clk;
  logic       spi_clk;

  assign clk = core_clk;

  clock_mux u_clock_a (
    .functional_clk(ts_a_clk),
    .test_clk(core_clk),
    .test_mode(test_mode),
    .clk(byte_clk[0])
  );

  clock_mux u_clock_b (
    .functional_clk(ts_b_clk),
    .test_clk(core_clk),
    .test_mode(test_mode),
    .clk(byte_clk[1])
  );

  clock_mux u_clock_spi (
    .functional_clk(spi_sclk),
    .test_clk(core_clk),
    .test_mode(test_mode),
    .clk(spi_clk)
  );

  // resets: the pad reset for all, and each input's soft reset for its byte clock logic and engine
  logic       core_rst_n;
  logic [1:0] soft_reset;
  wire [1:0] input_reset_source;
  logic [1:0] byte_rst_n;
  logic [1:0] engine_rst_n;
  logic [1:0] engine_ready;
  logic [1:0] mux_ready;
  wire [1:0] input_busy;
  wire [1:0] mux_busy;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .synced_rst_n(core_rst_n)
  );

  for (genvar input_index = 0; input_index < 2; input_index++) begin : g_input_reset
    assign input_reset_source[input_index] = test_mode ? rst_n : rst_n && !soft_reset[input_index];

    reset_sync u_byte_reset (
      .clk(byte_clk[input_index]),
      .rst_n(input_reset_source[input_index]),
      .test_mode(test_mode),
      .synced_rst_n(byte_rst_n[input_index])
    );

    reset_sync u_engine_reset (
      .clk(clk),
      .rst_n(input_reset_source[input_index]),
      .test_mode(test_mode),
      .synced_rst_n(engine_rst_n[input_index])
    );

    // nothing is sent to the engine in the cycle its reset ends
    always_ff @(posedge clk or negedge engine_rst_n[input_index]) begin
      if (!engine_rst_n[input_index]) begin
        engine_ready[input_index] <= 1'b0;
      end else begin
        engine_ready[input_index] <= 1'b1;
      end
    end

    // The multiplexer's own copy, placed by its loads. It loads the reset net, which is high whenever it loads,
    // rather than a constant, only so that synthesis keeps it apart from engine_ready.
    always_ff @(posedge clk or negedge engine_rst_n[input_index]) begin
      if (!engine_rst_n[input_index]) begin
        mux_ready[input_index] <= 1'b0;
      end else begin
        mux_ready[input_index] <= engine_rst_n[input_index];
      end
    end

    assign input_busy[input_index] = !engine_ready[input_index];
    assign mux_busy[input_index] = !mux_ready[input_index];
  end

  // inputs
  logic [1:0]  entry_empty;
  logic [19:0] entry;
  logic [1:0]  entry_pop;
  logic [61:0] start_arrival;
  logic [30:0] current_time;

  ts_input u_input_a (
    .byte_clk(byte_clk[0]),
    .byte_rst_n(byte_rst_n[0]),
    .scan_en(scan_en),
    .ts_data(ts_a_data),
    .ts_valid(ts_a_valid),
    .ts_start(ts_a_start),
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .current_time(current_time),
    .entry_pop(entry_pop[0]),
    .entry(entry[9:0]),
    .entry_empty(entry_empty[0]),
    .start_arrival(start_arrival[30:0])
  );

  ts_input u_input_b (
    .byte_clk(byte_clk[1]),
    .byte_rst_n(byte_rst_n[1]),
    .scan_en(scan_en),
    .ts_data(ts_b_data),
    .ts_valid(ts_b_valid),
    .ts_start(ts_b_start),
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .current_time(current_time),
    .entry_pop(entry_pop[1]),
    .entry(entry[19:10]),
    .entry_empty(entry_empty[1]),
    .start_arrival(start_arrival[61:31])
  );

  // context memory: clients 0 and 1 the dispatcher's inputs, 2 rate controller, 3 multiplexer, 4 host
  logic [4:0]   context_request;
  logic [4:0]   context_write;
  logic [39:0]  context_address;
  logic [239:0] context_write_data;
  logic [4:0]   context_grant;
  logic [4:0]   context_read_valid;
  logic [47:0]  context_read_data;
  logic         contexts_enable;
  logic         contexts_write;
  logic [7:0]   contexts_address;
  logic [47:0]  contexts_write_data;

  context_arbiter #(
    .CLIENTS(5)
  ) u_context_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(context_request),
    .write(context_write),
    .address(context_address),
    .write_data(context_write_data),
    .grant(context_grant),
    .read_valid(context_read_valid),
    .memory_enable(contexts_enable),
    .memory_write(contexts_write),
    .memory_address(contexts_address),
    .memory_write_data(contexts_write_data)
  );

  sram_256x48 u_contexts (
    .clk(clk),
    .enable(contexts_enable),
    .write_enable(contexts_write),
    .address(contexts_address),
    .write_data(contexts_write_data),
    .read_data(context_read_data)
  );

  // packet FIFO: access 0 output, 1 and 2 the dispatcher's inputs, 3 multiplexer
  logic [3:0]   access_request;
  logic [3:0]   access_write;
  logic [3:0]   access_complete;
  logic [19:0]  access_slot;
  logic [23:0]  access_word;
  logic [127:0] access_data;
  logic [3:0]   access_grant;
  logic [3:0]   packet_read_valid;
  logic [31:0]  packet_read_data;
  logic [2:0]   alloc_request;
  logic [2:0]   alloc_grant;
  logic [4:0]   alloc_slot;
  logic         congested;
  logic [3:0]   free_request;
  logic [19:0]  free_slot;
  logic         send_available;
  logic [4:0]   send_slot;
  logic         send_pop;
  logic         packets_enable;
  logic         packets_write;
  logic [9:0]   packets_address;
  logic [31:0]  packets_write_data;

  packet_fifo u_packet_fifo_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_complete(access_complete),
    .access_slot(access_slot),
    .access_word(access_word),
    .access_data(access_data),
    .access_grant(access_grant),
    .read_valid(packet_read_valid),
    .alloc_request(alloc_request),
    .alloc_grant(alloc_grant),
    .alloc_slot(alloc_slot),
    .congested(congested),
    .free_request(free_request),
    .free_slot(free_slot),
    .send_available(send_available),
    .send_slot(send_slot),
    .send_pop(send_pop),
    .memory_enable(packets_enable),
    .memory_write(packets_write),
    .memory_address(packets_address),
    .memory_write_data(packets_write_data)
  );

  sram_1024x32 u_packet_fifo (
    .clk(clk),
    .enable(packets_enable),
    .write_enable(packets_write),
    .address(packets_address),
    .write_data(packets_write_data),
    .read_data(packet_read_data)
  );

  // engine ports, registered here and again inside the engine
  wire  [1:0]  engine_chunk_command [2];
  wire  [31:0] engine_chunk_data [2];
  wire         engine_chunk_credit [2];
  wire         engine_ring_read_request [2];
  wire         engine_ring_read_table [2];
  wire  [9:0]  engine_ring_read_address [2];
  wire         engine_ring_read_valid [2];
  wire  [31:0] engine_ring_read_data [2];
  wire  [3:0]  engine_scan_out;
  wire         engine_ring_commit_valid [2];
  wire  [3:0]  engine_ring_commit_program [2];
  wire  [3:0]  engine_ring_commit_words [2];
  wire         engine_ring_commit_close [2];
  wire         engine_ring_release_valid [2];
  wire  [3:0]  engine_ring_release_program [2];
  wire  [6:0]  engine_ring_release_words [2];
  wire         engine_ring_congested [2];
  wire         engine_rc_message_valid [2];
  wire  [1:0]  engine_rc_message_kind [2];
  wire  [25:0] engine_rc_message_data [2];
  wire         engine_rc_answer_valid [2];
  wire  [4:0]  engine_rc_answer_offset [2];

  logic [3:0]  chunk_command;
  logic [63:0] chunk_data;
  wire [1:0]  chunk_credit;
  logic [1:0]  ring_read_request;
  logic [1:0]  ring_read_table;
  logic [19:0] ring_read_address;
  wire [1:0]  ring_read_valid;
  wire [63:0] ring_read_data;
  wire [1:0]  ring_commit_valid;
  wire [7:0]  ring_commit_program;
  wire [7:0]  ring_commit_words;
  wire [1:0]  ring_commit_close;
  logic [1:0]  ring_release_valid;
  logic [7:0]  ring_release_program;
  logic [13:0] ring_release_words;
  wire [1:0]  rc_message_valid;
  wire [3:0]  rc_message_kind;
  wire [51:0] rc_message_data;
  logic [1:0]  rc_answer_valid;
  logic [9:0]  rc_answer_offset;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine_port
    logic chunk_clk;
    logic read_data_clk;
    logic message_clk;

    clock_gate u_chunk_gate (
      .clk(clk),
      .enable(chunk_command[engine*2 +: 2] != 2'd0),
      .scan_en(scan_en),
      .gated_clk(chunk_clk)
    );

    clock_gate u_read_data_gate (
      .clk(clk),
      .enable(engine_ring_read_valid[engine]),
      .scan_en(scan_en),
      .gated_clk(read_data_clk)
    );

    clock_gate u_message_gate (
      .clk(clk),
      .enable(engine_rc_message_valid[engine]),
      .scan_en(scan_en),
      .gated_clk(message_clk)
    );

    // toward the engine
    logic [1:0] command_q;
    logic       read_request_q;
    logic       read_table_q;
    logic [9:0] read_address_q;
    logic       release_valid_q;
    logic [3:0] release_program_q;
    logic [6:0] release_words_q;
    logic       congested_q;
    logic       answer_valid_q;
    logic [4:0] answer_offset_q;
    logic [31:0] chunk_data_q;

    always_ff @(posedge clk or negedge engine_rst_n[engine]) begin
      if (!engine_rst_n[engine]) begin
        command_q <= 2'd0;
        read_request_q <= 1'b0;
        read_table_q <= 1'b0;
        read_address_q <= 10'd0;
        release_valid_q <= 1'b0;
        release_program_q <= 4'd0;
        release_words_q <= 7'd0;
        congested_q <= 1'b0;
        answer_valid_q <= 1'b0;
        answer_offset_q <= 5'd0;
      end else begin
        command_q <= chunk_command[engine*2 +: 2];
        read_request_q <= ring_read_request[engine];
        read_table_q <= ring_read_table[engine];
        read_address_q <= ring_read_address[engine*10 +: 10];
        release_valid_q <= ring_release_valid[engine];
        release_program_q <= ring_release_program[engine*4 +: 4];
        release_words_q <= ring_release_words[engine*7 +: 7];
        congested_q <= congested;
        answer_valid_q <= rc_answer_valid[engine];
        answer_offset_q <= rc_answer_offset[engine*5 +: 5];
      end
    end

    always_ff @(posedge chunk_clk) begin
      chunk_data_q <= chunk_data[engine*32 +: 32];
    end

    assign engine_chunk_command[engine] = command_q;
    assign engine_chunk_data[engine] = chunk_data_q;
    assign engine_ring_read_request[engine] = read_request_q;
    assign engine_ring_read_table[engine] = read_table_q;
    assign engine_ring_read_address[engine] = read_address_q;
    assign engine_ring_release_valid[engine] = release_valid_q;
    assign engine_ring_release_program[engine] = release_program_q;
    assign engine_ring_release_words[engine] = release_words_q;
    assign engine_ring_congested[engine] = congested_q;
    assign engine_rc_answer_valid[engine] = answer_valid_q;
    assign engine_rc_answer_offset[engine] = answer_offset_q;

    // from the engine
    logic        credit_q;
    logic        read_valid_q;
    logic [31:0] read_data_q;
    logic        commit_valid_q;
    logic [3:0]  commit_program_q;
    logic [3:0]  commit_words_q;
    logic        commit_close_q;
    logic        message_valid_q;
    logic [1:0]  message_kind_q;
    logic [25:0] message_data_q;

    always_ff @(posedge clk or negedge engine_rst_n[engine]) begin
      if (!engine_rst_n[engine]) begin
        credit_q <= 1'b0;
        read_valid_q <= 1'b0;
        commit_valid_q <= 1'b0;
        commit_program_q <= 4'd0;
        commit_words_q <= 4'd0;
        commit_close_q <= 1'b0;
        message_valid_q <= 1'b0;
        message_kind_q <= 2'd0;
      end else begin
        credit_q <= engine_chunk_credit[engine];
        read_valid_q <= engine_ring_read_valid[engine];
        commit_valid_q <= engine_ring_commit_valid[engine];
        commit_program_q <= engine_ring_commit_program[engine];
        commit_words_q <= engine_ring_commit_words[engine];
        commit_close_q <= engine_ring_commit_close[engine];
        message_valid_q <= engine_rc_message_valid[engine];
        message_kind_q <= engine_rc_message_kind[engine];
      end
    end

    always_ff @(posedge read_data_clk) begin
      read_data_q <= engine_ring_read_data[engine];
    end

    always_ff @(posedge message_clk) begin
      message_data_q <= engine_rc_message_data[engine];
    end

    assign chunk_credit[engine] = credit_q;
    assign ring_read_valid[engine] = read_valid_q;
    assign ring_read_data[engine*32 +: 32] = read_data_q;
    assign ring_commit_valid[engine] = commit_valid_q;
    assign ring_commit_program[engine*4 +: 4] = commit_program_q;
    assign ring_commit_words[engine*4 +: 4] = commit_words_q;
    assign ring_commit_close[engine] = commit_close_q;
    assign rc_message_valid[engine] = message_valid_q;
    assign rc_message_kind[engine*2 +: 2] = message_kind_q;
    assign rc_message_data[engine*26 +: 26] = message_data_q;
  end

  slice_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(engine_scan_out[1:0]),
    .chunk_command(engine_chunk_command[0]),
    .chunk_data(engine_chunk_data[0]),
    .chunk_credit(engine_chunk_credit[0]),
    .ring_read_request(engine_ring_read_request[0]),
    .ring_read_table(engine_ring_read_table[0]),
    .ring_read_address(engine_ring_read_address[0]),
    .ring_read_valid(engine_ring_read_valid[0]),
    .ring_read_data(engine_ring_read_data[0]),
    .ring_commit_valid(engine_ring_commit_valid[0]),
    .ring_commit_program(engine_ring_commit_program[0]),
    .ring_commit_words(engine_ring_commit_words[0]),
    // ts_mux reads each record's byte count from its header word, so this port stays open
    .ring_commit_bytes(),
    .ring_commit_close(engine_ring_commit_close[0]),
    .ring_release_valid(engine_ring_release_valid[0]),
    .ring_release_program(engine_ring_release_program[0]),
    .ring_release_words(engine_ring_release_words[0]),
    .ring_congested(engine_ring_congested[0]),
    .rc_message_valid(engine_rc_message_valid[0]),
    .rc_message_kind(engine_rc_message_kind[0]),
    .rc_message_data(engine_rc_message_data[0]),
    .rc_answer_valid(engine_rc_answer_valid[0]),
    .rc_answer_offset(engine_rc_answer_offset[0])
  );

  slice_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(engine_scan_out[3:2]),
    .chunk_command(engine_chunk_command[1]),
    .chunk_data(engine_chunk_data[1]),
    .chunk_credit(engine_chunk_credit[1]),
    .ring_read_request(engine_ring_read_request[1]),
    .ring_read_table(engine_ring_read_table[1]),
    .ring_read_address(engine_ring_read_address[1]),
    .ring_read_valid(engine_ring_read_valid[1]),
    .ring_read_data(engine_ring_read_data[1]),
    .ring_commit_valid(engine_ring_commit_valid[1]),
    .ring_commit_program(engine_ring_commit_program[1]),
    .ring_commit_words(engine_ring_commit_words[1]),
    .ring_commit_bytes(),
    .ring_commit_close(engine_ring_commit_close[1]),
    .ring_release_valid(engine_ring_release_valid[1]),
    .ring_release_program(engine_ring_release_program[1]),
    .ring_release_words(engine_ring_release_words[1]),
    .ring_congested(engine_ring_congested[1]),
    .rc_message_valid(engine_rc_message_valid[1]),
    .rc_message_kind(engine_rc_message_kind[1]),
    .rc_message_data(engine_rc_message_data[1]),
    .rc_answer_valid(engine_rc_answer_valid[1]),
    .rc_answer_offset(engine_rc_answer_offset[1])
  );

  // the chains end in the engines, and their outputs stay low outside shift so that no functional path reaches the pads
  assign scan_out = engine_scan_out & {4{scan_en}};

  ts_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .current_time(current_time),
    .send_available(send_available),
    .send_slot(send_slot),
    .send_pop(send_pop),
    .read_request(access_request[0]),
    .read_slot(access_slot[4:0]),
    .read_word(access_word[5:0]),
    .read_valid(packet_read_valid[0]),
    .read_data(packet_read_data),
    .free_request(free_request[3]),
    .free_slot(free_slot[19:15]),
    .ts_out_data(ts_out_data),
    .ts_out_valid(ts_out_valid),
    .ts_out_start(ts_out_start),
    .ts_out_clk(ts_out_clk)
  );

  assign access_write[0] = 1'b0;
  assign access_complete[0] = 1'b0;
  assign access_data[31:0] = 32'd0;

  // host side
  logic        host_request_valid;
  logic        host_request_write;
  logic [15:0] host_request_address;
  logic [31:0] host_request_data;
  logic        host_response_valid;
  logic [31:0] host_response_data;
  logic        program_write;
  logic [3:0]  program_index;
  logic [31:0] program_write_data;
  logic [31:0] program_read_data;
  logic [207:0] program_pid;
  logic        table_read_request;
  logic        table_read_engine;
  logic [9:0]  table_read_address;
  logic        table_read_done;
  logic [31:0] table_read_data;
  logic [1:0]  table_write_pending;
  logic [9:0]  table_write_address;
  logic [31:0] table_write_data;
  logic [1:0]  table_write_taken;
  logic [1:0]  event_drop;
  logic [1:0]  event_sync_lost;
  logic [1:0]  event_break;
  logic [1:0]  event_overflow;

  spi_slave u_spi (
    .spi_clk(spi_clk),
    .pad_rst_n(rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(host_request_valid),
    .request_write(host_request_write),
    .request_address(host_request_address),
    .request_data(host_request_data),
    .response_valid(host_response_valid),
    .response_data(host_response_data)
  );

  host_regs u_host_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_valid(host_request_valid),
    .request_write(host_request_write),
    .request_address(host_request_address),
    .request_data(host_request_data),
    .response_valid(host_response_valid),
    .response_data(host_response_data),
    .soft_reset(soft_reset),
    .irq_n(irq_n),
    .event_drop(event_drop),
    .event_sync_lost(event_sync_lost),
    .event_break(event_break),
    .event_overflow(event_overflow),
    .program_write(program_write),
    .program_index(program_index),
    .program_write_data(program_write_data),
    .program_read_data(program_read_data),
    .context_request(context_request[4]),
    .context_write(context_write[4]),
    .context_address(context_address[39:32]),
    .context_write_data(context_write_data[239:192]),
    .context_grant(context_grant[4]),
    .context_read_valid(context_read_valid[4]),
    .context_read_data(context_read_data),
    .table_read_request(table_read_request),
    .table_read_engine(table_read_engine),
    .table_read_address(table_read_address),
    .table_read_done(table_read_done),
    .table_read_data(table_read_data),
    .table_write_pending(table_write_pending),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_taken(table_write_taken)
  );

  // units
  dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .input_busy(input_busy),
    .start_arrival(start_arrival),
    .entry_empty(entry_empty),
    .entry(entry),
    .entry_pop(entry_pop),
    .context_request(context_request[1:0]),
    .context_write(context_write[1:0]),
    .context_address(context_address[15:0]),
    .context_write_data(context_write_data[95:0]),
    .context_grant(context_grant[1:0]),
    .context_read_valid(context_read_valid[1:0]),
    .context_read_data(context_read_data),
    .alloc_request(alloc_request[1:0]),
    .alloc_grant(alloc_grant[1:0]),
    .alloc_slot(alloc_slot),
    .access_request(access_request[2:1]),
    .access_write(access_write[2:1]),
    .access_complete(access_complete[2:1]),
    .access_slot(access_slot[14:5]),
    .access_word(access_word[17:6]),
    .access_data(access_data[95:32]),
    .access_grant(access_grant[2:1]),
    .read_valid(packet_read_valid[2:1]),
    .read_data(packet_read_data),
    .free_request(free_request[1:0]),
    .free_slot(free_slot[9:0]),
    .chunk_command(chunk_command),
    .chunk_data(chunk_data),
    .chunk_credit(chunk_credit),
    .program_write(program_write),
    .program_index(program_index),
    .program_write_data(program_write_data),
    .program_read_data(program_read_data),
    .program_pid(program_pid),
    .table_write_pending(table_write_pending),
    .table_write_address(table_write_address),
    .table_write_data(table_write_data),
    .table_write_taken(table_write_taken),
    .event_drop(event_drop),
    .event_sync_lost(event_sync_lost),
    .event_break(event_break),
    .event_overflow(event_overflow)
  );

  rate_control u_rate_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .engine_busy(input_busy),
    .message_valid(rc_message_valid),
    .message_kind(rc_message_kind),
    .message_data(rc_message_data),
    .answer_valid(rc_answer_valid),
    .answer_offset(rc_answer_offset),
    .context_request(context_request[2]),
    .context_write(context_write[2]),
    .context_address(context_address[23:16]),
    .context_write_data(context_write_data[143:96]),
    .context_grant(context_grant[2]),
    .context_read_valid(context_read_valid[2]),
    .context_read_data(context_read_data)
  );

  ts_mux u_mux (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .engine_busy(mux_busy),
    .ring_read_request(ring_read_request),
    .ring_read_table(ring_read_table),
    .ring_read_address(ring_read_address),
    .ring_read_valid(ring_read_valid),
    .ring_read_data(ring_read_data),
    .ring_commit_valid(ring_commit_valid),
    .ring_commit_program(ring_commit_program),
    .ring_commit_words(ring_commit_words),
    .ring_commit_close(ring_commit_close),
    .ring_release_valid(ring_release_valid),
    .ring_release_program(ring_release_program),
    .ring_release_words(ring_release_words),
    .program_pid(program_pid),
    .context_request(context_request[3]),
    .context_write(context_write[3]),
    .context_address(context_address[31:24]),
    .context_write_data(context_write_data[191:144]),
    .context_grant(context_grant[3]),
    .context_read_valid(context_read_valid[3]),
    .context_read_data(context_read_data),
    .alloc_request(alloc_request[2]),
    .alloc_grant(alloc_grant[2]),
    .alloc_slot(alloc_slot),
    .congested(congested),
    .access_request(access_request[3]),
    .access_complete(access_complete[3]),
    .access_slot(access_slot[19:15]),
    .access_word(access_word[23:18]),
    .access_data(access_data[127:96]),
    .access_grant(access_grant[3]),
    .free_request(free_request[2]),
    .free_slot(free_slot[14:10]),
    .host_read_request(table_read_request),
    .host_read_engine(table_read_engine),
    .host_read_address(table_read_address),
    .host_read_done(table_read_done),
    .host_read_data(table_read_data)
  );

  assign access_write[3] = 1'b1;

endmodule

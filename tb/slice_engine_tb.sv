`timescale 1ns/1ps

module slice_engine_tb;

  localparam int CHUNK_LINES = 1 << 18;
  localparam int RING_LINES = 1 << 18;
  localparam int RC_LINES = 1 << 17;
  localparam int QUEUE_WORDS = 896;
  localparam int COPY_MARK = 640;
  localparam int LOW_MARK = 384;
  localparam int LEVEL_MARGIN = 8;
  localparam int RING_ROOM = 48;
  localparam int RING_MARGIN = 12;
  localparam int LOW_LIMIT = 256;
  localparam int MAX_SLICES = 1024;
  localparam int MAX_REGIONS = 4096;
  localparam int READ_LATENCY = 8;
  localparam int ANSWER_LATENCY = 16;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_CYCLES = 20000;

  real period_ns = 9.259;
  string case_name = "basic";
  string test_name = "normal";
  string case_dir;
  string copy_case = "escape";
  int seed = 1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  logic [1:0] chunk_command = 2'd0;
  logic [31:0] chunk_data = '0;
  wire chunk_credit;
  logic ring_read_request = 1'b0;
  logic ring_read_table = 1'b0;
  logic [9:0] ring_read_address = '0;
  wire ring_read_valid;
  wire [31:0] ring_read_data;
  wire ring_commit_valid;
  wire [3:0] ring_commit_program;
  wire [3:0] ring_commit_words;
  wire [5:0] ring_commit_bytes;
  wire ring_commit_close;
  logic ring_release_valid = 1'b0;
  logic [3:0] ring_release_program = '0;
  logic [6:0] ring_release_words = '0;
  logic ring_congested = 1'b0;
  wire rc_message_valid;
  wire [1:0] rc_message_kind;
  wire [25:0] rc_message_data;
  logic rc_answer_valid = 1'b0;
  logic [4:0] rc_answer_offset = '0;

  slice_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chunk_command(chunk_command),
    .chunk_data(chunk_data),
    .chunk_credit(chunk_credit),
    .ring_read_request(ring_read_request),
    .ring_read_table(ring_read_table),
    .ring_read_address(ring_read_address),
    .ring_read_valid(ring_read_valid),
    .ring_read_data(ring_read_data),
    .ring_commit_valid(ring_commit_valid),
    .ring_commit_program(ring_commit_program),
    .ring_commit_words(ring_commit_words),
    .ring_commit_bytes(ring_commit_bytes),
    .ring_commit_close(ring_commit_close),
    .ring_release_valid(ring_release_valid),
    .ring_release_program(ring_release_program),
    .ring_release_words(ring_release_words),
    .ring_congested(ring_congested),
    .rc_message_valid(rc_message_valid),
    .rc_message_kind(rc_message_kind),
    .rc_message_data(rc_message_data),
    .rc_answer_valid(rc_answer_valid),
    .rc_answer_offset(rc_answer_offset)
  );

  // case files
  logic [35:0] chunk_file [0:CHUNK_LINES];
  logic [35:0] ring_file [0:RING_LINES];
  logic [31:0] rc_file [0:RC_LINES];
  logic [31:0] params_file [0:15];
  int chunk_total = 0;
  int ring_total = 0;
  int rc_total = 0;

  // bench state
  typedef struct packed {
    logic [3:0] ring;
    logic [3:0] words;
    logic [5:0] bytes;
    logic close;
  } record_t;

  typedef struct packed {
    bit from_table;
    logic [9:0] address;
    longint cycle;
    bit first;
    bit last;
    record_t record;
  } read_t;

  typedef struct packed {
    logic [3:0] ring;
    logic [6:0] words;
  } release_t;

  typedef struct packed {
    longint due;
    logic [4:0] offset;
  } answer_t;

  record_t commit_queue [$];
  read_t read_queue [$];
  release_t release_queue [$];
  answer_t answer_queue [$];

  bit stress = 1'b0;
  bit congested = 1'b0;
  bit reset_test = 1'b0;
  bit throughput_test = 1'b0;
  bit short_mb_test = 1'b0;
  int queue_limit = COPY_MARK;

  longint cycle = 0;
  int errors = 0;
  int chunk_index;
  longint words_sent;
  longint credits_back;
  int ring_index;
  int record_left;
  bit record_first = 1'b0;
  record_t record_now;
  logic [5:0] read_pointer [16];
  int occupancy [16];
  int excess [16];
  int rc_program;
  int counts_applied;
  int pending_counts [$];
  int pending_requests [$];

  // rc.hex split at its switch messages; counts and requests keep their own order within a part
  int part_total;
  int part_switch [0:RC_LINES];
  int part_counts [0:RC_LINES];
  int part_requests [0:RC_LINES];
  int expected_count [0:RC_LINES];
  int expected_request [0:RC_LINES];
  int part;
  int count_index;
  int request_index;
  int messages_seen;
  logic [31:0] last_payload = '0;
  logic [31:0] table_history [1024][4];
  int table_writes [1024];
  logic [31:0] table_final [1024];
  bit any_commit;
  int table_reads_mid = 0;
  longint last_progress = 0;
  longint cycle_limit = 1000000;

  typedef enum int {RUN, QUIET, READBACK, DONE} phase_t;
  phase_t phase;
  longint phase_cycle = 0;
  int readback_address = 0;
  int readback_answers = 0;
  bit reset_done = 1'b0;
  bit reset_request = 1'b0;

  // slices and regions of the case, from chunks.hex
  int slice_total;
  int slice_word [MAX_SLICES];
  int slice_region [MAX_SLICES];
  bit slice_decodable [MAX_SLICES];
  int slice_ratio [MAX_SLICES];
  int region_total;
  int region_program [MAX_REGIONS];
  int region_kind [MAX_REGIONS];
  int region_slice [MAX_REGIONS];
  int input_length [MAX_REGIONS];
  logic [31:0] input_hash [MAX_REGIONS];
  int model_length [MAX_REGIONS];
  logic [31:0] model_hash [MAX_REGIONS];
  int actual_length [MAX_REGIONS];
  logic [31:0] actual_hash [MAX_REGIONS];
  int program_regions [16][$];
  int model_position [16];
  int actual_position [16];
  logic [31:0] model_marks [16][$];
  int model_counts [16][$];
  int model_requests [16];
  int pinned_from [16];

  // queue level and ring fill seen around each slice start
  int window_open;
  int window_close;
  int level_low [MAX_SLICES];
  int level_high [MAX_SLICES];
  int fullest_ring [MAX_SLICES];
  int own_ring_low [MAX_SLICES];
  bit congested_seen [MAX_SLICES];
  bit clear_seen [MAX_SLICES];

  // copy pass
  typedef enum int {LOW, FILL, DRAIN} feed_t;
  bit copy_pass = 1'b0;
  feed_t feed;
  int feed_round;
  int feed_slices;
  int congestion_slice;
  int seen_counts [16][$];
  int seen_count_requests [16][$];
  int seen_requests [16];
  int answers_given [16][$];
  logic [31:0] record_words [9];
  int record_fill;

  // message times for the figures
  longint request_cycle [0:RC_LINES];
  longint count_cycle [0:RC_LINES];
  int requests;
  int counts;

  task automatic report_error(input string text);
    errors++;
    $display("error: cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, case_name);
      $finish;
    end
  endtask

  function automatic int chunk_words(input int line);
    int words;
    words = 1;
    for (int j = line + 1; j <= chunk_total; j++) begin
      if (chunk_file[j][35:32] == 4'd3) break;
      if (chunk_file[j][35:32] == 4'd2) words++;
    end
    return words;
  endfunction

  function automatic bit table_value_seen(input int address, input logic [31:0] value);
    if (value == 32'd0) return 1'b1;
    for (int i = 0; i < 4 && i < table_writes[address]; i++)
      if (table_history[address][i] == value) return 1'b1;
    return table_writes[address] > 4;
  endfunction

  function automatic logic [4:0] offset_for(input int value);
    int offset;
    offset = value >>> 14;
    if (offset < 0) offset = 0;
    if (offset > 31) offset = 31;
    return 5'(offset);
  endfunction

  task automatic clear_state();
    commit_queue.delete();
    read_queue.delete();
    release_queue.delete();
    answer_queue.delete();
    chunk_index = 1;
    words_sent = 0;
    credits_back = 0;
    ring_index = 0;
    messages_seen = 0;
    part = 0;
    count_index = 0;
    request_index = 0;
    counts_applied = 0;
    pending_counts.delete();
    pending_requests.delete();
    record_left = 0;
    requests = 0;
    counts = 0;
    rc_program = -1;
    any_commit = 1'b0;
    phase = RUN;
    for (int p = 0; p < 16; p++) begin
      read_pointer[p] = '0;
      occupancy[p] = 0;
      excess[p] = 0;
    end
    for (int a = 0; a < 1024; a++) begin
      table_writes[a] = 0;
      table_final[a] = '0;
    end
    window_open = 0;
    window_close = 0;
    feed = LOW;
    feed_round = 0;
    feed_slices = 0;
    congestion_slice = -1;
    for (int p = 0; p < 16; p++) begin
      seen_counts[p].delete();
      seen_count_requests[p].delete();
      seen_requests[p] = 0;
      answers_given[p].delete();
    end
  endtask

  // inputs while the engine is in reset and in the cycle in which it ends, which it must ignore
  task automatic drive_garbage();
    chunk_command <= 2'($urandom);
    chunk_data <= $urandom;
    ring_read_request <= 1'($urandom);
    ring_read_table <= 1'($urandom);
    ring_read_address <= 10'($urandom);
    ring_release_valid <= 1'($urandom);
    ring_release_program <= 4'($urandom);
    ring_release_words <= 7'($urandom_range(1, 64));
    rc_answer_valid <= 1'($urandom);
    rc_answer_offset <= 5'($urandom);
  endtask

  task automatic split_messages();
    int counts;
    int requests;
    part_total = 1;
    part_switch[0] = -1;
    part_counts[0] = 0;
    part_requests[0] = 0;
    counts = 0;
    requests = 0;
    for (int k = 1; k <= rc_total; k++) begin
      case (rc_file[k][31:28])
        4'd0: begin
          expected_count[counts] = int'(rc_file[k][25:0]);
          counts++;
        end
        4'd1: begin
          expected_request[requests] = int'(rc_file[k][25:0]);
          requests++;
        end
        4'd2: begin
          part_switch[part_total] = int'(rc_file[k][25:0]);
          part_total++;
        end
        default: begin
          $display("error: rc.hex line %0d has kind %0d", k + 1, rc_file[k][31:28]);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      part_counts[part_total - 1] = counts;
      part_requests[part_total - 1] = requests;
    end
  endtask

  function automatic bit messages_finished();
    return part == part_total - 1 && count_index == part_counts[part] && request_index == part_requests[part];
  endfunction

  function automatic int saturate(input int value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return value;
  endfunction

  task automatic apply_count();
    excess[rc_program] = saturate(excess[rc_program] + pending_counts.pop_front());
    counts_applied++;
  endtask

  // rate controller: a request is answered once the counts that it names have been applied
  task automatic answer_requests();
    while (pending_requests.size() != 0 && rc_program >= 0) begin
      while (counts_applied % 256 != pending_requests[0] && pending_counts.size() != 0) apply_count();
      if (counts_applied % 256 != pending_requests[0]) break;
      void'(pending_requests.pop_front());
      if (copy_pass) answers_given[rc_program].push_back(int'(offset_for(excess[rc_program])));
      answer_queue.push_back('{due: cycle + (stress ? longint'($urandom_range(0, ANSWER_LATENCY - 1)) : 0),
                               offset: offset_for(excess[rc_program])});
    end
  endtask

  task automatic take_switch();
    if (pending_requests.size() != 0) report_error("switch with a request unanswered");
    while (pending_counts.size() != 0 && rc_program >= 0) apply_count();
    pending_counts.delete();
    pending_requests.delete();
    rc_program = int'(rc_message_data[3:0]);
    counts_applied = 0;
    if (rc_message_data[25:5] != '0) report_error($sformatf("switch message data %h", rc_message_data));
    if (rc_message_data[4]) excess[rc_program] = 0;
  endtask

  task automatic take_message();
    int data;
    messages_seen++;
    data = int'(rc_message_data);
    case (rc_message_kind)
      2'd0: begin
        if (count_index >= part_counts[part])
          report_error($sformatf("count %h beyond the counts of rc.hex part %0d", rc_message_data, part));
        else if (data != expected_count[count_index])
          report_error($sformatf("count %0d is %h, expected %h", count_index, rc_message_data,
                                 expected_count[count_index]));
        count_cycle[counts] = cycle;
        counts++;
        count_index++;
        pending_counts.push_back(int'($signed(rc_message_data)));
        if (pending_counts.size() > 16) report_error("more than 16 counts wait in the rate controller");
      end
      2'd1: begin
        if (request_index >= part_requests[part])
          report_error($sformatf("request %h beyond the requests of rc.hex part %0d", rc_message_data, part));
        else if (data != expected_request[request_index])
          report_error($sformatf("request %0d is %h, expected %h", request_index, rc_message_data,
                                 expected_request[request_index]));
        request_cycle[requests] = cycle;
        requests++;
        request_index++;
        if (rc_message_data[25:8] != '0) report_error($sformatf("request data %h", rc_message_data));
        pending_requests.push_back(int'(rc_message_data[7:0]));
      end
      2'd2: begin
        if (part + 1 >= part_total) begin
          report_error($sformatf("switch %h beyond rc.hex", rc_message_data));
        end else begin
          if (count_index != part_counts[part] || request_index != part_requests[part])
            report_error($sformatf("switch %h before every message of the old program", rc_message_data));
          part++;
          count_index = part_counts[part - 1];
          request_index = part_requests[part - 1];
          if (data != part_switch[part])
            report_error($sformatf("switch %0d is %h, expected %h", part, rc_message_data, part_switch[part]));
        end
        take_switch();
      end
      default: report_error("rate controller message kind 3");
    endcase
    if (rc_program < 0) report_error("message before any switch");
  endtask

  // record headers must agree with their commit
  task automatic check_header(input record_t record, input logic [31:0] word);
    bit close;
    close = word[31:28] >= 4'd1 && word[31:28] <= 4'd5;
    if (word[31:28] > 4'd5 || word[27:8] != '0 || word[7:0] != 8'(record.bytes) || close != record.close)
      report_error($sformatf("record header %h of ring %0d against commit of %0d bytes, close %0d",
                             word, record.ring, record.bytes, record.close));
  endtask

  task automatic take_read();
    read_t request;
    logic [35:0] expected;
    if (read_queue.size() == 0) begin
      report_error("ring read data without a request");
      return;
    end
    request = read_queue.pop_front();
    if (cycle - request.cycle > READ_LATENCY)
      report_error($sformatf("read of %h answered after %0d cycles", request.address, cycle - request.cycle));

    if (request.from_table) begin
      if (phase == READBACK) begin
        readback_answers++;
        if (ring_read_data !== table_final[request.address])
          report_error($sformatf("code table entry %0d reads %h, expected %h",
                                 request.address, ring_read_data, table_final[request.address]));
      end else if (!table_value_seen(request.address, ring_read_data)) begin
        report_error($sformatf("code table entry %0d reads %h during traffic, never written",
                               request.address, ring_read_data));
      end
      return;
    end
    if (copy_pass) begin
      copy_read(request);
      return;
    end

    if (ring_index >= ring_total) begin
      report_error("ring word beyond ring.hex");
      return;
    end
    ring_index++;
    expected = ring_file[ring_index];
    if (expected[35:32] != 4'(request.record.ring) || ring_read_data !== expected[31:0])
      report_error($sformatf("ring word %0d: ring %0d data %h, expected ring %0d data %h",
                             ring_index, request.record.ring, ring_read_data, expected[35:32], expected[31:0]));
    if (request.first) check_header(request.record, ring_read_data);
    if (request.last) release_queue.push_back('{ring: request.record.ring, words: 7'(request.record.words)});
  endtask

  task automatic take_commit();
    record_t record;
    record = '{ring: ring_commit_program, words: ring_commit_words,
               bytes: ring_commit_bytes, close: ring_commit_close};
    any_commit = 1'b1;
    if (ring_commit_words < 4'd1 || ring_commit_words > 4'd9 || ring_commit_bytes > 6'd32
        || int'(ring_commit_words) != 1 + (int'(ring_commit_bytes) + 3) / 4)
      report_error($sformatf("commit of %0d words and %0d bytes to ring %0d",
                             ring_commit_words, ring_commit_bytes, ring_commit_program));
    occupancy[ring_commit_program] += int'(ring_commit_words);
    if (occupancy[ring_commit_program] > 64)
      report_error($sformatf("ring %0d holds %0d words", ring_commit_program, occupancy[ring_commit_program]));
    commit_queue.push_back(record);
  endtask

  function automatic logic [31:0] hash_byte(input logic [31:0] hash, input logic [7:0] value);
    return (hash ^ {24'd0, value}) * 32'h01000193;
  endfunction

  function automatic int region_position(input int program_index, input int position, input bit start_code);
    if (start_code) begin
      position++;
      while (position < program_regions[program_index].size()
             && region_kind[program_regions[program_index][position]] == 2)
        position++;
    end else if (position < 0) begin
      position = 0;
    end
    return position;
  endfunction

  function automatic int region_at(input int program_index, input int position);
    if (position < 0 || position >= program_regions[program_index].size()) return -1;
    return program_regions[program_index][position];
  endfunction

  task automatic add_region(input int program_index, input int kind);
    region_program[region_total] = program_index;
    region_kind[region_total] = kind;
    region_slice[region_total] = -1;
    input_length[region_total] = 0;
    input_hash[region_total] = 32'h811c9dc5;
    program_regions[program_index].push_back(region_total);
    region_total++;
  endtask

  // regions as the dispatcher made them: kind 0 copy start, 1 slice, 2 bytes ahead of the first start code
  task automatic build_tables();
    int words;
    int open_word;
    logic [31:0] payload [$];
    int current [16];
    bit sequence_seen [16];
    slice_total = 0;
    region_total = 0;
    words = 0;
    open_word = 0;
    for (int p = 0; p < 16; p++) begin
      current[p] = -1;
      sequence_seen[p] = 1'b0;
      program_regions[p].delete();
    end

    for (int line = 1; line <= chunk_total; line++) begin
      logic [3:0] command;
      logic [31:0] header;
      int kind;
      int program_index;
      int bytes;
      command = chunk_file[line][35:32];
      if (command == 4'd1) begin
        open_word = words;
        words++;
        payload.delete();
      end else if (command == 4'd2) begin
        words++;
        payload.push_back(chunk_file[line][31:0]);
      end
      if (command != 4'd3) continue;

      header = chunk_file[line][31:0];
      kind = int'(header[31:28]);
      program_index = int'(header[27:24]);
      bytes = int'(header[23:16]);
      if (kind == 8) continue;
      if (header[15]) begin
        sequence_seen[program_index] = 1'b0;
        current[program_index] = -1;
      end

      case (kind)
        0, 1: begin
          if (region_total >= MAX_REGIONS || slice_total >= MAX_SLICES) begin
            if (congested) report_error("case has too many regions for the copy check");
            return;
          end
          current[program_index] = region_total;
          if (kind == 1) begin
            slice_word[slice_total] = open_word;
            slice_region[slice_total] = region_total;
            slice_decodable[slice_total] = header[0] && sequence_seen[program_index];
            slice_ratio[slice_total] = int'(header[8:1]);
            slice_total++;
          end
          add_region(program_index, kind);
          if (kind == 1) region_slice[region_total - 1] = slice_total - 1;
        end
        2: begin
          if (current[program_index] == -1 && region_total < MAX_REGIONS) begin
            current[program_index] = region_total;
            add_region(program_index, 2);
          end
        end
        3: sequence_seen[program_index] = payload.size() != 0 && payload[0][5];
        7: current[program_index] = -2;
        9: current[program_index] = -1;
        default: ;
      endcase

      if (kind <= 2 && current[program_index] >= 0)
        for (int b = 0; b < bytes && b / 4 < payload.size(); b++) begin
          int region;
          region = current[program_index];
          input_hash[region] = hash_byte(input_hash[region], payload[b / 4][31 - 8 * (b % 4) -: 8]);
          input_length[region]++;
        end
    end
  endtask

  // a data record that begins with a start code opens the program's next region
  task automatic place_data(input int program_index, input int bytes, input bit model);
    bit start_code;
    int position;
    int region;
    start_code = bytes >= 3 && record_words[1][31:8] == 24'h000001;
    position = model ? model_position[program_index] : actual_position[program_index];
    position = region_position(program_index, position, start_code);
    if (model) model_position[program_index] = position;
    else actual_position[program_index] = position;
    region = region_at(program_index, position);
    if (region < 0) begin
      report_error($sformatf("%s ring %0d has more regions than chunks.hex", model ? "ring.hex" : "engine",
                             program_index));
      return;
    end
    for (int b = 0; b < bytes; b++) begin
      if (model) begin
        model_hash[region] = hash_byte(model_hash[region], record_words[1 + b / 4][31 - 8 * (b % 4) -: 8]);
        model_length[region]++;
      end else begin
        actual_hash[region] = hash_byte(actual_hash[region], record_words[1 + b / 4][31 - 8 * (b % 4) -: 8]);
        actual_length[region]++;
      end
    end
  endtask

  task automatic parse_model();
    int line;
    int program_index;
    int excess_now [16];
    int applied [16];
    int waiting [16][$];
    int answers [16][$];

    for (int r = 0; r < region_total; r++) begin
      model_length[r] = 0;
      model_hash[r] = 32'h811c9dc5;
      actual_length[r] = 0;
      actual_hash[r] = 32'h811c9dc5;
    end
    for (int p = 0; p < 16; p++) begin
      model_position[p] = -1;
      actual_position[p] = -1;
      model_marks[p].delete();
      model_counts[p].delete();
      model_requests[p] = 0;
      excess_now[p] = 0;
      applied[p] = 0;
    end

    line = 1;
    while (line <= ring_total) begin
      int words;
      program_index = int'(ring_file[line][35:32]);
      words = 1 + (int'(ring_file[line][7:0]) + 3) / 4;
      for (int w = 0; w < words && w < 9; w++) record_words[w] = ring_file[line + w][31:0];
      if (ring_file[line][31:28] == 4'd0) place_data(program_index, int'(ring_file[line][7:0]), 1'b1);
      else for (int w = 0; w < words; w++) model_marks[program_index].push_back(ring_file[line + w][31:0]);
      line += words;
    end

    // the model's answers, to find where each program's offset stays at 31
    program_index = -1;
    for (int k = 1; k <= rc_total; k++) begin
      int data;
      data = int'(rc_file[k][25:0]);
      if (rc_file[k][31:28] == 4'd2) begin
        if (program_index >= 0)
          while (waiting[program_index].size() != 0)
            excess_now[program_index] = saturate(excess_now[program_index] + waiting[program_index].pop_front());
        program_index = data & 15;
        applied[program_index] = 0;
        if (data & 16) excess_now[program_index] = 0;
      end else if (program_index >= 0 && rc_file[k][31:28] == 4'd0) begin
        model_counts[program_index].push_back(int'($signed(rc_file[k][25:0])));
        waiting[program_index].push_back(int'($signed(rc_file[k][25:0])));
      end else if (program_index >= 0) begin
        model_requests[program_index]++;
        while (applied[program_index] % 256 != (data & 255) && waiting[program_index].size() != 0) begin
          excess_now[program_index] = saturate(excess_now[program_index] + waiting[program_index].pop_front());
          applied[program_index]++;
        end
        answers[program_index].push_back(int'(offset_for(excess_now[program_index])));
      end
    end
    for (int p = 0; p < 16; p++) begin
      pinned_from[p] = answers[p].size();
      while (pinned_from[p] > 0 && answers[p][pinned_from[p] - 1] == 31) pinned_from[p]--;
    end
  endtask

  // the queue level is not at the ports. it is the words written less the words released, one credit each,
  // so the bench takes words_sent - credits_back, a few cycles off through the port registers. the engine
  // decides at a slice start, after releasing the words ahead of the chunk and before its prefetch runs past
  // the start code, so the level is kept as a range over the cycles in which the credits go from 6 words
  // short of the chunk to 10 words into it, and the marks are applied LEVEL_MARGIN words outside that range
  task automatic track_windows();
    int level;
    int fullest;
    level = int'(words_sent - credits_back);
    fullest = 0;
    for (int p = 0; p < 16; p++) if (occupancy[p] > fullest) fullest = occupancy[p];

    while (window_open < slice_total && credits_back + 6 >= slice_word[window_open]) begin
      level_low[window_open] = level;
      level_high[window_open] = level;
      fullest_ring[window_open] = fullest;
      own_ring_low[window_open] = occupancy[region_program[slice_region[window_open]]];
      congested_seen[window_open] = ring_congested;
      clear_seen[window_open] = !ring_congested;
      window_open++;
    end

    for (int s = window_close; s < window_open; s++) begin
      if (level < level_low[s]) level_low[s] = level;
      if (level > level_high[s]) level_high[s] = level;
      if (fullest > fullest_ring[s]) fullest_ring[s] = fullest;
      if (occupancy[region_program[slice_region[s]]] < own_ring_low[s])
        own_ring_low[s] = occupancy[region_program[slice_region[s]]];
      if (ring_congested) congested_seen[s] = 1'b1;
      else clear_seen[s] = 1'b1;
    end

    while (window_close < window_open && credits_back >= slice_word[window_close] + 10) begin
      if (copy_pass) steer_feed(window_close);
      window_close++;
    end
  endtask

  // copy pass feed: low queue, then fill past the high mark, then stop until the queue has drained
  task automatic steer_feed(input int slice);
    if (slice == congestion_slice) ring_congested <= 1'b0;
    if (!slice_decodable[slice]) return;
    case (feed)
      LOW: begin
        feed_slices++;
        if (feed_slices >= 2) begin
          feed = FILL;
          feed_slices = 0;
          queue_limit = QUEUE_WORDS;
        end
      end
      FILL: begin
        if (level_low[slice] > COPY_MARK + LEVEL_MARGIN) begin
          feed_slices++;
          // one slice starts with the packet FIFO congested, which must end copy mode
          if (feed_round == 1 && feed_slices == 1) begin
            ring_congested <= 1'b1;
            congestion_slice = slice + 1;
          end
          if (feed_slices >= 3) begin
            feed = DRAIN;
            queue_limit = 0;
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic copy_message();
    messages_seen++;
    case (rc_message_kind)
      2'd0: begin
        if (rc_program >= 0) begin
          seen_counts[rc_program].push_back(int'($signed(rc_message_data)));
          seen_count_requests[rc_program].push_back(seen_requests[rc_program]);
        end
        pending_counts.push_back(int'($signed(rc_message_data)));
        if (pending_counts.size() > 16) report_error("more than 16 counts wait in the rate controller");
      end
      2'd1: begin
        if (rc_program >= 0) seen_requests[rc_program]++;
        if (rc_message_data[25:8] != '0) report_error($sformatf("request data %h", rc_message_data));
        pending_requests.push_back(int'(rc_message_data[7:0]));
      end
      2'd2: begin
        if (part + 1 >= part_total) begin
          report_error($sformatf("switch %h beyond rc.hex", rc_message_data));
        end else begin
          part++;
          if (int'(rc_message_data) != part_switch[part])
            report_error($sformatf("switch %0d is %h, expected %h", part, rc_message_data, part_switch[part]));
        end
        take_switch();
      end
      default: report_error("rate controller message kind 3");
    endcase
    if (rc_program < 0) report_error("message before any switch");
  endtask

  // copy pass ring words: data records go to their region, the other records must equal the model's
  task automatic copy_read(input read_t request);
    int program_index;
    int bytes;
    program_index = int'(request.record.ring);
    if (request.first) begin
      record_fill = 0;
      check_header(request.record, ring_read_data);
    end
    if (record_fill < 9) record_words[record_fill] = ring_read_data;
    record_fill++;
    if (!request.last) return;
    release_queue.push_back('{ring: request.record.ring, words: 7'(request.record.words)});

    bytes = int'(record_words[0][7:0]);
    if (record_words[0][31:28] == 4'd0) begin
      place_data(program_index, bytes, 1'b0);
      return;
    end
    for (int w = 0; w < record_fill && w < 9; w++) begin
      if (model_marks[program_index].size() == 0) begin
        report_error($sformatf("ring %0d record %h beyond the model's records", program_index, record_words[0]));
        return;
      end
      if (model_marks[program_index][0] !== record_words[w])
        report_error($sformatf("ring %0d record word %0d is %h, expected %h", program_index, w, record_words[w],
                               model_marks[program_index][0]));
      void'(model_marks[program_index].pop_front());
    end
  endtask

  // mode of each slice from its bytes: 1 copied, 0 decoded, 2 not told apart
  function automatic int slice_mode(input int region, input bit diverged);
    bit as_input;
    bit as_model;
    as_input = actual_length[region] == input_length[region] && actual_hash[region] == input_hash[region];
    as_model = actual_length[region] == model_length[region] && actual_hash[region] == model_hash[region];
    if (as_input && !as_model) return 1;
    if (as_model && !as_input) return 0;
    if (as_model && as_input) return 2;
    return diverged ? 0 : 3;
  endfunction

  // copied slices with no step between them send one count, their sum: the number of copied slices from c on
  // that a count covers, or 0
  function automatic int run_length(input int values [$], input int c, input int count);
    int sum;
    sum = 0;
    for (int k = c; k < values.size(); k++) begin
      sum += values[k];
      if (sum == count) return k - c + 1;
      if (sum > count) return 0;
    end
    return 0;
  endfunction

  task automatic copy_checks();
    int mode [MAX_SLICES];
    int expected;
    int state;
    int copied;
    int entered;
    int held;
    int left_low;
    int left_congested;
    int open_calls;
    bit comparable [16];
    int copy_values [16][$];
    int copy_slices [16][$];
    int first_copy [16];
    int first_value [16];

    if (commit_queue.size() != 0 || record_left != 0) report_error("records left unread at the end");
    for (int p = 0; p < 16; p++) begin
      if (model_marks[p].size() != 0)
        report_error($sformatf("ring %0d lacks %0d words of PES, PCR and other records", p,
                               model_marks[p].size()));
      if (actual_position[p] != model_position[p])
        report_error($sformatf("ring %0d ends in region %0d, ring.hex in %0d", p, actual_position[p],
                               model_position[p]));
    end

    // a copied slice moves its program's excess, so the later slices of that program match ring.hex only
    // while the offsets stay at 31 in both; otherwise they count as decoded when they differ from their input
    for (int p = 0; p < 16; p++) begin
      int requests_before;
      first_copy[p] = -1;
      for (int k = 0; k < program_regions[p].size() && first_copy[p] < 0; k++) begin
        int region;
        region = program_regions[p][k];
        if (region_kind[region] == 1 && slice_decodable[region_slice[region]]
            && slice_mode(region, 1'b0) == 1) begin
          first_copy[p] = region;
          first_value[p] = (256 - slice_ratio[region_slice[region]]) * 8 * input_length[region];
        end
      end
      comparable[p] = 1'b1;
      if (first_copy[p] < 0) continue;

      requests_before = -1;
      for (int o = 0; o < seen_counts[p].size() && requests_before < 0; o++)
        if (seen_counts[p][o] == first_value[p]) requests_before = seen_count_requests[p][o];
      if (requests_before < pinned_from[p]) comparable[p] = 1'b0;
      for (int j = requests_before; j >= 0 && j < answers_given[p].size(); j++)
        if (answers_given[p][j] != 31) comparable[p] = 1'b0;
      if (!comparable[p]) $display("ring %0d: offsets differ from the model after its first copied slice", p);
    end

    // bytes of every region
    for (int r = 0; r < region_total; r++) begin
      bit diverged;
      int p;
      p = region_program[r];
      diverged = !comparable[p] && first_copy[p] >= 0 && r > first_copy[p];
      if (region_kind[r] != 1) begin
        if (actual_length[r] != model_length[r] || actual_hash[r] != model_hash[r])
          report_error($sformatf("region %0d of ring %0d: %0d bytes differ from ring.hex (%0d bytes)", r, p,
                                 actual_length[r], model_length[r]));
        continue;
      end
      mode[region_slice[r]] = slice_mode(r, diverged);
      if (!slice_decodable[region_slice[r]]) begin
        if (actual_length[r] != input_length[r] || actual_hash[r] != input_hash[r])
          report_error($sformatf("slice %0d of ring %0d is not decodable but differs from its input",
                                 region_slice[r], p));
        mode[region_slice[r]] = 2;
      end else if (mode[region_slice[r]] == 3) begin
        report_error($sformatf("slice %0d of ring %0d (%0d bytes) equals neither its input (%0d) nor ring.hex (%0d)",
                               region_slice[r], p, actual_length[r], input_length[r], model_length[r]));
        mode[region_slice[r]] = 2;
      end
    end

    // copy mode by rule, slice by slice in queue order. a slice whose level range, congestion or ring fill
    // reaches across a mark may go either way (one or two slices where the queue passes a mark), and the
    // mode that it shows is carried to the next slice
    state = 0;
    copied = 0;
    entered = 0;
    held = 0;
    left_low = 0;
    left_congested = 0;
    open_calls = 0;
    for (int s = 0; s < slice_total; s++) begin
      int low;
      int high;
      int congestion;
      int room;
      low = level_low[s] - LEVEL_MARGIN;
      high = level_high[s] + LEVEL_MARGIN;
      congestion = congested_seen[s] ? (clear_seen[s] ? 2 : 1) : 0;
      room = fullest_ring[s] + RING_MARGIN <= RING_ROOM ? 1 : own_ring_low[s] - RING_MARGIN > RING_ROOM ? 0 : 2;
      if (congestion == 1 || room == 0 || high < LOW_MARK) expected = 0;
      else if (high <= COPY_MARK && state == 0) expected = 0;
      else if (low > COPY_MARK && congestion == 0 && room == 1) expected = 1;
      else if (low >= LOW_MARK && high <= COPY_MARK && state == 1 && congestion == 0 && room == 1) expected = 1;
      else expected = 2;

      if (slice_decodable[s] && mode[s] != 2 && expected != 2 && mode[s] != expected)
        report_error($sformatf("slice %0d of ring %0d %s at queue level %0d to %0d, congested %0d, copy mode %0d",
                               s, region_program[slice_region[s]], mode[s] == 1 ? "copied" : "decoded",
                               level_low[s], level_high[s], congestion, state));
      if (slice_decodable[s] && mode[s] != 2) begin
        if (expected == 2) open_calls++;
        if (mode[s] == 1) copied++;
        if (mode[s] == 1 && expected == 1 && state == 0) entered++;
        if (mode[s] == 1 && expected == 1 && state == 1 && high <= COPY_MARK) held++;
        if (mode[s] == 0 && expected == 0 && state == 1 && high < LOW_MARK) left_low++;
        if (mode[s] == 0 && expected == 0 && state == 1 && congestion == 1 && low >= LOW_MARK) left_congested++;
        state = mode[s];
      end else begin
        state = expected;
      end
    end

    // counts: each copied slice replaces its macroblock counts with (256 - ratio) times its bits, summed over a run
    for (int s = 0; s < slice_total; s++)
      if (slice_decodable[s] && mode[s] == 1) begin
        copy_values[region_program[slice_region[s]]].push_back(
            (256 - slice_ratio[s]) * 8 * input_length[slice_region[s]]);
        copy_slices[region_program[slice_region[s]]].push_back(s);
      end
    for (int p = 0; p < 16; p++) begin
      int o;
      int m;
      int c;
      int skipped;
      bit resync;
      o = 0;
      m = 0;
      c = 0;
      skipped = 0;
      resync = 1'b0;
      while (o < seen_counts[p].size()) begin
        if (run_length(copy_values[p], c, seen_counts[p][o]) != 0) begin
          c += run_length(copy_values[p], c, seen_counts[p][o]);
          o++;
          resync = 1'b1;
          continue;
        end
        if (!comparable[p] && c > 0) begin
          o++;
          continue;
        end
        // the copied slices' own counts are skipped up to the next decoded count
        if (resync) begin
          int found;
          found = -1;
          for (int k = m; k < model_counts[p].size() && found < 0; k++)
            if (model_counts[p][k] == seen_counts[p][o]
                && (o + 1 >= seen_counts[p].size() || k + 1 >= model_counts[p].size()
                    || model_counts[p][k + 1] == seen_counts[p][o + 1]
                    || run_length(copy_values[p], c, seen_counts[p][o + 1]) != 0))
              found = k;
          if (found < 0) begin
            report_error($sformatf("ring %0d count %0d (%0d) after a copied slice is not in rc.hex", p, o,
                                   seen_counts[p][o]));
            break;
          end
          skipped += found - m;
          m = found;
          resync = 1'b0;
        end
        if (m >= model_counts[p].size() || seen_counts[p][o] != model_counts[p][m]) begin
          report_error($sformatf("ring %0d count %0d is %0d, expected %0d", p, o, seen_counts[p][o],
                                 m < model_counts[p].size() ? model_counts[p][m] : 0));
          break;
        end
        o++;
        m++;
      end
      // a run that ends the engine's last slices is never closed by a step or switch, so its count stays held
      if (c < copy_values[p].size() && copy_slices[p][c] + copy_values[p].size() - c == slice_total) begin
        bit held_run;
        held_run = 1'b1;
        for (int k = copy_slices[p][c]; k < slice_total; k++)
          if (mode[k] != 1 || region_program[slice_region[k]] != p) held_run = 1'b0;
        if (held_run) c = copy_values[p].size();
      end
      if (c != copy_values[p].size())
        report_error($sformatf("ring %0d: %0d of %0d copied slices sent their count of %0d", p, c,
                               copy_values[p].size(), c < copy_values[p].size() ? copy_values[p][c] : 0));
      if (resync) skipped += model_counts[p].size() - m;
      else if (comparable[p] && m != model_counts[p].size())
        report_error($sformatf("ring %0d sent %0d counts, rc.hex has %0d", p, m, model_counts[p].size()));

      // a decoded slice asks once for its header and once for each macroblock, a copied slice never
      if (comparable[p] && seen_requests[p] != model_requests[p] - skipped - copy_values[p].size())
        report_error($sformatf("ring %0d sent %0d requests, expected %0d with %0d slices copied", p,
                               seen_requests[p], model_requests[p] - skipped - copy_values[p].size(),
                               copy_values[p].size()));
    end

    $display("copy pass on engine_%s: %0d slices, %0d copied, copy mode entered %0d, held between the marks %0d, %s",
             copy_case, slice_total, copied, entered, held,
             $sformatf("left at the low mark %0d, left for congestion %0d, either way at a mark %0d", left_low,
                       left_congested, open_calls));
    if (entered == 0 || held == 0 || left_low == 0 || left_congested == 0)
      report_error("copy mode was not entered, held, left at the low mark and left for congestion by rule");
  endtask

  // chunk port: whole chunks only when their words fit under the credit and the queue limit
  task automatic drive_chunk();
    logic [3:0] command;
    chunk_command <= 2'd0;
    chunk_data <= '0;
    if (chunk_index > chunk_total) return;
    if (stress && $urandom_range(0, 99) < 40) return;
    command = chunk_file[chunk_index][35:32];
    if (command == 4'd1) begin
      int words;
      words = chunk_words(chunk_index);
      if (QUEUE_WORDS - (words_sent - credits_back) < words) return;
      if (words_sent - credits_back + words > queue_limit) return;
    end
    if (command > 4'd3) begin
      report_error($sformatf("chunks.hex line %0d has command %0d", chunk_index, command));
      command = 4'd0;
    end
    chunk_command <= 2'(command);
    chunk_data <= chunk_file[chunk_index][31:0];
    if (command == 4'd1 || command == 4'd2) words_sent++;
    if (command == 4'd2) last_payload = chunk_file[chunk_index][31:0];
    if (command == 4'd3 && chunk_file[chunk_index][31:28] == 4'd8) begin
      int address;
      address = int'(chunk_file[chunk_index][9:0]);
      if (table_writes[address] < 4) table_history[address][table_writes[address]] = last_payload;
      table_writes[address]++;
      table_final[address] = last_payload;
    end
    chunk_index++;
  endtask

  // ring port: reads of committed records in commit order, then releases
  task automatic drive_ring();
    ring_read_request <= 1'b0;
    // the stress run holds ring_read_table high between reads, because it counts only with ring_read_request
    ring_read_table <= stress;
    ring_release_valid <= 1'b0;

    if (phase == READBACK) begin
      if (readback_address < 1024) begin
        ring_read_request <= 1'b1;
        ring_read_table <= 1'b1;
        ring_read_address <= 10'(readback_address);
        read_queue.push_back('{from_table: 1'b1, address: 10'(readback_address), cycle: cycle + 1,
                               first: 1'b0, last: 1'b0, record: '0});
        readback_address++;
      end
      return;
    end

    if (release_queue.size() != 0 && !(stress && $urandom_range(0, 99) < 50)) begin
      release_t item;
      item = release_queue.pop_front();
      while (stress && release_queue.size() != 0 && release_queue[0].ring == item.ring
             && int'(item.words) + int'(release_queue[0].words) <= 64) begin
        item.words += release_queue[0].words;
        void'(release_queue.pop_front());
      end
      ring_release_valid <= 1'b1;
      ring_release_program <= item.ring;
      ring_release_words <= item.words;
      occupancy[item.ring] -= int'(item.words);
    end

    if (stress && any_commit && $urandom_range(0, 99) < 3) begin
      int address;
      address = $urandom_range(0, 1023);
      ring_read_request <= 1'b1;
      ring_read_table <= 1'b1;
      ring_read_address <= 10'(address);
      read_queue.push_back('{from_table: 1'b1, address: 10'(address), cycle: cycle + 1,
                             first: 1'b0, last: 1'b0, record: '0});
      table_reads_mid++;
      return;
    end
    if (stress && $urandom_range(0, 99) < 30) return;

    if (record_left == 0 && commit_queue.size() != 0) begin
      record_now = commit_queue.pop_front();
      record_left = int'(record_now.words);
      record_first = 1'b1;
    end
    if (record_left != 0) begin
      ring_read_request <= 1'b1;
      ring_read_table <= 1'b0;
      ring_read_address <= {record_now.ring, read_pointer[record_now.ring]};
      read_queue.push_back('{from_table: 1'b0, address: {record_now.ring, read_pointer[record_now.ring]},
                             cycle: cycle + 1, first: record_first, last: record_left == 1, record: record_now});
      read_pointer[record_now.ring]++;
      record_first = 1'b0;
      record_left--;
    end
  endtask

  task automatic drive_answer();
    rc_answer_valid <= 1'b0;
    if (answer_queue.size() != 0 && answer_queue[0].due <= cycle) begin
      answer_t answer;
      answer = answer_queue.pop_front();
      rc_answer_valid <= 1'b1;
      rc_answer_offset <= answer.offset;
    end
  endtask

  function automatic bit case_finished();
    if (copy_pass)
      return chunk_index > chunk_total && part == part_total - 1 && read_queue.size() == 0
          && commit_queue.size() == 0 && record_left == 0 && release_queue.size() == 0
          && answer_queue.size() == 0 && pending_requests.size() == 0 && credits_back == words_sent;
    return chunk_index > chunk_total && ring_index == ring_total && messages_finished()
        && read_queue.size() == 0 && commit_queue.size() == 0 && record_left == 0
        && release_queue.size() == 0 && answer_queue.size() == 0 && credits_back == words_sent;
  endfunction

  // clock, with the halves split at the picosecond so that the period is exact
  initial begin
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    low = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low);
      clk = 1'b1;
      #(period_ns - low);
      clk = 1'b0;
    end
  end

  // cycle by cycle
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      drive_garbage();
    end else begin
      if (chunk_credit) begin
        credits_back++;
        last_progress = cycle;
        if (credits_back > words_sent) report_error("credit returned for a word that was never sent");
      end
      if (rc_message_valid) begin
        last_progress = cycle;
        if (copy_pass) copy_message();
        else take_message();
      end
      answer_requests();
      if (ring_commit_valid) begin
        last_progress = cycle;
        take_commit();
      end
      if (ring_read_valid) take_read();
      track_windows();
      if (copy_pass && feed == DRAIN && words_sent - credits_back < 128) begin
        feed = LOW;
        feed_round++;
        feed_slices = 0;
        queue_limit = LOW_LIMIT;
      end

      if (reset_test && !reset_done && ring_index >= ring_total / 2 && ring_total > 0)
        reset_request = 1'b1;

      case (phase)
        RUN: begin
          if (case_finished()) begin
            phase = QUIET;
            phase_cycle = cycle;
          end
        end
        QUIET: begin
          if (cycle - phase_cycle > 300) begin
            phase = READBACK;
            readback_address = 0;
            readback_answers = 0;
          end
        end
        READBACK: begin
          if (readback_answers == 1024) phase = DONE;
        end
        default: ;
      endcase

      if (reset_request) begin
        chunk_command <= 2'd0;
        ring_read_request <= 1'b0;
        ring_release_valid <= 1'b0;
        rc_answer_valid <= 1'b0;
      end else begin
        drive_chunk();
        drive_ring();
        drive_answer();
      end
      if (stress) ring_congested <= 1'($urandom_range(0, 99) < 20);

      if (phase == RUN && cycle - last_progress > STALL_CYCLES) begin
        $display("error: no progress for %0d cycles: chunk line %0d of %0d, ring word %0d of %0d, %s",
                 STALL_CYCLES, chunk_index, chunk_total, ring_index, ring_total,
                 $sformatf("message %0d of %0d, %0d credits out", messages_seen, rc_total, words_sent - credits_back));
        $display("BENCH FAIL: stalled");
        $finish;
      end
    end

    if (cycle > cycle_limit) begin
      $display("error: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  function automatic int read_count(input logic [35:0] line);
    return int'(line[31:0]);
  endfunction

  task automatic throughput_figure();
    longint first_span;
    longint second_span;
    longint extra;
    int extra_codes;
    real figure;
    extra_codes = int'(params_file[1]);
    if (params_file[0] < 1 || requests < 2 || counts < 2 || requests % 2 != 0 || counts % 2 != 0) begin
      report_error($sformatf("cannot split %0d requests and %0d counts into two equal decodes", requests, counts));
      return;
    end
    // each decode runs from its slice header request to its last macroblock count
    first_span = count_cycle[counts / 2 - 1] - request_cycle[0];
    second_span = count_cycle[counts - 1] - request_cycle[requests / 2];
    extra = second_span - first_span;
    $display("decode spans %0d and %0d cycles, %0d extra codes", first_span, second_span, extra_codes);
    if (extra <= 0 || extra_codes <= 0) begin
      report_error($sformatf("second decode is not longer: %0d extra cycles for %0d extra codes", extra, extra_codes));
      return;
    end
    figure = 108.0 * real'(extra_codes) / real'(extra);
    if (errors == 0) $display("FIGURE decode_mcodes_per_s %0.2f", figure);
    else $display("decode rate %0.2f M codes/s, not reported because the output differs", figure);
  endtask

  task automatic short_mb_rate();
    longint span;
    if (params_file[0] < 2) begin
      $display("all-codes rate of engine_%s: not measured, params.hex gives no code count", case_name);
      return;
    end
    span = count_cycle[counts - 1] - request_cycle[0];
    $display("all-codes rate of engine_%s: %0.2f M codes/s (%0d codes in %0d cycles)",
             case_name, 108.0 * real'(params_file[2]) / real'(span), params_file[2], span);
  endtask

  task automatic load_case(input string name);
    case_dir = {"tests/cases/engine_", name};
    $readmemh({case_dir, "/chunks.hex"}, chunk_file);
    $readmemh({case_dir, "/ring.hex"}, ring_file);
    $readmemh({case_dir, "/rc.hex"}, rc_file);
    chunk_total = read_count(chunk_file[0]);
    ring_total = read_count(ring_file[0]);
    rc_total = int'(rc_file[0]);
    if (rc_total > 0 && rc_total < RC_LINES) split_messages();
    if (throughput_test || short_mb_test) $readmemh({case_dir, "/params.hex"}, params_file);
    if (chunk_total <= 0 || chunk_total >= CHUNK_LINES || ring_total < 0 || ring_total >= RING_LINES
        || rc_total < 0 || rc_total >= RC_LINES) begin
      $display("error: case %s has %0d chunk lines, %0d ring words, %0d messages", case_dir, chunk_total,
               ring_total, rc_total);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d chunk lines, %0d ring words, %0d messages, test %s", case_dir, chunk_total,
             ring_total, rc_total, test_name);
    build_tables();
    cycle_limit = cycle + 200000 + 64 * longint'(chunk_total + ring_total);
  endtask

  // the congested pass must have started decodable slices above the high mark
  task automatic congested_check();
    int above;
    above = 0;
    for (int s = 0; s < window_close; s++)
      if (slice_decodable[s] && level_low[s] - LEVEL_MARGIN > COPY_MARK) above++;
    $display("%0d of %0d slices started above the high mark while congested", above, slice_total);
    if (above == 0) report_error("the queue never passed the high mark at a slice start while congested");
  endtask

  // second pass of the congested test: the same engine after a reset, with ring_congested mostly low. the
  // case is engine_escape unless +copy_case says otherwise, because its offsets reach 31 after three requests
  // and stay there, so slices decoded after a copied one still match ring.hex
  task automatic copy_run();
    void'($value$plusargs("copy_case=%s", copy_case));
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    copy_pass = 1'b1;
    ring_congested = 1'b0;
    load_case(copy_case);
    parse_model();
    clear_state();
    queue_limit = LOW_LIMIT;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    last_progress = cycle;
    wait (phase == DONE);
    @(posedge clk);
    copy_checks();
  endtask

  function automatic void split_list(input string text, ref string items [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test();
    int errors_before;
    errors_before = errors;
    stress = test_name == "stress";
    congested = test_name == "congested";
    reset_test = test_name == "reset";
    throughput_test = test_name == "throughput";
    short_mb_test = test_name == "short_mb";
    copy_pass = 1'b0;
    reset_done = 1'b0;
    reset_request = 1'b0;

    // below the high mark the engine never copies; congestion keeps it from copying, so the queue may fill
    queue_limit = congested ? QUEUE_WORDS : COPY_MARK;
    ring_congested = congested;

    load_case(case_name);
    clear_state();

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    last_progress = cycle;

    if (reset_test) begin
      wait (reset_request);
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      $display("engine reset at cycle %0d after %0d of %0d ring words", cycle, ring_index, ring_total);
      clear_state();
      repeat (12) @(posedge clk);
      rst_n <= 1'b1;
      reset_request = 1'b0;
      reset_done = 1'b1;
      last_progress = cycle;
    end

    wait (phase == DONE);
    @(posedge clk);
    if (reset_test && !reset_done) report_error("the reset was never applied");
    if (stress) $display("%0d code table reads during traffic", table_reads_mid);
    if (throughput_test) throughput_figure();
    if (short_mb_test) short_mb_rate();
    $display("%0d ring words, %0d messages, %0d cycles", ring_total, rc_total, cycle);
    if (congested) begin
      congested_check();
      copy_run();
    end
    $display("test %s on engine_%s: %0d errors", test_name, case_name, errors - errors_before);
  endtask

  // +test and +case take lists, so that one run can hold several tests, each after its own rst_n
  initial begin
    string tests;
    string cases;
    string test_list [$];
    string case_list [$];
    tests = test_name;
    cases = case_name;
    void'($value$plusargs("case=%s", cases));
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    split_list(tests, test_list);
    split_list(cases, case_list);
    if (case_list.size() != test_list.size()) begin
      $display("error: %0d tests and %0d cases", test_list.size(), case_list.size());
      $display("BENCH FAIL");
      $finish;
    end

    foreach (test_list[k]) begin
      test_name = test_list[k];
      case_name = case_list[k];
      if (k > 0) begin
        @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b0;
      end
      run_test();
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

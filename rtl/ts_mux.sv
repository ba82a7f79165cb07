module ts_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   engine_busy,

  output logic [1:0]   ring_read_request,
  output logic [1:0]   ring_read_table,
  output logic [19:0]  ring_read_address,
  input  logic [1:0]   ring_read_valid,
  input  logic [63:0]  ring_read_data,
  input  logic [1:0]   ring_commit_valid,
  input  logic [7:0]   ring_commit_program,
  input  logic [7:0]   ring_commit_words,
  input  logic [1:0]   ring_commit_close,
  output logic [1:0]   ring_release_valid,
  output logic [7:0]   ring_release_program,
  output logic [13:0]  ring_release_words,

  input  logic [207:0] program_pid,

  output logic         context_request,
  output logic         context_write,
  output logic [7:0]   context_address,
  output logic [47:0]  context_write_data,
  input  logic         context_grant,
  input  logic         context_read_valid,
  input  logic [47:0]  context_read_data,

  output logic         alloc_request,
  input  logic         alloc_grant,
  input  logic [4:0]   alloc_slot,
  input  logic         congested,
  output logic         access_request,
  output logic         access_complete,
  output logic [4:0]   access_slot,
  output logic [5:0]   access_word,
  output logic [31:0]  access_data,
  input  logic         access_grant,
  output logic         free_request,
  output logic [4:0]   free_slot,

  input  logic         host_read_request,
  input  logic         host_read_engine,
  input  logic [9:0]   host_read_address,
  output logic         host_read_done,
  output logic [31:0]  host_read_data
);

  localparam logic [3:0] RECORD_DATA = 4'd0;
  localparam logic [3:0] RECORD_PES = 4'd1;
  localparam logic [3:0] RECORD_PCR = 4'd2;
  localparam logic [3:0] RECORD_BREAK = 4'd3;
  localparam logic [3:0] RECORD_INITIALIZE = 4'd4;
  localparam logic [3:0] RECORD_FLUSH = 4'd5;

  localparam logic [2:0] STATE_SELECT = 3'd0;
  localparam logic [2:0] STATE_LOAD = 3'd1;
  localparam logic [2:0] STATE_SCAN = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_BUILD = 3'd4;
  localparam logic [2:0] STATE_TRAILER = 3'd5;
  localparam logic [2:0] STATE_SAVE = 3'd6;
  localparam logic [2:0] STATE_CLOSE = 3'd7;

  // ring counters, index {engine, program}
  wire  [6:0]  unread [32];
  wire  [26:0] saved_position [32];
  logic [26:0] ring_position;
  logic [31:0] close_pending;
  logic [31:0] fresh;
  logic [31:0] ring_open;

  logic [2:0]  state;
  logic [4:0]  ring;
  logic [31:0] ring_select;
  logic [31:0] partner_select;
  logic        partner_open;
  logic [6:0]  ring_unread;
  logic        engine;
  logic [3:0]  ring_program;
  logic [31:0] ready_map;
  logic        ring_ready;
  logic        ring_fresh;
  logic [12:0] ring_pid;
  logic        slot_held;
  logic [4:0]  slot;
  logic        building;
  logic        packet_built;

  // state of the ring: read pointer, split record and PID from its own registers, the next continuity
  // counter from its context word
  logic [5:0]  read_pointer;
  logic [3:0]  continuity;
  logic        skipped;
  logic [12:0] pid;
  logic [5:0]  split_remaining;
  logic [1:0]  split_offset;

  // ring reads of the multiplexer and of the host
  logic [1:0]  host_pending;
  logic [3:0]  host_ahead [2];
  logic [3:0]  mux_in_flight;
  logic        mux_read_issue;
  logic [5:0]  mux_read_pointer;
  logic        mux_data_valid;
  logic [31:0] mux_data;
  logic [1:0]  return_is_host;

  // scan
  logic [6:0]  scan_limit;
  logic [6:0]  scan_issued;
  logic [6:0]  scan_index;
  logic        scan_done;
  logic        scan_found;
  logic        in_packet;
  logic        expect_header;
  logic [5:0]  record_left;
  logic [1:0]  word_offset;
  logic        record_pcr;
  logic [1:0]  pcr_word_index;
  logic [6:0]  lead_words;
  logic [5:0]  packet_words;
  logic [7:0]  packet_bytes;
  logic        has_pcr;
  logic        pusi;
  logic [6:0]  payload_first;
  logic [6:0]  read_end;
  logic [6:0]  end_pointer;
  logic [5:0]  end_remaining;
  logic [1:0]  end_offset;
  logic        split_start;
  logic [31:0] pcr_base_word;
  logic        pcr_base_low;
  logic [8:0]  pcr_extension;
  logic        lead_init;
  logic        lead_break;
  logic        lead_open;
  logic        lead_flush;
  logic        drain_done;
  logic [30:0] pcr_arrival;

  // build
  logic [7:0]  position;
  logic [6:0]  build_issued;
  wire  [31:0] prefetch [4];
  logic [1:0]  prefetch_head;
  logic [2:0]  prefetch_count;
  logic        prefetch_pop;
  logic        walk_header;
  logic [5:0]  walk_left;
  logic [1:0]  walk_offset;
  logic [23:0] assembled;
  logic        write_pending;
  logic        write_complete;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [7:0]  af_length;
  logic [1:0]  adaptation_control;
  logic [7:0]  header_last;
  logic        in_payload;
  logic [7:0]  header_byte;
  logic        byte_ready;
  logic [7:0]  packet_byte;
  logic        generator_step;
  logic [31:0] walk_word;
  logic [3:0]  repeated_continuity;

  assign engine = ring[4];
  assign ring_program = ring[3:0];
  // the ring is also kept one-hot, so that each ring's flags and counter are picked beside them
  assign ring_ready = (ready_map & ring_select) != 32'd0;
  assign partner_select = {ring_select[15:0], ring_select[31:16]};

  always_comb begin
    ring_unread = 7'd0;
    ring_position = 27'd0;
    for (int index = 0; index < 32; index++) begin
      ring_unread = ring_unread | (ring_select[index] ? unread[index] : 7'd0);
      ring_position = ring_position | (ring_select[index] ? saved_position[index] : 27'd0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ring_select == 32'd1 << ring);
  assert property (@(posedge clk) disable iff (!rst_n) building == (state == STATE_BUILD));

  // Commits are registered here once more, decoded to their ring, so the counters see them a cycle later.
  // Releases come from the multiplexer's own registers, and the engines get them a cycle after the counters do.
  logic [31:0] commit_hit;
  logic [7:0]  commit_words;
  logic [1:0]  commit_close;
  logic [1:0]  release_valid;
  logic [31:0] release_hit;
  logic [7:0]  release_program;
  logic [13:0] release_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_hit <= '0;
      commit_words <= 8'd0;
      commit_close <= 2'b00;
      ring_release_valid <= 2'b00;
      ring_release_program <= 8'd0;
      ring_release_words <= 14'd0;
    end else begin
      for (int index = 0; index < 32; index++) begin
        commit_hit[index] <= ring_commit_valid[index / 16]
                             && ring_commit_program[(index / 16) * 4 +: 4] == 4'(index % 16);
      end
      commit_words <= ring_commit_words;
      commit_close <= ring_commit_close;
      ring_release_valid <= release_valid;
      ring_release_program <= release_program;
      ring_release_words <= release_words;
    end
  end

  // Ring counters: per engine one commit and one release a cycle, each through its own adder. The counter is
  // picked by AND-OR with the one-hot hits, and a commit's net change is formed beside it.
  logic [6:0]  commit_unread [2];
  logic [6:0]  release_unread [2];
  logic [6:0]  commit_change [2];
  logic [6:0]  commit_value [2];
  logic [6:0]  release_value [2];
  logic [1:0]  commit_released;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      commit_unread[port] = 7'd0;
      release_unread[port] = 7'd0;
      for (int index = port * 16; index < port * 16 + 16; index++) begin
        commit_unread[port] = commit_unread[port] | (commit_hit[index] ? unread[index] : 7'd0);
        release_unread[port] = release_unread[port] | (release_hit[index] ? unread[index] : 7'd0);
      end
      commit_released[port] = (commit_hit[port*16 +: 16] & release_hit[port*16 +: 16]) != 16'd0;
      commit_change[port] = {3'd0, commit_words[port*4 +: 4]}
                            - (commit_released[port] ? release_words[port*7 +: 7] : 7'd0);
      commit_value[port] = commit_unread[port] + commit_change[port];
      release_value[port] = release_unread[port] - release_words[port*7 +: 7];
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_ring
    localparam int PORT = index / 16;
    logic       committed;
    logic       released;
    logic       counter_clk;
    logic [6:0] counter;

    assign committed = commit_hit[index];
    assign released = release_hit[index];

    clock_gate u_counter_gate (
      .clk(clk),
      .enable(engine_busy[PORT] || committed || released),
      .scan_en(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= 7'd0;
      end else if (engine_busy[PORT]) begin
        counter <= 7'd0;
      end else if (committed) begin
        counter <= commit_value[PORT];
      end else begin
        counter <= release_value[PORT];
      end
    end

    assign unread[index] = counter;
    assign ready_map[index] = counter >= 7'd48 || close_pending[index];

    // The read pointer, split record and PID are kept here rather than in the context word, because a host
    // write there would put the ring out of step with its engine for good, or send its packets on any PID.
    logic        position_clk;
    logic [26:0] stored;

    clock_gate u_position_gate (
      .clk(clk),
      .enable(engine_busy[PORT] || (state == STATE_SAVE && ring_select[index])),
      .scan_en(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 27'd0;
      end else if (engine_busy[PORT]) begin
        stored <= 27'd0;
      end else begin
        stored <= {pid, split_offset, split_remaining, read_pointer};
      end
    end

    assign saved_position[index] = stored;
  end

  // A ring is open from its initialize record to its flush record. A program's initialize record waits while
  // its ring on the other engine is open, so that the old ring's packets leave first, and that ring's flush
  // or reset has the waiting ring looked at again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= '0;
      fresh <= '1;
      ring_open <= '0;
    end else begin
      for (int index = 0; index < 32; index++) begin
        if (commit_hit[index] && commit_close[index / 16]) begin
          close_pending[index] <= 1'b1;
        end else if ((state == STATE_DRAIN && drain_done && lead_flush && partner_select[index])
                     || (engine_busy[1 - index / 16] && ring_open[index ^ 16])) begin
          close_pending[index] <= 1'b1;
        end else if (state == STATE_SELECT && ring_select[index] && alloc_grant) begin
          // cleared when its scan starts: a closing record committed from now on is seen again
          close_pending[index] <= 1'b0;
        end else if (state == STATE_CLOSE && ring_select[index]) begin
          // the packet may have stopped in front of a closing record, so the ring is looked at again
          close_pending[index] <= 1'b1;
        end
        if (state == STATE_LOAD && context_read_valid && ring_select[index]) begin
          fresh[index] <= 1'b0;
        end
        if (state == STATE_DRAIN && drain_done && ring_select[index]) begin
          ring_open[index] <= lead_open;
        end
        if (engine_busy[index / 16]) begin
          close_pending[index] <= 1'b0;
          fresh[index] <= 1'b1;
          ring_open[index] <= 1'b0;
        end
      end
    end
  end

  // ring read ports, the host first
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      ring_read_request[port] = 1'b0;
      ring_read_table[port] = 1'b0;
      ring_read_address[port*10 +: 10] = {ring_program, mux_read_pointer};
      if (host_read_request && host_read_engine == port[0] && !engine_busy[port]) begin
        ring_read_request[port] = 1'b1;
        ring_read_table[port] = 1'b1;
        ring_read_address[port*10 +: 10] = host_read_address;
      end else if (mux_read_issue && engine == port[0]) begin
        ring_read_request[port] = 1'b1;
      end
    end
  end

  assign mux_read_issue = ((state == STATE_SCAN && !scan_done && scan_issued != scan_limit
                            && mux_in_flight != 4'd15)
                           || (state == STATE_BUILD && build_issued != read_end - payload_first
                               && {1'b0, prefetch_count} + mux_in_flight < 4'd4))
                          && !(host_read_request && host_read_engine == engine);
  assign mux_read_pointer = state == STATE_SCAN ? read_pointer + scan_issued[5:0]
                                                : read_pointer + payload_first[5:0] + build_issued[5:0];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      return_is_host[port] = host_pending[port] && host_ahead[port] == 4'd0;
    end
  end

  assign mux_data_valid = ring_read_valid[engine] && !return_is_host[engine] && mux_in_flight != 4'd0;
  assign drain_done = mux_in_flight == 4'd0 || (mux_in_flight == 4'd1 && mux_data_valid);
  assign mux_data = ring_read_data[engine*32 +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 2'b00;
      host_ahead[0] <= 4'd0;
      host_ahead[1] <= 4'd0;
      mux_in_flight <= 4'd0;
      host_read_done <= 1'b0;
      host_read_data <= 32'd0;
    end else begin
      host_read_done <= 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (engine_busy[port]) begin
          if (host_pending[port] || (host_read_request && host_read_engine == port[0])) begin
            host_read_done <= 1'b1;
            host_read_data <= 32'd0;
          end
          host_pending[port] <= 1'b0;
          host_ahead[port] <= 4'd0;
        end else if (ring_read_request[port] && ring_read_table[port]) begin
          host_pending[port] <= 1'b1;
          host_ahead[port] <= engine == port[0] ? mux_in_flight - {3'd0, mux_data_valid} : 4'd0;
        end else if (ring_read_valid[port]) begin
          if (return_is_host[port]) begin
            host_pending[port] <= 1'b0;
            host_read_done <= 1'b1;
            host_read_data <= ring_read_data[port*32 +: 32];
          end else if (host_pending[port]) begin
            host_ahead[port] <= host_ahead[port] - 4'd1;
          end
        end
      end
      if (engine_busy[engine] || state == STATE_SELECT) begin
        mux_in_flight <= 4'd0;
      end else begin
        mux_in_flight <= mux_in_flight + {3'd0, mux_read_issue} - {3'd0, mux_data_valid};
      end
    end
  end

  // context word 7 + engine of the program, whose request, write and address are registers, since the memory is
  // far away
  assign context_write_data = {16'd0, skipped, 21'd0, continuity, 6'd0};

  // packet FIFO: the slot on offer is taken with each request, and the grant comes in the next cycle
  assign alloc_request = state == STATE_SELECT && ring_ready && !slot_held && !congested && !engine_busy[engine]
                         && !alloc_grant;
  assign access_request = write_pending;
  assign access_complete = write_complete;
  assign access_slot = slot;
  assign access_word = write_word;
  assign access_data = write_data;
  assign free_request = slot_held && ((state == STATE_SAVE && !packet_built) || engine_busy[engine]);
  assign free_slot = slot;

  // scan: find where the packet ends without reading past committed words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_issued <= 7'd0;
      scan_index <= 7'd0;
      scan_done <= 1'b0;
      scan_found <= 1'b0;
      in_packet <= 1'b0;
      expect_header <= 1'b1;
      record_left <= 6'd0;
      word_offset <= 2'd0;
      record_pcr <= 1'b0;
      pcr_word_index <= 2'd0;
      lead_words <= 7'd0;
      packet_words <= 6'd0;
      packet_bytes <= 8'd0;
      has_pcr <= 1'b0;
      pusi <= 1'b0;
      payload_first <= 7'd0;
      read_end <= 7'd0;
      end_pointer <= 7'd0;
      end_remaining <= 6'd0;
      end_offset <= 2'd0;
      pcr_base_word <= 32'd0;
      pcr_base_low <= 1'b0;
      pcr_extension <= 9'd0;
      lead_init <= 1'b0;
      lead_break <= 1'b0;
      lead_open <= 1'b0;
      lead_flush <= 1'b0;
      pcr_arrival <= 31'd0;
    end else if (state == STATE_LOAD) begin
      scan_issued <= 7'd0;
      scan_index <= 7'd0;
      scan_done <= 1'b0;
      scan_found <= 1'b0;
      in_packet <= 1'b0;
      expect_header <= 1'b1;
      record_pcr <= 1'b0;
      lead_words <= 7'd0;
      lead_init <= 1'b0;
      lead_break <= 1'b0;
      lead_open <= (ring_open & ring_select) != 32'd0;
      lead_flush <= 1'b0;
      packet_words <= 6'd0;
      packet_bytes <= 8'd0;
      has_pcr <= 1'b0;
      pusi <= 1'b0;
      payload_first <= 7'd0;
      read_end <= 7'd0;
      end_pointer <= 7'd0;
    end else if (state == STATE_SCAN) begin
      if (mux_read_issue) begin
        scan_issued <= scan_issued + 7'd1;
      end
      if (!scan_done && scan_index == scan_limit) begin
        scan_done <= 1'b1;
        end_pointer <= lead_words;
      end else if (!scan_done && mux_data_valid) begin
        scan_index <= scan_index + 7'd1;
        if (split_start && scan_index == 7'd0) begin
          // the packet goes on with the rest of a record cut by the last one
          in_packet <= 1'b1;
          expect_header <= 1'b0;
          record_left <= split_remaining;
          word_offset <= split_offset;
          scan_step_data(split_remaining, split_offset);
        end else if (expect_header) begin
          scan_step_header();
        end else if (record_pcr) begin
          packet_words <= packet_words + 6'd1;
          read_end <= scan_index + 7'd1;
          pcr_word_index <= pcr_word_index + 2'd1;
          case (pcr_word_index)
            2'd0: pcr_base_word <= mux_data;
            2'd1: begin
              pcr_base_low <= mux_data[31];
              pcr_extension <= mux_data[24:16];
            end
            default: begin
              pcr_arrival <= mux_data[30:0];
              record_pcr <= 1'b0;
              expect_header <= 1'b1;
              payload_first <= scan_index + 7'd1;
            end
          endcase
        end else begin
          scan_step_data(record_left, word_offset);
        end
      end
    end
  end

  // a header word read during the scan
  task automatic scan_step_header();
    logic [3:0] kind;
    logic [5:0] bytes;
    kind = mux_data[31:28];
    bytes = mux_data[5:0] > 6'd32 ? 6'd32 : mux_data[5:0];
    if (!in_packet) begin
      if (kind == RECORD_DATA || kind == RECORD_PES || kind == RECORD_PCR) begin
        in_packet <= 1'b1;
        packet_words <= 6'd1;
        read_end <= scan_index + 7'd1;
        payload_first <= scan_index;
        pusi <= kind == RECORD_PES;
        has_pcr <= kind == RECORD_PCR;
        record_pcr <= kind == RECORD_PCR;
        pcr_word_index <= 2'd0;
        record_left <= bytes;
        word_offset <= 2'd0;
        expect_header <= kind != RECORD_PCR && bytes == 6'd0;
      end else if (kind == RECORD_INITIALIZE && partner_open) begin
        scan_done <= 1'b1;
        end_pointer <= lead_words;
      end else begin
        lead_words <= scan_index + 7'd1;
        if (kind == RECORD_INITIALIZE) begin
          lead_init <= 1'b1;
          lead_break <= 1'b0;
          lead_open <= 1'b1;
        end else if (kind == RECORD_BREAK) begin
          lead_break <= 1'b1;
        end else if (kind == RECORD_FLUSH) begin
          lead_open <= 1'b0;
          lead_flush <= 1'b1;
        end
      end
    end else if (kind == RECORD_DATA || (kind == RECORD_PES && packet_bytes == 8'd0 && !pusi)) begin
      packet_words <= packet_words + 6'd1;
      read_end <= scan_index + 7'd1;
      pusi <= pusi || kind == RECORD_PES;
      record_left <= bytes;
      word_offset <= 2'd0;
      expect_header <= bytes == 6'd0;
      if (packet_words == 6'd47) begin
        scan_finish(scan_index + 7'd1, bytes, 2'd0);
      end
    end else begin
      scan_finish(scan_index, 6'd0, 2'd0);
    end
  endtask

  // a data word of a PES start or data record read during the scan
  task automatic scan_step_data(input logic [5:0] left, input logic [1:0] offset);
    logic [2:0] available;
    logic [7:0] room;
    logic [2:0] taken;
    available = {1'b0, 2'd3 - offset} + 3'd1;
    if ({3'd0, available} > left) begin
      available = left[2:0];
    end
    room = (has_pcr ? 8'd176 : 8'd184) - packet_bytes;
    taken = {5'd0, available} > room ? room[2:0] : available;
    packet_bytes <= packet_bytes + {5'd0, taken};
    packet_words <= packet_words + 6'd1;
    read_end <= scan_index + 7'd1;
    record_left <= left - {3'd0, taken};
    word_offset <= 2'd0;
    expect_header <= left == {3'd0, taken};
    if (taken != available) begin
      scan_finish(scan_index, left - {3'd0, taken}, offset + taken[1:0]);
    end else if (packet_bytes + {5'd0, taken} == (has_pcr ? 8'd176 : 8'd184) || packet_words == 6'd47) begin
      scan_finish(scan_index + 7'd1, left - {3'd0, taken}, 2'd0);
    end
  endtask

  task automatic scan_finish(input logic [6:0] pointer, input logic [5:0] remaining, input logic [1:0] offset);
    scan_done <= 1'b1;
    scan_found <= 1'b1;
    end_pointer <= pointer;
    end_remaining <= remaining;
    end_offset <= offset;
  endtask

  // byte generator: header, adaptation field, then payload walked out of the ring words
  assign adaptation_control = has_pcr && packet_bytes == 8'd0 ? 2'b10
                            : packet_bytes == 8'd184 ? 2'b01 : 2'b11;
  assign af_length = 8'd183 - packet_bytes;
  assign header_last = 8'd187 - packet_bytes;
  assign walk_word = prefetch[prefetch_head];

  // an adaptation-only packet repeats the last payload packet's counter, from before a pending skip
  assign repeated_continuity = continuity - 4'd1 - {3'd0, skipped};

  always_comb begin
    case (position)
      8'd0:    header_byte = 8'h47;
      8'd1:    header_byte = {1'b0, pusi, 1'b0, pid[12:8]};
      8'd2:    header_byte = pid[7:0];
      8'd3:    header_byte = {2'b00, adaptation_control,
                              packet_bytes == 8'd0 ? repeated_continuity : continuity};
      8'd4:    header_byte = af_length;
      8'd5:    header_byte = has_pcr ? 8'h10 : 8'h00;
      8'd6:    header_byte = has_pcr ? pcr_base_word[31:24] : 8'hff;
      8'd7:    header_byte = has_pcr ? pcr_base_word[23:16] : 8'hff;
      8'd8:    header_byte = has_pcr ? pcr_base_word[15:8] : 8'hff;
      8'd9:    header_byte = has_pcr ? pcr_base_word[7:0] : 8'hff;
      8'd10:   header_byte = has_pcr ? {pcr_base_low, 6'b111111, pcr_extension[8]} : 8'hff;
      8'd11:   header_byte = has_pcr ? pcr_extension[7:0] : 8'hff;
      default: header_byte = 8'hff;
    endcase
  end

  always_comb begin
    byte_ready = 1'b1;
    packet_byte = header_byte;
    prefetch_pop = 1'b0;
    if (in_payload) begin
      byte_ready = prefetch_count != 3'd0 && !walk_header;
      case (walk_offset)
        2'd0:    packet_byte = walk_word[31:24];
        2'd1:    packet_byte = walk_word[23:16];
        2'd2:    packet_byte = walk_word[15:8];
        default: packet_byte = walk_word[7:0];
      endcase
    end
    generator_step = building && byte_ready && !(write_pending && !access_grant);
    if (building && in_payload && prefetch_count != 3'd0) begin
      prefetch_pop = walk_header || (generator_step && (walk_offset == 2'd3 || walk_left == 6'd1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd0;
      in_payload <= 1'b0;
      build_issued <= 7'd0;
      prefetch_head <= 2'd0;
      prefetch_count <= 3'd0;
      walk_header <= 1'b1;
      walk_left <= 6'd0;
      walk_offset <= 2'd0;
      assembled <= 24'd0;
      write_pending <= 1'b0;
      write_complete <= 1'b0;
      write_word <= 6'd0;
      write_data <= 32'd0;
    end else if (state != STATE_BUILD && state != STATE_TRAILER) begin
      position <= 8'd0;
      in_payload <= 1'b0;
      build_issued <= 7'd0;
      prefetch_head <= 2'd0;
      prefetch_count <= 3'd0;
      walk_header <= !split_start;
      walk_left <= split_remaining;
      walk_offset <= split_offset;
      write_pending <= 1'b0;
      write_complete <= 1'b0;
    end else begin
      if (state == STATE_BUILD && mux_read_issue) begin
        build_issued <= build_issued + 7'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, mux_data_valid && state == STATE_BUILD} - {2'd0, prefetch_pop};
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end

      // header words are skipped in a cycle of their own
      if (building && in_payload && prefetch_count != 3'd0 && walk_header) begin
        walk_left <= walk_word[5:0] > 6'd32 ? 6'd32 : walk_word[5:0];
        walk_header <= walk_word[5:0] == 6'd0;
        walk_offset <= 2'd0;
      end else if (generator_step && in_payload) begin
        walk_offset <= walk_offset + 2'd1;
        walk_left <= walk_left - 6'd1;
        if (walk_left == 6'd1) begin
          walk_header <= 1'b1;
          walk_offset <= 2'd0;
        end
      end

      if (write_pending && access_grant) begin
        write_pending <= 1'b0;
        write_complete <= 1'b0;
      end
      if (generator_step) begin
        position <= position + 8'd1;
        if (position == header_last) begin
          in_payload <= 1'b1;
        end
        assembled <= {assembled[15:0], packet_byte};
        if (position[1:0] == 2'd3) begin
          write_pending <= 1'b1;
          write_word <= position[7:2];
          write_data <= {assembled, packet_byte};
        end
      end
      if (state == STATE_TRAILER && !write_pending) begin
        write_pending <= 1'b1;
        write_complete <= 1'b1;
        write_word <= 6'd47;
        write_data <= {has_pcr, pcr_arrival};
      end
    end
  end

  // prefetched ring words, one clock gate a word
  for (genvar entry = 0; entry < 4; entry++) begin : g_prefetch
    localparam logic [1:0] INDEX = entry;
    logic        entry_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(mux_data_valid && state == STATE_BUILD && prefetch_head + prefetch_count[1:0] == INDEX),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= mux_data;
    end

    assign prefetch[entry] = stored;
  end

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SELECT;
      ring <= 5'd0;
      ring_select <= 32'd1;
      slot_held <= 1'b0;
      slot <= 5'd0;
      building <= 1'b0;
      context_request <= 1'b0;
      context_write <= 1'b0;
      context_address <= 8'd0;
      packet_built <= 1'b0;
      read_pointer <= 6'd0;
      continuity <= 4'd0;
      skipped <= 1'b0;
      pid <= 13'd0;
      split_remaining <= 6'd0;
      split_offset <= 2'd0;
      split_start <= 1'b0;
      scan_limit <= 7'd0;
      ring_fresh <= 1'b0;
      partner_open <= 1'b0;
      release_valid <= 2'b00;
      release_hit <= '0;
      release_program <= 8'd0;
      release_words <= 14'd0;
    end else if (engine_busy[engine] && state != STATE_SELECT) begin
      state <= STATE_SELECT;
      building <= 1'b0;
      context_request <= 1'b0;
      slot_held <= 1'b0;
      release_valid <= 2'b00;
      release_hit <= '0;
    end else begin
      release_valid <= 2'b00;
      release_hit <= '0;
      case (state)
        STATE_SELECT: begin
          packet_built <= 1'b0;
          if (alloc_grant) begin
            slot_held <= 1'b1;
            scan_limit <= ring_unread;
            ring_fresh <= (fresh & ring_select) != 32'd0;
            partner_open <= (ring_open & partner_select) != 32'd0;
            context_request <= 1'b1;
            context_write <= 1'b0;
            context_address <= {ring_program, engine ? 4'd8 : 4'd7};
            state <= STATE_LOAD;
          end else if (alloc_request) begin
            slot <= alloc_slot;
          end else begin
            ring <= ring + 5'd1;
            ring_select <= {ring_select[30:0], ring_select[31]};
          end
        end

        STATE_LOAD: begin
          if (context_grant) begin
            context_request <= 1'b0;
          end
          if (context_read_valid) begin
            read_pointer <= ring_position[5:0];
            split_remaining <= ring_position[11:6];
            split_offset <= ring_position[13:12];
            split_start <= ring_position[11:6] != 6'd0;
            pid <= ring_fresh ? ring_pid : ring_position[26:14];
            if (ring_fresh) begin
              continuity <= 4'd0;
              skipped <= 1'b0;
            end else begin
              continuity <= context_read_data[9:6];
              skipped <= context_read_data[31];
            end
            state <= STATE_SCAN;
          end
        end

        STATE_SCAN: begin
          if (scan_done) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (drain_done) begin
            // records passed over ahead of the packet take effect whether or not a packet follows. Several
            // breaks between two packets with payload skip one counter value, as a single break does.
            if (lead_init) begin
              continuity <= {3'd0, lead_break};
              skipped <= lead_break;
              pid <= ring_pid;
            end else if (lead_break && !skipped) begin
              continuity <= continuity + 4'd1;
              skipped <= 1'b1;
            end
            state <= scan_found ? STATE_BUILD : STATE_SAVE;
            building <= scan_found;
            context_request <= !scan_found;
            context_write <= 1'b1;
            if (!scan_found) begin
              read_pointer <= read_pointer + lead_words[5:0];
              split_start <= 1'b0;
              if (lead_words != 7'd0) begin
                release_ring(lead_words);
              end
            end
          end
        end

        STATE_BUILD: begin
          if (generator_step && position == 8'd187) begin
            building <= 1'b0;
            state <= STATE_TRAILER;
          end
        end

        // The slot is queued with the grant of its trailer, so it is no longer held from then on. The ring's
        // bookkeeping follows a cycle later, to keep the grant's fanout small.
        STATE_TRAILER: begin
          if (write_pending && write_complete && access_grant) begin
            slot_held <= 1'b0;
            state <= STATE_CLOSE;
          end
        end

        STATE_CLOSE: begin
          packet_built <= 1'b1;
          if (packet_bytes != 8'd0) begin
            continuity <= continuity + 4'd1;
            skipped <= 1'b0;
          end
          read_pointer <= read_pointer + end_pointer[5:0];
          split_remaining <= end_remaining;
          split_offset <= end_offset;
          split_start <= end_remaining != 6'd0;
          if (end_pointer != 7'd0) begin
            release_ring(end_pointer);
          end
          context_request <= 1'b1;
          context_write <= 1'b1;
          state <= STATE_SAVE;
        end

        default: begin
          if (free_request) begin
            slot_held <= 1'b0;
          end
          if (context_grant) begin
            context_request <= 1'b0;
            state <= STATE_SELECT;
            ring <= ring + 5'd1;
            ring_select <= {ring_select[30:0], ring_select[31]};
          end
        end
      endcase
    end
  end

  task automatic release_ring(input logic [6:0] words);
    release_valid[engine] <= 1'b1;
    release_hit <= ring_select;
    // constant selects: Verilator gets the netlist that Yosys writes for a variable one wrong
    if (engine) begin
      release_program[7:4] <= ring_program;
      release_words[13:7] <= words;
    end else begin
      release_program[3:0] <= ring_program;
      release_words[6:0] <= words;
    end
  endtask

  // the program's PID a cycle late, since the table sits with the host registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pid <= 13'd0;
    end else begin
      ring_pid <= program_pid[ring_program*13 +: 13];
    end
  end

endmodule

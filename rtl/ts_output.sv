module ts_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic [30:0] current_time,

  input  logic        send_available,
  input  logic [4:0]  send_slot,
  output logic        send_pop,

  output logic        read_request,
  output logic [4:0]  read_slot,
  output logic [5:0]  read_word,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  output logic        free_request,
  output logic [4:0]  free_slot,

  output logic [7:0]  ts_out_data,
  output logic        ts_out_valid,
  output logic        ts_out_start,
  output logic        ts_out_clk
);

  logic [1:0]  phase;
  logic        launch;
  logic        divided_clk;
  logic        output_clk;
  logic [8:0]  time_ext;
  logic [21:0] time_base;

  logic        fetch_active;
  logic [4:0]  fetch_slot;
  logic [5:0]  fetch_index;
  logic [1:0]  in_flight;
  logic        fetch_active_next;
  logic [5:0]  fetch_index_next;
  logic [1:0]  in_flight_next;
  logic [1:0]  buffer_count_next;
  logic        read_request_next;
  logic        returning_trailer [3];
  logic [5:0]  returning_word [3];
  wire  [31:0] buffer [2];
  logic        buffer_head;
  logic [1:0]  buffer_count;
  logic        buffer_push;
  logic        buffer_pop;

  logic        next_trailer_valid;
  logic        next_pcr;
  logic [30:0] next_arrival;
  logic [15:0] pcr_word1;
  logic [31:0] pcr_word2;
  logic        pcr_word1_valid;
  logic        pcr_word2_valid;

  logic [7:0]  byte_index;
  logic        sending_slot;
  logic        sending_pcr;
  logic [30:0] arrival;
  logic [30:0] departure;
  logic [31:0] current_word;
  logic        next_ready;
  logic        packet_end;

  logic [9:0]  diff_ext_raw;
  logic [8:0]  diff_ext;
  logic [21:0] diff_base;
  logic        diff_valid;
  logic [9:0]  sum_ext_raw;
  logic [8:0]  new_ext;
  logic        ext_carry;
  logic        ext_valid;
  logic [32:0] new_base;
  logic [32:0] old_base;
  logic [7:0]  pcr_byte;
  logic [7:0]  word_byte;
  logic [7:0]  next_byte;
  logic [7:0]  staged_data;
  logic        staged_start;

  // byte chosen in phase 3, sent one core cycle later
  assign launch = phase == 2'd3;
  assign current_time = {time_base, time_ext};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      divided_clk <= 1'b1;
      time_ext <= 9'd0;
      time_base <= 22'd0;
    end else begin
      phase <= phase + 2'd1;
      // the divided clock rises a core cycle after launch and idles high in reset, which holds the pin low
      if (phase == 2'd0) begin
        divided_clk <= 1'b1;
      end else if (phase == 2'd2) begin
        divided_clk <= 1'b0;
      end
      if (launch) begin
        // time runs like a PCR, base and extension, so restamping needs no division
        if (time_ext == 9'd299) begin
          time_ext <= 9'd0;
          time_base <= time_base + 22'd1;
        end else begin
          time_ext <= time_ext + 9'd1;
        end
      end
    end
  end

  // in test mode the output registers shift on the core clock
  clock_mux u_clock_out (
    .functional_clk(divided_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk(output_clk)
  );

  // the pin is the inverse, so it falls on the edge that launches the data
  clock_forward u_clock_pin (
    .clk(output_clk),
    .pin_clk(ts_out_clk)
  );

  // slot reads, word 47 first, then words 0 to 46 into a two-word buffer
  assign read_slot = fetch_slot;
  assign send_pop = !fetch_active && send_available;
  assign free_slot = fetch_slot;

  // The request, its word and the release leave from registers, set from the fetch state of the next cycle,
  // because the packet FIFO's arbiter and address adder follow them in the same cycle.
  always_comb begin
    fetch_active_next = fetch_active;
    fetch_index_next = fetch_index;
    if (send_pop) begin
      fetch_active_next = 1'b1;
      fetch_index_next = 6'd0;
    end else if (read_request) begin
      fetch_index_next = fetch_index + 6'd1;
      if (fetch_index == 6'd47) begin
        fetch_active_next = 1'b0;
      end
    end
    in_flight_next = in_flight + {1'b0, read_request && fetch_index != 6'd0} - {1'b0, buffer_push};
    buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    read_request_next = fetch_active_next
                        && (fetch_index_next == 6'd0 || {1'b0, buffer_count_next} + {1'b0, in_flight_next} < 3'd2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_word <= 6'd47;
      free_request <= 1'b0;
    end else begin
      read_request <= read_request_next;
      read_word <= fetch_index_next == 6'd0 ? 6'd47 : fetch_index_next - 6'd1;
      free_request <= read_request_next && fetch_index_next == 6'd47;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slot <= 5'd0;
      fetch_index <= 6'd0;
      in_flight <= 2'd0;
      returning_trailer[0] <= 1'b0;
      returning_trailer[1] <= 1'b0;
      returning_trailer[2] <= 1'b0;
      returning_word[0] <= 6'd0;
      returning_word[1] <= 6'd0;
      returning_word[2] <= 6'd0;
    end else begin
      fetch_active <= fetch_active_next;
      fetch_index <= fetch_index_next;
      if (send_pop) begin
        fetch_slot <= send_slot;
      end
      in_flight <= in_flight_next;
      returning_trailer[0] <= read_request && fetch_index == 6'd0;
      returning_trailer[1] <= returning_trailer[0];
      returning_trailer[2] <= returning_trailer[1];
      returning_word[0] <= read_word;
      returning_word[1] <= returning_word[0];
      returning_word[2] <= returning_word[1];
    end
  end

  assign buffer_push = read_valid && !returning_trailer[2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    localparam logic INDEX = entry;
    gated_register #(
      .WIDTH(32)
    ) u_word (
      .clk(clk),
      .scan_en(scan_en),
      .load(buffer_push && (buffer_head ^ buffer_count[0]) == INDEX),
      .d(read_data),
      .q(buffer[entry])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
      buffer_count <= buffer_count_next;
    end
  end

  // trailer word and PCR fields of the packet being fetched
  gated_register #(
    .WIDTH(32)
  ) u_trailer (
    .clk(clk),
    .scan_en(scan_en),
    .load(read_valid && returning_trailer[2]),
    .d(read_data),
    .q({next_pcr, next_arrival})
  );

  gated_register #(
    .WIDTH(16)
  ) u_pcr_word1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(buffer_push && returning_word[2] == 6'd1),
    .d(read_data[15:0]),
    .q(pcr_word1)
  );

  gated_register #(
    .WIDTH(32)
  ) u_pcr_word2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(buffer_push && returning_word[2] == 6'd2),
    .d(read_data),
    .q(pcr_word2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_trailer_valid <= 1'b0;
      pcr_word1_valid <= 1'b0;
      pcr_word2_valid <= 1'b0;
    end else begin
      if (read_valid && returning_trailer[2]) begin
        next_trailer_valid <= 1'b1;
        pcr_word1_valid <= 1'b0;
        pcr_word2_valid <= 1'b0;
      end else if (launch && packet_end && next_ready) begin
        next_trailer_valid <= 1'b0;
      end
      if (buffer_push && returning_word[2] == 6'd1) begin
        pcr_word1_valid <= 1'b1;
      end
      if (buffer_push && returning_word[2] == 6'd2) begin
        pcr_word2_valid <= 1'b1;
      end
    end
  end

  // packet sequencing
  assign packet_end = byte_index == 8'd187;
  assign next_ready = next_trailer_valid && buffer_count != 2'd0;
  assign buffer_pop = launch && buffer_count != 2'd0
                      && (packet_end ? next_trailer_valid : (sending_slot && byte_index[1:0] == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 8'd187;
      sending_slot <= 1'b0;
      sending_pcr <= 1'b0;
    end else if (launch) begin
      byte_index <= packet_end ? 8'd0 : byte_index + 8'd1;
      if (packet_end) begin
        sending_slot <= next_ready;
        sending_pcr <= next_ready && next_pcr;
      end
    end
  end

  gated_register #(
    .WIDTH(62)
  ) u_times (
    .clk(clk),
    .scan_en(scan_en),
    .load(launch && packet_end),
    .d({next_arrival, current_time}),
    .q({arrival, departure})
  );

  gated_register #(
    .WIDTH(32)
  ) u_current_word (
    .clk(clk),
    .scan_en(scan_en),
    .load(buffer_pop),
    .d(buffer[buffer_head]),
    .q(current_word)
  );

  // PCR restamp in base and extension
  assign diff_ext_raw = {1'b0, departure[8:0]} - {1'b0, arrival[8:0]};
  assign sum_ext_raw = {1'b0, pcr_word2[8:0]} + {1'b0, diff_ext};
  assign old_base = {pcr_word1, pcr_word2[31:16], pcr_word2[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_ext <= 9'd0;
      diff_base <= 22'd0;
      diff_valid <= 1'b0;
      new_ext <= 9'd0;
      ext_carry <= 1'b0;
      ext_valid <= 1'b0;
      new_base <= 33'd0;
    end else begin
      if (launch && packet_end) begin
        diff_valid <= 1'b0;
        ext_valid <= 1'b0;
      end else if (!diff_valid && byte_index == 8'd0) begin
        diff_valid <= 1'b1;
        if (diff_ext_raw[9]) begin
          diff_ext <= diff_ext_raw[8:0] + 9'd300;
          diff_base <= departure[30:9] - arrival[30:9] - 22'd1;
        end else begin
          diff_ext <= diff_ext_raw[8:0];
          diff_base <= departure[30:9] - arrival[30:9];
        end
      end else if (diff_valid && !ext_valid && pcr_word1_valid && pcr_word2_valid) begin
        ext_valid <= 1'b1;
        ext_carry <= sum_ext_raw >= 10'd300;
        new_ext <= sum_ext_raw >= 10'd300 ? 9'(sum_ext_raw - 10'd300) : sum_ext_raw[8:0];
        new_base <= old_base + {11'd0, diff_base};
      end else if (ext_valid && ext_carry) begin
        ext_carry <= 1'b0;
        new_base <= new_base + 33'd1;
      end
    end
  end

  always_comb begin
    case (byte_index)
      8'd5:    pcr_byte = new_base[32:25];
      8'd6:    pcr_byte = new_base[24:17];
      8'd7:    pcr_byte = new_base[16:9];
      8'd8:    pcr_byte = new_base[8:1];
      8'd9:    pcr_byte = {new_base[0], pcr_word2[14:9], new_ext[8]};
      default: pcr_byte = new_ext[7:0];
    endcase
  end

  always_comb begin
    case (byte_index[1:0])
      2'd3:    word_byte = buffer[buffer_head][31:24];
      2'd0:    word_byte = current_word[23:16];
      2'd1:    word_byte = current_word[15:8];
      default: word_byte = current_word[7:0];
    endcase
  end

  // byte launched at the next falling edge of the byte clock
  always_comb begin
    if (packet_end) begin
      next_byte = next_ready ? buffer[buffer_head][31:24] : 8'h47;
    end else if (!sending_slot) begin
      case (byte_index)
        8'd0:    next_byte = 8'h1f;
        8'd1:    next_byte = 8'hff;
        8'd2:    next_byte = 8'h10;
        default: next_byte = 8'hff;
      endcase
    end else if (sending_pcr && byte_index >= 8'd5 && byte_index <= 8'd10) begin
      next_byte = pcr_byte;
    end else begin
      next_byte = word_byte;
    end
  end

  // staged a core cycle ahead, because a register on the divided clock would race core registers that change on
  // the same core edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_data <= 8'd0;
      staged_start <= 1'b0;
    end else if (launch) begin
      staged_data <= next_byte;
      staged_start <= packet_end;
    end
  end

  // output registers on the divided clock
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_out_data <= 8'd0;
      ts_out_valid <= 1'b0;
      ts_out_start <= 1'b0;
    end else begin
      ts_out_data <= staged_data;
      ts_out_valid <= 1'b1;
      ts_out_start <= staged_start;
    end
  end

  // the multicycles on the stream outputs assume that the pins change only as ts_out_clk falls
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   !$stable({ts_out_data, ts_out_valid, ts_out_start}) |-> $fell(ts_out_clk));

endmodule

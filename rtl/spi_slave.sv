module spi_slave (
  input  logic        spi_clk,
  input  logic        pad_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam logic [1:0] PHASE_COMMAND = 2'd0;
  localparam logic [1:0] PHASE_ADDRESS = 2'd1;
  localparam logic [1:0] PHASE_DUMMY = 2'd2;
  localparam logic [1:0] PHASE_DATA = 2'd3;

  logic        shift_rst_n;
  logic [1:0]  phase;
  logic [4:0]  bit_count;
  logic        frame_write;
  logic        frame_read;
  logic [31:0] shift;
  logic [15:0] word_address;
  logic [31:0] shift_in;
  logic        last_bit;
  logic        first_word;
  logic        answer_ready;
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        answer_synced;
  logic        answer_toggle;
  logic [31:0] answer_data;
  logic        request_synced;
  logic        request_seen;
  logic        busy;

  // the shift logic is held while chip select is high and runs from the falling chip select
  assign shift_rst_n = pad_rst_n && (test_mode || !spi_cs_n);
  assign shift_in = {shift[30:0], spi_mosi};

  // The first word of a read is taken from the answer register as its first bit leaves, one clock later than
  // the words after it, because its answer has only the dummy clocks to come back. Its prefetch toggle waits
  // for that clock, so the answer register holds still until every word has been taken from it.
  assign answer_ready = answer_synced == request_toggle;

  always_comb begin
    case (phase)
      PHASE_COMMAND: last_bit = bit_count == 5'd7;
      PHASE_ADDRESS: last_bit = bit_count == 5'd15;
      PHASE_DUMMY:   last_bit = bit_count == 5'd7;
      default:       last_bit = bit_count == 5'd31;
    endcase
  end

  // frame state on the rising edge
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= 5'd0;
      first_word <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      shift <= 32'd0;
      word_address <= 16'd0;
    end else begin
      shift <= shift_in;
      bit_count <= last_bit ? 5'd0 : bit_count + 5'd1;
      first_word <= 1'b0;
      if (first_word) begin
        shift <= answer_ready ? {answer_data[30:0], spi_mosi} : 32'd0;
      end

      if (last_bit) begin
        case (phase)
          PHASE_COMMAND: begin
            frame_write <= shift_in[7:0] == 8'h02;
            frame_read <= shift_in[7:0] == 8'h03;
            phase <= PHASE_ADDRESS;
          end
          PHASE_ADDRESS: begin
            word_address <= shift_in[15:0];
            phase <= frame_read ? PHASE_DUMMY : PHASE_DATA;
          end
          default: begin
            phase <= PHASE_DATA;
            if (phase == PHASE_DUMMY) begin
              first_word <= 1'b1;
            end else if (frame_read) begin
              // load the answer only once its handshake is back, so the held word is stable
              shift <= answer_ready ? answer_data : 32'd0;
            end
          end
        endcase
      end

      // next word address, with the prefetch on a read
      if (first_word || (last_bit && phase == PHASE_DATA)) begin
        word_address <= word_address + 16'd1;
      end
    end
  end

  // held request, reset by the pad reset alone
  always_ff @(posedge spi_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      request_toggle <= 1'b0;
      held_write <= 1'b0;
      held_address <= 16'd0;
      held_data <= 32'd0;
    end else if (last_bit && phase == PHASE_ADDRESS && frame_read) begin
      request_toggle <= !request_toggle;
      held_write <= 1'b0;
      held_address <= shift_in[15:0];
    end else if (first_word || (last_bit && phase == PHASE_DATA && frame_read)) begin
      request_toggle <= !request_toggle;
      held_write <= 1'b0;
      held_address <= word_address + 16'd1;
    end else if (last_bit && phase == PHASE_DATA && frame_write) begin
      request_toggle <= !request_toggle;
      held_write <= 1'b1;
      held_address <= word_address;
      held_data <= shift_in;
    end
  end

  sync_cell u_answer_sync (
    .clk(spi_clk),
    .rst_n(pad_rst_n),
    .d(answer_toggle),
    .q(answer_synced)
  );

  // output bit on the falling edge
  always_ff @(negedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= frame_read && phase == PHASE_DATA && (first_word ? answer_ready && answer_data[31] : shift[31]);
    end
  end

  // core side
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_synced)
  );

  // the held request is stable by the time its toggle has crossed
  gated_register #(
    .WIDTH(49)
  ) u_request (
    .clk(clk),
    .scan_en(scan_en),
    .load(!busy && request_synced != request_seen),
    .d({held_write, held_address, held_data}),
    .q({request_write, request_address, request_data})
  );

  gated_register #(
    .WIDTH(32)
  ) u_answer (
    .clk(clk),
    .scan_en(scan_en),
    .load(response_valid),
    .d(response_data),
    .q(answer_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      request_valid <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      if (!busy && request_synced != request_seen) begin
        request_seen <= request_synced;
        busy <= 1'b1;
        request_valid <= 1'b1;
      end
      if (response_valid) begin
        busy <= 1'b0;
        answer_toggle <= request_seen;
      end
    end
  end

endmodule

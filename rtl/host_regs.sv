module host_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [31:0] response_data,

  output logic [1:0]  soft_reset,
  output logic        irq_n,

  input  logic [1:0]  event_drop,
  input  logic [1:0]  event_sync_lost,
  input  logic [1:0]  event_break,
  input  logic [1:0]  event_overflow,

  output logic        program_write,
  output logic [3:0]  program_index,
  output logic [31:0] program_write_data,
  input  logic [31:0] program_read_data,

  output logic        context_request,
  output logic        context_write,
  output logic [7:0]  context_address,
  output logic [47:0] context_write_data,
  input  logic        context_grant,
  input  logic        context_read_valid,
  input  logic [47:0] context_read_data,

  output logic        table_read_request,
  output logic        table_read_engine,
  output logic [9:0]  table_read_address,
  input  logic        table_read_done,
  input  logic [31:0] table_read_data,

  output logic [1:0]  table_write_pending,
  output logic [9:0]  table_write_address,
  output logic [31:0] table_write_data,
  input  logic [1:0]  table_write_taken
);

  localparam logic [31:0] CHIP_ID = 32'h53545201;

  // the engine clears its code table in the 1,024 cycles after its reset, which ends two cycles after the soft
  // reset; the rest covers the read path into the engine
  localparam logic [10:0] CLEAR_CYCLES = 11'd1040;

  logic [8:0]  irq_status;
  logic [8:0]  irq_enable;
  logic [15:0] drop_count_a;
  logic [15:0] drop_count_b;
  logic [15:0] context_high_staged;
  logic        context_granted;
  logic        context_upper_half;
  logic        config_read;
  logic        table_waiting;
  logic [10:0] clear_wait [2];

  // address decode
  logic is_id;
  logic is_control;
  logic is_irq_status;
  logic is_irq_enable;
  logic is_drop_a;
  logic is_drop_b;
  logic is_status;
  logic is_program;
  logic is_config;
  logic is_context;
  logic is_table0;
  logic is_table1;
  logic is_table_both;

  assign is_id = request_address == 16'h0000;
  assign is_control = request_address == 16'h0001;
  assign is_irq_status = request_address == 16'h0002;
  assign is_irq_enable = request_address == 16'h0003;
  assign is_drop_a = request_address == 16'h0004;
  assign is_drop_b = request_address == 16'h0005;
  assign is_status = request_address == 16'h0006;
  assign is_program = request_address[15:4] == 12'h001;
  assign is_config = request_address[15:4] == 12'h002;
  assign is_context = request_address[15:9] == 7'b0001000;
  assign is_table0 = request_address[15:10] == 6'b001000;
  assign is_table1 = request_address[15:10] == 6'b001001;
  assign is_table_both = request_address[15:10] == 6'b001010;

  // decoded request, acted on one cycle later
  // The request registers of spi_slave hold until the response, so the address and data are read from
  // them in that cycle too.
  logic taken_local;
  logic write_program;
  logic taken_high;
  logic taken_table_read;
  logic taken_table0;
  logic taken_table1;
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_drop_a;
  logic write_drop_b;
  logic write_table;
  logic [8:0] local_read;
  logic [1:0] table_targets;
  logic       write_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_local <= 1'b0;
      write_program <= 1'b0;
      taken_high <= 1'b0;
      taken_table_read <= 1'b0;
      taken_table0 <= 1'b0;
      taken_table1 <= 1'b0;
      write_control <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_drop_a <= 1'b0;
      write_drop_b <= 1'b0;
      write_table <= 1'b0;
      local_read <= 9'd0;
    end else begin
      taken_local <= request_valid && !(is_config || is_context || (!request_write && (is_table0 || is_table1)));
      write_program <= request_valid && request_write && is_program;
      taken_high <= request_valid && request_write && is_context && request_address[0];
      taken_table_read <= request_valid && !request_write && (is_table0 || is_table1);
      taken_table0 <= is_table0 || is_table_both;
      taken_table1 <= is_table1 || is_table_both;
      write_control <= request_valid && request_write && is_control;
      write_irq_status <= request_valid && request_write && is_irq_status;
      write_irq_enable <= request_valid && request_write && is_irq_enable;
      write_drop_a <= request_valid && request_write && is_drop_a;
      write_drop_b <= request_valid && request_write && is_drop_b;
      write_table <= request_valid && request_write && (is_table0 || is_table1 || is_table_both);
      local_read <= {is_program, is_status, is_drop_b, is_drop_a, is_irq_enable, is_irq_status, is_control, is_id,
                     request_valid && !request_write};
    end
  end

  assign table_targets = {taken_table1, taken_table0};
  assign write_lost = write_table && table_write_pending != 2'b00;

  assign program_write = write_program;
  assign program_write_data = request_data;

  // the program table's read and write index from a register of its own, beside the dispatcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_index <= 4'd0;
    end else if (request_valid) begin
      program_index <= request_address[3:0];
    end
  end

  // interrupt pin from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n <= 1'b1;
    end else begin
      irq_n <= (irq_status & irq_enable) == 9'd0;
    end
  end

  // local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 2'b00;
      irq_status <= 9'd0;
      irq_enable <= 9'd0;
      drop_count_a <= 16'd0;
      drop_count_b <= 16'd0;
      context_high_staged <= 16'd0;
    end else begin
      if (write_control) begin
        soft_reset <= request_data[1:0];
      end
      if (write_irq_enable) begin
        irq_enable <= request_data[8:0];
      end
      if (taken_high) begin
        context_high_staged <= request_data[15:0];
      end

      irq_status <= (irq_status & ~(write_irq_status ? request_data[8:0] : 9'd0))
                    | {write_lost, event_overflow, event_break, event_sync_lost, event_drop};

      if (write_drop_a) begin
        drop_count_a <= 16'd0;
      end else if (event_drop[0] && drop_count_a != 16'hffff) begin
        drop_count_a <= drop_count_a + 16'd1;
      end
      if (write_drop_b) begin
        drop_count_b <= 16'd0;
      end else if (event_drop[1] && drop_count_b != 16'hffff) begin
        drop_count_b <= drop_count_b + 16'd1;
      end
    end
  end

  // code table write, sent in band by the dispatcher
  // An input held in soft reset takes no write, and its table is cleared when the reset ends, so its half of a
  // write is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_pending <= 2'b00;
      table_write_address <= 10'd0;
      table_write_data <= 32'd0;
    end else begin
      table_write_pending <= table_write_pending & ~table_write_taken & ~soft_reset;
      if (write_table && table_write_pending == 2'b00) begin
        table_write_pending <= table_targets & ~soft_reset;
        table_write_address <= request_address[9:0];
        table_write_data <= request_data;
      end
    end
  end

  // clear window of each code table after its reset
  for (genvar engine = 0; engine < 2; engine++) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_wait[engine] <= CLEAR_CYCLES;
      end else if (soft_reset[engine]) begin
        clear_wait[engine] <= CLEAR_CYCLES;
      end else if (clear_wait[engine] != 11'd0) begin
        clear_wait[engine] <= clear_wait[engine] - 11'd1;
      end
    end
  end

  // context words
  // The port registers load on every request without the full decode, and only the request bit waits for
  // it, so that the host's context access starts in the same cycle as before the decode stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_request <= 1'b0;
      context_write <= 1'b0;
      context_address <= 8'd0;
      context_write_data <= 48'd0;
      context_granted <= 1'b0;
      context_upper_half <= 1'b0;
      config_read <= 1'b0;
    end else begin
      if (request_valid) begin
        context_write <= request_write;
        context_address <= request_address[12] ? request_address[8:1] : {request_address[3:0], 4'd0};
        context_write_data <= request_address[12] ? {context_high_staged, request_data}
                                                  : {33'd0, request_data[14:0]};
        context_upper_half <= request_address[12] && request_address[0];
        config_read <= !request_address[12];
      end

      if (request_valid && (is_config || (is_context && !(request_write && request_address[0])))) begin
        context_request <= 1'b1;
      end else if (context_grant) begin
        context_request <= 1'b0;
      end

      if (context_grant) begin
        context_granted <= 1'b1;
      end else if (context_write || context_read_valid) begin
        context_granted <= 1'b0;
      end
    end
  end

  // code table reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_request <= 1'b0;
      table_read_engine <= 1'b0;
      table_read_address <= 10'd0;
      table_waiting <= 1'b0;
    end else begin
      table_read_request <= 1'b0;
      if (taken_table_read && clear_wait[taken_table1] == 11'd0) begin
        table_read_request <= 1'b1;
        table_read_engine <= taken_table1;
        table_read_address <= request_address[9:0];
        table_waiting <= 1'b1;
      end else if (table_read_done) begin
        table_waiting <= 1'b0;
      end
    end
  end

  // answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= 32'd0;
    end else begin
      response_valid <= 1'b0;
      if (taken_local) begin
        response_valid <= 1'b1;
        response_data <= 32'd0;
        if (local_read[0]) begin
          case (1'b1)
            local_read[1]: response_data <= CHIP_ID;
            local_read[2]: response_data <= {30'd0, soft_reset};
            local_read[3]: response_data <= {23'd0, irq_status};
            local_read[4]: response_data <= {23'd0, irq_enable};
            local_read[5]: response_data <= {16'd0, drop_count_a};
            local_read[6]: response_data <= {16'd0, drop_count_b};
            local_read[7]: response_data <= {31'd0, table_write_pending != 2'b00};
            local_read[8]: response_data <= program_read_data;
            default:       response_data <= 32'd0;
          endcase
        end
      end else if (taken_high) begin
        response_valid <= 1'b1;
      end else if (taken_table_read && clear_wait[taken_table1] != 11'd0) begin
        response_valid <= 1'b1;
        response_data <= 32'd0;
      end else if (context_granted && context_write) begin
        response_valid <= 1'b1;
      end else if (context_granted && context_read_valid) begin
        response_valid <= 1'b1;
        if (config_read) begin
          response_data <= {17'd0, context_read_data[14:0]};
        end else if (context_upper_half) begin
          response_data <= {16'd0, context_read_data[47:32]};
        end else begin
          response_data <= context_read_data[31:0];
        end
      end else if (table_waiting && table_read_done) begin
        response_valid <= 1'b1;
        response_data <= table_read_data;
      end
    end
  end

endmodule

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

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_CONTEXT = 2'd1;
  localparam logic [1:0] WAIT_TABLE = 2'd2;

  logic [8:0]  irq_status;
  logic [8:0]  irq_enable;
  logic [15:0] drop_count_a;
  logic [15:0] drop_count_b;
  logic [15:0] context_high_staged;
  logic [1:0]  waiting;
  logic        context_granted;
  logic        context_upper_half;
  logic        config_read;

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
  logic write_lost;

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

  assign write_lost = request_valid && request_write && (is_table0 || is_table1 || is_table_both)
                      && table_write_pending != 2'b00;

  assign program_write = request_valid && request_write && is_program;
  assign program_index = request_address[3:0];
  assign program_write_data = request_data;

  // registered, so that the pad is driven from a flop and not from the status logic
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
      if (request_valid && request_write && is_control) begin
        soft_reset <= request_data[1:0];
      end
      if (request_valid && request_write && is_irq_enable) begin
        irq_enable <= request_data[8:0];
      end
      if (request_valid && request_write && is_context && request_address[0]) begin
        context_high_staged <= request_data[15:0];
      end

      irq_status <= (irq_status & ~((request_valid && request_write && is_irq_status) ? request_data[8:0] : 9'd0))
                    | {write_lost, event_overflow, event_break, event_sync_lost, event_drop};

      if (request_valid && request_write && is_drop_a) begin
        drop_count_a <= 16'd0;
      end else if (event_drop[0] && drop_count_a != 16'hffff) begin
        drop_count_a <= drop_count_a + 16'd1;
      end
      if (request_valid && request_write && is_drop_b) begin
        drop_count_b <= 16'd0;
      end else if (event_drop[1] && drop_count_b != 16'hffff) begin
        drop_count_b <= drop_count_b + 16'd1;
      end
    end
  end

  // code table write, sent in band by the dispatcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_pending <= 2'b00;
      table_write_address <= 10'd0;
      table_write_data <= 32'd0;
    end else begin
      table_write_pending <= table_write_pending & ~table_write_taken;
      if (request_valid && request_write && table_write_pending == 2'b00
          && (is_table0 || is_table1 || is_table_both)) begin
        table_write_pending <= {is_table1 || is_table_both, is_table0 || is_table_both};
        table_write_address <= request_address[9:0];
        table_write_data <= request_data;
      end
    end
  end

  // accesses that take more than a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= WAIT_NONE;
      context_request <= 1'b0;
      context_write <= 1'b0;
      context_address <= 8'd0;
      context_write_data <= 48'd0;
      context_granted <= 1'b0;
      context_upper_half <= 1'b0;
      config_read <= 1'b0;
      table_read_request <= 1'b0;
      table_read_engine <= 1'b0;
      table_read_address <= 10'd0;
    end else begin
      table_read_request <= 1'b0;
      if (context_grant) begin
        context_request <= 1'b0;
        context_granted <= 1'b1;
      end

      if (request_valid && (is_config || (is_context && !(request_write && request_address[0])))) begin
        waiting <= WAIT_CONTEXT;
        context_request <= 1'b1;
        context_granted <= 1'b0;
        context_write <= request_write;
        context_address <= is_config ? {request_address[3:0], 4'd0} : request_address[8:1];
        context_write_data <= is_config ? {33'd0, request_data[14:0]} : {context_high_staged, request_data};
        context_upper_half <= is_context && request_address[0];
        config_read <= is_config;
      end else if (request_valid && !request_write && (is_table0 || is_table1)) begin
        waiting <= WAIT_TABLE;
        table_read_request <= 1'b1;
        table_read_engine <= is_table1;
        table_read_address <= request_address[9:0];
      end

      if ((waiting == WAIT_CONTEXT && context_granted && (context_write || context_read_valid))
          || (waiting == WAIT_TABLE && table_read_done)) begin
        waiting <= WAIT_NONE;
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
      if (request_valid && !(is_config || is_context) && !(!request_write && (is_table0 || is_table1))) begin
        response_valid <= 1'b1;
        response_data <= 32'd0;
        if (!request_write) begin
          case (1'b1)
            is_id:         response_data <= CHIP_ID;
            is_control:    response_data <= {30'd0, soft_reset};
            is_irq_status: response_data <= {23'd0, irq_status};
            is_irq_enable: response_data <= {23'd0, irq_enable};
            is_drop_a:     response_data <= {16'd0, drop_count_a};
            is_drop_b:     response_data <= {16'd0, drop_count_b};
            is_status:     response_data <= {31'd0, table_write_pending != 2'b00};
            is_program:    response_data <= program_read_data;
            default:       response_data <= 32'd0;
          endcase
        end
      end else if (request_valid && is_context && request_write && request_address[0]) begin
        response_valid <= 1'b1;
      end else if (waiting == WAIT_CONTEXT && context_granted && context_write) begin
        response_valid <= 1'b1;
      end else if (waiting == WAIT_CONTEXT && context_granted && context_read_valid) begin
        response_valid <= 1'b1;
        if (context_upper_half) begin
          response_data <= {16'd0, context_read_data[47:32]};
        end else if (config_read) begin
          response_data <= {17'd0, context_read_data[14:0]};
        end else begin
          response_data <= context_read_data[31:0];
        end
      end else if (waiting == WAIT_TABLE && table_read_done) begin
        response_valid <= 1'b1;
        response_data <= table_read_data;
      end
    end
  end

endmodule

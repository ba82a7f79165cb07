`timescale 1ns/10ps

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 4.6295;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECKED_CYCLES = 1000;
`ifdef CHIP
  localparam int OUTPUTS = 15;
`else
  localparam int OUTPUTS = 4;
`endif

  logic core_clock = 1'b0;
  logic reset_n = 1'b0;
  int unknown = 0;

  always #(CORE_HALF_PERIOD) core_clock = ~core_clock;

`ifdef CHIP
  // the byte clocks run near 27 MHz and apart from each other and from the core
  logic byte_clock_a = 1'b0;
  logic byte_clock_b = 1'b0;
  always #18.5185 byte_clock_a = ~byte_clock_a;
  always #18.6011 byte_clock_b = ~byte_clock_b;

  wire [7:0] ts_out_data;
  wire ts_out_valid;
  wire ts_out_start;
  wire ts_out_clk;
  wire spi_miso;
  wire irq_n;
  wire [3:0] scan_out;

  similaun_tr dut (
    .ts_a_data(8'h00),
    .ts_a_valid(1'b0),
    .ts_a_start(1'b0),
    .ts_a_clk(byte_clock_a),
    .core_clk(core_clock),
    .rst_n(reset_n),
    .ts_b_data(8'h00),
    .ts_b_valid(1'b0),
    .ts_b_start(1'b0),
    .ts_b_clk(byte_clock_b),
    .ts_out_data(ts_out_data),
    .ts_out_valid(ts_out_valid),
    .ts_out_start(ts_out_start),
    .ts_out_clk(ts_out_clk),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  task automatic check_outputs(int cycle);
    check(0, "ts_out_data", ^ts_out_data, cycle);
    check(1, "ts_out_valid", ts_out_valid, cycle);
    check(2, "ts_out_start", ts_out_start, cycle);
    check(3, "ts_out_clk", ts_out_clk, cycle);
    check(4, "spi_miso", spi_miso, cycle);
    check(5, "irq_n", irq_n, cycle);
    check(6, "scan_out", ^scan_out, cycle);
    check(7, "u_engine0 chunk_credit", dut.\u_core.u_engine0 .chunk_credit, cycle);
    check(8, "u_engine0 ring_read_valid", dut.\u_core.u_engine0 .ring_read_valid, cycle);
    check(9, "u_engine0 ring_commit_valid", dut.\u_core.u_engine0 .ring_commit_valid, cycle);
    check(10, "u_engine0 rc_message_valid", dut.\u_core.u_engine0 .rc_message_valid, cycle);
    check(11, "u_engine1 chunk_credit", dut.\u_core.u_engine1 .chunk_credit, cycle);
    check(12, "u_engine1 ring_read_valid", dut.\u_core.u_engine1 .ring_read_valid, cycle);
    check(13, "u_engine1 ring_commit_valid", dut.\u_core.u_engine1 .ring_commit_valid, cycle);
    check(14, "u_engine1 rc_message_valid", dut.\u_core.u_engine1 .rc_message_valid, cycle);
  endtask
`else
  wire chunk_credit;
  wire ring_read_valid;
  wire ring_commit_valid;
  wire rc_message_valid;

  slice_engine dut (
    .clk(core_clock),
    .rst_n(reset_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(),
    .chunk_command(2'd0),
    .chunk_data(32'd0),
    .chunk_credit(chunk_credit),
    .ring_read_request(1'b0),
    .ring_read_table(1'b0),
    .ring_read_address(10'd0),
    .ring_read_valid(ring_read_valid),
    .ring_read_data(),
    .ring_commit_valid(ring_commit_valid),
    .ring_commit_program(),
    .ring_commit_words(),
    .ring_commit_bytes(),
    .ring_commit_close(),
    .ring_release_valid(1'b0),
    .ring_release_program(4'd0),
    .ring_release_words(7'd0),
    .ring_congested(1'b0),
    .rc_message_valid(rc_message_valid),
    .rc_message_kind(),
    .rc_message_data(),
    .rc_answer_valid(1'b0),
    .rc_answer_offset(5'd0)
  );

  // scan_out is not checked here. It is the Q of the last flop of each chain, which has no reset, and the chip
  // ands both engines' scan outputs with scan_en, so the chip level checks scan_out at its pads instead.
  task automatic check_outputs(int cycle);
    check(0, "chunk_credit", chunk_credit, cycle);
    check(1, "ring_read_valid", ring_read_valid, cycle);
    check(2, "ring_commit_valid", ring_commit_valid, cycle);
    check(3, "rc_message_valid", rc_message_valid, cycle);
  endtask
`endif

  int count [OUTPUTS];
  int reported = 0;

  task automatic check(int index, string name, logic value, int cycle);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (count[index] == 0) begin
        $display("%s is %b %0d cycles after reset", name, value, cycle);
        reported++;
      end
      count[index]++;
      unknown++;
    end
  endtask

  // the top releases the engine's reset on the core clock, so the bench does too
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clock);
    reset_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clock);
    for (int cycle = SETTLE_CYCLES; cycle < SETTLE_CYCLES + CHECKED_CYCLES; cycle++) begin
      @(negedge core_clock);
      check_outputs(cycle);
    end
    $display("%0d of %0d outputs unknown in %0d checked cycles", reported, OUTPUTS, CHECKED_CYCLES);
    if (unknown == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

endmodule

`ifdef CHIP
module bondpad_70x70 (inout pad);
endmodule
`endif

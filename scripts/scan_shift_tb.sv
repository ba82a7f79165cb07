`timescale 1ns/10ps

module scan_shift_tb;

`ifdef CHIP
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real STROBE = 38.0;
  localparam int PATTERN_LENGTH = 128;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int errors [CHAINS];
  int first_one [CHAINS];
  int longest;
  int total;

  // zeros, a single one, then alternating bits, pairs, and zeros again
  function automatic logic pattern(int position);
    if (position < 16) return 1'b0;
    if (position == 16) return 1'b1;
    if (position < 32) return 1'b0;
    if (position < 64) return position % 2 == 0;
    if (position < 96) return (position / 2) % 2 == 0;
    return 1'b0;
  endfunction

`ifdef CHIP
  similaun_tr dut (
    .ts_a_data(8'h00),
    .ts_a_valid(1'b0),
    .ts_a_start(1'b0),
    .ts_a_clk(1'b0),
    .core_clk(clock),
    .rst_n(1'b1),
    .ts_b_data(8'h00),
    .ts_b_valid(1'b0),
    .ts_b_start(1'b0),
    .ts_b_clk(1'b0),
    .ts_out_data(),
    .ts_out_valid(),
    .ts_out_start(),
    .ts_out_clk(),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(),
    .irq_n(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  slice_engine dut (
    .clk(clock),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chunk_command(2'd0),
    .chunk_data(32'd0),
    .chunk_credit(),
    .ring_read_request(1'b0),
    .ring_read_table(1'b0),
    .ring_read_address(10'd0),
    .ring_read_valid(),
    .ring_read_data(),
    .ring_commit_valid(),
    .ring_commit_program(),
    .ring_commit_words(),
    .ring_commit_bytes(),
    .ring_commit_close(),
    .ring_release_valid(1'b0),
    .ring_release_program(4'd0),
    .ring_release_words(7'd0),
    .ring_congested(1'b0),
    .rc_message_valid(),
    .rc_message_kind(),
    .rc_message_data(),
    .rc_answer_valid(1'b0),
    .rc_answer_offset(5'd0)
  );
`endif

  // scan_in is driven 10 ns after each rising edge, inside the window of the shift constraints, and scan_out is
  // strobed 2 ns before the next one, as a tester does. A falling-edge flop at either end of a chain then shifts
  // as it will on the tester. A bit set up before rising edge n is strobed after edge n + length - 1.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      errors[chain] = 0;
      first_one[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end

    // an edge ahead of edge 0 lets a falling-edge flop at the head take bit 0 too
    for (int edge_index = -1; edge_index < longest + PATTERN_LENGTH; edge_index++) begin
      clock = 1'b1;
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(edge_index + 1);
      #(PERIOD / 2 - INPUT_DELAY) clock = 1'b0;
      #(STROBE - PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_index - length[chain] + 1;
        if (edge_index >= 0 && first_one[chain] < 0 && scan_out[chain] === 1'b1) first_one[chain] = edge_index;
        if (position >= 0 && position < PATTERN_LENGTH && scan_out[chain] !== pattern(position)) begin
          if (errors[chain] < 4)
            $display("chain %0d: bit %0d out after edge %0d is %b, expected %b", chain, position, edge_index,
                     scan_out[chain], pattern(position));
          errors[chain]++;
        end
      end
      #(PERIOD - STROBE);
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, the single one out after %0d edges, %0d of %0d bits wrong", chain,
               length[chain], first_one[chain] < 0 ? -1 : first_one[chain] - 15, errors[chain], PATTERN_LENGTH);
      total += errors[chain];
    end
    if (total == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

`ifdef CHIP
// the bond pads are drawn cells without a model
module bondpad_70x70 (inout pad);
endmodule
`endif

module ts_input (
  input  logic        byte_clk,
  input  logic        byte_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ts_data,
  input  logic        ts_valid,
  input  logic        ts_start,

  input  logic        clk,
  input  logic        rst_n,
  input  logic [30:0] current_time,
  input  logic        entry_pop,
  output logic [9:0]  entry,
  output logic        entry_empty,
  output logic [30:0] start_arrival
);

  // entry kinds in bits 9:8
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_START_AFTER_OVERFLOW = 2'd2;
  localparam logic [1:0] KIND_SYNC_LOST = 2'd3;

  logic       accepting;
  logic [7:0] data_q;
  logic       valid_q;
  logic       start_q;
  logic       in_packet;
  logic [7:0] byte_count;
  logic       overflowed;
  logic       write_enable;
  logic [9:0] write_entry;
  logic       fifo_full;
  logic       byte_edge_toggle;
  logic       entry_visible;
  logic [9:0] visible_entry;

  // pin capture
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      accepting <= 1'b0;
      data_q <= 8'd0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      accepting <= 1'b1;
      data_q <= ts_data;
      valid_q <= ts_valid && accepting;
      start_q <= ts_start;
    end
  end

  // every byte clock edge, for the arrival stamp
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      byte_edge_toggle <= 1'b0;
    end else begin
      byte_edge_toggle <= !byte_edge_toggle;
    end
  end

  // sync check and packet framing
  always_comb begin
    write_enable = 1'b0;
    write_entry = {KIND_DATA, data_q};
    if (valid_q) begin
      if (start_q && data_q == 8'h47) begin
        write_enable = 1'b1;
        write_entry = {overflowed ? KIND_START_AFTER_OVERFLOW : KIND_START, data_q};
      end else if (start_q) begin
        write_enable = 1'b1;
        write_entry = {KIND_SYNC_LOST, data_q};
      end else if (in_packet) begin
        write_enable = 1'b1;
      end
    end
  end

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      in_packet <= 1'b0;
      byte_count <= 8'd0;
      overflowed <= 1'b0;
    end else if (write_enable && fifo_full) begin
      // the byte is lost, so the rest of its packet is dropped here and the next start reports it
      in_packet <= 1'b0;
      overflowed <= 1'b1;
    end else if (write_enable) begin
      if (start_q) begin
        in_packet <= data_q == 8'h47;
        byte_count <= 8'd1;
        if (data_q == 8'h47) begin
          overflowed <= 1'b0;
        end
      end else begin
        byte_count <= byte_count + 8'd1;
        if (byte_count == 8'd187) begin
          in_packet <= 1'b0;
        end
      end
    end
  end

  async_fifo #(
    .WIDTH(10),
    .ADDRESS_BITS(5)
  ) u_fifo (
    .write_clk(byte_clk),
    .write_rst_n(byte_rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_data(write_entry),
    .full(fifo_full),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_enable(entry_pop),
    .read_data(entry),
    .empty(entry_empty),
    .visible(entry_visible),
    .visible_data(visible_entry)
  );

  // Arrival is the core time of the byte clock edge that sampled the sync byte, so that no wait at the
  // FIFO's read side counts. The sync byte is written on the next edge, whose toggle and Gray pointer pass
  // their synchronizers within a core cycle of each other, and the edge after it comes at least four core
  // cycles later at 27 MHz. A cycle after the sync byte shows, the sampling edge is thus the newest edge
  // seen if the writing edge is being seen in that cycle, and the one before it otherwise.
  logic        edge_synced;
  logic        edge_last;
  logic        edge_seen;
  logic [30:0] edge_time;
  logic [30:0] edge_time_before;
  logic        start_seen;

  sync_cell u_edge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(byte_edge_toggle),
    .q(edge_synced)
  );

  assign edge_seen = edge_synced != edge_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_last <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      edge_last <= edge_synced;
      start_seen <= entry_visible && (visible_entry[9:8] == KIND_START || visible_entry[9:8] == KIND_START_AFTER_OVERFLOW);
    end
  end

  gated_register #(
    .WIDTH(62)
  ) u_edge_times (
    .clk(clk),
    .scan_en(scan_en),
    .load(edge_seen),
    .d({edge_time, current_time}),
    .q({edge_time_before, edge_time})
  );

  gated_register #(
    .WIDTH(31)
  ) u_start_arrival (
    .clk(clk),
    .scan_en(scan_en),
    .load(start_seen),
    .d(edge_seen ? edge_time : edge_time_before),
    .q(start_arrival)
  );

endmodule

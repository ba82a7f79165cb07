module async_fifo #(
  parameter int WIDTH = 10,
  parameter int ADDRESS_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic             visible,
  output logic [WIDTH-1:0] visible_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic                  write_accepted;
  logic                  read_accepted;

  wire  [WIDTH-1:0] storage [DEPTH];

  // write side
  assign write_accepted = write_enable && !full;
  assign write_binary_next = write_binary + 1'b1;
  assign full = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accepted) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam logic [ADDRESS_BITS-1:0] INDEX = entry;
    logic entry_clk;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_accepted && write_binary[ADDRESS_BITS-1:0] == INDEX),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign storage[entry] = stored;
  end

  // read side
  assign read_accepted = read_enable && !empty;
  assign read_binary_next = read_binary + 1'b1;
  assign empty = read_gray == write_gray_synced;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accepted) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // each entry once, in the cycle in which it becomes visible here, however long it then waits to be read
  logic [ADDRESS_BITS:0] look_binary;
  logic [ADDRESS_BITS:0] look_gray;

  assign look_gray = look_binary ^ (look_binary >> 1);
  assign visible = look_gray != write_gray_synced;
  assign visible_data = storage[look_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      look_binary <= '0;
    end else if (visible) begin
      look_binary <= look_binary + 1'b1;
    end
  end

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++) begin : g_sync
    sync_cell u_write_pointer_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );

    sync_cell u_read_pointer_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

endmodule

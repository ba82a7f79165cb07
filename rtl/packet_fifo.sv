module packet_fifo (
  input  logic         clk,
  input  logic         rst_n,

  // word access: 0 output, 1 input A, 2 input B, 3 multiplexer
  input  logic [3:0]   access_request,
  input  logic [3:0]   access_write,
  input  logic [3:0]   access_complete,
  input  logic [19:0]  access_slot,
  input  logic [23:0]  access_word,
  input  logic [127:0] access_data,
  output logic [3:0]   access_grant,
  output logic [3:0]   read_valid,

  // slot allocation: 0 input A, 1 input B, 2 multiplexer, whose grant comes a cycle after its request
  input  logic [2:0]   alloc_request,
  output logic [2:0]   alloc_grant,
  output logic [4:0]   alloc_slot,
  output logic         congested,

  // slot release: 0 input A, 1 input B, 2 multiplexer, 3 output
  input  logic [3:0]   free_request,
  input  logic [19:0]  free_slot,

  // slots in completion order
  output logic         send_available,
  output logic [4:0]   send_slot,
  input  logic         send_pop,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [9:0]   memory_address,
  output logic [31:0]  memory_write_data
);

  localparam int SLOTS = 21;
  localparam int RESERVED = 6;

  logic [SLOTS-1:0] free_map;
  logic             free_found;
  logic [4:0]       free_count;
  logic [SLOTS-1:0] offered_mask;
  logic [SLOTS-1:0] remaining_map;
  logic             first_found;
  logic [4:0]       first_slot;
  logic             second_found;
  logic [4:0]       second_slot;
  logic [1:0]       input_grant;
  logic             mux_take;
  logic             mux_grant;
  logic             taken;
  logic [SLOTS-1:0] released_mask;
  logic [3:0]       read_owner [3];
  logic [4:0]       queue [SLOTS];
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic [4:0]       queue_count;
  logic             queue_push;
  logic [4:0]       granted_slot;
  logic [9:0]       granted_address;
  logic [31:0]      granted_data;
  logic             push_pending;
  logic [4:0]       push_slot;
  logic [9:0]       client_address [4];

  // The slot on offer (alloc_slot) and the congestion flag are searched a cycle ahead from the registered map, so
  // that a request meets only registers here. Releases of the current cycle join the search in the next one.
  always_comb begin
    offered_mask = '0;
    offered_mask[alloc_slot] = 1'b1;
    remaining_map = free_map & ~offered_mask;
  end

  always_comb begin
    first_found = 1'b0;
    first_slot = 5'd0;
    second_found = 1'b0;
    second_slot = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_map[slot]) begin
        first_found = 1'b1;
        first_slot = 5'(slot);
      end
      if (remaining_map[slot]) begin
        second_found = 1'b1;
        second_slot = 5'(slot);
      end
    end
  end

  always_comb begin
    free_count = 5'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + {4'd0, free_map[slot]};
    end
  end

  // the inputs first; the multiplexer leaves the last six slots to pass-through packets
  always_comb begin
    input_grant = 2'b00;
    if (free_found) begin
      if (alloc_request[0]) begin
        input_grant[0] = 1'b1;
      end else if (alloc_request[1]) begin
        input_grant[1] = 1'b1;
      end
    end
  end

  assign mux_take = free_found && alloc_request[2] && alloc_request[1:0] == 2'b00 && !congested;
  assign taken = input_grant != 2'b00 || mux_take;
  assign alloc_grant = {mux_grant, input_grant};

  always_comb begin
    released_mask = '0;
    for (int client = 0; client < 4; client++) begin
      if (free_request[client]) begin
        released_mask[free_slot[client*5 +: 5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_found <= 1'b1;
      alloc_slot <= 5'd0;
      congested <= 1'b0;
      mux_grant <= 1'b0;
    end else begin
      free_map <= (free_map & ~(taken ? offered_mask : '0)) | released_mask;
      free_found <= taken ? second_found : first_found;
      alloc_slot <= taken ? second_slot : first_slot;
      congested <= free_count <= (taken ? 5'(RESERVED + 1) : 5'(RESERVED));
      mux_grant <= mux_take;
    end
  end

  // word access, fixed priority
  always_comb begin
    access_grant = 4'b0000;
    if (access_request[0]) begin
      access_grant[0] = 1'b1;
    end else if (access_request[1]) begin
      access_grant[1] = 1'b1;
    end else if (access_request[2]) begin
      access_grant[2] = 1'b1;
    end else if (access_request[3]) begin
      access_grant[3] = 1'b1;
    end
  end

  // each client's word address is formed before the grant picks one
  always_comb begin
    for (int client = 0; client < 4; client++) begin
      client_address[client] = {access_slot[client*5 +: 5], 5'd0} + {1'b0, access_slot[client*5 +: 5], 4'd0}
                               + {4'd0, access_word[client*6 +: 6]};
    end
  end

  always_comb begin
    granted_slot = 5'd0;
    granted_address = 10'd0;
    granted_data = 32'd0;
    queue_push = 1'b0;
    for (int client = 0; client < 4; client++) begin
      granted_slot = granted_slot | (access_grant[client] ? access_slot[client*5 +: 5] : 5'd0);
      granted_address = granted_address | (access_grant[client] ? client_address[client] : 10'd0);
      granted_data = granted_data | (access_grant[client] ? access_data[client*32 +: 32] : 32'd0);
      queue_push = queue_push || (access_grant[client] && access_write[client] && access_complete[client]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 10'd0;
      memory_write_data <= 32'd0;
      read_owner[0] <= 4'd0;
      read_owner[1] <= 4'd0;
      read_owner[2] <= 4'd0;
    end else begin
      memory_enable <= access_grant != 4'b0000;
      memory_write <= |(access_grant & access_write);
      memory_address <= granted_address;
      read_owner[0] <= access_grant & ~access_write;
      read_owner[1] <= read_owner[0];
      read_owner[2] <= read_owner[1];
      if (access_grant != 4'b0000) begin
        memory_write_data <= granted_data;
      end
    end
  end

  assign read_valid = read_owner[2];

  // completion order: a slot is queued in the cycle after the grant of its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      push_slot <= 5'd0;
    end else begin
      push_pending <= queue_push;
      push_slot <= granted_slot;
    end
  end

  assign send_available = queue_count != 5'd0;
  assign send_slot = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
      queue_count <= 5'd0;
    end else begin
      if (push_pending) begin
        queue_tail <= queue_tail == 5'(SLOTS - 1) ? 5'd0 : queue_tail + 5'd1;
      end
      if (send_pop && send_available) begin
        queue_head <= queue_head == 5'(SLOTS - 1) ? 5'd0 : queue_head + 5'd1;
      end
      queue_count <= queue_count + {4'd0, push_pending} - {4'd0, send_pop && send_available};
    end
  end

  always_ff @(posedge clk) begin
    if (push_pending) begin
      queue[queue_tail] <= push_slot;
    end
  end

endmodule

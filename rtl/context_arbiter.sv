module context_arbiter #(
  parameter int CLIENTS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [CLIENTS-1:0]    request,
  input  logic [CLIENTS-1:0]    write,
  input  logic [CLIENTS*8-1:0]  address,
  input  logic [CLIENTS*48-1:0] write_data,
  output logic [CLIENTS-1:0]    grant,
  output logic [CLIENTS-1:0]    read_valid,

  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [7:0]            memory_address,
  output logic [47:0]           memory_write_data
);

  logic [CLIENTS-1:0] read_owner [3];
  logic [7:0]         granted_address;
  logic [47:0]        granted_data;

  // fixed priority, client 0 first
  always_comb begin
    grant = '0;
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      if (request[client]) begin
        grant = '0;
        grant[client] = 1'b1;
      end
    end
  end

  // an AND-OR select, so that a late request passes two gates rather than a chain of muxes
  always_comb begin
    granted_address = 8'd0;
    granted_data = 48'd0;
    for (int client = 0; client < CLIENTS; client++) begin
      granted_address = granted_address | (grant[client] ? address[client*8 +: 8] : 8'd0);
      granted_data = granted_data | (grant[client] ? write_data[client*48 +: 48] : 48'd0);
    end
  end

  // the macro's inputs come straight from these registers
  gated_register #(
    .WIDTH(56)
  ) u_access (
    .clk(clk),
    .scan_en(scan_en),
    .load(request != '0),
    .d({granted_address, granted_data}),
    .q({memory_address, memory_write_data})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_owner[0] <= '0;
      read_owner[1] <= '0;
      read_owner[2] <= '0;
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_owner[0] <= '0;
      for (int client = 0; client < CLIENTS; client++) begin
        if (grant[client]) begin
          memory_enable <= 1'b1;
          memory_write <= write[client];
          read_owner[0][client] <= !write[client];
        end
      end
      read_owner[1] <= read_owner[0];
      read_owner[2] <= read_owner[1];
    end
  end

  // the memory's read data is valid three cycles after the grant
  assign read_valid = read_owner[2];

endmodule

// ============================================================================
// bank_slice.sv
// Request mux and read capture for one SRAM bank
// ============================================================================

module bank_slice #(
  parameter int          REQUESTERS = 5,
  parameter logic [15:0] WRITERS    = 16'h0005
) (
  input  logic                     clk,
  input  logic [REQUESTERS-1:0]    request,
  input  logic [REQUESTERS*8-1:0]  address,
  input  logic [REQUESTERS*64-1:0] write_data,
  output logic [63:0]              read_data,
  output logic                     conflict
);

  logic [REQUESTERS-1:0] select;
  logic                  taken;
  logic                  enable;
  logic                  write;
  logic [7:0]            sram_address;
  logic [63:0]           sram_write_data;
  logic [63:0]           sram_read_data;
  logic                  read_pending;
  logic [REQUESTERS-1:0] request_seen;

  // Fixed priority, requester 0 first
  always_comb begin
    taken = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      select[i] = request[i] & !taken;
      taken     = taken | request[i];
    end
  end

  // Compared a cycle late to keep the flag off the request path
  always_ff @(posedge clk) begin
    request_seen <= request;
  end

  assign conflict = (request_seen & (request_seen - 1'b1)) != '0;

  // Address and data mux
  always_comb begin
    enable          = |request;
    write           = 1'b0;
    sram_address    = '0;
    sram_write_data = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (select[i]) begin
        write           = WRITERS[i];
        sram_address    = sram_address | address[i*8 +: 8];
        sram_write_data = sram_write_data | write_data[i*64 +: 64];
      end
    end
  end

  sram_bank bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Read capture
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= sram_read_data;
  end

endmodule

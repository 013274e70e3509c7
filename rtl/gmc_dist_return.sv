// Return input registers of the banks and the crossbar into the port return registers.
module gmc_dist_return
  import gmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [BANKS-1:0]              ret_valid,
  input  logic [BANKS*CLIENT_BITS-1:0]  ret_client,
  input  logic [BANKS*ID_BITS-1:0]      ret_id,
  input  logic [BANKS*LINE_BITS-1:0]    ret_data,
  output logic [CLIENTS-1:0]            rsp_valid,
  output logic [CLIENTS*ID_BITS-1:0]    rsp_id,
  output logic [CLIENTS*LINE_BITS-1:0]  rsp_data,
  output logic                          active
);

  logic [BANKS-1:0]             bank_valid;
  logic [CLIENT_BITS-1:0]       bank_client [BANKS];
  logic [ID_BITS-1:0]           bank_id [BANKS];
  logic [LINE_BITS-1:0]         bank_data [BANKS];

  logic [BANKS-1:0]             match [CLIENTS];
  logic [CLIENTS-1:0]           port_valid;
  logic [ID_BITS-1:0]           port_id [CLIENTS];
  logic [LINE_BITS-1:0]         port_data [CLIENTS];

  // RETURN INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_client[b] <= ret_client[b*CLIENT_BITS +: CLIENT_BITS];
      bank_id[b] <= ret_id[b*ID_BITS +: ID_BITS];
      bank_data[b] <= ret_data[b*LINE_BITS +: LINE_BITS];
    end
  end

  // CROSSBAR
  always_comb begin
    for (int p = 0; p < CLIENTS; p++) begin
      port_id[p] = '0;
      port_data[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        match[p][b] = bank_valid[b] & (bank_client[b] == CLIENT_BITS'(p));
        port_id[p] = port_id[p] | bank_id[b] & {ID_BITS{match[p][b]}};
        port_data[p] = port_data[p] | bank_data[b] & {LINE_BITS{match[p][b]}};
      end
      port_valid[p] = |match[p];
    end
  end

  // PORT RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CLIENTS; p++) begin
      rsp_id[p*ID_BITS +: ID_BITS] <= port_id[p];
      rsp_data[p*LINE_BITS +: LINE_BITS] <= port_data[p];
    end
  end

  assign active = |bank_valid | |rsp_valid;

  // CHECKS
  // Grants and sequencer slots keep returns apart, so two banks never return to one port together.
`ifndef SYNTHESIS
  logic checked;

  gmc_check_enable u_check_enable (
    .clk    (clk),
    .reset  (reset),
    .enable (checked)
  );

  always_ff @(posedge clk) begin
    if (checked) begin
      for (int p = 0; p < CLIENTS; p++) begin
        assert ((match[p] & (match[p] - 1'b1)) == '0);
      end
    end
  end
`endif

endmodule

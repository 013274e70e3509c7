// Input registers of the eight client request ports.
module gmc_top_client_ports
  import gmc_pkg::*;
(
  input  logic                          clk,
  input  logic [CLIENTS-1:0]            rst_n,          // one copy for each port
  input  logic                          open_next,      // no reset and no invalidation next cycle

  // PORT SIDE
  input  logic [CLIENTS-1:0]            req_valid,
  output logic [CLIENTS-1:0]            req_ready,
  input  logic [CLIENTS*ADDR_BITS-1:0]  req_addr,
  input  logic [CLIENTS*ID_BITS-1:0]    req_id,
  input  logic [CLIENTS*CLASS_BITS-1:0] req_class,

  // DISTRIBUTION SIDE
  input  logic [CLIENTS-1:0]            cli_ready,
  output logic [CLIENTS-1:0]            cli_valid,
  output logic [CLIENTS*ADDR_BITS-1:0]  cli_addr,
  output logic [CLIENTS*ID_BITS-1:0]    cli_id,
  output logic [CLIENTS*CLASS_BITS-1:0] cli_class,

  output logic [CLIENTS-1:0]            wake            // copy of cli_valid for the clock gates
);

  logic [CLIENTS-1:0] open;                             // one copy beside each port
  logic [CLIENTS-1:0] accept;

  // Ready is the queue's ready flop gated by one top flop. The queue promises room for exactly
  // two more pushes, and a second register stage on ready would let a third request in.
  always_ff @(posedge clk) begin
    open <= {CLIENTS{open_next}};
  end

  assign req_ready = cli_ready & open;
  assign accept = req_valid & req_ready;

  // INPUT REGISTERS
  // The root gates take the accepted requests from copies of their own, so that the distribution
  // partition's inputs do not share a flop with the wide wake and idle logic.
  for (genvar client = 0; client < CLIENTS; client++) begin : gen_valid
    always_ff @(posedge clk) begin
      if (!rst_n[client]) begin
        cli_valid[client] <= 1'b0;
        wake[client] <= 1'b0;
      end else begin
        cli_valid[client] <= accept[client];
        wake[client] <= accept[client];
      end
    end
  end

  // The fields load on valid alone, which keeps ready off their load enable. They matter only
  // in the cycle after an accepted request.
  for (genvar client = 0; client < CLIENTS; client++) begin : gen_client
    always_ff @(posedge clk) begin
      if (req_valid[client]) begin
        cli_addr[client*ADDR_BITS +: ADDR_BITS] <= req_addr[client*ADDR_BITS +: ADDR_BITS];
        cli_id[client*ID_BITS +: ID_BITS] <= req_id[client*ID_BITS +: ID_BITS];
        cli_class[client*CLASS_BITS +: CLASS_BITS] <= req_class[client*CLASS_BITS +: CLASS_BITS];
      end
    end
  end

endmodule

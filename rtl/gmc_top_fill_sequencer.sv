// Schedules the banks' fill and replay ops into the allocators, one op a cycle.
module gmc_top_fill_sequencer
  import gmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // BANK SIDE
  input  logic [BANKS-1:0]              op_req,
  input  logic [BANKS*2-1:0]            op_kind,
  input  logic [BANKS*CLIENT_BITS-1:0]  op_client,
  output logic [BANKS-1:0]              op_grant,

  // ALLOCATOR SLOT
  output logic                          seq_valid,
  output logic [1:0]                    seq_op,
  output logic [2:0]                    seq_bank,
  output logic [CLIENT_BITS-1:0]        seq_client,

  output logic                          dist_hold_next,
  output logic [SLICES-1:0]             slice_hold_next
);

  logic [BANKS-1:0]       grant_last;
  logic [BANKS-1:0]       candidate;
  logic [BANK_BITS-1:0]   last;
  logic [BANK_BITS-1:0]   index;
  logic [BANK_BITS-1:0]   choice;
  logic                   found;
  logic                   tag_write;
  logic                   valid_next;
  logic [1:0]             op_next;
  logic [BANK_BITS-1:0]   bank_next;
  logic [CLIENT_BITS-1:0] client_next;
  logic [BANKS-1:0]       grant_next;

  // A bank updates its op request one or two edges after the grant pulse, so it is masked for
  // two cycles to avoid granting the same op twice.
  assign candidate = op_req & ~op_grant & ~grant_last;

  // ROUND ROBIN
  always_comb begin
    found = 1'b0;
    choice = last;
    for (int step = 1; step <= BANKS; step++) begin
      index = last + BANK_BITS'(step);
      if (!found && candidate[index]) begin
        found = 1'b1;
        choice = index;
      end
    end
  end

  // NEXT SLOT
  // The slot after a fill is always its tag write on the same bank, with no client held.
  assign tag_write = seq_valid & (seq_op == OP_FILL);

  always_comb begin
    if (tag_write) begin
      valid_next = 1'b1;
      op_next = OP_TAGWR;
      bank_next = BANK_BITS'(seq_bank);
      client_next = seq_client;
      grant_next = '0;
    end else begin
      valid_next = found;
      op_next = op_kind[choice*2 +: 2];
      bank_next = choice;
      client_next = op_client[choice*CLIENT_BITS +: CLIENT_BITS];
      grant_next = found ? BANKS'(1) << choice : '0;
    end
  end

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      op_grant <= '0;
      grant_last <= '0;
      last <= '0;
    end else begin
      seq_valid <= valid_next;
      op_grant <= grant_next;
      grant_last <= op_grant;
      if (!tag_write && found) begin
        last <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_op <= op_next;
    seq_bank <= 3'(bank_next);
    seq_client <= client_next;
  end

  // CLOCK HOLD
  assign dist_hold_next = valid_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    assign slice_hold_next[slice] = valid_next & (32'(bank_next) / BANKS_PER_SLICE == slice);
  end

endmodule

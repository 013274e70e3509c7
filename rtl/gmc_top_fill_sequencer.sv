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

  logic [BANKS-1:0]       candidate;
  logic [BANKS-1:0]       grant;
  logic                   found;
  logic                   tag_write;
  logic                   issue;
  logic [1:0]             chosen_kind;
  logic [CLIENT_BITS-1:0] chosen_client;
  logic [2:0]             chosen_bank;
  logic                   valid_next;
  logic [BANKS-1:0]       grant_next;

  // A bank shows its next op on the edge that ends its grant pulse, so the bank under the pulse
  // is left out to avoid granting the same op twice.
  assign candidate = op_req & ~op_grant;

  gmc_top_round_robin #(
    .WIDTH (BANKS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (issue),
    .grant   (grant),
    .found   (found)
  );

  // CHOSEN OP
  always_comb begin
    chosen_kind = '0;
    chosen_client = '0;
    chosen_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_kind = chosen_kind | (op_kind[bank*2 +: 2] & {2{grant[bank]}});
      chosen_client = chosen_client | (op_client[bank*CLIENT_BITS +: CLIENT_BITS] & {CLIENT_BITS{grant[bank]}});
      chosen_bank = chosen_bank | (3'(bank) & {3{grant[bank]}});
    end
  end

  // NEXT SLOT
  // The slot after a fill is always its tag write on the same bank, with no client held.
  assign tag_write = seq_valid & (seq_op == OP_FILL);
  assign issue = found & ~tag_write;
  assign valid_next = issue | tag_write;
  assign grant_next = grant & {BANKS{issue}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_op <= OP_LOOKUP;
      op_grant <= '0;
    end else begin
      seq_valid <= valid_next;
      seq_op <= tag_write ? OP_TAGWR : chosen_kind;
      op_grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!tag_write) begin
      seq_bank <= chosen_bank;
      seq_client <= chosen_client;
    end
  end

  // CLOCK HOLD
  // A slice needs its clock for the grant pulse. Both slots of a fill reach it through the
  // distribution partition, whose busy flag holds the clock from there.
  assign dist_hold_next = valid_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    assign slice_hold_next[slice] = |grant_next[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE];
  end

endmodule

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

  output logic                          busy,             // registered: a slot or a grant on its way
  output logic                          dist_hold_next,
  output logic [SLICES-1:0]             slice_hold_next
);

  logic [BANKS*2-1:0]           request_kind;
  logic [BANKS*CLIENT_BITS-1:0] request_client;
  logic [BANKS-1:0]             granted;             // grant pulse at the sequencer
  logic [BANKS-1:0]             granted_late;
  logic [BANKS-1:0]             candidate;          // the banks' ops, a cycle old, less stale ones
  logic [BANKS-1:0]             grant;
  logic                         found;
  logic                         tag_write;
  logic                         issue;
  logic [1:0]                   chosen_kind;
  logic [CLIENT_BITS-1:0]       chosen_client;
  logic [2:0]                   chosen_bank;
  logic [BANKS-1:0]             grant_next;
  logic                         slot_valid;         // the slot chosen last cycle
  logic                         slot_tag_write;
  logic                         slot_fill;          // the slot is the first of a fill
  logic [BANKS-1:0]             slot_grant;
  logic                         granted_fill;

  // TRANSPORT TO THE SEQUENCER
  // The sequencer works on registered copies of the ops, because a turn from the slices' outputs
  // through the choice and back to their inputs does not fit one cycle. The grant reaches a bank
  // two cycles after the choice, and its next op reaches the sequencer two cycles after that. A
  // bank is left out for the three cycles in which its copy still shows the op already granted,
  // and the copy is masked as it loads to keep the mask off the choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      granted <= '0;
      granted_late <= '0;
    end else begin
      candidate <= op_req & ~(grant_next | granted | granted_late);
      granted <= grant_next;
      granted_late <= granted;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= op_kind;
    request_client <= op_client;
  end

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

  // NEXT SLOT
  // The slot after a fill is always its tag write on the same bank, with no client held. The
  // choice is registered before it steers the op's fields into the slot registers.
  assign tag_write = slot_fill;
  assign issue = found & ~tag_write;
  assign grant_next = grant & {BANKS{issue}};

  always_comb begin
    granted_fill = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_fill = granted_fill | (grant[bank] & (request_kind[bank*2 +: 2] == OP_FILL));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_tag_write <= 1'b0;
      slot_fill <= 1'b0;
    end else begin
      slot_valid <= issue | tag_write;
      slot_tag_write <= tag_write;
      slot_fill <= issue & granted_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_grant <= grant;
    end
  end

  // CHOSEN OP
  // The copies still show the chosen op while its slot is formed, because the bank's next op
  // reaches them four cycles after the choice.
  always_comb begin
    chosen_kind = '0;
    chosen_client = '0;
    chosen_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_kind = chosen_kind | (request_kind[bank*2 +: 2] & {2{slot_grant[bank]}});
      chosen_client = chosen_client | (request_client[bank*CLIENT_BITS +: CLIENT_BITS] & {CLIENT_BITS{slot_grant[bank]}});
      chosen_bank = chosen_bank | (3'(bank) & {3{slot_grant[bank]}});
    end
  end

  // ALLOCATOR SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_op <= OP_LOOKUP;
    end else begin
      seq_valid <= slot_valid;
      seq_op <= slot_tag_write ? OP_TAGWR : chosen_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && !slot_tag_write) begin
      seq_bank <= chosen_bank;
      seq_client <= chosen_client;
    end
  end

  // TRANSPORT TO THE BANKS
  // The grant reaches the bank in the cycle that the slot leaves for the distribution partition,
  // so the bank's issue queue holds the op a cycle before the slot arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_grant <= '0;
    end else begin
      op_grant <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= slot_valid | seq_valid | |granted | |granted_late;
    end
  end

  // CLOCK HOLD
  // A slice needs its clock for the grant pulse. Both slots of a fill reach it through the
  // distribution partition, whose busy flag holds the clock from there.
  assign dist_hold_next = slot_valid;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    assign slice_hold_next[slice] = (|grant_next[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE]) |
                                    (|granted[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE]);
  end

endmodule

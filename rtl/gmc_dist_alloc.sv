// Allocator, credit counter and request register of one bank.
module gmc_dist_alloc
  import gmc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic [CLIENTS-1:0]              request,        // heads for this bank, not held
  input  logic [CLIENTS*CLIENTS-1:0]      above,          // [d*CLIENTS + c]: d ranks above c
  input  logic [CLIENTS*CLIENTS-1:0]      equal,          // [d*CLIENTS + c]: d and c rank equal
  input  logic [CLIENTS*ADDR_BITS-1:0]    head_addr,
  input  logic [CLIENTS*ID_BITS-1:0]      head_id,
  input  logic [CLIENTS*CLASS_BITS-1:0]   head_class,
  input  logic                            seq_here,
  input  logic [1:0]                      seq_op,
  input  logic [CLIENT_BITS-1:0]          seq_client,
  input  logic [1:0]                      credit_return,
  output logic [CLIENTS-1:0]              grant,
  output logic                            granted,
  output logic                            breq_valid,
  output logic [1:0]                      breq_op,
  output logic [ADDR_BITS-1:0]            breq_addr,
  output logic [CLIENT_BITS-1:0]          breq_client,
  output logic [ID_BITS-1:0]              breq_id,
  output logic [CLASS_BITS-1:0]           breq_class
);

  localparam int CREDIT_BITS = $clog2(MT_ENTRIES) + 1;

  logic [CLIENTS-1:1]     above_last;     // clients above the last lookup grant
  logic [CREDIT_BITS-1:0] credits;
  logic                   has_credit;

  logic [CLIENTS-1:0]     after_last;
  logic [CLIENTS-1:1]     after_grant;
  logic [CLIENTS-1:0]     turn_before [CLIENTS];
  logic [CLIENTS-1:0]     blocked;
  logic [CLIENTS-1:0]     pick;
  logic                   open;
  logic [CREDIT_BITS:0]   credit_sum;

  logic [ADDR_BITS-1:0]   pick_addr;
  logic [ID_BITS-1:0]     pick_id;
  logic [CLASS_BITS-1:0]  pick_class;
  logic [CLIENT_BITS-1:0] pick_client;

  // ROUND ROBIN ORDER
  // Client d comes before client c when it follows the last grantee more closely.
  assign after_last = {above_last, 1'b0};

  always_comb begin
    for (int d = 0; d < CLIENTS; d++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (d < c) begin
          turn_before[d][c] = after_last[d] | ~after_last[c];
        end else begin
          turn_before[d][c] = after_last[d] & ~after_last[c];
        end
      end
    end
  end

  // MATRIX ARBITER
  // A request is blocked by any other request of a higher level, or of the same level and an
  // earlier turn. The priority pairs come from registers, so a request passes only an AND-OR.
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      blocked[c] = 1'b0;
      for (int d = 0; d < CLIENTS; d++) begin
        if (d != c) begin
          blocked[c] = blocked[c] | request[d] & (above[d*CLIENTS + c] | equal[d*CLIENTS + c] & turn_before[d][c]);
        end
      end
    end
  end

  assign pick = request & ~blocked;

  // A sequencer op takes the bank for this cycle, and a lookup needs a miss-table credit.
  assign open = has_credit & ~seq_here;
  assign grant = pick & {CLIENTS{open}};
  assign granted = |request & open;

  always_comb begin
    for (int c = 1; c < CLIENTS; c++) begin
      after_grant[c] = |(grant & CLIENTS'((1 << c) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (granted) begin
      above_last <= after_grant;
    end
  end

  // CREDITS
  assign credit_sum = credits + (CREDIT_BITS + 1)'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(MT_ENTRIES);
      has_credit <= 1'b1;
    end else begin
      credits <= CREDIT_BITS'(credit_sum - (CREDIT_BITS + 1)'(granted));
      has_credit <= granted ? credit_sum > (CREDIT_BITS + 1)'(1) : credit_sum != '0;
    end
  end

  // WINNER PAYLOAD
  // Selected by the pick rather than the grant, to keep the credit and the sequencer slot off
  // this path. The payload of a sequencer op or of a bank without credit is not used.
  always_comb begin
    pick_addr = '0;
    pick_id = '0;
    pick_class = '0;
    pick_client = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      pick_addr = pick_addr | head_addr[c*ADDR_BITS +: ADDR_BITS] & {ADDR_BITS{pick[c]}};
      pick_id = pick_id | head_id[c*ID_BITS +: ID_BITS] & {ID_BITS{pick[c]}};
      pick_class = pick_class | head_class[c*CLASS_BITS +: CLASS_BITS] & {CLASS_BITS{pick[c]}};
      pick_client = pick_client | CLIENT_BITS'(c) & {CLIENT_BITS{pick[c]}};
    end
  end

  // BANK REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      breq_valid <= 1'b0;
    end else begin
      breq_valid <= seq_here | granted;
    end
  end

  always_ff @(posedge clk) begin
    breq_op <= seq_here ? seq_op : OP_LOOKUP;
    breq_client <= seq_here ? seq_client : pick_client;
    breq_addr <= pick_addr;
    breq_id <= pick_id;
    breq_class <= pick_class;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic checked;

  gmc_check_enable u_check_enable (
    .clk    (clk),
    .reset  (reset),
    .enable (checked)
  );

  always_ff @(posedge clk) begin
    if (checked) begin
      assert (credit_sum <= (CREDIT_BITS + 1)'(MT_ENTRIES));
      assert ((grant & (grant - 1'b1)) == '0);
    end
  end
`endif

endmodule

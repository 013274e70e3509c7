// Distribution partition: client queues, bank allocators, return crossbar and way quotas.
module gmc_dist
  import gmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [7:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                     scan_out,

  // CLIENT REQUESTS
  input  logic [CLIENTS-1:0]             cli_valid,
  input  logic [CLIENTS*ADDR_BITS-1:0]   cli_addr,
  input  logic [CLIENTS*ID_BITS-1:0]     cli_id,
  input  logic [CLIENTS*CLASS_BITS-1:0]  cli_class,
  output logic [CLIENTS-1:0]             cli_ready,

  // CLIENT RETURNS
  output logic [CLIENTS-1:0]             rsp_valid,
  output logic [CLIENTS*ID_BITS-1:0]     rsp_id,
  output logic [CLIENTS*LINE_BITS-1:0]   rsp_data,

  // SEQUENCER SLOT
  input  logic                           seq_valid,
  input  logic [1:0]                     seq_op,
  input  logic [2:0]                     seq_bank,
  input  logic [CLIENT_BITS-1:0]         seq_client,

  // BANK REQUESTS
  output logic [BANKS-1:0]               breq_valid,
  output logic [BANKS*2-1:0]             breq_op,
  output logic [BANKS*ADDR_BITS-1:0]     breq_addr,
  output logic [BANKS*CLIENT_BITS-1:0]   breq_client,
  output logic [BANKS*ID_BITS-1:0]       breq_id,
  output logic [BANKS*CLASS_BITS-1:0]    breq_class,
  input  logic [BANKS*2-1:0]             credit_return,

  // BANK RETURNS
  input  logic [BANKS-1:0]               ret_valid,
  input  logic [BANKS*CLIENT_BITS-1:0]   ret_client,
  input  logic [BANKS*ID_BITS-1:0]       ret_id,
  input  logic [BANKS*LINE_BITS-1:0]     ret_data,

  // WAY PARTITIONING
  input  logic [BANKS-1:0]               hit_valid,
  input  logic [BANKS*CLASS_BITS-1:0]    hit_class,
  input  logic [BANKS*WAY_BITS-1:0]      hit_pos,
  output logic [CLASSES*QUOTA_BITS-1:0]  quota,
  input  logic                           cfg_quota_fixed,
  input  logic [CLASSES*QUOTA_BITS-1:0]  cfg_quota,
  input  logic [4:0]                     cfg_epoch_log2,

  output logic                           busy
);

  logic                         rst_q;
  logic                         reset;

  logic [CLIENTS-1:0]           held;
  logic [BANKS-1:0]             seq_here;
  logic [CLIENTS-1:0]           pop;
  logic [BANKS-1:0]             bank_granted;
  logic [CLIENTS-1:0]           grant [BANKS];
  logic [CLIENTS-1:0]           request [BANKS];

  logic [CLIENTS-1:0]           head_valid;
  logic [BANKS-1:0]             head_bank [CLIENTS];
  logic [CLIENTS*LEVELS-1:0]    level_pop;
  logic [CLIENTS*LEVELS-1:0]    level_hold;
  logic [CLIENTS*CLASSES-1:0]   below_pop;
  logic [CLIENTS*CLASSES-1:0]   below_hold;
  logic [CLIENTS*CLIENTS-1:0]   above;
  logic [CLIENTS*CLIENTS-1:0]   equal;
  logic [CLIENTS*ADDR_BITS-1:0] head_addr;
  logic [CLIENTS*ID_BITS-1:0]   head_id;
  logic [CLIENTS*CLASS_BITS-1:0] head_class;
  logic                         return_active;

  assign scan_out = '0;

  // RESET
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // SEQUENCER SLOT
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      held[c] = seq_valid & (seq_op != OP_TAGWR) & (seq_client == CLIENT_BITS'(c));
    end
    for (int b = 0; b < BANKS; b++) begin
      seq_here[b] = seq_valid & (seq_bank == 3'(b));
    end
  end

  // CLIENT QUEUES
  for (genvar c = 0; c < CLIENTS; c++) begin : g_queue
    gmc_dist_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .push         (cli_valid[c]),
      .push_addr    (cli_addr[c*ADDR_BITS +: ADDR_BITS]),
      .push_id      (cli_id[c*ID_BITS +: ID_BITS]),
      .push_class   (cli_class[c*CLASS_BITS +: CLASS_BITS]),
      .pop          (pop[c]),
      .bank_granted (bank_granted),
      .head_valid   (head_valid[c]),
      .head_bank    (head_bank[c]),
      .level_pop    (level_pop[c*LEVELS +: LEVELS]),
      .level_hold   (level_hold[c*LEVELS +: LEVELS]),
      .below_pop    (below_pop[c*CLASSES +: CLASSES]),
      .below_hold   (below_hold[c*CLASSES +: CLASSES]),
      .head_addr    (head_addr[c*ADDR_BITS +: ADDR_BITS]),
      .head_id      (head_id[c*ID_BITS +: ID_BITS]),
      .head_class   (head_class[c*CLASS_BITS +: CLASS_BITS]),
      .ready        (cli_ready[c])
    );
  end

  // LEVEL ORDER
  gmc_dist_order u_order (
    .clk        (clk),
    .pop        (pop),
    .level_pop  (level_pop),
    .level_hold (level_hold),
    .below_pop  (below_pop),
    .below_hold (below_hold),
    .above      (above),
    .equal      (equal)
  );

  // BANK ALLOCATORS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        request[b][c] = head_valid[c] & head_bank[c][b] & ~held[c];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_alloc
    gmc_dist_alloc u_alloc (
      .clk           (clk),
      .reset         (reset),
      .request       (request[b]),
      .above         (above),
      .equal         (equal),
      .head_addr     (head_addr),
      .head_id       (head_id),
      .head_class    (head_class),
      .seq_here      (seq_here[b]),
      .seq_op        (seq_op),
      .seq_client    (seq_client),
      .credit_return (credit_return[b*2 +: 2]),
      .grant         (grant[b]),
      .granted       (bank_granted[b]),
      .breq_valid    (breq_valid[b]),
      .breq_op       (breq_op[b*2 +: 2]),
      .breq_addr     (breq_addr[b*ADDR_BITS +: ADDR_BITS]),
      .breq_client   (breq_client[b*CLIENT_BITS +: CLIENT_BITS]),
      .breq_id       (breq_id[b*ID_BITS +: ID_BITS]),
      .breq_class    (breq_class[b*CLASS_BITS +: CLASS_BITS])
    );
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | grant[b];
    end
  end

  // RETURNS
  gmc_dist_return u_return (
    .clk        (clk),
    .reset      (reset),
    .ret_valid  (ret_valid),
    .ret_client (ret_client),
    .ret_id     (ret_id),
    .ret_data   (ret_data),
    .rsp_valid  (rsp_valid),
    .rsp_id     (rsp_id),
    .rsp_data   (rsp_data),
    .active     (return_active)
  );

  // WAY QUOTAS
  gmc_dist_quota u_quota (
    .clk             (clk),
    .reset           (reset),
    .hit_valid       (hit_valid),
    .hit_class       (hit_class),
    .hit_pos         (hit_pos),
    .cfg_quota_fixed (cfg_quota_fixed),
    .cfg_quota       (cfg_quota),
    .cfg_epoch_log2  (cfg_epoch_log2),
    .quota           (quota)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |head_valid | |breq_valid | return_active;
    end
  end

endmodule

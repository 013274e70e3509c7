// Slice partition: its banks between the input and output registers at the hub corner.
module gmc_slice
  import gmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [7:0]                            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                            scan_out,
  input  logic [1:0]                            slice_id,

  // REQUESTS
  input  logic [BANKS_PER_SLICE-1:0]            breq_valid,
  input  logic [BANKS_PER_SLICE*2-1:0]          breq_op,
  input  logic [BANKS_PER_SLICE*ADDR_BITS-1:0]  breq_addr,
  input  logic [BANKS_PER_SLICE*CLIENT_BITS-1:0] breq_client,
  input  logic [BANKS_PER_SLICE*ID_BITS-1:0]    breq_id,
  input  logic [BANKS_PER_SLICE*CLASS_BITS-1:0] breq_class,

  // RETURNS
  output logic [BANKS_PER_SLICE-1:0]            ret_valid,
  output logic [BANKS_PER_SLICE*CLIENT_BITS-1:0] ret_client,
  output logic [BANKS_PER_SLICE*ID_BITS-1:0]    ret_id,
  output logic [BANKS_PER_SLICE*LINE_BITS-1:0]  ret_data,
  output logic [BANKS_PER_SLICE*2-1:0]          credit_return,
  output logic [BANKS_PER_SLICE-1:0]            hit_valid,
  output logic [BANKS_PER_SLICE*CLASS_BITS-1:0] hit_class,
  output logic [BANKS_PER_SLICE*WAY_BITS-1:0]   hit_pos,
  input  logic [CLASSES*QUOTA_BITS-1:0]         quota,

  // MISSES AND FILLS
  output logic [BANKS_PER_SLICE-1:0]            miss_req_valid,
  output logic [BANKS_PER_SLICE*ADDR_BITS-1:0]  miss_req_addr,
  output logic [BANKS_PER_SLICE*ENTRY_BITS-1:0] miss_req_entry,
  input  logic [BANKS_PER_SLICE-1:0]            miss_req_taken,
  input  logic [BANKS_PER_SLICE-1:0]            fill_wr_valid,
  input  logic [ENTRY_BITS-1:0]                 fill_wr_entry,
  input  logic [LINE_BITS-1:0]                  fill_wr_data,
  output logic [BANKS_PER_SLICE-1:0]            fill_buf_ready,
  output logic [BANKS_PER_SLICE-1:0]            fill_drop,
  output logic [BANKS_PER_SLICE-1:0]            op_req,
  output logic [BANKS_PER_SLICE*2-1:0]          op_kind,
  output logic [BANKS_PER_SLICE*CLIENT_BITS-1:0] op_client,
  input  logic [BANKS_PER_SLICE-1:0]            op_grant,

  // STATUS
  input  logic                                  inval,
  output logic                                  busy,
  output logic                                  pending
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // RESET AND SHARED INPUTS
  logic                          rst;
  logic                          inval_q;
  logic [CLASSES*QUOTA_BITS-1:0] quota_q;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inval_q <= 1'b0;
      quota_q <= {CLASSES{QUOTA_BITS'(WAYS / CLASSES)}};
    end else begin
      inval_q <= inval;
      quota_q <= quota;
    end
  end

  // FILL INPUT REGISTER
  logic [BANKS_PER_SLICE-1:0] fill_valid;
  logic [ENTRY_BITS-1:0]      fill_entry;
  logic [LINE_BITS-1:0]       fill_data;

  always_ff @(posedge clk) begin
    if (rst)
      fill_valid <= '0;
    else
      fill_valid <= fill_wr_valid;
  end

  always_ff @(posedge clk) begin
    if (|fill_wr_valid) begin
      fill_entry <= fill_wr_entry;
      fill_data <= fill_wr_data;
    end
  end

  // BANKS
  logic [BANKS_PER_SLICE-1:0] bank_busy;
  logic [BANKS_PER_SLICE-1:0] bank_pending;
  logic [BANKS_PER_SLICE-1:0] in_valid;
  logic [BANKS_PER_SLICE-1:0] out_valid;

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_bank

    // INPUT REGISTER
    logic [1:0]             in_op;
    logic [ADDR_BITS-1:0]   in_addr;
    logic [CLIENT_BITS-1:0] in_client;
    logic [ID_BITS-1:0]     in_id;
    logic [CLASS_BITS-1:0]  in_class;

    always_ff @(posedge clk) begin
      if (rst)
        in_valid[bank] <= 1'b0;
      else
        in_valid[bank] <= breq_valid[bank];
    end

    always_ff @(posedge clk) begin
      if (breq_valid[bank]) begin
        in_op <= breq_op[bank*2 +: 2];
        in_addr <= breq_addr[bank*ADDR_BITS +: ADDR_BITS];
        in_client <= breq_client[bank*CLIENT_BITS +: CLIENT_BITS];
        in_id <= breq_id[bank*ID_BITS +: ID_BITS];
        in_class <= breq_class[bank*CLASS_BITS +: CLASS_BITS];
      end
    end

    // BANK
    logic                   bank_ret_valid;
    logic [CLIENT_BITS-1:0] bank_ret_client;
    logic [ID_BITS-1:0]     bank_ret_id;
    logic [LINE_BITS-1:0]   bank_ret_data;

    gmc_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .bank           (BANK_BITS'(slice_id * BANKS_PER_SLICE + bank)),
      .inval          (inval_q),
      .quota          (quota_q),
      .req_valid      (in_valid[bank]),
      .req_op         (in_op),
      .req_addr       (in_addr),
      .req_client     (in_client),
      .req_id         (in_id),
      .req_class      (in_class),
      .ret_valid      (bank_ret_valid),
      .ret_client     (bank_ret_client),
      .ret_id         (bank_ret_id),
      .ret_data       (bank_ret_data),
      .credit_return  (credit_return[bank*2 +: 2]),
      .hit_valid      (hit_valid[bank]),
      .hit_class      (hit_class[bank*CLASS_BITS +: CLASS_BITS]),
      .hit_pos        (hit_pos[bank*WAY_BITS +: WAY_BITS]),
      .miss_req_valid (miss_req_valid[bank]),
      .miss_req_addr  (miss_req_addr[bank*ADDR_BITS +: ADDR_BITS]),
      .miss_req_entry (miss_req_entry[bank*ENTRY_BITS +: ENTRY_BITS]),
      .miss_req_taken (miss_req_taken[bank]),
      .fill_incoming  (fill_wr_valid[bank]),
      .fill_valid     (fill_valid[bank]),
      .fill_entry     (fill_entry),
      .fill_data      (fill_data),
      .fill_buf_ready (fill_buf_ready[bank]),
      .fill_drop      (fill_drop[bank]),
      .op_req         (op_req[bank]),
      .op_kind        (op_kind[bank*2 +: 2]),
      .op_client      (op_client[bank*CLIENT_BITS +: CLIENT_BITS]),
      .op_grant       (op_grant[bank]),
      .busy           (bank_busy[bank]),
      .pending        (bank_pending[bank])
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (rst)
        out_valid[bank] <= 1'b0;
      else
        out_valid[bank] <= bank_ret_valid;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ret_client[bank*CLIENT_BITS +: CLIENT_BITS] <= '0;
        ret_id[bank*ID_BITS +: ID_BITS] <= '0;
      end else if (bank_ret_valid) begin
        ret_client[bank*CLIENT_BITS +: CLIENT_BITS] <= bank_ret_client;
        ret_id[bank*ID_BITS +: ID_BITS] <= bank_ret_id;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_ret_valid)
        ret_data[bank*LINE_BITS +: LINE_BITS] <= bank_ret_data;
    end

  end

  assign ret_valid = out_valid;

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pending <= 1'b0;
    end else begin
      busy <= |bank_busy || |in_valid || |out_valid || |fill_valid;
      pending <= |bank_pending;
    end
  end

endmodule

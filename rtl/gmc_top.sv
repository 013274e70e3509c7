// Top level of the geometry and micromap cache.
module gmc_top
  import gmc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // CLIENT TRI0
  input  logic         tri0_req_valid,
  output logic         tri0_req_ready,
  input  logic [34:0]  tri0_req_addr,
  input  logic [7:0]   tri0_req_id,
  input  logic [1:0]   tri0_req_class,
  output logic         tri0_rsp_valid,
  output logic [7:0]   tri0_rsp_id,
  output logic [255:0] tri0_rsp_data,

  // CLIENT TRI1
  input  logic         tri1_req_valid,
  output logic         tri1_req_ready,
  input  logic [34:0]  tri1_req_addr,
  input  logic [7:0]   tri1_req_id,
  input  logic [1:0]   tri1_req_class,
  output logic         tri1_rsp_valid,
  output logic [7:0]   tri1_rsp_id,
  output logic [255:0] tri1_rsp_data,

  // CLIENT TRI2
  input  logic         tri2_req_valid,
  output logic         tri2_req_ready,
  input  logic [34:0]  tri2_req_addr,
  input  logic [7:0]   tri2_req_id,
  input  logic [1:0]   tri2_req_class,
  output logic         tri2_rsp_valid,
  output logic [7:0]   tri2_rsp_id,
  output logic [255:0] tri2_rsp_data,

  // CLIENT TRI3
  input  logic         tri3_req_valid,
  output logic         tri3_req_ready,
  input  logic [34:0]  tri3_req_addr,
  input  logic [7:0]   tri3_req_id,
  input  logic [1:0]   tri3_req_class,
  output logic         tri3_rsp_valid,
  output logic [7:0]   tri3_rsp_id,
  output logic [255:0] tri3_rsp_data,

  // CLIENT STA0
  input  logic         sta0_req_valid,
  output logic         sta0_req_ready,
  input  logic [34:0]  sta0_req_addr,
  input  logic [7:0]   sta0_req_id,
  input  logic [1:0]   sta0_req_class,
  output logic         sta0_rsp_valid,
  output logic [7:0]   sta0_rsp_id,
  output logic [255:0] sta0_rsp_data,

  // CLIENT STA1
  input  logic         sta1_req_valid,
  output logic         sta1_req_ready,
  input  logic [34:0]  sta1_req_addr,
  input  logic [7:0]   sta1_req_id,
  input  logic [1:0]   sta1_req_class,
  output logic         sta1_rsp_valid,
  output logic [7:0]   sta1_rsp_id,
  output logic [255:0] sta1_rsp_data,

  // CLIENT UMM0
  input  logic         umm0_req_valid,
  output logic         umm0_req_ready,
  input  logic [34:0]  umm0_req_addr,
  input  logic [7:0]   umm0_req_id,
  input  logic [1:0]   umm0_req_class,
  output logic         umm0_rsp_valid,
  output logic [7:0]   umm0_rsp_id,
  output logic [255:0] umm0_rsp_data,

  // CLIENT UMM1
  input  logic         umm1_req_valid,
  output logic         umm1_req_ready,
  input  logic [34:0]  umm1_req_addr,
  input  logic [7:0]   umm1_req_id,
  input  logic [1:0]   umm1_req_class,
  output logic         umm1_rsp_valid,
  output logic [7:0]   umm1_rsp_id,
  output logic [255:0] umm1_rsp_data,

  // MISS PORT
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [34:0]  miss_addr,
  output logic [6:0]   miss_tag,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [6:0]   fill_tag,
  input  logic [255:0] fill_data,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [44:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [44:0]  scan_out
);


  localparam int BPS = BANKS_PER_SLICE;
  localparam int ROWS = 2;                               // slices 0 and 1 north of the band, 2 and 3 south

  // Copies of the top's reset, one for each group of registers that stands together.
  localparam int ACTIVE_NORTH = 0;                       // input registers of the north ports
  localparam int ACTIVE_EAST = 1;                        // input registers of the micromap ports
  localparam int ACTIVE_CONTROL = 2;                     // units below the hub
  localparam int ACTIVE_REGISTERS = 3;                   // register file and invalidate
  localparam int ACTIVE_COPIES = 4;

  // RESETS
  logic partition_reset_n;
  logic core_reset_n;
  logic [ACTIVE_COPIES-1:0] core_active;
  logic handshake_reset_n;

  // CLIENT PORTS
  logic [CLIENTS-1:0]            req_valid;
  logic [CLIENTS-1:0]            req_ready;
  logic [CLIENTS*ADDR_BITS-1:0]  req_addr;
  logic [CLIENTS*ID_BITS-1:0]    req_id;
  logic [CLIENTS*CLASS_BITS-1:0] req_class;
  logic [CLIENTS-1:0]            rsp_valid;
  logic [CLIENTS*ID_BITS-1:0]    rsp_id;
  logic [CLIENTS*LINE_BITS-1:0]  rsp_data;
  logic [CLIENTS-1:0]            cli_valid;
  logic [CLIENTS*ADDR_BITS-1:0]  cli_addr;
  logic [CLIENTS*ID_BITS-1:0]    cli_id;
  logic [CLIENTS*CLASS_BITS-1:0] cli_class;
  logic [CLIENTS-1:0]            cli_ready;
  logic [CLIENTS-1:0]            wake;

  // DISTRIBUTION AND BANKS
  logic                          seq_valid;
  logic [1:0]                    seq_op;
  logic [2:0]                    seq_bank;
  logic [CLIENT_BITS-1:0]        seq_client;
  logic [BANKS-1:0]              breq_valid;
  logic [BANKS*2-1:0]            breq_op;
  logic [BANKS*ADDR_BITS-1:0]    breq_addr;
  logic [BANKS*CLIENT_BITS-1:0]  breq_client;
  logic [BANKS*ID_BITS-1:0]      breq_id;
  logic [BANKS*CLASS_BITS-1:0]   breq_class;
  logic [BANKS*2-1:0]            credit_return;
  logic [BANKS-1:0]              ret_valid;
  logic [BANKS*CLIENT_BITS-1:0]  ret_client;
  logic [BANKS*ID_BITS-1:0]      ret_id;
  logic [BANKS*LINE_BITS-1:0]    ret_data;
  logic [BANKS-1:0]              hit_valid;
  logic [BANKS*CLASS_BITS-1:0]   hit_class;
  logic [BANKS*WAY_BITS-1:0]     hit_pos;
  logic [CLASSES*QUOTA_BITS-1:0] quota;
  logic                          cfg_quota_fixed;
  logic [CLASSES*QUOTA_BITS-1:0] cfg_quota;
  logic [4:0]                    cfg_epoch_log2;
  logic                          dist_quota_fixed;
  logic [CLASSES*QUOTA_BITS-1:0] dist_quota;
  logic [4:0]                    dist_epoch_log2;
  logic                          dist_busy;
  logic [SLICES-1:0]             slice_busy;
  logic [SLICES-1:0]             slice_pending;
  logic                          dist_busy_seen;
  logic [SLICES-1:0]             slice_busy_seen;
  logic [SLICES-1:0]             slice_pending_seen;
  logic                          wake_seen;
  logic                          control_busy;

  // MISS, FILL AND OPS
  logic [BANKS-1:0]              miss_req_valid;
  logic [BANKS*ADDR_BITS-1:0]    miss_req_addr;
  logic [BANKS*ENTRY_BITS-1:0]   miss_req_entry;
  logic [BANKS-1:0]              miss_req_taken;
  logic                          miss_sent;
  logic                          miss_busy;
  logic [BANKS-1:0]              fill_buf_ready;
  logic [BANKS-1:0]              fill_wr_valid;
  logic [ROWS*ENTRY_BITS-1:0]    fill_wr_entry;
  logic [ROWS*LINE_BITS-1:0]     fill_wr_data;
  logic [BANKS-1:0]              fill_drop;
  logic                          fill_busy;
  logic                          fill_unknown;
  logic [BANKS-1:0]              op_req;
  logic [BANKS*2-1:0]            op_kind;
  logic [BANKS*CLIENT_BITS-1:0]  op_client;
  logic [BANKS-1:0]              op_grant;
  logic                          op_busy;

  // REGISTERS
  logic                          request;
  logic                          write;
  logic [7:0]                    address;
  logic [31:0]                   write_data;
  logic                          quota_valid;
  logic                          acknowledge;
  logic [31:0]                   read_hold;
  logic                          access;
  logic [31:0]                   read_data;
  logic                          invalidate_busy;
  logic                          invalidate;
  logic [SLICES-1:0]             slice_invalidate;
  logic                          quiet;

  // CLOCKS
  logic                          dist_clk;
  logic [SLICES-1:0]             slice_clk;
  logic                          idle;
  logic                          dist_hold_next;
  logic                          op_dist_hold_next;
  logic                          config_written;
  logic [SLICES-1:0]             miss_hold_next;
  logic [SLICES-1:0]             fill_hold_next;
  logic [SLICES-1:0]             op_hold_next;
  logic [SLICES-1:0]             slice_hold_next;

  // PORT MAPPING
  assign req_valid = {umm1_req_valid, umm0_req_valid, sta1_req_valid, sta0_req_valid, tri3_req_valid, tri2_req_valid, tri1_req_valid, tri0_req_valid};
  assign req_addr = {umm1_req_addr, umm0_req_addr, sta1_req_addr, sta0_req_addr, tri3_req_addr, tri2_req_addr, tri1_req_addr, tri0_req_addr};
  assign req_id = {umm1_req_id, umm0_req_id, sta1_req_id, sta0_req_id, tri3_req_id, tri2_req_id, tri1_req_id, tri0_req_id};
  assign req_class = {umm1_req_class, umm0_req_class, sta1_req_class, sta0_req_class, tri3_req_class, tri2_req_class, tri1_req_class, tri0_req_class};

  assign tri0_req_ready = req_ready[0];
  assign tri0_rsp_valid = rsp_valid[0];
  assign tri0_rsp_id = rsp_id[0*ID_BITS +: ID_BITS];
  assign tri0_rsp_data = rsp_data[0*LINE_BITS +: LINE_BITS];
  assign tri1_req_ready = req_ready[1];
  assign tri1_rsp_valid = rsp_valid[1];
  assign tri1_rsp_id = rsp_id[1*ID_BITS +: ID_BITS];
  assign tri1_rsp_data = rsp_data[1*LINE_BITS +: LINE_BITS];
  assign tri2_req_ready = req_ready[2];
  assign tri2_rsp_valid = rsp_valid[2];
  assign tri2_rsp_id = rsp_id[2*ID_BITS +: ID_BITS];
  assign tri2_rsp_data = rsp_data[2*LINE_BITS +: LINE_BITS];
  assign tri3_req_ready = req_ready[3];
  assign tri3_rsp_valid = rsp_valid[3];
  assign tri3_rsp_id = rsp_id[3*ID_BITS +: ID_BITS];
  assign tri3_rsp_data = rsp_data[3*LINE_BITS +: LINE_BITS];
  assign sta0_req_ready = req_ready[4];
  assign sta0_rsp_valid = rsp_valid[4];
  assign sta0_rsp_id = rsp_id[4*ID_BITS +: ID_BITS];
  assign sta0_rsp_data = rsp_data[4*LINE_BITS +: LINE_BITS];
  assign sta1_req_ready = req_ready[5];
  assign sta1_rsp_valid = rsp_valid[5];
  assign sta1_rsp_id = rsp_id[5*ID_BITS +: ID_BITS];
  assign sta1_rsp_data = rsp_data[5*LINE_BITS +: LINE_BITS];
  assign umm0_req_ready = req_ready[6];
  assign umm0_rsp_valid = rsp_valid[6];
  assign umm0_rsp_id = rsp_id[6*ID_BITS +: ID_BITS];
  assign umm0_rsp_data = rsp_data[6*LINE_BITS +: LINE_BITS];
  assign umm1_req_ready = req_ready[7];
  assign umm1_rsp_valid = rsp_valid[7];
  assign umm1_rsp_id = rsp_id[7*ID_BITS +: ID_BITS];
  assign umm1_rsp_data = rsp_data[7*LINE_BITS +: LINE_BITS];

  // RESET SYNCHRONIZERS
  gmc_top_reset #(
    .COPIES (ACTIVE_COPIES)
  ) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .partition_reset_n (partition_reset_n),
    .core_reset_n      (core_reset_n),
    .core_active       (core_active),
    .handshake_reset_n (handshake_reset_n)
  );

  // CLIENT INPUT REGISTERS
  // Ready falls on the edge after the invalidation has started, a cycle after the write that
  // starts it, which keeps the register decode off the ready flops at the port edges.
  gmc_top_client_ports u_client_ports (
    .clk       (clk),
    .rst_n     ({{2{core_active[ACTIVE_EAST]}}, {6{core_active[ACTIVE_NORTH]}}}),
    .open_next (core_reset_n & ~invalidate_busy),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_addr  (req_addr),
    .req_id    (req_id),
    .req_class (req_class),
    .cli_ready (cli_ready),
    .cli_valid (cli_valid),
    .cli_addr  (cli_addr),
    .cli_id    (cli_id),
    .cli_class (cli_class),
    .wake      (wake)
  );

  // DISTRIBUTION PARTITION
  gmc_dist u_dist (
    .clk             (dist_clk),
    .rst_n           (partition_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .cli_valid       (cli_valid),
    .cli_addr        (cli_addr),
    .cli_id          (cli_id),
    .cli_class       (cli_class),
    .cli_ready       (cli_ready),
    .rsp_valid       (rsp_valid),
    .rsp_id          (rsp_id),
    .rsp_data        (rsp_data),
    .seq_valid       (seq_valid),
    .seq_op          (seq_op),
    .seq_bank        (seq_bank),
    .seq_client      (seq_client),
    .breq_valid      (breq_valid),
    .breq_op         (breq_op),
    .breq_addr       (breq_addr),
    .breq_client     (breq_client),
    .breq_id         (breq_id),
    .breq_class      (breq_class),
    .credit_return   (credit_return),
    .ret_valid       (ret_valid),
    .ret_client      (ret_client),
    .ret_id          (ret_id),
    .ret_data        (ret_data),
    .hit_valid       (hit_valid),
    .hit_class       (hit_class),
    .hit_pos         (hit_pos),
    .quota           (quota),
    .cfg_quota_fixed (dist_quota_fixed),
    .cfg_quota       (dist_quota),
    .cfg_epoch_log2  (dist_epoch_log2),
    .busy            (dist_busy)
  );

  // SLICES
  gmc_slice u_slice0 (
    .clk            (slice_clk[0]),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .slice_id       (2'd0),
    .breq_valid     (breq_valid[0*BPS +: BPS]),
    .breq_op        (breq_op[0*BPS*2 +: BPS*2]),
    .breq_addr      (breq_addr[0*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .breq_client    (breq_client[0*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .breq_id        (breq_id[0*BPS*ID_BITS +: BPS*ID_BITS]),
    .breq_class     (breq_class[0*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .ret_valid      (ret_valid[0*BPS +: BPS]),
    .ret_client     (ret_client[0*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .ret_id         (ret_id[0*BPS*ID_BITS +: BPS*ID_BITS]),
    .ret_data       (ret_data[0*BPS*LINE_BITS +: BPS*LINE_BITS]),
    .credit_return  (credit_return[0*BPS*2 +: BPS*2]),
    .hit_valid      (hit_valid[0*BPS +: BPS]),
    .hit_class      (hit_class[0*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .hit_pos        (hit_pos[0*BPS*WAY_BITS +: BPS*WAY_BITS]),
    .quota          (quota),
    .miss_req_valid (miss_req_valid[0*BPS +: BPS]),
    .miss_req_addr  (miss_req_addr[0*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .miss_req_entry (miss_req_entry[0*BPS*ENTRY_BITS +: BPS*ENTRY_BITS]),
    .miss_req_taken (miss_req_taken[0*BPS +: BPS]),
    .fill_wr_valid  (fill_wr_valid[0*BPS +: BPS]),
    .fill_wr_entry  (fill_wr_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .fill_wr_data   (fill_wr_data[0*LINE_BITS +: LINE_BITS]),
    .fill_buf_ready (fill_buf_ready[0*BPS +: BPS]),
    .fill_drop      (fill_drop[0*BPS +: BPS]),
    .op_req         (op_req[0*BPS +: BPS]),
    .op_kind        (op_kind[0*BPS*2 +: BPS*2]),
    .op_client      (op_client[0*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .op_grant       (op_grant[0*BPS +: BPS]),
    .inval          (slice_invalidate[0]),
    .busy           (slice_busy[0]),
    .pending        (slice_pending[0])
  );

  gmc_slice u_slice1 (
    .clk            (slice_clk[1]),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .slice_id       (2'd1),
    .breq_valid     (breq_valid[1*BPS +: BPS]),
    .breq_op        (breq_op[1*BPS*2 +: BPS*2]),
    .breq_addr      (breq_addr[1*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .breq_client    (breq_client[1*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .breq_id        (breq_id[1*BPS*ID_BITS +: BPS*ID_BITS]),
    .breq_class     (breq_class[1*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .ret_valid      (ret_valid[1*BPS +: BPS]),
    .ret_client     (ret_client[1*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .ret_id         (ret_id[1*BPS*ID_BITS +: BPS*ID_BITS]),
    .ret_data       (ret_data[1*BPS*LINE_BITS +: BPS*LINE_BITS]),
    .credit_return  (credit_return[1*BPS*2 +: BPS*2]),
    .hit_valid      (hit_valid[1*BPS +: BPS]),
    .hit_class      (hit_class[1*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .hit_pos        (hit_pos[1*BPS*WAY_BITS +: BPS*WAY_BITS]),
    .quota          (quota),
    .miss_req_valid (miss_req_valid[1*BPS +: BPS]),
    .miss_req_addr  (miss_req_addr[1*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .miss_req_entry (miss_req_entry[1*BPS*ENTRY_BITS +: BPS*ENTRY_BITS]),
    .miss_req_taken (miss_req_taken[1*BPS +: BPS]),
    .fill_wr_valid  (fill_wr_valid[1*BPS +: BPS]),
    .fill_wr_entry  (fill_wr_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .fill_wr_data   (fill_wr_data[0*LINE_BITS +: LINE_BITS]),
    .fill_buf_ready (fill_buf_ready[1*BPS +: BPS]),
    .fill_drop      (fill_drop[1*BPS +: BPS]),
    .op_req         (op_req[1*BPS +: BPS]),
    .op_kind        (op_kind[1*BPS*2 +: BPS*2]),
    .op_client      (op_client[1*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .op_grant       (op_grant[1*BPS +: BPS]),
    .inval          (slice_invalidate[1]),
    .busy           (slice_busy[1]),
    .pending        (slice_pending[1])
  );

  gmc_slice u_slice2 (
    .clk            (slice_clk[2]),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .slice_id       (2'd2),
    .breq_valid     (breq_valid[2*BPS +: BPS]),
    .breq_op        (breq_op[2*BPS*2 +: BPS*2]),
    .breq_addr      (breq_addr[2*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .breq_client    (breq_client[2*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .breq_id        (breq_id[2*BPS*ID_BITS +: BPS*ID_BITS]),
    .breq_class     (breq_class[2*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .ret_valid      (ret_valid[2*BPS +: BPS]),
    .ret_client     (ret_client[2*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .ret_id         (ret_id[2*BPS*ID_BITS +: BPS*ID_BITS]),
    .ret_data       (ret_data[2*BPS*LINE_BITS +: BPS*LINE_BITS]),
    .credit_return  (credit_return[2*BPS*2 +: BPS*2]),
    .hit_valid      (hit_valid[2*BPS +: BPS]),
    .hit_class      (hit_class[2*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .hit_pos        (hit_pos[2*BPS*WAY_BITS +: BPS*WAY_BITS]),
    .quota          (quota),
    .miss_req_valid (miss_req_valid[2*BPS +: BPS]),
    .miss_req_addr  (miss_req_addr[2*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .miss_req_entry (miss_req_entry[2*BPS*ENTRY_BITS +: BPS*ENTRY_BITS]),
    .miss_req_taken (miss_req_taken[2*BPS +: BPS]),
    .fill_wr_valid  (fill_wr_valid[2*BPS +: BPS]),
    .fill_wr_entry  (fill_wr_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .fill_wr_data   (fill_wr_data[1*LINE_BITS +: LINE_BITS]),
    .fill_buf_ready (fill_buf_ready[2*BPS +: BPS]),
    .fill_drop      (fill_drop[2*BPS +: BPS]),
    .op_req         (op_req[2*BPS +: BPS]),
    .op_kind        (op_kind[2*BPS*2 +: BPS*2]),
    .op_client      (op_client[2*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .op_grant       (op_grant[2*BPS +: BPS]),
    .inval          (slice_invalidate[2]),
    .busy           (slice_busy[2]),
    .pending        (slice_pending[2])
  );

  gmc_slice u_slice3 (
    .clk            (slice_clk[3]),
    .rst_n          (partition_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .slice_id       (2'd3),
    .breq_valid     (breq_valid[3*BPS +: BPS]),
    .breq_op        (breq_op[3*BPS*2 +: BPS*2]),
    .breq_addr      (breq_addr[3*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .breq_client    (breq_client[3*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .breq_id        (breq_id[3*BPS*ID_BITS +: BPS*ID_BITS]),
    .breq_class     (breq_class[3*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .ret_valid      (ret_valid[3*BPS +: BPS]),
    .ret_client     (ret_client[3*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .ret_id         (ret_id[3*BPS*ID_BITS +: BPS*ID_BITS]),
    .ret_data       (ret_data[3*BPS*LINE_BITS +: BPS*LINE_BITS]),
    .credit_return  (credit_return[3*BPS*2 +: BPS*2]),
    .hit_valid      (hit_valid[3*BPS +: BPS]),
    .hit_class      (hit_class[3*BPS*CLASS_BITS +: BPS*CLASS_BITS]),
    .hit_pos        (hit_pos[3*BPS*WAY_BITS +: BPS*WAY_BITS]),
    .quota          (quota),
    .miss_req_valid (miss_req_valid[3*BPS +: BPS]),
    .miss_req_addr  (miss_req_addr[3*BPS*ADDR_BITS +: BPS*ADDR_BITS]),
    .miss_req_entry (miss_req_entry[3*BPS*ENTRY_BITS +: BPS*ENTRY_BITS]),
    .miss_req_taken (miss_req_taken[3*BPS +: BPS]),
    .fill_wr_valid  (fill_wr_valid[3*BPS +: BPS]),
    .fill_wr_entry  (fill_wr_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .fill_wr_data   (fill_wr_data[1*LINE_BITS +: LINE_BITS]),
    .fill_buf_ready (fill_buf_ready[3*BPS +: BPS]),
    .fill_drop      (fill_drop[3*BPS +: BPS]),
    .op_req         (op_req[3*BPS +: BPS]),
    .op_kind        (op_kind[3*BPS*2 +: BPS*2]),
    .op_client      (op_client[3*BPS*CLIENT_BITS +: BPS*CLIENT_BITS]),
    .op_grant       (op_grant[3*BPS +: BPS]),
    .inval          (slice_invalidate[3]),
    .busy           (slice_busy[3]),
    .pending        (slice_pending[3])
  );

  // MISS ARBITER
  gmc_top_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .rst_n           (core_active[ACTIVE_CONTROL]),
    .miss_req_valid  (miss_req_valid),
    .miss_req_addr   (miss_req_addr),
    .miss_req_entry  (miss_req_entry),
    .miss_req_taken  (miss_req_taken),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_tag        (miss_tag),
    .miss_sent       (miss_sent),
    .busy            (miss_busy),
    .slice_hold_next (miss_hold_next)
  );

  // FILL RECEIVER
  gmc_top_fill_receiver #(
    .ROWS (ROWS)
  ) u_fill_receiver (
    .clk             (clk),
    .rst_n           (core_active[ACTIVE_CONTROL]),
    .open_next       (core_reset_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_buf_ready  (fill_buf_ready),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_entry   (fill_wr_entry),
    .fill_wr_data    (fill_wr_data),
    .busy            (fill_busy),
    .drop            (fill_unknown),
    .slice_hold_next (fill_hold_next)
  );

  // FILL SEQUENCER
  gmc_top_fill_sequencer u_fill_sequencer (
    .clk             (clk),
    .rst_n           (core_active[ACTIVE_CONTROL]),
    .op_req          (op_req),
    .op_kind         (op_kind),
    .op_client       (op_client),
    .op_grant        (op_grant),
    .seq_valid       (seq_valid),
    .seq_op          (seq_op),
    .seq_bank        (seq_bank),
    .seq_client      (seq_client),
    .busy            (op_busy),
    .dist_hold_next  (op_dist_hold_next),
    .slice_hold_next (op_hold_next)
  );

  // REGISTER PORT
  gmc_top_register_port u_register_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .quota_valid (quota_valid),
    .acknowledge (acknowledge),
    .read_data   (read_hold)
  );

  gmc_top_register_handshake u_register_handshake (
    .clk          (clk),
    .rst_n        (handshake_reset_n),
    .core_active  (core_active[ACTIVE_REGISTERS]),
    .request      (request),
    .write        (write),
    .acknowledge  (acknowledge),
    .read_hold    (read_hold),
    .access       (access),
    .command_busy (invalidate_busy),
    .read_data    (read_data)
  );

  // REGISTER FILE
  // Quiet is formed in two register stages from flops near their sources. The terms trail the
  // work they show by a few cycles at most, which the run of quiet cycles before an
  // invalidation covers.
  always_ff @(posedge clk) begin
    if (!core_active[ACTIVE_REGISTERS]) begin
      slice_pending_seen <= '0;
      wake_seen <= 1'b0;
      control_busy <= 1'b0;
      quiet <= 1'b0;
    end else begin
      slice_pending_seen <= slice_pending;
      wake_seen <= |wake;
      control_busy <= dist_busy_seen | |slice_busy_seen | miss_busy | fill_busy | op_busy;
      quiet <= ~(wake_seen | control_busy | |slice_pending_seen);
    end
  end

  gmc_top_register_file u_register_file (
    .clk              (clk),
    .rst_n            (core_active[ACTIVE_REGISTERS]),
    .access           (access),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .quota_valid      (quota_valid),
    .read_data        (read_data),
    .quota_now        (quota),
    .idle             (idle),
    .fill_drops       ({fill_unknown, fill_drop}),
    .miss_sent        (miss_sent),
    .quiet            (quiet),
    .invalidate_busy  (invalidate_busy),
    .invalidate       (invalidate),
    .config_written   (config_written),
    .cfg_quota_fixed  (cfg_quota_fixed),
    .cfg_quota        (cfg_quota),
    .cfg_epoch_log2   (cfg_epoch_log2)
  );

  // INVALIDATE TRANSPORT
  // Each slice takes the pulse from a register of its own beside its pins. The cycle that this
  // adds comes before the first request that the reopened ports can accept reaches a bank. The
  // registers need no reset, because the pulse is low from the first edge of a core reset, which
  // the slices see for several cycles more.
  always_ff @(posedge clk) begin
    slice_invalidate <= {SLICES{invalidate}};
  end

  // CONFIGURATION TRANSPORT
  // The distribution partition takes the settings from copies beside its pins, a cycle after the
  // register file, whose own registers also feed the read multiplexer. The wake on a settings
  // write keeps its clock running for the copy.
  always_ff @(posedge clk) begin
    dist_quota_fixed <= cfg_quota_fixed;
    dist_quota <= cfg_quota;
    dist_epoch_log2 <= cfg_epoch_log2;
  end

  // ROOT CLOCK GATES
  // A new setting wakes the distribution partition, which registers the quotas in force.
  assign dist_hold_next = op_dist_hold_next | |fill_hold_next | config_written;
  assign slice_hold_next = miss_hold_next | fill_hold_next | op_hold_next | {SLICES{invalidate_busy}};

  gmc_top_clock_gating u_clock_gating (
    .clk             (clk),
    .rst_n           (core_active[ACTIVE_CONTROL]),
    .core_reset_n    (core_reset_n),
    .test_mode       (test_mode),
    .wake            (wake),
    .dist_busy       (dist_busy),
    .slice_busy      (slice_busy),
    .dist_hold_next  (dist_hold_next),
    .slice_hold_next (slice_hold_next),
    .dist_busy_seen  (dist_busy_seen),
    .slice_busy_seen (slice_busy_seen),
    .dist_clk        (dist_clk),
    .slice_clk       (slice_clk),
    .idle            (idle)
  );

  // SCAN
  // The top's own chains are stitched in layout: four on clk and one on reg_clk.
  assign scan_out[44:40] = '0;

endmodule

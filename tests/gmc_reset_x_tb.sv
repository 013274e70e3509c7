// Four-state check that every handshake output of gmc_top is known once reset has acted.
`timescale 1ns/1ps

module gmc_reset_x_tb;

  localparam real CLOCK_NS = 0.833;
  localparam real REGISTER_CLOCK_NS = 10.0;
  localparam int RESET_CYCLES = 64;             // five register clock edges
  localparam int UNCHECKED_CYCLES = 48;         // for the reset to pass both synchronizers
  localparam int IDLE_CYCLES = 100;             // long enough for the root gates to close
  localparam int DRAIN_CYCLES = 400;
  localparam int PORTS = 8;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLOCK_NS / 2.0) clk = ~clk;
  always #(REGISTER_CLOCK_NS / 2.0) reg_clk = ~reg_clk;

  // PORTS
  logic [PORTS-1:0]      req_valid = '0;
  logic [PORTS-1:0]      req_ready;
  logic [PORTS*35-1:0]   req_addr = '0;
  logic [PORTS*8-1:0]    req_id = '0;
  logic [PORTS*2-1:0]    req_class = '0;
  logic [PORTS-1:0]      rsp_valid;
  logic [PORTS*8-1:0]    rsp_id;
  logic [PORTS*256-1:0]  rsp_data;

  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [34:0]  miss_addr;
  logic [6:0]   miss_tag;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [6:0]   fill_tag = '0;
  logic [255:0] fill_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [44:0]  scan_out;

  gmc_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .tri0_req_valid (req_valid[0]),
    .tri0_req_ready (req_ready[0]),
    .tri0_req_addr  (req_addr[0*35 +: 35]),
    .tri0_req_id    (req_id[0*8 +: 8]),
    .tri0_req_class (req_class[0*2 +: 2]),
    .tri0_rsp_valid (rsp_valid[0]),
    .tri0_rsp_id    (rsp_id[0*8 +: 8]),
    .tri0_rsp_data  (rsp_data[0*256 +: 256]),
    .tri1_req_valid (req_valid[1]),
    .tri1_req_ready (req_ready[1]),
    .tri1_req_addr  (req_addr[1*35 +: 35]),
    .tri1_req_id    (req_id[1*8 +: 8]),
    .tri1_req_class (req_class[1*2 +: 2]),
    .tri1_rsp_valid (rsp_valid[1]),
    .tri1_rsp_id    (rsp_id[1*8 +: 8]),
    .tri1_rsp_data  (rsp_data[1*256 +: 256]),
    .tri2_req_valid (req_valid[2]),
    .tri2_req_ready (req_ready[2]),
    .tri2_req_addr  (req_addr[2*35 +: 35]),
    .tri2_req_id    (req_id[2*8 +: 8]),
    .tri2_req_class (req_class[2*2 +: 2]),
    .tri2_rsp_valid (rsp_valid[2]),
    .tri2_rsp_id    (rsp_id[2*8 +: 8]),
    .tri2_rsp_data  (rsp_data[2*256 +: 256]),
    .tri3_req_valid (req_valid[3]),
    .tri3_req_ready (req_ready[3]),
    .tri3_req_addr  (req_addr[3*35 +: 35]),
    .tri3_req_id    (req_id[3*8 +: 8]),
    .tri3_req_class (req_class[3*2 +: 2]),
    .tri3_rsp_valid (rsp_valid[3]),
    .tri3_rsp_id    (rsp_id[3*8 +: 8]),
    .tri3_rsp_data  (rsp_data[3*256 +: 256]),
    .sta0_req_valid (req_valid[4]),
    .sta0_req_ready (req_ready[4]),
    .sta0_req_addr  (req_addr[4*35 +: 35]),
    .sta0_req_id    (req_id[4*8 +: 8]),
    .sta0_req_class (req_class[4*2 +: 2]),
    .sta0_rsp_valid (rsp_valid[4]),
    .sta0_rsp_id    (rsp_id[4*8 +: 8]),
    .sta0_rsp_data  (rsp_data[4*256 +: 256]),
    .sta1_req_valid (req_valid[5]),
    .sta1_req_ready (req_ready[5]),
    .sta1_req_addr  (req_addr[5*35 +: 35]),
    .sta1_req_id    (req_id[5*8 +: 8]),
    .sta1_req_class (req_class[5*2 +: 2]),
    .sta1_rsp_valid (rsp_valid[5]),
    .sta1_rsp_id    (rsp_id[5*8 +: 8]),
    .sta1_rsp_data  (rsp_data[5*256 +: 256]),
    .umm0_req_valid (req_valid[6]),
    .umm0_req_ready (req_ready[6]),
    .umm0_req_addr  (req_addr[6*35 +: 35]),
    .umm0_req_id    (req_id[6*8 +: 8]),
    .umm0_req_class (req_class[6*2 +: 2]),
    .umm0_rsp_valid (rsp_valid[6]),
    .umm0_rsp_id    (rsp_id[6*8 +: 8]),
    .umm0_rsp_data  (rsp_data[6*256 +: 256]),
    .umm1_req_valid (req_valid[7]),
    .umm1_req_ready (req_ready[7]),
    .umm1_req_addr  (req_addr[7*35 +: 35]),
    .umm1_req_id    (req_id[7*8 +: 8]),
    .umm1_req_class (req_class[7*2 +: 2]),
    .umm1_rsp_valid (rsp_valid[7]),
    .umm1_rsp_id    (rsp_id[7*8 +: 8]),
    .umm1_rsp_data  (rsp_data[7*256 +: 256]),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_tag       (miss_tag),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Data outputs are checked only while their valid or acknowledge is high.
  logic checking = 1'b0;
  int   checks = 0;
  int   unknowns = 0;
  int   beats = 0;
  int   cycle = 0;

  task automatic report_unknown(string name, logic [255:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("UNKNOWN cycle %0d %s = %h", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checks++;
      if ($isunknown(req_ready))  report_unknown("req_ready", 256'(req_ready));
      if ($isunknown(rsp_valid))  report_unknown("rsp_valid", 256'(rsp_valid));
      if ($isunknown(miss_valid)) report_unknown("miss_valid", 256'(miss_valid));
      if ($isunknown(fill_ready)) report_unknown("fill_ready", 256'(fill_ready));
      if ($isunknown(reg_ack))    report_unknown("reg_ack", 256'(reg_ack));
      if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_tag})) report_unknown("miss_addr, miss_tag", 256'({miss_addr, miss_tag}));
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port] === 1'b1) begin
          beats++;
          if ($isunknown(rsp_id[port*8 +: 8])) report_unknown($sformatf("rsp_id[%0d]", port), 256'(rsp_id[port*8 +: 8]));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", 256'(reg_rdata));
  end

  // MEMORY SIDE
  // Every miss is taken at once and answered with a line of its own tag a few cycles later.
  logic [6:0] pending_tags [$];

  always @(posedge clk) begin
    if (miss_valid === 1'b1 && miss_ready) begin
      pending_tags.push_back(miss_tag);
    end
    if (fill_valid && fill_ready === 1'b1) begin
      fill_valid <= 1'b0;
    end else if (!fill_valid && pending_tags.size() > 0) begin
      fill_valid <= 1'b1;
      fill_tag <= pending_tags[0];
      fill_data <= {32{1'b0, pending_tags[0]}};
      pending_tags.pop_front();
    end
  end

  // STIMULUS
  task automatic register_read(input logic [7:0] address);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    repeat (UNCHECKED_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - UNCHECKED_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    miss_ready = 1'b1;

    // idle with the clocks running
    repeat (IDLE_CYCLES) @(posedge clk);

    // one request a port, each to a line of its own bank
    wait (&req_ready === 1'b1);
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b1;
      req_addr[port*35 +: 35] = 35'(port);
      req_id[port*8 +: 8] = 8'(port);
      req_class[port*2 +: 2] = 2'(port);
    end
    @(negedge clk);
    req_valid = '0;

    register_read(8'h00);
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("checks %0d, unknowns %0d, beats %0d", checks, unknowns, beats);
    if (beats != PORTS) $error("%0d beats returned, %0d expected", beats, PORTS);
    if (unknowns != 0) $error("%0d unknown control outputs after reset", unknowns);
    if (unknowns == 0 && beats == PORTS) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100_000.0);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

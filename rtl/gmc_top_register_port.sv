// Register port logic in the reg_clk domain.
module gmc_top_register_port
  import gmc_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // raw pin

  // PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  output logic        quota_valid,      // write_data holds quotas within their bounds
  input  logic        acknowledge,      // clk domain
  input  logic [31:0] read_data         // clk domain, held while acknowledge is high
);

  logic reset_n;
  logic acknowledge_sync;
  logic quota_fits;
  logic [5:0] quota_sum;

  // RESET
  gmc_sync u_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reset_n)
  );

  // INPUT REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // QUOTA CHECK
  // The bounds are checked on this side, where the fields wait for the core for several cycles,
  // so that the check is not part of the core's single-cycle write.
  always_comb begin
    quota_fits = 1'b1;
    quota_sum = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      quota_sum = quota_sum + 6'(reg_wdata[class_index*QUOTA_BITS +: QUOTA_BITS]);
      if (reg_wdata[class_index*QUOTA_BITS +: QUOTA_BITS] == '0) begin
        quota_fits = 1'b0;
      end
      if (reg_wdata[class_index*QUOTA_BITS +: QUOTA_BITS] > QUOTA_BITS'(WAYS)) begin
        quota_fits = 1'b0;
      end
    end
    if (quota_sum != 6'(WAYS)) begin
      quota_fits = 1'b0;
    end
  end

  // The fields are frozen while the request is up, so the core can read them at any time after
  // it sees the synchronized request.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata;
      quota_valid <= quota_fits;
    end
  end

  // ACKNOWLEDGE
  gmc_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_sync;
      if (acknowledge_sync && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule

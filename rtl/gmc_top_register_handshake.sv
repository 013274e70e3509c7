// Core side of the register port handshake, reset by the register reset alone.
module gmc_top_register_handshake (
  input  logic        clk,
  input  logic        rst_n,            // reg_rst_n synchronized into clk
  input  logic        core_active,      // core out of reset

  // REGISTER PORT SIDE
  input  logic        request,          // reg_clk domain
  input  logic        write,            // reg_clk domain, stable while request is high
  output logic        acknowledge,
  output logic [31:0] read_hold,

  // REGISTER FILE SIDE
  output logic        access,
  input  logic        command_busy,
  input  logic [31:0] read_data
);

  logic request_sync;
  logic pending;

  gmc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // An access neither starts nor completes while the core is in reset. One that has started keeps
  // its read data, because a core reset clears nothing here and ends any invalidation it waits for.
  // The handshake's own reset also holds the access off, since it clears pending and acknowledge
  // while the request from before the reset is still high for a few cycles.
  assign access = request_sync & ~pending & ~acknowledge & core_active & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access) begin
        pending <= 1'b1;
      end else if (pending && !command_busy && core_active) begin
        pending <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (access && !write) begin
      read_hold <= read_data;
    end
  end

endmodule

// Reset synchronizers of the core clock domain.
module gmc_top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,               // raw pin
  input  logic              reg_rst_n,           // raw pin
  output logic              core_reset_n,        // to the partitions, which register it once
  output logic [COPIES-1:0] core_active,         // the same reset registered once, for the top's own logic
  output logic              handshake_reset_n    // register reset, for the core side of the handshake
);

  gmc_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  gmc_sync u_handshake_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (handshake_reset_n)
  );

  // The top takes the reset one edge after the synchronizer, like the partitions, so that the
  // port ready flops can fall before any input register is cleared. Each group of the top's
  // registers has a copy of its own, which stands among them and spares the reset a tree across
  // the die.
  always_ff @(posedge clk) begin
    core_active <= {COPIES{core_reset_n}};
  end

endmodule

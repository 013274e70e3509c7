// Reset synchronizers of the core clock domain.
module gmc_top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,               // raw pin
  input  logic              reg_rst_n,           // raw pin
  output logic              partition_reset_n,   // to the partitions, which register it once
  output logic              core_reset_n,        // to the top's ready, wake and gate logic
  output logic [COPIES-1:0] core_active,         // the same reset registered once, for the top's own logic
  output logic              handshake_reset_n    // register reset, for the core side of the handshake
);

  // The partitions have a synchronizer of their own, so that its output drives only their five
  // reset pins at the four corners and the hub, and not the top's logic as well. The two may
  // resolve a cycle apart. A request taken in the first cycle of ready reaches the distribution
  // partition three edges after the top's release, when a partition released a cycle later is
  // already out of reset. On entry the gates open by the top's own synchronizer, which is still
  // early enough for a gated partition to reach reset by the fifth edge.
  gmc_sync u_partition_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (partition_reset_n)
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

// Two-flop synchronizer for single-bit signals from another clock domain or a reset pin.
module gmc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The stages carry no reset: a reset synchronizer feeds its raw reset through d.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule

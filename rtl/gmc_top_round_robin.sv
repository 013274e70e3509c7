// Round-robin choice among requests, starting after the last one granted.
module gmc_top_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,        // the grant is taken this cycle
  output logic [WIDTH-1:0] grant,          // one-hot
  output logic             found
);

  logic [WIDTH-1:0] after_last;            // requests after the last grant come first
  logic [WIDTH-1:0] first_pass;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] earlier;
  logic [WIDTH-1:0] after_grant;
  logic             picked_below;
  logic             granted_below;

  assign first_pass = request & after_last;
  assign pick = |first_pass ? first_pass : request;
  assign found = |request;

  // LOWEST PICKED
  always_comb begin
    picked_below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      earlier[index] = picked_below;
      picked_below = picked_below | pick[index];
    end
  end

  assign grant = pick & ~earlier;

  // POINTER
  always_comb begin
    granted_below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_grant[index] = granted_below;
      granted_below = granted_below | grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= after_grant;
    end
  end

endmodule

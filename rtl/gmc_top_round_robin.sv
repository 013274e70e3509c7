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
  logic [WIDTH-1:0] first_earlier;
  logic [WIDTH-1:0] any_earlier;
  logic [WIDTH-1:0] last_grant;
  logic             last_valid;
  logic [WIDTH-1:0] after_grant;
  logic             first_below;
  logic             any_below;
  logic             granted_below;

  assign first_pass = request & after_last;
  assign found = |request;

  // LOWEST REQUEST
  // Both passes are resolved side by side and only then chosen between, which keeps the choice
  // off the front of the priority chain.
  always_comb begin
    first_below = 1'b0;
    any_below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      first_earlier[index] = first_below;
      any_earlier[index] = any_below;
      first_below = first_below | first_pass[index];
      any_below = any_below | request[index];
    end
  end

  assign grant = |first_pass ? first_pass & ~first_earlier : request & ~any_earlier;

  // POINTER
  // The pointer moves a cycle after the grant, which keeps it off the grant's path. Both users
  // leave a granted request out for several cycles, so the late pointer costs no fairness.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_grant <= grant;
    end
  end

  always_comb begin
    granted_below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_grant[index] = granted_below;
      granted_below = granted_below | last_grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (last_valid) begin
      after_last <= after_grant;
    end
  end

endmodule

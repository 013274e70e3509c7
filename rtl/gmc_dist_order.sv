// Registered level order between every pair of queue heads, shared by the bank allocators.
module gmc_dist_order
  import gmc_pkg::*;
(
  input  logic                         clk,
  input  logic [CLIENTS-1:0]           pop,
  input  logic [CLIENTS*LEVELS-1:0]    level_pop,
  input  logic [CLIENTS*LEVELS-1:0]    level_hold,
  input  logic [CLIENTS*CLASSES-1:0]   below_pop,
  input  logic [CLIENTS*CLASSES-1:0]   below_hold,
  output logic [CLIENTS*CLIENTS-1:0]   above,      // [d*CLIENTS + c]: d ranks above c
  output logic [CLIENTS*CLIENTS-1:0]   equal       // [d*CLIENTS + c]: d and c rank equal
);

  logic [LEVELS-1:0] pop_level [CLIENTS];
  logic [LEVELS-1:0] hold_level [CLIENTS];
  logic [LEVELS-1:0] pop_below [CLIENTS];
  logic [LEVELS-1:0] hold_below [CLIENTS];

  logic [3:0]        above_case [CLIENTS][CLIENTS];
  logic [3:0]        equal_case [CLIENTS][CLIENTS];
  logic              above_q [CLIENTS][CLIENTS];
  logic              equal_q [CLIENTS][CLIENTS];

  // CANDIDATE LEVELS
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      pop_level[c] = level_pop[c*LEVELS +: LEVELS];
      hold_level[c] = level_hold[c*LEVELS +: LEVELS];
      pop_below[c] = {1'b0, below_pop[c*CLASSES +: CLASSES]};
      hold_below[c] = {1'b0, below_hold[c*CLASSES +: CLASSES]};
    end
  end

  // PAIR ORDER FOR EACH POP OUTCOME
  // Bit {pop of d, pop of c} of each case vector holds the order that outcome would give, so the
  // pops of the cycle only select.
  always_comb begin
    for (int d = 0; d < CLIENTS; d++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        above_case[d][c][0] = |(hold_level[d] & hold_below[c]);
        above_case[d][c][1] = |(hold_level[d] & pop_below[c]);
        above_case[d][c][2] = |(pop_level[d] & hold_below[c]);
        above_case[d][c][3] = |(pop_level[d] & pop_below[c]);
        equal_case[d][c][0] = |(hold_level[d] & hold_level[c]);
        equal_case[d][c][1] = |(hold_level[d] & pop_level[c]);
        equal_case[d][c][2] = |(pop_level[d] & hold_level[c]);
        equal_case[d][c][3] = |(pop_level[d] & pop_level[c]);
      end
    end
  end

  // ORDER REGISTERS
  // Pairs of a client with itself are never used and are left out, and equal is symmetric.
  for (genvar d = 0; d < CLIENTS; d++) begin : g_row
    for (genvar c = 0; c < CLIENTS; c++) begin : g_column
      if (d != c) begin : g_above
        always_ff @(posedge clk) begin
          above_q[d][c] <= above_case[d][c][{pop[d], pop[c]}];
        end
      end
      if (d < c) begin : g_equal
        always_ff @(posedge clk) begin
          equal_q[d][c] <= equal_case[d][c][{pop[d], pop[c]}];
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < CLIENTS; d++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (d == c) begin
          above[d*CLIENTS + c] = 1'b0;
          equal[d*CLIENTS + c] = 1'b0;
        end else if (d < c) begin
          above[d*CLIENTS + c] = above_q[d][c];
          equal[d*CLIENTS + c] = equal_q[d][c];
        end else begin
          above[d*CLIENTS + c] = above_q[d][c];
          equal[d*CLIENTS + c] = equal_q[c][d];
        end
      end
    end
  end

endmodule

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
  // Each pair keeps its own flop in its generate scope rather than an entry of an unpacked matrix, which
  // the RTL comparison reads with the inner index reversed. Pairs of a client with itself are never used,
  // and equal is symmetric, so only d < c has an equal flop.
  for (genvar d = 0; d < CLIENTS; d++) begin : g_row
    for (genvar c = 0; c < CLIENTS; c++) begin : g_column
      if (d == c) begin : g_self
        assign above[d*CLIENTS + c] = 1'b0;
        assign equal[d*CLIENTS + c] = 1'b0;
      end else begin : g_pair
        logic above_q;

        always_ff @(posedge clk) begin
          above_q <= above_case[d][c][{pop[d], pop[c]}];
        end

        assign above[d*CLIENTS + c] = above_q;
      end

      if (d < c) begin : g_equal
        logic equal_q;

        always_ff @(posedge clk) begin
          equal_q <= equal_case[d][c][{pop[d], pop[c]}];
        end

        assign equal[d*CLIENTS + c] = equal_q;
        assign equal[c*CLIENTS + d] = equal_q;
      end
    end
  end

endmodule

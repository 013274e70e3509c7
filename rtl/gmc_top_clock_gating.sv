// Idle detection and the root clock gates of the distribution partition and the slices.
module gmc_top_clock_gating
  import gmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_reset_n,      // synchronizer output, one edge ahead of rst_n
  input  logic                test_mode,

  // BUSY TERMS
  input  logic [CLIENTS-1:0]  cli_valid,
  input  logic                dist_busy,
  input  logic [SLICES-1:0]   slice_busy,
  input  logic                dist_hold_next,
  input  logic [SLICES-1:0]   slice_hold_next,

  output logic                dist_clk,
  output logic [SLICES-1:0]   slice_clk,
  output logic                idle               // every gate closed
);

  localparam int IDLE_CYCLES = 64;
  localparam int COUNT_BITS = $clog2(IDLE_CYCLES) + 1;

  logic                  dist_hold;
  logic [SLICES-1:0]     slice_hold;
  logic [SLICES:0]       busy;
  logic [SLICES:0]       enable;
  logic [COUNT_BITS-1:0] idle_count [SLICES+1];

  // The top's own terms are registered from their next state, which leaves each enable a shallow
  // OR of flop outputs. The gates see the clock early, and this path sets their setup margin.
  always_ff @(posedge clk) begin
    dist_hold <= dist_hold_next;
    slice_hold <= slice_hold_next;
  end

  // ENABLES
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_busy
    assign busy[slice] = slice_hold[slice] | slice_busy[slice] | dist_busy;
  end

  assign busy[SLICES] = dist_hold | dist_busy | |slice_busy | |cli_valid;

  // IDLE COUNTERS
  for (genvar gate = 0; gate <= SLICES; gate++) begin : gen_idle
    always_ff @(posedge clk) begin
      if (!rst_n || busy[gate]) begin
        idle_count[gate] <= '0;
      end else if (!idle_count[gate][COUNT_BITS-1]) begin
        idle_count[gate] <= idle_count[gate] + 1'b1;
      end
    end

    assign enable[gate] = busy[gate] | ~idle_count[gate][COUNT_BITS-1] | ~core_reset_n;
  end

  always_ff @(posedge clk) begin
    idle <= ~|enable;
  end

  // ROOT GATES
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_gate
    gmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clk[slice])
    );
  end

  gmc_clock_gate u_dist_gate (
    .clk         (clk),
    .enable      (enable[SLICES]),
    .test_enable (test_mode),
    .gated_clk   (dist_clk)
  );

endmodule

// Idle detection and the root clock gates of the distribution partition and the slices.
module gmc_top_clock_gating
  import gmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_reset_n,      // synchronizer output, one edge ahead of rst_n
  input  logic                test_mode,

  // BUSY TERMS
  input  logic [CLIENTS-1:0]  wake,              // port requests loaded on this edge
  input  logic                dist_busy,
  input  logic [SLICES-1:0]   slice_busy,
  input  logic                dist_hold_next,
  input  logic [SLICES-1:0]   slice_hold_next,

  output logic                dist_busy_seen,    // partition flags registered beside the gates
  output logic [SLICES-1:0]   slice_busy_seen,
  output logic                dist_clk,
  output logic [SLICES-1:0]   slice_clk,
  output logic                idle               // every gate closed
);

  localparam int IDLE_CYCLES = 64;
  localparam int COUNT_BITS = $clog2(IDLE_CYCLES) + 1;

  logic                  dist_hold;
  logic [SLICES-1:0]     slice_hold;
  logic [SLICES:0]       busy;
  logic [SLICES:0]       busy_last;                // busy a cycle ago, which clears the counters
  logic [SLICES:0]       enable;
  logic [COUNT_BITS-1:0] idle_count [SLICES+1];

  // Each enable is a shallow OR of flops, because the gates see the clock early and this path
  // sets their setup margin. The top's own terms are registered from their next state. The
  // partitions' busy flags are registered beside the gates and arrive a cycle late, which only
  // keeps a gate open: a partition cannot turn busy while its gate is closed, and the idle count
  // covers the extra cycle.
  always_ff @(posedge clk) begin
    dist_hold <= dist_hold_next;
    slice_hold <= slice_hold_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_busy_seen <= 1'b0;
      slice_busy_seen <= '0;
    end else begin
      dist_busy_seen <= dist_busy;
      slice_busy_seen <= slice_busy;
    end
  end

  // ENABLES
  // A port request wakes every gate at once, from copies of the input registers' valid flags.
  // Its lookup reaches a slice three edges later, before the distribution partition's busy flag
  // could open that slice's gate.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_busy
    assign busy[slice] = |wake | slice_hold[slice] | slice_busy_seen[slice] | dist_busy_seen;
  end

  assign busy[SLICES] = |wake | dist_hold | dist_busy_seen | |slice_busy_seen;

  // IDLE COUNTERS
  // The counters are cleared by the busy terms of the cycle before, which keeps the wake's long
  // wires off the counter logic. The enable takes the terms at once and those of the cycle
  // before, which covers the cycle in which an expired counter has not yet been cleared. A gate
  // then closes a cycle later than it would otherwise.
  always_ff @(posedge clk) begin
    busy_last <= busy;
  end

  for (genvar gate = 0; gate <= SLICES; gate++) begin : gen_idle
    always_ff @(posedge clk) begin
      if (!rst_n || busy_last[gate]) begin
        idle_count[gate] <= '0;
      end else if (!idle_count[gate][COUNT_BITS-1]) begin
        idle_count[gate] <= idle_count[gate] + 1'b1;
      end
    end

    assign enable[gate] = busy[gate] | busy_last[gate] | ~idle_count[gate][COUNT_BITS-1] | ~core_reset_n;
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

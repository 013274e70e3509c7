// Enables a unit's assertions once its reset has been held for four cycles.
module gmc_check_enable (
  input  logic clk,
  input  logic reset,
  output logic enable
);

  logic [2:0] reset_cycles = '0;
  logic       started = 1'b0;

  // Registers hold random values until the first reset, and the reset
  // synchronizers may pulse before the reset has passed through them.
  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + (reset_cycles != '1) : '0;
    if (reset_cycles >= 3'd4)
      started <= 1'b1;
  end

  assign enable = started && !reset;

endmodule

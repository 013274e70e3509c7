// Simulation model of the ICGx4_ASAP7_75t_R integrated clock gate, from its Liberty function.
/* verilator lint_off DECLFILENAME */
module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
/* verilator lint_on DECLFILENAME */

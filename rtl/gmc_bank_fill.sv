// Two-entry fill buffer that holds a fill beat until every op that needs it has read it.
module gmc_bank_fill
  import gmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 incoming,       // a beat enters the input register
  input  logic                 write,
  input  logic [LINE_BITS-1:0] write_data,
  output logic                 write_slot,     // slot that a write takes
  input  logic                 release_valid,
  input  logic                 release_slot,
  input  logic                 read_slot,
  output logic [LINE_BITS-1:0] read_data,
  output logic                 ready,          // a beat offered in this cycle finds a slot
  output logic                 held            // any slot in use
);

  logic [1:0]           used;
  logic [1:0]           used_next;
  logic [LINE_BITS-1:0] line [2];

  assign write_slot = used[0];

  always_comb begin
    used_next = used;
    if (write)
      used_next[write_slot] = 1'b1;
    if (release_valid)
      used_next[release_slot] = 1'b0;
  end

  // A beat waits a cycle in the slice input register, so ready keeps a slot
  // for the beat that enters it now.
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      ready <= 1'b0;
    end else begin
      used <= used_next;
      ready <= incoming ? ~|used_next : ~&used_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write)
      line[write_slot] <= write_data;
  end

  assign read_data = line[read_slot];
  assign held = |used;

  // CHECKS
`ifndef SYNTHESIS
  logic checked;

  gmc_check_enable u_check_enable (
    .clk    (clk),
    .reset  (rst),
    .enable (checked)
  );

  always_ff @(posedge clk) begin
    if (checked)
      assert (!(write && &used));
  end
`endif

endmodule

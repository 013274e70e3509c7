// Fill port register that hands each beat to its bank's fill buffer.
module gmc_top_fill_receiver
  import gmc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      open_next,       // core not in reset next cycle

  // FILL PORT
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [MISS_TAG_BITS-1:0]  fill_tag,
  input  logic [LINE_BITS-1:0]      fill_data,

  // BANK SIDE
  input  logic [BANKS-1:0]          fill_buf_ready,
  output logic [BANKS-1:0]          fill_wr_valid,
  output logic [ENTRY_BITS-1:0]     fill_wr_entry,
  output logic [LINE_BITS-1:0]      fill_wr_data,

  output logic                      full,
  output logic                      drop,            // tag names no bank
  output logic [SLICES-1:0]         slice_hold_next
);

  logic [2:0] bank;
  logic       accept;
  logic       forward;
  logic       full_next;
  logic [2:0] bank_next;

  // FORWARD
  for (genvar index = 0; index < BANKS; index++) begin : gen_bank
    assign fill_wr_valid[index] = full & (bank == 3'(index)) & fill_buf_ready[index];
  end

  assign drop = full & (32'(bank) >= BANKS);
  assign forward = |fill_wr_valid | drop;

  // HOLDING REGISTER
  assign accept = fill_valid & fill_ready;
  assign full_next = accept | (full & ~forward);

  always_ff @(posedge clk) begin
    fill_ready <= open_next & ~full_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      bank <= '0;
    end else begin
      full <= full_next;
      if (fill_ready) begin
        bank <= fill_tag[MISS_TAG_BITS-1 -: 3];
      end
    end
  end

  // The beat is taken whenever ready is high, which keeps fill_valid off the wide load enable.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      fill_wr_entry <= fill_tag[ENTRY_BITS-1:0];
      fill_wr_data <= fill_data;
    end
  end

  // SLICE CLOCK HOLD
  assign bank_next = fill_ready ? fill_tag[MISS_TAG_BITS-1 -: 3] : bank;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    assign slice_hold_next[slice] = full_next & (32'(bank_next) / BANKS_PER_SLICE == slice);
  end

endmodule

// Round-robin arbiter from the banks' miss requests to the miss port.
module gmc_top_miss_arbiter
  import gmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // BANK SIDE
  input  logic [BANKS-1:0]             miss_req_valid,
  input  logic [BANKS*ADDR_BITS-1:0]   miss_req_addr,
  input  logic [BANKS*ENTRY_BITS-1:0]  miss_req_entry,
  output logic [BANKS-1:0]             miss_req_taken,

  // MISS PORT
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [ADDR_BITS-1:0]         miss_addr,
  output logic [MISS_TAG_BITS-1:0]     miss_tag,

  output logic                         miss_sent,
  output logic [SLICES-1:0]            slice_hold_next  // miss register or taken pulse next cycle
);

  logic [BANKS-1:0]     taken_last;
  logic [BANKS-1:0]     candidate;
  logic [BANK_BITS-1:0] last;
  logic [BANK_BITS-1:0] index;
  logic [BANK_BITS-1:0] choice;
  logic                 found;
  logic                 load;
  logic                 valid_next;
  logic [BANKS-1:0]     taken_next;

  // A bank drops its request one or two edges after the taken pulse, so it is masked for two
  // cycles to avoid sending the same miss twice.
  assign candidate = miss_req_valid & ~miss_req_taken & ~taken_last;

  // ROUND ROBIN
  always_comb begin
    found = 1'b0;
    choice = last;
    for (int step = 1; step <= BANKS; step++) begin
      index = last + BANK_BITS'(step);
      if (!found && candidate[index]) begin
        found = 1'b1;
        choice = index;
      end
    end
  end

  // OUTPUT REGISTER
  assign load = found & (~miss_valid | miss_ready);
  assign valid_next = load | (miss_valid & ~miss_ready);
  assign taken_next = load ? BANKS'(1) << choice : '0;
  assign miss_sent = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_req_taken <= '0;
      taken_last <= '0;
      last <= '0;
    end else begin
      miss_valid <= valid_next;
      miss_req_taken <= taken_next;
      taken_last <= miss_req_taken;
      if (load) begin
        last <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      miss_addr <= miss_req_addr[choice*ADDR_BITS +: ADDR_BITS];
      miss_tag <= {3'(choice), miss_req_entry[choice*ENTRY_BITS +: ENTRY_BITS]};
    end
  end

  // SLICE CLOCK HOLD
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    logic [BANK_BITS-1:0] bank_next;
    assign bank_next = load ? choice : BANK_BITS'(miss_tag[ENTRY_BITS +: BANK_BITS]);
    assign slice_hold_next[slice] = |taken_next[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE]
                                  | (valid_next & (32'(bank_next) / BANKS_PER_SLICE == slice));
  end

endmodule

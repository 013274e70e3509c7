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

  logic [BANKS-1:0]      grant;
  logic                  found;
  logic                  load;
  logic                  valid_next;
  logic [BANKS-1:0]      taken_next;
  logic [ADDR_BITS-1:0]  chosen_addr;
  logic [ENTRY_BITS-1:0] chosen_entry;
  logic [2:0]            chosen_bank;

  // A bank shows its next request on the edge that ends its taken pulse. The output register is
  // full in that cycle, so a request already taken is never chosen again.
  gmc_top_round_robin #(
    .WIDTH (BANKS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (miss_req_valid),
    .advance (load),
    .grant   (grant),
    .found   (found)
  );

  // CHOSEN REQUEST
  always_comb begin
    chosen_addr = '0;
    chosen_entry = '0;
    chosen_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_addr = chosen_addr | (miss_req_addr[bank*ADDR_BITS +: ADDR_BITS] & {ADDR_BITS{grant[bank]}});
      chosen_entry = chosen_entry | (miss_req_entry[bank*ENTRY_BITS +: ENTRY_BITS] & {ENTRY_BITS{grant[bank]}});
      chosen_bank = chosen_bank | (3'(bank) & {3{grant[bank]}});
    end
  end

  // OUTPUT REGISTER
  // The register loads only when empty, so miss_ready reaches a single flop and not the wide
  // load enable. A miss then goes out at most every other cycle, the rate of the fill path.
  assign load = found & ~miss_valid;
  assign valid_next = load | (miss_valid & ~miss_ready);
  assign taken_next = grant & {BANKS{load}};
  assign miss_sent = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_req_taken <= '0;
    end else begin
      miss_valid <= valid_next;
      miss_req_taken <= taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      miss_addr <= chosen_addr;
      miss_tag <= {chosen_bank, chosen_entry};
    end
  end

  // SLICE CLOCK HOLD
  // A slice keeps its clock while its miss waits on the port, as well as for the taken pulse.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    logic granted;
    logic waiting;

    assign granted = |grant[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE];
    assign waiting = 32'(miss_tag[MISS_TAG_BITS-1 -: 3]) / BANKS_PER_SLICE == slice;
    assign slice_hold_next[slice] = valid_next & (load ? granted : waiting);
  end

endmodule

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
  output logic                         busy,            // registered: a request chosen, on the port or being taken
  output logic [SLICES-1:0]            slice_hold_next  // miss register or taken pulse next cycle
);

  logic [BANKS-1:0]            request_valid;          // the banks' requests, a cycle old
  logic [BANKS*ADDR_BITS-1:0]  request_addr;
  logic [BANKS*ENTRY_BITS-1:0] request_entry;
  logic [BANKS-1:0]            taken;                  // taken pulse at the arbiter
  logic [BANKS-1:0]            taken_late;
  logic [BANKS-1:0]            taken_last;
  logic [BANKS-1:0]            stale;
  logic [BANKS-1:0]            grant;
  logic                        found;
  logic                        choose;
  logic [BANKS-1:0]            chosen;                 // one-hot, waiting for the output register
  logic                        chosen_valid;
  logic                        load;
  logic                        valid_next;
  logic [BANKS-1:0]            taken_next;
  logic [ADDR_BITS-1:0]        chosen_addr;
  logic [ENTRY_BITS-1:0]       chosen_entry;
  logic [2:0]                  chosen_bank;

  // TRANSPORT TO THE ARBITER
  // The arbiter works on registered copies of the requests, because a turn from the slices'
  // outputs through the choice and back to their inputs does not fit one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= miss_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= miss_req_addr;
    request_entry <= miss_req_entry;
  end

  // STALE REQUESTS
  // The taken pulse reaches a bank two cycles after the request enters the output register, and
  // the bank's next request reaches the arbiter two cycles after that. A bank is left out while
  // its request waits for the output register and for the three cycles in which its copy still
  // shows the request already taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      taken_late <= '0;
      taken_last <= '0;
    end else begin
      taken <= taken_next;
      taken_late <= taken;
      taken_last <= taken_late;
    end
  end

  assign stale = taken | taken_late | taken_last | (chosen & {BANKS{chosen_valid}});

  // CHOICE
  // The choice is registered before it steers the wide address multiplexer. The bank is told
  // only when its request moves on into the output register, so its copy holds the request
  // until then.
  gmc_top_round_robin #(
    .WIDTH (BANKS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_valid & ~stale),
    .advance (choose),
    .grant   (grant),
    .found   (found)
  );

  assign choose = found & (~chosen_valid | load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= choose | (chosen_valid & ~load);
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen <= grant;
    end
  end

  // CHOSEN REQUEST
  always_comb begin
    chosen_addr = '0;
    chosen_entry = '0;
    chosen_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      chosen_addr = chosen_addr | (request_addr[bank*ADDR_BITS +: ADDR_BITS] & {ADDR_BITS{chosen[bank]}});
      chosen_entry = chosen_entry | (request_entry[bank*ENTRY_BITS +: ENTRY_BITS] & {ENTRY_BITS{chosen[bank]}});
      chosen_bank = chosen_bank | (3'(bank) & {3{chosen[bank]}});
    end
  end

  // OUTPUT REGISTER
  // The register loads only when empty, so miss_ready reaches a single flop and not the wide
  // load enable. A miss then goes out at most every other cycle, the rate of the fill path.
  assign load = chosen_valid & ~miss_valid;
  assign valid_next = load | (miss_valid & ~miss_ready);
  assign taken_next = chosen & {BANKS{load}};
  assign miss_sent = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      miss_addr <= chosen_addr;
      miss_tag <= {chosen_bank, chosen_entry};
    end
  end

  // TRANSPORT TO THE BANKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_req_taken <= '0;
    end else begin
      miss_req_taken <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= chosen_valid | miss_valid | |taken | |taken_late;
    end
  end

  // SLICE CLOCK HOLD
  // A slice keeps its clock while its miss waits on the port, as well as for the taken pulse.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    logic granted;
    logic waiting;

    assign granted = |chosen[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE];
    assign waiting = 32'(miss_tag[MISS_TAG_BITS-1 -: 3]) / BANKS_PER_SLICE == slice;
    assign slice_hold_next[slice] = (valid_next & (load ? granted : waiting)) |
                                    (|taken[slice*BANKS_PER_SLICE +: BANKS_PER_SLICE]);
  end

endmodule

// Fill port register that hands each beat to its bank's fill buffer.
module gmc_top_fill_receiver
  import gmc_pkg::*;
#(
  parameter int ROWS = 2                                  // slice rows, north and south of the band
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          open_next,       // core not in reset next cycle

  // FILL PORT
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [MISS_TAG_BITS-1:0]      fill_tag,
  input  logic [LINE_BITS-1:0]          fill_data,

  // BANK SIDE
  input  logic [BANKS-1:0]              fill_buf_ready,
  output logic [BANKS-1:0]              fill_wr_valid,
  output logic [ROWS*ENTRY_BITS-1:0]    fill_wr_entry,   // one copy for each slice row
  output logic [ROWS*LINE_BITS-1:0]     fill_wr_data,

  output logic                          busy,            // registered: a beat held or on its way to a bank
  output logic                          drop,            // tag names no bank
  output logic [SLICES-1:0]             slice_hold_next
);

  localparam int TAKE_COPIES = 4;
  localparam int TAKE_BITS = LINE_BITS / TAKE_COPIES;

  logic                   full;
  logic [2:0]             bank;
  logic [ENTRY_BITS-1:0]  entry;
  logic [LINE_BITS-1:0]   data;
  logic                   take;                    // copy of fill_ready for the control logic
  logic [TAKE_COPIES-1:0] take_data;               // and copies for the holding register's load enable
  logic                   accept;
  logic                   forward;
  logic                   full_next;
  logic [BANKS-1:0]       buffer_ready;            // the banks' ready, a cycle old
  logic [BANKS-1:0]       send;
  logic [BANKS-1:0]       sent;                    // beat leaves the receiver
  logic [BANKS-1:0]       sent_late;
  logic [BANKS-1:0]       sent_last;
  logic [BANKS-1:0]       stale;

  // TRANSPORT TO THE RECEIVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready <= '0;
    end else begin
      buffer_ready <= fill_buf_ready;
    end
  end

  // STALE READY
  // A beat reaches its bank two cycles after it is sent, and the bank's ready comes back two
  // cycles after that. Ready only rises while no beat arrives, so an older copy is safe except
  // in the three cycles after a beat was sent, when the bank is left out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      sent_late <= '0;
      sent_last <= '0;
    end else begin
      sent <= send;
      sent_late <= sent;
      sent_last <= sent_late;
    end
  end

  assign stale = sent | sent_late | sent_last;

  // FORWARD
  for (genvar index = 0; index < BANKS; index++) begin : gen_bank
    assign send[index] = full & (bank == 3'(index)) & buffer_ready[index] & ~stale[index];
  end

  assign drop = full & (32'(bank) >= BANKS);
  assign forward = |send | drop;

  // HOLDING REGISTER
  assign accept = fill_valid & take;
  assign full_next = accept | (full & ~forward);

  // The port's ready has a flop of its own beside the pin, apart from the copies that drive the
  // holding register's wide load enable, a quarter of the line each.
  always_ff @(posedge clk) begin
    fill_ready <= open_next & ~full_next;
    take <= open_next & ~full_next;
    take_data <= {TAKE_COPIES{open_next & ~full_next}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      bank <= '0;
    end else begin
      full <= full_next;
      if (take) begin
        bank <= fill_tag[MISS_TAG_BITS-1 -: 3];
      end
    end
  end

  // The beat is taken whenever ready is high, which keeps fill_valid off the wide load enable.
  always_ff @(posedge clk) begin
    if (take) begin
      entry <= fill_tag[ENTRY_BITS-1:0];
    end
  end

  for (genvar part = 0; part < TAKE_COPIES; part++) begin : gen_take
    always_ff @(posedge clk) begin
      if (take_data[part]) begin
        data[part*TAKE_BITS +: TAKE_BITS] <= fill_data[part*TAKE_BITS +: TAKE_BITS];
      end
    end
  end

  // TRANSPORT TO THE BANKS
  // The row registers copy the holding register on every edge, so that no wide load enable has
  // to reach them. The holding register keeps a beat for the cycle after it is sent, so the row
  // copy holds it in the cycle that the bank takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wr_valid <= '0;
    end else begin
      fill_wr_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    fill_wr_entry <= {ROWS{entry}};
    fill_wr_data <= {ROWS{data}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= full | |sent_late | |sent_last;
    end
  end

  // SLICE CLOCK HOLD
  // The hold is formed from the holding register and not from the port, which keeps the port's
  // late inputs off the gates. A beat reaches its bank three edges after it is taken at the
  // earliest, by which time the gate is open.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_hold
    assign slice_hold_next[slice] = full & (32'(bank) / BANKS_PER_SLICE == slice);
  end

endmodule

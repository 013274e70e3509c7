// Recency ranks of every set of one bank, 0 for the most recent way.
module gmc_bank_lru
  import gmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // COMPARE STAGE
  input  logic [SET_BITS-1:0]         read_set,

  // COMMIT STAGE
  input  logic [SET_BITS-1:0]         commit_set,
  input  logic                        ahead_update,   // op one stage ahead touched this set
  input  logic [WAY_BITS-1:0]         ahead_way,
  input  logic                        update,
  input  logic [WAY_BITS-1:0]         update_way,
  output logic [WAYS*WAY_BITS-1:0]    ranks
);

  function automatic logic [WAYS*WAY_BITS-1:0] make_recent(
    input logic [WAYS*WAY_BITS-1:0] old_ranks,
    input logic [WAY_BITS-1:0]      way
  );
    logic [WAY_BITS-1:0] limit;
    logic [WAY_BITS-1:0] rank;
    limit = old_ranks[way*WAY_BITS +: WAY_BITS];
    for (int index = 0; index < WAYS; index++) begin
      rank = old_ranks[index*WAY_BITS +: WAY_BITS];
      if (WAY_BITS'(index) == way)
        make_recent[index*WAY_BITS +: WAY_BITS] = '0;
      else if (rank < limit)
        make_recent[index*WAY_BITS +: WAY_BITS] = rank + 1'b1;
      else
        make_recent[index*WAY_BITS +: WAY_BITS] = rank;
    end
  endfunction

  // RANK FLOPS
  // The new ranks of a set are registered before they are written, to keep the
  // wide write off the commit path. A read of that set meanwhile takes them
  // from the register.
  logic [WAYS*WAY_BITS-1:0] rank_rows [SETS];
  logic                     write_pending;
  logic [SET_BITS-1:0]      write_set;
  logic [WAYS*WAY_BITS-1:0] write_row;
  logic [WAYS*WAY_BITS-1:0] snapshot;

  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else
      write_pending <= update;
  end

  always_ff @(posedge clk) begin
    write_set <= commit_set;
    write_row <= make_recent(ranks, update_way);
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (rst) begin
        for (int way = 0; way < WAYS; way++)
          rank_rows[set][way*WAY_BITS +: WAY_BITS] <= WAY_BITS'(way);
      end else if (write_pending && write_set == SET_BITS'(set)) begin
        rank_rows[set] <= write_row;
      end
    end
  end

  // READ AND BYPASS
  // The snapshot is taken a stage early, so it misses the update of the op
  // one stage ahead, which is applied here.
  always_ff @(posedge clk) begin
    if (write_pending && write_set == read_set)
      snapshot <= write_row;
    else
      snapshot <= rank_rows[read_set];
  end

  assign ranks = ahead_update ? make_recent(snapshot, ahead_way) : snapshot;

endmodule

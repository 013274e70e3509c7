// Quota-aware choice of the way that a new miss replaces.
module gmc_bank_victim
  import gmc_pkg::*;
(
  input  logic [WAYS-1:0]               valid,
  input  logic [WAYS-1:0]               lock,
  input  logic [WAYS*WAY_BITS-1:0]      ranks,
  input  logic [WAYS-1:0]               over_ways,     // valid ways of a class above its quota
  input  logic [WAYS-1:0]               own_ways,      // valid ways of the request's class
  input  logic                          below,         // the request's class is below its quota
  output logic [WAY_BITS-1:0]           way,
  output logic                          none           // every way locked
);

  // CANDIDATES
  logic [WAYS-1:0] unlocked;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] over_unlocked;
  logic [WAYS-1:0] own_unlocked;
  logic [WAYS-1:0] candidates;

  always_comb begin
    unlocked = ~lock;
    empty = ~valid & unlocked;
    over_unlocked = over_ways & unlocked;
    own_unlocked = own_ways & unlocked;
    if (|empty)
      candidates = empty;
    else if (below && |over_unlocked)
      candidates = over_unlocked;
    else if (|own_unlocked)
      candidates = own_unlocked;
    else
      candidates = unlocked;
  end

  // LEAST RECENT CANDIDATE
  logic [WAYS-1:0] oldest;

  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      oldest[index] = candidates[index];
      for (int other = 0; other < WAYS; other++)
        if (other != index && candidates[other] &&
            ranks[other*WAY_BITS +: WAY_BITS] > ranks[index*WAY_BITS +: WAY_BITS])
          oldest[index] = 1'b0;
    end
    way = '0;
    for (int index = 0; index < WAYS; index++)
      if (oldest[index])
        way = way | WAY_BITS'(index);
  end

  assign none = &lock;

endmodule

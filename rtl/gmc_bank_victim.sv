// Quota-aware choice of the way that a new miss replaces.
module gmc_bank_victim
  import gmc_pkg::*;
(
  input  logic [WAYS-1:0]               valid,
  input  logic [WAYS-1:0]               lock,
  input  logic [WAYS*CLASS_BITS-1:0]    owner,
  input  logic [WAYS*WAY_BITS-1:0]      ranks,
  input  logic [CLASSES*QUOTA_BITS-1:0] quota,
  input  logic [CLASS_BITS-1:0]         request_class,
  output logic [WAY_BITS-1:0]           way,
  output logic                          none           // every way locked
);

  // OWNERSHIP
  logic [QUOTA_BITS-1:0] owned [CLASSES];
  logic [CLASSES-1:0]    over;
  logic                  below;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      owned[class_index] = '0;
      for (int index = 0; index < WAYS; index++)
        if (valid[index] && owner[index*CLASS_BITS +: CLASS_BITS] == CLASS_BITS'(class_index))
          owned[class_index] = owned[class_index] + 1'b1;
      over[class_index] = owned[class_index] > quota[class_index*QUOTA_BITS +: QUOTA_BITS];
    end
    below = owned[request_class] < quota[request_class*QUOTA_BITS +: QUOTA_BITS];
  end

  // CANDIDATES
  logic [WAYS-1:0] unlocked;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] over_ways;
  logic [WAYS-1:0] own_ways;
  logic [WAYS-1:0] candidates;

  always_comb begin
    unlocked = ~lock;
    empty = ~valid & unlocked;
    for (int index = 0; index < WAYS; index++) begin
      over_ways[index] = valid[index] && unlocked[index] && over[owner[index*CLASS_BITS +: CLASS_BITS]];
      own_ways[index] = valid[index] && unlocked[index] && owner[index*CLASS_BITS +: CLASS_BITS] == request_class;
    end
    if (|empty)
      candidates = empty;
    else if (below && |over_ways)
      candidates = over_ways;
    else if (|own_ways)
      candidates = own_ways;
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

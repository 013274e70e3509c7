// Ways that each class holds in a set, measured against its quota.
module gmc_bank_quota
  import gmc_pkg::*;
(
  input  logic [WAYS-1:0]               valid,
  input  logic [WAYS*CLASS_BITS-1:0]    owner,
  input  logic [CLASSES*QUOTA_BITS-1:0] quota,
  input  logic [CLASS_BITS-1:0]         request_class,
  output logic [WAYS-1:0]               over_ways,   // valid ways of a class above its quota
  output logic [WAYS-1:0]               own_ways,    // valid ways of the request's class
  output logic                          below        // the request's class holds fewer than its quota
);

  logic [QUOTA_BITS-1:0] owned [CLASSES];
  logic [CLASSES-1:0]    over;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      owned[class_index] = '0;
      for (int way = 0; way < WAYS; way++)
        if (valid[way] && owner[way*CLASS_BITS +: CLASS_BITS] == CLASS_BITS'(class_index))
          owned[class_index] = owned[class_index] + 1'b1;
      over[class_index] = owned[class_index] > quota[class_index*QUOTA_BITS +: QUOTA_BITS];
    end
    below = owned[request_class] < quota[request_class*QUOTA_BITS +: QUOTA_BITS];
    for (int way = 0; way < WAYS; way++) begin
      over_ways[way] = valid[way] && over[owner[way*CLASS_BITS +: CLASS_BITS]];
      own_ways[way] = valid[way] && owner[way*CLASS_BITS +: CLASS_BITS] == request_class;
    end
  end

endmodule

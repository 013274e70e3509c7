// Client request queue with its head held in registers for the allocator.
module gmc_dist_queue
  import gmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  push,
  input  logic [ADDR_BITS-1:0]  push_addr,
  input  logic [ID_BITS-1:0]    push_id,
  input  logic [CLASS_BITS-1:0] push_class,
  input  logic                  pop,
  input  logic [BANKS-1:0]      bank_granted,   // banks that granted a lookup this cycle
  output logic                  head_valid,
  output logic [BANKS-1:0]      head_bank,      // one-hot
  output logic [LEVELS-1:0]     level_pop,      // next level, one-hot, if the head pops
  output logic [LEVELS-1:0]     level_hold,     // next level if it stays
  output logic [CLASSES-1:0]    below_pop,      // levels that rank above the head if it pops
  output logic [CLASSES-1:0]    below_hold,     // levels that rank above the head if it stays
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic [ID_BITS-1:0]    head_id,
  output logic [CLASS_BITS-1:0] head_class,
  output logic                  ready
);

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);
  localparam int WAIT_BITS = $clog2(STARVE_LIMIT);

  logic [ADDR_BITS-1:0]  entry_addr [QUEUE_DEPTH];
  logic [ID_BITS-1:0]    entry_id [QUEUE_DEPTH];
  logic [CLASS_BITS-1:0] entry_class [QUEUE_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   third_ptr;
  logic [PTR_BITS:0]     count;
  logic [PTR_BITS:0]     count_pushed;
  logic [WAIT_BITS-1:0]  wait_count;

  logic [BANKS-1:0]      follow_bank;    // second entry, kept beside the head
  logic [CLASSES-1:0]    follow_class_hot;
  logic [ADDR_BITS-1:0]  third_addr;
  logic [CLASS_BITS-1:0] third_class;
  logic [BANKS-1:0]      push_bank;
  logic [CLASSES-1:0]    push_class_hot;
  logic [CLASSES-1:0]    push_below;
  logic [CLASSES-1:0]    follow_below;
  logic [CLASSES-1:0]    head_below;
  logic                  has_follow;
  logic                  has_third;
  logic                  follow_from_push;
  logic [BANKS-1:0]      refill_bank;    // second entry after a pop
  logic [CLASSES-1:0]    refill_class_hot;
  logic [BANKS-1:0]      keep_bank;      // second entry without a pop
  logic [CLASSES-1:0]    keep_class_hot;
  logic                  pop_valid;
  logic [BANKS-1:0]      pop_bank;
  logic [CLASSES-1:0]    pop_class_hot;
  logic                  hold_valid;
  logic [BANKS-1:0]      hold_bank;
  logic [CLASSES-1:0]    hold_class_hot;
  logic [CLASSES-1:0]    head_class_hot;
  logic [LEVELS-1:0]     head_level;     // one-hot: urgent, then classes 0 to 3
  logic                  urgent;
  logic                  waited;
  logic                  waited_q;
  logic                  stay_urgent;
  logic [WAIT_BITS-1:0]  wait_hold;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[write_ptr] <= push_addr;
      entry_id[write_ptr] <= push_id;
      entry_class[write_ptr] <= push_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push);
      read_ptr <= pop ? read_ptr + 1'b1 : read_ptr;
      count <= pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

  assign count_pushed = count + (PTR_BITS + 1)'(push);

  // Room for two more pushes, because a request accepted at the port lands a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (pop) begin
      ready <= count_pushed <= (PTR_BITS + 1)'(QUEUE_DEPTH - 1);
    end else begin
      ready <= count_pushed <= (PTR_BITS + 1)'(QUEUE_DEPTH - 2);
    end
  end

  // HEAD PAYLOAD
  assign head_addr = entry_addr[read_ptr];
  assign head_id = entry_id[read_ptr];
  assign head_class = entry_class[read_ptr];

  // NEXT HEAD CANDIDATES
  assign push_bank = BANKS'(1) << bank_of(push_addr);
  assign push_class_hot = CLASSES'(1) << push_class;

  // Level l ranks above a head of class k when l <= k, counting the urgent level as 0. These
  // come straight from the class bits, to keep the ordering short for a fresh push.
  always_comb begin
    for (int l = 0; l < CLASSES; l++) begin
      push_below[l] = push_class >= CLASS_BITS'(l);
      follow_below[l] = |(follow_class_hot >> l);
      head_below[l] = |(head_level >> (l + 1));
    end
  end
  assign has_follow = count > (PTR_BITS + 1)'(1);
  assign has_third = count > (PTR_BITS + 1)'(2);
  assign follow_from_push = push & (count == (PTR_BITS + 1)'(1));
  assign head_class_hot = head_level[LEVELS-1:1];
  assign urgent = head_level[0];

  always_comb begin
    if (has_follow) begin
      pop_valid = 1'b1;
      pop_bank = follow_bank;
      pop_class_hot = follow_class_hot;
    end else begin
      pop_valid = push;
      pop_bank = push_bank;
      pop_class_hot = push_class_hot;
    end
  end

  always_comb begin
    if (head_valid) begin
      hold_valid = 1'b1;
      hold_bank = head_bank;
      hold_class_hot = head_class_hot;
    end else begin
      hold_valid = push;
      hold_bank = push_bank;
      hold_class_hot = push_class_hot;
    end
  end

  // The second entry is registered so that a pop needs no read of the storage. After a pop
  // it is reloaded from the third entry, which the read pointer addresses a cycle early.
  assign third_ptr = read_ptr + PTR_BITS'(2);
  assign third_addr = entry_addr[third_ptr];
  assign third_class = entry_class[third_ptr];

  always_comb begin
    if (has_third) begin
      refill_bank = BANKS'(1) << bank_of(third_addr);
      refill_class_hot = CLASSES'(1) << third_class;
    end else begin
      refill_bank = push_bank;
      refill_class_hot = push_class_hot;
    end
    if (follow_from_push) begin
      keep_bank = push_bank;
      keep_class_hot = push_class_hot;
    end else begin
      keep_bank = follow_bank;
      keep_class_hot = follow_class_hot;
    end
  end

  always_ff @(posedge clk) begin
    follow_bank <= pop ? refill_bank : keep_bank;
    follow_class_hot <= pop ? refill_class_hot : keep_class_hot;
  end

  // STARVATION
  // A wait is counted one cycle after the grant that caused it, to keep the count off the
  // allocation loop. The head turns urgent one cycle later than an immediate count would.
  assign waited = head_valid & ~pop & |(head_bank & bank_granted);
  assign stay_urgent = head_valid & (urgent | waited_q & (wait_count == WAIT_BITS'(STARVE_LIMIT - 1)));

  always_comb begin
    if (~head_valid) begin
      wait_hold = '0;
    end else if (waited_q & ~urgent) begin
      wait_hold = wait_count + 1'b1;
    end else begin
      wait_hold = wait_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waited_q <= 1'b0;
      wait_count <= '0;
    end else begin
      waited_q <= waited;
      wait_count <= pop ? '0 : wait_hold;
    end
  end

  // HEAD REGISTER
  // Every next value is formed ahead of the pop, which arrives last and only selects.
  assign level_pop = {pop_class_hot, 1'b0};
  assign level_hold = {hold_class_hot & {CLASSES{~stay_urgent}}, stay_urgent};
  assign below_pop = has_follow ? follow_below : push_below;
  assign below_hold = stay_urgent ? '0 : head_valid ? head_below : push_below;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? pop_valid : hold_valid;
    end
  end

  // Bank and level need no reset because every use is qualified by the valid bit.
  always_ff @(posedge clk) begin
    head_bank <= pop ? pop_bank : hold_bank;
    head_level <= pop ? level_pop : level_hold;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic checked;

  gmc_check_enable u_check_enable (
    .clk    (clk),
    .reset  (reset),
    .enable (checked)
  );

  always_ff @(posedge clk) begin
    if (checked) begin
      assert (!push || count < (PTR_BITS + 1)'(QUEUE_DEPTH) || pop);
      assert (!pop || head_valid);
    end
  end
`endif

endmodule

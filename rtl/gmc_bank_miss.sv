// Miss table of one bank: primary misses and their waiters, the miss request and the fill and replay ops.
module gmc_bank_miss
  import gmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [BANK_BITS-1:0]   bank,

  // LOOKUP
  input  logic [SET_BITS-1:0]    lookup_set,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  output logic [MT_ENTRIES-1:0]  lookup_match,     // open primary of the same line
  output logic [WAYS-1:0]        lookup_lock,

  // RECORD READ
  input  logic [ENTRY_BITS-1:0]  read_entry,
  output logic                   read_primary,
  output logic [SET_BITS-1:0]    read_set,
  output logic [TAG_BITS-1:0]    read_tag,
  output logic [WAY_BITS-1:0]    read_way,
  output logic [CLASS_BITS-1:0]  read_class,
  output logic [CLIENT_BITS-1:0] read_client,
  output logic [ID_BITS-1:0]     read_id,

  // COMMIT
  output logic [ENTRY_BITS-1:0]  free_entry,
  input  logic                   allocate_primary,
  input  logic                   allocate_waiter,
  input  logic                   allocate_no_alloc,
  input  logic [ENTRY_BITS-1:0]  allocate_parent,
  input  logic [SET_BITS-1:0]    allocate_set,
  input  logic [TAG_BITS-1:0]    allocate_tag,
  input  logic [WAY_BITS-1:0]    allocate_way,
  input  logic [CLASS_BITS-1:0]  allocate_class,
  input  logic [CLIENT_BITS-1:0] allocate_client,
  input  logic [ID_BITS-1:0]     allocate_id,
  input  logic                   close,
  input  logic [ENTRY_BITS-1:0]  close_entry,
  input  logic                   unlock,
  input  logic [ENTRY_BITS-1:0]  unlock_entry,

  // BEAT
  input  logic                   beat,
  input  logic [ENTRY_BITS-1:0]  beat_entry,
  output logic [1:0]             freed,            // records freed in this cycle

  // FILL AND REPLAY OPS
  output logic                   op_req,
  output logic [1:0]             op_kind,
  output logic [CLIENT_BITS-1:0] op_client,
  input  logic                   op_grant,
  output logic                   issue_valid,      // oldest granted op not yet in the pipeline
  output logic [ENTRY_BITS-1:0]  issue_entry,
  output logic                   issue_slot,
  input  logic                   issue_take,

  // MISS REQUEST
  output logic                   miss_req_valid,
  output logic [ADDR_BITS-1:0]   miss_req_addr,
  output logic [ENTRY_BITS-1:0]  miss_req_entry,
  input  logic                   miss_req_taken,

  // FILL
  input  logic                   fill_valid,
  input  logic [ENTRY_BITS-1:0]  fill_entry,
  input  logic                   fill_slot,
  output logic                   fill_accept,
  output logic                   fill_drop,
  output logic                   release_valid,
  output logic                   release_slot,

  output logic                   busy,
  output logic                   pending
);

  localparam int ISSUE_DEPTH = 4;
  localparam int ISSUE_BITS = $clog2(ISSUE_DEPTH);

  function automatic logic [ENTRY_BITS-1:0] first_entry(input logic [MT_ENTRIES-1:0] entries);
    first_entry = '0;
    for (int entry = MT_ENTRIES - 1; entry >= 0; entry--)
      if (entries[entry])
        first_entry = ENTRY_BITS'(entry);
  endfunction

  // RECORDS
  logic [MT_ENTRIES-1:0]  used;
  logic [MT_ENTRIES-1:0]  primary;
  logic [MT_ENTRIES-1:0]  open;          // primary still takes waiters
  logic [MT_ENTRIES-1:0]  locked;        // primary holds its victim way
  logic [MT_ENTRIES-1:0]  no_alloc;
  logic [MT_ENTRIES-1:0]  requested;     // miss request not yet taken
  logic [MT_ENTRIES-1:0]  sent;
  logic [MT_ENTRIES-1:0]  filled;        // beat of the line is in the fill buffer
  logic [MT_ENTRIES-1:0]  issued;        // op granted
  logic [MT_ENTRIES-1:0]  served;        // primary beat returned
  logic [MT_ENTRIES-1:0]  slot;
  logic [ENTRY_BITS-1:0]  parent [MT_ENTRIES];
  logic [SET_BITS-1:0]    line_set [MT_ENTRIES];
  logic [TAG_BITS-1:0]    line_tag [MT_ENTRIES];
  logic [WAY_BITS-1:0]    way [MT_ENTRIES];
  logic [CLASS_BITS-1:0]  class_of [MT_ENTRIES];
  logic [CLIENT_BITS-1:0] client [MT_ENTRIES];
  logic [ID_BITS-1:0]     id [MT_ENTRIES];

  logic                   allocate;
  logic                   op_entry_grant;
  logic [ENTRY_BITS-1:0]  op_entry;
  logic                   op_slot;
  logic                   waiter_beat;
  logic [ENTRY_BITS-1:0]  release_entry;

  assign allocate = allocate_primary || allocate_waiter;
  assign op_entry_grant = op_grant && op_req;
  assign waiter_beat = beat && !primary[beat_entry];

  // LOOKUP
  always_comb begin
    lookup_lock = '0;
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      lookup_match[entry] = used[entry] && primary[entry] && open[entry] &&
                            line_set[entry] == lookup_set && line_tag[entry] == lookup_tag;
      if (used[entry] && primary[entry] && locked[entry] && line_set[entry] == lookup_set)
        lookup_lock[way[entry]] = 1'b1;
    end
  end

  // RECORD READ
  assign read_primary = primary[read_entry];
  assign read_set = line_set[read_entry];
  assign read_tag = line_tag[read_entry];
  assign read_way = way[read_entry];
  assign read_class = class_of[read_entry];
  assign read_client = client[read_entry];
  assign read_id = id[read_entry];

  // FREE RECORD
  assign free_entry = first_entry(~used);

  // PRIMARY RELEASE
  // A primary frees once its beat is out, its way is written and no waiter
  // remains. At most one is freed a cycle to bound the credits returned.
  logic [MT_ENTRIES-1:0] has_waiter;
  logic [MT_ENTRIES-1:0] releasable;

  always_comb begin
    has_waiter = '0;
    for (int entry = 0; entry < MT_ENTRIES; entry++)
      if (used[entry] && !primary[entry])
        has_waiter[parent[entry]] = 1'b1;
    releasable = used & primary & served & ~locked & ~has_waiter;
    release_valid = |releasable;
    release_entry = first_entry(releasable);
    release_slot = slot[release_entry];
  end

  assign freed = {1'b0, waiter_beat} + {1'b0, release_valid};

  // FILL CHECK
  logic fill_expected;

  assign fill_expected = used[fill_entry] && primary[fill_entry] && sent[fill_entry] && !filled[fill_entry];
  assign fill_accept = fill_valid && fill_expected;

  always_ff @(posedge clk) begin
    if (rst)
      fill_drop <= 1'b0;
    else
      fill_drop <= fill_valid && !fill_expected;
  end

  // RECORD UPDATE
  // A waiter copies the fill state of its primary, so that the op choice
  // needs no lookup through the parent.
  logic parent_filling;

  assign parent_filling = fill_accept && fill_entry == allocate_parent;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      if (rst)
        used[entry] <= 1'b0;
      else if (allocate && free_entry == ENTRY_BITS'(entry))
        used[entry] <= 1'b1;
      else if ((waiter_beat && beat_entry == ENTRY_BITS'(entry)) ||
               (release_valid && release_entry == ENTRY_BITS'(entry)))
        used[entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      if (allocate && free_entry == ENTRY_BITS'(entry)) begin
        primary[entry] <= allocate_primary;
        open[entry] <= allocate_primary;
        locked[entry] <= allocate_primary && !allocate_no_alloc;
        no_alloc[entry] <= allocate_no_alloc;
        requested[entry] <= allocate_primary;
        sent[entry] <= 1'b0;
        filled[entry] <= allocate_waiter && (filled[allocate_parent] || parent_filling);
        slot[entry] <= parent_filling ? fill_slot : slot[allocate_parent];
        issued[entry] <= 1'b0;
        served[entry] <= 1'b0;
      end else begin
        if (close && close_entry == ENTRY_BITS'(entry))
          open[entry] <= 1'b0;
        if (unlock && unlock_entry == ENTRY_BITS'(entry))
          locked[entry] <= 1'b0;
        if (miss_req_taken && miss_req_entry == ENTRY_BITS'(entry)) begin
          requested[entry] <= 1'b0;
          sent[entry] <= 1'b1;
        end
        if (fill_accept && (primary[entry] ? fill_entry == ENTRY_BITS'(entry) : parent[entry] == fill_entry)) begin
          filled[entry] <= 1'b1;
          slot[entry] <= fill_slot;
        end
        if (op_entry_grant && op_entry == ENTRY_BITS'(entry))
          issued[entry] <= 1'b1;
        if (beat && beat_entry == ENTRY_BITS'(entry))
          served[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MT_ENTRIES; entry++) begin
      if (allocate && free_entry == ENTRY_BITS'(entry)) begin
        parent[entry] <= allocate_parent;
        line_set[entry] <= allocate_set;
        line_tag[entry] <= allocate_tag;
        way[entry] <= allocate_way;
        class_of[entry] <= allocate_class;
        client[entry] <= allocate_client;
        id[entry] <= allocate_id;
      end
    end
  end

  // OP CHOICE
  // A primary goes first, so that its fill closes the entry early. Every
  // waiter of a filled entry then replays from the fill buffer. The op on
  // show is held until granted, because the grant comes a cycle after the
  // sequencer chose it. The next op waits in a staging register, so that the
  // late grant only enables the load of the op registers.
  logic [MT_ENTRIES-1:0]  ready;
  logic [MT_ENTRIES-1:0]  candidates;
  logic [ENTRY_BITS-1:0]  next_entry;
  logic                   staged_op;
  logic [ENTRY_BITS-1:0]  staged_op_entry;
  logic [1:0]             staged_op_kind;
  logic [CLIENT_BITS-1:0] staged_op_client;
  logic                   staged_op_slot;
  logic                   op_advance;

  always_comb begin
    ready = used & filled & ~issued;
    if (op_req)
      ready[op_entry] = 1'b0;
    candidates = |(ready & primary) ? ready & primary : ready;
    next_entry = first_entry(candidates);
  end

  assign op_advance = staged_op && (!op_req || op_grant);

  always_ff @(posedge clk) begin
    if (rst)
      staged_op <= 1'b0;
    else if (!staged_op)
      staged_op <= |candidates;
    else if (op_advance)
      staged_op <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!staged_op) begin
      staged_op_entry <= next_entry;
      staged_op_kind <= (primary[next_entry] && !no_alloc[next_entry]) ? OP_FILL : OP_REPLAY;
      staged_op_client <= client[next_entry];
      staged_op_slot <= slot[next_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_req <= 1'b0;
      op_kind <= OP_REPLAY;
      op_client <= '0;
    end else if (!op_req || op_grant) begin
      op_req <= staged_op;
      if (staged_op) begin
        op_kind <= staged_op_kind;
        op_client <= staged_op_client;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_advance) begin
      op_entry <= staged_op_entry;
      op_slot <= staged_op_slot;
    end
  end

  // GRANTED OPS
  // Granted ops reach the bank in grant order, so a small queue names the
  // record of each one as it enters the pipeline.
  logic [ENTRY_BITS-1:0]          issue_entries [ISSUE_DEPTH];
  logic [ISSUE_DEPTH-1:0]         issue_slots;
  logic [ISSUE_BITS-1:0]          issue_head;
  logic [ISSUE_BITS-1:0]          issue_tail;
  logic [ISSUE_BITS:0]            issue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_head <= '0;
      issue_tail <= '0;
      issue_count <= '0;
    end else begin
      if (op_entry_grant)
        issue_tail <= issue_tail + 1'b1;
      if (issue_take)
        issue_head <= issue_head + 1'b1;
      issue_count <= issue_count + op_entry_grant - issue_take;
    end
  end

  always_ff @(posedge clk) begin
    if (op_entry_grant) begin
      issue_entries[issue_tail] <= op_entry;
      issue_slots[issue_tail] <= op_slot;
    end
  end

  assign issue_valid = issue_count != '0;
  assign issue_entry = issue_entries[issue_head];
  assign issue_slot = issue_slots[issue_head];

  // MISS REQUEST
  // The next request is chosen a cycle ahead into a staging register, so that
  // the request registers load only from it and the late taken pulse only
  // enables that load. A bank then sends at most one request every other
  // cycle, which is no slower than the miss port.
  logic [MT_ENTRIES-1:0] wanted;
  logic [ENTRY_BITS-1:0] wanted_entry;
  logic                  staged_valid;
  logic [ENTRY_BITS-1:0] staged_entry;
  logic [ADDR_BITS-1:0]  staged_addr;
  logic                  advance;

  always_comb begin
    wanted = used & requested;
    if (miss_req_valid)
      wanted[miss_req_entry] = 1'b0;
    wanted_entry = first_entry(wanted);
  end

  assign advance = staged_valid && (!miss_req_valid || miss_req_taken);

  always_ff @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else if (!staged_valid)
      staged_valid <= |wanted;
    else if (advance)
      staged_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!staged_valid) begin
      staged_entry <= wanted_entry;
      staged_addr <= {line_tag[wanted_entry], line_set[wanted_entry],
                      bank ^ line_tag[wanted_entry][BANK_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_req_valid <= 1'b0;
      miss_req_entry <= '0;
    end else if (!miss_req_valid || miss_req_taken) begin
      miss_req_valid <= staged_valid;
      if (staged_valid)
        miss_req_entry <= staged_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      miss_req_addr <= staged_addr;
  end

  // STATUS
  assign busy = op_req || staged_op || issue_valid || |(used & requested) || |(used & filled);
  assign pending = |used;

  // CHECKS
`ifndef SYNTHESIS
  logic checked;

  gmc_check_enable u_check_enable (
    .clk    (clk),
    .reset  (rst),
    .enable (checked)
  );

  always_ff @(posedge clk) begin
    if (checked) begin
      assert (!allocate || !used[free_entry]);
      assert (!(op_grant && !op_req));
      assert (!(op_entry_grant && issued[op_entry]));
      assert (!(op_entry_grant && issue_count == (ISSUE_BITS+1)'(ISSUE_DEPTH) && !issue_take));
      assert (!(issue_take && !issue_valid));
      assert (!(miss_req_taken && !miss_req_valid));
      assert ((lookup_match & (lookup_match - 1'b1)) == '0);
    end
  end
`endif

endmodule

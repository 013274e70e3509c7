// One cache bank: tag pipeline, recency ranks, victim choice, miss table, fill buffer and data pipeline.
module gmc_bank
  import gmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [BANK_BITS-1:0]          bank,
  input  logic                          inval,
  input  logic [CLASSES*QUOTA_BITS-1:0] quota,

  // REQUEST
  input  logic                          req_valid,
  input  logic [1:0]                    req_op,
  input  logic [ADDR_BITS-1:0]          req_addr,
  input  logic [CLIENT_BITS-1:0]        req_client,
  input  logic [ID_BITS-1:0]            req_id,
  input  logic [CLASS_BITS-1:0]         req_class,

  // RETURN
  output logic                          ret_valid,
  output logic [CLIENT_BITS-1:0]        ret_client,
  output logic [ID_BITS-1:0]            ret_id,
  output logic [LINE_BITS-1:0]          ret_data,
  output logic [1:0]                    credit_return,
  output logic                          hit_valid,
  output logic [CLASS_BITS-1:0]         hit_class,
  output logic [WAY_BITS-1:0]           hit_pos,

  // MISS AND FILL
  output logic                          miss_req_valid,
  output logic [ADDR_BITS-1:0]          miss_req_addr,
  output logic [ENTRY_BITS-1:0]         miss_req_entry,
  input  logic                          miss_req_taken,
  input  logic                          fill_incoming,
  input  logic                          fill_valid,
  input  logic [ENTRY_BITS-1:0]         fill_entry,
  input  logic [LINE_BITS-1:0]          fill_data,
  output logic                          fill_buf_ready,
  output logic                          fill_drop,
  output logic                          op_req,
  output logic [1:0]                    op_kind,
  output logic [CLIENT_BITS-1:0]        op_client,
  input  logic                          op_grant,

  output logic                          busy,
  output logic                          pending
);

  function automatic logic [WAY_BITS-1:0] way_index(input logic [WAYS-1:0] ways);
    way_index = '0;
    for (int way = 0; way < WAYS; way++)
      if (ways[way])
        way_index = way_index | WAY_BITS'(way);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [MT_ENTRIES-1:0] entries);
    entry_index = '0;
    for (int entry = 0; entry < MT_ENTRIES; entry++)
      if (entries[entry])
        entry_index = entry_index | ENTRY_BITS'(entry);
  endfunction

  // MISS TABLE PORTS
  logic                   issue_valid;
  logic [ENTRY_BITS-1:0]  issue_entry;
  logic                   issue_slot;
  logic                   issue_take;
  logic                   record_primary;
  logic [SET_BITS-1:0]    record_set;
  logic [TAG_BITS-1:0]    record_tag;
  logic [WAY_BITS-1:0]    record_way;
  logic [CLASS_BITS-1:0]  record_class;
  logic [CLIENT_BITS-1:0] record_client;
  logic [ID_BITS-1:0]     record_id;
  logic [MT_ENTRIES-1:0]  lookup_match;
  logic [WAYS-1:0]        lookup_lock;
  logic [ENTRY_BITS-1:0]  free_entry;
  logic [1:0]             freed;
  logic                   fill_accept;
  logic                   fill_slot;
  logic                   release_valid;
  logic                   release_slot;
  logic                   table_busy;
  logic                   buffer_held;

  // ACCESS STAGE
  // Fill and replay ops carry no address from the allocator. They take their
  // record from the queue of granted ops, and a tag write-back keeps the
  // record of the fill ahead of it.
  logic                   access_valid;
  logic [1:0]             access_op;
  logic [SET_BITS-1:0]    access_set;
  logic [TAG_BITS-1:0]    access_tag;
  logic [CLASS_BITS-1:0]  access_class;
  logic [CLIENT_BITS-1:0] access_client;
  logic [ID_BITS-1:0]     access_id;
  logic [WAY_BITS-1:0]    access_way;
  logic [ENTRY_BITS-1:0]  access_entry;
  logic                   access_slot;
  logic                   access_primary;

  assign issue_take = req_valid && (req_op == OP_FILL || req_op == OP_REPLAY);

  always_ff @(posedge clk) begin
    if (rst)
      access_valid <= 1'b0;
    else
      access_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    access_op <= req_op;
    if (req_op == OP_LOOKUP) begin
      access_set <= set_of(req_addr);
      access_tag <= tag_of(req_addr);
      access_class <= req_class;
      access_client <= req_client;
      access_id <= req_id;
    end else if (req_op != OP_TAGWR) begin
      access_set <= record_set;
      access_tag <= record_tag;
      access_class <= record_class;
      access_client <= record_client;
      access_id <= record_id;
      access_way <= record_way;
      access_entry <= issue_entry;
      access_slot <= issue_slot;
      access_primary <= record_primary;
    end
  end

  // COMPARE STAGE
  logic                   compare_valid;
  logic [1:0]             compare_op;
  logic [SET_BITS-1:0]    compare_set;
  logic [TAG_BITS-1:0]    compare_tag;
  logic [CLASS_BITS-1:0]  compare_class;
  logic [CLIENT_BITS-1:0] compare_client;
  logic [ID_BITS-1:0]     compare_id;
  logic [WAY_BITS-1:0]    compare_way;
  logic [ENTRY_BITS-1:0]  compare_entry;
  logic                   compare_slot;
  logic                   compare_primary;
  logic [WAYS-1:0]        compare_hit;
  logic [WAYS-1:0]        compare_way_valid;
  logic [WAYS*CLASS_BITS-1:0] compare_owner;

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    compare_op <= access_op;
    compare_set <= access_set;
    compare_tag <= access_tag;
    compare_class <= access_class;
    compare_client <= access_client;
    compare_id <= access_id;
    compare_way <= access_way;
    compare_entry <= access_entry;
    compare_slot <= access_slot;
    compare_primary <= access_primary;
  end

  gmc_bank_tag u_tag (
    .clk           (clk),
    .rst           (rst),
    .clear         (inval),
    .access_read   (access_valid && (access_op == OP_LOOKUP || access_op == OP_FILL)),
    .access_write  (access_valid && access_op == OP_TAGWR),
    .access_set    (access_set),
    .access_way    (access_way),
    .access_tag    (access_tag),
    .access_class  (access_class),
    .compare_tag   (compare_tag),
    .compare_hit   (compare_hit),
    .compare_valid (compare_way_valid),
    .compare_owner (compare_owner)
  );

  // QUOTA STANDING
  logic [WAYS-1:0]        compare_over_ways;
  logic [WAYS-1:0]        compare_own_ways;
  logic                   compare_below;

  gmc_bank_quota u_quota (
    .valid         (compare_way_valid),
    .owner         (compare_owner),
    .quota         (quota),
    .request_class (compare_class),
    .over_ways     (compare_over_ways),
    .own_ways      (compare_own_ways),
    .below         (compare_below)
  );

  // COMMIT STAGE
  logic                   commit_valid;
  logic [1:0]             commit_op;
  logic [SET_BITS-1:0]    commit_set;
  logic [TAG_BITS-1:0]    commit_tag;
  logic [CLASS_BITS-1:0]  commit_class;
  logic [CLIENT_BITS-1:0] commit_client;
  logic [ID_BITS-1:0]     commit_id;
  logic [WAY_BITS-1:0]    commit_way;
  logic [ENTRY_BITS-1:0]  commit_entry;
  logic                   commit_slot;
  logic                   commit_primary;
  logic [WAYS-1:0]        commit_hit;
  logic [WAYS-1:0]        commit_way_valid;
  logic [WAYS-1:0]        commit_over_ways;
  logic [WAYS-1:0]        commit_own_ways;
  logic                   commit_below;
  logic [MT_ENTRIES-1:0]  commit_match;
  logic [WAYS-1:0]        commit_lock;
  logic                   ahead_same_set;    // the op one stage ahead works on this set
  logic                   ahead_same_line;

  always_ff @(posedge clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else
      commit_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    commit_op <= compare_op;
    commit_set <= compare_set;
    commit_tag <= compare_tag;
    commit_class <= compare_class;
    commit_client <= compare_client;
    commit_id <= compare_id;
    commit_way <= compare_way;
    commit_entry <= compare_entry;
    commit_slot <= compare_slot;
    commit_primary <= compare_primary;
    commit_hit <= compare_hit;
    commit_way_valid <= compare_way_valid;
    commit_over_ways <= compare_over_ways;
    commit_own_ways <= compare_own_ways;
    commit_below <= compare_below;
    commit_match <= lookup_match;
    commit_lock <= lookup_lock;
    ahead_same_set <= commit_valid && commit_set == compare_set;
    ahead_same_line <= commit_valid && commit_set == compare_set && commit_tag == compare_tag;
  end

  // SELECT STAGE STATE USED FOR BYPASS
  logic                   select_valid;
  logic                   select_memory;
  logic                   select_write;
  logic [SET_BITS-1:0]    select_set;
  logic [WAY_BITS-1:0]    select_way;
  logic [CLIENT_BITS-1:0] select_client;
  logic [ID_BITS-1:0]     select_id;
  logic [ENTRY_BITS-1:0]  select_entry;
  logic                   select_slot;
  logic                   select_allocate;
  logic                   select_no_alloc;
  logic [ENTRY_BITS-1:0]  select_new_entry;
  logic                   select_touch;
  logic                   select_unlock;

  // BYPASS
  // Miss-table match, locks and ranks were read one stage early, so the
  // commit of the op one stage ahead is applied to them here. The close of an
  // entry is not: a lookup just behind it joins the closed entry, which cannot
  // free before that lookup's beat is counted, and is served like any waiter.
  logic [MT_ENTRIES-1:0]  match;
  logic [WAYS-1:0]        lock;
  logic [WAYS*WAY_BITS-1:0] ranks;

  always_comb begin
    match = commit_match;
    if (ahead_same_line && select_allocate)
      match[select_new_entry] = 1'b1;
    lock = commit_lock;
    if (ahead_same_set && select_allocate && !select_no_alloc)
      lock[select_way] = 1'b1;
    if (ahead_same_set && select_unlock)
      lock[select_way] = 1'b0;
  end

  // DECISION
  logic                   lookup;
  logic                   hit;
  logic [WAY_BITS-1:0]    hit_way;
  logic                   allocate_primary;
  logic                   allocate_waiter;
  logic [WAY_BITS-1:0]    victim;
  logic                   no_alloc;
  logic                   tag_write;
  logic                   close;
  logic                   touch;
  logic [WAY_BITS-1:0]    touch_way;

  assign lookup = commit_valid && commit_op == OP_LOOKUP;
  assign hit = |commit_hit;
  assign hit_way = way_index(commit_hit);
  assign allocate_primary = lookup && !hit && !(|match);
  assign allocate_waiter = lookup && !hit && |match;
  assign tag_write = commit_valid && commit_op == OP_TAGWR;
  assign close = commit_valid && (commit_op == OP_FILL || (commit_op == OP_REPLAY && commit_primary));
  assign touch = (lookup && hit) || tag_write;
  assign touch_way = lookup ? hit_way : commit_way;

  gmc_bank_lru u_lru (
    .clk          (clk),
    .rst          (rst),
    .read_set     (compare_set),
    .commit_set   (commit_set),
    .ahead_update (ahead_same_set && select_touch),
    .ahead_way    (select_way),
    .update       (touch),
    .update_way   (touch_way),
    .ranks        (ranks)
  );

  gmc_bank_victim u_victim (
    .valid         (commit_way_valid),
    .lock          (lock),
    .ranks         (ranks),
    .over_ways     (commit_over_ways),
    .own_ways      (commit_own_ways),
    .below         (commit_below),
    .way           (victim),
    .none          (no_alloc)
  );

  // HIT REPORT AND CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      hit_valid <= lookup && hit;
      credit_return <= freed + {1'b0, lookup && hit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_class <= '0;
      hit_pos <= '0;
    end else if (lookup && hit) begin
      hit_class <= commit_class;
      hit_pos <= ranks[hit_way*WAY_BITS +: WAY_BITS];
    end
  end

  // SELECT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_write <= 1'b0;
      select_allocate <= 1'b0;
      select_touch <= 1'b0;
      select_unlock <= 1'b0;
    end else begin
      select_valid <= (lookup && hit) || (commit_valid && (commit_op == OP_FILL || commit_op == OP_REPLAY));
      select_write <= commit_valid && commit_op == OP_FILL;
      select_allocate <= allocate_primary;
      select_touch <= touch;
      select_unlock <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    select_memory <= lookup;
    select_set <= commit_set;
    select_way <= allocate_primary ? victim : touch_way;
    select_client <= commit_client;
    select_id <= commit_id;
    select_entry <= commit_entry;
    select_slot <= commit_slot;
    select_no_alloc <= no_alloc;
    select_new_entry <= free_entry;
  end

  // MISS TABLE
  gmc_bank_miss u_miss (
    .clk               (clk),
    .rst               (rst),
    .bank              (bank),
    .lookup_set        (compare_set),
    .lookup_tag        (compare_tag),
    .lookup_match      (lookup_match),
    .lookup_lock       (lookup_lock),
    .read_entry        (issue_entry),
    .read_primary      (record_primary),
    .read_set          (record_set),
    .read_tag          (record_tag),
    .read_way          (record_way),
    .read_class        (record_class),
    .read_client       (record_client),
    .read_id           (record_id),
    .free_entry        (free_entry),
    .allocate_primary  (allocate_primary),
    .allocate_waiter   (allocate_waiter),
    .allocate_no_alloc (no_alloc),
    .allocate_parent   (entry_index(match)),
    .allocate_set      (commit_set),
    .allocate_tag      (commit_tag),
    .allocate_way      (victim),
    .allocate_class    (commit_class),
    .allocate_client   (commit_client),
    .allocate_id       (commit_id),
    .close             (close),
    .close_entry       (commit_entry),
    .unlock            (tag_write),
    .unlock_entry      (commit_entry),
    .beat              (select_valid && !select_memory),
    .beat_entry        (select_entry),
    .freed             (freed),
    .op_req            (op_req),
    .op_kind           (op_kind),
    .op_client         (op_client),
    .op_grant          (op_grant),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .issue_slot        (issue_slot),
    .issue_take        (issue_take),
    .miss_req_valid    (miss_req_valid),
    .miss_req_addr     (miss_req_addr),
    .miss_req_entry    (miss_req_entry),
    .miss_req_taken    (miss_req_taken),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_slot         (fill_slot),
    .fill_accept       (fill_accept),
    .fill_drop         (fill_drop),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .busy              (table_busy),
    .pending           (pending)
  );

  // FILL BUFFER
  logic [LINE_BITS-1:0] buffer_data;

  gmc_bank_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .incoming      (fill_incoming),
    .write         (fill_accept),
    .write_data    (fill_data),
    .write_slot    (fill_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .read_slot     (select_slot),
    .read_data     (buffer_data),
    .ready         (fill_buf_ready),
    .held          (buffer_held)
  );

  // DATA
  gmc_bank_data u_data (
    .clk         (clk),
    .read        (lookup && hit),
    .read_set    (commit_set),
    .read_way    (hit_way),
    .write       (select_write),
    .write_set   (select_set),
    .write_way   (select_way),
    .load        (select_valid),
    .load_memory (select_memory),
    .buffer_data (buffer_data),
    .line        (ret_data)
  );

  always_ff @(posedge clk) begin
    if (rst)
      ret_valid <= 1'b0;
    else
      ret_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    ret_client <= select_client;
    ret_id <= select_id;
  end

  // STATUS
  assign busy = access_valid || compare_valid || commit_valid || select_valid || ret_valid ||
                table_busy || buffer_held;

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
      assert (!(access_valid && access_op == OP_FILL) || (req_valid && req_op == OP_TAGWR));
      assert (!(req_valid && req_op == OP_TAGWR) || (access_valid && access_op == OP_FILL));
      assert (!issue_take || issue_valid);
      assert (!(lookup && hit && select_write));
      assert (!lookup || (commit_hit & (commit_hit - 1'b1)) == '0);
    end
  end
`endif

endmodule

// Self-checking top-level testbench of the geometry and micromap cache.
module gmc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gmc_pkg::*;

  // BENCH LIMITS
  localparam int IDS = 1 << ID_BITS;
  localparam int RESET_READY_EDGES = 4;     // ready must be low from this many low edges of rst_n
  localparam int RESET_QUIET_EDGES = 5;     // every output valid must be low from here on
  localparam int RESET_WAKE_EDGES = 8;      // ready must be back this many edges after rst_n rises
  localparam int RESET_COMMAND_WAKE_EDGES = 16;  // the same with a COMMAND write held over the reset
  localparam int REG_RESET_EDGES = 4;
  localparam int REG_TIMEOUT_CYCLES = 3000;
  localparam int STALL_EDGES = 6000;
  localparam int ERROR_LIMIT = 20;
  localparam int MISS_BANK_SPACING = 5;    // cycles between miss requests of one bank
  localparam logic [31:0] ID_VALUE = 32'h474D4301;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_QUOTA = 8'h02;
  localparam logic [7:0] REG_EPOCH = 8'h03;
  localparam logic [7:0] REG_QUOTA_NOW = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_COMMAND = 8'h06;
  localparam logic [7:0] REG_FILL_DROPS = 8'h07;
  localparam logic [7:0] REG_MISSES = 8'h08;

  // REQUEST KINDS
  localparam int KIND_PLAIN = 0;
  localparam int KIND_HIT = 1;               // counts toward the hit latency
  localparam int KIND_IDLE = 2;              // counts toward the idle hit latency
  localparam int KIND_COLD = 3;              // a line that no request has named before

  // STREAM PATTERNS
  localparam int PATTERN_SET = 0;            // random line of the working set
  localparam int PATTERN_COLD_MIX = 1;       // working set, and a share of cold lines
  localparam int PATTERN_MIXED = 2;          // small and large working sets

  // CLOCKS AND RESETS
  real period_ns = 0.833;
  real half_ns = 0.4165;
  real quarter_ns = 0.208;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint edge_count = 0;
  int core_low_edges = 0;
  int core_up_edges = 0;
  int reg_low_edges = 0;
  int reg_up_edges = 0;
  longint core_release_edge = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever #(half_ns) clk = ~clk;
  end

  // The register clock starts at an odd offset and its period is no multiple of the core period, so
  // the two drift through every phase relation. A run may change the half period between accesses.
  real reg_half_ns = 5.0;

  initial begin
    #3.137;
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_up_edges <= rst_n ? core_up_edges + 1 : 0;
  end

  always @(posedge reg_clk) begin
    reg_low_edges <= reg_rst_n ? 0 : reg_low_edges + 1;
    reg_up_edges <= reg_rst_n ? reg_up_edges + 1 : 0;
  end

  // DESIGN PORTS
  logic [CLIENTS-1:0] req_valid;
  logic [CLIENTS-1:0] req_ready;
  logic [ADDR_BITS-1:0] req_addr [CLIENTS];
  logic [ID_BITS-1:0] req_id [CLIENTS];
  logic [CLASS_BITS-1:0] req_class [CLIENTS];
  logic [CLIENTS-1:0] rsp_valid;
  logic [ID_BITS-1:0] rsp_id [CLIENTS];
  logic [LINE_BITS-1:0] rsp_data [CLIENTS];

  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [ADDR_BITS-1:0] miss_addr;
  logic [MISS_TAG_BITS-1:0] miss_tag;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [MISS_TAG_BITS-1:0] fill_tag = '0;
  logic [LINE_BITS-1:0] fill_data = '0;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic [44:0] scan_out;

  gmc_top dut (
    .clk (clk),
    .reg_clk (reg_clk),
    .rst_n (rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (45'd0),
    .scan_out (scan_out),
    .tri0_req_valid (req_valid[0]),
    .tri0_req_ready (req_ready[0]),
    .tri0_req_addr (req_addr[0]),
    .tri0_req_id (req_id[0]),
    .tri0_req_class (req_class[0]),
    .tri0_rsp_valid (rsp_valid[0]),
    .tri0_rsp_id (rsp_id[0]),
    .tri0_rsp_data (rsp_data[0]),
    .tri1_req_valid (req_valid[1]),
    .tri1_req_ready (req_ready[1]),
    .tri1_req_addr (req_addr[1]),
    .tri1_req_id (req_id[1]),
    .tri1_req_class (req_class[1]),
    .tri1_rsp_valid (rsp_valid[1]),
    .tri1_rsp_id (rsp_id[1]),
    .tri1_rsp_data (rsp_data[1]),
    .tri2_req_valid (req_valid[2]),
    .tri2_req_ready (req_ready[2]),
    .tri2_req_addr (req_addr[2]),
    .tri2_req_id (req_id[2]),
    .tri2_req_class (req_class[2]),
    .tri2_rsp_valid (rsp_valid[2]),
    .tri2_rsp_id (rsp_id[2]),
    .tri2_rsp_data (rsp_data[2]),
    .tri3_req_valid (req_valid[3]),
    .tri3_req_ready (req_ready[3]),
    .tri3_req_addr (req_addr[3]),
    .tri3_req_id (req_id[3]),
    .tri3_req_class (req_class[3]),
    .tri3_rsp_valid (rsp_valid[3]),
    .tri3_rsp_id (rsp_id[3]),
    .tri3_rsp_data (rsp_data[3]),
    .sta0_req_valid (req_valid[4]),
    .sta0_req_ready (req_ready[4]),
    .sta0_req_addr (req_addr[4]),
    .sta0_req_id (req_id[4]),
    .sta0_req_class (req_class[4]),
    .sta0_rsp_valid (rsp_valid[4]),
    .sta0_rsp_id (rsp_id[4]),
    .sta0_rsp_data (rsp_data[4]),
    .sta1_req_valid (req_valid[5]),
    .sta1_req_ready (req_ready[5]),
    .sta1_req_addr (req_addr[5]),
    .sta1_req_id (req_id[5]),
    .sta1_req_class (req_class[5]),
    .sta1_rsp_valid (rsp_valid[5]),
    .sta1_rsp_id (rsp_id[5]),
    .sta1_rsp_data (rsp_data[5]),
    .umm0_req_valid (req_valid[6]),
    .umm0_req_ready (req_ready[6]),
    .umm0_req_addr (req_addr[6]),
    .umm0_req_id (req_id[6]),
    .umm0_req_class (req_class[6]),
    .umm0_rsp_valid (rsp_valid[6]),
    .umm0_rsp_id (rsp_id[6]),
    .umm0_rsp_data (rsp_data[6]),
    .umm1_req_valid (req_valid[7]),
    .umm1_req_ready (req_ready[7]),
    .umm1_req_addr (req_addr[7]),
    .umm1_req_id (req_id[7]),
    .umm1_req_class (req_class[7]),
    .umm1_rsp_valid (rsp_valid[7]),
    .umm1_rsp_id (rsp_id[7]),
    .umm1_rsp_data (rsp_data[7]),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr (miss_addr),
    .miss_tag (miss_tag),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_tag (fill_tag),
    .fill_data (fill_data),
    .reg_req (reg_req),
    .reg_ack (reg_ack),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finishing = 1'b0;
  bit core_checks_on = 1'b0;
  bit reg_checks_on = 1'b0;
  bit flushed = 1'b0;
  int ready_wake_edges = RESET_WAKE_EDGES;
  string port_name [CLIENTS] = '{"tri0", "tri1", "tri2", "tri3", "sta0", "sta1", "umm0", "umm1"};

  task automatic fail(input string message);
    if (finishing)
      return;
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_count, $time, message);
    if (errors >= ERROR_LIMIT && !finishing) begin
      finishing = 1'b1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A bench-own generator keeps the stimulus the same in every simulator for one seed.
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // ADDRESSES AND DATA
  function automatic logic [ADDR_BITS-1:0] line_address(input int bank, input int set, input int tag);
    logic [TAG_BITS-1:0] tag_bits;
    logic [BANK_BITS-1:0] low_bits;
    tag_bits = TAG_BITS'(tag);
    low_bits = BANK_BITS'(bank) ^ tag_bits[BANK_BITS-1:0];
    return {tag_bits, SET_BITS'(set), low_bits};
  endfunction

  function automatic int bank_of_line(input logic [ADDR_BITS-1:0] line);
    return int'(line[BANK_BITS-1:0] ^ line[9 +: BANK_BITS]);
  endfunction

  // Every line of memory holds a fixed mix of its own address, so any beat can be checked alone.
  function automatic logic [LINE_BITS-1:0] line_data(input logic [ADDR_BITS-1:0] line);
    logic [63:0] mix;
    logic [LINE_BITS-1:0] data;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      mix = ({29'd0, line} + 64'(word + 1) * 64'h9E3779B97F4A7C15) * 64'hBF58476D1CE4E5B9;
      mix = mix ^ (mix >> 31);
      data[word * 32 +: 32] = mix[31:0] ^ mix[63:32];
    end
    return data;
  endfunction

  // SCOREBOARD
  bit id_busy [CLIENTS][IDS];
  bit beat_pending [CLIENTS][IDS];
  logic [ADDR_BITS-1:0] beat_line [CLIENTS][IDS];
  longint beat_accept_edge [CLIENTS][IDS];
  int beat_kind [CLIENTS][IDS];
  int id_cursor [CLIENTS];
  int outstanding [CLIENTS];
  int outstanding_total = 0;
  int line_requests [logic [ADDR_BITS-1:0]];
  longint accepted [CLIENTS];
  longint accepted_from_queue [CLIENTS];
  longint accepted_total = 0;
  longint beats [CLIENTS];
  longint last_port_beat_edge [CLIENTS];
  longint beats_total = 0;
  longint cold_accepted = 0;
  longint last_beat_edge = 0;
  int hit_latency_max = 0;
  int idle_latency_max = 0;
  int hit_latency_count = 0;
  int idle_latency_count = 0;

  // Acceptance edges, kept while an invalidation runs.
  bit log_accepts = 1'b0;
  longint accept_edges [$];

  // Beats of one bank, kept while the starvation run measures grants.
  bit log_bank_beats = 1'b0;
  int logged_bank = 0;
  longint bank_beat_edge [$];
  int bank_beat_port [$];

  // REQUEST SOURCES
  typedef struct packed {
    logic [1:0] kind;
    logic [CLASS_BITS-1:0] class_id;
    logic [ADDR_BITS-1:0] line;
  } request_t;

  request_t port_queue [CLIENTS][$];
  bit stream_on [CLIENTS];
  int offer_percent [CLIENTS];
  int stream_class [CLIENTS];                // -1 picks a random class
  int stream_bank [CLIENTS];                 // -1 picks a random bank
  int stream_kind [CLIENTS];
  int stream_pattern = PATTERN_SET;
  int set_low = 0;
  int set_high = SETS - 1;
  int tag_low = 0;
  int tag_high = 1;
  int cold_percent = 10;
  int withdraw_percent = 0;
  int cold_set_low = SETS / 2;
  int cold_tag = 4096;
  int large_set_high = 15;
  int large_tag_high = 15;

  bit drive_valid [CLIENTS];
  bit drive_taken [CLIENTS];
  bit drive_queued [CLIENTS];
  request_t drive_request [CLIENTS];
  logic [ID_BITS-1:0] drive_id [CLIENTS];

  // MEMORY MODEL
  typedef struct {
    logic [ADDR_BITS-1:0] line;
    longint due;
    bit held;
  } miss_t;

  miss_t pending_miss [int];
  int pending_line [logic [ADDR_BITS-1:0]];
  int line_misses [logic [ADDR_BITS-1:0]];
  longint misses_total = 0;
  longint fills_total = 0;
  int fill_delay_min = 4;
  int fill_delay_max = 40;
  int fill_gap_percent = 0;
  bit hold_fills = 1'b0;
  int miss_ready_percent = 100;
  bit miss_ready_block = 1'b0;
  bit miss_waiting = 1'b0;
  logic [ADDR_BITS-1:0] miss_waiting_line;
  logic [MISS_TAG_BITS-1:0] miss_waiting_tag;
  bit miss_seen = 1'b0;
  bit miss_just_taken = 1'b0;
  bit fill_just_taken = 1'b0;
  int miss_bank;
  longint miss_bank_edge [BANKS] = '{default: -100};
  logic [ADDR_BITS-1:0] expected_misses [$];
  int expected_groups [$];                   // misses of one group may come in any order
  bit expect_misses = 1'b0;
  bit case_lines [logic [ADDR_BITS-1:0]];
  int bogus_fills [$];
  longint bogus_sent = 0;

  bit fill_drive_valid = 1'b0;
  bit fill_drive_taken = 1'b0;
  bit fill_drive_bogus = 1'b0;
  int fill_drive_tag = 0;

  // CLIENT DRIVERS
  function automatic int free_id(input int port);
    int id;
    for (int step = 0; step < IDS; step++) begin
      id = (id_cursor[port] + step) % IDS;
      if (!id_busy[port][id]) begin
        id_cursor[port] = (id + 1) % IDS;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic request_t stream_request(input int port);
    request_t request;
    int bank;
    bank = stream_bank[port] >= 0 ? stream_bank[port] : random_range(0, BANKS - 1);
    request.kind = 2'(stream_kind[port]);
    request.class_id = stream_class[port] >= 0 ? CLASS_BITS'(stream_class[port]) : CLASS_BITS'(random_range(0, CLASSES - 1));
    case (stream_pattern)
      PATTERN_COLD_MIX: begin
        if (chance(cold_percent)) begin
          request.kind = 2'(KIND_COLD);
          request.line = line_address(bank, random_range(cold_set_low, SETS - 1), cold_tag);
          cold_tag++;
        end else begin
          request.line = line_address(bank, random_range(set_low, set_high), random_range(tag_low, tag_high));
        end
      end
      PATTERN_MIXED: begin
        if (chance(70))
          request.line = line_address(bank, random_range(set_low, set_high), random_range(tag_low, tag_high));
        else
          request.line = line_address(bank, random_range(0, large_set_high), random_range(0, large_tag_high));
      end
      default: request.line = line_address(bank, random_range(set_low, set_high), random_range(tag_low, tag_high));
    endcase
    return request;
  endfunction

  task automatic next_request(input int port);
    request_t request;
    int id;
    bit from_queue;
    if (port_queue[port].size() != 0) begin
      request = port_queue[port][0];
      from_queue = 1'b1;
    end else if (stream_on[port] && chance(offer_percent[port])) begin
      request = stream_request(port);
      from_queue = 1'b0;
    end else begin
      return;
    end
    id = free_id(port);
    if (id < 0)
      return;
    if (from_queue)
      void'(port_queue[port].pop_front());
    id_busy[port][id] = 1'b1;
    drive_valid[port] = 1'b1;
    drive_queued[port] = from_queue;
    drive_request[port] = request;
    drive_id[port] = ID_BITS'(id);
  endtask

  task automatic drive_clients();
    for (int port = 0; port < CLIENTS; port++) begin
      if (drive_taken[port]) begin
        drive_valid[port] = 1'b0;
        drive_taken[port] = 1'b0;
      end else if (drive_valid[port] && !drive_queued[port] && chance(withdraw_percent)) begin
        // a client may change or withdraw a request that has not been accepted
        id_busy[port][int'(drive_id[port])] = 1'b0;
        drive_valid[port] = 1'b0;
      end
      if (!drive_valid[port])
        next_request(port);
      req_valid[port] = drive_valid[port];
      if (drive_valid[port]) begin
        req_addr[port] = drive_request[port].line;
        req_id[port] = drive_id[port];
        req_class[port] = drive_request[port].class_id;
      end else begin
        req_addr[port] = {random_word(), 3'(random_word())};
        req_id[port] = ID_BITS'(random_word());
        req_class[port] = CLASS_BITS'(random_word());
      end
    end
  endtask

  // MEMORY DRIVER
  task automatic drive_memory();
    int ready_tags [$];
    if (rst_n !== 1'b1) begin
      miss_ready = 1'b0;
      fill_drive_valid = 1'b0;
      fill_drive_taken = 1'b0;
    end else begin
      miss_ready = !miss_ready_block && chance(miss_ready_percent);
      if (fill_drive_taken) begin
        fill_drive_valid = 1'b0;
        fill_drive_taken = 1'b0;
      end
      if (!fill_drive_valid && !chance(fill_gap_percent)) begin
        if (bogus_fills.size() != 0) begin
          fill_drive_valid = 1'b1;
          fill_drive_bogus = 1'b1;
          fill_drive_tag = bogus_fills.pop_front();
          fill_data = {8{random_word()}};
        end else begin
          foreach (pending_miss[tag])
            if (!pending_miss[tag].held && pending_miss[tag].due <= edge_count)
              ready_tags.push_back(tag);
          if (ready_tags.size() != 0) begin
            fill_drive_valid = 1'b1;
            fill_drive_bogus = 1'b0;
            fill_drive_tag = ready_tags[random_range(0, ready_tags.size() - 1)];
            fill_data = line_data(pending_miss[fill_drive_tag].line);
          end
        end
      end
    end
    fill_valid = fill_drive_valid;
    fill_tag = MISS_TAG_BITS'(fill_drive_tag);
    if (!fill_drive_valid)
      fill_data = {8{random_word()}};
  endtask

  // CHECKS AT EVERY EDGE
  task automatic flush_core();
    for (int port = 0; port < CLIENTS; port++) begin
      for (int id = 0; id < IDS; id++) begin
        beat_pending[port][id] = 1'b0;
        if (!(drive_valid[port] && drive_id[port] == ID_BITS'(id)))
          id_busy[port][id] = 1'b0;
      end
      outstanding[port] = 0;
    end
    outstanding_total = 0;
    line_requests.delete();
    pending_miss.delete();
    pending_line.delete();
    miss_waiting = 1'b0;
    miss_just_taken = 1'b0;
    fill_just_taken = 1'b0;
    for (int bank = 0; bank < BANKS; bank++)
      miss_bank_edge[bank] = -100;
  endtask

  task automatic take_request(input int port, input longint accept_edge);
    int id;
    logic [ADDR_BITS-1:0] line;
    id = int'(drive_id[port]);
    line = drive_request[port].line;
    drive_taken[port] = 1'b1;
    beat_pending[port][id] = 1'b1;
    beat_line[port][id] = line;
    beat_accept_edge[port][id] = accept_edge;
    beat_kind[port][id] = int'(drive_request[port].kind);
    if (outstanding_total == 0)
      last_beat_edge = accept_edge;                 // the stall watchdog starts from here
    outstanding[port]++;
    outstanding_total++;
    if (line_requests.exists(line))
      line_requests[line]++;
    else
      line_requests[line] = 1;
    accepted[port]++;
    accepted_total++;
    if (log_accepts)
      accept_edges.push_back(accept_edge);
    if (accept_log_on)
      accept_log.push_back(accept_edge);
    if (drive_queued[port])
      accepted_from_queue[port]++;
    if (drive_request[port].kind == 2'(KIND_COLD))
      cold_accepted++;
  endtask

  task automatic take_beat(input int port);
    int id;
    int latency;
    logic [ADDR_BITS-1:0] line;
    if ($isunknown(rsp_id[port]) || $isunknown(rsp_data[port])) begin
      fail($sformatf("%s: beat with unknown ID or data", port_name[port]));
      return;
    end
    id = int'(rsp_id[port]);
    if (!beat_pending[port][id]) begin
      fail($sformatf("%s: beat with ID %0d that is not outstanding (repeated or stray)", port_name[port], id));
      return;
    end
    line = beat_line[port][id];
    if (rsp_data[port] !== line_data(line))
      fail($sformatf("%s: ID %0d line %h: data %h, expected %h", port_name[port], id, line, rsp_data[port], line_data(line)));
    latency = int'(edge_count - beat_accept_edge[port][id]);
    if (beat_kind[port][id] == KIND_HIT) begin
      hit_latency_count++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
    if (beat_kind[port][id] == KIND_IDLE) begin
      idle_latency_count++;
      if (latency > idle_latency_max)
        idle_latency_max = latency;
    end
    if (port == watch_port && line != watch_skip_line && latency > watch_latency_max)
      watch_latency_max = latency;
    if (log_bank_beats && bank_of_line(line) == logged_bank) begin
      bank_beat_edge.push_back(edge_count);
      bank_beat_port.push_back(port);
    end
    beat_pending[port][id] = 1'b0;
    id_busy[port][id] = 1'b0;
    outstanding[port]--;
    outstanding_total--;
    line_requests[line]--;
    if (line_requests[line] == 0)
      line_requests.delete(line);
    beats[port]++;
    last_port_beat_edge[port] = edge_count;
    beats_total++;
    last_beat_edge = edge_count;
  endtask

  task automatic take_miss();
    int tag;
    int found;
    logic [ADDR_BITS-1:0] line;
    line = miss_addr;
    tag = int'(miss_tag);
    misses_total++;
    if (line_misses.exists(line))
      line_misses[line]++;
    else
      line_misses[line] = 1;
    if (int'(miss_tag[MISS_TAG_BITS-1:ENTRY_BITS]) != bank_of_line(line))
      fail($sformatf("miss for line %h names bank %0d, the line is in bank %0d", line, miss_tag[MISS_TAG_BITS-1:ENTRY_BITS], bank_of_line(line)));
    if (!line_requests.exists(line))
      fail($sformatf("miss for line %h, which no outstanding request names", line));
    if (pending_miss.exists(tag))
      fail($sformatf("miss tag %h reused while its fill for line %h is pending", tag, pending_miss[tag].line));
    if (pending_line.exists(line))
      fail($sformatf("second miss for line %h while its first (tag %h) is unanswered", line, pending_line[line]));
    pending_miss[tag] = '{line: line, due: edge_count + longint'(random_range(fill_delay_min, fill_delay_max)), held: hold_fills};
    pending_line[line] = tag;
    if (expect_misses && case_lines.exists(line)) begin
      found = -1;
      for (int index = 0; index < expected_misses.size() && expected_groups[index] == expected_groups[0]; index++)
        if (expected_misses[index] == line && found < 0)
          found = index;
      if (expected_misses.size() == 0) begin
        fail($sformatf("miss for line %h where none is expected", line));
      end else if (found < 0) begin
        fail($sformatf("miss for line %h where line %h is expected", line, expected_misses[0]));
      end else begin
        expected_misses.delete(found);
        expected_groups.delete(found);
      end
    end
  endtask

  task automatic sample_cycle();
    longint next_edge;
    next_edge = edge_count + 1;
    if (core_low_edges >= RESET_QUIET_EDGES)
      core_checks_on = 1'b1;
    if (!core_checks_on)
      return;

    // core reset
    if (core_low_edges >= RESET_QUIET_EDGES && !flushed) begin
      flush_core();
      flushed = 1'b1;
    end
    if (core_low_edges == 0)
      flushed = 1'b0;

    // unknown controls
    if ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(miss_valid) || $isunknown(fill_ready))
      fail($sformatf("unknown control output: ready %b rsp_valid %b miss_valid %b fill_ready %b", req_ready, rsp_valid, miss_valid, fill_ready));

    // ports held in reset
    if (core_low_edges >= RESET_READY_EDGES) begin
      if (req_ready !== '0)
        fail($sformatf("request ready %b while the core is in reset", req_ready));
      if (fill_ready !== 1'b0)
        fail("fill_ready high while the core is in reset");
    end
    if (core_up_edges == RESET_WAKE_EDGES && fill_ready !== 1'b1)
      fail($sformatf("%0d cycles after the core reset, fill_ready is %b", RESET_WAKE_EDGES, fill_ready));
    if (core_up_edges == ready_wake_edges && req_ready !== '1)
      fail($sformatf("%0d cycles after the core reset, request ready is %b", ready_wake_edges, req_ready));
    if (core_low_edges >= RESET_QUIET_EDGES) begin
      if (rsp_valid !== '0)
        fail($sformatf("rsp_valid %b while the core is in reset", rsp_valid));
      if (miss_valid !== 1'b0)
        fail("miss_valid high while the core is in reset");
    end

    if (ready_log_on) begin
      ready_log_edge.push_back(next_edge);
      ready_log_value.push_back(req_ready);
    end

    // client ports
    for (int port = 0; port < CLIENTS; port++) begin
      if (drive_valid[port] && req_ready[port] === 1'b1 && core_low_edges < RESET_READY_EDGES)
        take_request(port, next_edge);
      if (rsp_valid[port] === 1'b1 && core_low_edges < RESET_QUIET_EDGES)
        take_beat(port);
    end

    // miss port
    if (core_low_edges == 0 && miss_valid === 1'b1) begin
      miss_seen = 1'b1;
      if ($isunknown(miss_addr) || $isunknown(miss_tag))
        fail("miss request with unknown address or tag");
      else if (miss_waiting && (miss_addr != miss_waiting_line || miss_tag != miss_waiting_tag))
        fail($sformatf("miss request changed from line %h tag %h to line %h tag %h before miss_ready", miss_waiting_line, miss_waiting_tag, miss_addr, miss_tag));
      if (miss_just_taken)
        fail("miss_valid high in the cycle after a request was taken");
      if (!miss_waiting && !$isunknown(miss_tag)) begin
        miss_bank = int'(miss_tag[MISS_TAG_BITS-1:ENTRY_BITS]);
        if (next_edge - miss_bank_edge[miss_bank] < MISS_BANK_SPACING)
          fail($sformatf("miss requests of bank %0d valid %0d cycles apart", miss_bank, next_edge - miss_bank_edge[miss_bank]));
        miss_bank_edge[miss_bank] = next_edge;
      end
      miss_just_taken = miss_ready;
      if (miss_ready) begin
        take_miss();
        miss_waiting = 1'b0;
      end else begin
        miss_waiting = 1'b1;
        miss_waiting_line = miss_addr;
        miss_waiting_tag = miss_tag;
      end
    end else begin
      miss_just_taken = 1'b0;
      if (core_low_edges == 0 && miss_waiting) begin
        fail($sformatf("miss request for line %h withdrawn before miss_ready", miss_waiting_line));
        miss_waiting = 1'b0;
      end
    end

    // fill port
    if (fill_just_taken && fill_ready === 1'b1)
      fail("fill_ready high in the cycle after a beat was taken");
    fill_just_taken = 1'b0;
    if (fill_drive_valid && fill_ready === 1'b1 && core_low_edges < RESET_READY_EDGES) begin
      fill_drive_taken = 1'b1;
      fill_just_taken = 1'b1;
      if (fill_drive_bogus) begin
        bogus_sent++;
      end else begin
        pending_line.delete(pending_miss[fill_drive_tag].line);
        pending_miss.delete(fill_drive_tag);
        fills_total++;
      end
    end
  endtask

  // The bench drives at the falling edge and samples a quarter period before the rising edge, so
  // neither the design's gated clocks nor a netlist's ordering can race with it.
  always begin
    @(negedge clk);
    if (!finishing) begin
      drive_clients();
      drive_memory();
      #(quarter_ns);
      sample_cycle();
    end
  end

  // REGISTER PORT
  bit reg_port_busy = 1'b0;
  bit reg_prev_req = 1'b0;
  bit reg_prev_ack = 1'b0;
  longint reg_reads = 0;
  longint reg_writes = 0;
  longint reg_aborts = 0;
  bit core_reset_read_window = 1'b0;

  always begin
    @(negedge reg_clk);
    #1;
    if (reg_low_edges >= 3)
      reg_checks_on = 1'b1;
    if (reg_checks_on && !finishing) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_low_edges >= REG_RESET_EDGES && reg_ack !== 1'b0)
        fail("reg_ack high while the register domain is in reset");
      if (reg_up_edges > 4 && reg_low_edges == 0) begin
        if (reg_ack === 1'b1 && !reg_prev_ack && !reg_prev_req)
          fail("reg_ack rose with no request");
        if (reg_ack === 1'b0 && reg_prev_ack && reg_prev_req)
          fail("reg_ack fell while reg_req was still high");
      end
      if (core_reset_read_window && reg_ack === 1'b1)
        fail("register access completed while the core was in reset");
    end
    reg_prev_req = reg_req;
    reg_prev_ack = reg_ack === 1'b1;
  end

  // One four-phase access. A register reset aborts it as it would abort a requester on the same
  // reset, and done stays low unless the data was taken.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    while (reg_port_busy)
      @(negedge reg_clk);
    reg_port_busy = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while ((reg_rst_n !== 1'b1 || reg_ack === 1'b1) && waited < REG_TIMEOUT_CYCLES);
    if (waited >= REG_TIMEOUT_CYCLES) begin
      fail("register port never returned to idle");
      reg_port_busy = 1'b0;
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (1) begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_aborts++;
        reg_port_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the access to register %h", address));
        reg_req = 1'b0;
        reg_port_busy = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    done = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    waited = 0;
    while (reg_ack === 1'b1 && reg_rst_n === 1'b1 && waited <= REG_TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited > REG_TIMEOUT_CYCLES)
      fail($sformatf("reg_ack stayed high after the access to register %h", address));
    if (write)
      reg_writes++;
    else
      reg_reads++;
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    do
      register_access(1'b0, address, '0, value, done);
    while (!done && !finishing);
    if ($isunknown(value))
      fail($sformatf("register %h read as %h", address, value));
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    bit done;
    logic [31:0] unused;
    do
      register_access(1'b1, address, value, unused, done);
    while (!done && !finishing);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // TEST HELPERS
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic issue(input int port, input int class_id, input logic [ADDR_BITS-1:0] line, input int kind = KIND_PLAIN);
    request_t request;
    request.kind = 2'(kind);
    request.class_id = CLASS_BITS'(class_id);
    request.line = line;
    port_queue[port].push_back(request);
  endtask

  task automatic wait_queues_empty(input int limit = 20000);
    int waited = 0;
    bit busy;
    do begin
      @(posedge clk);
      waited++;
      busy = 1'b0;
      for (int port = 0; port < CLIENTS; port++)
        if (port_queue[port].size() != 0 || (drive_valid[port] && drive_queued[port]))
          busy = 1'b1;
    end while (busy && waited < limit);
    if (busy)
      fail("requests were never accepted");
  endtask

  task automatic stop_streams();
    for (int port = 0; port < CLIENTS; port++)
      stream_on[port] = 1'b0;
  endtask

  task automatic start_streams(input int percent);
    for (int port = 0; port < CLIENTS; port++) begin
      stream_on[port] = 1'b1;
      offer_percent[port] = percent;
    end
  endtask

  task automatic list_outstanding();
    int listed = 0;
    for (int port = 0; port < CLIENTS; port++)
      for (int id = 0; id < IDS; id++)
        if (beat_pending[port][id] && listed < 16) begin
          $display("  outstanding: %s ID %0d line %h accepted at edge %0d, %0d misses for the line", port_name[port], id, beat_line[port][id], beat_accept_edge[port][id], misses_of(beat_line[port][id]));
          listed++;
        end
  endtask

  // Waits until every request has its beat and every miss its fill.
  task automatic drain(input int limit = 30000);
    int waited = 0;
    wait_queues_empty(limit);
    while ((outstanding_total != 0 || pending_miss.size() != 0 || fill_drive_valid || bogus_fills.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding_total != 0) begin
      fail($sformatf("%0d beats never returned", outstanding_total));
      list_outstanding();
    end
    if (pending_miss.size() != 0)
      fail($sformatf("%0d fills were never taken", pending_miss.size()));
  endtask

  task automatic wait_miss_pending(input logic [ADDR_BITS-1:0] line, input int limit = 400);
    int waited = 0;
    while (!pending_line.exists(line) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!pending_line.exists(line))
      fail($sformatf("no miss request for line %h", line));
  endtask

  task automatic release_line(input logic [ADDR_BITS-1:0] line);
    wait_miss_pending(line);
    if (pending_line.exists(line)) begin
      pending_miss[pending_line[line]].held = 1'b0;
      pending_miss[pending_line[line]].due = edge_count;
    end
  endtask

  task automatic release_all();
    hold_fills = 1'b0;
    foreach (pending_miss[tag])
      pending_miss[tag].held = 1'b0;
  endtask

  function automatic int misses_of(input logic [ADDR_BITS-1:0] line);
    return line_misses.exists(line) ? line_misses[line] : 0;
  endfunction

  task automatic expect_line_misses(input logic [ADDR_BITS-1:0] line, input int count, input string where);
    if (misses_of(line) != count)
      fail($sformatf("%s: line %h sent %0d miss requests, expected %0d", where, line, misses_of(line), count));
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = edge_count;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = edge_count;
  endtask

  // Ports must take requests again soon after a reset ends.
  task automatic expect_recovery(input string where);
    longint accepted_before;
    accepted_before = accepted_total;
    wait_edges(200);
    if (accepted_total == accepted_before)
      fail($sformatf("%s: no request accepted in 200 cycles after the reset", where));
  endtask

  // Warms lines of a grid one request at a time from all ports.
  task automatic warm_lines(input int bank_count, input int set_count, input int tag_count);
    int port = 0;
    for (int tag = 0; tag < tag_count; tag++)
      for (int set = 0; set < set_count; set++)
        for (int bank = 0; bank < bank_count; bank++) begin
          issue(port, 0, line_address(bank, set, tag));
          port = (port + 1) % CLIENTS;
        end
    drain();
  endtask

  // CLOCK KEEPER
  bit clocks_kept = 1'b0;
  bit keeper_running = 1'b0;

  // Cold misses on the last port, each sent some 24 cycles after the last one returned, keep the
  // clock gates open without hits that the quota controller would count, and leave gaps in which
  // a drain can find nothing outstanding.
  task automatic keep_clocks();
    logic [ADDR_BITS-1:0] line;
    keeper_running = 1'b1;
    while (clocks_kept && !finishing) begin
      line = line_address(random_range(0, BANKS - 1), random_range(SETS / 2, SETS - 1), cold_tag);
      cold_tag++;
      issue(CLIENTS - 1, 3, line, KIND_COLD);
      while ((port_queue[CLIENTS - 1].size() != 0 || drive_valid[CLIENTS - 1] || line_requests.exists(line)) && !finishing)
        @(posedge clk);
      wait_edges(24);
    end
    keeper_running = 1'b0;
  endtask

  // CASE FILES
  localparam int CASE_WORDS = 32768;
  localparam int OP_END = 0;
  localparam int OP_REQUEST = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_HOLD = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_REG_WRITE = 5;
  localparam int OP_REG_EXPECT = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_EXPECT_MISS = 8;
  localparam int OP_WAIT_UNTIL = 9;
  localparam int OP_CLOCKS = 10;
  localparam int OP_ANY_ORDER = 11;
  localparam int OP_RESET = 12;

  logic [63:0] case_words [CASE_WORDS];

  // Word layout: op [63:60], port [59:57], class [56:55], gap [54:44], register [43:36], line or data [34:0].
  task automatic run_case(input string file);
    int op;
    int port;
    int class_id;
    int gap;
    logic [7:0] register;
    logic [ADDR_BITS-1:0] line;
    int steps = 0;
    int group = 0;
    bit any_order = 1'b0;
    longint target;
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(file, case_words);
    if (case_words[0][63:60] == 4'hF) begin
      fail($sformatf("case file %s is missing or empty", file));
      return;
    end
    expected_misses.delete();
    expected_groups.delete();
    case_lines.delete();
    for (int index = 0; index < CASE_WORDS && case_words[index][63:60] != 4'(OP_END); index++) begin
      if (case_words[index][63:60] == 4'(OP_ANY_ORDER)) begin
        any_order = case_words[index][0];
        group++;
      end
      if (case_words[index][63:60] == 4'(OP_EXPECT_MISS)) begin
        expected_misses.push_back(case_words[index][34:0]);
        expected_groups.push_back(group);
        if (!any_order)
          group++;
      end
      if (case_words[index][63:60] == 4'(OP_REQUEST))
        case_lines[case_words[index][34:0]] = 1'b1;
    end
    expect_misses = 1'b1;
    $display("case %s: %0d expected miss requests", file, expected_misses.size());
    for (int index = 0; index < CASE_WORDS; index++) begin
      op = int'(case_words[index][63:60]);
      port = int'(case_words[index][59:57]);
      class_id = int'(case_words[index][56:55]);
      gap = int'(case_words[index][54:44]);
      register = case_words[index][43:36];
      line = case_words[index][34:0];
      if (op == OP_END || op == 4'hF)
        break;
      steps++;
      case (op)
        OP_REQUEST: begin
          target = accepted_from_queue[port] + port_queue[port].size() + 1;
          issue(port, class_id, line);
          while (accepted_from_queue[port] < target && !finishing)
            @(posedge clk);
        end
        OP_RELEASE: release_line(line);
        OP_HOLD: begin
          if (line[0])
            hold_fills = 1'b1;
          else
            release_all();
        end
        OP_DRAIN: drain();
        OP_REG_WRITE: reg_write_value(register, line[31:0]);
        OP_REG_EXPECT: reg_expect(register, line[31:0]);
        OP_WAIT_UNTIL: begin
          $display("case %s step %0d: edge %0d after the reset, waiting until %0d", file, steps, edge_count - core_release_edge, line);
          if (edge_count - core_release_edge > longint'(line))
            fail($sformatf("case %s step %0d: edge %0d after the reset is already past %0d", file, steps, edge_count - core_release_edge, line));
          while (edge_count - core_release_edge < longint'(line))
            @(posedge clk);
        end
        OP_CLOCKS: begin
          clocks_kept = line[0];
          if (clocks_kept && !keeper_running)
            fork
              keep_clocks();
            join_none
        end
        OP_RESET: pulse_core_reset(10);
        OP_WAIT, OP_EXPECT_MISS, OP_ANY_ORDER: ;
        default: fail($sformatf("case %s: unknown op %0d", file, op));
      endcase
      wait_edges(gap);
    end
    clocks_kept = 1'b0;
    drain();
    if (expected_misses.size() != 0)
      fail($sformatf("case %s: %0d expected miss requests never came, the first for line %h", file, expected_misses.size(), expected_misses[0]));
    expect_misses = 1'b0;
    $display("case %s: %0d steps done", file, steps);
  endtask

  // PROTOCOL CASES
  // Each case below places at the ports a counterexample that the protocol models found with one
  // of the bank's rules turned off. The bank sees the requests a fixed number of edges after the
  // ports, so a case that needs two ops on adjacent edges sends them on adjacent edges, and one
  // that needs an op right beside a fill's slots sweeps its offset from the fill.
  bit accept_log_on = 1'b0;
  longint accept_log [$];

  task automatic wait_fill_taken(input logic [ADDR_BITS-1:0] line, input int limit = 2000);
    int waited = 0;
    while (pending_line.exists(line) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_line.exists(line))
      fail($sformatf("the fill of line %h was never taken", line));
  endtask

  // Releases held fills one after another, each as soon as the port has taken the one before.
  task automatic release_in_order(input logic [ADDR_BITS-1:0] first, input logic [ADDR_BITS-1:0] second,
                                  input logic [ADDR_BITS-1:0] third);
    release_line(first);
    wait_fill_taken(first);
    release_line(second);
    wait_fill_taken(second);
    release_line(third);
    wait_fill_taken(third);
  endtask

  // Two requests of one port accepted on adjacent edges reach tag compare on adjacent edges.
  task automatic send_pair(input int port, input logic [ADDR_BITS-1:0] first, input logic [ADDR_BITS-1:0] second,
                           input string where);
    accept_log.delete();
    accept_log_on = 1'b1;
    issue(port, 0, first);
    issue(port, 0, second);
    wait_queues_empty();
    accept_log_on = 1'b0;
    if (accept_log.size() != 2 || accept_log[1] != accept_log[0] + 1)
      fail($sformatf("%s: the two requests were not accepted on adjacent edges", where));
  endtask

  // Lock: two misses to one empty set on adjacent edges take two different ways, so both lines
  // stay cached.
  task automatic case_lock();
    logic [ADDR_BITS-1:0] first;
    logic [ADDR_BITS-1:0] second;
    first = line_address(0, 0, 1);
    second = line_address(0, 0, 2);
    send_pair(0, first, second, "lock");
    drain();
    issue(0, 0, first);
    issue(0, 0, second);
    drain();
    expect_line_misses(first, 1, "lock");
    expect_line_misses(second, 1, "lock");
  endtask

  // New entry: the second of two adjacent lookups to one missing line joins the first's entry.
  task automatic case_new_entry();
    logic [ADDR_BITS-1:0] line;
    line = line_address(0, 0, 3);
    send_pair(0, line, line, "new entry");
    drain();
    expect_line_misses(line, 1, "new entry");
  endtask

  // Valid at the tag write: a primary and a waiter, then a burst of lookups of the line from a
  // second port that spans the fill's two slots. The lookup granted right after the tag write must
  // hit and send no second miss.
  task automatic case_tag_write();
    logic [ADDR_BITS-1:0] line;
    for (int round = 0; round < 8; round++) begin
      line = line_address(0, 1 + round, 1);
      hold_fills = 1'b1;
      issue(0, 0, line);
      wait_miss_pending(line);
      issue(0, 0, line);
      wait_edges(20);
      if (round < 4) begin
        release_line(line);
        wait_edges(3 * (4 - round));
        for (int count = 0; count < 12; count++)
          issue(1, 1, line);
      end else begin
        for (int count = 0; count < 12; count++)
          issue(1, 1, line);
        wait_edges(3 * (round - 4));
        release_line(line);
      end
      hold_fills = 1'b0;
      drain();
      expect_line_misses(line, 1, $sformatf("tag write, round %0d", round));
    end
  endtask

  // LRU: a full set, a fill, and hits to another way every cycle around the fill, so that one is
  // granted right after the tag write. The filled line must rank just below the hit line, so the
  // next miss evicts the oldest line and nothing else.
  task automatic case_rank();
    logic [ADDR_BITS-1:0] lines [10];
    for (int round = 0; round < 4; round++) begin
      for (int tag = 1; tag <= 9; tag++)
        lines[tag] = line_address(0, 10 + round, tag);
      for (int tag = 1; tag <= 7; tag++) begin
        issue(0, 0, lines[tag]);
        drain();
      end
      hold_fills = 1'b1;
      issue(0, 0, lines[8]);
      wait_miss_pending(lines[8]);
      for (int count = 0; count < 32; count++)
        issue(1, 0, lines[1]);
      wait_edges(4 * round);
      release_line(lines[8]);
      hold_fills = 1'b0;
      drain();
      issue(2, 0, lines[9]);
      drain();

      // Only the oldest line is gone, and the rest hit without moving it back.
      for (int tag = 1; tag <= 9; tag++)
        if (tag != 2) begin
          issue(3, 0, lines[tag]);
          drain();
          expect_line_misses(lines[tag], 1, $sformatf("rank, round %0d", round));
        end
    end
  endtask

  // Free at edge 8: three fills to one bank as close as the port allows, the first with no
  // waiters. Each beat must still carry its own line after the next fill has reached the buffer.
  task automatic case_free();
    logic [ADDR_BITS-1:0] lines [3];
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 3; index++)
        lines[index] = line_address(round % 2, 20 + 3 * round + index, 1);
      hold_fills = 1'b1;
      for (int index = 0; index < 3; index++) begin
        issue(index, 0, lines[index]);
        wait_miss_pending(lines[index]);
      end
      if (round >= 2) begin
        issue(4, 1, lines[1]);
        issue(5, 1, lines[2]);
        wait_edges(30);
      end
      release_in_order(lines[0], lines[1], lines[2]);
      hold_fills = 1'b0;
      drain();
    end
  endtask

  // Sequencer gap: eight held misses lock every way of a set, and the ninth line goes out without
  // a way. Its fill, alone in the block, is a single replay slot that must give one beat. The line
  // then misses again, and a burst of lookups from another port spans its second fill: those that
  // reach the bank before the replay, or in the cycle after, are served from the fill buffer, and
  // later ones miss once more.
  task automatic case_gap();
    logic [ADDR_BITS-1:0] lines [9];
    longint beats_before;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tag = 0; tag < 9; tag++)
        lines[tag] = line_address(bank, 40, 1 + tag);
      hold_fills = 1'b1;
      for (int tag = 0; tag < 8; tag++) begin
        issue(tag, 0, lines[tag]);
        wait_miss_pending(lines[tag]);
      end
      issue(6, 2, lines[8]);
      wait_miss_pending(lines[8]);
      wait_edges(20);
      beats_before = beats_total;
      release_line(lines[8]);
      wait_fill_taken(lines[8]);
      wait_edges(60);
      if (beats_total - beats_before != 1)
        fail($sformatf("sequencer gap, bank %0d: %0d beats for one no-allocate fill", bank, beats_total - beats_before));

      issue(6, 2, lines[8]);
      wait_miss_pending(lines[8]);
      wait_edges(10);
      release_line(lines[8]);
      wait_edges(bank);
      for (int count = 0; count < 16; count++)
        issue(7, 1, lines[8]);
      wait_queues_empty();
      wait_edges(40);
      release_all();
      drain();

      // The burst outlasts the replay, so at least one of its lookups misses again. An entry that
      // its replay leaves open takes the whole burst as waiters instead.
      if (misses_of(lines[8]) < 3)
        fail($sformatf("sequencer gap, bank %0d: line %h sent %0d miss requests, so no lookup after the replay missed again", bank, lines[8], misses_of(lines[8])));
    end
  endtask

  // Gap at every record: the burst of the sequencer gap case, with the no-allocate primary in each
  // record of the miss table in turn. The eight lockers of set 57 and held misses in set 58 take
  // the records below it, the lowest free record being the one that a new miss takes, and each
  // miss tag names its record. For a record below 8 the held misses come first and the one in that
  // record retires before the ninth line goes out, so that the line takes the record it freed.
  // Every other held miss then retires, which leaves seven free records for waiters whatever the
  // line's record. A lookup granted more than a cycle after the replay misses again; an entry that
  // its replay leaves open takes the whole burst as waiters, and the line then sends one miss
  // request only.
  task automatic case_gap_entries();
    logic [ADDR_BITS-1:0] lockers [8];
    logic [ADDR_BITS-1:0] held [$];
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] freed_line;
    int base;
    int waited;
    longint start_edge;
    start_edge = edge_count;
    for (int bank = 0; bank < BANKS; bank++)
      for (int entry = 0; entry < MT_ENTRIES; entry++) begin
        base = 2000 + 32 * (MT_ENTRIES * bank + entry);
        for (int tag = 0; tag < 8; tag++)
          lockers[tag] = line_address(bank, 57, base + tag);
        line = line_address(bank, 57, base + 8);
        held.delete();
        for (int count = 0; count < (entry < 8 ? entry + 1 : entry - 8); count++)
          held.push_back(line_address(bank, 58, base + 9 + count));
        hold_fills = 1'b1;
        if (entry < 8) begin
          foreach (held[index])
            issue(index % CLIENTS, 1, held[index]);
          foreach (held[index])
            wait_miss_pending(held[index]);
        end
        for (int tag = 0; tag < 8; tag++)
          issue(tag, 0, lockers[tag]);
        if (entry >= 8)
          foreach (held[index])
            issue(index % CLIENTS, 1, held[index]);
        for (int tag = 0; tag < 8; tag++)
          wait_miss_pending(lockers[tag]);
        foreach (held[index])
          wait_miss_pending(held[index]);
        if (entry < 8) begin
          freed_line = held[0];
          foreach (held[index])
            if (pending_line.exists(held[index]) && pending_line[held[index]] % MT_ENTRIES == entry)
              freed_line = held[index];
          release_line(freed_line);
          wait_fill_taken(freed_line);
          waited = 0;
          while (line_requests.exists(freed_line) && waited < 400) begin
            @(posedge clk);
            waited++;
          end
          wait_edges(4);
          for (int index = held.size() - 1; index >= 0; index--)
            if (held[index] == freed_line)
              held.delete(index);
        end
        issue(6, 2, line);
        wait_miss_pending(line);
        if (pending_line.exists(line) && pending_line[line] % MT_ENTRIES != entry)
          fail($sformatf("gap at record %0d, bank %0d: line %h took record %0d", entry, bank, line, pending_line[line] % MT_ENTRIES));
        foreach (held[index])
          release_line(held[index]);
        waited = 0;
        while (held.size() != 0 && waited < 400) begin
          if (line_requests.exists(held[0]))
            @(posedge clk);
          else
            void'(held.pop_front());
          waited++;
        end
        if (held.size() != 0)
          fail($sformatf("gap at record %0d, bank %0d: a held miss of set 58 did not retire", entry, bank));
        wait_edges(4);
        release_line(line);
        wait_edges(bank);
        for (int count = 0; count < 16; count++)
          issue(7, 1, line);
        wait_queues_empty();
        wait_edges(40);
        release_all();
        drain();
        if (misses_of(line) < 2)
          fail($sformatf("gap at record %0d, bank %0d: line %h sent %0d miss request, so no lookup after the replay missed again", entry, bank, line, misses_of(line)));
      end
    $display("gap at every record: %0d records in %0d banks in %0d cycles", MT_ENTRIES, BANKS, edge_count - start_edge);
  endtask

  // Late waiter: eight held misses lock every way of a set in bank 3, and a ninth line goes out
  // without a way, with no other request for it. A lookup of that line from another port follows
  // its fill at a swept offset. The last offset that sends no second miss puts the lookup one slot
  // behind the replay that closes the entry, and the replay's beat is then the entry's only beat.
  // A fill to another set of the bank follows, so a buffer entry freed too early would be
  // overwritten before the late waiter reads it.
  task automatic case_late_waiter();
    logic [ADDR_BITS-1:0] lockers [8];
    logic [ADDR_BITS-1:0] line;
    logic [ADDR_BITS-1:0] other;
    int misses [int];
    int last_joined = -1;
    int first_missed = -1;
    int waited;
    for (int tag = 0; tag < 8; tag++)
      lockers[tag] = line_address(3, 63, 1 + tag);
    hold_fills = 1'b1;
    for (int tag = 0; tag < 8; tag++) begin
      issue(tag, 0, lockers[tag]);
      wait_miss_pending(lockers[tag]);
    end

    for (int pass = 0; pass < 2; pass++)
      for (int offset = 0; offset <= 14; offset++) begin
        line = line_address(3, 63, 100 + 20 * pass + offset);
        other = line_address(3, 42, 700 + 20 * pass + offset);
        issue(0, 2, line);
        issue(2, 0, other);
        wait_miss_pending(line);
        wait_miss_pending(other);
        wait_edges(20);
        release_line(line);
        wait_fill_taken(line);
        for (int step = 0; step <= 16; step++) begin
          if (step == offset)
            issue(5, 1, line);
          if (step == 10 + 4 * pass)
            release_line(other);
          if (step < 16)
            wait_edges(1);
        end
        wait_queues_empty();
        wait_edges(60);
        if (pending_line.exists(line))
          release_line(line);
        waited = 0;
        while ((line_requests.exists(line) || line_requests.exists(other)) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        if (line_requests.exists(line) || line_requests.exists(other))
          fail($sformatf("late waiter, offset %0d: beats for line %h or %h never returned", offset, line, other));
        if (pass == 0)
          misses[offset] = misses_of(line);
        else if (misses_of(line) != misses[offset])
          fail($sformatf("late waiter, offset %0d: %0d and %0d miss requests in the two passes", offset, misses[offset], misses_of(line)));
      end

    // Lookups join the entry up to the slot after its replay and miss from the slot after that.
    for (int offset = 0; offset <= 14; offset++) begin
      if (misses[offset] == 1 && first_missed < 0)
        last_joined = offset;
      if (misses[offset] == 2 && first_missed < 0)
        first_missed = offset;
      if (misses[offset] == 1 && first_missed >= 0)
        fail($sformatf("late waiter: a lookup at offset %0d joined the entry after one at offset %0d missed", offset, first_missed));
      if (misses[offset] != 1 && misses[offset] != 2)
        fail($sformatf("late waiter, offset %0d: %0d miss requests", offset, misses[offset]));
    end
    if (last_joined < 0 || first_missed < 0)
      fail($sformatf("late waiter: the sweep did not span the close (last join %0d, first miss %0d)", last_joined, first_missed));
    $display("late waiter: lookups %0d to %0d cycles after the fill joined the entry, from %0d they missed", 0, last_joined, first_missed);
    release_all();
    drain();
  endtask

  // Retire: a full set with seven ways locked by held misses, a miss with one waiter takes the
  // eighth, and a miss to a new line follows its fill at a swept offset. Once the tag write has
  // unlocked the way, the new miss must take it again, and the first entry must still retire.
  task automatic case_retire();
    logic [ADDR_BITS-1:0] lines [18];
    int taken = 0;
    for (int round = 0; round < 12; round++) begin
      for (int tag = 1; tag <= 17; tag++)
        lines[tag] = line_address(0, 44 + round, tag);
      for (int tag = 1; tag <= 8; tag++)
        issue(tag - 1, 0, lines[tag]);
      drain();
      hold_fills = 1'b1;
      for (int tag = 10; tag <= 16; tag++)
        issue(2, 0, lines[tag]);
      for (int tag = 10; tag <= 16; tag++)
        wait_miss_pending(lines[tag]);
      issue(0, 0, lines[9]);
      wait_miss_pending(lines[9]);
      issue(1, 0, lines[9]);
      wait_edges(20);
      release_line(lines[9]);
      wait_fill_taken(lines[9]);
      wait_edges(round);
      issue(3, 0, lines[17]);
      wait_miss_pending(lines[17]);
      release_all();
      drain();
      issue(4, 0, lines[9]);
      drain();
      if (misses_of(lines[9]) == 2)
        taken++;
    end
    if (taken == 0)
      fail("retire: no new miss took the way that a fill had just unlocked");
    $display("retire: the new miss took the unlocked way in %0d of 12 rounds", taken);
  endtask

  // Fill hold: each port in turn streams hits to an otherwise idle bank while its own miss is
  // filled in another. The fill's first slot holds the port for one cycle and its tag write holds
  // none, so the hits behind it take exactly one cycle more than the hit latency.
  int watch_port = -1;
  logic [ADDR_BITS-1:0] watch_skip_line;
  int watch_latency_max = 0;

  task automatic case_fill_hold();
    logic [ADDR_BITS-1:0] line;
    for (int round = 0; round < CLIENTS; round++) begin
      line = line_address(0, 52 + round, 1);
      hold_fills = 1'b1;
      issue(round, 0, line);
      wait_miss_pending(line);
      watch_port = round;
      watch_skip_line = line;
      watch_latency_max = 0;
      for (int count = 0; count < 48; count++)
        issue(round, 0, line_address(1 + round % (BANKS - 1), count % 16, count / 16 % 2));
      wait_edges(4 * (round % 4));
      release_line(line);
      hold_fills = 1'b0;
      drain();
      watch_port = -1;
      if (watch_latency_max != 12)
        fail($sformatf("fill hold, round %0d: hits behind the fill took %0d cycles, expected 12", round, watch_latency_max));
    end
  endtask

  // Op hold: fills with two waiters each in seven banks keep the sequencer busy while bank 0 has
  // a waiter's replay pending and then takes the fill of a second entry. Every port streams hits
  // meanwhile, so a slot that held the wrong client would meet a hit at that client's port.
  task automatic case_op_hold();
    logic [ADDR_BITS-1:0] waited_line;
    logic [ADDR_BITS-1:0] second_line;
    logic [ADDR_BITS-1:0] others [BANKS];
    for (int round = 0; round < 6; round++) begin
      waited_line = line_address(0, 40 + 2 * round, 1);
      second_line = line_address(0, 41 + 2 * round, 1);
      hold_fills = 1'b1;
      issue(0, 0, waited_line);
      issue(2, 2, second_line);
      for (int bank = 1; bank < BANKS; bank++) begin
        others[bank] = line_address(bank, 40 + round, 1);
        issue(3 + bank % 5, 0, others[bank]);
      end
      wait_miss_pending(waited_line);
      wait_miss_pending(second_line);
      for (int bank = 1; bank < BANKS; bank++)
        wait_miss_pending(others[bank]);
      issue(1, 1, waited_line);
      for (int bank = 1; bank < BANKS; bank++) begin
        issue((bank + 1) % CLIENTS, 1, others[bank]);
        issue((bank + 2) % CLIENTS, 2, others[bank]);
      end
      wait_queues_empty();
      wait_edges(40);
      start_streams(100);
      for (int bank = 1; bank < BANKS; bank++)
        release_line(others[bank]);
      for (int bank = 1; bank < 4; bank++)
        wait_fill_taken(others[bank]);
      release_line(waited_line);
      wait_fill_taken(waited_line);
      wait_edges(3 * round + 2);
      release_line(second_line);
      hold_fills = 1'b0;
      wait_edges(200);
      stop_streams();
      drain();
      expect_line_misses(waited_line, 1, "op hold");
      expect_line_misses(second_line, 1, "op hold");
    end
  endtask

  // Stray fills: every entry of a bank whose only miss is still in the bank, behind a miss that
  // waits on the miss port, is named by a fill. All of them are dropped, the entry with the held
  // miss among them, and both misses are served once miss_ready rises.
  task automatic case_stray_fills();
    logic [ADDR_BITS-1:0] waiting_line;
    logic [ADDR_BITS-1:0] held_line;
    int waited = 0;
    reg_write_value(REG_FILL_DROPS, 32'd0);
    waiting_line = line_address(1, 61, 600);
    held_line = line_address(2, 61, 601);
    miss_ready_block = 1'b1;
    miss_waiting = 1'b0;
    issue(0, 0, waiting_line);
    while (!miss_waiting && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!miss_waiting)
      fail("stray fills: no miss request waits on the miss port");
    issue(1, 0, held_line);
    wait_queues_empty();
    wait_edges(40);
    for (int entry = 0; entry < MT_ENTRIES; entry++)
      bogus_fills.push_back({3'd2, ENTRY_BITS'(entry)});
    waited = 0;
    while ((bogus_fills.size() != 0 || fill_drive_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_edges(40);
    if (miss_addr !== waiting_line)
      fail("stray fills: the waiting miss request left the miss port");
    reg_expect(REG_FILL_DROPS, 32'(MT_ENTRIES));
    miss_ready_block = 1'b0;
    drain();
    expect_line_misses(waiting_line, 1, "stray fills");
    expect_line_misses(held_line, 1, "stray fills");
    reg_expect(REG_FILL_DROPS, 32'(MT_ENTRIES));
    reg_write_value(REG_FILL_DROPS, 32'd0);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int warm_cycles = 4000;
    int window_cycles = 4000;
    longint start_accepted;
    longint start_misses;
    real rate;
    void'($value$plusargs("warm=%d", warm_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    release_core_reset();
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = SETS - 1;
    tag_low = 0;
    tag_high = 1;
    fill_delay_min = 8;
    fill_delay_max = 60;
    start_streams(100);
    wait_edges(warm_cycles);
    start_accepted = accepted_total;
    start_misses = misses_total;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_edges(window_cycles);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(accepted_total - start_accepted) / real'(window_cycles);
    $display("workload: %0d requests in %0d cycles, %0d misses in the window", accepted_total - start_accepted, window_cycles, misses_total - start_misses);
    $display("FIGURE requests_per_cycle %0.3f", rate);
    stop_streams();
    drain();
  endtask

  // LATENCY
  task automatic test_latency();
    longint start_misses;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 12;
    warm_lines(BANKS, 8, 1);
    start_misses = misses_total;

    // one port across the banks
    for (int step = 0; step < 200; step++)
      issue(0, step % CLASSES, line_address(step % BANKS, (step / BANKS) % 8, 0), KIND_HIT);
    drain();

    // every port, each on its own bank
    for (int step = 0; step < 64; step++)
      for (int port = 0; port < CLIENTS; port++)
        issue(port, port % CLASSES, line_address((port + step) % BANKS, step % 8, 0), KIND_HIT);
    drain();

    // from idle
    for (int round = 0; round < 8; round++) begin
      wait_edges(100);
      issue(round, round % CLASSES, line_address((round * 3) % BANKS, round, 0), KIND_IDLE);
      drain();
    end
    if (misses_total != start_misses)
      fail($sformatf("latency: %0d misses among lines that were warmed", misses_total - start_misses));
    if (hit_latency_count == 0 || idle_latency_count == 0)
      fail("latency: no timed beat returned");
    $display("latency: %0d hits timed, %0d from idle", hit_latency_count, idle_latency_count);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE idle_hit_latency_cycles %0d", idle_latency_max);
  endtask

  // MISSES
  task automatic test_misses();
    logic [ADDR_BITS-1:0] line;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 30;

    // miss-table records at every entry, in sets that the cases below leave alone
    run_case("tests/cases/entries.hex");

    // protocol cases from a cold cache
    case_lock();
    case_new_entry();
    case_tag_write();
    case_rank();
    case_free();
    case_gap();
    case_late_waiter();
    case_retire();
    case_gap_entries();

    // capacity misses and waiters under load
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = 7;
    tag_low = 0;
    tag_high = 11;
    fill_delay_min = 5;
    fill_delay_max = 150;
    miss_ready_percent = 80;
    start_streams(60);
    wait_edges(2500);
    stop_streams();
    drain();

    // Two waiters, then a lookup at each offset around the fill, so that one is granted in the cycle
    // before the fill op.
    miss_ready_percent = 100;
    for (int offset = -4; offset <= 12; offset++) begin
      line = line_address((offset + 4) % BANKS, 40 + (offset + 4) % 16, 200 + offset);
      hold_fills = 1'b1;
      issue(0, 0, line);
      wait_miss_pending(line);
      wait_edges(3);
      issue(1, 1, line);
      wait_edges(4);
      issue(2, 2, line);
      wait_edges(30);
      if (offset >= 0) begin
        release_line(line);
        wait_edges(offset);
        issue(3, 3, line);
      end else begin
        issue(3, 3, line);
        wait_edges(-offset);
        release_line(line);
      end
      hold_fills = 1'b0;
      drain();
      expect_line_misses(line, 1, $sformatf("waiters at offset %0d", offset));
    end

    // more load
    miss_ready_percent = 80;
    start_streams(60);
    wait_edges(1500);
    stop_streams();
    drain();

    // Ops one stage apart in a set, and a class at its quota in every way, from a reset.
    miss_ready_percent = 100;
    fill_delay_min = 4;
    fill_delay_max = 30;
    run_case("tests/cases/bypasses.hex");
  endtask

  // COLLIDE
  task automatic test_collide();
    longint start_misses;
    longint start_cold;
    release_core_reset();
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = 15;
    tag_low = 0;
    tag_high = 1;
    fill_delay_min = 3;
    fill_delay_max = 40;
    warm_lines(BANKS, 16, 2);
    case_fill_hold();
    case_op_hold();

    // Hits stream every cycle on every port while fills return to the same ports.
    start_misses = misses_total;
    start_cold = cold_accepted;
    stream_pattern = PATTERN_COLD_MIX;
    cold_percent = 10;
    start_streams(100);
    wait_edges(3000);
    stop_streams();
    drain();
    if (misses_total - start_misses != cold_accepted - start_cold)
      fail($sformatf("collide: %0d misses for %0d cold requests", misses_total - start_misses, cold_accepted - start_cold));
    $display("collide: %0d cold requests, %0d fills", cold_accepted - start_cold, fills_total);
  endtask

  // ONE LINE
  task automatic test_one_line();
    logic [ADDR_BITS-1:0] line;
    line = line_address(5, 33, 77);
    fill_delay_min = 150;
    fill_delay_max = 150;

    // The requests wait at the ports during the reset and meet its first cycle.
    for (int port = 0; port < CLIENTS; port++)
      for (int count = 0; count < 24; count++)
        issue(port, random_range(0, CLASSES - 1), line);
    release_core_reset();
    drain();
    expect_line_misses(line, 1, "one_line");

    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = SETS - 1;
    tag_low = 0;
    tag_high = 1;
    fill_delay_min = 8;
    fill_delay_max = 60;
    start_streams(100);
    wait_edges(2000);
    stop_streams();
    drain();
  endtask

  // QUOTAS
  localparam int SATURATION_EPOCH = 14;
  localparam int SATURATION_HITS = 65541;
  localparam int SATURATION_SET = 20;          // class 2 set in banks 1 to 4
  localparam logic [31:0] SATURATION_QUOTAS = 32'h0000_1421;

  // Class 1 hits rank 1 more often in one epoch than a 16-bit counter holds. The saturated count
  // wins class 1 the first spare way and class 2 takes the rest. A count that wrapped to 5 would
  // lose every step to class 2, whose ten hits at each rank give it all four ways (0x1511).
  task automatic case_hit_saturation();
    int rank_tag [5] = '{1, 0, 4, 3, 2};       // tag that holds each rank once warmed
    logic [31:0] quotas;
    int epoch_cycles;
    epoch_cycles = 1 << SATURATION_EPOCH;
    pulse_core_reset(10);
    reg_write_value(REG_CONTROL, 32'd0);
    reg_write_value(REG_EPOCH, 32'(SATURATION_EPOCH));

    // Every set gets tags 0 and 1, and the class 2 sets three older lines. The fills go in oldest
    // first and each tag is drained before the next, because two fills of one set that return out
    // of order would swap their ranks.
    for (int rank = 4; rank >= 0; rank--) begin
      for (int set = 0; set < SETS; set++)
        for (int bank = 0; bank < BANKS; bank++)
          if (rank <= 1 || (set == SATURATION_SET && bank >= 1 && bank <= 4))
            issue(bank, 0, line_address(bank, set, rank_tag[rank]));
      drain();
    end

    // Each bank has its own port, and a set sees its two lines in turn, 64 requests apart.
    for (int hit = 0; hit < SATURATION_HITS; hit++)
      issue(hit % BANKS, 1, line_address(hit % BANKS, (hit / BANKS) % SETS, (hit / (BANKS * SETS)) % 2));
    drain();

    // Cycling over the lines of ranks 0 to r, oldest first, hits rank r every time.
    for (int rank = 1; rank <= 4; rank++)
      for (int hit = 0; hit < 10; hit++)
        issue(rank, 2, line_address(rank, SATURATION_SET, rank_tag[rank - hit % (rank + 1)]));
    drain();
    $display("hit saturation: hits done %0d cycles after the reset", edge_count - core_release_edge);
    if (edge_count - core_release_edge > epoch_cycles - 40)
      fail($sformatf("hit saturation: hits ran %0d cycles past the reset, beyond the epoch of %0d", edge_count - core_release_edge, epoch_cycles));

    // The epoch ends later by any idle pause around the register writes, and its quotas take up
    // to 128 cycles more.
    clocks_kept = 1'b1;
    fork
      keep_clocks();
    join_none
    while (edge_count - core_release_edge < epoch_cycles + 600)
      @(posedge clk);
    reg_read(REG_QUOTA_NOW, quotas);
    if (quotas !== SATURATION_QUOTAS)
      fail($sformatf("hit saturation: QUOTA_NOW %h after %0d class 1 hits at rank 1, expected %h", quotas, SATURATION_HITS, SATURATION_QUOTAS));
    clocks_kept = 1'b0;
    wait (!keeper_running);
    drain();
  endtask

  task automatic test_quotas();
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 30;

    // The epoch counts only cycles in which the distribution partition is clocked, so the reset
    // quotas outlast an idle stretch longer than an epoch.
    wait_edges(4400);
    reg_expect(REG_QUOTA_NOW, 32'h0000_2222);

    pulse_core_reset(10);
    run_case("tests/cases/quotas_epoch.hex");
    run_case("tests/cases/quotas_victims.hex");
    run_case("tests/cases/replacement.hex");

    // The sweep of every set starts from reset ranks and empty sets.
    pulse_core_reset(10);
    run_case("tests/cases/every_set.hex");

    // A second first epoch, with hits at other positions.
    pulse_core_reset(10);
    run_case("tests/cases/quotas_positions.hex");
    run_case("tests/cases/quotas_owners.hex");

    // Races for the same ways at every class and position, each from its own reset.
    run_case("tests/cases/quotas_races.hex");

    // One epoch of hits past what a counter holds.
    case_hit_saturation();
  endtask

  // IDLE
  task automatic test_idle();
    logic [ADDR_BITS-1:0] line;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 20;
    warm_lines(BANKS, 8, 1);

    // a quiet stretch for idle power, from 64 cycles after the last beat
    wait_edges(64);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_edges(400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    reg_expect(REG_STATUS, 32'd1, 32'h0000_0001);

    // A miss waits at the port while every clock gate could close.
    wait_edges(100);
    miss_ready_block = 1'b1;
    miss_seen = 1'b0;
    line = line_address(2, 50, 300);
    issue(0, 1, line);
    wait_edges(40);
    if (!miss_seen)
      fail("idle: no miss request for a cold line");
    wait_edges(200);
    expect_line_misses(line, 0, "idle with miss_ready low");
    miss_ready_block = 1'b0;
    drain();
    expect_line_misses(line, 1, "idle with miss_ready low");

    // a fill that arrives long after the miss
    wait_edges(100);
    fill_delay_min = 200;
    fill_delay_max = 200;
    line = line_address(6, 51, 301);
    issue(3, 2, line);
    drain();
    expect_line_misses(line, 1, "idle before the fill");
    fill_delay_min = 4;
    fill_delay_max = 20;

    // A request to an idle slice waits behind a long queue for a busy bank.
    wait_edges(100);
    for (int port = 1; port < CLIENTS; port++) begin
      stream_bank[port] = 0;
      stream_class[port] = 0;
    end
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = 7;
    tag_low = 0;
    tag_high = 0;
    for (int port = 1; port < CLIENTS; port++) begin
      stream_on[port] = 1'b1;
      offer_percent[port] = 100;
    end
    for (int count = 0; count < 16; count++)
      issue(0, 3, line_address(0, count % 8, 0));
    issue(0, 3, line_address(BANKS - 1, 3, 0));
    wait_queues_empty();
    wait_edges(100);
    stop_streams();
    drain();
    for (int port = 1; port < CLIENTS; port++) begin
      stream_bank[port] = -1;
      stream_class[port] = -1;
    end

    case_invalidate_idle();
  endtask

  // Invalidate from idle: a cached line, every gate closed, then the COMMAND write. The register
  // port samples reg_req on a reg_clk edge and the core performs the write on the third clk edge
  // after it, so ready must be high for the fourth edge and low on every port from the fifth until
  // the invalidation is done. A request for the line offered at a swept edge after the write is
  // either taken by the fourth edge and hits, or taken after the clear and misses. Every bank
  // takes the request at every offset, so that in each slice a lookup taken just before the fall
  // is still inside the slice while the invalidation waits for its run of quiet cycles.
  bit ready_log_on = 1'b0;
  longint ready_log_edge [$];
  logic [CLIENTS-1:0] ready_log_value [$];
  realtime last_clk_rise = 0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  task automatic case_invalidate_idle();
    logic [ADDR_BITS-1:0] line;
    longint request_edge;
    realtime request_phase;
    longint fall_edge;
    longint rise_edge;
    longint take_edge;
    bit near;
    int bank;
    for (int trial = 0; trial < 8 * BANKS; trial++) begin
      int offset = trial % 8;
      bank = (offset + trial / 8) % BANKS;
      line = line_address(bank, 9, 400 + trial);
      issue(1, 0, line);
      drain();
      wait_edges(100);
      reg_expect(REG_STATUS, 32'd1, 32'h0000_0003);
      wait_edges(20);

      request_edge = -1;
      ready_log_edge.delete();
      ready_log_value.delete();
      accept_log.delete();
      ready_log_on = 1'b1;
      accept_log_on = 1'b1;
      fork
        begin
          @(posedge reg_clk iff reg_req === 1'b1);
          request_edge = edge_count;
          request_phase = $realtime - last_clk_rise;
          while (edge_count < request_edge + offset)
            @(posedge clk);
          issue(0, 2, line);
        end
      join_none
      reg_write_value(REG_COMMAND, 32'd1);
      wait_queues_empty();
      ready_log_on = 1'b0;
      accept_log_on = 1'b0;
      drain();

      // ready on every port around the write
      fall_edge = -1;
      rise_edge = -1;
      foreach (ready_log_edge[index]) begin
        if (ready_log_edge[index] > request_edge && fall_edge < 0 && ready_log_value[index] !== '1) begin
          fall_edge = ready_log_edge[index];
          if (ready_log_value[index] !== '0)
            fail($sformatf("invalidate from idle, bank %0d, offset %0d: ready %b at the fall", bank, offset, ready_log_value[index]));
        end else if (fall_edge >= 0 && rise_edge < 0 && ready_log_value[index] !== '0) begin
          rise_edge = ready_log_edge[index];
        end
      end
      near = request_phase < 0.02 || request_phase > period_ns - 0.02;
      if (request_edge < 0 || fall_edge < 0)
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: ready never fell after the write", bank, offset));
      else if (fall_edge != request_edge + 5 && !(near && fall_edge >= request_edge + 4 && fall_edge <= request_edge + 6))
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: ready fell before edge %0d, %0d edges after reg_req was sampled, expected 5", bank, offset, fall_edge, fall_edge - request_edge));
      if (rise_edge >= 0 && rise_edge - fall_edge < 8)
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: ready back after %0d cycles", bank, offset, rise_edge - fall_edge));

      // the request for the line
      take_edge = accept_log.size() == 1 ? accept_log[0] : -1;
      if (take_edge < 0)
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: %0d requests accepted, expected 1", bank, offset, accept_log.size()));
      else if (take_edge <= request_edge + (near ? 5 : 4))
        expect_line_misses(line, 1, $sformatf("invalidate from idle, bank %0d, offset %0d, taken by the edge after the write", bank, offset));
      else if (take_edge < fall_edge) begin
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: request taken %0d edges after reg_req was sampled, later than the edge after the write", bank, offset, take_edge - request_edge));
        expect_line_misses(line, 2, $sformatf("invalidate from idle, bank %0d, offset %0d, taken late", bank, offset));
      end else if (rise_edge < 0 || take_edge < rise_edge)
        fail($sformatf("invalidate from idle, bank %0d, offset %0d: request taken at edge %0d while ready was low", bank, offset, take_edge));
      else
        expect_line_misses(line, 2, $sformatf("invalidate from idle, bank %0d, offset %0d, taken after the clear", bank, offset));
      $display("invalidate from idle, bank %0d, offset %0d: ready fell %0d edges after reg_req was sampled, low for %0d, request taken %0d edges after it", bank, offset, fall_edge - request_edge, rise_edge - fall_edge, take_edge - request_edge);
    end
  endtask

  // CORE RESET
  bit reader_on = 1'b0;
  longint reader_reads = 0;

  task automatic id_reader();
    logic [31:0] value;
    bit done;
    while (reader_on && !finishing) begin
      register_access(1'b0, REG_ID, '0, value, done);
      if (done) begin
        reader_reads++;
        if (value !== ID_VALUE)
          fail($sformatf("ID register reads %h, expected %h", value, ID_VALUE));
      end
    end
  endtask

  // Waits for a phase of the register handshake: 0 request only, 1 request and
  // acknowledge, 2 acknowledge only, 3 neither.
  task automatic wait_handshake_phase(input int phase, input bit on_reg_clock);
    int waited = 0;
    bit found;
    do begin
      if (on_reg_clock) begin
        @(posedge reg_clk);
        #1;
      end else
        @(negedge clk);
      waited++;
      case (phase)
        0: found = reg_req && reg_ack === 1'b0;
        1: found = reg_req && reg_ack === 1'b1;
        2: found = !reg_req && reg_ack === 1'b1;
        default: found = !reg_req && reg_ack === 1'b0;
      endcase
    end while (!found && waited < 5000);
    if (!found)
      fail($sformatf("handshake phase %0d never seen", phase));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int cycles;
    longint start_misses;
    release_core_reset();
    reg_write_value(REG_QUOTA, 32'h0000_1115);
    reg_write_value(REG_CONTROL, 32'd1);
    reg_write_value(REG_EPOCH, 32'd9);
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = 15;
    tag_low = 0;
    tag_high = 9;
    fill_delay_min = 5;
    fill_delay_max = 80;
    miss_ready_percent = 80;
    start_streams(70);
    reader_on = 1'b1;
    fork
      id_reader();
    join_none

    // a reset in each phase of a register read
    for (int phase = 0; phase < 4; phase++) begin
      wait_edges(random_range(200, 400));
      wait_handshake_phase(phase, 1'b0);
      cycles = random_range(8, 40);
      start_streams(100);
      rst_n = 1'b0;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
      core_release_edge = edge_count;
      expect_recovery($sformatf("core reset in handshake phase %0d", phase));
      start_streams(70);
    end
    reader_on = 1'b0;
    wait (!reg_port_busy);

    // registers are back at their reset values
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_QUOTA, 32'h0000_2222);
    reg_expect(REG_EPOCH, 32'd12);
    reg_expect(REG_QUOTA_NOW, 32'h0000_2222);
    stop_streams();
    drain();

    // A read raised during a long reset must wait for its end, and the reset empties the cache.
    miss_ready_percent = 100;
    warm_lines(BANKS, 2, 1);
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(10);
    core_reset_read_window = 1'b1;
    fork
      reg_expect(REG_ID, ID_VALUE);
    join_none
    repeat (80) @(negedge clk);
    core_reset_read_window = 1'b0;
    rst_n = 1'b1;
    core_release_edge = edge_count;
    wait_edges(2);
    wait (!reg_port_busy);
    start_misses = misses_total;
    warm_lines(BANKS, 2, 1);
    if (misses_total - start_misses != 2 * BANKS)
      fail($sformatf("core_reset: %0d misses for %0d lines cached before the reset", misses_total - start_misses, 2 * BANKS));

    // registers work after the resets
    reg_write_value(REG_EPOCH, 32'd9);
    reg_expect(REG_EPOCH, 32'd9);
    if (reader_reads < 4)
      fail($sformatf("core_reset: only %0d ID reads completed", reader_reads));
    $display("core_reset: %0d ID reads, %0d requests", reader_reads, accepted_total);
  endtask

  // REGISTER RESET
  // Register resets in each phase of a write that acts on the core. An acknowledged write has been
  // performed once and one not yet acknowledged at most once, so a COMMAND write drops ready at most
  // once and lines requested from the reset on still hit, and MISSES holds the misses taken since
  // one clear. Cold misses run throughout, so that a second clear would lose some.
  string write_phase_name [3] = '{"waiting for reg_ack", "reg_req and reg_ack high", "reg_req low and reg_ack high"};
  longint misses_base = 0;                   // bench miss count at the last clear of MISSES
  longint reg_edge_misses = 0;               // bench miss count at the last reg_clk edge

  always @(posedge reg_clk)
    reg_edge_misses = misses_total;

  task automatic reset_in_write(input logic [7:0] address, input int phase, input real half_ns);
    string name;
    string where;
    logic [ADDR_BITS-1:0] lines [3];
    longint raise_misses;
    longint ack_misses;
    longint release_misses;
    longint latest_clear;
    longint count;
    logic [31:0] value;
    int falls;
    int expected_falls;
    int missed_again;
    string fall_edges;
    if (address == REG_COMMAND)
      name = "COMMAND";
    else
      name = "MISSES";
    where = $sformatf("register reset during a %s write, %s, reg_clk %0.1f MHz", name, write_phase_name[phase], 500.0 / half_ns);
    reg_half_ns = half_ns;
    start_streams(4);
    wait_edges(100);
    ready_log_edge.delete();
    ready_log_value.delete();
    ready_log_on = 1'b1;
    fork
      begin
        logic [31:0] unused;
        bit done;
        register_access(1'b1, address, 32'd1, unused, done);
      end
    join_none

    // reset in the chosen phase
    wait_handshake_phase(0, 1'b1);
    raise_misses = reg_edge_misses;
    if (phase == 0) begin
      // One reg_clk cycle after reg_req was sampled the core has performed the write, and
      // reg_ack is still two cycles away.
      wait_handshake_phase(0, 1'b1);
    end else begin
      wait_handshake_phase(1, 1'b1);
      ack_misses = misses_total;
      if (phase == 2)
        wait_handshake_phase(2, 1'b0);
    end
    reg_rst_n = 1'b0;
    for (int index = 0; index < 3; index++) begin
      lines[index] = line_address(3 * index, 20, cold_tag);
      cold_tag++;
      issue(1 + index, 2, lines[index]);
    end
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_misses = misses_total;
    wait (!reg_port_busy);
    reg_half_ns = 5.0;
    stop_streams();
    drain();

    // the lines still hit
    for (int index = 0; index < 3; index++)
      issue(4 + index, 2, lines[index]);
    drain();
    ready_log_on = 1'b0;
    missed_again = 0;
    for (int index = 0; index < 3; index++)
      if (misses_of(lines[index]) != 1)
        missed_again++;
    if (missed_again != 0)
      fail($sformatf("%s: %0d of 3 lines requested from the reset on missed again", where, missed_again));

    // one invalidation at most
    // An invalidation drops ready on every port at once. A full queue drops one port, and under
    // the cold misses the last open port can close that way, which is not counted.
    falls = 0;
    fall_edges = "";
    foreach (ready_log_value[index])
      if (index > 0 && ready_log_value[index] === '0 && $countones(ready_log_value[index - 1]) >= 2) begin
        falls++;
        fall_edges = $sformatf("%s %0d", fall_edges, ready_log_edge[index]);
      end
    expected_falls = address == REG_COMMAND ? 1 : 0;
    if (falls > expected_falls || (falls < expected_falls && phase != 0))
      fail($sformatf("%s: ready fell on every port %0d times (edges%s), expected %0d", where, falls, fall_edges, expected_falls));

    // MISSES counts from one clear
    // A write not yet acknowledged may take effect up to the reset's end, so in phase 0 a clear
    // repeated within the reset reads like one late clear, and only a clear after it fails.
    if (address == REG_MISSES) begin
      reg_read(REG_MISSES, value);
      count = misses_total;
      latest_clear = phase == 0 ? release_misses : ack_misses;
      if (!(value >= count - latest_clear && value <= count - raise_misses) && !(phase == 0 && value == count - misses_base))
        fail($sformatf("%s: MISSES reads %0d, expected %0d to %0d for one clear%s", where, value, count - latest_clear,
                       count - raise_misses, phase == 0 ? $sformatf(" or %0d for none", count - misses_base) : ""));
      misses_base = count - value;
    end
    $display("%s: ready fell %0d times", where, falls);
  endtask

  task automatic reset_in_writes();
    stream_pattern = PATTERN_COLD_MIX;
    cold_percent = 100;
    fill_delay_min = 4;
    fill_delay_max = 20;
    reg_write_value(REG_MISSES, 32'd0);
    misses_base = misses_total;
    for (int phase = 0; phase < 3; phase++) begin
      reset_in_write(REG_COMMAND, phase, 5.0);
      reset_in_write(REG_MISSES, phase, 5.0);
    end

    // slow register clock
    for (int phase = 0; phase < 3; phase++) begin
      reset_in_write(REG_COMMAND, phase, 200.0);
      reset_in_write(REG_MISSES, phase, 200.0);
    end
  endtask

  task automatic test_reg_reset();
    longint accepted_before;
    int cycles;
    release_core_reset();
    reg_write_value(REG_QUOTA, 32'h0000_3311);
    reg_write_value(REG_CONTROL, 32'd1);
    reg_write_value(REG_EPOCH, 32'd9);

    // Mostly hits, so that the ports keep taking requests through every register reset.
    stream_pattern = PATTERN_COLD_MIX;
    cold_percent = 5;
    set_low = 0;
    set_high = 15;
    tag_low = 0;
    tag_high = 3;
    fill_delay_min = 5;
    fill_delay_max = 80;
    start_streams(70);
    wait_edges(600);
    reader_on = 1'b1;
    fork
      id_reader();
    join_none

    // a register reset in each phase while the core serves
    for (int phase = 0; phase < 4; phase++) begin
      wait_edges(random_range(200, 400));
      wait_handshake_phase(phase, 1'b1);
      cycles = random_range(4, 7);
      accepted_before = accepted_total;
      reg_rst_n = 1'b0;
      repeat (cycles) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      if (accepted_total == accepted_before)
        fail($sformatf("reg_reset phase %0d: the core took no request during the register reset", phase));
    end
    wait_edges(1000);
    reader_on = 1'b0;
    wait (!reg_port_busy);
    reg_expect(REG_QUOTA, 32'h0000_3311);
    reg_expect(REG_CONTROL, 32'd1);
    reg_expect(REG_EPOCH, 32'd9);
    reg_expect(REG_QUOTA_NOW, 32'h0000_3311);
    stop_streams();
    drain();
    if (reg_aborts < 2)
      fail($sformatf("reg_reset: only %0d accesses were cut by a reset", reg_aborts));
    $display("reg_reset: %0d ID reads, %0d cut by a reset", reader_reads, reg_aborts);

    reset_in_writes();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [ADDR_BITS-1:0] line;
    longint start_misses;
    longint request_edge;
    longint acknowledge_edge;
    int late_accepts = 0;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 30;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'd0);
    reg_expect(REG_QUOTA, 32'h0000_2222);
    reg_expect(REG_EPOCH, 32'd12);
    reg_expect(REG_QUOTA_NOW, 32'h0000_2222);
    reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFE);
    reg_expect(REG_FILL_DROPS, 32'd0);
    reg_expect(REG_MISSES, 32'd0);
    reg_expect(8'h09, 32'd0);
    reg_expect(8'hFF, 32'd0);

    // read-only and unmapped writes
    reg_write_value(REG_ID, 32'd0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write_value(8'h0A, 32'hFFFF_FFFF);
    reg_expect(8'h0A, 32'd0);

    // control and fixed quotas
    reg_write_value(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'd1);
    reg_write_value(REG_QUOTA, 32'h0000_1115);
    reg_expect(REG_QUOTA, 32'h0000_1115);
    reg_expect(REG_QUOTA_NOW, 32'h0000_1115);
    reg_write_value(REG_QUOTA, 32'h0000_5111);
    reg_expect(REG_QUOTA_NOW, 32'h0000_5111);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0004);

    // quotas out of bounds are ignored and flagged
    reg_write_value(REG_QUOTA, 32'h0000_0116);
    reg_expect(REG_QUOTA, 32'h0000_5111);
    reg_expect(REG_STATUS, 32'd4, 32'h0000_0004);
    reg_write_value(REG_STATUS, 32'd4);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0004);
    reg_write_value(REG_QUOTA, 32'h0000_1114);
    reg_expect(REG_STATUS, 32'd4, 32'h0000_0004);
    reg_write_value(REG_STATUS, 32'hFFFF_FFFB);
    reg_expect(REG_STATUS, 32'd4, 32'h0000_0004);
    reg_write_value(REG_QUOTA, 32'h0000_2223);
    reg_write_value(REG_QUOTA, 32'h0000_0008);
    reg_write_value(REG_QUOTA, 32'h0000_9111);
    reg_expect(REG_QUOTA, 32'h0000_5111);
    reg_expect(REG_QUOTA_NOW, 32'h0000_5111);
    reg_write_value(REG_STATUS, 32'd4);
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0004);
    reg_write_value(REG_CONTROL, 32'd0);
    reg_expect(REG_CONTROL, 32'd0);

    // epoch length
    reg_write_value(REG_EPOCH, 32'd5);
    reg_expect(REG_EPOCH, 32'd6);
    reg_write_value(REG_EPOCH, 32'd0);
    reg_expect(REG_EPOCH, 32'd6);
    reg_write_value(REG_EPOCH, 32'd20);
    reg_expect(REG_EPOCH, 32'd20);
    reg_write_value(REG_EPOCH, 32'hFFFF_FFEC);
    reg_expect(REG_EPOCH, 32'd12);

    // miss counter against the misses seen
    for (int count = 0; count < 12; count++)
      issue(count % CLIENTS, 0, line_address(count % BANKS, 60, 500 + count));
    drain();
    reg_expect(REG_MISSES, 32'(misses_total));
    reg_write_value(REG_MISSES, 32'd0);
    reg_expect(REG_MISSES, 32'd0);

    // fills that name no outstanding miss
    bogus_fills.push_back(7'h00);
    bogus_fills.push_back(7'h35);
    bogus_fills.push_back(7'h7F);
    drain();
    reg_expect(REG_FILL_DROPS, 32'd3);
    reg_write_value(REG_FILL_DROPS, 32'd0);
    reg_expect(REG_FILL_DROPS, 32'd0);
    case_stray_fills();

    // Invalidate-all while ports stream to other lines. No port may take a request from shortly
    // after the write reaches the core until shortly before reg_ack rises, and the lines warmed
    // before it must each miss once afterwards.
    warm_lines(BANKS, 4, 1);
    stream_pattern = PATTERN_SET;
    set_low = 8;
    set_high = 15;
    tag_low = 0;
    tag_high = 2;
    start_streams(80);
    wait_edges(200);
    accept_edges.delete();
    log_accepts = 1'b1;
    fork
      begin
        wait (reg_req);
        request_edge = edge_count;
        wait (reg_ack === 1'b1);
        acknowledge_edge = edge_count;
      end
    join_none
    reg_write_value(REG_COMMAND, 32'd1);
    log_accepts = 1'b0;
    stop_streams();
    drain();
    foreach (accept_edges[index])
      if (accept_edges[index] > request_edge + 24 && accept_edges[index] < acknowledge_edge - 48)
        late_accepts++;
    if (late_accepts != 0)
      fail($sformatf("registers: %0d requests accepted during the invalidation (write raised at edge %0d, acknowledged at %0d)", late_accepts, request_edge, acknowledge_edge));
    if (acknowledge_edge - request_edge < 96)
      $display("registers: invalidation took %0d cycles, too short to check ready", acknowledge_edge - request_edge);
    start_misses = misses_total;
    for (int set = 0; set < 4; set++)
      for (int bank = 0; bank < BANKS; bank++) begin
        line = line_address(bank, set, 0);
        issue(bank, 1, line);
        drain();
      end
    if (misses_total - start_misses != 4 * BANKS)
      fail($sformatf("registers: %0d misses after invalidate-all, expected %0d", misses_total - start_misses, 4 * BANKS));
    reg_expect(REG_STATUS, 32'd0, 32'h0000_0006);
    $display("registers: %0d reads, %0d writes", reg_reads, reg_writes);
  endtask

  // STARVE
  localparam int STARVE_BOUND = 24;          // grants to others before a head must be granted
  localparam int URGENT_GRANTS = 17;         // in a bank that grants every cycle

  // Aims the streams of the ports in a mask at one bank and class.
  task automatic aim_streams(input logic [CLIENTS-1:0] mask, input int bank, input int class_id);
    for (int port = 0; port < CLIENTS; port++) begin
      stream_bank[port] = bank;
      stream_class[port] = class_id;
      stream_on[port] = mask[port];
      offer_percent[port] = 100;
    end
  endtask

  task automatic free_streams();
    stop_streams();
    for (int port = 0; port < CLIENTS; port++) begin
      stream_bank[port] = -1;
      stream_class[port] = -1;
    end
  endtask

  // One lowest-class hit from a port into a bank that the other ports keep busy with top-class
  // hits. Hit beats come a fixed time after their grant, so the grants that it waited for, and
  // the cycles, are read from the bank's beats.
  task automatic starve_round(input int port, input int bank, input int set, output int grants, output int cycles);
    longint accept_edge;
    longint grant_edge;
    longint own_beats;
    grants = -1;
    cycles = -1;
    bank_beat_edge.delete();
    bank_beat_port.delete();
    own_beats = beats[port];
    issue(port, 3, line_address(bank, set, 0));
    wait_queues_empty();
    accept_edge = beat_accept_edge[port][int'(drive_id[port])];
    while (beats[port] == own_beats && edge_count - accept_edge < 2000)
      @(posedge clk);
    if (beats[port] == own_beats) begin
      fail($sformatf("starve: the low-class request of %s never returned from bank %0d", port_name[port], bank));
      return;
    end
    grant_edge = last_port_beat_edge[port] - 9;
    cycles = int'(grant_edge - accept_edge - 2);
    grants = 0;
    foreach (bank_beat_edge[index])
      if (bank_beat_port[index] != port && bank_beat_edge[index] - 9 >= accept_edge + 2 && bank_beat_edge[index] - 9 < grant_edge)
        grants++;
  endtask

  // Each window of as many grants as there are contenders must hold every contender once.
  task automatic check_turns(input logic [CLIENTS-1:0] mask, input int bank);
    int contenders;
    logic [CLIENTS-1:0] seen;
    contenders = $countones(mask);
    if (bank_beat_port.size() < 4 * contenders)
      fail($sformatf("round robin, bank %0d: only %0d grants seen", bank, bank_beat_port.size()));
    for (int first = 0; first + contenders <= bank_beat_port.size(); first++) begin
      seen = '0;
      for (int index = first; index < first + contenders; index++)
        seen[bank_beat_port[index]] = 1'b1;
      if (seen != mask) begin
        fail($sformatf("round robin, bank %0d: grants %0d to %0d went to ports %b, contenders %b", bank, first, first + contenders - 1, seen, mask));
        return;
      end
    end
  endtask

  // Lines whose tag and set walk a one and a zero through every bit.
  function automatic logic [ADDR_BITS-1:0] walk_line(input int bank, input int bit_index, input bit ones);
    logic [TAG_BITS-1:0] tag;
    int set;
    tag = TAG_BITS'(1) << bit_index;
    set = (bit_index + bank) % SETS;
    if (!ones) begin
      tag = ~tag;
      set = SETS - 1 - set;
    end
    return line_address(bank, set, int'(tag));
  endfunction

  task automatic test_starve();
    int waits_largest = 0;
    int grants;
    int cycles;
    int bank;
    logic [CLIENTS-1:0] mask;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 20;
    warm_lines(BANKS, 8, 1);
    stream_pattern = PATTERN_SET;
    set_low = 0;
    set_high = 7;
    tag_low = 0;
    tag_high = 0;

    // Every port in turn sends one lowest-class hit at a time while the seven others saturate a
    // bank with top-class hits. The head turns urgent once 16 other grants are counted, and the
    // count lags a cycle, so a bank that grants every cycle serves it after exactly 17.
    logged_bank = 0;
    log_bank_beats = 1'b1;
    for (int port = 0; port < CLIENTS; port++) begin
      bank = (3 * port + 1) % BANKS;
      aim_streams(~(CLIENTS'(1) << port), bank, 0);
      logged_bank = bank;
      wait_edges(60);
      for (int round = 0; round < 4; round++) begin
        starve_round(port, bank, round % 8, grants, cycles);
        if (grants < 0)
          break;
        if (grants > waits_largest)
          waits_largest = grants;
        if (grants > STARVE_BOUND)
          fail($sformatf("starve: the low-class head of %s waited for %0d grants to others, the bound is %0d", port_name[port], grants, STARVE_BOUND));
        else if (grants != cycles)
          fail($sformatf("starve, %s: bank %0d granted others %0d times in %0d cycles, expected every cycle", port_name[port], bank, grants, cycles));
        else if (grants != URGENT_GRANTS)
          fail($sformatf("starve, %s: the low-class head was granted after %0d grants to others in bank %0d, expected %0d", port_name[port], grants, bank, URGENT_GRANTS));
        wait_edges(random_range(1, 6));
      end
      free_streams();
      drain();
    end

    // Equal-class heads take turns in every bank, all eight ports and then a random few.
    for (bank = 0; bank < BANKS; bank++) begin
      for (int phase = 0; phase < 2; phase++) begin
        mask = '1;
        if (phase == 1)
          do
            mask = CLIENTS'(random_word());
          while ($countones(mask) < 2);
        aim_streams(mask, bank, bank % CLASSES);
        wait_edges(40);
        bank_beat_edge.delete();
        bank_beat_port.delete();
        logged_bank = bank;
        wait_edges(60);
        log_bank_beats = 1'b0;
        free_streams();
        check_turns(mask, bank);
        drain();
        log_bank_beats = 1'b1;
      end
    end
    log_bank_beats = 1'b0;

    // Every port reads lines whose address bits each take both values, in every bank.
    for (int ones = 0; ones < 2; ones++)
      for (int bit_index = 0; bit_index < TAG_BITS; bit_index++)
        for (bank = 0; bank < BANKS; bank++)
          issue((bit_index + bank) % CLIENTS, bank % CLASSES, walk_line(bank, bit_index, ones));
    drain();
    for (int port = 0; port < CLIENTS; port++)
      for (int step = 0; step < 2 * TAG_BITS * BANKS; step++) begin
        bank = (step + port) % BANKS;
        issue(port, port % CLASSES, walk_line(bank, step / BANKS % TAG_BITS, step / BANKS / TAG_BITS));
      end
    drain();
    $display("starve: largest wait %0d grants", waits_largest);
  endtask

  // RANDOM
  task automatic test_random();
    int cycles = 8000;
    logic [31:0] value;
    int quota_sum;
    void'($value$plusargs("cycles=%d", cycles));
    release_core_reset();
    reg_write_value(REG_EPOCH, 32'd6);
    stream_pattern = PATTERN_MIXED;
    set_low = 0;
    set_high = SETS - 1;
    tag_low = 0;
    tag_high = 2;
    large_set_high = 15;
    large_tag_high = 15;
    fill_delay_min = 1;
    fill_delay_max = 200;
    fill_gap_percent = 20;
    miss_ready_percent = 70;
    withdraw_percent = 10;
    for (int port = 0; port < CLIENTS; port++) begin
      stream_on[port] = 1'b1;
      offer_percent[port] = random_range(30, 100);
    end
    for (int elapsed = 0; elapsed < cycles; elapsed += 400) begin
      wait_edges(400);
      reg_read(REG_QUOTA_NOW, value);
      quota_sum = 0;
      for (int class_id = 0; class_id < CLASSES; class_id++) begin
        if (value[class_id * 4 +: 4] < 1 || value[class_id * 4 +: 4] > 8)
          fail($sformatf("QUOTA_NOW %h has a quota out of bounds", value));
        quota_sum += int'(value[class_id * 4 +: 4]);
      end
      if (quota_sum != WAYS || value[31:16] != 0)
        fail($sformatf("QUOTA_NOW %h does not give out exactly %0d ways", value, WAYS));
      if (chance(25)) begin
        reg_write_value(REG_QUOTA, chance(50) ? 32'h0000_1115 : 32'h0000_2411);
        reg_write_value(REG_CONTROL, 32'(chance(50)));
      end
      for (int port = 0; port < CLIENTS; port++)
        offer_percent[port] = random_range(30, 100);
    end
    stop_streams();
    drain();
  endtask

  // INVALIDATE ACROSS A CORE RESET
  // A core reset ends an invalidation, and the COMMAND write is acknowledged once the reset has
  // ended, never while rst_n is low. A COMMAND write held over a reset is performed after it.
  bit command_done = 1'b0;
  longint command_ack_edge = -1;

  task automatic start_command();
    command_done = 1'b0;
    command_ack_edge = -1;
    fork
      begin
        logic [31:0] unused;
        bit done;
        register_access(1'b1, REG_COMMAND, 32'd1, unused, done);
        if (!done)
          fail("invalidate_reset: the COMMAND write was abandoned");
        command_done = done;
      end
    join_none
  endtask

  always @(posedge reg_ack)
    if (command_ack_edge < 0)
      command_ack_edge = edge_count;

  task automatic wait_command(input string where);
    int waited = 0;
    while (!command_done && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!command_done)
      fail($sformatf("%s: no reg_ack for the COMMAND write %0d cycles after the reset", where, waited));
    else if (command_ack_edge < core_release_edge)
      fail($sformatf("%s: COMMAND acknowledged at edge %0d, before rst_n rose at edge %0d", where, command_ack_edge, core_release_edge));
  endtask

  task automatic wait_ready_low(input string where);
    int waited = 0;
    do begin
      @(negedge clk);
      #(quarter_ns);
      waited++;
    end while (req_ready !== '0 && waited < 200);
    if (req_ready !== '0)
      fail($sformatf("%s: ready never fell after the COMMAND write", where));
  endtask

  // Cycles after the reset's end from which every port stays ready, and the cycles before that
  // in which every port was ready.
  int ready_back_cycles = -1;
  int ready_early_cycles = 0;

  task automatic watch_ready_rise();
    ready_back_cycles = -1;
    ready_early_cycles = 0;
    while (core_up_edges < 60) begin
      @(negedge clk);
      #(quarter_ns);
      if (req_ready !== '1) begin
        if (ready_back_cycles >= 0)
          ready_early_cycles += core_up_edges - ready_back_cycles;
        ready_back_cycles = -1;
      end else if (ready_back_cycles < 0) begin
        ready_back_cycles = core_up_edges;
      end
    end
  endtask

  task automatic test_invalidate_reset();
    logic [ADDR_BITS-1:0] line;
    longint start_misses;
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 20;

    // reset while the invalidation waits for a held fill
    warm_lines(BANKS, 1, 1);
    hold_fills = 1'b1;
    line = line_address(5, 20, 900);
    issue(2, 1, line);
    wait_miss_pending(line);
    start_command();
    wait_ready_low("reset in the drain");
    wait_edges(30);
    if (command_ack_edge >= 0)
      fail("reset in the drain: COMMAND acknowledged with a miss outstanding");
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_read_window = 1'b1;
    repeat (60) @(negedge clk);
    core_reset_read_window = 1'b0;
    rst_n = 1'b1;
    core_release_edge = edge_count;
    hold_fills = 1'b0;
    wait_command("reset in the drain");
    $display("reset in the drain: acknowledged %0d edges after rst_n rose", command_ack_edge - core_release_edge);
    start_misses = misses_total;
    warm_lines(BANKS, 1, 1);
    if (misses_total - start_misses != BANKS)
      fail($sformatf("reset in the drain: %0d misses for %0d lines cached before the reset", misses_total - start_misses, BANKS));

    // Reset at a swept edge after ready fell, through the eight quiet cycles and the clear. The
    // earliest offsets reach the register file before the clear could have been sent.
    for (int offset = 0; offset < 10; offset++) begin
      line = line_address(offset % BANKS, 30, 910 + offset);
      issue(3, 0, line);
      drain();
      wait_edges(20);
      start_command();
      wait_ready_low($sformatf("reset in the window, offset %0d", offset));
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      core_reset_read_window = offset < 4;
      repeat (40) @(negedge clk);
      core_reset_read_window = 1'b0;
      rst_n = 1'b1;
      core_release_edge = edge_count;
      while (!command_done && edge_count - core_release_edge < 2000)
        @(posedge clk);
      if (!command_done)
        fail($sformatf("reset in the window, offset %0d: no reg_ack after the reset", offset));
      else if (offset < 4 && command_ack_edge < core_release_edge)
        fail($sformatf("reset in the window, offset %0d: COMMAND acknowledged before rst_n rose", offset));
      $display("reset in the window, offset %0d: acknowledged %0d edges after rst_n rose", offset, command_ack_edge - core_release_edge);
      issue(4, 0, line);
      drain();
      expect_line_misses(line, 2, $sformatf("reset in the window, offset %0d", offset));
    end

    // A COMMAND write raised during a reset, so the core takes it only after the reset. Ready may
    // rise for a cycle or two, then stays low until the invalidation ends.
    line = line_address(2, 40, 950);
    issue(1, 2, line);
    drain();
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(10);
    start_command();
    wait (reg_req === 1'b1);
    wait_edges(60);
    if (command_ack_edge >= 0)
      fail("command over the reset: acknowledged while the core was in reset");
    ready_wake_edges = RESET_COMMAND_WAKE_EDGES;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = edge_count;
    watch_ready_rise();
    ready_wake_edges = RESET_WAKE_EDGES;
    wait_command("command over the reset");
    $display("command over the reset: ready high for %0d cycles, then back %0d cycles after rst_n rose, acknowledged after %0d", ready_early_cycles, ready_back_cycles, command_ack_edge - core_release_edge);
    if (ready_back_cycles < 0 || ready_back_cycles > RESET_COMMAND_WAKE_EDGES)
      fail($sformatf("command over the reset: ready back %0d cycles after rst_n rose, limit %0d", ready_back_cycles, RESET_COMMAND_WAKE_EDGES));
    issue(5, 2, line);
    drain();
    expect_line_misses(line, 2, "command over the reset");
  endtask

  // QUOTAS WHILE IDLE
  // A new EPOCH ends the epoch within 64 cycles of the partition's clock, and the quotas of an
  // epoch with no hits take four steps (124 cycles), so the gate stops the computation partway.
  // The old quotas stay in force while the block is idle, and cold misses, which the controller
  // does not count, then run the clock until the computation has finished.
  task automatic test_quota_idle();
    release_core_reset();
    fill_delay_min = 4;
    fill_delay_max = 20;
    wait_edges(200);
    reg_write_value(REG_EPOCH, 32'd6);
    wait_edges(1000);
    reg_expect(REG_STATUS, 32'd1, 32'h0000_0003);
    reg_expect(REG_QUOTA_NOW, 32'h0000_2222);

    clocks_kept = 1'b1;
    fork
      keep_clocks();
    join_none
    wait_edges(130);
    reg_expect(REG_QUOTA_NOW, 32'h0000_1115);
    clocks_kept = 1'b0;
    wait (!keeper_running);
    drain();
    wait_edges(200);
    reg_expect(REG_STATUS, 32'd1, 32'h0000_0003);
    reg_expect(REG_QUOTA_NOW, 32'h0000_1115);
  endtask

  // WATCHDOG
  // A backstop for a run that never ends; the stall check below finds a lost beat much sooner. The
  // misses run, the longest, takes about 101,000 cycles.
  longint watchdog_edges = 200000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_edges && !finishing) begin
        fail($sformatf("watchdog: run passed %0d cycles", watchdog_edges));
        finishing = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
      if (outstanding_total != 0 && edge_count - last_beat_edge > STALL_EDGES && !finishing) begin
        fail($sformatf("watchdog: %0d beats outstanding and none returned for %0d cycles", outstanding_total, STALL_EDGES));
        list_outstanding();
        finishing = 1'b1;
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    for (int port = 0; port < CLIENTS; port++) begin
      stream_on[port] = 1'b0;
      offer_percent[port] = 100;
      stream_class[port] = -1;
      stream_bank[port] = -1;
      stream_kind[port] = KIND_PLAIN;
      id_cursor[port] = 0;
      outstanding[port] = 0;
      accepted[port] = 0;
      accepted_from_queue[port] = 0;
      beats[port] = 0;
      drive_valid[port] = 1'b0;
      drive_taken[port] = 1'b0;
      for (int id = 0; id < IDS; id++) begin
        id_busy[port][id] = 1'b0;
        beat_pending[port][id] = 1'b0;
      end
    end
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets start asserted. The register reset ends first and each test ends the core reset.
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "collide": test_collide();
      "one_line": test_one_line();
      "quotas": test_quotas();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      "starve": test_starve();
      "random": test_random();
      "invalidate_reset": test_invalidate_reset();
      "quota_idle": test_quota_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait (!reg_port_busy);
    finishing = 1'b1;
    $display("requests %0d, beats %0d, misses %0d, fills %0d, register accesses %0d", accepted_total, beats_total, misses_total, fills_total, reg_reads + reg_writes);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

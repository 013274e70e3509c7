// Way-partitioning controller that sets the way quotas of the classes once an epoch.
module gmc_dist_quota
  import gmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [BANKS-1:0]               hit_valid,
  input  logic [BANKS*CLASS_BITS-1:0]    hit_class,
  input  logic [BANKS*WAY_BITS-1:0]      hit_pos,
  input  logic                           cfg_quota_fixed,
  input  logic [CLASSES*QUOTA_BITS-1:0]  cfg_quota,
  input  logic [4:0]                     cfg_epoch_log2,
  output logic [CLASSES*QUOTA_BITS-1:0]  quota
);

  localparam int INC_BITS = $clog2(BANKS) + 1;
  localparam int SUM_BITS = HIT_COUNT_BITS + 2;   // four counters
  localparam int PRODUCT_BITS = SUM_BITS + 3;
  localparam int EPOCH_BITS = 31;
  localparam int SPARE_WAYS = WAYS - CLASSES;
  localparam logic [CLASSES*QUOTA_BITS-1:0] QUOTA_RESET = {CLASSES{QUOTA_BITS'(WAYS / CLASSES)}};

  typedef enum logic [2:0] {
    COUNTING,
    FETCHING,
    SUMMING,
    COMPARING,
    APPLYING
  } state_t;

  logic [BANKS-1:0]          report_valid;
  logic [CLASS_BITS-1:0]     report_class [BANKS];
  logic [WAY_BITS-1:0]       report_pos [BANKS];
  logic [INC_BITS-1:0]       increment [CLASSES*WAYS];
  logic [INC_BITS-1:0]       increment_q [CLASSES*WAYS];
  logic [HIT_COUNT_BITS:0]   count_sum [CLASSES*WAYS];
  logic [HIT_COUNT_BITS-1:0] hit_count [CLASSES*WAYS];

  logic [EPOCH_BITS-1:0]     epoch_count;
  logic [EPOCH_BITS-1:0]     epoch_mask;
  logic                      epoch_end;

  state_t                    state;
  logic [QUOTA_BITS-1:0]     share [CLASSES];
  logic [2:0]                remaining;        // ways not yet given out
  logic [CLASS_BITS-1:0]     scan_class;
  logic [2:0]                scan_ways;
  logic [HIT_COUNT_BITS-1:0] fetched;
  logic [SUM_BITS-1:0]       scan_sum;
  logic [SUM_BITS-1:0]       best_sum;
  logic [2:0]                best_ways;
  logic [CLASS_BITS-1:0]     best_class;
  logic                      best_found;
  logic [CLASSES*QUOTA_BITS-1:0] learned_quota;

  logic [WAY_BITS-1:0]       scan_pos;
  logic [PRODUCT_BITS-1:0]   scan_product;
  logic [PRODUCT_BITS-1:0]   best_product;
  logic                      better;
  logic                      class_done;
  logic                      last_class;
  logic                      last_step;

  // HIT REPORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
    end else begin
      report_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      report_class[b] <= hit_class[b*CLASS_BITS +: CLASS_BITS];
      report_pos[b] <= hit_pos[b*WAY_BITS +: WAY_BITS];
    end
  end

  // HIT COUNTERS
  always_comb begin
    for (int i = 0; i < CLASSES * WAYS; i++) begin
      increment[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        increment[i] = increment[i] + INC_BITS'(report_valid[b] & ({report_class[b], report_pos[b]} == (CLASS_BITS + WAY_BITS)'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLASSES * WAYS; i++) begin
      if (reset) begin
        increment_q[i] <= '0;
      end else begin
        increment_q[i] <= increment[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CLASSES * WAYS; i++) begin
      count_sum[i] = hit_count[i] + (HIT_COUNT_BITS + 1)'(increment_q[i]);
    end
  end

  // Reports that arrive while the quotas are computed are not counted, so the counters hold still.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CLASSES * WAYS; i++) begin
      if (reset) begin
        hit_count[i] <= '0;
      end else if (state == COUNTING) begin
        hit_count[i] <= count_sum[i][HIT_COUNT_BITS] ? '1 : count_sum[i][HIT_COUNT_BITS-1:0];
      end else if (state == APPLYING && last_step) begin
        hit_count[i] <= '0;
      end
    end
  end

  // EPOCH
  always_comb begin
    for (int i = 0; i < EPOCH_BITS; i++) begin
      epoch_mask[i] = 5'(i) < cfg_epoch_log2;
    end
  end

  assign epoch_end = &(epoch_count | ~epoch_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_count <= '0;
    end else if (state == COUNTING) begin
      epoch_count <= epoch_count + 1'b1;
    end else begin
      epoch_count <= '0;
    end
  end

  // GREEDY LOOKAHEAD
  // Each candidate (class, extra ways) takes a fetch, a sum and a compare cycle. Utilities are
  // compared by cross products to avoid a divider. Ties go to the lower class, then to fewer ways.
  assign scan_pos = WAY_BITS'(share[scan_class] + QUOTA_BITS'(scan_ways) - 1'b1);
  assign scan_product = scan_sum * best_ways;
  assign best_product = best_sum * scan_ways;
  assign better = ~best_found | (scan_product > best_product);
  assign class_done = scan_ways == remaining;
  assign last_class = scan_class == CLASS_BITS'(CLASSES - 1);
  assign last_step = best_ways == remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COUNTING;
    end else begin
      case (state)
        COUNTING: state <= epoch_end ? FETCHING : COUNTING;
        FETCHING: state <= SUMMING;
        SUMMING: state <= COMPARING;
        COMPARING: state <= class_done && last_class ? APPLYING : FETCHING;
        default: state <= last_step ? COUNTING : FETCHING;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      COUNTING: begin
        for (int c = 0; c < CLASSES; c++) begin
          share[c] <= QUOTA_BITS'(1);
        end
        remaining <= 3'(SPARE_WAYS);
        scan_class <= '0;
        scan_ways <= 3'd1;
        scan_sum <= '0;
        best_found <= 1'b0;
      end
      FETCHING: begin
        fetched <= hit_count[{scan_class, scan_pos}];
      end
      SUMMING: begin
        scan_sum <= scan_sum + SUM_BITS'(fetched);
      end
      COMPARING: begin
        if (better) begin
          best_sum <= scan_sum;
          best_ways <= scan_ways;
          best_class <= scan_class;
          best_found <= 1'b1;
        end
        if (class_done) begin
          scan_class <= scan_class + 1'b1;
          scan_ways <= 3'd1;
          scan_sum <= '0;
        end else begin
          scan_ways <= scan_ways + 1'b1;
        end
      end
      default: begin
        share[best_class] <= share[best_class] + QUOTA_BITS'(best_ways);
        remaining <= remaining - best_ways;
        scan_class <= '0;
        scan_ways <= 3'd1;
        scan_sum <= '0;
        best_found <= 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      learned_quota <= QUOTA_RESET;
    end else if (state == APPLYING && last_step) begin
      for (int c = 0; c < CLASSES; c++) begin
        learned_quota[c*QUOTA_BITS +: QUOTA_BITS] <= c == int'(best_class) ? share[c] + QUOTA_BITS'(best_ways) : share[c];
      end
    end
  end

  // QUOTA REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      quota <= QUOTA_RESET;
    end else begin
      quota <= cfg_quota_fixed ? cfg_quota : learned_quota;
    end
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
    if (checked && state != COUNTING) begin
      assert (best_ways <= remaining || !best_found);
    end
  end
`endif

endmodule

// Control and status registers, event counters and the invalidate-all command.
module gmc_top_register_file
  import gmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ACCESS
  input  logic                          access,
  input  logic                          write,
  input  logic [7:0]                    address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   write_data,     // no register has a field above bit 15
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          quota_valid,    // write_data holds quotas within their bounds
  output logic [31:0]                   read_data,

  // STATUS AND EVENTS
  input  logic [CLASSES*QUOTA_BITS-1:0] quota_now,
  input  logic                          idle,
  input  logic [BANKS:0]                fill_drops,     // pulses, slices' and the receiver's
  input  logic                          miss_sent,

  // INVALIDATE
  input  logic                          quiet,          // nothing queued, in flight or pending
  output logic                          invalidate_busy,
  output logic                          invalidate,
  output logic                          config_written, // the partitions must clock in a new setting

  // CONFIGURATION
  output logic                          cfg_quota_fixed,
  output logic [CLASSES*QUOTA_BITS-1:0] cfg_quota,
  output logic [4:0]                    cfg_epoch_log2
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_QUOTA = 8'h02;
  localparam logic [7:0] ADDR_EPOCH = 8'h03;
  localparam logic [7:0] ADDR_QUOTA_NOW = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_COMMAND = 8'h06;
  localparam logic [7:0] ADDR_FILL_DROPS = 8'h07;
  localparam logic [7:0] ADDR_MISSES = 8'h08;
  localparam logic [31:0] DESIGN_ID = 32'h474D_4301;
  localparam logic [4:0] EPOCH_MIN = 5'd6;
  localparam int QUIET_CYCLES = 8;
  localparam int DROP_BITS = $clog2(BANKS + 2);

  logic                 write_strobe;
  logic                 invalidate_start;
  logic                 quota_error;
  logic [15:0]          drop_count;
  logic [16:0]          drop_sum;
  logic [BANKS:0]       drop_events;
  logic [DROP_BITS-1:0] drops_now;
  logic [DROP_BITS-1:0] drops_counted;
  logic                 drops_clear;
  logic                 miss_event;
  logic                 misses_clear;
  logic [15:0]          miss_low;
  logic [15:0]          miss_high;
  logic [15:0]          miss_high_plus;
  logic                 miss_low_full;
  logic [3:0]           quiet_count;

  assign write_strobe = access & write;
  assign invalidate_start = write_strobe & (address == ADDR_COMMAND) & write_data[0];
  assign config_written = write_strobe & (address == ADDR_CONTROL || address == ADDR_QUOTA || address == ADDR_EPOCH);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_quota_fixed <= 1'b0;
      cfg_quota <= 16'h2222;
      cfg_epoch_log2 <= 5'd12;
      quota_error <= 1'b0;
    end else if (write_strobe) begin
      case (address)
        ADDR_CONTROL: begin
          cfg_quota_fixed <= write_data[0];
        end
        ADDR_QUOTA: begin
          if (quota_valid) begin
            cfg_quota <= write_data[15:0];
          end else begin
            quota_error <= 1'b1;
          end
        end
        ADDR_EPOCH: begin
          cfg_epoch_log2 <= write_data[4:0] < EPOCH_MIN ? EPOCH_MIN : write_data[4:0];
        end
        ADDR_STATUS: begin
          if (write_data[2]) begin
            quota_error <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // EVENT COUNTERS
  always_comb begin
    drops_now = '0;
    for (int index = 0; index <= BANKS; index++) begin
      drops_now = drops_now + DROP_BITS'(drop_events[index]);
    end
  end

  always_ff @(posedge clk) begin
    drop_events <= fill_drops;
    drops_counted <= drops_now;
    miss_event <= miss_sent;
  end

  assign drop_sum = 17'(drop_count) + 17'(drops_counted);
  assign drops_clear = write_strobe & (address == ADDR_FILL_DROPS);
  assign misses_clear = write_strobe & (address == ADDR_MISSES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drops_clear) begin
      drop_count <= 16'(drops_counted);
    end else if (drop_sum[16]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // The miss counter is two halves. A flag registered beside the low half marks it all ones,
  // which keeps the carry into the high half off a 32-bit chain.
  always_ff @(posedge clk) begin
    if (!rst_n || misses_clear) begin
      miss_low <= 16'(miss_event);
      miss_high <= '0;
      miss_low_full <= 1'b0;
    end else if (miss_event) begin
      miss_low <= miss_low + 1'b1;
      if (miss_low_full) begin
        miss_high <= miss_high_plus;
      end
      miss_low_full <= miss_low == 16'hFFFE;
    end
  end

  // The high half's next value is formed a cycle ahead. The high half never steps twice within
  // 65,536 events, so the copy is always current when it is used.
  always_ff @(posedge clk) begin
    miss_high_plus <= miss_high + 1'b1;
  end

  // INVALIDATE ALL
  // The pulse goes out after a run of quiet cycles rather than one, because the partitions' busy
  // flags trail the hand-off of a request across each boundary by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_busy <= 1'b0;
      invalidate <= 1'b0;
      quiet_count <= '0;
    end else if (invalidate_start) begin
      invalidate_busy <= 1'b1;
      quiet_count <= '0;
    end else if (invalidate) begin
      invalidate_busy <= 1'b0;
      invalidate <= 1'b0;
    end else if (invalidate_busy) begin
      if (!quiet) begin
        quiet_count <= '0;
      end else if (quiet_count == 4'(QUIET_CYCLES - 1)) begin
        invalidate <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (address)
      ADDR_ID: read_data = DESIGN_ID;
      ADDR_CONTROL: read_data = {31'd0, cfg_quota_fixed};
      ADDR_QUOTA: read_data = {16'd0, cfg_quota};
      ADDR_EPOCH: read_data = {27'd0, cfg_epoch_log2};
      ADDR_QUOTA_NOW: read_data = {16'd0, quota_now};
      ADDR_STATUS: read_data = {29'd0, quota_error, invalidate_busy, idle};
      ADDR_FILL_DROPS: read_data = {16'd0, drop_count};
      ADDR_MISSES: read_data = {miss_high, miss_low};
      default: read_data = '0;
    endcase
  end

endmodule

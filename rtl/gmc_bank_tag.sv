// Tag memories of one bank, the valid bits and the tag compare.
module gmc_bank_tag
  import gmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,          // invalidate every way

  // ACCESS STAGE
  input  logic                        access_read,
  input  logic                        access_write,   // tag write-back of a fill
  input  logic [SET_BITS-1:0]         access_set,
  input  logic [WAY_BITS-1:0]         access_way,
  input  logic [TAG_BITS-1:0]         access_tag,
  input  logic [CLASS_BITS-1:0]       access_class,

  // COMPARE STAGE
  input  logic [TAG_BITS-1:0]         compare_tag,
  output logic [WAYS-1:0]             compare_hit,
  output logic [WAYS-1:0]             compare_valid,
  output logic [WAYS*CLASS_BITS-1:0]  compare_owner
);

  localparam int RAM_SET_BITS = 6;
  localparam int RAMS = SETS >> RAM_SET_BITS;
  localparam int SELECT_BITS = (RAMS > 1) ? $clog2(RAMS) : 1;
  localparam int WAY_FIELD = 32;

  // VALID BITS
  logic [WAYS-1:0] valid_bits [SETS];

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (rst || clear)
        valid_bits[set] <= '0;
      else if (access_write && access_set == SET_BITS'(set))
        valid_bits[set][access_way] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    compare_valid <= valid_bits[access_set];
  end

  // MEMORIES
  logic [SELECT_BITS-1:0] access_select;
  logic [255:0]           read_word [RAMS];
  logic [255:0]           word;
  logic [255:0]           write_word;

  assign access_select = SELECT_BITS'({1'b0, access_set} >> RAM_SET_BITS);

  if (RAMS > 1) begin : g_select
    logic [SELECT_BITS-1:0] compare_select;

    always_ff @(posedge clk) begin
      compare_select <= access_select;
    end

    assign word = read_word[compare_select];
  end else begin : g_single
    assign word = read_word[0];
  end

  // The write-back follows its fill by one cycle, so the fill's word is still
  // held on the memory output and only the victim way's field is replaced.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (access_way == WAY_BITS'(way)) begin
        write_word[way*WAY_FIELD +: WAY_FIELD] = {4'b0, access_class, access_tag};
      end else begin
        write_word[way*WAY_FIELD +: WAY_FIELD] = word[way*WAY_FIELD +: WAY_FIELD];
      end
    end
  end

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    gmc_tag_ram u_ram (
      .clk   (clk),
      .enable((access_read || access_write) && access_select == SELECT_BITS'(ram)),
      .write (access_write),
      .addr  (access_set[RAM_SET_BITS-1:0]),
      .wdata (write_word),
      .rdata (read_word[ram])
    );
  end

  // COMPARE
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign compare_hit[way] = compare_valid[way] && word[way*WAY_FIELD +: TAG_BITS] == compare_tag;
    assign compare_owner[way*CLASS_BITS +: CLASS_BITS] = word[way*WAY_FIELD+TAG_BITS +: CLASS_BITS];
  end

endmodule

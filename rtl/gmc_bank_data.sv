// Data memories of one bank and the line register that takes a hit or a buffered fill beat.
module gmc_bank_data
  import gmc_pkg::*;
(
  input  logic                 clk,

  // COMMIT STAGE
  input  logic                 read,
  input  logic [SET_BITS-1:0]  read_set,
  input  logic [WAY_BITS-1:0]  read_way,

  // SELECT STAGE
  input  logic                 write,
  input  logic [SET_BITS-1:0]  write_set,
  input  logic [WAY_BITS-1:0]  write_way,
  input  logic                 load,           // a beat leaves this stage
  input  logic                 load_memory,    // the beat is the line read above
  input  logic [LINE_BITS-1:0] buffer_data,
  output logic [LINE_BITS-1:0] line
);

  localparam int RAM_SET_BITS = 6;
  localparam int PAIRS = 2 * (SETS >> RAM_SET_BITS);
  localparam int PAIR_BITS = SET_BITS - RAM_SET_BITS + 1;

  // Each pair holds four ways of 64 sets, at word {set, way[1:0]}.
  logic [PAIR_BITS-1:0]  read_pair;
  logic [PAIR_BITS-1:0]  write_pair;
  logic [PAIR_BITS-1:0]  select_pair;
  logic [7:0]            address;
  logic [LINE_BITS-1:0]  read_line [PAIRS];

  assign read_pair = PAIR_BITS'({({1'b0, read_set} >> RAM_SET_BITS), read_way[2]});
  assign write_pair = PAIR_BITS'({({1'b0, write_set} >> RAM_SET_BITS), write_way[2]});
  assign address = write ? {write_set[RAM_SET_BITS-1:0], write_way[1:0]} : {read_set[RAM_SET_BITS-1:0], read_way[1:0]};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    gmc_data_ram u_ram (
      .clk   (clk),
      .enable((read && read_pair == PAIR_BITS'(pair)) || (write && write_pair == PAIR_BITS'(pair))),
      .write (write),
      .addr  (address),
      .wdata (buffer_data),
      .rdata (read_line[pair])
    );
  end

  // LINE REGISTER
  always_ff @(posedge clk) begin
    select_pair <= read_pair;
  end

  always_ff @(posedge clk) begin
    if (load)
      line <= load_memory ? read_line[select_pair] : buffer_data;
  end

endmodule

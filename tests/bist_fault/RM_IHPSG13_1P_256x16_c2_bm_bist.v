// 256x16 SRAM with one stuck bit

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  // Bit 4 of word 200 reads 1 whatever was written. The BIST testbench run codes
  // no turbo block, so only the BIST reads this memory.
  localparam [7:0] STUCK_ADDRESS = 8'd200;
  localparam integer STUCK_BIT = 4;

  reg [15:0] cells [0:255];
  reg [15:0] read_data;

  // Select the BIST port while A_BIST_EN is 1
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire [15:0] merged = (cells[address] & ~mask) | (data & mask);
  wire [15:0] stuck = (address == STUCK_ADDRESS) ? (16'b1 << STUCK_BIT) : 16'b0;

  // Write under the bit mask; a read in the same cycle returns the new word
  always @(posedge clock) begin
    if (enable && write) begin
      cells[address] <= merged;
      if (read) begin
        read_data <= merged | stuck;
      end
    end else if (enable && read) begin
      read_data <= cells[address] | stuck;
    end
  end

  assign A_DOUT = read_data;

endmodule

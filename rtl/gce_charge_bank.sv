// Eight charge banks and their read/write arbitration
//
// Bank b holds the rows with y' mod 8 = b of both halves. All banks read in lockstep with a
// common {half, z', word} and their own y' div 8. A read owns the cycle, and the pending stream
// write goes to its bank in any other cycle, frozen and idle ones included.
module gce_charge_bank
  import gce_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        bank_read,
  input  logic                        read_half,
  input  logic [TILES-1:0]            read_upper,
  input  logic [3:0]                  read_z,
  input  logic [1:0]                  read_word,
  input  logic                        freeze,

  input  logic                        charge_wr_valid,
  input  logic [2:0]                  charge_wr_bank,
  input  logic [7:0]                  charge_wr_addr,
  input  logic [63:0]                 charge_wr_data,

  output logic [TILES-1:0][63:0]      bank_rdata
);

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    logic       write;
    logic       enable;
    logic [7:0] address;

    assign write   = !bank_read && charge_wr_valid && charge_wr_bank == 3'(b);
    assign enable  = bank_read || write;
    assign address = bank_read ? {read_half, read_upper[b], read_z, read_word} : charge_wr_addr;

    sram_256x64 u_sram (
      .clk         (clk),
      .ce          (enable),
      .we          (write),
      .addr        (address),
      .wdata       (charge_wr_data),
      .hold        (freeze),
      .test_enable (scan_en),
      .rdata       (bank_rdata[b])
    );
  end

endmodule

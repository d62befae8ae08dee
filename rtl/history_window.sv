module history_window (
  input  logic              clk,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic [1:0]        rd_en,
  input  logic [1:0][10:0]  rd_row,
  output logic [1:0][511:0] rd_data,

  input  logic              wr_en,
  input  logic [10:0]       wr_row,
  input  logic [255:0]      wr_data
);
endmodule

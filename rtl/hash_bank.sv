// Wrapper of one hash table macro, enables held off in test mode.
module hash_bank (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         rd_en,
  input  logic [6:0]   rd_line,
  output logic [63:0]  rd_data,
  input  logic         wr_en,
  input  logic [6:0]   wr_line,
  input  logic [63:0]  wr_data,
  input  logic [63:0]  wr_mask
);

  logic read_enable;
  logic write_enable;

  assign read_enable  = rd_en & ~scan_mode;
  assign write_enable = wr_en & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (rd_data),
    .ren_in    (read_enable),
    .raddr_in  (rd_line),
    .wen_in    (write_enable),
    .waddr_in  (wr_line),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule

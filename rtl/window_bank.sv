// One window SRAM bank behind its wrapper
module window_bank (
  input  logic          clk,
  input  logic          scan_mode,
  input  logic          en,
  input  logic          write,
  input  logic [7:0]    line,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  // enables held off in test modes
  logic macro_enable;
  logic macro_write;

  assign macro_enable = en & ~scan_mode;
  assign macro_write  = write & ~scan_mode;

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (line),
    .we_in   (macro_write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule

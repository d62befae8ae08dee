// Behavioural model of the 256 x 256 window SRAM macro
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] lines [256];

  // A write returns the old line on rd_out, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        lines[addr_in] <= wd_in;
      end
      rd_out <= lines[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule

// Simulation model of the 128x64 register file macro with a bit write mask.
module fakeregfile_128x64 (
  input  logic         rclk,
  input  logic         wclk,
  output logic [63:0]  rdata_out,
  input  logic         ren_in,
  input  logic [6:0]   raddr_in,
  input  logic         wen_in,
  input  logic [6:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in
);

  logic [63:0] memory [128];

  // read
  // The output is unknown after a cycle without a read, and after a read of
  // the line being written, because the macro does not define either.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      $error("fakeregfile_128x64: read and write of line %0d in one cycle", raddr_in);
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

// Behavioural stand-in for one read port of the history window.
module rehash_window_model (
  input  logic          clk,
  input  logic          rd_en,
  input  logic [10:0]   rd_row,
  output logic [511:0]  rd_data
);

  logic [7:0]  bytes [65536];
  logic        read_pending;
  logic [10:0] read_row;
  int          read_count;

  initial begin
    read_count = 0;
  end

  // Read data is driven only in the cycle two after the read. Every other
  // cycle carries random bytes, so a reader that samples late or early fails.
  always @(posedge clk) begin
    read_pending <= rd_en;
    read_row     <= rd_row;
    if (rd_en) begin
      read_count <= read_count + 1;
    end
    for (int index = 0; index < 64; index++) begin
      if (read_pending) begin
        rd_data[8 * index +: 8] <= bytes[16'({read_row, 5'd0} + index)];
      end
      else begin
        rd_data[8 * index +: 8] <= 8'($urandom);
      end
    end
  end

endmodule

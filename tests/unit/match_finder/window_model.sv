// Behavioural history window for the match finder bench (read port 0, write port)
module window_model (
  input  logic          clk,
  input  logic          rst,
  input  logic          rd_en,
  input  logic [10:0]   rd_row,
  output logic [511:0]  rd_data,
  input  logic          wr_en,
  input  logic [10:0]   wr_row,
  input  logic [255:0]  wr_data
);

  logic [7:0]   mem [65536];
  logic [511:0] read_stage;
  logic         read_valid;
  int           conflicts;
  int           writes;
  int           reads;

  initial begin
    conflicts = 0;
    writes    = 0;
    reads     = 0;
    read_valid = 1'b0;
  end

  function automatic logic [511:0] garbage();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // read data is only defined in the cycle two after the read
  always @(posedge clk) begin
    if (rd_en) begin
      reads++;
      for (int b = 0; b < 64; b++) begin
        read_stage[8*b +: 8] <= mem[16'(32 * rd_row + b)];
      end
    end
    read_valid <= rd_en;
    rd_data    <= read_valid ? read_stage : garbage();
    if (wr_en) begin
      writes++;
      for (int b = 0; b < 32; b++) begin
        mem[16'(32 * wr_row + b)] <= wr_data[8*b +: 8];
      end
    end
    if (!rst && rd_en && wr_en && ((wr_row[2:0] == rd_row[2:0]) || (wr_row[2:0] == rd_row[2:0] + 3'd1))) begin
      conflicts++;
      $display("window bank used twice: read row %0d, write row %0d", rd_row, wr_row);
    end
  end

endmodule

// Literal registers of the copy engine. The popped queue head is put in
// chunk order in the cycle of the pop and then waits two cycles for the
// window data of its chunk. Literals of A stay where they are and those of B
// move up past the match bytes of A.
module copy_literal_align (
  input  logic              clk,
  input  logic [255:0]      lit_data,
  input  logic [5:0]        lit_keep,
  input  logic [4:0]        lit_shift,
  output logic [31:0][7:0]  literal
);

  // shift up: result[j] = value[j - amount], zero below
  function automatic logic [31:0][7:0] shift_up(input logic [31:0][7:0] value, input logic [4:0] amount);
    logic [31:0][7:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        result = result << (8 * (1 << level));
      end
    end
    return result;
  endfunction

  logic [31:0][7:0] queued;
  logic [31:0][7:0] moved;
  logic [31:0][7:0] aligned;
  logic [31:0][7:0] delayed;

  assign queued = lit_data;
  assign moved  = shift_up(queued, lit_shift);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (6'(index) < lit_keep) begin
        aligned[index] <= queued[index];
      end
      else begin
        aligned[index] <= moved[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    delayed <= aligned;
    literal <= delayed;
  end

endmodule

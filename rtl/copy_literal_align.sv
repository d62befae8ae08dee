// Literal arrival register: the popped queue head placed in chunk order.
// Literals of A stay where they are and those of B move up past the match
// bytes of A.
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

  assign queued = lit_data;
  assign moved  = shift_up(queued, lit_shift);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (6'(index) < lit_keep) begin
        literal[index] <= queued[index];
      end
      else begin
        literal[index] <= moved[index];
      end
    end
  end

endmodule

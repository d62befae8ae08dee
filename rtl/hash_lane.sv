// Multiplicative hash of one 32-bit word in two stages that move on advance.
// The prime is recoded into signed digits, so the first stage reduces 11
// shifted copies of the word (inverted for a negative digit) and one constant
// to a sum and a carry vector with 3:2 compressors. The second stage adds the
// two vectors and keeps bits 31:24 of the low 32 bits of the product.
module hash_lane (
  input  logic         clk,
  input  logic         advance,
  input  logic [31:0]  word,
  output logic [7:0]   bucket
);

  localparam logic [31:0] PRIME = 32'd2654435761;

  // non-adjacent form, PRIME = PLUS - MINUS modulo 2^32
  function automatic logic [63:0] signed_digits();
    logic [32:0] rest;
    logic [31:0] plus;
    logic [31:0] minus;
    rest  = {1'b0, PRIME};
    plus  = '0;
    minus = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (rest[1:0] == 2'b11) begin
        minus[bit_index] = 1'b1;
        rest = rest + 33'd1;
      end
      else if (rest[0]) begin
        plus[bit_index] = 1'b1;
        rest = rest - 33'd1;
      end
      rest = rest >> 1;
    end
    return {minus, plus};
  endfunction

  localparam logic [63:0] RECODED = signed_digits();
  localparam logic [31:0] PLUS    = RECODED[31:0];
  localparam logic [31:0] MINUS   = RECODED[63:32];
  localparam logic [31:0] DIGITS = PLUS | MINUS;
  localparam int TERMS = $countones(DIGITS) + 1;

  function automatic int term_shift(int term);
    int count;
    int shift;
    count = 0;
    shift = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (DIGITS[bit_index]) begin
        if (count == term) begin
          shift = bit_index;
        end
        count++;
      end
    end
    return shift;
  endfunction

  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // partial products and carry-save tree
  // A negative digit at bit i adds (~word << i) + 2^i, and the 2^i parts of all
  // negative digits add up to MINUS, which is the last row.
  logic [31:0] rows [LEVELS + 1][TERMS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < TERMS; row++) begin
        rows[level][row] = '0;
      end
    end

    for (int term = 0; term < TERMS - 1; term++) begin
      if (MINUS[term_shift(term)]) begin
        rows[0][term] = ~word << term_shift(term);
      end
      else begin
        rows[0][term] = word << term_shift(term);
      end
    end
    rows[0][TERMS - 1] = MINUS;

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        rows[level + 1][2 * group] = rows[level][3 * group] ^ rows[level][3 * group + 1] ^ rows[level][3 * group + 2];
        rows[level + 1][2 * group + 1] = ((rows[level][3 * group] & rows[level][3 * group + 1])
                                        | (rows[level][3 * group] & rows[level][3 * group + 2])
                                        | (rows[level][3 * group + 1] & rows[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        rows[level + 1][row - rows_after(level) / 3] = rows[level][row];
      end
    end
  end

  // stage 1
  logic [31:0] partial_sum;
  logic [31:1] partial_carry;

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_sum   <= rows[LEVELS][0];
      partial_carry <= rows[LEVELS][1][31:1];
    end
  end

  // stage 2
  logic [7:0] product_high;

  assign product_high = 8'((partial_sum + {partial_carry, 1'b0}) >> 24);

  always_ff @(posedge clk) begin
    if (advance) begin
      bucket <= product_high;
    end
  end

endmodule

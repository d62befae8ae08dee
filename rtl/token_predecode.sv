// Speculative sequence decode at every ring position. Assuming a token there,
// we work out where its sequence ends, whether it lies wholly in the ring and
// inside the block (ok), and whether waiting for more bytes is worthwhile
// (wait). Only sequences with at most 32 literals and one extended byte per
// length qualify, and the scan loop uses the results one cycle later, which is
// safe because bytes between head and tail never change.
module token_predecode (
  input  logic                 clk,

  input  logic [63:0][7:0]     ring,
  input  logic [5:0]           head,
  input  logic [5:0]           fill,
  input  logic [5:0]           fill_after,
  input  logic [6:0]           block_near,
  input  logic                 ended,

  output logic [63:0]          seq_ok,
  output logic [63:0]          seq_wait,
  output logic [63:0][5:0]     seq_end,
  output logic [63:0][5:0]     seq_literals
);

  for (genvar i = 0; i < 64; i++) begin : g_position
    logic [5:0]   offset;
    logic [7:0]   token;
    logic [7:0]   extension;
    logic         long_literals;
    logic         long_match;
    logic [8:0]   literals;
    logic         short;
    logic [6:0]   length;
    logic [6:0]   header_span;
    logic [6:0]   span;
    logic         header_seen;
    logic         in_ring;
    logic         in_block;
    logic         token_in_block;
    logic         ok;
    logic         wait_more;

    assign offset    = 6'(i) - head;
    assign token     = ring[i];
    assign extension = ring[(i + 1) % 64];

    assign long_literals = token[7:4] == 4'hF;
    assign long_match    = token[3:0] == 4'hF;

    assign literals = long_literals ? 9'd15 + {1'b0, extension} : {5'd0, token[7:4]};
    assign short    = literals <= 9'd32;

    // token, extension, literals, offset and match extension
    assign length = 7'd3 + {6'd0, long_literals} + {1'b0, literals[5:0]} + {6'd0, long_match};

    assign header_span    = {1'b0, offset} + 7'd1 + {6'd0, long_literals};
    assign span           = {1'b0, offset} + length;
    assign header_seen    = header_span <= {1'b0, fill};
    // Only the token and literal extension must be in the ring now. The rest may
    // come with this cycle's beat (fill_after), because the extractor reads it
    // from the window taken in the next cycle. A match extension of 255 is
    // left for the scan and the extractor to find.
    assign in_ring        = span <= {1'b0, fill_after};
    assign in_block       = span <= block_near;
    assign token_in_block = {1'b0, offset} < block_near;

    assign ok        = header_seen & short & in_ring & in_block;
    assign wait_more = ~ended & token_in_block & (~header_seen | (short & in_block & ~in_ring));

    always_ff @(posedge clk) begin
      seq_ok[i]       <= ok;
      seq_wait[i]     <= wait_more;
      seq_end[i]      <= 6'(i) + length[5:0];
      seq_literals[i] <= literals[5:0];
    end
  end

endmodule

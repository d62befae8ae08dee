// Speculative sequence decode at every ring position. Assuming a token there,
// we work out whether the whole sequence can be taken now (ok) and whether its
// header can be taken with some of its literals (open). The scan uses the
// results one cycle later, which is safe because bytes between head and tail
// never change and the tail only advances.
module token_predecode (
  input  logic                 clk,

  input  logic [63:0][7:0]     ring,
  input  logic [5:0]           head,
  input  logic [5:0]           fill,
  input  logic [5:0]           fill_after,
  input  logic [6:0]           block_near,

  output logic [63:0]          seq_ok,
  output logic [63:0]          seq_open,
  output logic [63:0][5:0]     seq_end,
  output logic [63:0][8:0]     seq_literals,
  output logic [63:0][5:0]     seq_literal_end
);

  // Positions are compared on a line that starts at the head: a position
  // below the head lies 64 further on. The limits are placed on that line
  // once, so that each position needs no offset of its own.
  logic [6:0] header_limit;
  logic [6:0] ring_limit;
  logic [7:0] block_limit;

  assign header_limit = {1'b0, head} + {1'b0, fill};
  assign ring_limit   = {1'b0, head} + {1'b0, fill_after};
  assign block_limit  = {2'd0, head} + {1'b0, block_near};

  logic [63:0] below_head;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      below_head[k] = 6'(k) < head;
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_position
    logic [6:0]   place;
    logic [7:0]   token;
    logic [7:0]   extension;
    logic         long_literals;
    logic         long_match;
    logic [8:0]   literals;
    logic         short;
    logic [6:0]   length;
    logic [7:0]   header_end;
    logic [7:0]   sequence_end;
    logic         header_seen;
    logic         header_in_block;
    logic         in_ring;
    logic         in_block;
    logic         ok;
    logic         open;

    assign place     = {below_head[i], 6'(i)};
    assign token     = ring[i];
    assign extension = ring[(i + 1) % 64];

    assign long_literals = token[7:4] == 4'hF;
    assign long_match    = token[3:0] == 4'hF;

    assign literals = long_literals ? 9'd15 + {1'b0, extension} : {5'd0, token[7:4]};
    assign short    = ~long_literals | (extension <= 8'd17);

    // token, extension, literals, offset and match extension of a short sequence
    assign length = 7'd3 + {6'd0, long_literals} + {1'b0, literals[5:0]} + {6'd0, long_match};

    assign header_end     = {1'b0, place} + 8'd1 + {7'd0, long_literals};
    assign sequence_end   = {1'b0, place} + {1'b0, length};
    assign header_seen    = header_end <= {1'b0, header_limit};
    // Only the token and literal extension must be in the ring now. The rest may
    // come with this cycle's beat (fill_after), because the extractor reads it
    // from the window taken in the next cycle. A match extension of 255 is
    // left for the scan and the extractor to find.
    assign in_ring         = sequence_end <= {1'b0, ring_limit};
    assign in_block        = sequence_end <= block_limit;
    assign header_in_block = header_end <= block_limit;

    assign ok        = header_seen & short & in_ring & in_block;
    assign open      = header_seen & header_in_block & ~(long_literals & (extension == 8'hFF));

    always_ff @(posedge clk) begin
      seq_ok[i]          <= ok;
      seq_open[i]        <= open;
      seq_end[i]         <= sequence_end[5:0];
      seq_literals[i]    <= literals;
      seq_literal_end[i] <= header_end[5:0] + literals[5:0];
    end
  end

endmodule

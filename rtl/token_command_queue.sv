// Command queue as a shift register, so the two oldest entries are flip-flops
// that drive the copy engine directly.
module token_command_queue #(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic [1:0]        push_count,
  input  logic [1:0][6:0]   push_literals,
  input  logic [1:0][15:0]  push_match,
  input  logic [1:0][15:0]  push_offset,
  input  logic [1:0]        push_last,

  input  logic [1:0]        cmd_pop,
  output logic [1:0]        cmd_count,
  output logic [1:0][6:0]   cmd_lit_len,
  output logic [1:0][15:0]  cmd_match_len,
  output logic [1:0][15:0]  cmd_offset,
  output logic [1:0]        cmd_last,
  output logic [4:0]        used
);

  localparam int WIDTH = 40;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0][WIDTH-1:0]       incoming;
  logic [4:0]                  kept;

  assign incoming[0] = {push_last[0], push_offset[0], push_match[0], push_literals[0]};
  assign incoming[1] = {push_last[1], push_offset[1], push_match[1], push_literals[1]};
  assign kept        = used - {3'd0, cmd_pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [4:0] above;
      above = 5'(k) - kept;
      if (5'(k) < kept) begin
        if (k + int'(cmd_pop) < DEPTH) begin
          entry[k] <= entry[k + int'(cmd_pop)];
        end
      end else if (above < {3'd0, push_count}) begin
        entry[k] <= incoming[above[0]];
      end
    end
  end

  logic [4:0] used_next;

  assign used_next = kept + {3'd0, push_count};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      used      <= 5'd0;
      cmd_count <= 2'd0;
    end else begin
      used      <= used_next;
      cmd_count <= (used_next > 5'd2) ? 2'd2 : used_next[1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cmd_lit_len[k]   = entry[k][6:0];
      cmd_match_len[k] = entry[k][22:7];
      cmd_offset[k]    = entry[k][38:23];
      cmd_last[k]      = entry[k][39];
    end
  end

endmodule

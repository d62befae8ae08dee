// Offset checks against the bytes decoded so far, and the hand-off to the
// queues. Literal bytes are written whatever the checks say and only the write
// pointer waits for them, which keeps the checks off the storage enables.
// Commands leave through a register, so they appear in the same cycle as their
// literal bytes.
module token_commit (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  dec_start,
  input  logic                  halted,

  input  logic [5:0]            in_bytes,
  input  logic [1:0]            in_commands,
  input  logic [1:0][6:0]       in_literals,
  input  logic [1:0][15:0]      in_match,
  input  logic [1:0][15:0]      in_offset,
  input  logic [1:0]            in_last,
  input  logic [1:0]            in_check,
  input  logic [2:0]            in_error,
  input  logic                  in_block,
  input  logic [1:0]            in_sequences,

  output logic [5:0]            literal_commit,
  output logic                  error_found,

  output logic [1:0]            push_count,
  output logic [1:0][6:0]       push_literals,
  output logic [1:0][15:0]      push_match,
  output logic [1:0][15:0]      push_offset,
  output logic [1:0]            push_last,

  output logic                  dec_error,
  output logic [2:0]            dec_error_code,
  output logic                  block_done,
  output logic [1:0]            seq_done
);

  localparam logic [16:0] HISTORY_FULL = 17'd65536;

  logic [16:0] decoded;

  // bytes before each match
  logic [17:0] before_first;
  logic [17:0] after_first;
  logic [17:0] before_second;
  logic [17:0] after_second;
  logic        first_counts;
  logic        second_counts;

  assign first_counts  = (in_commands != 2'd0) & ~in_check[0];
  assign second_counts = (in_commands == 2'd2) & ~in_check[1];

  assign before_first  = {1'b0, decoded} + {11'd0, in_literals[0]};
  assign after_first   = before_first + {2'd0, in_match[0]};
  assign before_second = after_first + {11'd0, in_literals[1]};
  assign after_second  = before_second + {2'd0, in_match[1]};

  // offset errors
  logic       first_checked;
  logic       second_checked;
  logic [2:0] first_error;
  logic [2:0] second_error;

  assign first_checked  = (in_commands != 2'd0) & ((in_match[0] != 16'd0) | in_check[0]);
  assign second_checked = (in_commands == 2'd2) & ((in_match[1] != 16'd0) | in_check[1]);

  always_comb begin
    first_error = 3'd0;
    if (first_checked) begin
      if (in_offset[0] == 16'd0) begin
        first_error = 3'd1;
      end else if ({2'd0, in_offset[0]} > before_first) begin
        first_error = 3'd2;
      end
    end
  end

  always_comb begin
    second_error = 3'd0;
    if (second_checked) begin
      if (in_offset[1] == 16'd0) begin
        second_error = 3'd1;
      end else if ({2'd0, in_offset[1]} > before_second) begin
        second_error = 3'd2;
      end
    end
  end

  // first error in stream order
  logic [2:0] error_code;
  logic [1:0] kept;
  logic [1:0] pushed;
  logic [1:0] sequences;
  logic [17:0] decoded_next;

  always_comb begin
    error_code   = 3'd0;
    kept         = in_commands;
    sequences    = in_sequences;
    decoded_next = {1'b0, decoded};
    if (second_counts) begin
      decoded_next = after_second;
    end else if (first_counts) begin
      decoded_next = after_first;
    end
    if (first_error != 3'd0) begin
      error_code   = first_error;
      kept         = 2'd0;
      sequences    = 2'd0;
    end else if (second_error != 3'd0) begin
      error_code   = second_error;
      kept         = 2'd1;
      sequences    = 2'd1;
    end else if (in_error != 3'd0) begin
      error_code   = in_error;
      sequences    = 2'd0;
    end
    if (halted) begin
      error_code = 3'd0;
      kept       = 2'd0;
      sequences  = 2'd0;
    end
  end

  assign error_found    = error_code != 3'd0;
  assign literal_commit = (halted | (first_error != 3'd0)) ? 6'd0 : in_bytes;

  // check-only entries carry no command
  always_comb begin
    pushed = 2'd0;
    if ((kept != 2'd0) & ~in_check[0]) begin
      pushed = 2'd1;
    end
    if ((kept == 2'd2) & ~in_check[1]) begin
      pushed = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | dec_start) begin
      decoded        <= 17'd0;
      push_count     <= 2'd0;
      dec_error      <= 1'b0;
      dec_error_code <= 3'd0;
      block_done     <= 1'b0;
      seq_done       <= 2'd0;
    end else begin
      if (!halted && error_code == 3'd0) begin
        decoded <= (decoded_next > {1'b0, HISTORY_FULL}) ? HISTORY_FULL : decoded_next[16:0];
      end
      push_count <= pushed;
      dec_error  <= error_found;
      if (error_found) begin
        dec_error_code <= error_code;
      end
      block_done <= in_block & ~halted & ~error_found;
      seq_done   <= sequences;
    end
  end

  always_ff @(posedge clk) begin
    push_literals <= in_literals;
    push_match    <= in_match;
    push_offset   <= in_offset;
    push_last     <= in_last;
  end

endmodule

// Literal bytes and command fields from the window copied at the head. The
// first unit's literals start 0, 1, 2 or 4 bytes into the window and the
// second unit's 3 to 7 bytes after the first run ends, so two small selects
// pack both runs into the 32 bytes that a step allows.
module token_extract (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,

  input  logic [41:0][7:0]      window,
  input  logic [5:0]            window_head,

  input  logic [5:0]            take_bytes,
  input  logic [2:0]            first_shift,
  input  logic [5:0]            first_literals,
  input  logic [2:0]            second_shift,
  input  logic [1:0]            fast_count,
  input  logic                  first_close,
  input  logic [3:0]            first_match_low,
  input  logic [6:0]            first_command_literals,
  input  logic [5:0]            second_literals,
  input  logic [5:0]            first_length,
  input  logic [5:0]            pair_end,

  input  logic                  slow_valid,
  input  logic                  slow_command,
  input  logic                  slow_check,
  input  logic                  slow_window,
  input  logic [6:0]            slow_literals,
  input  logic [15:0]           slow_match,
  input  logic [15:0]           slow_offset,
  input  logic                  slow_last,
  input  logic [2:0]            slow_error,
  input  logic                  slow_block,
  input  logic                  slow_sequence,

  output logic                  redirect,
  output logic [15:0]           redirect_offset,

  output logic [5:0]            out_bytes,
  output logic [31:0][7:0]      out_data,
  output logic [1:0]            out_commands,
  output logic [1:0][6:0]       out_literals,
  output logic [1:0][15:0]      out_match,
  output logic [1:0][15:0]      out_offset,
  output logic [1:0]            out_last,
  output logic [1:0]            out_check,
  output logic [2:0]            out_error,
  output logic                  out_block,
  output logic [1:0]            out_sequences
);

  logic [5:0] pair_length;

  assign pair_length = pair_end - window_head;

  // bytes past the window read as zero at a computed index
  logic [63:0][7:0] window_padded;

  assign window_padded = {176'd0, window};

  // sequence fields; a close takes its match length from the scan
  logic [3:0] first_token;
  logic [3:0] second_token;
  logic       first_extended;
  logic       second_extended;

  assign first_token     = first_close ? first_match_low : window[0][3:0];
  assign second_token    = window_padded[first_length][3:0];
  assign first_extended  = first_token == 4'hF;
  assign second_extended = second_token == 4'hF;

  // offset and match extension: the last two or three bytes of each unit
  logic [2:0][7:0] first_end_bytes;
  logic [2:0][7:0] second_end_bytes;
  logic [15:0]     first_offset;
  logic [15:0]     second_offset;
  logic [15:0]     first_match_length;
  logic [15:0]     second_match_length;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      first_end_bytes[k]  = window_padded[6'(first_length - 6'd3 + 6'(k))];
      second_end_bytes[k] = window_padded[6'(pair_length - 6'd3 + 6'(k))];
    end
  end

  assign first_offset  = first_extended ? {first_end_bytes[1], first_end_bytes[0]}
                                        : {first_end_bytes[2], first_end_bytes[1]};
  assign second_offset = second_extended ? {second_end_bytes[1], second_end_bytes[0]}
                                         : {second_end_bytes[2], second_end_bytes[1]};
  assign first_match_length  = {12'd0, first_token} + 16'd4
                             + (first_extended ? {8'd0, first_end_bytes[2]} : 16'd0);
  assign second_match_length = {12'd0, second_token} + 16'd4
                             + (second_extended ? {8'd0, second_end_bytes[2]} : 16'd0);

  // A second match extension byte of 255 means the match goes on. Its command
  // is held back and the scan, which already stands at the next byte, is sent
  // to the general path (redirect). The held sequence still goes to the commit
  // stage as a check-only entry, so that its offset is checked before any
  // error in the extension bytes that follow.
  logic second_continues;

  assign second_continues = second_extended & (second_end_bytes[2] == 8'hFF);
  assign redirect_offset  = second_offset;

  // literal packing
  logic [31:0][7:0] packed_data;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [7:0] first_byte;
      logic [7:0] second_byte;
      case (first_shift)
        3'd0:    first_byte = window[j];
        3'd1:    first_byte = window[j + 1];
        3'd2:    first_byte = window[j + 2];
        default: first_byte = window[j + 4];
      endcase
      case (second_shift)
        3'd0:    second_byte = window[j + 3];
        3'd1:    second_byte = window[j + 4];
        3'd2:    second_byte = window[j + 5];
        3'd3:    second_byte = window[j + 6];
        default: second_byte = window[j + 7];
      endcase
      packed_data[j] = (6'(j) < first_literals) ? first_byte : second_byte;
    end
  end

  // one step a cycle
  logic [1:0]       commands_next;
  logic [1:0][6:0]  literals_next;
  logic [1:0][15:0] match_next;
  logic [1:0][15:0] offset_next;
  logic [1:0]       last_next;
  logic [1:0]       check_next;
  logic [2:0]       error_next;
  logic             block_next;
  logic [1:0]       sequences_next;

  always_comb begin
    commands_next  = 2'd0;
    literals_next  = {7'(second_literals), first_command_literals};
    match_next     = {second_match_length, first_match_length};
    offset_next    = {second_offset, first_offset};
    last_next      = 2'b00;
    check_next     = 2'b00;
    error_next     = 3'd0;
    block_next     = 1'b0;
    sequences_next = 2'd0;
    redirect       = 1'b0;

    if (fast_count != 2'd0) begin
      if ((fast_count == 2'd2) & second_continues) begin
        commands_next  = 2'd2;
        check_next     = 2'b10;
        sequences_next = 2'd1;
        redirect       = 1'b1;
      end else begin
        commands_next  = fast_count;
        sequences_next = fast_count;
      end
    end else if (slow_valid) begin
      commands_next    = {1'b0, slow_command | slow_check};
      literals_next[0] = slow_literals;
      match_next[0]    = slow_match;
      offset_next[0]   = slow_window ? {window[1], window[0]} : slow_offset;
      last_next[0]     = slow_last;
      check_next[0]    = slow_check;
      error_next       = slow_error;
      block_next       = slow_block;
      sequences_next   = {1'b0, slow_sequence};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      out_bytes     <= 6'd0;
      out_commands  <= 2'd0;
      out_error     <= 3'd0;
      out_block     <= 1'b0;
      out_sequences <= 2'd0;
    end else begin
      out_bytes     <= take_bytes;
      out_commands  <= commands_next;
      out_error     <= error_next;
      out_block     <= block_next;
      out_sequences <= sequences_next;
    end
  end

  always_ff @(posedge clk) begin
    out_data     <= packed_data;
    out_literals <= literals_next;
    out_match    <= match_next;
    out_offset   <= offset_next;
    out_last     <= last_next;
    out_check    <= check_next;
  end

endmodule

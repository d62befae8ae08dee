// Token parser: compressed blocks in, copy commands and literal bytes out.
// Beats fill a 64-byte ring, every ring position is decoded speculatively as a
// possible token, and a scan takes one step a cycle: up to two sequences and
// 32 literal bytes, opening long literal runs and closing them with their
// match, while rare fields take a general path. The extractor packs literal
// bytes and command fields, and the commit stage checks offsets against the
// decoded byte count before the queues take them.
module token_parser (
  input  logic              clk,
  input  logic              rst,

  input  logic [127:0]      cmp_tdata,
  input  logic [15:0]       cmp_tkeep,
  input  logic              cmp_tlast,
  input  logic              cmp_tvalid,
  output logic              cmp_tready,

  input  logic              dec_start,
  input  logic              dec_abort,
  input  logic              drain_start,
  output logic              drain_busy,
  output logic              dec_error,
  output logic [2:0]        dec_error_code,
  output logic              block_done,
  output logic [1:0]        seq_done,

  output logic [1:0]        cmd_count,
  output logic [1:0][6:0]   cmd_lit_len,
  output logic [1:0][15:0]  cmd_match_len,
  output logic [1:0][15:0]  cmd_offset,
  output logic [1:0]        cmd_last,
  input  logic [1:0]        cmd_pop,

  output logic [255:0]      lit_data,
  output logic [7:0]        lit_count,
  input  logic [5:0]        lit_pop
);

  localparam int COMMAND_DEPTH = 10;

  logic halted;
  logic error_found;

  // input buffer
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_last;
  logic         beat_pop;

  token_input u_input (
    .clk         (clk),
    .rst         (rst),
    .cmp_tdata   (cmp_tdata),
    .cmp_tkeep   (cmp_tkeep),
    .cmp_tlast   (cmp_tlast),
    .cmp_tvalid  (cmp_tvalid),
    .cmp_tready  (cmp_tready),
    .dec_start   (dec_start),
    .drain_start (drain_start),
    .stop        (dec_error),
    .drain_busy  (drain_busy),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_bytes  (beat_bytes),
    .beat_last   (beat_last),
    .beat_pop    (beat_pop)
  );

  // ring
  logic [63:0][7:0] ring;
  logic [5:0]       tail;
  logic [5:0]       fill_after;
  logic             ended;
  logic [5:0]       head;

  token_ring u_ring (
    .clk        (clk),
    .rst        (rst),
    .clear      (dec_start),
    .enable     (~halted),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_last  (beat_last),
    .beat_pop   (beat_pop),
    .head       (head),
    .ring       (ring),
    .tail       (tail),
    .fill_after (fill_after),
    .ended      (ended)
  );

  // predecode
  logic [5:0]       fill;
  logic [6:0]       block_near;
  logic [63:0]      seq_ok;
  logic [63:0]      seq_open;
  logic [63:0][5:0] seq_end;
  logic [63:0][8:0] seq_literals;
  logic [63:0][5:0] seq_literal_end;

  token_predecode u_predecode (
    .clk          (clk),
    .ring            (ring),
    .head            (head),
    .fill            (fill),
    .fill_after      (fill_after),
    .block_near      (block_near),
    .seq_ok          (seq_ok),
    .seq_open        (seq_open),
    .seq_end         (seq_end),
    .seq_literals    (seq_literals),
    .seq_literal_end (seq_literal_end)
  );

  // scan
  logic             redirect;
  logic [15:0]      redirect_offset;
  logic             command_room;
  logic [5:0]       literal_room;
  logic [41:0][7:0] window;
  logic [5:0]       window_head;
  logic [5:0]       take_bytes;
  logic [2:0]       first_shift;
  logic [5:0]       first_literals;
  logic [2:0]       second_shift;
  logic [1:0]       fast_count;
  logic             first_close;
  logic [3:0]       first_match_low;
  logic [6:0]       first_command_literals;
  logic [5:0]       second_literals;
  logic [5:0]       first_length;
  logic [5:0]       pair_end;
  logic             slow_valid;
  logic             slow_command;
  logic             slow_check;
  logic             slow_window;
  logic [6:0]       slow_literals;
  logic [15:0]      slow_match;
  logic [15:0]      slow_offset;
  logic             slow_last;
  logic [2:0]       slow_error;
  logic             slow_block;
  logic             slow_sequence;

  token_scan u_scan (
    .clk                    (clk),
    .rst                    (rst),
    .dec_start              (dec_start),
    .halted                 (halted),
    .redirect               (redirect),
    .redirect_offset        (redirect_offset),
    .command_room           (command_room),
    .literal_room           (literal_room),
    .ring                   (ring),
    .tail                   (tail),
    .ended                  (ended),
    .head                   (head),
    .fill                   (fill),
    .block_near             (block_near),
    .seq_ok                 (seq_ok),
    .seq_open               (seq_open),
    .seq_end                (seq_end),
    .seq_literals           (seq_literals),
    .seq_literal_end        (seq_literal_end),
    .window                 (window),
    .window_head            (window_head),
    .take_bytes             (take_bytes),
    .first_shift            (first_shift),
    .first_literals         (first_literals),
    .second_shift           (second_shift),
    .fast_count             (fast_count),
    .first_close            (first_close),
    .first_match_low        (first_match_low),
    .first_command_literals (first_command_literals),
    .second_literals        (second_literals),
    .first_length           (first_length),
    .pair_end               (pair_end),
    .slow_valid             (slow_valid),
    .slow_command           (slow_command),
    .slow_check             (slow_check),
    .slow_window            (slow_window),
    .slow_literals          (slow_literals),
    .slow_match             (slow_match),
    .slow_offset            (slow_offset),
    .slow_last              (slow_last),
    .slow_error             (slow_error),
    .slow_block             (slow_block),
    .slow_sequence          (slow_sequence)
  );

  // extract
  logic [5:0]       out_bytes;
  logic [31:0][7:0] out_data;
  logic [1:0]       out_commands;
  logic [1:0][6:0]  out_literals;
  logic [1:0][15:0] out_match;
  logic [1:0][15:0] out_offset;
  logic [1:0]       out_last;
  logic [1:0]       out_check;
  logic [2:0]       out_error;
  logic             out_block;
  logic [1:0]       out_sequences;

  token_extract u_extract (
    .clk                    (clk),
    .rst                    (rst),
    .flush                  (dec_start | halted),
    .window                 (window),
    .window_head            (window_head),
    .take_bytes             (take_bytes),
    .first_shift            (first_shift),
    .first_literals         (first_literals),
    .second_shift           (second_shift),
    .fast_count             (fast_count),
    .first_close            (first_close),
    .first_match_low        (first_match_low),
    .first_command_literals (first_command_literals),
    .second_literals        (second_literals),
    .first_length           (first_length),
    .pair_end               (pair_end),
    .slow_valid             (slow_valid),
    .slow_command           (slow_command),
    .slow_check             (slow_check),
    .slow_window            (slow_window),
    .slow_literals          (slow_literals),
    .slow_match             (slow_match),
    .slow_offset            (slow_offset),
    .slow_last              (slow_last),
    .slow_error             (slow_error),
    .slow_block             (slow_block),
    .slow_sequence          (slow_sequence),
    .redirect               (redirect),
    .redirect_offset        (redirect_offset),
    .out_bytes              (out_bytes),
    .out_data               (out_data),
    .out_commands           (out_commands),
    .out_literals           (out_literals),
    .out_match              (out_match),
    .out_offset             (out_offset),
    .out_last               (out_last),
    .out_check              (out_check),
    .out_error              (out_error),
    .out_block              (out_block),
    .out_sequences          (out_sequences)
  );

  // commit
  logic [5:0]       literal_commit;
  logic [1:0]       push_count;
  logic [1:0][6:0]  push_literals;
  logic [1:0][15:0] push_match;
  logic [1:0][15:0] push_offset;
  logic [1:0]       push_last;

  token_commit u_commit (
    .clk            (clk),
    .rst            (rst),
    .dec_start      (dec_start),
    .halted         (halted),
    .in_bytes       (out_bytes),
    .in_commands    (out_commands),
    .in_literals    (out_literals),
    .in_match       (out_match),
    .in_offset      (out_offset),
    .in_last        (out_last),
    .in_check       (out_check),
    .in_error       (out_error),
    .in_block       (out_block),
    .in_sequences   (out_sequences),
    .literal_commit (literal_commit),
    .error_found    (error_found),
    .push_count     (push_count),
    .push_literals  (push_literals),
    .push_match     (push_match),
    .push_offset    (push_offset),
    .push_last      (push_last),
    .dec_error      (dec_error),
    .dec_error_code (dec_error_code),
    .block_done     (block_done),
    .seq_done       (seq_done)
  );

  always_ff @(posedge clk) begin
    if (rst | dec_start) begin
      halted <= 1'b0;
    end else if (error_found) begin
      halted <= 1'b1;
    end
  end

  // queues
  logic [7:0] literals_stored;
  logic [4:0] commands_used;

  token_literal_queue u_literals (
    .clk          (clk),
    .rst          (rst),
    .clear        (dec_abort | dec_start),
    .write_bytes  (out_bytes),
    .write_data   (out_data),
    .commit_bytes (literal_commit),
    .lit_pop      (lit_pop),
    .lit_data     (lit_data),
    .lit_count    (lit_count),
    .stored       (literals_stored)
  );

  token_command_queue #(
    .DEPTH (COMMAND_DEPTH)
  ) u_commands (
    .clk           (clk),
    .rst           (rst),
    .clear         (dec_abort | dec_start),
    .push_count    (push_count),
    .push_literals (push_literals),
    .push_match    (push_match),
    .push_offset   (push_offset),
    .push_last     (push_last),
    .cmd_pop       (cmd_pop),
    .cmd_count     (cmd_count),
    .cmd_lit_len   (cmd_lit_len),
    .cmd_match_len (cmd_match_len),
    .cmd_offset    (cmd_offset),
    .cmd_last      (cmd_last),
    .used          (commands_used)
  );

  // Room for one step: two commands, and literal bytes up to the free space.
  // At most 255 bytes are held, so that lit_count keeps 8 bits. The literal
  // room is registered a step ahead, so it also leaves out the 32 bytes that
  // the step in flight may take; the queue is large enough to spare them.
  logic [4:0] commands_pending;
  logic [9:0] literals_free;

  assign commands_pending = commands_used + {3'd0, push_count} + {3'd0, out_commands}
                          + {3'd0, fast_count} + {4'd0, slow_command};
  assign command_room     = commands_pending <= 5'(COMMAND_DEPTH - 2);
  assign literals_free    = 10'd223 - {2'd0, literals_stored} - {4'd0, out_bytes} - {4'd0, take_bytes};

  always_ff @(posedge clk) begin
    if (rst | dec_start) begin
      literal_room <= 6'd32;
    end else if (literals_free[9]) begin
      literal_room <= 6'd0;
    end else begin
      literal_room <= (literals_free >= 10'd32) ? 6'd32 : literals_free[5:0];
    end
  end

endmodule

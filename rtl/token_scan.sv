// Parse position and the token loop. Each cycle takes one step: in the token
// mode a whole or opened sequence at the head, and a second whole one after a
// whole one; in the literal and offset modes the close of the current sequence
// (its last literals, offset and match extension) and a whole or opened
// sequence after it; else one general field (size word with the first stored
// bytes, literal or stored chunk, extension bytes, error). A step takes
// at most 32 literal bytes and two commands. The ring rotated to the head is
// copied into a 42-byte window every cycle for the extractor, so the ring can
// be refilled once the head has passed.
module token_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             dec_start,
  input  logic             halted,
  input  logic             redirect,
  input  logic [15:0]      redirect_offset,
  input  logic             command_room,
  input  logic [5:0]       literal_room,

  input  logic [63:0][7:0] ring,
  input  logic [5:0]       tail,
  input  logic             ended,
  output logic [5:0]       head,
  output logic [5:0]       fill,
  output logic [6:0]       block_near,

  input  logic [63:0]      seq_ok,
  input  logic [63:0]      seq_open,
  input  logic [63:0][5:0] seq_end,
  input  logic [63:0][8:0] seq_literals,
  input  logic [63:0][5:0] seq_literal_end,

  output logic [41:0][7:0] window,
  output logic [5:0]       window_head,

  output logic [5:0]       take_bytes,
  output logic [2:0]       first_shift,
  output logic [5:0]       first_literals,
  output logic [2:0]       second_shift,
  output logic [1:0]       fast_count,
  output logic             first_close,
  output logic [3:0]       first_match_low,
  output logic [6:0]       first_command_literals,
  output logic [5:0]       second_literals,
  output logic [5:0]       first_length,
  output logic [5:0]       pair_end,

  output logic             slow_valid,
  output logic             slow_command,
  output logic             slow_check,
  output logic             slow_window,
  output logic [6:0]       slow_literals,
  output logic [15:0]      slow_match,
  output logic [15:0]      slow_offset,
  output logic             slow_last,
  output logic [2:0]       slow_error,
  output logic             slow_block,
  output logic             slow_sequence
);

  localparam logic [3:0] MODE_IDLE     = 4'd0;
  localparam logic [3:0] MODE_SIZE     = 4'd1;
  localparam logic [3:0] MODE_TOKEN    = 4'd2;
  localparam logic [3:0] MODE_HEADER   = 4'd3;
  localparam logic [3:0] MODE_LENGTH   = 4'd4;
  localparam logic [3:0] MODE_LITERALS = 4'd5;
  localparam logic [3:0] MODE_OFFSET   = 4'd6;
  localparam logic [3:0] MODE_MATCH    = 4'd7;
  localparam logic [3:0] MODE_FLUSH    = 4'd8;
  localparam logic [3:0] MODE_STORED   = 4'd9;
  localparam logic [3:0] MODE_DONE     = 4'd10;
  localparam logic [3:0] MODE_STOP     = 4'd11;
  localparam logic [3:0] MODE_SUM      = 4'd12;

  localparam logic [2:0] ERROR_OVERRUN = 3'd3;
  localparam logic [2:0] ERROR_ENDED   = 3'd4;

  logic [3:0]  mode;
  logic [5:0]  head_before;
  logic [31:0] block_base;
  logic [31:0] literal_left;
  logic [6:0]  literal_held;
  logic [16:0] match_sum;
  logic [15:0] match_offset;
  logic [3:0]  match_low;
  logic        last_sent;

  // Block bytes left from the head. block_base lags the head by one cycle, so
  // the bytes moved in the last step are taken off here; the upper bits only
  // need the borrow of the low six, which keeps the subtraction short.
  logic [5:0]  moved;
  logic [6:0]  block_low;
  logic [25:0] block_high_less;
  logic [31:0] block_left;
  logic [6:0]  block_small;

  assign fill            = tail - head;
  assign moved           = head - head_before;
  assign block_low       = {1'b0, block_base[5:0]} - {1'b0, moved};
  assign block_high_less = block_base[31:6] - 26'd1;
  assign block_left      = {block_low[6] ? block_high_less : block_base[31:6], block_low[5:0]};
  assign block_small     = (block_left[31:7] != 25'd0) ? 7'd127 : block_left[6:0];

  // bytes at the head
  logic [7:0]  head_token;
  logic [7:0]  head_extension;
  logic [7:0]  head_third;
  logic [7:0]  head_fourth;
  logic [31:0] size_word;
  logic [15:0] head_offset;

  // the ring rotated to the head: the window's copy, and every byte read at the head
  logic [41:0][7:0] ring_at_head;

  token_rotate #(
    .INPUTS  (64),
    .OUTPUTS (42),
    .BITS    (6)
  ) u_window (
    .data_in  (ring),
    .amount   (head),
    .data_out (ring_at_head)
  );

  assign head_token     = ring_at_head[0];
  assign head_extension = ring_at_head[1];
  assign head_third     = ring_at_head[2];
  assign head_fourth    = ring_at_head[3];
  assign size_word      = {head_fourth, head_third, head_extension, head_token};
  assign head_offset    = {head_extension, head_token};


  // The predecode is given the new block's limit in the cycle that reads a
  // size word, so that its results are right for the block's first token.
  logic [6:0] block_near_run;
  logic [6:0] block_near_size;

  assign block_near_run  = block_small;
  assign block_near_size = (size_word[30:0] > 31'd123) ? 7'd127 : size_word[6:0] + 7'd4;
  assign block_near      = (mode == MODE_SIZE) ? block_near_size : block_near_run;

  // header of a declined token
  logic       head_long;
  logic [5:0] header_bytes;
  logic       header_direct;

  assign head_long     = head_token[7:4] == 4'hF;
  assign header_bytes  = head_long ? 6'd2 : 6'd1;
  assign header_direct = (fill >= header_bytes) & ({1'b0, block_small} >= {1'b0, header_bytes});

  // a byte of 255 before each position, for match extensions that go on
  logic [63:0] ff_before;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      ff_before[j] = ring[(j + 63) % 64] == 8'hFF;
    end
  end

  logic ready;
  logic go;

  assign ready = ~halted & ~redirect & command_room;
  assign go    = ready & literal_room[5];

  // Literal bytes an open can take: those in the ring and in the block after
  // its header, within the budget. Both header lengths are prepared from
  // registers, so that the decoded header only picks one.
  function automatic logic [5:0] open_limit(input logic [6:0] ring_room, input logic [7:0] block_room,
                                            input logic [5:0] budget);
    logic [5:0] limit;
    limit = budget;
    if (ring_room[6]) begin
      limit = 6'd0;
    end else if (ring_room[5:0] < limit) begin
      limit = ring_room[5:0];
    end
    if (block_room[7]) begin
      limit = 6'd0;
    end else if (block_room < {2'd0, limit}) begin
      limit = block_room[5:0];
    end
    return limit;
  endfunction

  // Whether an open takes all literals of its sequence, and where it then
  // ends, from the token and extension bytes and a limit prepared for each
  // header length. The byte is compared with the limit less 15 instead of
  // adding 15 first, which keeps the decoded bytes close to the next head.
  function automatic logic open_all(input logic [7:0] token, input logic [7:0] extension,
                                    input logic [1:0][5:0] limits);
    logic [6:0] room;
    if (token[7:4] == 4'hF) begin
      room     = {1'b0, limits[1]} - 7'd15;
      open_all = ~room[6] & ({1'b0, extension} <= {2'd0, room});
    end else begin
      open_all = {2'd0, token[7:4]} <= limits[0];
    end
  endfunction

  function automatic logic [5:0] open_end(input logic [5:0] base, input logic [7:0] token,
                                          input logic [7:0] extension);
    if (token[7:4] == 4'hF) begin
      open_end = base + 6'd17 + extension[5:0];
    end else begin
      open_end = base + 6'd1 + {2'd0, token[7:4]};
    end
  endfunction

  // First unit in the token mode: the sequence at the head. A whole sequence
  // comes from the predecode; an open is decoded from the bytes at the head,
  // so that a token that came with the last beat is opened without waiting a
  // cycle for its predecode.
  logic [5:0] first_end;
  logic       first_ok;
  logic [8:0] first_lit;
  logic       first_long;
  logic [5:0] first_header;
  logic       first_continues;
  logic       first_header_in;
  logic       first_wait;
  logic       token_mode;
  logic       whole_first;
  logic       open_first;
  logic       to_general;

  assign first_end    = seq_end[head];
  assign first_ok     = seq_ok[head];
  assign first_long   = head_long;
  assign first_lit    = head_long ? 9'd15 + {1'b0, head_extension} : {5'd0, head_token[7:4]};
  assign first_header = header_bytes;

  // a whole first match that goes on past one extension byte is left to the general path
  assign first_continues = (head_token[3:0] == 4'hF) & ff_before[first_end];

  assign first_header_in = (fill >= first_header) & ({1'b0, block_small} >= {1'b0, first_header});
  assign first_wait      = ~ended & (fill < first_header) & (block_small != 7'd0);

  assign token_mode  = (mode == MODE_TOKEN) & ready;
  assign whole_first = token_mode & first_ok & ~first_continues & (seq_literals[head][5:0] <= literal_room);
  assign open_first  = token_mode & ~whole_first & ~(first_ok & first_continues) & first_header_in
                     & ~(head_long & (head_extension == 8'hFF));
  assign to_general  = token_mode & ~whole_first & ~open_first & ~first_wait;

  logic [1:0][5:0] first_limits;
  logic [5:0]      first_limit;
  logic            first_all;
  logic [5:0]      open_first_take;
  logic [5:0]      open_first_end;
  logic [8:0]      open_first_left;

  for (genvar h = 0; h < 2; h++) begin : g_first_limit
    assign first_limits[h] = open_limit({1'b0, fill} - 7'(h + 1), {1'b0, block_small} - 8'(h + 1), literal_room);
  end

  logic [1:0][5:0] first_part_ends;

  for (genvar h = 0; h < 2; h++) begin : g_first_part_end
    assign first_part_ends[h] = head + 6'(h + 1) + first_limits[h];
  end

  assign first_limit     = first_limits[first_long];
  assign first_all       = open_all(head_token, head_extension, first_limits);
  assign open_first_take = first_all ? first_lit[5:0] : first_limit;
  assign open_first_end  = first_all ? open_end(head, head_token, head_extension) : first_part_ends[first_long];
  assign open_first_left = first_all ? 9'd0 : first_lit - {3'd0, first_limit};

  // An open that takes a block's last sequence whole also ends the block, once
  // the byte after it is in the ring or the packet has ended.
  logic [6:0] first_span;
  logic       open_last;
  logic       open_packet_end;

  assign first_span      = 7'd1 + {6'd0, first_long} + {1'b0, first_lit[5:0]};
  assign open_packet_end = ended & ({1'b0, fill} == first_span);
  assign open_last       = open_first & first_all & (block_small == first_span)
                         & (({1'b0, fill} > first_span) | ended);

  // close of the current sequence in the literal and offset modes
  logic       close_mode;
  logic       close_small;
  logic [5:0] close_literals;
  logic       close_extended;
  logic [6:0] close_distance;
  logic [5:0] close_end;
  logic       close_go;

  assign close_mode     = (mode == MODE_LITERALS) | (mode == MODE_OFFSET);
  assign close_small    = (mode == MODE_OFFSET) | (literal_left <= 32'd32);
  assign close_literals = (mode == MODE_LITERALS) ? literal_left[5:0] : 6'd0;
  assign close_extended = match_low == 4'hF;
  assign close_distance = {1'b0, close_literals} + 7'd2 + {6'd0, close_extended};
  assign close_end      = head + close_distance[5:0];
  assign close_go       = close_mode & go & close_small & (close_distance <= {1'b0, fill})
                        & (close_distance <= block_small) & ~(close_extended & (ring_at_head[close_distance - 7'd1] == 8'hFF));

  // Second unit: a whole sequence after a whole one, or a whole or opened
  // sequence after a close. Each has its own select, so that the close's does
  // not wait for the first select.
  logic       after_whole_ok;
  logic [5:0] after_whole_end;
  logic [5:0] after_whole_lit;
  logic [5:0] after_whole_budget;
  logic       after_close_ok;
  logic       after_close_open;
  logic [8:0] after_close_lit;
  logic       after_close_long;
  logic [5:0] after_close_end;
  logic [5:0] after_close_literal_end;
  logic [5:0] after_close_budget;
  logic       whole_after_whole;
  logic       whole_after_close;
  logic       whole_second;
  logic       open_second;
  logic [5:0] second_end;
  logic [5:0] second_lit;

  assign after_whole_ok     = seq_ok[first_end];
  assign after_whole_end    = seq_end[first_end];
  assign after_whole_lit    = seq_literals[first_end][5:0];
  assign after_whole_budget = literal_room - seq_literals[head][5:0];

  assign after_close_ok          = seq_ok[close_end];
  assign after_close_open        = seq_open[close_end];
  assign after_close_lit         = seq_literals[close_end];
  assign after_close_long        = after_close_lit >= 9'd15;
  assign after_close_end         = seq_end[close_end];
  assign after_close_literal_end = seq_literal_end[close_end];
  assign after_close_budget      = literal_room - close_literals;

  assign whole_after_whole = whole_first & after_whole_ok & (after_whole_lit <= after_whole_budget);
  assign whole_after_close = close_go & after_close_ok & (after_close_lit[5:0] <= after_close_budget);
  assign whole_second      = whole_after_whole | whole_after_close;
  assign open_second       = close_go & ~whole_after_close & after_close_open;
  assign second_end        = (mode == MODE_TOKEN) ? after_whole_end : after_close_end;
  assign second_lit        = (mode == MODE_TOKEN) ? after_whole_lit : after_close_lit[5:0];

  logic [1:0][5:0] second_limits;
  logic [1:0][5:0] second_ends;
  logic [1:0][8:0] second_lefts;
  logic [5:0]      second_limit;
  logic            second_all;
  logic [5:0]      open_second_take;
  logic [5:0]      open_second_end;
  logic [8:0]      open_second_left;

  for (genvar h = 0; h < 2; h++) begin : g_second_limit
    assign second_limits[h] = open_limit({1'b0, fill} - close_distance - 7'(h + 1),
                                         {1'b0, block_small} - {1'b0, close_distance} - 8'(h + 1), after_close_budget);
    assign second_ends[h]   = close_end + 6'(h + 1) + second_limits[h];
    assign second_lefts[h]  = after_close_lit - {3'd0, second_limits[h]};
  end

  assign second_limit     = second_limits[after_close_long];
  assign second_all       = after_close_lit <= {3'd0, second_limit};
  assign open_second_take = second_all ? after_close_lit[5:0] : second_limit;
  assign open_second_end  = second_all ? after_close_literal_end : second_ends[after_close_long];
  assign open_second_left = second_all ? 9'd0 : second_lefts[after_close_long];

  // general path
  logic [3:0]  mode_next;
  logic [5:0]  consume;
  logic        consume_chunk;
  logic        length_step;
  logic [31:0] literal_left_next;
  logic [6:0]  literal_held_next;
  logic [16:0] match_sum_next;
  logic [15:0] match_offset_next;
  logic [3:0]  match_low_next;
  logic        last_sent_next;
  logic        block_set;
  logic [31:0] block_set_value;

  logic        item_valid;
  logic [5:0]  item_take;
  logic [2:0]  item_shift;
  logic        item_command;
  logic        item_check;
  logic        item_window;
  logic [6:0]  item_literals;
  logic [15:0] item_match;
  logic [15:0] item_offset;
  logic        item_last;
  logic [2:0]  item_error;
  logic        item_block;
  logic        item_sequence;

  logic [5:0]  chunk;
  logic [6:0]  held_total;
  logic        packet_end;
  logic [16:0] match_step;

  assign match_step = match_sum + {9'd0, head_token};

  // literal chunk: the least of the run, 32 bytes and what the ring holds
  logic [5:0]  run_part;
  logic        run_below_fill;
  logic [5:0]  head_after_chunk;

  assign run_part       = (mode == MODE_STORED) ? ((block_small < 7'd32) ? block_small[5:0] : 6'd32)
                        : (literal_left < 32'd32) ? literal_left[5:0] : 6'd32;
  assign run_below_fill = run_part <= fill;

  always_comb begin
    if (run_below_fill) begin
      chunk            = run_part;
      head_after_chunk = head + run_part;
    end else begin
      chunk            = fill;
      head_after_chunk = tail;
    end
  end

  // literal_left less a chunk, the upper bits chosen by the borrow of the low ones
  logic [6:0]  chunk_low;
  logic [31:0] left_after_chunk;

  assign chunk_low        = {1'b0, literal_left[5:0]} - {1'b0, chunk};
  assign left_after_chunk = {chunk_low[6] ? literal_left[31:6] - 26'd1 : literal_left[31:6], chunk_low[5:0]};

  assign held_total = literal_held + {1'b0, chunk};
  assign packet_end = ended & (fill == chunk);

  // stored data taken with the size word
  logic [5:0] size_part;
  logic [5:0] size_room;
  logic [5:0] size_chunk;
  logic       size_completes;
  logic       size_packet_end;
  logic [5:0] size_taken;

  assign size_part       = (size_word[30:0] < 31'd28) ? size_word[5:0] : 6'd28;
  assign size_room       = fill - 6'd4;
  assign size_chunk      = (size_part <= size_room) ? size_part : size_room;
  assign size_completes  = size_word[30:0] == {25'd0, size_chunk};
  assign size_packet_end = ended & (size_room == size_chunk);
  // the block's last bytes wait until we know whether the packet ends with them
  assign size_taken      = (size_completes & (size_room == size_chunk) & ~ended) ? 6'd0 : size_chunk;

  // Literal extension bytes at the head: every byte up to and including the
  // first one below 255. A declined long token takes its own and up to 15.
  // Where the run ends within four bytes its sum (255 times the run plus the
  // last byte) is added at once; else the 255s past the fourth are counted, as
  // the length mode counts them 16 a step, and the adding step adds 255 times
  // the count and the last byte from registers, which keeps the multiply off
  // the step loop.
  logic [15:0][7:0] length_bytes;
  logic [4:0]       length_reach;
  logic [6:0]       length_block;
  logic [15:0]      length_more;
  logic [4:0]       length_run;
  logic             length_ends;
  logic [7:0]       length_last;
  logic [5:0]       length_count;
  logic [10:0]      header_sum;
  logic [23:0]      length_total;
  logic [7:0]       length_final;

  always_comb begin
    if (mode == MODE_TOKEN) begin
      for (int i = 0; i < 16; i++) begin
        length_bytes[i] = (i < 15) ? ring_at_head[i + 1] : 8'h00;
      end
      length_reach = (fill > 6'd15) ? 5'd15 : 5'(fill - 6'd1);
      length_block = block_small - 7'd1;
    end else begin
      for (int i = 0; i < 16; i++) begin
        length_bytes[i] = ring_at_head[i];
      end
      length_reach = (fill > 6'd16) ? 5'd16 : fill[4:0];
      length_block = block_small;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      length_more[i] = (5'(i) < length_reach) & (7'(i) < length_block);
    end
    length_run = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!(length_more[i] & (length_bytes[i] == 8'hFF))) begin
        length_run = 5'(i);
      end
    end
    length_ends  = (length_run != 5'd16) & length_more[length_run[3:0]];
    length_last  = length_ends ? length_bytes[length_run[3:0]] : 8'd0;
    length_count = {1'b0, length_run} + {5'd0, length_ends};
    case (length_run)
      5'd0:    header_sum = 11'd15 + {3'd0, length_last};
      5'd1:    header_sum = 11'd270 + {3'd0, length_last};
      5'd2:    header_sum = 11'd525 + {3'd0, length_last};
      5'd3:    header_sum = 11'd780 + {3'd0, length_last};
      default: header_sum = 11'd1035;
    endcase
  end

  // The next head of an extension step is picked one-hot from prepared sums
  // of the head, so that the decoded bytes do not pass a count and an adder.
  logic [17:0][5:0] length_heads;
  logic [16:0]      length_stop;
  logic [5:0]       length_head;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      length_heads[k] = head + 6'(k) + ((mode == MODE_TOKEN) ? 6'd1 : 6'd0);
    end
    for (int k = 0; k < 17; k++) begin
      length_stop[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        length_stop[k] = length_stop[k] & length_more[j] & (length_bytes[j] == 8'hFF);
      end
      if (k < 16) begin
        length_stop[k] = length_stop[k] & ~(length_more[k] & (length_bytes[k] == 8'hFF));
      end
    end
    length_head = 6'd0;
    for (int k = 0; k < 17; k++) begin
      if (length_stop[k]) begin
        length_head = length_head | ((k < 16 && length_more[k]) ? length_heads[k + 1] : length_heads[k]);
      end
    end
  end

  // literal_left plus 255 times the counted 255s and the last byte. The adding
  // step also takes the run's first chunk, which cannot end the run, since a
  // step that takes nothing here would cost an input bubble in every such
  // sequence. The chunk, which comes late from the head, is taken off the low
  // six bits of the sum, and its borrow picks the upper bits.
  logic [31:0] length_added;
  logic [32:0] left_after_length;
  logic [6:0]  sum_low;
  logic [31:0] left_after_sum;
  logic        sum_over;

  assign length_added      = ({8'd0, length_total} << 8) - {8'd0, length_total} + {24'd0, length_final};
  assign left_after_length = {1'b0, literal_left} + {1'b0, length_added};
  assign sum_low           = {1'b0, left_after_length[5:0]} - {1'b0, chunk};
  assign left_after_sum    = {sum_low[6] ? left_after_length[31:6] - 26'd1 : left_after_length[31:6], sum_low[5:0]};
  assign sum_over          = left_after_length[32] | left_after_length[31] | literal_left[31] | length_total[23]
                           | (left_after_length[31:0] > block_left);

  always_comb begin
    mode_next         = mode;
    consume           = 6'd0;
    consume_chunk     = 1'b0;
    length_step       = 1'b0;
    literal_left_next = literal_left;
    literal_held_next = literal_held;
    match_sum_next    = match_sum;
    match_offset_next = match_offset;
    match_low_next    = match_low;
    last_sent_next    = last_sent;
    block_set         = 1'b0;
    block_set_value   = {1'b0, size_word[30:0]} + 32'd4;

    item_valid    = 1'b0;
    item_take     = 6'd0;
    item_shift    = 3'd0;
    item_command  = 1'b0;
    item_check    = 1'b0;
    item_window   = 1'b0;
    item_literals = literal_held;
    item_match    = 16'd0;
    item_offset   = match_offset;
    item_last     = 1'b0;
    item_error    = 3'd0;
    item_block    = 1'b0;
    item_sequence = 1'b0;

    if (mode == MODE_TOKEN) begin
      if (open_last) begin
        item_valid        = 1'b1;
        item_take         = first_lit[5:0];
        item_shift        = {2'd0, first_long} + 3'd1;
        item_command      = (first_lit != 9'd0) | open_packet_end;
        item_literals     = 7'(first_lit[5:0]);
        item_last         = open_packet_end;
        last_sent_next    = open_packet_end;
        item_block        = 1'b1;
        item_sequence     = 1'b1;
        literal_held_next = 7'd0;
        mode_next         = MODE_SIZE;
      end else if (open_first) begin
        literal_left_next = {23'd0, open_first_left};
        literal_held_next = {1'b0, open_first_take};
        match_low_next    = head_token[3:0];
        mode_next         = MODE_LITERALS;
      end else if (whole_first) begin
        literal_held_next = 7'd0;
      end else if (to_general) begin
        if (header_direct) begin
          match_low_next = head_token[3:0];
          if (!head_long) begin
            consume           = 6'd1;
            literal_left_next = {28'd0, head_token[7:4]};
            mode_next         = MODE_LITERALS;
          end else begin
            consume           = 6'd1 + length_count;
            length_step       = 1'b1;
            literal_left_next = {21'd0, header_sum};
            if (!length_ends) begin
              mode_next = MODE_LENGTH;
            end else if (length_run < 5'd4) begin
              mode_next = MODE_LITERALS;
            end else begin
              mode_next = MODE_SUM;
            end
          end
        end else begin
          mode_next = MODE_HEADER;
        end
      end
    end else if (close_go) begin
      literal_held_next = 7'd0;
      mode_next         = MODE_TOKEN;
      if (open_second) begin
        literal_left_next = {23'd0, open_second_left};
        literal_held_next = {1'b0, open_second_take};
        match_low_next    = ring_at_head[close_distance[5:0]][3:0];
        mode_next         = MODE_LITERALS;
      end
    end else if (go) begin
      case (mode)
        // block size word, and the first bytes of a stored block
        MODE_SIZE: begin
          if (fill < 6'd4) begin
            if (ended) begin
              if (fill == 6'd0) begin
                item_valid    = ~last_sent;
                item_command  = ~last_sent;
                item_literals = 7'd0;
                item_last     = 1'b1;
                mode_next     = MODE_DONE;
              end else begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end
          end else begin
            consume           = 6'd4;
            block_set         = 1'b1;
            literal_held_next = 7'd0;
            if (size_word[30:0] == 31'd0) begin
              item_valid = 1'b1;
              item_block = 1'b1;
            end else if (size_word[31]) begin
              consume   = 6'd4 + size_taken;
              mode_next = MODE_STORED;
              if (size_taken != 6'd0) begin
                item_valid    = 1'b1;
                item_take     = size_taken;
                item_shift    = 3'd4;
                item_command  = 1'b1;
                item_literals = 7'(size_taken);
                if (size_completes) begin
                  item_last      = size_packet_end;
                  last_sent_next = size_packet_end;
                  item_block     = 1'b1;
                  mode_next      = MODE_SIZE;
                end
              end
            end else begin
              mode_next = MODE_TOKEN;
            end
          end
        end

        // stored block bytes, one literal-only command a chunk
        MODE_STORED: begin
          if (chunk == 6'd0) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else if (!((block_small == {1'b0, chunk}) & (fill == chunk) & ~ended)) begin
            item_valid    = 1'b1;
            item_take     = chunk;
            consume_chunk = 1'b1;
            item_command  = 1'b1;
            item_literals = {1'b0, chunk};
            if (block_small == {1'b0, chunk}) begin
              item_last      = packet_end;
              last_sent_next = packet_end;
              item_block     = 1'b1;
              mode_next      = MODE_SIZE;
            end
          end
        end

        // token and first literal extension byte
        MODE_HEADER: begin
          match_low_next = head_token[3:0];
          if (block_small == 7'd0) begin
            item_valid = 1'b1;
            item_error = ERROR_OVERRUN;
            mode_next  = MODE_STOP;
          end else if (fill == 6'd0) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else if (!head_long) begin
            consume           = 6'd1;
            literal_left_next = {28'd0, head_token[7:4]};
            mode_next         = MODE_LITERALS;
          end else if (block_small == 7'd1) begin
            item_valid = 1'b1;
            item_error = ERROR_OVERRUN;
            mode_next  = MODE_STOP;
          end else if (fill == 6'd1) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else begin
            consume           = 6'd2;
            literal_left_next = 32'd15 + {24'd0, head_extension};
            mode_next         = (head_extension == 8'hFF) ? MODE_LENGTH : MODE_LITERALS;
          end
        end

        // further literal extension bytes, up to 16 a step, counted
        MODE_LENGTH: begin
          if (length_count == 6'd0) begin
            if (block_small == 7'd0) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if ((fill == 6'd0) & ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else begin
            consume     = length_count;
            length_step = 1'b1;
            if (length_ends) begin
              mode_next = MODE_SUM;
            end
          end
        end

        // the counted extension bytes join the literal count, with the run's first chunk
        MODE_SUM: begin
          consume_chunk = 1'b1;
          if (sum_over) begin
            item_valid = 1'b1;
            item_error = ERROR_OVERRUN;
            mode_next  = MODE_STOP;
          end else begin
            literal_left_next = left_after_sum;
            mode_next         = MODE_LITERALS;
            if (chunk != 6'd0) begin
              item_valid        = 1'b1;
              item_take         = chunk;
              item_command      = 1'b1;
              item_literals     = held_total;
              literal_held_next = 7'd0;
            end
          end
        end

        // literal run: chunks that do not end it are pushed at once
        MODE_LITERALS: begin
          if (literal_left > block_left) begin
            item_valid = 1'b1;
            item_error = ERROR_OVERRUN;
            mode_next  = MODE_STOP;
          end else if ((chunk == 6'd0) & (literal_left != 32'd0)) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else if (literal_left == {26'd0, chunk}) begin
            if (block_small == {1'b0, chunk}) begin
              // last sequence of the block: hold until we know whether the packet ends here
              if ((fill != chunk) | ended) begin
                item_valid        = 1'b1;
                item_take         = chunk;
                consume_chunk     = 1'b1;
                item_command      = (held_total != 7'd0) | packet_end;
                item_literals     = held_total;
                item_last         = packet_end;
                last_sent_next    = packet_end;
                item_block        = 1'b1;
                item_sequence     = 1'b1;
                literal_held_next = 7'd0;
                literal_left_next = 32'd0;
                mode_next         = MODE_SIZE;
              end
            end else begin
              item_valid        = 1'b1;
              item_take         = chunk;
              consume_chunk     = 1'b1;
              literal_held_next = held_total;
              literal_left_next = 32'd0;
              mode_next         = MODE_OFFSET;
            end
          end else begin
            item_valid        = 1'b1;
            item_take         = chunk;
            consume_chunk     = 1'b1;
            item_command      = 1'b1;
            item_literals     = held_total;
            literal_held_next = 7'd0;
            literal_left_next = left_after_chunk;
          end
        end

        // offset and match extension bytes that the close did not take
        MODE_OFFSET: begin
          if (match_low != 4'hF) begin
            // the extractor takes the offset from the window copied in this cycle
            if (block_small < 7'd2) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (fill < 6'd2) begin
              if (ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else begin
              consume           = 6'd2;
              item_valid        = 1'b1;
              item_command      = 1'b1;
              item_window       = 1'b1;
              item_match        = {12'd0, match_low} + 16'd4;
              item_sequence     = 1'b1;
              literal_held_next = 7'd0;
              mode_next         = MODE_TOKEN;
            end
          end else begin
            item_offset = head_offset;
            if (block_small < 7'd2) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (fill < 6'd2) begin
              if (ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else if (block_small < 7'd3) begin
              // the offset is checked before the missing extension byte is reported
              item_valid = 1'b1;
              item_check = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (fill < 6'd3) begin
              if (ended) begin
                item_valid = 1'b1;
                item_check = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else if (head_third != 8'hFF) begin
              consume           = 6'd3;
              item_valid        = 1'b1;
              item_command      = 1'b1;
              item_match        = 16'd19 + {8'd0, head_third};
              item_sequence     = 1'b1;
              literal_held_next = 7'd0;
              mode_next         = MODE_TOKEN;
            end else begin
              consume           = 6'd3;
              item_valid        = 1'b1;
              item_check        = 1'b1;
              match_sum_next    = 17'd274;
              match_offset_next = head_offset;
              mode_next         = MODE_MATCH;
            end
          end
        end

        // further match extension bytes, 65,535-byte commands as the sum grows
        MODE_MATCH: begin
          if (block_small == 7'd0) begin
            item_valid = 1'b1;
            item_error = ERROR_OVERRUN;
            mode_next  = MODE_STOP;
          end else if (fill == 6'd0) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else begin
            consume = 6'd1;
            if (match_step[16]) begin
              item_valid        = 1'b1;
              item_command      = 1'b1;
              item_match        = 16'hFFFF;
              literal_held_next = 7'd0;
              match_sum_next    = {1'b0, match_step[15:0]} + 17'd1;
              if (head_token != 8'hFF) begin
                mode_next = MODE_FLUSH;
              end
            end else begin
              match_sum_next = match_step;
              if (head_token != 8'hFF) begin
                item_valid        = 1'b1;
                item_command      = 1'b1;
                item_match        = match_step[15:0];
                item_sequence     = 1'b1;
                literal_held_next = 7'd0;
                mode_next         = MODE_TOKEN;
              end
            end
          end
        end

        MODE_FLUSH: begin
          item_valid    = 1'b1;
          item_command  = 1'b1;
          item_literals = 7'd0;
          item_match    = match_sum[15:0];
          item_sequence = 1'b1;
          mode_next     = MODE_TOKEN;
        end

        default: begin
        end
      endcase
    end
  end

  // next head
  logic [5:0] head_next;

  always_comb begin
    head_next = head + consume;
    if (whole_second) begin
      head_next = second_end;
    end else if (open_second) begin
      head_next = open_second_end;
    end else if (close_go) begin
      head_next = close_end;
    end else if (whole_first) begin
      head_next = first_end;
    end else if (open_first) begin
      head_next = open_first_end;
    end else if (consume_chunk) begin
      head_next = head_after_chunk;
    end else if (length_step) begin
      head_next = length_head;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode         <= MODE_IDLE;
      head         <= 6'd0;
      head_before  <= 6'd0;
      block_base   <= 32'd0;
      last_sent    <= 1'b0;
      literal_held <= 7'd0;
    end else if (dec_start) begin
      mode         <= MODE_SIZE;
      head         <= 6'd0;
      head_before  <= 6'd0;
      block_base   <= 32'd0;
      last_sent    <= 1'b0;
      literal_held <= 7'd0;
    end else if (halted) begin
      mode <= MODE_STOP;
    end else if (redirect) begin
      head_before  <= head;
      block_base   <= block_left;
      mode         <= MODE_MATCH;
      literal_held <= 7'(second_literals);
    end else begin
      head_before  <= head;
      block_base   <= block_set ? block_set_value : block_left;
      mode         <= mode_next;
      head         <= head_next;
      last_sent    <= last_sent_next;
      literal_held <= literal_held_next;
    end
  end

  // counted 255s past the first four and the last byte, held through the adding step
  logic length_open;

  assign length_open = to_general & header_direct & head_long;

  always_ff @(posedge clk) begin
    if (rst | dec_start) begin
      length_total <= 24'd0;
      length_final <= 8'd0;
    end else if (length_open) begin
      length_total <= (length_run < 5'd4) ? 24'd0 : {19'd0, length_run - 5'd4};
      length_final <= length_last;
    end else if (mode == MODE_LENGTH) begin
      if (~halted & ~redirect & go & (length_count != 6'd0)) begin
        length_total <= length_total + {19'd0, length_run};
        length_final <= length_last;
      end
    end else if (mode != MODE_SUM) begin
      length_total <= 24'd0;
      length_final <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect) begin
      match_sum    <= 17'd274;
      match_offset <= redirect_offset;
    end else begin
      literal_left <= literal_left_next;
      match_sum    <= match_sum_next;
      match_offset <= match_offset_next;
      match_low    <= match_low_next;
    end
  end

  // Window copy at the head. A step holds at most two tokens, two offsets,
  // three extension bytes and 32 literal bytes, 42 bytes in all.
  always_ff @(posedge clk) begin
    window      <= ring_at_head;
    window_head <= head;
  end

  // step to the extractor
  logic [5:0]      unit_literals;
  logic [5:0]      second_taken;
  logic [5:0]      unit_length;
  logic [2:0]      shift_next;
  logic [1:0][5:0] second_gaps;

  always_comb begin
    unit_literals = item_take;
    shift_next    = item_shift;
    if (whole_first) begin
      unit_literals = seq_literals[head][5:0];
      shift_next    = {2'd0, first_long} + 3'd1;
    end else if (open_first & ~open_last) begin
      unit_literals = open_first_take;
      shift_next    = {2'd0, first_long} + 3'd1;
    end else if (close_go) begin
      unit_literals = close_literals;
      shift_next    = 3'd0;
    end
  end

  assign second_taken = whole_second ? second_lit : open_second ? open_second_take : 6'd0;
  assign unit_length  = (mode == MODE_TOKEN) ? first_end - head : close_distance[5:0];
  // the second run starts 3 to 7 bytes after the first run ends
  for (genvar h = 0; h < 2; h++) begin : g_second_gap
    assign second_gaps[h] = unit_length + 6'(h + 1) - unit_literals - 6'd3;
  end

  logic second_long;

  assign second_long = (mode == MODE_TOKEN) ? (after_whole_lit >= 6'd15) : after_close_long;

  // take_bytes is the sum of the two registered runs, formed after the register
  logic [5:0] first_taken;
  logic [5:0] second_taken_q;

  assign take_bytes = first_taken + second_taken_q;

  always_ff @(posedge clk) begin
    if (rst | dec_start | halted | redirect) begin
      first_taken    <= 6'd0;
      second_taken_q <= 6'd0;
      fast_count     <= 2'd0;
      slow_valid     <= 1'b0;
    end else begin
      first_taken    <= unit_literals;
      second_taken_q <= second_taken;
      fast_count     <= {1'b0, whole_first | close_go} + {1'b0, whole_second};
      slow_valid     <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_shift            <= shift_next;
    first_literals         <= unit_literals;
    second_shift           <= second_gaps[second_long][2:0];
    first_close            <= close_go;
    first_match_low        <= match_low;
    first_command_literals <= close_go ? literal_held + {1'b0, close_literals} : 7'(seq_literals[head][5:0]);
    second_literals        <= second_lit;
    first_length           <= unit_length;
    pair_end               <= second_end;
    slow_command           <= item_command;
    slow_check             <= item_check;
    slow_window            <= item_window;
    slow_literals          <= item_literals;
    slow_match             <= item_match;
    slow_offset            <= item_offset;
    slow_last              <= item_last;
    slow_error             <= item_error;
    slow_block             <= item_block;
    slow_sequence          <= item_sequence;
  end

endmodule

// Parse position and the token loop. In the token mode each cycle takes up to
// two short sequences with two selects on the registered predecode, and all
// else (size words, stored blocks, long runs and lengths, block ends, format
// errors) takes a general path that handles one field per action. The ring
// bytes at the head are copied into a 42-byte window every cycle for the
// extractor, so the ring can be refilled as soon as the head has passed.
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
  input  logic [63:0]      seq_wait,
  input  logic [63:0][5:0] seq_end,
  input  logic [63:0][5:0] seq_literals,

  output logic [41:0][7:0] window,
  output logic [5:0]       window_head,

  output logic [5:0]       take_bytes,
  output logic [1:0]       fast_count,
  output logic [5:0]       first_literals,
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
  logic        settle;
  logic [5:0]  window_fill;
  logic        window_ended;
  logic        window_current;

  // block bytes left from the head; block_base lags the head by one cycle
  logic [5:0]  moved;
  logic [31:0] block_left;

  assign fill       = tail - head;
  assign moved      = head - head_before;
  assign block_left = block_base - {26'd0, moved};
  assign block_near = (block_left > 32'd64) ? 7'd64 : block_left[6:0];

  // header of a declined token, read from the ring at the head
  logic [7:0] head_token;
  logic [7:0] head_extension;
  logic       head_long;
  logic [5:0] header_bytes;
  logic       header_direct;

  assign head_token     = ring[head];
  assign head_extension = ring[head + 6'd1];
  assign head_long      = head_token[7:4] == 4'hF;
  assign header_bytes   = head_long ? 6'd2 : 6'd1;
  assign header_direct  = (fill >= header_bytes) & (block_left >= {26'd0, header_bytes});

  // token loop
  logic [5:0] first_end;
  logic [5:0] second_end;
  logic       first_ok;
  logic       first_wait;
  logic       second_ok;
  logic [5:0] first_lit;
  logic [5:0] second_lit;
  logic       go;
  logic       fast_mode;
  logic       take_first;
  logic       take_second;
  logic       to_general;

  assign first_end  = seq_end[head];
  assign first_ok   = seq_ok[head];
  assign first_wait = seq_wait[head];
  assign first_lit  = seq_literals[head];
  assign second_end = seq_end[first_end];
  assign second_ok  = seq_ok[first_end];
  assign second_lit = seq_literals[first_end];

  // a first match that goes on past one extension byte is left to the general path
  logic [63:0] ff_before;
  logic        first_continues;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      ff_before[j] = ring[(j + 63) % 64] == 8'hFF;
    end
  end

  assign first_continues = (head_token[3:0] == 4'hF) & ff_before[first_end];

  // One scan cycle pushes at most literal_room bytes (32 or fewer), so a pair
  // needs both runs to fit. The first run's share is subtracted while the
  // second run's length is still being selected.
  logic       first_fits;
  logic       second_fits;
  logic [5:0] second_room;
  logic       ready;

  assign first_fits  = first_lit <= literal_room;
  assign second_room = literal_room - first_lit;
  assign second_fits = second_lit <= second_room;

  assign ready       = ~halted & ~redirect & command_room;
  assign go          = ready & literal_room[5];
  assign fast_mode   = (mode == MODE_TOKEN) & ~settle;
  assign take_first  = fast_mode & ready & first_ok & ~first_continues & first_fits;
  assign take_second = take_first & second_ok & second_fits;
  assign to_general  = fast_mode & ready & ((~first_ok & ~first_wait) | (first_ok & first_continues));

  // general path
  logic        fresh;
  logic [3:0]  mode_next;
  logic [5:0]  consume;
  logic        consume_chunk;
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
  logic [31:0] run_left;
  logic [6:0]  held_room;
  logic [6:0]  held_total;
  logic        packet_end;
  logic [15:0] window_offset;
  logic [16:0] match_step;
  logic [31:0] size_word;

  assign fresh         = window_current & (window_head == head);
  assign window_offset = {window[1], window[0]};
  assign size_word     = {window[3], window[2], window[1], window[0]};
  assign match_step    = match_sum + {9'd0, window[0]};
  assign run_left      = (mode == MODE_STORED) ? block_left : literal_left;
  assign held_room     = 7'd64 - literal_held;

  // literal chunk: the least of the run, 32 bytes, what the ring holds and the room to a 64-byte command
  logic [5:0] run_part;
  logic [5:0] room_part;
  logic       run_below_fill;
  logic       run_below_room;
  logic       fill_below_room;

  assign run_part        = (run_left < 32'd32) ? run_left[5:0] : 6'd32;
  assign room_part       = (held_room < 7'd32) ? held_room[5:0] : 6'd32;
  assign run_below_fill  = run_part <= fill;
  assign run_below_room  = run_part <= room_part;
  assign fill_below_room = fill <= room_part;

  // the results of each candidate are formed beside the compares, not after them
  logic [31:0] left_after_run;
  logic [31:0] left_after_fill;
  logic [31:0] left_after_room;
  logic [31:0] left_after_chunk;
  logic [5:0]  head_after_run;
  logic [5:0]  head_after_room;
  logic [5:0]  head_after_chunk;

  assign left_after_run  = literal_left - {26'd0, run_part};
  assign left_after_fill = literal_left - {26'd0, fill};
  assign left_after_room = literal_left - {26'd0, room_part};
  assign head_after_run  = head + run_part;
  assign head_after_room = head + room_part;

  always_comb begin
    if (run_below_fill & run_below_room) begin
      chunk            = run_part;
      left_after_chunk = left_after_run;
      head_after_chunk = head_after_run;
    end else if (fill_below_room & ~run_below_fill) begin
      chunk            = fill;
      left_after_chunk = left_after_fill;
      head_after_chunk = tail;
    end else begin
      chunk            = room_part;
      left_after_chunk = left_after_room;
      head_after_chunk = head_after_room;
    end
  end

  assign held_total = literal_held + {1'b0, chunk};
  assign packet_end = ended & (fill == chunk);

  always_comb begin
    mode_next         = mode;
    consume           = 6'd0;
    consume_chunk     = 1'b0;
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
      if (to_general) begin
        if (header_direct) begin
          consume        = header_bytes;
          match_low_next = head_token[3:0];
          if (!head_long) begin
            literal_left_next = {28'd0, head_token[7:4]};
            mode_next         = MODE_LITERALS;
          end else begin
            literal_left_next = 32'd15 + {24'd0, head_extension};
            mode_next         = (head_extension == 8'hFF) ? MODE_LENGTH : MODE_LITERALS;
          end
        end else begin
          mode_next = MODE_HEADER;
        end
      end
    end else if (go) begin
      case (mode)
        // block size word
        MODE_SIZE: begin
          if (fresh) begin
            if (window_fill < 6'd4) begin
              if (window_ended) begin
                if (window_fill == 6'd0) begin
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
                mode_next = MODE_STORED;
              end else begin
                mode_next = MODE_TOKEN;
              end
            end
          end
        end

        // stored block bytes, literal-only commands of up to 64 bytes
        MODE_STORED: begin
          if (chunk == 6'd0) begin
            if (ended) begin
              item_valid = 1'b1;
              item_error = ERROR_ENDED;
              mode_next  = MODE_STOP;
            end
          end else if (!((block_left == {26'd0, chunk}) & (fill == chunk) & ~ended)) begin
            item_valid    = 1'b1;
            item_take     = chunk;
            consume_chunk = 1'b1;
            if (block_left == {26'd0, chunk}) begin
              item_command      = 1'b1;
              item_literals     = held_total;
              item_last         = packet_end;
              last_sent_next    = packet_end;
              item_block        = 1'b1;
              literal_held_next = 7'd0;
              mode_next         = MODE_SIZE;
            end else if (held_total == 7'd64) begin
              item_command      = 1'b1;
              item_literals     = 7'd64;
              literal_held_next = 7'd0;
            end else begin
              literal_held_next = held_total;
            end
          end
        end

        // token and first literal extension byte
        MODE_HEADER: begin
          if (fresh) begin
            match_low_next = window[0][3:0];
            if (block_left == 32'd0) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill == 6'd0) begin
              if (window_ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else if (window[0][7:4] != 4'hF) begin
              consume           = 6'd1;
              literal_left_next = {28'd0, window[0][7:4]};
              mode_next         = MODE_LITERALS;
            end else if (block_left == 32'd1) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill == 6'd1) begin
              if (window_ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else begin
              consume           = 6'd2;
              literal_left_next = 32'd15 + {24'd0, window[1]};
              mode_next         = (window[1] == 8'hFF) ? MODE_LENGTH : MODE_LITERALS;
            end
          end
        end

        // further literal extension bytes
        MODE_LENGTH: begin
          if (fresh) begin
            if (block_left == 32'd0) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill == 6'd0) begin
              if (window_ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else begin
              consume = 6'd1;
              // saturate far above any block size
              if (!literal_left[31]) begin
                literal_left_next = literal_left + {24'd0, window[0]};
              end
              if (window[0] != 8'hFF) begin
                mode_next = MODE_LITERALS;
              end
            end
          end
        end

        // literal run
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
            if (block_left == {26'd0, chunk}) begin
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
            literal_left_next = left_after_chunk;
            if (held_total == 7'd64) begin
              item_command      = 1'b1;
              item_literals     = 7'd64;
              literal_held_next = 7'd0;
            end else begin
              literal_held_next = held_total;
            end
          end
        end

        // offset and first match extension byte
        MODE_OFFSET: begin
          if (match_low != 4'hF) begin
            // the extractor takes the offset from the window copied in this cycle
            if (block_left < 32'd2) begin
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
          end else if (fresh) begin
            item_offset = window_offset;
            if (block_left < 32'd2) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill < 6'd2) begin
              if (window_ended) begin
                item_valid = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else if (block_left < 32'd3) begin
              // the offset is checked before the missing extension byte is reported
              item_valid = 1'b1;
              item_check = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill < 6'd3) begin
              if (window_ended) begin
                item_valid = 1'b1;
                item_check = 1'b1;
                item_error = ERROR_ENDED;
                mode_next  = MODE_STOP;
              end
            end else if (window[2] != 8'hFF) begin
              consume           = 6'd3;
              item_valid        = 1'b1;
              item_command      = 1'b1;
              item_match        = 16'd19 + {8'd0, window[2]};
              item_sequence     = 1'b1;
              literal_held_next = 7'd0;
              mode_next         = MODE_TOKEN;
            end else begin
              consume           = 6'd3;
              item_valid        = 1'b1;
              item_check        = 1'b1;
              match_sum_next    = 17'd274;
              match_offset_next = window_offset;
              mode_next         = MODE_MATCH;
            end
          end
        end

        // further match extension bytes, 65,535-byte commands as the sum grows
        MODE_MATCH: begin
          if (fresh) begin
            if (block_left == 32'd0) begin
              item_valid = 1'b1;
              item_error = ERROR_OVERRUN;
              mode_next  = MODE_STOP;
            end else if (window_fill == 6'd0) begin
              if (window_ended) begin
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
                if (window[0] != 8'hFF) begin
                  mode_next = MODE_FLUSH;
                end
              end else begin
                match_sum_next = match_step;
                if (window[0] != 8'hFF) begin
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
    head_next = head;
    if (mode == MODE_TOKEN) begin
      if (take_second) begin
        head_next = second_end;
      end else if (take_first) begin
        head_next = first_end;
      end else begin
        head_next = head + consume;
      end
    end else if (consume_chunk) begin
      head_next = head_after_chunk;
    end else begin
      head_next = head + consume;
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode           <= MODE_IDLE;
      head           <= 6'd0;
      head_before    <= 6'd0;
      block_base     <= 32'd0;
      last_sent      <= 1'b0;
      settle         <= 1'b0;
      literal_held   <= 7'd0;
      window_current <= 1'b0;
    end else if (dec_start) begin
      mode           <= MODE_SIZE;
      head           <= 6'd0;
      head_before    <= 6'd0;
      block_base     <= 32'd0;
      last_sent      <= 1'b0;
      settle         <= 1'b0;
      literal_held   <= 7'd0;
      window_current <= 1'b0;
    end else if (halted) begin
      mode <= MODE_STOP;
    end else if (redirect) begin
      head_before  <= head;
      block_base   <= block_left;
      mode         <= MODE_MATCH;
      literal_held <= 7'(second_literals);
    end else begin
      head_before    <= head;
      block_base     <= block_set ? block_set_value : block_left;
      window_current <= 1'b1;
      mode           <= mode_next;
      head           <= head_next;
      last_sent      <= last_sent_next;
      literal_held   <= literal_held_next;
      settle         <= block_set & (mode_next == MODE_TOKEN);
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

  // Window copy at the head. A pair holds two tokens, two offsets, at most
  // four extension bytes and 32 literal bytes, 42 bytes in all, and the
  // general path reads at most 32.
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

  always_ff @(posedge clk) begin
    window       <= ring_at_head;
    window_head  <= head;
    window_fill  <= fill;
    window_ended <= ended;
  end

  // items to the extractor
  logic [5:0] bytes_next;

  always_comb begin
    bytes_next = item_take;
    if (take_second) begin
      bytes_next = first_lit + second_lit;
    end else if (take_first) begin
      bytes_next = first_lit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | dec_start | halted | redirect) begin
      take_bytes <= 6'd0;
      fast_count <= 2'd0;
      slow_valid <= 1'b0;
    end else begin
      take_bytes <= bytes_next;
      fast_count <= {take_second, take_first & ~take_second};
      slow_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_literals  <= first_lit;
    second_literals <= second_lit;
    first_length    <= first_end - head;
    pair_end        <= second_end;
    slow_command    <= item_command;
    slow_check      <= item_check;
    slow_window     <= item_window;
    slow_literals   <= item_literals;
    slow_match      <= item_match;
    slow_offset     <= item_offset;
    slow_last       <= item_last;
    slow_error      <= item_error;
    slow_block      <= item_block;
    slow_sequence   <= item_sequence;
  end

endmodule

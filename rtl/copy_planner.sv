// Command intake and chunk planner of the copy engine. Commands are taken
// from the parser into an inbox, given absolute positions and queued. Each
// cycle the planner cuts one output chunk of up to 32 bytes from the rest of
// the head command (A) and, where it fits, the next one (B), and it issues
// the window reads of both matches and the write of one finished row, so that
// no bank is used twice. It also plans the final partial-row merge, which is
// a copy from 65,536 bytes back that is not counted as output.
module copy_planner #(
  parameter int RING_ROWS = 4,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              dec_start,
  input  logic              dec_abort,

  input  logic [1:0]        cmd_count,
  input  logic [1:0][6:0]   cmd_lit_len,
  input  logic [1:0][15:0]  cmd_match_len,
  input  logic [1:0][15:0]  cmd_offset,
  input  logic [1:0]        cmd_last,
  output logic [1:0]        cmd_pop,

  output logic              plan_valid,
  output logic              plan_fill,
  output logic [17:0]       plan_pos,
  output logic [17:0]       plan_prev_pos,
  output logic [12:0]       plan_written_rows,
  output logic [5:0]        plan_size,
  output logic [5:0]        plan_lit_a,
  output logic [5:0]        plan_match_a,
  output logic [5:0]        plan_lit_b,
  output logic [16:0]       plan_offset_a,
  output logic [15:0]       plan_offset_b,
  output logic [12:0]       plan_row_a,
  output logic [12:0]       plan_row_b,
  output logic              plan_repeat,
  output logic              plan_complete,

  output logic [1:0]        win_rd_en,
  output logic [1:0][10:0]  win_rd_row,
  output logic              win_wr_en,
  output logic [10:0]       win_wr_row,
  output logic [$clog2(RING_ROWS)-1:0] write_slot,
  output logic              write_direct,

  output logic              copy_done
);

  localparam int SLOT_BITS = $clog2(RING_ROWS);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // run state
  logic        running;
  logic        last_taken;
  logic        fill_taken;
  logic        clear;

  assign clear = rst | dec_abort | dec_start;

  // inbox of raw commands
  logic [1:0]        inbox_valid;
  logic [1:0][6:0]   inbox_lit;
  logic [1:0][15:0]  inbox_match;
  logic [1:0][15:0]  inbox_offset;
  logic [1:0]        inbox_last;
  logic [1:0][16:0]  inbox_length;
  logic [1:0][17:0]  inbox_reach;

  // command queue, entry 0 is the command after A
  logic [COUNT_BITS-1:0]         queue_count;
  logic [QUEUE_DEPTH-1:0][6:0]   queue_lit;
  logic [QUEUE_DEPTH-1:0][15:0]  queue_match;
  logic [QUEUE_DEPTH-1:0][15:0]  queue_offset;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0][16:0]  queue_length;
  logic [QUEUE_DEPTH-1:0][17:0]  queue_source;
  logic [QUEUE_DEPTH-1:0]        queue_near;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_gap;
  logic [QUEUE_DEPTH-1:0]        queue_single;
  logic [QUEUE_DEPTH-1:0]        queue_lit_full;
  logic [QUEUE_DEPTH-1:0]        queue_short;
  logic [QUEUE_DEPTH-1:0]        queue_match_short;
  logic [QUEUE_DEPTH-1:0][17:0]  queue_skip;
  logic [QUEUE_DEPTH-1:0][1:0][7:0] queue_banks;
  logic [17:0]                   intake_pos;

  // head command A
  logic        a_valid;
  logic [6:0]  a_lit;
  logic [17:0] a_rest;
  logic [16:0] a_offset;
  logic [17:0] a_source;
  logic        a_fill;
  logic        a_lit_full;
  logic        a_rest_small;

  // output position and row bookkeeping
  logic [17:0] pos;
  logic [17:0] last_plan_pos;
  logic        last_plan_valid;
  logic [12:0] written_rows;
  logic [3:0]  pending_rows;
  logic [3:0]  ready_rows;
  logic [3:0]  complete_pipe;
  logic        write_done_wait;

  function automatic logic [7:0] pair_banks(input logic [2:0] bank);
    pair_banks = (8'd1 << bank) | (8'd1 << 3'(bank + 3'd1));
  endfunction

  function automatic logic before_written(input logic [12:0] row, input logic [12:0] written);
    before_written = (13'(row - written) >= 13'h1000);
  endfunction

  // intake
  logic        inbox_move;
  logic        inbox_empty;
  logic [1:0]  take;

  assign inbox_empty = (inbox_valid == 2'b00);
  assign inbox_move  = !inbox_empty && (COUNT_BITS'(QUEUE_DEPTH) - queue_count >= COUNT_BITS'(inbox_valid[0] + inbox_valid[1]));

  always_comb begin
    take = 2'd0;
    if (running && !last_taken && (inbox_empty || inbox_move)) begin
      take = (cmd_count > 2'd2) ? 2'd2 : cmd_count;
    end
  end

  assign cmd_pop = take;

  always_ff @(posedge clk) begin
    if (clear) begin
      inbox_valid <= 2'b00;
    end
    else if (inbox_empty || inbox_move) begin
      inbox_valid <= {take == 2'd2, take != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (inbox_empty || inbox_move) begin
      for (int slot = 0; slot < 2; slot++) begin
        inbox_lit[slot]    <= cmd_lit_len[slot];
        inbox_match[slot]  <= cmd_match_len[slot];
        inbox_offset[slot] <= cmd_offset[slot];
        inbox_last[slot]   <= cmd_last[slot];
        inbox_length[slot] <= 17'(cmd_lit_len[slot]) + 17'(cmd_match_len[slot]);
        inbox_reach[slot]  <= 18'(cmd_lit_len[slot]) - 18'(cmd_offset[slot]);
      end
    end
  end

  // positions of the inbox commands
  logic [1:0][17:0] inbox_source;
  logic [17:0]      inbox_end;

  assign inbox_source[0] = intake_pos + inbox_reach[0];
  assign inbox_source[1] = intake_pos + 18'(inbox_length[0]) + inbox_reach[1];
  assign inbox_end       = intake_pos + 18'(inbox_length[0]) + (inbox_valid[1] ? 18'(inbox_length[1]) : 18'd0);

  // B's same-chunk test and bank options, prepared for the queue
  logic [1:0]       inbox_near;
  logic [1:0][5:0]  inbox_gap;
  logic [1:0]       inbox_single;
  logic [1:0][1:0][7:0] inbox_banks;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [5:0] match_cap;
      inbox_near[slot] = (inbox_offset[slot] < 16'd32);
      if (inbox_length[slot] >= 17'(inbox_offset[slot])) begin
        inbox_gap[slot] = 6'd0;
      end
      else begin
        inbox_gap[slot] = 6'(inbox_offset[slot][5:0] - inbox_length[slot][5:0] + 6'd1);
      end
      match_cap = (inbox_match[slot] > 16'd32) ? 6'd32 : inbox_match[slot][5:0];
      inbox_single[slot]   = (7'(inbox_source[slot][4:0]) + 7'(match_cap) <= 7'd32);
      inbox_banks[slot][0] = pair_banks(inbox_source[slot][7:5]);
      inbox_banks[slot][1] = pair_banks(inbox_source[slot][7:5] - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      intake_pos <= '0;
    end
    else if (inbox_move) begin
      intake_pos <= inbox_end;
    end
  end

  // write decision
  logic        write_ready;
  logic [2:0]  write_bank;
  logic        force_write;

  // The row completed in the assembly stage this cycle can be written
  // directly when no older row waits.
  assign write_ready = (ready_rows != 4'd0) || complete_pipe[3];
  assign write_bank  = written_rows[2:0];
  assign force_write = (pending_rows > 4'(RING_ROWS));

  // chunk of A
  logic [5:0]  a_rest_size;
  logic        a_has_match;
  logic        a_near;
  logic        a_split;
  logic        a_match_here;
  logic        a_repeat;
  logic        a_read;
  logic        a_done;
  logic [5:0]  a_lit_here;
  logic [5:0]  a_match_count;

  assign a_rest_size   = a_rest_small ? a_rest[5:0] : 6'd32;
  assign a_has_match   = (a_rest != 18'(a_lit));
  assign a_near        = (a_offset < 17'd32);
  assign a_split       = (a_lit != 7'd0) && !a_lit_full && a_has_match && a_near && (a_rest_size > a_offset[5:0]);
  assign a_match_here  = !a_lit_full && a_has_match && !a_split;
  assign a_repeat      = a_match_here && (a_lit == 7'd0) && a_near;
  assign a_read        = a_valid && a_match_here && before_written(a_source[17:5], written_rows);
  assign a_done        = !a_lit_full && !a_split && a_rest_small;
  assign a_lit_here    = a_lit_full ? 6'd32 : a_lit[5:0];
  assign a_match_count = a_match_here ? (a_rest_size - a_lit[5:0]) : 6'd0;

  // chunk of B
  logic        b_valid;
  logic [5:0]  room;
  logic [6:0]  b_lit;
  logic [15:0] b_match;
  logic [5:0]  b_lit_here;
  logic [5:0]  b_match_room;
  logic [5:0]  b_match_fit;
  logic        b_same_chunk;
  logic        b_read;
  logic        b_want;
  logic        b_match_ok;
  logic [5:0]  b_match_here;
  logic        b_done;

  assign b_valid      = a_valid && a_done && (queue_count != '0);
  assign room         = 6'd32 - a_rest_size;
  assign b_lit        = queue_lit[0];
  assign b_match      = queue_match[0];
  assign b_lit_here   = (7'(room) < b_lit) ? room : b_lit[5:0];
  assign b_match_room = room - b_lit_here;
  assign b_match_fit  = (b_match < 16'(b_match_room)) ? b_match[5:0] : b_match_room;
  assign b_same_chunk = queue_near[0] && (a_rest_size >= queue_gap[0]);
  assign b_read       = before_written(queue_source[0][17:5], written_rows);
  assign b_want       = b_valid && (b_lit < 7'(room)) && (b_match != 16'd0) && !b_same_chunk;

  // Bank choice. A read whose bytes lie in one row may take that row as the
  // high or the low half of its pair, and both reads and the write look for
  // a choice in which no bank is used twice. A forced write always goes.
  logic [5:0]      a_need;
  logic            a_single;
  logic            b_single;
  logic [1:0]      a_option;
  logic [1:0]      b_option;
  logic [1:0][7:0] a_option_banks;
  logic [1:0][7:0] b_option_banks;
  logic [7:0]      write_mask;

  assign a_need   = a_repeat ? a_offset[5:0] : a_match_count;
  assign a_single = (7'(a_source[4:0]) + 7'(a_need) <= 7'd32);
  assign b_single = queue_single[0];

  assign a_option[0]       = 1'b1;
  assign a_option[1]       = a_read && a_single;
  assign a_option_banks[0] = a_read ? pair_banks(a_source[7:5]) : 8'd0;
  assign a_option_banks[1] = pair_banks(a_source[7:5] - 3'd1);
  assign b_option[0]       = 1'b1;
  assign b_option[1]       = b_read && b_single;
  assign b_option_banks[0] = b_read ? queue_banks[0][0] : 8'd0;
  assign b_option_banks[1] = queue_banks[0][1];
  assign write_mask        = write_ready ? (8'd1 << write_bank) : 8'd0;

  logic [1:0]      a_with_write;
  logic [1:0][1:0] both;
  logic [1:0][1:0] both_with_write;

  always_comb begin
    for (int a_index = 0; a_index < 2; a_index++) begin
      a_with_write[a_index] = a_option[a_index] && ((a_option_banks[a_index] & write_mask) == 8'd0);
      for (int b_index = 0; b_index < 2; b_index++) begin
        both[a_index][b_index] = a_option[a_index] && b_option[b_index]
                                 && ((a_option_banks[a_index] & b_option_banks[b_index]) == 8'd0);
        both_with_write[a_index][b_index] = both[a_index][b_index]
                                 && (((a_option_banks[a_index] | b_option_banks[b_index]) & write_mask) == 8'd0);
      end
    end
  end

  logic stall_conflict;
  logic write_base;
  logic a_pick;
  logic b_pick;

  always_comb begin
    stall_conflict = 1'b0;
    write_base     = 1'b0;
    b_match_ok     = 1'b0;
    a_pick         = 1'b0;
    b_pick         = 1'b0;
    if (write_ready && force_write) begin
      write_base     = 1'b1;
      stall_conflict = (a_with_write == 2'b00);
      a_pick         = !a_with_write[0];
      if (b_want && (both_with_write != '0)) begin
        b_match_ok = 1'b1;
        a_pick     = (both_with_write[0] == 2'b00);
        b_pick     = !both_with_write[a_pick][0];
      end
    end
    else if (b_want && (both_with_write != '0)) begin
      b_match_ok = 1'b1;
      write_base = write_ready;
      a_pick     = (both_with_write[0] == 2'b00);
      b_pick     = !both_with_write[a_pick][0];
    end
    else if (b_want && (both != '0)) begin
      b_match_ok = 1'b1;
      a_pick     = (both[0] == 2'b00);
      b_pick     = !both[a_pick][0];
    end
    else begin
      write_base = write_ready && (a_with_write != 2'b00);
      a_pick     = write_base && !a_with_write[0];
    end
  end

  logic [12:0] a_pair_row;
  logic [12:0] b_pair_row;

  assign a_pair_row   = a_source[17:5] - 13'(a_pick);
  assign b_pair_row   = queue_source[0][17:5] - 13'(b_pick);
  assign b_match_here = b_match_ok ? b_match_fit : 6'd0;
  assign b_done       = b_valid && (queue_length[0] <= 17'(room)) && ((b_match == 16'd0) || b_match_ok);

  // chunk size and row completion
  logic        write_go;
  logic [5:0]  size;
  logic [6:0]  row_fill;
  logic        completes;
  logic        stall_ring;
  logic        plan;

  assign write_go = write_base;

  always_comb begin
    if (a_split) begin
      size = a_lit[5:0];
    end
    else if (a_lit_full || !a_rest_small) begin
      size = 6'd32;
    end
    else begin
      size = a_rest_size + (b_valid ? (b_lit_here + b_match_here) : 6'd0);
    end
  end

  assign row_fill   = 7'(pos[4:0]) + 7'(size);
  assign completes  = (row_fill >= 7'd32);

  // A completed row reuses the ring slot of the row RING_ROWS before it. That
  // row must be written by the next cycle, so it is forced then when needed.
  // The test does not wait for the chunk size, which keeps it off the
  // planner's longest path, and it holds chunks that would not complete a
  // row only while the ring is full.
  logic [3:0] pending_after;
  logic [3:0] ready_after;
  logic       ready_next;

  assign pending_after = pending_rows - 4'(write_go);
  assign ready_after   = ready_rows + 4'(complete_pipe[3]) - 4'(write_go);
  assign ready_next    = (ready_after != 4'd0) || complete_pipe[2];
  assign stall_ring    = (pending_after > 4'(RING_ROWS)) || (pending_after == 4'(RING_ROWS) && !ready_next);
  assign plan       = running && a_valid && !stall_conflict && !stall_ring;

  // next head command
  logic        load_queue;
  logic [1:0]  queue_pop;
  logic        fill_load;

  always_comb begin
    queue_pop  = 2'd0;
    load_queue = 1'b0;
    if (plan && a_done) begin
      if (b_valid && b_done) begin
        queue_pop = (queue_count >= COUNT_BITS'(2)) ? 2'd2 : 2'd1;
      end
      else if (b_valid) begin
        queue_pop = 2'd1;
      end
    end
    else if (running && !a_valid && queue_count != '0) begin
      queue_pop  = 2'd1;
      load_queue = 1'b1;
    end
  end

  assign fill_load = running && !a_valid && (queue_count == '0) && inbox_empty && last_taken && !fill_taken;

  // Every next value of A and its flags are formed from registers alone, so
  // the chunk decision only drives the final select.
  logic [17:0] a_rest_less_32;
  logic [17:0] a_rest_less_lit;
  logic [17:0] a_source_on;
  logic [17:0] b_total;
  logic [17:0] b_source_on;
  logic [6:0]  b_lit_total;
  logic        b_lit_over;

  assign a_rest_less_32  = a_rest - 18'd32;
  assign a_rest_less_lit = a_rest - 18'(a_lit);
  assign a_source_on     = a_source + 18'(6'd32 - a_lit[5:0]);
  assign b_total         = 18'(queue_length[0]) + 18'(a_rest_size);
  assign b_source_on     = queue_skip[0] - 18'(a_rest_size);
  assign b_lit_total     = b_lit + 7'(a_rest_size);
  assign b_lit_over      = (b_lit > 7'(room));

  always_ff @(posedge clk) begin
    if (clear) begin
      a_valid <= 1'b0;
      a_fill  <= 1'b0;
    end
    else if (plan) begin
      if (a_lit_full) begin
        a_lit        <= a_lit - 7'd32;
        a_rest       <= a_rest_less_32;
        a_lit_full   <= (a_lit >= 7'd64);
        a_rest_small <= (a_rest <= 18'd64);
      end
      else if (a_split) begin
        a_lit        <= 7'd0;
        a_rest       <= a_rest_less_lit;
        a_lit_full   <= 1'b0;
        a_rest_small <= (a_rest <= 18'(a_lit) + 18'd32);
      end
      else if (!a_rest_small) begin
        a_lit        <= 7'd0;
        a_rest       <= a_rest_less_32;
        a_source     <= a_source_on;
        a_lit_full   <= 1'b0;
        a_rest_small <= (a_rest <= 18'd64);
      end
      else if (b_valid && !b_done) begin
        a_offset <= 17'(queue_offset[0]);
        a_fill   <= 1'b0;
        if (b_lit_over || b_match_ok) begin
          a_lit        <= b_lit_over ? b_lit_total - 7'd32 : 7'd0;
          a_rest       <= b_total - 18'd32;
          a_lit_full   <= (b_lit_total >= 7'd64);
          a_rest_small <= (queue_length[0] <= 17'(room) + 17'd32);
        end
        else begin
          a_lit        <= 7'd0;
          a_rest       <= 18'(queue_match[0]);
          a_lit_full   <= 1'b0;
          a_rest_small <= queue_match_short[0];
        end
        a_source <= b_match_ok ? b_source_on : queue_source[0];
      end
      else if (b_valid && queue_count >= COUNT_BITS'(2)) begin
        a_lit        <= queue_lit[1];
        a_rest       <= 18'(queue_length[1]);
        a_offset     <= 17'(queue_offset[1]);
        a_source     <= queue_source[1];
        a_lit_full   <= queue_lit_full[1];
        a_rest_small <= queue_short[1];
        a_fill       <= 1'b0;
      end
      else begin
        a_valid <= 1'b0;
        a_fill  <= 1'b0;
      end
    end
    else if (load_queue) begin
      a_valid      <= 1'b1;
      a_lit        <= queue_lit[0];
      a_rest       <= 18'(queue_length[0]);
      a_offset     <= 17'(queue_offset[0]);
      a_source     <= queue_source[0];
      a_lit_full   <= queue_lit_full[0];
      a_rest_small <= queue_short[0];
      a_fill       <= 1'b0;
    end
    else if (fill_load && pos[4:0] != 5'd0) begin
      a_valid      <= 1'b1;
      a_lit        <= 7'd0;
      a_rest       <= 18'(6'd32 - 6'(pos[4:0]));
      a_offset     <= 17'h10000;
      a_source     <= pos - 18'h10000;
      a_lit_full   <= 1'b0;
      a_rest_small <= 1'b1;
      a_fill       <= 1'b1;
    end
  end

  // queue update: shift out what the planner took, append the inbox
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= '0;
    end
    else begin
      queue_count <= queue_count - COUNT_BITS'(queue_pop) + (inbox_move ? COUNT_BITS'(inbox_valid[0] + inbox_valid[1]) : '0);
    end
  end

  localparam int ENTRY_BITS = 7 + 16 + 16 + 1 + 17 + 18 + 1 + 6 + 1 + 1 + 1 + 1 + 18 + 16;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [1:0][ENTRY_BITS-1:0]             inbox_entry;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_entry[entry] = {queue_lit[entry], queue_match[entry], queue_offset[entry], queue_last[entry],
                            queue_length[entry], queue_source[entry], queue_near[entry], queue_gap[entry],
                            queue_single[entry], queue_lit_full[entry], queue_short[entry],
                            queue_match_short[entry], queue_skip[entry], queue_banks[entry]};
    end
    for (int slot = 0; slot < 2; slot++) begin
      inbox_entry[slot] = {inbox_lit[slot], inbox_match[slot], inbox_offset[slot], inbox_last[slot],
                           inbox_length[slot], inbox_source[slot], inbox_near[slot], inbox_gap[slot],
                           inbox_single[slot], inbox_lit[slot] >= 7'd32, inbox_length[slot] <= 17'd32,
                           inbox_match[slot] <= 16'd32, inbox_source[slot] - 18'(inbox_lit[slot]) + 18'd32,
                           inbox_banks[slot]};
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [ENTRY_BITS-1:0] next_entry;
    logic                  load;
    int                    remaining;

    always_comb begin
      remaining  = int'(queue_count) - int'(queue_pop);
      load       = 1'b1;
      next_entry = queue_entry[entry];
      if (entry + int'(queue_pop) < int'(queue_count)) begin
        if (queue_pop == 2'd1) begin
          next_entry = queue_entry[(entry + 1 < QUEUE_DEPTH) ? entry + 1 : entry];
        end
        else if (queue_pop == 2'd2) begin
          next_entry = queue_entry[(entry + 2 < QUEUE_DEPTH) ? entry + 2 : entry];
        end
      end
      else if (inbox_move && entry == remaining) begin
        next_entry = inbox_entry[0];
      end
      else if (inbox_move && entry == remaining + 1) begin
        next_entry = inbox_entry[1];
      end
      else begin
        load = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        {queue_lit[entry], queue_match[entry], queue_offset[entry], queue_last[entry],
         queue_length[entry], queue_source[entry], queue_near[entry], queue_gap[entry],
         queue_single[entry], queue_lit_full[entry], queue_short[entry],
         queue_match_short[entry], queue_skip[entry], queue_banks[entry]} <= next_entry;
      end
    end
  end

  // run, end and merge bookkeeping
  always_ff @(posedge clk) begin
    if (rst || dec_abort) begin
      running    <= 1'b0;
      last_taken <= 1'b0;
      fill_taken <= 1'b0;
      copy_done  <= 1'b0;
    end
    else if (dec_start) begin
      running    <= 1'b1;
      last_taken <= 1'b0;
      fill_taken <= 1'b0;
      copy_done  <= 1'b0;
    end
    else begin
      copy_done <= 1'b0;
      if (take != 2'd0 && ((take == 2'd1 && cmd_last[0]) || (take == 2'd2 && (cmd_last[0] || cmd_last[1])))) begin
        last_taken <= 1'b1;
      end
      if (fill_load) begin
        fill_taken <= 1'b1;
      end
      if (running && fill_taken && !a_valid && pending_rows == 4'd0 && !write_done_wait) begin
        running   <= 1'b0;
        copy_done <= 1'b1;
      end
    end
  end

  // rows: planned complete, ready in the ring, written
  always_ff @(posedge clk) begin
    if (clear) begin
      pos             <= '0;
      last_plan_valid <= 1'b0;
      last_plan_pos   <= '0;
      written_rows    <= '0;
      pending_rows    <= '0;
      ready_rows      <= '0;
      complete_pipe   <= '0;
      write_done_wait <= 1'b0;
    end
    else begin
      if (plan) begin
        pos <= pos + 18'(size);
      end
      last_plan_valid <= plan;
      last_plan_pos   <= pos;
      if (write_go) begin
        written_rows <= written_rows + 13'd1;
      end
      pending_rows    <= pending_rows - 4'(write_go) + 4'(plan && completes);
      ready_rows      <= ready_after;
      complete_pipe   <= {complete_pipe[2:0], plan && completes};
      write_done_wait <= write_go;
    end
  end

  // plan register and window requests
  always_ff @(posedge clk) begin
    if (clear) begin
      plan_valid <= 1'b0;
      win_rd_en  <= 2'b00;
      win_wr_en  <= 1'b0;
    end
    else begin
      plan_valid <= plan;
      win_rd_en  <= {plan && b_match_ok && b_read, plan && a_read};
      win_wr_en  <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    plan_fill         <= a_fill;
    plan_pos          <= pos;
    plan_prev_pos     <= last_plan_valid ? last_plan_pos : pos;
    plan_written_rows <= written_rows;
    plan_size         <= size;
    plan_lit_a        <= a_lit_here;
    plan_match_a      <= a_match_count;
    plan_lit_b        <= b_valid ? b_lit_here : 6'd0;
    plan_offset_a     <= a_offset;
    plan_offset_b     <= queue_offset[0];
    plan_row_a        <= a_pair_row;
    plan_row_b        <= b_pair_row;
    plan_repeat       <= a_repeat;
    plan_complete     <= completes;
    win_rd_row[0]     <= a_pair_row[10:0];
    win_rd_row[1]     <= b_pair_row[10:0];
    win_wr_row        <= written_rows[10:0];
  end

  assign write_slot   = written_rows[SLOT_BITS-1:0];
  assign write_direct = (ready_rows == 4'd0);

endmodule

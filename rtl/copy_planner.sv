// Command intake and chunk planner of the copy engine. Raw commands are taken
// from the parser into an inbox, then given absolute positions on their way
// into the queue, or straight into the head when the queue is empty. When the
// queue is full they wait in an intake queue, where port 0 reads the source
// bytes of short matches into a source store. Each cycle the planner cuts one
// output chunk of up to 32 bytes from the rest of the head command (A) and,
// where it fits, the next one (B). Each match takes its bytes from the source
// store, its row pair from the read-ahead buffer, from A's read when B lies
// inside it, or from a read of its own, and the reads, read-aheads on idle
// ports and the write of one finished row never use a bank twice. It also
// plans the final partial-row merge, a copy from 65,536 bytes back that is not
// output.
module copy_planner #(
  parameter int RING_ROWS = 4,
  parameter int QUEUE_DEPTH = 4,
  parameter int INTAKE_DEPTH = 16,
  parameter int AHEAD_ENTRIES = 4,
  parameter int STORE_ENTRIES = 16,
  parameter int STORE_BITS = $clog2(STORE_ENTRIES)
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
  output logic [5:0]        lit_pop,

  output logic              plan_valid,
  output logic              plan_fill,
  output logic [17:0]       plan_pos,
  output logic [12:0]       plan_prev_row,
  output logic [5:0]        plan_size,
  output logic [5:0]        plan_lit_a,
  output logic [5:0]        plan_match_a,
  output logic [5:0]        plan_lit_b,
  output logic [4:0]        plan_offset_a,
  output logic [4:0]        plan_offset_b,
  output logic [1:0][17:0]  plan_start,
  output logic [1:0][5:0]   plan_sram_end,
  output logic [1:0][5:0]   plan_forward_end,
  output logic [12:0]       plan_row_a,
  output logic [12:0]       plan_row_b,
  output logic              plan_share,
  output logic [1:0][AHEAD_ENTRIES-1:0] plan_ahead,
  output logic [1:0][AHEAD_ENTRIES-1:0] plan_read_ahead,
  output logic [1:0]        plan_store,
  output logic [1:0][STORE_BITS-1:0] plan_store_entry,
  output logic              plan_store_load,
  output logic [STORE_BITS-1:0] plan_store_load_entry,
  output logic [5:0]        plan_store_shift,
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
  localparam int INTAKE_BITS = $clog2(INTAKE_DEPTH + 1);

  // run state
  logic        running;
  logic        last_taken;
  logic        fill_taken;
  logic        clear;

  assign clear = rst | dec_abort | dec_start;

  // a command after A, with its positions and the planner's tests prepared
  typedef struct packed {
    logic [6:0]      lit;
    logic [15:0]     match;
    logic [15:0]     offset;
    logic [16:0]     length;
    logic [17:0]     source;
    logic            offset_small;
    logic [5:0]      gap;
    logic            single;
    logic            lit_full;
    logic            length_small;
    logic            match_small;
    logic [1:0][7:0] banks;
    logic            store_fit;
    logic            stored;
    logic [STORE_BITS-1:0] store_entry;
    logic [AHEAD_ENTRIES-1:0] ahead;
  } command_t;

  // inbox of raw commands
  logic [1:0]        inbox_valid;
  logic [1:0][6:0]   inbox_lit;
  logic [1:0][15:0]  inbox_match;
  logic [1:0][15:0]  inbox_offset;

  // command queue, entry 0 is the command after A
  logic [COUNT_BITS-1:0]          queue_count;
  command_t [QUEUE_DEPTH-1:0]     queue;

  // The queue room is registered, so that cmd_pop depends on flip-flops and
  // cmd_count alone.
  logic                           room_one;
  logic                           room_two;

  // Intake queue between the inbox and the command queue. Its commands carry
  // everything but their entry masks, which the two at its head compare anew
  // every cycle.
  localparam int INTAKE_WIDTH = $bits(command_t) - AHEAD_ENTRIES;

  logic [INTAKE_BITS-1:0]                    intake_count;
  logic [INTAKE_DEPTH-1:0][INTAKE_WIDTH-1:0] intake;
  logic [INTAKE_DEPTH-1:0]                   store_ready;

  logic [17:0]                    intake_pos;

  // head command A
  logic        a_valid;
  logic [6:0]  a_lit;
  logic [17:0] a_rest;
  logic [16:0] a_offset;
  logic [17:0] a_source;
  logic        a_fill;
  logic        a_lit_full;
  logic        a_rest_small;
  logic        a_stored;
  logic [STORE_BITS-1:0] a_store_entry;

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

  function automatic logic [5:0] clamp_window(input logic [17:0] distance);
    if (distance[17]) begin
      clamp_window = 6'd0;
    end
    else if (distance >= 18'd32) begin
      clamp_window = 6'd32;
    end
    else begin
      clamp_window = distance[5:0];
    end
  endfunction

  // Entries whose pair holds a command's rows: its source row as the first
  // row, or as the second when its first 32 match bytes lie in that row and
  // it does not repeat bytes of its own chunk.
  function automatic logic [AHEAD_ENTRIES-1:0] holding(input logic [12:0] row, input logic high_ok,
                                                        input logic [AHEAD_ENTRIES-1:0][12:0] tags);
    for (int entry = 0; entry < AHEAD_ENTRIES; entry++) begin
      holding[entry] = (row == tags[entry]) || (high_ok && row == tags[entry] + 13'd1);
    end
  endfunction

  function automatic logic before_written(input logic [12:0] row, input logic [12:0] written);
    before_written = (13'(row - written) >= 13'h1000);
  endfunction

  // A row 1 to 2,046 rows behind the next row to write is written and stays
  // in the SRAM for one more cycle with the row before it. Positions wrap at
  // 256 KB, so a command behind a long match can name a row far ahead that
  // before_written would take as written.
  function automatic logic recent_row(input logic [12:0] row, input logic [12:0] written);
    recent_row = (13'(written - row - 13'd1) < 13'd2046);
  endfunction

  // intake
  logic        inbox_move;
  logic        inbox_empty;
  logic [1:0]  inbox_size;
  logic [1:0]  take;

  assign inbox_empty = (inbox_valid == 2'b00);
  assign inbox_size  = 2'(inbox_valid[0]) + 2'(inbox_valid[1]);

  // The command queue takes up to two commands a cycle, first from the
  // intake queue and then from the inbox. The inbox moves only as a whole,
  // and what the command queue leaves of it goes to the intake queue. All of
  // this depends on registers alone.
  logic [1:0]             queue_room;
  logic [1:0]             from_intake;
  logic [1:0]             from_inbox;
  logic [1:0]             to_intake;
  logic [1:0]             move_size;
  logic                   queue_move;

  always_comb begin
    queue_room  = room_two ? 2'd2 : (room_one ? 2'd1 : 2'd0);
    from_intake = (32'(intake_count) < 32'(queue_room)) ? 2'(intake_count) : queue_room;
    from_inbox  = (queue_room - from_intake < inbox_size) ? queue_room - from_intake : inbox_size;
    to_intake   = inbox_size - from_inbox;
    inbox_move  = !inbox_empty
                  && (32'(intake_count) - 32'(from_intake) + 32'(to_intake) <= 32'(INTAKE_DEPTH));
    move_size   = from_intake + (inbox_move ? from_inbox : 2'd0);
    queue_move  = (move_size != 2'd0);
  end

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
      inbox_lit    <= cmd_lit_len;
      inbox_match  <= cmd_match_len;
      inbox_offset <= cmd_offset;
    end
  end

  // read-ahead entries, and the commands with the entries loaded this cycle
  logic [AHEAD_ENTRIES-1:0]        ahead_valid;
  logic [AHEAD_ENTRIES-1:0][12:0]  ahead_row;
  logic [AHEAD_ENTRIES-1:0][12:0]  ahead_stored;
  command_t [QUEUE_DEPTH-1:0]      queue_marked;

  // positions and tests of the inbox commands
  command_t [1:0]   inbox_command;
  logic [1:0][17:0] inbox_start;
  logic [17:0]      inbox_end;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      inbox_command[slot].lit    = inbox_lit[slot];
      inbox_command[slot].match  = inbox_match[slot];
      inbox_command[slot].offset = inbox_offset[slot];
      inbox_command[slot].length = 17'(inbox_lit[slot]) + 17'(inbox_match[slot]);
    end
    inbox_start[0] = intake_pos;
    inbox_start[1] = intake_pos + 18'(inbox_command[0].length);
    inbox_end      = inbox_start[1] + (inbox_valid[1] ? 18'(inbox_command[1].length) : 18'd0);
    for (int slot = 0; slot < 2; slot++) begin
      logic [5:0] match_cap;
      inbox_command[slot].source = inbox_start[slot] + 18'(inbox_lit[slot]) - 18'(inbox_offset[slot]);
      inbox_command[slot].offset_small = (inbox_offset[slot] < 16'd32);
      if (inbox_command[slot].length >= 17'(inbox_offset[slot])) begin
        inbox_command[slot].gap = 6'd0;
      end
      else begin
        inbox_command[slot].gap = 6'(inbox_offset[slot][5:0] - inbox_command[slot].length[5:0] + 6'd1);
      end
      match_cap = (inbox_match[slot] > 16'd32) ? 6'd32 : inbox_match[slot][5:0];
      inbox_command[slot].single       = (7'(inbox_command[slot].source[4:0]) + 7'(match_cap) <= 7'd32);
      inbox_command[slot].lit_full     = (inbox_lit[slot] >= 7'd32);
      inbox_command[slot].length_small = (inbox_command[slot].length <= 17'd32);
      inbox_command[slot].match_small  = (inbox_match[slot] <= 16'd32);
      inbox_command[slot].banks[0]     = pair_banks(inbox_command[slot].source[7:5]);
      inbox_command[slot].banks[1]     = pair_banks(inbox_command[slot].source[7:5] - 3'd1);
      inbox_command[slot].store_fit    = (inbox_match[slot] != 16'd0) && (inbox_match[slot] <= 16'd8)
                                         && !inbox_command[slot].offset_small;
      inbox_command[slot].stored       = 1'b0;
      inbox_command[slot].store_entry  = '0;
      inbox_command[slot].ahead        = holding(inbox_command[slot].source[17:5],
                                                 inbox_command[slot].single && !inbox_command[slot].offset_small, ahead_row);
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

  // intake queue: shift and append
  command_t [INTAKE_DEPTH-1:0] intake_command;

  always_comb begin
    for (int slot = 0; slot < INTAKE_DEPTH; slot++) begin
      intake_command[slot] = command_t'({intake[slot], AHEAD_ENTRIES'(0)});
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      intake_count <= '0;
    end
    else begin
      intake_count <= INTAKE_BITS'(32'(intake_count) - 32'(from_intake) + (inbox_move ? 32'(to_intake) : 0));
    end
  end

  // A command is a store candidate once it fits the store, holds no entry
  // and the row after its source is written. The test is registered, so a
  // command that has just come in waits a cycle for it. The command given an
  // entry in this cycle takes the entry's number with it as it shifts.
  //
  // The row test is modular, and a command behind long matches can lie a
  // whole 256 KB lap ahead of the output. A candidate therefore needs every
  // command ahead of it to have less than 4,096 bytes left, which keeps its
  // source less than 82 KB ahead of the output with 20 commands ahead.
  logic [INTAKE_DEPTH-1:0]                   long_before;
  logic [INTAKE_DEPTH-1:0]                   store_take;
  logic [STORE_BITS-1:0]                     store_free_entry;
  logic [INTAKE_DEPTH-1:0][INTAKE_WIDTH-1:0] intake_marked;
  logic [INTAKE_DEPTH-1:0]                   store_ready_next;

  always_comb begin
    long_before[0] = a_valid && (a_rest >= 18'd4096);
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (COUNT_BITS'(slot) < queue_count && queue[slot].length >= 17'd4096) begin
        long_before[0] = 1'b1;
      end
    end
    for (int slot = 1; slot < INTAKE_DEPTH; slot++) begin
      long_before[slot] = long_before[slot - 1] || (intake_command[slot - 1].length >= 17'd4096);
    end
  end

  always_comb begin
    for (int slot = 0; slot < INTAKE_DEPTH; slot++) begin
      command_t marked;
      marked = intake_command[slot];
      if (store_take[slot]) begin
        marked.stored      = 1'b1;
        marked.store_entry = store_free_entry;
      end
      intake_marked[slot]    = marked[$bits(command_t)-1:AHEAD_ENTRIES];
      store_ready_next[slot] = intake_command[slot].store_fit && !intake_command[slot].stored && !store_take[slot]
                               && !long_before[slot]
                               && recent_row(intake_command[slot].source[17:5] + 13'd1, written_rows);
    end
  end

  for (genvar slot = 0; slot < INTAKE_DEPTH; slot++) begin : g_intake
    localparam int NEXT = (slot + 1 < INTAKE_DEPTH) ? slot + 1 : slot;
    localparam int AFTER = (slot + 2 < INTAKE_DEPTH) ? slot + 2 : slot;

    always_ff @(posedge clk) begin
      if (slot + int'(from_intake) < int'(intake_count)) begin
        store_ready[slot] <= (from_intake == 2'd0) ? store_ready_next[slot]
                             : (from_intake == 2'd1) ? store_ready_next[NEXT] : store_ready_next[AFTER];
      end
      else begin
        store_ready[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot + int'(from_intake) < int'(intake_count)) begin
        intake[slot] <= (from_intake == 2'd0) ? intake_marked[slot]
                        : (from_intake == 2'd1) ? intake_marked[NEXT] : intake_marked[AFTER];
      end
      else if (inbox_move && slot == int'(intake_count) - int'(from_intake)) begin
        intake[slot] <= inbox_command[from_inbox[0]][$bits(command_t)-1:AHEAD_ENTRIES];
      end
      else if (inbox_move && slot == int'(intake_count) - int'(from_intake) + 1) begin
        intake[slot] <= inbox_command[1][$bits(command_t)-1:AHEAD_ENTRIES];
      end
    end
  end

  // The next two commands for the command queue or A. Only these can move
  // in this cycle, so only their entry masks are compared.
  command_t [1:0] intake_head;
  command_t [1:0] incoming;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      intake_head[slot]       = intake_command[slot];
      intake_head[slot].ahead = holding(intake_command[slot].source[17:5],
                                        intake_command[slot].single && !intake_command[slot].offset_small,
                                        ahead_row);
    end
    incoming[0] = (intake_count != '0) ? intake_head[0] : inbox_command[0];
    if (intake_count >= INTAKE_BITS'(2)) begin
      incoming[1] = intake_head[1];
    end
    else if (intake_count == INTAKE_BITS'(1)) begin
      incoming[1] = inbox_command[0];
    end
    else begin
      incoming[1] = inbox_command[1];
    end
  end

  // Commands after A in order: the queue, then the intake queue and the inbox
  // as they move. A takes its next command from them, so a command can reach
  // A straight from the inbox when both queues are empty.
  logic [COUNT_BITS:0] waiting;
  command_t            first;
  command_t            second;

  assign waiting = (COUNT_BITS + 1)'(queue_count) + (COUNT_BITS + 1)'(move_size);
  assign first   = (queue_count != '0) ? queue_marked[0] : incoming[0];

  always_comb begin
    if (queue_count >= COUNT_BITS'(2)) begin
      second = queue_marked[1];
    end
    else if (queue_count == COUNT_BITS'(1)) begin
      second = incoming[0];
    end
    else begin
      second = incoming[1];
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
  logic        a_reach;
  logic        a_match_here;
  logic        a_repeat;
  logic        a_read;
  logic        a_done;
  logic [5:0]  a_lit_here;
  logic [5:0]  a_match_count;

  assign a_rest_size   = a_rest_small ? a_rest[5:0] : 6'd32;
  assign a_has_match   = (a_rest != 18'(a_lit));
  assign a_near        = (a_offset < 17'd32);
  assign a_reach       = a_has_match && a_near && (a_rest_size > a_offset[5:0]);
  assign a_match_here  = !a_lit_full && a_has_match;
  assign a_repeat      = a_match_here && (a_lit == 7'd0) && a_near;
  assign a_read        = a_valid && a_match_here && !a_stored && before_written(a_source[17:5], written_rows);
  assign a_done        = !a_lit_full && a_rest_small;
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
  logic        b_repeat_ok;
  logic        b_read;
  logic        b_want;
  logic        b_match_ok;
  logic        b_done;

  assign b_valid      = a_valid && a_done && (queue_count != '0);
  assign room         = 6'd32 - a_rest_size;
  assign b_lit        = queue[0].lit;
  assign b_match      = queue[0].match;
  assign b_lit_here   = (7'(room) < b_lit) ? room : b_lit[5:0];
  assign b_match_room = room - b_lit_here;
  assign b_match_fit  = (b_match < 16'(b_match_room)) ? b_match[5:0] : b_match_room;
  assign b_same_chunk = queue[0].offset_small && (a_rest_size >= queue[0].gap);
  assign b_read       = !queue[0].stored && before_written(queue[0].source[17:5], written_rows);
  assign b_want       = b_valid && (b_lit < 7'(room)) && (b_match != 16'd0) && (!b_same_chunk || b_repeat_ok);

  // B may repeat bytes of its own chunk unless they include bytes that A
  // repeats at another offset, which would need a second repeat stage.
  assign b_repeat_ok  = !a_reach || (a_offset[4:0] == queue[0].offset[4:0]);

  // Bank choice. A match takes its pair from the read-ahead buffer, from A's
  // read when B's rows lie in it, or from a read of its own, which may take a
  // single row as the high or the low half of its pair. Both reads and the
  // write look for a choice in which no bank is used twice. A forced write
  // always goes.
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

  // B's bytes in this chunk end at its window's last byte at the latest
  logic [17:0] b_window_start;
  logic [12:0] b_window_tail_row;
  logic [12:0] a_row;
  logic [12:0] b_row;
  logic [1:0]  share;

  assign b_window_start    = pos - 18'(queue[0].offset);
  assign b_window_tail_row = b_window_start[17:5] + 13'(b_window_start[4:0] != 5'd0);
  assign b_single          = queue[0].single || (b_window_tail_row == queue[0].source[17:5]);
  assign a_row             = a_source[17:5];
  assign b_row             = queue[0].source[17:5];

  // Read-ahead buffer hits. An entry is named only in the mask of the
  // command it was read for, so no tag is compared here.
  logic [AHEAD_ENTRIES-1:0]        a_mask;
  logic [AHEAD_ENTRIES-1:0]        a_mask_second;
  logic [AHEAD_ENTRIES-1:0]        a_mask_marked;
  logic [AHEAD_ENTRIES-1:0]        a_second_marked;
  logic [AHEAD_ENTRIES-1:0]        a_entry;
  logic [AHEAD_ENTRIES-1:0]        b_entry;
  logic [12:0]                     a_entry_row;
  logic [12:0]                     b_entry_row;
  logic        a_ahead;
  logic        b_ahead;
  logic        a_fetch;
  logic        b_fetch;

  logic [AHEAD_ENTRIES-1:0]        a_holds;
  logic [AHEAD_ENTRIES-1:0]        b_holds;

  assign a_holds = (a_mask_marked | (a_single ? a_second_marked : '0)) & ahead_valid;
  assign b_holds = queue_marked[0].ahead & ahead_valid;
  assign a_entry = a_holds & ~(a_holds - AHEAD_ENTRIES'(1));
  assign b_entry = b_holds & ~(b_holds - AHEAD_ENTRIES'(1));
  assign a_ahead = a_read && (a_holds != '0);
  assign b_ahead = b_read && (b_holds != '0);
  assign a_fetch = a_read && !a_ahead;

  // A's and B's rows against the tags: same row, next row, and the row as
  // second row of a pair
  logic [2:0][AHEAD_ENTRIES-1:0] a_moved;
  logic [2:0][AHEAD_ENTRIES-1:0] b_moved;

  always_comb begin
    for (int entry = 0; entry < AHEAD_ENTRIES; entry++) begin
      a_moved[0][entry] = (a_row == ahead_row[entry]);
      a_moved[1][entry] = (a_row + 13'd1 == ahead_row[entry]);
      a_moved[2][entry] = (a_row == ahead_row[entry] + 13'd1);
      b_moved[0][entry] = (b_row == ahead_row[entry]);
      b_moved[1][entry] = (b_row + 13'd1 == ahead_row[entry]);
      b_moved[2][entry] = (b_row == ahead_row[entry] + 13'd1);
    end
  end

  always_comb begin
    a_entry_row = '0;
    b_entry_row = '0;
    for (int entry = 0; entry < AHEAD_ENTRIES; entry++) begin
      a_entry_row = a_entry_row | ({13{a_entry[entry]}} & ahead_row[entry]);
      b_entry_row = b_entry_row | ({13{b_entry[entry]}} & ahead_row[entry]);
    end
  end
  assign b_fetch = b_read && !b_ahead;

  // B shares A's pair when its rows lie inside it
  assign share[0] = a_fetch && b_fetch && ((b_row == a_row) || (b_row == a_row + 13'd1 && b_single));
  assign share[1] = a_option[1] && b_fetch && ((b_row + 13'd1 == a_row) || (b_row == a_row && b_single));

  assign a_option[0]       = 1'b1;
  assign a_option[1]       = a_fetch && a_single;
  assign a_option_banks[0] = a_fetch ? pair_banks(a_source[7:5]) : 8'd0;
  assign a_option_banks[1] = pair_banks(a_source[7:5] - 3'd1);
  assign b_option[0]       = 1'b1;
  assign b_option[1]       = b_fetch && b_single;
  assign b_option_banks[0] = b_fetch ? queue[0].banks[0] : 8'd0;
  assign b_option_banks[1] = queue[0].banks[1];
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

  logic [1:0] b_fits;
  logic [1:0] b_fits_with_write;

  always_comb begin
    for (int a_index = 0; a_index < 2; a_index++) begin
      b_fits[a_index]            = (both[a_index] != 2'b00) || share[a_index];
      b_fits_with_write[a_index] = (both_with_write[a_index] != 2'b00) || (share[a_index] && a_with_write[a_index]);
    end
  end

  logic stall_conflict;
  logic write_base;
  logic a_pick;
  logic b_pick;
  logic b_share;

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
      if (b_want && (b_fits_with_write != 2'b00)) begin
        b_match_ok = 1'b1;
        a_pick     = !b_fits_with_write[0];
        b_pick     = !both_with_write[a_pick][0];
      end
    end
    else if (b_want && (b_fits_with_write != 2'b00)) begin
      b_match_ok = 1'b1;
      write_base = write_ready;
      a_pick     = !b_fits_with_write[0];
      b_pick     = !both_with_write[a_pick][0];
    end
    else if (b_want && (b_fits != 2'b00)) begin
      b_match_ok = 1'b1;
      a_pick     = !b_fits[0];
      b_pick     = !both[a_pick][0];
    end
    else begin
      write_base = write_ready && (a_with_write != 2'b00);
      a_pick     = write_base && !a_with_write[0];
    end
  end

  assign b_share = share[a_pick];

  logic [12:0] a_pair_row;
  logic [12:0] b_pair_row;

  assign a_pair_row   = a_ahead ? a_entry_row : a_source[17:5] - 13'(a_pick);
  assign b_pair_row   = b_ahead ? b_entry_row : b_share ? a_pair_row : queue[0].source[17:5] - 13'(b_pick);

  // Read-ahead. Each port without a read for the chunk may read ahead the
  // pair of a queued command after the chunk whose mask is empty. The bank
  // tests take both pairs of A and of B, which keeps them off the bank choice.
  logic [7:0] ahead_busy;
  logic [7:0] port0_busy;
  logic [7:0] port1_busy;

  assign ahead_busy = (a_option_banks[0] | (a_option[1] ? a_option_banks[1] : 8'd0)) | write_mask;
  assign port0_busy = ahead_busy | ((b_want && b_fetch) ? (queue[0].banks[0] | queue[0].banks[1]) : 8'd0);

  // The row test is modular here too, so a queued command behind long matches
  // can name a row a lap ahead that before_written takes as written. A
  // read-ahead therefore waits until A and every command ahead of it have less
  // than 4,096 bytes left, which keeps its source less than 16 KB ahead of the
  // output.
  logic [QUEUE_DEPTH-1:0] candidate;
  logic [QUEUE_DEPTH-1:0] queue_long_before;

  always_comb begin
    queue_long_before[0] = a_valid && (a_rest >= 18'd4096);
    for (int slot = 1; slot < QUEUE_DEPTH; slot++) begin
      queue_long_before[slot] = queue_long_before[slot - 1] || (queue[slot - 1].length >= 17'd4096);
    end
  end

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      candidate[slot] = (COUNT_BITS'(slot) < queue_count) && !(slot == 0 && a_done)
                        && (queue[slot].match != 16'd0) && !queue[slot].stored
                        && ((queue_marked[slot].ahead & ahead_valid) == '0)
                        && !queue_long_before[slot]
                        && before_written(queue[slot].source[17:5] + 13'd1, written_rows);
    end
  end

  // Free entries: named by no mask that a plan may still use, so that a load
  // never needs to clear a mask bit. The masks that A takes when its source
  // moves on count as well.
  logic [AHEAD_ENTRIES-1:0] entry_held;
  logic [AHEAD_ENTRIES-1:0] entry_free;

  always_comb begin
    entry_held = '0;
    if (a_valid && !a_done) begin
      entry_held = a_mask_marked | a_second_marked;
    end
    if (a_valid && !a_lit_full && !a_rest_small) begin
      entry_held = entry_held | a_moved[0] | a_moved[1] | a_moved[2];
    end
    if (b_valid) begin
      entry_held = entry_held | b_moved[0] | b_moved[1] | b_moved[2];
    end
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (COUNT_BITS'(slot) < queue_count) begin
        entry_held = entry_held | queue_marked[slot].ahead;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (INTAKE_BITS'(slot) < intake_count) begin
        entry_held = entry_held | intake_head[slot].ahead;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (inbox_valid[slot]) begin
        entry_held = entry_held | inbox_command[slot].ahead;
      end
    end
    entry_free = ~entry_held;
  end

  // port 0: first candidate clear of the chunk's pairs, lowest free entry
  logic                     port0_want;
  logic [QUEUE_DEPTH-1:0]   port0_slot;
  logic [7:0]               port0_banks;
  logic [12:0]              port0_row;
  logic [AHEAD_ENTRIES-1:0] port0_entry;

  always_comb begin
    port0_want  = 1'b0;
    port0_slot  = '0;
    port0_banks = 8'd0;
    port0_row   = '0;
    for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
      if (candidate[slot] && (queue[slot].banks[0] & port0_busy) == 8'd0) begin
        port0_want  = 1'b1;
        port0_slot  = QUEUE_DEPTH'(1) << slot;
        port0_banks = queue[slot].banks[0];
        port0_row   = queue[slot].source[17:5];
      end
      else if (candidate[slot] && queue[slot].single && (queue[slot].banks[1] & port0_busy) == 8'd0) begin
        port0_want  = 1'b1;
        port0_slot  = QUEUE_DEPTH'(1) << slot;
        port0_banks = queue[slot].banks[1];
        port0_row   = queue[slot].source[17:5] - 13'd1;
      end
    end
    port0_entry = '0;
    for (int entry = AHEAD_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        port0_entry = AHEAD_ENTRIES'(1) << entry;
      end
    end
    port0_want = port0_want && !a_fetch && (port0_entry != '0);
  end

  // port 1: first other candidate clear of port 0's pair, next free entry
  logic                     port1_want;
  logic [QUEUE_DEPTH-1:0]   port1_slot;
  logic [12:0]              port1_row;
  logic [AHEAD_ENTRIES-1:0] port1_entry;

  assign port1_busy = ahead_busy | (port0_want ? port0_banks : 8'd0);

  always_comb begin
    port1_want  = 1'b0;
    port1_slot  = '0;
    port1_row   = '0;
    for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
      if (candidate[slot] && !(port0_want && port0_slot[slot])) begin
        if ((queue[slot].banks[0] & port1_busy) == 8'd0) begin
          port1_want  = 1'b1;
          port1_slot  = QUEUE_DEPTH'(1) << slot;
          port1_row   = queue[slot].source[17:5];
        end
        else if (queue[slot].single && (queue[slot].banks[1] & port1_busy) == 8'd0) begin
          port1_want  = 1'b1;
          port1_slot  = QUEUE_DEPTH'(1) << slot;
          port1_row   = queue[slot].source[17:5] - 13'd1;
        end
      end
    end
    port1_entry = '0;
    for (int entry = AHEAD_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry] && !(port0_want && port0_entry[entry])) begin
        port1_entry = AHEAD_ENTRIES'(1) << entry;
      end
    end
    port1_want = port1_want && (port1_entry != '0);
  end

  logic ahead_go;
  logic port0_go;
  logic port1_go;

  assign port0_go = plan && !a_fill && port0_want;
  // Port 1 reads ahead only when B wants no read of its own, so that the
  // enable does not wait for B's bank choice.
  assign port1_go = plan && !a_fill && port1_want && !(b_match_ok && b_fetch && !b_share);
  assign ahead_go = port0_go || port1_go;

  // Source store. Port 0 reads a pair for the first candidate of the intake
  // queue when A reads nothing and no queued command can be read ahead: the
  // low pair, or the high pair when the match lies in row s alone and the
  // low pair is not free. It also waits while port 1 has a candidate, so
  // that port 1's choice does not depend on the store's. A command that moves
  // to the command queue in this cycle is left out, which keeps the entry
  // number off the queue's load path.
  logic [STORE_ENTRIES-1:0] store_busy;
  logic [INTAKE_DEPTH-1:0]  store_low;
  logic [INTAKE_DEPTH-1:0]  store_candidate;
  logic [INTAKE_DEPTH-1:0]  store_first;
  logic                     store_want;
  logic                     store_go;
  logic [12:0]              store_row;
  logic [5:0]               store_shift;

  always_comb begin
    for (int slot = 0; slot < INTAKE_DEPTH; slot++) begin
      store_low[slot]       = ((intake_command[slot].banks[0] & port0_busy) == 8'd0);
      store_candidate[slot] = store_ready[slot] && (slot >= int'(from_intake))
                              && (store_low[slot] || (intake_command[slot].single
                                                      && (intake_command[slot].banks[1] & port0_busy) == 8'd0));
    end
    store_first = store_candidate & ~(store_candidate - INTAKE_DEPTH'(1));
    store_row   = '0;
    store_shift = '0;
    for (int slot = 0; slot < INTAKE_DEPTH; slot++) begin
      if (store_first[slot]) begin
        store_row   = store_row | (intake_command[slot].source[17:5] - 13'(!store_low[slot]));
        store_shift = store_shift | {!store_low[slot], intake_command[slot].source[4:0]};
      end
    end
    store_free_entry = '0;
    for (int entry = STORE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!store_busy[entry]) begin
        store_free_entry = STORE_BITS'(entry);
      end
    end
    store_want = (store_candidate != '0) && (store_busy != '1);
  end

  assign store_go   = plan && !a_fill && !a_fetch && !port0_want && !port1_want && store_want;
  assign store_take = store_go ? store_first : '0;

  // An entry is busy from the plan that reads it until the plan that
  // completes its command's match.
  logic [STORE_ENTRIES-1:0] store_release;

  always_comb begin
    for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
      store_release[entry] = plan && ((a_valid && a_stored && a_done && a_store_entry == STORE_BITS'(entry))
                                      || (b_done && queue[0].stored && queue[0].store_entry == STORE_BITS'(entry)));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      store_busy <= '0;
    end
    else begin
      for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
        if (store_go && store_free_entry == STORE_BITS'(entry)) begin
          store_busy[entry] <= 1'b1;
        end
        else if (store_release[entry]) begin
          store_busy[entry] <= 1'b0;
        end
      end
    end
  end

  // An entry read ahead is marked in the masks one cycle later, after the
  // queue has moved on, which keeps the mark off the plan path: in its own
  // command's mask, and in those of A and the queued commands whose rows
  // the new pair holds. A plan in that cycle already sees the marks.
  logic [1:0]                          mark_valid;
  logic [1:0][QUEUE_DEPTH-1:0]         mark_slot;
  logic [1:0][AHEAD_ENTRIES-1:0]       mark_entry;
  logic [1:0][12:0]                    mark_row;
  logic [1:0]                          mark_used;

  always_comb begin
    a_mask_marked = a_mask;
    a_second_marked = a_mask_second;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_marked[slot] = queue[slot];
    end
    for (int port = 0; port < 2; port++) begin
      if (mark_valid[port] && ((mark_used == 2'd2 && mark_slot[port][1]) || a_row == mark_row[port])) begin
        a_mask_marked = a_mask_marked | mark_entry[port];
      end
      if (mark_valid[port] && a_row == mark_row[port] + 13'd1) begin
        a_second_marked = a_second_marked | mark_entry[port];
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        logic own;
        logic holds;
        own   = slot + int'(mark_used) < QUEUE_DEPTH && mark_slot[port][slot + int'(mark_used)];
        holds = (queue[slot].source[17:5] == mark_row[port])
                || (queue[slot].single && !queue[slot].offset_small && queue[slot].source[17:5] == mark_row[port] + 13'd1);
        if (mark_valid[port] && (own || holds)) begin
          queue_marked[slot].ahead = queue_marked[slot].ahead | mark_entry[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mark_valid <= 2'b00;
    end
    else begin
      mark_valid <= {port1_go, port0_go};
    end
  end

  always_ff @(posedge clk) begin
    mark_slot  <= {port1_slot, port0_slot};
    mark_entry <= {port1_entry, port0_entry};
    mark_row   <= {port1_row, port0_row};
    mark_used  <= used;
  end

  assign b_done       = b_valid && (queue[0].length <= 17'(room)) && ((b_match == 16'd0) || b_match_ok);

  // chunk size and row completion
  logic        write_go;
  logic [5:0]  size_base;
  logic [5:0]  size_full;
  logic [5:0]  size;
  logic [17:0] pos_base;
  logic [17:0] pos_full;
  logic        completes;
  logic        stall_ring;
  logic        plan;

  assign write_go = write_base;

  // Sizes and positions with and without the match of B are formed side by
  // side, so that the B decision only drives the final selects.
  always_comb begin
    if (a_lit_full || !a_rest_small) begin
      size_base = 6'd32;
    end
    else begin
      size_base = a_rest_size + (b_valid ? b_lit_here : 6'd0);
    end
  end

  assign size_full = size_base + b_match_fit;
  assign pos_base  = pos + 18'(size_base);
  assign pos_full  = pos + 18'(size_full);
  assign size      = b_match_ok ? size_full : size_base;
  assign completes = b_match_ok ? (pos_full[17:5] != pos[17:5]) : (pos_base[17:5] != pos[17:5]);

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

  // commands taken from the queue and inbox
  logic       load_first;
  logic       load_second;
  logic [1:0] used;
  logic       fill_load;

  always_comb begin
    load_first  = 1'b0;
    load_second = 1'b0;
    used        = 2'd0;
    if (plan && a_done) begin
      if (b_valid && b_done && waiting >= (COUNT_BITS + 1)'(2)) begin
        load_second = 1'b1;
        used        = 2'd2;
      end
      else if (b_valid) begin
        used = 2'd1;
      end
      else if (waiting != '0) begin
        load_first = 1'b1;
        used       = 2'd1;
      end
    end
    else if (running && !a_valid && waiting != '0) begin
      load_first = 1'b1;
      used       = 2'd1;
    end
  end

  assign fill_load = running && !a_valid && (queue_count == '0) && (intake_count == '0) && inbox_empty && last_taken
                     && !fill_taken;

  // Every next value of A and its flags are formed from registers alone, so
  // the chunk decision only drives the final select.
  logic [17:0] a_rest_less_32;
  logic [17:0] a_source_on;
  logic [17:0] b_total;
  logic [17:0] b_source_on;
  logic [6:0]  b_lit_total;
  logic        b_lit_over;

  assign a_rest_less_32  = a_rest - 18'd32;
  assign a_source_on     = a_source + 18'(6'd32 - a_lit[5:0]);
  assign b_total         = 18'(queue[0].length) + 18'(a_rest_size);
  assign b_source_on     = queue[0].source + 18'(b_match_room);
  assign b_lit_total     = b_lit + 7'(a_rest_size);
  assign b_lit_over      = (b_lit > 7'(room));

  // Entries that hold A's rows once its source moves on to the same or the
  // next row: the row as first row of the pair, and as second row, which
  // the plan uses when A's bytes lie in that row.
  logic [AHEAD_ENTRIES-1:0] a_mask_on;
  logic [AHEAD_ENTRIES-1:0] a_second_on;
  logic [AHEAD_ENTRIES-1:0] b_mask_on;
  logic [AHEAD_ENTRIES-1:0] b_second_on;
  logic                     a_next_row;
  logic                     b_next_row;

  assign a_next_row  = (a_source[4:0] >= a_lit[4:0]);
  assign b_next_row  = (6'(queue[0].source[4:0]) + b_match_room >= 6'd32);
  assign a_mask_on   = a_next_row ? a_moved[1] : a_moved[0];
  assign a_second_on = a_next_row ? a_moved[0] : a_moved[2];
  assign b_mask_on   = b_next_row ? b_moved[1] : b_moved[0];
  assign b_second_on = b_next_row ? b_moved[0] : b_moved[2];

  always_ff @(posedge clk) begin
    a_mask        <= a_mask_marked;
    a_mask_second <= a_second_marked;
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
      else if (!a_rest_small) begin
        a_lit        <= 7'd0;
        a_rest       <= a_rest_less_32;
        a_source     <= a_source_on;
        a_mask       <= a_mask_on;
        a_mask_second <= a_second_on;
        a_lit_full   <= 1'b0;
        a_rest_small <= (a_rest <= 18'd64);
      end
      else if (b_valid && !b_done) begin
        a_offset <= 17'(queue[0].offset);
        a_fill   <= 1'b0;
        if (b_lit_over || b_match_ok) begin
          a_lit        <= b_lit_over ? b_lit_total - 7'd32 : 7'd0;
          a_rest       <= b_total - 18'd32;
          a_lit_full   <= (b_lit_total >= 7'd64);
          a_rest_small <= (queue[0].length <= 17'(room) + 17'd32);
        end
        else begin
          a_lit        <= 7'd0;
          a_rest       <= 18'(queue[0].match);
          a_lit_full   <= 1'b0;
          a_rest_small <= queue[0].match_small;
        end
        a_source <= b_match_ok ? b_source_on : queue[0].source;
        a_mask   <= b_match_ok ? b_mask_on : queue_marked[0].ahead;
        a_mask_second <= b_match_ok ? b_second_on : '0;
        a_stored      <= queue[0].stored;
        a_store_entry <= queue[0].store_entry;
      end
      else if (load_second) begin
        a_lit        <= second.lit;
        a_rest       <= 18'(second.length);
        a_offset     <= 17'(second.offset);
        a_source     <= second.source;
        a_mask       <= second.ahead;
        a_mask_second <= '0;
        a_stored     <= second.stored;
        a_store_entry <= second.store_entry;
        a_lit_full   <= second.lit_full;
        a_rest_small <= second.length_small;
        a_fill       <= 1'b0;
      end
      else if (load_first) begin
        a_lit        <= first.lit;
        a_rest       <= 18'(first.length);
        a_offset     <= 17'(first.offset);
        a_source     <= first.source;
        a_mask       <= first.ahead;
        a_mask_second <= '0;
        a_stored     <= first.stored;
        a_store_entry <= first.store_entry;
        a_lit_full   <= first.lit_full;
        a_rest_small <= first.length_small;
        a_fill       <= 1'b0;
      end
      else begin
        a_valid <= 1'b0;
        a_fill  <= 1'b0;
      end
    end
    else if (load_first) begin
      a_valid      <= 1'b1;
      a_lit        <= first.lit;
      a_rest       <= 18'(first.length);
      a_offset     <= 17'(first.offset);
      a_source     <= first.source;
      a_mask       <= first.ahead;
      a_mask_second <= '0;
      a_stored     <= first.stored;
      a_store_entry <= first.store_entry;
      a_lit_full   <= first.lit_full;
      a_rest_small <= first.length_small;
      a_fill       <= 1'b0;
    end
    else if (fill_load && pos[4:0] != 5'd0) begin
      a_valid      <= 1'b1;
      a_lit        <= 7'd0;
      a_rest       <= 18'(6'd32 - 6'(pos[4:0]));
      a_offset     <= 17'h10000;
      a_source     <= pos - 18'h10000;
      a_mask       <= '0;
      a_mask_second <= '0;
      a_stored     <= 1'b0;
      a_lit_full   <= 1'b0;
      a_rest_small <= 1'b1;
      a_fill       <= 1'b1;
    end
  end

  // queue update: shift out what A took, append the inbox
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = COUNT_BITS'(waiting - (COUNT_BITS + 1)'(used));

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= '0;
      room_one    <= 1'b1;
      room_two    <= 1'b1;
    end
    else begin
      queue_count <= count_next;
      room_one    <= (count_next <= COUNT_BITS'(QUEUE_DEPTH - 1));
      room_two    <= (count_next <= COUNT_BITS'(QUEUE_DEPTH - 2));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    command_t next_entry;
    logic     load;

    always_comb begin
      load       = 1'b1;
      next_entry = queue[entry];
      if (entry + int'(used) < int'(queue_count)) begin
        next_entry = queue_marked[entry];
        if (used == 2'd1) begin
          next_entry = queue_marked[(entry + 1 < QUEUE_DEPTH) ? entry + 1 : entry];
        end
        else if (used == 2'd2) begin
          next_entry = queue_marked[(entry + 2 < QUEUE_DEPTH) ? entry + 2 : entry];
        end
      end
      else if (queue_move && entry + int'(used) == int'(queue_count)) begin
        next_entry = incoming[0];
      end
      else if (queue_move && entry + int'(used) == int'(queue_count) + 1) begin
        next_entry = incoming[1];
      end
      else begin
        load = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        queue[entry] <= next_entry;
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

  // An entry is dropped when the write of either of its rows + 2,048 is
  // issued. A high pair can be read after the first of them was written.
  for (genvar entry = 0; entry < AHEAD_ENTRIES; entry++) begin : g_ahead
    logic port0_load;
    logic port1_load;

    assign port0_load = port0_go && port0_entry[entry];
    assign port1_load = port1_go && port1_entry[entry];

    always_ff @(posedge clk) begin
      if (clear) begin
        ahead_valid[entry] <= 1'b0;
      end
      else if (port0_load || port1_load) begin
        ahead_valid[entry] <= 1'b1;
      end
      else if (write_go && (written_rows == ahead_row[entry] + 13'd2048 || written_rows == ahead_row[entry] + 13'd2049)) begin
        ahead_valid[entry] <= 1'b0;
      end
    end

    // The tag is stored from the mark a cycle later and forwarded until
    // then, which keeps the late port 1 enable off the tag registers.
    always_comb begin
      ahead_row[entry] = ahead_stored[entry];
      if (mark_valid[0] && mark_entry[0][entry]) begin
        ahead_row[entry] = mark_row[0];
      end
      else if (mark_valid[1] && mark_entry[1][entry]) begin
        ahead_row[entry] = mark_row[1];
      end
    end

    always_ff @(posedge clk) begin
      ahead_stored[entry] <= ahead_row[entry];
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
        pos <= b_match_ok ? pos_full : pos_base;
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

  // Each match reads a 32-byte window that starts at the chunk position
  // minus its offset. Its bytes below sram_end are in the SRAM and those
  // below forward_end in rows not yet written; the rest come from the
  // previous chunk. Both bounds are formed here from registers alone.
  logic [1:0][16:0] window_offset;
  logic [1:0][17:0] window_start;
  logic [1:0][5:0]  sram_end;
  logic [1:0][5:0]  forward_end;
  logic [17:0]      visible_lead;
  logic [17:0]      previous_lead;

  assign window_offset[0] = a_offset;
  assign window_offset[1] = 17'(queue[0].offset);
  assign visible_lead     = {written_rows, 5'd0} - pos;
  assign previous_lead    = last_plan_valid ? last_plan_pos - pos : 18'd0;

  always_comb begin
    for (int window = 0; window < 2; window++) begin
      window_start[window] = pos - 18'(window_offset[window]);
      sram_end[window]     = clamp_window(visible_lead + 18'(window_offset[window]));
      forward_end[window]  = clamp_window(previous_lead + 18'(window_offset[window]));
    end
  end

  // plan register and window requests
  // The literals of a chunk are popped in the cycle after its plan, so that
  // they leave the parser's queue before the chunk is assembled.
  logic [5:0] chunk_literals;

  assign chunk_literals = a_lit_here + (b_valid ? b_lit_here : 6'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      plan_valid <= 1'b0;
      lit_pop    <= 6'd0;
      win_rd_en  <= 2'b00;
      win_wr_en  <= 1'b0;
      plan_store_load <= 1'b0;
    end
    else begin
      plan_store_load <= store_go;
      plan_valid <= plan;
      lit_pop    <= plan ? chunk_literals : 6'd0;
      win_rd_en  <= {(plan && b_match_ok && b_fetch && !b_share) || port1_go, (plan && a_fetch) || port0_go || store_go};
      win_wr_en  <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    plan_fill         <= a_fill;
    plan_pos          <= pos;
    plan_prev_row     <= last_plan_valid ? last_plan_pos[17:5] : pos[17:5];
    plan_size         <= size;
    plan_lit_a        <= a_lit_here;
    plan_match_a      <= a_match_count;
    plan_lit_b        <= b_valid ? b_lit_here : 6'd0;
    plan_offset_a     <= (a_match_here && a_near) ? a_offset[4:0] : 5'd0;
    plan_offset_b     <= queue[0].offset_small ? queue[0].offset[4:0] : 5'd0;
    plan_start        <= window_start;
    plan_sram_end     <= sram_end;
    plan_forward_end  <= forward_end;
    plan_row_a        <= a_pair_row;
    plan_row_b        <= b_pair_row;
    plan_share        <= b_match_ok && b_share;
    plan_ahead[0]     <= a_ahead ? a_entry : '0;
    plan_ahead[1]     <= (b_match_ok && b_ahead) ? b_entry : '0;
    plan_read_ahead[0] <= port0_go ? port0_entry : '0;
    plan_read_ahead[1] <= port1_go ? port1_entry : '0;
    plan_store[0]     <= a_match_here && a_stored;
    plan_store[1]     <= b_match_ok && queue[0].stored;
    plan_store_entry  <= {queue[0].store_entry, a_store_entry};
    plan_store_load_entry <= store_free_entry;
    plan_store_shift  <= store_shift;
    plan_complete     <= completes;
    win_rd_row[0]     <= a_fetch ? a_pair_row[10:0] : port0_want ? port0_row[10:0] : store_row[10:0];
    win_rd_row[1]     <= port1_go ? port1_row[10:0] : b_pair_row[10:0];
    win_wr_row        <= written_rows[10:0];
  end

  assign write_slot   = written_rows[SLOT_BITS-1:0];
  assign write_direct = (ready_rows == 4'd0);

endmodule

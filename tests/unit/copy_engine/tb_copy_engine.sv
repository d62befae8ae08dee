// Unit bench of the copy engine with the history window and its banks
module tb_copy_engine;

  localparam int MAX_COMMANDS = 1 << 20;
  localparam int MAX_BYTES    = 1 << 22;
  localparam int MAX_DECODES  = 256;
  localparam int LIT_CAPACITY = 128;
  localparam int CMD_CAPACITY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // case data
  logic [39:0] cmd_mem [MAX_COMMANDS];
  logic [7:0]  lit_mem [MAX_BYTES];
  logic [7:0]  out_mem [MAX_BYTES];
  int          decode_cmds [MAX_DECODES];
  int          decode_lits [MAX_DECODES];
  int          decode_out  [MAX_DECODES];
  int          decode_total;

  string case_dir;
  string case_name;
  int    full_mode;
  int    corrupt;
  int    abort_mode;
  int    seed;
  int    floor;
  int    decode_floor;

  // engine and window
  logic              dec_start;
  logic              dec_abort;
  logic [1:0]        cmd_count;
  logic [1:0][6:0]   cmd_lit_len;
  logic [1:0][15:0]  cmd_match_len;
  logic [1:0][15:0]  cmd_offset;
  logic [1:0]        cmd_last;
  logic [1:0]        cmd_pop;
  logic [255:0]      lit_data;
  logic [7:0]        lit_count;
  logic [5:0]        lit_pop;
  logic [1:0]        win_rd_en;
  logic [1:0][10:0]  win_rd_row;
  logic [1:0][511:0] win_rd_data;
  logic              copy_wr_en;
  logic [10:0]       copy_wr_row;
  logic [255:0]      copy_wr_data;
  logic [5:0]        out_bytes;
  logic              copy_done;

  logic              init_active;
  logic              init_wr_en;
  logic [10:0]       init_wr_row;
  logic [255:0]      init_wr_data;

  copy_engine u_copy (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .dec_start     (dec_start),
    .dec_abort     (dec_abort),
    .cmd_count     (cmd_count),
    .cmd_lit_len   (cmd_lit_len),
    .cmd_match_len (cmd_match_len),
    .cmd_offset    (cmd_offset),
    .cmd_last      (cmd_last),
    .cmd_pop       (cmd_pop),
    .lit_data      (lit_data),
    .lit_count     (lit_count),
    .lit_pop       (lit_pop),
    .win_rd_en     (win_rd_en),
    .win_rd_row    (win_rd_row),
    .win_rd_data   (win_rd_data),
    .win_wr_en     (copy_wr_en),
    .win_wr_row    (copy_wr_row),
    .win_wr_data   (copy_wr_data),
    .out_bytes     (out_bytes),
    .copy_done     (copy_done)
  );

  history_window u_window (
    .clk       (clk),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .rd_en     (init_active ? 2'b00 : win_rd_en),
    .rd_row    (win_rd_row),
    .rd_data   (win_rd_data),
    .wr_en     (init_active ? init_wr_en : copy_wr_en),
    .wr_row    (init_active ? init_wr_row : copy_wr_row),
    .wr_data   (init_active ? init_wr_data : copy_wr_data)
  );

  // parser queue model, state changes only at the clock edge
  int cmd_base;
  int lit_base;
  int out_base;
  int cmd_total;
  int lit_total;
  int out_total;
  int cmd_head;
  int cmd_tail;
  int lit_head;
  int lit_tail;
  int lit_needed;
  bit feeding;
  logic [255:0] lit_noise;

  function automatic logic [39:0] command(input int index);
    return cmd_mem[cmd_base + index];
  endfunction

  always_comb begin
    int shown;
    shown = cmd_tail - cmd_head;
    cmd_count = (shown > 2) ? 2'd2 : 2'(shown);
    for (int slot = 0; slot < 2; slot++) begin
      logic [39:0] word;
      word = (slot < shown) ? command(cmd_head + slot) : 40'(lit_noise);
      cmd_lit_len[slot]   = word[6:0];
      cmd_match_len[slot] = word[22:7];
      cmd_offset[slot]    = word[38:23];
      cmd_last[slot]      = word[39];
    end
    lit_count = 8'(lit_tail - lit_head);
    for (int index = 0; index < 32; index++) begin
      if (lit_head + index < lit_tail) begin
        lit_data[8 * index +: 8] = lit_mem[lit_base + lit_head + index];
      end
      else begin
        lit_data[8 * index +: 8] = lit_noise[8 * index +: 8];
      end
    end
  end

  int errors;
  int checks;

  always @(posedge clk) begin
    int new_cmd_head;
    int new_lit_head;
    int budget;
    for (int index = 0; index < 8; index++) begin
      lit_noise[32 * index +: 32] <= $urandom;
    end
    if (feeding) begin
      if (int'(cmd_pop) > int'(cmd_count)) begin
        $error("cmd_pop %0d above cmd_count %0d", cmd_pop, cmd_count);
        errors++;
      end
      if (int'(lit_pop) > int'(lit_count) || lit_pop > 6'd32) begin
        $error("lit_pop %0d above lit_count %0d", lit_pop, lit_count);
        errors++;
      end
      new_cmd_head = cmd_head + int'(cmd_pop);
      new_lit_head = lit_head + int'(lit_pop);
      if (full_mode != 0) begin
        lit_tail <= (new_lit_head + LIT_CAPACITY < lit_total) ? new_lit_head + LIT_CAPACITY : lit_total;
      end
      else begin
        budget = ($urandom_range(0, 9) < 3) ? 0 : $urandom_range(1, 16);
        if (lit_tail + budget > new_lit_head + LIT_CAPACITY) begin
          budget = new_lit_head + LIT_CAPACITY - lit_tail;
        end
        if (lit_tail + budget > lit_total) begin
          budget = lit_total - lit_tail;
        end
        lit_tail <= lit_tail + budget;
      end
      // a command is pushed only once its literals are all queued
      if (cmd_tail < cmd_total && cmd_tail - new_cmd_head < CMD_CAPACITY
          && lit_needed + int'(command(cmd_tail)[6:0]) <= lit_tail
          && (full_mode != 0 || $urandom_range(0, 3) != 0)) begin
        cmd_tail   <= cmd_tail + 1;
        lit_needed <= lit_needed + int'(command(cmd_tail)[6:0]);
        if (full_mode != 0 && cmd_tail + 1 < cmd_total && cmd_tail + 1 - new_cmd_head < CMD_CAPACITY
            && lit_needed + int'(command(cmd_tail)[6:0]) + int'(command(cmd_tail + 1)[6:0]) <= lit_tail) begin
          cmd_tail   <= cmd_tail + 2;
          lit_needed <= lit_needed + int'(command(cmd_tail)[6:0]) + int'(command(cmd_tail + 1)[6:0]);
        end
      end
      cmd_head <= new_cmd_head;
      lit_head <= new_lit_head;
    end
  end

  // shadow of the window and the row checker
  logic [255:0] shadow [2048];
  int           rows_written;
  int           bytes_out;
  int           done_count;
  longint       cycle;
  longint       first_cycle;
  longint       last_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (init_active && init_wr_en) begin
      shadow[init_wr_row] <= init_wr_data;
    end
    if (!init_active && copy_wr_en) begin
      logic [255:0] expected;
      int           row;
      row = rows_written;
      for (int lane = 0; lane < 32; lane++) begin
        int position;
        position = 32 * row + lane;
        if (position < out_total) begin
          expected[8 * lane +: 8] = out_mem[out_base + position] ^ ((corrupt != 0 && position == out_total / 2) ? 8'h01 : 8'h00);
        end
        else begin
          expected[8 * lane +: 8] = shadow[row % 2048][8 * lane +: 8];
        end
      end
      checks <= checks + 1;
      if (copy_wr_row != 11'(row % 2048)) begin
        $error("write of row %0d went to window row %0d", row, copy_wr_row);
        errors++;
      end
      else if (copy_wr_data != expected) begin
        $error("row %0d (positions %0d to %0d) differs:\n  got      %h\n  expected %h",
               row, 32 * row, 32 * row + 31, copy_wr_data, expected);
        errors++;
      end
      shadow[copy_wr_row] <= copy_wr_data;
      rows_written <= rows_written + 1;
    end
    if (out_bytes != 6'd0) begin
      if (first_cycle < 0) begin
        first_cycle <= cycle;
      end
      last_cycle <= cycle;
      bytes_out  <= bytes_out + int'(out_bytes);
    end
    if (copy_done) begin
      done_count <= done_count + 1;
    end
  end

  // plan trace for debugging
  always @(posedge clk) begin
    if ($test$plusargs("trace") && u_copy.u_planner.plan_valid) begin
      $display("%0d plan pos %0d size %0d litA %0d mA %0d litB %0d startA %0d startB %0d offsets %0d %0d rd %b rowA %0d rowB %0d prev row %0d fill %0d",
               cycle, u_copy.plan_pos, u_copy.plan_size, u_copy.plan_lit_a, u_copy.plan_match_a, u_copy.plan_lit_b,
               u_copy.plan_start[0], u_copy.plan_start[1], u_copy.plan_offset_a, u_copy.plan_offset_b, win_rd_en,
               u_copy.plan_row_a, u_copy.plan_row_b, u_copy.plan_prev_row, u_copy.plan_fill);
    end
  end

  // Read-ahead hits: the entries used, and the rows of each hit pair, which
  // must both be written and both still be in the SRAM.
  logic [31:0] entries_hit;
  int          min_entries;

  initial begin
    entries_hit = '0;
  end

  task automatic check_ahead_row(input logic [12:0] row);
    logic [12:0] behind;
    behind = u_copy.u_planner.written_rows - row;
    if (behind < 13'd2 || behind > 13'd2048) begin
      $error("read-ahead pair at row %0d with %0d rows written", row, u_copy.u_planner.written_rows);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (u_copy.u_planner.running && u_copy.u_planner.plan) begin
      if (u_copy.u_planner.a_ahead) begin
        entries_hit <= entries_hit | 32'(u_copy.u_planner.a_entry);
        check_ahead_row(u_copy.u_planner.a_entry_row);
      end
      if (u_copy.u_planner.b_match_ok && u_copy.u_planner.b_ahead) begin
        entries_hit <= entries_hit | 32'(u_copy.u_planner.b_entry);
        check_ahead_row(u_copy.u_planner.b_entry_row);
      end
    end
  end

  // Source store: reads, uses, the most entries busy at once, entries loaded
  // again in the cycle after their release, stored B matches that go on as A,
  // and aborts made while entries are busy. Each use must name a busy entry.
  longint stat_store_read;
  longint stat_store_use;
  int     store_most_busy;
  int     store_reloads;
  int     store_continued;
  int     store_aborts;
  int     store_entries;
  logic [31:0] store_released;

  initial begin
    stat_store_read = 0;
    stat_store_use  = 0;
    store_most_busy = 0;
    store_reloads   = 0;
    store_continued = 0;
    store_aborts    = 0;
    store_released  = '0;
  end

  // Store entries and commands. Every busy entry is named by exactly one
  // live command (A, the command queue or the intake queue), the queues stay
  // within their depths, and every command taken from the parser is held in
  // the inbox, a queue or A until a plan completes it.
  int queue_slots;
  int intake_slots;

  initial begin
    queue_slots  = $bits(u_copy.u_planner.candidate);
    intake_slots = $bits(u_copy.u_planner.store_ready);
  end

  longint commands_taken;
  longint commands_done;
  int     intake_most;
  longint intake_full_waits;

  initial begin
    commands_taken    = 0;
    commands_done     = 0;
    intake_most       = 0;
    intake_full_waits = 0;
  end

  task automatic name_entry(inout logic [31:0] named, inout int holders, input int entry, input string holder);
    if (named[entry]) begin
      $error("store entry %0d is named twice, the second time by %s", entry, holder);
      errors++;
    end
    named[entry] = 1'b1;
    holders++;
  endtask

  always @(posedge clk) begin
    logic [31:0] named;
    int          holders;
    int          held;
    if (!rst) begin
      named   = '0;
      holders = 0;
      if (u_copy.u_planner.a_valid && u_copy.u_planner.a_stored) begin
        name_entry(named, holders, int'(u_copy.u_planner.a_store_entry), "A");
      end
      for (int slot = 0; slot < queue_slots; slot++) begin
        if (slot < int'(u_copy.u_planner.queue_count) && u_copy.u_planner.queue[slot].stored) begin
          name_entry(named, holders, int'(u_copy.u_planner.queue[slot].store_entry), $sformatf("queue slot %0d", slot));
        end
      end
      for (int slot = 0; slot < intake_slots; slot++) begin
        if (slot < int'(u_copy.u_planner.intake_count) && u_copy.u_planner.intake_command[slot].stored) begin
          name_entry(named, holders, int'(u_copy.u_planner.intake_command[slot].store_entry), $sformatf("intake slot %0d", slot));
        end
      end
      if (holders != $countones(u_copy.u_planner.store_busy) || named != 32'(u_copy.u_planner.store_busy)) begin
        $error("busy store entries %b, but live commands name %b (%0d holders)", u_copy.u_planner.store_busy,
               named[$bits(u_copy.u_planner.store_busy)-1:0], holders);
        errors++;
      end

      if (int'(u_copy.u_planner.intake_count) > intake_slots || int'(u_copy.u_planner.queue_count) > queue_slots) begin
        $error("intake queue holds %0d of %0d, command queue %0d of %0d", u_copy.u_planner.intake_count, intake_slots,
               u_copy.u_planner.queue_count, queue_slots);
        errors++;
      end
      held = int'(u_copy.u_planner.inbox_valid[0]) + int'(u_copy.u_planner.inbox_valid[1])
             + int'(u_copy.u_planner.intake_count) + int'(u_copy.u_planner.queue_count)
             + int'(u_copy.u_planner.a_valid && !u_copy.u_planner.a_fill);
      if (commands_taken != commands_done + longint'(held)) begin
        $error("%0d commands taken from the parser, but %0d completed and %0d held", commands_taken, commands_done, held);
        errors++;
      end
      if (int'(u_copy.u_planner.intake_count) > intake_most) begin
        intake_most <= int'(u_copy.u_planner.intake_count);
      end
      if (int'(u_copy.u_planner.intake_count) == intake_slots && cmd_count != 2'd0 && u_copy.u_planner.inbox_valid != 2'b00) begin
        intake_full_waits++;
      end
    end
    if (u_copy.u_planner.clear) begin
      commands_taken <= 0;
      commands_done  <= 0;
    end
    else begin
      commands_taken <= commands_taken + longint'(cmd_pop);
      if (u_copy.u_planner.plan) begin
        commands_done <= commands_done + longint'(u_copy.u_planner.a_done && !u_copy.u_planner.a_fill)
                         + longint'(u_copy.u_planner.b_valid && u_copy.u_planner.b_done);
      end
    end
  end

  // Read-ahead entries as the bench sees them: the absolute row of each tag,
  // kept from the plan that loads it. Both rows of a pair must be written
  // when it is read, a plan may use an entry only when the pair holds every
  // row that it takes from it, and an entry of rows t and t + 1 must be
  // invalid once the write of row t + 2,049 has been issued.
  longint      abs_written;
  longint      tag_abs [4];
  bit   [3:0]  tag_high;
  bit   [3:0]  tag_late;
  bit   [3:0]  tag_aliased;
  longint      stat_ahead_stored;
  longint      stat_ahead_again;
  longint      stat_high_pairs;
  longint      stat_late_pairs;
  longint      stat_aliases;
  longint      stat_late_aliases;

  initial begin
    abs_written       = 0;
    tag_high          = '0;
    tag_late          = '0;
    tag_aliased       = '0;
    stat_ahead_stored = 0;
    stat_ahead_again  = 0;
    stat_high_pairs   = 0;
    stat_late_pairs   = 0;
    stat_aliases      = 0;
    stat_late_aliases = 0;
    for (int entry = 0; entry < 4; entry++) begin
      tag_abs[entry] = -100000;
    end
  end

  function automatic longint absolute_row(input logic [12:0] row);
    return abs_written - longint'(13'(u_copy.u_planner.written_rows - row));
  endfunction

  function automatic int entry_index(input logic [3:0] onehot);
    for (int entry = 0; entry < 4; entry++) begin
      if (onehot[entry]) begin
        return entry;
      end
    end
    return 0;
  endfunction

  task automatic check_entry_use(input string user, input logic [3:0] onehot, input logic [17:0] source, input logic [5:0] need);
    int          entry;
    logic [17:0] last;
    longint      first_row;
    longint      last_row;
    entry     = entry_index(onehot);
    last      = source + 18'(need) - 18'(need != 6'd0);
    first_row = absolute_row(source[17:5]);
    last_row  = absolute_row(last[17:5]);
    if (first_row < tag_abs[entry] || first_row > tag_abs[entry] + 1 || last_row < tag_abs[entry] || last_row > tag_abs[entry] + 1) begin
      $error("%s takes rows %0d to %0d from read-ahead entry %0d, which holds rows %0d and %0d",
             user, first_row, last_row, entry, tag_abs[entry], tag_abs[entry] + 1);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (u_copy.u_planner.clear) begin
      abs_written <= 0;
    end
    else if (!rst) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (u_copy.u_planner.ahead_valid[entry] && abs_written - tag_abs[entry] > 2049) begin
          $error("read-ahead entry %0d of row %0d is still valid with %0d rows written", entry, tag_abs[entry], abs_written);
          errors++;
        end
      end

      if (u_copy.u_planner.plan && u_copy.u_planner.a_ahead) begin
        check_entry_use("A", u_copy.u_planner.a_entry, u_copy.u_planner.a_source, u_copy.u_planner.a_need);
      end
      if (u_copy.u_planner.plan && u_copy.u_planner.b_match_ok && u_copy.u_planner.b_ahead) begin
        check_entry_use("B", u_copy.u_planner.b_entry, u_copy.u_planner.queue[0].source, u_copy.u_planner.b_match_fit);
      end

      // each read-ahead: its rows, its command, and pairs read again
      for (int port = 0; port < 2; port++) begin
        logic        go;
        logic [3:0]  slots;
        logic [3:0]  entry;
        logic [12:0] row;
        go    = (port == 0) ? u_copy.u_planner.port0_go : u_copy.u_planner.port1_go;
        slots = (port == 0) ? u_copy.u_planner.port0_slot : u_copy.u_planner.port1_slot;
        entry = (port == 0) ? u_copy.u_planner.port0_entry : u_copy.u_planner.port1_entry;
        row   = (port == 0) ? u_copy.u_planner.port0_row : u_copy.u_planner.port1_row;
        if (go) begin
          for (int slot = 0; slot < queue_slots; slot++) begin
            if (slots[slot]) begin
              logic [12:0] source_row;
              logic        high_ok;
              logic        again;
              source_row = u_copy.u_planner.queue[slot].source[17:5];
              high_ok    = u_copy.u_planner.queue[slot].single && !u_copy.u_planner.queue[slot].offset_small;
              if (u_copy.u_planner.queue[slot].stored) begin
                stat_ahead_stored++;
                $error("port %0d reads ahead row %0d for queue slot %0d, which holds store entry %0d", port, row, slot,
                       u_copy.u_planner.queue[slot].store_entry);
                errors++;
              end
              if (13'(u_copy.u_planner.written_rows - row) < 13'd2 || 13'(u_copy.u_planner.written_rows - row) > 13'd2049) begin
                $error("port %0d reads ahead rows %0d and %0d for queue slot %0d (source %0d, offset %0d) with %0d rows written",
                       port, row, 13'(row + 13'd1), slot, u_copy.u_planner.queue[slot].source, u_copy.u_planner.queue[slot].offset,
                       u_copy.u_planner.written_rows);
                errors++;
              end
              again = (port == 1 && u_copy.u_planner.port0_go && u_copy.u_planner.port0_row == row);
              for (int other = 0; other < 4; other++) begin
                if (u_copy.u_planner.ahead_valid[other]
                    && (source_row == u_copy.u_planner.ahead_row[other] || (high_ok && source_row == u_copy.u_planner.ahead_row[other] + 13'd1))) begin
                  again = 1'b1;
                end
              end
              if (again) begin
                stat_ahead_again++;
              end
              if (row != source_row) begin
                stat_high_pairs++;
              end
              if (row != source_row && u_copy.u_planner.written_rows == row + 13'd2049) begin
                stat_late_pairs++;
              end
              tag_abs[entry_index(entry)]     <= absolute_row(row);
              tag_high[entry_index(entry)]    <= (row != source_row);
              tag_late[entry_index(entry)]    <= (row != source_row && u_copy.u_planner.written_rows == row + 13'd2049);
              tag_aliased[entry_index(entry)] <= 1'b0;
            end
          end
        end
      end

      // high pairs whose tag a command names again a whole lap later
      for (int entry = 0; entry < 4; entry++) begin
        if (tag_high[entry] && !tag_aliased[entry]) begin
          for (int slot = 0; slot < queue_slots; slot++) begin
            if (slot < int'(u_copy.u_planner.queue_count)
                && u_copy.u_planner.queue[slot].source[17:5] == 13'(tag_abs[entry] + 1)
                && absolute_row(u_copy.u_planner.queue[slot].source[17:5]) >= tag_abs[entry] + 1 + 8192) begin
              tag_aliased[entry] <= 1'b1;
              stat_aliases++;
              if (tag_late[entry]) begin
                stat_late_aliases++;
              end
            end
          end
        end
      end

      if (u_copy.u_planner.write_go) begin
        abs_written <= abs_written + 1;
      end
    end
  end

  // coverage of the store at the largest offset, of stored B matches split
  // over two chunks, and of B waiting for a forced write while the store or
  // a read-ahead has a candidate
  longint far_stored [3];
  longint split_28;
  longint forced_waits;
  longint forced_store_waits;
  longint forced_port1_reads;

  initial begin
    far_stored         = '{0, 0, 0};
    split_28           = 0;
    forced_waits       = 0;
    forced_store_waits = 0;
    forced_port1_reads = 0;
  end

  always @(posedge clk) begin
    if (!rst && u_copy.u_planner.running) begin
      if (u_copy.u_planner.store_go) begin
        for (int slot = 0; slot < intake_slots; slot++) begin
          if (u_copy.u_planner.store_first[slot] && u_copy.u_planner.intake_command[slot].offset == 16'd65535) begin
            case (u_copy.u_planner.intake_command[slot].source[4:0])
              5'd0:  far_stored[0]++;
              5'd25: far_stored[1]++;
              5'd31: far_stored[2]++;
              default: ;
            endcase
          end
        end
      end
      if (u_copy.u_planner.plan && u_copy.u_planner.b_match_ok && u_copy.u_planner.queue[0].stored && !u_copy.u_planner.b_done
          && u_copy.u_planner.a_rest_size == 6'd27 && u_copy.u_planner.b_lit_here == 6'd1
          && u_copy.u_planner.b_match_fit == 6'd4 && u_copy.u_planner.queue[0].source[4:0] == 5'd28) begin
        split_28++;
      end
      if (u_copy.u_planner.write_ready && u_copy.u_planner.force_write && u_copy.u_planner.b_want
          && !u_copy.u_planner.b_match_ok && !u_copy.u_planner.a_fetch) begin
        forced_waits++;
        if (u_copy.u_planner.store_candidate != '0 && u_copy.u_planner.candidate != '0) begin
          forced_store_waits++;
        end
        if (u_copy.u_planner.store_candidate != '0 && !u_copy.u_planner.port0_want && u_copy.u_planner.port1_go) begin
          forced_port1_reads++;
        end
      end
    end
  end

  longint bank0_reads;
  longint bank0_writes;

  initial begin
    bank0_reads  = 0;
    bank0_writes = 0;
  end

  always @(posedge clk) begin
    if (feeding && !init_active) begin
      for (int port = 0; port < 2; port++) begin
        if (win_rd_en[port] && (win_rd_row[port][2:0] == 3'd0 || win_rd_row[port][2:0] == 3'd7)) begin
          bank0_reads++;
        end
      end
      if (copy_wr_en && copy_wr_row[2:0] == 3'd0) begin
        bank0_writes++;
      end
    end
  end

  always @(posedge clk) begin
    if (u_copy.u_planner.running) begin
      if ($countones(u_copy.u_planner.store_busy) > store_most_busy) begin
        store_most_busy <= $countones(u_copy.u_planner.store_busy);
      end
      if (u_copy.u_planner.store_go) begin
        stat_store_read++;
        if (store_released[u_copy.u_planner.store_free_entry]) begin
          store_reloads++;
        end
      end
      if (u_copy.u_planner.plan) begin
        if (u_copy.u_planner.a_match_here && u_copy.u_planner.a_stored) begin
          stat_store_use++;
          if (!u_copy.u_planner.store_busy[u_copy.u_planner.a_store_entry]) begin
            $error("A uses store entry %0d, which is not busy", u_copy.u_planner.a_store_entry);
            errors++;
          end
        end
        if (u_copy.u_planner.b_match_ok && u_copy.u_planner.queue[0].stored) begin
          stat_store_use++;
          if (!u_copy.u_planner.store_busy[u_copy.u_planner.queue[0].store_entry]) begin
            $error("B uses store entry %0d, which is not busy", u_copy.u_planner.queue[0].store_entry);
            errors++;
          end
          if (!u_copy.u_planner.b_done) begin
            store_continued++;
          end
        end
      end
    end
    store_released <= 32'(u_copy.u_planner.store_release);
    if (dec_abort && u_copy.u_planner.store_busy != '0) begin
      store_aborts++;
    end
  end

  // planner statistics
  longint stat_plan;
  longint stat_idle;
  longint stat_conflict;
  longint stat_ring;
  longint stat_b_want;
  longint stat_b_hits_a;
  longint stat_b_hits_write;
  longint stat_b_same;
  longint stat_b_none;
  longint stat_a_only;
  longint stat_share;
  longint stat_ahead_read;
  longint stat_ahead_hit;

  initial begin
    stat_plan = 0;
    stat_idle = 0;
    stat_conflict = 0;
    stat_ring = 0;
    stat_b_want = 0;
    stat_b_hits_a = 0;
    stat_b_hits_write = 0;
    stat_b_same = 0;
    stat_b_none = 0;
    stat_a_only = 0;
    stat_share = 0;
    stat_ahead_read = 0;
    stat_ahead_hit = 0;
  end

  always @(posedge clk) begin
    if (feeding && u_copy.u_planner.running) begin
      if (u_copy.u_planner.plan) begin
        stat_plan++;
        if (u_copy.u_planner.b_match_ok && u_copy.u_planner.b_share) begin
          stat_share++;
        end
        if (u_copy.u_planner.ahead_go) begin
          stat_ahead_read++;
        end
        if (u_copy.u_planner.a_ahead || (u_copy.u_planner.b_match_ok && u_copy.u_planner.b_ahead)) begin
          stat_ahead_hit++;
        end
        if (!u_copy.u_planner.a_done) begin
          stat_a_only++;
        end
        else if (!u_copy.u_planner.b_valid) begin
          stat_b_none++;
        end
        else if (u_copy.u_planner.b_want) begin
          stat_b_want++;
          if (!u_copy.u_planner.b_match_ok && u_copy.u_planner.b_fits == '0) begin
            stat_b_hits_a++;
          end
          else if (!u_copy.u_planner.b_match_ok) begin
            stat_b_hits_write++;
          end
        end
        else if (u_copy.u_planner.b_same_chunk) begin
          stat_b_same++;
        end
      end
      else if (!u_copy.u_planner.a_valid) begin
        stat_idle++;
      end
      else if (u_copy.u_planner.stall_conflict) begin
        stat_conflict++;
      end
      else begin
        stat_ring++;
      end
    end
  end

  final begin
    if ($test$plusargs("stats")) begin
      $display("plans %0d, no head %0d, write conflict stalls %0d, ring stalls %0d", stat_plan, stat_idle, stat_conflict, stat_ring);
      $display("A only %0d, no B %0d, B match wanted %0d (hits A %0d, hits forced write %0d), B same chunk %0d",
               stat_a_only, stat_b_none, stat_b_want, stat_b_hits_a, stat_b_hits_write, stat_b_same);
      $display("B on A's read %0d, read-ahead reads %0d, plans using the read-ahead buffer %0d",
               stat_share, stat_ahead_read, stat_ahead_hit);
      $display("bank 0 reads %0d, bank 0 writes %0d", bank0_reads, bank0_writes);
      $display("store reads %0d, store uses %0d, most entries busy %0d, reloads after a release %0d, stored B on as A %0d, aborts with busy entries %0d",
               stat_store_read, stat_store_use, store_most_busy, store_reloads, store_continued, store_aborts);
      $display("intake queue at most %0d, full with commands waiting %0d, B waits for a forced write %0d (with store and read-ahead candidates %0d, port 1 reading ahead while only the store has a port 0 candidate %0d)",
               intake_most, intake_full_waits, forced_waits, forced_store_waits, forced_port1_reads);
      $display("read-aheads for commands with a store entry %0d, read-aheads of rows already in a valid entry %0d",
               stat_ahead_stored, stat_ahead_again);
      $display("high pairs read ahead %0d (after the write of row t + 2048: %0d), high-pair tags named again a lap later %0d (late ones %0d)",
               stat_high_pairs, stat_late_pairs, stat_aliases, stat_late_aliases);
      $display("stored at offset 65535 with s[4:0] = 0, 25, 31: %0d %0d %0d, stored B split 4 / 4 at byte 28 after an A of 27: %0d",
               far_stored[0], far_stored[1], far_stored[2], split_28);
    end
  end

  // window contents against the shadow
  task automatic check_banks();
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 2048; row++) begin
      logic [255:0] stored;
      case (row % 8)
        0: stored = u_window.g_bank[0].u_bank.u_macro.lines[row / 8];
        1: stored = u_window.g_bank[1].u_bank.u_macro.lines[row / 8];
        2: stored = u_window.g_bank[2].u_bank.u_macro.lines[row / 8];
        3: stored = u_window.g_bank[3].u_bank.u_macro.lines[row / 8];
        4: stored = u_window.g_bank[4].u_bank.u_macro.lines[row / 8];
        5: stored = u_window.g_bank[5].u_bank.u_macro.lines[row / 8];
        6: stored = u_window.g_bank[6].u_bank.u_macro.lines[row / 8];
        default: stored = u_window.g_bank[7].u_bank.u_macro.lines[row / 8];
      endcase
      if (stored !== shadow[row]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("%0d window rows differ from the rows written", mismatches);
      errors++;
    end
  endtask

  // Start a decode, abort it part way and check that the engine goes quiet.
  // The rows it wrote before the abort are checked like any others.
  task automatic run_abort(input int decode);
    int wait_cycles;
    cmd_total    = decode_cmds[decode];
    lit_total    = decode_lits[decode];
    out_total    = decode_out[decode];
    cmd_head     <= 0;
    cmd_tail     <= 0;
    lit_head     <= 0;
    lit_tail     <= 0;
    lit_needed   <= 0;
    rows_written <= 0;
    dec_start    <= 1'b1;
    @(posedge clk);
    dec_start <= 1'b0;
    feeding   <= 1'b1;
    wait_cycles = $urandom_range(20, decode_out[decode] / 40);
    repeat (wait_cycles) @(posedge clk);
    dec_abort <= 1'b1;
    feeding   <= 1'b0;
    @(posedge clk);
    dec_abort <= 1'b0;
    cmd_head  <= 0;
    cmd_tail  <= 0;
    lit_head  <= 0;
    lit_tail  <= 0;
    @(posedge clk);
    for (int index = 0; index < 40; index++) begin
      if (copy_wr_en || win_rd_en != 2'b00 || out_bytes != 6'd0 || lit_pop != 6'd0 || cmd_pop != 2'd0 || copy_done) begin
        $error("decode %0d: engine active %0d cycles after dec_abort", decode, index + 1);
        errors++;
      end
      @(posedge clk);
    end
    $display("decode %0d: aborted after %0d cycles and %0d rows", decode, wait_cycles, rows_written);
  endtask

  // Start a decode, abort it a few cycles after its third store read, while
  // the load is still on its way to the entry, and return in the abort cycle
  // so that the caller's dec_start follows at once. Its rows are checked like
  // any others.
  int restart_loads;

  initial begin
    restart_loads = 0;
  end

  always @(posedge clk) begin
    if (dec_abort && (u_copy.plan_store_load || u_copy.u_lane_control.s1_store_load || u_copy.source_store_load)) begin
      restart_loads++;
    end
  end

  task automatic run_restart(input int decode, input int delay);
    int     reads;
    longint start_cycle;
    int     saved_cmd_base;
    int     saved_lit_base;
    int     saved_out_base;
    saved_cmd_base = cmd_base;
    saved_lit_base = lit_base;
    saved_out_base = out_base;
    cmd_base     = cmd_base - decode_cmds[decode];
    lit_base     = lit_base - decode_lits[decode];
    out_base     = out_base - decode_out[decode];
    cmd_total    = decode_cmds[decode];
    lit_total    = decode_lits[decode];
    out_total    = decode_out[decode];
    cmd_head     <= 0;
    cmd_tail     <= 0;
    lit_head     <= 0;
    lit_tail     <= 0;
    lit_needed   <= 0;
    rows_written <= 0;
    dec_start    <= 1'b1;
    @(posedge clk);
    dec_start <= 1'b0;
    feeding   <= 1'b1;

    reads       = 0;
    start_cycle = cycle;
    while (reads < 3 && cycle - start_cycle < 20000) begin
      @(negedge clk);
      if (u_copy.u_planner.store_go) begin
        reads++;
      end
    end
    if (reads < 3) begin
      $error("decode %0d: %0d store reads before the restart, 3 expected", decode, reads);
      errors++;
    end

    repeat (delay) @(posedge clk);
    dec_abort <= 1'b1;
    feeding   <= 1'b0;
    @(posedge clk);
    dec_abort <= 1'b0;
    cmd_base  = saved_cmd_base;
    lit_base  = saved_lit_base;
    out_base  = saved_out_base;
    $display("decode %0d: aborted %0d cycles after a store read, after %0d rows", decode, delay, rows_written);
  endtask

  task automatic load_case();
    int    file;
    int    count;
    int    commands;
    int    literals;
    int    outputs;
    file = $fopen({case_dir, "/meta.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/meta.txt", case_dir);
    end
    decode_total = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", commands, literals, outputs);
      if (count == 3) begin
        decode_cmds[decode_total] = commands;
        decode_lits[decode_total] = literals;
        decode_out[decode_total]  = outputs;
        decode_total++;
      end
      else begin
        break;
      end
    end
    $fclose(file);
    $readmemh({case_dir, "/cmds.hex"}, cmd_mem);
    $readmemh({case_dir, "/lits.hex"}, lit_mem);
    $readmemh({case_dir, "/out.hex"}, out_mem);
  endtask

  initial begin
    int     passed;
    int     failed;
    longint sum_bytes;
    longint sum_cycles;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=folder given");
    end
    if (!$value$plusargs("name=%s", case_name)) begin
      case_name = case_dir;
    end
    full_mode = $test$plusargs("full") ? 1 : 0;
    corrupt   = $test$plusargs("corrupt") ? 1 : 0;
    abort_mode = $test$plusargs("abort") ? 1 : 0;
    // lowest throughput in hundredths of a byte a cycle, 0 for none
    if (!$value$plusargs("decode_floor=%d", decode_floor)) begin
      decode_floor = 0;
    end
    if (!$value$plusargs("floor=%d", floor)) begin
      floor = 0;
    end
    // read-ahead entries that must see a hit, 0 for no check
    if (!$value$plusargs("min_entries=%d", min_entries)) begin
      min_entries = 0;
    end
    // store events that the case must show, with the number of entries: all
    // busy at once, a reload after a release, a stored B on as A, and an
    // abort with busy entries in abort runs
    if (!$value$plusargs("store=%d", store_entries)) begin
      store_entries = 0;
    end
    load_case();

    errors       = 0;
    checks       = 0;
    cycle        = 0;
    feeding      = 1'b0;
    dec_start    = 1'b0;
    dec_abort    = 1'b0;
    cmd_head     = 0;
    cmd_tail     = 0;
    lit_head     = 0;
    lit_tail     = 0;
    lit_needed   = 0;
    cmd_total    = 0;
    lit_total    = 0;
    out_total    = 0;
    init_active  = 1'b1;
    init_wr_en   = 1'b0;
    init_wr_row  = '0;
    init_wr_data = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // fill the window with random rows first
    for (int row = 0; row < 2048; row++) begin
      logic [255:0] data;
      for (int index = 0; index < 8; index++) begin
        data[32 * index +: 32] = $urandom;
      end
      init_wr_en   <= 1'b1;
      init_wr_row  <= 11'(row);
      init_wr_data <= data;
      @(posedge clk);
    end
    init_wr_en <= 1'b0;
    @(posedge clk);
    init_active <= 1'b0;
    repeat (2) @(posedge clk);

    passed     = 0;
    failed     = 0;
    sum_bytes  = 0;
    sum_cycles = 0;
    cmd_base   = 0;
    lit_base   = 0;
    out_base   = 0;
    for (int decode = 0; decode < decode_total; decode++) begin
      int     errors_before;
      longint start_cycle;
      longint limit;
      errors_before = errors;
      if (abort_mode != 0 && decode_out[decode] >= 2000) begin
        run_abort(decode);
      end
      if ($test$plusargs("restart") && decode > 0) begin
        run_restart(decode - 1, 1 + decode % 3);
      end
      cmd_total     = decode_cmds[decode];
      lit_total     = decode_lits[decode];
      out_total     = decode_out[decode];
      cmd_head      <= 0;
      cmd_tail      <= 0;
      lit_head      <= 0;
      lit_tail      <= 0;
      lit_needed    <= 0;
      rows_written  <= 0;
      bytes_out     <= 0;
      done_count    <= 0;
      first_cycle   <= -1;
      last_cycle    <= -1;
      dec_start     <= 1'b1;
      @(posedge clk);
      dec_start   <= 1'b0;
      feeding     <= 1'b1;
      start_cycle = cycle;
      limit       = 40 * longint'(out_total) + 20000;
      while (done_count == 0 && cycle - start_cycle < limit) begin
        @(posedge clk);
      end
      repeat (8) @(posedge clk);
      feeding <= 1'b0;
      @(posedge clk);
      if (done_count != 1) begin
        $error("decode %0d: copy_done seen %0d times", decode, done_count);
        errors++;
      end
      if (rows_written != (out_total + 31) / 32) begin
        $error("decode %0d: %0d rows written, %0d expected", decode, rows_written, (out_total + 31) / 32);
        errors++;
      end
      if (bytes_out != out_total) begin
        $error("decode %0d: out_bytes adds up to %0d, %0d expected", decode, bytes_out, out_total);
        errors++;
      end
      if (cmd_head != cmd_total || lit_head != lit_total) begin
        $error("decode %0d: took %0d of %0d commands and %0d of %0d literals",
               decode, cmd_head, cmd_total, lit_head, lit_total);
        errors++;
      end
      if (commands_done != longint'(cmd_total)) begin
        $error("decode %0d: %0d commands completed, %0d expected", decode, commands_done, cmd_total);
        errors++;
      end
      if (out_total > 0 && first_cycle >= 0) begin
        sum_bytes  += out_total;
        sum_cycles += last_cycle - first_cycle + 1;
        $display("decode %0d: %0d bytes in %0d cycles, %0.2f bytes a cycle", decode, out_total,
                 last_cycle - first_cycle + 1, real'(out_total) / real'(last_cycle - first_cycle + 1));
        if (decode_floor != 0 && longint'(out_total) * 100 < longint'(decode_floor) * longint'(last_cycle - first_cycle + 1)) begin
          $error("decode %0d: %0.2f bytes a cycle is below the floor of %0.2f", decode,
                 real'(out_total) / real'(last_cycle - first_cycle + 1), real'(decode_floor) / 100.0);
          errors++;
        end
      end
      if (errors == errors_before) begin
        passed++;
      end
      else begin
        failed++;
      end
      cmd_base += cmd_total;
      lit_base += lit_total;
      out_base += out_total;
    end
    check_banks();
    if (sum_cycles > 0) begin
      $display("throughput %s (%s): %0d bytes in %0d cycles, %0.2f bytes a cycle", case_name,
               full_mode != 0 ? "queues full" : "random gaps", sum_bytes, sum_cycles,
               real'(sum_bytes) / real'(sum_cycles));
    end
    if (floor != 0 && sum_bytes * 100 < longint'(floor) * sum_cycles) begin
      $error("throughput %0.2f bytes a cycle is below the floor of %0.2f",
             real'(sum_bytes) / real'(sum_cycles), real'(floor) / 100.0);
      errors++;
    end
    if (store_entries != 0 && (store_most_busy < store_entries || store_reloads == 0 || store_continued == 0
                         || intake_full_waits == 0 || (abort_mode != 0 && store_aborts == 0))) begin
      $error("store events missing: %0d of %0d entries busy at most, %0d reloads, %0d stored B on as A, %0d cycles of a full intake queue with commands waiting, %0d aborts with busy entries",
             store_most_busy, store_entries, store_reloads, store_continued, intake_full_waits, store_aborts);
      errors++;
    end
    if ($test$plusargs("far") && (far_stored[0] == 0 || far_stored[1] == 0 || far_stored[2] == 0)) begin
      $error("store reads at offset 65535 with s[4:0] = 0, 25, 31: %0d %0d %0d, each must occur", far_stored[0], far_stored[1], far_stored[2]);
      errors++;
    end
    if ($test$plusargs("split") && split_28 == 0) begin
      $error("no stored B of (1, 8) at s[4:0] = 28 split 4 / 4 after an A of 27 bytes");
      errors++;
    end
    if ($test$plusargs("forced") && forced_port1_reads == 0) begin
      $error("B never waited for a forced write while port 1 read ahead and only the store had a port 0 candidate");
      errors++;
    end
    if ($test$plusargs("restart") && restart_loads != decode_total - 1) begin
      $error("%0d of %0d restarts made with a store load in flight", restart_loads, decode_total - 1);
      errors++;
    end
    if ($test$plusargs("lap") && stat_aliases == 0) begin
      $error("no high pair was named again a lap later (%0d high pairs, %0d read after the write of row t + 2048)",
             stat_high_pairs, stat_late_pairs);
      errors++;
    end
    if ($countones(entries_hit) < min_entries) begin
      $error("read-ahead hits in %0d entries (mask %b), fewer than %0d", $countones(entries_hit), entries_hit, min_entries);
      errors++;
    end
    $display("%0d rows checked", checks);
    $display("copy_engine %s: %0d passed, %0d failed", case_name, passed, failed + (errors > 0 && failed == 0 ? 1 : 0));
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule

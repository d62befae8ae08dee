// Unit testbench of the token parser, driven by cases from gen_streams.py.
module tb_token_parser;

  localparam int IDLE_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic [127:0]     cmp_tdata;
  logic [15:0]      cmp_tkeep;
  logic             cmp_tlast;
  logic             cmp_tvalid;
  logic             cmp_tready;
  logic             dec_start;
  logic             dec_abort;
  logic             drain_start;
  logic             drain_busy;
  logic             dec_error;
  logic [2:0]       dec_error_code;
  logic             block_done;
  logic [1:0]       seq_done;
  logic [1:0]       cmd_count;
  logic [1:0][6:0]  cmd_lit_len;
  logic [1:0][15:0] cmd_match_len;
  logic [1:0][15:0] cmd_offset;
  logic [1:0]       cmd_last;
  logic [1:0]       cmd_pop;
  logic [255:0]     lit_data;
  logic [7:0]       lit_count;
  logic [5:0]       lit_pop;

  token_parser dut (
    .clk            (clk),
    .rst            (rst),
    .cmp_tdata      (cmp_tdata),
    .cmp_tkeep      (cmp_tkeep),
    .cmp_tlast      (cmp_tlast),
    .cmp_tvalid     (cmp_tvalid),
    .cmp_tready     (cmp_tready),
    .dec_start      (dec_start),
    .dec_abort      (dec_abort),
    .drain_start    (drain_start),
    .drain_busy     (drain_busy),
    .dec_error      (dec_error),
    .dec_error_code (dec_error_code),
    .block_done     (block_done),
    .seq_done       (seq_done),
    .cmd_count      (cmd_count),
    .cmd_lit_len    (cmd_lit_len),
    .cmd_match_len  (cmd_match_len),
    .cmd_offset     (cmd_offset),
    .cmd_last       (cmd_last),
    .cmd_pop        (cmd_pop),
    .lit_data       (lit_data),
    .lit_count      (lit_count),
    .lit_pop        (lit_pop)
  );

  // case data
  typedef struct {
    int lit;
    int match;
    int offset;
    int last;
  } command_t;

  typedef struct {
    logic [15:0]  keep;
    logic         last;
    logic [127:0] data;
  } beat_t;

  string      case_name;
  int         case_kind;
  int         pop_mode;
  int         gap_mode;
  int         expected_error;
  int         expected_blocks;
  int         expected_sequences;
  int         input_bytes;
  int         bubbles_allowed;
  beat_t      beats[$];
  command_t   commands[$];
  logic [7:0] literals[$];

  int failures = 0;
  bit trace = 1'b0;
  bit profile = 1'b0;
  int cases_run = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s: %s (time %0t)", case_name, message, $time);
    end
  endfunction

  function automatic bit read_case(int file);
    int beat_count;
    int command_count;
    int literal_count;
    int literal_lines;
    int got;
    beats.delete();
    commands.delete();
    literals.delete();
    got = $fscanf(file, "case %s %d %d %d %d %d %d %d %d %d %d %d %d\n", case_name, case_kind,
                  pop_mode, gap_mode, beat_count, command_count, literal_count, literal_lines,
                  expected_error, expected_blocks, expected_sequences, input_bytes, bubbles_allowed);
    if (got != 13) begin
      return 1'b0;
    end
    for (int k = 0; k < beat_count; k++) begin
      beat_t b;
      int    last;
      got = $fscanf(file, "%h %d %h\n", b.keep, last, b.data);
      b.last = last[0];
      beats.push_back(b);
    end
    for (int k = 0; k < command_count; k++) begin
      command_t c;
      got = $fscanf(file, "%d %d %d %d\n", c.lit, c.match, c.offset, c.last);
      commands.push_back(c);
    end
    for (int k = 0; k < literal_lines; k++) begin
      logic [511:0] line;
      int           n;
      n = literal_count - 64 * k;
      if (n > 64) begin
        n = 64;
      end
      got = $fscanf(file, "%h\n", line);
      for (int i = 0; i < n; i++) begin
        literals.push_back(line[8 * (n - 1 - i) +: 8]);
      end
    end
    return 1'b1;
  endfunction

  // one case
  int beat_index;
  int command_index;
  int literal_index;
  int popped_literal_lengths;
  int merged_literals;
  int bubbles;
  bit last_taken;
  bit error_seen;
  bit aborting;
  bit aborted;
  bit drain_model;
  bit finished;
  int sequences_seen;
  int blocks_seen;
  longint cycle;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint start_cycle;
  longint end_cycle;
  int idle;

  task automatic run_case();
    beat_index             = 0;
    command_index          = 0;
    literal_index          = 0;
    popped_literal_lengths = 0;
    merged_literals        = 0;
    bubbles                = 0;
    last_taken             = 1'b0;
    error_seen             = 1'b0;
    aborting               = 1'b0;
    aborted                = 1'b0;
    drain_model            = 1'b0;
    finished               = 1'b0;
    sequences_seen         = 0;
    blocks_seen            = 0;
    first_beat_cycle       = -1;
    last_beat_cycle        = -1;
    idle                   = 0;

    @(negedge clk);
    if (cmp_tready) begin
      fail("cmp_tready high before the start");
    end
    if (case_kind == 0) begin
      dec_start = 1'b1;
    end else begin
      drain_start = 1'b1;
      drain_model = 1'b1;
    end
    start_cycle = cycle;

    while (!finished) begin
      @(negedge clk);
      dec_start   = 1'b0;
      drain_start = 1'b0;
      dec_abort   = 1'b0;
      check_outputs();
      drive_consumer();
      drive_beats();
      idle++;
      if (idle > IDLE_LIMIT) begin
        fail($sformatf("no progress: beat %0d of %0d, command %0d of %0d, literal %0d of %0d",
                       beat_index, beats.size(), command_index, commands.size(),
                       literal_index, literals.size()));
        finished = 1'b1;
      end
    end

    // quiet afterwards
    if (trace) begin
      $display("%0t %s end, shown %0d (%0d, %0d, %0d, %0d)", $time, case_name, cmd_count, cmd_lit_len[0],
               cmd_match_len[0], cmd_offset[0], cmd_last[0]);
    end
    @(negedge clk);
    cmd_pop    = 2'd0;
    lit_pop    = 6'd0;
    cmp_tvalid = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (cmp_tready | drain_busy | dec_error | (cmd_count != 2'd0) | (lit_count != 8'd0)) begin
        fail($sformatf("activity after the end: tready %0d drain %0d error %0d commands %0d literals %0d",
                       cmp_tready, drain_busy, dec_error, cmd_count, lit_count));
      end
    end
    if (beat_index != beats.size()) begin
      fail($sformatf("%0d beats of %0d taken", beat_index, beats.size()));
    end
    if (expected_error != 0 && !error_seen) begin
      fail($sformatf("no dec_error, expected code %0d", expected_error));
    end
    if (expected_error == 0 && case_kind == 0) begin
      if (sequences_seen != expected_sequences) begin
        fail($sformatf("seq_done total %0d, expected %0d", sequences_seen, expected_sequences));
      end
      if (blocks_seen != expected_blocks) begin
        fail($sformatf("block_done total %0d, expected %0d", blocks_seen, expected_blocks));
      end
    end
    cases_run++;
  endtask

  function automatic void check_outputs();
    int shown_literals;

    // counters and error
    sequences_seen += int'(seq_done);
    blocks_seen    += int'(block_done);
    if (dec_error) begin
      if (error_seen) begin
        fail("second dec_error");
      end
      error_seen = 1'b1;
      aborting   = 1'b1;
      if (dec_error_code != 3'(expected_error)) begin
        fail($sformatf("error code %0d, expected %0d", dec_error_code, expected_error));
      end
    end else if (aborting) begin
      dec_abort = 1'b1;
      aborting  = 1'b0;
      aborted   = 1'b1;
    end

    // command heads: field limits; the contents are compared when popped
    shown_literals = 0;
    for (int k = 0; k < 2; k++) begin
      if (k < int'(cmd_count)) begin
        shown_literals += int'(cmd_lit_len[k]);
        if (cmd_lit_len[k] > 7'd64) begin
          fail($sformatf("command with %0d literal bytes", cmd_lit_len[k]));
        end
        if (cmd_lit_len[k] == 7'd0 && cmd_match_len[k] == 16'd0 && !cmd_last[k]) begin
          fail("empty command that is not the last");
        end
      end
    end

    // literal bytes and the literals-first rule
    for (int k = 0; k < 32; k++) begin
      if (k < int'(lit_count) && literal_index + k < literals.size()) begin
        if (lit_data[8 * k +: 8] != literals[literal_index + k]) begin
          fail($sformatf("literal byte %0d is %02x, expected %02x", literal_index + k,
                         lit_data[8 * k +: 8], literals[literal_index + k]));
          break;
        end
      end
    end
    if (expected_error == 0 && literal_index + int'(lit_count) > literals.size()) begin
      fail($sformatf("%0d literal bytes held beyond the %0d expected",
                     literal_index + int'(lit_count) - literals.size(), literals.size()));
    end
    // the abort empties both queues, so the balance only holds before it
    if (!aborted && literal_index + int'(lit_count) < popped_literal_lengths + shown_literals) begin
      fail("a command is shown before its literal bytes");
    end
    if (lit_count == 8'd255 && dut.u_literals.stored != 8'd255) begin
      fail("lit_count at 255 with fewer bytes stored");
    end

    // input handshake rules
    if (cmp_tready && last_taken && !drain_model) begin
      fail("cmp_tready high after the packet was taken");
    end
    if (drain_busy != drain_model) begin
      fail($sformatf("drain_busy %0d, expected %0d", drain_busy, drain_model));
    end
  endfunction

  function automatic void drive_consumer();
    int pop_commands;
    int pop_literals;
    int most;
    most = (lit_count > 8'd32) ? 32 : int'(lit_count);
    case (pop_mode)
      0: begin
        pop_commands = int'(cmd_count);
        pop_literals = most;
      end
      1: begin
        pop_commands = $urandom_range(int'(cmd_count), 0);
        pop_literals = ($urandom_range(3, 0) == 0) ? most : $urandom_range(most, 0);
      end
      default: begin
        pop_commands = ($urandom_range(9, 0) == 0) ? int'(cmd_count) : 0;
        pop_literals = ($urandom_range(9, 0) == 0) ? most : 0;
      end
    endcase
    if (dec_abort) begin
      pop_commands = 0;
      pop_literals = 0;
    end
    cmd_pop = 2'(pop_commands);
    lit_pop = 6'(pop_literals);
    for (int k = 0; k < pop_commands; k++) begin
      if (trace) begin
        $display("%0t %s pop (%0d, %0d, %0d, %0d)", $time, case_name, cmd_lit_len[k], cmd_match_len[k],
                 cmd_offset[k], cmd_last[k]);
      end
      popped_literal_lengths += int'(cmd_lit_len[k]);
      merged_literals        += int'(cmd_lit_len[k]);
      // literal-only commands are merged into the next command with a match or the last one
      if (cmd_match_len[k] != 16'd0 || cmd_last[k]) begin
        if (command_index >= commands.size()) begin
          fail($sformatf("command %0d popped, only %0d expected", command_index, commands.size()));
        end else if (merged_literals != commands[command_index].lit ||
                     int'(cmd_match_len[k]) != commands[command_index].match ||
                     (commands[command_index].match != 0 && int'(cmd_offset[k]) != commands[command_index].offset) ||
                     (int'(cmd_last[k]) != commands[command_index].last && expected_error == 0)) begin
          fail($sformatf("command %0d is (%0d, %0d, %0d, %0d) merged, expected (%0d, %0d, %0d, %0d)",
                         command_index, merged_literals, cmd_match_len[k], cmd_offset[k], cmd_last[k],
                         commands[command_index].lit, commands[command_index].match,
                         commands[command_index].offset, commands[command_index].last));
        end
        if (command_index < commands.size() && commands[command_index].last != 0 && cmd_last[k]) begin
          end_cycle = cycle;
        end
        command_index++;
        merged_literals = 0;
      end
      idle = 0;
    end
    literal_index += pop_literals;
    if (pop_literals != 0) begin
      idle = 0;
    end

    // a clean decode ends with the last command and all its literal bytes taken
    if (case_kind == 0 && expected_error == 0 && command_index == commands.size() &&
        literal_index == literals.size()) begin
      finished = 1'b1;
    end
    // an error ends once the abort is done and any drain is over
    if (error_seen && !aborting && !dec_abort && beat_index == beats.size() && !drain_model &&
        !dec_error) begin
      finished = 1'b1;
    end
    if (case_kind == 1 && beat_index == beats.size() && !drain_model && !drain_start) begin
      finished = 1'b1;
    end
  endfunction

  function automatic void drive_beats();
    bit offer;
    bit taken;
    offer = beat_index < beats.size();
    if (gap_mode == 1 && $urandom_range(3, 0) == 0) begin
      offer = 1'b0;
    end
    if (expected_error != 0 && !error_seen && $urandom_range(1, 0) == 0 && gap_mode == 1) begin
      offer = 1'b0;
    end
    cmp_tvalid = offer;
    if (offer) begin
      cmp_tdata = beats[beat_index].data;
      cmp_tkeep = beats[beat_index].keep;
      cmp_tlast = beats[beat_index].last;
    end else begin
      cmp_tdata = {4{$urandom()}};
      cmp_tkeep = 16'($urandom());
      cmp_tlast = 1'($urandom());
    end
    taken = offer & cmp_tready;
    if (offer && !cmp_tready && first_beat_cycle >= 0 && !last_taken) begin
      bubbles++;
    end
    if (taken) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      if (beats[beat_index].last) begin
        last_taken      = 1'b1;
        last_beat_cycle = cycle;
      end
      beat_index++;
      idle = 0;
    end

    // drain state as the parser must hold it in the next cycle
    if (dec_error && !last_taken) begin
      drain_model = 1'b1;
    end else if (drain_model && taken && beats[beat_index - 1].last) begin
      drain_model = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // events seen over the run
  int seen_redirect;
  int seen_pair;
  int seen_open;
  int seen_close;
  int seen_last;
  int seen_general;
  int seen_wait;
  int seen_error[8];
  int seen_drain;

  always @(posedge clk) begin
    if (!rst) begin
      seen_redirect += int'(dut.u_extract.redirect);
      seen_pair     += int'(dut.u_scan.whole_second);
      seen_open     += int'(dut.u_scan.open_first | dut.u_scan.open_second);
      seen_close    += int'(dut.u_scan.close_go);
      seen_last     += int'(dut.u_scan.open_last);
      seen_general  += int'(dut.u_scan.mode != 4'd2 && dut.u_scan.mode != 4'd1 && dut.u_scan.mode > 4'd0 &&
                            dut.u_scan.mode < 4'd10 && !dut.u_scan.close_go);
      seen_wait     += int'(dut.u_scan.mode == 4'd2 && dut.u_scan.ready && dut.u_scan.first_wait &&
                            !dut.u_scan.whole_first && !dut.u_scan.open_first);
      seen_drain    += int'(drain_busy);
      if (dec_error) begin
        seen_error[dec_error_code]++;
      end
    end
  end

  // the room rule must never let a write overrun bytes still held
  always @(posedge clk) begin
    if (!rst && !dut.u_literals.clear) begin
      if (int'(dut.u_literals.stored) + int'(dut.u_literals.commit_bytes) > 255 + int'(lit_pop)) begin
        fail($sformatf("literal queue overrun: %0d bytes written over %0d held, %0d popped",
                       dut.u_literals.commit_bytes, dut.u_literals.stored, lit_pop));
      end
    end
  end

  // where scan cycles go, for the throughput runs
  int tally[8];

  always @(posedge clk) begin
    if (profile) begin
      if (dut.u_scan.whole_first || dut.u_scan.open_first) tally[0]++;
      else if (dut.u_scan.close_go) tally[1]++;
      else if (dut.u_scan.mode == 4'd1) tally[2]++;
      else if (dut.u_scan.mode == 4'd5 || dut.u_scan.mode == 4'd9) tally[3]++;
      else if (dut.u_scan.mode != 4'd2) tally[4]++;
      else tally[5]++;
      if (dut.u_scan.whole_second || dut.u_scan.open_second) tally[6]++;
      if (dut.u_ring.beat_valid && !dut.u_ring.beat_pop) tally[7]++;
    end
  end

  initial begin
    int     file;
    string  path;
    longint total_sequences;
    longint total_cycles;
    cycle       = 0;
    dec_start   = 1'b0;
    dec_abort   = 1'b0;
    drain_start = 1'b0;
    cmd_pop     = 2'd0;
    lit_pop     = 6'd0;
    cmp_tvalid  = 1'b0;
    cmp_tdata   = '0;
    cmp_tkeep   = '0;
    cmp_tlast   = 1'b0;
    trace   = $test$plusargs("trace");
    profile = $test$plusargs("profile");
    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    while (read_case(file)) begin
      run_case();
      if (case_name.substr(0, 4) == "perf_") begin
        total_cycles = last_beat_cycle - first_beat_cycle + 1;
        $display("PERF %s input_bytes %0d beats_cycles %0d bytes_per_cycle %.2f sequences %0d sequences_per_cycle %.3f decode_cycles %0d bubbles %0d",
                 case_name, input_bytes, total_cycles, real'(input_bytes) / real'(total_cycles),
                 sequences_seen, real'(sequences_seen) / real'(total_cycles), end_cycle - start_cycle, bubbles);
        if (bubbles_allowed >= 0 && bubbles > bubbles_allowed) begin
          fail($sformatf("%0d input bubbles, %0d allowed", bubbles, bubbles_allowed));
        end
        if (profile) begin
          $display("  token %0d close %0d size %0d run %0d general %0d idle %0d | second %0d ring_full %0d",
                   tally[0], tally[1], tally[2], tally[3], tally[4], tally[5], tally[6], tally[7]);
          for (int k = 0; k < 8; k++) tally[k] = 0;
        end
      end
    end
    $fclose(file);
    $display("EVENTS redirect %0d pair %0d open %0d close %0d open_last %0d general_cycles %0d wait_cycles %0d drain_cycles %0d errors 1:%0d 2:%0d 3:%0d 4:%0d",
             seen_redirect, seen_pair, seen_open, seen_close, seen_last, seen_general, seen_wait, seen_drain,
             seen_error[1], seen_error[2], seen_error[3], seen_error[4]);
    if (failures == 0) begin
      $display("PASS %0d cases", cases_run);
    end else begin
      $display("FAIL %0d failures in %0d cases", failures, cases_run);
    end
    $finish;
  end

endmodule

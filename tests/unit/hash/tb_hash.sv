// Unit testbench of the rehash unit and the hash table.
module tb_hash;

  parameter int HASH_LANES = 8;

  localparam int FILL_CYCLES = 8;
  localparam int FULL_LIMIT = (HASH_LANES == 4) ? 20000 : 18000;

  logic clk = 1'b0;
  logic rst = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // rehash unit
  logic              rh_start = 1'b0;
  logic [15:0]       rh_end_pos = '0;
  logic [16:0]       rh_hist_len = '0;
  logic              rh_done;
  logic              rh_stall;
  logic              win_rd_en;
  logic [10:0]       win_rd_row;
  logic [511:0]      win_rd_data;
  logic [1:0]        rh_ins_valid;
  logic [1:0][7:0]   rh_ins_bucket;
  logic [1:0][15:0]  rh_ins_pos;

  rehash_unit #(
    .HASH_LANES (HASH_LANES)
  ) u_rehash (
    .clk          (clk),
    .rst          (rst),
    .rh_start     (rh_start),
    .rh_end_pos   (rh_end_pos),
    .rh_hist_len  (rh_hist_len),
    .rh_done      (rh_done),
    .rh_stall     (rh_stall),
    .win_rd_en    (win_rd_en),
    .win_rd_row   (win_rd_row),
    .win_rd_data  (win_rd_data),
    .ins_valid    (rh_ins_valid),
    .ins_bucket   (rh_ins_bucket),
    .ins_pos      (rh_ins_pos)
  );

  rehash_window_model u_window (
    .clk     (clk),
    .rd_en   (win_rd_en),
    .rd_row  (win_rd_row),
    .rd_data (win_rd_data)
  );

  // hash table, inserts from the rehash unit or from the bench
  logic              direct = 1'b0;
  logic              ht_clear = 1'b0;
  logic [1:0]        tb_ins_valid = '0;
  logic [1:0][7:0]   tb_ins_bucket = '0;
  logic [1:0][15:0]  tb_ins_pos = '0;
  logic [1:0]        ins_valid;
  logic [1:0][7:0]   ins_bucket;
  logic [1:0][15:0]  ins_pos;
  logic              lk_valid = 1'b0;
  logic [7:0]        lk_bucket = '0;
  logic              lk_ready;
  logic              lk_result_valid;
  logic [3:0][15:0]  lk_result_pos;
  logic [3:0]        lk_result_way_valid;

  assign ins_valid  = direct ? tb_ins_valid  : rh_ins_valid;
  assign ins_bucket = direct ? tb_ins_bucket : rh_ins_bucket;
  assign ins_pos    = direct ? tb_ins_pos    : rh_ins_pos;

  hash_table u_table (
    .clk                 (clk),
    .rst                 (rst),
    .scan_mode           (1'b0),
    .ht_clear            (ht_clear),
    .ins_valid           (ins_valid),
    .ins_bucket          (ins_bucket),
    .ins_pos             (ins_pos),
    .lk_valid            (lk_valid),
    .lk_bucket           (lk_bucket),
    .lk_ready            (lk_ready),
    .lk_result_valid     (lk_result_valid),
    .lk_result_pos       (lk_result_pos),
    .lk_result_way_valid (lk_result_way_valid)
  );

  // no unknown control output once out of reset
  int unknowns = 0;

  always @(negedge clk) begin
    if (!rst && $isunknown({rh_done, rh_stall, win_rd_en, rh_ins_valid, lk_ready, lk_result_valid})) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
      end
    end
  end

  // reference table
  logic [3:0][15:0] model_pos [256];
  logic [3:0]       model_valid [256];
  logic [1:0]       model_pointer [256];

  function automatic void model_clear();
    for (int bucket = 0; bucket < 256; bucket++) begin
      model_pos[bucket]     = '0;
      model_valid[bucket]   = '0;
      model_pointer[bucket] = '0;
    end
  endfunction

  function automatic void model_insert(logic [7:0] bucket, logic [15:0] pos);
    model_pos[bucket][model_pointer[bucket]]   = pos;
    model_valid[bucket][model_pointer[bucket]] = 1'b1;
    model_pointer[bucket] = model_pointer[bucket] + 2'd1;
  endfunction

  function automatic logic [7:0] word_bucket(logic [15:0] pos);
    logic [31:0] word;
    logic [31:0] product;
    for (int index = 0; index < 4; index++) begin
      word[8 * index +: 8] = u_window.bytes[16'(pos + 16'(index))];
    end
    product = word * 32'd2654435761;
    return product[31:24];
  endfunction

  int failures = 0;
  int passes = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Drive a lookup of every bucket, one a cycle, and compare each result two
  // cycles later with the reference table.
  task automatic check_table(string name);
    int issued_cycle [$];
    int issued_bucket [$];
    int bucket;
    bucket = 0;
    while (bucket < 256 || issued_cycle.size() > 0) begin
      lk_valid  = bucket < 256;
      lk_bucket = 8'(bucket);
      @(negedge clk);
      if (lk_valid && !lk_ready) begin
        fail($sformatf("%s: lookup of bucket %0d held with no insert", name, bucket));
      end
      if (issued_cycle.size() > 0 && issued_cycle[0] + 2 == cycle) begin
        int expected;
        void'(issued_cycle.pop_front());
        expected = issued_bucket.pop_front();
        if (!lk_result_valid) begin
          fail($sformatf("%s: no result for bucket %0d", name, expected));
        end
        else if (lk_result_way_valid !== model_valid[expected]) begin
          fail($sformatf("%s: bucket %0d valid %b, expected %b", name, expected,
                         lk_result_way_valid, model_valid[expected]));
        end
        else begin
          for (int way = 0; way < 4; way++) begin
            if (model_valid[expected][way] && lk_result_pos[way] !== model_pos[expected][way]) begin
              fail($sformatf("%s: bucket %0d way %0d holds %0d, expected %0d", name, expected,
                             way, lk_result_pos[way], model_pos[expected][way]));
            end
          end
        end
      end
      else if (lk_result_valid) begin
        fail($sformatf("%s: result without a lookup", name));
      end
      if (lk_valid && lk_ready) begin
        issued_cycle.push_back(cycle);
        issued_bucket.push_back(bucket);
        bucket++;
      end
      next_cycle();
    end
    lk_valid = 1'b0;
  endtask

  // Random start: the flops begin with the values the simulator gives them
  // and the reset has lasted one cycle. Nothing may be active, and the reset
  // alone must leave the table empty.
  task automatic random_start_check();
    errors = 0;
    repeat (20) begin
      @(negedge clk);
      if (rh_done || rh_stall || win_rd_en || (|rh_ins_valid) || lk_result_valid || !lk_ready) begin
        fail("output active after the reset from a random start");
      end
      next_cycle();
    end
    model_clear();
    check_table("random start");
    $display("%-24s %s", "random start", errors == 0 ? "ok" : "FAILED");
    if (errors == 0) begin
      passes++;
    end
    else begin
      failures++;
    end
  endtask

  // expected insert stream of a rehash, one entry a cycle
  typedef struct packed {
    logic [1:0]       valid;
    logic [1:0][7:0]  bucket;
    logic [1:0][15:0] pos;
    logic             stall;
  } insert_cycle_t;

  int rehash_cycles;
  int rehash_stalls;
  int rehash_inserts;

  task automatic run_rehash(string name, logic [15:0] end_pos, logic [16:0] hist_len);
    insert_cycle_t expected [$];
    int inserts;
    int start_cycle;
    int first_cycle;
    int done_cycle;
    int index;
    int stalls;
    int reads;
    logic [15:0] start;

    errors = 0;
    model_clear();
    start = end_pos - hist_len[15:0];
    inserts = (hist_len >= 4) ? (int'(hist_len) - 4) / 3 + 1 : 0;

    // round schedule and sequential reference
    for (int round_base = 0; round_base < inserts; round_base += HASH_LANES) begin
      logic [7:0]  bank_bucket [2][$];
      logic [15:0] bank_pos [2][$];
      int length;
      for (int lane = 0; lane < HASH_LANES && round_base + lane < inserts; lane++) begin
        logic [15:0] pos;
        logic [7:0]  bucket;
        pos    = start + 16'(3 * (round_base + lane));
        bucket = word_bucket(pos);
        model_insert(bucket, pos);
        bank_bucket[bucket[0]].push_back(bucket);
        bank_pos[bucket[0]].push_back(pos);
      end
      length = (bank_bucket[0].size() > bank_bucket[1].size()) ? bank_bucket[0].size() : bank_bucket[1].size();
      for (int step = 0; step < length; step++) begin
        insert_cycle_t entry;
        entry = '0;
        entry.stall = step > 0;
        for (int bank = 0; bank < 2; bank++) begin
          if (step < bank_bucket[bank].size()) begin
            entry.valid[bank]  = 1'b1;
            entry.bucket[bank] = bank_bucket[bank][step];
            entry.pos[bank]    = bank_pos[bank][step];
          end
        end
        expected.push_back(entry);
      end
    end

    // start, with the table clear
    reads = u_window.read_count;
    rh_start    = 1'b1;
    ht_clear    = 1'b1;
    rh_end_pos  = end_pos;
    rh_hist_len = hist_len;
    start_cycle = cycle;
    next_cycle();
    rh_start    = 1'b0;
    ht_clear    = 1'b0;
    rh_end_pos  = 16'($urandom);
    rh_hist_len = 17'($urandom);

    // insert stream, checked cycle by cycle from the first insert
    first_cycle = -1;
    done_cycle  = -1;
    index = 0;
    stalls = 0;
    while (done_cycle < 0 && cycle < start_cycle + 4 * inserts + 100) begin
      @(negedge clk);
      if (rh_stall) begin
        stalls++;
      end
      if (first_cycle < 0 && (|rh_ins_valid)) begin
        first_cycle = cycle;
      end
      if (first_cycle >= 0) begin
        if (index < expected.size()) begin
          insert_cycle_t entry;
          entry = expected[index];
          index++;
          if (rh_ins_valid !== entry.valid || rh_stall !== entry.stall) begin
            fail($sformatf("%s: insert %0d valid %b stall %b, expected %b %b", name, index - 1,
                           rh_ins_valid, rh_stall, entry.valid, entry.stall));
          end
          for (int bank = 0; bank < 2; bank++) begin
            if (entry.valid[bank] && (rh_ins_bucket[bank] !== entry.bucket[bank] || rh_ins_pos[bank] !== entry.pos[bank])) begin
              fail($sformatf("%s: bank %0d insert of %0d in bucket %0d, expected %0d in %0d", name, bank,
                             rh_ins_pos[bank], rh_ins_bucket[bank], entry.pos[bank], entry.bucket[bank]));
            end
          end
        end
        else if (|rh_ins_valid) begin
          fail($sformatf("%s: insert after the last expected one", name));
        end
      end
      else if (rh_stall) begin
        fail($sformatf("%s: stall before the first insert", name));
      end
      if (rh_done) begin
        done_cycle = cycle;
      end
      next_cycle();
    end

    // done timing
    if (done_cycle < 0) begin
      fail($sformatf("%s: no rh_done", name));
    end
    else if (inserts == 0) begin
      if (done_cycle != start_cycle + 1) begin
        fail($sformatf("%s: rh_done %0d cycles after rh_start with nothing to insert", name, done_cycle - start_cycle));
      end
    end
    else begin
      if (index != expected.size() || done_cycle != first_cycle + expected.size() - 1) begin
        fail($sformatf("%s: rh_done at cycle %0d, last insert expected at %0d", name, done_cycle,
                       first_cycle + expected.size() - 1));
      end
      if (first_cycle - start_cycle != FILL_CYCLES) begin
        fail($sformatf("%s: first insert %0d cycles after rh_start, expected %0d", name,
                       first_cycle - start_cycle, FILL_CYCLES));
      end
    end

    // nothing more after rh_done
    for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
      @(negedge clk);
      if (rh_done || rh_stall || (|rh_ins_valid)) begin
        fail($sformatf("%s: activity after rh_done", name));
      end
      next_cycle();
    end

    check_table(name);

    rehash_cycles  = done_cycle - start_cycle + 1;
    rehash_stalls  = stalls;
    rehash_inserts = inserts;
    if (stalls != expected.size() - (inserts + HASH_LANES - 1) / HASH_LANES) begin
      fail($sformatf("%s: %0d stall cycles, expected %0d", name, stalls,
                     expected.size() - (inserts + HASH_LANES - 1) / HASH_LANES));
    end
    $display("%-24s end %5d history %5d inserts %5d cycles %5d stalls %5d reads %5d %s", name, end_pos,
             hist_len, inserts, rehash_cycles, stalls, u_window.read_count - reads, errors == 0 ? "ok" : "FAILED");
    if (errors == 0) begin
      passes++;
    end
    else begin
      failures++;
    end
  endtask

  task automatic fill_window(int pattern);
    for (int pos = 0; pos < 65536; pos++) begin
      case (pattern)
        0: u_window.bytes[pos] = 8'($urandom);
        1: u_window.bytes[pos] = 8'd0;
        default: u_window.bytes[pos] = 8'($urandom_range(0, 1));
      endcase
    end
  endtask

  typedef struct {
    int               due;
    logic [7:0]       bucket;
    logic [3:0][15:0] pos;
    logic [3:0]       valid;
  } result_t;

  function automatic void check_result(string name, ref result_t results [$]);
    if (results.size() > 0 && results[0].due == cycle) begin
      result_t result;
      result = results.pop_front();
      if (!lk_result_valid) begin
        fail($sformatf("%s: no result for bucket %0d", name, result.bucket));
      end
      else if (lk_result_way_valid !== result.valid) begin
        fail($sformatf("%s: bucket %0d valid %b, expected %b", name, result.bucket, lk_result_way_valid, result.valid));
      end
      else begin
        for (int way = 0; way < 4; way++) begin
          if (result.valid[way] && lk_result_pos[way] !== result.pos[way]) begin
            fail($sformatf("%s: bucket %0d way %0d holds %0d, expected %0d", name, result.bucket, way,
                           lk_result_pos[way], result.pos[way]));
          end
        end
      end
    end
    else if (lk_result_valid) begin
      fail($sformatf("%s: result without a lookup", name));
    end
  endfunction

  // Random inserts and lookups on a few buckets straight into the table. A
  // lookup must be held exactly while an insert to its bucket is presented in
  // this cycle or the last one (the table writes one cycle after an insert),
  // and its result must hold every insert presented before it was taken.
  task automatic run_direct(string name, int cycles);
    result_t results [$];
    logic [7:0] buckets [6] = '{8'd10, 8'd11, 8'd36, 8'd37, 8'd200, 8'd201};
    logic [1:0]      last_valid;
    logic [1:0][7:0] last_bucket;
    int lookups;
    int holds;
    logic taken;

    errors = 0;
    direct = 1'b1;
    ht_clear = 1'b1;
    model_clear();
    next_cycle();
    ht_clear = 1'b0;
    last_valid = '0;
    last_bucket = '0;
    lookups = 0;
    holds = 0;
    taken = 1'b1;

    for (int step = 0; step < cycles; step++) begin
      logic clear_now;
      clear_now = (step % 5000) == 4999;

      // stimulus
      ht_clear = clear_now;
      for (int bank = 0; bank < 2; bank++) begin
        tb_ins_valid[bank]  = !clear_now && ($urandom_range(0, 99) < 40);
        tb_ins_bucket[bank] = buckets[2 * $urandom_range(0, 2) + bank];
        tb_ins_pos[bank]    = 16'($urandom);
      end
      if (clear_now) begin
        lk_valid = 1'b0;
      end
      else if (!lk_valid || taken) begin
        lk_valid  = $urandom_range(0, 99) < 70;
        lk_bucket = buckets[$urandom_range(0, 5)];
      end

      // checks in the middle of the cycle
      @(negedge clk);
      begin
        logic busy;
        busy = 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          busy |= tb_ins_valid[bank] && tb_ins_bucket[bank] == lk_bucket;
          busy |= last_valid[bank] && last_bucket[bank] == lk_bucket;
        end
        if (lk_ready !== !busy) begin
          fail($sformatf("%s: lk_ready %b for bucket %0d, expected %b", name, lk_ready, lk_bucket, !busy));
        end
      end
      check_result(name, results);
      if (lk_valid && lk_ready) begin
        results.push_back('{cycle + 2, lk_bucket, model_pos[lk_bucket], model_valid[lk_bucket]});
        taken = 1'b1;
        lookups++;
      end
      else if (lk_valid) begin
        taken = 1'b0;
        holds++;
      end

      // reference update at the end of the cycle
      if (clear_now) begin
        model_clear();
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (tb_ins_valid[bank]) begin
          model_insert(tb_ins_bucket[bank], tb_ins_pos[bank]);
        end
      end
      last_valid  = tb_ins_valid;
      last_bucket = tb_ins_bucket;
      next_cycle();
    end

    tb_ins_valid = '0;
    lk_valid = 1'b0;
    ht_clear = 1'b0;
    repeat (3) begin
      @(negedge clk);
      check_result(name, results);
      next_cycle();
    end
    if (results.size() != 0) begin
      fail($sformatf("%s: %0d results missing", name, results.size()));
    end
    direct = 1'b0;
    $display("%-24s cycles %0d lookups %0d held %0d %s", name, cycles, lookups, holds, errors == 0 ? "ok" : "FAILED");
    if (errors == 0) begin
      passes++;
    end
    else begin
      failures++;
    end
  endtask

  initial begin
    int full_cycles;

    // random start, reset after four cycles for one cycle, assertions off
    // until the reset has acted
    $assertoff;
    repeat (4) begin
      next_cycle();
    end
    rst = 1'b1;
    next_cycle();
    $asserton;
    rst = 1'b0;
    random_start_check();

    fill_window(0);

    // nothing to insert
    for (int length = 0; length < 4; length++) begin
      run_rehash($sformatf("short %0d", length), 16'($urandom), 17'(length));
    end

    // short histories, every partial round
    for (int length = 4; length <= 6 * HASH_LANES + 8; length++) begin
      run_rehash($sformatf("length %0d", length), 16'($urandom), 17'(length));
    end

    // round edges, and histories that wrap past position 0
    for (int rounds = 1; rounds <= 4; rounds++) begin
      for (int delta = -1; delta <= 2; delta++) begin
        run_rehash($sformatf("edge %0d %0d", rounds, delta), 16'($urandom_range(0, 40)),
                   17'(3 * HASH_LANES * rounds + 4 + delta));
      end
    end
    run_rehash("wrap end 0", 16'd0, 17'd1000);
    run_rehash("wrap end 5", 16'd5, 17'd1000);

    // random lengths
    for (int trial = 0; trial < 6; trial++) begin
      run_rehash($sformatf("random %0d", trial), 16'($urandom), 17'($urandom_range(1, 65536)));
    end

    // full window, random data
    run_rehash("full end 0", 16'd0, 17'd65536);
    run_rehash("full random end", 16'($urandom), 17'd65536);
    full_cycles = rehash_cycles;
    $display("rehash_cycles %0d lanes %0d inserts %0d stalls %0d limit %0d", full_cycles, HASH_LANES,
             rehash_inserts, rehash_stalls, FULL_LIMIT);
    if (full_cycles > FULL_LIMIT) begin
      $display("ERROR: full rehash took %0d cycles, limit %0d", full_cycles, FULL_LIMIT);
      failures++;
    end
    else begin
      passes++;
    end

    // one bucket for every position, then two values a byte
    fill_window(1);
    run_rehash("zeros", 16'($urandom), 17'd3000);
    fill_window(2);
    run_rehash("two values", 16'($urandom), 17'd3000);

    // core reset in the middle of a rehash, then a clean one
    fill_window(0);
    rh_start    = 1'b1;
    ht_clear    = 1'b1;
    rh_end_pos  = 16'($urandom);
    rh_hist_len = 17'd65536;
    next_cycle();
    rh_start = 1'b0;
    ht_clear = 1'b0;
    repeat (500) begin
      next_cycle();
    end
    rst = 1'b1;
    next_cycle();
    errors = 0;
    repeat (3) begin
      @(negedge clk);
      if (rh_done || rh_stall || win_rd_en || (|rh_ins_valid) || lk_result_valid) begin
        fail("output active during reset");
      end
      next_cycle();
    end
    rst = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (rh_done || rh_stall || win_rd_en || (|rh_ins_valid)) begin
        fail("rehash active after reset");
      end
      next_cycle();
    end
    if (errors == 0) begin
      passes++;
    end
    else begin
      failures++;
    end
    run_rehash("after reset", 16'($urandom), 17'd20000);

    // table alone
    run_direct("direct", 20000);

    if (unknowns != 0) begin
      failures++;
    end
    $display("hash%0d: %0d passed, %0d failed", HASH_LANES, passes, failures);
    if (failures != 0) begin
      $fatal(1, "hash unit bench failed");
    end
    $finish;
  end

endmodule

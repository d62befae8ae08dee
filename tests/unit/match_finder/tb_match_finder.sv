// match_finder unit bench: every record, insert and row write against a model
`timescale 1ns / 1ps

module tb_match_finder;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic              rst;
  logic [127:0]      new_tdata;
  logic [15:0]       new_tkeep;
  logic              new_tlast;
  logic              new_tvalid;
  logic              new_tready;
  logic [63:0]       cand_data;
  logic              cand_valid;
  logic              cand_ready;
  logic              mf_start;
  logic [15:0]       mf_start_pos;
  logic              mf_done;
  logic              drain_start;
  logic              drain_busy;
  logic              win_rd_en;
  logic [10:0]       win_rd_row;
  logic [511:0]      win_rd_data;
  logic              win_wr_en;
  logic [10:0]       win_wr_row;
  logic [255:0]      win_wr_data;
  logic [1:0]        ins_valid;
  logic [1:0][7:0]   ins_bucket;
  logic [1:0][15:0]  ins_pos;
  logic              lk_valid;
  logic [7:0]        lk_bucket;
  logic              lk_ready;
  logic              lk_result_valid;
  logic [3:0][15:0]  lk_result_pos;
  logic [3:0]        lk_result_way_valid;
  logic [4:0]        new_bytes;
  logic              lookup_done;
  logic              latency_valid;
  logic [4:0]        latency;

  match_finder dut (.*);

  window_model u_window (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (win_rd_en),
    .rd_row  (win_rd_row),
    .rd_data (win_rd_data),
    .wr_en   (win_wr_en),
    .wr_row  (win_wr_row),
    .wr_data (win_wr_data)
  );

  hash_table_model u_table (
    .clk                 (clk),
    .rst                 (rst),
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

  // ------------------------------------------------------------------
  // reference model

  typedef struct {
    logic [63:0] data;
    int          table_index;
  } record_t;

  logic [7:0]  stream [];
  int          hist_len;
  int          new_len;
  logic [15:0] end_pos;
  logic [7:0]  expected_window [65536];
  record_t     expected_records [$];
  logic [7:0]  expected_ins_bucket [$];
  logic [15:0] expected_ins_pos [$];

  // model table, loaded into the stand-in after the rehash
  logic [15:0] model_pos   [256][4];
  logic        model_valid [256][4];
  logic [1:0]  model_ptr   [256];

  function automatic logic [7:0] hash_of(logic [31:0] word);
    logic [31:0] product;
    product = word * 32'd2654435761;
    return product[31:24];
  endfunction

  function automatic logic [31:0] word_at(int index);
    return {stream[index + 3], stream[index + 2], stream[index + 1], stream[index]};
  endfunction

  function automatic void model_insert(logic [7:0] bucket, logic [15:0] pos);
    model_pos[bucket][model_ptr[bucket]]   = pos;
    model_valid[bucket][model_ptr[bucket]] = 1'b1;
    model_ptr[bucket]                      = model_ptr[bucket] + 2'd1;
  endfunction

  function automatic void build_model();
    logic [15:0] first;
    int          table_count;
    expected_records.delete();
    expected_ins_bucket.delete();
    expected_ins_pos.delete();
    for (int b = 0; b < 256; b++) begin
      model_ptr[b] = 2'd0;
      for (int w = 0; w < 4; w++) begin
        model_valid[b][w] = 1'b0;
        model_pos[b][w]   = 16'($urandom);
      end
    end

    // rehash of the history: every third position with a whole word
    first = end_pos - 16'(hist_len);
    for (int k = 0; 3 * k + 4 <= hist_len; k++) begin
      model_insert(hash_of(word_at(3 * k)), first + 16'(3 * k));
    end
    u_table.clear();
    for (int b = 0; b < 256; b++) begin
      u_table.pointer[b] = model_ptr[b];
      for (int w = 0; w < 4; w++) begin
        u_table.way_pos[b][w]   = model_pos[b][w];
        u_table.way_valid[b][w] = model_valid[b][w];
      end
    end

    // window: junk, then the history, then the new bytes as appended
    for (int p = 0; p < 65536; p++) begin
      u_window.mem[p]    = 8'($urandom);
    end
    for (int s = 0; s < hist_len; s++) begin
      u_window.mem[16'(first + 16'(s))] = stream[s];
    end
    for (int p = 0; p < 65536; p++) begin
      expected_window[p] = u_window.mem[p];
    end
    for (int i = 0; i < new_len; i++) begin
      expected_window[16'(end_pos + 16'(i))] = stream[hist_len + i];
    end

    // lookups in position order
    table_count = 0;
    for (int i = 0; i < new_len; i++) begin
      logic [15:0] p;
      int          si;
      int          sent;
      int          cap;
      record_t     record;
      p  = end_pos + 16'(i);
      si = hist_len + i;
      if (new_len - i < 4) begin
        record.data        = '0;
        record.data[15:0]  = p;
        record.data[55]    = 1'b1;
        record.table_index = -1;
        expected_records.push_back(record);
      end else begin
        logic [7:0]  bucket;
        logic [15:0] snap_pos [4];
        logic        snap_valid [4];
        int          kept [$];
        bucket = hash_of(word_at(si));
        for (int w = 0; w < 4; w++) begin
          snap_pos[w]   = model_pos[bucket][w];
          snap_valid[w] = model_valid[bucket][w];
        end
        for (int w = 0; w < 4; w++) begin
          logic [15:0] offset;
          offset = p - snap_pos[w];
          if (snap_valid[w] && (offset != 16'd0) && (offset <= 16'd65472)) begin
            kept.push_back(w);
          end
        end
        cap = (new_len - i < 32) ? new_len - i : 32;
        if (kept.size() == 0) begin
          record.data        = '0;
          record.data[15:0]  = p;
          record.data[55]    = 1'b1;
          record.table_index = table_count;
          expected_records.push_back(record);
        end
        foreach (kept[n]) begin
          logic [15:0] c;
          logic [15:0] offset;
          int          length;
          int          back;
          c      = snap_pos[kept[n]];
          offset = p - c;
          back   = offset;
          length = 0;
          while (length < cap) begin
            if (si + length - back < 0) begin
              $fatal(1, "model: candidate before the stream start");
            end
            if (stream[si + length - back] != stream[si + length]) begin
              break;
            end
            length++;
          end
          record.data         = '0;
          record.data[15:0]   = p;
          record.data[31:16]  = c;
          record.data[47:32]  = offset;
          record.data[53:48]  = 6'(length);
          record.data[54]     = 1'b1;
          record.data[55]     = (n == kept.size() - 1);
          record.table_index  = table_count;
          expected_records.push_back(record);
        end
        model_insert(bucket, p);
        expected_ins_bucket.push_back(bucket);
        expected_ins_pos.push_back(p);
        table_count++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // monitors

  longint cycle;
  int     errors;
  int     case_errors;
  bit     in_run;
  bit     in_drain;
  bit     accepted;
  bit     after_last;
  bit     reset_check;
  bit     monitor_on;
  longint take_cycle [$];
  int     ins_count;
  int     record_count;
  int     found_count;
  int     bytes_count;
  int     lookup_count;
  int     latency_count;
  int     latency_max;
  int     done_count;
  bit     ready_always;
  bit     held;
  logic [63:0] held_data;
  longint start_cycle;
  longint done_cycle;
  longint last_ready_cycle;

  task automatic fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 10) begin
      $display("  ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  bit    trace;
  string trace_case;

  always @(posedge clk) begin
    cycle++;
    accepted = new_tvalid & new_tready;
    // +trace=NAME prints the port traffic of one case
    if (trace) begin
      if (win_rd_en) begin
        $display("%0d: read row %0d", cycle, win_rd_row);
      end
      if (win_wr_en) begin
        $display("%0d: write row %0d", cycle, win_wr_row);
      end
      if (lk_valid && lk_ready) begin
        $display("%0d: bucket read %0d", cycle, lk_bucket);
      end
      if (accepted) begin
        $display("%0d: beat keep %h last %0d", cycle, new_tkeep, new_tlast);
      end
      if (cand_valid && cand_ready) begin
        $display("%0d: record %h", cycle, cand_data);
      end
    end

    if (reset_check && (new_tready || cand_valid || lk_valid || win_rd_en || win_wr_en || (ins_valid != 2'b00) || mf_done)) begin
      fail("handshake or request active in the cycle after reset");
    end
    reset_check = rst;
    if (rst) begin
      held = 1'b0;
    end
    if (!rst && monitor_on) begin
      if (new_tready && !in_run && !in_drain) begin
        fail("new_tready high outside the match phase and drain");
      end
      if (accepted && after_last) begin
        fail("beat of the next packet taken");
      end

      // bucket reads and inserts
      if (lk_valid && lk_ready) begin
        if (ins_count != take_cycle.size()) begin
          fail($sformatf("bucket read %0d taken before the insert of the previous lookup", take_cycle.size()));
        end
        take_cycle.push_back(cycle);
      end
      if (ins_valid == 2'b11) begin
        fail("two inserts in one cycle");
      end
      for (int k = 0; k < 2; k++) begin
        if (ins_valid[k]) begin
          if (ins_count >= expected_ins_pos.size()) begin
            fail("unexpected insert");
          end else if ((ins_bucket[k] != expected_ins_bucket[ins_count]) || (ins_pos[k] != expected_ins_pos[ins_count])) begin
            fail($sformatf("insert %0d: bucket %0d pos %0d, expected bucket %0d pos %0d", ins_count,
                           ins_bucket[k], ins_pos[k], expected_ins_bucket[ins_count], expected_ins_pos[ins_count]));
          end
          ins_count++;
        end
      end

      // candidate link
      if (held && (!cand_valid || (cand_data != held_data))) begin
        fail("cand_data changed or cand_valid fell while not taken");
      end
      if (latency_valid && (!cand_valid || held)) begin
        fail("latency_valid without a newly presented record");
      end
      if (cand_valid && !held) begin
        if (record_count >= expected_records.size()) begin
          fail($sformatf("extra record %h", cand_data));
        end else begin
          int index;
          index = expected_records[record_count].table_index;
          if (latency_valid != (index >= 0)) begin
            fail($sformatf("latency_valid %0d for record %0d", latency_valid, record_count));
          end
          if ((index >= 0) && (index < take_cycle.size())) begin
            longint measured;
            measured = cycle - take_cycle[index];
            if (ready_always && (measured > latency_max)) begin
              latency_max = int'(measured);
            end
            if (latency_valid && (int'(latency) != ((measured > 31) ? 31 : measured))) begin
              fail($sformatf("latency %0d, measured %0d", latency, measured));
            end
            if (ready_always && (measured > 12)) begin
              fail($sformatf("record %0d presented %0d cycles after its bucket read", record_count, measured));
            end
          end
        end
      end
      if (latency_valid) begin
        latency_count++;
      end
      if (cand_valid && cand_ready) begin
        if (record_count < expected_records.size()) begin
          if (cand_data != expected_records[record_count].data) begin
            fail($sformatf("record %0d: got %h expected %h", record_count, cand_data,
                           expected_records[record_count].data));
          end
          if (cand_data[54]) begin
            found_count++;
          end
        end
        record_count++;
      end
      held      = cand_valid & ~cand_ready;
      held_data = cand_data;

      bytes_count  += int'(new_bytes);
      lookup_count += int'(lookup_done);

      if (mf_done) begin
        done_count++;
        done_cycle = cycle;
        if (record_count != expected_records.size()) begin
          fail($sformatf("mf_done after %0d of %0d records", record_count, expected_records.size()));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  int valid_percent;
  int ready_percent;
  int beat_mode;

  always @(negedge clk) begin
    cand_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic send_packet(int count_bytes, int first_index);
    int  sent;
    bit  last;
    sent = 0;
    last = 1'b0;
    while (!last) begin
      int          size;
      logic [15:0] keep;
      case (beat_mode)
        0: size = 16;
        1: size = $urandom_range(16);
        default: size = ($urandom_range(9) == 0) ? 0 : $urandom_range(16, 1);
      endcase
      if (size > count_bytes - sent) begin
        size = count_bytes - sent;
      end
      last = (sent + size == count_bytes) && ((beat_mode == 0) || ($urandom_range(3) != 0) || (size == 0));
      keep = 16'($urandom);
      for (int b = 0; b < 16; b++) begin
        if (b < size) begin
          keep[b] = 1'b1;
        end else if (b == size) begin
          keep[b] = 1'b0;
        end
      end
      @(negedge clk);
      while ($urandom_range(99) >= valid_percent) begin
        new_tvalid = 1'b0;
        new_tdata  = {4{$urandom}};
        @(negedge clk);
      end
      new_tvalid = 1'b1;
      new_tkeep  = keep;
      new_tlast  = last;
      for (int b = 0; b < 16; b++) begin
        new_tdata[8*b +: 8] = (b < size) ? stream[first_index + sent + b] : 8'($urandom);
      end
      do begin
        @(negedge clk);
      end while (!accepted);
      new_tvalid = 1'b0;
      sent += size;
    end
    // the next packet is offered at once and must wait for the next run
    new_tvalid = 1'b1;
    new_tkeep  = 16'hffff;
    new_tlast  = 1'b0;
    new_tdata  = {4{$urandom}};
    after_last = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // cases

  int  case_count;
  int  failed_cases;
  real perf_positions [string];
  real perf_ways [string];

  task automatic run_case(string name, int hist_bytes, logic [15:0] position, int new_bytes_count,
                          int ready_pct, int valid_pct, int beats, int table_delay, int table_stall);
    int timeout;
    case_errors   = 0;
    hist_len      = hist_bytes;
    new_len       = new_bytes_count;
    end_pos       = position;
    ready_percent = ready_pct;
    valid_percent = valid_pct;
    beat_mode     = beats;
    u_table.write_delay   = table_delay;
    u_table.stall_percent = table_stall;
    build_model();
    trace = (name == trace_case);

    take_cycle.delete();
    ins_count     = 0;
    record_count  = 0;
    found_count   = 0;
    bytes_count   = 0;
    lookup_count  = 0;
    latency_count = 0;
    latency_max   = 0;
    done_count    = 0;
    ready_always  = (ready_pct >= 100);
    held          = 1'b0;

    @(negedge clk);
    mf_start     = 1'b1;
    mf_start_pos = position;
    in_run       = 1'b1;
    start_cycle  = cycle;
    @(negedge clk);
    mf_start     = 1'b0;
    mf_start_pos = 16'($urandom);

    fork
      send_packet(new_len, hist_len);
    join_none

    timeout = 200 + 40 * new_len;
    while ((done_count == 0) && (timeout > 0)) begin
      @(negedge clk);
      timeout--;
    end
    disable fork;
    new_tvalid = 1'b0;
    after_last = 1'b0;
    if (done_count == 0) begin
      fail($sformatf("no mf_done, %0d of %0d records", record_count, expected_records.size()));
    end
    in_run = 1'b0;
    repeat (20) @(negedge clk);

    // results
    if (done_count > 1) begin
      fail("mf_done pulsed more than once");
    end
    if (record_count != expected_records.size()) begin
      fail($sformatf("%0d records, expected %0d", record_count, expected_records.size()));
    end
    if (ins_count != expected_ins_pos.size()) begin
      fail($sformatf("%0d inserts, expected %0d", ins_count, expected_ins_pos.size()));
    end
    if (bytes_count != new_len) begin
      fail($sformatf("new_bytes sum %0d, expected %0d", bytes_count, new_len));
    end
    if (lookup_count != new_len) begin
      fail($sformatf("lookup_done count %0d, expected %0d", lookup_count, new_len));
    end
    begin
      int from_table;
      from_table = 0;
      foreach (expected_records[i]) begin
        if (expected_records[i].table_index >= 0) begin
          from_table++;
        end
      end
      if (latency_count != from_table) begin
        fail($sformatf("latency_valid count %0d, expected %0d", latency_count, from_table));
      end
    end
    begin
      int mismatches;
      mismatches = 0;
      for (int p = 0; p < 65536; p++) begin
        if (u_window.mem[p] != expected_window[p]) begin
          if (mismatches < 4) begin
            fail($sformatf("window byte %0d is %h, expected %h", p, u_window.mem[p], expected_window[p]));
          end
          mismatches++;
        end
      end
    end
    if (u_window.conflicts != 0) begin
      fail($sformatf("%0d bank conflicts", u_window.conflicts));
      u_window.conflicts = 0;
    end
    if (u_table.slot_errors != 0) begin
      fail($sformatf("%0d inserts in the wrong slot", u_table.slot_errors));
      u_table.slot_errors = 0;
    end

    case_count++;
    if (case_errors != 0) begin
      failed_cases++;
    end
    begin
      real cycles;
      cycles = real'(done_cycle - start_cycle);
      $display("%-24s H=%5d E=%5d N=%5d records=%5d found=%5d cycles=%6d pos/cycle=%.3f ways/cycle=%.3f max_latency=%0d %s",
               name, hist_len, end_pos, new_len, record_count, found_count, done_cycle - start_cycle,
               real'(new_len) / cycles, real'(found_count) / cycles, latency_max,
               (case_errors == 0) ? "ok" : "FAILED");
      perf_positions[name] = real'(new_len) / cycles;
      perf_ways[name]      = real'(found_count) / cycles;
    end
  endtask

  // stream contents
  function automatic void make_random(int total);
    stream = new[total];
    foreach (stream[i]) begin
      stream[i] = 8'($urandom);
    end
  endfunction

  // new data repeats the history at the given distance
  function automatic void make_repeat(int distance);
    for (int i = hist_len; i < hist_len + new_len; i++) begin
      stream[i] = stream[i - distance];
    end
  endfunction

  task automatic drain_case();
    case_errors  = 0;
    bytes_count  = 0;
    record_count = 0;
    expected_records.delete();
    @(negedge clk);
    drain_start = 1'b1;
    in_drain = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    if (!drain_busy) begin
      fail("drain_busy low after drain_start");
    end
    hist_len  = 0;
    make_random(100);
    beat_mode     = 1;
    valid_percent = 70;
    send_packet(100, 0);
    new_tvalid = 1'b0;
    after_last = 1'b0;
    if (drain_busy) begin
      fail("drain_busy high after the last beat");
    end
    in_drain = 1'b0;
    repeat (5) @(negedge clk);
    if (bytes_count != 0) begin
      fail("drained bytes counted");
    end
    case_count++;
    if (case_errors != 0) begin
      failed_cases++;
    end
    $display("%-24s %s", "drain", (case_errors == 0) ? "ok" : "FAILED");
  endtask

  // core reset in the middle of a run; the next run must be clean
  task automatic reset_case(int cycles_before);
    case_errors = 0;
    hist_len    = 3000;
    new_len     = 700;
    make_random(hist_len + new_len);
    make_repeat(100);
    end_pos       = 16'd4100;
    ready_percent = 70;
    valid_percent = 80;
    beat_mode     = 1;
    build_model();
    take_cycle.delete();
    ins_count    = 0;
    record_count = 0;
    held         = 1'b0;
    ready_always = 1'b0;
    @(negedge clk);
    mf_start     = 1'b1;
    mf_start_pos = end_pos;
    in_run       = 1'b1;
    @(negedge clk);
    mf_start     = 1'b0;
    fork
      send_packet(new_len, hist_len);
    join_none
    repeat (cycles_before) @(negedge clk);
    // reset while a bucket read and a record are offered
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      if (lk_valid && cand_valid) begin
        break;
      end
      @(negedge clk);
    end
    if (!(lk_valid && cand_valid)) begin
      fail("no cycle with a bucket read and a record offered before the reset");
    end
    rst = 1'b1;
    disable fork;
    new_tvalid = 1'b0;
    after_last = 1'b0;
    @(negedge clk);
    in_run = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    case_count++;
    if (case_errors != 0) begin
      failed_cases++;
    end
    $display("%-24s %s", $sformatf("reset_after_%0d", cycles_before), (case_errors == 0) ? "ok" : "FAILED");
  endtask

  // Random start: the flops begin with the values the simulator gives them,
  // and the reset comes a few cycles later and stays for one cycle only.
  // Assertions are off until the reset has acted, as in the top-level bench.
  task automatic random_start_case();
    case_errors = 0;
    $assertoff;
    rst = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    $asserton;
    rst                 = 1'b0;
    monitor_on          = 1'b1;
    u_window.conflicts  = 0;
    u_table.slot_errors = 0;
    repeat (20) begin
      if (new_tready || cand_valid || lk_valid || win_rd_en || win_wr_en || (ins_valid != 2'b00) || mf_done || drain_busy) begin
        fail("output active after the reset from a random start");
      end
      if (cand_data[55:54] != 2'b00) begin
        fail($sformatf("cand_data last %b found %b after the reset", cand_data[55], cand_data[54]));
      end
      @(negedge clk);
    end
    case_count++;
    if (case_errors != 0) begin
      failed_cases++;
    end
    $display("%-24s %s", "random_start", (case_errors == 0) ? "ok" : "FAILED");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("trace=%s", trace_case)) begin
      trace_case = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors       = 0;
    case_count   = 0;
    failed_cases = 0;
    cycle        = 0;
    in_run       = 1'b0;
    in_drain     = 1'b0;
    after_last   = 1'b0;
    reset_check  = 1'b0;
    monitor_on   = 1'b0;
    rst          = 1'b0;
    new_tvalid   = 1'b0;
    new_tdata    = '0;
    new_tkeep    = '0;
    new_tlast    = 1'b0;
    mf_start     = 1'b0;
    mf_start_pos = '0;
    drain_start  = 1'b0;
    ready_percent = 100;

    // random start with a one-cycle reset, then a first run
    random_start_case();
    hist_len = 2000;
    new_len = 300;
    make_random(hist_len + new_len);
    make_repeat(50);
    run_case("after_random_start", 2000, 16'd3001, 300, 70, 90, 1, 1, 0);

    // basic random data
    hist_len = 3000;
    new_len = 400;
    make_random(hist_len + new_len);
    run_case("random_small", 3000, 16'd5000, 400, 100, 100, 0, 1, 0);

    hist_len = 2000;
    new_len = 600;
    make_random(hist_len + new_len);
    make_repeat(700);
    run_case("repeat_gaps", 2000, 16'd1234, 600, 60, 50, 2, 1, 0);

    // short packets at every alignment class
    for (int n = 0; n < 70; n++) begin
      logic [15:0] e;
      e = 16'(32 * $urandom_range(2047) + ((n % 4 == 0) ? 0 : (n % 4 == 1) ? 1 : (n % 4 == 2) ? 31 : $urandom_range(31)));
      hist_len = 500 + $urandom_range(300);
      new_len = n;
      make_random(hist_len + new_len);
      if (n % 3 == 0) begin
        make_repeat(5);
      end
      run_case($sformatf("short_%0d", n), hist_len, e, n, (n % 2 == 0) ? 100 : 50, 80, n % 3, n % 3, 0);
    end

    // drain, then a run
    drain_case();

    // core reset in mid-run, then clean runs
    reset_case(40);
    hist_len = 2000;
    new_len = 300;
    make_random(hist_len + new_len);
    make_repeat(33);
    run_case("after_reset_1", 2000, 16'd777, 300, 100, 100, 0, 1, 0);
    reset_case(400);
    hist_len = 2000;
    new_len = 300;
    make_random(hist_len + new_len);
    make_repeat(64);
    run_case("after_reset_2", 2000, 16'd64, 300, 80, 100, 1, 1, 0);

    // zero data: one bucket, consecutive lookups of the same bucket
    hist_len = 4000;
    new_len = 300;
    stream = new[hist_len + new_len];
    foreach (stream[i]) begin
      stream[i] = 8'd0;
    end
    run_case("zeros", 4000, 16'd77, 300, 100, 100, 0, 2, 0);

    // short period repeats: offsets below 32 read bytes just appended
    hist_len = 1000;
    new_len = 500;
    make_random(hist_len + new_len);
    for (int i = hist_len; i < hist_len + new_len; i++) begin
      stream[i] = stream[hist_len + (i - hist_len) % 3];
    end
    run_case("period_3", 1000, 16'd40000, 500, 100, 100, 1, 1, 0);

    // slow input: lookups wait for the rows they verify against
    hist_len = 1000;
    new_len = 600;
    make_random(hist_len + new_len);
    for (int i = hist_len; i < hist_len + new_len; i++) begin
      stream[i] = stream[hist_len + (i - hist_len) % 7];
    end
    run_case("period_7_slow", 1000, 16'd999, 600, 100, 8, 1, 1, 0);

    // window wrap during the packet
    hist_len = 65536;
    new_len = 400;
    make_random(hist_len + new_len);
    make_repeat(1500);
    run_case("wrap", 65536, 16'd65530, 400, 100, 100, 0, 1, 0);

    // back-pressure and table stalls
    hist_len = 8000;
    new_len = 800;
    make_random(hist_len + new_len);
    make_repeat(900);
    run_case("backpressure", 8000, 16'd300, 800, 25, 90, 2, 2, 30);

    // reach: words repeated at offsets around the largest allowed one
    begin
      int distances [6] = '{65470, 65471, 65472, 65473, 65500, 65535};
      hist_len = 65536;
      new_len = 6 * 1000;
      stream = new[hist_len + new_len];
      foreach (stream[i]) begin
      stream[i] = 8'd0;
    end
      for (int k = 0; k < 6; k++) begin
        for (int s = 1000 * k + 200; s < 1000 * k + 400; s++) begin
          stream[s] = 8'($urandom);
        end
        for (int s = 1000 * k + 200; s < 1000 * k + 400; s++) begin
          int i;
          i = s + distances[k];
          if ((i >= hist_len) && (i < hist_len + new_len)) begin
            stream[i] = stream[s];
          end
        end
      end
      run_case("reach", 65536, 16'd13, new_len, 100, 100, 0, 1, 0);
    end

    // throughput on a full window
    hist_len = 65536;
    new_len = 4096;
    make_random(hist_len + new_len);
    run_case("perf_random", 65536, 16'd20000, 4096, 100, 100, 0, 1, 0);

    hist_len = 65536;
    new_len = 4096;
    make_random(hist_len + new_len);
    make_repeat(1024);
    run_case("perf_repeat_1k", 65536, 16'd20000, 4096, 100, 100, 0, 1, 0);

    hist_len = 65536;
    new_len = 4096;
    make_random(hist_len + new_len);
    make_repeat(40000);
    run_case("perf_repeat_40k", 65536, 16'd20017, 4096, 100, 100, 0, 1, 0);

    // no history: buckets fill from the new data itself
    hist_len = 0;
    new_len = 4096;
    make_random(hist_len + new_len);
    run_case("perf_no_history", 0, 16'd555, 4096, 100, 100, 0, 1, 0);

    $display("%0d passed, %0d failed", case_count - failed_cases, failed_cases);
    $finish;
  end

endmodule

// Self-checking top-level testbench, driven by the vectors in tests/cases
`timescale 1ns / 1ps

module lz4_append_engine_tb;

  import lz4_bench_pkg::*;

  localparam int CMP_DEPTH    = 131072;
  localparam int NEW_DEPTH    = 8192;
  localparam int RECORD_DEPTH = 65536;
  localparam int OP_DEPTH     = 8192;

  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_DEC_BYTES      = 12'h010;
  localparam logic [11:0] ADDR_DEC_CYCLES     = 12'h014;
  localparam logic [11:0] ADDR_REHASH_CYCLES  = 12'h024;
  localparam logic [11:0] ADDR_LOOKUP_LATENCY = 12'h038;

  // operation codes, as model/make_cases.py writes them
  localparam int OP_END         = 'h00;
  localparam int OP_WRITE       = 'h01;
  localparam int OP_READ        = 'h02;
  localparam int OP_WAIT_IDLE   = 'h03;
  localparam int OP_WAIT_CORE   = 'h04;
  localparam int OP_WAIT_PS     = 'h05;
  localparam int OP_WAIT_COUNT  = 'h06;
  localparam int OP_CORE_RESET  = 'h07;
  localparam int OP_APB_RESET   = 'h08;
  localparam int OP_SEEK        = 'h09;
  localparam int OP_CREDIT      = 'h0A;
  localparam int OP_READY       = 'h0B;
  localparam int OP_FIGURE      = 'h0C;
  localparam int OP_RECORDS_EQ  = 'h0D;
  localparam int OP_READ_RANGE  = 'h0E;
  localparam int OP_XFER_RESET  = 'h0F;
  localparam int OP_MARK        = 'h10;
  localparam int OP_TIMEOUT     = 'h11;
  localparam int OP_HOLD        = 'h12;
  localparam int OP_STEP        = 'h13;
  localparam int OP_COUNTS      = 'h14;
  localparam int OP_WAIT_STATUS = 'h15;
  localparam int OP_SAVE        = 'h16;
  localparam int OP_SAME        = 'h17;
  localparam int OP_LABEL       = 'h18;
  localparam int OP_SECTION     = 'h19;
  localparam int OP_DECODE_SPAN = 'h1A;

  localparam int FIGURE_REHASH  = 1;
  localparam int FIGURE_LATENCY = 2;

  // decode section checks
  localparam int SECTION_HELD  = 0;
  localparam int SECTION_INPUT = 1;
  localparam int SECTION_BANKS = 2;
  localparam int SECTION_SHOWN = 3;
  localparam int SECTION_LISTED = 4;

  localparam int EXPECT_OK     = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  realtime core_rise_time = 0.0;

  real period_ns = 0.909;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_high_ps = int'($floor(period_ns * 500.0));
    core_low_ps = int'($floor(period_ns * 1000.0 + 0.5)) - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // design assertions hold only once the first reset has passed the synchronizers
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  // the APB clock starts at an odd phase, so the two drift through each other
  initial begin
    #3.217;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // design under test
  logic [127:0] cmp_tdata;
  logic [15:0]  cmp_tkeep;
  logic         cmp_tlast;
  logic         cmp_tvalid;
  logic         cmp_tready;
  logic [127:0] new_tdata;
  logic [15:0]  new_tkeep;
  logic         new_tlast;
  logic         new_tvalid;
  logic         new_tready;
  logic [63:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  lz4_append_engine dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .cmp_tdata   (cmp_tdata),
    .cmp_tkeep   (cmp_tkeep),
    .cmp_tlast   (cmp_tlast),
    .cmp_tvalid  (cmp_tvalid),
    .cmp_tready  (cmp_tready),
    .new_tdata   (new_tdata),
    .new_tkeep   (new_tkeep),
    .new_tlast   (new_tlast),
    .new_tvalid  (new_tvalid),
    .new_tready  (new_tready),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // stream sources
  axis_source #(
    .DEPTH (CMP_DEPTH),
    .NAME  ("cmp")
  ) u_cmp (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (cmp_tdata),
    .tkeep  (cmp_tkeep),
    .tlast  (cmp_tlast),
    .tvalid (cmp_tvalid),
    .tready (cmp_tready)
  );

  axis_source #(
    .DEPTH (NEW_DEPTH),
    .NAME  ("new")
  ) u_new (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (new_tdata),
    .tkeep  (new_tkeep),
    .tlast  (new_tlast),
    .tvalid (new_tvalid),
    .tready (new_tready)
  );

  // handshakes are held off while the synchronized core reset is high: from
  // the fourth edge that sees core_rst_n low to the second that sees it high
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_low_run = 0;
  bit core_in_reset = 1'b0;

  // candidate sink and reset window
  logic [63:0] expected_records [RECORD_DEPTH];
  int record_count = 0;
  int record_index = 0;
  int records_taken = 0;
  int record_seek_request = 0;
  int record_seek_done = 0;
  int record_seek_index = 0;
  int ready_percent = 100;
  int unsigned ready_state = 32'h1234_5678;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;

  function automatic string record_text(logic [63:0] value);
    return $sformatf("lookup %0d candidate %0d offset %0d length %0d found %0d last %0d reserved %02h",
                     value[15:0], value[31:16], value[47:32], value[53:48], value[54], value[55],
                     value[63:56]);
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_in_reset = core_low_edges >= 4;
    end else begin
      if (core_high_edges == 0) begin
        core_low_run = core_low_edges;
      end
      core_high_edges++;
      core_low_edges = 0;
      core_in_reset = core_high_edges <= 2 && core_low_run >= 4;
    end
    if (core_in_reset) begin
      if (cmp_tready) begin
        fail("cmp_tready high while the core is in reset");
      end
      if (new_tready) begin
        fail("new_tready high while the core is in reset");
      end
      if (cand_valid) begin
        fail("cand_valid high while the core is in reset");
      end
    end

    if (record_seek_done != record_seek_request) begin
      record_seek_done = record_seek_request;
      record_index = record_seek_index;
    end

    // a record offered while core_rst_n is low belongs to a run the reset ends
    if (cand_valid && cand_ready && core_rst_n) begin
      records_taken++;
      if (record_index >= record_count) begin
        fail($sformatf("unexpected record %0d: %s", record_index, record_text(cand_data)));
      end else if (cand_data !== expected_records[record_index]) begin
        fail($sformatf("record %0d: expected %s", record_index, record_text(expected_records[record_index])));
        $display("            seen     %s", record_text(cand_data));
      end
      record_index++;
    end

    // a record once offered stays, unchanged, until it is taken
    if (last_valid && !last_ready && core_rst_n && !core_in_reset) begin
      if (!cand_valid) begin
        fail("cand_valid fell without a transfer");
      end else if (cand_data !== last_data) begin
        fail("cand_data changed while waiting for cand_ready");
      end
    end
    last_valid = cand_valid;
    last_ready = cand_ready;
    last_data = cand_data;

    if (ready_percent >= 100) begin
      cand_ready <= 1'b1;
    end else if (ready_percent <= 0) begin
      cand_ready <= 1'b0;
    end else begin
      ready_state = next_random(ready_state);
      cand_ready <= (ready_state % 100) < ready_percent;
    end
  end

  // Input-rate monitor, from the first cmp beat taken after a mark to cmp_tlast.
  // The cycles before the first beat is taken are the start of the run and are
  // not counted as bubbles.
  bit rate_armed = 1'b0;
  bit rate_open = 1'b0;
  bit rate_closed = 1'b0;
  int rate_bubbles = 0;
  int rate_gaps = 0;

  always @(posedge core_clk) begin
    if (rate_open && cmp_tvalid && !cmp_tready) begin
      rate_bubbles++;
    end
    if (rate_open && !cmp_tvalid) begin
      rate_gaps++;
    end
    if (cmp_tvalid && cmp_tready && core_rst_n) begin
      if (rate_armed) begin
        rate_armed = 1'b0;
        rate_open = 1'b1;
      end
      if (cmp_tlast && rate_open) begin
        rate_open = 1'b0;
        rate_closed = 1'b1;
      end
    end
  end

  // the core handshake outputs change only on core_clk edges
  always @(cmp_tready or new_tready or cand_valid) begin
    if ($realtime > 1.0 && $realtime != core_rise_time) begin
      fail($sformatf("a core handshake output changed between core_clk edges (%0.3f ns, last edge %0.3f ns)",
                     $realtime, core_rise_time));
    end
  end

  // no APB transfer completes while the slave is in reset
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_low_run = 0;
  bit apb_in_reset = 1'b0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_in_reset = apb_low_edges >= 4;
    end else begin
      if (apb_high_edges == 0) begin
        apb_low_run = apb_low_edges;
      end
      apb_high_edges++;
      apb_low_edges = 0;
      apb_in_reset = apb_high_edges <= 2 && apb_low_run >= 4;
    end
    if (apb_in_reset && apb_psel && apb_penable && apb_pready) begin
      fail("an APB transfer completed while the APB slave is in reset");
    end
  end

  // APB master
  int apb_waits = 0;
  bit apb_after_reset = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit abandon, output logic [31:0] rdata,
                            output bit slverr, output bit done);
    int waits;
    @(posedge apb_clk);
    apb_after_reset = !apb_rst_n || apb_high_edges <= 4;
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    forever begin
      @(posedge apb_clk);
      if (abandon && !apb_rst_n) begin
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    apb_waits = waits;
  endtask

  function automatic bit apb_domain(logic [11:0] address);
    return address[11:2] == 10'h000 || address[11:2] == 10'h001;
  endfunction

  task automatic check_outcome(input string what, input logic [11:0] address, input int expect_code,
                               input bit slverr, input logic [31:0] rdata, input logic [31:0] expected,
                               input logic [31:0] mask, input bit check_data);
    if (slverr && expect_code == EXPECT_OK) begin
      fail($sformatf("%s %03h: unexpected pslverr", what, address));
    end else if (!slverr && expect_code == EXPECT_SLVERR) begin
      fail($sformatf("%s %03h: pslverr expected", what, address));
    end else if (slverr && rdata != 0 && check_data) begin
      fail($sformatf("%s %03h: read data %08h with pslverr, expected 0", what, address, rdata));
    end else if (!slverr && check_data && (rdata & mask) != (expected & mask)) begin
      fail($sformatf("%s %03h: read %08h, expected %08h under mask %08h", what, address, rdata,
                     expected, mask));
    end
    // a transfer offered while the slave leaves reset waits for it
    if (apb_domain(address) && apb_waits != 0 && !slverr && !apb_after_reset) begin
      fail($sformatf("%s %03h: APB-domain register took %0d wait states", what, address, apb_waits));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, value, slverr, done);
    check_outcome("read", address, EXPECT_OK, slverr, value, '0, '0, 1'b0);
  endtask

  // vectors
  logic [127:0] ops [OP_DEPTH];
  string cases_dir;
  string test_name;
  string case_dir;
  int seed;
  longint timeout_ns = 1000000;
  int mark_cmp = 0;
  int mark_new = 0;
  int mark_records = 0;
  logic [31:0] saved_values [1024];

  task automatic watchdog();
    longint limit;
    limit = timeout_ns;
    #(real'(limit));
    fail($sformatf("watchdog: no end after %0d ns", limit));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  endtask

  task automatic figure(input int kind, input int bound);
    logic [31:0] value;
    case (kind)
      FIGURE_REHASH: begin
        reg_read(ADDR_REHASH_CYCLES, value);
        $display("FIGURE rehash_cycles %0d", value);
        if (value > bound) begin
          fail($sformatf("rehash took %0d cycles, limit %0d", value, bound));
        end
      end
      FIGURE_LATENCY: begin
        reg_read(ADDR_LOOKUP_LATENCY, value);
        $display("FIGURE lookup_latency_cycles %0d", value);
        if (value > bound) begin
          fail($sformatf("lookup latency %0d cycles, limit %0d", value, bound));
        end
      end
      default: begin
        fail($sformatf("unknown figure %0d", kind));
      end
    endcase
  endtask

  // decode sections, one run each
  string section_label = "";
  string section_misses [$];
  int    held_sections = 0;
  real   held_lowest = 0.0;

  function automatic void add_label(logic [95:0] text);
    for (int k = 11; k >= 0; k--) begin
      if (text[8 * k +: 8] != 8'h00) begin
        section_label = $sformatf("%s%c", section_label, text[8 * k +: 8]);
      end
    end
  endfunction

  // A section that misses its check is listed and failed only at the end of
  // the run, so that one run prints the figure of every section.
  task automatic decode_section(input int kind, input int compressed, input int bound_milli, input int extra);
    logic [31:0] bytes;
    logic [31:0] cycles;
    real ratio;
    real bound;
    real floor;
    real bank_bound;
    string line;
    reg_read(ADDR_DEC_BYTES, bytes);
    reg_read(ADDR_DEC_CYCLES, cycles);
    ratio = (cycles == 0) ? 0.0 : real'(bytes) / real'(cycles);
    bound = real'(bound_milli) / 1000.0;
    line = $sformatf("section %s: %0d bytes in %0d cycles, %0.3f bytes a cycle, %0d compressed bytes, r %0.4f",
                     section_label, bytes, cycles, ratio, compressed, real'(bytes) / real'(compressed));
    case (kind)
      SECTION_HELD, SECTION_LISTED: begin
        if (extra == 0) begin
          $display("%s, held to %0.2f", line, bound);
        end else if (16 * extra > bytes) begin
          $display("%s, held to %0.2f, busiest bank %0d accesses (bank-bound above %0d), bank-bound", line, bound,
                   extra, bytes / 16);
          section_misses.push_back($sformatf("section %s: bank-bound, so 16 bytes a cycle is the wrong bar",
                                             section_label));
        end else begin
          bank_bound = real'(bytes) / real'(extra);
          $display("%s, held to %0.2f, busiest bank %0d accesses (bank-bound above %0d), bank bound %0.3f, %s",
                   line, bound, extra, bytes / 16, bank_bound, "not bank-bound");
          if (ratio > bank_bound) begin
            section_misses.push_back($sformatf(
                "section %s: %0.3f bytes a cycle, above its bank bound %0.3f, so the stream or the bound is wrong",
                section_label, ratio, bank_bound));
          end
        end
        if (held_sections == 0 || ratio < held_lowest) begin
          held_lowest = ratio;
        end
        held_sections++;
        // A listed miss (design review R4-5) is measured and enters the figure, which sign-off holds to 16,
        // but it does not fail the run, because mutation and gate-level runs need every run to pass.
        if (ratio < bound && kind == SECTION_LISTED) begin
          $display("LISTED MISS section %s: %0.3f bytes a cycle, below %0.2f", section_label, ratio, bound);
        end else if (ratio < bound) begin
          section_misses.push_back($sformatf("section %s: %0.3f bytes a cycle, below %0.2f", section_label, ratio,
                                             bound));
        end
      end
      SECTION_INPUT: begin
        $display("%s, input rate, 16r %0.3f, floor %0.3f, %0d input bubbles, %0d allowed", line,
                 16.0 * real'(bytes) / real'(compressed), bound, rate_bubbles, extra);
        if (!rate_closed) begin
          fail($sformatf("section %s: the input monitor never saw cmp_tlast", section_label));
        end else if (rate_gaps != 0) begin
          fail($sformatf("section %s: the source left %0d cycles without a beat", section_label, rate_gaps));
        end
        if (ratio < bound) begin
          section_misses.push_back($sformatf("section %s: %0.3f bytes a cycle, below its input-rate floor %0.3f",
                                             section_label, ratio, bound));
        end
        if (rate_bubbles > extra) begin
          section_misses.push_back($sformatf("section %s: %0d input bubbles, %0d allowed", section_label,
                                             rate_bubbles, extra));
        end
      end
      SECTION_BANKS: begin
        floor = real'(extra) / 1000.0;
        $display("%s, bound %0.3f, floor %0.2f", line, bound, floor);
        if (ratio > bound) begin
          section_misses.push_back($sformatf(
              "section %s: %0.3f bytes a cycle, above its bound %0.3f, so the stream or the bound is wrong",
              section_label, ratio, bound));
        end
        if (ratio < floor) begin
          section_misses.push_back($sformatf("section %s: %0.3f bytes a cycle, below %0.2f", section_label, ratio,
                                             floor));
        end
      end
      SECTION_SHOWN: begin
        $display("%s, not held", line);
      end
      default: begin
        fail($sformatf("unknown section check %0d", kind));
      end
    endcase
    section_label = "";
  endtask

  // The figure is rounded down, so that a run just below 16 never prints 16.00.
  task automatic decode_summary();
    if (held_sections > 0) begin
      $display("FIGURE decode_bytes_per_cycle %0.2f", $floor(held_lowest * 100.0) / 100.0);
    end
    foreach (section_misses[k]) begin
      fail(section_misses[k]);
    end
  endtask

  // one core-register read with a reset asserted part way through it
  task automatic transfer_reset(input logic [11:0] address, input logic [31:0] expected, input int delay_ps,
                                input int which, input int length_ns);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    string outcome;
    fork
      apb_access(1'b0, address, '0, 4'h0, 1'b1, rdata, slverr, done);
      begin
        @(posedge apb_clk);
        #(real'(delay_ps) / 1000.0);
        if (which[0]) begin
          core_rst_n = 1'b0;
        end
        if (which[1]) begin
          apb_rst_n = 1'b0;
        end
        #(real'(length_ns));
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
    join
    if (!done) begin
      outcome = "abandoned";
    end else if (slverr) begin
      outcome = "pslverr";
    end else begin
      outcome = "completed";
    end
    $display("reset %0d (1 core, 2 APB, 3 both) %0d ps into a read of %03h: %s", which, delay_ps, address, outcome);
    if (!done && !which[1]) begin
      fail($sformatf("read of %03h ended with no APB reset", address));
    end else if (done && slverr && !which[0]) begin
      fail($sformatf("read of %03h gave pslverr with no core reset", address));
    end else if (done && slverr && rdata != 0) begin
      fail($sformatf("read of %03h gave pslverr with data %08h", address, rdata));
    end else if (done && !slverr && rdata != expected) begin
      fail($sformatf("read of %03h cut by a reset %0d ps in: %08h, expected %08h", address, delay_ps,
                     rdata, expected));
    end
  endtask

  task automatic run_ops();
    int pc;
    int code;
    int flags;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rdata;
    logic [31:0] cycles;
    bit slverr;
    bit done;
    int polls;
    int start;
    pc = 0;
    forever begin
      if (pc >= OP_DEPTH) begin
        fail("operation list has no end");
        return;
      end
      code = int'(ops[pc][103:96]);
      flags = int'(ops[pc][127:104]);
      a = ops[pc][95:64];
      b = ops[pc][63:32];
      c = ops[pc][31:0];
      pc++;
      case (code)
        OP_END: return;
        OP_COUNTS: begin
          u_cmp.load({case_dir, "/cmp.hex"}, int'(a));
          u_new.load({case_dir, "/new.hex"}, int'(b));
          record_count = int'(c);
          if (record_count > 0) begin
            $readmemh({case_dir, "/rec.hex"}, expected_records);
          end
        end
        OP_TIMEOUT: begin
          timeout_ns = longint'(a) * 1000;
          fork
            watchdog();
          join_none
        end
        OP_STEP: begin
          step = int'(a);
        end
        OP_WRITE: begin
          apb_access(1'b1, a[11:0], b, c[3:0], 1'b0, rdata, slverr, done);
          check_outcome("write", a[11:0], flags, slverr, rdata, '0, '0, 1'b0);
        end
        OP_READ: begin
          apb_access(1'b0, a[11:0], '0, 4'h0, 1'b0, rdata, slverr, done);
          check_outcome("read", a[11:0], flags, slverr, rdata, b, c, 1'b1);
        end
        OP_SAVE: begin
          reg_read(a[11:0], rdata);
          saved_values[a[11:2]] = rdata;
        end
        OP_SAME: begin
          reg_read(a[11:0], rdata);
          if (rdata != saved_values[a[11:2]]) begin
            fail($sformatf("read %03h: %08h, expected %08h as read before", a[11:0], rdata,
                           saved_values[a[11:2]]));
          end
        end
        OP_READ_RANGE: begin
          reg_read(a[11:0], rdata);
          if (rdata < b || rdata > c) begin
            fail($sformatf("read %03h: %0d outside %0d to %0d", a[11:0], rdata, b, c));
          end
        end
        OP_DECODE_SPAN: begin
          reg_read(ADDR_DEC_BYTES, rdata);
          reg_read(ADDR_DEC_CYCLES, cycles);
          if (rdata < a || rdata > b) begin
            fail($sformatf("DEC_BYTES %0d outside %0d to %0d", rdata, a, b));
          end else if ((rdata == 0) != (cycles == 0)) begin
            fail($sformatf("DEC_BYTES %0d with DEC_CYCLES %0d", rdata, cycles));
          end else if (64'(rdata) > 64'(cycles) * 32) begin
            fail($sformatf("DEC_BYTES %0d in %0d cycles is over 32 bytes a cycle", rdata, cycles));
          end
        end
        OP_WAIT_IDLE: begin
          polls = 0;
          forever begin
            reg_read(ADDR_STATUS, rdata);
            if (!rdata[0]) begin
              break;
            end
            polls++;
            if (polls > int'(a)) begin
              fail($sformatf("engine still busy after %0d polls, STATUS %08h", polls, rdata));
              break;
            end
          end
          if ((rdata & c) != (b & c)) begin
            fail($sformatf("STATUS %08h, expected %08h under mask %08h", rdata, b, c));
          end
        end
        OP_WAIT_STATUS: begin
          polls = 0;
          forever begin
            reg_read(ADDR_STATUS, rdata);
            if ((rdata & c) == (b & c)) begin
              break;
            end
            polls++;
            if (polls > int'(a)) begin
              fail($sformatf("STATUS %08h never reached %08h under mask %08h", rdata, b, c));
              break;
            end
          end
        end
        OP_WAIT_CORE: begin
          repeat (int'(a)) @(posedge core_clk);
        end
        OP_WAIT_PS: begin
          #(real'(a) / 1000.0);
        end
        OP_MARK: begin
          mark_cmp = u_cmp.accepted;
          mark_new = u_new.accepted;
          mark_records = records_taken;
          rate_armed = 1'b1;
          rate_open = 1'b0;
          rate_closed = 1'b0;
          rate_bubbles = 0;
          rate_gaps = 0;
        end
        OP_WAIT_COUNT: begin
          start = 0;
          forever begin
            if (a == 0 && u_cmp.accepted - mark_cmp >= int'(b)) break;
            if (a == 1 && u_new.accepted - mark_new >= int'(b)) break;
            if (a == 2 && records_taken - mark_records >= int'(b)) break;
            @(posedge core_clk);
            start++;
            if (start > 2000000) begin
              fail("stream or record count never reached");
              break;
            end
          end
        end
        OP_CORE_RESET: begin
          core_rst_n = a[0];
        end
        OP_APB_RESET: begin
          apb_rst_n = a[0];
        end
        OP_SEEK: begin
          if (a == 0) begin
            u_cmp.seek(int'(b));
          end else if (a == 1) begin
            u_new.seek(int'(b));
          end else begin
            record_seek_index = int'(b);
            record_seek_request++;
          end
        end
        OP_CREDIT: begin
          u_cmp.grant(int'(a));
          u_new.grant(int'(b));
        end
        OP_HOLD: begin
          if (a == 0) begin
            u_cmp.hold = b[0];
          end else begin
            u_new.hold = b[0];
          end
        end
        OP_READY: begin
          ready_percent = int'(a);
          ready_state = (b == 0) ? 32'h1234_5678 : b;
        end
        OP_FIGURE: begin
          figure(int'(a), int'(b));
        end
        OP_LABEL: begin
          add_label({a, b, c});
        end
        OP_SECTION: begin
          decode_section(flags & 255, int'(a), int'(b), int'(c));
        end
        OP_RECORDS_EQ: begin
          if (record_index != int'(a)) begin
            fail($sformatf("%0d records taken up to here, expected %0d", record_index, a));
          end
        end
        OP_XFER_RESET: begin
          transfer_reset(a[11:0], b, int'(c), flags & 3, (flags >> 8) & 255);
        end
        default: begin
          fail($sformatf("unknown operation %02h", code));
          return;
        end
      endcase
    end
  endtask

  initial begin
    int limit;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("verilator+error+limit+%d", limit)) begin
      error_limit = limit;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      case_dir = $sformatf("%s/%s_%0d", cases_dir, test_name, seed);
    end else begin
      case_dir = $sformatf("%s/%s", cases_dir, test_name);
    end
    $display("test %s, core clock %0.3f ns", case_dir, period_ns);
    $readmemh({case_dir, "/ops.hex"}, ops);
    run_ops();
    decode_summary();
    if (u_cmp.count == 0 && u_new.count == 0 && record_count == 0) begin
      fail($sformatf("no vectors read from %s", case_dir));
    end
    $display("%0d records checked, %0d cmp beats and %0d new beats taken", records_taken, u_cmp.accepted,
             u_new.accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule

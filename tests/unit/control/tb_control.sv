// Unit testbench for the register path and engine control
`timescale 1ns/1ps

module tb_control;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH        = 12'h004;
  localparam logic [11:0] ADDR_CTRL           = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_DEC_BYTES      = 12'h010;
  localparam logic [11:0] ADDR_DEC_CYCLES     = 12'h014;
  localparam logic [11:0] ADDR_DEC_BLOCKS     = 12'h018;
  localparam logic [11:0] ADDR_DEC_SEQUENCES  = 12'h01C;
  localparam logic [11:0] ADDR_REHASH_INSERTS = 12'h020;
  localparam logic [11:0] ADDR_REHASH_CYCLES  = 12'h024;
  localparam logic [11:0] ADDR_REHASH_STALLS  = 12'h028;
  localparam logic [11:0] ADDR_NEW_BYTES      = 12'h02C;
  localparam logic [11:0] ADDR_LOOKUPS        = 12'h030;
  localparam logic [11:0] ADDR_RECORDS        = 12'h034;
  localparam logic [11:0] ADDR_LOOKUP_LATENCY = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4101;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_DRAIN_CMP = 32'h2;
  localparam logic [31:0] CTRL_DRAIN_NEW = 32'h4;

  localparam logic [31:0] STATUS_BUSY      = 32'h001;
  localparam logic [31:0] STATUS_DONE      = 32'h008;
  localparam logic [31:0] STATUS_ERROR     = 32'h010;
  localparam logic [31:0] STATUS_DRAIN_CMP = 32'h100;
  localparam logic [31:0] STATUS_DRAIN_NEW = 32'h200;
  localparam logic [31:0] STATUS_IGNORED   = 32'h400;

  localparam real RESET_MIN_NS = 40.0;

  // clocks
  logic apb_clk;
  logic core_clk;

  initial begin
    apb_clk = 1'b0;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    core_clk = 1'b0;
    #0.3;
    forever begin
      #0.454 core_clk = 1'b1;
      #0.455 core_clk = 1'b0;
    end
  end

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst;
  logic apb_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  // APB side
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        xfer_req;
  logic        xfer_write;
  logic [9:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_strb;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  apb_slave u_apb_slave (
    .clk        (apb_clk),
    .rst        (apb_rst),
    .core_rst_n (core_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_strb  (xfer_strb),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  // core side
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;

  apb_bridge u_apb_bridge (
    .clk        (core_clk),
    .rst        (core_rst),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_strb  (xfer_strb),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_strb   (reg_strb),
    .reg_rdata  (reg_rdata)
  );

  logic [1:0]  phase;
  logic        dec_start;
  logic        dec_abort;
  logic        drain_cmp_start;
  logic        drain_new_start;
  logic        drain_cmp_busy;
  logic        drain_new_busy;
  logic        dec_error;
  logic [2:0]  dec_error_code;
  logic        block_done;
  logic [1:0]  seq_done;
  logic [5:0]  out_bytes;
  logic        copy_done;
  logic        rh_start;
  logic [15:0] rh_end_pos;
  logic [16:0] rh_hist_len;
  logic        ht_clear;
  logic        rh_done;
  logic [1:0]  rh_inserts;
  logic        rh_stall;
  logic        mf_start;
  logic [15:0] mf_start_pos;
  logic        mf_done;
  logic [4:0]  new_bytes;
  logic        lookup_done;
  logic        record_sent;
  logic        latency_valid;
  logic [4:0]  latency;

  engine_control u_control (
    .clk             (core_clk),
    .rst             (core_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_strb        (reg_strb),
    .reg_rdata       (reg_rdata),
    .phase           (phase),
    .dec_start       (dec_start),
    .dec_abort       (dec_abort),
    .drain_cmp_start (drain_cmp_start),
    .drain_new_start (drain_new_start),
    .drain_cmp_busy  (drain_cmp_busy),
    .drain_new_busy  (drain_new_busy),
    .dec_error       (dec_error),
    .dec_error_code  (dec_error_code),
    .block_done      (block_done),
    .seq_done        (seq_done),
    .out_bytes       (out_bytes),
    .copy_done       (copy_done),
    .rh_start        (rh_start),
    .rh_end_pos      (rh_end_pos),
    .rh_hist_len     (rh_hist_len),
    .ht_clear        (ht_clear),
    .rh_done         (rh_done),
    .rh_inserts      (rh_inserts),
    .rh_stall        (rh_stall),
    .mf_start        (mf_start),
    .mf_start_pos    (mf_start_pos),
    .mf_done         (mf_done),
    .new_bytes       (new_bytes),
    .lookup_done     (lookup_done),
    .record_sent     (record_sent),
    .latency_valid   (latency_valid),
    .latency         (latency)
  );

  // error bookkeeping
  int errors;
  int checks;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endfunction

  function automatic void check_equal(input string name, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", name, got, expected));
    end
  endfunction

  // APB master
  int  core_waits_histogram [0:15];
  real access_start_time;
  real access_end_time;

  task automatic apb_idle(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
      #1;
    end
  endtask

  // Called at the drive point, 1 ns after a rising edge. The transfer is
  // abandoned, as a master in reset would, once apb_rst_n is seen low.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output logic [31:0] rdata, output bit slave_error, output int waits, output bit abandoned);
    rdata       = '0;
    slave_error = 1'b0;
    waits       = 0;
    abandoned   = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = strb;
    access_start_time = $realtime;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB access to 0x%03h timed out", addr));
        abandoned = 1'b1;
        break;
      end
      @(posedge apb_clk);
      #1;
    end
    if (!abandoned) begin
      rdata       = prdata;
      slave_error = pslverr;
    end
    @(posedge apb_clk);
    access_end_time = $realtime;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    if (!abandoned && addr >= 12'h008 && !slave_error && waits < 16) begin
      core_waits_histogram[waits]++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slave_error);
    int  waits;
    bit  abandoned;
    apb_access(1'b0, addr, '0, '0, rdata, slave_error, waits, abandoned);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb);
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    apb_access(1'b1, addr, wdata, strb, rdata, slave_error, waits, abandoned);
    if (slave_error || abandoned) begin
      fail($sformatf("write to 0x%03h: error %0b, abandoned %0b", addr, slave_error, abandoned));
    end
  endtask

  task automatic read_expect(input string name, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit          slave_error;
    apb_read(addr, rdata, slave_error);
    check_equal({name, " error"}, 32'(slave_error), 32'd0);
    check_equal(name, rdata, expected);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] rdata;
    bit          slave_error;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_STATUS, rdata, slave_error);
      if (!slave_error && ((rdata & mask) == value)) begin
        return;
      end
      apb_idle(4);
    end
    fail($sformatf("STATUS never reached 0x%03h under mask 0x%03h", value, mask));
  endtask

  // scripted units
  typedef struct {
    int unsigned dec_bytes;
    int unsigned dec_cycles;
    int unsigned dec_blocks;
    int unsigned dec_sequences;
    int unsigned rehash_inserts;
    int unsigned rehash_cycles;
    int unsigned rehash_stalls;
    int unsigned new_bytes;
    int unsigned lookups;
    int unsigned records;
    int unsigned lookup_latency;
  } counters_t;

  typedef struct {
    int lead;
    int decode_cycles;
    int zero_percent;
    int fixed_bytes;
    int last_bytes;
    int copy_gap;
    int error_at;
    int error_code;
    int rehash_fill;
    int rehash_rounds;
    int match_cycles;
  } plan_t;

  bit decode_hold;
  bit unit_aborted;
  int error_drain_cycles;
  int drain_cycles;

  function automatic plan_t plan_default();
    plan_t plan;
    plan.lead          = 3;
    plan.decode_cycles = 40;
    plan.zero_percent  = 25;
    plan.fixed_bytes   = 0;
    plan.last_bytes    = -1;
    plan.copy_gap      = 2;
    plan.error_at      = -1;
    plan.error_code    = 0;
    plan.rehash_fill   = 4;
    plan.rehash_rounds = 30;
    plan.match_cycles  = 60;
    return plan;
  endfunction

  task automatic unit_inputs_idle();
    dec_error      <= 1'b0;
    dec_error_code <= '0;
    block_done     <= 1'b0;
    seq_done       <= '0;
    out_bytes      <= '0;
    copy_done      <= 1'b0;
    rh_done        <= 1'b0;
    rh_inserts     <= '0;
    rh_stall       <= 1'b0;
    mf_done        <= 1'b0;
    new_bytes      <= '0;
    lookup_done    <= 1'b0;
    record_sent    <= 1'b0;
    latency_valid  <= 1'b0;
    latency        <= '0;
  endtask

  // Unit inputs change shortly after the rising edge, clear of the sampling.
  task automatic core_tick();
    @(posedge core_clk);
    #0.05;
  endtask

  // Waits for a pulse, sampled mid-cycle. Returns 0 on a core reset.
  task automatic wait_core_pulse(ref logic signal, input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (core_rst) begin
        return;
      end
      if (signal) begin
        seen = 1'b1;
        return;
      end
    end
    fail("pulse never came");
  endtask

  task automatic unit_run(input plan_t plan, output counters_t expected);
    bit          seen;
    int          first;
    int          last;
    int          total;
    int          bytes;
    int          inserts;
    logic [16:0] history;

    expected     = '{default: 0};
    unit_aborted = 1'b0;
    first        = -1;
    last         = -1;

    wait_core_pulse(dec_start, 200000, seen);
    if (!seen) begin
      unit_aborted = 1'b1;
      return;
    end

    // decode
    total = plan.lead + plan.decode_cycles;
    for (int i = 0; i < total || decode_hold; i++) begin
      core_tick();
      if (core_rst) begin
        unit_inputs_idle();
        unit_aborted = 1'b1;
        return;
      end
      bytes = 0;
      if (i >= plan.lead) begin
        if (plan.fixed_bytes != 0) begin
          bytes = plan.fixed_bytes;
        end else if ($urandom_range(99) >= plan.zero_percent) begin
          bytes = $urandom_range(32, 1);
        end
        if (i == total - 1 && !decode_hold && plan.last_bytes >= 0) begin
          bytes = plan.last_bytes;
        end
        seq_done   <= 2'($urandom_range(2));
        block_done <= ($urandom_range(7) == 0);
      end else begin
        seq_done   <= '0;
        block_done <= 1'b0;
      end
      out_bytes <= 6'(bytes);
      copy_done <= (plan.copy_gap == 0) && (i == total - 1) && !decode_hold;
      expected.dec_bytes += bytes;
      if (bytes != 0) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
      // the model's own tally of the values just driven
      #0.01;
      expected.dec_sequences += seq_done;
      expected.dec_blocks += block_done;

      if (i == plan.error_at) begin
        dec_error      <= 1'b1;
        dec_error_code <= 3'(plan.error_code);
        // The abort cycle may still carry copy output, which is no longer
        // counted because the run has ended.
        core_tick();
        unit_inputs_idle();
        out_bytes  <= 6'd7;
        seq_done   <= 2'd1;
        block_done <= 1'b1;
        core_tick();
        unit_inputs_idle();
        if (first >= 0) begin
          expected.dec_cycles = last - first + 1;
        end
        return;
      end
    end
    for (int gap = 1; gap <= plan.copy_gap; gap++) begin
      core_tick();
      unit_inputs_idle();
      copy_done <= (gap == plan.copy_gap);
    end
    core_tick();
    unit_inputs_idle();
    if (first >= 0) begin
      expected.dec_cycles = last - first + 1;
    end

    // rehash
    wait_core_pulse(rh_start, 200, seen);
    if (!seen) begin
      unit_aborted = 1'b1;
      return;
    end
    history = (expected.dec_bytes >= 65536) ? 17'h10000 : 17'(expected.dec_bytes);
    check_equal("rh_end_pos", 32'(rh_end_pos), expected.dec_bytes & 32'hFFFF);
    check_equal("rh_hist_len", 32'(rh_hist_len), 32'(history));
    if (plan.rehash_rounds == 0) begin
      core_tick();
      rh_done <= 1'b1;
      core_tick();
      rh_done <= 1'b0;
      expected.rehash_cycles = 1;
    end else begin
      for (int k = 1; k <= plan.rehash_fill + plan.rehash_rounds; k++) begin
        core_tick();
        if (core_rst) begin
          unit_inputs_idle();
          unit_aborted = 1'b1;
          return;
        end
        inserts = 0;
        if (k > plan.rehash_fill) begin
          inserts = $urandom_range(3);
        end
        if (k == plan.rehash_fill + plan.rehash_rounds && inserts == 0) begin
          inserts = 2;
        end
        rh_inserts <= 2'(inserts);
        rh_stall   <= (k > plan.rehash_fill) && ($urandom_range(3) == 0);
        rh_done    <= (k == plan.rehash_fill + plan.rehash_rounds);
        expected.rehash_inserts += int'(inserts[0]) + int'(inserts[1]);
        #0.01;
        expected.rehash_stalls += rh_stall;
      end
      core_tick();
      unit_inputs_idle();
      expected.rehash_cycles = plan.rehash_fill + plan.rehash_rounds + 1;
    end

    // match
    wait_core_pulse(mf_start, 200, seen);
    if (!seen) begin
      unit_aborted = 1'b1;
      return;
    end
    check_equal("mf_start_pos", 32'(mf_start_pos), expected.dec_bytes & 32'hFFFF);
    for (int k = 1; k <= plan.match_cycles; k++) begin
      core_tick();
      if (core_rst) begin
        unit_inputs_idle();
        unit_aborted = 1'b1;
        return;
      end
      new_bytes     <= 5'($urandom_range(16));
      lookup_done   <= $urandom_range(1);
      record_sent   <= (k == plan.match_cycles) || ($urandom_range(2) == 0);
      latency_valid <= $urandom_range(3) == 0;
      latency       <= 5'($urandom_range(31));
      mf_done       <= (k == plan.match_cycles);
      #0.01;
      expected.new_bytes += new_bytes;
      expected.lookups += lookup_done;
      expected.records += record_sent;
      if (latency_valid && latency > expected.lookup_latency) begin
        expected.lookup_latency = latency;
      end
    end
    core_tick();
    unit_inputs_idle();
  endtask

  counters_t zero_counters;

  task automatic check_counters(input string name, input counters_t expected);
    read_expect({name, " DEC_BYTES"}, ADDR_DEC_BYTES, expected.dec_bytes);
    read_expect({name, " DEC_CYCLES"}, ADDR_DEC_CYCLES, expected.dec_cycles);
    read_expect({name, " DEC_BLOCKS"}, ADDR_DEC_BLOCKS, expected.dec_blocks);
    read_expect({name, " DEC_SEQUENCES"}, ADDR_DEC_SEQUENCES, expected.dec_sequences);
    read_expect({name, " REHASH_INSERTS"}, ADDR_REHASH_INSERTS, expected.rehash_inserts);
    read_expect({name, " REHASH_CYCLES"}, ADDR_REHASH_CYCLES, expected.rehash_cycles);
    read_expect({name, " REHASH_STALLS"}, ADDR_REHASH_STALLS, expected.rehash_stalls);
    read_expect({name, " NEW_BYTES"}, ADDR_NEW_BYTES, expected.new_bytes);
    read_expect({name, " LOOKUPS"}, ADDR_LOOKUPS, expected.lookups);
    read_expect({name, " RECORDS"}, ADDR_RECORDS, expected.records);
    read_expect({name, " LOOKUP_LATENCY"}, ADDR_LOOKUP_LATENCY, expected.lookup_latency);
  endtask

  // Drains of the scripted parser and match finder. Busy follows a start
  // pulse from the next cycle on, as a unit's register would.
  int drain_cmp_left;
  int drain_new_left;

  always @(negedge core_clk) begin
    if (core_rst) begin
      drain_cmp_left = 0;
      drain_new_left = 0;
    end else begin
      if (drain_cmp_start) begin
        drain_cmp_left = drain_cycles;
      end else if (dec_error) begin
        drain_cmp_left = error_drain_cycles;
      end else if (drain_cmp_left > 0) begin
        drain_cmp_left--;
      end
      if (drain_new_start) begin
        drain_new_left = drain_cycles;
      end else if (drain_new_left > 0) begin
        drain_new_left--;
      end
    end
    @(posedge core_clk);
    #0.05;
    drain_cmp_busy = drain_cmp_left > 0;
    drain_new_busy = drain_new_left > 0;
  end

  // core-side monitors, sampled mid-cycle
  int   dec_start_count;
  int   drain_cmp_start_count;
  int   drain_new_start_count;
  int   reg_req_count;
  logic previous_valid;
  logic previous_core_rst;
  logic previous_dec_error;
  logic [1:0] previous_phase;
  logic previous_pulses [0:6];
  logic previous_ack;
  logic [31:0] previous_xfer_rdata;

  bit core_reset_seen;
  bit apb_reset_seen;

  always @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      core_reset_seen = 1'b1;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst === 1'b1) begin
      apb_reset_seen = 1'b1;
    end
  end

  always @(negedge core_clk) begin
    logic pulses [0:6];
    pulses[0] = dec_start;
    pulses[1] = dec_abort;
    pulses[2] = rh_start;
    pulses[3] = mf_start;
    pulses[4] = drain_cmp_start;
    pulses[5] = drain_new_start;
    pulses[6] = reg_req;
    if (core_reset_seen && previous_valid && !core_rst && !previous_core_rst) begin
      for (int i = 0; i < 7; i++) begin
        if (pulses[i] === 1'b1 && previous_pulses[i] === 1'b1) begin
          fail($sformatf("pulse %0d high for two cycles", i));
        end
      end
      if (ht_clear !== rh_start) begin
        fail("ht_clear differs from rh_start");
      end
      if (mf_start_pos !== rh_end_pos) begin
        fail("mf_start_pos differs from rh_end_pos");
      end
      if (dec_abort !== (previous_dec_error && previous_phase == 2'd1)) begin
        fail("dec_abort not exactly the cycle after dec_error");
      end
      if (xfer_ack && previous_ack && xfer_rdata !== previous_xfer_rdata) begin
        fail("xfer_rdata changed while xfer_ack high");
      end
      if (phase !== previous_phase) begin
        case ({previous_phase, phase})
          4'b00_01: if (!dec_start) fail("decode entered without dec_start");
          4'b01_10: if (!rh_start) fail("rehash entered without rh_start");
          4'b10_11: if (!mf_start) fail("match entered without mf_start");
          4'b01_00: ;
          4'b11_00: ;
          default: fail($sformatf("phase moved from %0d to %0d", previous_phase, phase));
        endcase
      end
    end
    if (core_reset_seen && !core_rst) begin
      dec_start_count += int'(dec_start === 1'b1);
      drain_cmp_start_count += int'(drain_cmp_start === 1'b1);
      drain_new_start_count += int'(drain_new_start === 1'b1);
      reg_req_count += int'(reg_req === 1'b1);
    end
    if (core_rst && !previous_core_rst) begin
      previous_valid = 1'b0;
    end
    if (core_reset_seen && !core_rst && previous_core_rst && phase !== 2'd0) begin
      fail("phase not idle after core reset");
    end
    for (int i = 0; i < 7; i++) begin
      previous_pulses[i] = pulses[i];
    end
    previous_core_rst   = core_rst;
    previous_dec_error  = dec_error;
    previous_phase      = phase;
    previous_ack        = xfer_ack;
    previous_xfer_rdata = xfer_rdata;
    previous_valid      = !core_rst;
  end

  // APB-side monitors
  int          apb_reset_edges;
  logic        previous_req;
  logic [46:0] previous_fields;

  always @(posedge apb_clk) begin
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
  end

  always @(negedge apb_clk) begin
    logic [46:0] fields;
    fields = {xfer_write, xfer_addr, xfer_wdata, xfer_strb};
    if (apb_reset_seen && core_reset_seen) begin
      apb_checks(fields);
    end
    previous_req    = xfer_req;
    previous_fields = fields;
  end

  function automatic void apb_checks(input logic [46:0] fields);
    if (pslverr === 1'b1 && pready !== 1'b1) begin
      fail("pslverr without pready");
    end
    if (apb_rst === 1'b1 && pready !== 1'b0) begin
      fail("pready high during APB reset");
    end
    if (apb_reset_edges >= 3 && (pready !== 1'b0 || xfer_req !== 1'b0)) begin
      fail("APB slave not idle three cycles into its reset");
    end
    if (previous_req === 1'b1 && xfer_req === 1'b1 && fields !== previous_fields) begin
      fail("request fields changed while xfer_req high");
    end
  endfunction

  always @(posedge xfer_req) begin
    if (apb_reset_seen && core_reset_seen && xfer_ack !== 1'b0) begin
      fail("xfer_req raised while xfer_ack high");
    end
  end

  // reset helpers
  task automatic core_reset_pulse(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // tests
  task automatic test_reset_from_random_state();
    int edges;
    $display("%0t test: both resets from a random start state", $time);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #3.7;
    fork
      core_reset_pulse(RESET_MIN_NS);
      apb_reset_pulse(RESET_MIN_NS);
    join
    // ID in the first APB cycle after the reset ends, then the core side
    @(posedge apb_clk);
    #1;
    read_expect("ID after reset", ADDR_ID, ID_VALUE);
    apb_idle(4);
    read_expect("STATUS after reset", ADDR_STATUS, 32'd0);
    read_expect("SCRATCH after reset", ADDR_SCRATCH, 32'd0);
    check_counters("after reset", zero_counters);
    check_equal("dec_start after reset", dec_start_count, 0);
    check_equal("drain starts after reset", drain_cmp_start_count + drain_new_start_count, 0);

    // synchronizer depth of the core reset
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    edges = 0;
    while (!core_rst) begin
      @(posedge core_clk);
      edges++;
      #0.01;
    end
    check_equal("core reset rise in core cycles", edges, 2);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    apb_idle(5);
  endtask

  task automatic test_local_registers();
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    $display("%0t test: APB-domain registers", $time);
    apb_access(1'b0, ADDR_ID, '0, '0, rdata, slave_error, waits, abandoned);
    check_equal("ID", rdata, ID_VALUE);
    check_equal("ID wait states", waits, 0);
    apb_access(1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF, 4'hF, rdata, slave_error, waits, abandoned);
    check_equal("SCRATCH write wait states", waits, 0);
    check_equal("SCRATCH write error", 32'(slave_error), 0);
    read_expect("SCRATCH full", ADDR_SCRATCH, 32'hDEAD_BEEF);
    apb_write(ADDR_SCRATCH, 32'h1122_3344, 4'b0101);
    read_expect("SCRATCH strobes 0101", ADDR_SCRATCH, 32'hDE22_BE44);
    apb_write(ADDR_SCRATCH, 32'h5566_7788, 4'b1000);
    read_expect("SCRATCH strobes 1000", ADDR_SCRATCH, 32'h5522_BE44);
    apb_write(ADDR_SCRATCH, 32'h0000_0000, 4'b0000);
    read_expect("SCRATCH no strobe", ADDR_SCRATCH, 32'h5522_BE44);
    apb_write(ADDR_ID, 32'h0, 4'hF);
    read_expect("ID after write", ADDR_ID, ID_VALUE);
    // low address bits are ignored
    read_expect("SCRATCH at 0x007", 12'h007, 32'h5522_BE44);
    // back to back, no idle cycle between
    apb_access(1'b0, ADDR_ID, '0, '0, rdata, slave_error, waits, abandoned);
    apb_access(1'b0, ADDR_SCRATCH, '0, '0, rdata, slave_error, waits, abandoned);
    check_equal("SCRATCH back to back", rdata, 32'h5522_BE44);
    check_equal("back to back wait states", waits, 0);
  endtask

  task automatic test_core_registers();
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    int          requests;
    $display("%0t test: core registers through the crossing", $time);
    read_expect("STATUS idle", ADDR_STATUS, 32'd0);
    read_expect("CTRL reads 0", ADDR_CTRL, 32'd0);
    read_expect("unmapped 0x03C", 12'h03C, 32'd0);
    read_expect("unmapped 0x100", 12'h100, 32'd0);
    read_expect("unmapped 0xFFC", 12'hFFC, 32'd0);
    apb_write(12'h040, 32'hFFFF_FFFF, 4'hF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    apb_write(ADDR_DEC_BYTES, 32'hFFFF_FFFF, 4'hF);
    read_expect("STATUS after RO writes", ADDR_STATUS, 32'd0);
    read_expect("DEC_BYTES after RO write", ADDR_DEC_BYTES, 32'd0);
    // START with byte 0 not strobed is no command
    apb_write(ADDR_CTRL, CTRL_START | CTRL_DRAIN_CMP | CTRL_DRAIN_NEW, 4'b1110);
    apb_write(ADDR_CTRL, 32'h0000_0100, 4'hF);
    apb_idle(2);
    check_equal("no command without strobe", dec_start_count + drain_cmp_start_count + drain_new_start_count, 0);
    read_expect("STATUS after unstrobed START", ADDR_STATUS, 32'd0);
    // one reg_req per access
    requests = reg_req_count;
    apb_access(1'b0, ADDR_STATUS, '0, '0, rdata, slave_error, waits, abandoned);
    apb_access(1'b0, ADDR_STATUS, '0, '0, rdata, slave_error, waits, abandoned);
    apb_idle(2);
    check_equal("reg_req per access", reg_req_count - requests, 2);
    // a core access between two local ones, back to back
    apb_access(1'b0, ADDR_SCRATCH, '0, '0, rdata, slave_error, waits, abandoned);
    apb_access(1'b0, ADDR_DEC_BLOCKS, '0, '0, rdata, slave_error, waits, abandoned);
    check_equal("core read between local reads", rdata, 32'd0);
    apb_access(1'b0, ADDR_ID, '0, '0, rdata, slave_error, waits, abandoned);
    check_equal("local read after core read", rdata, ID_VALUE);
    check_equal("local read after core read waits", waits, 0);
  endtask

  task automatic run_and_check(input string name, input plan_t plan);
    counters_t expected;
    logic [31:0] rdata;
    bit          slave_error;
    fork
      unit_run(plan, expected);
      apb_write(ADDR_CTRL, CTRL_START, 4'h1);
    join
    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 200);
    read_expect({name, " STATUS"}, ADDR_STATUS, STATUS_DONE);
    check_counters(name, expected);
    // inputs seen while idle are not counted
    core_tick();
    out_bytes   <= 6'd9;
    new_bytes   <= 5'd3;
    record_sent <= 1'b1;
    rh_inserts  <= 2'd3;
    core_tick();
    unit_inputs_idle();
    read_expect({name, " DEC_BYTES held"}, ADDR_DEC_BYTES, expected.dec_bytes);
    read_expect({name, " NEW_BYTES held"}, ADDR_NEW_BYTES, expected.new_bytes);
  endtask

  task automatic test_runs();
    plan_t plan;
    $display("%0t test: run sequencing and counters", $time);
    plan = plan_default();
    run_and_check("short run", plan);

    for (int gap = 0; gap < 4; gap++) begin
      plan = plan_default();
      plan.copy_gap      = gap;
      plan.lead          = $urandom_range(20);
      plan.decode_cycles = $urandom_range(200, 1);
      plan.zero_percent  = $urandom_range(80);
      plan.rehash_fill   = $urandom_range(6);
      plan.rehash_rounds = $urandom_range(100, 1);
      plan.match_cycles  = $urandom_range(300, 1);
      run_and_check($sformatf("random run gap %0d", gap), plan);
    end

    plan = plan_default();
    plan.rehash_rounds = 0;
    run_and_check("empty rehash", plan);

    plan = plan_default();
    plan.decode_cycles = 0;
    plan.rehash_rounds = 0;
    plan.match_cycles  = 1;
    run_and_check("empty decode", plan);

    plan = plan_default();
    plan.fixed_bytes   = 32;
    plan.decode_cycles = 2048;
    run_and_check("65536 bytes", plan);

    plan = plan_default();
    plan.fixed_bytes   = 32;
    plan.decode_cycles = 2048;
    plan.last_bytes    = 31;
    run_and_check("65535 bytes", plan);

    plan = plan_default();
    plan.fixed_bytes   = 32;
    plan.decode_cycles = 2100;
    plan.last_bytes    = 5;
    run_and_check("67173 bytes", plan);

    plan = plan_default();
    plan.decode_cycles = 4000;
    plan.zero_percent  = 0;
    plan.copy_gap      = 0;
    run_and_check("long random run", plan);
  endtask

  task automatic test_ignored();
    plan_t       plan;
    counters_t   expected;
    logic [31:0] rdata;
    bit          slave_error;
    int          starts;
    int          drains;
    $display("%0t test: commands while busy", $time);
    plan = plan_default();
    plan.lead = 1500;
    starts = dec_start_count;
    drains = drain_cmp_start_count + drain_new_start_count;
    fork
      unit_run(plan, expected);
      begin
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
        read_expect("STATUS running", ADDR_STATUS, 32'h3);
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
        read_expect("STATUS after START while busy", ADDR_STATUS, STATUS_IGNORED | 32'h3);
        apb_write(ADDR_CTRL, CTRL_DRAIN_CMP | CTRL_DRAIN_NEW, 4'h1);
        read_expect("STATUS after drain while busy", ADDR_STATUS, STATUS_IGNORED | 32'h3);
      end
    join
    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 200);
    read_expect("STATUS done, ignored kept", ADDR_STATUS, STATUS_DONE | STATUS_IGNORED);
    check_counters("ignored run", expected);
    check_equal("one dec_start", dec_start_count - starts, 1);
    check_equal("no drain while busy", drain_cmp_start_count + drain_new_start_count - drains, 0);
    // a write without command bits is no command
    apb_write(ADDR_CTRL, 32'h0000_0000, 4'hF);
    read_expect("STATUS after empty CTRL write", ADDR_STATUS, STATUS_DONE | STATUS_IGNORED);
    // a taken command clears it
    plan = plan_default();
    run_and_check("run after ignored", plan);
  endtask

  task automatic test_drains();
    logic [31:0] rdata;
    bit          slave_error;
    int          starts;
    int          cmp_count;
    int          new_count;
    logic [31:0] new_bytes_before;
    counters_t   expected;
    plan_t       plan;
    $display("%0t test: drain commands", $time);
    drain_cycles = 800;

    // START with a drain bit starts only the drain
    starts    = dec_start_count;
    cmp_count = drain_cmp_start_count;
    apb_write(ADDR_CTRL, CTRL_START | CTRL_DRAIN_CMP, 4'h1);
    apb_read(ADDR_NEW_BYTES, new_bytes_before, slave_error);
    read_expect("STATUS draining cmp", ADDR_STATUS, STATUS_DONE | STATUS_DRAIN_CMP | STATUS_BUSY);
    check_equal("drain_cmp_start", drain_cmp_start_count - cmp_count, 1);
    check_equal("no dec_start with drain", dec_start_count - starts, 0);
    apb_write(ADDR_CTRL, CTRL_START, 4'h1);
    read_expect("START while draining", ADDR_STATUS, STATUS_DONE | STATUS_DRAIN_CMP | STATUS_IGNORED | STATUS_BUSY);
    wait_status(STATUS_BUSY, 32'd0, 100);
    read_expect("STATUS after drain", ADDR_STATUS, STATUS_DONE | STATUS_IGNORED);

    // both drains, with new data offered meanwhile
    cmp_count = drain_cmp_start_count;
    new_count = drain_new_start_count;
    fork
      apb_write(ADDR_CTRL, CTRL_DRAIN_CMP | CTRL_DRAIN_NEW, 4'h1);
      begin
        repeat (300) begin
          core_tick();
          new_bytes <= 5'd16;
        end
        core_tick();
        new_bytes <= '0;
      end
    join
    read_expect("STATUS draining both", ADDR_STATUS, STATUS_DONE | STATUS_DRAIN_CMP | STATUS_DRAIN_NEW | STATUS_BUSY);
    check_equal("both drain starts", (drain_cmp_start_count - cmp_count) + (drain_new_start_count - new_count), 2);
    wait_status(STATUS_BUSY, 32'd0, 100);
    read_expect("NEW_BYTES not counted in drain", ADDR_NEW_BYTES, new_bytes_before);

    // DRAIN_NEW alone, then a run
    new_count = drain_new_start_count;
    apb_write(ADDR_CTRL, CTRL_DRAIN_NEW, 4'h1);
    read_expect("STATUS draining new", ADDR_STATUS, STATUS_DONE | STATUS_DRAIN_NEW | STATUS_BUSY);
    check_equal("drain_new_start", drain_new_start_count - new_count, 1);
    wait_status(STATUS_BUSY, 32'd0, 100);
    drain_cycles = 20;
    plan = plan_default();
    run_and_check("run after drains", plan);
  endtask

  task automatic test_decode_error();
    plan_t       plan;
    counters_t   expected;
    $display("%0t test: decode errors", $time);
    for (int code = 1; code <= 4; code++) begin
      plan = plan_default();
      plan.decode_cycles = 100;
      plan.error_at      = plan.lead + $urandom_range(90);
      plan.error_code    = code;
      error_drain_cycles = (code == 4) ? 0 : 1500;
      fork
        unit_run(plan, expected);
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
      join
      if (code != 4) begin
        read_expect("STATUS error, draining", ADDR_STATUS,
                    STATUS_BUSY | STATUS_DONE | STATUS_ERROR | 32'(code << 5) | STATUS_DRAIN_CMP);
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
        read_expect("START during error drain", ADDR_STATUS,
                    STATUS_BUSY | STATUS_DONE | STATUS_ERROR | 32'(code << 5) | STATUS_DRAIN_CMP | STATUS_IGNORED);
      end
      wait_status(STATUS_BUSY, 32'd0, 200);
      read_expect("STATUS error", ADDR_STATUS,
                  STATUS_DONE | STATUS_ERROR | 32'(code << 5) | ((code != 4) ? STATUS_IGNORED : 32'd0));
      check_counters($sformatf("error code %0d", code), expected);
    end
    error_drain_cycles = 0;
    plan = plan_default();
    run_and_check("run after error", plan);
  endtask

  task automatic test_core_reset_mid_run();
    plan_t       plan;
    counters_t   expected;
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    int          starts;
    $display("%0t test: core reset alone during a run", $time);
    apb_write(ADDR_SCRATCH, 32'hCAFE_F00D, 4'hF);
    plan = plan_default();
    plan.match_cycles = 5000;
    fork
      unit_run(plan, expected);
      begin
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
        while (phase != 2'd3) begin
          @(negedge core_clk);
        end
        wait_core_cycles(300);
        #0.37;
        core_rst_n = 1'b0;
        apb_idle(4);
        // the APB side now sees the core in reset
        apb_access(1'b0, ADDR_STATUS, '0, '0, rdata, slave_error, waits, abandoned);
        check_equal("read in core reset, error", 32'(slave_error), 1);
        check_equal("read in core reset, data", rdata, 0);
        check_equal("read in core reset, waits", waits, 0);
        starts = dec_start_count;
        apb_access(1'b1, ADDR_CTRL, CTRL_START, 4'hF, rdata, slave_error, waits, abandoned);
        check_equal("write in core reset, error", 32'(slave_error), 1);
        check_equal("write in core reset, waits", waits, 0);
        read_expect("ID in core reset", ADDR_ID, ID_VALUE);
        read_expect("SCRATCH in core reset", ADDR_SCRATCH, 32'hCAFE_F00D);
        apb_idle(10);
        core_rst_n = 1'b1;
        // an access offered right after the reset ends may still see it
        apb_access(1'b0, ADDR_STATUS, '0, '0, rdata, slave_error, waits, abandoned);
        if (slave_error) begin
          check_equal("first read after core reset, error data", rdata, 0);
        end else begin
          check_equal("first read after core reset", rdata, 0);
        end
        apb_idle(4);
      end
    join
    check_equal("unit run abandoned", 32'(unit_aborted), 1);
    check_equal("no START taken in core reset", dec_start_count - starts, 0);
    read_expect("STATUS after core reset", ADDR_STATUS, 32'd0);
    read_expect("SCRATCH kept over core reset", ADDR_SCRATCH, 32'hCAFE_F00D);
    check_counters("after core reset", zero_counters);
  endtask

  // Reading ID first leaves it in the read data register, so an error
  // response must clear it.
  task automatic swept_access(input bit write, output logic [31:0] rdata, output bit slave_error, output int waits,
                              output bit abandoned);
    read_expect("ID before swept access", ADDR_ID, ID_VALUE);
    apb_idle(3);
    apb_access(write, write ? ADDR_CTRL : ADDR_STATUS, '0, 4'hF, rdata, slave_error, waits, abandoned);
  endtask

  int outcome_normal;
  int outcome_at_once;
  int outcome_waiting;

  // The core reset is placed at every offset, in 0.61 ns steps, from 50 ns
  // before a core access starts to 66 ns into it, so it meets each part of
  // the handshake.
  task automatic test_core_reset_sweep();
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    bit          write;
    real         reset_fall_time;
    $display("%0t test: core reset across a core access", $time);
    for (int step = 0; step < 190; step++) begin
      write = step[0];
      fork
        swept_access(write, rdata, slave_error, waits, abandoned);
        begin
          #(0.61 * step);
          reset_fall_time = $realtime;
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      // The APB side sees the reset within three of its cycles, and from then
      // on a waiting access must end with an error.
      if (!slave_error && access_start_time < reset_fall_time && access_end_time > reset_fall_time + 30.0 + 1.0) begin
        fail($sformatf("access waiting in core reset completed normally at %0.3f ns, reset fell at %0.3f ns",
                       access_end_time, reset_fall_time));
      end
      if (abandoned) begin
        fail("core access hung during core reset");
      end
      if (slave_error) begin
        check_equal("error response data", rdata, 0);
        if (waits == 0) begin
          outcome_at_once++;
        end else begin
          outcome_waiting++;
        end
      end else begin
        outcome_normal++;
        if (!write) begin
          check_equal("normal response data", rdata, 0);
        end
      end
      apb_idle(6);
      read_expect("STATUS after swept core reset", ADDR_STATUS, 32'd0);
    end
    $display("core reset sweep: %0d normal, %0d ended at once, %0d ended while waiting",
             outcome_normal, outcome_at_once, outcome_waiting);
    if (outcome_waiting == 0 || outcome_at_once == 0 || outcome_normal == 0) begin
      fail("core reset sweep missed an outcome");
    end
  endtask

  // The APB reset is placed at every offset across a core read while a
  // decode keeps the counters moving. An access offered in the first APB
  // cycle after the reset must then complete with its own data.
  task automatic test_apb_reset_sweep();
    plan_t       plan;
    counters_t   expected;
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    int          abandoned_count;
    int          starts;
    $display("%0t test: APB reset across a core access, run going on", $time);
    plan = plan_default();
    plan.lead = 0;
    plan.zero_percent = 10;
    abandoned_count = 0;
    decode_hold = 1'b1;
    fork
      unit_run(plan, expected);
      begin
        apb_write(ADDR_CTRL, CTRL_START, 4'h1);
        starts = dec_start_count;
        for (int step = 0; step < 100; step++) begin
          apb_write(ADDR_SCRATCH, 32'h0BAD_0000 | step, 4'hF);
          fork
            apb_access(1'b0, ADDR_DEC_BYTES, '0, '0, rdata, slave_error, waits, abandoned);
            begin
              #(0.73 * step);
              apb_reset_pulse(RESET_MIN_NS);
            end
          join
          abandoned_count += int'(abandoned);
          if (!abandoned && slave_error) begin
            fail("APB reset gave an error response");
          end
          @(posedge apb_clk);
          #1;
          read_expect("STATUS first after APB reset", ADDR_STATUS, 32'h3);
          read_expect("SCRATCH after APB reset", ADDR_SCRATCH, 32'd0);
          read_expect("ID after APB reset", ADDR_ID, ID_VALUE);
        end
        check_equal("run untouched by APB resets", dec_start_count - starts, 0);
        check_equal("phase untouched by APB resets", 32'(phase), 1);
        decode_hold = 1'b0;
      end
    join
    $display("APB reset sweep: %0d of 100 accesses abandoned", abandoned_count);
    wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE, 200);
    check_counters("run across APB resets", expected);
  endtask

  // Both resets together, at every offset across a core read during a run.
  task automatic test_both_resets_sweep();
    plan_t       plan;
    counters_t   expected;
    logic [31:0] rdata;
    bit          slave_error;
    int          waits;
    bit          abandoned;
    $display("%0t test: both resets across a core access", $time);
    for (int step = 0; step < 40; step++) begin
      plan = plan_default();
      plan.decode_cycles = 3000;
      apb_write(ADDR_SCRATCH, 32'h1234_5678, 4'hF);
      fork
        unit_run(plan, expected);
        begin
          apb_write(ADDR_CTRL, CTRL_START, 4'h1);
          apb_idle(step % 5);
          fork
            apb_access(1'b0, ADDR_DEC_BYTES, '0, '0, rdata, slave_error, waits, abandoned);
            begin
              #(1.37 * step);
              fork
                core_reset_pulse(RESET_MIN_NS);
                apb_reset_pulse(RESET_MIN_NS);
              join
            end
          join
        end
      join
      @(posedge apb_clk);
      #1;
      read_expect("ID first after both resets", ADDR_ID, ID_VALUE);
      apb_idle(3);
      read_expect("STATUS after both resets", ADDR_STATUS, 32'd0);
      read_expect("SCRATCH after both resets", ADDR_SCRATCH, 32'd0);
      read_expect("DEC_BYTES after both resets", ADDR_DEC_BYTES, 32'd0);
    end
    plan = plan_default();
    run_and_check("run after both resets", plan);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors             = 0;
    checks             = 0;
    decode_hold        = 1'b0;
    error_drain_cycles = 0;
    drain_cycles       = 20;
    psel               = 1'b0;
    penable            = 1'b0;
    pwrite             = 1'b0;
    paddr              = '0;
    pwdata             = '0;
    pstrb              = '0;
    unit_inputs_idle();
    zero_counters = '{default: 0};

    test_reset_from_random_state();
    test_local_registers();
    test_core_registers();
    test_runs();
    test_ignored();
    test_drains();
    test_decode_error();
    test_core_reset_mid_run();
    test_core_reset_sweep();
    test_apb_reset_sweep();
    test_both_resets_sweep();

    $display("core access wait states (count by waits):");
    for (int i = 0; i < 16; i++) begin
      if (core_waits_histogram[i] != 0) begin
        $display("  %0d waits: %0d", i, core_waits_histogram[i]);
      end
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "tb_control failed");
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_control timed out");
  end

endmodule

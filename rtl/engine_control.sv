// Engine control: commands, run phases, status and counters.
// A START taken while idle clears the status and counters and walks the run
// through decode, rehash and match, opening each phase with a one-cycle start
// pulse and closing it on the unit's done pulse (or on a decode error). The
// counter inputs and the phase end pulses pass one register stage first, so
// the counters lag their events by one cycle and are complete when the phase
// moves on.
module engine_control (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic [3:0]        reg_strb,
  output logic [31:0]       reg_rdata,

  output logic [1:0]        phase,
  output logic              dec_start,
  output logic              dec_abort,
  output logic              drain_cmp_start,
  output logic              drain_new_start,
  input  logic              drain_cmp_busy,
  input  logic              drain_new_busy,

  input  logic              dec_error,
  input  logic [2:0]        dec_error_code,
  input  logic              block_done,
  input  logic [1:0]        seq_done,
  input  logic [5:0]        out_bytes,
  input  logic              copy_done,

  output logic              rh_start,
  output logic [15:0]       rh_end_pos,
  output logic [16:0]       rh_hist_len,
  output logic              ht_clear,
  input  logic              rh_done,
  input  logic [1:0]        rh_inserts,
  input  logic              rh_stall,

  output logic              mf_start,
  output logic [15:0]       mf_start_pos,
  input  logic              mf_done,
  input  logic [4:0]        new_bytes,
  input  logic              lookup_done,
  input  logic              record_sent,
  input  logic              latency_valid,
  input  logic [4:0]        latency
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_DECODE = 2'd1;
  localparam logic [1:0] PHASE_REHASH = 2'd2;
  localparam logic [1:0] PHASE_MATCH  = 2'd3;

  localparam logic [9:0] ADDR_CTRL           = 10'h002;
  localparam logic [9:0] ADDR_STATUS         = 10'h003;
  localparam logic [9:0] ADDR_DEC_BYTES      = 10'h004;
  localparam logic [9:0] ADDR_DEC_CYCLES     = 10'h005;
  localparam logic [9:0] ADDR_DEC_BLOCKS     = 10'h006;
  localparam logic [9:0] ADDR_DEC_SEQUENCES  = 10'h007;
  localparam logic [9:0] ADDR_REHASH_INSERTS = 10'h008;
  localparam logic [9:0] ADDR_REHASH_CYCLES  = 10'h009;
  localparam logic [9:0] ADDR_REHASH_STALLS  = 10'h00A;
  localparam logic [9:0] ADDR_NEW_BYTES      = 10'h00B;
  localparam logic [9:0] ADDR_LOOKUPS        = 10'h00C;
  localparam logic [9:0] ADDR_RECORDS        = 10'h00D;
  localparam logic [9:0] ADDR_LOOKUP_LATENCY = 10'h00E;

  localparam logic [16:0] FULL_HISTORY = 17'h10000;

  logic        in_decode;
  logic        in_rehash;
  logic        in_match;

  assign in_decode = phase == PHASE_DECODE;
  assign in_rehash = phase == PHASE_REHASH;
  assign in_match  = phase == PHASE_MATCH;

  // status bits
  logic        done;
  logic        error;
  logic [2:0]  error_code;
  logic        ignored;
  logic        busy;

  // A start or abort pulse counts as busy so that no command slips in before
  // the unit it starts raises its own busy.
  assign busy = (phase != PHASE_IDLE) | dec_abort | drain_cmp_start | drain_new_start | drain_cmp_busy | drain_new_busy;

  // commands
  logic        command;
  logic        command_drain;
  logic        take_start;
  logic        take_drain;

  assign command       = reg_req & reg_write & (reg_addr == ADDR_CTRL) & reg_strb[0] & (|reg_wdata[2:0]);
  assign command_drain = reg_wdata[1] | reg_wdata[2];
  assign take_drain    = command & ~busy & command_drain;
  assign take_start    = command & ~busy & ~command_drain;

  // counter inputs and phase ends, registered
  logic [5:0]  count_out_bytes;
  logic        count_block;
  logic [1:0]  count_sequences;
  logic [1:0]  count_inserts;
  logic        count_rehash_cycle;
  logic        count_stall;
  logic [4:0]  count_new_bytes;
  logic        count_lookup;
  logic        count_record;
  logic        count_latency_valid;
  logic [4:0]  count_latency;
  logic        copy_done_seen;
  logic        rh_done_seen;
  logic        mf_done_seen;

  // The rehash cycle count ends with the last insert. When there is nothing
  // to insert, rh_done comes a cycle after rh_start without an insert, and
  // leaving that cycle out gives the count of 1.
  logic        rehash_cycle;

  assign rehash_cycle = in_rehash & ~rh_done_seen & ~(rh_done & ~(|rh_inserts));

  always_ff @(posedge clk) begin
    if (rst) begin
      count_out_bytes     <= '0;
      count_block         <= 1'b0;
      count_sequences     <= '0;
      count_inserts       <= '0;
      count_rehash_cycle  <= 1'b0;
      count_stall         <= 1'b0;
      count_new_bytes     <= '0;
      count_lookup        <= 1'b0;
      count_record        <= 1'b0;
      count_latency_valid <= 1'b0;
      count_latency       <= '0;
      copy_done_seen      <= 1'b0;
      rh_done_seen        <= 1'b0;
      mf_done_seen        <= 1'b0;
    end else begin
      count_out_bytes     <= in_decode ? out_bytes : '0;
      count_block         <= in_decode & block_done;
      count_sequences     <= in_decode ? seq_done : '0;
      count_inserts       <= in_rehash ? 2'(rh_inserts[0]) + 2'(rh_inserts[1]) : '0;
      count_rehash_cycle  <= rehash_cycle;
      count_stall         <= in_rehash & rh_stall;
      count_new_bytes     <= in_match ? new_bytes : '0;
      count_lookup        <= in_match & lookup_done;
      count_record        <= in_match & record_sent;
      count_latency_valid <= in_match & latency_valid;
      count_latency       <= latency;
      copy_done_seen      <= in_decode & copy_done & ~copy_done_seen;
      rh_done_seen        <= in_rehash & rh_done & ~rh_done_seen;
      mf_done_seen        <= in_match & mf_done & ~mf_done_seen;
    end
  end

  // decoded bytes, split at bit 16 for the history length
  logic [31:0] dec_bytes;
  logic [16:0] dec_bytes_low;
  logic [31:0] dec_bytes_next;
  logic        history_full;
  logic        history_full_next;

  assign dec_bytes_low     = {1'b0, dec_bytes[15:0]} + {11'd0, count_out_bytes};
  assign dec_bytes_next    = {dec_bytes[31:16] + {15'd0, dec_bytes_low[16]}, dec_bytes_low[15:0]};
  assign history_full_next = history_full | dec_bytes_low[16];

  // run sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= PHASE_IDLE;
      dec_start       <= 1'b0;
      dec_abort       <= 1'b0;
      rh_start        <= 1'b0;
      ht_clear        <= 1'b0;
      mf_start        <= 1'b0;
      drain_cmp_start <= 1'b0;
      drain_new_start <= 1'b0;
      rh_end_pos      <= '0;
      rh_hist_len     <= '0;
      done            <= 1'b0;
      error           <= 1'b0;
      error_code      <= '0;
      ignored         <= 1'b0;
    end else begin
      dec_start       <= 1'b0;
      dec_abort       <= 1'b0;
      rh_start        <= 1'b0;
      ht_clear        <= 1'b0;
      mf_start        <= 1'b0;
      drain_cmp_start <= take_drain & reg_wdata[1];
      drain_new_start <= take_drain & reg_wdata[2];

      if (command) begin
        ignored <= busy;
      end

      if (take_start) begin
        phase      <= PHASE_DECODE;
        dec_start  <= 1'b1;
        done       <= 1'b0;
        error      <= 1'b0;
        error_code <= '0;
      end

      case (phase)
        PHASE_DECODE: begin
          if (dec_error) begin
            phase      <= PHASE_IDLE;
            dec_abort  <= 1'b1;
            done       <= 1'b1;
            error      <= 1'b1;
            error_code <= dec_error_code;
          end else if (copy_done_seen) begin
            phase       <= PHASE_REHASH;
            rh_start    <= 1'b1;
            ht_clear    <= 1'b1;
            rh_end_pos  <= dec_bytes_next[15:0];
            rh_hist_len <= history_full_next ? FULL_HISTORY : {1'b0, dec_bytes_next[15:0]};
          end
        end
        PHASE_REHASH: begin
          if (rh_done_seen) begin
            phase    <= PHASE_MATCH;
            mf_start <= 1'b1;
          end
        end
        PHASE_MATCH: begin
          if (mf_done_seen) begin
            phase <= PHASE_IDLE;
            done  <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  assign mf_start_pos = rh_end_pos;

  // counters
  logic [31:0] dec_cycles;
  logic [31:0] dec_span;
  logic [31:0] dec_span_next;
  logic        dec_span_running;
  logic        dec_byte_cycle;
  logic [31:0] dec_blocks;
  logic [31:0] dec_sequences;
  logic [31:0] rehash_inserts;
  logic [31:0] rehash_cycles;
  logic [31:0] rehash_stalls;
  logic [31:0] new_byte_count;
  logic [31:0] lookups;
  logic [31:0] records;
  logic [4:0]  lookup_latency;

  assign dec_byte_cycle = count_out_bytes != '0;
  assign dec_span_next  = dec_span + 32'd1;

  // DEC_CYCLES takes the running span at every cycle that produced bytes, so
  // it ends up covering the first byte to the last, both included.
  always_ff @(posedge clk) begin
    if (rst || take_start) begin
      dec_bytes        <= '0;
      history_full     <= 1'b0;
      dec_cycles       <= '0;
      dec_span         <= '0;
      dec_span_running <= 1'b0;
      dec_blocks       <= '0;
      dec_sequences    <= '0;
      rehash_inserts   <= '0;
      rehash_cycles    <= '0;
      rehash_stalls    <= '0;
      new_byte_count   <= '0;
      lookups          <= '0;
      records          <= '0;
      lookup_latency   <= '0;
    end else begin
      dec_bytes        <= dec_bytes_next;
      history_full     <= history_full_next;
      dec_span_running <= (dec_span_running | dec_byte_cycle) & in_decode;

      if (dec_span_running || dec_byte_cycle) begin
        dec_span <= dec_span_next;
      end

      if (dec_byte_cycle) begin
        dec_cycles <= dec_span_next;
      end

      dec_blocks     <= dec_blocks + {31'd0, count_block};
      dec_sequences  <= dec_sequences + {30'd0, count_sequences};
      rehash_inserts <= rehash_inserts + {30'd0, count_inserts};
      rehash_cycles  <= rehash_cycles + {31'd0, count_rehash_cycle};
      rehash_stalls  <= rehash_stalls + {31'd0, count_stall};
      new_byte_count <= new_byte_count + {27'd0, count_new_bytes};
      lookups        <= lookups + {31'd0, count_lookup};
      records        <= records + {31'd0, count_record};

      if (count_latency_valid && (count_latency > lookup_latency)) begin
        lookup_latency <= count_latency;
      end
    end
  end

  // register read
  logic [31:0] status;

  assign status = {21'd0, ignored, drain_new_busy, drain_cmp_busy, error_code, error, done, phase, busy};

  always_comb begin
    case (reg_addr)
      ADDR_STATUS:         reg_rdata = status;
      ADDR_DEC_BYTES:      reg_rdata = dec_bytes;
      ADDR_DEC_CYCLES:     reg_rdata = dec_cycles;
      ADDR_DEC_BLOCKS:     reg_rdata = dec_blocks;
      ADDR_DEC_SEQUENCES:  reg_rdata = dec_sequences;
      ADDR_REHASH_INSERTS: reg_rdata = rehash_inserts;
      ADDR_REHASH_CYCLES:  reg_rdata = rehash_cycles;
      ADDR_REHASH_STALLS:  reg_rdata = rehash_stalls;
      ADDR_NEW_BYTES:      reg_rdata = new_byte_count;
      ADDR_LOOKUPS:        reg_rdata = lookups;
      ADDR_RECORDS:        reg_rdata = records;
      ADDR_LOOKUP_LATENCY: reg_rdata = {27'd0, lookup_latency};
      default:             reg_rdata = '0;
    endcase
  end

endmodule

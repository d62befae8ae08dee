// Match finder: appends the new_ packet to the window in whole rows, hashes
// every new position, reads its bucket and verifies the bucket's ways against
// the window one a cycle. A bucket read is issued only when at most two
// verify slots of older lookups remain, so all four ways of a lookup reach
// cand_data within eleven cycles of the read. Each way then takes a fixed
// path: window read, capture, alignment, compare, candidate queue.
module match_finder (
  input  logic              clk,
  input  logic              rst,

  input  logic [127:0]      new_tdata,
  input  logic [15:0]       new_tkeep,
  input  logic              new_tlast,
  input  logic              new_tvalid,
  output logic              new_tready,

  output logic [63:0]       cand_data,
  output logic              cand_valid,
  input  logic              cand_ready,

  input  logic              mf_start,
  input  logic [15:0]       mf_start_pos,
  output logic              mf_done,
  input  logic              drain_start,
  output logic              drain_busy,

  output logic              win_rd_en,
  output logic [10:0]       win_rd_row,
  input  logic [511:0]      win_rd_data,
  output logic              win_wr_en,
  output logic [10:0]       win_wr_row,
  output logic [255:0]      win_wr_data,

  output logic [1:0]        ins_valid,
  output logic [1:0][7:0]   ins_bucket,
  output logic [1:0][15:0]  ins_pos,

  output logic              lk_valid,
  output logic [7:0]        lk_bucket,
  input  logic              lk_ready,
  input  logic              lk_result_valid,
  input  logic [3:0][15:0]  lk_result_pos,
  input  logic [3:0]        lk_result_way_valid,

  output logic [4:0]        new_bytes,
  output logic              lookup_done,
  output logic              latency_valid,
  output logic [4:0]        latency
);

  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_HISTORY = 2'd1;
  localparam logic [1:0] KIND_FINAL   = 2'd2;

  localparam logic [3:0] QUEUE_CREDITS = 4'd7;

  typedef struct packed {
    logic [15:0]      pos;
    logic             bucket;
    logic [5:0]       cap;
    logic [4:0]       age;
    logic [3:0]       keep;
    logic [3:0][15:0] cand;
  } lookup_t;

  typedef struct packed {
    logic             record;
    logic             read;
    logic [1:0]       kind;
    logic [10:0]      row;
    logic             found;
    logic             last;
    logic             bucket;
    logic [15:0]      pos;
    logic [15:0]      cand;
    logic [5:0]       cap;
    logic [4:0]       age;
  } slot_t;

  function automatic logic [4:0] age_step(input logic [4:0] age);
    return (age == 5'd31) ? age : age + 5'd1;
  endfunction

  // run state
  logic        active_q;
  logic [15:0] start_pos_q;
  logic        first_row_q;
  logic        history_pending_q;
  logic        history_ready_q;
  logic        final_armed_q;
  logic        final_sent_q;
  logic        final_ready_q;
  logic [15:0] write_pos_q;
  logic [15:0] release_pos_q;
  logic [15:0] taken_pos_q;
  logic [3:0]  pending_q;
  logic [3:0]  pending_next;
  logic [3:0]  credit_q;
  logic        done_q;

  // new data
  logic [15:0]          fill_pos;
  logic [4:0]           fill_added;
  logic                 packet_done;
  logic                 any_bytes;
  logic [127:0][7:0]    buffer;
  logic [15:0]          keep_pos;
  logic [15:0]          release_row;
  logic [15:0]          release_gap;

  assign release_row = {release_pos_q[15:5], 5'b0};
  assign release_gap = release_row - write_pos_q;
  assign keep_pos    = release_gap[15] ? release_row : write_pos_q;

  match_new_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .start        (mf_start),
    .start_pos    (mf_start_pos),
    .drain_start  (drain_start),
    .drain_busy   (drain_busy),
    .new_tdata    (new_tdata),
    .new_tkeep    (new_tkeep),
    .new_tlast    (new_tlast),
    .new_tvalid   (new_tvalid),
    .new_tready   (new_tready),
    .keep_pos     (keep_pos),
    .fill_pos     (fill_pos),
    .fill_added   (fill_added),
    .packet_done  (packet_done),
    .any_bytes    (any_bytes),
    .new_bytes    (new_bytes),
    .buffer       (buffer)
  );

  // bytes accepted beyond the next row to write, below zero after the last row
  logic signed [8:0] row_fill_q;
  logic              rows_done;

  assign rows_done = packet_done & (~any_bytes | (row_fill_q <= 9'sd0));

  // hash front
  logic [15:0] hash_pos_q;
  logic [7:0]  hash_left_q;
  logic        token_table;
  logic        token_short;
  logic        advance;
  logic        consume;
  logic        token_taken;
  logic [31:0] word_q;
  logic [2:0]  word_count_q;
  logic [31:0] word_kept;
  logic [2:0]  word_kept_count;
  logic [6:0]  load_index;
  logic        load;

  logic        f0_valid_q;
  logic        f0_short_q;
  logic [15:0] f0_pos_q;
  logic [31:0] f0_word_q;
  logic        f1_valid_q;
  logic        f1_short_q;
  logic [15:0] f1_pos_q;
  logic        f2_valid_q;
  logic        f2_short_q;
  logic [15:0] f2_pos_q;
  logic [7:0]  lane_bucket;

  logic        lk_occ_q;
  logic        lk_short_q;
  logic        lk_valid_q;
  logic [15:0] lk_pos_q;
  logic [7:0]  lk_bucket_q;

  assign token_table = active_q & (word_count_q == 3'd4);
  assign token_short = active_q & packet_done & (hash_left_q != 8'd0) & (hash_left_q < 8'd4);
  assign advance     = ~f2_valid_q | ~lk_occ_q;
  assign consume     = advance & token_table;
  assign token_taken = advance & (token_table | token_short);

  // word at the hash position, one byte loaded a cycle; a consumed word
  // always held four bytes, so the next byte is at hash_pos + word_count
  assign word_kept       = consume ? {8'd0, word_q[31:8]} : word_q;
  assign word_kept_count = consume ? 3'd3 : word_count_q;
  assign load_index      = hash_pos_q[6:0] + 7'(word_count_q);
  assign load            = active_q & (word_kept_count != 3'd4) & (hash_left_q > 8'(word_count_q));

  // bytes accepted beyond the hash position
  always_ff @(posedge clk) begin
    if (mf_start) begin
      hash_left_q <= '0;
    end else begin
      hash_left_q <= hash_left_q + 8'(fill_added) - 8'(token_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mf_start) begin
      word_count_q <= '0;
    end else begin
      word_count_q <= word_kept_count + 3'(load);
    end
  end

  // byte lanes written one by one: the synthesis front end misread an indexed
  // part-select that overrides the whole-word assignment
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (load && word_kept_count[1:0] == 2'(lane)) begin
        word_q[8*lane +: 8] <= buffer[load_index];
      end
      else begin
        word_q[8*lane +: 8] <= word_kept[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mf_start) begin
      f0_valid_q <= 1'b0;
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
    end else if (advance) begin
      f0_valid_q <= token_table | token_short;
      f1_valid_q <= f0_valid_q;
      f2_valid_q <= f1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mf_start) begin
      hash_pos_q <= mf_start_pos;
    end else if (token_taken) begin
      hash_pos_q <= hash_pos_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f0_short_q <= token_short;
      f0_pos_q   <= hash_pos_q;
      f0_word_q  <= word_q;
      f1_short_q <= f0_short_q;
      f1_pos_q   <= f0_pos_q;
      f2_short_q <= f1_short_q;
      f2_pos_q   <= f1_pos_q;
    end
  end

  hash_lane u_hash_lane (
    .clk      (clk),
    .advance  (advance),
    .word     (f0_word_q),
    .bucket   (lane_bucket)
  );

  // lookup issue
  logic        lq_valid_q;
  logic        p1_valid_q;
  logic        p2_valid_q;
  logic        take;
  logic        short_pass;
  logic        queue_room;
  logic        start_ok;
  logic [15:0] start_gap;

  assign start_gap  = write_pos_q - lk_pos_q;
  assign start_ok   = rows_done | (~start_gap[15] & (start_gap >= 16'd32));
  assign queue_room = ~lq_valid_q & ~p1_valid_q & ~p2_valid_q;
  assign take       = lk_valid_q & lk_ready;
  assign short_pass = lk_occ_q & lk_short_q & queue_room;

  always_ff @(posedge clk) begin
    if (rst || mf_start) begin
      lk_occ_q   <= 1'b0;
      lk_valid_q <= 1'b0;
    end else begin
      if (take || short_pass) begin
        lk_occ_q <= 1'b0;
      end else if (!lk_occ_q) begin
        lk_occ_q <= f2_valid_q;
      end
      if (lk_valid_q) begin
        lk_valid_q <= ~take;
      end else begin
        lk_valid_q <= lk_occ_q & ~lk_short_q & start_ok & (pending_next <= 4'd2) & queue_room & ~final_armed_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!lk_occ_q) begin
      lk_short_q  <= f2_short_q;
      lk_pos_q    <= f2_pos_q;
      lk_bucket_q <= lane_bucket;
    end
  end

  assign lk_valid  = lk_valid_q;
  assign lk_bucket = lk_bucket_q;

  // insert after the bucket read
  logic [1:0]       ins_valid_q;
  logic [1:0][7:0]  ins_bucket_q;
  logic [1:0][15:0] ins_pos_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid_q <= '0;
    end else begin
      ins_valid_q    <= '0;
      ins_valid_q[0] <= take & ~lk_bucket_q[0];
      ins_valid_q[1] <= take & lk_bucket_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ins_bucket_q[0] <= {lk_bucket_q[7:1], 1'b0};
      ins_bucket_q[1] <= {lk_bucket_q[7:1], 1'b1};
      ins_pos_q[0]    <= lk_pos_q;
      ins_pos_q[1]    <= lk_pos_q;
    end
  end

  assign ins_valid  = ins_valid_q;
  assign ins_bucket = ins_bucket_q;
  assign ins_pos    = ins_pos_q;

  // bucket result
  logic        p1_table_q;
  logic [15:0] p1_pos_q;
  logic        p2_table_q;
  logic [15:0] p2_pos_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= take | short_pass;
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p1_table_q <= take;
    p1_pos_q   <= lk_pos_q;
    p2_table_q <= p1_table_q;
    p2_pos_q   <= p1_pos_q;
  end

  lookup_t     fresh;
  logic [15:0] fresh_left;
  logic [2:0]  fresh_slots;

  assign fresh_left = fill_pos - p2_pos_q;

  always_comb begin
    logic [15:0] ahead;
    fresh.pos    = p2_pos_q;
    fresh.bucket = p2_table_q;
    fresh.cap    = (packet_done && (fresh_left < 16'd32)) ? fresh_left[5:0] : 6'd32;
    fresh.age    = 5'd2;
    for (int w = 0; w < 4; w++) begin
      ahead           = lk_result_pos[w] - p2_pos_q;
      fresh.cand[w]   = lk_result_pos[w];
      fresh.keep[w]   = p2_table_q & lk_result_way_valid[w] & (ahead[15:6] != '0);
    end
    fresh_slots = 3'(fresh.keep[0]) + 3'(fresh.keep[1]) + 3'(fresh.keep[2]) + 3'(fresh.keep[3]);
    if (fresh_slots == 3'd0) begin
      fresh_slots = 3'd1;
    end
  end

  // slot issue
  logic          write_ready;
  logic          write_go;
  lookup_t       lq_q;
  lookup_t       cur_q;
  logic          cur_valid_q;
  lookup_t       src;
  logic          src_valid;
  logic          issue_history;
  logic          issue_final;
  logic          issue_lookup;
  logic [1:0]    way;
  logic          way_found;
  logic [3:0]    way_rest;
  logic          way_last;
  slot_t         slot_d;
  slot_t         slot_q;

  always_comb begin
    if (cur_valid_q) begin
      src       = cur_q;
      src_valid = 1'b1;
    end else if (lq_valid_q) begin
      src       = lq_q;
      src_valid = 1'b1;
    end else begin
      src       = fresh;
      src_valid = p2_valid_q & ~write_ready;
    end
  end

  assign issue_history = history_pending_q;
  assign issue_final   = final_armed_q & ~final_sent_q & (pending_q == 4'd0) & ~issue_history;
  assign issue_lookup  = src_valid & (credit_q != 4'd0) & ~issue_history & ~issue_final;

  always_comb begin
    if (src.keep[0]) begin
      way = 2'd0;
    end else if (src.keep[1]) begin
      way = 2'd1;
    end else if (src.keep[2]) begin
      way = 2'd2;
    end else begin
      way = 2'd3;
    end
    way_found = |src.keep;
    way_rest  = src.keep & ~(4'b0001 << way);
    way_last  = (way_rest == 4'd0);
  end

  always_comb begin
    slot_d = '0;
    if (issue_history) begin
      slot_d.read = 1'b1;
      slot_d.kind = KIND_HISTORY;
      slot_d.row  = start_pos_q[15:5];
    end else if (issue_final) begin
      slot_d.read = 1'b1;
      slot_d.kind = KIND_FINAL;
      slot_d.row  = write_pos_q[15:5];
    end else if (issue_lookup) begin
      slot_d.record = 1'b1;
      slot_d.read   = way_found;
      slot_d.kind   = KIND_LOOKUP;
      slot_d.row    = src.cand[way][15:5];
      slot_d.found  = way_found;
      slot_d.last   = way_last;
      slot_d.bucket = src.bucket;
      slot_d.pos    = src.pos;
      slot_d.cand   = way_found ? src.cand[way] : 16'd0;
      slot_d.cap    = src.cap;
      slot_d.age    = age_step(src.age);
    end
  end

  // waiting and current lookup
  logic lq_pop;
  logic lq_push;

  // a result that cannot go out at once waits here, while older slots drain
  assign lq_pop  = issue_lookup & ~cur_valid_q & lq_valid_q;
  assign lq_push = p2_valid_q & ~(issue_lookup & ~cur_valid_q & ~lq_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      lq_valid_q  <= 1'b0;
      cur_valid_q <= 1'b0;
    end else begin
      lq_valid_q <= lq_push | (lq_valid_q & ~lq_pop);
      if (issue_lookup) begin
        cur_valid_q <= ~way_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lq_push && lq_valid_q && !lq_pop))
        else $error("waiting lookup overwritten");
      assert (!(p2_valid_q && p2_table_q && !lk_result_valid))
        else $error("no bucket result two cycles after the read");
    end
  end

  always_ff @(posedge clk) begin
    if (lq_push) begin
      lq_q     <= fresh;
      lq_q.age <= age_step(fresh.age);
    end else begin
      lq_q.age <= age_step(lq_q.age);
    end
    if (issue_lookup) begin
      cur_q      <= src;
      cur_q.keep <= way_rest;
      cur_q.age  <= age_step(src.age);
    end else begin
      cur_q.age <= age_step(cur_q.age);
    end
  end

  // verify slots not yet issued, and queue credits
  logic        queue_pop;
  logic [3:0]  pending_add;
  logic [3:0]  pending_sub;
  logic [2:0]  unused_slots_q;

  assign pending_add = (take ? 4'd4 : 4'd0) + 4'(short_pass);
  // Ways dropped from a fresh result are taken off a cycle late, which keeps
  // the filter off the lk_valid path and only overestimates the count.
  assign pending_sub = 4'(issue_lookup) + 4'(unused_slots_q);

  // while lk_valid is low nothing is taken, so this is the next cycle's count
  assign pending_next = pending_q + pending_add - pending_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q      <= '0;
      unused_slots_q <= '0;
      credit_q       <= QUEUE_CREDITS;
    end else begin
      pending_q      <= pending_next;
      unused_slots_q <= (p2_valid_q && p2_table_q) ? 3'd4 - fresh_slots : 3'd0;
      credit_q       <= credit_q - 4'(issue_lookup) + 4'(queue_pop);
    end
  end

  // verify pipeline
  slot_t         s1_q;
  slot_t         s2_q;
  slot_t         s3_q;
  logic [511:0]  row_pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q.record <= 1'b0;
      slot_q.read   <= 1'b0;
      s1_q.record   <= 1'b0;
      s1_q.read     <= 1'b0;
      s2_q.record   <= 1'b0;
      s2_q.read     <= 1'b0;
      s3_q.record   <= 1'b0;
      s3_q.read     <= 1'b0;
    end else begin
      slot_q <= slot_d;
      s1_q   <= slot_q;
      s2_q   <= s1_q;
      s3_q   <= s2_q;
      s1_q.age <= age_step(slot_q.age);
      s2_q.age <= age_step(s1_q.age);
      s3_q.age <= age_step(s2_q.age);
    end
  end

  assign win_rd_en  = slot_q.read;
  assign win_rd_row = slot_q.row;

  // window data is registered here before any alignment
  always_ff @(posedge clk) begin
    if (s2_q.read) begin
      row_pair_q <= win_rd_data;
    end
  end

  logic        record_valid;
  logic [39:0] record_data;
  logic        record_bucket;
  logic [4:0]  record_age;

  match_verify u_verify (
    .clk            (clk),
    .rst            (rst),
    .slot_record    (s3_q.record),
    .slot_found     (s3_q.found),
    .slot_last      (s3_q.last),
    .slot_bucket    (s3_q.bucket),
    .slot_pos       (s3_q.pos),
    .slot_cand      (s3_q.cand),
    .slot_cap       (s3_q.cap),
    .slot_age       (s3_q.age),
    .row_pair       (row_pair_q),
    .buffer         (buffer),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_bucket  (record_bucket),
    .record_age     (record_age)
  );

  match_record_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .push           (record_valid),
    .push_data      (record_data),
    .push_bucket    (record_bucket),
    .push_age       (record_age),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .pop            (queue_pop),
    .latency_valid  (latency_valid),
    .latency        (latency)
  );

  // row writes
  logic signed [8:0] lead_q;
  logic              lead_ok;
  logic              row_full;
  logic              row_partial;
  logic              need_history;
  logic              final_armed;
  logic [2:0]        write_bank;
  logic [10:0]       held_row;
  logic              held_read;
  logic              bank_conflict;
  logic [4:0]        merge_low;
  logic [5:0]        merge_high;
  logic [31:0][7:0]  merged_row;

  assign lead_ok      = (lead_q <= 9'sd64);
  assign row_full     = ~rows_done & (row_fill_q >= 9'sd32);
  assign row_partial  = ~rows_done & packet_done & (row_fill_q > 9'sd0) & (row_fill_q < 9'sd32);
  assign need_history = first_row_q & (start_pos_q[4:0] != 5'd0);
  assign write_ready  = active_q & lead_ok
                      & ((row_full & (~need_history | history_ready_q))
                       | (row_partial & need_history & history_ready_q)
                       | (row_partial & ~need_history & final_ready_q));
  assign final_armed  = active_q & row_partial & ~need_history & lead_ok;

  // A fresh bucket result is not issued while a write is ready, so the bank
  // check only needs the registered lookups and stays off the result path.
  lookup_t    held;
  logic       held_valid;
  logic [1:0] held_way;

  assign held       = cur_valid_q ? cur_q : lq_q;
  assign held_valid = (cur_valid_q | lq_valid_q) & (credit_q != 4'd0) & ~issue_history & ~issue_final;

  always_comb begin
    if (held.keep[0]) begin
      held_way = 2'd0;
    end else if (held.keep[1]) begin
      held_way = 2'd1;
    end else if (held.keep[2]) begin
      held_way = 2'd2;
    end else begin
      held_way = 2'd3;
    end
  end

  assign held_read     = held_valid & (held.keep != 4'd0);
  assign held_row      = held.cand[held_way][15:5];
  assign write_bank    = write_pos_q[7:5];
  assign bank_conflict = held_read & ((write_bank == held_row[2:0]) | (write_bank == held_row[2:0] + 3'd1));
  assign write_go      = write_ready & ~bank_conflict;

  assign merge_low  = need_history ? start_pos_q[4:0] : 5'd0;
  assign merge_high = row_partial ? 6'(row_fill_q) : 6'd32;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if ((5'(k) >= merge_low) && (6'(k) < merge_high)) begin
        merged_row[k] = buffer[{write_pos_q[6:5], 5'(k)}];
      end else begin
        merged_row[k] = row_pair_q[8*k +: 8];
      end
    end
  end

  logic         wr_en_q;
  logic [10:0]  wr_row_q;
  logic [255:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    wr_row_q  <= write_pos_q[15:5];
    wr_data_q <= merged_row;
  end

  assign win_wr_en   = wr_en_q;
  assign win_wr_row  = wr_row_q;
  assign win_wr_data = wr_data_q;

  // run bookkeeping
  logic done_next;

  assign done_next = active_q & packet_done & rows_done & (taken_pos_q == fill_pos);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q          <= 1'b0;
      done_q            <= 1'b0;
      history_pending_q <= 1'b0;
      history_ready_q   <= 1'b0;
      final_armed_q     <= 1'b0;
      final_sent_q      <= 1'b0;
      final_ready_q     <= 1'b0;
      first_row_q       <= 1'b0;
    end else begin
      done_q        <= done_next;
      final_armed_q <= final_armed & ~write_go;
      if (mf_start) begin
        active_q          <= 1'b1;
        history_pending_q <= (mf_start_pos[4:0] != 5'd0);
        history_ready_q   <= (mf_start_pos[4:0] == 5'd0);
        final_sent_q      <= 1'b0;
        final_ready_q     <= 1'b0;
        first_row_q       <= 1'b1;
      end else begin
        if (done_next) begin
          active_q <= 1'b0;
        end
        if (issue_history) begin
          history_pending_q <= 1'b0;
        end
        if (s2_q.read && (s2_q.kind == KIND_HISTORY)) begin
          history_ready_q <= 1'b1;
        end
        if (write_go) begin
          first_row_q   <= 1'b0;
          final_sent_q  <= 1'b0;
          final_ready_q <= 1'b0;
        end else begin
          if (issue_final) begin
            final_sent_q <= 1'b1;
          end
          if (s2_q.read && (s2_q.kind == KIND_FINAL)) begin
            final_ready_q <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mf_start) begin
      start_pos_q   <= mf_start_pos;
      write_pos_q   <= {mf_start_pos[15:5], 5'b0};
      row_fill_q    <= 9'(mf_start_pos[4:0]);
      lead_q        <= 9'sd32 - 9'(mf_start_pos[4:0]);
      release_pos_q <= mf_start_pos;
      taken_pos_q   <= mf_start_pos;
    end else begin
      if (write_go) begin
        write_pos_q <= write_pos_q + 16'd32;
      end
      row_fill_q <= row_fill_q + 9'(fill_added) - (write_go ? 9'sd32 : 9'sd0);

      // The lead is counted from the oldest lookup with window reads left. Its
      // last slot is seen a cycle after issue, which only delays a write.
      lead_q <= lead_q + (write_go ? 9'sd32 : 9'sd0) - 9'(slot_q.record & slot_q.last);
      if (s3_q.record && s3_q.last) begin
        release_pos_q <= s3_q.pos + 16'd1;
      end
      if (queue_pop && cand_data[55]) begin
        taken_pos_q <= cand_data[15:0] + 16'd1;
      end
    end
  end

  logic lookup_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done_q <= 1'b0;
    end else begin
      lookup_done_q <= record_valid & record_data[39];
    end
  end

  assign lookup_done = lookup_done_q;
  assign mf_done     = done_q;

endmodule

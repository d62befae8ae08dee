// The rehash unit inserts every third position of the history, HASH_LANES
// positions a round. A round's bytes come from one row-pair read, are aligned
// into a register, hashed by the lanes in two stages, and then granted one
// insert per hash bank a cycle in lane order. The read, align and hash stages
// move together only in the last cycle of a round, so each read is decided
// three cycles before a cycle in which a round can end.
module rehash_unit #(
  parameter int HASH_LANES = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              rh_start,
  input  logic [15:0]       rh_end_pos,
  input  logic [16:0]       rh_hist_len,
  output logic              rh_done,
  output logic              rh_stall,

  output logic              win_rd_en,
  output logic [10:0]       win_rd_row,
  input  logic [511:0]      win_rd_data,

  output logic [1:0]        ins_valid,
  output logic [1:0][7:0]   ins_bucket,
  output logic [1:0][15:0]  ins_pos
);

  localparam int LANES  = HASH_LANES;
  localparam int STRIDE = 3 * LANES;
  localparam int SPAN   = 3 * LANES + 1;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  function automatic logic [16:0] room_after_round(logic [16:0] room);
    if (room > 17'(STRIDE)) begin
      return room - 17'(STRIDE);
    end
    return '0;
  endfunction

  // lane k of a round is used when its word lies inside the history
  function automatic logic [LANES-1:0] lane_mask(logic [16:0] room);
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = room >= 17'(3 * lane + 4);
    end
    return mask;
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_ones(logic [LANES-1:0] mask);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + COUNT_BITS'(mask[lane]);
    end
    return count;
  endfunction

  logic start_run;
  logic [15:0] start_pos;

  assign start_run = rh_start && rh_hist_len >= 17'd4;
  assign start_pos = rh_end_pos - rh_hist_len[15:0];

  // run and fill sequence
  // Fill steps 1 to 3 read rounds 0 to 2 while the pipeline waits, steps 4 to
  // 6 capture them and read round 3, and round 0 reaches the grant after step 6.
  logic       running;
  logic [2:0] fill_step;
  logic       fill_hold;
  logic       advance;
  logic       round_done;
  logic       last_round;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] s1_mask;

  assign fill_hold  = fill_step == 3'd1 || fill_step == 3'd2 || fill_step == 3'd3;
  assign advance    = running && !fill_hold && round_done;
  assign last_round = |pending && round_done && !(|s1_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      fill_step <= '0;
    end
    else if (rh_start) begin
      running   <= start_run;
      fill_step <= start_run ? 3'd1 : 3'd0;
    end
    else begin
      if (last_round) begin
        running <= 1'b0;
      end
      if (fill_step == 3'd6) begin
        fill_step <= '0;
      end
      else if (fill_step != 3'd0) begin
        fill_step <= fill_step + 3'd1;
      end
    end
  end

  // fill reads and capture position
  logic [15:0] fill_pos;
  logic [16:0] fill_room;
  logic [15:0] fetch_pos;
  logic [15:0] fetch_next_pos;
  logic [16:0] fetch_room;

  assign fetch_next_pos = fetch_pos + 16'(STRIDE);

  always_ff @(posedge clk) begin
    if (rh_start) begin
      fill_pos   <= start_pos;
      fill_room  <= rh_hist_len;
      fetch_pos  <= start_pos;
      fetch_room <= rh_hist_len;
    end
    else begin
      if (fill_hold) begin
        fill_pos  <= fill_pos + 16'(STRIDE);
        fill_room <= room_after_round(fill_room);
      end
      if (advance) begin
        fetch_pos  <= fetch_next_pos;
        fetch_room <= room_after_round(fetch_room);
      end
    end
  end

  // grant
  logic [LANES-1:0][7:0]   lane_bucket;
  logic [LANES-1:0]        bank_bit;
  logic [1:0][LANES-1:0]   pending_bank;
  logic [1:0][LANES-1:0]   grant;
  logic [COUNT_BITS-1:0]   remaining;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_bit[lane] = lane_bucket[lane][0];
    end
    pending_bank[0] = pending & ~bank_bit;
    pending_bank[1] = pending & bank_bit;
    grant[0] = pending_bank[0] & (~pending_bank[0] + LANES'(1));
    grant[1] = pending_bank[1] & (~pending_bank[1] + LANES'(1));
  end

  assign round_done = !(|(pending & ~grant[0] & ~grant[1]));

  always_comb begin
    remaining = count_ones(pending_bank[0]);
    if (count_ones(pending_bank[1]) > remaining) begin
      remaining = count_ones(pending_bank[1]);
    end
  end

  // window reads
  // A read issued now returns in the cycle three ahead. With four cycles of
  // the round left, that is the round's last cycle, so the round to be captured
  // next is read. With one or two left, it is the second or third cycle of the
  // next round, which is its last only if that round takes two or three
  // cycles, so the round after it is read on speculation. A full round takes at
  // least SHORTEST_ROUND cycles, which rules the speculation out at 7 and 8
  // lanes, and a shorter last round needs no further reads.
  localparam int SHORTEST_ROUND = (LANES + 1) / 2;

  logic        read_next;
  logic [10:0] read_row;

  always_comb begin
    read_next = 1'b0;
    read_row  = fetch_pos[15:5];
    if (fill_step != 3'd0) begin
      read_next = fill_room >= 17'd4;
      read_row  = fill_pos[15:5];
    end
    else if (remaining == COUNT_BITS'(4)) begin
      read_next = fetch_room >= 17'd4;
      read_row  = fetch_pos[15:5];
    end
    else if ((remaining == COUNT_BITS'(1) && SHORTEST_ROUND <= 3) || (remaining == COUNT_BITS'(2) && SHORTEST_ROUND <= 2)) begin
      read_next = fetch_room >= 17'(STRIDE + 4);
      read_row  = fetch_next_pos[15:5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_rd_en <= 1'b0;
    end
    else begin
      win_rd_en <= running && !rh_start && read_next;
    end
  end

  always_ff @(posedge clk) begin
    win_rd_row <= read_row;
  end

  // align
  logic [8*SPAN-1:0] window_bytes;
  logic [8*SPAN-1:0] align_data;
  logic [LANES-1:0]  align_mask;
  logic [15:0]       align_pos;

  assign window_bytes = (8*SPAN)'(win_rd_data >> {fetch_pos[4:0], 3'b000});

  always_ff @(posedge clk) begin
    if (advance) begin
      align_data <= window_bytes;
      align_pos  <= fetch_pos;
    end
  end

  // hash lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hash_lane u_lane (
      .clk     (clk),
      .advance (advance),
      .word    (align_data[24 * lane +: 32]),
      .bucket  (lane_bucket[lane])
    );
  end

  // round masks and positions
  logic [15:0]      s1_pos;
  logic [15:0]      s2_pos;
  logic             round_first;

  always_ff @(posedge clk) begin
    if (rst || rh_start) begin
      align_mask <= '0;
      s1_mask    <= '0;
      pending    <= '0;
    end
    else if (advance) begin
      align_mask <= lane_mask(fetch_room);
      s1_mask    <= align_mask;
      pending    <= s1_mask;
    end
    else begin
      pending <= pending & ~grant[0] & ~grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_pos <= align_pos;
      s2_pos <= s1_pos;
    end
  end

  always_ff @(posedge clk) begin
    round_first <= advance;
  end

  // inserts
  logic [1:0][7:0]  grant_bucket;
  logic [1:0][15:0] grant_offset;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      grant_bucket[bank] = '0;
      grant_offset[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          grant_bucket[bank] = grant_bucket[bank] | lane_bucket[lane];
          grant_offset[bank] = grant_offset[bank] | 16'(3 * lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid <= '0;
      rh_done   <= 1'b0;
      rh_stall  <= 1'b0;
    end
    else begin
      ins_valid[0] <= |pending_bank[0] && !rh_start;
      ins_valid[1] <= |pending_bank[1] && !rh_start;
      rh_done      <= rh_start ? !start_run : last_round;
      rh_stall     <= |pending && !round_first && !rh_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (|pending_bank[bank]) begin
        ins_bucket[bank] <= grant_bucket[bank];
        ins_pos[bank]    <= s2_pos + grant_offset[bank];
      end
    end
  end

endmodule

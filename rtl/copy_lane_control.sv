// Turns a chunk plan into per-lane controls for the copy datapath. Each
// match reads a 32-byte window that starts at the chunk position minus the
// offset. Every window byte comes from the SRAM read pair, from a row that is
// not yet readable there (the ring or the accumulator), or from the chunk of
// the cycle before, and which one is fixed by comparing its position with the
// rows written and the start of the previous chunk. Lanes are position mod 32.
module copy_lane_control #(
  parameter int RING_ROWS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  input  logic              plan_valid,
  input  logic              plan_fill,
  input  logic [17:0]       plan_pos,
  input  logic [17:0]       plan_prev_pos,
  input  logic [12:0]       plan_written_rows,
  input  logic [5:0]        plan_size,
  input  logic [5:0]        plan_lit_a,
  input  logic [5:0]        plan_match_a,
  input  logic [5:0]        plan_lit_b,
  input  logic [16:0]       plan_offset_a,
  input  logic [15:0]       plan_offset_b,
  input  logic [12:0]       plan_row_a,
  input  logic [12:0]       plan_row_b,
  input  logic              plan_repeat,
  input  logic              plan_complete,

  // arrival stage: window byte sources and literal pop
  output logic [1:0][31:0]                 source_low,
  output logic [1:0][31:0]                 source_high,
  output logic [1:0][31:0]                 source_acc,
  output logic [1:0][RING_ROWS-1:0][31:0]  source_ring,
  output logic [5:0]                       lit_pop,
  output logic [5:0]                       lit_keep,
  output logic [4:0]                       lit_shift,

  // assembly stage
  output logic                             build_valid,
  output logic                             build_fill,
  output logic [5:0]                       build_size,
  output logic [1:0][31:0]                 build_previous,
  output logic [1:0][4:0]                  build_rotate,
  output logic [31:0]                      build_period,
  output logic [31:0]                      build_literal,
  output logic [31:0]                      build_match_a,
  output logic [31:0]                      build_match_b,
  output logic [4:0]                       build_lane,
  output logic [31:0]                      build_chunk_lanes,
  output logic                             build_complete,
  output logic [$clog2(RING_ROWS)-1:0]     build_slot
);

  localparam int SLOT_BITS = $clog2(RING_ROWS);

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

  // stage 1: window starts and thresholds
  logic             s1_valid;
  logic             s1_fill;
  logic [5:0]       s1_size;
  logic [1:0][4:0]  s1_rotate;
  logic [1:0][5:0]  s1_sram_end;
  logic [1:0][5:0]  s1_forward_end;
  logic [1:0][1:0]  s1_first_half;
  logic [1:0][1:0]  s1_second_half;
  logic [1:0][RING_ROWS:0] s1_first_slot;
  logic [1:0][RING_ROWS:0] s1_second_slot;
  logic [5:0]       s1_lit_end_a;
  logic [5:0]       s1_match_end_a;
  logic [5:0]       s1_lit_end_b;
  logic [5:0]       s1_lit_a;
  logic [4:0]       s1_match_a;
  logic [5:0]       s1_lit_pop;
  logic [31:0]      s1_period;
  logic [4:0]       s1_lane;
  logic             s1_complete;
  logic [SLOT_BITS-1:0] s1_slot;

  logic [1:0][17:0] window_start;
  logic [1:0][12:0] pair_row;
  logic [17:0]      visible_end;
  logic [12:0]      acc_row;

  assign window_start[0] = plan_pos - 18'(plan_offset_a);
  assign window_start[1] = plan_pos - 18'(plan_offset_b);
  assign pair_row[0]     = plan_row_a;
  assign pair_row[1]     = plan_row_b;
  assign visible_end     = {plan_written_rows, 5'd0};
  assign acc_row         = plan_prev_pos[17:5];

  function automatic logic [RING_ROWS:0] row_slot(input logic [12:0] row, input logic [12:0] acc);
    row_slot = '0;
    if (row == acc) begin
      row_slot[RING_ROWS] = 1'b1;
    end
    else begin
      row_slot[$clog2(RING_ROWS + 1)'(row[SLOT_BITS-1:0])] = 1'b1;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      s1_rotate[window]      <= window_start[window][4:0];
      s1_sram_end[window]    <= clamp_window(visible_end - window_start[window]);
      s1_forward_end[window] <= clamp_window(plan_prev_pos - window_start[window]);
      s1_first_half[window]  <= {pair_row[window] + 13'd1 == window_start[window][17:5],
                                 pair_row[window] == window_start[window][17:5]};
      s1_second_half[window] <= {pair_row[window] == window_start[window][17:5],
                                 pair_row[window] == window_start[window][17:5] + 13'd1};
      s1_first_slot[window]  <= row_slot(window_start[window][17:5], acc_row);
      s1_second_slot[window] <= row_slot(window_start[window][17:5] + 13'd1, acc_row);
    end
    s1_fill        <= plan_fill;
    s1_size        <= plan_size;
    s1_lit_end_a   <= plan_lit_a;
    s1_match_end_a <= plan_lit_a + plan_match_a;
    s1_lit_end_b   <= plan_lit_a + plan_match_a + plan_lit_b;
    s1_lit_a       <= plan_lit_a;
    s1_match_a     <= plan_match_a[4:0];
    s1_lit_pop     <= plan_lit_a + plan_lit_b;
    s1_period      <= 32'd1 << (plan_repeat ? plan_offset_a[4:0] : 5'd0);
    s1_lane        <= plan_pos[4:0];
    s1_complete    <= plan_complete;
    s1_slot        <= plan_pos[5 + SLOT_BITS - 1:5];
  end

  // stage 2: per-lane selects
  logic [1:0][31:0]                s2_low;
  logic [1:0][31:0]                s2_high;
  logic [1:0][31:0]                s2_acc;
  logic [1:0][RING_ROWS-1:0][31:0] s2_ring;
  logic [1:0][31:0]                s2_previous;

  always_comb begin
    for (int window = 0; window < 2; window++) begin
      for (int lane = 0; lane < 32; lane++) begin
        logic [4:0] index;
        logic       second;
        logic       in_sram;
        logic       in_forward;
        logic [RING_ROWS:0] slot;
        index      = 5'(lane) - s1_rotate[window];
        second     = (5'(lane) < s1_rotate[window]);
        in_sram    = (6'(index) < s1_sram_end[window]);
        in_forward = !in_sram && (6'(index) < s1_forward_end[window]);
        slot       = second ? s1_second_slot[window] : s1_first_slot[window];
        s2_low[window][lane]      = in_sram && (second ? s1_second_half[window][0] : s1_first_half[window][0]);
        s2_high[window][lane]     = in_sram && (second ? s1_second_half[window][1] : s1_first_half[window][1]);
        s2_acc[window][lane]      = in_forward && slot[RING_ROWS];
        for (int row = 0; row < RING_ROWS; row++) begin
          s2_ring[window][row][lane] = in_forward && slot[row];
        end
        s2_previous[window][lane] = !in_sram && !in_forward;
      end
    end
  end

  logic [31:0] s2_literal;
  logic [31:0] s2_match_a;
  logic [31:0] s2_match_b;
  logic [31:0] s2_chunk_lanes;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      logic [5:0] position;
      position = 6'(index);
      s2_literal[index] = (position < s1_lit_end_a) || (position >= s1_match_end_a && position < s1_lit_end_b);
      s2_match_a[index] = (position >= s1_lit_end_a) && (position < s1_match_end_a);
      s2_match_b[index] = (position >= s1_lit_end_b) && (position < s1_size);
    end
    for (int lane = 0; lane < 32; lane++) begin
      logic [4:0] index;
      index = 5'(lane) - s1_lane;
      s2_chunk_lanes[lane] = (6'(index) < s1_size);
    end
  end

  logic             s2_valid;
  logic             s2_fill;
  logic [5:0]       s2_size;
  logic [1:0][4:0]  s2_rotate;
  logic [31:0]      s2_period;
  logic [31:0]      s2_literal_q;
  logic [31:0]      s2_match_a_q;
  logic [31:0]      s2_match_b_q;
  logic [4:0]       s2_lane;
  logic [31:0]      s2_chunk_lanes_q;
  logic             s2_complete;
  logic [SLOT_BITS-1:0] s2_slot;
  logic [1:0][31:0] s2_previous_q;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid <= 1'b0;
      lit_pop  <= 6'd0;
    end
    else begin
      s2_valid <= s1_valid;
      lit_pop  <= s1_valid ? s1_lit_pop : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    source_low       <= s2_low;
    source_high      <= s2_high;
    source_acc       <= s2_acc;
    source_ring      <= s2_ring;
    s2_previous_q    <= s2_previous;
    lit_keep         <= s1_lit_a;
    lit_shift        <= s1_match_a;
    s2_fill          <= s1_fill;
    s2_size          <= s1_size;
    s2_rotate        <= s1_rotate;
    s2_period        <= s1_period;
    s2_literal_q     <= s2_literal;
    s2_match_a_q     <= s2_match_a;
    s2_match_b_q     <= s2_match_b;
    s2_lane          <= s1_lane;
    s2_chunk_lanes_q <= s2_chunk_lanes;
    s2_complete      <= s1_complete;
    s2_slot          <= s1_slot;
  end

  // stage 3: assembly controls
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      build_valid <= 1'b0;
    end
    else begin
      build_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    build_fill        <= s2_fill;
    build_size        <= s2_size;
    build_previous    <= s2_previous_q;
    build_rotate      <= s2_rotate;
    build_period      <= s2_period;
    build_literal     <= s2_literal_q;
    build_match_a     <= s2_match_a_q;
    build_match_b     <= s2_match_b_q;
    build_lane        <= s2_lane;
    build_chunk_lanes <= s2_chunk_lanes_q;
    build_complete    <= s2_complete;
    build_slot        <= s2_slot;
  end

endmodule

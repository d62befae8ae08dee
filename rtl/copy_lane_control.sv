// Control pipeline from a chunk plan to the copy datapath. Each match reads
// a 32-byte window that starts at the chunk position minus its offset. The
// planner gives the window starts, the row pair of each window with its
// source (own read, A's read or the read-ahead buffer) and the bounds of the
// bytes the SRAM and the unwritten rows can serve. Here the rows of each
// window are matched to the halves of its row pair and to the ring slots, and
// the compact fields are carried to the arrival and assembly stages.
module copy_lane_control #(
  parameter int RING_ROWS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  input  logic              plan_valid,
  input  logic              plan_fill,
  input  logic [17:0]       plan_pos,
  input  logic [12:0]       plan_prev_row,
  input  logic [5:0]        plan_size,
  input  logic [5:0]        plan_lit_a,
  input  logic [5:0]        plan_match_a,
  input  logic [5:0]        plan_lit_b,
  input  logic [4:0]        plan_period,
  input  logic [1:0][17:0]  plan_start,
  input  logic [1:0][5:0]   plan_sram_end,
  input  logic [1:0][5:0]   plan_forward_end,
  input  logic [12:0]       plan_row_a,
  input  logic [12:0]       plan_row_b,
  input  logic              plan_share,
  input  logic [1:0]        plan_ahead,
  input  logic              plan_read_ahead,
  input  logic              plan_complete,

  // arrival stage: window byte sources
  output logic [1:0][4:0]                  source_rotate,
  output logic [1:0][5:0]                  source_sram_end,
  output logic [1:0][5:0]                  source_forward_end,
  output logic [1:0][1:0]                  source_first_half,
  output logic [1:0][1:0]                  source_second_half,
  output logic [1:0][RING_ROWS:0]          source_first_slot,
  output logic [1:0][RING_ROWS:0]          source_second_slot,
  output logic                             source_share,
  output logic [1:0]                       source_ahead,
  output logic                             source_read_ahead,

  // assembly stage
  output logic                             build_valid,
  output logic                             build_fill,
  output logic [5:0]                       build_size,
  output logic [1:0][3:0][4:0]             build_rotate,
  output logic [31:0]                      build_period,
  output logic [5:0]                       build_lit_end_a,
  output logic [5:0]                       build_match_end_a,
  output logic [5:0]                       build_lit_end_b,
  output logic [4:0]                       build_lane,
  output logic                             build_complete,
  output logic [$clog2(RING_ROWS)-1:0]     build_slot
);

  localparam int SLOT_BITS = $clog2(RING_ROWS);

  function automatic logic [RING_ROWS:0] row_slot(input logic [12:0] row, input logic [12:0] acc);
    row_slot = '0;
    if (row == acc) begin
      row_slot[RING_ROWS] = 1'b1;
    end
    else begin
      row_slot[$clog2(RING_ROWS + 1)'(row[SLOT_BITS-1:0])] = 1'b1;
    end
  endfunction

  // stage 1: rows of the windows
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
  logic             s1_share;
  logic [1:0]       s1_ahead;
  logic             s1_read_ahead;
  logic [5:0]       s1_lit_end_a;
  logic [5:0]       s1_match_end_a;
  logic [5:0]       s1_lit_end_b;
  logic [4:0]       s1_period;
  logic [4:0]       s1_lane;
  logic             s1_complete;
  logic [SLOT_BITS-1:0] s1_slot;

  logic [1:0][12:0] pair_row;
  logic [1:0][12:0] start_row;
  logic [1:0][12:0] next_row;

  assign pair_row[0] = plan_row_a;
  assign pair_row[1] = plan_row_b;

  always_comb begin
    for (int window = 0; window < 2; window++) begin
      start_row[window] = plan_start[window][17:5];
      next_row[window]  = start_row[window] + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s1_valid       <= 1'b0;
      s1_read_ahead  <= 1'b0;
    end
    else begin
      s1_valid       <= plan_valid;
      s1_read_ahead  <= plan_read_ahead;
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 2; window++) begin
      s1_rotate[window]      <= plan_start[window][4:0];
      s1_sram_end[window]    <= plan_sram_end[window];
      s1_forward_end[window] <= plan_forward_end[window];
      s1_first_half[window]  <= {pair_row[window] + 13'd1 == start_row[window], pair_row[window] == start_row[window]};
      s1_second_half[window] <= {pair_row[window] == start_row[window], pair_row[window] == next_row[window]};
      s1_first_slot[window]  <= row_slot(start_row[window], plan_prev_row);
      s1_second_slot[window] <= row_slot(next_row[window], plan_prev_row);
    end
    s1_fill        <= plan_fill;
    s1_share       <= plan_share;
    s1_ahead       <= plan_ahead;
    s1_size        <= plan_size;
    s1_lit_end_a   <= plan_lit_a;
    s1_match_end_a <= plan_lit_a + plan_match_a;
    s1_lit_end_b   <= plan_lit_a + plan_match_a + plan_lit_b;
    s1_period      <= plan_period;
    s1_lane        <= plan_pos[4:0];
    s1_complete    <= plan_complete;
    s1_slot        <= plan_pos[5 + SLOT_BITS - 1:5];
  end

  // stage 2: to the arrival registers
  logic             s2_valid;
  logic             s2_fill;
  logic [5:0]       s2_size;
  logic [1:0][4:0]  s2_rotate;
  logic [5:0]       s2_lit_end_a;
  logic [5:0]       s2_match_end_a;
  logic [5:0]       s2_lit_end_b;
  logic [4:0]       s2_period;
  logic [4:0]       s2_lane;
  logic             s2_complete;
  logic [SLOT_BITS-1:0] s2_slot;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid           <= 1'b0;
      source_read_ahead  <= 1'b0;
    end
    else begin
      s2_valid           <= s1_valid;
      source_read_ahead  <= s1_read_ahead;
    end
  end

  always_ff @(posedge clk) begin
    source_rotate      <= s1_rotate;
    source_sram_end    <= s1_sram_end;
    source_forward_end <= s1_forward_end;
    source_first_half  <= s1_first_half;
    source_second_half <= s1_second_half;
    source_first_slot  <= s1_first_slot;
    source_second_slot <= s1_second_slot;
    source_share       <= s1_share;
    source_ahead       <= s1_ahead;
    s2_fill            <= s1_fill;
    s2_size            <= s1_size;
    s2_rotate          <= s1_rotate;
    s2_lit_end_a       <= s1_lit_end_a;
    s2_match_end_a     <= s1_match_end_a;
    s2_lit_end_b       <= s1_lit_end_b;
    s2_period          <= s1_period;
    s2_lane            <= s1_lane;
    s2_complete        <= s1_complete;
    s2_slot            <= s1_slot;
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
    for (int window = 0; window < 2; window++) begin
      build_rotate[window] <= {4{s2_rotate[window]}};
    end
    build_period      <= 32'd1 << s2_period;
    build_lit_end_a   <= s2_lit_end_a;
    build_match_end_a <= s2_match_end_a;
    build_lit_end_b   <= s2_lit_end_b;
    build_lane        <= s2_lane;
    build_complete    <= s2_complete;
    build_slot        <= s2_slot;
  end

endmodule

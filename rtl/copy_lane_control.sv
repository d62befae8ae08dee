// Control pipeline from a chunk plan to the copy datapath. Each match reads
// a 32-byte window that starts at the chunk position minus its offset. The
// planner gives the window starts, the row pair of each window with its
// source (source store, own read, A's read or the read-ahead buffer) and the bounds of the
// bytes the SRAM and the unwritten rows can serve. Here the rows of each
// window are matched to the halves of its row pair and to the ring slots, and
// the compact fields are carried to the arrival and assembly stages. In the
// same stages each chunk byte gets its source for the assembly stage: a
// literal or a window byte of the chunk, with short offsets followed back
// through the chunk to the byte that they repeat.
module copy_lane_control #(
  parameter int RING_ROWS = 4,
  parameter int AHEAD_ENTRIES = 4,
  parameter int STORE_BITS = 4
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
  input  logic [4:0]        plan_offset_a,
  input  logic [4:0]        plan_offset_b,
  input  logic [1:0][17:0]  plan_start,
  input  logic [1:0][5:0]   plan_sram_end,
  input  logic [1:0][5:0]   plan_forward_end,
  input  logic [12:0]       plan_row_a,
  input  logic [12:0]       plan_row_b,
  input  logic              plan_share,
  input  logic [1:0][AHEAD_ENTRIES-1:0] plan_ahead,
  input  logic [1:0][AHEAD_ENTRIES-1:0] plan_read_ahead,
  input  logic [1:0]        plan_store,
  input  logic [1:0][STORE_BITS-1:0] plan_store_entry,
  input  logic              plan_store_load,
  input  logic [STORE_BITS-1:0] plan_store_load_entry,
  input  logic [5:0]        plan_store_shift,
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
  output logic [1:0][AHEAD_ENTRIES-1:0]   source_ahead,
  output logic [1:0][AHEAD_ENTRIES-1:0]   source_read_ahead,
  output logic [1:0]                       source_store,
  output logic [1:0][STORE_BITS-1:0]       source_store_entry,
  output logic                             source_store_load,
  output logic [STORE_BITS-1:0]            source_store_load_entry,
  output logic [5:0]                       source_store_shift,

  // assembly stage
  output logic                             build_valid,
  output logic                             build_fill,
  output logic [5:0]                       build_size,
  output logic [1:0][3:0][4:0]             build_rotate,
  output logic [31:0]                      build_literal,
  output logic [31:0]                      build_window,
  output logic [31:0][4:0]                 build_index,
  output logic [5:0]                       build_match_end_a,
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

  // Position of each chunk byte within a match that starts at chunk byte
  // start, modulo its offset. An offset of 0 stands for 32 or more, where
  // nothing repeats.
  function automatic logic [31:0][4:0] residue(input logic [5:0] start, input logic [4:0] offset);
    logic [31:0][4:0] sawtooth;
    logic [31:0][4:0] result;
    for (int index = 0; index < 32; index++) begin
      sawtooth[index] = 5'(index);
    end
    for (int period = 1; period < 32; period++) begin
      if (offset == 5'(period)) begin
        for (int index = 0; index < 32; index++) begin
          sawtooth[index] = 5'(index % period);
        end
      end
    end
    result = sawtooth;
    for (int level = 0; level < 5; level++) begin
      if (start[level]) begin
        for (int index = 31; index >= 0; index--) begin
          result[index] = (index >= (1 << level)) ? result[index - (1 << level)] : 5'd0;
        end
      end
    end
    return result;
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
  logic [1:0][AHEAD_ENTRIES-1:0] s1_ahead;
  logic [1:0][AHEAD_ENTRIES-1:0] s1_read_ahead;
  logic [1:0]       s1_store;
  logic [1:0][STORE_BITS-1:0] s1_store_entry;
  logic             s1_store_load;
  logic [STORE_BITS-1:0] s1_store_load_entry;
  logic [5:0]       s1_store_shift;
  logic [5:0]       s1_lit_end_a;
  logic [5:0]       s1_match_end_a;
  logic [5:0]       s1_lit_end_b;
  logic [4:0]       s1_offset_a;
  logic [4:0]       s1_offset_b;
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
      s1_read_ahead  <= '0;
      s1_store_load  <= 1'b0;
    end
    else begin
      s1_valid       <= plan_valid;
      s1_read_ahead  <= plan_read_ahead;
      s1_store_load  <= plan_store_load;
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
    s1_store       <= plan_store;
    s1_store_entry <= plan_store_entry;
    s1_store_load_entry <= plan_store_load_entry;
    s1_store_shift <= plan_store_shift;
    s1_size        <= plan_size;
    s1_lit_end_a   <= plan_lit_a;
    s1_match_end_a <= plan_lit_a + plan_match_a;
    s1_lit_end_b   <= plan_lit_a + plan_match_a + plan_lit_b;
    s1_offset_a    <= plan_offset_a;
    s1_offset_b    <= plan_offset_b;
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
  logic [4:0]       s2_offset_a;
  logic [4:0]       s2_offset_b;
  logic [6:0]       s2_base_a;
  logic [6:0]       s2_base_b;
  logic [31:0][4:0] s2_residue_a;
  logic [31:0][4:0] s2_residue_b;
  logic [4:0]       s2_lane;
  logic             s2_complete;
  logic [SLOT_BITS-1:0] s2_slot;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      s2_valid           <= 1'b0;
      source_read_ahead  <= '0;
      source_store_load  <= 1'b0;
    end
    else begin
      s2_valid           <= s1_valid;
      source_read_ahead  <= s1_read_ahead;
      source_store_load  <= s1_store_load;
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
    source_store       <= s1_store;
    source_store_entry <= s1_store_entry;
    source_store_load_entry <= s1_store_load_entry;
    source_store_shift <= s1_store_shift;
    s2_fill            <= s1_fill;
    s2_size            <= s1_size;
    s2_rotate          <= s1_rotate;
    s2_lit_end_a       <= s1_lit_end_a;
    s2_match_end_a     <= s1_match_end_a;
    s2_lit_end_b       <= s1_lit_end_b;
    s2_offset_a        <= s1_offset_a;
    s2_offset_b        <= s1_offset_b;
    s2_base_a          <= 7'(s1_lit_end_a) - 7'(s1_offset_a);
    s2_base_b          <= 7'(s1_lit_end_b) - 7'(s1_offset_b);
    s2_residue_a       <= residue(s1_lit_end_a, s1_offset_a);
    s2_residue_b       <= residue(s1_lit_end_b, s1_offset_b);
    s2_lane            <= s1_lane;
    s2_complete        <= s1_complete;
    s2_slot            <= s1_slot;
  end

  // Byte sources. A match byte at offset d reads the byte d before it, and
  // when that lies in the chunk it is followed back again, so it ends on a
  // literal, a byte of A before the chunk or a byte of B before the chunk.
  // A window byte is named by its chunk position, which also tells the
  // window: A's below A's match end, B's above it. B reaches bytes that A
  // repeats only at A's own offset, and then it shares A's result.
  logic [31:0]      byte_literal;
  logic [31:0]      byte_window;
  logic [31:0][4:0] byte_index;
  logic             a_reach;

  assign a_reach = (s2_offset_a != 5'd0) && (s2_match_end_a > 6'(s2_offset_a));

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      logic [5:0] position;
      logic [6:0] a_back;
      logic [6:0] b_back;
      logic       a_literal;
      logic [4:0] a_index;
      position = 6'(index);

      // A: back to A's literals or the bytes before the chunk
      a_back = s2_base_a + 7'(s2_residue_a[index]);
      if (s2_offset_a == 5'd0) begin
        a_literal = 1'b0;
        a_index   = 5'(index);
      end
      else if (!a_back[6]) begin
        a_literal = 1'b1;
        a_index   = a_back[4:0];
      end
      else begin
        a_literal = 1'b0;
        a_index   = 5'(s2_lit_end_a) + s2_residue_a[index];
      end

      b_back = s2_base_b + 7'(s2_residue_b[index]);

      // roles
      if (position < s2_lit_end_a || (position >= s2_match_end_a && position < s2_lit_end_b)) begin
        byte_literal[index] = 1'b1;
        byte_window[index]  = 1'b0;
        byte_index[index]   = 5'(index);
      end
      else if (position < s2_match_end_a) begin
        byte_literal[index] = a_literal;
        byte_window[index]  = !a_literal;
        byte_index[index]   = a_index;
      end
      else if (position >= s2_size) begin
        byte_literal[index] = 1'b0;
        byte_window[index]  = 1'b0;
        byte_index[index]   = 5'(index);
      end
      else if (s2_offset_b == 5'd0) begin
        byte_literal[index] = 1'b0;
        byte_window[index]  = 1'b1;
        byte_index[index]   = 5'(index);
      end

      // B: back to the bytes before the chunk, a literal or a byte of A
      else if (b_back[6]) begin
        byte_literal[index] = 1'b0;
        byte_window[index]  = 1'b1;
        byte_index[index]   = 5'(s2_lit_end_b) + s2_residue_b[index];
      end
      else if (b_back[5:0] >= s2_match_end_a || b_back[5:0] < s2_lit_end_a) begin
        byte_literal[index] = 1'b1;
        byte_window[index]  = 1'b0;
        byte_index[index]   = b_back[4:0];
      end
      else if (a_reach) begin
        byte_literal[index] = a_literal;
        byte_window[index]  = !a_literal;
        byte_index[index]   = a_index;
      end
      else begin
        byte_literal[index] = 1'b0;
        byte_window[index]  = 1'b1;
        byte_index[index]   = b_back[4:0];
      end
    end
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
    build_literal     <= byte_literal;
    build_window      <= byte_window;
    build_index       <= byte_index;
    build_match_end_a <= s2_match_end_a;
    build_lane        <= s2_lane;
    build_complete    <= s2_complete;
    build_slot        <= s2_slot;
  end

endmodule

// Copy engine of the decode phase. A planner cuts the command stream into
// chunks of up to 32 output bytes, at most two commands each, and reads the
// match sources from the window. Bytes that the SRAM cannot serve yet are
// forwarded from the ring of unwritten rows, the partial row and the chunk of
// the cycle before. Whole rows are written, and the last partial row is
// merged with its SRAM row before copy_done.
module copy_engine (
  input  logic              clk,
  input  logic              rst,

  input  logic              dec_start,
  input  logic              dec_abort,

  input  logic [1:0]        cmd_count,
  input  logic [1:0][6:0]   cmd_lit_len,
  input  logic [1:0][15:0]  cmd_match_len,
  input  logic [1:0][15:0]  cmd_offset,
  input  logic [1:0]        cmd_last,
  output logic [1:0]        cmd_pop,

  input  logic [255:0]      lit_data,
  input  logic [7:0]        lit_count,
  output logic [5:0]        lit_pop,

  output logic [1:0]        win_rd_en,
  output logic [1:0][10:0]  win_rd_row,
  input  logic [1:0][511:0] win_rd_data,
  output logic              win_wr_en,
  output logic [10:0]       win_wr_row,
  output logic [255:0]      win_wr_data,

  output logic [5:0]        out_bytes,
  output logic              copy_done
);

  localparam int RING_ROWS = 4;
  localparam int SLOT_BITS = $clog2(RING_ROWS);

  logic flush;

  assign flush = dec_abort | dec_start;

  // planner
  logic              plan_valid;
  logic              plan_fill;
  logic [17:0]       plan_pos;
  logic [17:0]       plan_prev_pos;
  logic [12:0]       plan_written_rows;
  logic [5:0]        plan_size;
  logic [5:0]        plan_lit_a;
  logic [5:0]        plan_match_a;
  logic [5:0]        plan_lit_b;
  logic [16:0]       plan_offset_a;
  logic [15:0]       plan_offset_b;
  logic [12:0]       plan_row_a;
  logic [12:0]       plan_row_b;
  logic              plan_repeat;
  logic              plan_complete;
  logic [SLOT_BITS-1:0] write_slot;
  logic              write_direct;

  copy_planner #(
    .RING_ROWS (RING_ROWS)
  ) u_planner (
    .clk               (clk),
    .rst               (rst),
    .dec_start         (dec_start),
    .dec_abort         (dec_abort),
    .cmd_count         (cmd_count),
    .cmd_lit_len       (cmd_lit_len),
    .cmd_match_len     (cmd_match_len),
    .cmd_offset        (cmd_offset),
    .cmd_last          (cmd_last),
    .cmd_pop           (cmd_pop),
    .plan_valid        (plan_valid),
    .plan_fill         (plan_fill),
    .plan_pos          (plan_pos),
    .plan_prev_pos     (plan_prev_pos),
    .plan_written_rows (plan_written_rows),
    .plan_size         (plan_size),
    .plan_lit_a        (plan_lit_a),
    .plan_match_a      (plan_match_a),
    .plan_lit_b        (plan_lit_b),
    .plan_offset_a     (plan_offset_a),
    .plan_offset_b     (plan_offset_b),
    .plan_row_a        (plan_row_a),
    .plan_row_b        (plan_row_b),
    .plan_repeat       (plan_repeat),
    .plan_complete     (plan_complete),
    .win_rd_en         (win_rd_en),
    .win_rd_row        (win_rd_row),
    .win_wr_en         (win_wr_en),
    .win_wr_row        (win_wr_row),
    .write_slot        (write_slot),
    .write_direct      (write_direct),
    .copy_done         (copy_done)
  );

  // lane controls
  logic [1:0][31:0]                 source_low;
  logic [1:0][31:0]                 source_high;
  logic [1:0][31:0]                 source_acc;
  logic [1:0][RING_ROWS-1:0][31:0]  source_ring;
  logic [5:0]                       lit_keep;
  logic [4:0]                       lit_shift;
  logic                             build_valid;
  logic                             build_fill;
  logic [5:0]                       build_size;
  logic [1:0][31:0]                 build_previous;
  logic [1:0][4:0]                  build_rotate;
  logic [31:0]                      build_period;
  logic [31:0]                      build_literal;
  logic [31:0]                      build_match_a;
  logic [31:0]                      build_match_b;
  logic [4:0]                       build_lane;
  logic [31:0]                      build_chunk_lanes;
  logic                             build_complete;
  logic [SLOT_BITS-1:0]             build_slot;

  copy_lane_control #(
    .RING_ROWS (RING_ROWS)
  ) u_lane_control (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .plan_valid        (plan_valid),
    .plan_fill         (plan_fill),
    .plan_pos          (plan_pos),
    .plan_prev_pos     (plan_prev_pos),
    .plan_written_rows (plan_written_rows),
    .plan_size         (plan_size),
    .plan_lit_a        (plan_lit_a),
    .plan_match_a      (plan_match_a),
    .plan_lit_b        (plan_lit_b),
    .plan_offset_a     (plan_offset_a),
    .plan_offset_b     (plan_offset_b),
    .plan_row_a        (plan_row_a),
    .plan_row_b        (plan_row_b),
    .plan_repeat       (plan_repeat),
    .plan_complete     (plan_complete),
    .source_low        (source_low),
    .source_high       (source_high),
    .source_acc        (source_acc),
    .source_ring       (source_ring),
    .lit_pop           (lit_pop),
    .lit_keep          (lit_keep),
    .lit_shift         (lit_shift),
    .build_valid       (build_valid),
    .build_fill        (build_fill),
    .build_size        (build_size),
    .build_previous    (build_previous),
    .build_rotate      (build_rotate),
    .build_period      (build_period),
    .build_literal     (build_literal),
    .build_match_a     (build_match_a),
    .build_match_b     (build_match_b),
    .build_lane        (build_lane),
    .build_chunk_lanes (build_chunk_lanes),
    .build_complete    (build_complete),
    .build_slot        (build_slot)
  );

  // arrival registers
  logic [255:0]                acc_row;
  logic [RING_ROWS-1:0][255:0] ring_row;
  logic [1:0][31:0][7:0]       window;
  logic [31:0][7:0]            literal;

  for (genvar port = 0; port < 2; port++) begin : g_window
    copy_source_select #(
      .RING_ROWS (RING_ROWS)
    ) u_source (
      .clk         (clk),
      .read_data   (win_rd_data[port]),
      .acc_row     (acc_row),
      .ring_row    (ring_row),
      .select_low  (source_low[port]),
      .select_high (source_high[port]),
      .select_acc  (source_acc[port]),
      .select_ring (source_ring[port]),
      .window      (window[port])
    );
  end

  copy_literal_align u_literal (
    .clk       (clk),
    .lit_data  (lit_data),
    .lit_keep  (lit_keep),
    .lit_shift (lit_shift),
    .literal   (literal)
  );

  // literals of the commands taken are always queued
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (8'(lit_pop) <= lit_count)
        else $error("copy_engine: lit_pop %0d above lit_count %0d", lit_pop, lit_count);
    end
  end

  // assembly
  copy_assembler #(
    .RING_ROWS (RING_ROWS)
  ) u_assembler (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .build_valid       (build_valid),
    .build_fill        (build_fill),
    .build_size        (build_size),
    .build_previous    (build_previous),
    .build_rotate      (build_rotate),
    .build_period      (build_period),
    .build_literal     (build_literal),
    .build_match_a     (build_match_a),
    .build_match_b     (build_match_b),
    .build_lane        (build_lane),
    .build_chunk_lanes (build_chunk_lanes),
    .build_complete    (build_complete),
    .build_slot        (build_slot),
    .window            (window),
    .literal           (literal),
    .write_slot        (write_slot),
    .write_direct      (write_direct),
    .write_data        (win_wr_data),
    .acc_row           (acc_row),
    .ring_row          (ring_row),
    .out_bytes         (out_bytes)
  );

endmodule

// Copy engine of the decode phase. A planner cuts the command stream into
// chunks of up to 32 output bytes, at most two commands each, and reads the
// match sources from the window, sharing one read between both matches where
// it can, reading ahead for later commands on idle ports and keeping the
// source bytes of short matches further back in a source store. Bytes that the
// SRAM cannot serve yet are forwarded from the ring of unwritten rows, the
// partial row and the chunk of the cycle before. Whole rows are written, and
// the last partial row is merged with its SRAM row before copy_done.
module copy_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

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

  // Eight rows let a write wait two cycles behind a long match at 32 bytes a
  // cycle, while four rows of the ring are still on their way to assembly.
  localparam int RING_ROWS = 8;
  localparam int SLOT_BITS = $clog2(RING_ROWS);
  localparam int AHEAD_ENTRIES = 4;
  localparam int INTAKE_DEPTH = 10;
  localparam int STORE_ENTRIES = 10;
  localparam int STORE_BITS = $clog2(STORE_ENTRIES);

  logic flush;

  assign flush = dec_abort | dec_start;

  // planner
  logic                 plan_valid;
  logic                 plan_fill;
  logic [17:0]          plan_pos;
  logic [12:0]          plan_prev_row;
  logic [5:0]           plan_size;
  logic [5:0]           plan_lit_a;
  logic [5:0]           plan_match_a;
  logic [5:0]           plan_lit_b;
  logic [4:0]           plan_offset_a;
  logic [4:0]           plan_offset_b;
  logic [1:0][17:0]     plan_start;
  logic [1:0][5:0]      plan_sram_end;
  logic [1:0][5:0]      plan_forward_end;
  logic [12:0]          plan_row_a;
  logic [12:0]          plan_row_b;
  logic                 plan_share;
  logic [1:0][AHEAD_ENTRIES-1:0] plan_ahead;
  logic [1:0][AHEAD_ENTRIES-1:0] plan_read_ahead;
  logic [1:0]           plan_store;
  logic [1:0][STORE_BITS-1:0] plan_store_entry;
  logic                 plan_store_load;
  logic [STORE_BITS-1:0] plan_store_load_entry;
  logic [5:0]           plan_store_shift;
  logic                 plan_complete;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_direct;

  copy_planner #(
    .RING_ROWS     (RING_ROWS),
    .INTAKE_DEPTH  (INTAKE_DEPTH),
    .AHEAD_ENTRIES (AHEAD_ENTRIES),
    .STORE_ENTRIES (STORE_ENTRIES),
    .STORE_BITS    (STORE_BITS)
  ) u_planner (
    .clk              (clk),
    .rst              (rst),
    .dec_start        (dec_start),
    .dec_abort        (dec_abort),
    .cmd_count        (cmd_count),
    .cmd_lit_len      (cmd_lit_len),
    .cmd_match_len    (cmd_match_len),
    .cmd_offset       (cmd_offset),
    .cmd_last         (cmd_last),
    .cmd_pop          (cmd_pop),
    .lit_pop          (lit_pop),
    .plan_valid       (plan_valid),
    .plan_fill        (plan_fill),
    .plan_pos         (plan_pos),
    .plan_prev_row    (plan_prev_row),
    .plan_size        (plan_size),
    .plan_lit_a       (plan_lit_a),
    .plan_match_a     (plan_match_a),
    .plan_lit_b       (plan_lit_b),
    .plan_offset_a    (plan_offset_a),
    .plan_offset_b    (plan_offset_b),
    .plan_start       (plan_start),
    .plan_sram_end    (plan_sram_end),
    .plan_forward_end (plan_forward_end),
    .plan_row_a       (plan_row_a),
    .plan_row_b       (plan_row_b),
    .plan_share       (plan_share),
    .plan_ahead       (plan_ahead),
    .plan_read_ahead  (plan_read_ahead),
    .plan_store       (plan_store),
    .plan_store_entry (plan_store_entry),
    .plan_store_load  (plan_store_load),
    .plan_store_load_entry (plan_store_load_entry),
    .plan_store_shift (plan_store_shift),
    .plan_complete    (plan_complete),
    .win_rd_en        (win_rd_en),
    .win_rd_row       (win_rd_row),
    .win_wr_en        (win_wr_en),
    .win_wr_row       (win_wr_row),
    .write_slot       (write_slot),
    .write_direct     (write_direct),
    .copy_done        (copy_done)
  );

  // lane controls
  logic [1:0][4:0]           source_rotate;
  logic [1:0][5:0]           source_sram_end;
  logic [1:0][5:0]           source_forward_end;
  logic [1:0][1:0]           source_first_half;
  logic [1:0][1:0]           source_second_half;
  logic [1:0][RING_ROWS:0]   source_first_slot;
  logic [1:0][RING_ROWS:0]   source_second_slot;
  logic                      source_share;
  logic [1:0][AHEAD_ENTRIES-1:0] source_ahead;
  logic [1:0][AHEAD_ENTRIES-1:0] source_read_ahead;
  logic [1:0]                source_store;
  logic [1:0][STORE_BITS-1:0] source_store_entry;
  logic                      source_store_load;
  logic [STORE_BITS-1:0]     source_store_load_entry;
  logic [5:0]                source_store_shift;
  logic                      build_valid;
  logic                      build_fill;
  logic [5:0]                build_size;
  logic [1:0][3:0][4:0]      build_rotate;
  logic [31:0]               build_literal;
  logic [31:0]               build_window;
  logic [31:0][4:0]          build_index;
  logic [5:0]                build_match_end_a;
  logic [4:0]                build_lane;
  logic                      build_complete;
  logic [SLOT_BITS-1:0]      build_slot;

  copy_lane_control #(
    .RING_ROWS     (RING_ROWS),
    .AHEAD_ENTRIES (AHEAD_ENTRIES),
    .STORE_BITS    (STORE_BITS)
  ) u_lane_control (
    .clk                (clk),
    .rst                (rst),
    .flush              (flush),
    .plan_valid         (plan_valid),
    .plan_fill          (plan_fill),
    .plan_pos           (plan_pos),
    .plan_prev_row      (plan_prev_row),
    .plan_size          (plan_size),
    .plan_lit_a         (plan_lit_a),
    .plan_match_a       (plan_match_a),
    .plan_lit_b         (plan_lit_b),
    .plan_offset_a      (plan_offset_a),
    .plan_offset_b      (plan_offset_b),
    .plan_start         (plan_start),
    .plan_sram_end      (plan_sram_end),
    .plan_forward_end   (plan_forward_end),
    .plan_row_a         (plan_row_a),
    .plan_row_b         (plan_row_b),
    .plan_share         (plan_share),
    .plan_ahead         (plan_ahead),
    .plan_read_ahead    (plan_read_ahead),
    .plan_store         (plan_store),
    .plan_store_entry   (plan_store_entry),
    .plan_store_load    (plan_store_load),
    .plan_store_load_entry (plan_store_load_entry),
    .plan_store_shift   (plan_store_shift),
    .plan_complete      (plan_complete),
    .source_rotate      (source_rotate),
    .source_sram_end    (source_sram_end),
    .source_forward_end (source_forward_end),
    .source_first_half  (source_first_half),
    .source_second_half (source_second_half),
    .source_first_slot  (source_first_slot),
    .source_second_slot (source_second_slot),
    .source_share       (source_share),
    .source_ahead       (source_ahead),
    .source_read_ahead  (source_read_ahead),
    .source_store       (source_store),
    .source_store_entry (source_store_entry),
    .source_store_load  (source_store_load),
    .source_store_load_entry (source_store_load_entry),
    .source_store_shift (source_store_shift),
    .build_valid        (build_valid),
    .build_fill         (build_fill),
    .build_size         (build_size),
    .build_rotate       (build_rotate),
    .build_literal      (build_literal),
    .build_window       (build_window),
    .build_index        (build_index),
    .build_match_end_a  (build_match_end_a),
    .build_lane         (build_lane),
    .build_complete     (build_complete),
    .build_slot         (build_slot)
  );

  // arrival registers
  logic [255:0]                acc_row;
  logic [RING_ROWS-1:0][255:0] ring_row;
  logic [1:0][31:0][7:0]       window;
  logic [1:0][31:0]            build_previous;
  logic [31:0][7:0]            literal;

  // read-ahead buffer, each entry loaded from its port when the read arrives
  logic [AHEAD_ENTRIES-1:0][511:0] ahead_data;

  for (genvar entry = 0; entry < AHEAD_ENTRIES; entry++) begin : g_ahead
    logic ahead_clock;

    clock_gate u_ahead_gate (
      .clk         (clk),
      .enable      (source_read_ahead[0][entry] | source_read_ahead[1][entry]),
      .test_enable (scan_en),
      .gated_clk   (ahead_clock)
    );

    always_ff @(posedge ahead_clock) begin
      ahead_data[entry] <= source_read_ahead[1][entry] ? win_rd_data[1] : win_rd_data[0];
    end
  end

  // Source store. Port 0's pair holds the entry's eight bytes from byte
  // shift on, and each is kept as the byte of its position modulo 8, so that
  // the lanes read the entry without a shift. A high pair read for a match
  // near the end of its row has no bytes past the pair, and those entry
  // bytes are never used.
  logic [STORE_ENTRIES-1:0][63:0] store_data;
  logic [63:0]                    store_load;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [5:0] position;
      position = {source_store_shift[5:3], 3'(index)} + ((3'(index) < source_store_shift[2:0]) ? 6'd8 : 6'd0);
      store_load[8 * index +: 8] = win_rd_data[0][8 * position +: 8];
    end
  end

  for (genvar entry = 0; entry < STORE_ENTRIES; entry++) begin : g_store
    logic store_clock;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (source_store_load && source_store_load_entry == STORE_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      store_data[entry] <= store_load;
    end
  end

  // Each port's entry, read as an AND-OR over the entries, so that every
  // index has a defined value: the planner selects only entries below
  // STORE_ENTRIES, and an index from there up to the field's end reads zero.
  // An indexed read past the array's end would give x in simulation and any
  // value in the netlist, which an equivalence check cannot settle without
  // first proving that such an index never occurs.
  logic [1:0][63:0] store_read;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      store_read[port] = '0;
      for (int entry = 0; entry < STORE_ENTRIES; entry++) begin
        store_read[port] = store_read[port]
                         | ({64{source_store_entry[port] == STORE_BITS'(entry)}} & store_data[entry]);
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_window
    copy_source_select #(
      .RING_ROWS     (RING_ROWS),
      .AHEAD_ENTRIES (AHEAD_ENTRIES)
    ) u_source (
      .clk         (clk),
      .read_data   (win_rd_data[port]),
      .shared_data (win_rd_data[0]),
      .share       (port == 1 && source_share),
      .ahead_data  (ahead_data),
      .ahead       (source_ahead[port]),
      .store_data  (store_read[port]),
      .store       (source_store[port]),
      .acc_row     (acc_row),
      .ring_row    (ring_row),
      .rotate      (source_rotate[port]),
      .sram_end    (source_sram_end[port]),
      .forward_end (source_forward_end[port]),
      .first_half  (source_first_half[port]),
      .second_half (source_second_half[port]),
      .first_slot  (source_first_slot[port]),
      .second_slot (source_second_slot[port]),
      .window      (window[port]),
      .previous    (build_previous[port])
    );
  end

  copy_literal_align u_literal (
    .clk       (clk),
    .lit_data  (lit_data),
    .lit_keep  (plan_lit_a),
    .lit_shift (plan_match_a[4:0]),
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
    .scan_en           (scan_en),
    .build_valid       (build_valid),
    .build_fill        (build_fill),
    .build_size        (build_size),
    .build_previous    (build_previous),
    .build_rotate      (build_rotate),
    .build_literal     (build_literal),
    .build_window      (build_window),
    .build_index       (build_index),
    .build_match_end_a (build_match_end_a),
    .build_lane        (build_lane),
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

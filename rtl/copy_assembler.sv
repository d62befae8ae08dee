// Assembly stage of the copy engine. The two match windows, with the bytes
// of the previous chunk forwarded into them, are rotated into chunk order.
// Each chunk byte then takes the literal or window byte that the lane control
// chose for it, which repeats short offsets, and the chunk is rotated into
// lanes. The result updates the accumulator of the partial row
// and, when a row completes, one slot of the ring of rows that wait for their
// write and stay readable for forwarding until the SRAM can serve them.
module copy_assembler #(
  parameter int RING_ROWS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             flush,
  input  logic                             scan_en,

  input  logic                             build_valid,
  input  logic                             build_fill,
  input  logic [5:0]                       build_size,
  input  logic [1:0][31:0]                 build_previous,
  input  logic [1:0][3:0][4:0]             build_rotate,
  input  logic [31:0]                      build_literal,
  input  logic [31:0]                      build_window,
  input  logic [31:0][4:0]                 build_index,
  input  logic [5:0]                       build_match_end_a,
  input  logic [4:0]                       build_lane,
  input  logic                             build_complete,
  input  logic [$clog2(RING_ROWS)-1:0]     build_slot,

  input  logic [1:0][31:0][7:0]            window,
  input  logic [31:0][7:0]                 literal,

  input  logic [$clog2(RING_ROWS)-1:0]     write_slot,
  input  logic                             write_direct,
  output logic [255:0]                     write_data,

  output logic [255:0]                     acc_row,
  output logic [RING_ROWS-1:0][255:0]      ring_row,
  output logic [5:0]                       out_bytes
);

  // Rotate down: result[j] = value[(j + amount) mod 32]. Each group of eight
  // result bytes has its own copy of the amount, which cuts the fan-out of
  // the selects at the head of the assembly path.
  function automatic logic [31:0][7:0] rotate_down(input logic [31:0][7:0] value, input logic [3:0][4:0] amount);
    logic [31:0][7:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      logic [31:0][7:0] moved;
      for (int index = 0; index < 32; index++) begin
        moved[index] = amount[index / 8][level] ? result[(index + (1 << level)) % 32] : result[index];
      end
      result = moved;
    end
    return result;
  endfunction

  // rotate up: result[j] = value[(j - amount) mod 32]
  function automatic logic [31:0][7:0] rotate_up(input logic [31:0][7:0] value, input logic [4:0] amount);
    logic [31:0][7:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        logic [31:0][7:0] moved;
        for (int index = 0; index < 32; index++) begin
          moved[index] = result[(index + 32 - (1 << level)) % 32];
        end
        result = moved;
      end
    end
    return result;
  endfunction

  // rotate up a lane mask: result[j] = value[(j - amount) mod 32]
  function automatic logic [31:0] rotate_mask(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        logic [31:0] moved;
        for (int index = 0; index < 32; index++) begin
          moved[index] = result[(index + 32 - (1 << level)) % 32];
        end
        result = moved;
      end
    end
    return result;
  endfunction

  logic [31:0][7:0] chunk_lanes_q;
  logic [31:0][7:0] acc;

  // lanes of the chunk
  logic [31:0] size_bound;
  logic [31:0] chunk_lanes;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      size_bound[index] = build_valid && (6'(index) < build_size);
    end
  end

  assign chunk_lanes = rotate_mask(size_bound, build_lane);

  // forwarding from the previous chunk
  logic [1:0][31:0][7:0] source;
  logic [1:0][31:0][7:0] aligned;

  always_comb begin
    for (int window_index = 0; window_index < 2; window_index++) begin
      for (int lane = 0; lane < 32; lane++) begin
        source[window_index][lane] = build_previous[window_index][lane] ? chunk_lanes_q[lane] : window[window_index][lane];
      end
      aligned[window_index] = rotate_down(source[window_index], build_rotate[window_index]);
    end
  end

  // window bytes in chunk order: A's below A's match end, B's above
  logic [31:0][7:0] window_byte;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      window_byte[index] = (6'(index) < build_match_end_a) ? aligned[0][index] : aligned[1][index];
    end
  end

  // merge in chunk order: byte j takes a byte at or below j
  logic [31:0][7:0] chunk;

  for (genvar index = 0; index < 32; index++) begin : g_merge
    logic [index:0] take_window;
    logic [index:0] take_literal;

    always_comb begin
      for (int source_index = 0; source_index <= index; source_index++) begin
        take_window[source_index]  = build_window[index] && (build_index[index] == 5'(source_index));
        take_literal[source_index] = build_literal[index] && (build_index[index] == 5'(source_index));
      end
    end

    always_comb begin
      chunk[index] = 8'd0;
      for (int source_index = 0; source_index <= index; source_index++) begin
        chunk[index] = chunk[index]
                     | ({8{take_window[source_index]}} & window_byte[source_index])
                     | ({8{take_literal[source_index]}} & literal[source_index]);
      end
    end
  end

  logic [31:0][7:0] lanes;

  assign lanes = rotate_up(chunk, build_lane);

  // previous chunk
  always_ff @(posedge clk) begin
    chunk_lanes_q <= lanes;
  end

  // Accumulator and ring registers load through clock gates, one per lane of
  // the accumulator and one per ring slot, to avoid a hold mux on each flop.
  for (genvar lane = 0; lane < 32; lane++) begin : g_acc
    logic lane_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (chunk_lanes[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    logic [7:0] lane_byte;

    always_ff @(posedge lane_clock) begin
      lane_byte <= lanes[lane];
    end

    assign acc[lane] = lane_byte;
  end

  // completed row: the chunk's lanes of this row over the accumulator
  logic [255:0] completed;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      completed[8 * lane +: 8] = (5'(lane) >= build_lane) ? lanes[lane] : acc[lane];
    end
  end

  for (genvar slot = 0; slot < RING_ROWS; slot++) begin : g_ring
    logic slot_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (build_valid && build_complete && build_slot == $clog2(RING_ROWS)'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [255:0] slot_row;

    always_ff @(posedge slot_clock) begin
      slot_row <= completed;
    end

    assign ring_row[slot] = slot_row;
  end

  // write data: the completed row straight from the lanes, or a ring row
  logic [255:0] waiting_row;
  logic [31:0]  from_lanes;
  logic [31:0]  from_acc;

  assign waiting_row = ring_row[write_slot];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      from_lanes[lane] = write_direct && (5'(lane) >= build_lane);
      from_acc[lane]   = write_direct && (5'(lane) < build_lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      write_data[8 * lane +: 8] <= ({8{from_lanes[lane]}} & lanes[lane])
                                 | ({8{from_acc[lane]}} & acc[lane])
                                 | ({8{!write_direct}} & waiting_row[8 * lane +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_bytes <= 6'd0;
    end
    else begin
      out_bytes <= (build_valid && !build_fill) ? build_size : 6'd0;
    end
  end

  assign acc_row = acc;

endmodule

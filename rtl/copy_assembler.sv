// Assembly stage of the copy engine. The two match windows, with the bytes
// of the previous chunk forwarded into them, are rotated into chunk order,
// a short offset is repeated, and the literals and matches are merged and
// rotated into lanes. The result updates the accumulator of the partial row
// and, when a row completes, one slot of the ring of rows that wait for their
// write and stay readable for forwarding until the SRAM can serve them.
module copy_assembler #(
  parameter int RING_ROWS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             flush,

  input  logic                             build_valid,
  input  logic                             build_fill,
  input  logic [5:0]                       build_size,
  input  logic [1:0][31:0]                 build_previous,
  input  logic [1:0][4:0]                  build_rotate,
  input  logic [31:0]                      build_period,
  input  logic [31:0]                      build_literal,
  input  logic [31:0]                      build_match_a,
  input  logic [31:0]                      build_match_b,
  input  logic [4:0]                       build_lane,
  input  logic [31:0]                      build_chunk_lanes,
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

  // rotate down: result[j] = value[(j + amount) mod 32]
  function automatic logic [31:0][7:0] rotate_down(input logic [31:0][7:0] value, input logic [4:0] amount);
    logic [31:0][7:0] result;
    result = value;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        logic [31:0][7:0] moved;
        for (int index = 0; index < 32; index++) begin
          moved[index] = result[(index + (1 << level)) % 32];
        end
        result = moved;
      end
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

  logic [31:0][7:0] chunk_lanes_q;
  logic [31:0][7:0] acc;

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

  // Short offsets repeat the first period bytes of window A. Byte j takes
  // byte j mod period, so each (j, source) pair is selected by the OR of the
  // one-hot period bits that map j onto it. Bit 0 means no repeat.
  function automatic logic [31:0] period_mask(input int index, input int source_index);
    logic [31:0] mask;
    mask = '0;
    for (int period = 0; period < 32; period++) begin
      if (period == 0 || period > index) begin
        mask[period] = (source_index == index);
      end
      else begin
        mask[period] = (index % period == source_index);
      end
    end
    return mask;
  endfunction

  logic [31:0][7:0] repeated;

  for (genvar index = 0; index < 32; index++) begin : g_repeat
    logic [index:0][7:0] term;

    for (genvar source_index = 0; source_index <= index; source_index++) begin : g_source
      localparam logic [31:0] MASK = period_mask(index, source_index);

      assign term[source_index] = {8{(build_period & MASK) != 32'd0}} & aligned[0][source_index];
    end

    always_comb begin
      repeated[index] = '0;
      for (int source_index = 0; source_index <= index; source_index++) begin
        repeated[index] = repeated[index] | term[source_index];
      end
    end
  end

  // merge in chunk order, then into lanes
  logic [31:0][7:0] chunk;
  logic [31:0][7:0] lanes;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      chunk[index] = ({8{build_literal[index]}} & literal[index])
                   | ({8{build_match_a[index]}} & repeated[index])
                   | ({8{build_match_b[index]}} & aligned[1][index]);
    end
    lanes = rotate_up(chunk, build_lane);
  end

  // chunk, accumulator and ring
  always_ff @(posedge clk) begin
    if (build_valid) begin
      chunk_lanes_q <= lanes;
      for (int lane = 0; lane < 32; lane++) begin
        if (build_chunk_lanes[lane]) begin
          acc[lane] <= lanes[lane];
        end
      end
    end
  end

  // completed row: the chunk's lanes of this row over the accumulator
  logic [255:0] completed;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      completed[8 * lane +: 8] = (5'(lane) >= build_lane) ? lanes[lane] : acc[lane];
    end
  end

  for (genvar slot = 0; slot < RING_ROWS; slot++) begin : g_ring
    always_ff @(posedge clk) begin
      if (build_valid && build_complete && build_slot == $clog2(RING_ROWS)'(slot)) begin
        ring_row[slot] <= completed;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= write_direct ? completed : ring_row[write_slot];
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

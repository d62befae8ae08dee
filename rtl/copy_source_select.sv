// Arrival register of one match window. Each lane decodes its source from
// the window start and bounds: an entry of the source store, the row pair (the
// window's own read, A's read or an entry of the read-ahead buffer), a ring
// row, the accumulator, or, marked for the assembly stage, the previous chunk.
module copy_source_select #(
  parameter int RING_ROWS = 4,
  parameter int AHEAD_ENTRIES = 4
) (
  input  logic                             clk,

  input  logic [511:0]                     read_data,
  input  logic [511:0]                     shared_data,
  input  logic                             share,
  input  logic [AHEAD_ENTRIES-1:0][511:0] ahead_data,
  input  logic [AHEAD_ENTRIES-1:0]        ahead,
  input  logic [63:0]                      store_data,
  input  logic                             store,
  input  logic [255:0]                     acc_row,
  input  logic [RING_ROWS-1:0][255:0]      ring_row,

  input  logic [4:0]                       rotate,
  input  logic [5:0]                       sram_end,
  input  logic [5:0]                       forward_end,
  input  logic [1:0]                       first_half,
  input  logic [1:0]                       second_half,
  input  logic [RING_ROWS:0]               first_slot,
  input  logic [RING_ROWS:0]               second_slot,

  output logic [31:0][7:0]                 window,
  output logic [31:0]                      previous
);

  // Lane masks: the lanes from the window start on, as a thermometer of each
  // bound rotated to the start, and the lanes of the window's second row.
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

  logic [31:0] sram_bound;
  logic [31:0] forward_bound;
  logic [31:0] sram_lanes;
  logic [31:0] forward_lanes;
  logic [31:0] second_lanes;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      sram_bound[index]    = (6'(index) < sram_end);
      forward_bound[index] = (6'(index) < forward_end);
      second_lanes[index]  = (5'(index) < rotate);
    end
  end

  assign sram_lanes    = rotate_mask(sram_bound, rotate);
  assign forward_lanes = rotate_mask(forward_bound, rotate);

  logic [31:0][7:0] window_next;
  logic [31:0]      previous_next;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic               in_sram;
      logic               in_forward;
      logic [1:0]         half;
      logic [RING_ROWS:0] slot;
      in_sram    = sram_lanes[lane];
      in_forward = !in_sram && forward_lanes[lane];
      half       = second_lanes[lane] ? second_half : first_half;
      slot       = second_lanes[lane] ? second_slot : first_slot;
      // A store entry holds window byte p as its byte p mod 8, so the lane
      // needs no shift and no row.
      window_next[lane] = ({8{in_sram && store}} & store_data[8 * (lane % 8) +: 8])
                        | ({8{in_sram && half[0] && !share && !store && ahead == '0}} & read_data[8 * lane +: 8])
                        | ({8{in_sram && half[1] && !share && !store && ahead == '0}} & read_data[256 + 8 * lane +: 8])
                        | ({8{in_sram && half[0] && share}} & shared_data[8 * lane +: 8])
                        | ({8{in_sram && half[1] && share}} & shared_data[256 + 8 * lane +: 8])
                        | ({8{in_forward && slot[RING_ROWS]}} & acc_row[8 * lane +: 8]);
      for (int entry = 0; entry < AHEAD_ENTRIES; entry++) begin
        window_next[lane] = window_next[lane]
                          | ({8{in_sram && half[0] && ahead[entry]}} & ahead_data[entry][8 * lane +: 8])
                          | ({8{in_sram && half[1] && ahead[entry]}} & ahead_data[entry][256 + 8 * lane +: 8]);
      end
      for (int row = 0; row < RING_ROWS; row++) begin
        window_next[lane] = window_next[lane] | ({8{in_forward && slot[row]}} & ring_row[row][8 * lane +: 8]);
      end
      previous_next[lane] = !in_sram && !forward_lanes[lane];
    end
  end

  always_ff @(posedge clk) begin
    window   <= window_next;
    previous <= previous_next;
  end

endmodule

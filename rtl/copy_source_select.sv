// Arrival register of one match window: each lane takes its byte from the
// SRAM read pair, a ring row or the accumulator, as the lane control says.
module copy_source_select #(
  parameter int RING_ROWS = 4
) (
  input  logic                             clk,

  input  logic [511:0]                     read_data,
  input  logic [255:0]                     acc_row,
  input  logic [RING_ROWS-1:0][255:0]      ring_row,

  input  logic [31:0]                      select_low,
  input  logic [31:0]                      select_high,
  input  logic [31:0]                      select_acc,
  input  logic [RING_ROWS-1:0][31:0]       select_ring,

  output logic [31:0][7:0]                 window
);

  logic [31:0][7:0] window_next;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      window_next[lane] = ({8{select_low[lane]}} & read_data[8 * lane +: 8])
                        | ({8{select_high[lane]}} & read_data[256 + 8 * lane +: 8])
                        | ({8{select_acc[lane]}} & acc_row[8 * lane +: 8]);
      for (int row = 0; row < RING_ROWS; row++) begin
        window_next[lane] = window_next[lane] | ({8{select_ring[row][lane]}} & ring_row[row][8 * lane +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

endmodule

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
endmodule

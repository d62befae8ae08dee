module hash_table (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_mode,
  input  logic              ht_clear,

  input  logic [1:0]        ins_valid,
  input  logic [1:0][7:0]   ins_bucket,
  input  logic [1:0][15:0]  ins_pos,

  input  logic              lk_valid,
  input  logic [7:0]        lk_bucket,
  output logic              lk_ready,
  output logic              lk_result_valid,
  output logic [3:0][15:0]  lk_result_pos,
  output logic [3:0]        lk_result_way_valid
);
endmodule

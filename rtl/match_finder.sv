module match_finder (
  input  logic              clk,
  input  logic              rst,

  input  logic [127:0]      new_tdata,
  input  logic [15:0]       new_tkeep,
  input  logic              new_tlast,
  input  logic              new_tvalid,
  output logic              new_tready,

  output logic [63:0]       cand_data,
  output logic              cand_valid,
  input  logic              cand_ready,

  input  logic              mf_start,
  input  logic [15:0]       mf_start_pos,
  output logic              mf_done,
  input  logic              drain_start,
  output logic              drain_busy,

  output logic              win_rd_en,
  output logic [10:0]       win_rd_row,
  input  logic [511:0]      win_rd_data,
  output logic              win_wr_en,
  output logic [10:0]       win_wr_row,
  output logic [255:0]      win_wr_data,

  output logic [1:0]        ins_valid,
  output logic [1:0][7:0]   ins_bucket,
  output logic [1:0][15:0]  ins_pos,

  output logic              lk_valid,
  output logic [7:0]        lk_bucket,
  input  logic              lk_ready,
  input  logic              lk_result_valid,
  input  logic [3:0][15:0]  lk_result_pos,
  input  logic [3:0]        lk_result_way_valid,

  output logic [4:0]        new_bytes,
  output logic              lookup_done,
  output logic              latency_valid,
  output logic [4:0]        latency
);
endmodule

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
endmodule

module token_parser (
  input  logic              clk,
  input  logic              rst,

  input  logic [127:0]      cmp_tdata,
  input  logic [15:0]       cmp_tkeep,
  input  logic              cmp_tlast,
  input  logic              cmp_tvalid,
  output logic              cmp_tready,

  input  logic              dec_start,
  input  logic              dec_abort,
  input  logic              drain_start,
  output logic              drain_busy,
  output logic              dec_error,
  output logic [2:0]        dec_error_code,
  output logic              block_done,
  output logic [1:0]        seq_done,

  output logic [1:0]        cmd_count,
  output logic [1:0][6:0]   cmd_lit_len,
  output logic [1:0][15:0]  cmd_match_len,
  output logic [1:0][15:0]  cmd_offset,
  output logic [1:0]        cmd_last,
  input  logic [1:0]        cmd_pop,

  output logic [255:0]      lit_data,
  output logic [7:0]        lit_count,
  input  logic [5:0]        lit_pop
);
endmodule

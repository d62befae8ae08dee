module engine_control (
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic [3:0]        reg_strb,
  output logic [31:0]       reg_rdata,

  output logic [1:0]        phase,
  output logic              dec_start,
  output logic              dec_abort,
  output logic              drain_cmp_start,
  output logic              drain_new_start,
  input  logic              drain_cmp_busy,
  input  logic              drain_new_busy,

  input  logic              dec_error,
  input  logic [2:0]        dec_error_code,
  input  logic              block_done,
  input  logic [1:0]        seq_done,
  input  logic [5:0]        out_bytes,
  input  logic              copy_done,

  output logic              rh_start,
  output logic [15:0]       rh_end_pos,
  output logic [16:0]       rh_hist_len,
  output logic              ht_clear,
  input  logic              rh_done,
  input  logic [1:0]        rh_inserts,
  input  logic              rh_stall,

  output logic              mf_start,
  output logic [15:0]       mf_start_pos,
  input  logic              mf_done,
  input  logic [4:0]        new_bytes,
  input  logic              lookup_done,
  input  logic              record_sent,
  input  logic              latency_valid,
  input  logic [4:0]        latency
);
endmodule

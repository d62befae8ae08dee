module lz4_append_engine #(
  parameter int HASH_LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [127:0] cmp_tdata,
  input  logic [15:0]  cmp_tkeep,
  input  logic         cmp_tlast,
  input  logic         cmp_tvalid,
  output logic         cmp_tready,

  input  logic [127:0] new_tdata,
  input  logic [15:0]  new_tkeep,
  input  logic         new_tlast,
  input  logic         new_tvalid,
  output logic         new_tready,

  output logic [63:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PHASE_DECODE = 1;
  localparam int PHASE_REHASH = 2;
  localparam int PHASE_MATCH  = 3;

  // reset synchronizers
  logic core_rst;
  logic apb_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  // register crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [9:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_strb;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  apb_slave u_apb_slave (
    .clk         (apb_clk),
    .rst         (apb_rst),
    .core_rst_n  (core_rst_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_strb   (xfer_strb),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata)
  );

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_strb;
  logic [31:0] reg_rdata;

  apb_bridge u_apb_bridge (
    .clk         (core_clk),
    .rst         (core_rst),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_strb   (xfer_strb),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata)
  );

  // control
  logic [1:0]  phase;
  logic        dec_start;
  logic        dec_abort;
  logic        drain_cmp_start;
  logic        drain_new_start;
  logic        drain_cmp_busy;
  logic        drain_new_busy;
  logic        dec_error;
  logic [2:0]  dec_error_code;
  logic        block_done;
  logic [1:0]  seq_done;
  logic [5:0]  out_bytes;
  logic        copy_done;
  logic        rh_start;
  logic [15:0] rh_end_pos;
  logic [16:0] rh_hist_len;
  logic        ht_clear;
  logic        rh_done;
  logic        rh_stall;
  logic        mf_start;
  logic [15:0] mf_start_pos;
  logic        mf_done;
  logic [4:0]  new_bytes;
  logic        lookup_done;
  logic        latency_valid;
  logic [4:0]  latency;
  logic        record_sent;

  logic [1:0]        rh_ins_valid;
  logic [1:0][7:0]   rh_ins_bucket;
  logic [1:0][15:0]  rh_ins_pos;

  engine_control u_control (
    .clk              (core_clk),
    .rst              (core_rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_strb         (reg_strb),
    .reg_rdata        (reg_rdata),
    .phase            (phase),
    .dec_start        (dec_start),
    .dec_abort        (dec_abort),
    .drain_cmp_start  (drain_cmp_start),
    .drain_new_start  (drain_new_start),
    .drain_cmp_busy   (drain_cmp_busy),
    .drain_new_busy   (drain_new_busy),
    .dec_error        (dec_error),
    .dec_error_code   (dec_error_code),
    .block_done       (block_done),
    .seq_done         (seq_done),
    .out_bytes        (out_bytes),
    .copy_done        (copy_done),
    .rh_start         (rh_start),
    .rh_end_pos       (rh_end_pos),
    .rh_hist_len      (rh_hist_len),
    .ht_clear         (ht_clear),
    .rh_done          (rh_done),
    .rh_inserts       (rh_ins_valid),
    .rh_stall         (rh_stall),
    .mf_start         (mf_start),
    .mf_start_pos     (mf_start_pos),
    .mf_done          (mf_done),
    .new_bytes        (new_bytes),
    .lookup_done      (lookup_done),
    .record_sent      (record_sent),
    .latency_valid    (latency_valid),
    .latency          (latency)
  );

  // decode
  logic              parser_tready;
  logic [1:0]        cmd_count;
  logic [1:0][6:0]   cmd_lit_len;
  logic [1:0][15:0]  cmd_match_len;
  logic [1:0][15:0]  cmd_offset;
  logic [1:0]        cmd_last;
  logic [1:0]        cmd_pop;
  logic [255:0]      lit_data;
  logic [7:0]        lit_count;
  logic [5:0]        lit_pop;

  token_parser u_parser (
    .clk            (core_clk),
    .rst            (core_rst),
    .cmp_tdata      (cmp_tdata),
    .cmp_tkeep      (cmp_tkeep),
    .cmp_tlast      (cmp_tlast),
    .cmp_tvalid     (cmp_tvalid),
    .cmp_tready     (parser_tready),
    .dec_start      (dec_start),
    .dec_abort      (dec_abort),
    .drain_start    (drain_cmp_start),
    .drain_busy     (drain_cmp_busy),
    .dec_error      (dec_error),
    .dec_error_code (dec_error_code),
    .block_done     (block_done),
    .seq_done       (seq_done),
    .cmd_count      (cmd_count),
    .cmd_lit_len    (cmd_lit_len),
    .cmd_match_len  (cmd_match_len),
    .cmd_offset     (cmd_offset),
    .cmd_last       (cmd_last),
    .cmd_pop        (cmd_pop),
    .lit_data       (lit_data),
    .lit_count      (lit_count),
    .lit_pop        (lit_pop)
  );

  logic [1:0]        copy_rd_en;
  logic [1:0][10:0]  copy_rd_row;
  logic              copy_wr_en;
  logic [10:0]       copy_wr_row;
  logic [255:0]      copy_wr_data;
  logic [1:0][511:0] win_rd_data;

  copy_engine u_copy (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .dec_start    (dec_start),
    .dec_abort    (dec_abort),
    .cmd_count    (cmd_count),
    .cmd_lit_len  (cmd_lit_len),
    .cmd_match_len(cmd_match_len),
    .cmd_offset   (cmd_offset),
    .cmd_last     (cmd_last),
    .cmd_pop      (cmd_pop),
    .lit_data     (lit_data),
    .lit_count    (lit_count),
    .lit_pop      (lit_pop),
    .win_rd_en    (copy_rd_en),
    .win_rd_row   (copy_rd_row),
    .win_rd_data  (win_rd_data),
    .win_wr_en    (copy_wr_en),
    .win_wr_row   (copy_wr_row),
    .win_wr_data  (copy_wr_data),
    .out_bytes    (out_bytes),
    .copy_done    (copy_done)
  );

  // rehash
  logic         rh_rd_en;
  logic [10:0]  rh_rd_row;

  rehash_unit #(
    .HASH_LANES (HASH_LANES)
  ) u_rehash (
    .clk          (core_clk),
    .rst          (core_rst),
    .rh_start     (rh_start),
    .rh_end_pos   (rh_end_pos),
    .rh_hist_len  (rh_hist_len),
    .rh_done      (rh_done),
    .rh_stall     (rh_stall),
    .win_rd_en    (rh_rd_en),
    .win_rd_row   (rh_rd_row),
    .win_rd_data  (win_rd_data[0]),
    .ins_valid    (rh_ins_valid),
    .ins_bucket   (rh_ins_bucket),
    .ins_pos      (rh_ins_pos)
  );

  // match
  logic              match_tready;
  logic              match_cand_valid;
  logic              mf_rd_en;
  logic [10:0]       mf_rd_row;
  logic              mf_wr_en;
  logic [10:0]       mf_wr_row;
  logic [255:0]      mf_wr_data;
  logic [1:0]        mf_ins_valid;
  logic [1:0][7:0]   mf_ins_bucket;
  logic [1:0][15:0]  mf_ins_pos;
  logic              lk_valid;
  logic [7:0]        lk_bucket;
  logic              lk_ready;
  logic              lk_result_valid;
  logic [3:0][15:0]  lk_result_pos;
  logic [3:0]        lk_result_way_valid;

  match_finder u_match (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .new_tdata           (new_tdata),
    .new_tkeep           (new_tkeep),
    .new_tlast           (new_tlast),
    .new_tvalid          (new_tvalid),
    .new_tready          (match_tready),
    .cand_data           (cand_data),
    .cand_valid          (match_cand_valid),
    .cand_ready          (cand_ready),
    .mf_start            (mf_start),
    .mf_start_pos        (mf_start_pos),
    .mf_done             (mf_done),
    .drain_start         (drain_new_start),
    .drain_busy          (drain_new_busy),
    .win_rd_en           (mf_rd_en),
    .win_rd_row          (mf_rd_row),
    .win_rd_data         (win_rd_data[0]),
    .win_wr_en           (mf_wr_en),
    .win_wr_row          (mf_wr_row),
    .win_wr_data         (mf_wr_data),
    .ins_valid           (mf_ins_valid),
    .ins_bucket          (mf_ins_bucket),
    .ins_pos             (mf_ins_pos),
    .lk_valid            (lk_valid),
    .lk_bucket           (lk_bucket),
    .lk_ready            (lk_ready),
    .lk_result_valid     (lk_result_valid),
    .lk_result_pos       (lk_result_pos),
    .lk_result_way_valid (lk_result_way_valid),
    .new_bytes           (new_bytes),
    .lookup_done         (lookup_done),
    .latency_valid       (latency_valid),
    .latency             (latency)
  );

  // window ports by phase
  logic [1:0]        win_rd_en;
  logic [1:0][10:0]  win_rd_row;
  logic              win_wr_en;
  logic [10:0]       win_wr_row;
  logic [255:0]      win_wr_data;

  always_comb begin
    win_rd_en   = '0;
    win_rd_row  = copy_rd_row;
    win_wr_en   = 1'b0;
    win_wr_row  = copy_wr_row;
    win_wr_data = copy_wr_data;
    case (phase)
      2'(PHASE_DECODE): begin
        win_rd_en = copy_rd_en;
        win_wr_en = copy_wr_en;
      end
      2'(PHASE_REHASH): begin
        win_rd_en[0]  = rh_rd_en;
        win_rd_row[0] = rh_rd_row;
      end
      2'(PHASE_MATCH): begin
        win_rd_en[0]  = mf_rd_en;
        win_rd_row[0] = mf_rd_row;
        win_wr_en     = mf_wr_en;
        win_wr_row    = mf_wr_row;
        win_wr_data   = mf_wr_data;
      end
      default: ;
    endcase
  end

  history_window u_window (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd_en     (win_rd_en),
    .rd_row    (win_rd_row),
    .rd_data   (win_rd_data),
    .wr_en     (win_wr_en),
    .wr_row    (win_wr_row),
    .wr_data   (win_wr_data)
  );

  // hash table, inserts by phase
  logic [1:0]        ins_valid;
  logic [1:0][7:0]   ins_bucket;
  logic [1:0][15:0]  ins_pos;

  assign ins_valid  = (phase == 2'(PHASE_MATCH)) ? mf_ins_valid  : rh_ins_valid;
  assign ins_bucket = (phase == 2'(PHASE_MATCH)) ? mf_ins_bucket : rh_ins_bucket;
  assign ins_pos    = (phase == 2'(PHASE_MATCH)) ? mf_ins_pos    : rh_ins_pos;

  hash_table u_hash (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_mode           (scan_mode),
    .ht_clear            (ht_clear),
    .ins_valid           (ins_valid),
    .ins_bucket          (ins_bucket),
    .ins_pos             (ins_pos),
    .lk_valid            (lk_valid),
    .lk_bucket           (lk_bucket),
    .lk_ready            (lk_ready),
    .lk_result_valid     (lk_result_valid),
    .lk_result_pos       (lk_result_pos),
    .lk_result_way_valid (lk_result_way_valid)
  );

  // handshakes are held off by the synchronized reset itself
  assign cmp_tready  = parser_tready & ~core_rst;
  assign new_tready  = match_tready & ~core_rst;
  assign cand_valid  = match_cand_valid & ~core_rst;
  assign record_sent = cand_valid & cand_ready;

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule

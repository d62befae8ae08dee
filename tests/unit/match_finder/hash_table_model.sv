// Behavioural hash table for the match finder bench
module hash_table_model (
  input  logic              clk,
  input  logic              rst,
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

  logic [15:0] way_pos   [256][4];
  logic        way_valid [256][4];
  logic [1:0]  pointer   [256];
  longint      busy_until [256];
  longint      cycle;
  int          write_delay;
  int          stall_percent;
  logic        stall_q;
  int          slot_errors;

  logic             result_valid_q;
  logic [3:0][15:0] result_pos_q;
  logic [3:0]       result_way_valid_q;

  initial begin
    cycle          = 0;
    write_delay    = 1;
    stall_percent  = 0;
    stall_q        = 1'b0;
    slot_errors    = 0;
    result_valid_q = 1'b0;
    lk_result_valid = 1'b0;
    clear();
  end

  function automatic void clear();
    for (int b = 0; b < 256; b++) begin
      pointer[b]    = 2'd0;
      busy_until[b] = -1;
      for (int w = 0; w < 4; w++) begin
        way_valid[b][w] = 1'b0;
        way_pos[b][w]   = 16'($urandom);
      end
    end
  endfunction

  function automatic void insert(int bucket, logic [15:0] pos);
    way_pos[bucket][pointer[bucket]]   = pos;
    way_valid[bucket][pointer[bucket]] = 1'b1;
    pointer[bucket]                    = pointer[bucket] + 2'd1;
  endfunction

  // an insert is presented in one cycle and stays unwritten for write_delay more
  always_comb begin
    lk_ready = ~stall_q & (cycle > busy_until[lk_bucket]);
    for (int k = 0; k < 2; k++) begin
      if (ins_valid[k] && (ins_bucket[k] == lk_bucket)) begin
        lk_ready = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && lk_valid && lk_ready) begin
      result_valid_q <= 1'b1;
      for (int w = 0; w < 4; w++) begin
        result_pos_q[w]       <= way_pos[lk_bucket][w];
        result_way_valid_q[w] <= way_valid[lk_bucket][w];
      end
    end else begin
      result_valid_q <= 1'b0;
    end

    lk_result_valid <= result_valid_q;
    if (result_valid_q) begin
      lk_result_pos       <= result_pos_q;
      lk_result_way_valid <= result_way_valid_q;
    end else begin
      for (int w = 0; w < 4; w++) begin
        lk_result_pos[w] <= 16'($urandom);
      end
      lk_result_way_valid <= 4'($urandom);
    end

    for (int k = 0; k < 2; k++) begin
      if (!rst && ins_valid[k]) begin
        if (ins_bucket[k][0] != k[0]) begin
          slot_errors++;
        end
        insert(int'(ins_bucket[k]), ins_pos[k]);
        busy_until[ins_bucket[k]] = cycle + longint'(write_delay);
      end
    end

    stall_q <= ($urandom_range(99) < stall_percent);
    cycle   = cycle + 1;
  end

endmodule

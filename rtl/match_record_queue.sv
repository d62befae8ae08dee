// Candidate link queue: the head register drives cand_data, and the records
// behind it wait in eight places. The issue stage holds seven credits, so a
// push always fits. Every push is written to the storage, and only the
// pointers and the head depend on cand_ready, which keeps that input's fanout
// small. Records are kept without their offset, which is formed on the way
// into the head.
module match_record_queue (
  input  logic         clk,
  input  logic         rst,

  input  logic         push,
  input  logic [39:0]  push_data,
  input  logic         push_bucket,
  input  logic [4:0]   push_age,

  output logic [63:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic         pop,

  output logic         latency_valid,
  output logic [4:0]   latency
);

  function automatic logic [4:0] age_step(input logic [4:0] age);
    return (age == 5'd31) ? age : age + 5'd1;
  endfunction

  // lookup, candidate, offset, length, found, last
  function automatic logic [55:0] with_offset(input logic [39:0] record);
    logic [15:0] offset;
    offset = record[38] ? record[15:0] - record[31:16] : 16'd0;
    return {record[39:32], offset, record[31:0]};
  endfunction

  logic [7:0][39:0] store_data_q;
  logic [7:0]       store_bucket_q;
  logic [7:0][4:0]  store_age_q;
  logic [2:0]       read_q;
  logic [2:0]       write_q;
  logic [2:0]       count_q;

  logic             head_valid_q;
  logic [1:0]       head_flags_q;
  logic [53:0]      head_data_q;
  logic [4:0]       head_age_q;
  logic             head_fresh_q;

  logic             head_free;
  logic             load_store;
  logic             load_push;
  logic             store_push;
  logic [55:0]      store_record;
  logic [55:0]      push_record;

  assign pop          = head_valid_q & cand_ready;
  assign head_free    = ~head_valid_q | pop;
  assign load_store   = head_free & (count_q != 3'd0);
  assign load_push    = head_free & (count_q == 3'd0) & push;
  assign store_push   = push & ~load_push;
  assign store_record = with_offset(store_data_q[read_q]);
  assign push_record  = with_offset(push_data);

  // storage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (load_store) begin
        read_q <= read_q + 3'd1;
      end
      if (store_push) begin
        write_q <= write_q + 3'd1;
      end
      count_q <= count_q + 3'(store_push) - 3'(load_store);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      store_age_q[i] <= age_step(store_age_q[i]);
    end
    if (push) begin
      store_data_q[write_q]   <= push_data;
      store_bucket_q[write_q] <= push_bucket;
      store_age_q[write_q]    <= age_step(push_age);
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_fresh_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= load_store | load_push;
      end
      if (load_store) begin
        head_fresh_q <= store_bucket_q[read_q];
      end else if (load_push) begin
        head_fresh_q <= push_bucket;
      end else begin
        head_fresh_q <= 1'b0;
      end
    end
  end

  // The last and found bits are reset so that cand_data carries no unknown
  // flags while cand_valid is low. The rest of the head needs no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_flags_q <= '0;
    end else if (load_store) begin
      head_flags_q <= store_record[55:54];
    end else if (load_push) begin
      head_flags_q <= push_record[55:54];
    end
  end

  always_ff @(posedge clk) begin
    if (load_store) begin
      head_data_q <= store_record[53:0];
      head_age_q  <= age_step(store_age_q[read_q]);
    end else if (load_push) begin
      head_data_q <= push_record[53:0];
      head_age_q  <= age_step(push_age);
    end
  end

  assign cand_valid    = head_valid_q;
  assign cand_data     = {8'b0, head_flags_q, head_data_q};
  assign latency_valid = head_fresh_q;
  assign latency       = head_age_q;

endmodule

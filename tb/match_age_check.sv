// Lookup latency: an age in the match finder reaches 30 only behind an older record that reads 31
module match_age_check (
  input  logic            clk,
  input  logic            rst,
  input  logic            mf_start,

  input  logic            lq_valid,
  input  logic            lq_bucket,
  input  logic [4:0]      lq_age,
  input  logic            cur_valid,
  input  logic            cur_bucket,
  input  logic [4:0]      cur_age,
  input  logic [3:0]      slot_record,
  input  logic [3:0]      slot_bucket,
  input  logic [3:0][4:0] slot_age,

  input  logic            verify_valid,
  input  logic            verify_bucket,
  input  logic [4:0]      verify_age,
  input  logic [7:0]      store_bucket,
  input  logic [7:0][4:0] store_age,
  input  logic [2:0]      store_read,
  input  logic [2:0]      store_count,

  input  logic            latency_valid,
  input  logic [4:0]      latency
);

  import lz4_bench_pkg::*;

  localparam logic [4:0] LATE = 5'd30;

  // bucket records aged 30 or more, in the match finder and waiting behind it
  logic late_here;
  logic late_behind;

  always_comb begin
    late_here = (lq_valid & lq_bucket & (lq_age >= LATE)) | (cur_valid & cur_bucket & (cur_age >= LATE));
    for (int s = 0; s < 4; s++) begin
      late_here |= slot_record[s] & slot_bucket[s] & (slot_age[s] >= LATE);
    end

    late_behind = verify_valid & verify_bucket & (verify_age >= LATE);
    for (int k = 0; k < 8; k++) begin
      if (3'(k) < store_count) begin
        late_behind |= store_bucket[store_read + 3'(k)] & (store_age[store_read + 3'(k)] >= LATE);
      end
    end
  end

  // largest latency presented in this run
  logic [4:0] presented_max;
  logic       saturated;

  always_ff @(posedge clk) begin
    if (rst || mf_start) begin
      presented_max <= '0;
    end else if (latency_valid && latency > presented_max) begin
      presented_max <= latency;
    end
  end

  assign saturated = (presented_max == 5'd31) | (latency_valid & (latency == 5'd31));

  // An age of 30 or more in the match finder must sit behind an older record
  // that will present 31, or come after one that has, so the stop at 31 there
  // never shows in LOOKUP_LATENCY.
  bit late_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (late_here && !late_seen) begin
        late_seen <= 1'b1;
        $display("%t: first match finder age of %0d or more", $realtime, LATE);
      end
      assert (!late_here || late_behind || saturated)
        else fail($sformatf("match finder age of %0d or more with no older record at 31", LATE));
    end
  end

endmodule

bind match_finder match_age_check u_age_check (
  .clk           (clk),
  .rst           (rst),
  .mf_start      (mf_start),
  .lq_valid      (lq_valid_q),
  .lq_bucket     (lq_q.bucket),
  .lq_age        (lq_q.age),
  .cur_valid     (cur_valid_q),
  .cur_bucket    (cur_q.bucket),
  .cur_age       (cur_q.age),
  .slot_record   ({s3_q.record, s2_q.record, s1_q.record, slot_q.record}),
  .slot_bucket   ({s3_q.bucket, s2_q.bucket, s1_q.bucket, slot_q.bucket}),
  .slot_age      ({s3_q.age, s2_q.age, s1_q.age, slot_q.age}),
  .verify_valid  (record_valid),
  .verify_bucket (record_bucket),
  .verify_age    (record_age),
  .store_bucket  (u_queue.store_bucket_q),
  .store_age     (u_queue.store_age_q),
  .store_read    (u_queue.read_q),
  .store_count   (u_queue.count_q),
  .latency_valid (latency_valid),
  .latency       (latency)
);

// Compressed-stream input: a two-beat buffer behind a registered cmp_tready.
// Beats are taken while a decode takes its packet and discarded while a drain
// runs, and a decode error starts a drain when the tlast beat has not been
// taken yet.
module token_input (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] cmp_tdata,
  input  logic [15:0]  cmp_tkeep,
  input  logic         cmp_tlast,
  input  logic         cmp_tvalid,
  output logic         cmp_tready,

  input  logic         dec_start,
  input  logic         drain_start,
  input  logic         stop,
  output logic         drain_busy,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_bytes,
  output logic         beat_last,
  input  logic         beat_pop
);

  logic              taking;
  logic              packet_taken;
  logic [1:0]        count;
  logic [1:0][127:0] slot_data;
  logic [1:0][15:0]  slot_keep;
  logic [1:0]        slot_last;
  logic              write_slot;
  logic              read_slot;

  logic       accepted;
  logic       push;
  logic       last_taken;
  logic       taking_next;
  logic       drain_next;
  logic [1:0] count_next;
  logic [1:0] kept;

  assign accepted   = cmp_tvalid & cmp_tready;
  assign push       = accepted & taking;
  assign last_taken = push & cmp_tlast;

  // packet and drain state
  always_comb begin
    taking_next = taking;
    if (dec_start) begin
      taking_next = 1'b1;
    end else if (last_taken | stop) begin
      taking_next = 1'b0;
    end
  end

  always_comb begin
    drain_next = drain_busy;
    if (drain_start) begin
      drain_next = 1'b1;
    end else if (stop & ~packet_taken & ~last_taken) begin
      drain_next = 1'b1;
    end else if (drain_busy & accepted & cmp_tlast) begin
      drain_next = 1'b0;
    end
  end

  // beat buffer
  assign kept = count - {1'b0, beat_pop};

  always_comb begin
    count_next = kept + {1'b0, push};
    if (dec_start | stop) begin
      count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taking       <= 1'b0;
      packet_taken <= 1'b0;
      drain_busy   <= 1'b0;
      cmp_tready   <= 1'b0;
      count        <= 2'd0;
    end else begin
      taking     <= taking_next;
      drain_busy <= drain_next;
      count      <= count_next;
      cmp_tready <= drain_next | (taking_next & (count_next != 2'd2));
      if (dec_start) begin
        packet_taken <= 1'b0;
      end else if (last_taken) begin
        packet_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | dec_start | stop) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ beat_pop;
    end
  end

  // The port is copied into the free slot in every cycle with cmp_tready high,
  // and only the pointer waits for cmp_tvalid, so the late port inputs reach
  // little more than flip-flop data pins.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (cmp_tready & (write_slot == 1'(k))) begin
        slot_data[k] <= cmp_tdata;
        slot_keep[k] <= cmp_tkeep;
        slot_last[k] <= cmp_tlast;
      end
    end
  end

  // head beat
  assign beat_valid = count != 2'd0;
  assign beat_data  = slot_data[read_slot];
  assign beat_last  = slot_last[read_slot];

  always_comb begin
    beat_bytes = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!slot_keep[read_slot][i]) begin
        beat_bytes = 5'(i);
      end
    end
  end

endmodule

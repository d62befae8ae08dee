// New-data intake: takes new_ beats into a 128-byte circular buffer indexed
// by window position, and discards beats during a new_ drain. The ready is a
// flip-flop, so it is only raised when two more beats of 16 bytes fit behind
// the bytes still needed (keep_pos up to fill_pos).
module match_new_buffer (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic [15:0]       start_pos,
  input  logic              drain_start,
  output logic              drain_busy,

  input  logic [127:0]      new_tdata,
  input  logic [15:0]       new_tkeep,
  input  logic              new_tlast,
  input  logic              new_tvalid,
  output logic              new_tready,

  input  logic [15:0]       keep_pos,
  output logic [15:0]       fill_pos,
  output logic [4:0]        fill_added,
  output logic              packet_done,
  output logic              any_bytes,
  output logic [4:0]        new_bytes,
  output logic [127:0][7:0] buffer
);

  logic              ready_q;
  logic              taking_q;
  logic              drain_q;
  logic              accept;
  logic              accept_last;

  logic              beat_valid_q;
  logic [15:0][7:0]  beat_data_q;
  logic [15:0]       beat_keep_q;
  logic              beat_last_q;

  logic [15:0]       fill_q;
  logic              done_q;
  logic              any_q;
  logic [4:0]        count_q;
  logic [127:0][7:0] buffer_q;

  assign accept      = new_tvalid & ready_q;
  assign accept_last = accept & new_tlast;

  // room check
  logic [15:0] used;
  logic [8:0]  reserve_idle;
  logic [8:0]  reserve_busy;
  logic        room_idle;
  logic        room_busy;
  logic        taking_next;
  logic        drain_next;

  assign used         = fill_q - keep_pos;
  assign reserve_idle = used[8:0] + (beat_valid_q ? 9'd32 : 9'd16);
  assign reserve_busy = reserve_idle + 9'd16;
  assign room_idle    = (used[15:9] == '0) & (reserve_idle <= 9'd128);
  assign room_busy    = (used[15:9] == '0) & (reserve_busy <= 9'd128);
  assign taking_next  = taking_q & ~accept_last;
  assign drain_next   = drain_start | (drain_q & ~accept_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q  <= 1'b0;
      taking_q <= 1'b0;
      drain_q  <= 1'b0;
    end else begin
      drain_q  <= drain_next;
      taking_q <= start | taking_next;
      if (start) begin
        ready_q <= 1'b0;
      end else if (drain_next) begin
        ready_q <= 1'b1;
      end else begin
        ready_q <= taking_next & (accept ? room_busy : room_idle);
      end
    end
  end

  assign new_tready = ready_q;
  assign drain_busy = drain_q;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept & taking_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data_q <= new_tdata;
      beat_keep_q <= new_tkeep;
      beat_last_q <= new_tlast;
    end
  end

  // byte count from the leading ones of tkeep
  logic [15:0] byte_mask;
  logic [4:0]  byte_count;

  always_comb begin
    logic kept;
    kept = 1'b1;
    for (int i = 0; i < 16; i++) begin
      kept         = kept & beat_keep_q[i];
      byte_mask[i] = kept;
    end
    byte_count = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!byte_mask[i]) begin
        byte_count = 5'(i);
      end
    end
  end

  // Rotate the beat by the fill position within 16 bytes. Byte b of every
  // 16-byte granule then takes rotated byte b % 16, and only the enables
  // depend on which granules the beat covers.
  logic [31:0][7:0] doubled;
  logic [31:0][7:0] rotated_wide;
  logic [15:0][7:0] rotated;
  logic [31:0]      placed_mask;
  logic [2:0]       low_granule;
  logic [2:0]       high_granule;

  assign doubled      = {beat_data_q, beat_data_q};
  assign rotated_wide = doubled << {fill_q[3:0], 3'b000};
  assign rotated      = rotated_wide[31:16];
  assign placed_mask  = {16'b0, byte_mask} << fill_q[3:0];
  assign low_granule  = fill_q[6:4];
  assign high_granule = fill_q[6:4] + 3'd1;

  always_ff @(posedge clk) begin
    if (beat_valid_q) begin
      for (int b = 0; b < 128; b++) begin
        if (((3'(b / 16) == low_granule) && placed_mask[b % 16])
            || ((3'(b / 16) == high_granule) && placed_mask[16 + b % 16])) begin
          buffer_q[b] <= rotated[b % 16];
        end
      end
    end
  end

  // fill position and packet end
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q  <= 1'b0;
      any_q   <= 1'b0;
      count_q <= '0;
    end else begin
      count_q <= beat_valid_q ? byte_count : 5'd0;
      if (start) begin
        done_q <= 1'b0;
        any_q  <= 1'b0;
      end else if (beat_valid_q) begin
        done_q <= done_q | beat_last_q;
        any_q  <= any_q | (byte_count != 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_q <= start_pos;
    end else if (beat_valid_q) begin
      fill_q <= fill_q + 16'(byte_count);
    end
  end

  assign fill_pos    = fill_q;
  assign fill_added  = beat_valid_q ? byte_count : 5'd0;
  assign packet_done = done_q;
  assign any_bytes   = any_q;
  assign new_bytes   = count_q;
  assign buffer      = buffer_q;

endmodule

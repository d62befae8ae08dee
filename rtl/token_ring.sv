// 64-byte ring of compressed bytes, filled from the input buffer one beat a
// cycle. Byte positions are absolute modulo 64, so the scan and its
// per-position predecode never move data. At most 63 bytes are held, so head
// and tail alone tell how many.
module token_ring (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             enable,

  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic [4:0]       beat_bytes,
  input  logic             beat_last,
  output logic             beat_pop,

  input  logic [5:0]       head,
  output logic [63:0][7:0] ring,
  output logic [5:0]       tail,
  output logic [5:0]       fill_after,
  output logic             ended
);

  logic [5:0]       fill;
  logic             write;
  logic [15:0][7:0] beat;
  logic [15:0][7:0] rotated;
  logic [15:0]      keep_mask;
  logic [15:0]      lane_mask;
  logic [63:0]      byte_write;

  assign fill     = tail - head;
  // write while 16 bytes are free, so the decision does not wait for the beat's byte count
  assign write    = enable & beat_valid & ~ended & (fill <= 6'd47);
  assign beat_pop = write;

  assign fill_after = write ? fill + 6'(beat_bytes) : fill;

  // align the beat to the tail
  assign beat = beat_data;

  token_rotate #(
    .INPUTS  (16),
    .OUTPUTS (16),
    .BITS    (4)
  ) u_align (
    .data_in  (beat),
    .amount   (4'd0 - tail[3:0]),
    .data_out (rotated)
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      keep_mask[k] = 5'(k) < beat_bytes;
    end
  end

  assign lane_mask = 16'(({keep_mask, keep_mask} << tail[3:0]) >> 16);

  // a lane below the tail's lane belongs to the next 16-byte group
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic       wrapped;
      logic [1:0] group;
      wrapped       = 4'(j) < tail[3:0];
      group         = tail[5:4] + {1'b0, wrapped};
      byte_write[j] = write & lane_mask[j % 16] & (2'(j / 16) == group);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      if (byte_write[j]) begin
        ring[j] <= rotated[j % 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      tail  <= 6'd0;
      ended <= 1'b0;
    end else if (write) begin
      tail  <= tail + {1'b0, beat_bytes};
      ended <= beat_last;
    end
  end

endmodule

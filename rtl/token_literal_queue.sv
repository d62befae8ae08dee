// Literal byte queue of 256 bytes with the 32 oldest bytes in flip-flops.
// Bytes written in one cycle are counted in lit_count from the second cycle
// after, because lit_data is taken from the storage as it stood in the cycle
// before. The next head is read at the read pointer plus the pop, so lit_pop
// should come from a flip-flop or shallow logic.
module token_literal_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic [5:0]       write_bytes,
  input  logic [31:0][7:0] write_data,
  input  logic [5:0]       commit_bytes,

  input  logic [5:0]       lit_pop,
  output logic [255:0]     lit_data,
  output logic [7:0]       lit_count,
  output logic [7:0]       stored
);

  logic [255:0][7:0] storage;
  logic [7:0]        write_pointer;
  logic [7:0]        read_pointer;
  logic [5:0]        last_commit;

  // write at the write pointer
  logic [31:0][7:0] rotated;
  logic [31:0]      keep_mask;
  logic [31:0]      lane_mask;
  logic [255:0]     byte_write;

  token_rotate #(
    .INPUTS  (32),
    .OUTPUTS (32),
    .BITS    (5)
  ) u_align (
    .data_in  (write_data),
    .amount   (5'd0 - write_pointer[4:0]),
    .data_out (rotated)
  );

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      keep_mask[k] = 6'(k) < write_bytes;
    end
  end

  assign lane_mask = 32'(({keep_mask, keep_mask} << write_pointer[4:0]) >> 32);

  always_comb begin
    for (int m = 0; m < 256; m++) begin
      logic       wrapped;
      logic [2:0] group;
      wrapped       = 5'(m) < write_pointer[4:0];
      group         = write_pointer[7:5] + {2'd0, wrapped};
      byte_write[m] = lane_mask[m % 32] & (3'(m / 32) == group);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 256; m++) begin
      if (byte_write[m]) begin
        storage[m] <= rotated[m % 32];
      end
    end
  end

  // Each lane takes the byte after the pop from the row that holds it, and a
  // rotation puts the lanes in stream order.
  logic [7:0]       read_next;
  logic [31:0][7:0] lane_byte;
  logic [31:0][7:0] front_next;

  assign read_next = read_pointer + {2'd0, lit_pop};

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [2:0] row;
      row          = read_next[7:5] + {2'd0, 5'(k) < read_next[4:0]};
      lane_byte[k] = storage[32 * int'(row) + k];
    end
  end

  token_rotate #(
    .INPUTS  (32),
    .OUTPUTS (32),
    .BITS    (5)
  ) u_front (
    .data_in  (lane_byte),
    .amount   (read_next[4:0]),
    .data_out (front_next)
  );

  always_ff @(posedge clk) begin
    lit_data <= front_next;
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      last_commit   <= 6'd0;
      lit_count     <= 8'd0;
      stored        <= 8'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, commit_bytes};
      read_pointer  <= read_next;
      last_commit   <= commit_bytes;
      lit_count     <= lit_count - {2'd0, lit_pop} + {2'd0, last_commit};
      stored        <= stored - {2'd0, lit_pop} + {2'd0, commit_bytes};
    end
  end

endmodule

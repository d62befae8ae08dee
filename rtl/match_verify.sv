// Way verification: aligns the candidate's row pair and the new bytes at p
// and compares them, then counts the leading equal bytes. Each byte's
// compare is registered as two nibble results, so the byte AND, the cap
// mask and the count share the second stage.
module match_verify (
  input  logic              clk,
  input  logic              rst,

  input  logic              slot_record,
  input  logic              slot_found,
  input  logic              slot_last,
  input  logic              slot_bucket,
  input  logic [15:0]       slot_pos,
  input  logic [15:0]       slot_cand,
  input  logic [5:0]        slot_cap,
  input  logic [4:0]        slot_age,
  input  logic [63:0][7:0]  row_pair,
  input  logic [127:0][7:0] buffer,

  output logic              record_valid,
  output logic [39:0]       record_data,
  output logic              record_bucket,
  output logic [4:0]        record_age
);

  // alignment
  logic [63:0][7:0] new_rows;
  logic [63:0][7:0] cand_shifted;
  logic [63:0][7:0] new_shifted;
  logic [1:0]       low_row;
  logic [1:0]       high_row;
  logic [63:0]      nibble_equal;

  assign low_row  = slot_pos[6:5];
  assign high_row = slot_pos[6:5] + 2'd1;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      new_rows[b]      = buffer[{low_row, 5'(b)}];
      new_rows[32 + b] = buffer[{high_row, 5'(b)}];
    end
  end

  assign cand_shifted = row_pair >> {slot_cand[4:0], 3'b000};
  assign new_shifted  = new_rows >> {slot_pos[4:0], 3'b000};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      nibble_equal[2*j]     = (cand_shifted[j][3:0] == new_shifted[j][3:0]);
      nibble_equal[2*j + 1] = (cand_shifted[j][7:4] == new_shifted[j][7:4]);
    end
  end

  logic        valid_q;
  logic        found_q;
  logic        last_q;
  logic        bucket_q;
  logic [15:0] pos_q;
  logic [15:0] cand_q;
  logic [4:0]  age_q;
  logic [5:0]  cap_q;
  logic [63:0] nibble_equal_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= slot_record;
    end
  end

  always_ff @(posedge clk) begin
    found_q  <= slot_found;
    last_q   <= slot_last;
    bucket_q <= slot_bucket;
    pos_q    <= slot_pos;
    cand_q   <= slot_cand;
    age_q    <= (slot_age == 5'd31) ? slot_age : slot_age + 5'd1;
    cap_q          <= slot_cap;
    nibble_equal_q <= nibble_equal;
  end

  // leading equal bytes, limited to the bytes left in the packet
  logic [31:0] equal;
  logic [5:0]  length;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      equal[j] = nibble_equal_q[2*j] & nibble_equal_q[2*j + 1] & (6'(j) < cap_q);
    end
    length = 6'd32;
    for (int j = 31; j >= 0; j--) begin
      if (!equal[j]) begin
        length = 6'(j);
      end
    end
  end

  assign record_valid  = valid_q;
  assign record_bucket = bucket_q;
  assign record_age    = age_q;
  assign record_data   = {last_q,
                          found_q,
                          found_q ? length : 6'd0,
                          cand_q,
                          pos_q};

endmodule

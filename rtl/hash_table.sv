// Hash table of 256 four-way buckets in two banks, split by bucket bit 0.
// An insert updates the bucket's valid bits and round-robin pointer in the
// cycle it is presented and is written into its bank one cycle later. A lookup
// reads the valid bits and the bank line in the cycle it is taken, and is held
// off while an insert to its bucket is presented or waiting to be written.
module hash_table (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_mode,
  input  logic              ht_clear,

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

  localparam int BANKS = 2;
  localparam int LINES = 128;
  localparam int WAYS  = 4;

  // way state per bucket
  logic [BANKS-1:0][LINES-1:0][WAYS-1:0] way_valid;
  logic [BANKS-1:0][LINES-1:0][1:0]      way_pointer;

  logic [BANKS-1:0]      insert_take;
  logic [BANKS-1:0][6:0] insert_line;
  logic [BANKS-1:0][1:0] insert_way;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_take[bank] = ins_valid[bank] & ~ht_clear;
      insert_line[bank] = ins_bucket[bank][7:1];
      insert_way[bank]  = way_pointer[bank][insert_line[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ht_clear) begin
      way_valid   <= '0;
      way_pointer <= '0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (insert_take[bank]) begin
          way_valid[bank][insert_line[bank]][insert_way[bank]] <= 1'b1;
          way_pointer[bank][insert_line[bank]] <= insert_way[bank] + 2'd1;
        end
      end
    end
  end

  // bank writes, one cycle after the insert
  logic [BANKS-1:0]       write_valid;
  logic [BANKS-1:0][6:0]  write_line;
  logic [BANKS-1:0][1:0]  write_way;
  logic [BANKS-1:0][15:0] write_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end
    else begin
      write_valid <= insert_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (insert_take[bank]) begin
        write_line[bank] <= insert_line[bank];
        write_way[bank]  <= insert_way[bank];
        write_pos[bank]  <= ins_pos[bank];
      end
    end
  end

  // lookup hold
  logic [BANKS-1:0] bucket_busy;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bucket_busy[bank] = (ins_valid[bank] && ins_bucket[bank] == lk_bucket)
                        || (write_valid[bank] && {write_line[bank], bank[0]} == lk_bucket);
    end
  end

  assign lk_ready = ~|bucket_busy;

  logic lookup_take;

  assign lookup_take = lk_valid & lk_ready;

  // banks
  logic [BANKS-1:0][63:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        read_enable;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign read_enable = lookup_take && lk_bucket[0] == bank[0];
    assign write_data  = {WAYS{write_pos[bank]}};
    assign write_mask  = 64'hFFFF << (16 * write_way[bank]);

    hash_bank u_bank (
      .clk       (clk),
      .scan_mode (scan_mode),
      .rd_en     (read_enable),
      .rd_line   (lk_bucket[7:1]),
      .rd_data   (read_data[bank]),
      .wr_en     (write_valid[bank]),
      .wr_line   (write_line[bank]),
      .wr_data   (write_data),
      .wr_mask   (write_mask)
    );
  end

  // lookup stage 1, bank read in flight
  logic            read_pending;
  logic            read_bank;
  logic [WAYS-1:0] read_way_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      read_bank      <= lk_bucket[0];
      read_way_valid <= way_valid[lk_bucket[0]][lk_bucket[7:1]];
    end
  end

  // lookup stage 2, result
  // Positions of empty ways are forced to 0 so that no stale or unknown SRAM
  // data leaves the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_result_valid <= 1'b0;
    end
    else begin
      lk_result_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      lk_result_way_valid <= read_way_valid;
      for (int way = 0; way < WAYS; way++) begin
        lk_result_pos[way] <= read_way_valid[way] ? read_data[read_bank][16 * way +: 16] : 16'd0;
      end
    end
  end

  // insert slot k serves bank k only
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ins_valid[0] || !ins_bucket[0][0]);
      assert (!ins_valid[1] || ins_bucket[1][0]);
    end
  end

endmodule

// The 64 KB history window: eight banks of 32-byte rows, two row-pair read
// ports and one row write port. A row pair always takes one even and one odd
// bank, so each port reads through a 4:1 mux per bank group and the two rows
// are put in port order before the read registers. Read data is registered
// here, two cycles after the request, and held by a clock gate otherwise.
module history_window (
  input  logic              clk,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic [1:0]        rd_en,
  input  logic [1:0][10:0]  rd_row,
  output logic [1:0][511:0] rd_data,

  input  logic              wr_en,
  input  logic [10:0]       wr_row,
  input  logic [255:0]      wr_data
);

  // rows of each read port by bank group
  logic [1:0][10:0] even_row;
  logic [1:0][10:0] odd_row;

  for (genvar port = 0; port < 2; port++) begin : g_port_rows
    logic [10:0] next_row;

    assign next_row       = rd_row[port] + 11'd1;
    assign even_row[port] = rd_row[port][0] ? next_row : rd_row[port];
    assign odd_row[port]  = rd_row[port][0] ? rd_row[port] : next_row;
  end

  // bank requests
  logic [7:0]      write_hit;
  logic [1:0][7:0] read_hit;

  for (genvar bank = 0; bank < 8; bank++) begin : g_hits
    localparam logic [1:0] GROUP_INDEX = 2'(bank >> 1);

    assign write_hit[bank] = wr_en && (wr_row[2:0] == 3'(bank));

    for (genvar port = 0; port < 2; port++) begin : g_port
      if (bank % 2 == 0) begin : g_even
        assign read_hit[port][bank] = rd_en[port] && (even_row[port][2:1] == GROUP_INDEX);
      end
      else begin : g_odd
        assign read_hit[port][bank] = rd_en[port] && (odd_row[port][2:1] == GROUP_INDEX);
      end
    end
  end

  // banks
  logic [7:0][255:0] bank_rdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       bank_enable;
    logic [7:0] bank_line;

    assign bank_enable = write_hit[bank] | read_hit[0][bank] | read_hit[1][bank];

    always_comb begin
      if (write_hit[bank]) begin
        bank_line = wr_row[10:3];
      end
      else if (read_hit[0][bank]) begin
        bank_line = (bank % 2 == 0) ? even_row[0][10:3] : odd_row[0][10:3];
      end
      else begin
        bank_line = (bank % 2 == 0) ? even_row[1][10:3] : odd_row[1][10:3];
      end
    end

    window_bank u_bank (
      .clk       (clk),
      .scan_mode (scan_mode),
      .en        (bank_enable),
      .write     (write_hit[bank]),
      .line      (bank_line),
      .wdata     (wr_data),
      .rdata     (bank_rdata[bank])
    );
  end

  // group selects for the cycle the macros answer
  logic [1:0]      read_pending;
  logic [1:0][1:0] even_index;
  logic [1:0][1:0] odd_index;
  logic [1:0]      odd_first;

  always_ff @(posedge clk) begin
    read_pending <= rd_en;
    for (int port = 0; port < 2; port++) begin
      even_index[port] <= even_row[port][2:1];
      odd_index[port]  <= odd_row[port][2:1];
      odd_first[port]  <= rd_row[port][0];
    end
  end

  // group muxes, port order and read registers
  for (genvar port = 0; port < 2; port++) begin : g_read
    logic [255:0] even_data;
    logic [255:0] odd_data;
    logic         read_clock;

    assign even_data = bank_rdata[{even_index[port], 1'b0}];
    assign odd_data  = bank_rdata[{odd_index[port], 1'b1}];

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[port]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    logic [511:0] read_data;

    always_ff @(posedge read_clock) begin
      if (odd_first[port]) begin
        read_data <= {even_data, odd_data};
      end
      else begin
        read_data <= {odd_data, even_data};
      end
    end

    assign rd_data[port] = read_data;
  end

  // one access per bank and cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      assert (!(write_hit[bank] && read_hit[0][bank]) && !(write_hit[bank] && read_hit[1][bank])
              && !(read_hit[0][bank] && read_hit[1][bank]))
        else $error("history_window: bank %0d used by two ports in one cycle", bank);
    end
  end

endmodule

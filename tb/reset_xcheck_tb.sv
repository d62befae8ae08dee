// Four-state check that the control outputs are known once the resets have acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime SETTLED      = 45.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  logic         cmp_tready;
  logic         new_tready;
  logic [63:0]  cand_data;
  logic         cand_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  lz4_append_engine dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .cmp_tdata   ('0),
    .cmp_tkeep   ('0),
    .cmp_tlast   (1'b0),
    .cmp_tvalid  (1'b0),
    .cmp_tready  (cmp_tready),
    .new_tdata   ('0),
    .new_tkeep   ('0),
    .new_tlast   (1'b0),
    .new_tvalid  (1'b0),
    .new_tready  (new_tready),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_ready  (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  int unknowns = 0;

  always @(posedge core_clk) begin
    if ($realtime > SETTLED) begin
      if ($isunknown({cmp_tready, new_tready, cand_valid, cand_data[55:54]})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("unknown core control output at %0.3f ns: cmp_tready %b new_tready %b cand_valid %b last %b found %b",
                 $realtime, cmp_tready, new_tready, cand_valid, cand_data[55], cand_data[54]);
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if ($realtime > SETTLED) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $error("unknown APB output at %0.3f ns: pready %b pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // reads of the ID and STATUS registers once both resets are released
  task automatic read(input logic [11:0] address);
    int waits;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 50);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #100.0;
    read(12'h000);
    read(12'h00C);
    #200.0;
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

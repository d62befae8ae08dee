// Core half of the register crossing.
// The request is synchronized and, on its rise, the held fields are taken into
// core flops and presented for one reg_req cycle. The read data is registered
// with the acknowledge and stays put until the request falls and the
// acknowledge drops.
module apb_bridge (
  input  logic         clk,
  input  logic         rst,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [9:0]   xfer_addr,
  input  logic [31:0]  xfer_wdata,
  input  logic [3:0]   xfer_strb,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,

  output logic         reg_req,
  output logic         reg_write,
  output logic [9:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  output logic [3:0]   reg_strb,
  input  logic [31:0]  reg_rdata
);

  logic  request_seen;
  logic  request_new;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request_seen)
  );

  assign request_new = request_seen & ~xfer_ack & ~reg_req;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_req  <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      reg_req <= request_new;

      if (reg_req) begin
        xfer_ack <= 1'b1;
      end else if (!request_seen) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // The fields have been stable since before the request was seen, so they
  // are taken here without synchronizers.
  always_ff @(posedge clk) begin
    if (request_new) begin
      reg_write <= xfer_write;
      reg_addr  <= xfer_addr;
      reg_wdata <= xfer_wdata;
      reg_strb  <= xfer_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      xfer_rdata <= reg_rdata;
    end
  end

endmodule

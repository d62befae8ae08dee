// APB slave with the APB-domain registers and the APB half of the crossing.
// ID and SCRATCH answer with no wait state. Every other address goes to the
// core as a four-phase request: the fields are held while xfer_req is high,
// the synchronized acknowledge ends the transfer, and the next request waits
// until the acknowledge is seen low again. While the core is seen in reset,
// core accesses end at once with PSLVERR and a waiting request is withdrawn.
module apb_slave (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         xfer_req,
  output logic         xfer_write,
  output logic [9:0]   xfer_addr,
  output logic [31:0]  xfer_wdata,
  output logic [3:0]   xfer_strb,
  input  logic         xfer_ack,
  input  logic [31:0]  xfer_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C5A_4101;

  // synchronizers
  logic        ack_seen;
  logic        core_in_reset;

  sync_cell u_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (~core_rst_n),
    .q   (core_in_reset)
  );

  // access decode
  logic        respond;
  logic        respond_error;
  logic        open_access;
  logic        local_access;
  logic        scratch_access;
  logic        launch;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  // A transfer is open from its setup cycle until the cycle it completes in.
  // While a request is out, the open transfer is the one it carries.
  assign open_access    = psel & ~respond & ~xfer_req;
  assign local_access   = paddr[11:3] == '0;
  assign scratch_access = paddr[2];
  assign launch         = open_access & ~local_access & ~core_in_reset & ~ack_seen;
  assign local_rdata    = scratch_access ? scratch : ID_VALUE;

  always_ff @(posedge clk) begin
    if (rst) begin
      respond       <= 1'b0;
      respond_error <= 1'b0;
      prdata        <= '0;
      xfer_req      <= 1'b0;
      scratch       <= '0;
    end else begin
      respond       <= 1'b0;
      respond_error <= 1'b0;

      if (xfer_req) begin
        if (core_in_reset) begin
          xfer_req      <= 1'b0;
          respond       <= 1'b1;
          respond_error <= 1'b1;
          prdata        <= '0;
        end else if (ack_seen) begin
          xfer_req <= 1'b0;
          respond  <= 1'b1;
          prdata   <= xfer_rdata;
        end
      end else if (open_access) begin
        if (local_access) begin
          respond <= 1'b1;
          prdata  <= pwrite ? '0 : local_rdata;
        end else if (core_in_reset) begin
          respond       <= 1'b1;
          respond_error <= 1'b1;
          prdata        <= '0;
        end else if (!ack_seen) begin
          xfer_req <= 1'b1;
        end
      end

      // scratch write, per byte
      if (open_access && local_access && scratch_access && pwrite) begin
        for (int i = 0; i < 4; i++) begin
          if (pstrb[i]) begin
            scratch[8*i +: 8] <= pwdata[8*i +: 8];
          end
        end
      end
    end
  end

  // request fields, held while the request is high
  always_ff @(posedge clk) begin
    if (launch) begin
      xfer_write <= pwrite;
      xfer_addr  <= paddr[11:2];
      xfer_wdata <= pwdata;
      xfer_strb  <= pstrb;
    end
  end

  // The response flops are cleared by the reset one cycle late, so the
  // synchronized reset itself holds PREADY low.
  assign pready  = respond & ~rst;
  assign pslverr = respond_error & pready;

endmodule

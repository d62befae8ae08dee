// AXI4-Stream source that plays beats from a vector file
module axis_source #(
  parameter int    DEPTH = 16384,
  parameter string NAME  = "stream"
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  import lz4_bench_pkg::*;

  // beat: data 127:0, keep 143:128, last 144, idle cycles before it 159:148
  logic [159:0] beats [DEPTH];

  int count = 0;
  int index = 0;
  int gap_left = 0;
  int accepted = 0;
  int packets = 0;
  bit hold = 1'b0;

  // requests from the bench, each taken once by the clocked process
  int credit_granted = 0;
  int credit_used = 0;
  int seek_request = 0;
  int seek_done = 0;
  int seek_index = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic void load(string path, int beat_count);
    $readmemh(path, beats);
    count = beat_count;
    index = 0;
    gap_left = (count > 0) ? int'(beats[0][159:148]) : 0;
  endfunction

  function automatic void seek(int target);
    seek_index = target;
    seek_request++;
  endfunction

  function automatic void grant(int packets_granted);
    credit_granted += packets_granted;
  endfunction

  // Outputs are undefined for the first cycles of a reset, before it has
  // passed the synchronizer, so a beat taken while rst_n is low is offered again.
  always @(posedge clk) begin
    if (tvalid && tready && rst_n) begin
      accepted++;
      if (credit_used >= credit_granted) begin
        fail($sformatf("%s beat %0d accepted with no run or drain for it", NAME, index));
      end
      if (tlast) begin
        packets++;
        credit_used++;
      end
      index++;
      if (index < count) begin
        gap_left = int'(beats[index][159:148]);
      end
      tvalid <= 1'b0;
    end

    // a restart of the channel withdraws the beat, which only a reset allows
    if (seek_done != seek_request) begin
      seek_done = seek_request;
      index = seek_index;
      credit_used = credit_granted;
      gap_left = (index < count) ? int'(beats[index][159:148]) : 0;
      tvalid <= 1'b0;
    end else if (!tvalid || (tready && rst_n)) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (!hold && index < count) begin
        tdata  <= beats[index][127:0];
        tkeep  <= beats[index][143:128];
        tlast  <= beats[index][144];
        tvalid <= 1'b1;
      end
    end
  end

endmodule

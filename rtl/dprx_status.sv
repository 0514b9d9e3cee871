module dprx_status (
  input  logic       clk,
  input  logic       rst,
  input  logic       locked,
  input  logic [3:0] lane_aligned,
  input  logic       rate_uhbr,
  output logic       status_lock,
  output logic [3:0] status_aligned,
  output logic       status_uhbr
);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_lock <= 1'b0;
      status_aligned <= 4'd0;
      status_uhbr <= 1'b0;
    end else begin
      status_lock <= locked;
      status_aligned <= lane_aligned;
      status_uhbr <= rate_uhbr;
    end
  end

endmodule

module dprx_link_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hold_request,
  input  logic config_restart,
  input  logic uhbr_on,
  output logic hold_ack,
  output logic datapath_rst,
  output logic pipeline_rst,
  output logic rate_uhbr
);

  localparam int RELEASE_CYCLES = 4;

  logic [1:0] release_count;

  // hold from the apb domain. clk_link is stopped during a link reset, so the
  // synchronizer clears without a clock and the apb side never reads an
  // unknown acknowledge.
  dprx_sync_clear u_hold_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (hold_request),
    .q       (hold_ack)
  );

  // datapath reset
  always_ff @(posedge clk) begin
    if (!rst_n || hold_ack || config_restart) begin
      datapath_rst <= 1'b1;
      release_count <= 2'(RELEASE_CYCLES - 1);
    end else if (release_count != 2'd0) begin
      release_count <= release_count - 2'd1;
    end else begin
      datapath_rst <= 1'b0;
    end
  end

  // clk_link stops while link_rst_n is low, so datapath_rst is still low at
  // the first edge after the release. The datapath takes the link reset
  // itself as well, so that this edge cannot evaluate the words left in the
  // pipeline from before the reset.
  assign pipeline_rst = datapath_rst || !rst_n;

  // uhbr_on comes from the uhbr leg without a synchronizer. In uhbr mode it
  // is launched by the clock that clk_link carries, and in hbr mode it is
  // static, so the flop never samples it while it moves.
  always_ff @(posedge clk) begin
    rate_uhbr <= uhbr_on;
  end

endmodule

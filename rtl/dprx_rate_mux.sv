module dprx_rate_mux (
  input  logic clk_uhbr,
  input  logic clk_hbr,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic link_rst_n,
  input  logic select_uhbr,
  output logic clk_rate,
  output logic uhbr_on,
  output logic hbr_on
);

  // uhbr leg
  logic uhbr_control_clk;
  logic uhbr_rst_n;
  logic uhbr_sees_select;
  logic uhbr_sees_hbr;
  logic uhbr_gated;

  dprx_clock_select u_uhbr_test_mux (
    .clk_in    (clk_uhbr),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (uhbr_control_clk)
  );

  dprx_reset_sync u_uhbr_reset (
    .clk        (uhbr_control_clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (uhbr_rst_n)
  );

  dprx_sync u_uhbr_select_sync (
    .clk (uhbr_control_clk),
    .d   (select_uhbr),
    .q   (uhbr_sees_select)
  );

  dprx_sync u_uhbr_other_sync (
    .clk (uhbr_control_clk),
    .d   (hbr_on),
    .q   (uhbr_sees_hbr)
  );

  // The enable clears asynchronously, so link_rst_n closes the leg even
  // when its word clock has stopped. It is not a scan flop for that reason.
  always_ff @(posedge uhbr_control_clk or negedge uhbr_rst_n) begin
    if (!uhbr_rst_n) begin
      uhbr_on <= 1'b0;
    end else if (!uhbr_sees_select) begin
      uhbr_on <= 1'b0;
    end else if (!uhbr_sees_hbr) begin
      uhbr_on <= 1'b1;
    end
  end

  dprx_clock_gate u_uhbr_gate (
    .clk_in      (clk_uhbr),
    .enable      (uhbr_on),
    .test_enable (1'b0),
    .clk_out     (uhbr_gated)
  );

  // hbr leg
  logic hbr_control_clk;
  logic hbr_rst_n;
  logic hbr_sees_select;
  logic hbr_sees_uhbr;
  logic hbr_gated;

  dprx_clock_select u_hbr_test_mux (
    .clk_in    (clk_hbr),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hbr_control_clk)
  );

  dprx_reset_sync u_hbr_reset (
    .clk        (hbr_control_clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (hbr_rst_n)
  );

  dprx_sync u_hbr_select_sync (
    .clk (hbr_control_clk),
    .d   (select_uhbr),
    .q   (hbr_sees_select)
  );

  dprx_sync u_hbr_other_sync (
    .clk (hbr_control_clk),
    .d   (uhbr_on),
    .q   (hbr_sees_uhbr)
  );

  always_ff @(posedge hbr_control_clk or negedge hbr_rst_n) begin
    if (!hbr_rst_n) begin
      hbr_on <= 1'b0;
    end else if (hbr_sees_select) begin
      hbr_on <= 1'b0;
    end else if (!hbr_sees_uhbr) begin
      hbr_on <= 1'b1;
    end
  end

  dprx_clock_gate u_hbr_gate (
    .clk_in      (clk_hbr),
    .enable      (hbr_on),
    .test_enable (1'b0),
    .clk_out     (hbr_gated)
  );

  // leg merge
  dprx_clock_or u_merge (
    .clk_a   (uhbr_gated),
    .clk_b   (hbr_gated),
    .clk_out (clk_rate)
  );

endmodule

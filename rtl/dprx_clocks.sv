module dprx_clocks (
  input  logic clk_uhbr,
  input  logic clk_hbr,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic link_rst_n,
  input  logic presetn,
  input  logic select_uhbr,
  output logic clk_link,
  output logic clk_apb,
  output logic link_rst_n_sync,
  output logic apb_rst_n_sync,
  output logic uhbr_on,
  output logic hbr_on
);

  // link clock
  logic clk_rate;

  dprx_rate_mux u_rate_mux (
    .clk_uhbr    (clk_uhbr),
    .clk_hbr     (clk_hbr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .link_rst_n  (link_rst_n),
    .select_uhbr (select_uhbr),
    .clk_rate    (clk_rate),
    .uhbr_on     (uhbr_on),
    .hbr_on      (hbr_on)
  );

  dprx_clock_select u_link_mux (
    .clk_in    (clk_rate),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_link)
  );

  // Clocked by the mux output, this synchronizer sees no edge until a leg
  // opens, so every link flop is clocked while its reset is asserted.
  dprx_reset_sync u_link_reset_sync (
    .clk        (clk_link),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_rst_n_sync)
  );

  // apb clock
  dprx_clock_select u_apb_mux (
    .clk_in    (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  dprx_reset_sync u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

endmodule

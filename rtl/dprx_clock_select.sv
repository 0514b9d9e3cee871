module dprx_clock_select (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_SL u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk_in),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

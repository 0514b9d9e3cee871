module dprx_rs_syndromes (
  input  logic            clk,
  input  logic            rst,
  input  logic            frame_start,
  input  logic            enable,
  input  logic [9:0]      symbol,
  output logic [3:0][9:0] syndrome
);

  logic [3:0][9:0] sum;
  logic [3:0][9:0] scaled;

  // horner step, s_i * alpha^i
  assign scaled[0] = sum[0];

  for (genvar i = 1; i < 4; i++) begin : gen_scale
    dprx_gf_constant_multiplier #(
      .EXPONENT (i)
    ) u_scale (
      .value   (sum[i]),
      .product (scaled[i])
    );
  end

  // The sums start from the reset, so that a codeword's first symbol never meets
  // an unknown sum in a gate-level simulation (the first sum is not published).
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        sum[i] <= 10'h000;
      end else if (frame_start) begin
        sum[i] <= enable ? symbol : 10'h000;
      end else if (enable) begin
        sum[i] <= scaled[i] ^ symbol;
      end
    end
  end

  // codeword end
  always_ff @(posedge clk) begin
    if (frame_start) begin
      syndrome <= sum;
    end
  end

endmodule

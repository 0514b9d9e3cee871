module dprx_rs_encoder
  import dprx_pkg::*;
#(
  parameter logic [9:0] UHBR_CONTROL_CHANGE = 10'h000,
  parameter logic [9:0] HBR_CONTROL_CHANGE = 10'h000
) (
  input  logic       clk,
  input  logic       rate_uhbr,
  input  logic       restart,
  input  logic       absorb,
  input  logic       flush,
  input  logic       amend,
  input  logic [9:0] symbol,
  output logic [9:0] parity
);

  // remainders are flat vectors with the coefficient of x^i at bit 10i, for icarus
  typedef logic [9:0] element_t;
  typedef logic [39:0] remainder_t;

  // x^10 = x^3 + 1
  function automatic element_t times_alpha(element_t value);
    return {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
  endfunction

  function automatic element_t multiply(element_t a, element_t b);
    element_t product;
    element_t term;
    product = '0;
    term = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = times_alpha(term);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), leading one implied
  function automatic remainder_t generator();
    logic [49:0] poly;
    element_t root;
    poly = 50'h1;
    root = 10'h001;
    for (int r = 0; r < 4; r++) begin
      for (int i = 4; i > 0; i--) begin
        poly[10 * i +: 10] = poly[10 * (i - 1) +: 10] ^ multiply(poly[10 * i +: 10], root);
      end
      poly[9:0] = multiply(poly[9:0], root);
      root = times_alpha(root);
    end
    return poly[39:0];
  endfunction

  localparam remainder_t G = generator();

  // change * x^exponent mod g(x)
  function automatic remainder_t shifted_remainder(element_t change, int exponent);
    remainder_t value;
    element_t top;
    value = {30'h0, change};
    for (int n = 0; n < exponent; n++) begin
      top = value[39:30];
      for (int i = 3; i > 0; i--) begin
        value[10 * i +: 10] = value[10 * (i - 1) +: 10] ^ multiply(G[10 * i +: 10], top);
      end
      value[9:0] = multiply(G[9:0], top);
    end
    return value;
  endfunction

  // a late change of the frame control at position 2 adds change * x^(N-3) to the
  // remainder, and amend applies it with the last message symbol
  localparam remainder_t UHBR_CORRECTION = shifted_remainder(UHBR_CONTROL_CHANGE, UHBR_CODEWORD - 3);
  localparam remainder_t HBR_CORRECTION = shifted_remainder(HBR_CONTROL_CHANGE, HBR_CODEWORD - 3);

  remainder_t state;
  remainder_t base;
  remainder_t stepped;
  remainder_t next;
  element_t   feedback;

  assign base = restart ? '0 : state;
  assign feedback = symbol ^ base[39:30];

  always_comb begin
    if (absorb) begin
      stepped[39:30] = base[29:20] ^ multiply(G[39:30], feedback);
      stepped[29:20] = base[19:10] ^ multiply(G[29:20], feedback);
      stepped[19:10] = base[9:0] ^ multiply(G[19:10], feedback);
      stepped[9:0] = multiply(G[9:0], feedback);
    end else if (flush) begin
      stepped = {base[29:0], 10'h000};
    end else begin
      stepped = base;
    end
  end

  always_comb begin
    if (amend) begin
      next = stepped ^ (rate_uhbr ? UHBR_CORRECTION : HBR_CORRECTION);
    end else begin
      next = stepped;
    end
  end

  always_ff @(posedge clk) begin
    state <= next;
  end

  assign parity = next[39:30];

endmodule

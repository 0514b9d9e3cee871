module dprx_gf_constant_multiplier #(
  parameter int EXPONENT = 1
) (
  input  logic [9:0] value,
  output logic [9:0] product
);

  // x^10 = x^3 + 1
  function automatic logic [9:0] times_alpha(logic [9:0] element);
    return {element[8:0], 1'b0} ^ (element[9] ? 10'h009 : 10'h000);
  endfunction

  // bit 10 m + i is bit m of alpha^(EXPONENT + i)
  function automatic logic [99:0] column_masks();
    logic [9:0] power;
    logic [99:0] masks;
    power = 10'h001;
    for (int k = 0; k < EXPONENT; k++) begin
      power = times_alpha(power);
    end
    for (int i = 0; i < 10; i++) begin
      for (int m = 0; m < 10; m++) begin
        masks[10*m + i] = power[m];
      end
      power = times_alpha(power);
    end
    return masks;
  endfunction

  localparam logic [99:0] MASKS = column_masks();

  for (genvar m = 0; m < 10; m++) begin : gen_bit
    assign product[m] = ^(value & MASKS[10*m +: 10]);
  end

endmodule

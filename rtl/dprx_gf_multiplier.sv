module dprx_gf_multiplier (
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] product
);

  // x^10 = x^3 + 1
  function automatic logic [9:0] times_alpha(logic [9:0] element);
    return {element[8:0], 1'b0} ^ (element[9] ? 10'h009 : 10'h000);
  endfunction

  // bit 100 m + 10 i + j is set when alpha^(i + j) has bit m set, picking partial product a[i] & b[j]
  function automatic logic [999:0] partial_masks();
    logic [9:0] row;
    logic [9:0] power;
    logic [999:0] masks;
    row = 10'h001;
    for (int i = 0; i < 10; i++) begin
      power = row;
      for (int j = 0; j < 10; j++) begin
        for (int m = 0; m < 10; m++) begin
          masks[100*m + 10*i + j] = power[m];
        end
        power = times_alpha(power);
      end
      row = times_alpha(row);
    end
    return masks;
  endfunction

  localparam logic [999:0] MASKS = partial_masks();

  logic [99:0] partial;

  for (genvar i = 0; i < 10; i++) begin : gen_row
    for (genvar j = 0; j < 10; j++) begin : gen_column
      assign partial[10*i + j] = a[i] & b[j];
    end
  end

  for (genvar m = 0; m < 10; m++) begin : gen_bit
    assign product[m] = ^(partial & MASKS[100*m +: 100]);
  end

endmodule

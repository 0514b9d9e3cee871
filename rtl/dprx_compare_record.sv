module dprx_compare_record
  import dprx_pkg::*;
(
  input  logic       clk,
  input  logic       first,
  input  logic       shift,
  input  logic       symbol,
  input  logic       wrong,
  input  logic [7:0] position,
  input  logic [9:0] value,
  output logic       reach_three,
  input  logic       result,
  input  logic [1:0] verdict,
  input  logic [1:0] count,
  input  logic [7:0] position0,
  input  logic [7:0] position1,
  input  logic [9:0] value0,
  input  logic [9:0] value1,
  output logic       corrected,
  output logic       miscorrected,
  output logic       uncorrectable
);

  // actual errors, newest frame first
  logic [2:0][1:0] errors;
  logic [2:0][7:0] first_position;
  logic [2:0][7:0] second_position;
  logic [2:0][9:0] first_value;
  logic [2:0][9:0] second_value;

  logic [1:0] prior;
  logic       hit;

  assign prior = first ? 2'd0 : errors[0];
  assign hit = symbol && wrong;
  assign reach_three = hit && prior == 2'd2;

  always_ff @(posedge clk) begin
    if (shift) begin
      errors[2:1] <= errors[1:0];
      first_position[2:1] <= first_position[1:0];
      second_position[2:1] <= second_position[1:0];
      first_value[2:1] <= first_value[1:0];
      second_value[2:1] <= second_value[1:0];
    end

    if (hit && prior != 2'd3) begin
      errors[0] <= prior + 2'd1;
    end else begin
      errors[0] <= prior;
    end

    if (hit && prior == 2'd0) begin
      first_position[0] <= position;
      first_value[0] <= value;
    end

    if (hit && prior == 2'd1) begin
      second_position[0] <= position;
      second_value[0] <= value;
    end
  end

  // verdict on the oldest frame
  logic exact;
  logic first_equal;
  logic second_equal;

  assign first_equal = position0 == first_position[2] && value0 == first_value[2];
  assign second_equal = position1 == second_position[2] && value1 == second_value[2];
  assign exact = count == errors[2] && first_equal && (errors[2] == 2'd1 || (errors[2] == 2'd2 && second_equal));

  always_ff @(posedge clk) begin
    corrected <= result && verdict == VERDICT_CORRECTED && exact;
    miscorrected <= result && ((verdict == VERDICT_CORRECTED && !exact) || (verdict == VERDICT_CLEAN && errors[2] != 2'd0));
    uncorrectable <= result && verdict[1];
  end

endmodule

module dprx_rs_chien
  import dprx_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic       evaluate,
  input  logic       publish,
  input  logic [7:0] position,
  input  logic [9:0] square_term,
  input  logic       clean,
  input  logic [1:0] degree,
  input  logic [9:0] linear_term,
  input  logic [9:0] value_term,
  input  logic [9:0] locator2,
  input  logic [9:0] evaluator,
  input  logic [9:0] inverse,
  output logic [1:0] verdict,
  output logic [1:0] count,
  output logic [7:0] position0,
  output logic [7:0] position1,
  output logic [9:0] value0,
  output logic [9:0] value1
);

  // search registers
  logic       search_clean;
  logic [1:0] search_degree;
  logic       finished_clean;
  logic [1:0] finished_degree;
  logic [9:0] linear;
  logic [9:0] scaled_syndrome;
  logic [9:0] search_locator2;
  logic [9:0] search_evaluator;
  logic [9:0] search_inverse;
  logic [9:0] linear_next;
  logic [9:0] scaled_syndrome_next;

  // next position, times alpha^-1
  dprx_gf_constant_multiplier #(
    .EXPONENT (1022)
  ) u_linear_step (
    .value   (linear),
    .product (linear_next)
  );

  dprx_gf_constant_multiplier #(
    .EXPONENT (1022)
  ) u_syndrome_step (
    .value   (scaled_syndrome),
    .product (scaled_syndrome_next)
  );

  // Keep the kind of the finished search for its verdict, because the next
  // load comes two words before the verdict.
  always_ff @(posedge clk) begin
    if (load) begin
      finished_clean <= search_clean;
      finished_degree <= search_degree;
      search_clean <= clean;
      search_degree <= degree;
      search_locator2 <= locator2;
      search_evaluator <= evaluator;
      search_inverse <= inverse;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      linear <= linear_term;
      scaled_syndrome <= value_term;
    end else if (evaluate) begin
      linear <= linear_next;
      scaled_syndrome <= scaled_syndrome_next;
    end
  end

  // root test and error value
  logic [9:0] locator_sum;
  logic [9:0] numerator;
  logic [9:0] error_value;
  logic       root;
  logic       first;
  logic [7:0] root_position;
  logic [9:0] root_value;

  assign locator_sum = square_term ^ linear ^ search_locator2;
  assign numerator = scaled_syndrome ^ search_evaluator;

  dprx_gf_multiplier u_value (
    .a       (numerator),
    .b       (search_inverse),
    .product (error_value)
  );

  always_ff @(posedge clk) begin
    root <= evaluate && locator_sum == 10'h000;
    first <= evaluate && position == 8'd0;
    root_position <= position;
    root_value <= error_value;
  end

  // record up to two roots
  logic [1:0] found;
  logic [1:0] found_before;
  logic [7:0] found_position0;
  logic [7:0] found_position1;
  logic [9:0] found_value0;
  logic [9:0] found_value1;

  assign found_before = first ? 2'd0 : found;

  always_ff @(posedge clk) begin
    if (first || root) begin
      found <= found_before + {1'b0, root};
    end
  end

  always_ff @(posedge clk) begin
    if (root && found_before == 2'd0) begin
      found_position0 <= root_position;
      found_value0 <= root_value;
    end
    if (root && found_before == 2'd1) begin
      found_position1 <= root_position;
      found_value1 <= root_value;
    end
  end

  // verdict
  logic corrected;

  assign corrected = finished_degree != 2'd0 && found == finished_degree;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict <= VERDICT_CLEAN;
      count <= 2'd0;
    end else if (publish) begin
      if (finished_clean) begin
        verdict <= VERDICT_CLEAN;
      end else if (corrected) begin
        verdict <= VERDICT_CORRECTED;
      end else begin
        verdict <= VERDICT_FAILED;
      end
      count <= corrected ? found : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      position0 <= corrected ? found_position0 : 8'd0;
      value0 <= corrected ? found_value0 : 10'h000;
      position1 <= corrected && found == 2'd2 ? found_position1 : 8'd0;
      value1 <= corrected && found == 2'd2 ? found_value1 : 10'h000;
    end
  end

endmodule

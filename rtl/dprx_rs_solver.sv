module dprx_rs_solver #(
  parameter logic [9:0] UHBR_FIRST_LOCATOR = 10'h001,
  parameter logic [9:0] HBR_FIRST_LOCATOR = 10'h001
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rate_uhbr,
  input  logic                 start,
  input  logic [1:0][3:0][9:0] syndrome,
  output logic [1:0]           clean,
  output logic [1:0][1:0]      degree,
  output logic [1:0][9:0]      linear_term,
  output logic [1:0][9:0]      value_term,
  output logic [1:0][9:0]      locator2,
  output logic [1:0][9:0]      evaluator,
  output logic [1:0][9:0]      inverse
);

  typedef enum logic [2:0] {
    A_HOLD,
    A_PRODUCT,
    A_S0,
    A_S1,
    A_S2,
    A_DIVISOR,
    A_LOCATOR1
  } a_source_t;

  typedef enum logic [3:0] {
    B_HOLD,
    B_S1,
    B_S2,
    B_S3,
    B_DIVISOR,
    B_NUMERATOR1,
    B_NUMERATOR2,
    B_LOCATOR1,
    B_ONE,
    B_FIRST_LOCATOR
  } b_source_t;

  typedef enum logic [3:0] {
    TO_NONE,
    TO_DETERMINANT,
    TO_NUMERATOR1,
    TO_NUMERATOR2,
    TO_LOCATOR1,
    TO_LOCATOR2,
    TO_EVALUATOR,
    TO_INVERSE,
    TO_LINEAR_TERM,
    TO_VALUE_TERM
  } target_t;

  localparam logic [4:0] DEGREE_STEP = 5'd6;
  localparam logic [4:0] LAST_STEP = 5'd27;

  // sequencing
  logic       running;
  logic       interleave;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (interleave && step == LAST_STEP) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      interleave <= 1'b0;
      step <= '0;
    end else if (running && step == LAST_STEP) begin
      interleave <= 1'b1;
      step <= '0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  // Steps 6 to 14 and 17 to 25 raise a value to the power 511 by squaring and
  // multiplying. The square taken in the following step makes it the power 1022,
  // which is the inverse, so the divisions need no inverter of their own.
  a_source_t a_source;
  b_source_t b_source;
  logic      square;
  target_t   target;
  logic      accumulate;

  always_comb begin
    a_source = A_HOLD;
    b_source = B_HOLD;
    square = 1'b0;
    target = TO_NONE;
    accumulate = 1'b0;
    case (step)
      5'd0: begin
        a_source = A_S0;
        b_source = B_S2;
        target = TO_DETERMINANT;
      end
      5'd1: begin
        a_source = A_S1;
        b_source = B_S1;
        target = TO_DETERMINANT;
        accumulate = 1'b1;
      end
      5'd2: begin
        a_source = A_S0;
        b_source = B_S3;
        target = TO_NUMERATOR1;
      end
      5'd3: begin
        a_source = A_S1;
        b_source = B_S2;
        target = TO_NUMERATOR1;
        accumulate = 1'b1;
      end
      5'd4: begin
        a_source = A_S1;
        b_source = B_S3;
        target = TO_NUMERATOR2;
      end
      5'd5: begin
        a_source = A_S2;
        b_source = B_S2;
        target = TO_NUMERATOR2;
        accumulate = 1'b1;
      end
      5'd6: begin
        a_source = A_DIVISOR;
        b_source = B_DIVISOR;
        square = 1'b1;
      end
      5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13: begin
        a_source = A_PRODUCT;
        square = 1'b1;
      end
      5'd14: begin
        a_source = A_PRODUCT;
        b_source = B_NUMERATOR1;
        square = 1'b1;
        target = TO_LOCATOR1;
      end
      5'd15: begin
        b_source = B_NUMERATOR2;
        square = 1'b1;
        target = TO_LOCATOR2;
      end
      5'd16: begin
        a_source = A_S0;
        b_source = B_LOCATOR1;
        target = TO_EVALUATOR;
      end
      5'd17: begin
        a_source = A_LOCATOR1;
        b_source = B_LOCATOR1;
        square = 1'b1;
      end
      5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24: begin
        a_source = A_PRODUCT;
        square = 1'b1;
      end
      5'd25: begin
        a_source = A_PRODUCT;
        b_source = B_ONE;
        square = 1'b1;
        target = TO_INVERSE;
      end
      5'd26: begin
        a_source = A_LOCATOR1;
        b_source = B_FIRST_LOCATOR;
        target = TO_LINEAR_TERM;
      end
      5'd27: begin
        a_source = A_S0;
        b_source = B_FIRST_LOCATOR;
        target = TO_VALUE_TERM;
      end
      default: begin
      end
    endcase
  end

  // operands
  logic [3:0][9:0] current;
  logic [9:0]      s0;
  logic [9:0]      s1;
  logic [9:0]      s2;
  logic [9:0]      s3;
  logic [9:0]      determinant;
  logic [9:0]      numerator1;
  logic [9:0]      numerator2;
  logic [9:0]      locator1;
  logic            two_errors;
  logic            one_error;
  logic [9:0]      divisor;
  logic [9:0]      first_locator;
  logic [9:0]      operand_a;
  logic [9:0]      operand_b;
  logic [9:0]      next_a;
  logic [9:0]      next_b;
  logic [9:0]      product;

  assign current = syndrome[interleave];
  assign s0 = current[0];
  assign s1 = current[1];
  assign s2 = current[2];
  assign s3 = current[3];
  assign two_errors = determinant != 10'h000;
  assign one_error = s0 != 10'h000 && s1 != 10'h000 && numerator1 == 10'h000;
  assign divisor = two_errors ? determinant : s0;
  assign first_locator = rate_uhbr ? UHBR_FIRST_LOCATOR : HBR_FIRST_LOCATOR;

  always_comb begin
    case (a_source)
      A_S0: next_a = s0;
      A_S1: next_a = s1;
      A_S2: next_a = s2;
      A_DIVISOR: next_a = divisor;
      A_LOCATOR1: next_a = locator1;
      default: next_a = operand_a;
    endcase
  end

  always_comb begin
    case (b_source)
      B_S1: next_b = s1;
      B_S2: next_b = s2;
      B_S3: next_b = s3;
      B_DIVISOR: next_b = divisor;
      B_NUMERATOR1: next_b = two_errors ? numerator1 : s1;
      B_NUMERATOR2: next_b = two_errors ? numerator2 : 10'h000;
      B_LOCATOR1: next_b = locator1;
      B_ONE: next_b = 10'h001;
      B_FIRST_LOCATOR: next_b = first_locator;
      default: next_b = operand_b;
    endcase
  end

  // operand registers
  logic    square_a;
  target_t target_q;
  logic    accumulate_q;
  logic    target_interleave;

  // the product arrives late, so it is selected after every other source
  always_ff @(posedge clk) begin
    operand_a <= a_source == A_PRODUCT ? product : next_a;
    operand_b <= next_b;
    square_a <= square;
    accumulate_q <= accumulate;
    target_interleave <= interleave;
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      target_q <= TO_NONE;
    end else begin
      target_q <= target;
    end
  end

  // multiply, operand a optionally squared
  logic [9:0] squared;
  logic [9:0] multiplicand;

  dprx_gf_square u_square (
    .value  (operand_a),
    .square (squared)
  );

  assign multiplicand = square_a ? squared : operand_a;

  dprx_gf_multiplier u_multiplier (
    .a       (multiplicand),
    .b       (operand_b),
    .product (product)
  );

  // write back
  always_ff @(posedge clk) begin
    case (target_q)
      TO_DETERMINANT: determinant <= accumulate_q ? determinant ^ product : product;
      TO_NUMERATOR1: numerator1 <= accumulate_q ? numerator1 ^ product : product;
      TO_NUMERATOR2: numerator2 <= accumulate_q ? numerator2 ^ product : product;
      TO_LOCATOR1: locator1 <= product;
      TO_LOCATOR2: locator2[target_interleave] <= product;
      TO_EVALUATOR: evaluator[target_interleave] <= product ^ s1;
      TO_INVERSE: inverse[target_interleave] <= product;
      TO_LINEAR_TERM: linear_term[target_interleave] <= product;
      TO_VALUE_TERM: value_term[target_interleave] <= product;
      default: begin
      end
    endcase
  end

  // locator degree
  always_ff @(posedge clk) begin
    if (running && step == DEGREE_STEP) begin
      clean[interleave] <= {s0, s1, s2, s3} == '0;
      degree[interleave] <= two_errors ? 2'd2 : {1'b0, one_error};
    end
  end

endmodule

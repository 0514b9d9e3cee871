module dprx_rs_decoder
  import dprx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            rate_uhbr,
  input  logic [19:0]     word,
  input  logic            frame_start,
  input  logic            frame_valid,
  input  logic [8:0]      word_index,
  output logic            result_valid,
  output logic [1:0][1:0] verdict,
  output logic [1:0][1:0] count,
  output logic [1:0][7:0] position0,
  output logic [1:0][7:0] position1,
  output logic [1:0][9:0] value0,
  output logic [1:0][9:0] value1
);

  // x^10 = x^3 + 1
  function automatic logic [9:0] alpha_power(int exponent);
    logic [9:0] power;
    power = 10'h001;
    for (int k = 0; k < exponent; k++) begin
      power = {power[8:0], 1'b0} ^ (power[9] ? 10'h009 : 10'h000);
    end
    return power;
  endfunction

  // locator of position 0 and its square
  localparam logic [9:0] UHBR_FIRST_LOCATOR = alpha_power(UHBR_CODEWORD - 1);
  localparam logic [9:0] HBR_FIRST_LOCATOR = alpha_power(HBR_CODEWORD - 1);
  localparam logic [9:0] UHBR_FIRST_SQUARE = alpha_power(2 * (UHBR_CODEWORD - 1));
  localparam logic [9:0] HBR_FIRST_SQUARE = alpha_power(2 * (HBR_CODEWORD - 1));

  // symbols per interleave
  logic [1:0]      symbol_enable;
  logic [1:0][9:0] symbol;

  assign symbol[0] = word[9:0];
  assign symbol[1] = rate_uhbr ? word[19:10] : word[9:0];
  assign symbol_enable[0] = rate_uhbr || !word_index[0];
  assign symbol_enable[1] = rate_uhbr || word_index[0];

  logic [1:0][3:0][9:0] syndrome;

  for (genvar i = 0; i < 2; i++) begin : gen_syndromes
    dprx_rs_syndromes u_syndromes (
      .clk         (clk),
      .rst         (rst),
      .frame_start (frame_start),
      .enable      (symbol_enable[i]),
      .symbol      (symbol[i]),
      .syndrome    (syndrome[i])
    );
  end

  // key equation for both interleaves
  logic [1:0]      clean;
  logic [1:0][1:0] degree;
  logic [1:0][9:0] linear_term;
  logic [1:0][9:0] value_term;
  logic [1:0][9:0] locator2;
  logic [1:0][9:0] evaluator;
  logic [1:0][9:0] inverse;

  dprx_rs_solver #(
    .UHBR_FIRST_LOCATOR (UHBR_FIRST_LOCATOR),
    .HBR_FIRST_LOCATOR  (HBR_FIRST_LOCATOR)
  ) u_solver (
    .clk         (clk),
    .rst         (rst),
    .rate_uhbr   (rate_uhbr),
    .start       (frame_start),
    .syndrome    (syndrome),
    .clean       (clean),
    .degree      (degree),
    .linear_term (linear_term),
    .value_term  (value_term),
    .locator2    (locator2),
    .evaluator   (evaluator),
    .inverse     (inverse)
  );

  // search timing
  logic [8:0] frame_words;
  logic       load;
  logic       evaluate;
  logic       last_word;
  logic       frame_end;

  assign frame_words = rate_uhbr ? 9'(UHBR_FRAME_WORDS) : 9'(HBR_FRAME_WORDS);

  // The search runs two words ahead of the stream, so the root and value of
  // position N-1 are recorded before the verdict at the last word.
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
      evaluate <= 1'b0;
      last_word <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      load <= word_index == frame_words - 9'd4;
      evaluate <= rate_uhbr || word_index[0];
      last_word <= word_index == frame_words - 9'd2;
      frame_end <= word_index == frame_words - 9'd1;
    end
  end

  // position and x^2 for both interleaves, x^2 times alpha^-2 per step
  logic [7:0] position;
  logic [9:0] square_term;
  logic [9:0] square_term_next;

  dprx_gf_constant_multiplier #(
    .EXPONENT (1021)
  ) u_square_step (
    .value   (square_term),
    .product (square_term_next)
  );

  always_ff @(posedge clk) begin
    if (load) begin
      position <= 8'd0;
      square_term <= rate_uhbr ? UHBR_FIRST_SQUARE : HBR_FIRST_SQUARE;
    end else if (evaluate) begin
      position <= position + 8'd1;
      square_term <= square_term_next;
    end
  end

  // codeword validity
  logic collecting;
  logic solving;
  logic searching;
  logic finishing;
  logic broken;
  logic publish;
  logic result_ready;

  // A frame start away from the frame end, or a frame end without a start,
  // means a codeword of the wrong length, so every codeword in flight is dropped.
  assign broken = frame_start != frame_end;

  always_ff @(posedge clk) begin
    if (rst || !frame_valid) begin
      collecting <= 1'b0;
      solving <= 1'b0;
      searching <= 1'b0;
      finishing <= 1'b0;
    end else if (broken) begin
      collecting <= frame_start;
      solving <= 1'b0;
      searching <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (frame_start) begin
        collecting <= 1'b1;
        solving <= collecting;
      end
      if (load) begin
        searching <= solving;
        finishing <= searching;
      end
    end
  end

  assign publish = last_word && finishing && frame_valid && !broken;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= publish;
    end
  end

  assign result_valid = result_ready && frame_valid;

  // chien search and values per interleave
  for (genvar i = 0; i < 2; i++) begin : gen_search
    dprx_rs_chien u_chien (
      .clk         (clk),
      .rst         (rst),
      .load        (load),
      .evaluate    (evaluate),
      .publish     (publish),
      .position    (position),
      .square_term (square_term),
      .clean       (clean[i]),
      .degree      (degree[i]),
      .linear_term (linear_term[i]),
      .value_term  (value_term[i]),
      .locator2    (locator2[i]),
      .evaluator   (evaluator[i]),
      .inverse     (inverse[i]),
      .verdict     (verdict[i]),
      .count       (count[i]),
      .position0   (position0[i]),
      .position1   (position1[i]),
      .value0      (value0[i]),
      .value1      (value1[i])
    );
  end

endmodule

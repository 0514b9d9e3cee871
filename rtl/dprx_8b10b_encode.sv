module dprx_8b10b_encode (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity,
  output logic [9:0] code,
  output logic       next_disparity
);

  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic [5:0] six_negative;
  logic [3:0] four_negative;
  logic       six_unbalanced;
  logic       four_unbalanced;
  logic       six_alternates;
  logic       four_alternates;
  logic       middle_disparity;
  logic       use_a7;
  logic [5:0] six;
  logic [3:0] four;

  assign low = data[4:0];
  assign high = data[7:5];
  assign k28 = control && low == 5'd28;

  // tables are written abcdei and fghj, negative disparity column
  always_comb begin
    case (low)
      5'd0:    six_negative = 6'b100111;
      5'd1:    six_negative = 6'b011101;
      5'd2:    six_negative = 6'b101101;
      5'd3:    six_negative = 6'b110001;
      5'd4:    six_negative = 6'b110101;
      5'd5:    six_negative = 6'b101001;
      5'd6:    six_negative = 6'b011001;
      5'd7:    six_negative = 6'b111000;
      5'd8:    six_negative = 6'b111001;
      5'd9:    six_negative = 6'b100101;
      5'd10:   six_negative = 6'b010101;
      5'd11:   six_negative = 6'b110100;
      5'd12:   six_negative = 6'b001101;
      5'd13:   six_negative = 6'b101100;
      5'd14:   six_negative = 6'b011100;
      5'd15:   six_negative = 6'b010111;
      5'd16:   six_negative = 6'b011011;
      5'd17:   six_negative = 6'b100011;
      5'd18:   six_negative = 6'b010011;
      5'd19:   six_negative = 6'b110010;
      5'd20:   six_negative = 6'b001011;
      5'd21:   six_negative = 6'b101010;
      5'd22:   six_negative = 6'b011010;
      5'd23:   six_negative = 6'b111010;
      5'd24:   six_negative = 6'b110011;
      5'd25:   six_negative = 6'b100110;
      5'd26:   six_negative = 6'b010110;
      5'd27:   six_negative = 6'b110110;
      5'd28:   six_negative = k28 ? 6'b001111 : 6'b001110;
      5'd29:   six_negative = 6'b101110;
      5'd30:   six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  always_comb begin
    case (high)
      3'd0:    four_negative = 4'b1011;
      3'd1:    four_negative = 4'b1001;
      3'd2:    four_negative = 4'b0101;
      3'd3:    four_negative = 4'b1100;
      3'd4:    four_negative = 4'b1101;
      3'd5:    four_negative = 4'b1010;
      3'd6:    four_negative = 4'b0110;
      default: four_negative = use_a7 ? 4'b0111 : 4'b1110;
    endcase
  end

  // sub-block disparity
  assign six_unbalanced = ~^six_negative;
  assign four_unbalanced = ^four_negative;
  assign six_alternates = six_unbalanced || (!control && low == 5'd7);
  assign four_alternates = four_unbalanced || high == 3'd3;
  assign middle_disparity = disparity ^ six_unbalanced;
  assign next_disparity = middle_disparity ^ four_unbalanced;

  // alternate x.7 avoids a run of five after the 6b block
  assign use_a7 = control
               || (!middle_disparity && (low == 5'd17 || low == 5'd18 || low == 5'd20))
               || (middle_disparity && (low == 5'd11 || low == 5'd13 || low == 5'd14));

  assign six = (disparity && six_alternates) ? ~six_negative : six_negative;

  // k28 complements its balanced 4b blocks after a negative 6b block
  always_comb begin
    if (middle_disparity && four_alternates) begin
      four = ~four_negative;
    end else if (k28 && !middle_disparity && !four_alternates) begin
      four = ~four_negative;
    end else begin
      four = four_negative;
    end
  end

  // a is bit 0
  for (genvar i = 0; i < 6; i++) begin : gen_six
    assign code[i] = six[5 - i];
  end

  for (genvar i = 0; i < 4; i++) begin : gen_four
    assign code[6 + i] = four[3 - i];
  end

endmodule

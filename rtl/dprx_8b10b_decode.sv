module dprx_8b10b_decode (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       code_error,
  output logic       disparity_out
);

  logic [5:0] six;
  logic [3:0] four;
  logic [6:0] six_entry;
  logic [4:0] five;
  logic       six_negative;
  logic       six_positive;
  logic [2:0] six_ones;
  logic       six_disparity;
  logic       comma;
  logic [3:0] four_entry;
  logic [3:0] four_key;
  logic [2:0] three;
  logic       four_negative;
  logic       four_positive;
  logic       primary_seven;
  logic       alternate_seven;
  logic [2:0] four_ones;
  logic       alternate_data;
  logic       control_seven;
  logic       sub_blocks_valid;

  // sub-blocks in table order, a and f first
  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5b/6b table, {EDCBA, valid at negative, valid at positive}
  always_comb begin
    case (six)
      6'b100111: six_entry = {5'd0, 2'b10};
      6'b011000: six_entry = {5'd0, 2'b01};
      6'b011101: six_entry = {5'd1, 2'b10};
      6'b100010: six_entry = {5'd1, 2'b01};
      6'b101101: six_entry = {5'd2, 2'b10};
      6'b010010: six_entry = {5'd2, 2'b01};
      6'b110001: six_entry = {5'd3, 2'b11};
      6'b110101: six_entry = {5'd4, 2'b10};
      6'b001010: six_entry = {5'd4, 2'b01};
      6'b101001: six_entry = {5'd5, 2'b11};
      6'b011001: six_entry = {5'd6, 2'b11};
      6'b111000: six_entry = {5'd7, 2'b10};
      6'b000111: six_entry = {5'd7, 2'b01};
      6'b111001: six_entry = {5'd8, 2'b10};
      6'b000110: six_entry = {5'd8, 2'b01};
      6'b100101: six_entry = {5'd9, 2'b11};
      6'b010101: six_entry = {5'd10, 2'b11};
      6'b110100: six_entry = {5'd11, 2'b11};
      6'b001101: six_entry = {5'd12, 2'b11};
      6'b101100: six_entry = {5'd13, 2'b11};
      6'b011100: six_entry = {5'd14, 2'b11};
      6'b010111: six_entry = {5'd15, 2'b10};
      6'b101000: six_entry = {5'd15, 2'b01};
      6'b011011: six_entry = {5'd16, 2'b10};
      6'b100100: six_entry = {5'd16, 2'b01};
      6'b100011: six_entry = {5'd17, 2'b11};
      6'b010011: six_entry = {5'd18, 2'b11};
      6'b110010: six_entry = {5'd19, 2'b11};
      6'b001011: six_entry = {5'd20, 2'b11};
      6'b101010: six_entry = {5'd21, 2'b11};
      6'b011010: six_entry = {5'd22, 2'b11};
      6'b111010: six_entry = {5'd23, 2'b10};
      6'b000101: six_entry = {5'd23, 2'b01};
      6'b110011: six_entry = {5'd24, 2'b10};
      6'b001100: six_entry = {5'd24, 2'b01};
      6'b100110: six_entry = {5'd25, 2'b11};
      6'b010110: six_entry = {5'd26, 2'b11};
      6'b110110: six_entry = {5'd27, 2'b10};
      6'b001001: six_entry = {5'd27, 2'b01};
      6'b001110: six_entry = {5'd28, 2'b11};
      6'b001111: six_entry = {5'd28, 2'b10};
      6'b110000: six_entry = {5'd28, 2'b01};
      6'b101110: six_entry = {5'd29, 2'b10};
      6'b010001: six_entry = {5'd29, 2'b01};
      6'b011110: six_entry = {5'd30, 2'b10};
      6'b100001: six_entry = {5'd30, 2'b01};
      6'b101011: six_entry = {5'd31, 2'b10};
      6'b010100: six_entry = {5'd31, 2'b01};
      default:   six_entry = {5'd0, 2'b00};
    endcase
  end

  assign five = six_entry[6:2];
  assign six_negative = six_entry[1];
  assign six_positive = six_entry[0];
  assign comma = six == 6'b001111 || six == 6'b110000;

  // disparity after the 6b sub-block
  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);

  always_comb begin
    if (six_ones > 3'd3 || six == 6'b000111) begin
      six_disparity = 1'b1;
    end else if (six_ones < 3'd3 || six == 6'b111000) begin
      six_disparity = 1'b0;
    end else begin
      six_disparity = disparity_in;
    end
  end

  // 3b/4b validity, {valid at negative, valid at positive, P7, A7}
  always_comb begin
    case (four)
      4'b1011: four_entry = 4'b1000;
      4'b0100: four_entry = 4'b0100;
      4'b1001: four_entry = 4'b1100;
      4'b0101: four_entry = 4'b1100;
      4'b1100: four_entry = 4'b1000;
      4'b0011: four_entry = 4'b0100;
      4'b1101: four_entry = 4'b1000;
      4'b0010: four_entry = 4'b0100;
      4'b1010: four_entry = 4'b1100;
      4'b0110: four_entry = 4'b1100;
      4'b1110: four_entry = 4'b1010;
      4'b0001: four_entry = 4'b0110;
      4'b0111: four_entry = 4'b1001;
      4'b1000: four_entry = 4'b0101;
      default: four_entry = 4'b0000;
    endcase
  end

  assign four_negative = four_entry[3];
  assign four_positive = four_entry[2];
  assign primary_seven = four_entry[1];
  assign alternate_seven = four_entry[0];

  // K28 after 110000 carries the complement of its 3b/4b code
  assign four_key = six == 6'b110000 ? ~four : four;

  always_comb begin
    case (four_key)
      4'b1011, 4'b0100: three = 3'd0;
      4'b1001:          three = 3'd1;
      4'b0101:          three = 3'd2;
      4'b1100, 4'b0011: three = 3'd3;
      4'b1101, 4'b0010: three = 3'd4;
      4'b1010:          three = 3'd5;
      4'b0110:          three = 3'd6;
      default:          three = 3'd7;
    endcase
  end

  // disparity after the 4b sub-block
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  always_comb begin
    if (four_ones > 3'd2 || four == 4'b0011) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2 || four == 4'b1100) begin
      disparity_out = 1'b0;
    end else begin
      disparity_out = six_disparity;
    end
  end

  // D.x.A7 and K.x.7
  always_comb begin
    if (six_disparity) begin
      alternate_data = five == 5'd11 || five == 5'd13 || five == 5'd14;
    end else begin
      alternate_data = five == 5'd17 || five == 5'd18 || five == 5'd20;
    end
  end

  assign control_seven = five == 5'd23 || five == 5'd27 || five == 5'd29 || five == 5'd30;

  // code group check
  assign sub_blocks_valid = (disparity_in ? six_positive : six_negative) && (six_disparity ? four_positive : four_negative);

  always_comb begin
    if (comma) begin
      code_error = !sub_blocks_valid || primary_seven;
    end else if (alternate_seven) begin
      code_error = !sub_blocks_valid || !(alternate_data || control_seven);
    end else if (primary_seven) begin
      code_error = !sub_blocks_valid || alternate_data;
    end else begin
      code_error = !sub_blocks_valid;
    end
  end

  assign data = {three, five};

endmodule

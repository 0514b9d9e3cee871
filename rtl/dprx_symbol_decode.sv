module dprx_symbol_decode
  import dprx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rate_uhbr,
  input  logic [19:0] word,
  input  logic        frame_start,
  input  logic [8:0]  word_index,
  input  logic        stuff,
  input  logic [19:0] keystream,
  output logic [19:0] decoded_payload,
  output logic        code_error
);

  // word positions, hbr words are symbols
  localparam int CONTROL_SYMBOLS = 6;
  localparam int PARITY_SYMBOLS = 8;
  localparam int UHBR_FIRST_PAYLOAD = CONTROL_SYMBOLS / 2;
  localparam int HBR_FIRST_PAYLOAD = CONTROL_SYMBOLS;
  localparam int UHBR_PARITY = UHBR_CODEWORD - PARITY_SYMBOLS / 2;
  localparam int HBR_PARITY = 2 * HBR_CODEWORD - PARITY_SYMBOLS;
  localparam int UHBR_STUFF_WORD = STUFF_FIRST_SYMBOL / 2;
  localparam int UHBR_STUFF_WORDS = STUFF_SYMBOLS / 2;
  localparam int BLOCK_WORDS = 33;

  logic [7:0]  byte_value;
  logic        symbol_error;
  logic        disparity;
  logic        disparity_in;
  logic        disparity_out;
  logic        parity;
  logic        payload_word;
  logic        stuffed;
  logic [5:0]  block_phase;
  logic [4:0]  header;
  logic [19:0] value;
  logic [4:0]  payload_nibble;
  logic        value_error;
  logic [19:0] payload_mask;

  // symbol class from the frame position
  always_comb begin
    if (rate_uhbr) begin
      stuffed = stuff && word_index >= 9'(UHBR_STUFF_WORD) && word_index < 9'(UHBR_STUFF_WORD + UHBR_STUFF_WORDS);
      parity = word_index >= 9'(UHBR_PARITY);
      payload_word = word_index >= 9'(UHBR_FIRST_PAYLOAD) && !parity && !stuffed;
    end else begin
      stuffed = stuff && word_index >= 9'(STUFF_FIRST_SYMBOL) && word_index < 9'(STUFF_FIRST_SYMBOL + STUFF_SYMBOLS);
      parity = word_index >= 9'(HBR_PARITY);
      payload_word = word_index >= 9'(HBR_FIRST_PAYLOAD) && !parity && !stuffed;
    end
  end

  // uhbr block headers repeat every 33 words at bits 0, 12, 4, 16 and 8
  always_ff @(posedge clk) begin
    if (frame_start || block_phase == 6'(BLOCK_WORDS - 1)) begin
      block_phase <= frame_start ? 6'd1 : 6'd0;
    end else begin
      block_phase <= block_phase + 6'd1;
    end
  end

  always_comb begin
    case (block_phase)
      6'd0:    header = 5'b00001;
      6'd6:    header = 5'b01000;
      6'd13:   header = 5'b00010;
      6'd19:   header = 5'b10000;
      6'd26:   header = 5'b00100;
      default: header = 5'b00000;
    endcase
  end

  // 8b/10b decode and running disparity
  assign disparity_in = frame_start ? 1'b0 : disparity;

  dprx_8b10b_decode u_decode (
    .code          (word[9:0]),
    .disparity_in  (disparity_in),
    .data          (byte_value),
    .code_error    (symbol_error),
    .disparity_out (disparity_out)
  );

  // parity symbols end the frame and the next frame start clears the
  // disparity, so they need no exception here
  always_ff @(posedge clk) begin
    if (rst) begin
      disparity <= 1'b0;
    end else begin
      disparity <= disparity_out;
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    value[19:8] <= word[19:8];
    if (rate_uhbr) begin
      value[7:0] <= word[7:0];
      payload_nibble <= {5{payload_word}} & ~header;
    end else begin
      value[7:0] <= byte_value;
      payload_nibble <= {3'd0, {2{payload_word}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_error <= 1'b0;
    end else begin
      value_error <= !rate_uhbr && !parity && symbol_error;
    end
  end

  // stage 4, descramble
  always_comb begin
    for (int n = 0; n < 5; n++) begin
      payload_mask[4*n +: 4] = {4{payload_nibble[n]}};
    end
  end

  always_ff @(posedge clk) begin
    decoded_payload <= (value ^ keystream) & payload_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_error <= 1'b0;
    end else begin
      code_error <= value_error;
    end
  end

endmodule

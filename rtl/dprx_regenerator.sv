module dprx_regenerator
  import dprx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rate_uhbr,
  input  logic         run,
  input  logic [1:0]   pattern,
  input  logic         scramble,
  input  logic [7:0]   table_length,
  input  logic         frame_start,
  input  logic         frame_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   word_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stuff,
  input  logic         table_write,
  input  logic [7:0]   table_addr,
  input  logic [127:0] table_wdata,
  output logic [19:0]  expected_raw,
  output logic [19:0]  expected_payload,
  output logic [19:0]  payload_mask,
  output logic [19:0]  keystream,
  output logic         in_step
);

  // classify, point, extract and encode take one word each before stage 3
  localparam int LEAD = 3;

  // frame positions in words
  localparam int UHBR_CONTROL_WORD = 2;
  localparam int UHBR_SLOT_WORD = STUFF_FIRST_SYMBOL / 2;
  localparam int UHBR_PARITY_WORD = UHBR_FRAME_WORDS - 4;
  localparam int UHBR_BLOCKS = UHBR_FRAME_WORDS * 20 / 132;
  localparam int HBR_CONTROL_WORD = 4;
  localparam int HBR_SLOT_WORD = STUFF_FIRST_SYMBOL;
  localparam int HBR_PARITY_WORD = HBR_FRAME_WORDS - 8;

  // hbr symbols
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [9:0] K28_0_NEGATIVE = 10'h0BC;
  localparam logic [9:0] K28_3_NEGATIVE = 10'h33C;
  localparam logic [9:0] K28_3_POSITIVE = 10'h0C3;

  typedef enum logic [2:0] {
    KIND_PAYLOAD,
    KIND_ALIGN_FIRST,
    KIND_ALIGN_SECOND,
    KIND_CONTROL,
    KIND_STUFFING,
    KIND_PARITY
  } kind_t;

  typedef struct packed {
    logic bits_8;
    logic bits_16;
    logic bits_20;
  } payload_count_t;

  typedef struct packed {
    kind_t      kind;
    logic [2:0] header;
    logic       frame_first;
    logic       codeword_first;
    logic       message_last;
    logic       interleave;
  } word_class_t;

  // uhbr sync header code per word, 0 for none or 1 + its first bit / 4
  function automatic logic [767:0] header_table();
    logic [767:0] headers;
    headers = '0;
    for (int block = 1; block < UHBR_BLOCKS; block++) begin
      headers[3 * (132 * block / 20) +: 3] = 3'(132 * block % 20 / 4 + 1);
    end
    return headers;
  endfunction

  localparam logic [767:0] HEADERS = header_table();

  logic [8:0]      lead;
  logic [8:0]      frame_last;
  payload_count_t  lead_count;
  payload_count_t  pointer_count;
  payload_count_t  extract_count;
  word_class_t     lead_class;
  word_class_t     pointer_class;
  word_class_t     extract_class;
  word_class_t     encode_class;
  logic            slot;
  logic            first_slot;
  logic            stuffing;
  logic            control_changed;
  logic            tracking;
  logic [4:0]      addend;
  logic [7:0]      offset_sum;
  logic [6:0]      offset;
  logic [6:0]      extract_offset;
  logic [7:0]      entry_address;
  logic [7:0]      entry_last;
  logic [7:0]      address_step;
  logic [7:0]      address_next;
  logic            window_shift;
  logic            table_enable;
  logic [7:0]      table_address;
  logic [127:0]    table_data;
  logic [127:0]    window_low;
  logic [127:0]    window_high;
  logic [146:0]    window;
  logic [19:0]     table_bits;
  logic [19:0]     prbs7_bits;
  logic [19:0]     prbs31_bits;
  logic [19:0]     uhbr_key;
  logic [7:0]      hbr_key;
  logic [19:0]     encode_payload;
  logic [19:0]     encode_key;
  logic [19:0]     ahead;
  logic [19:0]     header_bits;
  logic [19:0]     placed_payload;
  logic [19:0]     placed_key;
  logic [19:0]     uhbr_mask;
  logic [19:0]     uhbr_payload_raw;
  logic [9:0]      uhbr_control;
  logic [19:0]     uhbr_raw;
  logic [7:0]      symbol_data;
  logic            symbol_control;
  logic            disparity;
  logic            disparity_before;
  logic            disparity_after;
  logic [9:0]      code_group;
  logic            data_symbol;
  logic [9:0]      hbr_raw;
  logic [1:0]      interleave_active;
  logic [1:0]      encoder_restart;
  logic [1:0]      encoder_absorb;
  logic [1:0]      encoder_flush;
  logic [1:0]      encoder_amend;
  logic [9:0]      odd_symbol;
  logic [1:0][9:0] parity;

  // lead counter
  assign frame_last = rate_uhbr ? 9'(UHBR_FRAME_WORDS - 1) : 9'(HBR_FRAME_WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead <= '0;
    end else if (frame_start && frame_valid) begin
      lead <= 9'(LEAD + 1);
    end else if (lead == frame_last) begin
      lead <= '0;
    end else begin
      lead <= lead + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
      in_step <= 1'b0;
    end else begin
      tracking <= run && frame_valid && (tracking || frame_start);
      in_step <= run && frame_valid && tracking && (in_step || frame_start);
    end
  end

  // word classification
  always_comb begin
    lead_class = '0;
    lead_count = '0;
    lead_class.frame_first = lead == 9'd0;
    lead_class.interleave = lead[0];
    if (rate_uhbr) begin
      slot = lead >= 9'(UHBR_SLOT_WORD) && lead < 9'(UHBR_SLOT_WORD + STUFF_SYMBOLS / 2);
      first_slot = lead == 9'(UHBR_SLOT_WORD);
      lead_class.codeword_first = lead == 9'd0;
      lead_class.message_last = lead == 9'(UHBR_PARITY_WORD - 1);
      lead_class.header = HEADERS[3 * lead[7:0] +: 3];
      if (lead == 9'd0) begin
        lead_class.kind = KIND_ALIGN_FIRST;
      end else if (lead == 9'd1) begin
        lead_class.kind = KIND_ALIGN_SECOND;
      end else if (lead == 9'(UHBR_CONTROL_WORD)) begin
        lead_class.kind = KIND_CONTROL;
      end else if (lead >= 9'(UHBR_PARITY_WORD)) begin
        lead_class.kind = KIND_PARITY;
      end else if (slot && stuff) begin
        lead_class.kind = KIND_STUFFING;
      end else begin
        lead_class.kind = KIND_PAYLOAD;
        lead_count.bits_16 = lead_class.header != 3'd0;
        lead_count.bits_20 = lead_class.header == 3'd0;
      end
    end else begin
      slot = lead >= 9'(HBR_SLOT_WORD) && lead < 9'(HBR_SLOT_WORD + STUFF_SYMBOLS);
      first_slot = lead == 9'(HBR_SLOT_WORD);
      lead_class.codeword_first = lead < 9'd2;
      lead_class.message_last = lead == 9'(HBR_PARITY_WORD - 2) || lead == 9'(HBR_PARITY_WORD - 1);
      if (lead < 9'd2) begin
        lead_class.kind = KIND_ALIGN_FIRST;
      end else if (lead < 9'(HBR_CONTROL_WORD)) begin
        lead_class.kind = KIND_ALIGN_SECOND;
      end else if (lead < 9'(HBR_CONTROL_WORD + 2)) begin
        lead_class.kind = KIND_CONTROL;
      end else if (lead >= 9'(HBR_PARITY_WORD)) begin
        lead_class.kind = KIND_PARITY;
      end else if (slot && stuff) begin
        lead_class.kind = KIND_STUFFING;
      end else begin
        lead_class.kind = KIND_PAYLOAD;
        lead_count.bits_8 = 1'b1;
      end
    end
  end

  // the stuffing flag is valid only from word 6, after the frame control has left
  // stage 3, so the frame control goes out with the last frame's flag and the
  // parity is amended when the two differ
  always_ff @(posedge clk) begin
    if (rst) begin
      stuffing <= 1'b0;
      control_changed <= 1'b0;
    end else if (first_slot) begin
      stuffing <= stuff;
      control_changed <= stuff ^ stuffing;
    end
  end

  always_ff @(posedge clk) begin
    pointer_count <= lead_count;
    extract_count <= pointer_count;
    pointer_class <= lead_class;
    extract_class <= pointer_class;
    encode_class <= extract_class;
  end

  // pattern pointer
  assign addend = {pointer_count.bits_16 || pointer_count.bits_20, pointer_count.bits_8, pointer_count.bits_20, 2'b00};
  assign offset_sum = {1'b0, offset} + {3'b000, addend};

  always_ff @(posedge clk) begin
    if (pointer_class.frame_first) begin
      offset <= '0;
    end else begin
      offset <= offset_sum[6:0];
    end
  end

  // the macro's output register is the third window entry, as it rereads the next
  // entry every cycle, and the first two words of a frame reload from entry 0
  always_ff @(posedge clk) begin
    window_shift <= offset_sum[7] || pointer_class.frame_first || extract_class.frame_first;
    extract_offset <= offset;
  end

  assign address_step = (entry_address == entry_last) ? 8'd0 : entry_address + 8'd1;

  always_comb begin
    if (pointer_class.frame_first) begin
      address_next = '0;
    end else if (window_shift) begin
      address_next = address_step;
    end else begin
      address_next = entry_address;
    end
  end

  always_ff @(posedge clk) begin
    entry_address <= address_next;
  end

  always_ff @(posedge clk) begin
    if (pointer_class.frame_first) begin
      entry_last <= table_length;
    end
  end

  // pattern table
  assign table_enable = run || table_write;
  assign table_address = table_write ? table_addr : address_next;

  dprx_table_ram u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .read_data  (table_data)
  );

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window_low <= window_high;
      window_high <= table_data;
    end
  end

  assign window = {window_high[18:0], window_low};
  assign table_bits = 20'(window >> extract_offset);

  // payload sources
  dprx_prbs #(
    .LENGTH  (7),
    .TAPS    (7'b110_0000),
    .OUTPUTS (20)
  ) u_prbs7 (
    .clk     (clk),
    .load    (extract_class.frame_first),
    .step_8  (extract_count.bits_8),
    .step_16 (extract_count.bits_16),
    .step_20 (extract_count.bits_20),
    .bits    (prbs7_bits)
  );

  dprx_prbs #(
    .LENGTH  (31),
    .TAPS    (31'h4800_0000),
    .OUTPUTS (20)
  ) u_prbs31 (
    .clk     (clk),
    .load    (extract_class.frame_first),
    .step_8  (extract_count.bits_8),
    .step_16 (extract_count.bits_16),
    .step_20 (extract_count.bits_20),
    .bits    (prbs31_bits)
  );

  // scramblers
  dprx_prbs #(
    .LENGTH  (23),
    .TAPS    (23'h50_8092),
    .OUTPUTS (20)
  ) u_uhbr_scrambler (
    .clk     (clk),
    .load    (extract_class.frame_first),
    .step_8  (1'b0),
    .step_16 (extract_count.bits_16),
    .step_20 (extract_count.bits_20),
    .bits    (uhbr_key)
  );

  dprx_prbs #(
    .LENGTH  (16),
    .TAPS    (16'h801C),
    .OUTPUTS (8)
  ) u_hbr_scrambler (
    .clk     (clk),
    .load    (extract_class.frame_first),
    .step_8  (extract_count.bits_8),
    .step_16 (1'b0),
    .step_20 (1'b0),
    .bits    (hbr_key)
  );

  always_ff @(posedge clk) begin
    if (pattern == PATTERN_TABLE) begin
      encode_payload <= table_bits;
    end else if (pattern == PATTERN_PRBS7) begin
      encode_payload <= prbs7_bits;
    end else begin
      encode_payload <= prbs31_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!scramble) begin
      encode_key <= '0;
    end else if (rate_uhbr) begin
      encode_key <= uhbr_key;
    end else begin
      encode_key <= {12'h000, hbr_key};
    end
  end

  // uhbr word
  always_comb begin
    case (encode_class.header)
      3'd1: begin
        ahead = 20'h00000;
        header_bits = 20'h0000F;
      end
      3'd2: begin
        ahead = 20'h0000F;
        header_bits = 20'h000F0;
      end
      3'd3: begin
        ahead = 20'h000FF;
        header_bits = 20'h00F00;
      end
      3'd4: begin
        ahead = 20'h00FFF;
        header_bits = 20'h0F000;
      end
      3'd5: begin
        ahead = 20'h0FFFF;
        header_bits = 20'hF0000;
      end
      default: begin
        ahead = 20'hFFFFF;
        header_bits = 20'h00000;
      end
    endcase
  end

  assign placed_payload = (encode_payload & ahead) | ({encode_payload[15:0], 4'h0} & ~ahead);
  assign placed_key = (encode_key & ahead) | ({encode_key[15:0], 4'h0} & ~ahead);
  assign uhbr_mask = (encode_class.kind == KIND_PAYLOAD) ? ~header_bits : 20'h00000;
  assign uhbr_payload_raw = ((placed_payload ^ placed_key) & ~header_bits) | (header_bits & {5{UHBR_SYNC_HEADER}});
  assign uhbr_control = stuffing ? UHBR_STUFF : UHBR_NO_STUFF;

  always_comb begin
    case (encode_class.kind)
      KIND_ALIGN_FIRST:  uhbr_raw = {UHBR_ALIGN_ODD, UHBR_ALIGN_EVEN};
      KIND_ALIGN_SECOND: uhbr_raw = {UHBR_ALIGN_EVEN, UHBR_ALIGN_ODD};
      KIND_CONTROL:      uhbr_raw = {uhbr_control, uhbr_control};
      KIND_STUFFING:     uhbr_raw = {UHBR_STUFF_SYMBOL, UHBR_STUFF_SYMBOL};
      KIND_PARITY:       uhbr_raw = {parity[1], parity[0]};
      default:           uhbr_raw = uhbr_payload_raw;
    endcase
  end

  // hbr symbol
  always_comb begin
    symbol_control = 1'b1;
    case (encode_class.kind)
      KIND_ALIGN_FIRST:  symbol_data = K28_5;
      KIND_ALIGN_SECOND: symbol_data = K28_1;
      KIND_CONTROL:      symbol_data = stuffing ? K28_3 : K28_0;
      KIND_STUFFING:     symbol_data = K23_7;
      default: begin
        symbol_data = encode_payload[7:0] ^ encode_key[7:0];
        symbol_control = 1'b0;
      end
    endcase
  end

  assign disparity_before = encode_class.frame_first ? 1'b0 : disparity;

  dprx_8b10b_encode u_encode (
    .data           (symbol_data),
    .control        (symbol_control),
    .disparity      (disparity_before),
    .code           (code_group),
    .next_disparity (disparity_after)
  );

  // parity symbols leave the running disparity alone
  always_ff @(posedge clk) begin
    if (encode_class.kind != KIND_PARITY) begin
      disparity <= disparity_after;
    end
  end

  assign data_symbol = encode_class.kind == KIND_PAYLOAD;
  assign hbr_raw = (encode_class.kind == KIND_PARITY) ? parity[encode_class.interleave] : code_group;

  // stage 3 outputs
  always_ff @(posedge clk) begin
    if (rate_uhbr) begin
      expected_raw <= uhbr_raw;
      expected_payload <= placed_payload & uhbr_mask;
      payload_mask <= uhbr_mask;
      keystream <= placed_key & uhbr_mask;
    end else begin
      expected_raw <= {10'h000, hbr_raw};
      expected_payload <= {12'h000, data_symbol ? encode_payload[7:0] : 8'h00};
      payload_mask <= {19'h00000, data_symbol};
      keystream <= {12'h000, data_symbol ? encode_key[7:0] : 8'h00};
    end
  end

  // parity encoders, one per interleave
  assign interleave_active[0] = rate_uhbr || !encode_class.interleave;
  assign interleave_active[1] = rate_uhbr || encode_class.interleave;

  always_ff @(posedge clk) begin
    encoder_restart <= interleave_active & {2{encode_class.codeword_first}};
    encoder_absorb <= interleave_active & {2{encode_class.kind != KIND_PARITY}};
    encoder_flush <= interleave_active & {2{encode_class.kind == KIND_PARITY}};
    encoder_amend <= interleave_active & {2{encode_class.message_last && control_changed}};
  end

  assign odd_symbol = rate_uhbr ? expected_raw[19:10] : expected_raw[9:0];

  dprx_rs_encoder #(
    .UHBR_CONTROL_CHANGE (UHBR_NO_STUFF ^ UHBR_STUFF),
    .HBR_CONTROL_CHANGE  (K28_0_NEGATIVE ^ K28_3_NEGATIVE)
  ) u_parity_even (
    .clk       (clk),
    .rate_uhbr (rate_uhbr),
    .restart   (encoder_restart[0]),
    .absorb    (encoder_absorb[0]),
    .flush     (encoder_flush[0]),
    .amend     (encoder_amend[0]),
    .symbol    (expected_raw[9:0]),
    .parity    (parity[0])
  );

  dprx_rs_encoder #(
    .UHBR_CONTROL_CHANGE (UHBR_NO_STUFF ^ UHBR_STUFF),
    .HBR_CONTROL_CHANGE  (K28_0_NEGATIVE ^ K28_3_POSITIVE)
  ) u_parity_odd (
    .clk       (clk),
    .rate_uhbr (rate_uhbr),
    .restart   (encoder_restart[1]),
    .absorb    (encoder_absorb[1]),
    .flush     (encoder_flush[1]),
    .amend     (encoder_amend[1]),
    .symbol    (odd_symbol),
    .parity    (parity[1])
  );

endmodule

module dprx_lane_frontend
  import dprx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rate_uhbr,
  input  logic [19:0] phy_word,
  input  logic        realign,
  input  logic        search_restart,
  output logic [19:0] word,
  output logic        frame_start,
  output logic        aligned
);

  // hbr pattern is K28.5 of negative then of positive disparity
  localparam logic [19:0] UHBR_PATTERN = {UHBR_ALIGN_ODD, UHBR_ALIGN_EVEN};
  localparam logic [19:0] HBR_PATTERN = {10'h283, 10'h17C};
  localparam logic [8:0] UHBR_LAST = 9'(UHBR_FRAME_WORDS - 1);
  localparam logic [8:0] HBR_LAST = 9'(HBR_FRAME_WORDS - 1);
  localparam logic [1:0] LAST_MISS = 2'd3;

  logic [19:0] input_word;
  logic [19:0] history;
  logic [39:0] window;
  logic [19:0] pattern;
  logic [19:0] match;
  logic [4:0]  match_shift;
  logic [4:0]  shift;
  logic [19:0] slice;
  logic        found;
  logic [4:0]  found_shift;
  logic        hit;
  logic        confirming;
  logic [8:0]  position;
  logic [8:0]  last_position;
  logic [8:0]  check_position;
  logic        at_check;
  logic [1:0]  misses;
  logic        realign_pending;

  // phy input register
  always_ff @(posedge clk) begin
    input_word <= phy_word;
  end

  // bit history, latest bits on top
  always_ff @(posedge clk) begin
    if (rate_uhbr) begin
      history <= input_word;
    end else begin
      history <= {input_word[9:0], history[19:10]};
    end
  end

  assign window = {input_word, history};
  assign pattern = rate_uhbr ? UHBR_PATTERN : HBR_PATTERN;

  // search at every offset
  always_comb begin
    for (int o = 0; o < 20; o++) begin
      match[o] = window[o + 1 +: 20] == pattern;
    end
    if (!rate_uhbr) begin
      match[19:10] = '0;
    end
  end

  always_comb begin
    match_shift = 5'd0;
    for (int o = 19; o >= 0; o--) begin
      if (match[o]) begin
        match_shift = 5'(o + 1);
      end
    end
  end

  // barrel shifter
  assign slice = 20'(window >> shift);

  always_ff @(posedge clk) begin
    if (rate_uhbr) begin
      word <= slice;
    end else begin
      word <= {10'd0, slice[19:10]};
    end
    found <= |match;
    found_shift <= match_shift;
    hit <= slice == pattern;
  end

  // frame position of the word at the output
  assign last_position = rate_uhbr ? UHBR_LAST : HBR_LAST;
  assign check_position = rate_uhbr ? 9'd0 : 9'd1;
  assign at_check = position == check_position;

  always_ff @(posedge clk) begin
    if (!confirming && !aligned) begin
      shift <= found_shift;
      position <= check_position + 9'd1;
    end else if (position == last_position) begin
      position <= 9'd0;
    end else begin
      position <= position + 9'd1;
    end
  end

  // alignment state
  always_ff @(posedge clk) begin
    if (rst || search_restart) begin
      confirming <= 1'b0;
      aligned <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= aligned && position == last_position;
      if (!confirming && !aligned) begin
        confirming <= found;
      end else if (confirming && at_check) begin
        confirming <= 1'b0;
        aligned <= hit;
      end else if (aligned && at_check && (realign_pending || (!hit && misses == LAST_MISS))) begin
        aligned <= 1'b0;
      end
    end
  end

  // a realign request waits for the next pattern word
  always_ff @(posedge clk) begin
    if (rst || search_restart) begin
      realign_pending <= 1'b0;
    end else begin
      realign_pending <= aligned && (realign || (realign_pending && !at_check));
    end
  end

  always_ff @(posedge clk) begin
    if (confirming || (at_check && hit)) begin
      misses <= 2'd0;
    end else if (at_check) begin
      misses <= misses + 2'd1;
    end
  end

endmodule

module dprx_frame_timing
  import dprx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rate_uhbr,
  input  logic [LANES-1:0]       lane_active,
  input  logic                   deskewed,
  input  logic [LANES-1:0][19:0] word,
  input  logic                   frame_start,
  output logic [8:0]             word_index,
  output logic                   frame_valid,
  output logic                   stuff
);

  localparam logic [9:0] K28_0_NEGATIVE = 10'h0BC;
  localparam logic [9:0] K28_0_POSITIVE = 10'h343;
  localparam logic [9:0] K28_3_NEGATIVE = 10'h33C;
  localparam logic [9:0] K28_3_POSITIVE = 10'h0C3;
  localparam logic [8:0] UHBR_LAST = 9'(UHBR_FRAME_WORDS - 1);
  localparam logic [8:0] HBR_LAST = 9'(HBR_FRAME_WORDS - 1);

  logic [8:0]       count;
  logic [8:0]       next_count;
  logic             tracking;
  logic             first_copy;
  logic             second_copy;
  logic [LANES-1:0] lower_for;
  logic [LANES-1:0] lower_against;
  logic [LANES-1:0] upper_for;
  logic [LANES-1:0] upper_against;
  logic [LANES-1:0] held_for;
  logic [LANES-1:0] held_against;
  logic [LANES-1:0] second_for;
  logic [LANES-1:0] second_against;
  logic [2:0]       lower_for_count;
  logic [2:0]       lower_against_count;
  logic [2:0]       second_for_count;
  logic [2:0]       second_against_count;
  logic [2:0]       first_for_count;
  logic [2:0]       first_against_count;

  // word counter
  always_comb begin
    if (frame_start) begin
      next_count = 9'd1;
    end else if (count == (rate_uhbr ? UHBR_LAST : HBR_LAST)) begin
      next_count = 9'd0;
    end else begin
      next_count = count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
    end else begin
      count <= next_count;
    end
  end

  // the counter is loaded at a frame start, so that word is forced to 0
  assign word_index = frame_start ? 9'd0 : count;

  always_ff @(posedge clk) begin
    if (rst || !deskewed) begin
      tracking <= 1'b0;
    end else if (frame_start) begin
      tracking <= 1'b1;
    end
  end

  assign frame_valid = deskewed && (tracking || frame_start);

  // frame control copies
  always_ff @(posedge clk) begin
    if (rst) begin
      first_copy <= 1'b0;
      second_copy <= 1'b0;
    end else begin
      first_copy <= next_count == (rate_uhbr ? 9'd2 : 9'd4);
      second_copy <= next_count == (rate_uhbr ? 9'd3 : 9'd5);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [9:0] lower;
    logic [9:0] upper;

    assign lower = word[lane][9:0];
    assign upper = word[lane][19:10];

    always_comb begin
      if (rate_uhbr) begin
        lower_for[lane] = lower == UHBR_STUFF;
        lower_against[lane] = lower == UHBR_NO_STUFF;
      end else begin
        lower_for[lane] = lower == K28_3_NEGATIVE || lower == K28_3_POSITIVE;
        lower_against[lane] = lower == K28_0_NEGATIVE || lower == K28_0_POSITIVE;
      end
    end

    assign upper_for[lane] = upper == UHBR_STUFF;
    assign upper_against[lane] = upper == UHBR_NO_STUFF;
  end

  // stuffing vote
  assign second_for = lane_active & (rate_uhbr ? held_for : lower_for);
  assign second_against = lane_active & (rate_uhbr ? held_against : lower_against);

  always_comb begin
    lower_for_count = 3'd0;
    lower_against_count = 3'd0;
    second_for_count = 3'd0;
    second_against_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lower_for_count = lower_for_count + 3'(lane_active[lane] & lower_for[lane]);
      lower_against_count = lower_against_count + 3'(lane_active[lane] & lower_against[lane]);
      second_for_count = second_for_count + 3'(second_for[lane]);
      second_against_count = second_against_count + 3'(second_against[lane]);
    end
  end

  // at uhbr the second copy sits in the upper symbol of the same word, so it
  // is held one cycle and counted with the hbr timing
  always_ff @(posedge clk) begin
    if (first_copy) begin
      first_for_count <= lower_for_count;
      first_against_count <= lower_against_count;
      held_for <= upper_for;
      held_against <= upper_against;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stuff <= 1'b0;
    end else if (second_copy) begin
      stuff <= 4'(first_for_count) + 4'(second_for_count) > 4'(first_against_count) + 4'(second_against_count);
    end
  end

endmodule

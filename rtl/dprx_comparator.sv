module dprx_comparator
  import dprx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rate_uhbr,
  input  logic                 run,
  input  logic [3:0]           lane_active,
  input  logic [2:0]           trigger_mask,
  input  logic                 map_enable,
  input  logic [3:0][19:0]     word,
  input  logic                 frame_start,
  input  logic                 frame_valid,
  input  logic [8:0]           word_index,
  input  logic                 regen_in_step,
  input  logic [19:0]          expected_raw,
  input  logic [19:0]          expected_payload,
  input  logic [19:0]          payload_mask,
  input  logic [3:0][19:0]     decoded_payload,
  input  logic [3:0]           code_error,
  input  logic [3:0]           rs_result_valid,
  input  logic [3:0][1:0][1:0] rs_verdict,
  input  logic [3:0][1:0][1:0] rs_count,
  input  logic [3:0][1:0][7:0] rs_position0,
  input  logic [3:0][1:0][7:0] rs_position1,
  input  logic [3:0][1:0][9:0] rs_value0,
  input  logic [3:0][1:0][9:0] rs_value1,
  output logic                 locked,
  output logic                 in_sync,
  output logic [3:0]           realign,
  output logic                 err_trigger,
  output logic                 map_stream,
  output logic [7:0]           map_update,
  output logic [7:0][7:0]      map_position,
  output logic [7:0]           map_actual,
  output logic [7:0]           map_codeword_start,
  output logic [7:0]           correction_load,
  output logic [7:0][1:0]      correction_count,
  output logic [7:0][7:0]      correction_position0,
  output logic [7:0][7:0]      correction_position1,
  output logic [3:0][4:0]      bit_error_count,
  output logic [3:0][1:0]      symbol_error_count,
  output logic [3:0]           code_error_event,
  output logic [3:0][4:0]      payload_error_count,
  output logic [3:0]           corrected_count,
  output logic [3:0]           miscorrected_count,
  output logic [3:0]           uncorrectable_count,
  output logic                 oos_word,
  output logic                 checked_word
);

  function automatic logic [1:0] ones3(input logic [2:0] bits);
    return {(bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1])), ^bits};
  endfunction

  function automatic logic [3:0] ones10(input logic [9:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = {1'b0, ones3(bits[2:0])} + {1'b0, ones3(bits[5:3])};
    high = {1'b0, ones3(bits[8:6])} + {2'b0, bits[9]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = {1'b0, ones3(bits[2:0])} + {1'b0, ones3(bits[5:3])};
    high = {1'b0, ones3({1'b0, bits[7:6]})};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // data code group of either column
  function automatic logic data_group(input logic [9:0] group);
    logic [5:0] six;
    logic [3:0] four;
    logic [2:0] ones;
    logic       six_valid;
    logic       negative_after;
    logic       positive_after;
    logic       alternate_positive;
    logic       alternate_negative;
    logic       four_negative;
    logic       four_positive;
    six = group[5:0];
    four = group[9:6];
    ones = {1'b0, ones3(six[2:0])} + {1'b0, ones3(six[5:3])};
    six_valid = ones >= 3'd2 && ones <= 3'd4 && six != 6'b000011 && six != 6'b001111 && six != 6'b110000 && six != 6'b111100;
    negative_after = ones == 3'd2 || six == 6'b000111;
    positive_after = ones == 3'd4 || six == 6'b111000;
    // users of the alternate x.7
    alternate_positive = six == 6'b001011 || six == 6'b001101 || six == 6'b001110;
    alternate_negative = six == 6'b110001 || six == 6'b110010 || six == 6'b110100;
    four_negative = four == 4'b1101 || four == 4'b1001 || four == 4'b1010 || four == 4'b0011 || four == 4'b1011 ||
                    four == 4'b0101 || four == 4'b0110 || (four == 4'b0111 && !alternate_negative) ||
                    (four == 4'b1110 && alternate_negative);
    four_positive = four == 4'b0010 || four == 4'b1001 || four == 4'b1010 || four == 4'b1100 || four == 4'b0100 ||
                    four == 4'b0101 || four == 4'b0110 || (four == 4'b1000 && !alternate_positive) ||
                    (four == 4'b0001 && alternate_positive);
    if (negative_after) begin
      return six_valid && four_negative;
    end
    if (positive_after) begin
      return six_valid && four_positive;
    end
    return six_valid && (four_negative || four_positive);
  endfunction

  // hbr frame control groups
  localparam logic [9:0] K28_0_NEGATIVE = 10'h0BC;
  localparam logic [9:0] K28_0_POSITIVE = 10'h343;
  localparam logic [9:0] K28_3_NEGATIVE = 10'h33C;
  localparam logic [9:0] K28_3_POSITIVE = 10'h0C3;
  localparam logic [9:0] CONTROL_CHANGE = K28_0_NEGATIVE ^ K28_3_NEGATIVE;

  logic [3:0] active;

  assign active = lane_active;

  // compared bits of each lane
  logic [3:0][19:0] lane_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_mask
    assign lane_mask[lane] = {{10{active[lane] && rate_uhbr}}, {10{active[lane]}}};
  end

  // bad word limit
  logic [2:0] active_lanes;
  logic [5:0] bad_limit;

  assign active_lanes = {2'b0, active[0]} + {2'b0, active[1]} + {2'b0, active[2]} + {2'b0, active[3]};

  always_ff @(posedge clk) begin
    if (rate_uhbr) begin
      bad_limit <= 6'(active_lanes * 10);
    end else begin
      bad_limit <= 6'(active_lanes * 5);
    end
  end

  // stage 3 registers
  logic [3:0][19:0] received;
  logic             start3;
  logic [8:0]       index3;
  logic             valid3;

  always_ff @(posedge clk) begin
    received <= word;
    start3 <= frame_start;
    index3 <= word_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= frame_valid;
    end
  end

  // the regenerator cannot know the stuffing flag of a frame when its frame
  // control reaches stage 3. The received copies are voted on here and the
  // frame control is compared against the code that won. At HBR the second
  // copy arrives one word after the first, so the first copy is compared
  // both ways and the result is picked at stage 4
  logic [3:0][1:0] copy_for;
  logic [3:0][1:0] copy_against;
  logic [3:0]      votes_for;
  logic [3:0]      votes_against;
  logic            vote;
  logic            control_stuff;
  logic            control_uhbr;
  logic            control_first;
  logic            control_second;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_vote
    logic [1:0][9:0] copy;

    assign copy[0] = rate_uhbr ? word[lane][9:0] : received[lane][9:0];
    assign copy[1] = rate_uhbr ? word[lane][19:10] : word[lane][9:0];

    for (genvar i = 0; i < 2; i++) begin : gen_copy
      assign copy_for[lane][i] = active[lane] && (rate_uhbr ? copy[i] == UHBR_STUFF : copy[i] == K28_3_NEGATIVE || copy[i] == K28_3_POSITIVE);
      assign copy_against[lane][i] = active[lane] && (rate_uhbr ? copy[i] == UHBR_NO_STUFF : copy[i] == K28_0_NEGATIVE || copy[i] == K28_0_POSITIVE);
    end
  end

  assign votes_for = ones8(copy_for);
  assign votes_against = ones8(copy_against);
  assign vote = votes_for > votes_against;

  always_ff @(posedge clk) begin
    control_stuff <= vote;
    control_uhbr <= rate_uhbr && word_index == 9'd2;
    control_first <= !rate_uhbr && word_index == 9'd4;
    control_second <= !rate_uhbr && word_index == 9'd5;
  end

  // expected word
  logic [19:0] expected_word;

  always_comb begin
    expected_word = expected_raw;
    if (control_uhbr) begin
      expected_word = control_stuff ? {UHBR_STUFF, UHBR_STUFF} : {UHBR_NO_STUFF, UHBR_NO_STUFF};
    end else if (control_first) begin
      expected_word = {10'd0, K28_0_NEGATIVE};
    end else if (control_second) begin
      expected_word = {10'd0, control_stuff ? K28_3_POSITIVE : K28_0_NEGATIVE};
    end
  end

  logic [3:0][19:0] difference3;
  logic [7:0][3:0]  symbol_ones3;
  logic [7:0]       symbol_wrong3;
  logic [3:0][3:0]  other_ones3;
  logic [3:0]       other_wrong3;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_difference
    logic [9:0] other;

    assign difference3[lane] = (received[lane] ^ expected_word) & lane_mask[lane];

    for (genvar half = 0; half < 2; half++) begin : gen_symbol
      assign symbol_ones3[2 * lane + half] = ones10(difference3[lane][10 * half +: 10]);
      assign symbol_wrong3[2 * lane + half] = |difference3[lane][10 * half +: 10];
    end

    // first hbr copy as K28.3
    assign other = difference3[lane][9:0] ^ (CONTROL_CHANGE & {10{active[lane]}});
    assign other_ones3[lane] = ones10(other);
    assign other_wrong3[lane] = |other;
  end

  // an hbr payload byte is wrong when the received group is no data group of
  // either column, even when it decodes to the expected byte (D28.5 read as
  // K28.5)
  logic [3:0] not_data3;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_data_group
    assign not_data3[lane] = !data_group(received[lane][9:0]);
  end

  // stage 4 compare
  logic [3:0][19:0] difference4;
  logic [7:0][3:0]  symbol_ones4;
  logic [7:0]       symbol_wrong4;
  logic [3:0][3:0]  other_ones;
  logic [3:0]       other_wrong;
  logic [3:0]       not_data;
  logic             control_other;
  logic             start;
  logic             first_word;
  logic [8:0]       index;
  logic [19:0]      payload_expected;
  logic [19:0]      payload_bits;

  always_ff @(posedge clk) begin
    difference4 <= difference3;
    symbol_ones4 <= symbol_ones3;
    symbol_wrong4 <= symbol_wrong3;
    other_ones <= other_ones3;
    other_wrong <= other_wrong3;
    not_data <= not_data3;
    control_other <= control_first && vote;
    start <= start3;
    index <= index3;
    payload_expected <= expected_payload;
    payload_bits <= payload_mask;
  end

  logic [3:0][19:0] difference;
  logic [7:0][3:0]  symbol_ones;
  logic [7:0]       symbol_wrong;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_control
    assign difference[lane] = difference4[lane] ^ {10'd0, CONTROL_CHANGE & {10{control_other && active[lane]}}};
    assign symbol_ones[2 * lane] = control_other ? other_ones[lane] : symbol_ones4[2 * lane];
    assign symbol_ones[2 * lane + 1] = symbol_ones4[2 * lane + 1];
    assign symbol_wrong[2 * lane] = control_other ? other_wrong[lane] : symbol_wrong4[2 * lane];
    assign symbol_wrong[2 * lane + 1] = symbol_wrong4[2 * lane + 1];
  end

  // the records shift their older frames on a second frame start, decoded
  // from the word index, to keep the load of several hundred flops off the
  // compare path. Both starts agree whenever the block is locked
  always_ff @(posedge clk) begin
    first_word <= index3 == 9'd0;
  end

  // the lock starts only at a frame start, so every compared frame is
  // compared from its word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
    end else begin
      locked <= run && valid3 && regen_in_step && (start3 || locked);
    end
  end

  // sync
  logic       bad;
  logic [3:0] bad_run;
  logic       out_of_sync;
  logic       last_bad;
  logic       sync_loss;
  logic       out_now;
  logic       compared;

  assign last_bad = bad && checked_word;
  assign sync_loss = last_bad && bad_run == 4'd15;
  assign out_now = locked && !rst && !start && (out_of_sync || sync_loss);
  assign compared = locked && !rst && !out_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_run <= 4'd0;
      out_of_sync <= 1'b0;
      checked_word <= 1'b0;
      oos_word <= 1'b0;
    end else begin
      if (start || !last_bad || sync_loss) begin
        bad_run <= 4'd0;
      end else begin
        bad_run <= bad_run + 4'd1;
      end
      out_of_sync <= out_now;
      checked_word <= compared;
      oos_word <= out_now;
    end
  end

  assign in_sync = checked_word;

  // wrong bit counts
  logic [3:0][4:0] lane_ones;
  logic [5:0]      low_pair;
  logic [5:0]      high_pair;
  logic [6:0]      word_ones;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_ones
    assign lane_ones[lane] = {1'b0, symbol_ones[2 * lane]} + {1'b0, symbol_ones[2 * lane + 1]};
  end

  assign low_pair = {1'b0, lane_ones[0]} + {1'b0, lane_ones[1]};
  assign high_pair = {1'b0, lane_ones[2]} + {1'b0, lane_ones[3]};
  assign word_ones = {1'b0, low_pair} + {1'b0, high_pair};

  always_ff @(posedge clk) begin
    bad <= word_ones > {1'b0, bad_limit};
  end

  logic [3:0] lane_bad;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_bad
    always_ff @(posedge clk) begin
      lane_bad[lane] <= lane_ones[lane] > (rate_uhbr ? 5'd10 : 5'd5);
    end
  end

  // codeword symbols in this word
  logic [7:0]      present;
  logic [7:0]      codeword_wrong;
  logic [7:0][9:0] codeword_value;
  logic [7:0]      position;
  logic            position_zero;

  for (genvar m = 0; m < 8; m++) begin : gen_present
    assign present[m] = active[m / 2] && (rate_uhbr || index[0] == m[0]);
    assign codeword_wrong[m] = rate_uhbr ? symbol_wrong[m] : symbol_wrong[2 * (m / 2)];
    assign codeword_value[m] = rate_uhbr ? difference[m / 2][10 * (m % 2) +: 10] : difference[m / 2][9:0];
  end

  assign position = rate_uhbr ? index[7:0] : index[8:1];
  assign position_zero = position == 8'd0;

  // whole frames, newest first
  logic [2:0] frame_whole;

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      frame_whole <= 3'b000;
    end else if (start) begin
      frame_whole <= {frame_whole[1:0], compared};
    end else begin
      frame_whole[0] <= frame_whole[0] && compared;
    end
  end

  // the decoder result for codeword c comes with word 0 of frame c+3 at
  // stage 2, while the last words of frame c+2 are still being compared, so
  // the oldest record is still that of frame c
  logic [7:0] result_taken;

  for (genvar m = 0; m < 8; m++) begin : gen_taken
    assign result_taken[m] = frame_start && locked && frame_whole[2] && rs_result_valid[m / 2] && active[m / 2];
  end

  // codeword records
  logic [7:0] reach_three;
  logic [7:0] corrected;
  logic [7:0] miscorrected;
  logic [7:0] uncorrectable;

  for (genvar m = 0; m < 8; m++) begin : gen_record
    dprx_compare_record u_record (
      .clk           (clk),
      .first         (start),
      .shift         (first_word),
      .symbol        (compared && present[m]),
      .wrong         (codeword_wrong[m]),
      .position      (position),
      .value         (codeword_value[m]),
      .reach_three   (reach_three[m]),
      .result        (result_taken[m]),
      .verdict       (rs_verdict[m / 2][m % 2]),
      .count         (rs_count[m / 2][m % 2]),
      .position0     (rs_position0[m / 2][m % 2]),
      .position1     (rs_position1[m / 2][m % 2]),
      .value0        (rs_value0[m / 2][m % 2]),
      .value1        (rs_value1[m / 2][m % 2]),
      .corrected     (corrected[m]),
      .miscorrected  (miscorrected[m]),
      .uncorrectable (uncorrectable[m])
    );
  end

  // frame control codes of each lane
  // a false timing takes its frame control copies from other symbols of the transmitted frame, which
  // hold a frame control code only where the stream carries one, while the transmitter's timing loses
  // the code of a lane only in a frame that hits both of that lane's copies
  logic [3:0] control_code;
  logic [3:0] control_seen;
  logic [3:0] lane_control;
  logic       control_word;

  assign control_word = rate_uhbr ? word_index == 9'd2 : control_first;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_control_code
    assign control_code[lane] = |copy_for[lane] || |copy_against[lane];

    always_ff @(posedge clk) begin
      control_seen[lane] <= control_word && control_code[lane];
    end

    always_ff @(posedge clk) begin
      if (rst || !locked) begin
        lane_control[lane] <= 1'b1;
      end else if (start) begin
        lane_control[lane] <= 1'b0;
      end else if (control_seen[lane]) begin
        lane_control[lane] <= 1'b1;
      end
    end
  end

  // misaligned frames of each lane
  // a lane locked on a copy of the pattern that the payload holds at a fixed frame position never
  // misses it, so the fourth frame in a row with 32 or more bad words of that lane (words lost to sync
  // included, since a false timing can lose sync early in every frame) or without a frame control code
  // of that lane sends that lane alone searching again
  logic [3:0]      lane_last_bad;
  logic [3:0][5:0] lane_bad_words;
  logic [3:0][1:0] lane_misaligned_frames;
  logic [3:0]      lane_misaligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_misaligned
    assign lane_last_bad[lane] = lane_bad[lane] && (checked_word || oos_word);
    assign lane_misaligned[lane] = lane_bad_words[lane][5] || (lane_bad_words[lane] == 6'd31 && lane_last_bad[lane]) || (active[lane] && !lane_control[lane]);

    always_ff @(posedge clk) begin
      if (rst || !locked) begin
        lane_bad_words[lane] <= 6'd0;
        lane_misaligned_frames[lane] <= 2'd0;
        realign[lane] <= 1'b0;
      end else begin
        realign[lane] <= start && lane_misaligned[lane] && lane_misaligned_frames[lane] == 2'd3;
        if (start) begin
          lane_bad_words[lane] <= 6'd0;
          lane_misaligned_frames[lane] <= lane_misaligned[lane] ? lane_misaligned_frames[lane] + 2'd1 : 2'd0;
        end else if (lane_last_bad[lane] && !lane_bad_words[lane][5]) begin
          lane_bad_words[lane] <= lane_bad_words[lane] + 6'd1;
        end
      end
    end
  end

  // a link reset clears RUN and frees the counters before this stage is flushed, so clear it then but not in a rate switch
  always_ff @(posedge clk) begin
    if (rst && !run) begin
      corrected_count <= 4'd0;
      miscorrected_count <= 4'd0;
      uncorrectable_count <= 4'd0;
    end else begin
      corrected_count <= ones8(corrected);
      miscorrected_count <= ones8(miscorrected);
      uncorrectable_count <= ones8(uncorrectable);
    end
  end

  // corrections wait for the codeword start of their map, one word later for
  // interleave 1 at HBR, so an engine never holds a correction for a codeword
  // that it does not see start
  logic [7:0] correction_pending;

  for (genvar m = 0; m < 8; m++) begin : gen_correction
    always_ff @(posedge clk) begin
      if (frame_start) begin
        correction_pending[m] <= result_taken[m] && rs_verdict[m / 2][m % 2] == VERDICT_CORRECTED;
        correction_count[m] <= rs_count[m / 2][m % 2];
        correction_position0[m] <= rs_position0[m / 2][m % 2];
        correction_position1[m] <= rs_position1[m / 2][m % 2];
      end
    end
  end

  // map updates begin at a frame start, so that an engine sees the codeword
  // start that brings its corrections
  logic map_frame;
  logic map_now;

  assign map_now = map_enable && locked && (start || map_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      map_frame <= 1'b0;
      map_stream <= 1'b0;
      map_update <= 8'd0;
      correction_load <= 8'd0;
    end else begin
      map_frame <= map_now;
      map_stream <= map_now;
      map_update <= {8{compared && map_now}} & present;
      correction_load <= {8{compared && map_now && position_zero}} & present & correction_pending;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : gen_map
    always_ff @(posedge clk) begin
      map_position[m] <= position;
      map_actual[m] <= codeword_wrong[m];
      map_codeword_start[m] <= position_zero;
    end
  end

  // trigger
  // a miscorrected verdict counts at stage 4 beside word 0 of frame c+3, the
  // word that takes it, so the trigger reads that count under the word's
  // compare and a count where no word is compared fires nothing
  logic miscorrection;

  assign miscorrection = miscorrected_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_trigger <= 1'b0;
    end else begin
      err_trigger <= compared && ((trigger_mask[0] && |symbol_wrong) || (trigger_mask[1] && |reach_three) || (trigger_mask[2] && miscorrection));
    end
  end

  // error counts per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_counts
    logic [19:0] payload_difference;
    logic        byte_wrong;

    assign payload_difference = (decoded_payload[lane] ^ payload_expected) & payload_bits & lane_mask[lane];
    assign byte_wrong = payload_bits[0] && active[lane] && (not_data[lane] || decoded_payload[lane][7:0] != payload_expected[7:0]);

    always_ff @(posedge clk) begin
      bit_error_count[lane] <= compared ? lane_ones[lane] : 5'd0;
      symbol_error_count[lane] <= compared ? {1'b0, symbol_wrong[2 * lane]} + {1'b0, symbol_wrong[2 * lane + 1]} : 2'd0;
      code_error_event[lane] <= compared && !rate_uhbr && active[lane] && code_error[lane];
    end

    always_ff @(posedge clk) begin
      if (!compared) begin
        payload_error_count[lane] <= 5'd0;
      end else if (rate_uhbr) begin
        payload_error_count[lane] <= {1'b0, ones10(payload_difference[9:0])} + {1'b0, ones10(payload_difference[19:10])};
      end else begin
        payload_error_count[lane] <= {4'd0, byte_wrong};
      end
    end
  end

endmodule

module dprx_deskew
  import dprx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       lane_active,
  input  logic [LANES-1:0]       lane_aligned,
  input  logic [LANES-1:0][19:0] in_word,
  input  logic [LANES-1:0]       in_frame_start,
  output logic [LANES-1:0][19:0] out_word,
  output logic                   out_frame_start,
  output logic                   deskewed,
  output logic                   search_restart
);

  logic [LANES-1:0] head_start;
  logic [LANES-1:0] ready;
  logic [LANES-1:0] waiting;
  logic             all_ready;
  logic             any_start;
  logic             blocked;
  logic             release_lanes;
  logic             flush;

  // lane agreement
  assign ready = ~lane_active | (lane_aligned & head_start);
  assign all_ready = &ready;
  assign any_start = |(lane_active & head_start);
  assign blocked = |(lane_active & ~lane_aligned);
  assign release_lanes = !deskewed && all_ready;
  assign flush = deskewed && (blocked || (any_start && !all_ready));
  assign waiting = (deskewed || all_ready) ? '0 : lane_active & head_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      deskewed <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_frame_start <= all_ready;
      if (release_lanes) begin
        deskewed <= 1'b1;
      end else if (flush) begin
        deskewed <= 1'b0;
      end
    end
  end

  // search timeout
  // lanes aligned on pattern positions further apart than the fifo never deskew, so every lane
  // searches again after four frames of lane 0. The restart word steps by 16 at every restart, so
  // that a restart which splits the lanes across two positions does not recur at the same place
  logic       stalled;
  logic [1:0] stalled_frames;
  logic       stalled_long;
  logic [6:0] stalled_words;
  logic [6:0] restart_word;

  assign stalled = !deskewed && &(~lane_active | lane_aligned);

  always_ff @(posedge clk) begin
    if (rst || !stalled || search_restart) begin
      stalled_frames <= 2'd0;
      stalled_long <= 1'b0;
      stalled_words <= 7'd0;
    end else if (stalled_long) begin
      stalled_words <= stalled_words + 7'd1;
    end else if (in_frame_start[0]) begin
      stalled_frames <= stalled_frames + 2'd1;
      stalled_long <= stalled_frames == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_restart <= 1'b0;
      restart_word <= 7'd20;
    end else begin
      search_restart <= stalled && stalled_long && stalled_words == restart_word;
      if (search_restart) begin
        restart_word <= restart_word == 7'd68 ? 7'd20 : restart_word + 7'd16;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [DESKEW_DEPTH-1:0][20:0] delay_line;
    logic [DESKEW_DEPTH:0][20:0]   tap;
    logic [DESKEW_DEPTH:0]         tap_select;
    logic [20:0]                   head;

    // fifo written every cycle, tap 0 is the bypass
    always_ff @(posedge clk) begin
      delay_line <= tap[DESKEW_DEPTH-1:0];
    end

    assign tap = {delay_line, in_frame_start[lane], in_word[lane]};

    always_comb begin
      head = '0;
      for (int k = 0; k <= DESKEW_DEPTH; k++) begin
        head = head | (tap[k] & {21{tap_select[k]}});
      end
    end

    assign head_start[lane] = head[20];

    // a lane that has waited DESKEW_DEPTH words gives up and returns to the bypass
    always_ff @(posedge clk) begin
      if (rst || flush || (waiting[lane] && tap_select[DESKEW_DEPTH])) begin
        tap_select <= {{DESKEW_DEPTH{1'b0}}, 1'b1};
      end else if (waiting[lane]) begin
        tap_select <= tap_select << 1;
      end
    end

    always_ff @(posedge clk) begin
      out_word[lane] <= head[19:0];
    end
  end

endmodule

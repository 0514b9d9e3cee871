module dprx_counters (
  input  logic            clk,
  input  logic            rst,
  input  logic            snapshot,
  input  logic            clear,
  input  logic [3:0][4:0] bit_error_count,
  input  logic [3:0][1:0] symbol_error_count,
  input  logic [3:0]      code_error_event,
  input  logic [3:0][4:0] payload_error_count,
  input  logic [3:0]      corrected_count,
  input  logic [3:0]      miscorrected_count,
  input  logic [3:0]      uncorrectable_count,
  input  logic            oos_word,
  input  logic            checked_word,
  input  logic            trigger,
  input  logic [4:0]      index,
  output logic [31:0]     value
);

  // counts in read order
  localparam int COUNTS = 21;
  localparam int TRIGGERS = 20;

  logic [COUNTS-1:0][4:0] increment;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign increment[4 * lane] = bit_error_count[lane];
    assign increment[4 * lane + 1] = {3'd0, symbol_error_count[lane]};
    assign increment[4 * lane + 2] = {4'd0, code_error_event[lane]};
    assign increment[4 * lane + 3] = payload_error_count[lane];
  end

  assign increment[16] = {1'b0, corrected_count};
  assign increment[17] = {1'b0, miscorrected_count};
  assign increment[18] = {1'b0, uncorrectable_count};
  assign increment[19] = {4'd0, oos_word};
  assign increment[TRIGGERS] = {4'd0, trigger};

  logic [COUNTS-1:0][31:0] count;
  logic [COUNTS-1:0][31:0] held;

  for (genvar i = 0; i < COUNTS; i++) begin : gen_count
    logic [32:0] sum;

    assign sum = {1'b0, count[i]} + {28'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        count[i] <= 32'd0;
      end else if (sum[32]) begin
        count[i] <= 32'hFFFF_FFFF;
      end else begin
        count[i] <= sum[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held[i] <= 32'd0;
      end else if (snapshot) begin
        held[i] <= count[i];
      end
    end
  end

  // checked words
  logic [47:0] checked;
  logic [47:0] checked_held;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      checked <= 48'd0;
    end else if (checked_word && checked != 48'hFFFF_FFFF_FFFF) begin
      checked <= checked + 48'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_held <= 48'd0;
    end else if (snapshot) begin
      checked_held <= checked;
    end
  end

  // read port
  always_comb begin
    case (index)
      5'd20: value = checked_held[31:0];
      5'd21: value = {16'd0, checked_held[47:32]};
      5'd22: value = held[TRIGGERS];
      default: value = index < 5'd20 ? held[index] : 32'd0;
    endcase
  end

endmodule

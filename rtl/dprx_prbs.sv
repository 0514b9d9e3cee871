module dprx_prbs #(
  parameter int                LENGTH = 7,
  parameter logic [LENGTH-1:0] TAPS = 7'b110_0000,
  parameter int                OUTPUTS = 20
) (
  input  logic               clk,
  input  logic               load,
  input  logic               step_8,
  input  logic               step_16,
  input  logic               step_20,
  output logic [OUTPUTS-1:0] bits
);

  // matrices are flat vectors with row i at bit i * LENGTH, because icarus
  // cannot index packed arrays inside constant functions
  localparam int SIZE = LENGTH * LENGTH;

  // state bit i holds the bit sent i + 1 bits earlier, so TAPS bit e - 1 is the
  // term x^e, and each new bit is the feedback bit, shifted in at bit 0
  function automatic logic [LENGTH-1:0] feedback_of(logic [SIZE-1:0] rows);
    logic [LENGTH-1:0] feedback;
    feedback = '0;
    for (int i = 0; i < LENGTH; i++) begin
      if (TAPS[i]) begin
        feedback = feedback ^ rows[i * LENGTH +: LENGTH];
      end
    end
    return feedback;
  endfunction

  function automatic logic [SIZE-1:0] identity();
    logic [SIZE-1:0] rows;
    rows = '0;
    for (int i = 0; i < LENGTH; i++) begin
      rows[i * LENGTH + i] = 1'b1;
    end
    return rows;
  endfunction

  function automatic logic [SIZE-1:0] shifted_in(logic [SIZE-1:0] rows, logic [LENGTH-1:0] feedback);
    logic [SIZE-1:0] result;
    result = rows << LENGTH;
    result[LENGTH-1:0] = feedback;
    return result;
  endfunction

  // row i selects the present state bits whose sum is state bit i after the step
  function automatic logic [SIZE-1:0] advance(int steps);
    logic [SIZE-1:0] rows;
    rows = identity();
    for (int n = 0; n < steps; n++) begin
      rows = shifted_in(rows, feedback_of(rows));
    end
    return rows;
  endfunction

  // output bit 0 is the next bit to be sent
  function automatic logic [OUTPUTS*LENGTH-1:0] lookahead();
    logic [OUTPUTS*LENGTH-1:0] outputs;
    logic [SIZE-1:0] rows;
    rows = identity();
    for (int j = 0; j < OUTPUTS; j++) begin
      outputs[j * LENGTH +: LENGTH] = feedback_of(rows);
      rows = shifted_in(rows, feedback_of(rows));
    end
    return outputs;
  endfunction

  function automatic logic [LENGTH-1:0] apply(logic [SIZE-1:0] rows, logic [LENGTH-1:0] value);
    logic [LENGTH-1:0] result;
    for (int i = 0; i < LENGTH; i++) begin
      result[i] = ^(rows[i * LENGTH +: LENGTH] & value);
    end
    return result;
  endfunction

  localparam logic [SIZE-1:0] STEP_8 = advance(8);
  localparam logic [SIZE-1:0] STEP_16 = advance(16);
  localparam logic [SIZE-1:0] STEP_20 = advance(20);
  localparam logic [OUTPUTS*LENGTH-1:0] OUTPUT_ROWS = lookahead();

  logic [LENGTH-1:0] state;

  always_ff @(posedge clk) begin
    if (load) begin
      state <= '1;
    end else if (step_20) begin
      state <= apply(STEP_20, state);
    end else if (step_16) begin
      state <= apply(STEP_16, state);
    end else if (step_8) begin
      state <= apply(STEP_8, state);
    end
  end

  always_comb begin
    for (int j = 0; j < OUTPUTS; j++) begin
      bits[j] = ^(OUTPUT_ROWS[j * LENGTH +: LENGTH] & state);
    end
  end

endmodule

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_PERIOD = 10.0;

  // design ports
  logic        clk_uhbr = 1'b0;
  logic        clk_hbr = 1'b0;
  logic        link_rst_n = 1'b1;
  logic [79:0] phy_rx_data = '0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        err_trigger;
  logic        status_lock;
  logic [3:0]  status_aligned;
  logic        status_uhbr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  cerredo_dprx dut (
    .clk_uhbr       (clk_uhbr),
    .clk_hbr        (clk_hbr),
    .link_rst_n     (link_rst_n),
    .phy_rx_data    (phy_rx_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .err_trigger    (err_trigger),
    .status_lock    (status_lock),
    .status_aligned (status_aligned),
    .status_uhbr    (status_uhbr),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // one pattern register per chain, each from its own seed
  function automatic logic [30:0] prbs31_step(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  logic       sent [CHAINS][MAX_CYCLES];
  logic       seen [CHAINS][MAX_CYCLES];
  int         expected_length [CHAINS];
  logic       expected_invert [CHAINS];

  initial begin
    logic [30:0] state [CHAINS];
    int          cycles;
    int          failures;
    int          value;
    string       name;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL +cycles=N with N from 1 to %0d is needed", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no +length%0d", chain);
        $finish;
      end
      expected_length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no +invert%0d", chain);
        $finish;
      end
      expected_invert[chain] = value[0];
      state[chain] = 31'h1 + 31'(chain) * 31'h0101_0103;
    end

    // shift, sampling scan_out and then moving scan_in on each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = prbs31_step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // the flops start unknown, so the first known bit at the output gives the length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int wrong;
      length = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++)
        if (seen[chain][cycle] === 1'b0 || seen[chain][cycle] === 1'b1)
          length = cycle;
      compared = 0;
      wrong = 0;
      if (length >= 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ expected_invert[chain]))
            wrong++;
        end
      end
      $display("chain %0d: length %0d, expected %0d, %0s, %0d bits compared, %0d wrong",
               chain, length, expected_length[chain], expected_invert[chain] ? "inverting" : "not inverting", compared, wrong);
      if (length != expected_length[chain] || wrong != 0 || compared < cycles - expected_length[chain]) begin
        $display("SCAN FAIL chain %0d", chain);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule

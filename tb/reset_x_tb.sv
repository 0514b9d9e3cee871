module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real UHBR_PERIOD = 1.0;
  localparam real HBR_PERIOD = 1.2345;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real APB_DELAY = 1.0;
  localparam int RESET_PCLK = 10;
  localparam int RELEASE_PCLK = 20;
  localparam int APB_WAIT_LIMIT = 300;
  localparam int SWITCH_POLLS = 20;

  // Link outputs are checked from the fifth rising edge of the selected word clock after
  // link_rst_n rises: two edges for the leg reset synchronizer, one for the leg enable, and the
  // two clk_link edges after which the specification has the outputs cleared.
  localparam int LINK_BOUND_EDGES = 5;

  // about three hbr frames after the release
  localparam real RUN_AFTER_RELEASE = 2000.0;

  localparam logic [15:0] RATE = 16'h0004;
  localparam logic [15:0] LINK_STATUS = 16'h0008;

  // design ports
  logic        clk_uhbr = 1'b0;
  logic        clk_hbr = 1'b0;
  logic        link_rst_n = 1'b1;
  logic [79:0] phy_rx_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        err_trigger;
  logic        status_lock;
  logic [3:0]  status_aligned;
  logic        status_uhbr;
  logic        scan_clk = 1'b0;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // run options
  logic hbr = 1'b0;
  logic unknown_inputs = 1'b0;
  logic switched = 1'b0;
  logic hbr_selected = 1'b0;
  string rate_name;
  string run_name;

  // check state
  logic        apb_checking = 1'b0;
  logic        link_checking = 1'b0;
  int          release_edges = -1;
  int          link_samples = 0;
  int          apb_samples = 0;
  int          reads = 0;
  int          failures = 0;
  logic [15:0] read_address;
  logic        reading = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("RESET FAIL %s at %0.3f ns (%s)", message, $realtime, run_name);
    if (failures >= 10)
      $finish;
  endtask

  // clocks
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + UHBR_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_uhbr = ~clk_uhbr;
    end
  end

  // exact time line, because the 617.25 ps half period is off the 1 ps grid
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + HBR_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_hbr = ~clk_hbr;
    end
  end

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // inputs that the interface leaves free
  function automatic logic [79:0] phy_idle();
    logic [79:0] word;
    word = '0;
    if (unknown_inputs && link_rst_n !== 1'b1)
      word = 'x;
    else if (unknown_inputs && hbr_selected)
      for (int lane = 0; lane < 4; lane++)
        word[20 * lane + 10 +: 10] = 'x;
    return word;
  endfunction

  always @(link_rst_n or hbr_selected)
    phy_rx_data = phy_idle();

  task automatic apb_idle();
    apb_psel = unknown_inputs && presetn !== 1'b1 ? 1'bx : 1'b0;
    apb_penable = unknown_inputs ? 1'bx : 1'b0;
    apb_pwrite = unknown_inputs ? 1'bx : 1'b0;
    apb_paddr = unknown_inputs ? 'x : '0;
    apb_pwdata = unknown_inputs ? 'x : '0;
  endtask

  always @(presetn)
    if (apb_psel !== 1'b1)
      apb_psel = unknown_inputs && presetn !== 1'b1 ? 1'bx : 1'b0;

  // apb master
  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(posedge pclk);
    #(APB_DELAY);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : unknown_inputs ? 'x : '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    @(posedge pclk);
    #(APB_DELAY);
    apb_penable = 1'b1;
    read_address = address;
    reading = !write;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("apb access to 0x%04h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    reading = 1'b0;

    @(posedge pclk);
    #(APB_DELAY);
    apb_idle();
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    $display("%0.3f ns: read 0x%04h = 0x%08h pslverr=%b", $realtime, address, data, error);
  endtask

  // apb outputs on every pclk cycle, read data whenever a read completes
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if ((^{apb_pready, apb_pslverr}) === 1'bx)
        fail($sformatf("apb_pready=%b apb_pslverr=%b", apb_pready, apb_pslverr));
      if (reading && apb_pready === 1'b1) begin
        reads++;
        if ((^apb_prdata) === 1'bx)
          fail($sformatf("apb_prdata=%h from 0x%04h", apb_prdata, read_address));
      end
    end
  end

  // link outputs on every cycle of the selected word clock
  always @(posedge (hbr ? clk_hbr : clk_uhbr)) begin
    if (link_rst_n !== 1'b1)
      release_edges = -1;
    else if (release_edges >= 0 && release_edges < LINK_BOUND_EDGES)
      release_edges++;
    link_checking = release_edges == LINK_BOUND_EDGES;
  end

  always @(negedge (hbr ? clk_hbr : clk_uhbr)) begin
    if (link_checking) begin
      link_samples++;
      if ((^{err_trigger, status_lock, status_aligned, status_uhbr}) === 1'bx)
        fail($sformatf("err_trigger=%b status_lock=%b status_aligned=%b status_uhbr=%b",
                       err_trigger, status_lock, status_aligned, status_uhbr));
    end
  end

  // sequence
  initial begin
    logic [31:0] data;
    logic        error;
    real         released;

    rate_name = "uhbr";
    if ($value$plusargs("rate=%s", rate_name) && rate_name != "uhbr" && rate_name != "hbr") begin
      $display("RESET FAIL unknown rate %s", rate_name);
      $finish;
    end
    hbr = rate_name == "hbr";
    switched = hbr && $test$plusargs("switched");
    unknown_inputs = $test$plusargs("unknown");
    run_name = {rate_name, switched ? " after a switch" : "", unknown_inputs ? ", inputs x" : ", inputs 0"};

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = unknown_inputs ? 'x : '0;
    phy_rx_data = phy_idle();
    apb_idle();

    // both resets fall together, from a known high level
    #0.1;
    link_rst_n = 1'b0;
    presetn = 1'b0;
    apb_checking = 1'b1;

    repeat (RESET_PCLK) @(posedge pclk);
    presetn <= 1'b1;

    // apb registers while the link domain is in reset
    repeat (2) @(posedge pclk);
    apb_read(16'h0000, data);
    apb_read(RATE, data);
    apb_read(LINK_STATUS, data);

    // Hbr is reached in one of two ways. The select is written while the link domain is still in
    // reset, so the first leg to open is hbr, or the rate is switched while uhbr runs and a second
    // link reset follows.
    if (hbr && switched) begin
      link_rst_n = 1'b1;
      repeat (RELEASE_PCLK) @(posedge pclk);
      apb_transfer(1'b1, RATE, 32'h0, data, error);
      if (error !== 1'b0)
        fail($sformatf("RATE write ended with pslverr=%b", error));
      hbr_selected = 1'b1;
      data = 32'h100;
      for (int poll = 0; poll < SWITCH_POLLS && data[8] !== 1'b0; poll++)
        apb_read(RATE, data);
      if (data[8] !== 1'b0)
        fail($sformatf("RATE=0x%08h after %0d reads, still switching", data, SWITCH_POLLS));
      link_rst_n = 1'b0;
      repeat (RESET_PCLK) @(posedge pclk);
    end else if (hbr) begin
      apb_transfer(1'b1, RATE, 32'h0, data, error);
      if (error !== 1'b0)
        fail($sformatf("RATE write ended with pslverr=%b", error));
      hbr_selected = 1'b1;
    end

    repeat (RELEASE_PCLK) @(posedge pclk);
    link_rst_n = 1'b1;
    release_edges = 0;
    released = $realtime;

    // registers of both domains
    repeat (20) @(posedge pclk);
    apb_read(16'h0000, data);
    apb_read(RATE, data);
    apb_read(LINK_STATUS, data);
    apb_read(16'h0010, data);
    apb_read(16'h0014, data);
    apb_read(16'h003C, data);
    apb_read(16'h0040, data);
    apb_read(16'h0100, data);
    apb_read(16'h0130, data);
    apb_read(16'h0150, data);
    apb_read(16'h0158, data);
    apb_read(16'h0FF0, data);

    #(released + RUN_AFTER_RELEASE - $realtime);
    apb_read(RATE, data);
    if (data[9] !== !hbr || data[10] !== hbr)
      fail($sformatf("RATE=0x%08h shows the wrong leg open", data));
    if (status_uhbr !== !hbr)
      fail($sformatf("status_uhbr=%b", status_uhbr));

    if (link_samples == 0 || apb_samples == 0 || reads == 0)
      fail($sformatf("nothing checked: %0d link samples, %0d apb samples, %0d reads", link_samples, apb_samples, reads));
    $display("reset check %s: %0d link samples, %0d apb samples, %0d reads, %0d failures",
             run_name, link_samples, apb_samples, reads, failures);
    if (failures == 0)
      $display("RESET PASS");
    $finish;
  end

endmodule

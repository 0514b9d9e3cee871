module cerredo_dprx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UHBR = 0;
  localparam int HBR = 1;
  localparam int UHBR_FRAME = 198;
  localparam int HBR_FRAME = 508;
  localparam int STIM_DEPTH = 65536;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int TRIGGER_DEPTH = 4096;
  localparam int TRIGGER_LATENCY = 6;
  localparam string CASE_ROOT = "tests/cases/";
  localparam int RESET_CYCLES = 10;
  localparam int STATUS_SETTLE_WORDS = 256;
  localparam int LOCK_STATUS_SLACK = 8;
  localparam int REALIGN_SLACK = 8;
  localparam real HBR_PERIOD = 1.2345;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real PHY_DELAY = 0.1;
  localparam real APB_DELAY = 1.0;

  // allow a link-domain access the 256-cycle answer bound plus both synchronizers
  localparam int APB_ANSWER_CYCLES = 256;
  localparam int APB_WAIT_LIMIT = APB_ANSWER_CYCLES + 16;

  localparam logic [15:0] CONTROL = 16'h0010;
  localparam logic [15:0] COMMAND = 16'h0030;
  localparam logic [15:0] CHECKED_LO = 16'h0150;
  localparam logic [15:0] CHECKED_HI = 16'h0154;

  // script operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_WRITE_ERR = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_ERR = 8'h04;
  localparam logic [7:0] OP_READ_RANGE = 8'h05;
  localparam logic [7:0] OP_READ_DIFFERENCE = 8'h06;
  localparam logic [7:0] OP_STREAM = 8'h10;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h11;
  localparam logic [7:0] OP_WAIT_LOCK = 8'h12;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h13;
  localparam logic [7:0] OP_WAIT_UNLOCK = 8'h14;
  localparam logic [7:0] OP_WAIT_LOCK_PHASE = 8'h15;
  localparam logic [7:0] OP_HOLD_LOCK = 8'h16;
  localparam logic [7:0] OP_LINK_RESET = 8'h20;
  localparam logic [7:0] OP_APB_RESET = 8'h21;
  localparam logic [7:0] OP_CLOCK_STOP = 8'h22;
  localparam logic [7:0] OP_CLOCK_START = 8'h23;
  localparam logic [7:0] OP_LINK_RESET_QUIET = 8'h24;
  localparam logic [7:0] OP_MEASURE_START = 8'h30;
  localparam logic [7:0] OP_MEASURE_END = 8'h31;
  localparam logic [7:0] OP_TRIGGERS_ON = 8'h32;
  localparam logic [7:0] OP_TRIGGERS_OFF = 8'h33;
  localparam logic [7:0] OP_END = 8'hFF;

  // design ports
  logic        clk_uhbr;
  logic        clk_hbr;
  logic        link_rst_n = 1'b1;
  logic [79:0] phy_rx_data;
  logic        pclk;
  logic        presetn;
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
  logic        scan_clk;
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

  // case files
  string       test_name = "";
  string       case_names [$];
  logic [79:0] uhbr_stim [0:STIM_DEPTH-1];
  logic [79:0] hbr_stim [0:STIM_DEPTH-1];
  logic [79:0] stim_probe [0:STIM_DEPTH-1];
  logic [95:0] script [0:SCRIPT_DEPTH-1];
  logic [31:0] trigger_list [0:TRIGGER_DEPTH-1];
  logic        trigger_flag [0:STIM_DEPTH-1];
  int          uhbr_length = 0;
  int          hbr_length = 0;
  int          trigger_count = 0;
  int          play_count = -1;
  logic        case_ready = 1'b0;
  real         watchdog_ns = 0.0;

  // bench state
  real         uhbr_period = 1.0;
  logic        uhbr_running = 1'b1;
  logic        hbr_running = 1'b1;
  int          played_rate = UHBR;
  logic        streaming = 1'b0;
  int          played_edge = -1;
  event        played_tick;
  logic        triggers_on = 1'b0;
  int          triggers_seen = 0;
  logic        measuring = 1'b0;
  logic        measure_frozen = 1'b0;
  longint      lock_cycles = 0;
  int          link_awake = 0;
  logic [3:0]  active_lanes = 4'b1111;
  int          lock_mismatch_words = 0;
  logic [3:0]  aligned_before = '0;
  logic [3:0]  searching = '0;
  int          search_words [4];
  int          presetn_low_edges = 0;
  int          script_line = 0;
  logic        failed = 1'b0;
  event        halt;
  logic        quiet_watch = 1'b0;
  int          quiet_words = 0;
  logic        link_released = 1'b1;

  // hold the failing process, because Verilator runs the rest of the time step after $finish
  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s (script line %0d, %0.3f ns, word edge %0d)", message, script_line, $realtime, played_edge);
    $finish;
    @(halt);
  endtask

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // clocks
  initial begin
    real edge_time;
    clk_uhbr = 1'b0;
    if (!$value$plusargs("period_ns=%f", uhbr_period))
      uhbr_period = 1.0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + uhbr_period / 2.0;
      #(edge_time - $realtime);
      clk_uhbr = uhbr_running ? ~clk_uhbr : 1'b0;
    end
  end

  // place edges on an exact time line, because the 617.25 ps half period is off the 1 ps grid
  initial begin
    real edge_time;
    clk_hbr = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + HBR_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_hbr = hbr_running ? ~clk_hbr : 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  function automatic logic played_clock_running();
    return played_rate == UHBR ? uhbr_running : hbr_running;
  endfunction

  function automatic real played_period();
    return played_rate == UHBR ? uhbr_period : HBR_PERIOD;
  endfunction

  // phy player
  function automatic logic [79:0] stim_word(input int rate, input int index);
    int length;
    int frame;
    int line;
    length = rate == UHBR ? uhbr_length : hbr_length;
    frame = rate == UHBR ? UHBR_FRAME : HBR_FRAME;
    line = index < length ? index : length - frame + (index - length) % frame;
    return rate == UHBR ? uhbr_stim[line] : hbr_stim[line];
  endfunction

  function automatic logic trigger_due(input int index);
    int length;
    length = played_rate == UHBR ? uhbr_length : hbr_length;
    if (index < 0 || index >= length)
      return 1'b0;
    return trigger_flag[index];
  endfunction

  task automatic word_tick(input int rate);
    logic due;
    if (rate != played_rate)
      return;

    if (streaming) begin
      played_edge++;
      phy_rx_data = stim_word(rate, played_edge);
    end

    // trigger check
    if (triggers_on) begin
      due = streaming && trigger_due(played_edge - TRIGGER_LATENCY);
      if (due && err_trigger !== 1'b1)
        fail($sformatf("err_trigger missing for stream line %0d", played_edge - TRIGGER_LATENCY));
      if (!due && err_trigger !== 1'b0)
        fail($sformatf("err_trigger=%b where no trigger is listed", err_trigger));
      if (due)
        triggers_seen++;
    end

    // err_trigger held low from a link reset until the watch ends
    if (quiet_watch) begin
      if (err_trigger !== 1'b0)
        fail($sformatf("err_trigger=%b %0d words after link_rst_n %s", err_trigger, quiet_words,
                       link_released ? "was released" : "fell"));
      quiet_words++;
    end

    // locked cycle count
    if (measuring && !measure_frozen && status_lock === 1'b1)
      lock_cycles++;

    // link outputs
    // test for unknowns by reduction, because Icarus 13 returns 1 from $isunknown of two known bits
    if (link_rst_n !== 1'b1)
      link_awake = 0;
    else if (link_awake < STATUS_SETTLE_WORDS)
      link_awake++;
    if (link_awake == STATUS_SETTLE_WORDS) begin
      if ((^{err_trigger, status_lock, status_aligned, status_uhbr}) === 1'bx)
        fail($sformatf("unknown link output: err_trigger=%b status_lock=%b status_aligned=%b status_uhbr=%b",
                       err_trigger, status_lock, status_aligned, status_uhbr));
      if (err_trigger === 1'b1 && status_lock !== 1'b1)
        fail($sformatf("err_trigger while status_lock=%b", status_lock));
    end

    // lock against alignment and rate
    if (link_awake == STATUS_SETTLE_WORDS && status_lock === 1'b1
        && ((status_aligned & active_lanes) !== active_lanes || status_uhbr !== (played_rate == UHBR)))
      lock_mismatch_words++;
    else
      lock_mismatch_words = 0;
    if (lock_mismatch_words > LOCK_STATUS_SLACK)
      fail($sformatf("status_lock=1 with status_aligned=%b for active lanes %b and status_uhbr=%b for the %s stream",
                     status_aligned, active_lanes, status_uhbr, played_rate == UHBR ? "uhbr" : "hbr"));

    // two sightings a frame apart, so a lane that drops its alignment stays down for a frame
    for (int lane = 0; lane < 4; lane++) begin
      if (aligned_before[lane] === 1'b1 && status_aligned[lane] === 1'b0) begin
        searching[lane] = 1'b1;
        search_words[lane] = 0;
      end else if (searching[lane] && status_aligned[lane] === 1'b0) begin
        search_words[lane]++;
      end else if (searching[lane] && status_aligned[lane] === 1'b1) begin
        searching[lane] = 1'b0;
        if (search_words[lane] < (played_rate == UHBR ? UHBR_FRAME : HBR_FRAME) - REALIGN_SLACK)
          fail($sformatf("lane %0d aligned again %0d words after it lost alignment", lane, search_words[lane]));
      end
      aligned_before[lane] = status_aligned[lane];
    end

    -> played_tick;
  endtask

  initial begin
    forever begin
      @(posedge clk_uhbr);
      #(PHY_DELAY);
      word_tick(UHBR);
    end
  end

  initial begin
    forever begin
      @(posedge clk_hbr);
      #(PHY_DELAY);
      word_tick(HBR);
    end
  end

  // apb port checks
  always @(posedge pclk) begin
    if (presetn === 1'b0)
      presetn_low_edges <= presetn_low_edges + 1;
    else
      presetn_low_edges <= 0;
  end

  always @(negedge pclk) begin
    if (presetn_low_edges >= 2 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready=%b while presetn is asserted", apb_pready));
    if (presetn === 1'b1 && (^{apb_pready, apb_pslverr}) === 1'bx)
      fail($sformatf("apb_pready=%b apb_pslverr=%b after presetn release", apb_pready, apb_pslverr));
    if (presetn === 1'b1 && apb_pslverr === 1'b1 && apb_pready !== 1'b1)
      fail("apb_pslverr without apb_pready");
  end

  // apb master
  function automatic logic apb_domain(input logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == 16'h0010 || word == 16'h0014 || word == 16'h0018)
      return 1'b0;
    if (word >= 16'h0020 && word <= 16'h0040)
      return 1'b0;
    if (word >= 16'h0100 && word <= 16'h0158)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic measure_marker(input logic [15:0] address, input logic [31:0] data);
    if (!measuring || measure_frozen || {address[15:2], 2'b00} != COMMAND)
      return;
    if (data[1])
      lock_cycles = 0;
    else if (data[0])
      measure_frozen = 1'b1;
  endtask

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    // setup phase
    @(posedge pclk);
    #(APB_DELAY);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    if (write)
      measure_marker(address, wdata);

    // access phase
    @(posedge pclk);
    #(APB_DELAY);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("apb access to 0x%04h still waiting after %0d cycles", address, APB_WAIT_LIMIT));
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!write && error !== 1'b1 && (^rdata) === 1'bx)
      fail($sformatf("apb_prdata=%h from 0x%04h", rdata, address));

    @(posedge pclk);
    #(APB_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // wait states
    if (waits == 0)
      fail($sformatf("apb access to 0x%04h completed without a wait state", address));
    if (apb_domain(address) && waits != 1)
      fail($sformatf("apb access to 0x%04h took %0d wait states where 1 is specified", address, waits));

    // treat a long wait that ends in pslverr as a timeout, which may not come before the answer bound
    if (!apb_domain(address) && error === 1'b1 && waits > APB_ANSWER_CYCLES / 4 && waits < APB_ANSWER_CYCLES - 2)
      fail($sformatf("apb access to 0x%04h timed out after %0d wait states", address, waits));

    // active lanes
    if (write && error === 1'b0 && {address[15:2], 2'b00} == CONTROL)
      active_lanes = wdata[2:1] == 2'd0 ? 4'b0001 : wdata[2:1] == 2'd1 ? 4'b0011 : 4'b1111;
  endtask

  // case loading
  task automatic load_stim(input string path, input int rate, output int length);
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_probe[i] = '1;
      if (rate == UHBR)
        uhbr_stim[i] = '0;
      else
        hbr_stim[i] = '0;
    end
    if (rate == UHBR)
      $readmemh(path, uhbr_stim);
    else
      $readmemh(path, hbr_stim);
    $readmemh(path, stim_probe);

    // read the file over two different fills, then take its end where they first agree from the top
    length = 0;
    for (int i = STIM_DEPTH - 1; i >= 0; i--) begin
      if ((rate == UHBR ? uhbr_stim[i] : hbr_stim[i]) == stim_probe[i]) begin
        length = i + 1;
        break;
      end
    end
    if (length == STIM_DEPTH)
      fail({path, " has more lines than the player holds"});
  endtask

  function automatic real op_bound(input logic [95:0] entry);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    real         word_ns;
    real         apb_ns;
    op = entry[95:88];
    a = entry[87:64];
    b = entry[63:32];
    c = entry[31:0];
    word_ns = uhbr_period > HBR_PERIOD ? uhbr_period : HBR_PERIOD;
    apb_ns = (APB_WAIT_LIMIT + 4) * PCLK_PERIOD;
    case (op)
      OP_WRITE, OP_WRITE_ERR, OP_READ, OP_READ_ERR, OP_READ_RANGE: return apb_ns;
      OP_READ_DIFFERENCE: return 2 * apb_ns;
      OP_WAIT_WORDS, OP_WAIT_LOCK, OP_WAIT_UNLOCK, OP_WAIT_LOCK_PHASE, OP_HOLD_LOCK: return (a + 2) * word_ns;
      OP_WAIT_PCLK, OP_LINK_RESET, OP_APB_RESET: return (a + 2) * PCLK_PERIOD;
      OP_LINK_RESET_QUIET: return (a + 2) * PCLK_PERIOD + (b + c + 2) * word_ns;
      OP_MEASURE_END: return 2 * apb_ns;
      default: return PCLK_PERIOD;
    endcase
  endfunction

  task automatic load_script(input string name);
    string path;
    path = {CASE_ROOT, name, "/script.hex"};
    if (!file_exists(path))
      fail({"missing ", path});
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    $readmemh(path, script);
  endtask

  // a run plays the cases named in +test=NAME[,NAME...] in turn
  task automatic find_cases();
    string rest;
    int    start;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        case_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    watchdog_ns = 1000.0;
    foreach (case_names[n]) begin
      load_script(case_names[n]);
      watchdog_ns = watchdog_ns + RESET_CYCLES * PCLK_PERIOD;
      for (int i = 0; i < SCRIPT_DEPTH && script[i][95:88] != OP_END; i++)
        watchdog_ns = watchdog_ns + op_bound(script[i]);
    end
    case_ready = 1'b1;
  endtask

  task automatic load_case(input string name);
    string folder;
    string path;
    folder = {CASE_ROOT, name, "/"};
    load_script(name);

    uhbr_length = 0;
    hbr_length = 0;
    path = {folder, "stim_uhbr.hex"};
    if (file_exists(path))
      load_stim(path, UHBR, uhbr_length);
    path = {folder, "stim_hbr.hex"};
    if (file_exists(path))
      load_stim(path, HBR, hbr_length);

    for (int i = 0; i < TRIGGER_DEPTH; i++)
      trigger_list[i] = '1;
    path = {folder, "triggers.hex"};
    if (file_exists(path))
      $readmemh(path, trigger_list);
    trigger_count = 0;
    for (int i = 0; i < TRIGGER_DEPTH && trigger_list[i] != '1; i++)
      trigger_count++;

    $display("case %s: %0d uhbr words, %0d hbr words, %0d triggers, watchdog %0.0f ns for the run",
             name, uhbr_length, hbr_length, trigger_count, watchdog_ns);
  endtask

  initial begin
    wait (case_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // trigger entries carry the play in bits 31:16 and the stream line in bits 15:0
  task automatic select_triggers(input int play);
    for (int i = 0; i < STIM_DEPTH; i++)
      trigger_flag[i] = 1'b0;
    for (int i = 0; i < trigger_count; i++)
      if (trigger_list[i][31:16] == play[15:0])
        trigger_flag[trigger_list[i][15:0]] = 1'b1;
  endtask

  // script ops
  task automatic apb_op(input logic write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    if (address[23:16] != 8'h00)
      fail($sformatf("address 0x%06h is wider than apb_paddr", address));
    apb_transfer(write, address[15:0], data, rdata, error);
  endtask

  task automatic wait_lock_state(input logic state, input int limit);
    int words;
    words = 0;
    while (status_lock !== state) begin
      if (words >= limit) begin
        fail($sformatf("status_lock=%b, not %b, after %0d words", status_lock, state, limit));
        return;
      end
      if (!played_clock_running()) begin
        fail("waiting on a stopped word clock");
        return;
      end
      @(played_tick);
      words++;
    end
    $display("%0.3f ns: status_lock=%b after %0d words", $realtime, state, words);
  endtask

  // status_lock must stay high from now until count words later
  task automatic hold_lock(input int count);
    int words;
    words = 0;
    forever begin
      if (status_lock !== 1'b1) begin
        fail($sformatf("status_lock=%b after %0d of %0d words that must stay locked", status_lock, words, count));
        return;
      end
      if (words == count)
        break;
      if (!played_clock_running()) begin
        fail("waiting on a stopped word clock");
        return;
      end
      @(played_tick);
      words++;
    end
    $display("%0.3f ns: status_lock=1 for %0d words", $realtime, count);
  endtask

  task automatic set_clocks(input logic [1:0] mask, input logic running);
    if (mask[0])
      uhbr_running = running;
    if (mask[1])
      hbr_running = running;
    if (!running) begin
      if (mask[0])
        wait (clk_uhbr == 1'b0);
      if (mask[1])
        wait (clk_hbr == 1'b0);
    end
  endtask

  task automatic measure_end(input int lanes, input int bits, input int figure);
    logic [31:0] low;
    logic [31:0] high;
    logic        error;
    longint      checked;
    longint      period_units;
    longint      rate;
    apb_transfer(1'b0, CHECKED_LO, 32'h0, low, error);
    if (error)
      fail("CHECKED_LO read ended in pslverr");
    apb_transfer(1'b0, CHECKED_HI, 32'h0, high, error);
    if (error)
      fail("CHECKED_HI read ended in pslverr");
    checked = {high[15:0], low};
    if (lock_cycles == 0) begin
      fail("no locked word clock cycles were counted");
      return;
    end

    period_units = longint'(played_period() * 10000.0);
    rate = checked * lanes * bits * 1000 * 10000 / (lock_cycles * period_units);
    $display("%0d checked words over %0d locked cycles of %0.4f ns", checked, lock_cycles, played_period());
    if (figure == 0)
      $display("FIGURE checked_mbps %0d", rate);
    else
      $display("FIGURE checked_mbps_hbr %0d", rate);
    measuring = 1'b0;
  endtask

  // status_lock must rise within limit words at a stream line whose place in the frame lies
  // from phase to phase + window
  task automatic wait_lock_phase(input int limit, input int phase, input int window);
    int words;
    int frame;
    int place;
    words = 0;
    while (status_lock !== 1'b0) begin
      if (words >= limit) begin
        fail($sformatf("status_lock=%b, not 0, before the lock expected at frame phase %0d", status_lock, phase));
        return;
      end
      @(played_tick);
      words++;
    end
    while (status_lock !== 1'b1) begin
      if (words >= limit) begin
        fail($sformatf("status_lock=%b, not 1, after %0d words", status_lock, limit));
        return;
      end
      @(played_tick);
      words++;
    end
    frame = played_rate == UHBR ? UHBR_FRAME : HBR_FRAME;
    place = ((played_edge - phase) % frame + frame) % frame;
    $display("%0.3f ns: status_lock=1 at stream line %0d, %0d words after frame phase %0d", $realtime,
             played_edge, place, phase);
    if (place > window)
      fail($sformatf("status_lock rose at stream line %0d, %0d words after frame phase %0d, where at most %0d are allowed",
                     played_edge, place, phase, window));
  endtask

  // link_rst_n falls in the first word after an err_trigger pulse, within limit words, while
  // locked. From then until watch words after the release err_trigger must stay low.
  task automatic link_reset_quiet(input int cycles, input int limit, input int watch);
    logic pulsed;
    int   words;
    pulsed = 1'b0;
    words = 0;
    forever begin
      @(played_tick);
      if (pulsed === 1'b1 && err_trigger === 1'b0 && status_lock === 1'b1)
        break;
      pulsed = err_trigger;
      words++;
      if (words > limit) begin
        fail($sformatf("no err_trigger pulse while locked within %0d words", limit));
        return;
      end
    end
    $display("%0.3f ns: link_rst_n falls at stream line %0d after an err_trigger pulse", $realtime, played_edge);
    link_rst_n = 1'b0;
    active_lanes = 4'b1111;
    link_released = 1'b0;
    quiet_words = 0;
    quiet_watch = 1'b1;
    repeat (cycles) @(posedge pclk);
    link_rst_n <= 1'b1;
    link_released = 1'b1;
    quiet_words = 0;
    while (quiet_words < watch)
      @(played_tick);
    quiet_watch = 1'b0;
    $display("%0.3f ns: err_trigger low from the fall to %0d words after the release", $realtime, watch);
  endtask

  task automatic run_op(input logic [95:0] entry, output logic finished);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic [31:0] other;
    logic        error;
    op = entry[95:88];
    a = entry[87:64];
    b = entry[63:32];
    c = entry[31:0];
    finished = 1'b0;

    case (op)
      OP_WRITE: begin
        apb_op(1'b1, a, b, data, error);
        if (error !== 1'b0)
          fail($sformatf("WRITE 0x%04h <= 0x%08h ended with pslverr=%b", a[15:0], b, error));
      end

      OP_WRITE_ERR: begin
        apb_op(1'b1, a, b, data, error);
        if (error !== 1'b1)
          fail($sformatf("WRITE_ERR 0x%04h <= 0x%08h ended with pslverr=%b", a[15:0], b, error));
      end

      OP_READ: begin
        apb_op(1'b0, a, 32'h0, data, error);
        if (error !== 1'b0)
          fail($sformatf("READ 0x%04h ended with pslverr=%b", a[15:0], error));
        else if ((data & c) !== (b & c))
          fail($sformatf("READ 0x%04h returned 0x%08h, expected 0x%08h under mask 0x%08h", a[15:0], data, b, c));
        $display("%0.3f ns: read 0x%04h = 0x%08h", $realtime, a[15:0], data);
      end

      OP_READ_DIFFERENCE: begin
        apb_op(1'b0, a, 32'h0, data, error);
        if (error !== 1'b0)
          fail($sformatf("READ_DIFFERENCE 0x%04h ended with pslverr=%b", a[15:0], error));
        apb_op(1'b0, b[23:0], 32'h0, other, error);
        if (error !== 1'b0)
          fail($sformatf("READ_DIFFERENCE 0x%04h ended with pslverr=%b", b[15:0], error));
        else if (data - other !== c)
          fail($sformatf("READ 0x%04h (%0d) minus READ 0x%04h (%0d) gave %0d, expected %0d",
                         a[15:0], data, b[15:0], other, data - other, c));
        $display("%0.3f ns: read 0x%04h = %0d and 0x%04h = %0d", $realtime, a[15:0], data, b[15:0], other);
      end

      OP_READ_ERR: begin
        apb_op(1'b0, a, 32'h0, data, error);
        if (error !== 1'b1)
          fail($sformatf("READ_ERR 0x%04h ended with pslverr=%b", a[15:0], error));
      end

      OP_READ_RANGE: begin
        apb_op(1'b0, a, 32'h0, data, error);
        if (error !== 1'b0)
          fail($sformatf("READ_RANGE 0x%04h ended with pslverr=%b", a[15:0], error));
        else if (data < b || data > c)
          fail($sformatf("READ_RANGE 0x%04h returned %0d, outside %0d to %0d", a[15:0], data, b, c));
        $display("%0.3f ns: read 0x%04h = %0d", $realtime, a[15:0], data);
      end

      OP_STREAM: begin
        if (a > 1)
          fail($sformatf("STREAM rate %0d", a));
        else if ((a == UHBR ? uhbr_length : hbr_length) < (a == UHBR ? UHBR_FRAME : HBR_FRAME))
          fail($sformatf("STREAM %s has fewer lines than one frame", a == UHBR ? "uhbr" : "hbr"));
        played_rate = a;
        played_edge = -1;
        play_count++;
        select_triggers(play_count);
        streaming = 1'b1;
        $display("%0.3f ns: playing the %s stream", $realtime, a == UHBR ? "uhbr" : "hbr");
      end

      OP_WAIT_WORDS: begin
        if (a != 0 && !played_clock_running())
          fail("WAIT_WORDS on a stopped word clock");
        repeat (a) @(played_tick);
      end

      OP_WAIT_LOCK:
        wait_lock_state(1'b1, a);

      OP_WAIT_PCLK:
        repeat (a) @(posedge pclk);

      OP_WAIT_UNLOCK:
        wait_lock_state(1'b0, a);

      OP_WAIT_LOCK_PHASE:
        wait_lock_phase(a, b, c);

      OP_HOLD_LOCK:
        hold_lock(a);

      OP_LINK_RESET: begin
        @(posedge pclk);
        link_rst_n <= 1'b0;
        active_lanes = 4'b1111;
        repeat (a) @(posedge pclk);
        link_rst_n <= 1'b1;
      end

      OP_LINK_RESET_QUIET:
        link_reset_quiet(a, b, c);

      OP_APB_RESET: begin
        @(posedge pclk);
        presetn <= 1'b0;
        repeat (a) @(posedge pclk);
        presetn <= 1'b1;
      end

      OP_CLOCK_STOP:
        set_clocks(a[1:0], 1'b0);

      OP_CLOCK_START:
        set_clocks(a[1:0], 1'b1);

      OP_MEASURE_START: begin
        measuring = 1'b1;
        measure_frozen = 1'b0;
        lock_cycles = 0;
      end

      OP_MEASURE_END: begin
        if (!measuring)
          fail("MEASURE_END without MEASURE_START");
        else
          measure_end(a, b, c);
      end

      OP_TRIGGERS_ON: begin
        triggers_on = 1'b1;
        triggers_seen = 0;
      end

      OP_TRIGGERS_OFF: begin
        triggers_on = 1'b0;
        $display("%0.3f ns: %0d listed triggers seen", $realtime, triggers_seen);
      end

      OP_END:
        finished = 1'b1;

      default:
        fail($sformatf("unknown op 0x%02h", op));
    endcase
  endtask

  // each case starts from both resets with the PHY lines idle, as after power-up
  task automatic start_case(input string name);
    streaming = 1'b0;
    phy_rx_data = '0;
    played_rate = UHBR;
    played_edge = -1;
    play_count = -1;
    triggers_on = 1'b0;
    measuring = 1'b0;
    active_lanes = 4'b1111;
    uhbr_running = 1'b1;
    hbr_running = 1'b1;
    load_case(name);

    // the link reset synchronizer has no clock while both legs are closed, so it needs a falling edge
    #0.1;
    link_rst_n = 1'b0;
    presetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge pclk);
    link_rst_n <= 1'b1;
    presetn <= 1'b1;
  endtask

  initial begin
    logic finished;
    presetn = 1'b0;
    phy_rx_data = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    find_cases();
    foreach (case_names[n]) begin
      start_case(case_names[n]);
      finished = 1'b0;
      for (script_line = 0; script_line < SCRIPT_DEPTH && !finished; script_line++)
        run_op(script[script_line], finished);
      if (!finished)
        fail("script has no END");
      $display("%0.3f ns: case %s done", $realtime, case_names[n]);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

module dprx_apb (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        select_uhbr,
  input  logic        uhbr_on,
  input  logic        hbr_on,
  output logic        hold_request,
  input  logic        hold_ack,
  input  logic        link_lock,
  input  logic [3:0]  link_aligned,
  input  logic        link_deskewed,
  input  logic        link_in_sync,
  input  logic        link_reset,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4450_5258;
  localparam int TIMEOUT_CYCLES = 256;
  localparam int HOLD_WAIT_CYCLES = 16;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_RATE = 10'h004;
  localparam logic [9:0] ADDR_LINK_STATUS = 10'h008;
  localparam logic [9:0] ADDR_CONTROL = 10'h010;
  localparam logic [9:0] ADDR_TABLE_LENGTH = 10'h014;
  localparam logic [9:0] ADDR_TABLE_ADDR = 10'h018;
  localparam logic [9:0] ADDR_TABLE_DATA0 = 10'h020;
  localparam logic [9:0] ADDR_TABLE_DATA3 = 10'h02C;
  localparam logic [9:0] ADDR_COMMAND = 10'h030;
  localparam logic [9:0] ADDR_MAP_SELECT = 10'h034;
  localparam logic [9:0] ADDR_MAP_COMMAND = 10'h038;
  localparam logic [9:0] ADDR_MAP_DATA0 = 10'h03C;
  localparam logic [9:0] ADDR_MAP_DATA1 = 10'h040;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h100;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h158;

  // crossings from the link domain
  logic       ack_seen;
  logic       hold_seen;
  logic       uhbr_seen;
  logic       hbr_seen;
  logic [7:0] status_seen;

  dprx_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  dprx_sync u_hold_sync (
    .clk (clk),
    .d   (hold_ack),
    .q   (hold_seen)
  );

  dprx_sync #(.WIDTH(2)) u_leg_sync (
    .clk (clk),
    .d   ({hbr_on, uhbr_on}),
    .q   ({hbr_seen, uhbr_seen})
  );

  dprx_sync #(.WIDTH(8)) u_status_sync (
    .clk (clk),
    .d   ({link_reset, link_in_sync, link_deskewed, link_aligned, link_lock}),
    .q   (status_seen)
  );

  // address decode
  logic [9:0] address;
  logic       in_range;
  logic       is_id;
  logic       is_rate;
  logic       is_status;
  logic       is_link_rw;
  logic       is_link_wo;
  logic       is_link_ro;

  assign address = {paddr[9:2], 2'b00};
  assign in_range = paddr[15:10] == 6'd0;
  assign is_id = in_range && address == ADDR_ID;
  assign is_rate = in_range && address == ADDR_RATE;
  assign is_status = in_range && address == ADDR_LINK_STATUS;
  assign is_link_rw = in_range && (address == ADDR_CONTROL
                                   || address == ADDR_TABLE_LENGTH
                                   || address == ADDR_TABLE_ADDR
                                   || (address >= ADDR_TABLE_DATA0 && address <= ADDR_TABLE_DATA3)
                                   || address == ADDR_MAP_SELECT);
  assign is_link_wo = in_range && (address == ADDR_COMMAND || address == ADDR_MAP_COMMAND);
  assign is_link_ro = in_range && (address == ADDR_MAP_DATA0
                                   || address == ADDR_MAP_DATA1
                                   || (address >= ADDR_COUNTER_FIRST && address <= ADDR_COUNTER_LAST));

  // transfer start
  logic response;
  logic response_error;
  logic link_busy;
  logic switching;
  logic select_target;
  logic access;
  logic link_start;
  logic local_access;
  logic local_error;
  logic rate_write_start;

  assign access = psel && penable && !response && !link_busy;
  assign link_start = access && (is_link_rw || (is_link_wo && pwrite) || (is_link_ro && !pwrite));
  assign local_access = access && !link_start;
  assign local_error = !(is_id || is_rate || is_status || is_link_wo)
                       || (pwrite && (is_id || is_status))
                       || (pwrite && is_rate && switching);
  assign rate_write_start = access && pwrite && is_rate && !switching && pwdata[0] != select_target;

  // local read data
  logic        link_down;
  logic [7:0]  link_status;
  logic [31:0] local_rdata;

  // link_rst_n closes both legs and stops clk_link, so the link status flops
  // keep their last values. Report reset while no leg is open and mask the rest.
  assign link_down = status_seen[7] || !(uhbr_seen || hbr_seen);
  assign link_status = {link_down, status_seen[6:0] & {7{!link_down}}};

  always_comb begin
    local_rdata = 32'd0;
    if (is_id) begin
      local_rdata = BLOCK_ID;
    end
    if (is_rate) begin
      local_rdata = {21'd0, hbr_seen, uhbr_seen, switching, 7'd0, select_target};
    end
    if (is_status) begin
      local_rdata = {24'd0, link_status};
    end
  end

  // link handshake
  logic [7:0] wait_count;
  logic       link_done;
  logic       link_timeout;

  assign link_done = link_busy && req && ack_seen;
  assign link_timeout = link_busy && !link_done && wait_count == 8'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_busy <= 1'b0;
      req <= 1'b0;
    end else if (link_start) begin
      link_busy <= 1'b1;
    end else if (link_done || link_timeout) begin
      link_busy <= 1'b0;
      req <= 1'b0;
    end else if (link_busy && !ack_seen) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_start) begin
      req_write <= pwrite;
      req_addr <= paddr[9:2];
      req_wdata <= pwdata;
      wait_count <= 8'd0;
    end else if (link_busy) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response <= local_access || link_done || link_timeout;
      response_error <= (local_access && local_error) || (link_done && ack_error) || link_timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else if (local_access) begin
      prdata <= local_rdata;
    end else if (link_done) begin
      prdata <= ack_rdata;
    end else if (link_timeout) begin
      prdata <= 32'd0;
    end
  end

  // Gate with the synchronized reset, which asserts without a clock, so
  // pready falls as soon as presetn does.
  assign pready = response && rst_n;
  assign pslverr = response_error && rst_n;

  // rate switch
  logic       leg_wait;
  logic [3:0] hold_count;
  logic       reset_hold;
  logic       leg_matches;
  logic       switch_done;

  assign leg_matches = select_uhbr ? (uhbr_seen && !hbr_seen) : (hbr_seen && !uhbr_seen);
  assign switch_done = switching && leg_wait && leg_matches;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_target <= 1'b1;
      select_uhbr <= 1'b1;
      switching <= 1'b0;
      leg_wait <= 1'b0;
    end else if (rate_write_start) begin
      select_target <= pwdata[0];
      switching <= 1'b1;
      leg_wait <= 1'b0;
    end else if (switching && !leg_wait) begin
      if (hold_seen || hold_count == 4'(HOLD_WAIT_CYCLES - 1)) begin
        select_uhbr <= select_target;
        leg_wait <= 1'b1;
      end
    end else if (switch_done) begin
      switching <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_write_start) begin
      hold_count <= 4'd0;
    end else if (switching && !leg_wait) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // The hold also covers the time from an apb reset until the rate mux
  // reaches the reset value of the select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
      hold_request <= 1'b1;
    end else begin
      reset_hold <= reset_hold && !leg_matches;
      hold_request <= (reset_hold && !leg_matches) || rate_write_start || (switching && !switch_done);
    end
  end

endmodule

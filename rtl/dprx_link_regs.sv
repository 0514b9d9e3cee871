module dprx_link_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             datapath_rst,
  input  logic             req,
  input  logic             req_write,
  input  logic [7:0]       req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             run,
  output logic [3:0]       lane_active,
  output logic [1:0]       pattern,
  output logic             scramble,
  output logic             map_enable,
  output logic [2:0]       trigger_mask,
  output logic [7:0]       table_length,
  output logic             config_restart,
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [127:0]     table_wdata,
  output logic             snapshot,
  output logic             clear_counters,
  output logic [4:0]       counter_index,
  input  logic [31:0]      counter_value,
  output logic [7:0]       map_command,
  output logic             map_clear,
  output logic [6:0]       map_word,
  input  logic [7:0]       map_done,
  input  logic [7:0][63:0] map_rdata,
  output logic [3:1]       lane_clock_enable,
  output logic             map_clock_enable
);

  // register map
  localparam logic [9:0] ADDR_CONTROL = 10'h010;
  localparam logic [9:0] ADDR_TABLE_LENGTH = 10'h014;
  localparam logic [9:0] ADDR_TABLE_ADDR = 10'h018;
  localparam logic [9:0] ADDR_TABLE_DATA0 = 10'h020;
  localparam logic [9:0] ADDR_TABLE_DATA1 = 10'h024;
  localparam logic [9:0] ADDR_TABLE_DATA2 = 10'h028;
  localparam logic [9:0] ADDR_TABLE_DATA3 = 10'h02C;
  localparam logic [9:0] ADDR_COMMAND = 10'h030;
  localparam logic [9:0] ADDR_MAP_SELECT = 10'h034;
  localparam logic [9:0] ADDR_MAP_COMMAND = 10'h038;
  localparam logic [9:0] ADDR_MAP_DATA0 = 10'h03C;
  localparam logic [9:0] ADDR_MAP_DATA1 = 10'h040;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h100;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COUNTER,
    STATE_MAP_OPEN,
    STATE_MAP_WAIT,
    STATE_ACK
  } state_t;

  state_t state;

  // request from the apb domain
  logic req_seen;

  dprx_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // request decode
  logic [9:0] address;
  logic       start;
  logic       map_request;
  logic       counter_request;
  logic       register_access;
  logic       register_write;
  logic       table_refused;

  assign address = {req_addr, 2'b00};
  assign start = state == STATE_IDLE && req_seen;
  assign map_request = start && req_write && address == ADDR_MAP_COMMAND && req_wdata[2:0] != 3'd0;
  assign counter_request = start && address >= ADDR_COUNTER_FIRST;
  assign register_access = start && !map_request && !counter_request;
  assign register_write = register_access && req_write;
  assign table_refused = req_write && address == ADDR_TABLE_DATA3 && run;

  // control register
  logic [1:0] lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      lanes <= 2'd2;
      pattern <= 2'd2;
      scramble <= 1'b0;
      map_enable <= 1'b0;
      trigger_mask <= 3'd0;
    end else if (register_write && address == ADDR_CONTROL) begin
      run <= req_wdata[0];
      lanes <= req_wdata[2:1];
      pattern <= req_wdata[4:3];
      scramble <= req_wdata[5];
      map_enable <= req_wdata[6];
      trigger_mask <= req_wdata[10:8];
    end
  end

  // the lane gates follow the write, so that the datapath reset it starts reaches a newly opened
  // lane. The datapath takes the mask one edge later, with that reset, so that no unit acts on the
  // new lanes while the lock of the old ones still runs
  logic [3:0] selected_lanes;

  assign selected_lanes = {{2{lanes[1]}}, lanes != 2'd0, 1'b1};

  always_ff @(posedge clk) begin
    lane_active <= selected_lanes;
  end

  // pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      config_restart <= 1'b0;
      table_write <= 1'b0;
      snapshot <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      config_restart <= register_write && address == ADDR_CONTROL
                        && (req_wdata[2:1] != lanes
                            || req_wdata[4:3] != pattern
                            || req_wdata[5] != scramble
                            || (run && !req_wdata[0]));
      table_write <= register_write && address == ADDR_TABLE_DATA3 && !run;
      snapshot <= register_write && address == ADDR_COMMAND && req_wdata[0];
      clear_counters <= register_write && address == ADDR_COMMAND && req_wdata[1];
    end
  end

  // pattern table
  logic [3:0][31:0] table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_length <= 8'd0;
      table_addr <= 8'd0;
      table_data <= '0;
    end else begin
      if (register_write && address == ADDR_TABLE_LENGTH) begin
        table_length <= req_wdata[7:0];
      end

      if (register_write && address == ADDR_TABLE_ADDR) begin
        table_addr <= req_wdata[7:0];
      end else if (table_write) begin
        table_addr <= table_addr + 8'd1;
      end

      if (register_write && address == ADDR_TABLE_DATA0) begin
        table_data[0] <= req_wdata;
      end
      if (register_write && address == ADDR_TABLE_DATA1) begin
        table_data[1] <= req_wdata;
      end
      if (register_write && address == ADDR_TABLE_DATA2) begin
        table_data[2] <= req_wdata;
      end
      if (register_write && address == ADDR_TABLE_DATA3 && !run) begin
        table_data[3] <= req_wdata;
      end
    end
  end

  assign table_wdata = table_data;

  // map select and data
  logic [1:0]  map_lane;
  logic        map_interleave;
  logic [2:0]  map_engine;
  logic [63:0] map_data;

  assign map_engine = {map_lane, map_interleave};

  always_ff @(posedge clk) begin
    if (rst) begin
      map_lane <= 2'd0;
      map_interleave <= 1'b0;
      map_word <= 7'd0;
    end else if (register_write && address == ADDR_MAP_SELECT) begin
      map_lane <= req_wdata[1:0];
      map_interleave <= req_wdata[2];
      map_word <= req_wdata[14:8];
    end
  end

  // map command
  logic       map_busy;
  logic [7:0] map_targets;
  logic [7:0] map_pending;
  logic       map_finished;
  logic [1:0] delay;
  logic       withdrawn;
  logic       issue;

  assign issue = state == STATE_MAP_OPEN && req_seen && delay == 2'd2 && !datapath_rst;
  assign map_finished = (map_pending & ~map_done) == 8'd0;

  always_ff @(posedge clk) begin
    if (map_request) begin
      map_clear <= req_wdata[1] || req_wdata[2];
      map_targets <= req_wdata[2] ? 8'hFF : 8'd1 << map_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_MAP_OPEN) begin
      map_pending <= map_targets;
    end else begin
      map_pending <= map_pending & ~map_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_busy <= 1'b0;
      map_command <= 8'd0;
    end else begin
      map_command <= issue ? map_targets : 8'd0;
      if (map_request) begin
        map_busy <= 1'b1;
      end else if (state == STATE_MAP_OPEN && !req_seen) begin
        map_busy <= 1'b0;
      end else if (state == STATE_MAP_WAIT && (datapath_rst || map_finished)) begin
        map_busy <= 1'b0;
      end
    end
  end

  // Select the read word by the one-hot targets, which keeps the lane
  // decode out of the path from map_done.
  logic [63:0] map_selected;

  always_comb begin
    map_selected = 64'd0;
    for (int m = 0; m < 8; m++) begin
      if (map_targets[m]) begin
        map_selected = map_selected | map_rdata[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_data <= 64'd0;
    end else if (state == STATE_MAP_WAIT && !map_clear && (map_done & map_targets) != 8'd0) begin
      map_data <= map_selected;
    end
  end

  // The command pulse waits two cycles after the gate enable rises, so the
  // engines are clocked before they sample it. A datapath reset restarts
  // the wait because the engines ignore commands while it is asserted.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || (state == STATE_MAP_OPEN && datapath_rst)) begin
      delay <= 2'd0;
    end else begin
      delay <= delay + 2'd1;
    end
  end

  // A request withdrawn at the apb timeout gets no acknowledge, so a late
  // one cannot be taken for the answer to the next request.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      withdrawn <= 1'b0;
    end else if (!req_seen) begin
      withdrawn <= 1'b1;
    end
  end

  // counter read
  always_ff @(posedge clk) begin
    if (counter_request) begin
      counter_index <= req_addr[4:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDR_CONTROL: read_value = {21'd0, trigger_mask, 1'b0, map_enable, scramble, pattern, lanes, run};
      ADDR_TABLE_LENGTH: read_value = {24'd0, table_length};
      ADDR_TABLE_ADDR: read_value = {24'd0, table_addr};
      ADDR_TABLE_DATA0: read_value = table_data[0];
      ADDR_TABLE_DATA1: read_value = table_data[1];
      ADDR_TABLE_DATA2: read_value = table_data[2];
      ADDR_TABLE_DATA3: read_value = table_data[3];
      ADDR_MAP_SELECT: read_value = {17'd0, map_word, 5'd0, map_interleave, map_lane};
      ADDR_MAP_DATA0: read_value = map_data[31:0];
      ADDR_MAP_DATA1: read_value = map_data[63:32];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      ack_rdata <= read_value;
      ack_error <= table_refused;
    end else if (state == STATE_COUNTER) begin
      ack_rdata <= counter_value;
      ack_error <= 1'b0;
    end else if (state == STATE_MAP_WAIT) begin
      ack_error <= datapath_rst;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (map_request) begin
            state <= STATE_MAP_OPEN;
          end else if (counter_request) begin
            state <= STATE_COUNTER;
          end else if (req_seen) begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end
        end
        STATE_COUNTER: begin
          if (delay == 2'd1) begin
            state <= STATE_ACK;
            ack <= 1'b1;
          end
        end
        STATE_MAP_OPEN: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
          end else if (issue) begin
            state <= STATE_MAP_WAIT;
          end
        end
        STATE_MAP_WAIT: begin
          if (datapath_rst || map_finished) begin
            if (withdrawn || !req_seen) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_ACK;
              ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // gate enables
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clock_enable <= 3'b111;
      map_clock_enable <= 1'b1;
    end else begin
      lane_clock_enable <= selected_lanes[3:1] | {3{datapath_rst}};
      map_clock_enable <= map_enable || map_busy || datapath_rst;
    end
  end

endmodule

module cerredo_dprx
  import dprx_pkg::*;
(
  input  logic        clk_uhbr,
  input  logic        clk_hbr,
  input  logic        link_rst_n,
  input  logic [79:0] phy_rx_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        err_trigger,
  output logic        status_lock,
  output logic [3:0]  status_aligned,
  output logic        status_uhbr,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_link;
  logic clk_apb;
  logic link_rst_n_sync;
  logic apb_rst_n_sync;
  logic select_uhbr;
  logic uhbr_on;
  logic hbr_on;

  dprx_clocks u_clocks (
    .clk_uhbr        (clk_uhbr),
    .clk_hbr         (clk_hbr),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .link_rst_n      (link_rst_n),
    .presetn         (presetn),
    .select_uhbr     (select_uhbr),
    .clk_link        (clk_link),
    .clk_apb         (clk_apb),
    .link_rst_n_sync (link_rst_n_sync),
    .apb_rst_n_sync  (apb_rst_n_sync),
    .uhbr_on         (uhbr_on),
    .hbr_on          (hbr_on)
  );

  // apb domain
  logic        hold_request;
  logic        hold_ack;
  logic        req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        locked;
  logic [3:0]  lane_aligned;
  logic        deskewed;
  logic        in_sync;
  logic        datapath_rst;

  dprx_apb u_apb (
    .clk          (clk_apb),
    .rst_n        (apb_rst_n_sync),
    .paddr        (apb_paddr),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .select_uhbr  (select_uhbr),
    .uhbr_on      (uhbr_on),
    .hbr_on       (hbr_on),
    .hold_request (hold_request),
    .hold_ack     (hold_ack),
    .link_lock    (locked),
    .link_aligned (lane_aligned),
    .link_deskewed(deskewed),
    .link_in_sync (in_sync),
    .link_reset   (datapath_rst),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error)
  );

  // link reset and rate
  logic config_restart;
  logic rate_uhbr;
  logic pipeline_rst;

  dprx_link_reset u_link_reset (
    .clk            (clk_link),
    .rst_n          (link_rst_n_sync),
    .hold_request   (hold_request),
    .config_restart (config_restart),
    .uhbr_on        (uhbr_on),
    .hold_ack       (hold_ack),
    .datapath_rst   (datapath_rst),
    .pipeline_rst   (pipeline_rst),
    .rate_uhbr      (rate_uhbr)
  );

  // link registers
  logic         run;
  logic [3:0]   lane_active;
  logic [1:0]   pattern;
  logic         scramble;
  logic         map_enable;
  logic [2:0]   trigger_mask;
  logic [7:0]   table_length;
  logic         table_write;
  logic [7:0]   table_addr;
  logic [127:0] table_wdata;
  logic         snapshot;
  logic         clear_counters;
  logic [4:0]   counter_index;
  logic [31:0]  counter_value;
  logic [7:0]   map_command;
  logic         map_clear;
  logic [6:0]   map_word;
  logic [7:0]   map_done;
  logic [7:0][63:0] map_rdata;
  logic [3:1]   lane_clock_enable;
  logic         map_clock_enable;

  dprx_link_regs u_link_regs (
    .clk               (clk_link),
    .rst               (~link_rst_n_sync),
    .datapath_rst      (datapath_rst),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .run               (run),
    .lane_active       (lane_active),
    .pattern           (pattern),
    .scramble          (scramble),
    .map_enable        (map_enable),
    .trigger_mask      (trigger_mask),
    .table_length      (table_length),
    .config_restart    (config_restart),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .snapshot          (snapshot),
    .clear_counters    (clear_counters),
    .counter_index     (counter_index),
    .counter_value     (counter_value),
    .map_command       (map_command),
    .map_clear         (map_clear),
    .map_word          (map_word),
    .map_done          (map_done),
    .map_rdata         (map_rdata),
    .lane_clock_enable (lane_clock_enable),
    .map_clock_enable  (map_clock_enable)
  );

  // lanes
  logic [3:0]       lane_clk;
  logic [3:0][19:0] aligned_word;
  logic [3:0]       aligned_frame_start;
  logic [3:0][19:0] deskew_word;
  logic             deskew_frame_start;
  logic [8:0]       word_index;
  logic             frame_valid;
  logic             stuff;
  logic [3:0]       realign;
  logic             search_restart;

  // lane 0 is active in every configuration, so it runs on the free tree
  assign lane_clk[0] = clk_link;

  for (genvar lane = 1; lane < LANES; lane++) begin : gen_gate
    dprx_clock_gate u_lane_gate (
      .clk_in      (clk_link),
      .enable      (lane_clock_enable[lane]),
      .test_enable (scan_en),
      .clk_out     (lane_clk[lane])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    dprx_lane_frontend u_frontend (
      .clk            (lane_clk[lane]),
      .rst            (pipeline_rst),
      .rate_uhbr      (rate_uhbr),
      .phy_word       (phy_rx_data[20*lane +: 20]),
      .realign        (realign[lane]),
      .search_restart (search_restart),
      .word           (aligned_word[lane]),
      .frame_start    (aligned_frame_start[lane]),
      .aligned        (lane_aligned[lane])
    );
  end

  dprx_deskew u_deskew (
    .clk              (clk_link),
    .rst              (pipeline_rst),
    .lane_active      (lane_active),
    .lane_aligned     (lane_aligned),
    .in_word          (aligned_word),
    .in_frame_start   (aligned_frame_start),
    .out_word         (deskew_word),
    .out_frame_start  (deskew_frame_start),
    .deskewed         (deskewed),
    .search_restart   (search_restart)
  );

  dprx_frame_timing u_frame_timing (
    .clk          (clk_link),
    .rst          (pipeline_rst),
    .rate_uhbr    (rate_uhbr),
    .lane_active  (lane_active),
    .deskewed     (deskewed),
    .word         (deskew_word),
    .frame_start  (deskew_frame_start),
    .word_index   (word_index),
    .frame_valid  (frame_valid),
    .stuff        (stuff)
  );

  // expected stream
  logic [19:0] expected_raw;
  logic [19:0] expected_payload;
  logic [19:0] payload_mask;
  logic [19:0] keystream;
  logic        regen_in_step;

  dprx_regenerator u_regenerator (
    .clk              (clk_link),
    .rst              (pipeline_rst),
    .rate_uhbr        (rate_uhbr),
    .run              (run),
    .pattern          (pattern),
    .scramble         (scramble),
    .table_length     (table_length),
    .frame_start      (deskew_frame_start),
    .frame_valid      (frame_valid),
    .word_index       (word_index),
    .stuff            (stuff),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .expected_raw     (expected_raw),
    .expected_payload (expected_payload),
    .payload_mask     (payload_mask),
    .keystream        (keystream),
    .in_step          (regen_in_step)
  );

  // symbol decode and decoders
  logic [3:0][19:0] decoded_payload;
  logic [3:0]       code_error;
  logic [3:0]            rs_result_valid;
  logic [3:0][1:0][1:0]  rs_verdict;
  logic [3:0][1:0][1:0]  rs_count;
  logic [3:0][1:0][7:0]  rs_position0;
  logic [3:0][1:0][7:0]  rs_position1;
  logic [3:0][1:0][9:0]  rs_value0;
  logic [3:0][1:0][9:0]  rs_value1;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_decode
    dprx_symbol_decode u_symbol_decode (
      .clk             (lane_clk[lane]),
      .rst             (pipeline_rst),
      .rate_uhbr       (rate_uhbr),
      .word            (deskew_word[lane]),
      .frame_start     (deskew_frame_start),
      .word_index      (word_index),
      .stuff           (stuff),
      .keystream       (keystream),
      .decoded_payload (decoded_payload[lane]),
      .code_error      (code_error[lane])
    );

    dprx_rs_decoder u_rs_decoder (
      .clk          (lane_clk[lane]),
      .rst          (pipeline_rst),
      .rate_uhbr    (rate_uhbr),
      .word         (deskew_word[lane]),
      .frame_start  (deskew_frame_start),
      .frame_valid  (frame_valid),
      .word_index   (word_index),
      .result_valid (rs_result_valid[lane]),
      .verdict      (rs_verdict[lane]),
      .count        (rs_count[lane]),
      .position0    (rs_position0[lane]),
      .position1    (rs_position1[lane]),
      .value0       (rs_value0[lane]),
      .value1       (rs_value1[lane])
    );
  end

  // comparator
  logic [7:0]       map_update;
  logic [7:0][7:0]  map_position;
  logic [7:0]       map_actual;
  logic [7:0]       map_codeword_start;
  logic [7:0]       correction_load;
  logic [7:0][1:0]  correction_count;
  logic [7:0][7:0]  correction_position0;
  logic [7:0][7:0]  correction_position1;
  logic [3:0][4:0]  bit_error_count;
  logic [3:0][1:0]  symbol_error_count;
  logic [3:0]       code_error_event;
  logic [3:0][4:0]  payload_error_count;
  logic [3:0]       corrected_count;
  logic [3:0]       miscorrected_count;
  logic [3:0]       uncorrectable_count;
  logic             oos_word;
  logic             checked_word;
  logic             map_stream;

  dprx_comparator u_comparator (
    .clk                  (clk_link),
    .rst                  (pipeline_rst),
    .rate_uhbr            (rate_uhbr),
    .run                  (run),
    .lane_active          (lane_active),
    .trigger_mask         (trigger_mask),
    .map_enable           (map_enable),
    .word                 (deskew_word),
    .frame_start          (deskew_frame_start),
    .frame_valid          (frame_valid),
    .word_index           (word_index),
    .regen_in_step        (regen_in_step),
    .expected_raw         (expected_raw),
    .expected_payload     (expected_payload),
    .payload_mask         (payload_mask),
    .decoded_payload      (decoded_payload),
    .code_error           (code_error),
    .rs_result_valid      (rs_result_valid),
    .rs_verdict           (rs_verdict),
    .rs_count             (rs_count),
    .rs_position0         (rs_position0),
    .rs_position1         (rs_position1),
    .rs_value0            (rs_value0),
    .rs_value1            (rs_value1),
    .locked               (locked),
    .in_sync              (in_sync),
    .realign              (realign),
    .err_trigger          (err_trigger),
    .map_stream           (map_stream),
    .map_update           (map_update),
    .map_position         (map_position),
    .map_actual           (map_actual),
    .map_codeword_start   (map_codeword_start),
    .correction_load      (correction_load),
    .correction_count     (correction_count),
    .correction_position0 (correction_position0),
    .correction_position1 (correction_position1),
    .bit_error_count      (bit_error_count),
    .symbol_error_count   (symbol_error_count),
    .code_error_event     (code_error_event),
    .payload_error_count  (payload_error_count),
    .corrected_count      (corrected_count),
    .miscorrected_count   (miscorrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .oos_word             (oos_word),
    .checked_word         (checked_word)
  );

  // error maps
  logic map_clk;

  dprx_clock_gate u_map_gate (
    .clk_in      (clk_link),
    .enable      (map_clock_enable),
    .test_enable (scan_en),
    .clk_out     (map_clk)
  );

  for (genvar map = 0; map < 8; map++) begin : gen_map
    dprx_map_engine u_map_engine (
      .clk                  (map_clk),
      .rst                  (pipeline_rst),
      .link_rst             (~link_rst_n_sync),
      .locked               (locked),
      .stream               (map_stream),
      .update               (map_update[map]),
      .position             (map_position[map]),
      .actual               (map_actual[map]),
      .codeword_start       (map_codeword_start[map]),
      .correction_load      (correction_load[map]),
      .correction_count     (correction_count[map]),
      .correction_position0 (correction_position0[map]),
      .correction_position1 (correction_position1[map]),
      .command              (map_command[map]),
      .clear                (map_clear),
      .word_address         (map_word),
      .done                 (map_done[map]),
      .rdata                (map_rdata[map])
    );
  end

  // counters
  dprx_counters u_counters (
    .clk                 (clk_link),
    .rst                 (~link_rst_n_sync),
    .snapshot            (snapshot),
    .clear               (clear_counters),
    .bit_error_count     (bit_error_count),
    .symbol_error_count  (symbol_error_count),
    .code_error_event    (code_error_event),
    .payload_error_count (payload_error_count),
    .corrected_count     (corrected_count),
    .miscorrected_count  (miscorrected_count),
    .uncorrectable_count (uncorrectable_count),
    .oos_word            (oos_word),
    .checked_word        (checked_word),
    .trigger             (err_trigger),
    .index               (counter_index),
    .value               (counter_value)
  );

  // status outputs
  dprx_status u_status (
    .clk            (clk_link),
    .rst            (~link_rst_n_sync),
    .locked         (locked),
    .lane_aligned   (lane_aligned),
    .rate_uhbr      (rate_uhbr),
    .status_lock    (status_lock),
    .status_aligned (status_aligned),
    .status_uhbr    (status_uhbr)
  );

  // chains are stitched by the flow
  assign scan_out = 8'h00;

endmodule

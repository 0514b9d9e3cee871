package dprx_pkg;

  // sizing
  localparam int DESKEW_DEPTH = 8;
  localparam int LANES = 4;

  // framing
  localparam int UHBR_CODEWORD = 198;
  localparam int HBR_CODEWORD = 254;
  localparam int UHBR_FRAME_WORDS = 198;
  localparam int HBR_FRAME_WORDS = 508;
  localparam int STUFF_FIRST_SYMBOL = 32;
  localparam int STUFF_SYMBOLS = 4;

  // uhbr raw symbols
  localparam logic [9:0] UHBR_ALIGN_EVEN = 10'h3CC;
  localparam logic [9:0] UHBR_ALIGN_ODD = 10'h0F3;
  localparam logic [9:0] UHBR_NO_STUFF = 10'h155;
  localparam logic [9:0] UHBR_STUFF = 10'h2AA;
  localparam logic [9:0] UHBR_STUFF_SYMBOL = 10'h1F0;
  localparam logic [3:0] UHBR_SYNC_HEADER = 4'hC;

  // hbr symbol classes
  localparam logic [1:0] PATTERN_TABLE = 2'd0;
  localparam logic [1:0] PATTERN_PRBS7 = 2'd1;

  // decoder verdicts
  localparam logic [1:0] VERDICT_CLEAN = 2'd0;
  localparam logic [1:0] VERDICT_CORRECTED = 2'd1;
  localparam logic [1:0] VERDICT_FAILED = 2'd2;

endpackage

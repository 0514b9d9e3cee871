module dprx_map_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_rst,
  input  logic        locked,
  input  logic        stream,
  input  logic        update,
  input  logic [7:0]  position,
  input  logic        actual,
  input  logic        codeword_start,
  input  logic        correction_load,
  input  logic [1:0]  correction_count,
  input  logic [7:0]  correction_position0,
  input  logic [7:0]  correction_position1,
  input  logic        command,
  input  logic        clear,
  input  logic [6:0]  word_address,
  output logic        done,
  output logic [63:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    READ_DATA,
    CLEAR
  } operation_t;

  operation_t operation;
  logic [6:0] address;
  logic [7:0] next_word;
  logic       clear_done;

  // held corrections
  logic [1:0] held_count;
  logic [7:0] held_position0;
  logic [7:0] held_position1;
  logic [1:0] use_count;
  logic [7:0] use_position0;
  logic [7:0] use_position1;
  logic       correction_hit;

  assign use_count = codeword_start ? (correction_load ? correction_count : 2'd0) : held_count;
  assign use_position0 = codeword_start ? correction_position0 : held_position0;
  assign use_position1 = codeword_start ? correction_position1 : held_position1;
  assign correction_hit = (use_count != 2'd0 && position == use_position0) || (use_count[1] && position == use_position1);

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      held_count <= 2'd0;
    end else if (update && codeword_start) begin
      held_count <= use_count;
    end
  end

  always_ff @(posedge clk) begin
    if (update && codeword_start) begin
      held_position0 <= correction_position0;
      held_position1 <= correction_position1;
    end
  end

  // read, add and write stages
  logic        add_valid;
  logic        add_half;
  logic        add_actual;
  logic        add_correction;
  logic        add_zero;
  logic        add_last;
  logic [6:0]  add_address;
  logic        write_valid;
  logic        write_last;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // direct reads and zero writes take the macro only after three cycles
  // without an update. A running stream never leaves such a gap, so they
  // cannot meet an update of the same word in flight
  logic pipeline_idle;
  logic direct_read;
  logic capture;
  logic zero_word;
  logic sweep;

  assign pipeline_idle = !update && !add_valid && !write_valid;
  assign direct_read = operation == READ && pipeline_idle;
  assign capture = operation == READ && stream && write_valid && write_address == address;

  // a clear zeroes word next_word either in the first update of that word
  // below position 128 or directly in a gap, so a clear that loses its
  // codeword to a gap in the stream still finishes
  assign zero_word = operation == CLEAR && update && !position[7] && !next_word[7] && position[6:0] == next_word[6:0];
  assign sweep = operation == CLEAR && pipeline_idle && !next_word[7];

  // macro
  logic        ram_read;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;

  assign ram_read = update || direct_read;
  assign ram_read_address = update ? position[6:0] : address;
  assign ram_write = !link_rst && (write_valid || sweep);
  assign ram_write_address = write_valid ? write_address : next_word[6:0];
  assign ram_write_data = write_valid ? write_data : 64'd0;

  dprx_map_ram u_ram (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // add
  logic [63:0] base;
  logic [31:0] half;
  logic [15:0] errors;
  logic [15:0] corrections;
  logic [63:0] merged;

  assign base = add_zero ? 64'd0 : ram_read_data;
  assign half = add_half ? base[63:32] : base[31:0];

  always_comb begin
    errors = half[15:0];
    corrections = half[31:16];
    if (add_actual && errors != 16'hFFFF) begin
      errors = errors + 16'd1;
    end
    if (add_correction && corrections != 16'hFFFF) begin
      corrections = corrections + 16'd1;
    end
  end

  assign merged = add_half ? {corrections, errors, base[31:0]} : {base[63:32], corrections, errors};

  // a datapath hold lets the updates in flight finish, but a link reset
  // drops them, and the write gate above covers the first edge after it
  always_ff @(posedge clk) begin
    if (link_rst) begin
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      add_valid <= update;
      write_valid <= add_valid;
      write_last <= add_valid && add_last;
    end
  end

  always_ff @(posedge clk) begin
    add_half <= position[7];
    add_address <= position[6:0];
    add_actual <= actual;
    add_correction <= update && correction_hit;
    add_zero <= zero_word;
    add_last <= zero_word && position[6:0] == 7'd127;
    write_address <= add_address;
    write_data <= merged;
  end

  // command
  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= IDLE;
      clear_done <= 1'b0;
      next_word <= 8'd0;
    end else begin
      clear_done <= 1'b0;
      if (command) begin
        if (clear) begin
          operation <= CLEAR;
        end else begin
          operation <= READ;
        end
        address <= word_address;
        next_word <= 8'd0;
      end else begin
        case (operation)
          READ: begin
            if (capture) begin
              operation <= IDLE;
            end else if (direct_read) begin
              operation <= READ_DATA;
            end
          end
          READ_DATA: begin
            operation <= IDLE;
          end
          CLEAR: begin
            if (zero_word || sweep) begin
              next_word <= next_word + 8'd1;
            end
            if (write_last || (sweep && next_word == 8'd127)) begin
              clear_done <= 1'b1;
              operation <= IDLE;
            end
          end
          default: begin
            operation <= IDLE;
          end
        endcase
      end
    end
  end

  // the word read is valid only in the cycle of done, straight from the
  // write stage or the macro output, to save a 64-bit register
  assign done = clear_done || capture || operation == READ_DATA;
  assign rdata = capture ? write_data : ram_read_data;

endmodule

// Cell framer

module cell_framer
  import cell_switch_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [63:0] in_data,
  input  logic        in_start,
  input  logic        in_idle,
  input  logic [7:0]  in_circuit,
  input  logic        in_slot0,
  output logic [63:0] out_data,
  output logic        out_start,
  output logic        out_idle,
  output logic        out_mark,
  output logic        crc_error_event,
  output logic        circuit_error_event,
  output logic        cell_event
);

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [3:0]  LAST_WORD = 4'(CELL_WORDS - 1);
  localparam logic [3:0]  PAST_CELL = 4'(CELL_WORDS);

  // Shift bytes through the CRC one bit at a time, byte 0 first and MSB first
  function automatic logic [15:0] crc_serial(logic [15:0] crc_start, logic [63:0] data, int bytes);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_start;
    for (int k = 0; k < bytes; k++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[15] ^ data[8 * k + b];
        crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
      end
    end
    return crc;
  endfunction

  // Build the XOR matrix over {data, crc} from the serial form, one 80-bit row per CRC bit
  function automatic logic [16*80-1:0] crc_matrix(int bytes);
    logic [16*80-1:0] matrix;
    logic [79:0]      unit;
    logic [15:0]      column;
    matrix = '0;
    for (int j = 0; j < 80; j++) begin
      unit = 80'd1 << j;
      column = crc_serial(unit[15:0], unit[79:16], bytes);
      for (int i = 0; i < 16; i++) begin
        matrix[80 * i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [16*80-1:0] WORD_MATRIX = crc_matrix(8);
  localparam logic [16*80-1:0] TAIL_MATRIX = crc_matrix(4);

  logic [3:0]  word_count;
  logic        wrong_circuit;
  logic [15:0] crc;

  logic [3:0]  position;
  logic        idle_now;
  logic        check;
  logic [15:0] crc_in;
  logic [15:0] crc_word;
  logic [15:0] crc_tail;
  logic        crc_bad;
  logic        mark_clear;
  logic [7:0]  error_mark;
  logic [63:0] marked;

  // Count words from the cell start
  assign position = in_start ? 4'd0 : word_count;
  assign idle_now = in_start ? in_idle : out_idle;
  assign check = (position == LAST_WORD) && !idle_now;

  // Update the CRC over a whole word, and over bytes 56 to 59 at the last word
  assign crc_in = in_start ? CRC_INIT : crc;

  for (genvar i = 0; i < 16; i++) begin : g_crc_bit
    assign crc_word[i] = ^(WORD_MATRIX[80 * i +: 80] & {in_data, crc_in});
    assign crc_tail[i] = ^(TAIL_MATRIX[80 * i +: 80] & {in_data, crc});
  end

  assign crc_bad = (crc_tail != in_data[63:48]);
  assign mark_clear = (in_data[39:32] == 8'd0);

  // OR this hop's errors into the mark byte
  always_comb begin
    error_mark = 8'd0;
    error_mark[MARK_BAD_CRC] = check && crc_bad;
    error_mark[MARK_WRONG_CIRCUIT] = check && wrong_circuit;
  end

  assign marked = in_data | {24'd0, error_mark, 32'd0};

  // Track the cell
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      word_count <= PAST_CELL;
    end else begin
      word_count <= (position == PAST_CELL) ? PAST_CELL : position + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    crc <= crc_word;
    if (position == 4'd0) begin
      wrong_circuit <= (in_data[7:0] != in_circuit);
    end
  end

  // Register the outputs, with zero data in idle cells
  always_ff @(posedge clk_core) begin
    out_data <= idle_now ? 64'd0 : marked;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_start <= 1'b0;
      out_idle <= 1'b1;
      out_mark <= 1'b0;
      crc_error_event <= 1'b0;
      circuit_error_event <= 1'b0;
      cell_event <= 1'b0;
    end else begin
      out_start <= in_start;
      out_idle <= idle_now;
      out_mark <= in_start && in_slot0;
      crc_error_event <= check && crc_bad && mark_clear;
      circuit_error_event <= check && wrong_circuit && mark_clear;
      cell_event <= check;
    end
  end

endmodule

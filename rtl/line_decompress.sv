// Two-stage line decompressor for the stored formats.
module line_decompress (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0]       in_format,
  input  logic [7:0][7:0]  in_select,     // per 64-bit slice, one-hot: raw, then codes 2 to 8
  input  logic [3:0][31:0] in_low,        // line bits [31:0] per 128-bit quarter, read for bases and raw data
  input  logic [511:0]     in_line,
  output logic             out_valid,
  output logic [511:0]     out_line,
  output logic [31:0]      out_tag,
  output logic             out_reserved
);

  // FORMAT DECODE
  // Only the stage flags come from the format code. The operand selects come decoded, one copy per 64-bit slice.
  logic is_reserved;
  logic is_3;
  logic is_4;
  logic is_5;
  logic is_6;
  logic is_7;

  assign is_reserved = in_format[3] & (|in_format[2:0]);
  assign is_3 = in_format == 4'd3;
  assign is_4 = in_format == 4'd4;
  assign is_5 = in_format == 4'd5;
  assign is_6 = in_format == 4'd6;
  assign is_7 = in_format == 4'd7;

  // FIELD UNPACK
  // Line bits [31:0] are a base for every 16-bit chunk of the 2- and 4-byte formats, so they come in once per 128-bit
  // quarter of the line, and each slice reads the low 64 bits through its quarter's copy.
  logic [7:0][63:0] low_field;
  logic [511:0] repeat_line;
  logic [511:0] delta_3;
  logic [511:0] delta_4;
  logic [511:0] delta_5;
  logic [511:0] delta_6;
  logic [511:0] delta_7;
  logic [511:0] delta_8;
  logic [511:0] base_wide;
  logic [511:0] base_word;
  logic [511:0] base_half;

  for (genvar i = 0; i < 8; i++) begin : g_wide
    assign low_field[i] = {in_line[63:32], in_low[i / 2]};
    assign repeat_line[64*i +: 64] = low_field[i];
    assign delta_3[64*i +: 64] = 64'(signed'(in_line[72 + 8*i +: 8]));
    assign delta_4[64*i +: 64] = 64'(signed'(in_line[72 + 16*i +: 16]));
    assign delta_5[64*i +: 64] = 64'(signed'(in_line[72 + 32*i +: 32]));
    assign base_wide[64*i +: 64] = {64{in_line[64 + i]}} & low_field[i];
  end

  for (genvar i = 0; i < 16; i++) begin : g_word
    assign delta_6[32*i +: 32] = 32'(signed'(in_line[48 + 8*i +: 8]));
    assign delta_7[32*i +: 32] = 32'(signed'(in_line[48 + 16*i +: 16]));
    assign base_word[32*i +: 32] = {32{in_line[32 + i]}} & low_field[i / 2][31:0];
  end

  for (genvar i = 0; i < 32; i++) begin : g_half
    assign delta_8[16*i +: 16] = 16'(signed'(in_line[48 + 8*i +: 8]));
    assign base_half[16*i +: 16] = {16{in_line[16 + i]}} & low_field[i / 4][15:0];
  end

  // OPERANDS AND LOW BYTE SUMS
  // The low byte of every 16-bit chunk is added in this stage, for a carry in of 0 and of 1, so the second stage
  // adds only the high bytes before it resolves the carries between chunks.
  logic [511:0]           base;
  logic [511:0]           delta;
  logic [31:0][1:0][8:0]  low_sum;

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic [7:0] select;

    assign select = in_select[k];
    assign base[64*k +: 64] = ({64{select[2] | select[3] | select[4]}} & base_wide[64*k +: 64])
                            | ({64{select[5] | select[6]}} & base_word[64*k +: 64])
                            | ({64{select[7]}} & base_half[64*k +: 64]);
    assign delta[64*k +: 64] = ({64{select[0]}} & ((k == 0) ? low_field[0] : in_line[64*k +: 64]))
                             | ({64{select[1]}} & repeat_line[64*k +: 64])
                             | ({64{select[2]}} & delta_3[64*k +: 64])
                             | ({64{select[3]}} & delta_4[64*k +: 64])
                             | ({64{select[4]}} & delta_5[64*k +: 64])
                             | ({64{select[5]}} & delta_6[64*k +: 64])
                             | ({64{select[6]}} & delta_7[64*k +: 64])
                             | ({64{select[7]}} & delta_8[64*k +: 64]);
  end

  for (genvar c = 0; c < 32; c++) begin : g_low
    assign low_sum[c][0] = {1'b0, base[16*c +: 8]} + {1'b0, delta[16*c +: 8]};
    assign low_sum[c][1] = {1'b0, base[16*c +: 8]} + {1'b0, delta[16*c +: 8]} + 9'd1;
  end

  // STAGE 1 REGISTERS
  logic                  stage_valid;
  logic [31:0][1:0][8:0] stage_low_sum;
  logic [31:0][7:0]      stage_base_high;
  logic [31:0][7:0]      stage_delta_high;
  logic                  stage_join_half;
  logic                  stage_join_word;
  logic [31:0]           stage_tag;
  logic                  stage_reserved;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int c = 0; c < 32; c++) begin
        stage_low_sum[c] <= low_sum[c];
        stage_base_high[c] <= base[16*c + 8 +: 8];
        stage_delta_high[c] <= delta[16*c + 8 +: 8];
      end
      stage_join_half <= is_3 | is_4 | is_5 | is_6 | is_7;
      stage_join_word <= is_3 | is_4 | is_5;
      stage_tag <= in_line[511:480];
      stage_reserved <= is_reserved;
    end
  end

  // SEGMENTED ADD
  // Each 16-bit chunk is added with carry in 0 and 1, and the carry into a chunk is
  // resolved across at most three chunks, so a 64-bit element costs one byte add
  // plus three AO21 levels.
  logic [16:0]  sum_low [32];
  logic [16:0]  sum_high [32];
  logic [31:0]  carry;
  logic [511:0] sum;

  for (genvar c = 0; c < 32; c++) begin : g_chunk
    logic [8:0] high_sum_0;
    logic [8:0] high_sum_1;

    assign high_sum_0 = {1'b0, stage_base_high[c]} + {1'b0, stage_delta_high[c]};
    assign high_sum_1 = {1'b0, stage_base_high[c]} + {1'b0, stage_delta_high[c]} + 9'd1;
    assign sum_low[c] = {stage_low_sum[c][0][8] ? high_sum_1 : high_sum_0, stage_low_sum[c][0][7:0]};
    assign sum_high[c] = {stage_low_sum[c][1][8] ? high_sum_1 : high_sum_0, stage_low_sum[c][1][7:0]};

    if (c % 4 == 0) begin : g_element_start
      assign carry[c] = 1'b0;
    end else if (c % 4 == 2) begin : g_word_start
      assign carry[c] = stage_join_word & (sum_low[c-1][16] | (sum_high[c-1][16] & carry[c-1]));
    end else begin : g_half_start
      assign carry[c] = stage_join_half & (sum_low[c-1][16] | (sum_high[c-1][16] & carry[c-1]));
    end

    assign sum[16*c +: 16] = carry[c] ? sum_high[c][15:0] : sum_low[c][15:0];
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_line <= sum;
      out_tag <= stage_tag;
      out_reserved <= stage_reserved;
    end
  end

endmodule

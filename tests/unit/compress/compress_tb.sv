// Unit testbench for line_compress, line_decompress and the encoders.
module compress_tb;

  localparam int CYCLES = 60000;
  localparam int COMPRESS_CYCLES = 4;
  localparam int ROUND_CYCLES = COMPRESS_CYCLES + 2;

  logic clk;
  logic rst;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  // REFERENCE MODEL
  function automatic int payload_size(int code);
    case (code)
      0: return 512;
      1: return 0;
      2: return 64;
      3: return 136;
      4: return 200;
      5: return 328;
      6: return 176;
      7: return 304;
      8: return 304;
      default: return 512;
    endcase
  endfunction

  function automatic int base_bytes(int code);
    if (code <= 5) return 8;
    if (code <= 7) return 4;
    return 2;
  endfunction

  function automatic int delta_bytes(int code);
    case (code)
      3, 6, 8: return 1;
      4, 7: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [63:0] get_field(logic [511:0] line, int position, int width);
    logic [63:0] value = '0;
    for (int b = 0; b < width; b++) value[b] = line[position + b];
    return value;
  endfunction

  function automatic logic [511:0] put_field(logic [511:0] line, int position, int width, logic [63:0] value);
    logic [511:0] result = line;
    for (int b = 0; b < width; b++) result[position + b] = value[b];
    return result;
  endfunction

  function automatic longint as_signed(logic [63:0] value, int width);
    longint shifted = longint'(value << (64 - width));
    return shifted >>> (64 - width);
  endfunction

  function automatic bit in_range(longint value, int bits);
    longint limit = longint'(1) << (bits - 1);
    return (value >= -limit) && (value < limit);
  endfunction

  // Returns 1 when the base-delta format applies, with its payload
  function automatic bit reference_encode(logic [511:0] line, int code, output logic [511:0] payload);
    int width = 8 * base_bytes(code);
    int delta_width = 8 * delta_bytes(code);
    int count = 64 / base_bytes(code);
    logic [63:0] base = '0;
    bit found = 0;
    bit fits = 1;
    payload = '0;
    for (int i = 0; i < count; i++) begin
      logic [63:0] element = get_field(line, width * i, width);
      if (!found && !in_range(as_signed(element, width), delta_width)) begin
        base = element;
        found = 1;
      end
    end
    payload = put_field(payload, 0, width, base);
    for (int i = 0; i < count; i++) begin
      logic [63:0] element = get_field(line, width * i, width);
      bit use_base = !in_range(as_signed(element, width), delta_width);
      logic [63:0] delta = use_base ? element - base : element;
      if (use_base && !in_range(as_signed(delta, width), delta_width)) fits = 0;
      payload[width + i] = use_base;
      payload = put_field(payload, width + count + delta_width * i, delta_width, delta);
    end
    return fits;
  endfunction

  function automatic void reference_compress(logic [511:0] line, output int code, output logic [479:0] payload);
    logic [511:0] candidate;
    bit repeated = 1;
    int best_size = 512;
    code = 0;
    payload = '0;
    if (line == '0) begin
      code = 1;
      return;
    end
    for (int i = 1; i < 8; i++) begin
      if (line[64*i +: 64] != line[63:0]) repeated = 0;
    end
    if (repeated) begin
      code = 2;
      payload = 480'(line[63:0]);
      return;
    end
    for (int c = 3; c <= 8; c++) begin
      if (reference_encode(line, c, candidate) && payload_size(c) < best_size) begin
        best_size = payload_size(c);
        code = c;
        payload = candidate[479:0];
      end
    end
  endfunction

  function automatic logic [511:0] reference_decode(int code, logic [511:0] stored);
    logic [511:0] line = '0;
    int width;
    int delta_width;
    int count;
    logic [63:0] base;
    if (code == 0 || code >= 9) return stored;
    if (code == 1) return '0;
    if (code == 2) return {8{stored[63:0]}};
    width = 8 * base_bytes(code);
    delta_width = 8 * delta_bytes(code);
    count = 64 / base_bytes(code);
    base = get_field(stored, 0, width);
    for (int i = 0; i < count; i++) begin
      longint delta = as_signed(get_field(stored, width + count + delta_width * i, delta_width), delta_width);
      logic [63:0] element = stored[width + i] ? base + 64'(delta) : 64'(delta);
      line = put_field(line, width * i, width, element);
    end
    return line;
  endfunction

  // STIMULUS
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

  // Signed value of the delta width, biased to the range edges
  function automatic longint edge_value(int bits);
    longint limit = longint'(1) << (bits - 1);
    case ($urandom_range(0, 9))
      0: return limit - 1;
      1: return -limit;
      2: return 0;
      3: return -1;
      4: return 1;
      5: return limit;
      6: return -limit - 1;
      default: return as_signed(random_word(), bits);
    endcase
  endfunction

  function automatic logic [511:0] structured_line();
    int code = $urandom_range(3, 8);
    int width = 8 * base_bytes(code);
    int delta_width = 8 * delta_bytes(code);
    int count = 64 / base_bytes(code);
    longint limit = longint'(1) << (delta_width - 1);
    logic [63:0] base = random_word();
    logic [511:0] line = '0;
    case ($urandom_range(0, 5))
      0: base = (64'd1 << (width - 1)) - 64'(limit / 2);
      1: base = (64'd1 << (width - 1)) + 64'(limit / 2);
      2: base = 64'(limit);
      3: base = 64'(-limit - 1);
      default: ;
    endcase
    for (int i = 0; i < count; i++) begin
      logic [63:0] element;
      int choice = $urandom_range(0, 99);
      if (choice < 30) element = 64'(edge_value(delta_width));
      else if (choice < 85) element = base + 64'(edge_value(delta_width));
      else if (choice < 92) element = base;
      else element = random_word();
      line = put_field(line, width * i, width, element);
    end
    return line;
  endfunction

  function automatic logic [511:0] pattern_line();
    logic [511:0] line = {8{random_word()}};
    int flip = $urandom_range(0, 511);
    case ($urandom_range(0, 3))
      0: line = '0;
      1: line[flip] = ~line[flip];
      default: ;
    endcase
    return line;
  endfunction

  function automatic logic [511:0] next_line();
    case ($urandom_range(0, 9))
      0, 1: return random_line();
      2: return pattern_line();
      default: return structured_line();
    endcase
  endfunction

  // DIRECTED LINES
  logic [511:0] directed_line [$];
  int           directed_code [$];
  bit           directed_fits [$];

  function automatic void add_directed(logic [511:0] line, int code, bit fits);
    directed_line.push_back(line);
    directed_code.push_back(code);
    directed_fits.push_back(fits);
  endfunction

  function automatic logic [511:0] fill_line(int code, logic [63:0] values [$]);
    int width = 8 * base_bytes(code);
    int count = 64 / base_bytes(code);
    logic [511:0] line = '0;
    for (int i = 0; i < count; i++) line = put_field(line, width * i, width, values[i % values.size()]);
    return line;
  endfunction

  function automatic void build_directed();
    for (int code = 3; code <= 8; code++) begin
      int width = 8 * base_bytes(code);
      int delta_width = 8 * delta_bytes(code);
      logic [63:0] limit = 64'd1 << (delta_width - 1);
      logic [63:0] top = 64'd1 << (width - 1);
      logic [63:0] base = 64'h5a3c_96e1_27d4_b80f & ((64'd1 << (width - 1)) - 1) | limit;
      logic [63:0] values [$];

      // Zero fit at both edges, base stays zero
      values = '{limit - 1, -limit, 64'd0, -64'd1};
      add_directed(fill_line(code, values), code, 1);

      // Just outside zero fit becomes the base
      values = '{limit, limit - 1, -limit};
      add_directed(fill_line(code, values), code, 1);
      values = '{-limit - 1, 64'd0, -limit + 1};
      add_directed(fill_line(code, values), code, 1);

      // Base first, deltas at the edges
      values = '{base, base + limit - 1, base - limit, 64'd3};
      add_directed(fill_line(code, values), code, 1);

      // Deltas one past the edges
      values = '{base, base + limit, 64'd0};
      add_directed(fill_line(code, values), code, 0);
      values = '{base, base - limit - 1, 64'd0};
      add_directed(fill_line(code, values), code, 0);

      // Base after zero-fit elements
      values = '{64'd0, 64'd1, -64'd2, base, base - 1, base + 1};
      add_directed(fill_line(code, values), code, 1);

      // Base plus delta wraps through the signed limit
      values = '{top - limit / 2, top - limit / 2 + limit - 1, top - limit / 2 - limit};
      add_directed(fill_line(code, values), code, 1);
      values = '{top + limit / 2, top + limit / 2 - limit, top + limit / 2 + limit - 1};
      add_directed(fill_line(code, values), code, 1);
      values = '{top + limit / 2, top + limit / 2 - limit - 1};
      add_directed(fill_line(code, values), code, 0);
    end

    // Tie between codes 7 and 8 with no smaller format
    add_directed({384'd0, 32'h0000_0009, 32'h0000_7f00, 32'h0005_7f00, 32'h0000_7f00}, 7, 1);
    add_directed({384'd0, 32'h0000_0009, 32'h0000_7f00, 32'h0005_7f00, 32'h0000_7f00}, 8, 1);
    add_directed({384'd0, 32'h0000_0009, 32'h0000_7f00, 32'h0005_7f00, 32'h0000_7f00}, 6, 0);
    add_directed({384'd0, 32'h0000_0009, 32'h0000_7f00, 32'h0005_7f00, 32'h0000_7f00}, 4, 0);

    // Patterns
    add_directed('0, 3, 1);
    add_directed({8{64'h8000_0000_0000_0001}}, 3, 1);
    add_directed({{7{64'h8000_0000_0000_0001}}, 64'h8000_0000_0000_0000}, 3, 1);
  endfunction

  // DEVICES UNDER TEST
  logic         in_valid;
  logic [511:0] in_line;
  logic         compress_valid;
  logic [3:0]   compress_format;
  logic [479:0] compress_line;
  logic [511:0] round_stored;
  logic         round_valid;
  logic [511:0] round_line;
  logic [31:0]  round_out_tag;
  logic         round_reserved;
  logic         decode_valid;
  logic [3:0]   decode_format;
  logic [511:0] decode_line;
  logic         decode_out_valid;
  logic [511:0] decode_out_line;
  logic [31:0]  decode_out_tag;
  logic         decode_reserved;

  line_compress u_compress (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_line    (in_line),
    .out_valid  (compress_valid),
    .out_format (compress_format),
    .out_line   (compress_line)
  );

  decompress_harness u_round (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (compress_valid),
    .in_format    (compress_format),
    .in_line      (round_stored),
    .out_valid    (round_valid),
    .out_line     (round_line),
    .out_tag      (round_out_tag),
    .out_reserved (round_reserved)
  );

  decompress_harness u_decode (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (decode_valid),
    .in_format    (decode_format),
    .in_line      (decode_line),
    .out_valid    (decode_out_valid),
    .out_line     (decode_out_line),
    .out_tag      (decode_out_tag),
    .out_reserved (decode_reserved)
  );

  // Each encoder checked alone on the compressor input of two cycles before
  logic [8:3]   encoder_fits;
  logic [511:0] encoder_payload [3:8];
  logic [511:0] encoder_line;

  always @(posedge clk) begin
    encoder_line <= in_line;
  end

  for (genvar c = 3; c <= 8; c++) begin : g_encoder
    localparam int BASE = c <= 5 ? 8 : (c <= 7 ? 4 : 2);
    localparam int DELTA = (c == 3 || c == 6 || c == 8) ? 1 : (c == 5 ? 4 : 2);
    localparam int BITS = 8 * BASE + (64 / BASE) * (8 * DELTA + 1);
    logic [BITS-1:0] payload;

    bdi_encoder #(.BASE_BYTES(BASE), .DELTA_BYTES(DELTA)) u_encoder (
      .clk         (clk),
      .in_valid    (1'b1),
      .in_line     (in_line),
      .stage_valid (1'b1),
      .stage_line  (encoder_line),
      .fits        (encoder_fits[c]),
      .payload     (payload)
    );

    assign encoder_payload[c] = 512'(payload);
  end

  // CHECKS
  logic [511:0] history_line [CYCLES];
  logic [511:0] history_decode [CYCLES];
  logic [31:0]  history_tag [CYCLES];
  bit           history_valid [CYCLES];
  int           history_format [CYCLES];
  bit           history_decode_valid [CYCLES];
  int           history_decode_format [CYCLES];
  bit           history_reset [CYCLES];

  int errors = 0;
  int checked_lines = 0;
  int checked_decodes = 0;
  int selected [16];
  int encoder_hits [3:8];
  int encoder_misses [3:8];
  int ties = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  // A line survives when no reset acts in the cycles it spends in the pipeline
  function automatic bit survives(int cycle, int stages);
    for (int s = 0; s < stages; s++) begin
      if (history_reset[cycle + s]) return 0;
    end
    return 1;
  endfunction

  task automatic check_encoders(logic [511:0] line);
    logic [511:0] payload;
    bit fits;
    for (int c = 3; c <= 8; c++) begin
      fits = reference_encode(line, c, payload);
      if (fits) encoder_hits[c]++;
      else encoder_misses[c]++;
      if (encoder_fits[c] !== fits) fail($sformatf("encoder %0d fits %0b, expected %0b", c, encoder_fits[c], fits));
      else if (fits && encoder_payload[c] !== payload) fail($sformatf("encoder %0d payload mismatch", c));
    end
  endtask

  task automatic check_compress(int cycle);
    int code;
    logic [479:0] payload;
    bit expected_valid = history_valid[cycle] && survives(cycle, COMPRESS_CYCLES);
    if (compress_valid !== expected_valid) begin
      fail($sformatf("compress valid %0b, expected %0b", compress_valid, expected_valid));
      return;
    end
    if (!expected_valid) return;
    reference_compress(history_line[cycle], code, payload);
    selected[code]++;
    if (compress_format !== 4'(code)) fail($sformatf("format %0d, expected %0d", compress_format, code));
    else if (code != 0 && compress_line !== payload) fail($sformatf("payload mismatch for format %0d", code));
    checked_lines++;
  endtask

  task automatic check_round(int cycle);
    bit expected_valid = history_valid[cycle] && survives(cycle, ROUND_CYCLES);
    if (round_valid !== expected_valid) begin
      fail($sformatf("round trip valid %0b, expected %0b", round_valid, expected_valid));
      return;
    end
    if (!expected_valid) return;
    if (round_reserved !== 1'b0) fail("round trip reserved");
    if (round_line !== history_line[cycle]) fail($sformatf("round trip line for format %0d", history_format[cycle]));
    if (history_format[cycle] == 0) begin
      if (round_out_tag !== history_line[cycle][511:480]) fail("round trip tag of a raw line");
    end else if (round_out_tag !== history_tag[cycle]) begin
      fail("round trip tag");
    end
  endtask

  task automatic check_decode(int cycle);
    int code = history_decode_format[cycle];
    bit expected_valid = history_decode_valid[cycle] && survives(cycle, 2);
    logic [511:0] stored = history_decode[cycle];
    if (decode_out_valid !== expected_valid) begin
      fail($sformatf("decode valid %0b, expected %0b", decode_out_valid, expected_valid));
      return;
    end
    if (!expected_valid) return;
    if (decode_out_line !== reference_decode(code, stored)) fail($sformatf("decode line for format %0d", code));
    if (decode_out_tag !== stored[511:480]) fail("decode tag");
    if (decode_reserved !== (code >= 9)) fail($sformatf("decode reserved for format %0d", code));
    checked_decodes++;
  endtask

  // MAIN LOOP
  int           seed;
  int           directed_index = 0;
  logic [511:0] scratch;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    build_directed();

    in_valid = 1'b0;
    in_line = '0;
    decode_valid = 1'b0;
    decode_format = '0;
    decode_line = '0;
    round_stored = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Outputs of earlier cycles
      if (cycle >= 2) check_decode(cycle - 2);
      if (cycle >= COMPRESS_CYCLES) check_compress(cycle - COMPRESS_CYCLES);
      if (cycle >= ROUND_CYCLES) check_round(cycle - ROUND_CYCLES);

      // Reset at the start and in short bursts later
      rst = cycle < 3 || (cycle % 9973 == 50) || (cycle % 9973 == 51);
      history_reset[cycle] = rst;

      // Compressor input, at most every other cycle as in the write path
      in_valid = (cycle == 0 || !history_valid[cycle - 1]) && $urandom_range(0, 9) != 0;
      if (directed_index < directed_line.size() && (cycle == 0 || !history_valid[cycle - 1])) begin
        in_valid = 1'b1;
        in_line = directed_line[directed_index];
        if (reference_encode(in_line, directed_code[directed_index], scratch) != directed_fits[directed_index]) begin
          fail($sformatf("directed line %0d does not hit its case", directed_index));
        end
        directed_index++;
      end else begin
        in_line = next_line();
      end
      history_valid[cycle] = in_valid;
      history_line[cycle] = in_line;
      history_tag[cycle] = $urandom;

      // Stored line on the compressor's output, raw lines unchanged
      if (cycle >= COMPRESS_CYCLES) begin
        history_format[cycle - COMPRESS_CYCLES] = int'(compress_format);
        round_stored = {history_tag[cycle - COMPRESS_CYCLES], compress_line};
        if (compress_format == 4'd0) round_stored = history_line[cycle - COMPRESS_CYCLES];
      end

      // Decompressor input, any code and random bits above the payload
      decode_valid = $urandom_range(0, 4) != 0;
      decode_format = 4'($urandom_range(0, 15));
      decode_line = random_line();
      if ($urandom_range(0, 1) == 0 && decode_format >= 3 && decode_format <= 8) begin
        logic [479:0] payload;
        int code;
        reference_compress(structured_line(), code, payload);
        decode_line[479:0] = payload;
        if (code >= 3) decode_format = 4'(code);
      end
      history_decode_valid[cycle] = decode_valid;
      history_decode_format[cycle] = int'(decode_format);
      history_decode[cycle] = decode_line;

      // Encoder outputs for the line of two cycles before
      #1;
      if (cycle >= 2) check_encoders(history_line[cycle - 2]);
    end

    // Ties between codes 7 and 8 seen by the reference
    foreach (directed_line[i]) begin
      if (reference_encode(directed_line[i], 7, scratch) && reference_encode(directed_line[i], 8, scratch)
          && !reference_encode(directed_line[i], 3, scratch) && !reference_encode(directed_line[i], 6, scratch)
          && !reference_encode(directed_line[i], 4, scratch)) ties++;
    end

    // COVERAGE
    for (int c = 0; c <= 8; c++) begin
      $display("format %0d selected %0d times", c, selected[c]);
      if (selected[c] == 0) fail($sformatf("format %0d never selected", c));
    end
    for (int c = 3; c <= 8; c++) begin
      $display("encoder %0d fits %0d, fails %0d", c, encoder_hits[c], encoder_misses[c]);
      if (encoder_hits[c] < 100 || encoder_misses[c] < 100) fail($sformatf("encoder %0d poorly covered", c));
    end
    if (ties == 0) fail("no tie between formats 7 and 8");
    $display("lines %0d, decodes %0d, directed %0d, ties %0d", checked_lines, checked_decodes,
             directed_line.size(), ties);

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule

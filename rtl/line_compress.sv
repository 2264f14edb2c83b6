// Four-stage line compressor that picks the smallest applicable format.
module line_compress (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [511:0] in_line,
  output logic         out_valid,
  output logic [3:0]   out_format,
  output logic [479:0] out_line
);

  // STAGE 1 REGISTERS
  // The encoders pick their bases from in_line and test the held copy a cycle later.
  logic         stage_valid;
  logic [511:0] stage_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_line <= in_line;
    end
  end

  // ENCODERS
  logic         zero_match;
  logic         repeat_match;
  logic         fits_3;
  logic         fits_4;
  logic         fits_5;
  logic         fits_6;
  logic         fits_7;
  logic         fits_8;
  logic [135:0] payload_3;
  logic [199:0] payload_4;
  logic [327:0] payload_5;
  logic [175:0] payload_6;
  logic [303:0] payload_7;
  logic [303:0] payload_8;

  pattern_encoder u_pattern (
    .line         (stage_line),
    .zero_match   (zero_match),
    .repeat_match (repeat_match)
  );

  bdi_encoder #(.BASE_BYTES(8), .DELTA_BYTES(1)) u_base8_delta1 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_3),
    .payload     (payload_3)
  );

  bdi_encoder #(.BASE_BYTES(8), .DELTA_BYTES(2)) u_base8_delta2 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_4),
    .payload     (payload_4)
  );

  bdi_encoder #(.BASE_BYTES(8), .DELTA_BYTES(4)) u_base8_delta4 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_5),
    .payload     (payload_5)
  );

  bdi_encoder #(.BASE_BYTES(4), .DELTA_BYTES(1)) u_base4_delta1 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_6),
    .payload     (payload_6)
  );

  bdi_encoder #(.BASE_BYTES(4), .DELTA_BYTES(2)) u_base4_delta2 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_7),
    .payload     (payload_7)
  );

  bdi_encoder #(.BASE_BYTES(2), .DELTA_BYTES(1)) u_base2_delta1 (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_line     (in_line),
    .stage_valid (stage_valid),
    .stage_line  (stage_line),
    .fits        (fits_8),
    .payload     (payload_8)
  );

  // STAGE 2 REGISTERS
  // The encoders hold their own results.
  logic         fits_valid;
  logic         stage_zero;
  logic         stage_repeat;
  logic [63:0]  stage_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fits_valid <= 1'b0;
    end else begin
      fits_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      stage_zero <= zero_match;
      stage_repeat <= repeat_match;
      stage_word <= stage_line[63:0];
    end
  end

  // FORMAT SELECT
  // Payload order: 1, 2, 3 (136), 6 (176), 4 (200), 7 (304), 8 (304), 5 (328)
  logic [8:3] stage_fits;

  assign stage_fits = {fits_8, fits_7, fits_6, fits_5, fits_4, fits_3};

  logic       pick_1;
  logic [8:2] pick;
  logic [3:0] format;

  assign pick_1 = stage_zero;
  assign pick[2] = ~stage_zero & stage_repeat;
  assign pick[3] = ~stage_zero & ~stage_repeat & stage_fits[3];
  assign pick[6] = ~stage_zero & ~stage_repeat & ~stage_fits[3] & stage_fits[6];
  assign pick[4] = ~stage_zero & ~stage_repeat & ~stage_fits[3] & ~stage_fits[6] & stage_fits[4];
  assign pick[7] = ~stage_zero & ~stage_repeat & ~stage_fits[3] & ~stage_fits[6] & ~stage_fits[4] & stage_fits[7];
  assign pick[8] = ~stage_zero & ~stage_repeat & ~stage_fits[3] & ~stage_fits[6] & ~stage_fits[4] & ~stage_fits[7]
                 & stage_fits[8];
  assign pick[5] = ~stage_zero & ~stage_repeat & ~stage_fits[3] & ~stage_fits[6] & ~stage_fits[4] & ~stage_fits[7]
                 & ~stage_fits[8] & stage_fits[5];

  assign format[0] = pick_1 | pick[3] | pick[5] | pick[7];
  assign format[1] = pick[2] | pick[3] | pick[6] | pick[7];
  assign format[2] = pick[4] | pick[5] | pick[6] | pick[7];
  assign format[3] = pick[8];

  // STAGE 3 REGISTERS
  // The format select is registered, one copy per 64-bit slice of the packer, so the range decision does not drive
  // the whole packer. The copies are kept apart on purpose. The packer then reads the encoder payload registers a
  // cycle after they load, which holds because a new line comes at most every other cycle.
  localparam int PACK_SLICES = 8;

  logic                        pick_valid;
  logic [3:0]                  pick_format;
  logic [PACK_SLICES-1:0][8:2] slice_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= fits_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fits_valid) begin
      pick_format <= format;
    end
  end

  for (genvar k = 0; k < PACK_SLICES; k++) begin : pack_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (fits_valid) begin
        slice_pick[k] <= pick;
      end
    end
  end

  // PACKING
  logic [8:2][479:0] payload;
  logic [479:0]      packed_line;

  assign payload[2] = 480'(stage_word);
  assign payload[3] = 480'(payload_3);
  assign payload[4] = 480'(payload_4);
  assign payload[5] = 480'(payload_5);
  assign payload[6] = 480'(payload_6);
  assign payload[7] = 480'(payload_7);
  assign payload[8] = 480'(payload_8);

  for (genvar k = 0; k < PACK_SLICES; k++) begin : pack
    localparam int LOW = 64 * k;
    localparam int WIDTH = (k == PACK_SLICES - 1) ? 32 : 64;

    always_comb begin
      packed_line[LOW +: WIDTH] = '0;
      for (int c = 2; c <= 8; c++) begin
        packed_line[LOW +: WIDTH] = packed_line[LOW +: WIDTH] | ({WIDTH{slice_pick[k][c]}} & payload[c][LOW +: WIDTH]);
      end
    end
  end

  // STAGE 4 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      out_format <= pick_format;
      out_line <= packed_line;
    end
  end

endmodule

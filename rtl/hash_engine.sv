// Shared GF(2^32) line hash with two requesters, LANES words per cycle.
module hash_engine #(
  parameter int LANES = 4,
  parameter int ID_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_se,

  // requesters (0 write path, 1 read path)
  input  logic [1:0]               req_valid,
  input  logic [1:0][ID_WIDTH-1:0] req_id,
  input  logic [1:0][511:0]        req_line,
  output logic [1:0]               grant,

  // results in grant order
  output logic                     res_valid,
  output logic                     res_source,
  output logic [ID_WIDTH-1:0]      res_id,
  output logic [31:0]              res_hash,

  // key
  input  logic                     key_load,
  input  logic [31:0]              key_value,
  output logic                     powers_ready,
  output logic                     pipe_empty
);

  localparam int SLICES = 16 / LANES;
  localparam int COUNT_WIDTH = $clog2(SLICES);

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : lanes_check
    $error("LANES must be 2, 4 or 8");
  end

  // KEY POWERS
  logic [16:1][31:0] powers;

  key_powers key_powers (
    .clk          (clk),
    .rst          (rst),
    .test_se      (test_se),
    .key_load     (key_load),
    .key_value    (key_value),
    .powers_ready (powers_ready),
    .powers       (powers)
  );

  // SCHEDULER
  // A slot is SLICES cycles long and starts in the grant cycle. The grant is
  // decided from req_valid in the same cycle, so a requester can follow its own
  // slot without an idle cycle.
  logic [COUNT_WIDTH-1:0] remaining;      // slot cycles left after this one
  logic                   slot_free;
  logic                   pick_read;
  logic                   priority_read;  // round-robin turn
  logic                   active_source;
  logic [ID_WIDTH-1:0]    active_id;

  assign slot_free = (remaining == '0) & powers_ready & ~key_load;
  assign pick_read = req_valid[1] & (~req_valid[0] | priority_read);
  assign grant[0] = slot_free & req_valid[0] & ~pick_read;
  assign grant[1] = slot_free & pick_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      priority_read <= 1'b0;
    end else if (|grant) begin
      remaining <= COUNT_WIDTH'(SLICES - 1);
      priority_read <= grant[0];
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      active_source <= grant[1];
      active_id <= req_id[grant[1]];
    end
  end

  // LANES
  // Each lane keeps its own copy of the slot counter and of the round-robin state, so the late request and grant
  // decision drives only the selects of one lane. The copies make the same choice as the scheduler.
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_sum;
  logic                   slice_valid;
  logic [COUNT_WIDTH-1:0] slice;

  assign slice_valid = (|grant) | (remaining != '0);
  assign slice = (remaining == '0) ? '0 : COUNT_WIDTH'(SLICES) - remaining;

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [COUNT_WIDTH-1:0] lane_remaining;
    logic [COUNT_WIDTH-1:0] lane_remaining_next;
    logic                   lane_priority_read;
    logic                   lane_free;
    logic                   lane_pick_read;
    logic [1:0]             lane_grant;
    logic                   lane_slice_valid;
    logic [COUNT_WIDTH-1:0] lane_slice_next;
    logic [SLICES-1:0]      lane_slice_decoded;
    logic [31:0]            word;
    logic [31:0]            power;

    assign lane_free = (lane_remaining == '0) & powers_ready & ~key_load;
    assign lane_pick_read = req_valid[1] & (~req_valid[0] | lane_priority_read);
    assign lane_grant[0] = lane_free & req_valid[0] & ~lane_pick_read;
    assign lane_grant[1] = lane_free & lane_pick_read;

    always_comb begin
      lane_remaining_next = lane_remaining;
      if (|lane_grant) begin
        lane_remaining_next = COUNT_WIDTH'(SLICES - 1);
      end else if (lane_remaining != '0) begin
        lane_remaining_next = lane_remaining - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_remaining <= '0;
        lane_priority_read <= 1'b0;
      end else begin
        lane_remaining <= lane_remaining_next;
        if (|lane_grant) begin
          lane_priority_read <= lane_grant[0];
        end
      end
    end

    assign lane_slice_valid = (|lane_grant) | (lane_remaining != '0);
    assign lane_slice_next = (lane_remaining_next == '0) ? '0 : COUNT_WIDTH'(SLICES) - lane_remaining_next;

    always_comb begin
      lane_slice_decoded = '0;
      lane_slice_decoded[lane_slice_next] = 1'b1;
    end

    // WORD AND POWER SELECT
    // The slice of the next cycle is registered one-hot, with the source of a running slot, once per byte of the
    // lane's word. Each copy then drives the selects of eight bits, and the counter drives only these registers.
    // The first slice of a slot takes its source from the request in the grant cycle. Synthesis would merge the
    // equal copies, so they are kept.
    for (genvar g = 0; g < 4; g++) begin : byte_select
      logic [SLICES-1:0] slice_select;
      logic              source_select;  // read path, after the first slice
      logic [1:0][7:0]   bytes;
      logic [7:0]        power_byte;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          slice_select <= SLICES'(1);
        end else begin
          slice_select <= lane_slice_decoded;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (|lane_grant) begin
          source_select <= lane_grant[1];
        end
      end

      // lane j takes word LANES*m + j with power 16 - LANES*m - j in slice m
      always_comb begin
        bytes = '0;
        power_byte = '0;
        for (int m = 0; m < SLICES; m++) begin
          bytes[0] = bytes[0] | ({8{slice_select[m]}} & req_line[0][32 * (LANES * m + j) + 8 * g +: 8]);
          bytes[1] = bytes[1] | ({8{slice_select[m]}} & req_line[1][32 * (LANES * m + j) + 8 * g +: 8]);
          power_byte = power_byte | ({8{slice_select[m]}} & powers[16 - LANES * m - j][8 * g +: 8]);
        end
      end

      assign word[8 * g +: 8] = (slice_select[0] ? lane_pick_read : source_select) ? bytes[1] : bytes[0];
      assign power[8 * g +: 8] = power_byte;
    end

    hash_lane hash_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_slice_valid),
      .in_first  (lane_remaining == '0),
      .in_last   (lane_remaining == COUNT_WIDTH'(1)),
      .in_word   (word),
      .in_power  (power),
      .out_valid (lane_valid[j]),
      .out_sum   (lane_sum[j])
    );
  end

  // LINE TAGS ALONGSIDE THE MULTIPLIERS
  logic [1:0]               tag_valid;
  logic [1:0]               tag_source;
  logic [1:0][ID_WIDTH-1:0] tag_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], slice_valid & (slice == COUNT_WIDTH'(SLICES - 1))};
    end
  end

  always_ff @(posedge clk) begin
    tag_source <= {tag_source[0], active_source};
    tag_id <= {tag_id[0], active_id};
  end

  // FOLD
  logic [31:0] fold;

  always_comb begin
    fold = '0;
    for (int j = 0; j < LANES; j++) begin
      fold = fold ^ lane_sum[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lane_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0]) begin
      res_source <= tag_source[1];
      res_id <= tag_id[1];
      res_hash <= fold;
    end
  end

  // A waiting request counts as in flight while it could be granted, so a key load
  // never starts under it. Without powers it waits for the load and takes the new key.
  assign pipe_empty = ~(powers_ready & (|req_valid)) & (remaining == '0) & ~(|tag_valid) & ~res_valid;

endmodule

// Base-delta test and payload for one base and delta width, over two register stages.
module bdi_encoder #(
  parameter int BASE_BYTES = 8,
  parameter int DELTA_BYTES = 1,
  localparam int ELEMENTS = 64 / BASE_BYTES,
  localparam int BASE_BITS = 8 * BASE_BYTES,
  localparam int DELTA_BITS = 8 * DELTA_BYTES,
  localparam int PAYLOAD_BITS = BASE_BITS + ELEMENTS + ELEMENTS * DELTA_BITS
) (
  input  logic                      clk,
  input  logic                      in_valid,
  input  logic [511:0]              in_line,
  input  logic                      stage_valid,  // in_valid one cycle later
  input  logic [511:0]              stage_line,   // in_line one cycle later
  output logic                      fits,         // from the second stage registers
  output logic [PAYLOAD_BITS-1:0]   payload
);

  logic [ELEMENTS-1:0][BASE_BITS-1:0] in_element;
  logic [ELEMENTS-1:0]                 zero_fit;
  logic [BASE_BITS-1:0]                base_pick;

  // ZERO FIT
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_zero
    logic [BASE_BITS-DELTA_BITS:0] upper;

    assign in_element[i] = in_line[BASE_BITS*i +: BASE_BITS];
    assign upper = in_element[i][BASE_BITS-1:DELTA_BITS-1];
    assign zero_fit[i] = (&upper) | ~(|upper);
  end

  // BASE PICK
  // The first element that needs the base is marked one-hot, from a prefix AND of the zero fits over the elements
  // below it, and the base is the OR of every element under its mark. Each mark selects its own element once,
  // instead of every level of a select tree driving the full base width. Elements that fit as zero deltas carry no
  // mark, so no pick gives zero. The marks and every level of the OR tree are kept as their own nets, because ABC
  // otherwise folds the tree into a chain once it has met its delay target without wires.
  localparam int TREE_LEVELS = $clog2(ELEMENTS);

  (* keep *) logic [ELEMENTS-1:0]                               first;
  (* keep *) logic [TREE_LEVELS:0][ELEMENTS-1:0][BASE_BITS-1:0] value;

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_leaf
    if (i == 0) begin : g_lowest
      assign first[i] = ~zero_fit[i];
    end else begin : g_upper
      assign first[i] = ~zero_fit[i] & (&zero_fit[i-1:0]);
    end

    assign value[0][i] = in_element[i] & {BASE_BITS{first[i]}};
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree
    localparam int WIDTH = 1 << level;

    for (genvar i = 0; i < ELEMENTS; i++) begin : g_node
      if (i % (2 * WIDTH) == 0) begin : g_join
        assign value[level+1][i] = value[level][i] | value[level][i+WIDTH];
      end else begin : g_pass
        assign value[level+1][i] = value[level][i];
      end
    end
  end

  assign base_pick = value[TREE_LEVELS][0];

  // FIRST STAGE REGISTERS
  // With 16 or 32 elements the base is held once for every eight elements, or every four under deltas of two bytes
  // or more, so each copy drives only its own part of the line. The copies are kept apart on purpose.
  localparam int COPY_ELEMENTS = (DELTA_BYTES > 1) ? 4 : 8;
  localparam int BASE_COPIES = (ELEMENTS > 8) ? ELEMENTS / COPY_ELEMENTS : 1;

  logic [ELEMENTS-1:0]                    fits_zero;
  logic [BASE_COPIES-1:0][BASE_BITS-1:0] base;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fits_zero <= zero_fit;
    end
  end

  for (genvar c = 0; c < BASE_COPIES; c++) begin : g_base
    (* keep *)
    always_ff @(posedge clk) begin
      if (in_valid) begin
        base[c] <= base_pick;
      end
    end
  end

  // DELTAS AND RANGE TERMS
  // The upper bits of element - base are tested for all zeros or all ones without the
  // full subtract. Either result fixes the carry into every upper bit, so each bit is
  // checked locally against its neighbour and only the borrow out of the low bits is
  // needed. This keeps a 64-bit element as shallow as a 32-bit one. The borrow is
  // joined with the upper-bit terms after the second registers.
  logic [ELEMENTS-1:0]                 no_borrow;
  logic [ELEMENTS-1:0]                 upper_low;
  logic [ELEMENTS-1:0]                 zeros_above;
  logic [ELEMENTS-1:0]                 ones_above;
  logic [ELEMENTS-1:0][DELTA_BITS-1:0] delta;

  localparam int SPAN = $clog2(DELTA_BITS);

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_delta
    logic [BASE_BITS-1:0]          element;
    logic [BASE_BITS-DELTA_BITS:0] upper_element;
    logic [BASE_BITS-DELTA_BITS:0] upper_base;
    logic [BASE_BITS-DELTA_BITS:0] upper_sum;
    logic [DELTA_BITS:0]           carry;
    logic [DELTA_BITS-1:0]         difference;

    logic [BASE_BITS-1:0]          element_base;

    assign element = stage_line[BASE_BITS*i +: BASE_BITS];
    assign element_base = base[i*BASE_COPIES/ELEMENTS];

    // Carries of element + ~base + 1 into every bit by a Brent-Kung prefix, an up sweep then a down sweep. Every
    // level is kept as its own net, because ABC otherwise turns the prefix into a ripple chain once it has met its
    // delay target without wires.
    (* keep *) logic [2*SPAN-1:0][DELTA_BITS-1:0] prefix_generate;
    (* keep *) logic [2*SPAN-1:0][DELTA_BITS-1:0] prefix_propagate;

    assign prefix_generate[0] = element[DELTA_BITS-1:0] & ~element_base[DELTA_BITS-1:0];
    assign prefix_propagate[0] = element[DELTA_BITS-1:0] | ~element_base[DELTA_BITS-1:0];

    for (genvar level = 1; level < 2 * SPAN; level++) begin : g_level
      localparam int STEP = (level <= SPAN) ? (1 << (level - 1)) : (1 << (2 * SPAN - 1 - level));

      for (genvar b = 0; b < DELTA_BITS; b++) begin : g_bit
        localparam bit JOIN = (level <= SPAN) ? ((b + 1) % (2 * STEP) == 0)
                                              : ((b + 1) % (2 * STEP) == STEP && b + 1 > 2 * STEP);

        if (JOIN) begin : g_join
          assign prefix_generate[level][b] = prefix_generate[level-1][b]
                                           | (prefix_propagate[level-1][b] & prefix_generate[level-1][b-STEP]);
          assign prefix_propagate[level][b] = prefix_propagate[level-1][b] & prefix_propagate[level-1][b-STEP];
        end else begin : g_pass
          assign prefix_generate[level][b] = prefix_generate[level-1][b];
          assign prefix_propagate[level][b] = prefix_propagate[level-1][b];
        end
      end
    end

    assign carry = {prefix_generate[2*SPAN-1] | prefix_propagate[2*SPAN-1], 1'b1};
    assign difference = element[DELTA_BITS-1:0] ^ ~element_base[DELTA_BITS-1:0] ^ carry[DELTA_BITS-1:0];

    assign upper_element = element[BASE_BITS-1:DELTA_BITS-1];
    assign upper_base = ~element_base[BASE_BITS-1:DELTA_BITS-1];
    assign upper_sum = upper_element ^ upper_base;
    assign no_borrow[i] = carry[DELTA_BITS-1];
    assign upper_low[i] = upper_sum[0];

    assign zeros_above[i] = (upper_element[BASE_BITS-DELTA_BITS-1:0] | upper_base[BASE_BITS-DELTA_BITS-1:0])
                          == upper_sum[BASE_BITS-DELTA_BITS:1];
    assign ones_above[i] = (upper_element[BASE_BITS-DELTA_BITS-1:0] & upper_base[BASE_BITS-DELTA_BITS-1:0])
                         == ~upper_sum[BASE_BITS-DELTA_BITS:1];

    assign delta[i] = fits_zero[i] ? element[DELTA_BITS-1:0] : difference;
  end

  // SECOND STAGE REGISTERS
  logic [ELEMENTS-1:0] held_fits_zero;
  logic [ELEMENTS-1:0] held_no_borrow;
  logic [ELEMENTS-1:0] held_upper_low;
  logic [ELEMENTS-1:0] held_zeros_above;
  logic [ELEMENTS-1:0] held_ones_above;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      held_fits_zero <= fits_zero;
      held_no_borrow <= no_borrow;
      held_upper_low <= upper_low;
      held_zeros_above <= zeros_above;
      held_ones_above <= ones_above;
      payload <= {delta, ~fits_zero, base[0]};
    end
  end

  // RANGE CHECK
  logic [ELEMENTS-1:0] all_zeros;
  logic [ELEMENTS-1:0] all_ones;

  assign all_zeros = ~(held_upper_low ^ held_no_borrow) & held_zeros_above;
  assign all_ones = (held_upper_low ^ held_no_borrow) & held_ones_above;
  assign fits = &(held_fits_zero | all_zeros | all_ones);

endmodule

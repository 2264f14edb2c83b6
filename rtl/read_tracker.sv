// Reads in flight in acceptance order, with pad, captured tag and state.
module read_tracker #(
  parameter int ENTRIES = 32,
  parameter int ID_WIDTH = $clog2(ENTRIES)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_se,

  // allocation at acceptance
  input  logic                allocate,
  input  logic [31:0]         allocate_pad,
  input  logic                allocate_refused,
  output logic [ID_WIDTH-1:0] tail,
  output logic [ID_WIDTH:0]   free_count,
  output logic                empty,

  // tag captured by the cache
  input  logic                tag_valid,
  input  logic [ID_WIDTH-1:0] tag_id,
  input  logic [31:0]         tag_value,

  // hash of the returned line
  input  logic                hash_valid,
  input  logic [ID_WIDTH-1:0] hash_id,
  input  logic [31:0]         hash_value,

  // oldest read
  output logic                head_valid,
  output logic [ID_WIDTH-1:0] head,
  output logic                head_refused,
  output logic                head_hashed,
  output logic                head_tag_valid,
  output logic [31:0]         head_expected,
  output logic [31:0]         head_tag,
  input  logic                pop
);

  // The pad field turns into the expected tag when the hash arrives (pad XOR hash).
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       refused;
  logic [ENTRIES-1:0]       hashed;
  logic [ENTRIES-1:0]       captured;
  logic [ENTRIES-1:0][31:0] expected;
  logic [ENTRIES-1:0][31:0] tag;

  // POINTERS
  // Both counts are formed before pop, which comes late from the EE response ready and only picks one of them.
  logic [ID_WIDTH:0] count_kept;
  logic [ID_WIDTH:0] count_popped;

  assign count_kept = free_count - (ID_WIDTH + 1)'(allocate);
  assign count_popped = free_count + (ID_WIDTH + 1)'(!allocate);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      free_count <= (ID_WIDTH + 1)'(ENTRIES);
    end else begin
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      free_count <= pop ? count_popped : count_kept;
    end
  end

  // One-hot copies of the head and the entry after it, which read the entry fields.
  logic [1:0][ENTRIES-1:0] candidate_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_select[0] <= ENTRIES'(1);
      candidate_select[1] <= ENTRIES'(2);
    end else if (pop) begin
      candidate_select[0] <= {candidate_select[0][ENTRIES-2:0], candidate_select[0][ENTRIES-1]};
      candidate_select[1] <= {candidate_select[1][ENTRIES-2:0], candidate_select[1][ENTRIES-1]};
    end
  end

  // STATE BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      hashed <= '0;
      captured <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && tail == ID_WIDTH'(i)) begin
          valid[i] <= 1'b1;
          hashed[i] <= 1'b0;
          captured[i] <= 1'b0;
        end else begin
          if (pop && candidate_select[0][i]) begin
            valid[i] <= 1'b0;
          end
          if (hash_valid && hash_id == ID_WIDTH'(i)) begin
            hashed[i] <= 1'b1;
          end
          if (tag_valid && tag_id == ID_WIDTH'(i)) begin
            captured[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic allocate_here;
    logic hash_here;
    logic tag_here;
    logic expected_clk;
    logic tag_clk;

    assign allocate_here = allocate & (tail == ID_WIDTH'(i));
    assign hash_here = hash_valid & (hash_id == ID_WIDTH'(i));
    assign tag_here = tag_valid & (tag_id == ID_WIDTH'(i));

    clock_gate expected_gate (
      .clk         (clk),
      .enable      (allocate_here | hash_here),
      .test_enable (test_se),
      .gated_clk   (expected_clk)
    );
    clock_gate tag_gate (.clk(clk), .enable(tag_here), .test_enable(test_se), .gated_clk(tag_clk));

    logic [31:0] expected_held;
    logic        refused_held;
    logic [31:0] tag_held;

    always_ff @(posedge expected_clk) begin
      if (allocate_here) begin
        expected_held <= allocate_pad;
        refused_held <= allocate_refused;
      end else begin
        expected_held <= expected_held ^ hash_value;
      end
    end

    always_ff @(posedge tag_clk) begin
      tag_held <= tag_value;
    end

    assign expected[i] = expected_held;
    assign refused[i] = refused_held;
    assign tag[i] = tag_held;
  end

  // HEAD
  // The head entry is copied into registers, loaded from the entry that is the head after this edge, with this
  // cycle's updates applied. Both candidates come from the head pointer, so the late pop only picks one of them.
  // The entry fields are read through the one-hot copies, so each select bit drives only its own entry instead of
  // every pointer bit reaching all entries.
  logic [1:0][ID_WIDTH-1:0] candidate;
  logic [1:0]               entry_valid;
  logic [1:0]               entry_refused;
  logic [1:0]               entry_hashed;
  logic [1:0]               entry_captured;
  logic [1:0][31:0]         entry_expected;
  logic [1:0][31:0]         entry_tag;
  logic [1:0]               candidate_valid;
  logic [1:0]               candidate_refused;
  logic [1:0]               candidate_hashed;
  logic [1:0]               candidate_captured;
  logic [1:0][31:0]         candidate_expected;
  logic [1:0][31:0]         candidate_tag;

  assign candidate[0] = head;
  assign candidate[1] = head + 1'b1;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      entry_valid[k] = 1'b0;
      entry_refused[k] = 1'b0;
      entry_hashed[k] = 1'b0;
      entry_captured[k] = 1'b0;
      entry_expected[k] = '0;
      entry_tag[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (candidate_select[k][i]) begin
          entry_valid[k] = entry_valid[k] | valid[i];
          entry_refused[k] = entry_refused[k] | refused[i];
          entry_hashed[k] = entry_hashed[k] | hashed[i];
          entry_captured[k] = entry_captured[k] | captured[i];
          entry_expected[k] = entry_expected[k] | expected[i];
          entry_tag[k] = entry_tag[k] | tag[i];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (allocate && tail == candidate[k]) begin
        candidate_valid[k] = 1'b1;
        candidate_refused[k] = allocate_refused;
        candidate_hashed[k] = 1'b0;
        candidate_captured[k] = 1'b0;
        candidate_expected[k] = allocate_pad;
      end else begin
        candidate_valid[k] = entry_valid[k];
        candidate_refused[k] = entry_refused[k];
        candidate_hashed[k] = entry_hashed[k] | (hash_valid & (hash_id == candidate[k]));
        candidate_captured[k] = entry_captured[k] | (tag_valid & (tag_id == candidate[k]));
        candidate_expected[k] = entry_expected[k] ^ ((hash_valid && hash_id == candidate[k]) ? hash_value : '0);
      end
      candidate_tag[k] = (tag_valid && tag_id == candidate[k]) ? tag_value : entry_tag[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= candidate_valid[pop];
    end
  end

  always_ff @(posedge clk) begin
    head_refused <= candidate_refused[pop];
    head_hashed <= candidate_hashed[pop];
    head_tag_valid <= candidate_captured[pop];
    head_expected <= candidate_expected[pop];
    head_tag <= candidate_tag[pop];
  end

  assign empty = (free_count == (ID_WIDTH + 1)'(ENTRIES));

endmodule

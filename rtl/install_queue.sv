// Queue of raw-line tags waiting to be written into the metadata cache.
module install_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_se,

  input  logic        reserve,
  input  logic        cancel,
  input  logic        hold_reservations,
  output logic        can_reserve,
  output logic        idle,

  input  logic        push_valid,
  input  logic [35:0] push_addr,
  input  logic [31:0] push_tag,

  input  logic [35:0] search_addr,
  output logic        search_hit,
  output logic [31:0] search_tag,

  output logic        head_valid,
  output logic        second_valid,
  output logic        head_superseded,
  output logic [35:0] head_addr,
  output logic [31:0] head_tag,
  output logic [35:0] second_addr,
  output logic        second_checked,
  input  logic        pop,

  output logic        ahead_valid,
  output logic        ahead_past_second,
  output logic [35:0] ahead_addr,
  input  logic        ahead_step
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH:0]   count;
  logic [INDEX_WIDTH:0]   reserved;
  logic [INDEX_WIDTH-1:0] ahead_offset; // entries behind the head already looked up or passed
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       superseded;   // a younger entry holds the same line
  logic [DEPTH-1:0]       checked;      // looked up ahead of the head
  logic [35:0]            entry_addr [DEPTH];
  logic [31:0]            entry_tag  [DEPTH];
  logic [DEPTH-1:0]       entry_follows;  // same spill line as the entry before it

  // ENTRY STORAGE
  logic [31:0] last_group;
  logic        push_follows;

  assign push_follows = (push_addr[35:4] == last_group);

  always_ff @(posedge clk) begin
    if (push_valid)
      last_group <= push_addr[35:4];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [35:0] addr;
    logic [31:0] tag;
    logic        follows;

    clock_gate gate (
      .clk         (clk),
      .enable      (push_valid && (tail == INDEX_WIDTH'(i))),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr    <= push_addr;
      tag     <= push_tag;
      follows <= push_follows;
    end

    assign entry_addr[i] = addr;
    assign entry_tag[i]  = tag;
    assign entry_follows[i] = follows;
  end

  // POINTERS AND FLAGS
  logic [INDEX_WIDTH:0] count_next;
  logic [INDEX_WIDTH:0] reserved_next;
  logic [INDEX_WIDTH:0] occupancy;      // entries and reservations after this cycle, before the pop
  logic [DEPTH-1:0]     valid_pushed;   // valid bits with this cycle's push, before the pop
  logic [DEPTH-1:0]     valid_next;
  logic [DEPTH-1:0]     superseded_next;
  logic [INDEX_WIDTH-1:0] ahead;              // head + 1 + ahead_offset
  logic [INDEX_WIDTH-1:0] ahead_offset_next;

  always_comb begin
    count_next    = count + (INDEX_WIDTH+1)'(push_valid) - (INDEX_WIDTH+1)'(pop);
    reserved_next = reserved + (INDEX_WIDTH+1)'(reserve) - (INDEX_WIDTH+1)'(cancel) - (INDEX_WIDTH+1)'(push_valid);
    occupancy     = count + (INDEX_WIDTH+1)'(push_valid) + reserved_next;
    valid_pushed    = valid;
    superseded_next = superseded;
    if (push_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (valid[i] && (entry_addr[i] == push_addr))
          superseded_next[i] = 1'b1;
      end
      valid_pushed[tail]    = 1'b1;
      superseded_next[tail] = 1'b0;
    end
    valid_next = valid_pushed;
    if (pop)
      valid_next[head] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      reserved    <= '0;
      valid       <= '0;
      superseded  <= '0;
      checked     <= '0;
      can_reserve <= 1'b0;
      ahead_offset <= '0;
    end else begin
      count       <= count_next;
      reserved    <= reserved_next;
      can_reserve <= !hold_reservations && (pop ? (occupancy <= (INDEX_WIDTH+1)'(DEPTH))
                                                : (occupancy < (INDEX_WIDTH+1)'(DEPTH)));
      ahead_offset <= ahead_offset_next;
      valid        <= valid_next;
      superseded   <= superseded_next;
      if (ahead_step)
        checked[ahead] <= 1'b1;
      if (pop) begin
        checked[head] <= 1'b0;
        head          <= head + 1'b1;
      end
      if (push_valid)
        tail <= tail + 1'b1;
    end
  end

  assign idle = (count == '0) && (reserved == '0);

  // SEARCH
  // At most one valid entry of a line is not superseded, so the match is one-hot.
  always_comb begin
    search_hit = 1'b0;
    search_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && !superseded[i] && (entry_addr[i] == search_addr)) begin
        search_hit = 1'b1;
        search_tag = search_tag | entry_tag[i];
      end
    end
  end

  // HEAD
  // The head and look-ahead entries are held in registers, so the cache sees no pointer mux. Each register loads on
  // a pop or look-ahead step, or on a push into its empty position.
  logic [INDEX_WIDTH-1:0] second;
  logic [INDEX_WIDTH-1:0] ahead_after;
  logic                   ahead_advance;
  logic                   ahead_pass;          // look-ahead step, with or without a lookup
  logic                   ahead_present;       // an entry sits at the look-ahead position
  logic                   ahead_follows;
  logic                   ahead_after_follows;
  logic                   head_replaced;
  logic                   second_replaced;
  logic                   head_superseded_kept;
  logic                   second_superseded_kept;
  logic                   head_push;
  logic                   ahead_push;
  logic [DEPTH-1:0]       second_select;       // one-hot head + 1
  logic [DEPTH-1:0]       second_addr_select;  // copy for the entry addresses
  logic [DEPTH-1:0]       second_tag_select;   // copy for the entry tags
  logic [DEPTH-1:0]       ahead_after_select;  // one-hot ahead + 1
  logic [31:0]            second_tag;
  logic                   second_valid_next;
  logic                   third_valid_next;
  logic                   second_superseded;
  logic                   ahead_after_valid_next;

  assign second        = head + 1'b1;
  assign ahead_after   = ahead + 1'b1;
  assign ahead_pass    = ahead_step || (ahead_present && ahead_follows);
  assign ahead_advance = ahead_pass || (pop && (ahead_offset == '0));

  // Entries behind the head are read through one-hot selects that rotate with the pointers, one copy per field, so
  // no pointer drives a 16-way mux of the entry storage. Each copy rotates its own value, which keeps synthesis
  // from merging them.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_select      <= DEPTH'(1) << 1;
      second_addr_select <= DEPTH'(1) << 1;
      second_tag_select  <= DEPTH'(1) << 1;
      ahead_after_select <= DEPTH'(1) << 2;
    end else begin
      if (pop) begin
        second_select      <= {second_select[DEPTH-2:0], second_select[DEPTH-1]};
        second_addr_select <= {second_addr_select[DEPTH-2:0], second_addr_select[DEPTH-1]};
        second_tag_select  <= {second_tag_select[DEPTH-2:0], second_tag_select[DEPTH-1]};
      end
      if (ahead_advance)
        ahead_after_select <= {ahead_after_select[DEPTH-2:0], ahead_after_select[DEPTH-1]};
    end
  end

  always_comb begin
    second_addr = '0;
    second_tag  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      second_addr = second_addr | (entry_addr[i] & {36{second_addr_select[i]}});
      second_tag  = second_tag | (entry_tag[i] & {32{second_tag_select[i]}});
    end
    second_superseded      = |(superseded & second_select);
    second_checked         = |(checked & valid & second_select);
    second_valid_next      = |(valid_pushed & second_select);
    third_valid_next       = |(valid_pushed & {second_select[DEPTH-2:0], second_select[DEPTH-1]});
    ahead_after_valid_next = |(valid_next & ahead_after_select);
    ahead_after_follows    = |(entry_follows & ahead_after_select);
  end

  always_comb begin
    ahead_offset_next = ahead_offset + INDEX_WIDTH'(ahead_pass)
                      - INDEX_WIDTH'(pop && (ahead_offset != '0 || ahead_pass));
  end

  // A push is compared with the held head entry, which keeps the 16 entry compares off the superseded flag. The
  // held head and second valid flags equal the valid bits at those positions.
  assign head_replaced   = push_valid && head_valid && (head_addr == push_addr);
  assign second_replaced = push_valid && second_valid && (second_addr == push_addr);

  always_comb begin
    head_superseded_kept   = superseded[head] || head_replaced;
    second_superseded_kept = second_superseded || second_replaced;
    if (push_valid && (tail == head))
      head_superseded_kept = 1'b0;
    if (push_valid && (tail == second))
      second_superseded_kept = 1'b0;
  end

  // A pop clears only the head position, so the flags are formed from the valid bits before it and the pop, which
  // settles late from the probe handshake, only picks among them.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahead           <= INDEX_WIDTH'(1);
      head_valid      <= 1'b0;
      second_valid    <= 1'b0;
      head_superseded <= 1'b0;
      ahead_present   <= 1'b0;
      ahead_follows   <= 1'b0;
    end else begin
      if (ahead_advance)
        ahead <= ahead_after;
      head_valid      <= pop ? second_valid_next : valid_pushed[head];
      second_valid    <= pop ? third_valid_next : second_valid_next;
      head_superseded <= pop ? second_superseded_kept : head_superseded_kept;
      ahead_present   <= (ahead_advance ? ahead_after_valid_next : valid_next[ahead])
                      && (ahead_offset_next != INDEX_WIDTH'(DEPTH - 1));
      if (ahead_advance || (push_valid && (tail == ahead)))
        ahead_follows <= ahead_push ? push_follows : ahead_after_follows;
    end
  end

  // A push lands only on an empty position, whose loaded value matters only if the push comes, so the push data is
  // picked by pointers and valid bits alone and the pop, step and push are only load enables.
  logic [35:0] ahead_after_addr;

  always_comb begin
    ahead_after_addr = '0;
    for (int i = 0; i < DEPTH; i++)
      ahead_after_addr = ahead_after_addr | (entry_addr[i] & {36{ahead_after_select[i]}});
  end

  // An entry of the same spill line as the entry before it is passed without a lookup, since the lookup of that
  // entry, or the head's, already fetches the line.
  assign ahead_valid       = ahead_present && !ahead_follows;
  assign ahead_past_second = (ahead_offset != '0);

  assign head_push  = !head_valid || ((tail == second) && !second_valid);
  assign ahead_push = ((tail == ahead) && !valid[ahead]) || ((tail == ahead_after) && !(|(valid & ahead_after_select)));

  always_ff @(posedge clk) begin
    if (pop || (push_valid && (tail == head))) begin
      head_addr <= head_push ? push_addr : second_addr;
      head_tag  <= head_push ? push_tag : second_tag;
    end
    if (ahead_advance || (push_valid && (tail == ahead)))
      ahead_addr <= ahead_push ? push_addr : ahead_after_addr;
  end

endmodule

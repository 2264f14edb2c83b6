// Table of accesses in flight that orders reads and writes to one line.
module hazard_table #(
  parameter int ENTRIES = 16,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset,

  // lookups
  input  logic [35:0]            write_line,
  output logic                   write_match,        // any access to the line
  input  logic [35:0]            read_line,
  output logic                   read_match,         // a write to the line

  // allocation, one a cycle
  input  logic                   write_request,
  input  logic                   read_request,
  output logic                   write_grant,
  output logic                   read_grant,
  output logic [INDEX_WIDTH-1:0] grant_index,

  // release
  input  logic                   write_release,
  input  logic [INDEX_WIDTH-1:0] write_release_index,
  input  logic                   read_release,
  input  logic [INDEX_WIDTH-1:0] read_release_index,

  output logic [INDEX_WIDTH:0]   free_count,
  output logic                   empty
);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       is_read;
  logic [ENTRIES-1:0][35:0] line;

  // PENDING ENTRY
  // A granted entry is written one cycle after its grant, so the grant drives only these registers. Until then it is
  // matched from here and its table copy is left out. Both lookup lines are held, and the registered side picks one,
  // so the grant does not select the 36 line bits.
  logic                   pending_valid;
  logic                   pending_read;
  logic [INDEX_WIDTH-1:0] pending_index;
  logic [35:0]            pending_write_line;
  logic [35:0]            pending_read_line;
  logic [35:0]            pending_line;
  logic [ENTRIES-1:0]     settled;

  assign pending_line = pending_read ? pending_read_line : pending_write_line;

  always_comb begin
    settled = valid;
    if (pending_valid) begin
      settled[pending_index] = 1'b0;
    end
  end

  // MATCH
  always_comb begin
    write_match = pending_valid & (pending_line == write_line);
    read_match = pending_valid & ~pending_read & (pending_line == read_line);
    for (int i = 0; i < ENTRIES; i++) begin
      if (settled[i] && line[i] == write_line) begin
        write_match = 1'b1;
      end
      if (settled[i] && !is_read[i] && line[i] == read_line) begin
        read_match = 1'b1;
      end
    end
  end

  // FREE ENTRY
  logic                   any_free;
  logic [INDEX_WIDTH-1:0] free_index;

  always_comb begin
    any_free = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        any_free = 1'b1;
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  // GRANT
  // Requests alternate when both wait, so neither side can hold off the other.
  logic read_first;

  assign write_grant = any_free & write_request & ~(read_request & read_first);
  assign read_grant = any_free & read_request & ~write_grant;
  assign grant_index = free_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= 1'b0;
    end else if (write_grant) begin
      read_first <= 1'b1;
    end else if (read_grant) begin
      read_first <= 1'b0;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] release_mask;

  always_comb begin
    allocate = '0;
    release_mask = '0;
    if (write_grant || read_grant) begin
      allocate[free_index] = 1'b1;
    end
    if (write_release) begin
      release_mask[write_release_index] = 1'b1;
    end
    if (read_release) begin
      release_mask[read_release_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_mask) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_grant | read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant || read_grant) begin
      pending_read <= read_grant;
      pending_index <= free_index;
      pending_write_line <= write_line;
      pending_read_line <= read_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pending_valid && pending_index == INDEX_WIDTH'(i)) begin
        is_read[i] <= pending_read;
        line[i] <= pending_line;
      end
    end
  end

  // OCCUPANCY
  // A grant takes an entry that is neither valid nor released, so it only takes one off the count of the rest.
  logic [INDEX_WIDTH:0] free_kept;

  assign free_kept = (INDEX_WIDTH + 1)'(ENTRIES) - (INDEX_WIDTH + 1)'($countones(valid & ~release_mask));

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= (INDEX_WIDTH + 1)'(ENTRIES);
    end else begin
      free_count <= (write_grant || read_grant) ? free_kept - 1'b1 : free_kept;
    end
  end

  assign empty = ~(|valid);

endmodule

// DC channel ends: write arbitration, the in-order read queue and response routing.
module dc_arbiter #(
  parameter int ID_WIDTH = 5,
  parameter int HAZARD_WIDTH = 4,
  parameter int REQUEST_DEPTH = 4,
  parameter int EXPECT_DEPTH = 32,
  parameter int READ_BUFFERS = 3
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_se,
  input  logic                          open,
  input  logic                          port_reset,         // closes the ports a cycle ahead of reset

  // DC ports
  output logic                          dc_wr_valid,
  input  logic                          dc_wr_ready,
  output logic [35:0]                   dc_wr_addr,
  output logic [3:0]                    dc_wr_meta,
  output logic [255:0]                  dc_wr_data,
  output logic                          dc_wr_last,
  output logic                          dc_rd_valid,
  input  logic                          dc_rd_ready,
  output logic [35:0]                   dc_rd_addr,
  input  logic                          dc_rsp_valid,
  output logic                          dc_rsp_ready,
  input  logic [255:0]                  dc_rsp_data,
  input  logic [3:0]                    dc_rsp_meta,
  input  logic                          dc_rsp_last,

  // data writes
  input  logic                          write_valid,
  input  logic [35:0]                   write_addr,
  input  logic [3:0]                    write_meta,
  input  logic [511:0]                  write_line,
  output logic                          write_taken,
  output logic                          write_done,

  // spill write-backs
  input  logic                          wb_valid,
  output logic                          wb_ready,
  input  logic [35:0]                   wb_addr,
  input  logic [255:0]                  wb_data,
  input  logic                          wb_last,
  output logic                          wb_done,

  // data reads and fills
  input  logic                          read_valid,
  output logic                          read_ready,
  input  logic [35:0]                   read_addr,
  input  logic [ID_WIDTH-1:0]           read_id,
  input  logic [HAZARD_WIDTH-1:0]       read_hazard,
  output logic                          read_release,
  output logic [HAZARD_WIDTH-1:0]       read_release_index,
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [35:0]                   fill_addr,
  input  logic [1:0]                    fill_slot,

  // responses
  output logic                          fill_rsp_valid,
  output logic [1:0]                    fill_rsp_slot,
  output logic                          fill_rsp_last,
  output logic [255:0]                  fill_rsp_data,
  output logic                          data_rsp_valid,
  output logic                          data_rsp_first,
  output logic [255:0]                  data_rsp_data,
  output logic [3:0]                    data_rsp_meta,
  output logic [ID_WIDTH-1:0]           data_rsp_id,
  input  logic [$clog2(READ_BUFFERS):0] read_buffers_free,

  output logic                          event_protocol_error
);

  localparam int REQUEST_WIDTH = $clog2(REQUEST_DEPTH);
  localparam int EXPECT_WIDTH = $clog2(EXPECT_DEPTH);

  // WRITE ARBITRATION
  // Lines alternate between data writes and write-backs when both wait, so neither starves. The beat registers are
  // split into five groups (four 64-bit data slices, then address, format code and last), and each group keeps its
  // own copy of the arbitration state, so the source select of a group is formed next to it from registers. Each
  // copy steps from its own value, which keeps synthesis from merging the copies. The line that has just been taken
  // is reported to the write path a cycle later, so the write path is still offering it in the cycle after its last
  // beat is loaded, and that offer is ignored.
  localparam int GROUPS = 5;
  localparam int CONTROL = GROUPS - 1;

  logic                wr_valid;
  logic                wr_load;
  logic                wr_accept;
  logic [GROUPS-1:0]   second_due;
  logic [GROUPS-1:0]   from_wb;
  logic [GROUPS-1:0]   wb_turn;
  logic [GROUPS-1:0]   just_taken;
  logic [GROUPS-1:0]   write_offered;
  logic [GROUPS-1:0]   pick_wb;
  logic [GROUPS-1:0]   start_write;
  logic [GROUPS-1:0]   start_wb;
  logic [GROUPS-1:0]   select_second;
  logic [GROUPS-1:0]   select_wb;
  logic [GROUPS-1:0]   group_load;
  logic [GROUPS-1:0]   group_clk;

  assign dc_wr_valid = wr_valid;
  assign wr_accept = dc_wr_valid & dc_wr_ready;
  assign wr_load = ~wr_valid | dc_wr_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : wr_group
    assign write_offered[g] = write_valid & ~just_taken[g];
    assign pick_wb[g] = wb_valid & (~write_offered[g] | wb_turn[g]);
    assign start_write[g] = ~second_due[g] & write_offered[g] & ~pick_wb[g];
    assign start_wb[g] = ~second_due[g] & pick_wb[g];
    assign select_second[g] = second_due[g] & ~from_wb[g];
    assign select_wb[g] = second_due[g] ? from_wb[g] : pick_wb[g];
    assign group_load[g] = wr_load & (second_due[g] | write_offered[g] | wb_valid);

    always_ff @(posedge clk) begin
      if (reset) begin
        second_due[g] <= 1'b0;
        from_wb[g] <= 1'b0;
        wb_turn[g] <= 1'b0;
        just_taken[g] <= 1'b0;
      end else begin
        just_taken[g] <= wr_load & select_second[g];
        if (wr_load) begin
          if (second_due[g]) begin
            second_due[g] <= from_wb[g] & ~(wb_valid & wb_last);
          end else begin
            second_due[g] <= start_write[g] | (start_wb[g] & ~wb_last);
            from_wb[g] <= start_wb[g];
            if (start_write[g]) begin
              wb_turn[g] <= 1'b1;
            end else if (start_wb[g]) begin
              wb_turn[g] <= 1'b0;
            end
          end
        end
      end
    end

    clock_gate gate (.clk(clk), .enable(group_load[g]), .test_enable(test_se), .gated_clk(group_clk[g]));
  end

  for (genvar k = 0; k < CONTROL; k++) begin : wr_slice
    logic [63:0] beat;

    always_ff @(posedge group_clk[k]) begin
      if (select_second[k]) begin
        beat <= write_line[256+64*k +: 64];
      end else if (select_wb[k]) begin
        beat <= wb_data[64*k +: 64];
      end else begin
        beat <= write_line[64*k +: 64];
      end
    end

    assign dc_wr_data[64*k +: 64] = beat;
  end

  // Address and format code stay as they are for the second beat.
  always_ff @(posedge group_clk[CONTROL]) begin
    if (!second_due[CONTROL]) begin
      dc_wr_addr <= select_wb[CONTROL] ? wb_addr : write_addr;
      dc_wr_meta <= select_wb[CONTROL] ? 4'd0 : write_meta;
    end
  end

  // The port reset clears the valid even while the DC holds ready low, so the port is closed at the next edge. The
  // beat that is loaded meanwhile is never offered, and the core reset that follows drops it.
  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      wr_valid <= 1'b0;
    end else if (wr_load) begin
      if (second_due[CONTROL]) begin
        wr_valid <= ~from_wb[CONTROL] | wb_valid;
      end else begin
        wr_valid <= start_write[CONTROL] | start_wb[CONTROL];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dc_wr_last <= 1'b0;
    end else if (wr_load) begin
      if (second_due[CONTROL]) begin
        dc_wr_last <= ~from_wb[CONTROL] | wb_last;
      end else begin
        dc_wr_last <= start_wb[CONTROL] & wb_last;
      end
    end
  end

  assign wb_ready = wr_load & (start_wb[CONTROL] | (second_due[CONTROL] & from_wb[CONTROL]));
  assign write_taken = just_taken[CONTROL];

  // Completions leave a cycle after the last beat, so the DC readies reach no table or counter in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_done <= 1'b0;
      wb_done <= 1'b0;
    end else begin
      write_done <= wr_accept & dc_wr_last & ~from_wb[CONTROL];
      wb_done <= wr_accept & dc_wr_last & from_wb[CONTROL];
    end
  end

  // READ REQUEST QUEUE
  // A read's own fill is taken before the read is offered, so a data read offered with a fill is older than it and
  // goes first. A fill that has waited a cycle goes before the next data read: it may belong to an install or to a
  // look-ahead lookup, which later data reads must not hold back.
  logic [REQUEST_DEPTH-1:0]                   queue_fill;
  logic [REQUEST_DEPTH-1:0][35:0]             queue_addr;
  logic [REQUEST_DEPTH-1:0][ID_WIDTH-1:0]     queue_tag;
  logic [REQUEST_DEPTH-1:0][HAZARD_WIDTH-1:0] queue_hazard;
  logic [REQUEST_WIDTH-1:0]                   queue_head;
  logic [REQUEST_WIDTH-1:0]                   queue_tail;
  logic [REQUEST_WIDTH:0]                     queue_count;
  logic                                       queue_push;
  logic                                       queue_pop;
  logic                                       queue_room;
  logic                                       pop_possible;
  (* keep *) logic [REQUEST_WIDTH:0]          count_pushed;
  (* keep *) logic [REQUEST_WIDTH:0]          count_popped;

  logic                                       fill_waited;   // the fill was offered and not taken last cycle
  logic                                       fill_first;
  logic                                       push_read;

  assign queue_room = queue_count != (REQUEST_WIDTH + 1)'(REQUEST_DEPTH);
  assign fill_first = fill_valid & fill_waited;
  assign push_read = read_valid & ~fill_first;
  assign read_ready = queue_room & ~fill_first;
  assign fill_ready = queue_room & ~push_read;
  assign queue_push = (read_valid | fill_valid) & queue_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_waited <= 1'b0;
    end else begin
      fill_waited <= fill_valid & ~fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_fill[queue_tail] <= ~push_read;
      queue_addr[queue_tail] <= push_read ? read_addr : fill_addr;
      queue_tag[queue_tail] <= push_read ? read_id : ID_WIDTH'(fill_slot);
      queue_hazard[queue_tail] <= read_hazard;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_pop ? count_popped : count_pushed;
    end
  end

  // READ REQUEST PORT
  logic                    rd_valid;
  logic                    rd_fill;
  logic [ID_WIDTH-1:0]     rd_tag;
  logic [HAZARD_WIDTH-1:0] rd_hazard;
  logic                    rd_load;
  logic                    rd_accept;
  logic [EXPECT_WIDTH:0]   expect_count;
  logic                    expect_room;

  assign dc_rd_valid = rd_valid;
  assign rd_accept = dc_rd_valid & dc_rd_ready;
  assign rd_load = ~rd_valid | dc_rd_ready;
  assign expect_room = (expect_count + (EXPECT_WIDTH + 1)'(rd_valid)) < (EXPECT_WIDTH + 1)'(EXPECT_DEPTH);
  assign pop_possible = (queue_count != '0) & expect_room;
  assign queue_pop = rd_load & pop_possible;

  // Both next counts are formed from registers and kept apart, so dc_rd_ready reaches the count through the pop and
  // one select, not through the adder.
  assign count_pushed = queue_count + (REQUEST_WIDTH + 1)'(queue_push);
  assign count_popped = count_pushed - 1'b1;

  always_ff @(posedge clk) begin
    if (reset || port_reset) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      dc_rd_addr <= queue_addr[queue_head];
      rd_fill <= queue_fill[queue_head];
      rd_tag <= queue_tag[queue_head];
      rd_hazard <= queue_hazard[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_release <= 1'b0;
    end else begin
      read_release <= rd_accept & ~rd_fill;
    end
  end

  always_ff @(posedge clk) begin
    read_release_index <= rd_hazard;
  end

  // EXPECTED RESPONSES
  logic [EXPECT_DEPTH-1:0]               expect_fill;
  logic [EXPECT_DEPTH-1:0][ID_WIDTH-1:0] expect_tag;
  logic [EXPECT_WIDTH-1:0]               expect_head;
  logic [EXPECT_WIDTH-1:0]               expect_tail;
  logic                                  expect_pop;

  // The tail entry, while it is free, takes the request port's contents in every cycle and keeps them once the tail
  // moves on, so the DC ready reaches only the pointers and not the entry enables.
  logic tail_free;

  assign tail_free = expect_count != (EXPECT_WIDTH + 1)'(EXPECT_DEPTH);

  always_ff @(posedge clk) begin
    if (tail_free) begin
      expect_fill[expect_tail] <= rd_fill;
      expect_tag[expect_tail] <= rd_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_head <= '0;
      expect_tail <= '0;
      expect_count <= '0;
    end else begin
      if (rd_accept) begin
        expect_tail <= expect_tail + 1'b1;
      end
      if (expect_pop) begin
        expect_head <= expect_head + 1'b1;
      end
      expect_count <= expect_count + (EXPECT_WIDTH + 1)'(rd_accept) - (EXPECT_WIDTH + 1)'(expect_pop);
    end
  end

  // The head entry is kept in registers, so routing a response does not wait for the entry select. Both candidates,
  // the head and the entry after it, are formed from the pointers, each taking the request port's contents when it
  // is the tail, so the late pop only picks one of them.
  logic                          expect_any;
  logic [1:0][EXPECT_WIDTH-1:0]  candidate;
  logic [1:0]                    candidate_fill;
  logic [1:0][ID_WIDTH-1:0]      candidate_tag;
  logic                          head_fill;
  logic [ID_WIDTH-1:0]           head_tag;

  assign candidate[0] = expect_head;
  assign candidate[1] = expect_head + 1'b1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (tail_free && expect_tail == candidate[c]) begin
        candidate_fill[c] = rd_fill;
        candidate_tag[c] = rd_tag;
      end else begin
        candidate_fill[c] = expect_fill[candidate[c]];
        candidate_tag[c] = expect_tag[candidate[c]];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_fill <= candidate_fill[expect_pop];
    head_tag <= candidate_tag[expect_pop];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_any <= 1'b0;
    end else begin
      expect_any <= rd_accept | (expect_count[EXPECT_WIDTH:1] != '0) | ((expect_count == 1) & ~expect_pop);
    end
  end

  // RESPONSE PORT
  logic         rsp_ready;
  logic         rsp_valid;
  logic         rsp_second;
  logic         rsp_expect_second;
  logic [255:0] rsp_data;
  logic [3:0]   rsp_meta;
  logic         rsp_last;
  logic         rsp_clk;
  logic         rsp_transfer;

  assign dc_rsp_ready = rsp_ready;
  assign rsp_transfer = dc_rsp_valid & dc_rsp_ready;

  clock_gate rsp_gate (.clk(clk), .enable(rsp_ready), .test_enable(test_se), .gated_clk(rsp_clk));

  always_ff @(posedge rsp_clk) begin
    rsp_data <= dc_rsp_data;
    rsp_meta <= dc_rsp_meta;
    rsp_last <= dc_rsp_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_second <= 1'b0;
      rsp_expect_second <= 1'b0;
    end else begin
      rsp_valid <= rsp_transfer;
      rsp_second <= rsp_expect_second;
      rsp_expect_second <= rsp_expect_second ^ rsp_transfer;
    end
  end

  // A data line takes a read buffer at its first beat. The beat that may arrive in this cycle is not seen yet,
  // so ready needs a spare buffer for it.
  logic [$clog2(READ_BUFFERS)+1:0] credits;
  logic                            rsp_head_fill;
  logic                            rsp_head_valid;
  logic                            claim_seen;
  logic                            claim_possible;

  assign rsp_head_valid = expect_any;
  assign rsp_head_fill = head_fill;
  assign claim_seen = rsp_valid & ~rsp_second & ~rsp_head_fill;
  assign claim_possible = rsp_ready & ~rsp_expect_second;
  assign credits = ($clog2(READ_BUFFERS) + 2)'(read_buffers_free)
                 - ($clog2(READ_BUFFERS) + 2)'(claim_seen)
                 - ($clog2(READ_BUFFERS) + 2)'(claim_possible);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_ready <= 1'b0;
    end else begin
      rsp_ready <= open & ~port_reset & ~credits[$clog2(READ_BUFFERS)+1] & (credits != '0);
    end
  end

  // ROUTING
  logic rsp_routed;

  assign rsp_routed = rsp_valid & rsp_head_valid;
  assign expect_pop = rsp_routed & rsp_second;

  assign fill_rsp_valid = rsp_routed & rsp_head_fill;
  assign fill_rsp_slot = head_tag[1:0];
  assign fill_rsp_last = rsp_second;
  assign fill_rsp_data = rsp_data;

  assign data_rsp_valid = rsp_routed & ~rsp_head_fill;
  assign data_rsp_first = ~rsp_second;
  assign data_rsp_data = rsp_data;
  assign data_rsp_meta = rsp_meta;
  assign data_rsp_id = head_tag;

  assign event_protocol_error = rsp_valid & (rsp_last != rsp_second);

endmodule

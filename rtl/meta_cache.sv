// Four-way metadata cache of spilled tags with install queue, fills, write-back and BIST.
module meta_cache #(
  parameter int ID_WIDTH   = 5,
  parameter int FILL_SLOTS = 4
) (
  input  logic                clk,
  input  logic                writeback_clk,  // scan group of its own, for balance
  input  logic                reset,
  input  logic                test_se,

  input  logic [35:0]         data_base,
  input  logic [35:0]         spill_base,

  input  logic                probe_valid,
  output logic                probe_ready,
  input  logic [35:0]         probe_addr,
  input  logic [ID_WIDTH-1:0] probe_id,
  output logic                probe_ack,
  output logic [ID_WIDTH-1:0] probe_ack_id,
  output logic                probe_ack_hit,
  output logic                tag_valid,
  output logic [ID_WIDTH-1:0] tag_id,
  output logic [31:0]         tag_value,

  input  logic                install_reserve,
  output logic                install_can_reserve,
  input  logic                install_release,
  input  logic                install_valid,
  input  logic [35:0]         install_addr,
  input  logic [31:0]         install_tag,

  output logic                fill_req_valid,
  input  logic                fill_req_ready,
  output logic [35:0]         fill_req_addr,
  output logic [1:0]          fill_req_slot,
  input  logic                fill_rsp_valid,
  input  logic [1:0]          fill_rsp_slot,
  input  logic                fill_rsp_last,
  input  logic [255:0]        fill_rsp_data,

  output logic                wb_valid,
  input  logic                wb_ready,
  output logic [35:0]         wb_addr,
  output logic [255:0]        wb_data,
  output logic                wb_last,
  input  logic                wb_done,

  input  logic                flush_cmd,
  input  logic                bist_cmd,
  input  logic                traffic_idle,
  output logic                cache_ready,
  output logic                flush_busy,
  output logic                bist_busy,
  output logic [1:0]          bist_result,
  output logic [11:0]         bist_fail_map,

  output logic [1:0]          event_hits,
  output logic [1:0]          event_misses,
  output logic                event_fill,
  output logic                event_writeback
);

  localparam int SLOT_WIDTH = 2;
  localparam int IDS        = 1 << ID_WIDTH;
  localparam int ACK_DEPTH  = 4;
  localparam int AHEAD_SPARE = 1;  // fill slots a look-ahead leaves free

  // Tag entry: valid, dirty, A[35:10]
  localparam int ENTRY_VALID = 27;
  localparam int ENTRY_DIRTY = 26;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_REQUEST,    // waiting for its turn on fill_req
    SLOT_SENT,
    SLOT_HALF,       // beat 0 arrived
    SLOT_COMPLETE,   // both beats arrived, not yet in the macros
    SLOT_DRAINING    // in the macros, reads still waiting for their word
  } slot_state_t;

  typedef enum logic [4:0] {
    ENGINE_CLEAR,
    ENGINE_IDLE,
    ENGINE_INSTALL_READ,
    ENGINE_INSTALL_CHECK,
    ENGINE_INSTALL_WRITE,
    ENGINE_FILL_READ,
    ENGINE_FILL_CHECK,
    ENGINE_FILL_VICTIM,
    ENGINE_FILL_WRITE,
    ENGINE_AHEAD_READ,
    ENGINE_AHEAD_CHECK,
    ENGINE_FLUSH_READ,
    ENGINE_FLUSH_CHECK,
    ENGINE_FLUSH_VICTIM,
    ENGINE_FLUSH_FINAL,
    ENGINE_BIST_START,
    ENGINE_BIST_RUN
  } engine_state_t;

  typedef enum logic [1:0] {
    HEAD_READY,
    HEAD_WAIT_FILL,
    HEAD_NEED_SLOT
  } head_state_t;

  // SPILL ADDRESS
  // The range copies change only while the block is drained, so their difference is kept in a register.
  logic [35:0] spill_offset;

  always_ff @(posedge clk) begin
    spill_offset <= spill_base - {4'd0, data_base[35:4]};
  end

  function automatic logic [35:0] spill_line(input logic [31:0] group);
    spill_line = {4'd0, group} + spill_offset;
  endfunction

  // PSEUDO-LRU
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result    = bits;
    result[0] = !way[1];
    if (way[1])
      result[2] = !way[0];
    else
      result[1] = !way[0];
    plru_touch = result;
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] bits);
    plru_victim = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // MACROS
  // ---------------------------------------------------------------------------

  logic            bist_select;
  logic [3:0]      tag_ce;
  logic [3:0]      tag_we;
  logic [5:0]      tag_addr;
  logic [27:0]     tag_wdata;
  logic [3:0][27:0] tag_rdata;
  logic [7:0]      data_ce;
  logic [7:0]      data_we;
  logic [7:0]      data_addr;
  logic [63:0]     data_wdata_even;
  logic [63:0]     data_wdata_odd;
  logic [7:0][63:0] data_rdata;

  logic            bist_data_ce;
  logic            bist_data_we;
  logic [7:0]      bist_data_addr;
  logic [63:0]     bist_data_wdata;
  logic            bist_tag_ce;
  logic            bist_tag_we;
  logic [5:0]      bist_tag_addr;
  logic [27:0]     bist_tag_wdata;

  for (genvar m = 0; m < 8; m++) begin : gen_data
    sram_256x64 data_macro (
      .clk         (clk),
      .test_se     (test_se),
      .ce          (data_ce[m]),
      .we          (data_we[m]),
      .addr        (data_addr),
      .wdata       ((m % 2 == 0) ? data_wdata_even : data_wdata_odd),
      .rdata       (data_rdata[m]),
      .bist_select (bist_select),
      .bist_ce     (bist_data_ce),
      .bist_we     (bist_data_we),
      .bist_addr   (bist_data_addr),
      .bist_wdata  (bist_data_wdata)
    );
  end

  for (genvar w = 0; w < 4; w++) begin : gen_tag
    sram_64x28 tag_macro (
      .clk         (clk),
      .test_se     (test_se),
      .ce          (tag_ce[w]),
      .we          (tag_we[w]),
      .addr        (tag_addr),
      .wdata       (tag_wdata),
      .rdata       (tag_rdata[w]),
      .bist_select (bist_select),
      .bist_ce     (bist_tag_ce),
      .bist_we     (bist_tag_we),
      .bist_addr   (bist_tag_addr),
      .bist_wdata  (bist_tag_wdata)
    );
  end

  logic bist_start;
  logic bist_done;

  mbist bist (
    .clk        (clk),
    .reset      (reset),
    .start      (bist_start),
    .active     (bist_select),
    .done       (bist_done),
    .fail_map   (bist_fail_map),
    .data_ce    (bist_data_ce),
    .data_we    (bist_data_we),
    .data_addr  (bist_data_addr),
    .data_wdata (bist_data_wdata),
    .data_rdata (data_rdata),
    .tag_ce     (bist_tag_ce),
    .tag_we     (bist_tag_we),
    .tag_addr   (bist_tag_addr),
    .tag_wdata  (bist_tag_wdata),
    .tag_rdata  (tag_rdata)
  );

  // ---------------------------------------------------------------------------
  // STATE
  // ---------------------------------------------------------------------------

  engine_state_t engine_state;
  logic [5:0]    engine_set;        // set of every engine access
  logic [1:0]    engine_word;       // word pair of a line transfer, or the word of an install
  logic [1:0]    engine_way;
  logic [SLOT_WIDTH-1:0] engine_slot;
  logic [27:0]   engine_entry [4];  // tag entries of the set under flush
  logic [3:0]    flush_dirty;
  logic [1:0]    flush_way;         // first dirty way left in the set
  logic [31:0]   victim_group;
  logic [25:0]   fill_tag;          // tag of the spill line under fill
  logic [63:0]   write_low;         // macro write data, even macros
  logic [63:0]   write_high;        // macro write data, odd macros
  logic          flush_pending;
  logic          bist_pending;

  head_state_t           head_state;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic                  head_counted;

  slot_state_t           slot_state [FILL_SLOTS];
  logic [31:0]           slot_group [FILL_SLOTS];
  logic                  slot_wb_wait [FILL_SLOTS];
  logic [511:0]          slot_data [FILL_SLOTS];

  logic [IDS-1:0]        waiting;
  logic [SLOT_WIDTH-1:0] waiting_slot [IDS];
  logic [3:0]            waiting_position [IDS];

  logic [2:0]            plru [64];

  // Probe in its lookup cycle
  logic                  lookup_probe;
  logic [35:0]           lookup_addr;
  logic [ID_WIDTH-1:0]   lookup_id;
  logic                  lookup_queue_hit;
  logic [31:0]           lookup_queue_tag;

  logic                  capture_valid;
  logic [1:0]            capture_index;
  logic [1:0]            capture_way;
  logic                  capture_last;

  // ---------------------------------------------------------------------------
  // INSTALL QUEUE
  // ---------------------------------------------------------------------------

  logic        queue_idle;
  logic        queue_search_hit;
  logic [31:0] queue_search_tag;
  logic        head_valid;
  logic        second_valid;
  logic        head_superseded;
  logic [35:0] head_addr;
  logic [31:0] head_tag;
  logic [35:0] second_addr;
  logic        second_checked;
  logic        head_pop;
  logic        walking;
  logic        ahead_valid;
  logic        ahead_past_second;
  logic [35:0] ahead_addr;
  logic        ahead_step;

  install_queue #(
    .DEPTH (32)
  ) queue (
    .clk               (clk),
    .reset             (reset),
    .test_se           (test_se),
    .reserve           (install_reserve),
    .cancel            (install_release),
    .hold_reservations (walking || flush_pending || bist_pending),
    .can_reserve       (install_can_reserve),
    .idle              (queue_idle),
    .push_valid        (install_valid),
    .push_addr         (install_addr),
    .push_tag          (install_tag),
    .search_addr       (probe_addr),
    .search_hit        (queue_search_hit),
    .search_tag        (queue_search_tag),
    .head_valid        (head_valid),
    .second_valid      (second_valid),
    .head_superseded   (head_superseded),
    .head_addr         (head_addr),
    .head_tag          (head_tag),
    .second_addr       (second_addr),
    .second_checked    (second_checked),
    .pop               (head_pop),
    .ahead_valid       (ahead_valid),
    .ahead_past_second (ahead_past_second),
    .ahead_addr        (ahead_addr),
    .ahead_step        (ahead_step)
  );

  // ---------------------------------------------------------------------------
  // WRITE-BACK BUFFER
  // ---------------------------------------------------------------------------

  logic        wb_busy;
  logic [31:0] wb_group;
  logic        wb_start;

  writeback_buffer writeback (
    .clk           (writeback_clk),
    .reset         (reset),
    .test_se       (test_se),
    .capture       (capture_valid),
    .capture_index (capture_index),
    .capture_low   (data_rdata[{capture_way, 1'b0}]),
    .capture_high  (data_rdata[{capture_way, 1'b1}]),
    .start         (wb_start),
    .start_addr    (spill_line(victim_group)),
    .start_group   (victim_group),
    .busy          (wb_busy),
    .group         (wb_group),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_done       (wb_done)
  );

  assign wb_start = capture_valid && capture_last;

  // ---------------------------------------------------------------------------
  // MACRO ACCESS
  // ---------------------------------------------------------------------------

  // Probes own the macros in their cycle; every other access waits for a free one.
  logic        probe_fire;
  logic        engine_request;
  logic        engine_issue;
  logic [3:0]  engine_tag_ce;
  logic [3:0]  engine_tag_we;
  logic [27:0] engine_tag_wdata;
  logic [7:0]  engine_data_ce;
  logic [7:0]  engine_data_we;

  // The buffer takes a new line only when the last one left and no word is on its way in.
  logic victim_start_ok;

  assign victim_start_ok = !wb_busy && !capture_valid;
  assign probe_fire      = probe_valid && probe_ready;

  always_comb begin
    engine_request   = 1'b0;
    engine_tag_ce    = '0;
    engine_tag_we    = '0;
    engine_tag_wdata = '0;
    engine_data_ce   = '0;
    engine_data_we   = '0;
    case (engine_state)
      ENGINE_CLEAR: begin
        engine_request = 1'b1;
        engine_tag_ce  = 4'hf;
        engine_tag_we  = 4'hf;
      end
      ENGINE_INSTALL_READ: begin
        engine_request = 1'b1;
        engine_tag_ce  = 4'hf;
        engine_data_ce = head_addr[3] ? 8'haa : 8'h55;
      end
      ENGINE_INSTALL_WRITE: begin
        engine_request                      = 1'b1;
        engine_tag_ce[engine_way]           = 1'b1;
        engine_tag_we[engine_way]           = 1'b1;
        engine_tag_wdata                    = {1'b1, 1'b1, head_addr[35:10]};
        engine_data_ce[{engine_way, head_addr[3]}] = 1'b1;
        engine_data_we[{engine_way, head_addr[3]}] = 1'b1;
      end
      ENGINE_FILL_READ: begin
        engine_request = 1'b1;
        engine_tag_ce  = 4'hf;
      end
      ENGINE_AHEAD_READ: begin
        engine_request = 1'b1;
        engine_tag_ce  = 4'hf;
      end
      ENGINE_FILL_VICTIM: begin
        engine_request                 = victim_start_ok || (engine_word != 2'd0);
        engine_data_ce[{engine_way, 1'b0}] = 1'b1;
        engine_data_ce[{engine_way, 1'b1}] = 1'b1;
      end
      ENGINE_FILL_WRITE: begin
        // The way is invalid while its words change and valid again with the last pair.
        engine_request                 = 1'b1;
        engine_data_ce[{engine_way, 1'b0}] = 1'b1;
        engine_data_ce[{engine_way, 1'b1}] = 1'b1;
        engine_data_we[{engine_way, 1'b0}] = 1'b1;
        engine_data_we[{engine_way, 1'b1}] = 1'b1;
        if (engine_word == 2'd0 || engine_word == 2'd3) begin
          engine_tag_ce[engine_way] = 1'b1;
          engine_tag_we[engine_way] = 1'b1;
        end
        if (engine_word == 2'd3)
          engine_tag_wdata = {1'b1, 1'b0, fill_tag};
      end
      ENGINE_FLUSH_READ: begin
        engine_request = 1'b1;
        engine_tag_ce  = 4'hf;
      end
      ENGINE_FLUSH_VICTIM: begin
        engine_request                    = (flush_dirty != 4'd0) && (victim_start_ok || (engine_word != 2'd0));
        engine_data_ce[{flush_way, 1'b0}] = 1'b1;
        engine_data_ce[{flush_way, 1'b1}] = 1'b1;
        if (engine_word == 2'd0) begin
          engine_tag_ce[flush_way] = 1'b1;
          engine_tag_we[flush_way] = 1'b1;
          engine_tag_wdata         = {1'b1, 1'b0, engine_entry[flush_way][25:0]};
        end
      end
      default: begin
      end
    endcase
  end

  assign engine_issue = engine_request && !probe_fire;

  // Each engine access is addressed by engine_set and engine_word alone. Fills, flushes and the clear keep them
  // there, and every step into an install or look-ahead loads them from the queue.
  always_comb begin
    if (probe_fire) begin
      tag_ce          = 4'hf;
      tag_we          = '0;
      tag_addr        = probe_addr[9:4];
      tag_wdata       = engine_tag_wdata;
      data_ce         = probe_addr[3] ? 8'haa : 8'h55;
      data_we         = '0;
      data_addr       = {probe_addr[9:4], probe_addr[2:1]};
    end else begin
      tag_ce          = engine_request ? engine_tag_ce : 4'h0;
      tag_we          = engine_tag_we;
      tag_addr        = engine_set;
      tag_wdata       = engine_tag_wdata;
      data_ce         = engine_request ? engine_data_ce : 8'h00;
      data_we         = engine_data_we;
      data_addr       = {engine_set, engine_word};
    end
    data_wdata_even = write_low;
    data_wdata_odd  = write_high;
  end

  // ---------------------------------------------------------------------------
  // WAY COMPARE
  // ---------------------------------------------------------------------------

  // Shared by the probe lookup and the install and look-ahead lookups, which never fall in one cycle.
  logic [3:0]  way_hit;
  logic        cache_hit;
  logic [1:0]  cache_way;
  logic [31:0] cache_tag;
  logic [63:0] cache_word;
  logic [31:0] way_half [4];
  logic [63:0] way_word [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w]  = tag_rdata[w][ENTRY_VALID] && (tag_rdata[w][25:0] == lookup_addr[35:10]);
      way_word[w] = lookup_addr[3] ? data_rdata[2*w + 1] : data_rdata[2*w];
      way_half[w] = lookup_addr[0] ? way_word[w][63:32] : way_word[w][31:0];
    end
    cache_hit  = |way_hit;
    cache_way  = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
    cache_tag  = '0;
    cache_word = '0;
    for (int w = 0; w < 4; w++) begin
      cache_tag  = cache_tag | (way_half[w] & {32{way_hit[w]}});
      cache_word = cache_word | (way_word[w] & {64{way_hit[w]}});
    end
  end

  // ---------------------------------------------------------------------------
  // PROBE LOOKUP
  // ---------------------------------------------------------------------------

  logic [FILL_SLOTS-1:0] slot_searchable;
  logic [FILL_SLOTS-1:0] slot_complete;
  logic [FILL_SLOTS-1:0] slot_free;
  logic [FILL_SLOTS-1:0] lookup_group_match;  // slot group against the lookup address, registered
  logic [FILL_SLOTS-1:0] probe_slot_match;
  logic                  probe_slot_any;
  logic [SLOT_WIDTH-1:0] probe_slot;
  logic [SLOT_WIDTH-1:0] free_slot;
  logic [2:0]            free_count;
  logic                  probe_hit;
  logic                  probe_counted_hit;
  logic                  probe_cache_hit;
  logic [31:0]           probe_tag;
  logic                  probe_join;
  logic                  probe_allocate;

  always_comb begin
    free_slot  = '0;
    free_count = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      slot_free[s]       = (slot_state[s] == SLOT_FREE);
      slot_searchable[s] = (slot_state[s] != SLOT_FREE) && (slot_state[s] != SLOT_DRAINING);
      slot_complete[s]   = (slot_state[s] == SLOT_COMPLETE) || (slot_state[s] == SLOT_DRAINING);
      if (slot_free[s])
        free_slot = SLOT_WIDTH'(s);
      free_count = free_count + 3'(slot_free[s]);
    end
  end

  always_comb begin
    probe_slot = '0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      probe_slot_match[s] = slot_searchable[s] && lookup_group_match[s];
      if (probe_slot_match[s])
        probe_slot = SLOT_WIDTH'(s);
    end
    probe_slot_any = |probe_slot_match;
  end

  // Queue and fill-slot outcomes settle early from registers; only the way hit is late. A read whose line sits in a
  // slot joins it even when the data is there, and takes its word on the serve path, so the lookup has no slot read.
  always_comb begin
    probe_join        = !lookup_queue_hit && probe_slot_any;
    probe_cache_hit   = !lookup_queue_hit && !probe_slot_any && cache_hit;
    probe_hit         = lookup_queue_hit || probe_cache_hit;
    probe_counted_hit = probe_hit || (probe_join && slot_complete[probe_slot]);
    probe_tag         = lookup_queue_hit ? lookup_queue_tag : cache_tag;
    probe_allocate    = !lookup_queue_hit && !probe_slot_any && !cache_hit;
  end

  always_ff @(posedge clk) begin
    if (reset)
      lookup_probe <= 1'b0;
    else
      lookup_probe <= probe_fire;
  end

  logic        lookup_engine_load;
  logic        lookup_load;
  logic [35:0] lookup_engine_addr;
  logic [35:0] lookup_next;

  always_comb begin
    lookup_engine_load = engine_issue && (engine_state == ENGINE_INSTALL_READ || engine_state == ENGINE_AHEAD_READ);
    lookup_load        = probe_fire || lookup_engine_load;
    lookup_engine_addr = (engine_state == ENGINE_INSTALL_READ) ? head_addr : ahead_addr;
    lookup_next        = probe_fire ? probe_addr : lookup_engine_addr;
  end

  always_ff @(posedge clk) begin
    if (lookup_load)
      lookup_addr <= lookup_next;
    if (probe_fire) begin
      lookup_id        <= probe_id;
      lookup_queue_hit <= queue_search_hit;
      lookup_queue_tag <= queue_search_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // TAG RETURN
  // ---------------------------------------------------------------------------

  // Waiting reads take the cycles in which no probe lookup returns a tag. A read is picked in a cycle without a
  // probe, so the next cycle has no lookup, and its word is read from the slot in that next cycle.
  logic                  serve_any;
  logic [IDS-1:0]        serve_ready;
  logic [IDS-1:0]        serve_pick;
  logic [ID_WIDTH-1:0]   serve_id;
  logic [SLOT_WIDTH-1:0] serve_slot;
  logic [3:0]            serve_position;
  logic                  serve;
  logic                  served;
  logic [ID_WIDTH-1:0]   served_id;
  logic [16*FILL_SLOTS-1:0] served_word;   // one-hot slot and position of the served read
  logic [31:0]           served_tag;
  logic [IDS-1:0]        waiting_complete;

  // A waiting read sees its slot complete a cycle late, from a register, so the slot states stay off the pick. A
  // read in its lookup takes the flag of the slot it joins, since its slot register still holds the old slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < IDS; i++) begin
      if (lookup_probe && lookup_id == ID_WIDTH'(i))
        waiting_complete[i] <= probe_join && slot_complete[probe_slot];
      else
        waiting_complete[i] <= slot_complete[waiting_slot[i]];
    end
  end

  // Lowest ready id first, picked one-hot
  always_comb begin
    for (int i = 0; i < IDS; i++)
      serve_ready[i] = waiting[i] && waiting_complete[i];
    serve_any      = |serve_ready;
    serve_pick     = serve_ready & (~serve_ready + IDS'(1));
    serve_id       = '0;
    serve_slot     = '0;
    serve_position = '0;
    for (int i = 0; i < IDS; i++) begin
      if (serve_pick[i]) begin
        serve_id       = serve_id | ID_WIDTH'(i);
        serve_slot     = serve_slot | waiting_slot[i];
        serve_position = serve_position | waiting_position[i];
      end
    end
  end

  assign serve = serve_any && !probe_fire;

  always_ff @(posedge clk) begin
    if (reset)
      served <= 1'b0;
    else
      served <= serve;
  end

  // The pick is decoded into one select per slot word, so each select drives one word and no pointer fans out
  // over the 2,048 slot bits.
  always_ff @(posedge clk) begin
    served_id <= serve_id;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      for (int p = 0; p < 16; p++)
        served_word[16*s + p] <= (serve_slot == SLOT_WIDTH'(s)) && (serve_position == 4'(p));
    end
  end

  always_comb begin
    served_tag = '0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      for (int p = 0; p < 16; p++)
        served_tag = served_tag | (slot_data[s][32*p +: 32] & {32{served_word[16*s + p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      tag_valid <= 1'b0;
    else
      tag_valid <= lookup_probe ? probe_hit : served;
  end

  always_ff @(posedge clk) begin
    tag_id    <= lookup_probe ? lookup_id : served_id;
    tag_value <= lookup_probe ? probe_tag : served_tag;
  end

  // ---------------------------------------------------------------------------
  // PROBE ACKNOWLEDGE
  // ---------------------------------------------------------------------------

  logic [ACK_DEPTH-1:0]  ack_valid;
  logic [ACK_DEPTH-1:0]  ack_ready;
  logic [ACK_DEPTH-1:0]  ack_hit;
  logic [ID_WIDTH-1:0]   ack_id [ACK_DEPTH];
  logic [SLOT_WIDTH-1:0] ack_slot [ACK_DEPTH];
  logic [1:0]            ack_head;
  logic [1:0]            ack_tail;
  logic [2:0]            ack_count;
  logic                  ack_pop;
  logic                  fill_fire;
  logic [SLOT_WIDTH-1:0] lookup_slot;

  assign fill_fire   = fill_req_valid && fill_req_ready;
  assign ack_pop     = ack_valid[ack_head] && ack_ready[ack_head];
  assign lookup_slot = probe_join ? probe_slot : free_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= '0;
      ack_head  <= '0;
      ack_tail  <= '0;
      ack_count <= '0;
      probe_ack <= 1'b0;
    end else begin
      for (int e = 0; e < ACK_DEPTH; e++) begin
        if (fill_fire && ack_valid[e] && ack_slot[e] == fill_req_slot)
          ack_ready[e] <= 1'b1;
      end
      if (ack_pop) begin
        ack_valid[ack_head] <= 1'b0;
        ack_head            <= ack_head + 2'd1;
      end
      if (lookup_probe) begin
        ack_valid[ack_tail] <= 1'b1;
        ack_ready[ack_tail] <= probe_hit
                            || (probe_join && slot_state[probe_slot] != SLOT_REQUEST)
                            || (probe_join && fill_fire && fill_req_slot == probe_slot);
        ack_tail            <= ack_tail + 2'd1;
      end
      ack_count <= ack_count + 3'(lookup_probe) - 3'(ack_pop);
      probe_ack <= ack_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_probe) begin
      ack_id[ack_tail]   <= lookup_id;
      ack_hit[ack_tail]  <= probe_counted_hit;
      ack_slot[ack_tail] <= lookup_slot;
    end
    probe_ack_id  <= ack_id[ack_head];
    probe_ack_hit <= ack_hit[ack_head];
  end

  // ---------------------------------------------------------------------------
  // FILL SLOTS
  // ---------------------------------------------------------------------------

  logic                  install_lookup;     // install compare cycle
  logic                  ahead_lookup;       // look-ahead compare cycle
  logic                  install_miss;
  logic                  ahead_miss;
  logic [FILL_SLOTS-1:0] install_slot_match;
  logic                  install_slot_any;
  logic [SLOT_WIDTH-1:0] install_slot;
  logic                  install_allocate;
  logic                  slot_written;       // last pair of a fill goes into the macros
  logic [FILL_SLOTS-1:0] slot_has_waiters;

  assign install_lookup = (engine_state == ENGINE_INSTALL_CHECK);
  assign ahead_lookup   = (engine_state == ENGINE_AHEAD_CHECK);
  assign install_miss   = install_lookup && !cache_hit;
  assign ahead_miss     = ahead_lookup && !cache_hit;
  assign slot_written   = engine_issue && (engine_state == ENGINE_FILL_WRITE) && (engine_word == 2'd3);

  always_comb begin
    install_slot = '0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      install_slot_match[s] = slot_searchable[s] && lookup_group_match[s];
      if (install_slot_match[s])
        install_slot = SLOT_WIDTH'(s);
    end
    install_slot_any = |install_slot_match;
    // Leave a slot for a probe accepted in this cycle, and a look-ahead leaves spare ones for probes and the head.
    install_allocate = (install_miss && !install_slot_any && (free_count > 3'(probe_fire)))
                    || (ahead_miss && !install_slot_any && (free_count > 3'(AHEAD_SPARE) + 3'(probe_fire)));
  end

  // A probe that joins a complete slot in the cycle the slot is written keeps it until it is served.
  always_comb begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      slot_has_waiters[s] = lookup_probe && probe_join && (probe_slot == SLOT_WIDTH'(s));
      for (int i = 0; i < IDS; i++) begin
        if (waiting[i] && waiting_slot[i] == SLOT_WIDTH'(s))
          slot_has_waiters[s] = 1'b1;
      end
    end
  end

  // Fill request register
  logic [FILL_SLOTS-1:0] slot_eligible;
  logic                  eligible_any;
  logic [SLOT_WIDTH-1:0] eligible_slot;

  always_comb begin
    eligible_any  = 1'b0;
    eligible_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      slot_eligible[s] = (slot_state[s] == SLOT_REQUEST) && !slot_wb_wait[s]
                      && !(fill_req_valid && fill_req_slot == SLOT_WIDTH'(s));
      if (slot_eligible[s]) begin
        eligible_any  = 1'b1;
        eligible_slot = SLOT_WIDTH'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_req_valid <= 1'b0;
    end else if (!fill_req_valid || fill_req_ready) begin
      fill_req_valid <= eligible_any;
    end
  end

  logic [31:0] fill_req_group;

  always_ff @(posedge clk) begin
    if (!fill_req_valid || fill_req_ready) begin
      fill_req_slot  <= eligible_slot;
      fill_req_group <= slot_group[eligible_slot];
    end
  end

  assign fill_req_addr = spill_line(fill_req_group);

  // Slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < FILL_SLOTS; s++) begin
        slot_state[s]   <= SLOT_FREE;
        slot_wb_wait[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < FILL_SLOTS; s++) begin
        if (wb_done)
          slot_wb_wait[s] <= 1'b0;
        case (slot_state[s])
          SLOT_REQUEST: begin
            if (fill_fire && fill_req_slot == SLOT_WIDTH'(s))
              slot_state[s] <= SLOT_SENT;
          end
          SLOT_SENT: begin
            if (fill_rsp_valid && fill_rsp_slot == SLOT_WIDTH'(s))
              slot_state[s] <= fill_rsp_last ? SLOT_COMPLETE : SLOT_HALF;
          end
          SLOT_HALF: begin
            if (fill_rsp_valid && fill_rsp_slot == SLOT_WIDTH'(s))
              slot_state[s] <= SLOT_COMPLETE;
          end
          SLOT_COMPLETE: begin
            if (slot_written && engine_slot == SLOT_WIDTH'(s))
              slot_state[s] <= slot_has_waiters[s] ? SLOT_DRAINING : SLOT_FREE;
          end
          SLOT_DRAINING: begin
            if (!slot_has_waiters[s])
              slot_state[s] <= SLOT_FREE;
          end
          default: begin
          end
        endcase
      end
      // Allocation, by a probe lookup or by the install queue head, never both in one cycle
      if ((lookup_probe && probe_allocate) || install_allocate) begin
        slot_state[free_slot]   <= SLOT_REQUEST;
        slot_wb_wait[free_slot] <= wb_busy && !wb_done
                                && (wb_group == lookup_addr[35:4]);
      end
    end
  end

  // The free slot takes the address of every lookup, so its group is ready whether or not the lookup allocates it.
  logic                  lookup_active;
  logic [FILL_SLOTS-1:0] slot_claim;

  assign lookup_active = lookup_probe || install_lookup || ahead_lookup;

  always_comb begin
    for (int s = 0; s < FILL_SLOTS; s++)
      slot_claim[s] = lookup_active && slot_free[s] && (free_slot == SLOT_WIDTH'(s));
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (slot_claim[s])
        slot_group[s] <= lookup_addr[35:4];
    end
  end

  // Slot match for the next lookup, against the groups the slots hold after this edge. Each candidate address has
  // its own compares with the held groups and with the lookup address that a claimed slot takes, kept through
  // synthesis, so the probe handshake, the engine state and the claim only pick among the results.
  (* keep *) logic [FILL_SLOTS-1:0] match_probe;
  (* keep *) logic [FILL_SLOTS-1:0] match_head;
  (* keep *) logic [FILL_SLOTS-1:0] match_ahead;
  (* keep *) logic [FILL_SLOTS-1:0] match_held;
  (* keep *) logic                  claim_probe;
  (* keep *) logic                  claim_head;
  (* keep *) logic                  claim_ahead;
  logic [FILL_SLOTS-1:0]            match_next;
  logic                             claim_next;

  always_comb begin
    for (int s = 0; s < FILL_SLOTS; s++) begin
      match_probe[s] = (slot_group[s] == probe_addr[35:4]);
      match_head[s]  = (slot_group[s] == head_addr[35:4]);
      match_ahead[s] = (slot_group[s] == ahead_addr[35:4]);
      match_held[s]  = (slot_group[s] == lookup_addr[35:4]);
    end
    claim_probe = (lookup_addr[35:4] == probe_addr[35:4]);
    claim_head  = (lookup_addr[35:4] == head_addr[35:4]);
    claim_ahead = (lookup_addr[35:4] == ahead_addr[35:4]);
  end

  always_comb begin
    if (probe_fire) begin
      match_next = match_probe;
      claim_next = claim_probe;
    end else if (lookup_engine_load && engine_state == ENGINE_INSTALL_READ) begin
      match_next = match_head;
      claim_next = claim_head;
    end else if (lookup_engine_load) begin
      match_next = match_ahead;
      claim_next = claim_ahead;
    end else begin
      match_next = match_held;
      claim_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_SLOTS; s++)
      lookup_group_match[s] <= slot_claim[s] ? claim_next : match_next[s];
  end

  // Slot data, one gated group per slot and beat
  for (genvar s = 0; s < FILL_SLOTS; s++) begin : gen_slot
    for (genvar b = 0; b < 2; b++) begin : gen_beat
      logic         beat_clk;
      logic [255:0] beat_data;

      clock_gate gate (
        .clk         (clk),
        .enable      (fill_rsp_valid && fill_rsp_slot == SLOT_WIDTH'(s) && fill_rsp_last == 1'(b)),
        .test_enable (test_se),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data <= fill_rsp_data;
      end

      assign slot_data[s][256*b +: 256] = beat_data;
    end
  end

  // Waiting reads
  // A read that allocates is marked waiting a cycle later from registers, because its slot cannot complete sooner.
  // Slot and position are written for every probe, since a read that hits never reads them.
  logic                allocate_wait;
  logic [ID_WIDTH-1:0] allocate_wait_id;

  always_ff @(posedge clk) begin
    if (reset)
      allocate_wait <= 1'b0;
    else
      allocate_wait <= lookup_probe && probe_allocate;
  end

  always_ff @(posedge clk) begin
    allocate_wait_id <= lookup_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      for (int i = 0; i < IDS; i++) begin
        if (serve && serve_pick[i])
          waiting[i] <= 1'b0;
      end
      if (lookup_probe && probe_join)
        waiting[lookup_id] <= 1'b1;
      if (allocate_wait)
        waiting[allocate_wait_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_probe) begin
      waiting_slot[lookup_id]     <= lookup_slot;
      waiting_position[lookup_id] <= lookup_addr[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // ENGINE
  // ---------------------------------------------------------------------------

  logic                  complete_any;
  logic [SLOT_WIDTH-1:0] complete_slot;
  logic                  drained;
  logic [3:0]            fill_invalid;
  logic [1:0]            fill_victim;
  logic [2:0]            victim_bits;      // set's pseudo-LRU bits with pending touches

  always_comb begin
    complete_any  = 1'b0;
    complete_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_COMPLETE) begin
        complete_any  = 1'b1;
        complete_slot = SLOT_WIDTH'(s);
      end
    end
  end

  assign drained = traffic_idle && queue_idle && (free_count == 3'(FILL_SLOTS)) && !wb_busy
                && (ack_count == 3'd0) && !lookup_probe && !probe_valid && !allocate_wait && (waiting == '0);

  always_comb begin
    fill_victim = plru_victim(victim_bits);
    for (int w = 3; w >= 0; w--) begin
      fill_invalid[w] = !tag_rdata[w][ENTRY_VALID];
      if (fill_invalid[w])
        fill_victim = 2'(w);
    end
    flush_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (flush_dirty[w])
        flush_way = 2'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state  <= ENGINE_CLEAR;
      engine_set    <= 6'd0;
      engine_word   <= 2'd0;
      head_state    <= HEAD_READY;
      head_counted  <= 1'b0;
      flush_pending <= 1'b0;
      bist_pending  <= 1'b0;
      bist_result   <= 2'd0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      if (flush_cmd)
        flush_pending <= 1'b1;
      if (bist_cmd)
        bist_pending <= 1'b1;

      capture_valid <= engine_issue
                    && (engine_state == ENGINE_FILL_VICTIM || engine_state == ENGINE_FLUSH_VICTIM);
      capture_index <= engine_word;
      capture_way   <= (engine_state == ENGINE_FLUSH_VICTIM) ? flush_way : engine_way;
      capture_last  <= engine_issue && (engine_word == 2'd3)
                    && (engine_state == ENGINE_FILL_VICTIM || engine_state == ENGINE_FLUSH_VICTIM);

      if (head_pop)
        head_counted <= second_checked;
      if (head_state == HEAD_NEED_SLOT && free_count != 3'd0)
        head_state <= HEAD_READY;
      if (head_state == HEAD_WAIT_FILL && slot_written && engine_slot == head_slot)
        head_state <= HEAD_READY;

      case (engine_state)
        ENGINE_CLEAR: begin
          if (engine_issue) begin
            engine_set <= engine_set + 6'd1;
            if (engine_set == 6'd63)
              engine_state <= ENGINE_IDLE;
          end
        end

        ENGINE_IDLE: begin
          if (head_valid && head_state == HEAD_READY) begin
            if (!head_superseded) begin
              engine_set   <= head_addr[9:4];
              engine_word  <= head_addr[2:1];
              engine_state <= ENGINE_INSTALL_READ;
            end
          end else if (ahead_valid && free_count > 3'(AHEAD_SPARE)) begin
            engine_set   <= ahead_addr[9:4];
            engine_state <= ENGINE_AHEAD_READ;
          end else if (complete_any) begin
            engine_slot  <= complete_slot;
            engine_set   <= slot_group[complete_slot][5:0];
            fill_tag     <= slot_group[complete_slot][31:6];
            engine_state <= ENGINE_FILL_READ;
          end else if ((flush_pending || bist_pending) && drained) begin
            engine_set   <= 6'd0;
            engine_state <= ENGINE_FLUSH_READ;
          end
        end

        // Install: read the word, merge the half, write it back with the dirty bit
        ENGINE_INSTALL_READ: begin
          if (engine_issue)
            engine_state <= ENGINE_INSTALL_CHECK;
        end
        ENGINE_INSTALL_CHECK: begin
          head_counted <= 1'b1;
          engine_way   <= cache_way;
          if (cache_hit) begin
            engine_state <= ENGINE_INSTALL_WRITE;
          end else begin
            engine_state <= ENGINE_IDLE;
            if (install_slot_any) begin
              head_state <= HEAD_WAIT_FILL;
              head_slot  <= install_slot;
            end else if (install_allocate) begin
              head_state <= HEAD_WAIT_FILL;
              head_slot  <= free_slot;
            end else begin
              head_state <= HEAD_NEED_SLOT;
            end
          end
        end
        // The next install starts at once, whether or not a younger entry replaces it. A look-ahead lookup of a new
        // spill line goes first, so its fill overlaps the installs before it. It waits when the look-ahead entry
        // is the second, which this pop makes the head.
        ENGINE_INSTALL_WRITE: begin
          if (engine_issue) begin
            if (ahead_valid && ahead_past_second && free_count > 3'(AHEAD_SPARE)) begin
              engine_set   <= ahead_addr[9:4];
              engine_state <= ENGINE_AHEAD_READ;
            end else begin
              engine_set   <= second_addr[9:4];
              engine_word  <= second_addr[2:1];
              engine_state <= second_valid ? ENGINE_INSTALL_READ : ENGINE_IDLE;
            end
          end
        end

        // Fill: pick a victim, move a dirty one out, then write the line
        ENGINE_FILL_READ: begin
          if (engine_issue)
            engine_state <= ENGINE_FILL_CHECK;
        end
        ENGINE_FILL_CHECK: begin
          engine_way   <= fill_victim;
          engine_word  <= 2'd0;
          victim_group <= {tag_rdata[fill_victim][25:0], engine_set};
          if (tag_rdata[fill_victim][ENTRY_VALID] && tag_rdata[fill_victim][ENTRY_DIRTY])
            engine_state <= ENGINE_FILL_VICTIM;
          else
            engine_state <= ENGINE_FILL_WRITE;
        end
        ENGINE_FILL_VICTIM: begin
          if (engine_issue) begin
            engine_word <= engine_word + 2'd1;
            if (engine_word == 2'd3)
              engine_state <= ENGINE_FILL_WRITE;
          end
        end
        // The head install waiting on this line is applied next, before any other fill can evict it.
        ENGINE_FILL_WRITE: begin
          if (engine_issue) begin
            engine_word <= engine_word + 2'd1;
            if (engine_word == 2'd3) begin
              if (head_valid && head_state == HEAD_WAIT_FILL && head_slot == engine_slot) begin
                engine_set   <= head_addr[9:4];
                engine_word  <= head_addr[2:1];
                engine_state <= ENGINE_INSTALL_READ;
              end else begin
                engine_state <= ENGINE_IDLE;
              end
            end
          end
        end

        // Look-ahead: a queued install behind the head that misses starts its fill now, without pinning the way
        ENGINE_AHEAD_READ: begin
          if (engine_issue)
            engine_state <= ENGINE_AHEAD_CHECK;
        end
        ENGINE_AHEAD_CHECK: begin
          if (head_valid && head_state == HEAD_READY && !head_superseded) begin
            engine_set   <= head_addr[9:4];
            engine_word  <= head_addr[2:1];
            engine_state <= ENGINE_INSTALL_READ;
          end else begin
            engine_state <= ENGINE_IDLE;
          end
        end

        // Flush: every dirty way of every set goes through the write-back buffer
        ENGINE_FLUSH_READ: begin
          if (engine_issue)
            engine_state <= ENGINE_FLUSH_CHECK;
        end
        ENGINE_FLUSH_CHECK: begin
          for (int w = 0; w < 4; w++) begin
            engine_entry[w] <= tag_rdata[w];
            flush_dirty[w]  <= tag_rdata[w][ENTRY_VALID] && tag_rdata[w][ENTRY_DIRTY];
          end
          engine_word  <= 2'd0;
          engine_state <= ENGINE_FLUSH_VICTIM;
        end
        ENGINE_FLUSH_VICTIM: begin
          if (flush_dirty == 4'd0) begin
            engine_set   <= engine_set + 6'd1;
            engine_state <= (engine_set == 6'd63) ? ENGINE_FLUSH_FINAL : ENGINE_FLUSH_READ;
          end else begin
            if (engine_issue && engine_word == 2'd0)
              victim_group <= {engine_entry[flush_way][25:0], engine_set};
            if (engine_issue) begin
              engine_word <= engine_word + 2'd1;
              if (engine_word == 2'd3)
                flush_dirty[flush_way] <= 1'b0;
            end
          end
        end
        ENGINE_FLUSH_FINAL: begin
          if (victim_start_ok) begin
            if (bist_pending) begin
              engine_state <= ENGINE_BIST_START;
            end else begin
              flush_pending <= 1'b0;
              engine_state  <= ENGINE_IDLE;
            end
          end
        end

        // BIST: the macros go to mbist, then the tags are cleared
        ENGINE_BIST_START: begin
          engine_state <= ENGINE_BIST_RUN;
        end
        ENGINE_BIST_RUN: begin
          if (bist_done) begin
            bist_result   <= (bist_fail_map == 12'd0) ? 2'd1 : 2'd2;
            bist_pending  <= 1'b0;
            flush_pending <= 1'b0;
            engine_set    <= 6'd0;
            engine_state  <= ENGINE_CLEAR;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign bist_start = (engine_state == ENGINE_BIST_START);
  assign ahead_step = ahead_lookup;

  // A superseded head carries a tag that a younger entry of its line replaces.
  assign head_pop = (engine_state == ENGINE_IDLE && head_valid && head_state == HEAD_READY && head_superseded)
                 || (engine_state == ENGINE_INSTALL_WRITE && engine_issue);

  // ---------------------------------------------------------------------------
  // MACRO WRITE DATA
  // ---------------------------------------------------------------------------

  // The write data is loaded a cycle ahead, so the macro data pins come straight from flops. A fill loads pair 0 in
  // its check cycle and the next pair with every issued read-out or write, and an install loads its merged word in
  // the compare cycle. The issue is only the load enable, so the probe handshake drives no slot mux.
  logic         write_step;
  logic         write_load;
  logic [127:0] fill_pair;          // next pair of the slot under fill, even macros low

  assign write_step = (engine_state == ENGINE_FILL_CHECK)
                   || (engine_issue && (engine_state == ENGINE_FILL_VICTIM || engine_state == ENGINE_FILL_WRITE));
  assign write_load = install_lookup || write_step;

  // The pair to load is kept as a one-hot slot and pair select, one copy per 32-bit quarter of the write data, so
  // each select bit drives 32 bits of one word. The select is set to pair 0 of the next complete slot while the
  // engine is idle and steps to the next pair with every load of a fill. Each copy steps from its own value, which
  // keeps synthesis from merging them.
  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    logic [4*FILL_SLOTS-1:0] pair_select;
    logic [31:0]             quarter;

    always_ff @(posedge clk) begin
      if (engine_state == ENGINE_IDLE) begin
        for (int s = 0; s < FILL_SLOTS; s++)
          pair_select[4*s +: 4] <= (complete_slot == SLOT_WIDTH'(s)) ? 4'b0001 : 4'b0000;
      end else if (write_step) begin
        for (int s = 0; s < FILL_SLOTS; s++)
          pair_select[4*s +: 4] <= {pair_select[4*s +: 3], pair_select[4*s + 3]};
      end
    end

    always_comb begin
      quarter = '0;
      for (int s = 0; s < FILL_SLOTS; s++) begin
        for (int w = 0; w < 4; w++)
          quarter = quarter | (slot_data[s][256*(q/2) + 64*w + 32*(q%2) +: 32] & {32{pair_select[4*s + w]}});
      end
    end

    assign fill_pair[32*q +: 32] = quarter;
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      if (install_lookup) begin
        write_low  <= head_addr[0] ? {head_tag, cache_word[31:0]} : {cache_word[63:32], head_tag};
        write_high <= head_addr[0] ? {head_tag, cache_word[31:0]} : {cache_word[63:32], head_tag};
      end else begin
        write_low  <= fill_pair[63:0];
        write_high <= fill_pair[127:64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PSEUDO-LRU
  // ---------------------------------------------------------------------------

  // Touches are registered and applied a cycle later, so the late way hit drives a few flops and not all 64 sets.
  // The victim choice applies the touches still held.
  logic       engine_touch;
  logic [5:0] engine_touch_set;
  logic       touch_engine;
  logic [5:0] touch_engine_set;
  logic [1:0] touch_engine_way;
  logic       touch_probe;
  logic [5:0] touch_probe_set;
  logic [1:0] touch_probe_way;

  assign engine_touch     = slot_written || (engine_state == ENGINE_INSTALL_WRITE && engine_issue);
  assign engine_touch_set = engine_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      touch_engine <= 1'b0;
      touch_probe  <= 1'b0;
    end else begin
      touch_engine <= engine_touch;
      touch_probe  <= lookup_probe && probe_cache_hit;
    end
  end

  always_ff @(posedge clk) begin
    touch_engine_set <= engine_touch_set;
    touch_engine_way <= engine_way;
    touch_probe_set  <= lookup_addr[9:4];
    touch_probe_way  <= cache_way;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 64; i++)
        plru[i] <= 3'd0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        logic [2:0] bits;
        bits = plru[i];
        if (touch_engine && touch_engine_set == 6'(i))
          bits = plru_touch(bits, touch_engine_way);
        if (touch_probe && touch_probe_set == 6'(i))
          bits = plru_touch(bits, touch_probe_way);
        plru[i] <= bits;
      end
    end
  end

  always_comb begin
    victim_bits = plru[engine_set];
    if (touch_engine && touch_engine_set == engine_set)
      victim_bits = plru_touch(victim_bits, touch_engine_way);
    if (touch_probe && touch_probe_set == engine_set)
      victim_bits = plru_touch(victim_bits, touch_probe_way);
  end

  // ---------------------------------------------------------------------------
  // PROBE READY
  // ---------------------------------------------------------------------------

  // A probe is taken only with a fill slot and an acknowledge entry free for it and for
  // the probe before it. After a probe, one cycle goes to pending macro work and waiting reads.
  // The allocation of this cycle settles late from the tag read, so the free count is formed without it and the
  // allocation only picks one of the two compares.
  logic [2:0] free_count_kept;
  logic [2:0] ack_count_next;
  logic       walk_next;
  logic       allocate_any;

  assign allocate_any = (lookup_probe && probe_allocate) || install_allocate;

  always_comb begin
    free_count_kept = free_count;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      if (slot_state[s] == SLOT_COMPLETE && slot_written && engine_slot == SLOT_WIDTH'(s) && !slot_has_waiters[s])
        free_count_kept = free_count_kept + 3'd1;
      if (slot_state[s] == SLOT_DRAINING && !slot_has_waiters[s])
        free_count_kept = free_count_kept + 3'd1;
    end
    ack_count_next = ack_count + 3'(lookup_probe) - 3'(ack_pop);
  end

  assign walking   = (engine_state == ENGINE_CLEAR) || (engine_state >= ENGINE_FLUSH_READ);
  assign walk_next = walking || ((engine_state == ENGINE_IDLE) && !(head_valid && head_state == HEAD_READY)
                               && !complete_any && (flush_pending || bist_pending) && drained);

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_ready <= 1'b0;
    end else begin
      probe_ready <= !walk_next
                  && (allocate_any ? ((free_count_kept - 3'd1) > 3'(probe_fire)) : (free_count_kept > 3'(probe_fire)))
                  && ((ack_count_next + 3'(probe_fire)) < 3'(ACK_DEPTH))
                  && !(probe_fire && (engine_request || serve_any));
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS AND EVENTS
  // ---------------------------------------------------------------------------

  assign cache_ready = (engine_state != ENGINE_CLEAR) && (engine_state != ENGINE_BIST_START)
                    && (engine_state != ENGINE_BIST_RUN);
  assign flush_busy  = flush_pending;
  assign bist_busy   = bist_pending;

  logic install_first_lookup;
  logic probe_slot_hit;
  logic event_early_hit;
  logic event_early_miss;
  logic event_way_lookup;

  // A probe, an install and a look-ahead never compare in one cycle, so at most one lookup counts, and only the way
  // hit is late. An install counts at its first lookup, which is the look-ahead one when it had one.
  assign install_first_lookup = install_lookup && !head_counted;
  assign probe_slot_hit       = probe_slot_any && slot_complete[probe_slot];
  assign event_early_hit      = lookup_probe && (lookup_queue_hit || probe_slot_hit);
  assign event_early_miss     = lookup_probe && !lookup_queue_hit && probe_slot_any && !probe_slot_hit;
  assign event_way_lookup     = (lookup_probe && !lookup_queue_hit && !probe_slot_any) || install_first_lookup
                             || ahead_lookup;

  // Registered here, so the counters see no lookup logic
  always_ff @(posedge clk) begin
    if (reset) begin
      event_hits      <= 2'd0;
      event_misses    <= 2'd0;
      event_fill      <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      event_hits      <= {1'b0, event_early_hit || (event_way_lookup && cache_hit)};
      event_misses    <= {1'b0, event_early_miss || (event_way_lookup && !cache_hit)};
      event_fill      <= fill_fire;
      event_writeback <= wb_done;
    end
  end

endmodule

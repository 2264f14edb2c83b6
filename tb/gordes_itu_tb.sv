module gordes_itu_tb;
  import line_reference::*;

  // REGISTER MAP
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] KEY_OFFSET = 12'h00C;
  localparam logic [11:0] DATA_BASE_LO_OFFSET = 12'h010;
  localparam logic [11:0] DATA_BASE_HI_OFFSET = 12'h014;
  localparam logic [11:0] DATA_LIMIT_LO_OFFSET = 12'h018;
  localparam logic [11:0] DATA_LIMIT_HI_OFFSET = 12'h01C;
  localparam logic [11:0] SPILL_BASE_LO_OFFSET = 12'h020;
  localparam logic [11:0] SPILL_BASE_HI_OFFSET = 12'h024;
  localparam logic [11:0] WRITE_LINES_OFFSET = 12'h040;
  localparam logic [11:0] READ_LINES_OFFSET = 12'h044;
  localparam logic [11:0] INLINE_LINES_OFFSET = 12'h048;
  localparam logic [11:0] RAW_LINES_OFFSET = 12'h04C;
  localparam logic [11:0] INTEGRITY_ERRORS_OFFSET = 12'h050;
  localparam logic [11:0] REFUSED_READS_OFFSET = 12'h054;
  localparam logic [11:0] DROPPED_WRITES_OFFSET = 12'h058;
  localparam logic [11:0] CACHE_HITS_OFFSET = 12'h05C;
  localparam logic [11:0] CACHE_MISSES_OFFSET = 12'h060;
  localparam logic [11:0] FILLS_OFFSET = 12'h064;
  localparam logic [11:0] WRITEBACKS_OFFSET = 12'h068;
  localparam logic [11:0] PROTOCOL_ERRORS_OFFSET = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h4954_0001;

  // STATUS BITS
  localparam int KEY_VALID_BIT = 0;
  localparam int READY_BIT = 1;
  localparam int KEY_BUSY_BIT = 2;
  localparam int FLUSH_BUSY_BIT = 3;
  localparam int BIST_BUSY_BIT = 4;
  localparam int CORE_RESET_BIT = 5;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CONFIG_RESET_CYCLES = 4;

  // Tag clear after a core reset, during which the channels stay closed
  localparam int TAG_CLEAR_CYCLES = 64;

  // Timelines of the specification with four hash lanes
  localparam int READ_TIMELINE_CYCLES = 12;     // first DC beat to last EE beat
  localparam int WRITE_TIMELINE_CYCLES = 13;    // first EE beat to last DC beat
  localparam int HASH_SLOT_CYCLES = 4;

  // Install replacement sweep: with B dropped, the four read misses and the installs of A and C are looked up
  localparam int REPLACE_FIRST_GROUP = 2048;
  localparam int REPLACE_FIRST_DELAY = 60;
  localparam int REPLACE_DELAYS = 30;
  localparam int REPLACE_LOOKUPS_DROPPED = 6;

  // Fill order: the 20 writes' fill leaves on dc_rd ahead of every data read that the EE offers more than
  // FILL_ORDER_CYCLES after the first write's beat 0 is taken, and all 20 are taken within FILL_ORDER_WRITE_CYCLES
  localparam int FILL_ORDER_READ_GROUP = 32;
  localparam int FILL_ORDER_WRITE_GROUP = 48;
  localparam int FILL_ORDER_CYCLES = 32;
  localparam int FILL_ORDER_WRITE_CYCLES = 400;
  localparam int FILL_ORDER_WATCH_CYCLES = 3000;
  localparam int FILL_ORDER_READY_PERIOD = 5;     // dc_rd_ready in one cycle of five in the stalled step

  // DEFAULT ADDRESS MAP
  localparam logic [35:0] DEFAULT_DATA_BASE = 36'h0_0004_0000;
  localparam logic [35:0] DEFAULT_DATA_LIMIT = 36'h0_0044_0000;
  localparam logic [35:0] DEFAULT_SPILL_BASE = 36'h9_0000_0000;

  // Range of the configuration reset steps, with a base that is not a multiple of a set's lines
  localparam logic [35:0] UNALIGNED_DATA_BASE = 36'ha_9604_d590;
  localparam logic [35:0] UNALIGNED_DATA_LIMIT = 36'ha_9605_5590;
  localparam logic [35:0] UNALIGNED_SPILL_BASE = 36'h2_3b5d_f520;

  // Rates: writes alone fill three write buffers of 16 or 17 cycles, and the workload mix is held to one line every
  // four cycles at every DC latency of the sweep, up to 120 cycles
  localparam real WRITE_ONLY_CYCLES_PER_LINE = 17.0 / 3.0;
  localparam real WORKLOAD_CYCLES_PER_LINE = 4.0;

  // CLOCKS, RESETS AND TEST PINS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;
  logic test_mode;
  logic test_se;
  logic [15:0] test_si;
  logic [15:0] test_so;

  // EE CHANNELS
  logic ee_wr_valid;
  logic ee_wr_ready;
  logic [35:0] ee_wr_addr;
  logic [31:0] ee_wr_pad;
  logic [255:0] ee_wr_data;
  logic ee_wr_last;
  logic ee_rd_valid;
  logic ee_rd_ready;
  logic [35:0] ee_rd_addr;
  logic [31:0] ee_rd_pad;
  logic ee_rsp_valid;
  logic ee_rsp_ready;
  logic [255:0] ee_rsp_data;
  logic ee_rsp_last;
  logic ee_rsp_error;

  // DC CHANNELS
  logic dc_wr_valid;
  logic dc_wr_ready;
  logic [35:0] dc_wr_addr;
  logic [3:0] dc_wr_meta;
  logic [255:0] dc_wr_data;
  logic dc_wr_last;
  logic dc_rd_valid;
  logic dc_rd_ready;
  logic [35:0] dc_rd_addr;
  logic dc_rsp_valid;
  logic dc_rsp_ready;
  logic [255:0] dc_rsp_data;
  logic [3:0] dc_rsp_meta;
  logic dc_rsp_last;

  // AXI4-LITE
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // INPUT SKEW
  // Every input reaches the block a little after the clock edge, or the half cycle, in which the bench changed it.
  // The block's clocks pass through clock muxes and gates, so an input changed in the same time step as an edge
  // would race them.
  localparam real INPUT_SKEW_NS = 0.1;

  logic rst_n_pin;
  logic cfg_rst_n_pin;
  logic ee_wr_valid_pin;
  logic [35:0] ee_wr_addr_pin;
  logic [31:0] ee_wr_pad_pin;
  logic [255:0] ee_wr_data_pin;
  logic ee_wr_last_pin;
  logic ee_rd_valid_pin;
  logic [35:0] ee_rd_addr_pin;
  logic [31:0] ee_rd_pad_pin;
  logic ee_rsp_ready_pin;
  logic dc_wr_ready_pin;
  logic dc_rd_ready_pin;
  logic dc_rsp_valid_pin;
  logic [255:0] dc_rsp_data_pin;
  logic [3:0] dc_rsp_meta_pin;
  logic dc_rsp_last_pin;
  logic s_axi_awvalid_pin;
  logic [11:0] s_axi_awaddr_pin;
  logic s_axi_wvalid_pin;
  logic [31:0] s_axi_wdata_pin;
  logic [3:0] s_axi_wstrb_pin;
  logic s_axi_bready_pin;
  logic s_axi_arvalid_pin;
  logic [11:0] s_axi_araddr_pin;
  logic s_axi_rready_pin;
  logic test_mode_pin;
  logic test_se_pin;
  logic [15:0] test_si_pin;

  function automatic void drive_pins();
    rst_n_pin = rst_n;
    cfg_rst_n_pin = cfg_rst_n;
    ee_wr_valid_pin = ee_wr_valid;
    ee_wr_addr_pin = ee_wr_addr;
    ee_wr_pad_pin = ee_wr_pad;
    ee_wr_data_pin = ee_wr_data;
    ee_wr_last_pin = ee_wr_last;
    ee_rd_valid_pin = ee_rd_valid;
    ee_rd_addr_pin = ee_rd_addr;
    ee_rd_pad_pin = ee_rd_pad;
    ee_rsp_ready_pin = ee_rsp_ready;
    dc_wr_ready_pin = dc_wr_ready;
    dc_rd_ready_pin = dc_rd_ready;
    dc_rsp_valid_pin = dc_rsp_valid;
    dc_rsp_data_pin = dc_rsp_data;
    dc_rsp_meta_pin = dc_rsp_meta;
    dc_rsp_last_pin = dc_rsp_last;
    s_axi_awvalid_pin = s_axi_awvalid;
    s_axi_awaddr_pin = s_axi_awaddr;
    s_axi_wvalid_pin = s_axi_wvalid;
    s_axi_wdata_pin = s_axi_wdata;
    s_axi_wstrb_pin = s_axi_wstrb;
    s_axi_bready_pin = s_axi_bready;
    s_axi_arvalid_pin = s_axi_arvalid;
    s_axi_araddr_pin = s_axi_araddr;
    s_axi_rready_pin = s_axi_rready;
    test_mode_pin = test_mode;
    test_se_pin = test_se;
    test_si_pin = test_si;
  endfunction

  always @(clk) begin
    #(INPUT_SKEW_NS);
    drive_pins();
  end

  gordes_itu dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .rst_n(rst_n_pin),
    .cfg_rst_n(cfg_rst_n_pin),
    .ee_wr_valid(ee_wr_valid_pin),
    .ee_wr_ready(ee_wr_ready),
    .ee_wr_addr(ee_wr_addr_pin),
    .ee_wr_pad(ee_wr_pad_pin),
    .ee_wr_data(ee_wr_data_pin),
    .ee_wr_last(ee_wr_last_pin),
    .ee_rd_valid(ee_rd_valid_pin),
    .ee_rd_ready(ee_rd_ready),
    .ee_rd_addr(ee_rd_addr_pin),
    .ee_rd_pad(ee_rd_pad_pin),
    .ee_rsp_valid(ee_rsp_valid),
    .ee_rsp_ready(ee_rsp_ready_pin),
    .ee_rsp_data(ee_rsp_data),
    .ee_rsp_last(ee_rsp_last),
    .ee_rsp_error(ee_rsp_error),
    .dc_wr_valid(dc_wr_valid),
    .dc_wr_ready(dc_wr_ready_pin),
    .dc_wr_addr(dc_wr_addr),
    .dc_wr_meta(dc_wr_meta),
    .dc_wr_data(dc_wr_data),
    .dc_wr_last(dc_wr_last),
    .dc_rd_valid(dc_rd_valid),
    .dc_rd_ready(dc_rd_ready_pin),
    .dc_rd_addr(dc_rd_addr),
    .dc_rsp_valid(dc_rsp_valid_pin),
    .dc_rsp_ready(dc_rsp_ready),
    .dc_rsp_data(dc_rsp_data_pin),
    .dc_rsp_meta(dc_rsp_meta_pin),
    .dc_rsp_last(dc_rsp_last_pin),
    .s_axi_awvalid(s_axi_awvalid_pin),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr_pin),
    .s_axi_wvalid(s_axi_wvalid_pin),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata_pin),
    .s_axi_wstrb(s_axi_wstrb_pin),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready_pin),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid_pin),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr_pin),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready_pin),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode_pin),
    .test_se(test_se_pin),
    .test_si(test_si_pin),
    .test_so(test_so)
  );

  // NEIGHBOUR RESET
  // With neighbour_sync set, the EE and DC models take rst_n through two flops of their own, as the block does, so
  // they keep offering and taking beats up to edge 3 of a core reset. Otherwise they drop everything at edge 1.
  bit neighbour_sync;
  logic [1:0] neighbour_reset_stages;
  logic neighbour_rst_n;

  always @(posedge clk) begin
    neighbour_reset_stages <= {neighbour_reset_stages[0], rst_n};
  end

  assign neighbour_rst_n = neighbour_sync ? neighbour_reset_stages[1] : rst_n;

  dc_model u_dc (
    .clk(clk),
    .rst_n(neighbour_rst_n),
    .dc_wr_valid(dc_wr_valid),
    .dc_wr_ready(dc_wr_ready),
    .dc_wr_addr(dc_wr_addr),
    .dc_wr_meta(dc_wr_meta),
    .dc_wr_data(dc_wr_data),
    .dc_wr_last(dc_wr_last),
    .dc_rd_valid(dc_rd_valid),
    .dc_rd_ready(dc_rd_ready),
    .dc_rd_addr(dc_rd_addr),
    .dc_rsp_valid(dc_rsp_valid),
    .dc_rsp_ready(dc_rsp_ready),
    .dc_rsp_data(dc_rsp_data),
    .dc_rsp_meta(dc_rsp_meta),
    .dc_rsp_last(dc_rsp_last)
  );

  // BENCH STATE
  typedef struct {
    logic [511:0] data;
    logic [31:0]  tag;         // tag the block should have stored
    logic [31:0]  pad;
    int           code;        // reference format code
    bit           certain;     // cleared when a core reset may have lost the line or its tag
    bit           at_dc;       // the last write reached the DC
    bit           persisted;   // line and tag are both in DRAM
    bit           altered;     // DRAM content changed by the bench
    longint       version;
  } line_state_t;

  typedef struct {
    logic [35:0]  addr;
    logic [511:0] data;
    bit           error;
    bit           check_data;
    bit           check_error;
    bit           in_range;
    longint       accepted;
  } response_expect_t;

  typedef struct {
    logic [35:0]  addr;
    int           code;
    logic [511:0] dram;
    longint       version;
    longint       accepted;    // cycle of the EE beat 0
  } dc_expect_t;

  typedef struct {
    logic [35:0]  addr;
    logic [31:0]  pad;
    logic [511:0] line;
    bit           wrong_last;  // both beats carry the other beat's last flag
  } write_request_t;

  typedef struct {
    logic [35:0]  addr;
    logic [31:0]  pad;
  } read_request_t;

  string test_name;
  int seed;
  real period_ns;
  logic [63:0] random_state;

  logic [31:0] key;
  logic [35:0] data_base;
  logic [35:0] data_limit;
  logic [35:0] spill_base;
  logic [31:0] pad_salt;

  line_state_t lines [logic [35:0]];
  response_expect_t response_queue[$];
  dc_expect_t dc_expect_queue[$];
  logic [35:0] dc_read_queue[$];
  write_request_t write_queue[$];
  read_request_t read_queue[$];
  longint line_version;

  // DRIVER SETTINGS
  bit write_hold;
  bit read_hold;
  int write_gap_percent;
  int beat_gap_percent;
  int read_gap_percent;
  int response_ready_percent;

  // DRIVER STATE
  bit write_active;
  bit write_second_beat;
  write_request_t write_current;
  logic [511:0] write_presented_line;
  int beat_wait;

  // MONITOR STATE
  localparam int EE_WRITE = 0;
  localparam int EE_READ = 1;
  localparam int EE_RESPONSE = 2;
  localparam int DC_WRITE = 3;
  localparam int DC_READ = 4;
  localparam int DC_RESPONSE = 5;
  longint block_beats[6];      // beats seen at the block's pins
  longint ee_beats[3];         // beats seen by the EE drivers
  longint reset_beats[6][3];   // beats at edges 1 to 3 of a core reset

  bit checking;
  bit feeding;                 // a read stream is still being queued
  bit streaming;               // reads of a fill order step go on
  bit monitor_write_second_beat;
  bit response_second_beat;
  bit dc_write_second_beat;
  logic [35:0] dc_write_addr;
  logic [3:0] dc_write_meta;
  logic [255:0] dc_write_low;
  bit dc_read_second_beat;
  int core_reset_edges;
  int core_release_edges;
  int config_reset_edges;
  int core_reset_cfg_edges;
  longint accepted_lines;
  longint finished_lines;      // data writes taken by the DC and reads answered
  longint last_finish_cycle;
  longint accepted_reads;
  longint accepted_writes;
  longint first_data_beat_cycle;
  longint last_response_cycle;
  longint worst_latency;
  longint worst_write_cycles;  // EE beat 0 to last DC beat
  bit timing_responses;
  longint response_starts[$];  // cycles of first response beats while timed

  // Events seen since the last core reset, compared with the block's counters
  longint seen_write_lines;
  longint seen_read_lines;
  longint seen_inline_lines;
  longint seen_raw_lines;
  longint seen_integrity_errors;
  longint seen_refused_reads;
  longint seen_dropped_writes;
  longint seen_fills;
  longint seen_writebacks;
  longint seen_data_reads;
  longint seen_protocol_errors;

  // DC events kept while tracing, for steps that check the order at the ports
  typedef struct {
    logic [35:0] addr;
    longint      cycle;
  } port_event_t;

  bit tracing;
  port_event_t traced_reads[$];      // dc_rd requests
  port_event_t traced_responses[$];  // first dc_rsp beat of each request
  port_event_t traced_writes[$];     // last dc_wr beat of each line
  port_event_t traced_read_offers[$];  // EE read taken, with the cycle in which the EE first offered it
  port_event_t traced_write_starts[$]; // beat 0 of each EE write taken
  bit read_offer_open;
  longint read_offer_cycle;
  bit traced_write_second_beat;

  // Previous samples for the stable-payload checks
  bit previous_rsp_stall;
  logic [258:0] previous_rsp;
  bit previous_dc_wr_stall;
  logic [296:0] previous_dc_wr;
  bit previous_dc_rd_stall;
  logic [35:0] previous_dc_rd;

  // RANDOM NUMBERS
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [31:0] mix32(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  // ADDRESS MAP
  function automatic bit in_range(input logic [35:0] addr);
    return addr >= data_base && addr < data_limit;
  endfunction

  function automatic logic [35:0] spill_line_of(input logic [35:0] addr);
    return spill_base + 36'(addr[35:4] - data_base[35:4]);
  endfunction

  function automatic bit in_spill_region(input logic [35:0] addr);
    logic [35:0] offset;
    offset = addr - spill_base;
    return offset < ((data_limit - data_base) >> 4);
  endfunction

  function automatic logic [31:0] spilled_tag_in_dram(input logic [35:0] addr);
    logic [511:0] spill;
    spill = u_dc.peek_line(spill_line_of(addr));
    return spill[64 * addr[3:1] + 32 * addr[0] +: 32];
  endfunction

  function automatic logic [31:0] pad_of(input logic [35:0] addr);
    return mix32({28'd0, addr} ^ {pad_salt, 32'd0});
  endfunction

  // LINE GENERATORS
  function automatic logic [511:0] random_line();
    return line_shapes::random_line(random64());
  endfunction

  function automatic logic [511:0] shaped_line(input int code);
    return line_shapes::shaped_line(code, random64());
  endfunction

  function automatic logic [511:0] mixed_line();
    int choice;
    choice = random_below(12);
    return (choice < 4) ? random_line() : shaped_line(choice - 3);
  endfunction

  // CLOCKS
  // cfg_clk toggles on every rising clk edge, from the same process.
  // In capture mode (+mode=capture) the block runs on its scan clocks: all four follow clk at the 10 ns capture
  // period, and cfg_clk follows clk too, since the configuration registers then run on scan_clk0.
  bit capture_mode;

  initial begin
    real high_ns;
    real low_ns;
    string mode_name;
    clk = 0;
    cfg_clk = 0;
    bench_log::cycle = 0;
    bench_log::errors = 0;
    bench_log::printed_limit = 40;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    capture_mode = $value$plusargs("mode=%s", mode_name) && mode_name == "capture";
    if (capture_mode) begin
      period_ns = 10.0;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      bench_log::cycle = bench_log::cycle + 1;
      clk = 1;
      if (capture_mode) begin
        cfg_clk = 1;
        scan_clk0 = 1;
        scan_clk1 = 1;
        scan_clk2 = 1;
        scan_clk3 = 1;
      end else begin
        cfg_clk = ~cfg_clk;
      end
      #(high_ns);
      clk = 0;
      if (capture_mode) begin
        cfg_clk = 0;
        scan_clk0 = 0;
        scan_clk1 = 0;
        scan_clk2 = 0;
        scan_clk3 = 0;
      end
    end
  end

  // EE WRITE DRIVER
  initial begin
    ee_wr_valid = 0;
    ee_wr_addr = '0;
    ee_wr_pad = '0;
    ee_wr_data = '0;
    ee_wr_last = 0;
    write_presented_line = '0;
    write_active = 0;
    write_second_beat = 0;
    beat_wait = 0;
  end

  // Beats are counted at the edge that resets the driver too, since the block takes them there
  always @(posedge clk) begin
    if (ee_wr_valid && ee_wr_ready) begin
      ee_beats[EE_WRITE]++;
    end
    if (!neighbour_rst_n) begin
      ee_wr_valid <= 0;
      write_active = 0;
      write_second_beat = 0;
      beat_wait = 0;
    end else begin
      if (ee_wr_valid && ee_wr_ready) begin
        if (write_second_beat) begin
          write_active = 0;
          write_second_beat = 0;
        end else begin
          write_second_beat = 1;
        end
        beat_wait = 0;
      end
      if (ee_wr_valid && !ee_wr_ready) begin
        if (write_second_beat && checking) begin
          beat_wait++;
          if (beat_wait == 8) begin
            bench_log::fail($sformatf("ee_wr: second beat of line %h not accepted within 8 cycles", write_current.addr));
          end
        end
      end else begin
        if (!write_active && write_queue.size() != 0 && !write_hold && !chance(write_gap_percent)) begin
          write_current = write_queue.pop_front();
          write_active = 1;
          write_second_beat = 0;
        end
        if (write_active && (!write_second_beat || !chance(beat_gap_percent))) begin
          ee_wr_valid <= 1;
          ee_wr_addr <= write_current.addr;
          ee_wr_pad <= write_current.pad;
          ee_wr_data <= write_second_beat ? write_current.line[511:256] : write_current.line[255:0];
          ee_wr_last <= write_second_beat ^ write_current.wrong_last;
          write_presented_line <= write_current.line;
        end else begin
          ee_wr_valid <= 0;
        end
      end
    end
  end

  // EE READ DRIVER
  initial begin
    ee_rd_valid = 0;
    ee_rd_addr = '0;
    ee_rd_pad = '0;
  end

  always @(posedge clk) begin
    read_request_t request;
    if (ee_rd_valid && ee_rd_ready) begin
      ee_beats[EE_READ]++;
    end
    if (!neighbour_rst_n) begin
      ee_rd_valid <= 0;
    end else begin
      if (!(ee_rd_valid && !ee_rd_ready)) begin
        if (read_queue.size() != 0 && !read_hold && !chance(read_gap_percent)) begin
          request = read_queue.pop_front();
          ee_rd_valid <= 1;
          ee_rd_addr <= request.addr;
          ee_rd_pad <= request.pad;
        end else begin
          ee_rd_valid <= 0;
        end
      end
    end
  end

  // EE RESPONSE READY
  initial begin
    ee_rsp_ready = 0;
  end

  always @(posedge clk) begin
    if (ee_rsp_valid && ee_rsp_ready) begin
      ee_beats[EE_RESPONSE]++;
    end
    ee_rsp_ready <= neighbour_rst_n && chance(response_ready_percent);
  end

  // SCOREBOARD UPDATES
  function automatic response_expect_t expect_read(input logic [35:0] addr, input logic [31:0] pad);
    response_expect_t expected;
    line_state_t state;
    logic [511:0] dram;
    int code;
    expected.addr = addr;
    expected.accepted = bench_log::cycle;
    expected.in_range = in_range(addr);
    expected.check_data = 1;
    expected.check_error = 1;
    if (!expected.in_range) begin
      expected.data = '0;
      expected.error = 1;
    end else if (lines.exists(addr)) begin
      state = lines[addr];
      if (!state.certain) begin
        expected.data = state.data;
        expected.error = 0;
        expected.check_data = 0;
        expected.check_error = 0;
      end else if (state.altered) begin
        // A line stored inline has no tag of its own in the spill line, only what DRAM held there
        dram = u_dc.peek_line(addr);
        code = int'(u_dc.peek_meta(addr));
        expected.data = decompress(code, dram);
        expected.error = read_error(code, dram, (state.code == 0) ? state.tag : spilled_tag_in_dram(addr), key, pad);
      end else begin
        expected.data = state.data;
        expected.error = line_tag(state.data, key, pad) != state.tag;
      end
    end else begin
      // Never written: what the DC holds, checked against its tag in the spill line
      dram = u_dc.peek_line(addr);
      code = int'(u_dc.peek_meta(addr));
      expected.data = decompress(code, dram);
      expected.error = read_error(code, dram, spilled_tag_in_dram(addr), key, pad);
    end
    return expected;
  endfunction

  function automatic void accept_write(input logic [35:0] addr, input logic [31:0] pad, input logic [511:0] line);
    line_state_t state;
    dc_expect_t expected;
    if (!in_range(addr)) begin
      seen_dropped_writes++;
      return;
    end
    line_version++;
    state.data = line;
    state.pad = pad;
    state.tag = line_tag(line, key, pad);
    state.code = stored_line(line, key, pad, expected.dram);
    state.certain = 1;
    state.at_dc = 0;
    state.persisted = 0;
    state.altered = 0;
    state.version = line_version;
    lines[addr] = state;
    expected.addr = addr;
    expected.code = state.code;
    expected.version = line_version;
    expected.accepted = bench_log::cycle;
    dc_expect_queue.push_back(expected);
    seen_write_lines++;
    if (state.code == 0) begin
      seen_raw_lines++;
    end else begin
      seen_inline_lines++;
    end
  endfunction

  function automatic void check_dc_write(input logic [35:0] addr, input logic [3:0] meta, input logic [511:0] line);
    int index;
    dc_expect_t expected;
    if (in_range(addr)) begin
      index = -1;
      for (int i = 0; i < dc_expect_queue.size(); i++) begin
        if (index < 0 && dc_expect_queue[i].addr == addr) begin
          index = i;
        end
      end
      if (index < 0) begin
        bench_log::fail($sformatf("dc_wr: data write to line %h that no accepted EE write explains", addr));
        return;
      end
      expected = dc_expect_queue[index];
      dc_expect_queue.delete(index);
      if (bench_log::cycle - expected.accepted > worst_write_cycles) begin
        worst_write_cycles = bench_log::cycle - expected.accepted;
      end
      finished_lines++;
      last_finish_cycle = bench_log::cycle;
      if (int'(meta) != expected.code) begin
        bench_log::fail($sformatf("dc_wr: line %h format code expected %0d got %0d", addr, expected.code, meta));
      end
      if (line != expected.dram) begin
        bench_log::fail($sformatf("dc_wr: line %h stored line\n  expected %h\n  got      %h", addr, expected.dram, line));
      end
      if (lines.exists(addr)) begin
        if (lines[addr].version == expected.version) begin
          lines[addr].at_dc = 1;
          if (expected.code != 0) begin
            lines[addr].persisted = 1;
          end
        end
      end
    end else if (in_spill_region(addr)) begin
      seen_writebacks++;
      if (meta != 4'd0) begin
        bench_log::fail($sformatf("dc_wr: spill line %h written with format code %0d", addr, meta));
      end
    end else begin
      bench_log::fail($sformatf("dc_wr: write to line %h, outside the data and spill regions", addr));
    end
  endfunction

  function automatic void check_response_beat();
    response_expect_t expected;
    logic [255:0] expected_half;
    if (response_queue.size() == 0) begin
      bench_log::fail("ee_rsp: beat with no read outstanding");
      return;
    end
    expected = response_queue[0];
    expected_half = response_second_beat ? expected.data[511:256] : expected.data[255:0];
    if (ee_rsp_last != response_second_beat) begin
      bench_log::fail($sformatf("ee_rsp: read of %h beat %0d last expected %0d got %0d", expected.addr,
                                response_second_beat, response_second_beat, ee_rsp_last));
    end
    if (expected.check_data && ee_rsp_data != expected_half) begin
      bench_log::fail($sformatf("ee_rsp: read of %h (accepted in cycle %0d) beat %0d data\n  expected %h\n  got      %h",
                                expected.addr, expected.accepted, response_second_beat, expected_half, ee_rsp_data));
    end
    if (!response_second_beat) begin
      if (ee_rsp_error) begin
        bench_log::fail($sformatf("ee_rsp: read of %h error set on the first beat", expected.addr));
      end
      if (timing_responses) begin
        response_starts.push_back(bench_log::cycle);
      end
      response_second_beat = 1;
    end else begin
      if (expected.check_error && ee_rsp_error != expected.error) begin
        bench_log::fail($sformatf("ee_rsp: read of %h (accepted in cycle %0d) error expected %0d got %0d",
                                  expected.addr, expected.accepted, expected.error, ee_rsp_error));
      end
      if (expected.in_range && ee_rsp_error) begin
        seen_integrity_errors++;
      end
      last_response_cycle = bench_log::cycle;
      finished_lines++;
      last_finish_cycle = bench_log::cycle;
      void'(response_queue.pop_front());
      response_second_beat = 0;
    end
  endfunction

  function automatic void reset_bench_state();
    response_queue.delete();
    dc_expect_queue.delete();
    dc_read_queue.delete();
    response_second_beat = 0;
    monitor_write_second_beat = 0;
    dc_write_second_beat = 0;
    dc_read_second_beat = 0;
    previous_rsp_stall = 0;
    previous_dc_wr_stall = 0;
    previous_dc_rd_stall = 0;
    foreach (lines[addr]) begin
      if (!lines[addr].persisted) begin
        lines[addr].certain = 0;
      end
    end
    seen_write_lines = 0;
    seen_read_lines = 0;
    seen_inline_lines = 0;
    seen_raw_lines = 0;
    seen_integrity_errors = 0;
    seen_refused_reads = 0;
    seen_dropped_writes = 0;
    seen_fills = 0;
    seen_writebacks = 0;
    seen_data_reads = 0;
    seen_protocol_errors = 0;
  endfunction

  // BEAT COUNTS
  function automatic string channel_name(input int channel);
    case (channel)
      EE_WRITE: return "ee_wr";
      EE_READ: return "ee_rd";
      EE_RESPONSE: return "ee_rsp";
      DC_WRITE: return "dc_wr";
      DC_READ: return "dc_rd";
      default: return "dc_rsp";
    endcase
  endfunction

  function automatic void clear_beat_counts();
    for (int channel = 0; channel < 6; channel++) begin
      block_beats[channel] = 0;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        reset_beats[channel][edge_index] = 0;
      end
    end
    for (int channel = 0; channel < 3; channel++) begin
      ee_beats[channel] = 0;
    end
    u_dc.write_beats = 0;
    u_dc.read_requests = 0;
    u_dc.response_beats = 0;
  endfunction

  // Called between edges, after every model has sampled the last one
  function automatic void check_beat_counts(input string when);
    longint neighbour[6];
    neighbour = '{ee_beats[EE_WRITE], ee_beats[EE_READ], ee_beats[EE_RESPONSE], u_dc.write_beats,
                  u_dc.read_requests, u_dc.response_beats};
    for (int channel = 0; channel < 6; channel++) begin
      if (neighbour[channel] != block_beats[channel]) begin
        bench_log::fail($sformatf("%s: %0d beats at the block's pins but %0d taken by the neighbour model, %s",
                                  channel_name(channel), block_beats[channel], neighbour[channel], when));
      end
    end
  endfunction

  // MONITOR
  // Reads are handled before writes: a read and a write accepted in the same cycle are
  // ordered read first.
  always @(posedge clk) begin
    response_expect_t expected;
    logic [5:0] transfers;
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000000) begin
        core_release_edges++;
      end
    end

    // BEAT COUNTS
    transfers = {dc_rsp_valid && dc_rsp_ready, dc_rd_valid && dc_rd_ready, dc_wr_valid && dc_wr_ready,
                 ee_rsp_valid && ee_rsp_ready, ee_rd_valid && ee_rd_ready, ee_wr_valid && ee_wr_ready};
    if (checking) begin
      for (int channel = 0; channel < 6; channel++) begin
        if (transfers[channel]) begin
          block_beats[channel]++;
          if (core_reset_edges >= 1 && core_reset_edges <= 3) begin
            reset_beats[channel][core_reset_edges - 1]++;
          end
        end
      end
    end

    // Up to edge 3 of a core reset the ports may still transfer, at both ends, so those beats are checked as any
    // other. The block drops its work in flight from edge 3.
    if (checking && core_reset_edges <= 3) begin

      // Channels stay closed through the tag clear that follows a core reset
      if (rst_n && core_release_edges <= TAG_CLEAR_CYCLES) begin
        if (ee_wr_ready || ee_rd_ready || ee_rsp_valid || dc_wr_valid || dc_rd_valid || dc_rsp_ready) begin
          bench_log::fail($sformatf("channel open %0d cycles after the core reset ended, before the tag clear can finish",
                                    core_release_edges));
        end
      end

      // EE READS
      if (ee_rd_valid && ee_rd_ready) begin
        expected = expect_read(ee_rd_addr, ee_rd_pad);
        response_queue.push_back(expected);
        accepted_lines++;
        accepted_reads++;
        if (expected.in_range) begin
          seen_read_lines++;
        end else begin
          seen_refused_reads++;
        end
      end

      // EE WRITES
      if (ee_wr_valid && ee_wr_ready) begin
        monitor_write_second_beat = !monitor_write_second_beat;
        if (monitor_write_second_beat) begin
          if (ee_wr_data != write_presented_line[255:0]) begin
            bench_log::fail("ee_wr: bench driver presented an inconsistent beat");
          end
          accept_write(ee_wr_addr, ee_wr_pad, write_presented_line);
          accepted_lines++;
            accepted_writes++;
        end
      end

      // EE RESPONSES
      if (previous_rsp_stall && (!ee_rsp_valid || {ee_rsp_data, ee_rsp_last, ee_rsp_error, 1'b0} != previous_rsp)) begin
        bench_log::fail("ee_rsp: valid dropped or payload changed before the beat was taken");
      end
      if (ee_rsp_valid && ee_rsp_ready) begin
        check_response_beat();
      end
      previous_rsp_stall = ee_rsp_valid && !ee_rsp_ready;
      previous_rsp = {ee_rsp_data, ee_rsp_last, ee_rsp_error, 1'b0};

      // DC WRITES
      if (previous_dc_wr_stall && (!dc_wr_valid || {dc_wr_addr, dc_wr_meta, dc_wr_data, dc_wr_last} != previous_dc_wr)) begin
        bench_log::fail("dc_wr: valid dropped or payload changed before the beat was taken");
      end
      if (dc_wr_valid && dc_wr_ready) begin
        if (dc_wr_last != dc_write_second_beat) begin
          bench_log::fail($sformatf("dc_wr: line %h beat %0d last expected %0d got %0d", dc_wr_addr,
                                    dc_write_second_beat, dc_write_second_beat, dc_wr_last));
        end
        if (!dc_write_second_beat) begin
          dc_write_addr = dc_wr_addr;
          dc_write_meta = dc_wr_meta;
          dc_write_low = dc_wr_data;
          dc_write_second_beat = 1;
        end else begin
          if (dc_wr_addr != dc_write_addr || dc_wr_meta != dc_write_meta) begin
            bench_log::fail($sformatf("dc_wr: second beat address %h format %0d differ from the first beat's %h %0d",
                                      dc_wr_addr, dc_wr_meta, dc_write_addr, dc_write_meta));
          end
          check_dc_write(dc_write_addr, dc_write_meta, {dc_wr_data, dc_write_low});
          if (tracing) begin
            traced_writes.push_back('{dc_write_addr, bench_log::cycle});
          end
          dc_write_second_beat = 0;
        end
      end
      previous_dc_wr_stall = dc_wr_valid && !dc_wr_ready;
      previous_dc_wr = {dc_wr_addr, dc_wr_meta, dc_wr_data, dc_wr_last};

      // DC READ REQUESTS
      if (previous_dc_rd_stall && (!dc_rd_valid || dc_rd_addr != previous_dc_rd)) begin
        bench_log::fail("dc_rd: valid dropped or address changed before the request was taken");
      end
      if (dc_rd_valid && dc_rd_ready) begin
        if (in_range(dc_rd_addr)) begin
          seen_data_reads++;
        end else if (in_spill_region(dc_rd_addr)) begin
          seen_fills++;
          // A lookup that misses joins the fill of its spill line already in flight
          foreach (dc_read_queue[i]) begin
            if (dc_read_queue[i] == dc_rd_addr) begin
              bench_log::fail($sformatf("dc_rd: second fill of spill line %h while the first is in flight", dc_rd_addr));
            end
          end
        end else begin
          bench_log::fail($sformatf("dc_rd: read of line %h, outside the data and spill regions", dc_rd_addr));
        end
        dc_read_queue.push_back(dc_rd_addr);
        if (tracing) begin
          traced_reads.push_back('{dc_rd_addr, bench_log::cycle});
        end
      end
      previous_dc_rd_stall = dc_rd_valid && !dc_rd_ready;
      previous_dc_rd = dc_rd_addr;

      // DC RESPONSES
      if (dc_rsp_valid && dc_rsp_ready) begin
        if (dc_read_queue.size() == 0) begin
          bench_log::fail("dc_rsp: beat taken with no DC read outstanding");
        end else begin
          if (!dc_read_second_beat && in_range(dc_read_queue[0])) begin
            first_data_beat_cycle = bench_log::cycle;
          end
          if (!dc_read_second_beat && tracing) begin
            traced_responses.push_back('{dc_read_queue[0], bench_log::cycle});
          end
          if (dc_read_second_beat) begin
            void'(dc_read_queue.pop_front());
          end
          dc_read_second_beat = !dc_read_second_beat;
        end
      end
    end

    if (checking && core_reset_edges >= 3) begin
      reset_bench_state();
      if (core_reset_edges >= 4) begin
        if (ee_wr_ready || ee_rd_ready || ee_rsp_valid || dc_wr_valid || dc_rd_valid || dc_rsp_ready) begin
          bench_log::fail($sformatf("channels not closed during core reset (ee_wr_ready %0d ee_rd_ready %0d ee_rsp_valid %0d dc_wr_valid %0d dc_rd_valid %0d dc_rsp_ready %0d)",
                                    ee_wr_ready, ee_rd_ready, ee_rsp_valid, dc_wr_valid, dc_rd_valid, dc_rsp_ready));
        end
      end
    end
  end

  // EE OFFERS
  always @(posedge clk) begin
    if (tracing) begin
      if (ee_rd_valid && !read_offer_open) begin
        read_offer_open = 1;
        read_offer_cycle = bench_log::cycle;
      end
      if (ee_rd_valid && ee_rd_ready) begin
        traced_read_offers.push_back('{ee_rd_addr, read_offer_cycle});
        read_offer_open = 0;
      end
      if (ee_wr_valid && ee_wr_ready) begin
        if (!traced_write_second_beat) begin
          traced_write_starts.push_back('{ee_wr_addr, bench_log::cycle});
        end
        traced_write_second_beat = !traced_write_second_beat;
      end
    end
  end

  // CONFIGURATION RESET WATCH
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      config_reset_edges++;
      if (checking && config_reset_edges >= 4) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          bench_log::fail("s_axi: port not closed during configuration reset");
        end
      end
    end else begin
      config_reset_edges = 0;
    end
    if (!rst_n) begin
      core_reset_cfg_edges++;
      if (checking && core_reset_cfg_edges >= 4 && (s_axi_awready || s_axi_wready)) begin
        bench_log::fail("s_axi: write channel ready while the core is in reset");
      end
    end else begin
      core_reset_cfg_edges = 0;
    end
  end

  // AXI4-LITE MASTER
  // axi_phase 1 changes the request between cfg_clk edges, on the clk edge where cfg_clk falls.
  bit axi_busy;
  bit axi_phase;
  bit axi_aborted;                // the last transfer ended in a configuration reset

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    axi_busy = 0;
    axi_phase = 0;
    axi_aborted = 0;
  end

  // VECTORS OF THE REFERENCE MODEL
  // One record a line, first field in the top bits
  localparam int FORMAT_VECTORS = 74;
  localparam int HASH_VECTORS = 64;
  logic [1123:0] format_vectors [FORMAT_VECTORS];
  logic [575:0] hash_vectors [HASH_VECTORS];

  // BENCH STEPS
  // Held in a class so that each step is compiled once rather than at every call.
  class bench_steps;

    static task automatic axi_start();
      wait (!axi_busy);
      axi_busy = 1;
      @(posedge cfg_clk);
      if (axi_phase) begin
        @(negedge cfg_clk);
      end
    endtask

    static task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
      bit address_done;
      bit data_done;
      int waited;
      axi_start();
      s_axi_awvalid <= 1;
      s_axi_awaddr <= addr;
      s_axi_wvalid <= 1;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_bready <= 1;
      address_done = 0;
      data_done = 0;
      waited = 0;
      response = 2'b11;
      axi_aborted = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
          s_axi_bready <= 0;
          axi_aborted = 1;
          break;
        end
        if (s_axi_awvalid && s_axi_awready) begin
          s_axi_awvalid <= 0;
          address_done = 1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          s_axi_wvalid <= 0;
          data_done = 1;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (!address_done || !data_done) begin
            bench_log::fail($sformatf("s_axi: write response to %h before its address and data were taken", addr));
          end
          response = s_axi_bresp;
          s_axi_bready <= 0;
          break;
        end
        waited++;
        if (waited == 2000) begin
          bench_log::fail($sformatf("s_axi: write to %h not answered in 2000 cfg_clk cycles", addr));
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
          s_axi_bready <= 0;
          break;
        end
      end
      axi_busy = 0;
    endtask

    static task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
      int waited;
      axi_start();
      s_axi_arvalid <= 1;
      s_axi_araddr <= addr;
      s_axi_rready <= 1;
      waited = 0;
      data = '0;
      response = 2'b11;
      axi_aborted = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          s_axi_arvalid <= 0;
          s_axi_rready <= 0;
          axi_aborted = 1;
          break;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          s_axi_rready <= 0;
          break;
        end
        waited++;
        if (waited == 2000) begin
          bench_log::fail($sformatf("s_axi: read of %h not answered in 2000 cfg_clk cycles", addr));
          s_axi_arvalid <= 0;
          s_axi_rready <= 0;
          break;
        end
      end
      axi_busy = 0;
    endtask

    static task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
      logic [1:0] response;
      axi_write(addr, data, 4'hf, response);
      if (response != 2'b00 && !axi_aborted) begin
        bench_log::fail($sformatf("s_axi: write of %h to %h answered %0d, expected OKAY", data, addr, response));
      end
    endtask

    static task automatic register_read(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] response;
      axi_read(addr, data, response);
      if (response != 2'b00 && !axi_aborted) begin
        bench_log::fail($sformatf("s_axi: read of %h answered %0d, expected OKAY", addr, response));
      end
    endtask

    static task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      register_read(addr, data);
      if (data != expected) begin
        bench_log::fail($sformatf("register %h (%s) expected %h got %h", addr, what, expected, data));
      end
    endtask

    // RESETS
    // Each reset is asserted and released between clock edges, and is low for exactly the given
    // number of rising edges of its own clock.
    static task automatic core_reset(input int cycles);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      repeat (cycles) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
    endtask

    static task automatic config_reset(input int cycles);
      @(posedge cfg_clk);
      #(period_ns * 0.3);
      cfg_rst_n = 0;
      repeat (cycles) @(posedge cfg_clk);
      #(period_ns * 0.3);
      cfg_rst_n = 1;
    endtask

    static task automatic both_reset(input int cycles);
      @(posedge cfg_clk);
      #(period_ns * 0.3);
      rst_n = 0;
      cfg_rst_n = 0;
      repeat (cycles) @(posedge cfg_clk);
      #(period_ns * 0.3);
      rst_n = 1;
      cfg_rst_n = 1;
    endtask

    // CONFIGURATION
    static task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      forever begin
        register_read(STATUS_OFFSET, status);
        if (status[bit_index] == value) begin
          break;
        end
        polls++;
        if (polls >= limit) begin
          bench_log::fail($sformatf("STATUS bit %0d (%s) still %0d after %0d polls, STATUS %h", bit_index, what,
                                    !value, polls, status));
          break;
        end
      end
    endtask

    static task automatic write_range(input logic [35:0] base, input logic [35:0] limit, input logic [35:0] spill);
      register_write(DATA_BASE_LO_OFFSET, base[31:0]);
      register_write(DATA_BASE_HI_OFFSET, {28'd0, base[35:32]});
      register_write(DATA_LIMIT_LO_OFFSET, limit[31:0]);
      register_write(DATA_LIMIT_HI_OFFSET, {28'd0, limit[35:32]});
      register_write(SPILL_BASE_LO_OFFSET, spill[31:0]);
      register_write(SPILL_BASE_HI_OFFSET, {28'd0, spill[35:32]});
    endtask

    // Range and key load together; the bench takes its own copies, as the core does at the key load.
    static task automatic configure(input logic [31:0] new_key, input logic [35:0] base, input logic [35:0] limit,
                             input logic [35:0] spill);
      write_range(base, limit, spill);
      key = new_key;
      data_base = base;
      data_limit = limit;
      spill_base = spill;
      register_write(KEY_OFFSET, new_key);
      wait_open();
    endtask

    static task automatic wait_open();
      wait_status(READY_BIT, 1, 400, "READY");
      wait_status(KEY_BUSY_BIT, 0, 400, "KEY_BUSY");
    endtask

    // TRAFFIC
    static function automatic void queue_write(input logic [35:0] addr, input logic [511:0] line);
      write_request_t request;
      request.addr = addr;
      request.pad = pad_of(addr);
      request.line = line;
      request.wrong_last = 0;
      write_queue.push_back(request);
    endfunction

    static function automatic void queue_write_pad(input logic [35:0] addr, input logic [511:0] line, input logic [31:0] pad);
      write_request_t request;
      request.addr = addr;
      request.pad = pad;
      request.line = line;
      request.wrong_last = 0;
      write_queue.push_back(request);
    endfunction

    static function automatic void queue_read(input logic [35:0] addr);
      read_request_t request;
      request.addr = addr;
      request.pad = pad_of(addr);
      if (lines.exists(addr)) begin
        request.pad = lines[addr].pad;
      end
      read_queue.push_back(request);
    endfunction

    static function automatic void queue_read_pad(input logic [35:0] addr, input logic [31:0] pad);
      read_request_t request;
      request.addr = addr;
      request.pad = pad;
      read_queue.push_back(request);
    endfunction

    static function automatic bit traffic_idle();
      return write_queue.size() == 0 && !write_active && !ee_wr_valid && read_queue.size() == 0 && !ee_rd_valid &&
             response_queue.size() == 0 && dc_expect_queue.size() == 0;
    endfunction

    static task automatic wait_quiet(input int limit);
      int waited;
      waited = 0;
      while (!traffic_idle()) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          bench_log::fail($sformatf("traffic not finished after %0d cycles: %0d writes and %0d reads queued, %0d responses and %0d DC writes outstanding",
                                    limit, write_queue.size() + write_active, read_queue.size() + ee_rd_valid,
                                    response_queue.size(), dc_expect_queue.size()));
          write_queue.delete();
          read_queue.delete();
          break;
        end
      end
      repeat (4) @(posedge clk);
    endtask

    // Idle traffic and no DC activity for a while: installs and write-backs have settled.
    static task automatic wait_settled();
      int still;
      wait_quiet(200000);
      still = 0;
      while (still < 40) begin
        @(posedge clk);
        if (dc_wr_valid || dc_rd_valid || u_dc.busy()) begin
          still = 0;
        end else begin
          still++;
        end
      end
    endtask

    // FLUSH with no traffic; afterwards every line that reached the DC is in DRAM with its tag.
    static task automatic flush_quiet();
      wait_settled();
      register_write(CONTROL_OFFSET, 32'h1);
      repeat (8) @(posedge clk);
      wait_status(FLUSH_BUSY_BIT, 0, 2000, "FLUSH_BUSY");
      wait_settled();
      foreach (lines[addr]) begin
        if (lines[addr].certain && lines[addr].at_dc) begin
          lines[addr].persisted = 1;
        end
      end
      check_spill_image();
    endtask

    static function automatic void check_spill_image();
      int wrong;
      wrong = 0;
      foreach (lines[addr]) begin
        if (lines[addr].certain && lines[addr].at_dc && lines[addr].code == 0 && in_range(addr)) begin
          if (spilled_tag_in_dram(addr) != lines[addr].tag) begin
            wrong++;
            if (wrong <= 8) begin
              bench_log::fail($sformatf("spill image: tag of line %h in spill line %h expected %h got %h", addr,
                                        spill_line_of(addr), lines[addr].tag, spilled_tag_in_dram(addr)));
            end
          end
        end
      end
    endfunction

    // Read back every certain line in the range and check it.
    static task automatic read_back_all();
      foreach (lines[addr]) begin
        if (lines[addr].certain && in_range(addr)) begin
          queue_read(addr);
        end
      end
      wait_quiet(400000);
    endtask

    static task automatic check_counter(input logic [11:0] offset, input longint expected, input string name);
      logic [31:0] data;
      register_read(offset, data);
      if (data != expected[31:0]) begin
        bench_log::fail($sformatf("counter %s expected %0d got %0d", name, expected, data));
      end
    endtask

    static task automatic check_counters();
      check_counter(WRITE_LINES_OFFSET, seen_write_lines, "WRITE_LINES");
      check_counter(READ_LINES_OFFSET, seen_read_lines, "READ_LINES");
      check_counter(INLINE_LINES_OFFSET, seen_inline_lines, "INLINE_LINES");
      check_counter(RAW_LINES_OFFSET, seen_raw_lines, "RAW_LINES");
      check_counter(INTEGRITY_ERRORS_OFFSET, seen_integrity_errors, "INTEGRITY_ERRORS");
      check_counter(REFUSED_READS_OFFSET, seen_refused_reads, "REFUSED_READS");
      check_counter(DROPPED_WRITES_OFFSET, seen_dropped_writes, "DROPPED_WRITES");
      check_counter(FILLS_OFFSET, seen_fills, "FILLS");
      check_counter(WRITEBACKS_OFFSET, seen_writebacks, "WRITEBACKS");
      check_counter(PROTOCOL_ERRORS_OFFSET, seen_protocol_errors, "PROTOCOL_ERRORS");
      if (seen_data_reads != seen_read_lines) begin
        bench_log::fail($sformatf("%0d in-range reads made %0d DC data reads", seen_read_lines, seen_data_reads));
      end
    endtask

    static function automatic void set_channel_stalls(input int percent);
      write_gap_percent = percent;
      beat_gap_percent = percent;
      read_gap_percent = percent;
      response_ready_percent = 100 - percent;
      u_dc.write_ready_percent = 100 - percent;
      u_dc.read_ready_percent = 100 - percent;
      u_dc.response_gap_percent = percent;
    endfunction

    // TEST HELPERS
    static function automatic logic [35:0] line_address(input int group, input int offset);
      return data_base + 36'(group) * 36'd16 + 36'(offset);
    endfunction

    static task automatic wait_cycles(input int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    static task automatic wait_accepted_writes(input longint count, input int limit);
      int waited;
      waited = 0;
      while (accepted_writes < count) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          bench_log::fail($sformatf("write not accepted after %0d cycles", limit));
          break;
        end
      end
    endtask

    static task automatic wait_accepted_reads(input longint count, input int limit);
      int waited;
      waited = 0;
      while (accepted_reads < count) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          bench_log::fail($sformatf("read not accepted after %0d cycles", limit));
          break;
        end
      end
    endtask

    // Reads of lines already written: read k is queued once needed[k] writes have been accepted.
    static task automatic feed_reads(input logic [35:0] addresses[$], input longint needed[$]);
      foreach (addresses[k]) begin
        while (accepted_writes < needed[k]) begin
          @(posedge clk);
        end
        queue_read(addresses[k]);
      end
      feeding = 0;
    endtask

    // Cycles per line from warmup lines after the start until one stream ends, or both with until_both.
    static task automatic measure_rate(input longint warmup, input longint minimum, input bit until_both,
                                       output real cycles_per_line);
      longint start_cycle;
      longint start_lines;
      longint end_cycle;
      longint end_lines;
      longint first_lines;

      // Lines are counted as they finish (a read's last EE beat, a write's last DC beat), and both
      // ends of the window are cycles in which a line finished.
      first_lines = finished_lines;
      while (finished_lines < first_lines + warmup) begin
        @(posedge clk);
      end
      start_cycle = last_finish_cycle;
      start_lines = finished_lines;
      end_cycle = start_cycle;
      end_lines = start_lines;
      while ((write_queue.size() != 0 && (feeding || read_queue.size() != 0)) ||
             (until_both && (write_queue.size() != 0 || feeding || read_queue.size() != 0))) begin
        end_cycle = last_finish_cycle;
        end_lines = finished_lines;
        @(posedge clk);
      end
      bench_log::note($sformatf("window ends with %0d writes and %0d reads still queued", write_queue.size(), read_queue.size()));
      if (end_lines - start_lines < minimum) begin
        bench_log::fail($sformatf("rate measured over %0d lines, fewer than %0d", end_lines - start_lines, minimum));
      end
      cycles_per_line = (end_lines == start_lines) ? 0.0 : real'(end_cycle - start_cycle) / real'(end_lines - start_lines);
      bench_log::note($sformatf("%0d lines in %0d cycles", end_lines - start_lines, end_cycle - start_cycle));
    endtask

    // Writes a line and waits until it is stored and its tag has settled.
    static task automatic write_settled(input logic [35:0] addr, input logic [511:0] line);
      queue_write(addr, line);
      wait_settled();
    endtask

    // One read with nothing else in flight; returns cycles from its first DC data beat to its last EE beat.
    static task automatic timed_read(input logic [35:0] addr, output longint latency);
      first_data_beat_cycle = -1;
      queue_read(addr);
      wait_quiet(2000);
      latency = last_response_cycle - first_data_beat_cycle;
      if (first_data_beat_cycle < 0) begin
        bench_log::fail($sformatf("read of %h saw no DC data beat", addr));
      end
    endtask

    static task automatic bist_run(input bit expect_pass);
      logic [31:0] status;
      register_write(CONTROL_OFFSET, 32'h2);
      wait_status(BIST_BUSY_BIT, 1, 50, "BIST_BUSY");
      wait_status(BIST_BUSY_BIT, 0, 4000, "BIST_BUSY");
      register_read(STATUS_OFFSET, status);
      if (status[9:8] != (expect_pass ? 2'd1 : 2'd2) || status[27:16] != 12'd0) begin
        bench_log::fail($sformatf("BIST: result %0d failing macros %h, expected a pass", status[9:8], status[27:16]));
      end
      wait_open();
    endtask

    // WORKLOAD
    // Two sequential streams of incompressible lines. The cache starts full of dirty spill lines,
    // so every new group of sixteen lines costs one fill and one write-back.
    static task automatic rate_workload(input int fill_group, input int stream_group, output real cycles_per_line);
      longint start;
      logic [35:0] addresses[$];
      longint needed[$];
      for (int group = 0; group < 256; group++) begin
        queue_write(line_address(fill_group + group, group % 16), random_line());
      end
      wait_quiet(20000);

      start = accepted_writes;
      for (int i = 0; i < 1356; i++) begin
        queue_write(line_address(stream_group, i), random_line());
        if (i < 1100) begin
          addresses.push_back(line_address(stream_group, i));
          needed.push_back(start + i + 257);
        end
      end
      feeding = 1;
      fork
        feed_reads(addresses, needed);
      join_none
      wait_accepted_writes(start + 256, 20000);
      measure_rate(100, 1000, 0, cycles_per_line);
      wait_quiet(20000);
    endtask

    // Cycle of the last DC beat that brought the finished lines to count
    static task automatic wait_finished(input longint count, input int limit, output longint cycle);
      int waited;
      waited = 0;
      while (finished_lines < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (finished_lines < count) begin
        bench_log::fail($sformatf("%0d lines finished after %0d cycles, expected %0d", finished_lines, limit, count));
      end
      cycle = last_finish_cycle;
    endtask

    static task automatic test_workload();
      real cycles_per_line;
      longint start;
      longint first_cycle;
      longint last_cycle;
      configure(32'h6b8b_4567, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);

      rate_workload(4096, 8192, cycles_per_line);
      $display("FIGURE cycles_per_line %.3f", cycles_per_line);
      if (seen_integrity_errors != 0) begin
        bench_log::fail($sformatf("%0d reads of the workload failed", seen_integrity_errors));
      end
      flush_quiet();
      check_counters();

      // Writes alone
      // 700 incompressible lines from a spill line boundary, timed at the last DC beat of lines 100 and 650
      start = finished_lines;
      for (int i = 0; i < 700; i++) begin
        queue_write(line_address(12288, i), random_line());
      end
      wait_finished(start + 100, 20000, first_cycle);
      wait_finished(start + 650, 20000, last_cycle);
      cycles_per_line = real'(last_cycle - first_cycle) / 550.0;
      $display("FIGURE write_only_cycles_per_line %.3f", cycles_per_line);
      if (cycles_per_line > WRITE_ONLY_CYCLES_PER_LINE) begin
        bench_log::fail($sformatf("writes alone took %.3f cycles a line, more than %.3f", cycles_per_line,
                                  WRITE_ONLY_CYCLES_PER_LINE));
      end
      wait_quiet(20000);
      flush_quiet();
      check_counters();
    endtask

    // The workload at longer DC latencies, each from a cache refilled with dirty lines of its own
    static task automatic test_rate_sweep();
      int latencies[5];
      real cycles_per_line;
      configure(32'h6b8b_4567, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      latencies = '{60, 80, 100, 110, 120};
      foreach (latencies[k]) begin
        u_dc.latency = latencies[k];
        rate_workload(16384 + 512 * k, 20480 + 128 * k, cycles_per_line);
        $display("FIGURE cycles_per_line_dc%0d %.3f", latencies[k], cycles_per_line);
        if (cycles_per_line > WORKLOAD_CYCLES_PER_LINE) begin
          bench_log::fail($sformatf("workload at DC latency %0d took %.3f cycles a line, more than %.1f", latencies[k],
                                    cycles_per_line, WORKLOAD_CYCLES_PER_LINE));
        end
      end
      if (seen_integrity_errors != 0) begin
        bench_log::fail($sformatf("%0d reads of the sweep failed", seen_integrity_errors));
      end
      u_dc.latency = 40;
      flush_quiet();
      check_counters();
    endtask

    // LATENCY
    static task automatic test_latency();
      longint latency;
      logic [35:0] addr;
      worst_latency = 0;
      configure(32'h3276_49a1, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);

      // Inline, every format
      for (int code = 1; code <= 8; code++) begin
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          addr = line_address(16 + code, 2 * repeat_index);
          write_settled(addr, shaped_line(code));
          timed_read(addr, latency);
          bench_log::note($sformatf("inline read of %h (format %0d): %0d cycles", addr, lines[addr].code, latency));
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
      end

      // Spilled, with the tag in the cache
      for (int i = 0; i < 6; i++) begin
        addr = line_address(40 + i / 2, i);
        write_settled(addr, random_line());
        timed_read(addr, latency);
        bench_log::note($sformatf("spilled read of %h with a cache hit: %0d cycles", addr, latency));
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
      $display("FIGURE read_latency %0d", worst_latency);
      if (worst_latency > READ_TIMELINE_CYCLES) begin
        bench_log::fail($sformatf("uncontended read took %0d cycles, the read timeline %0d", worst_latency,
                                  READ_TIMELINE_CYCLES));
      end

      // Spilled with a miss, for information only
      flush_quiet();
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      addr = line_address(40, 0);
      timed_read(addr, latency);
      bench_log::note($sformatf("spilled read of %h with a cache miss: %0d cycles", addr, latency));

      // Writes among reads that keep the hash engine busy
      // The engine alternates when both paths wait, so a write loses one read slot at most.
      for (int i = 0; i < 32; i++) begin
        write_settled(line_address(60 + i / 16, i % 16), shaped_line(1 + i % 8));
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 32; i++) begin
          queue_read(line_address(60 + i / 16, i % 16));
        end
      end
      wait_cycles(80);
      worst_write_cycles = 0;
      for (int i = 0; i < 6; i++) begin
        queue_write(line_address(62, i), shaped_line(3 + i % 6));
        wait_cycles(10);
      end
      wait_quiet(4000);
      bench_log::note($sformatf("writes among busy reads: %0d cycles from EE beat 0 to last DC beat", worst_write_cycles));
      if (worst_write_cycles > WRITE_TIMELINE_CYCLES + HASH_SLOT_CYCLES) begin
        bench_log::fail($sformatf("write among busy reads took %0d cycles, more than its timeline and one read slot (%0d)",
                                  worst_write_cycles, WRITE_TIMELINE_CYCLES + HASH_SLOT_CYCLES));
      end

      // Responses held back by the EE
      // Three verified reads fit the read buffers, and once released they leave at one line every three cycles.
      // Bursts of three, with one burst of two, put every tracker entry behind the head at a pop.
      for (int round = 0; round < 23; round++) begin
        response_ready_percent = 0;
        for (int i = 0; i < ((round == 11) ? 2 : 3); i++) begin
          queue_read(line_address(60 + round % 2, (3 * round + i) % 16));
        end
        wait_cycles(200);
        response_starts.delete();
        timing_responses = 1;
        response_ready_percent = 100;
        wait_quiet(2000);
        timing_responses = 0;
        for (int i = 1; i < response_starts.size(); i++) begin
          if (response_starts[i] - response_starts[i - 1] != 3) begin
            bench_log::fail($sformatf("held-back responses started %0d cycles apart in cycle %0d, expected 3",
                                      response_starts[i] - response_starts[i - 1], response_starts[i]));
          end
        end
      end
    endtask

    // CACHE
    static task automatic test_cache();
      real cycles_per_line;
      longint start;
      logic [35:0] addresses[$];
      longint needed[$];
      int group;
      longint writebacks_before;
      configure(32'h1190_cde7, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);

      // Misses, then hits in the same spill lines
      for (int g = 0; g < 8; g++) begin
        queue_write(line_address(g, 3), random_line());
      end
      for (int g = 0; g < 8; g++) begin
        queue_write(line_address(g, 4), random_line());
        queue_write(line_address(g, 9), shaped_line(6));
        queue_write(line_address(g, 12), random_line());
      end
      wait_settled();
      if (seen_fills != 8) begin
        bench_log::fail($sformatf("8 spill lines missed, %0d fills seen", seen_fills));
      end
      read_back_all();

      // Six spill lines in one set: at least two dirty victims must reach the DC
      writebacks_before = seen_writebacks;
      for (int way = 0; way < 6; way++) begin
        group = 64 * (way + 1) + 5;
        queue_write(line_address(group, 0), random_line());
        queue_write(line_address(group, 1), random_line());
        queue_write(line_address(group, 6), random_line());
        queue_write(line_address(group, 15), random_line());
        wait_settled();
      end
      if (seen_writebacks - writebacks_before < 2) begin
        bench_log::fail($sformatf("six spill lines in one set gave %0d write-backs, expected at least 2",
                                  seen_writebacks - writebacks_before));
      end
      for (int way = 0; way < 6; way++) begin
        group = 64 * (way + 1) + 5;
        if (u_dc.written(spill_line_of(line_address(group, 0)))) begin
          foreach (lines[addr]) begin
            if (addr[35:4] == line_address(group, 0) >> 4 && lines[addr].code == 0 &&
                spilled_tag_in_dram(addr) != lines[addr].tag) begin
              bench_log::fail($sformatf("written-back spill line %h holds %h for line %h, expected %h",
                                        spill_line_of(addr), spilled_tag_in_dram(addr), addr, lines[addr].tag));
            end
          end
        end
      end
      read_back_all();

      // Refill the evicted lines, replace their tags, and evict again
      for (int way = 0; way < 6; way++) begin
        group = 64 * (way + 1) + 5;
        queue_write(line_address(group, 1), random_line());
        queue_write(line_address(group, 7), random_line());
      end
      wait_settled();
      read_back_all();
      flush_quiet();
      read_back_all();
      check_counters();

      // Every access in a new spill line: each write misses and evicts a dirty line, each read misses
      for (int i = 0; i < 300; i++) begin
        queue_write(line_address(1024 + i, i % 16), random_line());
      end
      wait_quiet(40000);
      start = accepted_writes;
      for (int i = 300; i < 900; i++) begin
        queue_write(line_address(1024 + i, i % 16), random_line());
      end
      for (int i = 0; i < 600; i++) begin
        addresses.push_back(line_address(1024 + i, i % 16));
        needed.push_back((i < 300) ? start : start + i - 299);
      end
      feeding = 1;
      fork
        feed_reads(addresses, needed);
      join_none
      measure_rate(100, 1000, 1, cycles_per_line);
      $display("FIGURE all_miss_cycles_per_line %.3f", cycles_per_line);
      wait_quiet(40000);
      if (seen_integrity_errors != 0) begin
        bench_log::fail($sformatf("%0d reads of the cache run failed", seen_integrity_errors));
      end
      flush_quiet();
      check_counters();

      // A read and a look-ahead install that miss one spill line
      // The raw write ahead of them waits on its own fill, so the install behind it is looked up ahead. The read
      // probes around that lookup, one cycle later in each round, and the two must share one fill.
      for (int round = 0; round < 24; round++) begin
        queue_write(line_address(3000 + 2 * round, 5), shaped_line(3));
      end
      wait_settled();
      for (int round = 0; round < 24; round++) begin
        queue_write(line_address(3001 + 2 * round, 0), random_line());
        queue_write(line_address(3000 + 2 * round, 1), random_line());
        wait_cycles(round);
        queue_read(line_address(3000 + 2 * round, 5));
        wait_settled();
      end
      flush_quiet();
      read_back_all();
      check_counters();

      test_install_replacement();

      // Install counts
      // Every write of an empty cache misses a spill line in a set of its own, so its first lookup counts a miss
      // whether it is made ahead of the head or at the head. At a DC latency of 5 cycles most fills return before
      // their install reaches the head.
      flush_quiet();
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      u_dc.latency = 5;
      for (int i = 0; i < 26; i++) begin
        queue_write(line_address(3200 + i, i % 16), random_line());
      end
      wait_settled();
      check_counter(FILLS_OFFSET, 26, "FILLS after 26 installs in spill lines of their own");
      check_counter(CACHE_MISSES_OFFSET, 26, "CACHE_MISSES after 26 installs in spill lines of their own");
      check_counter(CACHE_HITS_OFFSET, 0, "CACHE_HITS after 26 installs in spill lines of their own");
      u_dc.latency = 40;
      flush_quiet();
      check_counters();
    endtask

    // INSTALL REPLACEMENT
    // Four read misses take every fill slot, so the install of raw write A waits for a slot while write B of the same
    // line replaces it. The first two fills return after 60 cycles and the rest after 150, so no read is hashed while
    // the first slots free up and B reaches the head. Write C of that line comes one cycle later in each round, and in
    // a second round of each delay an install of another line is queued between B and C. A core reset before each
    // round clears the cache and the counters.
    static task automatic replace_round(input int round, input int delay, input bit other_line, output longint lookups);
      logic [31:0] hits;
      logic [31:0] misses;
      int group;
      group = REPLACE_FIRST_GROUP + 8 * round;
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      u_dc.latency = 60;
      for (int i = 0; i < 4; i++) begin
        queue_read(line_address(group + i, 2));
      end
      fork
        begin
          repeat (2) @(posedge clk iff (dc_rd_valid && dc_rd_ready_pin));
          #(period_ns * 0.3);
          u_dc.latency = 150;
        end
      join_none
      queue_write(line_address(group + 5, 0), random_line());
      queue_write(line_address(group + 5, 0), random_line());
      if (other_line) begin
        queue_write(line_address(group + 6, 0), random_line());
      end
      wait_cycles(delay);
      queue_write(line_address(group + 5, 0), random_line());
      wait_settled();
      register_read(CACHE_HITS_OFFSET, hits);
      register_read(CACHE_MISSES_OFFSET, misses);
      lookups = longint'(hits) + longint'(misses);
    endtask

    // Whether B's install is applied or dropped depends on C's timing alone. Another line's install adds exactly its
    // own lookup, and the sweep must see both outcomes.
    static task automatic test_install_replacement();
      longint alone;
      longint beside;
      int dropped;
      int applied;
      dropped = 0;
      applied = 0;
      for (int step = 0; step < REPLACE_DELAYS; step++) begin
        replace_round(2 * step, REPLACE_FIRST_DELAY + step, 0, alone);
        replace_round(2 * step + 1, REPLACE_FIRST_DELAY + step, 1, beside);
        if (beside != alone + 1) begin
          bench_log::fail($sformatf("C after %0d cycles: %0d lookups alone, %0d with another line's install queued",
                                    REPLACE_FIRST_DELAY + step, alone, beside));
        end
        if (alone == REPLACE_LOOKUPS_DROPPED && applied == 0) begin
          dropped++;
        end else if (alone == REPLACE_LOOKUPS_DROPPED + 1) begin
          applied++;
        end else begin
          bench_log::fail($sformatf("C after %0d cycles: %0d lookups, expected %0d, or %0d once B has been applied",
                                    REPLACE_FIRST_DELAY + step, alone, REPLACE_LOOKUPS_DROPPED,
                                    REPLACE_LOOKUPS_DROPPED + 1));
        end
      end
      if (dropped == 0 || applied == 0) begin
        bench_log::fail($sformatf("the sweep saw %0d rounds with B dropped and %0d with B applied, expected both",
                                  dropped, applied));
      end
      bench_log::note($sformatf("install replacement: B dropped with C after up to %0d cycles",
                                REPLACE_FIRST_DELAY + dropped - 1));
      u_dc.latency = 40;
      flush_quiet();
      read_back_all();
    endtask

    // HAZARDS
    // Write and read presented in the same cycle; the read is ordered first.
    static task automatic same_cycle_pair(input logic [35:0] addr, input logic [511:0] line);
      write_hold = 1;
      read_hold = 1;
      queue_read(addr);
      queue_write(addr, line);
      @(posedge clk);
      #(period_ns * 0.2);
      write_hold = 0;
      read_hold = 0;
      wait_quiet(4000);
    endtask

    // The read is presented as soon as the write's first beat is accepted.
    static task automatic write_then_read(input logic [35:0] write_addr, input logic [511:0] line, input logic [35:0] read_addr);
      longint count;
      count = accepted_writes + write_queue.size() + (write_active && !write_second_beat) + 1;
      queue_write(write_addr, line);
      wait_accepted_writes(count, 4000);
      queue_read(read_addr);
    endtask

    static task automatic read_then_write(input logic [35:0] read_addr, input logic [35:0] write_addr, input logic [511:0] line);
      longint count;
      count = accepted_reads + read_queue.size() + ee_rd_valid + 1;
      queue_read(read_addr);
      wait_accepted_reads(count, 4000);
      queue_write(write_addr, line);
    endtask

    static task automatic test_hazards();
      logic [35:0] addr;
      logic [35:0] partner;
      configure(32'h7545_e146, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);

      // dc_rd_ready low across a read and then a write of one line: cached raw, inline, and a tag to fill
      for (int kind = 0; kind < 3; kind++) begin
        addr = line_address(100 + kind, 2);
        write_settled(addr, (kind == 1) ? shaped_line(3) : random_line());
        if (kind == 2) begin
          flush_quiet();
          core_reset(CORE_RESET_CYCLES);
          wait_open();
        end
        u_dc.read_hold = 1;
        read_then_write(addr, addr, (kind == 1) ? random_line() : shaped_line(7));
        wait_cycles(120);
        u_dc.read_hold = 0;
        wait_quiet(4000);
        queue_read(addr);
        wait_quiet(4000);
      end

      // The same with a write to the other line of the tag word
      addr = line_address(104, 4);
      write_settled(addr, random_line());
      write_settled(addr + 1, random_line());
      u_dc.read_hold = 1;
      read_then_write(addr, addr + 1, random_line());
      read_then_write(addr + 1, addr, random_line());
      wait_cycles(120);
      u_dc.read_hold = 0;
      wait_quiet(4000);
      queue_read(addr);
      queue_read(addr + 1);
      wait_quiet(4000);

      // Back-to-back raw writes that miss one spill line, both orders of each word
      for (int pair = 0; pair < 8; pair++) begin
        if (pair % 2 == 0) begin
          queue_write(line_address(110, 2 * pair), random_line());
          queue_write(line_address(110, 2 * pair + 1), random_line());
        end else begin
          queue_write(line_address(110, 2 * pair + 1), random_line());
          queue_write(line_address(110, 2 * pair), random_line());
        end
      end
      wait_settled();
      for (int i = 0; i < 16; i++) begin
        queue_read(line_address(110, i));
      end
      wait_quiet(4000);

      // The same with reads of the word partner in between
      for (int pair = 0; pair < 8; pair++) begin
        queue_write(line_address(111, 2 * pair), random_line());
        queue_read(line_address(110, 2 * pair + 1));
        queue_write(line_address(111, 2 * pair + 1), random_line());
      end
      wait_settled();
      for (int i = 0; i < 16; i++) begin
        queue_read(line_address(111, i));
      end
      wait_quiet(4000);

      // Read and write of one line in the same cycle, for each pair of raw and inline
      for (int kind = 0; kind < 4; kind++) begin
        addr = line_address(120 + kind, 5);
        write_settled(addr, (kind / 2 == 0) ? random_line() : shaped_line(4));
        same_cycle_pair(addr, (kind % 2 == 0) ? random_line() : shaped_line(8));
        queue_read(addr);
        wait_quiet(4000);
      end

      // Same line and same word, back to back with no wait
      for (int kind = 0; kind < 16; kind++) begin
        addr = line_address(130 + kind / 4, 2 * (kind % 4));
        partner = addr + 1;
        write_settled(addr, random_line());
        write_settled(partner, shaped_line(6));
        write_then_read(addr, (kind % 2 == 0) ? random_line() : shaped_line(5), addr);
        write_then_read(addr, (kind % 3 == 0) ? random_line() : shaped_line(1), partner);
        read_then_write(addr, addr, random_line());
        read_then_write(addr, partner, (kind % 2 == 0) ? random_line() : shaped_line(2));
        queue_write(addr, random_line());
        queue_write(addr, shaped_line(3));
        queue_write(addr, random_line());
        queue_read(addr);
        queue_write(partner, random_line());
        queue_read(partner);
        wait_quiet(4000);
        queue_read(addr);
        queue_read(partner);
        wait_quiet(4000);
      end

      // Same set, different spill lines, alternating
      for (int i = 0; i < 40; i++) begin
        queue_write(line_address(64 * (i % 6) + 33, i % 16), random_line());
        queue_read(line_address(64 * ((i + 3) % 6) + 33, (i + 5) % 16));
      end
      wait_quiet(8000);

      run_model_scenarios();
      run_ahead_scenarios();

      flush_quiet();
      read_back_all();
      check_counters();

      // Sign-off's list of runs is full, so the fill order steps are repeated here from an empty cache
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      fill_order_steps();
    endtask

    // STALLS
    static task automatic test_stalls();
      int groups[6];
      int offsets[8];
      int group;
      int offset;
      groups = '{5, 69, 133, 197, 261, 6};
      offsets = '{0, 1, 2, 3, 8, 9, 14, 15};
      configure(32'h2ae8_944a, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      set_channel_stalls(30);
      u_dc.latency = 10;
      u_dc.latency_spread = 50;

      for (int g = 0; g < 6; g++) begin
        for (int o = 0; o < 8; o++) begin
          queue_write(line_address(groups[g], offsets[o]), mixed_line());
        end
      end
      wait_quiet(20000);

      fork
        begin
          for (int i = 0; i < 1600; i++) begin
            group = groups[random_below(6)];
            offset = offsets[random_below(8)];
            if (chance(50)) begin
              queue_write(line_address(group, offset), mixed_line());
            end else begin
              queue_read(line_address(group, offset));
            end
            if (random_below(8) == 0) begin
              wait_cycles(random_below(12));
            end
          end
        end
        // FLUSH and a rewrite of the same key under traffic
        begin
          for (int i = 0; i < 4; i++) begin
            wait_cycles(1200 + random_below(1200));
            axi_phase = i % 2;
            register_write((i == 2) ? KEY_OFFSET : CONTROL_OFFSET, (i == 2) ? key : 32'h1);
          end
          axi_phase = 0;
        end
      join
      wait_quiet(100000);
      set_channel_stalls(0);
      u_dc.latency_spread = 0;
      u_dc.latency = 40;
      flush_quiet();
      read_back_all();
      check_counters();
    endtask

    // ORDERING SCENARIOS
    static task automatic run_model_scenarios();
      logic [35:0] addr;

      // Scattered raw writes among reads that miss: the install queue fills while fills wait behind data reads
      for (int i = 0; i < 160; i++) begin
        queue_write(line_address(3000 + 5 * i, i % 16), random_line());
        if (i >= 40) begin
          queue_read(line_address(3000 + 5 * (i - 40), (i - 40) % 16));
        end
      end
      wait_quiet(40000);

      // FLUSH right behind a raw write whose tag still waits for its fill, then a core reset
      addr = line_address(3900, 7);
      queue_write(addr, random_line());
      wait_accepted_writes(accepted_writes + 1, 4000);
      register_write(CONTROL_OFFSET, 32'h1);
      wait_cycles(8);
      wait_status(FLUSH_BUSY_BIT, 0, 2000, "FLUSH_BUSY");
      if (!lines[addr].at_dc) begin
        bench_log::fail($sformatf("FLUSH finished before the write of %h reached the DC", addr));
      end
      lines[addr].persisted = 1;
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      queue_read(addr);
      wait_quiet(4000);

      // Install queue full while data reads sit ahead of an install's fill, dc_rd_ready pulsed
      u_dc.read_ready_percent = 25;
      queue_write(line_address(4002, 0), random_line());
      queue_read(line_address(4000, 0));
      queue_read(line_address(4000, 1));
      queue_write(line_address(4000, 0), random_line());
      queue_write(line_address(4000, 0), random_line());
      for (int i = 0; i < 24; i++) begin
        queue_write(line_address(4100 + 64 * (i % 3) + i, 1), random_line());
        queue_read(line_address(4000 + 2 * (i % 2), i % 4));
      end
      wait_quiet(40000);
      u_dc.read_ready_percent = 100;

      // A fill of a spill line waits for its write-back: dc_wr_ready low from the eviction
      addr = line_address(4200, 2);
      write_settled(addr, random_line());
      u_dc.write_hold = 1;
      for (int way = 1; way <= 5; way++) begin
        queue_read(line_address(4200 + 64 * way, 9));
      end
      wait_cycles(200);
      queue_read(addr);
      wait_cycles(200);
      u_dc.write_hold = 0;
      wait_quiet(4000);
      queue_read(addr);
      wait_quiet(4000);

      // Both lines of one spill word, raw and back to back, missing their spill line
      queue_write(line_address(4300, 0), random_line());
      queue_write(line_address(4300, 1), random_line());
      wait_settled();
      queue_read(line_address(4300, 0));
      queue_read(line_address(4300, 1));
      wait_quiet(4000);
    endtask

    // LOOK-AHEAD AND DC_WR TURNS
    // Lines 0 and 1 share a spill word in S0, line 2 lies in S1 and line 3 in S2, all in one set. Three more spill
    // lines of the set (inline lines read back) take the other ways, so the set is full and S0 is its oldest way.
    static function automatic logic [35:0] set_line(input int group, input int spill, input int offset);
      return line_address(group + 64 * spill, offset);
    endfunction

    static function automatic void start_trace();
      traced_reads.delete();
      traced_responses.delete();
      traced_writes.delete();
      traced_read_offers.delete();
      traced_write_starts.delete();
      read_offer_open = 0;
      traced_write_second_beat = 0;
      tracing = 1;
    endfunction

    // Cycle of the index-th traced event of a line, or -1
    static function automatic longint traced_cycle(input port_event_t events[$], input logic [35:0] addr, input int index);
      int seen;
      seen = 0;
      foreach (events[i]) begin
        if (events[i].addr == addr) begin
          if (seen == index) begin
            return events[i].cycle;
          end
          seen++;
        end
      end
      return -1;
    endfunction

    static function automatic int traced_count(input port_event_t events[$], input logic [35:0] addr);
      int count;
      count = 0;
      foreach (events[i]) begin
        if (events[i].addr == addr) begin
          count++;
        end
      end
      return count;
    endfunction

    static task automatic wait_fill_request(input logic [35:0] spill, input int limit, input string what);
      int waited;
      waited = 0;
      while (traced_cycle(traced_reads, spill, 0) < 0) begin
        @(posedge clk);
        waited++;
        if (waited == limit) begin
          bench_log::fail($sformatf("%s: no fill of spill line %h after %0d cycles", what, spill, limit));
          break;
        end
      end
    endtask

    // Inline lines in spill lines first to last - 1 of the set, then an empty cache
    static task automatic prepare_set(input int group, input int first = 3, input int last = 6, input int offset = 4);
      for (int spill = first; spill < last; spill++) begin
        queue_write(set_line(group, spill, offset), shaped_line(6));
      end
      flush_quiet();
      core_reset(CORE_RESET_CYCLES);
      wait_open();
    endtask

    static task automatic fill_other_ways(input int group);
      for (int spill = 3; spill < 6; spill++) begin
        queue_read(set_line(group, spill, 4));
      end
      wait_settled();
    endtask

    // W(0) leaves S0 dirty. R(2)'s fill of S1 evicts it while dc_wr_ready is low. W(3) then waits on the fill of S2
    // at the head of the install queue, and W(1) behind it looks up S0 ahead and must hold its fill until the
    // write-back is accepted. The DC answers 200 cycles late from here, so a fill of S0 requested before the head's
    // fill returns can only be the look-ahead's.
    static task automatic ahead_after_writeback(input int group);
      logic [35:0] spill0;
      logic [35:0] spill2;
      longint writeback;
      longint ahead_fill;
      longint head_return;
      int waited;
      spill0 = spill_line_of(set_line(group, 0, 0));
      spill2 = spill_line_of(set_line(group, 2, 3));
      prepare_set(group);
      write_settled(set_line(group, 0, 0), random_line());
      fill_other_ways(group);

      start_trace();
      u_dc.write_hold = 1;
      queue_read(set_line(group, 1, 2));
      waited = 0;
      while (!(dc_wr_valid && dc_wr_addr == spill0) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 1000) begin
        bench_log::fail($sformatf("look-ahead step: S1's fill did not evict S0 (no write-back of %h offered)", spill0));
      end
      u_dc.latency = 200;
      queue_write(set_line(group, 2, 3), random_line());
      queue_write(set_line(group, 0, 1), random_line());
      wait_fill_request(spill2, 1000, "look-ahead step");

      // Held until the look-ahead fill has returned, or for 100 cycles if it waits as it must
      waited = 0;
      while (traced_cycle(traced_reads, spill0, 0) < 0 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (traced_cycle(traced_reads, spill0, 0) >= 0) begin
        bench_log::fail($sformatf("look-ahead step: fill of S0 requested while its write-back waits on dc_wr"));
        waited = 0;
        while (traced_cycle(traced_responses, spill0, 0) < 0 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(20);
      end
      u_dc.write_hold = 0;
      u_dc.latency = 40;
      wait_settled();
      tracing = 0;

      writeback = traced_cycle(traced_writes, spill0, 0);
      ahead_fill = traced_cycle(traced_reads, spill0, 0);
      head_return = traced_cycle(traced_responses, spill2, 0);
      if (writeback < 0 || ahead_fill < 0) begin
        bench_log::fail($sformatf("look-ahead step: write-back of S0 in cycle %0d, its fill in cycle %0d", writeback,
                                  ahead_fill));
      end else if (ahead_fill <= writeback) begin
        bench_log::fail($sformatf("look-ahead step: fill of S0 requested in cycle %0d, its write-back accepted in %0d",
                                  ahead_fill, writeback));
      end else if (head_return < 0 || ahead_fill >= head_return) begin
        bench_log::fail($sformatf("look-ahead step: fill of S0 requested in cycle %0d, after the head's fill returned in %0d, so it was not looked ahead",
                                  ahead_fill, head_return));
      end
      bench_log::note($sformatf("look-ahead step: write-back of S0 in cycle %0d, its fill in %0d, head's fill back in %0d",
                                writeback, ahead_fill, head_return));
      for (int offset = 0; offset < 2; offset++) begin
        queue_read(set_line(group, 0, offset));
      end
      queue_read(set_line(group, 1, 2));
      queue_read(set_line(group, 2, 3));
      wait_quiet(4000);
    endtask

    // W(0) waits on dc_wr while its install fills S0. Reads of the other ways leave S0 the oldest, and R(2)'s fill of
    // S1 evicts it. A second data line joins W(0) before dc_wr_ready rises, and the write-back must leave no later than
    // the second line. The second line is a repeated word, which is always stored inline, so it brings no fill of its
    // own that could evict S0 instead. The DC then takes W(0)'s first beat alone and stalls its second for ten cycles,
    // because the idle cycle after a data line would otherwise let the write-back in whatever the turn.
    static task automatic writeback_turn(input int group);
      logic [35:0] spill0;
      logic [35:0] spill1;
      logic [35:0] second;
      int waited;
      int position;
      longint beats;
      spill0 = spill_line_of(set_line(group, 0, 0));
      spill1 = spill_line_of(set_line(group, 1, 2));
      second = set_line(group, 6, 9);
      prepare_set(group);

      start_trace();
      u_dc.write_hold = 1;
      queue_write(set_line(group, 0, 0), random_line());
      wait_fill_request(spill0, 1000, "dc_wr turn step");
      wait_cycles(80);
      for (int spill = 3; spill < 6; spill++) begin
        queue_read(set_line(group, spill, 4));
      end
      wait_cycles(150);
      queue_read(set_line(group, 1, 2));
      waited = 0;
      while (traced_cycle(traced_responses, spill1, 0) < 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      queue_write(second, shaped_line(2));
      wait_cycles(60);
      beats = u_dc.write_beats;
      #(period_ns * 0.2);
      u_dc.write_hold = 0;
      @(posedge clk);
      #(period_ns * 0.2);
      u_dc.write_hold = 1;
      wait_cycles(10);
      if (u_dc.write_beats != beats + 1) begin
        bench_log::fail($sformatf("dc_wr turn step: %0d beats taken in the single ready cycle, expected 1",
                                  u_dc.write_beats - beats));
      end
      u_dc.write_hold = 0;
      wait_settled();
      tracing = 0;

      position = -1;
      foreach (traced_writes[i]) begin
        if (traced_writes[i].addr == spill0 && position < 0) begin
          position = i;
        end
      end
      if (traced_writes.size() < 3 || position < 0) begin
        bench_log::fail($sformatf("dc_wr turn step: %0d lines on dc_wr, write-back of S0 at position %0d",
                                  traced_writes.size(), position + 1));
      end else begin
        if (position > 1) begin
          bench_log::fail($sformatf("dc_wr turn step: write-back of S0 left as line %0d on dc_wr, after two data lines",
                                    position + 1));
        end
        for (int i = 0; i < 3; i++) begin
          if (traced_writes[i].addr != spill0 && traced_writes[i].addr != set_line(group, 0, 0) &&
              traced_writes[i].addr != second) begin
            bench_log::fail($sformatf("dc_wr turn step: line %0d on dc_wr is %h, not one of the three that waited",
                                      i + 1, traced_writes[i].addr));
          end
        end
      end
      bench_log::note($sformatf("dc_wr turn step: write-back of S0 left as line %0d of %0d", position + 1,
                                traced_writes.size()));
      queue_read(set_line(group, 0, 0));
      queue_read(second);
      wait_quiet(4000);
    endtask

    // Every way of the set holds a spill line with a raw write queued behind a head that misses the set. The head's
    // fill returns 200 cycles late, after every install behind it is queued, and must evict one of their lines.
    static task automatic head_pins_alone(input int group);
      logic [35:0] head_spill;
      longint queued;
      longint head_return;
      longint first_refill;
      int refills;
      head_spill = spill_line_of(set_line(group, 4, 0));
      prepare_set(group, 0, 4, 2);
      for (int spill = 0; spill < 4; spill++) begin
        queue_read(set_line(group, spill, 2));
      end
      wait_settled();

      start_trace();
      u_dc.latency = 200;
      queue_write(set_line(group, 4, 0), random_line());
      for (int spill = 0; spill < 4; spill++) begin
        queue_write(set_line(group, spill, 5), random_line());
      end
      wait_fill_request(head_spill, 1000, "head pin step");
      u_dc.latency = 40;
      wait_accepted_writes(accepted_writes + write_queue.size() + (write_active && !write_second_beat), 2000);
      queued = bench_log::cycle;
      wait_settled();
      tracing = 0;

      // The queue must drain before FLUSH can start
      flush_quiet();
      head_return = traced_cycle(traced_responses, head_spill, 0);
      refills = 0;
      for (int spill = 0; spill < 4; spill++) begin
        refills += traced_count(traced_reads, spill_line_of(set_line(group, spill, 5)));
        first_refill = traced_cycle(traced_reads, spill_line_of(set_line(group, spill, 5)), 0);
        if (first_refill >= 0 && first_refill < head_return) begin
          bench_log::fail($sformatf("head pin step: S%0d fetched in cycle %0d, before the head's fill returned, so it was not in the set",
                                    spill, first_refill));
        end
      end
      if (head_return < 0 || head_return < queued + 20) begin
        bench_log::fail($sformatf("head pin step: head's fill returned in cycle %0d, the last install behind it accepted in %0d",
                                  head_return, queued));
      end
      if (refills == 0) begin
        bench_log::fail("head pin step: the head's fill evicted none of the spill lines queued behind it");
      end
      bench_log::note($sformatf("head pin step: installs queued by cycle %0d, head's fill back in %0d, %0d refills",
                                queued, head_return, refills));
      queue_read(set_line(group, 4, 0));
      for (int spill = 0; spill < 4; spill++) begin
        queue_read(set_line(group, spill, 2));
        queue_read(set_line(group, spill, 5));
      end
      wait_quiet(4000);
    endtask

    static task automatic run_ahead_scenarios();
      ahead_after_writeback(5000);
      writeback_turn(5400);
      head_pins_alone(5800);
    endtask

    // FILL ORDER ON DC_RD
    // Reads of eight cached spill lines keep dc_rd busy while 20 raw writes start in a spill line that is not cached.
    // The writes' fill must not wait behind data reads offered after them. With a ready period above 1, dc_rd_ready
    // is 1 in one cycle of each period only. The step needs an empty cache.
    static task automatic fill_order_step(input int latency, input int ready_period);
      string label;
      logic [35:0] fill_spill;
      logic [35:0] addr;
      longint first_taken;
      longint fill_cycle;
      longint offered;
      longint late_offer;
      longint late_request;
      longint latest_ahead;
      int taken;
      int late_reads;
      int unmatched;
      bit matched[];
      label = (ready_period == 1) ? $sformatf("dc%0d", latency) : "stalled";
      u_dc.latency = latency;

      // Eight spill lines in the cache
      for (int i = 0; i < 128; i++) begin
        queue_write(line_address(FILL_ORDER_READ_GROUP, i), random_line());
      end
      wait_settled();

      // Reads of the 128 lines in turn, each offered in the cycle after the one before is taken
      start_trace();
      streaming = 1;
      fork
        begin
          int next;
          int phase;
          next = 0;
          phase = 0;
          while (streaming) begin
            while (read_queue.size() < 4) begin
              queue_read(line_address(FILL_ORDER_READ_GROUP, next));
              next = (next + 1) % 128;
            end
            u_dc.read_hold = phase != 0;
            phase = (phase + 1) % ready_period;
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(300);

      // Raw writes from the start of a spill line in sets of their own
      for (int i = 0; i < 20; i++) begin
        queue_write(line_address(FILL_ORDER_WRITE_GROUP, i), random_line());
      end
      wait_cycles(FILL_ORDER_WATCH_CYCLES);
      tracing = 0;
      streaming = 0;
      u_dc.read_hold = 0;

      fill_spill = spill_line_of(line_address(FILL_ORDER_WRITE_GROUP, 0));
      fill_cycle = traced_cycle(traced_reads, fill_spill, 0);
      taken = traced_write_starts.size();
      if (taken == 0) begin
        bench_log::fail($sformatf("fill order %s, ee_wr: none of the 20 writes taken in the %0d-cycle watch", label,
                                  FILL_ORDER_WATCH_CYCLES));
      end else begin
        first_taken = traced_write_starts[0].cycle;
        bench_log::note($sformatf("fill order %s: first write taken in cycle %0d, fill of %h %s", label, first_taken,
                                  fill_spill, (fill_cycle < 0) ? "not requested" :
                                  $sformatf("requested in cycle %0d", fill_cycle)));

        // Writes taken
        if (taken < 20) begin
          bench_log::fail($sformatf("fill order %s, ee_wr: %0d of the 20 writes taken in the %0d-cycle watch, the last in cycle %0d",
                                    label, taken, FILL_ORDER_WATCH_CYCLES, traced_write_starts[taken - 1].cycle));
        end else begin
          $display("FIGURE fill_order_write_cycles_%s %0d", label, traced_write_starts[19].cycle - first_taken);
          if (traced_write_starts[19].cycle - first_taken > FILL_ORDER_WRITE_CYCLES) begin
            bench_log::fail($sformatf("fill order %s, ee_wr: 20th write taken %0d cycles after the first, more than %0d",
                                      label, traced_write_starts[19].cycle - first_taken, FILL_ORDER_WRITE_CYCLES));
          end
        end

        // The writes' fill
        if (fill_cycle < 0) begin
          bench_log::fail($sformatf("fill order %s, dc_rd: no fill of spill line %h in the %0d-cycle watch", label,
                                    fill_spill, FILL_ORDER_WATCH_CYCLES));
        end else begin
          $display("FIGURE fill_order_fill_cycles_%s %0d", label, fill_cycle - first_taken);
        end

        // Data reads ahead of the fill, each matched to the oldest unmatched offer of its line
        matched = new[traced_read_offers.size()];
        late_reads = 0;
        unmatched = 0;
        latest_ahead = -1;
        for (int i = 0; i < traced_reads.size() && (fill_cycle < 0 || traced_reads[i].cycle < fill_cycle); i++) begin
          addr = traced_reads[i].addr;
          if (in_range(addr)) begin
            offered = -1;
            for (int j = 0; j < traced_read_offers.size() && offered < 0; j++) begin
              if (!matched[j] && traced_read_offers[j].addr == addr) begin
                matched[j] = 1;
                offered = traced_read_offers[j].cycle;
              end
            end
            if (offered > latest_ahead) begin
              latest_ahead = offered;
            end
            if (offered < 0) begin
              unmatched++;
            end else if (offered > first_taken + FILL_ORDER_CYCLES) begin
              late_reads++;
              if (late_reads == 1) begin
                late_offer = offered;
                late_request = traced_reads[i].cycle;
              end
            end
          end
        end
        bench_log::note($sformatf("fill order %s: last data read ahead of the fill offered %0d cycles after the first write",
                                  label, latest_ahead - first_taken));
        $display("FIGURE fill_order_late_reads_%s %0d", label, late_reads);
        if (unmatched != 0) begin
          bench_log::fail($sformatf("fill order %s, dc_rd: %0d data reads match no EE read taken while traced", label,
                                    unmatched));
        end
        if (late_reads != 0) begin
          bench_log::fail($sformatf("fill order %s, dc_rd: %0d data reads offered more than %0d cycles after the first write went ahead of the fill of spill line %h, the first offered in cycle %0d and requested in cycle %0d",
                                    label, late_reads, FILL_ORDER_CYCLES, fill_spill, late_offer, late_request));
        end
      end

      wait_quiet(20000);
      u_dc.latency = 40;
      flush_quiet();
      check_counters();
    endtask

    // The stalled step backs data reads up in the request queue while the DC has room for every outstanding read,
    // so a fill that waits behind later reads shows there even with deep response queues.
    static task automatic fill_order_steps();
      fill_order_step(100, 1);
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      fill_order_step(40, FILL_ORDER_READY_PERIOD);
    endtask

    static task automatic test_fill_order();
      configure(32'h3c6e_f372, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      fill_order_steps();
    endtask

    // RESETS
    // Asserted between edges with no wait, so the trigger cycle sets the offset.
    static task automatic reset_now(input int kind);
      #(period_ns * 0.3);
      if (kind != 1) begin
        rst_n = 0;
      end
      if (kind != 0) begin
        cfg_rst_n = 0;
      end
      if (kind == 0) begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end else begin
        repeat (CONFIG_RESET_CYCLES) @(posedge cfg_clk);
      end
      #(period_ns * 0.3);
    endtask

    static task automatic release_resets();
      rst_n = 1;
      cfg_rst_n = 1;
    endtask

    static task automatic wait_trigger(input int trigger);
      int waited;
      waited = 0;
      forever begin
        @(posedge clk);
        waited++;
        if (trigger == 0 && ee_wr_valid && !ee_wr_last) break;
        if (trigger == 1 && dc_wr_valid && !dc_wr_last) break;
        if (trigger == 2 && dc_rsp_valid && !dc_rsp_last) break;
        if (trigger == 3 && s_axi_awvalid) break;
        if (trigger >= 4 && ee_rsp_valid && !ee_rsp_last) break;
        if (waited == 4000) begin
          bench_log::fail($sformatf("reset trigger %0d never seen", trigger));
          break;
        end
      end
    endtask

    // Both resets, the second asserted gap cycles after the first. Led by rst_n, the core reset is held until the
    // configuration reset has been low for four clk cycles. Led by cfg_rst_n, each is held for its minimum length,
    // so rst_n ends before, with or after cfg_rst_n.
    static task automatic overlap_resets(input bit config_first, input int gap);
      int core_fall;
      int core_rise;
      int config_fall;
      int config_rise;
      int last;
      core_fall = config_first ? gap : 0;
      core_rise = gap + CORE_RESET_CYCLES;
      config_fall = config_first ? 0 : gap;
      config_rise = config_fall + 2 * CONFIG_RESET_CYCLES;
      last = (core_rise > config_rise) ? core_rise : config_rise;
      #(period_ns * 0.3);
      for (int step = 0; step <= last; step++) begin
        if (step == core_fall) rst_n = 0;
        if (step == config_fall) cfg_rst_n = 0;
        if (step == core_rise) rst_n = 1;
        if (step == config_rise) cfg_rst_n = 1;
        if (step < last) begin
          @(posedge clk);
          #(period_ns * 0.3);
        end
      end
    endtask

    static function automatic bit reset_case(input int kind, input int trigger);
      if (kind <= 2 && trigger <= 3) return 1;
      if ((kind == 0 || kind == 2) && trigger >= 4) return 1;
      return kind >= 3 && trigger <= 1;
    endfunction

    static task automatic check_no_command();
      logic [31:0] status;
      register_read(STATUS_OFFSET, status);
      if (status[BIST_BUSY_BIT] || status[9:8] != 2'd0) begin
        bench_log::fail($sformatf("a reset started a BIST that nobody issued (STATUS %h)", status));
      end
    endtask

    // KEY LOAD ACROSS A CONFIGURATION RESET
    // A KEY write waits for the read tracker or for a write in flight, and cfg_rst_n is pulsed while it waits. The
    // core keeps the range copies of the last load, so every fill and write-back that follows must use them.
    static function automatic void check_traced_regions(input string step);
      foreach (traced_reads[i]) begin
        if (!in_range(traced_reads[i].addr) && !in_spill_region(traced_reads[i].addr)) begin
          bench_log::fail($sformatf("%s: dc_rd of %h in cycle %0d, outside the data range and the spill region", step,
                                    traced_reads[i].addr, traced_reads[i].cycle));
        end
      end
      foreach (traced_writes[i]) begin
        if (!in_range(traced_writes[i].addr) && !in_spill_region(traced_writes[i].addr)) begin
          bench_log::fail($sformatf("%s: dc_wr of %h in cycle %0d, outside the data range and the spill region", step,
                                    traced_writes[i].addr, traced_writes[i].cycle));
        end
      end
    endfunction

    static task automatic key_load_with_reads_held();
      logic [35:0] written[$];
      logic [35:0] spill_lines[$];
      logic [31:0] status;
      longint reads_before;
      bit expected;
      configure(key, UNALIGNED_DATA_BASE, UNALIGNED_DATA_LIMIT, UNALIGNED_SPILL_BASE);

      // Dirty spill lines, one line each
      for (int i = 0; i < 24; i++) begin
        written.push_back(line_address(i, i % 16));
        spill_lines.push_back(spill_line_of(written[i]));
        queue_write(written[i], random_line());
      end
      wait_settled();

      // Three responses held, so the key load waits for the tracker
      reads_before = accepted_reads;
      response_ready_percent = 0;
      for (int i = 0; i < 3; i++) begin
        queue_read(written[i]);
      end
      wait_accepted_reads(reads_before + 3, 2000);
      wait_cycles(100);
      start_trace();
      register_write(KEY_OFFSET, key);
      register_read(STATUS_OFFSET, status);
      if (!status[KEY_BUSY_BIT]) begin
        bench_log::fail($sformatf("key load with reads held: KEY_BUSY not set behind three held responses (STATUS %h)",
                                  status));
      end
      config_reset(CONFIG_RESET_CYCLES);
      response_ready_percent = 100;
      wait_quiet(4000);

      // Every write-back of the FLUSH goes to the spill line of a dirty line
      flush_quiet();
      tracing = 0;
      check_traced_regions("key load with reads held");
      foreach (traced_writes[i]) begin
        if (!in_range(traced_writes[i].addr)) begin
          expected = 0;
          foreach (spill_lines[j]) begin
            expected |= traced_writes[i].addr == spill_lines[j];
          end
          if (!expected) begin
            bench_log::fail($sformatf("key load with reads held: write-back to %h, the spill line of no dirty line",
                                      traced_writes[i].addr));
          end
        end
      end
      foreach (spill_lines[j]) begin
        if (traced_count(traced_writes, spill_lines[j]) == 0) begin
          bench_log::fail($sformatf("key load with reads held: spill line %h of line %h not written back by the FLUSH",
                                    spill_lines[j], written[j]));
        end
      end

      configure(key, UNALIGNED_DATA_BASE, UNALIGNED_DATA_LIMIT, UNALIGNED_SPILL_BASE);
      foreach (written[i]) begin
        queue_read(written[i]);
      end
      wait_quiet(4000);
    endtask

    // Beat 1 of a raw write is held across the KEY write and the configuration reset, and its install follows
    static task automatic key_load_with_write_held();
      logic [35:0] addr;
      logic [31:0] status;
      longint writes_before;
      addr = line_address(100, 7);
      start_trace();
      writes_before = accepted_writes;
      beat_gap_percent = 100;
      queue_write(addr, random_line());
      wait_accepted_writes(writes_before + 1, 2000);
      wait_cycles(10);
      register_write(KEY_OFFSET, key);
      register_read(STATUS_OFFSET, status);
      if (!status[KEY_BUSY_BIT]) begin
        bench_log::fail($sformatf("key load with a write held: KEY_BUSY not set behind the held beat (STATUS %h)",
                                  status));
      end
      config_reset(CONFIG_RESET_CYCLES);
      beat_gap_percent = 0;
      wait_settled();
      tracing = 0;
      check_traced_regions("key load with a write held");
      if (traced_count(traced_reads, spill_line_of(addr)) == 0) begin
        bench_log::fail($sformatf("key load with a write held: no fill of spill line %h for the raw write to %h",
                                  spill_line_of(addr), addr));
      end

      configure(key, UNALIGNED_DATA_BASE, UNALIGNED_DATA_LIMIT, UNALIGNED_SPILL_BASE);
      queue_read(addr);
      wait_quiet(4000);
      flush_quiet();
      read_back_all();
    endtask

    static task automatic test_resets();
      string kind_names[5];
      string trigger_names[6];
      logic [35:0] stable[$];
      logic [35:0] fresh[$];
      logic [35:0] addr;
      longint writes_before;
      longint reads_before;
      logic [31:0] status;
      int iteration;
      string case_name;
      kind_names = '{"rst_n", "cfg_rst_n", "both resets", "rst_n then cfg_rst_n", "cfg_rst_n then rst_n"};
      trigger_names = '{"EE write beats", "DC write beats", "DC response beats", "AXI command",
                        "EE response beats with ee_rsp_ready low", "EE response beats with ee_rsp_ready high"};
      data_base = DEFAULT_DATA_BASE;
      data_limit = DEFAULT_DATA_LIMIT;
      spill_base = DEFAULT_SPILL_BASE;
      key = 32'h4e6a_fb66;

      // No line is taken before the first key
      writes_before = accepted_writes;
      reads_before = accepted_reads;
      queue_write(line_address(0, 0), random_line());
      queue_read(line_address(0, 1));
      wait_cycles(200);
      if (accepted_writes != writes_before || accepted_reads != reads_before) begin
        bench_log::fail("a line was accepted before any key was written");
      end
      register_read(STATUS_OFFSET, status);
      if (status[KEY_VALID_BIT] || status[READY_BIT]) begin
        bench_log::fail($sformatf("STATUS %h before any key: KEY_VALID and READY must be 0", status));
      end
      configure(key, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      wait_quiet(4000);

      // Lines in DRAM with their tags, which every reset must leave readable
      for (int i = 0; i < 64; i++) begin
        addr = line_address(200 + i / 16, i % 16);
        queue_write(addr, (i % 3 == 0) ? shaped_line(3 + i % 6) : random_line());
        stable.push_back(addr);
      end
      flush_quiet();
      neighbour_sync = 1;

      // Each reset from each cycle of a transfer. The two overlapping kinds start at the trigger and take the
      // offset as the cycles between the two assertions.
      iteration = 0;
      for (int kind = 0; kind < 5; kind++) begin
        for (int trigger = 0; trigger < 6; trigger++) begin
          if (!reset_case(kind, trigger)) continue;
          for (int offset = 0; offset < ((trigger == 3 || kind >= 3) ? 6 : 4); offset++) begin
            iteration++;
            case_name = $sformatf("after %s in %s, offset %0d", kind_names[kind], trigger_names[trigger], offset);

            // Traffic in flight
            response_ready_percent = (trigger == 4) ? 0 : 100;
            for (int i = 0; i < 6; i++) begin
              queue_write(line_address(400 + iteration, i), (i % 2 == 0) ? random_line() : shaped_line(6));
              queue_read(stable[(iteration * 7 + i) % 64]);
            end
            if (trigger == 3) begin
              fork
                register_write(KEY_OFFSET, key);
              join_none
            end
            wait_trigger(trigger);
            if (kind <= 2) begin
              repeat (offset) @(posedge clk);
              reset_now(kind);
            end else begin
              overlap_resets(kind == 4, offset);
            end
            response_ready_percent = 100;
            check_beat_counts(case_name);

            // An access waits at each port as the reset ends
            fresh.delete();
            addr = line_address(1000 + iteration, 3);
            queue_write(addr, random_line());
            fresh.push_back(addr);
            queue_read(stable[iteration % 64]);
            writes_before = accepted_writes;
            release_resets();
            wait (!axi_busy);

            if (kind != 0) begin
              // No line before the key is written again
              write_range(data_base, data_limit, spill_base);
              if (accepted_writes != writes_before) begin
                bench_log::fail($sformatf("a line was accepted after %s before the key was written", kind_names[kind]));
              end
              register_read(STATUS_OFFSET, status);
              if (status[KEY_VALID_BIT]) begin
                bench_log::fail($sformatf("KEY_VALID still set after a configuration reset (STATUS %h)", status));
              end
              register_write(KEY_OFFSET, key);
            end
            wait_open();
            check_no_command();

            // Tags written after the reset verify
            for (int i = 0; i < 4; i++) begin
              addr = line_address(1000 + iteration, 8 + i);
              queue_write(addr, (i % 2 == 0) ? random_line() : shaped_line(4));
              fresh.push_back(addr);
            end
            wait_quiet(20000);
            foreach (fresh[i]) begin
              queue_read(fresh[i]);
            end
            for (int i = 0; i < 4; i++) begin
              queue_read(stable[(iteration * 5 + i) % 64]);
            end

            // Lines in flight at the reset: those whose last DC beat was taken, up to edge 3, read back exactly
            for (int i = 0; i < 6; i++) begin
              queue_read(line_address(400 + iteration, i));
            end
            wait_quiet(20000);
            if (bench_log::errors != 0 && iteration < 40) begin
              bench_log::note(case_name);
            end
          end
        end
      end

      // With the neighbours' own two-flop reset, every channel must have moved beats at edges 2 and 3
      for (int channel = 0; channel < 6; channel++) begin
        bench_log::note($sformatf("%s beats at edges 1, 2 and 3 of a core reset: %0d, %0d, %0d", channel_name(channel),
                                  reset_beats[channel][0], reset_beats[channel][1], reset_beats[channel][2]));
        if (reset_beats[channel][1] == 0 || reset_beats[channel][2] == 0) begin
          bench_log::fail($sformatf("%s: no beat at edge 2 or at edge 3 of any core reset", channel_name(channel)));
        end
      end

      // An AXI write during a long core reset, and STATUS.CORE_RESET
      fork
        begin
          @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 0;
          repeat (40) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1;
        end
        begin
          wait_cycles(12);
          register_read(STATUS_OFFSET, status);
          if (!status[CORE_RESET_BIT]) begin
            bench_log::fail($sformatf("STATUS.CORE_RESET not set during a core reset (STATUS %h)", status));
          end
          register_write(SPILL_BASE_LO_OFFSET, spill_base[31:0]);
        end
      join
      wait_open();
      register_read(STATUS_OFFSET, status);
      if (status[CORE_RESET_BIT]) begin
        bench_log::fail($sformatf("STATUS.CORE_RESET still set after the core reset (STATUS %h)", status));
      end
      foreach (stable[i]) begin
        queue_read(stable[i]);
      end
      wait_quiet(20000);
      check_counters();

      // A waiting key load against a configuration reset, from an empty cache and a new range
      flush_quiet();
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      key_load_with_reads_held();
      key_load_with_write_held();
      check_counters();
    endtask

    // REGISTERS
    static task automatic expect_slverr(input logic [11:0] addr);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(addr, data, response);
      if (response != 2'b10 || data != 32'd0) begin
        bench_log::fail($sformatf("s_axi: read of unmapped %h answered %0d with %h, expected SLVERR and 0", addr, response, data));
      end
      axi_write(addr, 32'hffff_ffff, 4'hf, response);
      if (response != 2'b10) begin
        bench_log::fail($sformatf("s_axi: write to unmapped %h answered %0d, expected SLVERR", addr, response));
      end
    endtask

    static task automatic check_range_register(input logic [11:0] addr, input logic [31:0] mask);
      logic [31:0] expected;
      logic [31:0] value;
      logic [1:0] response;
      register_write(addr, 32'hffff_ffff);
      expect_register(addr, mask, "all ones");
      register_write(addr, 32'h0);
      expect_register(addr, 32'h0, "all zeros");
      expected = 32'h0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        value = 32'h5a5a_5a5a ^ (32'h0101_0101 << byte_index);
        axi_write(addr, value, 4'(1 << byte_index), response);
        if (response != 2'b00) begin
          bench_log::fail($sformatf("s_axi: strobed write to %h answered %0d", addr, response));
        end
        expected[8 * byte_index +: 8] = value[8 * byte_index +: 8];
        expect_register(addr, expected & mask, $sformatf("after a write with strobe %b", 4'(1 << byte_index)));
      end
      axi_write(addr, 32'hffff_ffff, 4'h0, response);
      expect_register(addr, expected & mask, "after a write with no strobe");
      register_write(addr, 32'h0);
    endtask

    static task automatic cache_step(input int hits, input int misses, inout logic [31:0] hits_before, inout logic [31:0] misses_before);
      logic [31:0] hits_now;
      logic [31:0] misses_now;
      wait_settled();
      register_read(CACHE_HITS_OFFSET, hits_now);
      register_read(CACHE_MISSES_OFFSET, misses_now);
      if (hits_now - hits_before != hits || misses_now - misses_before != misses) begin
        bench_log::fail($sformatf("CACHE_HITS rose by %0d and CACHE_MISSES by %0d, expected %0d and %0d",
                                  hits_now - hits_before, misses_now - misses_before, hits, misses));
      end
      hits_before = hits_now;
      misses_before = misses_now;
    endtask

    static task automatic test_registers();
      logic [31:0] data;
      logic [31:0] hits;
      logic [31:0] misses;
      logic [35:0] addr;
      longint writebacks_before;
      logic [11:0] unmapped[6];
      write_request_t request;
      unmapped = '{12'h028, 12'h03C, 12'h070, 12'h0FC, 12'h800, 12'hFFC};

      // Reset values, in both phases of clk
      for (int phase = 0; phase < 2; phase++) begin
        axi_phase = phase;
        expect_register(ID_OFFSET, ID_VALUE, "ID");
        expect_register(CONTROL_OFFSET, 32'h0, "CONTROL");
        expect_register(STATUS_OFFSET, 32'h0, "STATUS before any key");
        expect_register(KEY_OFFSET, 32'h0, "KEY");
        for (int offset = 12'h010; offset <= 12'h024; offset += 4) begin
          expect_register(12'(offset), 32'h0, "range register after reset");
        end
        for (int offset = 12'h040; offset <= 12'h06C; offset += 4) begin
          expect_register(12'(offset), 32'h0, "counter after reset");
        end
      end

      // Range registers, strobes, read-only and unmapped addresses
      for (int phase = 0; phase < 2; phase++) begin
        axi_phase = phase;
        check_range_register(DATA_BASE_LO_OFFSET, 32'hffff_fff0);
        check_range_register(DATA_BASE_HI_OFFSET, 32'h0000_000f);
        check_range_register(DATA_LIMIT_LO_OFFSET, 32'hffff_fff0);
        check_range_register(DATA_LIMIT_HI_OFFSET, 32'h0000_000f);
        check_range_register(SPILL_BASE_LO_OFFSET, 32'hffff_fff0);
        check_range_register(SPILL_BASE_HI_OFFSET, 32'h0000_000f);
        register_write(ID_OFFSET, 32'h0);
        expect_register(ID_OFFSET, ID_VALUE, "ID after a write");
        register_write(WRITE_LINES_OFFSET, 32'h1234);
        expect_register(WRITE_LINES_OFFSET, 32'h0, "WRITE_LINES after a write");
        register_write(STATUS_OFFSET, 32'hffff_ffff);
        expect_register(STATUS_OFFSET, 32'h0, "STATUS after a write");
        foreach (unmapped[i]) begin
          expect_slverr(unmapped[i]);
        end
      end
      axi_phase = 0;

      // Key load; a high DATA_BASE moves every spill line below the one of A[35:4]
      configure(32'h0cd3_3c1a, 36'h3_2100_0000, 36'h3_2140_0000, 36'h0_0010_0000);
      expect_register(STATUS_OFFSET, 32'h3, "STATUS with the key loaded and the channels open");
      for (int i = 0; i < 24; i++) begin
        queue_write(line_address(i / 8, 2 * i), (i % 3 == 0) ? shaped_line(2 + i % 7) : random_line());
      end
      wait_quiet(8000);
      for (int i = 0; i < 24; i++) begin
        queue_read(line_address(i / 8, 2 * i));
      end
      wait_quiet(8000);
      check_counters();

      // Accesses outside the protected range
      queue_read(data_base - 1);
      queue_read(data_limit);
      queue_read(spill_base);
      queue_read(spill_line_of(line_address(1, 0)));
      queue_read(36'hf_ffff_ffff);
      queue_write(data_base - 16, random_line());
      queue_write(data_limit + 5, random_line());
      queue_write(spill_line_of(line_address(0, 0)), random_line());
      queue_write(spill_line_of(line_address(2, 0)), random_line());
      wait_quiet(8000);
      flush_quiet();
      read_back_all();
      check_counters();

      // Cache counters over single accesses
      register_read(CACHE_HITS_OFFSET, hits);
      register_read(CACHE_MISSES_OFFSET, misses);
      queue_write(line_address(40, 0), random_line());
      cache_step(0, 1, hits, misses);
      queue_write(line_address(40, 1), random_line());
      cache_step(1, 0, hits, misses);
      queue_read(line_address(40, 0));
      cache_step(1, 0, hits, misses);
      queue_write(line_address(41, 6), shaped_line(1));
      cache_step(0, 0, hits, misses);
      queue_read(line_address(41, 6));
      cache_step(0, 1, hits, misses);
      queue_read(line_address(41, 6));
      cache_step(1, 0, hits, misses);

      // FLUSH in each clk phase writes back exactly the dirty spill lines
      for (int phase = 0; phase < 2; phase++) begin
        flush_quiet();
        writebacks_before = seen_writebacks;
        for (int g = 0; g < 3; g++) begin
          queue_write(line_address(50 + 4 * phase + g, g), random_line());
          queue_write(line_address(50 + 4 * phase + g, g + 4), random_line());
        end
        wait_settled();
        axi_phase = phase;
        flush_quiet();
        if (seen_writebacks - writebacks_before != 3) begin
          bench_log::fail($sformatf("FLUSH with three dirty spill lines gave %0d write-backs", seen_writebacks - writebacks_before));
        end
        flush_quiet();
        if (seen_writebacks - writebacks_before != 3) begin
          bench_log::fail("a second FLUSH wrote back clean spill lines");
        end
      end
      check_counters();

      // Key change in each phase: old lines fail with their pads, new lines with the new pads verify
      for (int phase = 0; phase < 2; phase++) begin
        axi_phase = phase;
        configure(32'h7fdc_c233 ^ phase, data_base, data_limit, spill_base);
        axi_phase = 0;
        for (int i = 0; i < 8; i++) begin
          queue_read(line_address(i / 8, 2 * i));
        end
        wait_quiet(8000);
        pad_salt = pad_salt + 1;
        for (int i = 0; i < 8; i++) begin
          addr = line_address(60 + phase, i);
          queue_write(addr, (i % 2 == 0) ? random_line() : shaped_line(5));
        end
        wait_quiet(8000);
        for (int i = 0; i < 8; i++) begin
          queue_read(line_address(60 + phase, i));
        end
        wait_quiet(8000);
      end

      // Back-to-back integrity failures are each counted
      for (int i = 0; i < 8; i++) begin
        addr = line_address(60 + i % 2, i);
        queue_read_pad(addr, lines[addr].pad ^ 32'h0000_0100);
      end
      wait_quiet(8000);
      check_counters();
      // An empty range refuses every access
      configure(key, data_base, data_base, spill_base);
      queue_read(line_address(60, 0));
      queue_write(line_address(60, 1), random_line());
      wait_quiet(4000);
      configure(key, 36'h3_2100_0000, 36'h3_2140_0000, 36'h0_0010_0000);
      check_counters();

      // Commands that meet run one at a time
      flush_quiet();
      queue_write(line_address(62, 0), random_line());
      wait_settled();
      writebacks_before = seen_writebacks;
      register_write(CONTROL_OFFSET, 32'h1);
      register_write(KEY_OFFSET, key);
      register_write(CONTROL_OFFSET, 32'h1);
      wait_cycles(8);
      wait_status(FLUSH_BUSY_BIT, 0, 2000, "FLUSH_BUSY");
      wait_open();
      wait_settled();
      if (seen_writebacks - writebacks_before != 1) begin
        bench_log::fail($sformatf("FLUSH, KEY and FLUSH back to back with one dirty spill line gave %0d write-backs",
                                  seen_writebacks - writebacks_before));
      end
      queue_read(line_address(62, 0));
      wait_quiet(4000);

      // A line whose beats carry the wrong last flags is stored as usual and counted twice
      request.addr = line_address(70, 3);
      request.pad = pad_of(request.addr);
      request.line = random_line();
      request.wrong_last = 1;
      write_queue.push_back(request);
      wait_settled();
      seen_protocol_errors = seen_protocol_errors + 2;
      queue_read(request.addr);
      wait_quiet(4000);
      check_counters();
      expect_register(STATUS_OFFSET, 32'h3, "STATUS at the end");
    endtask

    // BIST
    static task automatic test_bist();
      logic [31:0] status;
      logic [35:0] addr;
      longint writebacks_before;
      configure(32'h19495_cff, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      for (int i = 0; i < 64; i++) begin
        queue_write(line_address(i % 8, i / 8), (i % 4 == 0) ? shaped_line(3 + i % 6) : random_line());
      end
      wait_settled();

      // From idle: the dirty tags are flushed first, so every line still verifies after the tag clear
      bist_run(1);
      read_back_all();

      // Under traffic
      for (int i = 0; i < 240; i++) begin
        queue_write(line_address(16 + i / 12, i % 12), (i % 5 == 0) ? shaped_line(6) : random_line());
        queue_read(line_address(i % 8, (i / 8) % 8));
      end
      wait_cycles(300);
      bist_run(1);
      wait_quiet(40000);
      read_back_all();
      flush_quiet();

      // A core reset during the test ends it with no result
      register_write(CONTROL_OFFSET, 32'h2);
      wait_status(BIST_BUSY_BIT, 1, 50, "BIST_BUSY");
      wait_cycles(400);
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      register_read(STATUS_OFFSET, status);
      if (status[BIST_BUSY_BIT] || status[9:8] != 2'd0) begin
        bench_log::fail($sformatf("STATUS %h after a reset during BIST: expected no result and not busy", status));
      end
      for (int i = 0; i < 16; i++) begin
        addr = line_address(48 + i / 4, i);
        queue_write(addr, (i % 2 == 0) ? random_line() : shaped_line(7));
      end
      wait_settled();
      read_back_all();

      // Both CONTROL bits at once: a flush, then the test
      for (int i = 0; i < 8; i++) begin
        queue_write(line_address(56 + i, i), random_line());
      end
      wait_settled();
      writebacks_before = seen_writebacks;
      register_write(CONTROL_OFFSET, 32'h3);
      wait_status(BIST_BUSY_BIT, 1, 50, "BIST_BUSY");
      wait_status(BIST_BUSY_BIT, 0, 4000, "BIST_BUSY");
      wait_open();
      expect_register(STATUS_OFFSET, 32'h0000_0103, "STATUS after FLUSH and BIST from one CONTROL write");
      if (seen_writebacks - writebacks_before < 8) begin
        bench_log::fail($sformatf("FLUSH and BIST together wrote back %0d of 8 dirty spill lines", seen_writebacks - writebacks_before));
      end
      read_back_all();

      // And a clean run afterwards
      bist_run(1);
      read_back_all();
      flush_quiet();
      check_counters();
    endtask

    // ERRORS
    static task automatic test_errors();
      logic [35:0] raw[$];
      logic [35:0] packed_lines[$];
      logic [35:0] addr;
      int bit_index;
      configure(32'h5d88_8a08, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);

      for (int i = 0; i < 12; i++) begin
        addr = line_address(70 + i / 4, 2 * i);
        queue_write(addr, random_line());
        raw.push_back(addr);
      end
      for (int i = 0; i < 24; i++) begin
        addr = line_address(80 + i / 8, i);
        queue_write(addr, shaped_line(1 + i % 8));
        packed_lines.push_back(addr);
      end
      flush_quiet();
      read_back_all();

      // Data: a raw line, a payload bit of each inline line, and a padding bit above the payload
      u_dc.flip_bit(raw[0], 100);
      lines[raw[0]].altered = 1;
      u_dc.flip_bit(raw[1], 511);
      lines[raw[1]].altered = 1;
      for (int i = 0; i < 8; i++) begin
        addr = packed_lines[i];
        if (payload_bits(lines[addr].code) > 0) begin
          u_dc.flip_bit(addr, random_below(payload_bits(lines[addr].code)));
          lines[addr].altered = 1;
        end
      end
      for (int i = 8; i < 12; i++) begin
        addr = packed_lines[i];
        bit_index = payload_bits(lines[addr].code) + random_below(480 - payload_bits(lines[addr].code));
        u_dc.flip_bit(addr, bit_index);
        lines[addr].altered = 1;
      end

      // Inline tags
      for (int i = 12; i < 16; i++) begin
        u_dc.flip_bit(packed_lines[i], 480 + random_below(32));
        lines[packed_lines[i]].altered = 1;
      end

      // Format codes: another compressed format, raw, compressed for a raw line, and every reserved code
      u_dc.set_meta(packed_lines[16], (lines[packed_lines[16]].code == 7) ? 4'd6 : 4'd7);
      lines[packed_lines[16]].altered = 1;
      u_dc.set_meta(packed_lines[17], 4'd0);
      lines[packed_lines[17]].altered = 1;
      u_dc.set_meta(raw[2], 4'd3);
      lines[raw[2]].altered = 1;
      for (int code = 9; code <= 15; code++) begin
        addr = (code % 2 == 0) ? raw[code - 6] : packed_lines[18 + (code - 9) / 2];
        u_dc.set_meta(addr, 4'(code));
        lines[addr].altered = 1;
      end

      // Failing reads back to back
      foreach (raw[i]) begin
        queue_read(raw[i]);
      end
      foreach (packed_lines[i]) begin
        queue_read(packed_lines[i]);
      end
      wait_quiet(8000);
      check_counters();

      // A spilled tag corrupted in DRAM, fetched after a core reset emptied the cache
      addr = raw[11];
      u_dc.flip_bit(spill_line_of(addr), 64 * addr[3:1] + 32 * addr[0] + 9);
      lines[addr].tag = lines[addr].tag ^ 32'h200;
      core_reset(CORE_RESET_CYCLES);
      wait_open();
      queue_read(addr);
      queue_read(raw[10]);
      wait_quiet(8000);

      // Lines never written: in an untouched spill line and in one that holds other tags
      queue_read(line_address(500, 3));
      queue_read(line_address(500, 4));
      queue_read(line_address(70, 1));
      queue_read(line_address(80, 9));
      wait_quiet(8000);

      // A wrong pad
      queue_read_pad(packed_lines[20], lines[packed_lines[20]].pad ^ 32'h8000_0000);
      queue_read_pad(raw[9], lines[raw[9]].pad ^ 32'h1);
      wait_quiet(8000);

      // Refused reads whose pad is the tag left in every read buffer
      // Four passing reads of one inline line fill the four buffers, so only the range can make the error.
      addr = line_address(90, 0);
      write_settled(addr, shaped_line(2));
      for (int i = 0; i < 4; i++) begin
        queue_read(addr);
      end
      queue_read_pad(data_limit + 36'd3, lines[addr].tag);
      queue_read_pad(data_base - 36'd1, lines[addr].tag);
      wait_quiet(8000);

      // Rewritten lines verify again
      foreach (raw[i]) begin
        queue_write(raw[i], random_line());
      end
      foreach (packed_lines[i]) begin
        queue_write(packed_lines[i], shaped_line(1 + i % 8));
      end
      wait_settled();
      read_back_all();
      flush_quiet();
      check_counters();
    endtask

    // FORMATS
    static function automatic logic [511:0] boundary_line(input int code, input int variant);
      return line_shapes::boundary_line(code, variant, random64());
    endfunction

    static task automatic check_known_formats();
      logic [479:0] payload;
      logic [511:0] line;
      int code;
      code = compress(line_shapes::tie_line(), payload);
      if (code != 7) begin
        bench_log::fail($sformatf("bench reference: the 7/8 tie line compresses to %0d", code));
      end
      line = '0;
      code = compress(line, payload);
      if (code != 1) begin
        bench_log::fail($sformatf("bench reference: the zero line compresses to %0d", code));
      end
      line = {8{64'h0123_4567_89ab_cdef}};
      code = compress(line, payload);
      if (code != 2 || payload[63:0] != 64'h0123_4567_89ab_cdef) begin
        bench_log::fail($sformatf("bench reference: a repeated word compresses to %0d", code));
      end
      for (int i = 0; i < 16; i++) begin
        line[32*i +: 32] = 32'h1000 + i;
      end
      code = compress(line, payload);
      if (code != 6 || payload[31:0] != 32'h1000 || payload[47:32] != 16'hffff || payload[55:48] != 8'd0 ||
          payload[63:56] != 8'd1 || payload[175:168] != 8'd15) begin
        bench_log::fail($sformatf("bench reference: words 0x1000 + i compress to %0d with payload %h", code, payload[175:0]));
      end
      if (gf_multiply(32'h8000_0000, 32'h2) != 32'h8d || gf_multiply(32'h1234_5678, 32'h1) != 32'h1234_5678) begin
        bench_log::fail("bench reference: GF(2^32) multiply disagrees with x^32 = x^7 + x^3 + x^2 + 1");
      end
      line = '0;
      line[31:0] = 32'h1;
      if (line_hash(line, 32'h2) != 32'h0001_0000 || line_hash(line, 32'h1) != 32'h1) begin
        bench_log::fail("bench reference: the hash of word 0 is not word 0 times k^16");
      end
    endtask

    static task automatic load_key(input logic [31:0] new_key);
      wait_settled();
      key = new_key;
      register_write(KEY_OFFSET, new_key);
      wait_open();
    endtask

    static task automatic run_format_vectors();
      int file;
      logic [31:0] vector_key;
      logic [31:0] vector_pad;
      logic [511:0] vector_line;
      int vector_code;
      logic [511:0] vector_stored;
      logic [31:0] vector_tag;
      logic [511:0] dram;
      logic [35:0] addr;
      file = $fopen("tests/cases/format_vectors.hex", "r");
      if (file == 0) begin
        bench_log::fail("tests/cases/format_vectors.hex is missing");
        return;
      end
      $fclose(file);
      file = $fopen("tests/cases/hash_vectors.hex", "r");
      if (file == 0) begin
        bench_log::fail("tests/cases/hash_vectors.hex is missing");
        return;
      end
      $fclose(file);
      format_vectors[FORMAT_VECTORS - 1] = '1;
      hash_vectors[HASH_VECTORS - 1] = '1;
      $readmemh("tests/cases/format_vectors.hex", format_vectors);
      $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
      if (format_vectors[FORMAT_VECTORS - 1] == '1 || hash_vectors[HASH_VECTORS - 1] == '1) begin
        bench_log::fail("fewer vectors than tests/cases/README.rst gives");
      end

      // The bench reference against the model's hash
      for (int i = 0; i < HASH_VECTORS; i++) begin
        if (line_hash(hash_vectors[i][543:32], hash_vectors[i][575:544]) != hash_vectors[i][31:0]) begin
          bench_log::fail($sformatf("hash vector %0d: the bench reference gives %h, the model %h", i,
                                    line_hash(hash_vectors[i][543:32], hash_vectors[i][575:544]), hash_vectors[i][31:0]));
        end
      end

      for (int i = 0; i < FORMAT_VECTORS; i++) begin
        vector_key = format_vectors[i][1123:1092];
        vector_pad = format_vectors[i][1091:1060];
        vector_line = format_vectors[i][1059:548];
        vector_code = int'(format_vectors[i][547:544]);
        vector_stored = format_vectors[i][543:32];
        vector_tag = format_vectors[i][31:0];

        // The bench reference against the model's formats
        if (stored_line(vector_line, vector_key, vector_pad, dram) != vector_code || dram != vector_stored ||
            line_tag(vector_line, vector_key, vector_pad) != vector_tag) begin
          bench_log::fail($sformatf("format vector %0d: the bench reference gives format %0d, the model %0d", i,
                                    stored_line(vector_line, vector_key, vector_pad, dram), vector_code));
        end

        // The block against both: the stored line, then a read of it
        if (vector_key != key) begin
          load_key(vector_key);
        end
        addr = line_address(700 + i / 16, i % 16);
        queue_write_pad(addr, vector_line, vector_pad);
        wait_quiet(4000);
        if (u_dc.peek_meta(addr) != 4'(vector_code) || u_dc.peek_line(addr) != vector_stored) begin
          bench_log::fail($sformatf("format vector %0d: the DC holds format %0d, expected %0d", i, u_dc.peek_meta(addr),
                                    vector_code));
        end
        queue_read_pad(addr, vector_pad);
        wait_quiet(4000);
      end
    endtask

    static task automatic test_formats();
      logic [35:0] addr;
      int index;
      configure(32'h2443_0f59, DEFAULT_DATA_BASE, DEFAULT_DATA_LIMIT, DEFAULT_SPILL_BASE);
      check_known_formats();
      run_format_vectors();

      // Boundaries of each base-delta format, every shaped format and the tie
      index = 0;
      for (int code = 3; code <= 8; code++) begin
        for (int variant = 0; variant < 3; variant++) begin
          for (int copy = 0; copy < 2; copy++) begin
            queue_write(line_address(600 + index / 16, index % 16), boundary_line(code, variant));
            index++;
          end
        end
      end
      for (int code = 0; code <= 8; code++) begin
        for (int copy = 0; copy < 4; copy++) begin
          queue_write(line_address(600 + index / 16, index % 16), shaped_line(code));
          index++;
        end
      end
      queue_write(line_address(600 + index / 16, index % 16), line_shapes::tie_line());
      wait_settled();
      read_back_all();
      flush_quiet();
      check_counters();
    endtask

  endclass

  // RUN
  initial begin
    longint watchdog_cycles;
    rst_n = 0;
    cfg_rst_n = 0;
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    test_mode = $test$plusargs("mode=capture");
    test_se = 0;
    test_si = '0;

    // The pins otherwise follow the bench only from the first clock change, and a random start would then cut
    // a cycle off the first resets
    drive_pins();

    neighbour_sync = 0;
    neighbour_reset_stages = '0;
    key = '0;
    data_base = '0;
    data_limit = '0;
    spill_base = '0;
    pad_salt = 32'h0bad_5eed;
    line_version = 0;
    write_hold = 0;
    read_hold = 0;
    write_gap_percent = 0;
    beat_gap_percent = 0;
    read_gap_percent = 0;
    response_ready_percent = 100;
    checking = 0;
    feeding = 0;
    streaming = 0;
    monitor_write_second_beat = 0;
    response_second_beat = 0;
    dc_write_second_beat = 0;
    dc_read_second_beat = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    config_reset_edges = 0;
    core_reset_cfg_edges = 0;
    accepted_lines = 0;
    finished_lines = 0;
    last_finish_cycle = 0;
    accepted_reads = 0;
    accepted_writes = 0;
    first_data_beat_cycle = -1;
    last_response_cycle = 0;
    timing_responses = 0;
    worst_latency = 0;
    worst_write_cycles = 0;
    previous_rsp_stall = 0;
    previous_rsp = '0;
    previous_dc_wr_stall = 0;
    previous_dc_wr = '0;
    previous_dc_rd_stall = 0;
    previous_dc_rd = '0;
    tracing = 0;
    reset_bench_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = {mix32(64'(seed)), mix32(64'(seed) + 64'd77)} | 64'd1;
    u_dc.random_state = {mix32(64'(seed) + 64'd5), mix32(64'(seed) + 64'd9)} | 64'd1;
    watchdog_cycles = 400000;

    fork
      begin
        while (bench_log::cycle < watchdog_cycles) begin
          @(posedge clk);
        end
        bench_log::fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL %0d errors", bench_log::errors);
        $finish;
      end
    join_none

    // Both resets at their minimum length, from whatever state the flops start in
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    checking = 1;
    clear_beat_counts();
    repeat (2 * CONFIG_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1;
    bench_log::note($sformatf("run %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload": bench_steps::test_workload();
      "rate_sweep": bench_steps::test_rate_sweep();
      "latency": bench_steps::test_latency();
      "formats": bench_steps::test_formats();
      "cache": bench_steps::test_cache();
      "hazards": bench_steps::test_hazards();
      "fill_order": bench_steps::test_fill_order();
      "stalls": bench_steps::test_stalls();
      "resets": bench_steps::test_resets();
      "registers": bench_steps::test_registers();
      "bist": bench_steps::test_bist();
      "errors": bench_steps::test_errors();
      default: bench_log::fail($sformatf("no run named %s", test_name));
    endcase

    bench_steps::wait_quiet(100000);
    if (response_queue.size() != 0 || dc_expect_queue.size() != 0) begin
      bench_log::fail("run ended with responses or DC writes outstanding");
    end
    #(period_ns * 0.3);
    check_beat_counts("at the end of the run");
    bench_log::note($sformatf("%0d lines accepted (%0d writes, %0d reads)", accepted_lines, accepted_writes, accepted_reads));
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_log::errors);
    end
    $finish;
  end

endmodule

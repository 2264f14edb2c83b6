// Inline integrity-tag unit between the encryption engine and the DRAM controller.
module gordes_itu #(
  parameter int HASH_LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         ee_wr_valid,
  output logic         ee_wr_ready,
  input  logic [35:0]  ee_wr_addr,
  input  logic [31:0]  ee_wr_pad,
  input  logic [255:0] ee_wr_data,
  input  logic         ee_wr_last,

  input  logic         ee_rd_valid,
  output logic         ee_rd_ready,
  input  logic [35:0]  ee_rd_addr,
  input  logic [31:0]  ee_rd_pad,

  output logic         ee_rsp_valid,
  input  logic         ee_rsp_ready,
  output logic [255:0] ee_rsp_data,
  output logic         ee_rsp_last,
  output logic         ee_rsp_error,

  output logic         dc_wr_valid,
  input  logic         dc_wr_ready,
  output logic [35:0]  dc_wr_addr,
  output logic [3:0]   dc_wr_meta,
  output logic [255:0] dc_wr_data,
  output logic         dc_wr_last,

  output logic         dc_rd_valid,
  input  logic         dc_rd_ready,
  output logic [35:0]  dc_rd_addr,

  input  logic         dc_rsp_valid,
  output logic         dc_rsp_ready,
  input  logic [255:0] dc_rsp_data,
  input  logic [3:0]   dc_rsp_meta,
  input  logic         dc_rsp_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         test_mode,
  input  logic         test_se,
  input  logic [15:0]  test_si,
  output logic [15:0]  test_so
);

  localparam int ID_WIDTH = 5;
  localparam int HAZARD_WIDTH = 4;
  localparam int WRITE_BUFFERS = 3;
  localparam int READ_BUFFERS = 4;
  localparam int READ_SLOTS = 4;

  // SCAN GROUPS
  // Unit to group clock, from the flops that each group clock reaches in the synthesized netlist (24,223 in all):
  // group 0 about 6,070 (write input, hash engine, DC arbiter, registers, core configuration), 1 about 6,240
  // (compressor, decompressor, hazard table, the cache's write-back buffer), 2 about 5,940 (tag verify, tracker, read
  // input), 3 about 5,980 (metadata cache). The cache with its 32-entry install queue is more than a quarter plus 5%,
  // so its write-back buffer is clocked from group 1. The configuration clock takes scan_clk0 in test mode, so
  // axil_regs belongs to group 0.
  localparam int GROUP_WRITE_IN = 0;
  localparam int GROUP_HASH = 0;
  localparam int GROUP_ARBITER = 0;
  localparam int GROUP_HAZARD = 1;
  localparam int GROUP_COMPRESS = 1;
  localparam int GROUP_DECOMPRESS = 1;
  localparam int GROUP_VERIFY = 2;
  localparam int GROUP_TRACKER = 2;
  localparam int GROUP_READ_IN = 2;
  localparam int GROUP_CACHE = 3;
  localparam int GROUP_WRITEBACK = 1;
  localparam int GROUP_CONFIG = 0;

  // CLOCKS
  logic [3:0] group_clk;
  logic       config_clk;

  clock_mux group0_mux (.clk_func(clk), .clk_test(scan_clk0), .select(test_mode), .clk_out(group_clk[0]));
  clock_mux group1_mux (.clk_func(clk), .clk_test(scan_clk1), .select(test_mode), .clk_out(group_clk[1]));
  clock_mux group2_mux (.clk_func(clk), .clk_test(scan_clk2), .select(test_mode), .clk_out(group_clk[2]));
  clock_mux group3_mux (.clk_func(clk), .clk_test(scan_clk3), .select(test_mode), .clk_out(group_clk[3]));
  clock_mux config_mux (.clk_func(cfg_clk), .clk_test(scan_clk0), .select(test_mode), .clk_out(config_clk));

  // RESETS
  // The rst_n synchronizer gives the port reset, which the six EE and DC handshake flops take on D, so those ports
  // close at the next edge. The core reset follows a cycle later and feeds one copy flop per unit, which keeps each
  // unit's reset net local. The copies share their D input, so keep stops synthesis from merging them.
  logic port_reset;
  logic core_reset;
  logic config_reset;

  reset_sync core_reset_sync (.clk(group_clk[0]), .reset_n_in(rst_n), .reset_out(port_reset));
  reset_sync config_reset_sync (.clk(config_clk), .reset_n_in(cfg_rst_n), .reset_out(config_reset));

  always_ff @(posedge group_clk[0]) begin
    core_reset <= port_reset;
  end

  // Unit copies of the core reset
  logic registers_reset;
  logic control_reset;
  logic hash_reset;
  logic hazards_reset;
  logic write_in_reset;
  logic compress_reset;
  logic read_in_reset;
  logic tracker_reset;
  logic cache_reset;
  logic arbiter_reset;
  logic decompress_reset;
  logic verify_reset;

  (* keep *)
  always_ff @(posedge group_clk[0]) begin
    registers_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_CONFIG]) begin
    control_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_HASH]) begin
    hash_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_HAZARD]) begin
    hazards_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_WRITE_IN]) begin
    write_in_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_COMPRESS]) begin
    compress_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_READ_IN]) begin
    read_in_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_TRACKER]) begin
    tracker_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_CACHE]) begin
    cache_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_ARBITER]) begin
    arbiter_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_DECOMPRESS]) begin
    decompress_reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge group_clk[GROUP_VERIFY]) begin
    verify_reset <= core_reset;
  end

  // CONFIGURATION
  logic                key_command;
  logic                flush_command;
  logic                bist_command;
  logic                key_valid;
  logic [31:0]         key_value;
  logic [35:0]         config_data_base;
  logic [35:0]         config_data_limit;
  logic [35:0]         config_spill_base;
  logic                accept_enable;
  logic [35:0]         data_base;
  logic [35:0]         data_limit;
  logic [35:0]         spill_base;
  logic                status_key_busy;
  logic                status_flush_busy;
  logic                status_bist_busy;
  logic [11:0][31:0]   counters;
  logic                key_load;
  logic                powers_ready;
  logic                hash_pipe_empty;
  logic                reads_empty;
  logic                pipe_empty;
  logic                flush_cmd;
  logic                bist_cmd;
  logic                flush_busy;
  logic                bist_busy;
  logic                cache_ready;
  logic [1:0]          bist_result;
  logic [11:0]         bist_fail_map;

  logic                event_write_line;
  logic                event_read_line;
  logic                event_inline_line;
  logic                event_raw_line;
  logic                event_integrity_error;
  logic                event_refused_read;
  logic                event_dropped_write;
  logic [1:0]          event_cache_hits;
  logic [1:0]          event_cache_misses;
  logic                event_fill;
  logic                event_writeback;
  logic                write_protocol_error;
  logic                response_protocol_error;
  logic [1:0]          event_protocol_errors;

  axil_regs registers (
    .cfg_clk           (config_clk),
    .cfg_rst           (config_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .key_command       (key_command),
    .flush_command     (flush_command),
    .bist_command      (bist_command),
    .key_valid         (key_valid),
    .key_value         (key_value),
    .data_base         (config_data_base),
    .data_limit        (config_data_limit),
    .spill_base        (config_spill_base),
    .core_in_reset     (registers_reset),
    .status_ready      (accept_enable),
    .status_key_busy   (status_key_busy),
    .status_flush_busy (status_flush_busy),
    .status_bist_busy  (status_bist_busy),
    .bist_result       (bist_result),
    .bist_fail         (bist_fail_map),
    .counters          (counters)
  );

  assign event_protocol_errors = 2'(write_protocol_error) + 2'(response_protocol_error);

  core_config control (
    .clk                   (group_clk[GROUP_CONFIG]),
    .rst                   (control_reset),
    .key_command           (key_command),
    .flush_command         (flush_command),
    .bist_command          (bist_command),
    .key_valid             (key_valid),
    .cfg_data_base         (config_data_base),
    .cfg_data_limit        (config_data_limit),
    .cfg_spill_base        (config_spill_base),
    .key_load              (key_load),
    .powers_ready          (powers_ready),
    .pipe_empty            (pipe_empty),
    .reads_empty           (reads_empty),
    .flush_cmd             (flush_cmd),
    .bist_cmd              (bist_cmd),
    .flush_busy            (flush_busy),
    .bist_busy             (bist_busy),
    .cache_ready           (cache_ready),
    .accept_enable         (accept_enable),
    .data_base             (data_base),
    .data_limit            (data_limit),
    .spill_base            (spill_base),
    .status_key_busy       (status_key_busy),
    .status_flush_busy     (status_flush_busy),
    .status_bist_busy      (status_bist_busy),
    .event_write_line      (event_write_line),
    .event_read_line       (event_read_line),
    .event_inline_line     (event_inline_line),
    .event_raw_line        (event_raw_line),
    .event_integrity_error (event_integrity_error),
    .event_refused_read    (event_refused_read),
    .event_dropped_write   (event_dropped_write),
    .event_cache_hits      (event_cache_hits),
    .event_cache_misses    (event_cache_misses),
    .event_fill            (event_fill),
    .event_writeback       (event_writeback),
    .event_protocol_errors (event_protocol_errors),
    .counters              (counters)
  );

  // The DC response channel stays closed after a core reset until the channels first open.
  logic channels_opened;

  always_ff @(posedge group_clk[GROUP_ARBITER]) begin
    if (arbiter_reset) begin
      channels_opened <= 1'b0;
    end else if (accept_enable) begin
      channels_opened <= 1'b1;
    end
  end

  // HASH ENGINE
  logic [1:0]               hash_request;
  logic [1:0][ID_WIDTH-1:0] hash_id;
  logic [1:0][511:0]        hash_line;
  logic [1:0]               hash_grant;
  logic                     result_valid;
  logic                     result_source;
  logic [ID_WIDTH-1:0]      result_id;
  logic [31:0]              result_hash;
  logic                     write_result;
  logic                     read_result;

  hash_engine #(
    .LANES    (HASH_LANES),
    .ID_WIDTH (ID_WIDTH)
  ) hash (
    .clk          (group_clk[GROUP_HASH]),
    .rst          (hash_reset),
    .test_se      (test_se),
    .req_valid    (hash_request),
    .req_id       (hash_id),
    .req_line     (hash_line),
    .grant        (hash_grant),
    .res_valid    (result_valid),
    .res_source   (result_source),
    .res_id       (result_id),
    .res_hash     (result_hash),
    .key_load     (key_load),
    .key_value    (key_value),
    .powers_ready (powers_ready),
    .pipe_empty   (hash_pipe_empty)
  );

  assign write_result = result_valid & ~result_source;
  assign read_result = result_valid & result_source;

  // HAZARD TABLE
  logic [35:0]             hazard_write_line;
  logic                    hazard_write_match;
  logic [35:0]             hazard_read_line;
  logic                    hazard_read_match;
  logic                    hazard_write_request;
  logic                    hazard_read_request;
  logic                    hazard_write_grant;
  logic                    hazard_read_grant;
  logic [HAZARD_WIDTH-1:0] hazard_index;
  logic                    hazard_write_release;
  logic [HAZARD_WIDTH-1:0] hazard_write_release_index;
  logic                    hazard_read_release;
  logic [HAZARD_WIDTH-1:0] hazard_read_release_index;
  logic [HAZARD_WIDTH:0]   hazard_free;
  logic                    hazard_empty;

  hazard_table #(
    .ENTRIES     (16),
    .INDEX_WIDTH (HAZARD_WIDTH)
  ) hazards (
    .clk                 (group_clk[GROUP_HAZARD]),
    .reset               (hazards_reset),
    .write_line          (hazard_write_line),
    .write_match         (hazard_write_match),
    .read_line           (hazard_read_line),
    .read_match          (hazard_read_match),
    .write_request       (hazard_write_request),
    .read_request        (hazard_read_request),
    .write_grant         (hazard_write_grant),
    .read_grant          (hazard_read_grant),
    .grant_index         (hazard_index),
    .write_release       (hazard_write_release),
    .write_release_index (hazard_write_release_index),
    .read_release        (hazard_read_release),
    .read_release_index  (hazard_read_release_index),
    .free_count          (hazard_free),
    .empty               (hazard_empty)
  );

  // WRITE PATH
  logic [READ_SLOTS-1:0]              read_slot_valid;
  logic [READ_SLOTS-1:0][35:0]        read_slot_line;
  logic [READ_SLOTS-1:0]              read_slot_dispatch;
  logic [READ_SLOTS-1:0]              read_slot_valid_next;
  logic [WRITE_BUFFERS-1:0]           write_waiting;
  logic [WRITE_BUFFERS-1:0][35:0]     write_line;
  logic [WRITE_BUFFERS-1:0]           write_leave;
  logic                               install_reserve;
  logic                               install_can_reserve;
  logic                               install_release;
  logic                               install_valid;
  logic [35:0]                        install_addr;
  logic [31:0]                        install_tag;
  logic                               compress_valid;
  logic [511:0]                       compress_line;
  logic                               compressed_valid;
  logic [3:0]                         compressed_format;
  logic [479:0]                       compressed_line;
  logic                               queue_valid;
  logic [35:0]                        queue_addr;
  logic [3:0]                         queue_meta;
  logic [511:0]                       queue_line;
  logic                               queue_taken;
  logic                               queue_done;
  logic                               unhashed_empty;
  logic                               write_idle;

  ee_write_in #(
    .LANES        (HASH_LANES),
    .BUFFERS      (WRITE_BUFFERS),
    .READ_SLOTS   (READ_SLOTS),
    .ID_WIDTH     (ID_WIDTH),
    .HAZARD_WIDTH (HAZARD_WIDTH)
  ) write_in (
    .clk                  (group_clk[GROUP_WRITE_IN]),
    .reset                (write_in_reset),
    .port_reset           (port_reset),
    .test_se              (test_se),
    .ee_wr_valid          (ee_wr_valid),
    .ee_wr_ready          (ee_wr_ready),
    .ee_wr_addr           (ee_wr_addr),
    .ee_wr_pad            (ee_wr_pad),
    .ee_wr_data           (ee_wr_data),
    .ee_wr_last           (ee_wr_last),
    .accept_enable        (accept_enable),
    .data_base            (data_base),
    .data_limit           (data_limit),
    .hazard_line          (hazard_write_line),
    .hazard_match         (hazard_write_match),
    .hazard_request       (hazard_write_request),
    .hazard_grant         (hazard_write_grant),
    .hazard_index         (hazard_index),
    .hazard_free          (hazard_free),
    .hazard_release       (hazard_write_release),
    .hazard_release_index (hazard_write_release_index),
    .read_slot_valid      (read_slot_valid),
    .read_slot_line       (read_slot_line),
    .read_slot_dispatch   (read_slot_dispatch),
    .read_slot_valid_next (read_slot_valid_next),
    .write_waiting        (write_waiting),
    .write_line           (write_line),
    .write_leave          (write_leave),
    .install_reserve      (install_reserve),
    .install_can_reserve  (install_can_reserve),
    .install_release      (install_release),
    .install_valid        (install_valid),
    .install_addr         (install_addr),
    .install_tag          (install_tag),
    .hash_request         (hash_request[0]),
    .hash_id              (hash_id[0]),
    .hash_line            (hash_line[0]),
    .hash_grant           (hash_grant[0]),
    .result_valid         (write_result),
    .result_id            (result_id),
    .result_hash          (result_hash),
    .compress_valid       (compress_valid),
    .compress_line        (compress_line),
    .compressed_valid     (compressed_valid),
    .compressed_format    (compressed_format),
    .compressed_line      (compressed_line),
    .queue_valid          (queue_valid),
    .queue_addr           (queue_addr),
    .queue_meta           (queue_meta),
    .queue_line           (queue_line),
    .queue_taken          (queue_taken),
    .queue_done           (queue_done),
    .unhashed_empty       (unhashed_empty),
    .idle                 (write_idle),
    .event_write_line     (event_write_line),
    .event_inline_line    (event_inline_line),
    .event_raw_line       (event_raw_line),
    .event_dropped_write  (event_dropped_write),
    .event_protocol_error (write_protocol_error)
  );

  line_compress compress (
    .clk        (group_clk[GROUP_COMPRESS]),
    .rst        (compress_reset),
    .in_valid   (compress_valid),
    .in_line    (compress_line),
    .out_valid  (compressed_valid),
    .out_format (compressed_format),
    .out_line   (compressed_line)
  );

  // READ REQUEST PATH
  logic [ID_WIDTH:0]       tracker_free;
  logic [ID_WIDTH-1:0]     tracker_tail;
  logic                    tracker_allocate;
  logic [31:0]             tracker_pad;
  logic                    tracker_refused;
  logic                    tracker_empty;
  logic                    probe_valid;
  logic                    probe_ready;
  logic [35:0]             probe_addr;
  logic [ID_WIDTH-1:0]     probe_id;
  logic                    probe_ack;
  logic                    read_request_valid;
  logic                    read_request_ready;
  logic [35:0]             read_request_addr;
  logic [ID_WIDTH-1:0]     read_request_id;
  logic [HAZARD_WIDTH-1:0] read_request_hazard;
  logic                    read_idle;

  ee_read_in #(
    .SLOTS               (READ_SLOTS),
    .WRITE_BUFFERS       (WRITE_BUFFERS),
    .ACK_DEPTH           (4),
    .ID_WIDTH            (ID_WIDTH),
    .HAZARD_WIDTH        (HAZARD_WIDTH),
    .TRACKER_COUNT_WIDTH (ID_WIDTH + 1)
  ) read_in (
    .clk                (group_clk[GROUP_READ_IN]),
    .reset              (read_in_reset),
    .port_reset         (port_reset),
    .test_se            (test_se),
    .ee_rd_valid        (ee_rd_valid),
    .ee_rd_ready        (ee_rd_ready),
    .ee_rd_addr         (ee_rd_addr),
    .ee_rd_pad          (ee_rd_pad),
    .accept_enable      (accept_enable),
    .data_base          (data_base),
    .data_limit         (data_limit),
    .tracker_free       (tracker_free),
    .tracker_tail       (tracker_tail),
    .tracker_allocate   (tracker_allocate),
    .tracker_pad        (tracker_pad),
    .tracker_refused    (tracker_refused),
    .write_waiting      (write_waiting),
    .write_line         (write_line),
    .write_leave        (write_leave),
    .slot_valid         (read_slot_valid),
    .slot_line          (read_slot_line),
    .slot_dispatch      (read_slot_dispatch),
    .slot_valid_next    (read_slot_valid_next),
    .hazard_line        (hazard_read_line),
    .hazard_match       (hazard_read_match),
    .hazard_request     (hazard_read_request),
    .hazard_grant       (hazard_read_grant),
    .hazard_index       (hazard_index),
    .probe_valid        (probe_valid),
    .probe_ready        (probe_ready),
    .probe_addr         (probe_addr),
    .probe_id           (probe_id),
    .probe_ack          (probe_ack),
    .request_valid      (read_request_valid),
    .request_ready      (read_request_ready),
    .request_addr       (read_request_addr),
    .request_id         (read_request_id),
    .request_hazard     (read_request_hazard),
    .idle               (read_idle),
    .event_read_line    (event_read_line),
    .event_refused_read (event_refused_read)
  );

  // READ TRACKER
  logic                tag_valid;
  logic [ID_WIDTH-1:0] tag_id;
  logic [31:0]         tag_value;
  logic                head_valid;
  logic [ID_WIDTH-1:0] head;
  logic                head_refused;
  logic                head_hashed;
  logic                head_tag_valid;
  logic [31:0]         head_expected;
  logic [31:0]         head_tag;
  logic                tracker_pop;

  read_tracker #(
    .ENTRIES  (32),
    .ID_WIDTH (ID_WIDTH)
  ) tracker (
    .clk              (group_clk[GROUP_TRACKER]),
    .reset            (tracker_reset),
    .test_se          (test_se),
    .allocate         (tracker_allocate),
    .allocate_pad     (tracker_pad),
    .allocate_refused (tracker_refused),
    .tail             (tracker_tail),
    .free_count       (tracker_free),
    .empty            (tracker_empty),
    .tag_valid        (tag_valid),
    .tag_id           (tag_id),
    .tag_value        (tag_value),
    .hash_valid       (read_result),
    .hash_id          (result_id),
    .hash_value       (result_hash),
    .head_valid       (head_valid),
    .head             (head),
    .head_refused     (head_refused),
    .head_hashed      (head_hashed),
    .head_tag_valid   (head_tag_valid),
    .head_expected    (head_expected),
    .head_tag         (head_tag),
    .pop              (tracker_pop)
  );

  // METADATA CACHE
  logic         fill_request_valid;
  logic         fill_request_ready;
  logic [35:0]  fill_request_addr;
  logic [1:0]   fill_request_slot;
  logic         fill_response_valid;
  logic [1:0]   fill_response_slot;
  logic         fill_response_last;
  logic [255:0] fill_response_data;
  logic         wb_valid;
  logic         wb_ready;
  logic [35:0]  wb_addr;
  logic [255:0] wb_data;
  logic         wb_last;
  logic         wb_done;
  logic         traffic_idle;

  assign traffic_idle = hazard_empty & tracker_empty & write_idle & read_idle;

  meta_cache #(
    .ID_WIDTH   (ID_WIDTH),
    .FILL_SLOTS (4)
  ) cache (
    .clk                 (group_clk[GROUP_CACHE]),
    .writeback_clk       (group_clk[GROUP_WRITEBACK]),
    .reset               (cache_reset),
    .test_se             (test_se),
    .data_base           (data_base),
    .spill_base          (spill_base),
    .probe_valid         (probe_valid),
    .probe_ready         (probe_ready),
    .probe_addr          (probe_addr),
    .probe_id            (probe_id),
    .probe_ack           (probe_ack),
    .probe_ack_id        (),
    .probe_ack_hit       (),
    .tag_valid           (tag_valid),
    .tag_id              (tag_id),
    .tag_value           (tag_value),
    .install_reserve     (install_reserve),
    .install_can_reserve (install_can_reserve),
    .install_release     (install_release),
    .install_valid       (install_valid),
    .install_addr        (install_addr),
    .install_tag         (install_tag),
    .fill_req_valid      (fill_request_valid),
    .fill_req_ready      (fill_request_ready),
    .fill_req_addr       (fill_request_addr),
    .fill_req_slot       (fill_request_slot),
    .fill_rsp_valid      (fill_response_valid),
    .fill_rsp_slot       (fill_response_slot),
    .fill_rsp_last       (fill_response_last),
    .fill_rsp_data       (fill_response_data),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_addr             (wb_addr),
    .wb_data             (wb_data),
    .wb_last             (wb_last),
    .wb_done             (wb_done),
    .flush_cmd           (flush_cmd),
    .bist_cmd            (bist_cmd),
    .traffic_idle        (traffic_idle),
    .cache_ready         (cache_ready),
    .flush_busy          (flush_busy),
    .bist_busy           (bist_busy),
    .bist_result         (bist_result),
    .bist_fail_map       (bist_fail_map),
    .event_hits          (event_cache_hits),
    .event_misses        (event_cache_misses),
    .event_fill          (event_fill),
    .event_writeback     (event_writeback)
  );

  // DC CHANNELS
  logic                             data_response_valid;
  logic                             data_response_first;
  logic [255:0]                     data_response_data;
  logic [3:0]                       data_response_meta;
  logic [ID_WIDTH-1:0]              data_response_id;
  logic [$clog2(READ_BUFFERS):0]    read_buffers_free;

  dc_arbiter #(
    .ID_WIDTH      (ID_WIDTH),
    .HAZARD_WIDTH  (HAZARD_WIDTH),
    .REQUEST_DEPTH (4),
    .EXPECT_DEPTH  (32),
    .READ_BUFFERS  (READ_BUFFERS)
  ) arbiter (
    .clk                  (group_clk[GROUP_ARBITER]),
    .reset                (arbiter_reset),
    .test_se              (test_se),
    .open                 (channels_opened),
    .port_reset           (port_reset),
    .dc_wr_valid          (dc_wr_valid),
    .dc_wr_ready          (dc_wr_ready),
    .dc_wr_addr           (dc_wr_addr),
    .dc_wr_meta           (dc_wr_meta),
    .dc_wr_data           (dc_wr_data),
    .dc_wr_last           (dc_wr_last),
    .dc_rd_valid          (dc_rd_valid),
    .dc_rd_ready          (dc_rd_ready),
    .dc_rd_addr           (dc_rd_addr),
    .dc_rsp_valid         (dc_rsp_valid),
    .dc_rsp_ready         (dc_rsp_ready),
    .dc_rsp_data          (dc_rsp_data),
    .dc_rsp_meta          (dc_rsp_meta),
    .dc_rsp_last          (dc_rsp_last),
    .write_valid          (queue_valid),
    .write_addr           (queue_addr),
    .write_meta           (queue_meta),
    .write_line           (queue_line),
    .write_taken          (queue_taken),
    .write_done           (queue_done),
    .wb_valid             (wb_valid),
    .wb_ready             (wb_ready),
    .wb_addr              (wb_addr),
    .wb_data              (wb_data),
    .wb_last              (wb_last),
    .wb_done              (wb_done),
    .read_valid           (read_request_valid),
    .read_ready           (read_request_ready),
    .read_addr            (read_request_addr),
    .read_id              (read_request_id),
    .read_hazard          (read_request_hazard),
    .read_release         (hazard_read_release),
    .read_release_index   (hazard_read_release_index),
    .fill_valid           (fill_request_valid),
    .fill_ready           (fill_request_ready),
    .fill_addr            (fill_request_addr),
    .fill_slot            (fill_request_slot),
    .fill_rsp_valid       (fill_response_valid),
    .fill_rsp_slot        (fill_response_slot),
    .fill_rsp_last        (fill_response_last),
    .fill_rsp_data        (fill_response_data),
    .data_rsp_valid       (data_response_valid),
    .data_rsp_first       (data_response_first),
    .data_rsp_data        (data_response_data),
    .data_rsp_meta        (data_response_meta),
    .data_rsp_id          (data_response_id),
    .read_buffers_free    (read_buffers_free),
    .event_protocol_error (response_protocol_error)
  );

  // READ RESPONSE PATH
  logic         decompress_valid;
  logic [3:0]   decompress_format;
  logic [7:0][7:0] decompress_select;
  logic [3:0][31:0] decompress_low;
  logic [511:0] decompress_line;
  logic         decompressed_valid;
  logic [511:0] decompressed_line;
  logic [31:0]  decompressed_tag;
  logic         decompressed_reserved;

  line_decompress decompress (
    .clk          (group_clk[GROUP_DECOMPRESS]),
    .rst          (decompress_reset),
    .in_valid     (decompress_valid),
    .in_format    (decompress_format),
    .in_select    (decompress_select),
    .in_low       (decompress_low),
    .in_line      (decompress_line),
    .out_valid    (decompressed_valid),
    .out_line     (decompressed_line),
    .out_tag      (decompressed_tag),
    .out_reserved (decompressed_reserved)
  );

  tag_verify #(
    .LANES    (HASH_LANES),
    .BUFFERS  (READ_BUFFERS),
    .ID_WIDTH (ID_WIDTH)
  ) verify (
    .clk                   (group_clk[GROUP_VERIFY]),
    .reset                 (verify_reset),
    .port_reset            (port_reset),
    .test_se               (test_se),
    .beat_valid            (data_response_valid),
    .beat_first            (data_response_first),
    .beat_data             (data_response_data),
    .beat_meta             (data_response_meta),
    .beat_id               (data_response_id),
    .free_buffers          (read_buffers_free),
    .decompress_valid      (decompress_valid),
    .decompress_format     (decompress_format),
    .decompress_select     (decompress_select),
    .decompress_low        (decompress_low),
    .decompress_line       (decompress_line),
    .decompressed_valid    (decompressed_valid),
    .decompressed_line     (decompressed_line),
    .decompressed_tag      (decompressed_tag),
    .decompressed_reserved (decompressed_reserved),
    .hash_request          (hash_request[1]),
    .hash_id               (hash_id[1]),
    .hash_line             (hash_line[1]),
    .hash_grant            (hash_grant[1]),
    .result_valid          (read_result),
    .result_id             (result_id),
    .head_valid            (head_valid),
    .head                  (head),
    .head_refused          (head_refused),
    .head_hashed           (head_hashed),
    .head_tag_valid        (head_tag_valid),
    .head_expected         (head_expected),
    .head_tag              (head_tag),
    .pop                   (tracker_pop),
    .ee_rsp_valid          (ee_rsp_valid),
    .ee_rsp_ready          (ee_rsp_ready),
    .ee_rsp_data           (ee_rsp_data),
    .ee_rsp_last           (ee_rsp_last),
    .ee_rsp_error          (ee_rsp_error),
    .event_integrity_error (event_integrity_error)
  );

  // DRAIN
  assign reads_empty = tracker_empty & read_idle;
  assign pipe_empty = hash_pipe_empty & unhashed_empty;

  // SCAN
  assign test_so = '0;

endmodule

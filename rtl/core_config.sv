// Core-side configuration: commands, key loads, channel opening and event counters.
module core_config (
  input  logic              clk,
  input  logic              rst,

  // from the configuration domain (synchronous, timed paths)
  input  logic              key_command,
  input  logic              flush_command,
  input  logic              bist_command,
  input  logic              key_valid,
  input  logic [35:0]       cfg_data_base,
  input  logic [35:0]       cfg_data_limit,
  input  logic [35:0]       cfg_spill_base,

  // hash engine and read tracker
  output logic              key_load,
  input  logic              powers_ready,
  input  logic              pipe_empty,
  input  logic              reads_empty,

  // metadata cache
  output logic              flush_cmd,
  output logic              bist_cmd,
  input  logic              flush_busy,
  input  logic              bist_busy,
  input  logic              cache_ready,

  // channels and range copies
  output logic              accept_enable,
  output logic [35:0]       data_base,
  output logic [35:0]       data_limit,
  output logic [35:0]       spill_base,

  // status
  output logic              status_key_busy,
  output logic              status_flush_busy,
  output logic              status_bist_busy,

  // events, each a count for this cycle
  input  logic              event_write_line,
  input  logic              event_read_line,
  input  logic              event_inline_line,
  input  logic              event_raw_line,
  input  logic              event_integrity_error,
  input  logic              event_refused_read,
  input  logic              event_dropped_write,
  input  logic [1:0]        event_cache_hits,
  input  logic [1:0]        event_cache_misses,
  input  logic              event_fill,
  input  logic              event_writeback,
  input  logic [1:0]        event_protocol_errors,
  output logic [11:0][31:0] counters
);

  // COMMAND EDGES
  // The history bits reset to 1, so a pulse that is already high when a reset ends,
  // or a pulse register cleared by a configuration reset, never looks like a command.
  logic key_history;
  logic flush_history;
  logic bist_history;
  logic key_edge;
  logic flush_edge;
  logic bist_edge;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_history <= 1'b1;
      flush_history <= 1'b1;
      bist_history <= 1'b1;
    end else begin
      key_history <= key_command;
      flush_history <= flush_command;
      bist_history <= bist_command;
    end
  end

  assign key_edge = key_command & ~key_history;
  assign flush_edge = flush_command & ~flush_history;
  assign bist_edge = bist_command & ~bist_history;

  // CACHE OPERATIONS IN PROGRESS
  logic cache_idle;

  assign cache_idle = ~flush_cmd & ~bist_cmd & ~flush_busy & ~bist_busy;

  // KEY LOAD SEQUENCE
  typedef enum logic [1:0] {
    KEY_START,                            // first cycle after a core reset
    KEY_IDLE,
    KEY_DRAIN,                            // wait for the hash pipe and read tracker
    KEY_POWERS                            // load issued, wait for the powers
  } key_state_t;

  key_state_t key_state;
  logic       key_request;
  logic       drained;

  assign drained = pipe_empty & reads_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_state <= KEY_START;
      key_request <= 1'b0;
      key_load <= 1'b0;
    end else begin
      key_load <= 1'b0;
      if (key_edge) begin
        key_request <= 1'b1;
      end else if (~key_valid) begin
        key_request <= 1'b0;
      end

      case (key_state)
        KEY_START: begin
          if (key_valid) begin
            key_state <= KEY_DRAIN;
          end else begin
            key_state <= KEY_IDLE;
          end
        end
        KEY_IDLE: begin
          if (key_request & cache_idle) begin
            key_state <= KEY_DRAIN;
          end
        end
        KEY_DRAIN: begin
          if (~key_valid) begin
            key_state <= KEY_IDLE;
          end else if (drained) begin
            key_state <= KEY_POWERS;
            key_load <= 1'b1;
            key_request <= key_edge;
          end
        end
        KEY_POWERS: begin
          // powers_ready still shows the old powers in the load cycle
          if (~key_load & powers_ready) begin
            key_state <= KEY_IDLE;
          end
        end
      endcase
    end
  end

  // A configuration reset clears KEY_VALID at the same cfg_clk edge as the registers, so a load that has not
  // copied them yet is dropped rather than taking their reset values.
  always_ff @(posedge clk) begin
    if (key_state == KEY_DRAIN && drained && key_valid) begin
      data_base <= cfg_data_base;
      data_limit <= cfg_data_limit;
      spill_base <= cfg_spill_base;
    end
  end

  // FLUSH AND BIST FORWARDING
  // Held while a key load is requested or running, and one cache operation at a time.
  logic flush_request;
  logic bist_request;
  logic forward_ready;

  assign forward_ready = (key_state == KEY_IDLE) & ~key_request & ~key_edge & cache_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
      bist_request <= 1'b0;
      flush_cmd <= 1'b0;
      bist_cmd <= 1'b0;
    end else begin
      flush_cmd <= forward_ready & flush_request;
      bist_cmd <= forward_ready & bist_request & ~flush_request;

      if (flush_edge) begin
        flush_request <= 1'b1;
      end else if (forward_ready) begin
        flush_request <= 1'b0;
      end

      if (bist_edge) begin
        bist_request <= 1'b1;
      end else if (forward_ready & ~flush_request) begin
        bist_request <= 1'b0;
      end
    end
  end

  // CHANNEL OPENING
  logic open_next;

  assign open_next = key_valid & powers_ready & (key_state == KEY_IDLE) & ~key_request & ~key_edge
                   & ~flush_request & ~flush_edge & ~bist_request & ~bist_edge & cache_idle & cache_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= open_next;
    end
  end

  // STATUS
  assign status_key_busy = key_request | (key_state == KEY_DRAIN) | (key_state == KEY_POWERS)
                         | ((key_state == KEY_START) & key_valid);
  assign status_flush_busy = flush_request | flush_cmd | flush_busy;
  assign status_bist_busy = bist_request | bist_cmd | bist_busy;

  // COUNTERS
  // Events are registered before the adders, because some follow the DC readies within the cycle. The cache
  // registers its hit, miss, fill and write-back events itself, so those go to the adders directly.
  logic [6:0]       line_events;        // counters 0 to 6
  logic [1:0]       protocol_errors;    // counter 11
  logic [11:0][1:0] increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_events     <= '0;
      protocol_errors <= '0;
    end else begin
      line_events     <= {event_dropped_write, event_refused_read, event_integrity_error, event_raw_line,
                          event_inline_line, event_read_line, event_write_line};
      protocol_errors <= event_protocol_errors;
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++)
      increment[i] = {1'b0, line_events[i]};
    increment[7]  = event_cache_hits;
    increment[8]  = event_cache_misses;
    increment[9]  = {1'b0, event_fill};
    increment[10] = {1'b0, event_writeback};
    increment[11] = protocol_errors;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        counters[i] <= counters[i] + 32'(increment[i]);
      end
    end
  end

endmodule

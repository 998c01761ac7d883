// ----------------------------------------------------------------------------
// stream_buffer.sv
// Stream read and write buffers with clock crossings
// ----------------------------------------------------------------------------

module stream_buffer
  import hub_pkg::*;
(
  // Core side
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     core_idle,
  output logic                     core_operational,
  output logic                     core_staying,
  output logic                     core_abort,
  output logic                     core_clear,

  input  logic [ENGINES-1:0]       read_request,
  output logic [ENGINES-1:0]       read_available,
  output logic [ENGINES-1:0]       read_grant,
  output logic                     read_data_valid,
  output logic [1:0]               read_data_engine,
  output logic [255:0]             read_data,

  input  logic                     write_valid,
  input  logic [1:0]               write_engine,
  input  logic [63:0]              write_data,
  output logic [6*ENGINES-1:0]     write_drained,

  input  logic [ENGINES-1:0]       transfer_request,
  output logic [ENGINES-1:0]       transfer_done,
  output logic [ENGINES-1:0]       transfer_error,

  // Memory side
  input  logic                     mem_clk,
  input  logic                     mem_reset_n,
  input  logic                     mem_idle,
  output logic                     mem_run,
  output logic                     mem_clear,

  input  logic                     fill_valid,
  input  logic [1:0]               fill_engine,
  input  logic [255:0]             fill_data,
  output logic [6*ENGINES-1:0]     fill_space,

  input  logic                     drain_valid,
  input  logic [1:0]               drain_engine,
  output logic [255:0]             drain_data,
  output logic [6*ENGINES-1:0]     drain_available,

  output logic [ENGINES-1:0]       mem_transfer_request,
  input  logic [ENGINES-1:0]       mem_transfer_done,
  input  logic [ENGINES-1:0]       mem_transfer_error
);

  localparam int REGION_BEATS  = 32;
  localparam int HOLD_LOW      = 8;

  // --------------------------------------------------------------------------
  // Pointer helpers
  // --------------------------------------------------------------------------

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake, core side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_WAIT    = 2'd0,
    CORE_REQUEST = 2'd1,
    CORE_RUN     = 2'd2
  } core_state_t;

  core_state_t core_state;
  logic        core_ready;
  logic [3:0]  core_low_count;
  logic        mem_ready;
  logic        mem_ready_core;

  hub_sync_2ff #(.WIDTH(1)) u_sync_mem_ready (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (mem_ready),
    .data_out (mem_ready_core)
  );

  // The ready bit stays low for HOLD_LOW cycles after a reset or an abort,
  // so the memory side sees every low phase whatever its clock.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state     <= CORE_WAIT;
      core_ready     <= 1'b0;
      core_low_count <= '0;
      core_abort     <= 1'b0;
    end else begin
      core_abort <= 1'b0;
      case (core_state)
        CORE_WAIT: begin
          if (core_low_count != HOLD_LOW[3:0]) begin
            core_low_count <= core_low_count + 4'd1;
          end else if (!mem_ready_core && core_idle) begin
            core_ready <= 1'b1;
            core_state <= CORE_REQUEST;
          end
        end
        CORE_REQUEST: begin
          if (mem_ready_core) begin
            core_state <= CORE_RUN;
          end
        end
        default: begin
          if (!mem_ready_core) begin
            core_abort     <= 1'b1;
            core_ready     <= 1'b0;
            core_low_count <= '0;
            core_state     <= CORE_WAIT;
          end
        end
      endcase
    end
  end

  assign core_operational = (core_state == CORE_RUN);
  // RUN now and after the next edge
  assign core_staying     = (core_state == CORE_RUN) && mem_ready_core;
  assign core_clear       = (core_state == CORE_WAIT);

  // --------------------------------------------------------------------------
  // Reset handshake, memory side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    MEM_WAIT  = 2'd0,
    MEM_RUN   = 2'd1,
    MEM_FLUSH = 2'd2
  } mem_state_t;

  mem_state_t mem_state;
  logic       core_ready_mem;
  logic       core_seen_low;
  logic [3:0] mem_low_count;

  hub_sync_2ff #(.WIDTH(1)) u_sync_core_ready (
    .clock    (mem_clk),
    .reset_n  (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_mem)
  );

  // After its own reset the memory side is clean, so it may answer a core
  // request that is still standing; the low phase of HOLD_LOW cycles lets
  // the core side see the reset in every case.
  always_ff @(posedge mem_clk) begin
    if (!mem_reset_n) begin
      mem_state     <= MEM_WAIT;
      mem_ready     <= 1'b0;
      core_seen_low <= 1'b1;
      mem_low_count <= '0;
    end else begin
      case (mem_state)
        MEM_WAIT: begin
          if (mem_low_count != HOLD_LOW[3:0]) begin
            mem_low_count <= mem_low_count + 4'd1;
          end
          if (!core_ready_mem) begin
            core_seen_low <= 1'b1;
          end else if (core_seen_low && mem_idle && mem_low_count == HOLD_LOW[3:0]) begin
            core_seen_low <= 1'b0;
            mem_ready     <= 1'b1;
            mem_state     <= MEM_RUN;
          end
        end
        MEM_RUN: begin
          if (!core_ready_mem) begin
            mem_state <= MEM_FLUSH;
          end
        end
        default: begin
          if (mem_idle) begin
            mem_ready     <= 1'b0;
            core_seen_low <= 1'b1;
            mem_low_count <= '0;
            mem_state     <= MEM_WAIT;
          end
        end
      endcase
    end
  end

  assign mem_run   = (mem_state == MEM_RUN);
  assign mem_clear = (mem_state == MEM_WAIT);

  // --------------------------------------------------------------------------
  // Transfer handshake bits
  // --------------------------------------------------------------------------

  hub_sync_2ff #(.WIDTH(ENGINES)) u_sync_request (
    .clock    (mem_clk),
    .reset_n  (1'b1),
    .data_in  (transfer_request),
    .data_out (mem_transfer_request)
  );

  hub_sync_2ff #(.WIDTH(ENGINES)) u_sync_done (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (mem_transfer_done),
    .data_out (transfer_done)
  );

  // The error bits are set before the done bits and held until the request
  // falls, so they are stable whenever a done bit is seen.
  hub_sync_2ff #(.WIDTH(ENGINES)) u_sync_error (
    .clock    (core_clk),
    .reset_n  (1'b1),
    .data_in  (mem_transfer_error),
    .data_out (transfer_error)
  );

  // --------------------------------------------------------------------------
  // Read buffer pointers
  // --------------------------------------------------------------------------

  logic [5:0] fill_pointer       [ENGINES];
  logic [5:0] fill_pointer_gray  [ENGINES];
  logic [5:0] fill_pointer_core  [ENGINES];
  logic [5:0] read_pointer       [ENGINES];
  logic [5:0] read_pointer_gray  [ENGINES];
  logic [5:0] read_pointer_mem   [ENGINES];

  logic [1:0] read_grant_engine;
  logic       read_grant_valid;
  logic [1:0] read_last_engine;

  for (genvar e = 0; e < ENGINES; e++) begin : g_read_region
    logic [5:0] fill_gray_synced;
    logic [5:0] read_gray_synced;

    hub_sync_2ff #(.WIDTH(6)) u_sync_fill (
      .clock    (core_clk),
      .reset_n  (1'b1),
      .data_in  (fill_pointer_gray[e]),
      .data_out (fill_gray_synced)
    );

    hub_sync_2ff #(.WIDTH(6)) u_sync_read (
      .clock    (mem_clk),
      .reset_n  (1'b1),
      .data_in  (read_pointer_gray[e]),
      .data_out (read_gray_synced)
    );

    // The converted pointers are registered once more to keep the decode
    // out of the arbitration paths; a pointer seen late only delays.
    always_ff @(posedge core_clk) begin
      fill_pointer_core[e] <= from_gray(fill_gray_synced);
    end

    always_ff @(posedge mem_clk) begin
      read_pointer_mem[e] <= from_gray(read_gray_synced);
    end

    // Memory side fill pointer
    always_ff @(posedge mem_clk) begin
      if (!mem_reset_n || mem_clear) begin
        fill_pointer[e]      <= '0;
        fill_pointer_gray[e] <= '0;
      end else if (fill_valid && fill_engine == e[1:0]) begin
        fill_pointer[e]      <= fill_pointer[e] + 6'd1;
        fill_pointer_gray[e] <= to_gray(fill_pointer[e] + 6'd1);
      end
    end

    assign fill_space[6*e +: 6] = 6'(REGION_BEATS) - (fill_pointer[e] - read_pointer_mem[e]);

    // Core side read pointer
    always_ff @(posedge core_clk) begin
      if (!core_reset_n || core_clear) begin
        read_pointer[e]      <= '0;
        read_pointer_gray[e] <= '0;
      end else if (read_grant_valid && read_grant_engine == e[1:0]) begin
        read_pointer[e]      <= read_pointer[e] + 6'd1;
        read_pointer_gray[e] <= to_gray(read_pointer[e] + 6'd1);
      end
    end

    assign read_available[e] = core_operational && (fill_pointer_core[e] != read_pointer[e]);
  end

  // Read port arbitration, round robin from the engine after the last grant
  always_comb begin
    read_grant_valid  = 1'b0;
    read_grant_engine = read_last_engine;
    for (int step = 1; step <= ENGINES; step++) begin
      logic [1:0] candidate;
      candidate = read_last_engine + step[1:0];
      if (!read_grant_valid && read_request[candidate] && read_available[candidate]) begin
        read_grant_valid  = 1'b1;
        read_grant_engine = candidate;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_read_grant
    assign read_grant[e] = read_grant_valid && read_grant_engine == e[1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_last_engine <= '0;
      read_data_valid  <= 1'b0;
      read_data_engine <= '0;
    end else begin
      read_data_valid <= read_grant_valid;
      if (read_grant_valid) begin
        read_last_engine <= read_grant_engine;
        read_data_engine <= read_grant_engine;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write buffer pointers
  // --------------------------------------------------------------------------

  logic [5:0] write_pointer      [ENGINES];
  logic [5:0] write_pointer_gray [ENGINES];
  logic [5:0] write_pointer_mem  [ENGINES];
  logic [1:0] write_lane         [ENGINES];
  logic [5:0] drain_pointer      [ENGINES];
  logic [5:0] drain_pointer_gray [ENGINES];
  logic [5:0] drain_pointer_core [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_write_region
    logic [5:0] write_gray_synced;
    logic [5:0] drain_gray_synced;
    logic       write_here;

    hub_sync_2ff #(.WIDTH(6)) u_sync_write (
      .clock    (mem_clk),
      .reset_n  (1'b1),
      .data_in  (write_pointer_gray[e]),
      .data_out (write_gray_synced)
    );

    hub_sync_2ff #(.WIDTH(6)) u_sync_drain (
      .clock    (core_clk),
      .reset_n  (1'b1),
      .data_in  (drain_pointer_gray[e]),
      .data_out (drain_gray_synced)
    );

    always_ff @(posedge mem_clk) begin
      write_pointer_mem[e] <= from_gray(write_gray_synced);
    end

    always_ff @(posedge core_clk) begin
      drain_pointer_core[e] <= from_gray(drain_gray_synced);
    end
    assign write_here            = write_valid && write_engine == e[1:0];

    // Core side write pointer, one beat per four words
    always_ff @(posedge core_clk) begin
      if (!core_reset_n || core_clear) begin
        write_pointer[e]      <= '0;
        write_pointer_gray[e] <= '0;
        write_lane[e]         <= '0;
      end else if (write_here) begin
        write_lane[e] <= write_lane[e] + 2'd1;
        if (write_lane[e] == 2'd3) begin
          write_pointer[e]      <= write_pointer[e] + 6'd1;
          write_pointer_gray[e] <= to_gray(write_pointer[e] + 6'd1);
        end
      end
    end

    assign write_drained[6*e +: 6] = drain_pointer_core[e];

    // Memory side drain pointer
    always_ff @(posedge mem_clk) begin
      if (!mem_reset_n || mem_clear) begin
        drain_pointer[e]      <= '0;
        drain_pointer_gray[e] <= '0;
      end else if (drain_valid && drain_engine == e[1:0]) begin
        drain_pointer[e]      <= drain_pointer[e] + 6'd1;
        drain_pointer_gray[e] <= to_gray(drain_pointer[e] + 6'd1);
      end
    end

    assign drain_available[6*e +: 6] = write_pointer_mem[e] - drain_pointer[e];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [6:0] fill_address;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [6:0] drain_address;
  logic [1:0] write_lane_selected;

  assign fill_address        = {fill_engine, fill_pointer[fill_engine][4:0]};
  assign read_address        = {read_grant_engine, read_pointer[read_grant_engine][4:0]};
  assign write_address       = {write_engine, write_pointer[write_engine][4:0]};
  assign drain_address       = {drain_engine, drain_pointer[drain_engine][4:0]};
  assign write_lane_selected = write_lane[write_engine];

  // Word w of a beat sits in macro w of each buffer, so a write word needs
  // only the enable of its own macro.
  for (genvar w = 0; w < 4; w++) begin : g_macro
    hub_regfile_128x64 u_read_buffer (
      .write_clock   (mem_clk),
      .write_enable  (fill_valid),
      .write_address (fill_address),
      .write_data    (fill_data[64*w +: 64]),
      .read_clock    (core_clk),
      .read_enable   (read_grant_valid),
      .read_address  (read_address),
      .read_data     (read_data[64*w +: 64])
    );

    hub_regfile_128x64 u_write_buffer (
      .write_clock   (core_clk),
      .write_enable  (write_valid && write_lane_selected == w[1:0]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clock    (mem_clk),
      .read_enable   (drain_valid),
      .read_address  (drain_address),
      .read_data     (drain_data[64*w +: 64])
    );
  end

endmodule

// ----------------------------------------------------------------------------
// axi_master.sv
// AXI4 master of the stream engines
// ----------------------------------------------------------------------------

module axi_master
  import hub_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   run,
  input  logic                   clear,
  output logic                   idle,

  // Transfers from the core side
  input  logic [ENGINES-1:0]     transfer_request,
  output logic [ENGINES-1:0]     transfer_done,
  output logic [ENGINES-1:0]     transfer_error,
  input  logic [48*ENGINES-1:0]  hold_address,
  input  logic [24*ENGINES-1:0]  hold_stride,
  input  logic [12*ENGINES-1:0]  hold_count_minus1,
  input  logic [8*ENGINES-1:0]   hold_beats_minus1,
  input  logic [ENGINES-1:0]     hold_write,

  // Read buffer fill
  output logic                   fill_valid,
  output logic [1:0]             fill_engine,
  output logic [255:0]           fill_data,
  input  logic [6*ENGINES-1:0]   fill_space,

  // Write buffer drain
  output logic                   drain_valid,
  output logic [1:0]             drain_engine,
  input  logic [255:0]           drain_data,
  input  logic [6*ENGINES-1:0]   drain_available,

  // AXI4
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [3:0]             axi_awid,
  output logic [47:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [255:0]           axi_wdata,
  output logic [31:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [3:0]             axi_arid,
  output logic [47:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [3:0]             axi_rid,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast
);

  localparam int WRITE_QUEUE_DEPTH = 4;

  // Only the engine bits of the ID and the upper bit of a response are used
  logic [5:0] unused_response;

  assign unused_response = {axi_bid[3:2], axi_rid[3:2], axi_bresp[0], axi_rresp[0]};

  assign axi_awsize  = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_arsize  = 3'b101;
  assign axi_arburst = 2'b01;

  // --------------------------------------------------------------------------
  // Burst generators
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0] burst_valid;
  logic [47:0]        burst_address [ENGINES];
  logic [4:0]         burst_length  [ENGINES];
  logic [ENGINES-1:0] burst_write;
  logic [ENGINES-1:0] burst_grant;
  logic [ENGINES-1:0] burst_all_issued;

  for (genvar e = 0; e < ENGINES; e++) begin : g_burst
    stream_burst u_burst (
      .clock             (clock),
      .reset_n           (reset_n),
      .run               (run),
      .clear             (clear),
      .request           (transfer_request[e]),
      .hold_address      (hold_address[48*e +: 48]),
      .hold_stride       (hold_stride[24*e +: 24]),
      .hold_count_minus1 (hold_count_minus1[12*e +: 12]),
      .hold_beats_minus1 (hold_beats_minus1[8*e +: 8]),
      .hold_write        (hold_write[e]),
      .burst_valid       (burst_valid[e]),
      .burst_address     (burst_address[e]),
      .burst_length      (burst_length[e]),
      .burst_write       (burst_write[e]),
      .burst_grant       (burst_grant[e]),
      .all_issued        (burst_all_issued[e])
    );
  end

  // --------------------------------------------------------------------------
  // Buffer accounting
  // --------------------------------------------------------------------------

  logic [5:0]         reserved       [ENGINES];
  logic [5:0]         claimed        [ENGINES];
  logic [5:0]         reads_open     [ENGINES];
  logic [5:0]         writes_open    [ENGINES];
  logic [ENGINES-1:0] read_ready;
  logic [ENGINES-1:0] write_ready;
  logic [ENGINES-1:0] read_ready_held;
  logic [ENGINES-1:0] write_ready_held;

  // A read burst reserves its beats in the read buffer before it is issued,
  // and a write burst is issued only when all its beats are in the buffer.
  for (genvar e = 0; e < ENGINES; e++) begin : g_ready
    logic [5:0] free_beats;
    logic [5:0] ready_beats;

    assign free_beats     = fill_space[6*e +: 6] - reserved[e];
    assign ready_beats    = drain_available[6*e +: 6] - claimed[e];
    assign read_ready[e]  = run && burst_valid[e] && !burst_write[e] && {1'b0, burst_length[e]} <= free_beats;
    assign write_ready[e] = run && burst_valid[e] && burst_write[e] && {1'b0, burst_length[e]} <= ready_beats;
  end

  // The buffer checks are registered. A generator drops its burst on the
  // grant and presents the next one a cycle later, so a check made before
  // a grant is never used for the burst after it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_ready_held  <= '0;
      write_ready_held <= '0;
    end else begin
      read_ready_held  <= read_ready & burst_valid;
      write_ready_held <= write_ready & burst_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------

  logic [1:0]  read_last;
  logic        read_pick_valid;
  logic [1:0]  read_pick;
  logic        read_slot_free;
  logic        read_push;
  logic        read_output_free;
  logic        read_skid_valid;
  logic [1:0]  read_skid_engine;
  logic [47:0] read_skid_address;
  logic [7:0]  read_skid_length;
  logic [7:0]  read_pick_length;

  // A burst is granted into the output register, or into a skid register
  // while the output waits for arready. The grant then depends on flops
  // only, and arready reaches just these two registers.
  assign read_slot_free   = !read_skid_valid;
  assign read_push        = read_slot_free && read_pick_valid;
  assign read_output_free = !axi_arvalid || axi_arready;

  always_comb begin
    read_pick_valid = 1'b0;
    read_pick       = read_last;
    for (int step = 1; step <= ENGINES; step++) begin
      logic [1:0] candidate;
      candidate = read_last + step[1:0];
      if (!read_pick_valid && read_ready_held[candidate] && burst_valid[candidate] && run) begin
        read_pick_valid = 1'b1;
        read_pick       = candidate;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_arvalid <= 1'b0;
    end else if (read_output_free) begin
      axi_arvalid <= read_skid_valid || read_push;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || read_output_free) begin
      read_skid_valid <= 1'b0;
    end else if (read_push) begin
      read_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_last <= '0;
    end else if (read_push) begin
      read_last <= read_pick;
    end
  end

  assign read_pick_length = {3'd0, burst_length[read_pick] - 5'd1};

  always_ff @(posedge clock) begin
    if (read_push) begin
      read_skid_engine  <= read_pick;
      read_skid_address <= burst_address[read_pick];
      read_skid_length  <= read_pick_length;
    end
  end

  // arready only enables the load, the skid bit selects the source
  always_ff @(posedge clock) begin
    if (read_output_free && (read_skid_valid || read_push)) begin
      axi_arid   <= {2'b00, read_skid_valid ? read_skid_engine : read_pick};
      axi_araddr <= read_skid_valid ? read_skid_address : burst_address[read_pick];
      axi_arlen  <= read_skid_valid ? read_skid_length : read_pick_length;
    end
  end

  // --------------------------------------------------------------------------
  // Write address channel and write queue
  // --------------------------------------------------------------------------

  logic [1:0]  write_last;
  logic        write_pick_valid;
  logic [1:0]  write_pick;
  logic        write_slot_free;
  logic        write_output_free;
  logic        write_skid_valid;
  logic [1:0]  write_skid_engine;
  logic [47:0] write_skid_address;
  logic [7:0]  write_skid_length;
  logic [7:0]  write_pick_length;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_engine [WRITE_QUEUE_DEPTH];
  logic [4:0]  queue_length [WRITE_QUEUE_DEPTH];
  logic        queue_push;
  logic        queue_pop;

  // Granted as on the read side, through a skid register beside the output
  assign write_slot_free   = !write_skid_valid && queue_count != 3'(WRITE_QUEUE_DEPTH);
  assign write_output_free = !axi_awvalid || axi_awready;

  always_comb begin
    write_pick_valid = 1'b0;
    write_pick       = write_last;
    for (int step = 1; step <= ENGINES; step++) begin
      logic [1:0] candidate;
      candidate = write_last + step[1:0];
      if (!write_pick_valid && write_ready_held[candidate] && burst_valid[candidate] && run) begin
        write_pick_valid = 1'b1;
        write_pick       = candidate;
      end
    end
  end

  assign queue_push = write_slot_free && write_pick_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_awvalid <= 1'b0;
    end else if (write_output_free) begin
      axi_awvalid <= write_skid_valid || queue_push;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || write_output_free) begin
      write_skid_valid <= 1'b0;
    end else if (queue_push) begin
      write_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_last <= '0;
    end else if (queue_push) begin
      write_last <= write_pick;
    end
  end

  assign write_pick_length = {3'd0, burst_length[write_pick] - 5'd1};

  always_ff @(posedge clock) begin
    if (queue_push) begin
      write_skid_engine  <= write_pick;
      write_skid_address <= burst_address[write_pick];
      write_skid_length  <= write_pick_length;
    end
  end

  always_ff @(posedge clock) begin
    if (write_output_free && (write_skid_valid || queue_push)) begin
      axi_awid   <= {2'b00, write_skid_valid ? write_skid_engine : write_pick};
      axi_awaddr <= write_skid_valid ? write_skid_address : burst_address[write_pick];
      axi_awlen  <= write_skid_valid ? write_skid_length : write_pick_length;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_grant
    assign burst_grant[e] = (read_slot_free && read_pick_valid && read_pick == e[1:0])
                         || (queue_push && write_pick == e[1:0]);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue_engine[queue_tail] <= write_pick;
      queue_length[queue_tail] <= burst_length[write_pick];
    end
  end

  // --------------------------------------------------------------------------
  // Write data channel
  // --------------------------------------------------------------------------

  // Beats are read from the write buffer one cycle ahead into the output
  // register and one skid register, so the buffer read never waits on
  // wready.
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         read_in_flight;
  logic         flight_last;
  logic         flight_strobe;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_strobe;
  logic         output_free;
  logic [1:0]   occupancy;

  assign occupancy    = {1'b0, axi_wvalid} + {1'b0, skid_valid} + {1'b0, read_in_flight};
  assign beat_last    = (beat_count == queue_length[queue_head] - 5'd1);
  assign drain_valid  = (queue_count != 3'd0) && (occupancy < 2'd2);
  assign drain_engine = queue_engine[queue_head];
  assign queue_pop    = drain_valid && beat_last;
  assign output_free  = !axi_wvalid || axi_wready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_count     <= '0;
      read_in_flight <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      read_in_flight <= drain_valid;
      if (drain_valid) begin
        beat_count <= beat_last ? 5'd0 : beat_count + 5'd1;
      end
      if (output_free) begin
        skid_valid <= skid_valid && read_in_flight;
      end else if (read_in_flight) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Beats sent after the core side has gone into reset carry no strobes,
  // because the transfer they belong to was lost with it.
  always_ff @(posedge clock) begin
    if (drain_valid) begin
      flight_last   <= beat_last;
      flight_strobe <= run;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_wvalid <= 1'b0;
    end else if (output_free) begin
      axi_wvalid <= skid_valid || read_in_flight;
    end
  end

  always_ff @(posedge clock) begin
    if (output_free) begin
      if (skid_valid) begin
        axi_wdata <= skid_data;
        axi_wlast <= skid_last;
        axi_wstrb <= {32{skid_strobe}};
      end else begin
        axi_wdata <= drain_data;
        axi_wlast <= flight_last;
        axi_wstrb <= {32{flight_strobe}};
      end
    end
    if (read_in_flight && (skid_valid || !output_free)) begin
      skid_data   <= drain_data;
      skid_last   <= flight_last;
      skid_strobe <= flight_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and write response channels
  // --------------------------------------------------------------------------

  logic         response_valid;
  logic [1:0]   response_engine;
  logic         response_last;
  logic         response_error;
  logic [255:0] response_data;
  logic         answer_valid;
  logic [1:0]   answer_engine;
  logic         answer_error;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      answer_valid   <= 1'b0;
    end else begin
      response_valid <= axi_rvalid && axi_rready;
      answer_valid   <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clock) begin
    response_engine <= axi_rid[1:0];
    response_last   <= axi_rlast;
    response_error  <= axi_rresp[1];
    response_data   <= axi_rdata;
    answer_engine   <= axi_bid[1:0];
    answer_error    <= axi_bresp[1];
  end

  // Responses that arrive while the core side is in reset are dropped.
  assign fill_valid  = response_valid && run;
  assign fill_engine = response_engine;
  assign fill_data   = response_data;

  // --------------------------------------------------------------------------
  // Per engine counters and completion
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic read_granted;
    logic write_granted;
    logic read_beat;
    logic read_closed;
    logic write_closed;
    logic drained;

    assign read_granted  = read_slot_free && read_pick_valid && read_pick == e[1:0];
    assign write_granted = queue_push && write_pick == e[1:0];
    assign read_beat     = response_valid && response_engine == e[1:0];
    assign read_closed   = read_beat && response_last;
    assign write_closed  = answer_valid && answer_engine == e[1:0];
    assign drained       = drain_valid && drain_engine == e[1:0];

    always_ff @(posedge clock) begin
      if (!reset_n || clear) begin
        reserved[e]    <= '0;
        claimed[e]     <= '0;
        reads_open[e]  <= '0;
        writes_open[e] <= '0;
      end else begin
        reserved[e]    <= reserved[e] + (read_granted ? {1'b0, burst_length[e]} : 6'd0) - {5'd0, read_beat};
        claimed[e]     <= claimed[e] + (write_granted ? {1'b0, burst_length[e]} : 6'd0) - {5'd0, drained};
        reads_open[e]  <= reads_open[e] + {5'd0, read_granted} - {5'd0, read_closed};
        writes_open[e] <= writes_open[e] + {5'd0, write_granted} - {5'd0, write_closed};
      end
    end

    // Error bits are set ahead of the done bits and held until the request
    // falls, so the core side reads them together.
    always_ff @(posedge clock) begin
      if (!reset_n || clear) begin
        transfer_done[e]  <= 1'b0;
        transfer_error[e] <= 1'b0;
      end else if (!transfer_request[e]) begin
        transfer_done[e]  <= 1'b0;
        transfer_error[e] <= 1'b0;
      end else begin
        if ((read_beat && response_error) || (write_closed && answer_error)) begin
          transfer_error[e] <= 1'b1;
        end
        if (run && burst_all_issued[e] && reads_open[e] == 6'd0 && writes_open[e] == 6'd0 && !read_beat && !write_closed) begin
          transfer_done[e] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle for the reset handshake
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0] engine_open;

  for (genvar e = 0; e < ENGINES; e++) begin : g_open
    assign engine_open[e] = (reads_open[e] != 6'd0) || (writes_open[e] != 6'd0);
  end

  assign idle = (engine_open == '0)
             && !axi_arvalid
             && !axi_awvalid
             && !read_skid_valid
             && !write_skid_valid
             && !axi_wvalid
             && (queue_count == 3'd0)
             && !skid_valid
             && !read_in_flight
             && !response_valid
             && !answer_valid;

endmodule

// ----------------------------------------------------------------------------
// bus_queue.sv
// Bus queue with one linked list per destination
// ----------------------------------------------------------------------------

module bus_queue
  import hub_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,

  // Operand moved in from a port
  input  logic                   divert_take,
  input  logic [BUS_PORTS-1:0]   divert_mask,
  input  logic                   divert_multicast,
  input  logic [2:0]             divert_source,
  input  logic [DATA_BITS-1:0]   divert_data,
  input  logic [1:0]             divert_type,
  output logic                   accept_unicast,
  output logic                   accept_multicast,

  // List heads
  output logic [BUS_PORTS-1:0]   list_busy,
  output logic [BUS_PORTS-1:0]   head_valid,
  input  logic [BUS_PORTS-1:0]   head_take,
  output logic [DATA_BITS-1:0]   read_data,
  output logic [1:0]             read_type,
  output logic [2:0]             read_source
);

  localparam int LISTS       = BUS_PORTS;
  localparam int ENTRIES     = QUEUE_ENTRIES;
  localparam int ENTRY_BITS  = $clog2(QUEUE_ENTRIES);
  localparam int COUNT_BITS  = ENTRY_BITS + 1;
  localparam int WORD_BITS   = 92;
  localparam int STORED_BITS = DATA_BITS + 5;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [DATA_BITS-1:0]                copy_data;
  logic [1:0]                          copy_type;
  logic [2:0]                          copy_source;
  logic [LISTS-1:0]                    copy_mask;
  logic [LISTS-1:0]                    copy_list_onehot;
  logic [3:0]                          copy_count;
  logic [ENTRIES-1:0]                  free;
  logic [ENTRY_BITS-1:0]               allocation;
  logic                                allocation_valid;
  logic [COUNT_BITS-1:0]               free_count;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]  next_entry;
  logic [LISTS-1:0][ENTRY_BITS-1:0]    head_entry;
  logic [LISTS-1:0][ENTRY_BITS-1:0]    tail_entry;
  logic [LISTS-1:0]                    filled;

  // --------------------------------------------------------------------------
  // Copy writer, one copy per cycle
  // --------------------------------------------------------------------------

  logic                  writing;
  logic [LISTS-1:0]      copy_mask_next;
  logic [LISTS-1:0]      copy_list_next;
  logic [3:0]            copy_count_next;

  assign writing = |copy_mask;

  // The list written next is kept one-hot in flops beside the copy mask,
  // so the tail lookup and the link write start from registers
  assign copy_mask_next = (copy_mask & ~copy_list_onehot) | (divert_take ? divert_mask : '0);

  always_comb begin
    copy_list_next = '0;
    for (int d = LISTS - 1; d >= 0; d--) begin
      if (copy_mask_next[d]) begin
        copy_list_next = LISTS'(1) << d;
      end
    end
  end

  // Operand register, loaded the cycle after the divert grant
  logic copy_clock;

  hub_clock_gate u_copy_gate (
    .clock       (core_clk),
    .enable      (divert_take),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_data   <= divert_data;
    copy_type   <= divert_type;
    copy_source <= divert_source;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      copy_mask        <= '0;
      copy_list_onehot <= '0;
      copy_count       <= '0;
    end else begin
      copy_mask        <= copy_mask_next;
      copy_list_onehot <= copy_list_next;
      copy_count       <= copy_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Admission of the next divert
  // --------------------------------------------------------------------------

  // The copy register must be free when the next operand arrives, so a
  // divert still in flight leaves room only behind a single unicast copy.
  // Entries still owed to copies count as taken. The checks are made a
  // cycle ahead from the next counts, once for a cycle without a divert
  // and once for a cycle that takes a unicast, and registered, so that the
  // arbitration reads flops and the divert of that cycle only selects.
  logic [COUNT_BITS-1:0] free_count_next;
  logic [COUNT_BITS-1:0] owed_next;
  logic                  admit_idle_unicast;
  logic                  admit_idle_multicast;
  logic                  admit_after_unicast;
  logic                  admit_after_multicast;

  assign copy_count_next = copy_count - 4'(writing) + (divert_take ? (divert_multicast ? 4'd8 : 4'd1) : 4'd0);
  assign free_count_next = free_count - COUNT_BITS'(writing) + COUNT_BITS'(|head_take);
  assign owed_next       = COUNT_BITS'(copy_count_next);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      admit_idle_unicast    <= 1'b1;
      admit_idle_multicast  <= 1'b1;
      admit_after_unicast   <= 1'b1;
      admit_after_multicast <= 1'b1;
    end else begin
      admit_idle_unicast    <= (copy_count_next <= 4'd2) && free_count_next >= owed_next + COUNT_BITS'(1);
      admit_idle_multicast  <= (copy_count_next <= 4'd2) && free_count_next >= owed_next + COUNT_BITS'(BUS_PORTS);
      admit_after_unicast   <= (copy_count_next <= 4'd1) && free_count_next >= owed_next + COUNT_BITS'(2);
      admit_after_multicast <= (copy_count_next <= 4'd1)
                            && free_count_next >= owed_next + COUNT_BITS'(BUS_PORTS + 1);
    end
  end

  // A multicast in flight admits nothing
  always_comb begin
    if (divert_take) begin
      accept_unicast   = !divert_multicast && admit_after_unicast;
      accept_multicast = !divert_multicast && admit_after_multicast;
    end else begin
      accept_unicast   = admit_idle_unicast;
      accept_multicast = admit_idle_multicast;
    end
  end

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------

  logic                  taking;
  logic [ENTRY_BITS-1:0] take_entry;
  logic [ENTRY_BITS-1:0] take_tail;
  logic [ENTRIES-1:0]    take_onehot;

  assign taking = |head_take;

  // One list pops per cycle, so one lookup serves every list
  always_comb begin
    take_entry = '0;
    take_tail  = '0;
    for (int d = 0; d < LISTS; d++) begin
      if (head_take[d]) begin
        take_entry = take_entry | head_entry[d];
        take_tail  = take_tail | tail_entry[d];
      end
    end
  end

  logic [ENTRY_BITS-1:0] take_next;
  logic                  take_last;

  assign take_next   = next_entry[take_entry];
  assign take_last   = take_entry == take_tail;
  assign take_onehot = taking ? (ENTRIES'(1) << take_entry) : '0;

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] write_word;

  // Upper bits of the word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {{(WORD_BITS - STORED_BITS){1'b0}}, copy_type, copy_source, copy_data};

  hub_regfile_32x46 u_memory (
    .clock         (core_clk),
    .read_enable   (taking),
    .read_address  (take_entry),
    .read_data     (read_word),
    .write_enable  (writing),
    .write_address (allocation),
    .write_data    (write_word)
  );

  assign read_data   = read_word[DATA_BITS-1:0];
  assign read_source = read_word[DATA_BITS+2:DATA_BITS];
  assign read_type   = read_word[DATA_BITS+4:DATA_BITS+3];

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------

  // The entry for the next copy is picked a cycle ahead and held in
  // allocation, out of the free vector, so the write address, the list
  // pointers and the link write all start from flops. An entry freed while
  // the free vector is empty goes straight to allocation.
  logic [ENTRIES-1:0]    pool_first;
  logic [ENTRY_BITS-1:0] pool_index;
  logic                  pool_empty;
  logic                  refill;
  logic                  recycle;

  always_comb begin
    pool_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pool_first[e] = free[e] && !(|(free & ((ENTRIES'(1) << e) - ENTRIES'(1))));
      if (pool_first[e]) begin
        pool_index = pool_index | ENTRY_BITS'(e);
      end
    end
  end

  assign pool_empty = !(|free);
  assign refill     = writing || !allocation_valid;
  assign recycle    = refill && pool_empty && taking;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      allocation       <= '0;
      allocation_valid <= 1'b1;
      free             <= {{(ENTRIES - 1){1'b1}}, 1'b0};
      free_count       <= COUNT_BITS'(ENTRIES);
    end else begin
      if (refill) begin
        allocation       <= pool_empty ? take_entry : pool_index;
        allocation_valid <= !pool_empty || taking;
      end
      free       <= (free & ~(refill ? pool_first : '0)) | (recycle ? '0 : take_onehot);
      free_count <= free_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------

  logic [LISTS-1:0]      popping;
  logic [LISTS-1:0]      appending;
  logic [LISTS-1:0]      emptying;
  logic [LISTS-1:0]      filled_next;
  logic [ENTRY_BITS-1:0] copy_tail;
  logic                  linking;

  always_comb begin
    copy_tail = '0;
    for (int d = 0; d < LISTS; d++) begin
      popping[d]   = head_take[d];
      appending[d] = copy_list_onehot[d];
      emptying[d]  = popping[d] && take_last;
      if (copy_list_onehot[d]) begin
        copy_tail = copy_tail | tail_entry[d];
      end
    end
  end

  assign filled_next = (filled & ~emptying) | appending;

  // Link behind the tail of a filled list. The link is also written when
  // that tail leaves in the same cycle, which is harmless: the freed entry
  // gets a new link before it can be read again.
  assign linking = |(filled & copy_list_onehot);

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (linking && (copy_tail == ENTRY_BITS'(e))) begin
        next_entry[e] <= allocation;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int d = 0; d < LISTS; d++) begin
      if (appending[d] && (!filled[d] || emptying[d])) begin
        head_entry[d] <= allocation;
      end else if (popping[d]) begin
        head_entry[d] <= take_next;
      end
      if (appending[d]) begin
        tail_entry[d] <= allocation;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  // The arbiter reads its own copies of the list flags, loaded from the
  // same next state as the flags above, so that the copies can sit beside
  // the arbiter while the lists stay beside the macros
  logic [LISTS-1:0] head_ready;
  logic [LISTS-1:0] busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_ready <= '0;
      busy       <= '0;
    end else begin
      head_ready <= filled_next;
      busy       <= filled_next | copy_mask_next;
    end
  end

  assign head_valid = head_ready;
  assign list_busy  = busy;

endmodule

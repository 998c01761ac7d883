// ----------------------------------------------------------------------------
// hub_reference_model.sv
// Untimed reference model and scoreboard of the hub
// ----------------------------------------------------------------------------

package hub_reference_model_pkg;

  import hub_pkg::*;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int unsigned error_count;
  string       first_error;
  string       error_texts [$];
  longint      current_cycle;

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    error_texts.push_back(text);
    if (error_count <= 40)
      $display("[cycle %0d] ERROR: %s", current_cycle, text);
  endfunction

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] operand_pattern(int src, int serial);
    logic [63:0] value;
    value = mix64({32'(src), 32'(serial)});
    return {value[63:22], 6'(src), 16'(serial)};
  endfunction

  // --------------------------------------------------------------------------
  // Memory image, shared by the AXI memory model and the checks
  // --------------------------------------------------------------------------

  logic [255:0] memory_beats [longint unsigned];

  typedef struct {
    longint unsigned low;
    longint unsigned high;
    bit              on_read;
    bit              on_write;
  } error_range_t;

  error_range_t axi_error_ranges [$];

  function automatic logic [255:0] background_beat(longint unsigned beat_address);
    logic [255:0] beat;
    for (int word = 0; word < 4; word++)
      beat[64*word +: 64] = mix64({beat_address[59:0], 4'(word)} ^ 64'h5EED_0000_0000_0000);
    return beat;
  endfunction

  function automatic logic [255:0] memory_read_beat(longint unsigned byte_address);
    longint unsigned beat_address;
    beat_address = byte_address >> 5;
    if (memory_beats.exists(beat_address))
      return memory_beats[beat_address];
    return background_beat(beat_address);
  endfunction

  function automatic void memory_write_beat(longint unsigned byte_address, logic [255:0] data,
                                            logic [31:0] strobe);
    logic [255:0] beat;
    beat = memory_read_beat(byte_address);
    for (int lane = 0; lane < 32; lane++)
      if (strobe[lane])
        beat[8*lane +: 8] = data[8*lane +: 8];
    memory_beats[byte_address >> 5] = beat;
  endfunction

  function automatic logic [63:0] memory_read_word(longint unsigned byte_address);
    logic [255:0] beat;
    beat = memory_read_beat(byte_address);
    return beat[64*byte_address[4:3] +: 64];
  endfunction

  function automatic bit address_has_error(longint unsigned low, longint unsigned high, bit write);
    foreach (axi_error_ranges[i])
      if (low <= axi_error_ranges[i].high && high >= axi_error_ranges[i].low &&
          ((write && axi_error_ranges[i].on_write) || (!write && axi_error_ranges[i].on_read)))
        return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Stream transfer
  // --------------------------------------------------------------------------

  class stream_transfer;
    int              serial;
    int              requester;
    int              tag;
    logic [63:0]     word0;
    logic [63:0]     word1;
    longint          accept_cycle;
    bit              write;
    int              pattern;
    int              blocks;
    int              block_words;
    longint unsigned base;
    longint unsigned stride;
    int              scratch_address;
    int              target;
    bit              touched [64];
    int              word_count [64];
    // memory byte address of each word of a core, in scratchpad order
    longint unsigned word_address [64][$];
    int              delivered [64];
    int              pushed [64];
    bit              start_seen [64];
    bit              source_done [64];
    longint          last_done_cycle;
    bit              axi_error;
    bit              abort_allowed;
    bit              done;
    int              status;
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    logic [3:0]  kind;
    longint      sent_cycle;
  } operand_record_t;

  typedef struct {
    int     core;
    int     object;
    longint cycle;
  } release_record_t;

  typedef struct {
    int     object;
    longint complete_cycle;
    int     cores [$];
  } release_group_t;

  typedef struct {
    int  kind;
    int  object;
    int  code;
    int  other_code;
  } sync_expect_t;

  typedef struct {
    int     code;
    int     core;
    longint cycle;
    bit     seen;
  } event_expect_t;

  typedef struct {
    int          core;
    logic [3:0]  kind;
    int          tag;
    logic [63:0] data;
    longint      cycle;
  } stream_message_t;

  typedef struct {
    int     core;
    bit     accepted;
    bit     descriptor_error;
    int     tag;
    longint cycle;
  } accept_record_t;

  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
    longint      cycle;
    bit          sequence_error;
  } descriptor_record_t;

  class hub_reference_model;

    // Operands
    operand_record_t expected_operands [64*64*2][$];
    int              operands_outstanding;
    longint          operands_delivered;
    longint          largest_latency;
    longint          latency_sum;

    // Expected counters, cleared when the bench reads the register
    int              expected_dropped;
    int              expected_sync_errors;
    int              expected_stream_errors;
    int              expected_discarded;

    // Events
    bit              event_enable [3];
    event_expect_t   expected_events [$];
    int              event_window;
    longint          events_matched;

    // Sync objects
    int              object_kind [OBJECTS];
    int              object_target [OBJECTS];
    int              barrier_count [OBJECTS];
    int              barrier_waiting [OBJECTS][$];
    int              lock_holder [OBJECTS];
    int              lock_waiters [OBJECTS][$];
    longint          lock_waiter_cycle [OBJECTS][$];
    int              lock_tie_cycles;
    int              core_waiting [64];
    sync_expect_t    expected_sync [64][$];
    release_record_t release_log [$];
    release_group_t  release_groups [$];
    int              grants_seen;
    longint          last_sync_response_cycle [64];

    // Streams
    descriptor_record_t pending_descriptors [64][$];
    logic [63:0]        open_word0 [64];
    bit                 word0_open [64];
    int                 engine_sequence [ENGINES];
    stream_transfer     transfers [int];
    accept_record_t     accept_log [$];
    stream_message_t    early_messages [$];
    stream_transfer     finished [$];
    stream_transfer     ended_writes [$];
    int                 transfer_serial;
    bit                 memory_side_down;
    bit                 memory_in_reset;
    longint             memory_reset_cycle;
    bit                 busy_allowed;
    longint             last_done_cycle;
    int                 done_count;
    int                 status_count [4];

    function new();
      lock_tie_cycles = 8;
      event_window = 40;
      reset_core_domain();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: everything on core_clk is lost
    // ------------------------------------------------------------------------

    function void reset_core_domain();
      foreach (expected_operands[i])
        expected_operands[i].delete();
      operands_outstanding = 0;
      expected_dropped = 0;
      expected_sync_errors = 0;
      expected_stream_errors = 0;
      expected_discarded = 0;
      foreach (event_enable[i])
        event_enable[i] = 1;
      expected_events.delete();
      for (int object = 0; object < OBJECTS; object++) begin
        object_kind[object] = KIND_FREE;
        object_target[object] = 0;
        barrier_count[object] = 0;
        barrier_waiting[object].delete();
        lock_holder[object] = -1;
        lock_waiters[object].delete();
        lock_waiter_cycle[object].delete();
      end
      for (int core = 0; core < 64; core++) begin
        core_waiting[core] = -1;
        expected_sync[core].delete();
        pending_descriptors[core].delete();
        word0_open[core] = 0;
      end
      foreach (engine_sequence[i])
        engine_sequence[i] = -1;
      transfers.delete();
      early_messages.delete();
      ended_writes.delete();
      memory_side_down = 0;
      memory_in_reset = 0;
      busy_allowed = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Messages sent by a core
    // ------------------------------------------------------------------------

    // a word 0 not directly followed by its word 1 is dropped as illegal
    function void close_descriptor(int core, longint cycle);
      if (!word0_open[core])
        return;
      illegal_sent(core);
      word0_open[core] = 0;
    endfunction

    function void message_sent(int core, logic [3:0] kind, logic [5:0] index, logic [63:0] data,
                               longint cycle);
      if (kind[3:2] != 2'b00 && kind != TYPE_DESCRIPTOR_0 && kind != TYPE_DESCRIPTOR_1)
        close_descriptor(core, cycle);
      case (kind)
        TYPE_OPERAND, TYPE_ROW_MULTICAST, TYPE_COLUMN_MULTICAST:
          operand_sent(core, kind, index, data, cycle);
        TYPE_LOCK_ACQUIRE, TYPE_LOCK_RELEASE, TYPE_BARRIER_ARRIVE:
          sync_request_sent(core, kind, int'(data[9:0]), cycle);
        TYPE_DESCRIPTOR_0: begin
          close_descriptor(core, cycle);
          open_word0[core] = data;
          word0_open[core] = 1;
          return;
        end
        TYPE_DESCRIPTOR_1: begin
          descriptor_record_t record;
          if (!word0_open[core]) begin
            illegal_sent(core);
            return;
          end
          record.word0 = open_word0[core];
          record.word1 = data;
          record.cycle = cycle;
          record.sequence_error = 0;
          pending_descriptors[core].push_back(record);
          word0_open[core] = 0;
          return;
        end
        TYPE_WRITE_DATA: ;
        default:
          illegal_sent(core);
      endcase
    endfunction

    function void illegal_sent(int core);
      expected_dropped++;
      if (event_enable[0])
        add_event(EVENT_DROPPED_OPERAND, core, current_cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    static function int operand_key(int src, int dst, bit column_bus);
      return ((src * 64) + dst) * 2 + int'(column_bus);
    endfunction

    static function bit operand_route(int src, logic [3:0] kind, logic [5:0] index,
                                      output int destinations [$], output bit column_bus);
      int row;
      int column;
      row = src / 8;
      column = src % 8;
      destinations.delete();
      column_bus = 0;
      case (kind)
        TYPE_OPERAND: begin
          if (int'(index[5:3]) == row) begin
            destinations.push_back(int'(index));
            column_bus = 0;
          end
          else if (int'(index[2:0]) == column) begin
            destinations.push_back(int'(index));
            column_bus = 1;
          end
          else
            return 0;
        end
        TYPE_ROW_MULTICAST: begin
          if (int'(index[5:3]) != row)
            return 0;
          for (int k = 0; k < 8; k++)
            destinations.push_back(row * 8 + k);
          column_bus = 0;
        end
        TYPE_COLUMN_MULTICAST: begin
          if (int'(index[2:0]) != column)
            return 0;
          for (int k = 0; k < 8; k++)
            destinations.push_back(k * 8 + column);
          column_bus = 1;
        end
        default:
          return 0;
      endcase
      return 1;
    endfunction

    function void operand_sent(int src, logic [3:0] kind, logic [5:0] index, logic [63:0] data,
                               longint cycle);
      int destinations [$];
      bit column_bus;
      if (!operand_route(src, kind, index, destinations, column_bus)) begin
        illegal_sent(src);
        return;
      end
      foreach (destinations[i]) begin
        operand_record_t record;
        record.data = data;
        record.kind = kind;
        record.sent_cycle = cycle;
        expected_operands[operand_key(src, destinations[i], column_bus)].push_back(record);
        operands_outstanding++;
      end
    endfunction

    function void operand_received(int dst, int src, logic [3:0] kind, logic [63:0] data,
                                   longint cycle);
      bit column_bus;
      int key;
      operand_record_t record;
      if (kind == TYPE_COLUMN_MULTICAST)
        column_bus = 1;
      else
        column_bus = (src / 8) != (dst / 8);
      key = operand_key(src, dst, column_bus);
      if (expected_operands[key].size() == 0) begin
        report_error($sformatf("operand at core %0d from core %0d (type %0h, data %h) was not expected",
                               dst, src, kind, data));
        return;
      end
      record = expected_operands[key][0];
      if (record.data !== data || record.kind !== kind) begin
        report_error($sformatf("operand at core %0d from core %0d: got type %0h data %h, expected type %0h data %h (next of %0d in order)",
                               dst, src, kind, data, record.kind, record.data,
                               expected_operands[key].size()));
        return;
      end
      void'(expected_operands[key].pop_front());
      operands_outstanding--;
      operands_delivered++;
      latency_sum += cycle - record.sent_cycle;
      if (cycle - record.sent_cycle > largest_latency)
        largest_latency = cycle - record.sent_cycle;
    endfunction

    function void check_operands_drained(string label);
      int shown;
      if (operands_outstanding == 0)
        return;
      report_error($sformatf("%s: %0d operands never delivered", label, operands_outstanding));
      shown = 0;
      foreach (expected_operands[key])
        if (expected_operands[key].size() > 0 && shown < 6) begin
          $display("  missing: core %0d to core %0d on the %s bus, %0d operands, first data %h sent at cycle %0d",
                   key / 128, (key / 2) % 64, key % 2 ? "column" : "row",
                   expected_operands[key].size(), expected_operands[key][0].data,
                   expected_operands[key][0].sent_cycle);
          shown++;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sync objects
    // ------------------------------------------------------------------------

    function void object_written(int object, int kind, int target);
      object_kind[object] = kind;
      object_target[object] = target;
      barrier_count[object] = 0;
      barrier_waiting[object].delete();
      lock_holder[object] = -1;
      lock_waiters[object].delete();
      lock_waiter_cycle[object].delete();
    endfunction

    // other_code: a second code that the specification leaves possible
    function void expect_sync_error(int core, int object, int code, int other_code = -1);
      sync_expect_t entry;
      entry.kind = TYPE_SYNC_ERROR;
      entry.object = object;
      entry.code = code;
      entry.other_code = other_code;
      expected_sync[core].push_back(entry);
      expected_sync_errors++;
      if (event_enable[1])
        add_event(EVENT_SYNC_ERROR, core, current_cycle);
    endfunction

    // checks in the order of code 4, then 1 or 2, then 3
    function void sync_request_sent(int core, logic [3:0] kind, int object, longint cycle);
      int object_type;
      object_type = object_kind[object];

      // Release
      if (kind == TYPE_LOCK_RELEASE) begin
        if (object_type != KIND_LOCK) begin
          expect_sync_error(core, object, SYNC_ERROR_KIND);
          return;
        end
        if (lock_holder[object] != core) begin
          expect_sync_error(core, object, SYNC_ERROR_NOT_HOLDER);
          return;
        end
        lock_holder[object] = -1;
        return;
      end

      // Acquire
      if (kind == TYPE_LOCK_ACQUIRE) begin
        if (object_type != KIND_LOCK) begin
          expect_sync_error(core, object, SYNC_ERROR_KIND);
          return;
        end
        if (core_waiting[core] >= 0 || lock_holder[object] == core) begin
          expect_sync_error(core, object, SYNC_ERROR_WAITING);
          return;
        end
        lock_waiters[object].push_back(core);
        lock_waiter_cycle[object].push_back(cycle);
        core_waiting[core] = object;
        return;
      end

      // Arrive
      if (object_type != KIND_BARRIER) begin
        expect_sync_error(core, object, SYNC_ERROR_KIND);
        return;
      end
      if (core_waiting[core] >= 0) begin
        expect_sync_error(core, object, SYNC_ERROR_WAITING);
        return;
      end
      if (object_target[object] == 0 || object_target[object] > 64) begin
        expect_sync_error(core, object, SYNC_ERROR_BEYOND);
        return;
      end
      barrier_waiting[object].push_back(core);
      core_waiting[core] = object;
      barrier_count[object]++;
      if (barrier_count[object] >= object_target[object]) begin
        release_group_t group;
        group.object = object;
        group.complete_cycle = cycle;
        foreach (barrier_waiting[object][i]) begin
          sync_expect_t entry;
          entry.kind = TYPE_BARRIER_RELEASE;
          entry.object = object;
          entry.code = 0;
          entry.other_code = -1;
          expected_sync[barrier_waiting[object][i]].push_back(entry);
          group.cores.push_back(barrier_waiting[object][i]);
        end
        release_groups.push_back(group);
        barrier_waiting[object].delete();
        barrier_count[object] = 0;
      end
    endfunction

    static function int release_rank(int core);
      int row;
      row = core / 8;
      return (row < 4 ? row : 7 - row) * 64 + core;
    endfunction

    function void sync_response_received(int core, logic [3:0] kind, logic [63:0] data,
                                         longint cycle);
      int object;
      int code;
      object = int'(data[9:0]);
      code = int'(data[15:12]);
      last_sync_response_cycle[core] = cycle;
      if ((kind == TYPE_SYNC_ERROR && (data[63:16] != 0 || data[11:10] != 0)) ||
          (kind != TYPE_SYNC_ERROR && data[63:10] != 0))
        report_error($sformatf("sync response type %0h at core %0d: data %h has bits set outside its fields",
                               kind, core, data));
      if (kind == TYPE_LOCK_GRANT) begin
        int position;
        position = -1;
        foreach (lock_waiters[object][i])
          if (lock_waiters[object][i] == core && position < 0)
            position = i;
        if (position < 0) begin
          report_error($sformatf("LOCK_GRANT of object %0d to core %0d, which does not wait on it (holder %0d, %0d waiting, core waits on %0d)",
                                 object, core, lock_holder[object], lock_waiters[object].size(),
                                 core_waiting[core]));
          return;
        end
        if (lock_holder[object] >= 0) begin
          report_error($sformatf("LOCK_GRANT of object %0d to core %0d while core %0d still holds it",
                                 object, core, lock_holder[object]));
          return;
        end
        foreach (lock_waiters[object][i])
          if (lock_waiter_cycle[object][i] + lock_tie_cycles < lock_waiter_cycle[object][position])
            report_error($sformatf("LOCK_GRANT of object %0d to core %0d (acquired at cycle %0d) before core %0d (acquired at cycle %0d): not FIFO",
                                   object, core, lock_waiter_cycle[object][position],
                                   lock_waiters[object][i], lock_waiter_cycle[object][i]));
        lock_waiters[object].delete(position);
        lock_waiter_cycle[object].delete(position);
        lock_holder[object] = core;
        core_waiting[core] = -1;
        grants_seen++;
        return;
      end
      if (kind == TYPE_BARRIER_RELEASE || kind == TYPE_SYNC_ERROR) begin
        int position;
        position = -1;
        foreach (expected_sync[core][i])
          if (position < 0 && expected_sync[core][i].kind == int'(kind) &&
              expected_sync[core][i].object == object &&
              (kind != TYPE_SYNC_ERROR || expected_sync[core][i].code == code ||
               expected_sync[core][i].other_code == code))
            position = i;
        if (position < 0) begin
          report_error($sformatf("%s of object %0d (code %0d) at core %0d was not expected",
                                 kind == TYPE_SYNC_ERROR ? "SYNC_ERROR" : "BARRIER_RELEASE",
                                 object, code, core));
          return;
        end
        expected_sync[core].delete(position);
        if (kind == TYPE_BARRIER_RELEASE) begin
          release_record_t record;
          if (core_waiting[core] == object)
            core_waiting[core] = -1;
          record.core = core;
          record.object = object;
          record.cycle = cycle;
          release_log.push_back(record);
        end
        return;
      end
      report_error($sformatf("core %0d got service type %0h on the sync path", core, kind));
    endfunction

    // Releases of the groups from first_group on, against farthest-first order.
    // A group joins the walk no later than join_latency cycles after its last
    // arrival was sent, and no earlier than its first release shows.
    function void check_release_order(int first_group, int join_latency, string label);
      int             pending [$];
      int             joined;
      int             group_of [64];
      release_record_t releases [$];
      int             released_total;
      int             group_total;
      foreach (group_of[i])
        group_of[i] = -1;
      group_total = 0;
      for (int g = first_group; g < release_groups.size(); g++)
        group_total += release_groups[g].cores.size();
      foreach (release_log[i])
        if (release_log[i].cycle >= release_groups[first_group].complete_cycle)
          releases.push_back(release_log[i]);
      joined = first_group;
      released_total = 0;
      foreach (releases[r]) begin
        int g_needed;
        int best;
        int position;
        // groups that must have joined by now
        while (joined < release_groups.size() &&
               release_groups[joined].complete_cycle + join_latency < releases[r].cycle) begin
          foreach (release_groups[joined].cores[i])
            pending.push_back(release_groups[joined].cores[i]);
          joined++;
        end
        // groups that have shown to have joined
        position = -1;
        foreach (pending[i])
          if (pending[i] == releases[r].core)
            position = i;
        while (position < 0 && joined < release_groups.size()) begin
          foreach (release_groups[joined].cores[i])
            pending.push_back(release_groups[joined].cores[i]);
          joined++;
          foreach (pending[i])
            if (pending[i] == releases[r].core)
              position = i;
        end
        if (position < 0) begin
          report_error($sformatf("%s: release of core %0d at cycle %0d belongs to no pending group",
                                 label, releases[r].core, releases[r].cycle));
          return;
        end
        best = pending[0];
        foreach (pending[i])
          if (release_rank(pending[i]) < release_rank(best))
            best = pending[i];
        if (best != releases[r].core) begin
          // a release in the same cycle at another port is not ordered
          bit tie;
          tie = 0;
          if (r + 1 < releases.size() && releases[r + 1].cycle == releases[r].cycle)
            tie = 1;
          if (r > 0 && releases[r - 1].cycle == releases[r].cycle)
            tie = 1;
          if (!tie) begin
            report_error($sformatf("%s: core %0d released at cycle %0d while core %0d, farther, was pending",
                                   label, releases[r].core, releases[r].cycle, best));
            return;
          end
        end
        pending.delete(position);
        released_total++;
      end
      if (released_total != group_total)
        report_error($sformatf("%s: %0d releases seen, %0d expected", label, released_total, group_total));
    endfunction

    function int sync_waiting();
      int total;
      total = 0;
      for (int core = 0; core < 64; core++)
        total += expected_sync[core].size();
      for (int object = 0; object < OBJECTS; object++)
        total += lock_waiters[object].size();
      return total;
    endfunction

    function void check_sync_drained(string label);
      for (int core = 0; core < 64; core++)
        if (expected_sync[core].size() > 0)
          report_error($sformatf("%s: core %0d still expects %0d sync responses (first: type %0h object %0d code %0d)",
                                 label, core, expected_sync[core].size(), expected_sync[core][0].kind,
                                 expected_sync[core][0].object, expected_sync[core][0].code));
      for (int object = 0; object < OBJECTS; object++)
        if (lock_waiters[object].size() > 0 && lock_holder[object] < 0)
          report_error($sformatf("%s: lock %0d is free but core %0d still waits for it",
                                 label, object, lock_waiters[object][0]));
    endfunction

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    static function int largest_core_count(logic [63:0] word0, logic [63:0] word1);
      int blocks;
      int block_words;
      blocks = int'(word0[63:52]) + 1;
      block_words = (int'(word1[7:0]) + 1) * 4;
      case (int'(word0[50:48]))
        1, 2: return ((blocks + 7) / 8) * block_words;
        3: return ((blocks + 63) / 64) * block_words;
        default: return blocks * block_words;
      endcase
    endfunction

    static function bit descriptor_valid(logic [63:0] word0, logic [63:0] word1);
      int pattern;
      pattern = int'(word0[50:48]);
      if (pattern == 7)
        return 0;
      if (word0[51] && pattern >= 4)
        return 0;
      if (word0[4:0] != 0 || word1[12:8] != 0)
        return 0;
      if (largest_core_count(word0, word1) > 65535)
        return 0;
      return 1;
    endfunction

    function stream_transfer build_transfer(int requester, int tag, logic [63:0] word0,
                                            logic [63:0] word1, longint cycle);
      stream_transfer transfer;
      int row;
      int column;
      int cores [$];
      transfer = new();
      transfer.serial = transfer_serial++;
      transfer.requester = requester;
      transfer.tag = tag;
      transfer.word0 = word0;
      transfer.word1 = word1;
      transfer.accept_cycle = cycle;
      transfer.base = longint'({word0[47:5], 5'd0});
      transfer.pattern = int'(word0[50:48]);
      transfer.write = word0[51];
      transfer.blocks = int'(word0[63:52]) + 1;
      transfer.block_words = (int'(word1[7:0]) + 1) * 4;
      transfer.stride = longint'({word1[31:13], 5'd0});
      transfer.scratch_address = int'(word1[47:32]);
      transfer.target = int'(word1[53:48]);
      row = transfer.target / 8;
      column = transfer.target % 8;
      for (int block = 0; block < transfer.blocks; block++) begin
        longint unsigned block_address;
        block_address = (transfer.base + longint'(block) * transfer.stride) & 64'hFFFF_FFFF_FFFF;
        cores.delete();
        case (transfer.pattern)
          0: cores.push_back(transfer.target);
          1: cores.push_back(row * 8 + block % 8);
          2: cores.push_back((block % 8) * 8 + column);
          3: cores.push_back(block % 64);
          4: for (int k = 0; k < 8; k++) cores.push_back(row * 8 + k);
          5: for (int k = 0; k < 8; k++) cores.push_back(k * 8 + column);
          default: for (int k = 0; k < 64; k++) cores.push_back(k);
        endcase
        foreach (cores[c]) begin
          transfer.touched[cores[c]] = 1;
          for (int word = 0; word < transfer.block_words; word++)
            transfer.word_address[cores[c]].push_back(block_address + longint'(word) * 8);
        end
        if (address_has_error(block_address, block_address + longint'(transfer.block_words) * 8 - 1,
                              transfer.write))
          transfer.axi_error = 1;
      end
      for (int core = 0; core < 64; core++)
        transfer.word_count[core] = transfer.word_address[core].size();
      return transfer;
    endfunction

    function int active_transfers();
      return transfers.num();
    endfunction

    function void memory_reset();
      foreach (transfers[tag])
        transfers[tag].abort_allowed = 1;
      memory_side_down = 1;
      memory_reset_cycle = current_cycle;
    endfunction

    // data that a core pushes as word index of its share of a write
    function logic [63:0] write_word(int core, int tag, int index);
      if (!transfers.exists(tag))
        return mix64({32'hDEAD_0000 | 32'(core), 32'(index)});
      return mix64({16'hC0DE, 16'(transfers[tag].serial), 8'(core), 24'(index)});
    endfunction

    function void stray_words_pushed(int count);
      expected_discarded += count;
    endfunction

    function void stream_error(int core, longint cycle);
      expected_stream_errors++;
      if (event_enable[2])
        add_event(EVENT_STREAM_ERROR, core, cycle);
    endfunction

    // A START or DATA word can reach its core before the ACCEPT reaches the
    // requester's port, so words of a tag not yet known wait for it.
    function void stream_received(int core, logic [3:0] kind, int tag, logic [63:0] data,
                                  longint cycle);
      if (kind == TYPE_STREAM_DONE && data[2]) begin
        source_done_received(core, tag, data, cycle);
        return;
      end
      if (kind == TYPE_STREAM_START && !transfers.exists(tag) && late_start_received(core, tag, data, cycle))
        return;
      if ((kind == TYPE_STREAM_START || kind == TYPE_STREAM_DATA) && !transfers.exists(tag)) begin
        stream_message_t early;
        early.core = core;
        early.kind = kind;
        early.tag = tag;
        early.data = data;
        early.cycle = cycle;
        early_messages.push_back(early);
        return;
      end
      stream_handle(core, kind, tag, data, cycle);
      if (kind == TYPE_STREAM_ACCEPT && data[0] && transfers.exists(tag))
        for (int i = 0; i < early_messages.size(); i++)
          if (early_messages[i].tag == tag) begin
            stream_message_t early;
            early = early_messages[i];
            early_messages.delete(i);
            i--;
            if (cycle - early.cycle > 40)
              report_error($sformatf("stream: tag %0h reached core %0d %0d cycles before its STREAM_ACCEPT",
                                     tag, early.core, cycle - early.cycle));
            stream_handle(early.core, early.kind, early.tag, early.data, early.cycle);
          end
    endfunction

    function void stream_handle(int core, logic [3:0] kind, int tag, logic [63:0] data,
                                longint cycle);
      case (kind)
        TYPE_STREAM_ACCEPT: begin
          descriptor_record_t descriptor;
          accept_record_t record;
          int engine;
          int engine_step;
          if (pending_descriptors[core].size() == 0) begin
            report_error($sformatf("STREAM_ACCEPT at core %0d without a descriptor", core));
            return;
          end
          descriptor = pending_descriptors[core].pop_front();
          record.core = core;
          record.accepted = data[0];
          record.descriptor_error = data[1];
          record.tag = tag;
          record.cycle = cycle;
          accept_log.push_back(record);
          if (data[63:2] != 0 || data[1:0] == 2'b11)
            report_error($sformatf("STREAM_ACCEPT at core %0d: data %h has bits set outside [1:0]", core, data));
          if (!data[0] && tag != 0)
            report_error($sformatf("STREAM_ACCEPT at core %0d: not accepted, index %0h is not 0", core, tag));
          if (descriptor.sequence_error || !descriptor_valid(descriptor.word0, descriptor.word1)) begin
            if (data[1:0] !== 2'b10)
              report_error($sformatf("STREAM_ACCEPT at core %0d: descriptor %h %h (engine_step error %0d) is invalid, got data %h",
                                     core, descriptor.word0, descriptor.word1, descriptor.sequence_error, data));
            else
              stream_error(core, cycle);
            return;
          end
          if (data[1]) begin
            report_error($sformatf("STREAM_ACCEPT at core %0d: valid descriptor %h %h answered with an error",
                                   core, descriptor.word0, descriptor.word1));
            return;
          end
          if (!data[0]) begin
            if (transfers.num() < ENGINES && !memory_side_down && !busy_allowed &&
                cycle > last_done_cycle + 16)
              report_error($sformatf("STREAM_ACCEPT busy at core %0d with %0d transfers active",
                                     core, transfers.num()));
            return;
          end
          // The core side learns of the fall through the memory side's ready
          // bit and its synchronizer, up to 5 cycles late, and an answer
          // popped before that needs 3 more cycles to reach the core.
          if (memory_in_reset && cycle > memory_reset_cycle + 8)
            report_error($sformatf("STREAM_ACCEPT at core %0d accepted %0d cycles after mem_rst_n fell",
                                   core, cycle - memory_reset_cycle));
          if (transfers.exists(tag)) begin
            report_error($sformatf("STREAM_ACCEPT at core %0d reuses tag %0h of an active transfer", core, tag));
            return;
          end
          if (transfers.num() >= ENGINES && cycle > last_done_cycle + 16)
            report_error($sformatf("STREAM_ACCEPT at core %0d: a fifth transfer is active", core));
          engine = tag / 16;
          engine_step = tag % 16;
          foreach (transfers[t])
            if (t / 16 == engine)
              report_error($sformatf("STREAM_ACCEPT at core %0d: tag %0h names engine %0d, busy with tag %0h",
                                     core, tag, engine, t));
          if (engine_sequence[engine] >= 0 && engine_step != (engine_sequence[engine] + 1) % 16)
            report_error($sformatf("STREAM_ACCEPT at core %0d: engine %0d engine_step %0d follows %0d",
                                   core, engine, engine_step, engine_sequence[engine]));
          engine_sequence[engine] = engine_step;
          for (int lower = 0; lower < engine; lower++) begin
            bit idle;
            idle = 1;
            foreach (transfers[t])
              if (t / 16 == lower)
                idle = 0;
            if (idle && cycle > last_done_cycle + 16)
              report_error($sformatf("STREAM_ACCEPT at core %0d: engine %0d taken while engine %0d is idle",
                                     core, engine, lower));
          end
          transfers[tag] = build_transfer(core, tag, descriptor.word0, descriptor.word1, cycle);
          if (memory_side_down)
            transfers[tag].abort_allowed = 1;
        end

        TYPE_STREAM_START: begin
          stream_transfer transfer;
          if (!transfers.exists(tag)) begin
            report_error($sformatf("STREAM_START at core %0d with unknown tag %0h", core, tag));
            return;
          end
          transfer = transfers[tag];
          if (!transfer.touched[core])
            report_error($sformatf("STREAM_START at core %0d, which tag %0h does not touch", core, tag));
          else if (transfer.start_seen[core])
            report_error($sformatf("second STREAM_START at core %0d for tag %0h", core, tag));
          else if (int'(data[15:0]) != transfer.scratch_address ||
                   int'(data[31:16]) != transfer.word_count[core] ||
                   data[32] != transfer.write || data[63:33] != 0)
            report_error($sformatf("STREAM_START at core %0d tag %0h: data %h, expected address %0h count %0d write %0d",
                                   core, tag, data, transfer.scratch_address,
                                   transfer.word_count[core], transfer.write));
          transfer.start_seen[core] = 1;
          check_start_after_ended(core, tag, cycle);
        end

        TYPE_STREAM_DATA: begin
          stream_transfer transfer;
          int index;
          logic [63:0] expected;
          if (!transfers.exists(tag)) begin
            report_error($sformatf("STREAM_DATA at core %0d with unknown tag %0h", core, tag));
            return;
          end
          transfer = transfers[tag];
          index = transfer.delivered[core];
          if (transfer.write || index >= transfer.word_count[core]) begin
            report_error($sformatf("STREAM_DATA at core %0d tag %0h: word %0d of %0d (write %0d)",
                                   core, tag, index, transfer.word_count[core], transfer.write));
            return;
          end
          if (!transfer.start_seen[core])
            report_error($sformatf("STREAM_DATA at core %0d tag %0h before its STREAM_START", core, tag));
          expected = memory_read_word(transfer.word_address[core][index]);
          if (!transfer.axi_error && data !== expected)
            report_error($sformatf("STREAM_DATA at core %0d tag %0h word %0d (memory %h): got %h, expected %h",
                                   core, tag, index, transfer.word_address[core][index], data, expected));
          transfer.delivered[core]++;
        end

        TYPE_STREAM_DONE: begin
          stream_transfer transfer;
          int status;
          if (!transfers.exists(tag)) begin
            report_error($sformatf("STREAM_DONE at core %0d with unknown tag %0h", core, tag));
            return;
          end
          transfer = transfers[tag];
          status = int'(data[1:0]);
          if (data[63:2] != 0)
            report_error($sformatf("STREAM_DONE of tag %0h: data %h has bits set outside [1:0]", tag, data));
          if (core != transfer.requester)
            report_error($sformatf("STREAM_DONE of tag %0h at core %0d, requester is core %0d",
                                   tag, core, transfer.requester));
          if (status == DONE_RESET_ABORT && !transfer.abort_allowed)
            report_error($sformatf("STREAM_DONE of tag %0h with status 2 and no memory reset", tag));
          else if (status == DONE_AXI_ERROR && !transfer.axi_error)
            report_error($sformatf("STREAM_DONE of tag %0h with status 1 and no AXI error", tag));
          else if (status == DONE_OK && transfer.axi_error)
            report_error($sformatf("STREAM_DONE of tag %0h with status 0 after an AXI error", tag));
          else if (status == 3)
            report_error($sformatf("STREAM_DONE of tag %0h with status 3", tag));
          if (status == DONE_AXI_ERROR || status == DONE_RESET_ABORT)
            stream_error(transfer.requester, cycle);
          if (status == DONE_OK) begin
            check_transfer_complete(transfer);
            if (!transfer.write && transfer.touched[core] &&
                transfer.delivered[core] != transfer.word_count[core])
              report_error($sformatf("STREAM_DONE of tag %0h before the requester's last word (%0d of %0d)",
                                     tag, transfer.delivered[core], transfer.word_count[core]));
          end
          status_count[status]++;
          transfer.done = 1;
          transfer.status = status;
          if (cycle > transfer.last_done_cycle)
            transfer.last_done_cycle = cycle;
          finished.push_back(transfer);
          if (transfer.write && status == DONE_RESET_ABORT)
            ended_writes.push_back(transfer);
          else
            foreach (transfer.source_done[source])
              if (transfer.source_done[source])
                report_error($sformatf("STREAM_DONE of tag %0h with status %0d, after a STREAM_DONE with [2] = 1 at core %0d",
                                       tag, status, source));
          transfers.delete(tag);
          last_done_cycle = cycle;
          done_count++;
        end

        default:
          report_error($sformatf("core %0d got service type %0h on the stream path", core, kind));
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Writes ended by mem_rst_n: STREAM_DONE at their source cores
    // ------------------------------------------------------------------------

    static function bit owes_source_done(stream_transfer transfer, int core);
      return transfer.write && transfer.touched[core] && transfer.start_seen[core] &&
             core != transfer.requester;
    endfunction

    // The write that a STREAM_DONE with [2] = 1 belongs to: an ended one
    // that still owes it, else the running write of the tag
    function stream_transfer source_done_owner(int core, int tag);
      for (int i = ended_writes.size() - 1; i >= 0; i--)
        if (ended_writes[i].tag == tag && owes_source_done(ended_writes[i], core) &&
            !ended_writes[i].source_done[core])
          return ended_writes[i];
      if (transfers.exists(tag))
        return transfers[tag];
      for (int i = ended_writes.size() - 1; i >= 0; i--)
        if (ended_writes[i].tag == tag)
          return ended_writes[i];
      return null;
    endfunction

    function void source_done_received(int core, int tag, logic [63:0] data, longint cycle);
      stream_transfer transfer;
      if (data[63:3] != 0 || data[1:0] != DONE_RESET_ABORT)
        report_error($sformatf("STREAM_DONE of tag %0h at core %0d with [2] = 1: data %h, status is not 2",
                               tag, core, data));
      transfer = source_done_owner(core, tag);
      if (transfer == null) begin
        report_error($sformatf("STREAM_DONE of tag %0h with [2] = 1 at core %0d, and no write has the tag",
                               tag, core));
        return;
      end
      if (!transfer.write || !transfer.touched[core] || core == transfer.requester) begin
        report_error($sformatf("STREAM_DONE of tag %0h with [2] = 1 at core %0d, which is no source core other than the requester %0d (write %0d)",
                               tag, core, transfer.requester, transfer.write));
        return;
      end
      if (!transfer.abort_allowed || (transfer.done && transfer.status != DONE_RESET_ABORT)) begin
        report_error($sformatf("STREAM_DONE of tag %0h with [2] = 1 at core %0d, but the write was not ended by mem_rst_n",
                               tag, core));
        return;
      end
      if (!transfer.start_seen[core]) begin
        report_error($sformatf("STREAM_DONE of tag %0h with [2] = 1 at core %0d before its STREAM_START", tag, core));
        return;
      end
      if (transfer.source_done[core]) begin
        report_error($sformatf("second STREAM_DONE of tag %0h with [2] = 1 at core %0d", tag, core));
        return;
      end
      transfer.source_done[core] = 1;
      if (cycle > transfer.last_done_cycle)
        transfer.last_done_cycle = cycle;
    endfunction

    // A START of an ended write can still reach its core after the
    // requester's STREAM_DONE. It is told apart from a START of a later
    // write with the tag by the engine's sequence number, which has not
    // moved on since.
    function bit late_start_received(int core, int tag, logic [63:0] data, longint cycle);
      stream_transfer transfer;
      transfer = null;
      if (engine_sequence[tag / 16] != tag % 16)
        return 0;
      for (int i = ended_writes.size() - 1; i >= 0 && transfer == null; i--)
        if (ended_writes[i].tag == tag)
          transfer = ended_writes[i];
      if (transfer == null || !transfer.touched[core] || transfer.start_seen[core])
        return 0;
      if (int'(data[15:0]) != transfer.scratch_address || int'(data[31:16]) != transfer.word_count[core] ||
          data[32] != 1'b1 || data[63:33] != 0)
        report_error($sformatf("STREAM_START at core %0d tag %0h: data %h, expected address %0h count %0d write 1",
                               core, tag, data, transfer.scratch_address, transfer.word_count[core]));
      transfer.start_seen[core] = 1;
      return 1;
    endfunction

    // STARTs of a later transfer with the tag of an ended write come once
    // each STREAM_DONE of that write has reached its core, 8 cycles on
    function void check_start_after_ended(int core, int tag, longint cycle);
      foreach (ended_writes[i]) begin
        stream_transfer ended;
        ended = ended_writes[i];
        if (ended.tag != tag)
          continue;
        for (int source = 0; source < 64; source++)
          if (owes_source_done(ended, source) && !ended.source_done[source])
            report_error($sformatf("STREAM_START of tag %0h at core %0d while core %0d still waits for its STREAM_DONE of the ended write (serial %0d)",
                                   tag, core, source, ended.serial));
        if (cycle < ended.last_done_cycle + 8)
          report_error($sformatf("STREAM_START of tag %0h at core %0d %0d cycles after the last STREAM_DONE of the ended write, less than 8",
                                 tag, core, cycle - ended.last_done_cycle));
      end
    endfunction

    // every source core of each ended write got its STREAM_DONE
    function void check_source_dones(string label);
      foreach (ended_writes[i])
        for (int core = 0; core < 64; core++)
          if (owes_source_done(ended_writes[i], core) && !ended_writes[i].source_done[core])
            report_error($sformatf("%s: write tag %0h (serial %0d) of core %0d, ended by mem_rst_n, sent no STREAM_DONE with [2] = 1 to core %0d",
                                   label, ended_writes[i].tag, ended_writes[i].serial,
                                   ended_writes[i].requester, core));
    endfunction

    function int source_dones_owed();
      int owed;
      owed = 0;
      foreach (ended_writes[i])
        for (int core = 0; core < 64; core++)
          if (owes_source_done(ended_writes[i], core) && !ended_writes[i].source_done[core])
            owed++;
      return owed;
    endfunction

    function void check_transfer_complete(stream_transfer transfer);
      for (int core = 0; core < 64; core++) begin
        if (!transfer.touched[core])
          continue;
        if (!transfer.start_seen[core])
          report_error($sformatf("tag %0h done without STREAM_START at core %0d", transfer.tag, core));
        if (transfer.write) begin
          for (int index = 0; index < transfer.word_count[core]; index++) begin
            logic [63:0] stored;
            logic [63:0] pushed;
            stored = memory_read_word(transfer.word_address[core][index]);
            pushed = mix64({16'hC0DE, 16'(transfer.serial), 8'(core), 24'(index)});
            if (stored !== pushed) begin
              report_error($sformatf("tag %0h done: memory %h holds %h, core %0d word %0d was %h",
                                     transfer.tag, transfer.word_address[core][index], stored, core,
                                     index, pushed));
              break;
            end
          end
        end
      end
    endfunction

    // reads: every word delivered by now (checked some cycles after DONE)
    function void check_reads_delivered(string label);
      foreach (finished[i]) begin
        stream_transfer transfer;
        transfer = finished[i];
        if (transfer.write || transfer.status != DONE_OK)
          continue;
        for (int core = 0; core < 64; core++)
          if (transfer.touched[core] && transfer.delivered[core] != transfer.word_count[core])
            report_error($sformatf("%s: tag %0h (serial %0d) delivered %0d of %0d words to core %0d",
                                   label, transfer.tag, transfer.serial, transfer.delivered[core],
                                   transfer.word_count[core], core));
      end
      finished.delete();
    endfunction

    function void check_streams_drained(string label);
      foreach (early_messages[i])
        report_error($sformatf("%s: type %0h with tag %0h at core %0d (cycle %0d) belongs to no accepted transfer",
                               label, early_messages[i].kind, early_messages[i].tag, early_messages[i].core,
                               early_messages[i].cycle));
      early_messages.delete();
      foreach (transfers[tag])
        report_error($sformatf("%s: transfer tag %0h of core %0d never ended", label, tag,
                               transfers[tag].requester));
      for (int core = 0; core < 64; core++)
        if (pending_descriptors[core].size() > 0)
          report_error($sformatf("%s: %0d descriptors of core %0d never answered", label,
                                 pending_descriptors[core].size(), core));
      check_source_dones(label);
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // An event whose waiting place is taken is counted but not sent, so an
    // expected event is missing only when no other event of its place came
    // within event_window cycles of it.
    function void add_event(int code, int core, longint cycle);
      event_expect_t entry;
      entry.code = code;
      entry.core = core;
      entry.cycle = cycle;
      entry.seen = 0;
      expected_events.push_back(entry);
    endfunction

    static function bit same_place(event_expect_t a, event_expect_t b);
      if (a.code != b.code)
        return 0;
      return a.code != EVENT_DROPPED_OPERAND || a.core == b.core;
    endfunction

    function void event_received(int code, int core, longint cycle);
      foreach (expected_events[i])
        if (!expected_events[i].seen && expected_events[i].code == code &&
            expected_events[i].core == core) begin
          expected_events[i].seen = 1;
          events_matched++;
          return;
        end
      report_error($sformatf("event packet code %0h core %0d was not expected", code, core));
    endfunction

    function void check_events_drained(string label);
      int missing;
      missing = 0;
      foreach (expected_events[i]) begin
        bit crowded;
        if (expected_events[i].seen)
          continue;
        crowded = 0;
        foreach (expected_events[j])
          if (j != i && same_place(expected_events[i], expected_events[j]) &&
              expected_events[j].cycle <= expected_events[i].cycle + event_window &&
              expected_events[j].cycle + event_window >= expected_events[i].cycle)
            crowded = 1;
        if (!crowded) begin
          missing++;
          if (missing <= 4)
            report_error($sformatf("%s: event code %0h of core %0d (cycle %0d) was never sent", label,
                                   expected_events[i].code, expected_events[i].core,
                                   expected_events[i].cycle));
        end
      end
      expected_events.delete();
    endfunction

  endclass

endpackage

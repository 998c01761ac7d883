// ----------------------------------------------------------------------------
// core_model.sv
// Link logic of one compute core for the testbench
// ----------------------------------------------------------------------------

package core_model_pkg;

  import hub_pkg::*;
  import hub_reference_model_pkg::*;

  typedef struct {
    logic [3:0]  kind;
    logic [5:0]  index;
    logic [63:0] data;
    longint      not_before;
    longint      serial;
  } link_message_t;

  // A STREAM_DONE with status 2 for a write whose words the core pushes
  typedef struct {
    int     tag;
    longint done_cycle;
    longint last_cycle;
    longint last_serial;
    bit     applied;
  } push_stop_t;

  typedef struct {
    logic [3:0]  kind;
    logic [5:0]  index;
    logic [63:0] data;
    longint      cycle;
  } received_message_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  kind;
    logic [5:0]  index;
    logic [63:0] data;
    logic [1:0]  credit;
  } core_outputs_t;

  class core_model;

    int                 port;
    hub_reference_model reference;

    // Receive buffers of the core
    int                 operand_depth;
    int                 service_depth;
    bit                 stall_operands;
    bit                 hold_operands_while_waiting;
    int                 write_push_delay;
    int                 write_push_interval;
    bit                 push_enable;
    int                 service_read_interval;
    longint             last_service_read;
    bit                 trace;

    // Cycles after a STREAM_DONE with status 2 in which words of its tag
    // still go out, at full pace. The interface allows up to 7. A negative
    // value gives a core that never stops.
    int                 abort_push_cycles;

    // Send side; the hub's buffer depths are learned from its first credits
    int                 hub_operand_depth;
    int                 hub_service_depth;
    int                 operand_credit;
    int                 service_credit;
    int                 credit_pulses [2];
    link_message_t      operand_queue [$];
    link_message_t      service_queue [$];
    longint             queued_serial;
    push_stop_t         push_stops [$];
    bit                 last_was_service;
    int                 waiting_sync;

    // Receive side
    received_message_t  operand_buffer [$];
    received_message_t  service_buffer [$];
    int                 owed_operand;
    int                 owed_service;
    int                 cycles_out_of_reset;
    int                 startup_operand;
    int                 startup_service;

    // Statistics
    longint             operands_received;
    longint             multicasts_received;
    longint             service_received;
    longint             operands_sent;
    int                 words_pushed [64];
    int                 words_dropped [64];
    longint             last_receive_cycle;
    longint             receive_cycle;
    longint             last_send_cycle;
    received_message_t  service_log [$];

    // Outputs for this cycle
    bit                 out_valid;
    logic [3:0]         out_kind;
    logic [5:0]         out_index;
    logic [63:0]        out_data;
    bit                 out_operand_credit;
    bit                 out_service_credit;

    function new(int port_index, hub_reference_model model);
      port = port_index;
      reference = model;
      operand_depth = 4;
      service_depth = 4;
      write_push_delay = 0;
      write_push_interval = 0;
      push_enable = 1;
      service_read_interval = 1;
      abort_push_cycles = 0;
      reset();
    endfunction

    function void reset();
      hub_operand_depth = 15;
      hub_service_depth = 15;
      operand_credit = 0;
      service_credit = 0;
      credit_pulses[0] = 0;
      credit_pulses[1] = 0;
      operand_queue.delete();
      service_queue.delete();
      push_stops.delete();
      last_was_service = 0;
      waiting_sync = 0;
      operand_buffer.delete();
      service_buffer.delete();
      owed_operand = 0;
      owed_service = 0;
      cycles_out_of_reset = -1;
      startup_operand = 0;
      startup_service = 0;
      stall_operands = 0;
      hold_operands_while_waiting = 0;
      out_valid = 0;
      out_kind = 0;
      out_index = 0;
      out_data = 0;
      out_operand_credit = 0;
      out_service_credit = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Test interface
    // ------------------------------------------------------------------------

    static function bit service_class(logic [3:0] kind);
      return kind[3:2] != 2'b00;
    endfunction

    function void send(logic [3:0] kind, logic [5:0] index, logic [63:0] data, longint not_before = 0);
      link_message_t message;
      message.kind = kind;
      message.index = index;
      message.data = data;
      message.not_before = not_before;
      message.serial = queued_serial++;
      if (service_class(kind))
        service_queue.push_back(message);
      else
        operand_queue.push_back(message);
    endfunction

    // ahead of every queued service message, write words included
    function void send_first(logic [3:0] kind, logic [5:0] index, logic [63:0] data);
      link_message_t message;
      message.kind = kind;
      message.index = index;
      message.data = data;
      message.not_before = 0;
      message.serial = queued_serial++;
      service_queue.push_front(message);
    endfunction

    function bit idle();
      return operand_queue.size() == 0 && service_queue.size() == 0 &&
             operand_buffer.size() == 0 && service_buffer.size() == 0;
    endfunction

    function bit credits_full();
      return operand_credit == hub_operand_depth && service_credit == hub_service_depth;
    endfunction

    function void clear_word_counts();
      foreach (words_pushed[tag]) begin
        words_pushed[tag] = 0;
        words_dropped[tag] = 0;
      end
    endfunction

    function int words_queued(int tag);
      int count;
      count = 0;
      foreach (service_queue[i])
        if (service_queue[i].kind == TYPE_WRITE_DATA && int'(service_queue[i].index) == tag)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // End of pushing after a STREAM_DONE with status 2
    // ------------------------------------------------------------------------

    // The stop covers the words queued before the STREAM_DONE came, and those
    // of a STREAM_START that came before it but is read only later.
    function void stop_pushing(int tag, longint cycle);
      push_stop_t stop;
      if (abort_push_cycles < 0)
        return;
      stop.tag = tag;
      stop.done_cycle = cycle;
      stop.last_cycle = cycle + abort_push_cycles;
      stop.last_serial = queued_serial - 1;
      stop.applied = 0;
      push_stops.push_back(stop);
      if (abort_push_cycles > 0)
        foreach (service_queue[i])
          if (service_queue[i].kind == TYPE_WRITE_DATA && int'(service_queue[i].index) == tag)
            service_queue[i].not_before = 0;
      apply_stops(cycle);
    endfunction

    // drop the words of each stop whose last cycle is 'cycle' or earlier
    function void apply_stops(longint cycle);
      foreach (push_stops[s]) begin
        if (push_stops[s].applied || push_stops[s].last_cycle > cycle)
          continue;
        push_stops[s].applied = 1;
        for (int i = 0; i < service_queue.size(); i++)
          if (service_queue[i].kind == TYPE_WRITE_DATA && int'(service_queue[i].index) == push_stops[s].tag &&
              service_queue[i].serial <= push_stops[s].last_serial) begin
            words_dropped[push_stops[s].tag]++;
            service_queue.delete(i);
            i--;
          end
        if (trace)
          $display("[cycle %0d] core %0d stops pushing tag %0h", cycle, port, push_stops[s].tag);
      end
    endfunction

    // a stop that a STREAM_START read now falls under, or -1
    function int stop_of_start(int tag, longint start_cycle);
      foreach (push_stops[s])
        if (push_stops[s].tag == tag && push_stops[s].done_cycle >= start_cycle)
          return s;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of cycle 'cycle', from the state left by earlier cycles
    // ------------------------------------------------------------------------

    // the outputs are returned as well as kept, so that the caller's use of
    // them cannot be ordered before the call
    function core_outputs_t drive(longint cycle, bit in_reset);
      drive_cycle(cycle, in_reset);
      return {out_valid, out_kind, out_index, out_data, out_service_credit, out_operand_credit};
    endfunction

    function void drive_cycle(longint cycle, bit in_reset);
      bit operand_ready;
      bit service_ready;
      bit take_service;
      link_message_t message;

      out_valid = 0;
      out_operand_credit = 0;
      out_service_credit = 0;
      if (in_reset)
        return;

      // Credits back to the hub
      if (startup_operand > 0) begin
        out_operand_credit = 1;
        startup_operand--;
      end
      else if (owed_operand > 0) begin
        out_operand_credit = 1;
        owed_operand--;
      end
      if (startup_service > 0) begin
        out_service_credit = 1;
        startup_service--;
      end
      else if (owed_service > 0) begin
        out_service_credit = 1;
        owed_service--;
      end

      // One transfer toward the hub
      if (push_stops.size() > 0)
        apply_stops(cycle - 1);
      operand_ready = operand_queue.size() > 0 && operand_credit > 0 &&
                      operand_queue[0].not_before <= cycle;
      service_ready = service_queue.size() > 0 && service_credit > 0 &&
                      service_queue[0].not_before <= cycle;
      if (!operand_ready && !service_ready)
        return;
      take_service = service_ready && (!operand_ready || !last_was_service);
      if (take_service) begin
        message = service_queue.pop_front();
        service_credit--;
      end
      else begin
        message = operand_queue.pop_front();
        operand_credit--;
      end
      last_was_service = take_service;
      out_valid = 1;
      out_kind = message.kind;
      out_index = message.index;
      out_data = message.data;
      last_send_cycle = cycle;
      if (!take_service)
        operands_sent++;
      if (message.kind == TYPE_WRITE_DATA)
        words_pushed[message.index]++;
      if (message.kind == TYPE_LOCK_ACQUIRE || message.kind == TYPE_BARRIER_ARRIVE)
        waiting_sync++;
      if (trace && take_service)
        $display("[cycle %0d] core %0d sends type %0h index %0d data %h", cycle, port, message.kind,
                 message.index, message.data);
      reference.message_sent(port, message.kind, message.index, message.data, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Inputs seen in cycle 'cycle'
    // ------------------------------------------------------------------------

    function void take(longint cycle, bit in_reset, bit valid, logic [3:0] kind, logic [5:0] source,
                       logic [63:0] data, logic [1:0] credit);
      received_message_t message;

      if (in_reset) begin
        reset();
        return;
      end
      receive_cycle = cycle;

      // Own reset release and the first credits
      if (cycles_out_of_reset < 1000)
        cycles_out_of_reset++;
      if (cycles_out_of_reset == CREDIT_START_DELAY - 1) begin
        startup_operand = operand_depth;
        startup_service = service_depth;
      end

      // Credits from the hub
      if (credit[0]) begin
        operand_credit++;
        credit_pulses[0]++;
        if (operand_credit > hub_operand_depth)
          report_error($sformatf("core %0d: hub returned operand credit beyond its buffer depth %0d",
                                 port, hub_operand_depth));
      end
      if (credit[1]) begin
        service_credit++;
        credit_pulses[1]++;
        if (service_credit > hub_service_depth)
          report_error($sformatf("core %0d: hub returned service credit beyond its buffer depth %0d",
                                 port, hub_service_depth));
      end

      // Transfer from the hub
      if (valid) begin
        message.kind = kind;
        message.index = source;
        message.data = data;
        message.cycle = cycle;
        last_receive_cycle = cycle;
        if (cycles_out_of_reset < CREDIT_START_DELAY)
          report_error($sformatf("core %0d: hub sent type %0h before the core returned any credit",
                                 port, kind));
        if (kind == TYPE_STREAM_DONE && data[1:0] == DONE_RESET_ABORT)
          stop_pushing(int'(source), cycle);
        if (service_class(kind)) begin
          service_buffer.push_back(message);
          if (service_buffer.size() > service_depth)
            report_error($sformatf("core %0d: hub sent service type %0h without a credit", port, kind));
        end
        else begin
          operand_buffer.push_back(message);
          if (operand_buffer.size() > operand_depth)
            report_error($sformatf("core %0d: hub sent an operand without a credit", port));
        end
      end

      // Read one service message and one operand
      if (service_buffer.size() > 0 && cycle - last_service_read >= service_read_interval) begin
        read_service(service_buffer.pop_front());
        last_service_read = cycle;
      end
      if (operand_buffer.size() > 0 && !stall_operands &&
          !(hold_operands_while_waiting && waiting_sync > 0)) begin
        message = operand_buffer.pop_front();
        operands_received++;
        if (message.kind != TYPE_OPERAND)
          multicasts_received++;
        reference.operand_received(port, int'(message.index), message.kind, message.data, cycle);
        owed_operand++;
      end
    endfunction

    function void read_service(received_message_t message);
      if (trace)
        $display("[cycle %0d] core %0d receives type %0h index %0d data %h", message.cycle, port,
                 message.kind, message.index, message.data);
      owed_service++;
      service_received++;
      service_log.push_back(message);
      case (message.kind)
        TYPE_LOCK_GRANT, TYPE_BARRIER_RELEASE, TYPE_SYNC_ERROR: begin
          if (message.index != 0)
            report_error($sformatf("core %0d: sync response with index %0d, not 0", port, message.index));
          if (waiting_sync > 0)
            waiting_sync--;
          reference.sync_response_received(port, message.kind, message.data, message.cycle);
        end
        TYPE_STREAM_ACCEPT, TYPE_STREAM_START, TYPE_STREAM_DATA, TYPE_STREAM_DONE: begin
          reference.stream_received(port, message.kind, int'(message.index), message.data,
                                    message.cycle);
          if (message.kind == TYPE_STREAM_START && message.data[32] && push_enable) begin
            int stop;
            stop = stop_of_start(int'(message.index), message.cycle);
            for (int word = 0; word < int'(message.data[31:16]); word++)
              send(TYPE_WRITE_DATA, message.index,
                   reference.write_word(port, int'(message.index), word),
                   message.cycle + write_push_delay + longint'(word) * write_push_interval);
            if (stop >= 0) begin
              push_stops[stop].last_serial = queued_serial - 1;
              push_stops[stop].applied = 0;
              apply_stops(receive_cycle);
            end
          end
        end
        default:
          report_error($sformatf("core %0d: hub sent reserved type %0h", port, message.kind));
      endcase
    endfunction

  endclass

endpackage

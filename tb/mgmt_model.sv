// ----------------------------------------------------------------------------
// mgmt_model.sv
// Management core side of the management link
// ----------------------------------------------------------------------------

package mgmt_model_pkg;

  import hub_pkg::*;
  import hub_reference_model_pkg::*;

  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
    longint      cycle;
  } mgmt_packet_t;

  class mgmt_model;

    hub_reference_model reference;

    // Toward the hub
    logic [63:0]   send_queue [$];
    longint        send_not_before;
    longint        words_sent;

    // From the hub
    int            ready_pattern;
    bit            expecting_data;
    logic [63:0]   open_header;
    mgmt_packet_t  responses [$];
    mgmt_packet_t  events [$];
    longint        events_seen;
    bit            check_events;

    // Outputs for this cycle
    bit            out_valid;
    logic [63:0]   out_data;
    bit            out_ready;

    function new(hub_reference_model model);
      reference = model;
      ready_pattern = 0;
      check_events = 1;
      reset();
    endfunction

    function void reset();
      send_queue.delete();
      expecting_data = 0;
      responses.delete();
      out_valid = 0;
      out_data = 0;
      out_ready = 0;
    endfunction

    function void register_write(logic [15:0] address, logic [31:0] value);
      send_queue.push_back({MGMT_REGISTER_WRITE, 44'd0, address});
      send_queue.push_back({32'd0, value});
    endfunction

    function void register_read(logic [15:0] address);
      send_queue.push_back({MGMT_REGISTER_READ, 44'd0, address});
    endfunction

    function void object_write(int object, int kind, int target);
      send_queue.push_back({MGMT_OBJECT_WRITE, 35'd0, 7'(target), 2'(kind), 6'd0, 10'(object)});
      reference.object_written(object, kind, target);
    endfunction

    function void object_read(int object);
      send_queue.push_back({MGMT_OBJECT_READ, 50'd0, 10'(object)});
    endfunction

    // ------------------------------------------------------------------------
    // Handshakes at the rising edge, outputs from the falling edge
    // ------------------------------------------------------------------------

    function void word_taken();
      if (send_queue.size() > 0) begin
        void'(send_queue.pop_front());
        words_sent++;
      end
      else begin
        report_error("management link: the hub took a word that was not offered");
      end
    endfunction

    function logic [65:0] drive(longint cycle, bit in_reset);
      drive_cycle(cycle, in_reset);
      return {out_valid, out_ready, out_data};
    endfunction

    function void drive_cycle(longint cycle, bit in_reset);
      if (in_reset) begin
        send_queue.delete();
        expecting_data = 0;
        out_valid = 0;
        out_ready = 0;
        return;
      end
      out_valid = send_queue.size() > 0 && cycle >= send_not_before;
      out_data = send_queue.size() > 0 ? send_queue[0] : 64'd0;
      case (ready_pattern)
        0: out_ready = 1;
        1: out_ready = (cycle % 3) != 0;
        2: out_ready = (cycle % 8) == 0;
        default: out_ready = 0;
      endcase
    endfunction

    function void word_received(logic [63:0] word, longint cycle);
      mgmt_packet_t packet;
      if (expecting_data) begin
        packet.header = open_header;
        packet.data = word;
        packet.cycle = cycle;
        responses.push_back(packet);
        expecting_data = 0;
        return;
      end
      case (word[63:60])
        MGMT_READ_RESPONSE, MGMT_OBJECT_RESPONSE: begin
          open_header = word;
          expecting_data = 1;
          if (word[63:60] == MGMT_READ_RESPONSE && word[59:16] != 0)
            report_error($sformatf("READ_RESPONSE header %h has bits set outside [63:60] and [15:0]", word));
          if (word[63:60] == MGMT_OBJECT_RESPONSE && word[59:10] != 0)
            report_error($sformatf("OBJECT_RESPONSE header %h has bits set outside [63:60] and [9:0]", word));
        end
        MGMT_EVENT: begin
          packet.header = word;
          packet.data = 0;
          packet.cycle = cycle;
          events.push_back(packet);
          events_seen++;
          if (word[59:22] != 0 || word[15:8] != 0)
            report_error($sformatf("event packet %h has bits set outside its fields", word));
          if (check_events)
            reference.event_received(int'(word[7:0]), int'(word[21:16]), cycle);
        end
        default:
          report_error($sformatf("management link: word %h is no packet header", word));
      endcase
    endfunction

  endclass

endpackage

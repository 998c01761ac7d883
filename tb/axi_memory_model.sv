// ----------------------------------------------------------------------------
// axi_memory_model.sv
// AXI4 memory controller model with protocol checks
// ----------------------------------------------------------------------------

module axi_memory_model
  import hub_pkg::*;
  import hub_reference_model_pkg::*;
(
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  input  logic         axi_awvalid,
  input  logic [3:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  output logic         axi_awready,

  input  logic         axi_wvalid,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_wready,

  output logic         axi_bvalid,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,

  input  logic         axi_arvalid,
  input  logic [3:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_arready,

  output logic         axi_rvalid,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  logic         axi_rready
);

  // --------------------------------------------------------------------------
  // Settings, changed by the testbench
  // --------------------------------------------------------------------------

  int      ready_mode = 0;
  int      read_latency = 12;
  int      write_latency = 8;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef struct {
    logic [3:0]      id;
    longint unsigned address;
    int              length;
    int              beat;
    longint          ready_cycle;
    bit              error;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [3:0]  id;
    logic [1:0]  response;
    longint      ready_cycle;
  } response_t;

  burst_t       write_bursts [$];
  write_beat_t  write_beats [$];
  response_t    write_responses [$];
  burst_t       read_bursts [$];

  longint       cycle;
  longint       bursts_written;
  longint       bursts_read;
  longint       beats_written;
  longint       beats_read;
  longint       masked_beats;
  longint       page_ends;
  int           lfsr = 32'h1357_9BDF;

  // previous edge, for the stability checks
  bit           last_aw_pending;
  bit           last_w_pending;
  bit           last_ar_pending;
  logic [63:0]  last_aw_payload;
  logic [63:0]  last_ar_payload;
  logic [288:0] last_w_payload;

  function automatic int outstanding();
    return write_bursts.size() + write_beats.size() + write_responses.size() + read_bursts.size();
  endfunction

  function automatic void clear();
    write_bursts.delete();
    write_beats.delete();
    write_responses.delete();
    read_bursts.delete();
    last_aw_pending = 0;
    last_w_pending = 0;
    last_ar_pending = 0;
  endfunction

  function automatic void check_address(string channel, logic [3:0] id, logic [47:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    longint unsigned first;
    longint unsigned last;
    first = longint'(address);
    last = first + (longint'(length) + 1) * 32 - 1;
    if (size != 3'b101)
      report_error($sformatf("AXI %s: size %0d, not 3'b101", channel, size));
    if (burst != 2'b01)
      report_error($sformatf("AXI %s: burst type %0d, not INCR", channel, burst));
    if (length > 15)
      report_error($sformatf("AXI %s: burst of %0d beats, more than 16", channel, length + 1));
    if (address[4:0] != 0)
      report_error($sformatf("AXI %s: address %h not 32-byte aligned", channel, address));
    if (id[3:2] != 0)
      report_error($sformatf("AXI %s: ID %0h is not {2'b00, engine}", channel, id));
    if ((first >> 12) != (last >> 12))
      report_error($sformatf("AXI %s: burst at %h of %0d beats crosses a 4 KB boundary",
                             channel, address, length + 1));
    if (((last + 1) & 64'hFFF) == 0)
      page_ends++;
  endfunction

  // --------------------------------------------------------------------------
  // Handshakes at the rising edge
  // --------------------------------------------------------------------------

  always @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      clear();
    end
    else begin
      cycle++;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

      // Stability of pending requests
      if (last_aw_pending && (!axi_awvalid ||
          {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != last_aw_payload[61:0]))
        report_error("AXI AW: valid or payload changed before awready");
      if (last_ar_pending && (!axi_arvalid ||
          {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != last_ar_payload[61:0]))
        report_error("AXI AR: valid or payload changed before arready");
      if (last_w_pending && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != last_w_payload))
        report_error("AXI W: valid or payload changed before wready");
      last_aw_pending = axi_awvalid && !axi_awready;
      last_ar_pending = axi_arvalid && !axi_arready;
      last_w_pending = axi_wvalid && !axi_wready;
      last_aw_payload = 64'({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst});
      last_ar_payload = 64'({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst});
      last_w_payload = {axi_wdata, axi_wstrb, axi_wlast};

      // Write address
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        check_address("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        burst.id = axi_awid;
        burst.address = longint'(axi_awaddr);
        burst.length = int'(axi_awlen);
        burst.beat = 0;
        burst.ready_cycle = 0;
        burst.error = address_has_error(burst.address, burst.address + (longint'(axi_awlen) + 1) * 32 - 1, 1);
        write_bursts.push_back(burst);
      end

      // Write data
      if (axi_wvalid && axi_wready) begin
        write_beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        write_beats.push_back(beat);
      end
      while (write_bursts.size() > 0 && write_beats.size() > 0) begin
        write_beat_t beat;
        longint unsigned address;
        beat = write_beats.pop_front();
        address = write_bursts[0].address + longint'(write_bursts[0].beat) * 32;
        if (beat.last != (write_bursts[0].beat == write_bursts[0].length))
          report_error($sformatf("AXI W: wlast %0d on beat %0d of a %0d-beat burst at %h", beat.last,
                                 write_bursts[0].beat, write_bursts[0].length + 1, write_bursts[0].address));
        if (!write_bursts[0].error)
          memory_write_beat(address, beat.data, beat.strobe);
        if (beat.strobe != '1)
          masked_beats++;
        beats_written++;
        write_bursts[0].beat++;
        if (write_bursts[0].beat > write_bursts[0].length) begin
          response_t response;
          response.id = write_bursts[0].id;
          response.response = write_bursts[0].error ? 2'b10 : 2'b00;
          response.ready_cycle = cycle + write_latency;
          write_responses.push_back(response);
          void'(write_bursts.pop_front());
          bursts_written++;
        end
      end

      // Write response
      if (axi_bvalid && axi_bready)
        void'(write_responses.pop_front());

      // Read address
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        check_address("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        burst.id = axi_arid;
        burst.address = longint'(axi_araddr);
        burst.length = int'(axi_arlen);
        burst.beat = 0;
        burst.ready_cycle = cycle + read_latency;
        burst.error = 0;
        read_bursts.push_back(burst);
      end

      // Read data
      if (axi_rvalid && axi_rready) begin
        beats_read++;
        read_bursts[0].beat++;
        if (read_bursts[0].beat > read_bursts[0].length) begin
          void'(read_bursts.pop_front());
          bursts_read++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs, driven at the falling edge
  // --------------------------------------------------------------------------

  function automatic bit ready_now(int salt);
    case (ready_mode)
      0: return 1;
      1: return lfsr[salt] | lfsr[salt + 5];
      default: return lfsr[salt] & lfsr[salt + 7];
    endcase
  endfunction

  always @(negedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_bid <= 0;
      axi_bresp <= 0;
      axi_rvalid <= 0;
      axi_rid <= 0;
      axi_rdata <= 0;
      axi_rresp <= 0;
      axi_rlast <= 0;
    end
    else begin
      axi_awready <= ready_now(0);
      axi_wready <= ready_now(3);
      axi_arready <= ready_now(9);
      if (write_responses.size() > 0 && write_responses[0].ready_cycle <= cycle) begin
        axi_bvalid <= 1;
        axi_bid <= write_responses[0].id;
        axi_bresp <= write_responses[0].response;
      end
      else begin
        axi_bvalid <= 0;
      end
      if (read_bursts.size() > 0 && read_bursts[0].ready_cycle <= cycle) begin
        longint unsigned address;
        address = read_bursts[0].address + longint'(read_bursts[0].beat) * 32;
        axi_rvalid <= 1;
        axi_rid <= read_bursts[0].id;
        axi_rdata <= memory_read_beat(address);
        axi_rresp <= address_has_error(address, address + 31, 0) ? 2'b10 : 2'b00;
        axi_rlast <= read_bursts[0].beat == read_bursts[0].length;
      end
      else begin
        axi_rvalid <= 0;
        axi_rlast <= 0;
      end
    end
  end

endmodule

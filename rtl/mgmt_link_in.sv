// ----------------------------------------------------------------------------
// mgmt_link_in.sv
// Management input link register and word buffer
// ----------------------------------------------------------------------------

module mgmt_link_in #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             core_reset_n,

  input  logic             mgmt_in_valid,
  input  logic [WIDTH-1:0] mgmt_in_word,
  output logic             mgmt_in_ready,

  output logic             word_valid,
  output logic [WIDTH-1:0] word,
  input  logic             word_pop
);

  localparam int DEPTH = 2;

  logic             link_valid;
  logic [WIDTH-1:0] link_word;
  logic [WIDTH-1:0] head_word;
  logic [WIDTH-1:0] next_word;
  logic [1:0]       count;
  logic             head_load;
  logic             next_load;
  logic [2:0]       occupancy;
  logic             ready_next;

  // Pin registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= mgmt_in_valid & mgmt_in_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    link_word <= mgmt_in_word;
  end

  // Word buffer. The oldest word always sits in the head register, so the
  // decoder reads it without a multiplexer. The buffer never holds two
  // words while a third arrives, because ready counts every word in flight.
  assign head_load = link_valid & ((count == 2'd0) | ((count == 2'd1) & word_pop));
  assign next_load = link_valid & (count == 2'd1) & ~word_pop;

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_word <= link_word;
    end else if (word_pop & (count == 2'd2)) begin
      head_word <= next_word;
    end
    if (next_load) begin
      next_word <= link_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, link_valid} - {1'b0, word_pop};
    end
  end

  assign word_valid = (count != 2'd0);
  assign word       = head_word;

  // Ready from registers only: a word accepted in this cycle is assumed
  // whenever ready is high, so the pin valid never reaches this flop.
  assign occupancy  = {1'b0, count} + {2'b00, link_valid} + {2'b00, mgmt_in_ready} - {2'b00, word_pop};
  assign ready_next = (occupancy < 3'(DEPTH));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mgmt_in_ready <= 1'b0;
    end else begin
      mgmt_in_ready <= ready_next;
    end
  end

endmodule

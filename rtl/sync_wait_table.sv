// ----------------------------------------------------------------------------
// sync_wait_table.sv
// Per-core wait registers, next pointers and pending set
// ----------------------------------------------------------------------------

module sync_wait_table (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         set_valid,
  input  logic [7:0]   set_row,
  input  logic [7:0]   set_column,
  input  logic [79:0]  set_object,
  input  logic         set_lock,
  input  logic         grant_valid,
  input  logic [5:0]   grant_core,
  input  logic         next_write,
  input  logic [5:0]   next_index,
  input  logic [47:0]  next_value,
  input  logic         compare_valid,
  input  logic [63:0]  clear,
  output logic [63:0]  wait_valid,
  output logic [63:0]  wait_lock,
  output logic [639:0] wait_object,
  output logic [63:0]  pending,
  output logic [63:0]  pending_next,
  output logic [383:0] next_core
);

  logic [63:0] match;
  logic [63:0] set_select;
  logic [63:0] grant_select;

  // Barrier compare: every core that waits on the object and is not already
  // pending. The walker's own pick stays pending until it is sent, so it is
  // never matched twice. The last arrival's own wait is written in the same
  // cycle as the compare, so it joins directly.
  for (genvar c = 0; c < 64; c++) begin : g_core
    assign set_select[c] = set_valid & set_row[c / 8] & set_column[c % 8];
    assign match[c] = compare_valid &
                      (set_select[c] |
                       (wait_valid[c] & ~wait_lock[c] & ~pending[c] &
                        (wait_object[10 * c +: 10] == set_object[10 * (c / 8) +: 10])));
    assign grant_select[c] = grant_valid && (grant_core == 6'(c));
  end

  assign pending_next = (pending & ~clear) | grant_select | match;

  // Wait and pending bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wait_valid <= 64'd0;
      pending <= 64'd0;
    end else begin
      wait_valid <= (wait_valid & ~clear) | set_select;
      pending <= pending_next;
    end
  end

  // Wait objects and next pointers
  always_ff @(posedge clock) begin
    for (int c = 0; c < 64; c++) begin
      if (set_select[c]) begin
        wait_object[10 * c +: 10] <= set_object[10 * (c / 8) +: 10];
        wait_lock[c] <= set_lock;
      end
    end
    for (int c = 0; c < 64; c++) begin
      if (next_write && next_index == 6'(c)) begin
        next_core[6 * c +: 6] <= next_value[6 * (c / 8) +: 6];
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// cluster_hub_scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module cluster_hub_scan_shift_tb;

  localparam int  CHAINS          = 80;
  localparam int  CORES           = 64;
  localparam real SHIFT_PERIOD_NS = 5.0;

  // Extra shifts beyond the longest chain, all of them compared
  localparam int  WINDOW          = 96;

  // ==========================================================================
  // Design under test, in shift mode
  // ==========================================================================

  logic                 core_clk = 0;
  logic                 mem_clk = 0;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;

  // Each clock pin takes the shift clock in turn, with both resets held
  // inactive. A chain is shifted on its own clock with the other clock
  // still, so a register of the other clock on it shows as a miss.
  cluster_hub dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .mem_clk         (mem_clk),
    .mem_rst_n       (1'b1),
    .core_in_valid   ('0),
    .core_in_data    ('0),
    .core_in_type    ('0),
    .core_in_dest    ('0),
    .core_in_credit  (),
    .core_out_valid  (),
    .core_out_data   (),
    .core_out_type   (),
    .core_out_src    (),
    .core_out_credit ('0),
    .mgmt_in_valid   (1'b0),
    .mgmt_in_data    ('0),
    .mgmt_in_ready   (),
    .mgmt_out_valid  (),
    .mgmt_out_data   (),
    .mgmt_out_ready  (1'b0),
    .axi_awvalid     (),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_awready     (1'b0),
    .axi_wvalid      (),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_wready      (1'b0),
    .axi_bvalid      (1'b0),
    .axi_bid         ('0),
    .axi_bresp       ('0),
    .axi_bready      (),
    .axi_arvalid     (),
    .axi_arid        (),
    .axi_araddr      (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_arready     (1'b0),
    .axi_rvalid      (1'b0),
    .axi_rid         ('0),
    .axi_rdata       ('0),
    .axi_rresp       ('0),
    .axi_rlast       (1'b0),
    .axi_rready      (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Chains and patterns
  // ==========================================================================

  // One line a chain: {on mem_clk, inverting, length}, as traced in the
  // netlist
  logic [31:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  bit          on_mem_clk [CHAINS];

  // A pseudo-random pattern of its own for each chain, so that a chain that
  // ends at another chain's scan_out shows the wrong bits
  function automatic bit pattern(int chain, int position);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h85EB_CA6B * (position + 17);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // Bits seen at scan_out after each shift edge
  logic observed [CHAINS][];

  // Mismatches with the pattern delayed by the given number of edges
  function automatic int mismatches(int chain, int delay, int shifts);
    int count;
    count = 0;
    for (int edge_index = delay - 1; edge_index < shifts; edge_index++)
      if (observed[chain][edge_index] !== (pattern(chain, edge_index - delay + 1) ^ inverting[chain]))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Shifts of each clock's pass
  int          shifts [2];

  initial begin
    string table_file;
    int longest [2];
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no +chains=FILE with the traced chain table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][27:0] < 2) begin
        $error("chain table %s: no usable line for chain %0d", table_file, chain);
        $finish;
      end
      length[chain] = int'(chain_table[chain][27:0]);
      inverting[chain] = chain_table[chain][28];
      on_mem_clk[chain] = chain_table[chain][29];
      if (length[chain] > longest[on_mem_clk[chain]])
        longest[on_mem_clk[chain]] = length[chain];
    end

    // Bit k enters before edge k and is seen after edge k + length - 1.
    // Pass 0 shifts the core_clk chains and pass 1 the mem_clk chains.
    for (int pass = 0; pass < 2; pass++) begin
      shifts[pass] = longest[pass] == 0 ? 0 : longest[pass] + WINDOW;
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_mem_clk[chain] == pass)
          observed[chain] = new[shifts[pass]];
      for (int edge_index = 0; edge_index < shifts[pass]; edge_index++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern(chain, edge_index);
        #(SHIFT_PERIOD_NS / 2.0);
        if (pass == 0)
          core_clk = 1;
        else
          mem_clk = 1;
        #(SHIFT_PERIOD_NS / 2.0);
        core_clk = 0;
        mem_clk = 0;
        for (int chain = 0; chain < CHAINS; chain++)
          if (on_mem_clk[chain] == pass)
            observed[chain][edge_index] = scan_out[chain];
      end
    end

    // Each chain must match at its own length and at neither neighbour
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int total;
      int exact;
      int shorter;
      int longer;
      total = shifts[on_mem_clk[chain]];
      exact = mismatches(chain, length[chain], total);
      shorter = mismatches(chain, length[chain] - 1, total);
      longer = mismatches(chain, length[chain] + 1, total);
      if (exact != 0 || shorter == 0 || longer == 0) begin
        failed++;
        $display("MISS chain %0d: %0d cells, %0s, on %0s, %0d of %0d bits wrong at its length (%0d at one less, %0d at one more)",
                 chain, length[chain], inverting[chain] ? "inverting" : "same polarity",
                 on_mem_clk[chain] ? "mem_clk" : "core_clk", exact, total - length[chain] + 1, shorter, longer);
      end
      else begin
        $display("chain %0d: %0d cells, %0s, on %0s, %0d bits returned", chain, length[chain],
                 inverting[chain] ? "inverting" : "same polarity", on_mem_clk[chain] ? "mem_clk" : "core_clk",
                 total - length[chain] + 1);
      end
    end
    $display("%0d shifts on core_clk and %0d on mem_clk, %0d of %0d chains failed", shifts[0], shifts[1],
             failed, CHAINS);
    if (failed != 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// sync_object_table.sv
// Sync object table in four single-port banks
// ----------------------------------------------------------------------------

module sync_object_table (
  input  logic        clock,
  input  logic        read_valid,
  input  logic [9:0]  read_object,
  input  logic        write_valid,
  input  logic [9:0]  write_object,
  input  logic [33:0] write_entry,
  input  logic        sweep_valid,
  input  logic [7:0]  sweep_row,
  output logic [33:0] read_entry
);

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [135:0] bank_write_data;
  logic [135:0] bank_read_data;
  logic [1:0]   read_bank;

  // Bank ports: the sweep, then the write-back, then the read
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && (write_object[1:0] == 2'(b));
    assign read_hit = read_valid && (read_object[1:0] == 2'(b));

    assign bank_enable[b] = sweep_valid | write_hit | read_hit;
    assign bank_write[b] = sweep_valid | write_hit;
    assign bank_address[8 * b +: 8] = sweep_valid ? sweep_row :
                                      write_hit ? write_object[9:2] :
                                      read_object[9:2];
    assign bank_write_data[34 * b +: 34] = sweep_valid ? 34'd0 : write_entry;

    hub_sram_256x34 u_sram (
      .clock        (clock),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[8 * b +: 8]),
      .write_data   (bank_write_data[34 * b +: 34]),
      .read_data    (bank_read_data[34 * b +: 34])
    );
  end

  // Read data register, loaded in the cycle after the read
  always_ff @(posedge clock) begin
    read_bank <= read_object[1:0];
    read_entry <= bank_read_data[34 * read_bank +: 34];
  end

endmodule

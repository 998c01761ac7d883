// ----------------------------------------------------------------------------
// hub_regfile_32x46.sv
// Queue memory of 32 x 92 bits in two macros
// ----------------------------------------------------------------------------

module hub_regfile_32x46 (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [91:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [91:0] write_data
);

  // Low half
  fakeregfile_32x46 u_low (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[45:0]),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[45:0]),
    .wmask_in  ({46{1'b1}})
  );

  // High half
  fakeregfile_32x46 u_high (
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[91:46]),
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[91:46]),
    .wmask_in  ({46{1'b1}})
  );

endmodule

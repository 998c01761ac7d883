// ----------------------------------------------------------------------------
// stream_burst.sv
// AXI burst addresses of one stream transfer
// ----------------------------------------------------------------------------

module stream_burst (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        run,
  input  logic        clear,

  // Transfer from the core side, held while request is high
  input  logic        request,
  input  logic [47:0] hold_address,
  input  logic [23:0] hold_stride,
  input  logic [11:0] hold_count_minus1,
  input  logic [7:0]  hold_beats_minus1,
  input  logic        hold_write,

  // Next burst
  output logic        burst_valid,
  output logic [47:0] burst_address,
  output logic [4:0]  burst_length,
  output logic        burst_write,
  input  logic        burst_grant,
  output logic        all_issued
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    GENERATE = 2'd1,
    ISSUED   = 2'd2
  } state_t;

  state_t      state;
  logic [47:0] block_address;
  logic [47:0] address;
  logic [23:0] stride;
  logic [8:0]  block_beats;
  logic [8:0]  beats_left;
  logic [12:0] blocks_left;
  logic        candidate_ready;

  // Burst length: at most 16 beats, the rest of the block, and the rest of
  // the 4 KB page
  logic [7:0] page_beats;
  logic [8:0] length_limit;
  logic [4:0] length;

  assign page_beats = 8'd128 - {1'b0, address[11:5]};

  always_comb begin
    length_limit = 9'd16;
    if (beats_left < length_limit) begin
      length_limit = beats_left;
    end
    if ({1'b0, page_beats} < length_limit) begin
      length_limit = {1'b0, page_beats};
    end
    length = length_limit[4:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n || clear) begin
      state           <= IDLE;
      candidate_ready <= 1'b0;
      burst_valid     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run && request) begin
            state <= GENERATE;
          end
        end
        GENERATE: begin
          if (burst_grant) begin
            burst_valid     <= 1'b0;
            candidate_ready <= 1'b0;
            if (beats_left == {4'd0, burst_length} && blocks_left == 13'd1) begin
              state <= ISSUED;
            end
          end else if (!candidate_ready) begin
            candidate_ready <= 1'b1;
            burst_valid     <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The core side holds these fields stable from before the request rises
  // until after it falls.
  always_ff @(posedge clock) begin
    if (state == IDLE && run && request) begin
      address       <= hold_address;
      block_address <= hold_address;
      stride        <= hold_stride;
      block_beats   <= {1'b0, hold_beats_minus1} + 9'd1;
      beats_left    <= {1'b0, hold_beats_minus1} + 9'd1;
      blocks_left   <= {1'b0, hold_count_minus1} + 13'd1;
      burst_write   <= hold_write;
    end else if (state == GENERATE && burst_grant) begin
      if (beats_left == {4'd0, burst_length}) begin
        address       <= block_address + {24'd0, stride};
        block_address <= block_address + {24'd0, stride};
        beats_left    <= block_beats;
        blocks_left   <= blocks_left - 13'd1;
      end else begin
        address    <= address + {38'd0, burst_length, 5'd0};
        beats_left <= beats_left - {4'd0, burst_length};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (state == GENERATE && !candidate_ready) begin
      burst_address <= address;
      burst_length  <= length;
    end
  end

  assign all_issued = (state == ISSUED);

endmodule

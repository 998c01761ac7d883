// ----------------------------------------------------------------------------
// sync_pipeline.sv
// Object table read, modify and write-back stages
// ----------------------------------------------------------------------------

module sync_pipeline
  import hub_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         hold,

  // Gather register
  input  logic         gather_valid,
  input  logic [5:0]   gather_core,
  input  logic [1:0]   gather_kind,
  input  logic [9:0]   gather_object,
  output logic         gather_accept,

  // Management request register
  input  logic         mgmt_valid,
  input  logic         mgmt_write,
  input  logic [9:0]   mgmt_object,
  input  logic [1:0]   mgmt_kind,
  input  logic [6:0]   mgmt_target,
  output logic         mgmt_accept,

  // Object table
  output logic         read_valid,
  output logic [9:0]   read_object,
  input  logic [33:0]  read_entry,
  output logic         write_valid,
  output logic [9:0]   write_object,
  output logic [33:0]  write_entry,

  // Wait table
  input  logic [63:0]  wait_valid,
  input  logic [383:0] next_core,
  output logic         set_valid,
  output logic [7:0]   set_row,
  output logic [7:0]   set_column,
  output logic [79:0]  set_object,
  output logic         set_lock,
  output logic         grant_valid,
  output logic [5:0]   grant_core,
  output logic         next_write,
  output logic [5:0]   next_index,
  output logic [47:0]  next_value,
  output logic         compare_valid,

  // Answers
  output logic         error_valid,
  output logic [5:0]   error_core,
  output logic [3:0]   error_code,
  output logic [9:0]   error_object,
  output logic         error_suppress,
  output logic         done_valid,
  output logic [7:0]   done_row,
  output logic [7:0]   done_column,
  output logic         sync_error_pulse,
  output logic [5:0]   sync_error_core,
  output logic         object_response_valid,
  output logic [33:0]  object_response_entry,
  output logic         busy
);

  localparam logic [1:0] REQUEST_ACQUIRE = 2'd0;
  localparam logic [1:0] REQUEST_RELEASE = 2'd1;
  localparam logic [1:0] REQUEST_ARRIVE  = 2'd2;

  // Issue stage
  logic        issue_valid;
  logic        issue_mgmt;
  logic        issue_write;
  logic [5:0]  issue_core;
  logic [1:0]  issue_kind;
  logic [9:0]  issue_object;
  logic [6:0]  issue_target;

  // Read stage
  logic        read_stage_valid;
  logic        read_mgmt;
  logic        read_write;
  logic [5:0]  read_core;
  logic [1:0]  read_kind;
  logic [9:0]  read_stage_object;
  logic [6:0]  read_target;

  // Modify stage
  logic        modify_valid;
  logic        modify_mgmt;
  logic        modify_write;
  logic [5:0]  modify_core;
  logic [1:0]  modify_kind;
  logic [9:0]  modify_object;
  logic [6:0]  modify_target;
  logic [1:0]  modify_from_writeback;
  logic [1:0]  modify_from_answer;
  logic [1:0]  modify_from_read;
  logic        modify_waiting;
  logic [7:0]  modify_row;
  logic [7:0]  modify_column;
  logic [3:0]  modify_bank;

  // Write-back stage
  logic        writeback_valid;
  logic        writeback_mgmt;
  logic [5:0]  writeback_core;
  logic [9:0]  writeback_object;
  logic [33:0] writeback_entry;
  logic [3:0]  writeback_error;
  logic        writeback_release;
  logic [7:0]  writeback_row;
  logic [7:0]  writeback_column;
  logic [79:0] writeback_row_object;
  logic        writeback_set;
  logic        writeback_lock;
  logic        writeback_grant;
  logic [5:0]  writeback_grant_core;
  logic        writeback_next_write;
  logic [5:0]  writeback_next_index;
  logic [5:0]  writeback_next_value;
  logic [47:0] writeback_row_next_value;

  // Answer stage
  logic        answer_valid;
  logic        answer_mgmt;
  logic [5:0]  answer_core;
  logic [9:0]  answer_object;
  logic [33:0] answer_entry;
  logic [3:0]  answer_error;
  logic [7:0]  answer_row;
  logic [7:0]  answer_column;

  // Issue: management first; a request waits while the modify stage holds
  // an entry of its bank, because that entry is written back next cycle
  // through the same single port. The modify stage's bank is decoded one
  // stage ahead.
  logic mgmt_bank_busy;
  logic gather_bank_busy;

  assign mgmt_bank_busy = modify_bank[mgmt_object[1:0]];
  assign gather_bank_busy = modify_bank[gather_object[1:0]];
  assign mgmt_accept = !hold && mgmt_valid && !mgmt_bank_busy;
  assign gather_accept = !hold && gather_valid && !mgmt_accept && !gather_bank_busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= mgmt_accept || gather_accept;
    end
  end

  always_ff @(posedge clock) begin
    if (mgmt_accept) begin
      issue_mgmt <= 1'b1;
      issue_write <= mgmt_write;
      issue_core <= 6'd0;
      issue_kind <= mgmt_kind;
      issue_object <= mgmt_object;
      issue_target <= mgmt_target;
    end else if (gather_accept) begin
      issue_mgmt <= 1'b0;
      issue_write <= 1'b0;
      issue_core <= gather_core;
      issue_kind <= gather_kind;
      issue_object <= gather_object;
      issue_target <= 7'd0;
    end
  end

  assign read_valid = issue_valid;
  assign read_object = issue_object;

  // Read stage: the bypass choice is made here, one cycle ahead. A request
  // issued one cycle after another on the same object takes the write-back
  // stage's entry; two cycles after, the answer stage's entry, because the
  // table was read before that write.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
      modify_valid <= 1'b0;
      modify_bank <= 4'd0;
    end else begin
      read_stage_valid <= issue_valid;
      modify_valid <= read_stage_valid;
      modify_bank <= 4'd0;
      if (read_stage_valid) begin
        modify_bank[read_stage_object[1:0]] <= 1'b1;
      end
    end
  end

  // The entry source is chosen one-hot, with one copy of the choice for
  // each half of the entry
  logic same_as_writeback;
  logic same_as_answer;

  assign same_as_writeback = modify_valid && (modify_object == read_stage_object);
  assign same_as_answer = writeback_valid && (writeback_object == read_stage_object);

  always_ff @(posedge clock) begin
    read_mgmt <= issue_mgmt;
    read_write <= issue_write;
    read_core <= issue_core;
    read_kind <= issue_kind;
    read_stage_object <= issue_object;
    read_target <= issue_target;

    modify_mgmt <= read_mgmt;
    modify_write <= read_write;
    modify_core <= read_core;
    modify_kind <= read_kind;
    modify_object <= read_stage_object;
    modify_target <= read_target;
    modify_from_writeback <= {2{same_as_writeback}};
    modify_from_answer <= {2{same_as_answer && !same_as_writeback}};
    modify_from_read <= {2{!same_as_writeback && !same_as_answer}};
    modify_waiting <= wait_valid[read_core];
    modify_row <= 8'd1 << read_core[5:3];
    modify_column <= 8'd1 << read_core[2:0];
  end

  // Modify stage
  logic [33:0] entry;
  logic [33:0] entry_next;
  logic [1:0]  entry_kind;
  logic        lock_held;
  logic [5:0]  lock_holder;
  logic        lock_queued;
  logic [5:0]  lock_head;
  logic [5:0]  lock_tail;
  logic [6:0]  barrier_target;
  logic [6:0]  barrier_count;
  logic [6:0]  barrier_count_next;
  logic [3:0]  error_next;
  logic        release_next;
  logic        set_next;
  logic        lock_next;
  logic        grant_next;
  logic [5:0]  grant_core_next;
  logic        next_write_next;
  logic [5:0]  head_next;

  assign entry[16:0] = ({17{modify_from_writeback[0]}} & writeback_entry[16:0]) |
                       ({17{modify_from_answer[0]}} & answer_entry[16:0]) |
                       ({17{modify_from_read[0]}} & read_entry[16:0]);
  assign entry[33:17] = ({17{modify_from_writeback[1]}} & writeback_entry[33:17]) |
                        ({17{modify_from_answer[1]}} & answer_entry[33:17]) |
                        ({17{modify_from_read[1]}} & read_entry[33:17]);

  assign entry_kind = entry[33:32];
  assign lock_held = entry[19];
  assign lock_holder = entry[18:13];
  assign lock_queued = entry[12];
  assign lock_head = entry[11:6];
  assign lock_tail = entry[5:0];
  assign barrier_target = entry[13:7];
  assign barrier_count = entry[6:0];
  assign barrier_count_next = barrier_count + 7'd1;

  // Next pointers are written from the write-back stage, one cycle after
  // the append that sets them, so a release right behind that append takes
  // the pointer from the write-back stage.
  assign head_next = (writeback_next_write && writeback_next_index == lock_head) ?
                     writeback_next_value : next_core[6 * lock_head +: 6];

  always_comb begin
    entry_next = entry;
    error_next = 4'd0;
    release_next = 1'b0;
    set_next = 1'b0;
    lock_next = 1'b0;
    grant_next = 1'b0;
    grant_core_next = modify_core;
    next_write_next = 1'b0;

    if (!modify_valid) begin
      entry_next = entry;
    end else if (modify_mgmt) begin
      if (modify_write) begin
        entry_next = 34'd0;
        entry_next[33:32] = modify_kind;
        if (modify_kind == KIND_BARRIER) begin
          entry_next[13:7] = modify_target;
        end
      end
    end else begin
      case (modify_kind)
        REQUEST_ACQUIRE: begin
          if (entry_kind != KIND_LOCK) begin
            error_next = SYNC_ERROR_KIND;
          end else if (modify_waiting || (lock_held && lock_holder == modify_core)) begin
            error_next = SYNC_ERROR_WAITING;
          end else begin
            set_next = 1'b1;
            lock_next = 1'b1;
            if (!lock_held) begin
              entry_next[19] = 1'b1;
              entry_next[18:13] = modify_core;
              grant_next = 1'b1;
            end else begin
              if (lock_queued) begin
                next_write_next = 1'b1;
              end else begin
                entry_next[11:6] = modify_core;
                entry_next[12] = 1'b1;
              end
              entry_next[5:0] = modify_core;
            end
          end
        end

        REQUEST_RELEASE: begin
          if (entry_kind != KIND_LOCK) begin
            error_next = SYNC_ERROR_KIND;
          end else if (!lock_held || lock_holder != modify_core) begin
            error_next = SYNC_ERROR_NOT_HOLDER;
          end else if (lock_queued) begin
            entry_next[18:13] = lock_head;
            grant_next = 1'b1;
            grant_core_next = lock_head;
            if (lock_head == lock_tail) begin
              entry_next[12] = 1'b0;
              entry_next[11:6] = 6'd0;
              entry_next[5:0] = 6'd0;
            end else begin
              entry_next[11:6] = head_next;
            end
          end else begin
            entry_next[19] = 1'b0;
            entry_next[18:13] = 6'd0;
          end
        end

        REQUEST_ARRIVE: begin
          if (entry_kind != KIND_BARRIER) begin
            error_next = SYNC_ERROR_KIND;
          end else if (modify_waiting) begin
            error_next = SYNC_ERROR_WAITING;
          end else if (barrier_target == 7'd0 || barrier_target > 7'd64) begin
            error_next = SYNC_ERROR_BEYOND;
          end else begin
            set_next = 1'b1;
            if (barrier_count_next == barrier_target) begin
              entry_next[6:0] = 7'd0;
              release_next = 1'b1;
            end else begin
              entry_next[6:0] = barrier_count_next;
            end
          end
        end

        default: begin
          error_next = SYNC_ERROR_KIND;
        end
      endcase
    end
  end


  // Write-back stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      writeback_set <= 1'b0;
      writeback_grant <= 1'b0;
      writeback_next_write <= 1'b0;
      answer_valid <= 1'b0;
      object_response_valid <= 1'b0;
      sync_error_pulse <= 1'b0;
    end else begin
      writeback_valid <= modify_valid;
      writeback_set <= set_next;
      writeback_grant <= grant_next;
      writeback_next_write <= next_write_next;
      answer_valid <= writeback_valid;
      object_response_valid <= modify_valid && modify_mgmt && !modify_write;
      sync_error_pulse <= writeback_valid && !writeback_mgmt && (writeback_error != 4'd0);
    end
  end

  always_ff @(posedge clock) begin
    writeback_mgmt <= modify_mgmt;
    writeback_core <= modify_core;
    writeback_object <= modify_object;
    writeback_entry <= entry_next;
    writeback_error <= error_next;
    writeback_release <= release_next;
    writeback_row <= modify_row;
    // One copy of the object and the next pointer per row of the wait
    // table, to keep the fan-out of each register low
    writeback_row_object <= {8{modify_object}};
    writeback_column <= modify_column;
    writeback_lock <= lock_next;
    writeback_grant_core <= grant_core_next;
    writeback_next_index <= lock_tail;
    writeback_next_value <= modify_core;
    writeback_row_next_value <= {8{modify_core}};

    answer_mgmt <= writeback_mgmt;
    answer_core <= writeback_core;
    answer_object <= writeback_object;
    answer_entry <= writeback_entry;
    answer_error <= writeback_error;
    answer_row <= writeback_row;
    answer_column <= writeback_column;

    object_response_entry <= entry;
    sync_error_core <= writeback_core;
  end

  // Wait table writes, one cycle after the decision
  assign set_valid = writeback_set;
  assign set_row = writeback_row;
  assign set_column = writeback_column;
  assign set_object = writeback_row_object;
  assign set_lock = writeback_lock;
  assign grant_valid = writeback_grant;
  assign grant_core = writeback_grant_core;
  assign next_write = writeback_next_write;
  assign next_index = writeback_next_index;
  assign next_value = writeback_row_next_value;

  assign write_valid = writeback_valid;
  assign write_object = writeback_object;
  assign write_entry = writeback_entry;
  assign compare_valid = writeback_valid && writeback_release;

  // Answer stage
  assign error_suppress = writeback_valid && !writeback_mgmt && (writeback_error != 4'd0);
  assign error_valid = answer_valid && !answer_mgmt && (answer_error != 4'd0);
  assign error_core = answer_core;
  assign error_code = answer_error;
  assign error_object = answer_object;
  assign done_valid = answer_valid && !answer_mgmt;
  assign done_row = answer_row;
  assign done_column = answer_column;

  assign busy = issue_valid | read_stage_valid | modify_valid | writeback_valid;

endmodule

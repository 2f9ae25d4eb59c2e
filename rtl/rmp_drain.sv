// Drain control and output

module rmp_drain #(
  parameter int N = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            issue_valid,
  input  logic [2:0]      issue_context,
  input  logic [4:0]      issue_group,

  input  logic            rec_push,
  input  logic [7:0]      rec_id,
  input  logic [5:0]      rec_groups,
  input  logic [2:0]      rec_context,

  input  logic [7:0]      head_ready,
  input  logic [7:0]      next_ready,
  input  logic [8*64-1:0] read_data,
  input  logic [7:0]      read_need,

  input  logic            drain_ready,
  output logic            drain_valid,
  output logic [8*64-1:0] drain_data,
  output logic [7:0]      drain_we,
  output logic [7:0]      drain_id,
  output logic            drain_last,

  output logic [N*32-1:0] slot_busy,
  output logic            rec_full,
  output logic            free_valid,
  output logic [2:0]      free_context,
  output logic [4:0]      free_group,
  output logic [2:0]      next_context,
  output logic [4:0]      next_group,
  output logic            drain_done,
  output logic [N-1:0]    context_busy,
  output logic [2:0]      vectors_in_flight
);

  localparam int SLOTS = N * 32;
  localparam int RECORDS = N + 1;
  localparam int POINTER_BITS = $clog2(RECORDS);
  localparam int BEAT_BITS = 1 + 8 + 8 + 8 * 64;

  // Queue vector records in drain order
  logic [2:0] record_context [RECORDS];
  logic [7:0] record_id [RECORDS];
  logic [4:0] record_last_group [RECORDS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [2:0] record_count;
  logic [4:0] rec_last_group;

  logic [4:0] head_group;
  logic head_valid;
  logic head_last;
  logic next_valid;
  logic fire;
  logic pop;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RECORDS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign head_valid = record_count != 3'd0;
  assign pop = fire & head_last;
  assign rec_last_group = 5'(rec_groups - 6'd1);

  always_ff @(posedge clk) begin
    if (rec_push) begin
      record_context[write_pointer] <= rec_context;
      record_id[write_pointer] <= rec_id;
      record_last_group[write_pointer] <= rec_last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      record_count <= '0;
    end else begin
      if (rec_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      record_count <= record_count + 3'(rec_push) - 3'(pop);
    end
  end

  assign next_pointer = advance(read_pointer);
  assign rec_full = record_count == 3'(RECORDS);
  assign vectors_in_flight = record_count;

  // Step the head group
  always_ff @(posedge clk) begin
    if (reset) begin
      head_group <= '0;
    end else if (fire) begin
      head_group <= head_last ? 5'd0 : head_group + 5'd1;
    end
  end

  // Keep the head records in flops
  // The head context, the context of the record behind it and the last-group flag reach every
  // lane slice, so they are loaded with their values for the next cycle instead of being read
  // behind the pointer. The record written at this edge is taken from rec_push.
  logic [2:0] context_after [RECORDS];
  logic [4:0] last_group_after [RECORDS];
  logic [POINTER_BITS-1:0] stay_head;
  logic [POINTER_BITS-1:0] stay_second;
  logic [POINTER_BITS-1:0] pop_second;
  logic [4:0] stay_group;
  logic [2:0] head_context;
  logic [2:0] second_context;

  for (genvar i = 0; i < RECORDS; i++) begin : after
    logic written;

    assign written = rec_push && write_pointer == POINTER_BITS'(i);
    assign context_after[i] = written ? rec_context : record_context[i];
    assign last_group_after[i] = written ? rec_last_group : record_last_group[i];
  end

  assign stay_head = reset ? '0 : read_pointer;
  assign stay_second = advance(stay_head);
  assign pop_second = advance(next_pointer);
  assign stay_group = reset ? 5'd0 : (fire ? head_group + 5'd1 : head_group);

  always_ff @(posedge clk) begin
    if (pop && !reset) begin
      head_context <= context_after[next_pointer];
      second_context <= context_after[pop_second];
      head_last <= last_group_after[next_pointer] == 5'd0;
    end else begin
      head_context <= context_after[stay_head];
      second_context <= context_after[stay_second];
      head_last <= last_group_after[stay_head] == stay_group;
    end
  end

  assign free_context = head_context;
  assign free_group = head_group;
  assign next_context = head_last ? second_context : head_context;
  assign next_group = head_last ? 5'd0 : head_group + 5'd1;
  assign next_valid = ~head_last | (record_count > 3'd1);

  // Track master busy bits
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] issue_select;
  logic [SLOTS-1:0] free_select;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_select[slot] = issue_valid && {issue_context, issue_group} == 8'(slot);
      free_select[slot] = free_valid && {free_context, free_group} == 8'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~free_select) | issue_select;
    end
  end

  assign slot_busy = busy;

  always_comb begin
    for (int index = 0; index < N; index++) begin
      context_busy[index] = |busy[32*index +: 32];
    end
  end

  // Select the look-ahead readiness
  // When a vector's last group is read before the next record is written, the lanes
  // looked up the new head with a stale context, so that head waits one cycle. A head
  // written into an empty queue needs no wait, because no slot is busy then.
  logic fired;
  logic next_known;
  logic ready_known;
  logic group_ready;
  logic drain_ready_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      fired <= 1'b0;
      next_known <= 1'b0;
      drain_ready_registered <= 1'b0;
    end else begin
      fired <= fire;
      next_known <= next_valid;
      drain_ready_registered <= drain_ready;
    end
  end

  assign ready_known = ~fired | next_known;
  assign group_ready = fired ? &next_ready : &head_ready;

  // Read the head group
  // D1 reads a ready head group after a cycle with drain_ready high, or when the read stage, the
  // skid and the output register are all empty, so that a complete group is offered whatever
  // drain_ready does. A read with all three empty fills only the output register, and a read
  // after drain_ready high fills at most the two skid entries behind a stall.
  logic drain_empty;

  assign fire = head_valid & ready_known & group_ready & (drain_ready_registered | drain_empty);
  assign free_valid = fire;

  // Track the beat in the read stage
  logic read_valid;
  logic [7:0] read_id;
  logic read_last;
  logic [BEAT_BITS-1:0] read_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= record_id[read_pointer];
    read_last <= head_last;
  end

  assign read_beat = {read_last, read_id, read_need, read_data};

  // Hold beats already read
  // Every beat of the read stage is written here, so the skid's data enables do not
  // depend on drain_ready. Two entries cover the two beats in flight behind a stall.
  logic [BEAT_BITS-1:0] skid_beat [2];
  logic skid_write_pointer;
  logic skid_read_pointer;
  logic [1:0] skid_count;

  logic output_valid;
  logic output_load;
  logic beat_available;
  logic take;
  logic [BEAT_BITS-1:0] output_beat;

  assign drain_empty = ~read_valid & (skid_count == 2'd0) & ~output_valid;
  assign output_load = ~output_valid | drain_ready;
  assign beat_available = (skid_count != 2'd0) | read_valid;
  assign take = output_load & beat_available;

  for (genvar i = 0; i < 2; i++) begin : skid
    rmp_gated_register #(
      .WIDTH (BEAT_BITS)
    ) u_beat (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_valid & (skid_write_pointer == 1'(i))),
      .d       (read_beat),
      .q       (skid_beat[i])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= '0;
    end else begin
      if (read_valid) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (take) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count + 2'(read_valid) - 2'(take);
    end
  end

  // Load the drain output register
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= beat_available;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      output_beat <= (skid_count != 2'd0) ? skid_beat[skid_read_pointer] : read_beat;
    end
  end

  assign drain_valid = output_valid & ~reset;
  assign {drain_last, drain_id, drain_we, drain_data} = output_beat;

  // Signal the end of a vector
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain_valid & drain_ready & drain_last;
    end
  end

endmodule

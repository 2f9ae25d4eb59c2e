// Address generation unit

module rmp_agu #(
  parameter int N = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            vector_valid,
  output logic            vector_ready,
  input  logic [47:0]     vector_base,
  input  logic [31:0]     vector_stride,
  input  logic            vector_indexed,
  input  logic [8:0]      vector_count,
  input  logic [255:0]    vector_mask,
  input  logic [7:0]      vector_id,

  input  logic            index_valid,
  output logic            index_ready,
  input  logic [255:0]    index_data,

  input  logic [N*32-1:0] slot_busy,
  input  logic            free_valid,
  input  logic [2:0]      free_context,
  input  logic [4:0]      free_group,
  input  logic            rec_full,

  input  logic [8*3-1:0]  queue_level,
  output logic [7:0]      queue_write,
  output logic [8*48-1:0] queue_addr,
  output logic [8*11-1:0] queue_tag,
  output logic [8*4-1:0]  queue_node,

  output logic            issue_valid,
  output logic [2:0]      issue_context,
  output logic [4:0]      issue_group,
  output logic [7:0]      issue_need,

  output logic            rec_push,
  output logic [7:0]      rec_id,
  output logic [5:0]      rec_groups,
  output logic [2:0]      rec_context,

  output logic            misaligned_event
);

  localparam int LANES = 8;
  localparam int QUEUE_ENTRIES = 4;
  localparam int CANDIDATES = 3;
  localparam int HOLD = 0;
  localparam int STEP = 1;
  localparam int START = 2;

  // Descriptor decode
  logic                    vector_take;
  logic [31:0]             vector_step;
  logic [4:0]              vector_last_group;
  logic [2:0]              context_counter;

  logic                    decoded_valid;
  logic                    decoded_move;
  logic                    decoded_free;
  logic [47:0]             decoded_base;
  logic [31:0]             decoded_stride;
  logic [LANES-1:0][37:0]  decoded_offset;
  logic                    decoded_indexed;
  logic [255:0]            decoded_mask;
  logic [4:0]              decoded_last_group;
  logic [7:0]              decoded_id;
  logic [2:0]              decoded_context;

  // Next vector
  logic                    next_valid;
  logic                    next_recorded;
  logic                    next_ready;
  logic                    next_move;
  logic                    next_free;
  logic [LANES-1:0][47:0]  next_start;
  logic [31:0]             next_stride;
  logic                    next_indexed;
  logic [255:0]            next_mask;
  logic [4:0]              next_last_group;
  logic [7:0]              next_id;
  logic [2:0]              next_context;

  // Issuing vector (A1)
  logic                    current_valid;
  logic                    current_free;
  logic [LANES-1:0][47:0]  current_address;
  logic [31:0]             current_stride;
  logic [47:0]             current_step;
  logic                    current_indexed;
  logic [255:0]            current_mask;
  logic [LANES-1:0]        current_enable;
  logic [4:0]              current_group;
  logic [4:0]              current_last_group;
  logic [2:0]              current_context;

  logic [4:0]              following_group;
  logic [LANES-1:0]        following_enable;
  logic                    vector_start;

  logic [255:0]            busy_padded;
  logic [CANDIDATES-1:0][7:0] candidate_slot;
  logic [CANDIDATES-1:0]   candidate_free;
  logic                    slot_free;
  logic [LANES-1:0]        lane_room;
  logic [LANES-1:0]        lane_level;
  logic                    group_room;
  logic                    group_level;
  logic                    leveling;
  logic [LANES-1:0][47:0]  lane_address;
  logic [LANES-1:0]        lane_misaligned;
  logic                    issue;
  logic                    last_issue;

  // Issued group (A2)
  logic                    group_valid;
  logic [LANES-1:0][47:3]  group_address;
  logic [2:0]              group_context;
  logic [4:0]              group_number;
  logic [LANES-1:0]        group_enable;
  logic                    misaligned_q;

  // Advance the prepare stages
  assign current_free = ~current_valid | last_issue;
  assign next_ready = next_recorded | ~rec_full;
  assign next_move = next_valid & next_ready & current_free;
  assign next_free = ~next_valid | next_ready & current_free;
  assign decoded_move = decoded_valid & next_free;
  assign decoded_free = ~decoded_valid | ~next_valid | next_ready & current_free;
  assign vector_ready = decoded_free;
  assign vector_take = vector_valid & decoded_free;

  // Find last group
  assign vector_last_group = vector_count[8] ? 5'd31 : (vector_count[7:0] == 8'd0 ? 5'd0 : 5'((vector_count[7:0] - 8'd1) >> 3));

  // Indexed vectors run with stride 0, so that every lane's running address stays at the base
  // and the index is added to it in A1.
  assign vector_step = vector_indexed ? 32'd0 : vector_stride;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
      context_counter <= '0;
    end else begin
      if (decoded_free) begin
        decoded_valid <= vector_valid;
      end
      if (vector_take) begin
        context_counter <= context_counter == 3'(N - 1) ? 3'd0 : context_counter + 3'd1;
      end
    end
  end

  // Register the decoded vector
  // Only the odd lanes' offsets are stored: lane 0's is zero, and lanes 2, 4 and 6 take twice the
  // offset of lanes 1, 2 and 3.
  logic [3:0][37:0] vector_offset;
  logic [3:0][37:0] odd_offset;
  logic [255:0]     vector_enabled;

  for (genvar k = 0; k < 4; k++) begin : offset
    assign vector_offset[k] = 38'(signed'(vector_step)) * 38'(8 * (2 * k + 1));
  end

  for (genvar e = 0; e < 256; e++) begin : element
    assign vector_enabled[e] = vector_mask[e] & (9'(e) < vector_count);
  end

  rmp_gated_register #(
    .WIDTH (48 + 32 + 1 + 5 + 8 + 3 + 38 * 4 + 256)
  ) u_decoded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (vector_take),
    .d       ({vector_base, vector_step, vector_indexed, vector_last_group, vector_id, context_counter,
               vector_offset, vector_enabled}),
    .q       ({decoded_base, decoded_stride, decoded_indexed, decoded_last_group, decoded_id,
               decoded_context, odd_offset, decoded_mask})
  );

  assign decoded_offset[0] = '0;
  assign decoded_offset[1] = odd_offset[0];
  assign decoded_offset[2] = odd_offset[0] << 1;
  assign decoded_offset[3] = odd_offset[1];
  assign decoded_offset[4] = odd_offset[0] << 2;
  assign decoded_offset[5] = odd_offset[2];
  assign decoded_offset[6] = odd_offset[1] << 1;
  assign decoded_offset[7] = odd_offset[3];

  // Form lane start addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_recorded <= 1'b0;
    end else if (next_free) begin
      next_valid <= decoded_valid;
      next_recorded <= 1'b0;
    end else if (rec_push) begin
      next_recorded <= 1'b1;
    end
  end

  logic [LANES-1:0][47:0] decoded_start;

  for (genvar j = 0; j < LANES; j++) begin : start
    assign decoded_start[j] = decoded_base + 48'(signed'(decoded_offset[j]));
  end

  rmp_gated_register #(
    .WIDTH (48 * LANES + 32 + 1 + 256 + 5 + 8 + 3)
  ) u_next (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (decoded_move),
    .d       ({decoded_start, decoded_stride, decoded_indexed, decoded_mask, decoded_last_group, decoded_id,
               decoded_context}),
    .q       ({next_start, next_stride, next_indexed, next_mask, next_last_group, next_id, next_context})
  );

  // Push the vector record
  assign rec_push = next_valid & ~next_recorded & ~rec_full;
  assign rec_id = next_id;
  assign rec_groups = {1'b0, next_last_group} + 6'd1;
  assign rec_context = next_context;

  // Look up the slot of the next cycle
  // The 64-to-1 busy lookup would sit ahead of the issue fanout, so it is made one cycle early
  // for each slot that A1 can point at next, and the pointer update picks one. Each lookup
  // applies this edge's drain and issue updates as rmp_drain does, so A1 can still issue into a
  // slot in the cycle after the drain frees it.
  assign busy_padded = 256'(slot_busy);
  assign candidate_slot[HOLD] = {current_context, current_group};
  assign candidate_slot[STEP] = {current_context, following_group};
  assign candidate_slot[START] = {next_context, 5'd0};

  for (genvar i = 0; i < CANDIDATES; i++) begin : candidate
    logic freed;
    logic taken;

    assign freed = free_valid & ({free_context, free_group} == candidate_slot[i]);
    assign taken = group_valid & ({group_context, group_number} == candidate_slot[i]);
    assign candidate_free[i] = (~busy_padded[candidate_slot[i]] | freed) & ~taken;
  end

  always_ff @(posedge clk) begin
    if (next_move) begin
      slot_free <= candidate_free[START];
    end else if (issue) begin
      slot_free <= candidate_free[STEP];
    end else begin
      slot_free <= candidate_free[HOLD];
    end
  end

  // Check slot, queue room and index beat
  // Room counts the group still in A2 and ignores this cycle's pops, so that the grant loop
  // stays out of A1. A lane is level when it holds at most one element, counting the group in A2.
  for (genvar j = 0; j < LANES; j++) begin : room
    logic       pending;
    logic [3:0] held;

    assign pending = group_valid & group_enable[j];
    assign held = {1'b0, queue_level[3*j +: 3]} + 4'(pending);
    assign lane_room[j] = held < 4'(QUEUE_ENTRIES);
    assign lane_level[j] = held < 4'd2;
  end

  assign group_room = &(lane_room | ~current_enable);
  assign group_level = &(lane_level | ~current_enable);

  // Level the lanes after a wait for room
  // Each lane sends at most one element a cycle, and each issue adds one to every enabled lane,
  // so a lane that loses a grant stays behind the others for as long as issue runs every cycle.
  // A lane one group behind can meet the next vector's first group at a node, and if it loses
  // there as well, the next group waits for room. From a wait for room, no group issues until
  // each of its lanes is level, so the lanes leave the wait in step. A lane that credits alone
  // leave one group behind keeps issue running.
  always_ff @(posedge clk) begin
    if (reset) begin
      leveling <= 1'b0;
    end else begin
      leveling <= current_valid & ~group_room | leveling & ~group_level;
    end
  end

  assign issue = current_valid & slot_free & group_room & (group_level | ~leveling) & (index_valid | ~current_indexed);
  assign last_issue = issue & (current_group == current_last_group);
  assign index_ready = issue & current_indexed;

  // Form group addresses
  for (genvar j = 0; j < LANES; j++) begin : address
    logic [47:0] indexed_address;

    // Select after the adder, so that the select's fanout tree runs beside the carry chain.
    assign indexed_address = current_address[j] + 48'(signed'(index_data[32*j +: 32]));
    assign lane_address[j] = current_indexed ? indexed_address : current_address[j];
    assign lane_misaligned[j] = current_enable[j] & |lane_address[j][2:0];
  end

  // Step the issuing vector
  assign current_step = 48'(signed'(current_stride)) << 6;
  assign following_group = current_group + 5'd1;
  assign following_enable = current_mask[LANES*following_group +: LANES];

  // This is next_move without its issue term. The two agree whenever the running registers
  // load, so the issue drives only their enables and not their data selects.
  assign vector_start = next_valid & next_ready & (~current_valid | current_group == current_last_group);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= next_move;
    end
  end

  rmp_gated_register #(
    .WIDTH (32 + 1 + 256 + 5 + 3)
  ) u_current (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (next_move),
    .d       ({next_stride, next_indexed, next_mask, next_last_group, next_context}),
    .q       ({current_stride, current_indexed, current_mask, current_last_group, current_context})
  );

  always_ff @(posedge clk) begin
    if (next_move | issue) begin
      if (vector_start) begin
        current_address <= next_start;
        current_enable <= next_mask[LANES-1:0];
        current_group <= '0;
      end else begin
        for (int j = 0; j < LANES; j++) begin
          current_address[j] <= current_address[j] + current_step;
        end
        current_enable <= following_enable;
        current_group <= following_group;
      end
    end
  end

  // Register the issued group
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      misaligned_q <= 1'b0;
    end else begin
      group_valid <= issue;
      misaligned_q <= issue & |lane_misaligned;
    end
  end

  // Load the group fields in every cycle, so that the issue stays off their enables. A2 reads
  // them only with group_valid.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      group_address[j] <= lane_address[j][47:3];
    end
    group_context <= current_context;
    group_number <= current_group;
    group_enable <= current_enable;
  end

  assign misaligned_event = misaligned_q;

  assign issue_valid = group_valid;
  assign issue_context = group_context;
  assign issue_group = group_number;
  assign issue_need = group_enable;

  // Write the lane queues
  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [1:0] node_low;

    // The respin changes node bits 1:0 here, so each passes a kept buffer that drives only the
    // node field of the queue.
    rmp_keep_buffer u_node_bit0 (
      .in  (group_address[j][3]),
      .out (node_low[0])
    );

    rmp_keep_buffer u_node_bit1 (
      .in  (group_address[j][4]),
      .out (node_low[1])
    );

    assign queue_write[j] = group_valid & group_enable[j];
    assign queue_addr[48*j +: 48] = {group_address[j], 3'b000};
    assign queue_tag[11*j +: 11] = {group_context, group_number, 3'(j)};
    assign queue_node[4*j +: 4] = {group_address[j][6:5], node_low};
  end

endmodule

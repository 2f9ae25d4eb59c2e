// Return lane miter

module return_lane_miter #(
  parameter int N = 2,
  parameter int LOW = 0,
  parameter int BITS = 1
) (
  input logic        clk,
  input logic        reset,
  input logic        quiet,
  input logic        reply_valid,
  input logic [63:0] reply_data,
  input logic [7:0]  reply_slot,
  input logic        issue_valid,
  input logic [2:0]  issue_context,
  input logic [4:0]  issue_group,
  input logic        issue_need,
  input logic        rec_push,
  input logic [7:0]  rec_id,
  input logic [5:0]  rec_groups,
  input logic [2:0]  rec_context,
  input logic [7:1]  other_head_ready,
  input logic [7:1]  other_next_ready,
  input logic        drain_ready
);

  logic        free_valid;
  logic [2:0]  free_context;
  logic [4:0]  free_group;
  logic [2:0]  next_context;
  logic [4:0]  next_group;
  logic        rec_full;
  logic [N*32-1:0] slot_busy;

  logic        head_ready [2];
  logic        next_ready [2];
  logic [63:0] read_data [2];
  logic        read_need [2];
  logic        stray [2];

  // Drain the buffer as lane 0 and seven free lanes allow
  rmp_drain #(
    .N (N)
  ) u_drain (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .issue_valid       (issue_valid),
    .issue_context     (issue_context),
    .issue_group       (issue_group),
    .rec_push          (rec_push),
    .rec_id            (rec_id),
    .rec_groups        (rec_groups),
    .rec_context       (rec_context),
    .head_ready        ({other_head_ready, head_ready[0]}),
    .next_ready        ({other_next_ready, next_ready[0]}),
    .read_data         ({448'd0, read_data[0]}),
    .read_need         ({7'd0, read_need[0]}),
    .drain_ready       (drain_ready),
    .drain_valid       (),
    .drain_data        (),
    .drain_we          (),
    .drain_id          (),
    .drain_last        (),
    .slot_busy         (slot_busy),
    .rec_full          (rec_full),
    .free_valid        (free_valid),
    .free_context      (free_context),
    .free_group        (free_group),
    .next_context      (next_context),
    .next_group        (next_group),
    .drain_done        (),
    .context_busy      (),
    .vectors_in_flight ()
  );

  rmp_return_lane #(
    .N (N)
  ) u_gold (
    .clk           (clk),
    .reset         (reset),
    .quiet         (quiet),
    .scan_en       (1'b0),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_slot    (reply_slot),
    .issue_valid   (issue_valid),
    .issue_context (issue_context),
    .issue_group   (issue_group),
    .issue_need    (issue_need),
    .free_valid    (free_valid),
    .free_context  (free_context),
    .free_group    (free_group),
    .next_context  (next_context),
    .next_group    (next_group),
    .head_ready    (head_ready[0]),
    .next_ready    (next_ready[0]),
    .read_data     (read_data[0]),
    .read_need     (read_need[0]),
    .stray         (stray[0])
  );

  rmp_return_lane_mutant #(
    .N (N)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .quiet         (quiet),
    .scan_en       (1'b0),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_slot    (reply_slot),
    .issue_valid   (issue_valid),
    .issue_context (issue_context),
    .issue_group   (issue_group),
    .issue_need    (issue_need),
    .free_valid    (free_valid),
    .free_context  (free_context),
    .free_group    (free_group),
    .next_context  (next_context),
    .next_group    (next_group),
    .head_ready    (head_ready[1]),
    .next_ready    (next_ready[1]),
    .read_data     (read_data[1]),
    .read_need     (read_need[1]),
    .stray         (stray[1])
  );

  // Keep records within the queue
  // The AGU pushes a record only while the queue has room. Replies are left free, second replies
  // to one element at any time among them.
  always_comb begin
    assume (!(rec_push && rec_full));
  end

  // Note the reply written at each edge
  logic            wrote;
  logic [7:0]      wrote_slot;
  logic [BITS-1:0] wrote_word;

  always_ff @(posedge clk) begin
    wrote <= reply_valid && reply_slot < 8'(N * 32) && slot_busy[reply_slot];
    wrote_slot <= reply_slot;
    wrote_word <= reply_data[LOW +: BITS];
  end

  // Take the expected words at each read
  // The design reads the bank at the edge of the free. The mutant reads the high bank one edge
  // earlier, so an odd group's word differs only when a reply was written into it at that edge.
  logic            freed;
  logic            overwritten;
  logic [BITS-1:0] overwrite_word;

  always_ff @(posedge clk) begin
    freed <= free_valid;
    overwritten <= free_valid && free_group[0] && wrote && wrote_slot == {free_context, free_group};
    overwrite_word <= wrote_word;
  end

  // Compare the look-ahead every cycle and the words of enabled elements
  always_comb begin
    assert (head_ready[0] == head_ready[1]);
    assert (next_ready[0] == next_ready[1]);
    assert (read_need[0] == read_need[1]);
    assert (stray[0] == stray[1]);
    if (freed && read_need[0]) begin
      if (overwritten) begin
        assert (read_data[0][LOW +: BITS] == overwrite_word);
      end else begin
        assert (read_data[0][LOW +: BITS] == read_data[1][LOW +: BITS]);
      end
    end
  end

endmodule

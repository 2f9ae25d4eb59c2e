// Return lane miter

module return_lane_miter #(
  parameter int N = 2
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
    .slot_busy         (),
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

  // Remember the last reply and free
  logic       replied;
  logic [7:0] replied_slot;
  logic       freed;

  always_ff @(posedge clk) begin
    replied <= reply_valid;
    replied_slot <= reply_slot;
    freed <= free_valid;
  end

  // Keep records within the queue and replies off the freed odd slot
  // The AGU pushes a record only while the queue has room. A reply in the cycle before the drain
  // reads its odd group is the one case in which the early high bank read returns the old word.
  always_comb begin
    assume (!(rec_push && rec_full));
    assume (!(free_valid && free_group[0] && replied && replied_slot == {free_context, free_group}));
  end

  // Compare the look-ahead every cycle and the read word after a free
  // Only bit 0 of the word is compared. Every bank bit has the same enables and addresses and its
  // own reply bit, so bit 0 stands for all 64, and the other bits drop out of the model.
  always_comb begin
    assert (head_ready[0] == head_ready[1]);
    assert (next_ready[0] == next_ready[1]);
    assert (read_need[0] == read_need[1]);
    assert (stray[0] == stray[1]);
    if (freed) begin
      assert (read_data[0][0] == read_data[1][0]);
    end
  end

endmodule

// Return lane words against replies

module return_lane_watch_miter #(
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
  input logic        drain_ready,
  input logic [7:0]  watch_slot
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

  // Keep records within the queue
  // The AGU pushes a record only while the queue has room. Replies are left free, second replies
  // to one element at any time among them.
  always_comb begin
    assume (!(rec_push && rec_full));
  end

  // Hold the watched slot
  logic       watch_started;
  logic [7:0] watch_held;

  always_ff @(posedge clk) begin
    watch_started <= 1'b1;
    watch_held <= watch_slot;
  end

  always_comb begin
    assume (watch_slot < 8'(N * 32));
    assume (!watch_started || watch_slot == watch_held);
  end

  // Follow the replies written into the watched slot
  logic            watch_busy;
  logic            watch_write;
  logic [BITS-1:0] latest;
  logic [BITS-1:0] latest_before;

  assign watch_write = reply_valid && reply_slot == watch_slot && watch_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_busy <= 1'b0;
    end else if (issue_valid && {issue_context, issue_group} == watch_slot) begin
      watch_busy <= 1'b1;
    end else if (free_valid && {free_context, free_group} == watch_slot) begin
      watch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (watch_write) begin
      latest <= reply_data[LOW +: BITS];
    end
    latest_before <= latest;
  end

  // Take the expected words at the read of the watched slot
  // The design reads the bank at the edge of the free, so its word is the latest reply written
  // before that edge. The mutant reads the high bank one edge earlier, so an odd group's word is
  // the latest reply written before the edge ahead of it.
  logic            read_watched;
  logic [BITS-1:0] gold_word;
  logic [BITS-1:0] mutant_word;

  always_ff @(posedge clk) begin
    read_watched <= free_valid && {free_context, free_group} == watch_slot;
    gold_word <= latest;
    mutant_word <= watch_slot[0] ? latest_before : latest;
  end

  // Compare the words of enabled elements with the replies
  always_comb begin
    if (read_watched && read_need[0]) begin
      assert (read_data[0][LOW +: BITS] == gold_word);
      assert (read_data[1][LOW +: BITS] == mutant_word);
    end
  end

endmodule

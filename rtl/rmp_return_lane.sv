// Return lane slice

module rmp_return_lane #(
  parameter int N = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        quiet,
  input  logic        scan_en,

  input  logic        reply_valid,
  input  logic [63:0] reply_data,
  input  logic [7:0]  reply_slot,

  input  logic        issue_valid,
  input  logic [2:0]  issue_context,
  input  logic [4:0]  issue_group,
  input  logic        issue_need,

  input  logic        free_valid,
  input  logic [2:0]  free_context,
  input  logic [4:0]  free_group,
  input  logic [2:0]  next_context,
  input  logic [4:0]  next_group,

  output logic        head_ready,
  output logic        next_ready,
  output logic [63:0] read_data,
  output logic        read_need,
  output logic        stray
);

  localparam int SLOTS = N * 32;
  localparam int DEPTH = (N <= 4) ? 64 : 128;
  localparam int ENTRY_BITS = $clog2(DEPTH);

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] need;
  logic [SLOTS-1:0] valid;

  logic [7:0] issue_slot;
  logic [7:0] free_slot;
  logic [7:0] next_slot;

  assign issue_slot = {issue_context, issue_group};
  assign free_slot = {free_context, free_group};
  assign next_slot = {next_context, next_group};

  // Widen the tables to every tag, so contexts at or above N read as idle.
  logic [SLOTS-1:0] ready;
  logic [255:0] busy_wide;
  logic [255:0] need_wide;
  logic [255:0] ready_wide;

  assign ready = busy & (valid | ~need);
  assign busy_wide = 256'(busy);
  assign need_wide = 256'(need);
  assign ready_wide = 256'(ready);

  // Steer the reply
  logic write;
  logic write_low;
  logic write_high;
  logic [ENTRY_BITS-1:0] write_entry;

  assign write = reply_valid & busy_wide[reply_slot];
  assign write_low = write & ~reply_slot[0];
  assign write_high = write & reply_slot[0];
  assign write_entry = reply_slot[ENTRY_BITS:1];

  // Count strays outside the quiet window
  always_ff @(posedge clk) begin
    if (reset) begin
      stray <= 1'b0;
    end else begin
      stray <= reply_valid & ~busy_wide[reply_slot] & ~quiet;
    end
  end

  // Decode scoreboard events
  // A stray may set the valid bit of an idle slot. The issue clears it again, so only
  // the bank enables wait for the 128-to-1 busy selection.
  logic [SLOTS-1:0] issue_select;
  logic [SLOTS-1:0] free_select;
  logic [SLOTS-1:0] write_select;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_select[slot] = issue_valid && issue_slot == 8'(slot);
      free_select[slot] = free_valid && free_slot == 8'(slot);
      write_select[slot] = reply_valid && reply_slot == 8'(slot);
    end
  end

  // Update busy, need and valid
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~free_select) | issue_select;
    end
  end

  always_ff @(posedge clk) begin
    need <= (need & ~issue_select) | (issue_select & {SLOTS{issue_need}});
    valid <= (valid | write_select) & ~issue_select;
  end

  // Look ahead at the drain head
  always_ff @(posedge clk) begin
    head_ready <= ready_wide[free_slot];
    next_ready <= ready_wide[next_slot];
  end

  // Read the head group
  logic read_low;
  logic read_high;
  logic read_odd;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [63:0] low_data;
  logic [63:0] high_data;

  assign read_low = free_valid & ~free_slot[0];
  assign read_high = free_valid & free_slot[0];
  assign read_entry = free_slot[ENTRY_BITS:1];

  always_ff @(posedge clk) begin
    read_odd <= free_slot[0];
    read_need <= need_wide[free_slot];
  end

  // Store elements in banks j and j+8
  rmp_bank #(
    .DEPTH (DEPTH)
  ) u_bank_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_low),
    .write_address (write_entry),
    .write_data    (reply_data),
    .read_enable   (read_low),
    .read_address  (read_entry),
    .read_data     (low_data)
  );

  rmp_bank #(
    .DEPTH (DEPTH)
  ) u_bank_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_high),
    .write_address (write_entry),
    .write_data    (reply_data),
    .read_enable   (read_high),
    .read_address  (read_entry),
    .read_data     (high_data)
  );

  // Select the bank that was read
  assign read_data = read_odd ? high_data : low_data;

endmodule

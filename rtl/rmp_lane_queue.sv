// Lane queue

module rmp_lane_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [47:0] write_addr,
  input  logic [10:0] write_tag,
  input  logic [3:0]  write_node,
  output logic [2:0]  level,

  input  logic        pop,
  output logic        head_valid,
  output logic [47:0] head_addr,
  output logic [10:0] head_tag,
  output logic [3:0]  head_node
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][47:0] entry_addr;
  logic [ENTRIES-1:0][10:0] entry_tag;
  (* keep *)
  logic [ENTRIES-1:0][3:0]  entry_node;

  logic [ENTRIES-1:0]       shifted;
  logic [ENTRIES-1:0]       write_if_hold;
  logic [ENTRIES-1:0]       write_if_pop;

  // Entry 0 is the head, and a pop shifts every entry down by one. Both outcomes are prepared
  // so that the late pop only picks one of them.
  assign shifted = {1'b0, entry_valid[ENTRIES-1:1]};
  assign write_if_hold = {ENTRIES{write_valid}} & ~entry_valid & {entry_valid[ENTRIES-2:0], 1'b1};
  assign write_if_pop = {ENTRIES{write_valid}} & ~shifted & {shifted[ENTRIES-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= shifted | write_if_pop;
    end else begin
      entry_valid <= entry_valid | write_if_hold;
    end
  end

  // Shift or write entries
  // The late pop only enables an entry. Its data takes the write if either outcome writes the
  // entry, because an entry that takes it needlessly is left empty by the pop.
  for (genvar i = 0; i < ENTRIES - 1; i++) begin : body
    logic take_write;

    assign take_write = write_if_pop[i] | write_if_hold[i];

    always_ff @(posedge clk) begin
      if (pop | write_if_hold[i]) begin
        if (take_write) begin
          entry_addr[i] <= write_addr;
          entry_tag[i] <= write_tag;
          entry_node[i] <= write_node;
        end else begin
          entry_addr[i] <= entry_addr[i + 1];
          entry_tag[i] <= entry_tag[i + 1];
          entry_node[i] <= entry_node[i + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop ? write_if_pop[ENTRIES - 1] : write_if_hold[ENTRIES - 1]) begin
      entry_addr[ENTRIES - 1] <= write_addr;
      entry_tag[ENTRIES - 1] <= write_tag;
      entry_node[ENTRIES - 1] <= write_node;
    end
  end

  // Count entries
  always_comb begin
    level = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      level = level + 3'(entry_valid[i]);
    end
  end

  assign head_valid = entry_valid[0];
  assign head_addr = entry_addr[0];
  assign head_tag = entry_tag[0];
  assign head_node = entry_node[0];

endmodule

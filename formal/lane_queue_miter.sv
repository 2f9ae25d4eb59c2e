// Lane queue miter

module lane_queue_miter (
  input logic        clk,
  input logic        reset,
  input logic        write_valid,
  input logic [47:0] write_addr,
  input logic [10:0] write_tag,
  input logic [3:0]  write_node,
  input logic        pop
);

  logic [2:0]  level [2];
  logic        head_valid [2];
  logic [47:0] head_addr [2];
  logic [10:0] head_tag [2];
  logic [3:0]  head_node [2];

  rmp_lane_queue u_gold (
    .clk         (clk),
    .reset       (reset),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_tag   (write_tag),
    .write_node  (write_node),
    .level       (level[0]),
    .pop         (pop),
    .head_valid  (head_valid[0]),
    .head_addr   (head_addr[0]),
    .head_tag    (head_tag[0]),
    .head_node   (head_node[0])
  );

  rmp_lane_queue_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_tag   (write_tag),
    .write_node  (write_node),
    .level       (level[1]),
    .pop         (pop),
    .head_valid  (head_valid[1]),
    .head_addr   (head_addr[1]),
    .head_tag    (head_tag[1]),
    .head_node   (head_node[1])
  );

  // Compare every output in every cycle
  always_comb begin
    assert (level[0] == level[1]);
    assert (head_valid[0] == head_valid[1]);
    assert (head_addr[0] == head_addr[1]);
    assert (head_tag[0] == head_tag[1]);
    assert (head_node[0] == head_node[1]);
  end

endmodule

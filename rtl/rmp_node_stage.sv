// Node stage

module rmp_node_stage (
  input  logic            clk,
  input  logic            reset,
  input  logic            quiet,

  input  logic [7:0]      head_valid,
  input  logic [8*48-1:0] head_addr,
  input  logic [8*11-1:0] head_tag,
  input  logic [8*4-1:0]  head_node,
  output logic [7:0]      head_pop,

  input  logic [16*7-1:0] credit_limit,
  input  logic [16*4-1:0] credit_return,
  input  logic [15:0]     credit_any,
  output logic [16*7-1:0] outstanding,

  output logic [7:0]      req_valid,
  output logic [8*48-1:0] req_addr,
  output logic [8*11-1:0] req_tag,
  output logic [8*4-1:0]  req_node
);

  localparam int LANES = 8;
  localparam int NODES = 16;

  logic                        grant_enable;
  logic [LANES-1:0][NODES-1:0] lane_wants;
  logic [NODES-1:0]            node_open;
  logic [NODES-1:0][LANES-1:0] priority_q;
  logic [LANES-1:0]            lane_grant;

  logic [LANES-1:0]            req_valid_q;
  logic [LANES-1:0][47:0]      req_addr_q;
  logic [LANES-1:0][10:0]      req_tag_q;
  (* keep *)
  logic [LANES-1:0][3:0]       req_node_q;

  // A grant in a reset cycle needs no gate, because the same edge resets the queues, counts,
  // pointers and request registers that it would change.
  assign grant_enable = ~quiet;

  // Decode head nodes
  for (genvar j = 0; j < LANES; j++) begin : decode
    for (genvar n = 0; n < NODES; n++) begin : match
      assign lane_wants[j][n] = head_valid[j] & (head_node[4*j +: 4] == 4'(n));
    end
  end

  // Grant each lane that no rival for its node precedes in that node's round robin order
  for (genvar j = 0; j < LANES; j++) begin : arbitrate
    logic [LANES-1:0] order;
    logic             open;
    logic [LANES-1:0] rivals;
    logic [LANES-1:0] ahead;

    always_comb begin
      order = '0;
      open = 1'b0;
      for (int n = 0; n < NODES; n++) begin
        order = order | (lane_wants[j][n] ? priority_q[n] : '0);
        open = open | (lane_wants[j][n] & node_open[n]);
      end
    end

    // Lanes above the last grant come first, each group in lane order
    for (genvar k = 0; k < LANES; k++) begin : rival
      if (k == j) begin : self
        assign rivals[k] = 1'b0;
        assign ahead[k] = 1'b0;
      end else begin : other
        assign rivals[k] = head_valid[k] & (head_node[4*k +: 4] == head_node[4*j +: 4]);
        assign ahead[k] = k < j ? order[k] | ~order[j] : order[k] & ~order[j];
      end
    end

    assign lane_grant[j] = open & ~|(rivals & ahead);
  end

  assign head_pop = lane_grant;

  for (genvar n = 0; n < NODES; n++) begin : node
    logic [6:0]       count_q;
    logic             has_credit_q;
    logic             within_limit_q;
    logic [6:0]       limit;
    logic [3:0]       returned;
    logic [LANES-1:0] wanted;
    logic [LANES-1:0] preferred;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] above_grant;
    logic             granted;
    logic [7:0]       after_return;
    logic [6:0]       count_idle;
    logic [6:0]       count_granted;

    assign limit = credit_limit[7*n +: 7];
    assign returned = credit_return[4*n +: 4];
    // A reply registered in R1 this cycle frees its credit for this cycle's grant. Any reply
    // brings a count that was at most the limit below it, so only that case needs no compare.
    assign node_open[n] = grant_enable & (has_credit_q | (credit_any[n] & within_limit_q));

    // Find the lanes above the granted one
    // The granted lane is the first wanting lane in the pointer's order, as in the lane grants,
    // so it is found again here from the wanting lanes and the pointer. The pointer then loads
    // without waiting for the lane grants.
    assign preferred = wanted & priority_q[n];
    assign candidates = |preferred ? preferred : wanted;

    for (genvar j = 0; j < LANES; j++) begin : lane
      localparam logic [LANES-1:0] BELOW = LANES'((1 << j) - 1);
      assign wanted[j] = lane_wants[j][n];
      assign above_grant[j] = |(candidates & BELOW);
    end

    assign granted = node_open[n] & |wanted;

    // Advance round robin pointer
    always_ff @(posedge clk) begin
      if (reset) begin
        priority_q[n] <= '1;
      end else if (granted) begin
        priority_q[n] <= above_grant;
      end
    end

    // Count grants and returns
    assign after_return = {1'b0, count_q} - {4'b0, returned};
    assign count_idle = after_return[7] ? 7'd0 : after_return[6:0];
    assign count_granted = after_return[7] ? 7'd0 : (&after_return[6:0] ? 7'd127 : after_return[6:0] + 7'd1);

    always_ff @(posedge clk) begin
      if (reset) begin
        count_q <= '0;
      end else begin
        count_q <= granted ? count_granted : count_idle;
      end
    end

    // Compare the next count, after this cycle's grant and returns, with the limit one cycle
    // ahead. The compare stays out of the grant loop, and a new limit takes effect one cycle
    // after it appears on credit_limit.
    always_ff @(posedge clk) begin
      if (reset) begin
        has_credit_q <= 1'b0;
        within_limit_q <= 1'b0;
      end else begin
        has_credit_q <= granted ? count_granted < limit : count_idle < limit;
        within_limit_q <= granted ? count_granted <= limit : count_idle <= limit;
      end
    end

    assign outstanding[7*n +: 7] = count_q;
  end

  // Register requests at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= lane_grant;
    end
  end

  // Load the fields every cycle to keep the grant off their enables
  for (genvar j = 0; j < LANES; j++) begin : pins
    always_ff @(posedge clk) begin
      req_addr_q[j] <= head_addr[48*j +: 48];
      req_tag_q[j] <= head_tag[11*j +: 11];
      req_node_q[j] <= head_node[4*j +: 4];
    end

    assign req_addr[48*j +: 48] = req_addr_q[j];
    assign req_tag[11*j +: 11] = req_tag_q[j];
    assign req_node[4*j +: 4] = req_node_q[j];
  end

  // Gate the valid bits with reset after their flops, so that they fall in the first cycle of
  // reset and not one edge later.
  assign req_valid = req_valid_q & ~{LANES{reset}};

endmodule

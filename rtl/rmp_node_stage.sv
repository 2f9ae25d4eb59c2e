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
  logic [NODES-1:0][LANES-1:0] node_grant;
  logic [LANES-1:0]            lane_grant;

  logic [LANES-1:0]            req_valid_q;
  logic [LANES-1:0][47:0]      req_addr_q;
  logic [LANES-1:0][10:0]      req_tag_q;
  (* keep *)
  logic [LANES-1:0][3:0]       req_node_q;

  assign grant_enable = ~reset & ~quiet;

  // Decode head nodes
  for (genvar j = 0; j < LANES; j++) begin : lane
    for (genvar n = 0; n < NODES; n++) begin : node
      assign lane_wants[j][n] = head_valid[j] & (head_node[4*j +: 4] == 4'(n));
    end
  end

  for (genvar n = 0; n < NODES; n++) begin : node
    logic [6:0]       count_q;
    logic [6:0]       limit;
    logic [3:0]       returned;
    logic             has_credit;
    logic [LANES-1:0] request;
    logic [LANES-1:0] priority_q;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] masked_first;
    logic [LANES-1:0] plain_first;
    logic [LANES-1:0] above_grant;
    logic             granted;
    logic [7:0]       after_return;
    logic [6:0]       count_idle;
    logic [6:0]       count_granted;

    assign limit = credit_limit[7*n +: 7];
    assign returned = credit_return[4*n +: 4];

    // Collect requests with credit
    assign has_credit = count_q < limit;

    for (genvar j = 0; j < LANES; j++) begin : lane
      assign request[j] = grant_enable & has_credit & lane_wants[j][n];
    end

    // Pick first lane above the last grant, else first lane
    assign masked = request & priority_q;

    for (genvar j = 0; j < LANES; j++) begin : first
      localparam logic [LANES-1:0] BELOW = LANES'((1 << j) - 1);
      assign masked_first[j] = masked[j] & ~|(masked & BELOW);
      assign plain_first[j] = request[j] & ~|(request & BELOW);
      assign above_grant[j] = |(node_grant[n] & BELOW);
    end

    assign node_grant[n] = |masked ? masked_first : plain_first;
    assign granted = |request;

    // Advance round robin pointer
    always_ff @(posedge clk) begin
      if (reset) begin
        priority_q <= '1;
      end else if (granted) begin
        priority_q <= above_grant;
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

    assign outstanding[7*n +: 7] = count_q;
  end

  // Pop granted heads
  always_comb begin
    lane_grant = '0;
    for (int n = 0; n < NODES; n++) begin
      lane_grant = lane_grant | node_grant[n];
    end
  end

  assign head_pop = lane_grant;

  // Register requests at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= lane_grant;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : request
    always_ff @(posedge clk) begin
      if (lane_grant[j]) begin
        req_addr_q[j] <= head_addr[48*j +: 48];
        req_tag_q[j] <= head_tag[11*j +: 11];
        req_node_q[j] <= head_node[4*j +: 4];
      end
    end

    assign req_addr[48*j +: 48] = req_addr_q[j];
    assign req_tag[11*j +: 11] = req_tag_q[j];
    assign req_node[4*j +: 4] = req_node_q[j];
  end

  // Reset forces the valid bits low after their flops because the flops have no reset pin.
  assign req_valid = req_valid_q & ~{LANES{reset}};

endmodule

// Return input stage

module rmp_return_in #(
  parameter int N = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            quiet,

  input  logic [7:0]      ret_valid,
  input  logic [8*64-1:0] ret_data,
  // Return lane k always writes element bits 2:0 = k, so the lane bits of a tag are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*11-1:0] ret_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*4-1:0]  ret_node,

  input  logic [N-1:0]    context_busy,
  input  logic [7:0]      stray,

  output logic [7:0]      reply_valid,
  output logic [8*64-1:0] reply_data,
  output logic [8*8-1:0]  reply_slot,
  output logic [16*4-1:0] credit_return,
  output logic [15:0]     credit_any,
  output logic [3:0]      drop_count_inc,
  output logic [7:0]      ret_idle
);

  logic [7:0][15:0] ret_node_select;
  logic [7:0][15:0] reply_node_select;

  // Register the east pins
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= '0;
    end else begin
      reply_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_data <= ret_data;
  end

  // Keep context and group of each tag
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      reply_slot[8*lane +: 8] <= ret_tag[11*lane+3 +: 8];
    end
  end

  // Decode reply nodes
  // The node of each reply is decoded ahead of the R1 register, within the input budget of the
  // pins, so that the credit count behind it starts at a flop.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int node = 0; node < 16; node++) begin
        ret_node_select[lane][node] = ret_valid[lane] && ret_node[4*lane +: 4] == 4'(node);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_node_select <= '0;
    end else begin
      reply_node_select <= ret_node_select;
    end
  end

  // Return credits per node
  always_comb begin
    credit_return = '0;
    if (!reset && !quiet) begin
      for (int node = 0; node < 16; node++) begin
        for (int lane = 0; lane < 8; lane++) begin
          credit_return[4*node +: 4] = credit_return[4*node +: 4] + 4'(reply_node_select[lane][node]);
        end
      end
    end
  end

  // Flag nodes with any reply
  // The node stage's grant needs only whether a credit came back, which an OR of the select bits
  // gives ahead of the count.
  always_comb begin
    credit_any = '0;
    if (!reset && !quiet) begin
      for (int node = 0; node < 16; node++) begin
        for (int lane = 0; lane < 8; lane++) begin
          credit_any[node] = credit_any[node] | reply_node_select[lane][node];
        end
      end
    end
  end

  // Count dropped replies
  always_comb begin
    drop_count_inc = '0;
    for (int lane = 0; lane < 8; lane++) begin
      drop_count_inc = drop_count_inc + 4'(stray[lane]);
    end
  end

  // Flag replies to idle contexts
  logic [7:0] context_idle;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      context_idle[lane] = 1'b1;
      for (int index = 0; index < N; index++) begin
        if (reply_slot[8*lane+5 +: 3] == 3'(index) && context_busy[index]) begin
          context_idle[lane] = 1'b0;
        end
      end
    end
  end

  // Nothing reads these flops in this revision. They are kept because the respin
  // ORs them into the stray flag.
  (* keep *) logic [7:0] idle_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_flag <= '0;
    end else begin
      idle_flag <= reply_valid & context_idle & {8{~quiet}};
    end
  end

  assign ret_idle = idle_flag;

endmodule

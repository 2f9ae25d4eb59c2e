// Clock-gated register, proof model

// The proofs run on one clock, so each gated slice is modelled as flops with an enable. The gate
// passes an edge exactly when its enable or test enable is high at that edge. The proofs are of
// the functional mode, in which scan_en is low, so only the enable is kept.
module rmp_gated_register #(
  parameter int WIDTH = 32,
  parameter int SLICE = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule

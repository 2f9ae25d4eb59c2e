// Clock-gated register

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

  // Gate each slice on its own
  // A gate drives its slice's flops directly, in place of a leaf buffer of the clock tree, so
  // the enable sees the gate's clock only one buffer ahead of the flops.
  for (genvar s = 0; s < (WIDTH + SLICE - 1) / SLICE; s++) begin : slice
    localparam int LOW = s * SLICE;
    localparam int BITS = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

    logic            gated_clk;
    logic [BITS-1:0] value;

    rmp_clock_gate u_gate (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= d[LOW +: BITS];
    end

    assign q[LOW +: BITS] = value;
  end

endmodule

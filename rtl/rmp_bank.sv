// Return buffer bank

module rmp_bank #(
  parameter int DEPTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data
);

  logic write_clock;
  logic read_clock;

  // Gate the port clocks
  rmp_clock_gate u_write_gate (
    .CLK  (clk),
    .ENA  (write_enable),
    .SE   (scan_en),
    .GCLK (write_clock)
  );

  rmp_clock_gate u_read_gate (
    .CLK  (clk),
    .ENA  (read_enable),
    .SE   (scan_en),
    .GCLK (read_clock)
  );

  // Write whole words into the macro
  if (DEPTH == 64) begin : g_depth_64
    fakeregfile_64x64 u_regfile (
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end else begin : g_depth_128
    fakeregfile_128x64 u_regfile (
      .wclk      (write_clock),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clock),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end

endmodule

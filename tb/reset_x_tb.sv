// Gate-level reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_PCLK_CYCLES = 20;
  localparam int FIRST_CHECK_IN_RESET = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Idle inputs
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [7:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic desc_valid = 1'b0;
  logic [47:0] desc_base = '0;
  logic [31:0] desc_stride = '0;
  logic desc_indexed = 1'b0;
  logic [8:0] desc_count = '0;
  logic [255:0] desc_mask = '0;
  logic [7:0] desc_id = '0;
  logic idx_valid = 1'b0;
  logic [255:0] idx_data = '0;
  logic drain_ready = 1'b1;
  logic [7:0] ret_valid = '0;
  logic [8*64-1:0] ret_data = '0;
  logic [8*11-1:0] ret_tag = '0;
  logic [8*4-1:0] ret_node = '0;

  // Outputs
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire [7:0] scan_out;
  wire desc_ready;
  wire idx_ready;
  wire drain_valid;
  wire [511:0] drain_data;
  wire [7:0] drain_we;
  wire [7:0] drain_id;
  wire drain_last;
  wire [7:0] req_valid;
  wire [8*48-1:0] req_addr;
  wire [8*11-1:0] req_tag;
  wire [8*4-1:0] req_node;

  rmp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_base    (desc_base),
    .desc_stride  (desc_stride),
    .desc_indexed (desc_indexed),
    .desc_count   (desc_count),
    .desc_mask    (desc_mask),
    .desc_id      (desc_id),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_we     (drain_we),
    .drain_id     (drain_id),
    .drain_last   (drain_last),
    .req_valid    (req_valid),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .req_node     (req_node),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_tag      (ret_tag),
    .ret_node     (ret_node)
  );

  // The clk period of 888.888 ps is simulated as 889 ps, which keeps its ratio to pclk within 0.02%.
  initial begin
    forever begin
      #0.444 clk = 1'b1;
      #0.445 clk = 1'b0;
    end
  end

  always #5 pclk = ~pclk;

  // Check state
  int check_cycles;
  int clk_cycle = 0;
  int pclk_cycle = 0;
  bit released = 1'b0;
  bit done = 1'b0;
  int failures = 0;
  int checked_bits = 0;
  int ready_cycle = -1;

  `include "reset_x_checks.svh"

  // Report the first unknown sample of each output bit
  task automatic unknown(input int index, input string name, input logic value, input string clock, input int cycle);
    if (unknown_samples[index] == 0) begin
      $display("RESET FAIL %s is %b at %s cycle %0d %s", name, value, clock, cycle,
               released ? "after release" : "in reset");
    end
    unknown_samples[index]++;
    failures++;
  endtask

  // Check at the falling edge, after every flop of the domain has settled
  always @(negedge clk) begin
    if (!done) begin
      clk_cycle++;
      if (released || clk_cycle >= FIRST_CHECK_IN_RESET) begin
        check_clk_outputs(clk_cycle);
      end
      if (released && ready_cycle < 0 && desc_ready === 1'b1) begin
        ready_cycle = clk_cycle;
      end
    end
  end

  always @(negedge pclk) begin
    if (!done) begin
      pclk_cycle++;
      if (released || pclk_cycle >= FIRST_CHECK_IN_RESET) begin
        check_pclk_outputs(pclk_cycle);
      end
    end
  end

  // Reset, release and run
  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 1200;
    end
    $display("RESET holding rst_n and presetn low for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RESET released after %0d clk and %0d pclk cycles, %0d control bits checked in reset",
             clk_cycle, pclk_cycle, checked_bits);
    released = 1'b1;
    checked_bits = 0;
    clk_cycle = 0;
    pclk_cycle = 0;
    repeat (check_cycles) @(negedge clk);
    #0.1;
    done = 1'b1;

    // Summarize
    $display("RESET checked %0d control bits over %0d clk and %0d pclk cycles after release",
             checked_bits, clk_cycle, pclk_cycle);
    if (ready_cycle >= 0) begin
      $display("RESET desc_ready rises at clk cycle %0d after release", ready_cycle);
    end else begin
      $display("RESET desc_ready stays low for %0d clk cycles after release", clk_cycle);
    end
    count_data_outputs();
    count_flops();
    $display("RESET done, %0d failures", failures);
    $finish;
  end

endmodule

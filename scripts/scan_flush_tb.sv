// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PCLK_CHAIN = 7;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic invert [CHAINS];
  int cycles;
  int seed;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int clk_cycle = 0;
  int pclk_cycle = 0;
  int done_chains = 0;

  rmp dut (
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks at 100 MHz, pclk a quarter period behind
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Read the chain lengths and build the pattern
  initial begin
    int longest;
    int value;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("FLUSH ERROR no +length%0d", c);
        $finish;
      end
      length[c] = value;
      invert[c] = length[c][0];
      if ($value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        invert[c] = value[0];
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR chains of %0d flops exceed the pattern memory", longest);
      $finish;
    end

    // Start with a walking one and zero, then random bits
    for (int n = 0; n < cycles; n++) begin
      if (n < 32) begin
        pattern[n] = (n == 3) ? '1 : '0;
      end else if (n < 64) begin
        pattern[n] = (n == 40) ? '0 : '1;
      end else begin
        pattern[n] = $random(seed);
      end
    end
    $display("FLUSH shifting %0d cycles", cycles);
  end

  // Check one chain's output, then drive its next input bit
  task automatic step(input int c, input int n);
    logic expected;
    if (n >= length[c] && n < cycles) begin
      expected = pattern[n - length[c]][c] ^ invert[c];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        if (errors[c] < 5) begin
          $display("FLUSH MISMATCH chain %0d cycle %0d: got %b, expected %b", c, n, scan_out[c], expected);
        end
        errors[c]++;
      end
    end
    if (n < cycles) begin
      scan_in[c] = pattern[n][c];
    end else if (n == cycles) begin
      $display("FLUSH chain %0d: %0d flops, %0d bits checked, %0d mismatches", c, length[c], checked[c], errors[c]);
      done_chains++;
    end
  endtask

  always @(negedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (c != PCLK_CHAIN) begin
        step(c, clk_cycle);
      end
    end
    clk_cycle++;
  end

  always @(negedge pclk) begin
    step(PCLK_CHAIN, pclk_cycle);
    pclk_cycle++;
  end

  // Summarize
  initial begin
    int passed;
    int failed;
    wait (done_chains == CHAINS);
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && checked[c] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

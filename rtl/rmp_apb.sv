// APB slave

module rmp_apb (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic [7:2]  request_address,
  output logic        request_write,
  output logic [6:0]  request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic        presetn_synced;
  logic        preset;
  logic        acknowledge_synced;
  logic        access_start;
  logic        access_done;
  logic        ready;
  logic        error;
  (* keep *)
  logic [31:0] read_data;

  // Synchronize reset and acknowledge
  rmp_sync preset_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (presetn_synced)
  );

  assign preset = ~presetn_synced;

  rmp_sync acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Start a request only after the previous acknowledge has fallen, also for an access that a
  // pclk reset abandoned. The clk side answers within a few clk cycles, far less than the
  // shortest pclk reset, so a low acknowledge after the reset means the old handshake is over.
  assign access_start = apb_sel & apb_enable & ~preset & ~request & ~ready & ~acknowledge_synced;
  assign access_done = request & acknowledge_synced;

  // Raise and drop request
  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_done) begin
      request <= 1'b0;
    end
  end

  // Hold access fields
  always_ff @(posedge pclk) begin
    if (access_start) begin
      request_address <= apb_addr[7:2];
      request_write <= apb_write;
      request_data <= apb_wdata[6:0];
    end
  end

  // Register response
  always_ff @(posedge pclk) begin
    if (preset) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      ready <= access_done;
      error <= access_done & response_error;
      read_data <= access_done ? response_data : '0;
    end
  end

  assign apb_ready = ready & ~preset;
  assign apb_rdata = read_data;
  assign apb_slverr = error;

endmodule

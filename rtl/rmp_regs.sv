// Control and status registers

module rmp_regs #(
  parameter int N = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            presetn,
  output logic            reset,
  output logic            quiet,

  input  logic            request,
  input  logic [7:2]      request_address,
  input  logic            request_write,
  input  logic [6:0]      request_data,
  output logic            acknowledge,
  output logic            response_error,
  output logic [31:0]     response_data,

  input  logic            misaligned_event,
  input  logic            desc_accept,
  input  logic            drain_done,
  input  logic [3:0]      drop_count_inc,
  input  logic [N-1:0]    context_busy,
  input  logic [2:0]      vectors_in_flight,
  input  logic [16*7-1:0] outstanding,
  // The idle-context bits are kept unused, ready for a stray flag in a later revision.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  input  logic [7:0]      ret_idle,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16*7-1:0] credit_limit
);

  localparam logic [7:2] STATUS = 6'h10;
  localparam logic [7:2] DESC_COUNT = 6'h11;
  localparam logic [7:2] DRAIN_COUNT = 6'h12;
  localparam logic [7:2] DROP_COUNT = 6'h13;

  logic        rst_n_synced;
  logic        presetn_synced;
  logic        preset;
  logic        request_synced;
  logic [8:0]  quiet_count;

  logic        access_start;
  logic        write_strobe;

  // Keep the status decode as taps for a metal-only change.
  (* keep *)
  logic        status_select;
  (* keep *)
  logic        status_write;

  logic        limit_write;
  logic        misaligned;
  logic [31:0] descriptor_count;
  logic [31:0] drain_count;
  logic [31:0] drop_count;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic        register_mapped;
  (* keep *)
  logic [31:0] read_hold;

  // Synchronize resets and request
  rmp_sync reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  assign reset = ~rst_n_synced;

  rmp_sync preset_sync (
    .clk      (clk),
    .data_in  (presetn),
    .data_out (presetn_synced)
  );

  assign preset = ~presetn_synced;

  rmp_sync request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Hold quiet high through the reset, so that the window starts at the edge that releases it.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= 1'b1;
      quiet_count <= '0;
    end else if (quiet) begin
      quiet <= ~&quiet_count;
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Decode access
  assign access_start = request_synced & ~acknowledge;
  assign write_strobe = access_start & ~reset & request_write;
  assign status_select = request_address == STATUS;
  assign status_write = write_strobe & status_select;
  assign limit_write = write_strobe & (request_address[7:6] == 2'b00);

  // Write credit limits
  // Decode the node with a loop rather than a variable part-select offset. Yosys writes that
  // offset as a partly out-of-range select, which Verilator evaluates wrongly.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit <= '0;
    end else if (limit_write) begin
      for (int node = 0; node < 16; node++) begin
        if (request_address[5:2] == 4'(node)) begin
          credit_limit[7*node +: 7] <= request_data[6:0];
        end
      end
    end
  end

  // Set and clear misaligned
  always_ff @(posedge clk) begin
    if (reset) begin
      misaligned <= 1'b0;
    end else if (misaligned_event) begin
      misaligned <= 1'b1;
    end else if (status_write & request_data[0]) begin
      misaligned <= 1'b0;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_count <= '0;
      drain_count <= '0;
      drop_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 32'(desc_accept);
      drain_count <= drain_count + 32'(drain_done);
      drop_count <= drop_count + 32'(drop_count_inc);
    end
  end

  // Assemble status
  always_comb begin
    status_value = '0;
    status_value[0] = misaligned;

    // Tie reserved bit 1 low. Its read path flops (read_hold and the APB read data) are kept,
    // so that a later metal-only change can drive it from spare cells.
    status_value[1] = 1'b0;

    status_value[2] = quiet;
    status_value[8 +: N] = context_busy;
    status_value[18:16] = vectors_in_flight;
  end

  // Select read value
  always_comb begin
    register_value = '0;
    register_mapped = 1'b1;
    casez (request_address)
      6'b00????: register_value[6:0] = credit_limit[7*request_address[5:2] +: 7];
      STATUS: register_value = status_value;
      DESC_COUNT: register_value = descriptor_count;
      DRAIN_COUNT: register_value = drain_count;
      DROP_COUNT: register_value = drop_count;
      6'b10????: register_value[6:0] = outstanding[7*request_address[5:2] +: 7];
      default: register_mapped = 1'b0;
    endcase
  end

  // Decide at one edge to execute or refuse, and hold the outcome with the acknowledge, so that
  // the pclk side reports exactly what happened here. Only a reset of both domains clears it.
  always_ff @(posedge clk) begin
    if (reset & preset) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      read_hold <= '0;
    end else if (access_start) begin
      acknowledge <= 1'b1;
      response_error <= reset | ~register_mapped;
      read_hold <= (reset | request_write) ? '0 : register_value;
    end else if (~request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  assign response_data = read_hold;

endmodule

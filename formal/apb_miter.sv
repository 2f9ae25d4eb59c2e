// APB slave miter

module apb_miter #(
  parameter bit POWER_UP = 1'b0
) (
  input logic        pclk,
  input logic        presetn,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [7:0]  apb_addr,
  input logic [31:0] apb_wdata,
  input logic        acknowledge,
  input logic        response_error,
  input logic [31:0] response_data
);

  logic [31:0] apb_rdata [2];
  logic        apb_ready [2];
  logic        apb_slverr [2];
  logic        request [2];
  logic [7:2]  request_address [2];
  logic        request_write [2];
  logic [6:0]  request_data [2];

  rmp_apb u_gold (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata[0]),
    .apb_ready       (apb_ready[0]),
    .apb_slverr      (apb_slverr[0]),
    .request         (request[0]),
    .request_address (request_address[0]),
    .request_write   (request_write[0]),
    .request_data    (request_data[0]),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  rmp_apb_mutant u_mutant (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata[1]),
    .apb_ready       (apb_ready[1]),
    .apb_slverr      (apb_slverr[1]),
    .request         (request[1]),
    .request_address (request_address[1]),
    .request_write   (request_write[1]),
    .request_data    (request_data[1]),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // Count the first pclk edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge pclk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  if (POWER_UP) begin : g_power_up
    // Both copies power up in states of their own, so nothing is compared until the reset has
    // passed the synchronizer. The access fields have no reset and are compared with request.
    always_comb begin
      if (edges != 2'd3) begin
        assume (!presetn);
      end
      if (edges >= 2'd2) begin
        assert (apb_ready[0] == apb_ready[1]);
      end
      if (edges == 2'd3) begin
        assert (apb_slverr[0] == apb_slverr[1]);
        assert (request[0] == request[1]);
        if (request[0]) begin
          assert (request_address[0] == request_address[1]);
          assert (request_write[0] == request_write[1]);
          assert (request_data[0] == request_data[1]);
        end
        if (apb_ready[0]) begin
          assert (apb_rdata[0] == apb_rdata[1]);
        end
      end
    end
  end else begin : g_zero_start
    // Compare every output, read data with apb_ready
    always_comb begin
      assert (apb_ready[0] == apb_ready[1]);
      assert (apb_slverr[0] == apb_slverr[1]);
      assert (request[0] == request[1]);
      assert (request_address[0] == request_address[1]);
      assert (request_write[0] == request_write[1]);
      assert (request_data[0] == request_data[1]);
      if (apb_ready[0]) begin
        assert (apb_rdata[0] == apb_rdata[1]);
      end
    end
  end

endmodule

// Remote vector-load port

module rmp #(
  parameter int N = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,

  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [7:0]       apb_addr,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,

  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]       scan_out,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [47:0]      desc_base,
  input  logic [31:0]      desc_stride,
  input  logic             desc_indexed,
  input  logic [8:0]       desc_count,
  input  logic [255:0]     desc_mask,
  input  logic [7:0]       desc_id,

  input  logic             idx_valid,
  output logic             idx_ready,
  input  logic [255:0]     idx_data,

  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [511:0]     drain_data,
  output logic [7:0]       drain_we,
  output logic [7:0]       drain_id,
  output logic             drain_last,

  output logic [7:0]       req_valid,
  output logic [8*48-1:0]  req_addr,
  output logic [8*11-1:0]  req_tag,
  output logic [8*4-1:0]   req_node,

  input  logic [7:0]       ret_valid,
  input  logic [8*64-1:0]  ret_data,
  input  logic [8*11-1:0]  ret_tag,
  input  logic [8*4-1:0]   ret_node
);

  // Resets and APB crossing
  logic             reset;
  logic             quiet;
  logic             request;
  logic [7:2]       request_address;
  logic             request_write;
  logic [6:0]       request_data;
  logic             acknowledge;
  logic             response_error;
  logic [31:0]      response_data;

  // Descriptor and index beats
  logic             desc_accept;
  logic             vector_valid;
  logic             vector_ready;
  logic [47:0]      vector_base;
  logic [31:0]      vector_stride;
  logic             vector_indexed;
  logic [8:0]       vector_count;
  logic [255:0]     vector_mask;
  logic [7:0]       vector_id;
  logic             index_valid;
  logic             index_ready;
  logic [255:0]     index_data;

  // Issue and vector records
  logic             issue_valid;
  logic [2:0]       issue_context;
  logic [4:0]       issue_group;
  logic [7:0]       issue_need;
  logic             rec_push;
  logic [7:0]       rec_id;
  logic [5:0]       rec_groups;
  logic [2:0]       rec_context;
  logic             rec_full;
  logic [N*32-1:0]  slot_busy;
  logic             misaligned_event;

  // Lane queues and node stage
  logic [8*3-1:0]   queue_level;
  logic [7:0]       queue_write;
  logic [8*48-1:0]  queue_addr;
  logic [8*11-1:0]  queue_tag;
  logic [8*4-1:0]   queue_node;
  logic [7:0]       head_valid;
  logic [8*48-1:0]  head_addr;
  logic [8*11-1:0]  head_tag;
  logic [8*4-1:0]   head_node;
  logic [7:0]       head_pop;
  logic [16*7-1:0]  credit_limit;
  logic [16*4-1:0]  credit_return;
  logic [15:0]      credit_any;
  logic [16*7-1:0]  outstanding;

  // Replies and buffer
  logic [7:0]       reply_valid;
  logic [8*64-1:0]  reply_data;
  logic [8*8-1:0]   reply_slot;
  logic [7:0]       stray;
  logic [3:0]       drop_count_inc;
  logic [7:0]       ret_idle;

  // Drain
  logic             free_valid;
  logic [2:0]       free_context;
  logic [4:0]       free_group;
  logic [2:0]       next_context;
  logic [4:0]       next_group;
  logic [7:0]       head_ready;
  logic [7:0]       next_ready;
  logic [8*64-1:0]  read_data;
  logic [7:0]       read_need;
  logic             drain_done;
  logic [N-1:0]     context_busy;
  logic [2:0]       vectors_in_flight;

  // Chains are stitched after placement.
  assign scan_out = '0;

  rmp_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  rmp_regs #(
    .N (N)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .reset             (reset),
    .quiet             (quiet),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_data     (response_data),
    .misaligned_event  (misaligned_event),
    .desc_accept       (desc_accept),
    .drain_done        (drain_done),
    .drop_count_inc    (drop_count_inc),
    .context_busy      (context_busy),
    .vectors_in_flight (vectors_in_flight),
    .outstanding       (outstanding),
    .ret_idle          (ret_idle),
    .credit_limit      (credit_limit)
  );

  rmp_desc_in u_desc_in (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .quiet          (quiet),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_base      (desc_base),
    .desc_stride    (desc_stride),
    .desc_indexed   (desc_indexed),
    .desc_count     (desc_count),
    .desc_mask      (desc_mask),
    .desc_id        (desc_id),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .desc_accept    (desc_accept),
    .vector_valid   (vector_valid),
    .vector_ready   (vector_ready),
    .vector_base    (vector_base),
    .vector_stride  (vector_stride),
    .vector_indexed (vector_indexed),
    .vector_count   (vector_count),
    .vector_mask    (vector_mask),
    .vector_id      (vector_id),
    .index_valid    (index_valid),
    .index_ready    (index_ready),
    .index_data     (index_data)
  );

  rmp_agu #(
    .N (N)
  ) u_agu (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .vector_valid     (vector_valid),
    .vector_ready     (vector_ready),
    .vector_base      (vector_base),
    .vector_stride    (vector_stride),
    .vector_indexed   (vector_indexed),
    .vector_count     (vector_count),
    .vector_mask      (vector_mask),
    .vector_id        (vector_id),
    .index_valid      (index_valid),
    .index_ready      (index_ready),
    .index_data       (index_data),
    .slot_busy        (slot_busy),
    .free_valid       (free_valid),
    .free_context     (free_context),
    .free_group       (free_group),
    .rec_full         (rec_full),
    .queue_level      (queue_level),
    .queue_write      (queue_write),
    .queue_addr       (queue_addr),
    .queue_tag        (queue_tag),
    .queue_node       (queue_node),
    .issue_valid      (issue_valid),
    .issue_context    (issue_context),
    .issue_group      (issue_group),
    .issue_need       (issue_need),
    .rec_push         (rec_push),
    .rec_id           (rec_id),
    .rec_groups       (rec_groups),
    .rec_context      (rec_context),
    .misaligned_event (misaligned_event)
  );

  rmp_node_stage u_node_stage (
    .clk           (clk),
    .reset         (reset),
    .quiet         (quiet),
    .head_valid    (head_valid),
    .head_addr     (head_addr),
    .head_tag      (head_tag),
    .head_node     (head_node),
    .head_pop      (head_pop),
    .credit_limit  (credit_limit),
    .credit_return (credit_return),
    .credit_any    (credit_any),
    .outstanding   (outstanding),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_node      (req_node)
  );

  rmp_return_in #(
    .N (N)
  ) u_return_in (
    .clk            (clk),
    .reset          (reset),
    .quiet          (quiet),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_tag        (ret_tag),
    .ret_node       (ret_node),
    .context_busy   (context_busy),
    .stray          (stray),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_slot     (reply_slot),
    .credit_return  (credit_return),
    .credit_any     (credit_any),
    .drop_count_inc (drop_count_inc),
    .ret_idle       (ret_idle)
  );

  // Lane slices
  for (genvar j = 0; j < 8; j++) begin : lane
    rmp_lane_queue u_lane_queue (
      .clk         (clk),
      .reset       (reset),
      .write_valid (queue_write[j]),
      .write_addr  (queue_addr[48*j +: 48]),
      .write_tag   (queue_tag[11*j +: 11]),
      .write_node  (queue_node[4*j +: 4]),
      .level       (queue_level[3*j +: 3]),
      .pop         (head_pop[j]),
      .head_valid  (head_valid[j]),
      .head_addr   (head_addr[48*j +: 48]),
      .head_tag    (head_tag[11*j +: 11]),
      .head_node   (head_node[4*j +: 4])
    );

    rmp_return_lane #(
      .N (N)
    ) u_return_lane (
      .clk           (clk),
      .reset         (reset),
      .quiet         (quiet),
      .scan_en       (scan_en),
      .reply_valid   (reply_valid[j]),
      .reply_data    (reply_data[64*j +: 64]),
      .reply_slot    (reply_slot[8*j +: 8]),
      .issue_valid   (issue_valid),
      .issue_context (issue_context),
      .issue_group   (issue_group),
      .issue_need    (issue_need[j]),
      .free_valid    (free_valid),
      .free_context  (free_context),
      .free_group    (free_group),
      .next_context  (next_context),
      .next_group    (next_group),
      .head_ready    (head_ready[j]),
      .next_ready    (next_ready[j]),
      .read_data     (read_data[64*j +: 64]),
      .read_need     (read_need[j]),
      .stray         (stray[j])
    );
  end

  rmp_drain #(
    .N (N)
  ) u_drain (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset),
    .issue_valid       (issue_valid),
    .issue_context     (issue_context),
    .issue_group       (issue_group),
    .rec_push          (rec_push),
    .rec_id            (rec_id),
    .rec_groups        (rec_groups),
    .rec_context       (rec_context),
    .head_ready        (head_ready),
    .next_ready        (next_ready),
    .read_data         (read_data),
    .read_need         (read_need),
    .drain_ready       (drain_ready),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .drain_we          (drain_we),
    .drain_id          (drain_id),
    .drain_last        (drain_last),
    .slot_busy         (slot_busy),
    .rec_full          (rec_full),
    .free_valid        (free_valid),
    .free_context      (free_context),
    .free_group        (free_group),
    .next_context      (next_context),
    .next_group        (next_group),
    .drain_done        (drain_done),
    .context_busy      (context_busy),
    .vectors_in_flight (vectors_in_flight)
  );

endmodule

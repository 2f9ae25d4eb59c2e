// Descriptor and index input

module rmp_desc_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         quiet,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [47:0]  desc_base,
  input  logic [31:0]  desc_stride,
  input  logic         desc_indexed,
  input  logic [8:0]   desc_count,
  input  logic [255:0] desc_mask,
  input  logic [7:0]   desc_id,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,

  output logic         desc_accept,

  output logic         vector_valid,
  input  logic         vector_ready,
  output logic [47:0]  vector_base,
  output logic [31:0]  vector_stride,
  output logic         vector_indexed,
  output logic [8:0]   vector_count,
  output logic [255:0] vector_mask,
  output logic [7:0]   vector_id,

  output logic         index_valid,
  input  logic         index_ready,
  output logic [255:0] index_data
);

  localparam int DESCRIPTOR_BITS = 48 + 32 + 1 + 9 + 256 + 8;

  logic [DESCRIPTOR_BITS-1:0] desc_payload;
  logic [DESCRIPTOR_BITS-1:0] desc_main;
  logic [DESCRIPTOR_BITS-1:0] desc_skid;
  logic                       desc_main_valid;
  logic                       desc_skid_valid;
  logic                       desc_take;
  logic                       desc_advance;
  logic                       desc_load;
  logic                       desc_accept_q;

  logic [255:0]               idx_main;
  logic [255:0]               idx_skid;
  logic                       idx_main_valid;
  logic                       idx_skid_valid;
  logic                       idx_take;
  logic                       idx_advance;
  logic                       idx_load;

  // Ready is the empty skid register. Reset and quiet gate it after the flop, so that it falls
  // in the first cycle of reset and never opens during the quiet window.
  assign desc_ready = ~desc_skid_valid & ~reset & ~quiet;
  assign idx_ready = ~idx_skid_valid & ~reset & ~quiet;

  // Descriptor skid buffer
  assign desc_payload = {desc_base, desc_stride, desc_indexed, desc_count, desc_mask, desc_id};
  assign desc_take = desc_valid & desc_ready;
  assign desc_advance = ~desc_main_valid | vector_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_main_valid <= 1'b0;
      desc_skid_valid <= 1'b0;
    end else if (desc_advance) begin
      desc_main_valid <= desc_skid_valid | desc_take;
      desc_skid_valid <= 1'b0;
    end else if (desc_take) begin
      desc_skid_valid <= 1'b1;
    end
  end

  // Load the main register only with a descriptor
  // An empty main register used to load the pins in every cycle. It now loads only when a
  // descriptor moves in, so that its clock gate stays shut between descriptors.
  assign desc_load = desc_advance & (desc_skid_valid | desc_take);

  rmp_gated_register #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_desc_main (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (desc_load),
    .d       (desc_skid_valid ? desc_skid : desc_payload),
    .q       (desc_main)
  );

  rmp_gated_register #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_desc_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (desc_take),
    .d       (desc_payload),
    .q       (desc_skid)
  );

  assign vector_valid = desc_main_valid;
  assign {vector_base, vector_stride, vector_indexed, vector_count, vector_mask, vector_id} = desc_main;

  // Count accepted descriptors
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_accept_q <= 1'b0;
    end else begin
      desc_accept_q <= desc_take;
    end
  end

  assign desc_accept = desc_accept_q;

  // Index skid buffer
  assign idx_take = idx_valid & idx_ready;
  assign idx_advance = ~idx_main_valid | index_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      idx_main_valid <= 1'b0;
      idx_skid_valid <= 1'b0;
    end else if (idx_advance) begin
      idx_main_valid <= idx_skid_valid | idx_take;
      idx_skid_valid <= 1'b0;
    end else if (idx_take) begin
      idx_skid_valid <= 1'b1;
    end
  end

  assign idx_load = idx_advance & (idx_skid_valid | idx_take);

  rmp_gated_register #(
    .WIDTH (256)
  ) u_idx_main (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (idx_load),
    .d       (idx_skid_valid ? idx_skid : idx_data),
    .q       (idx_main)
  );

  rmp_gated_register #(
    .WIDTH (256)
  ) u_idx_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (idx_take),
    .d       (idx_data),
    .q       (idx_skid)
  );

  assign index_valid = idx_main_valid;
  assign index_data = idx_main;

endmodule

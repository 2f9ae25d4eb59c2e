// Node bit keep buffer

(* keep_hierarchy *)
module rmp_keep_buffer (
  input  logic in,
  output logic out
);

  assign out = in;

endmodule

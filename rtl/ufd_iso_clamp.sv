// ---------------------------------------------------------------------------
// ufd_iso_clamp.sv : AND clamps holding tile outputs at 0
// ---------------------------------------------------------------------------

module ufd_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             isolate,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{~isolate}};

endmodule

// ----------------------------------------------------------------------------
// sfft_clamp.sv  Clamp to zero of SW-to-AON nets
// ----------------------------------------------------------------------------

module sfft_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             open,
  output logic [WIDTH-1:0] data_out
);

  // One kit AND gate per bit, so that synthesis keeps each clamp as a cell
  // that the floorplan can find and place in the AON strip
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (data_in[i]),
      .B (open),
      .X (data_out[i])
    );
  end

endmodule

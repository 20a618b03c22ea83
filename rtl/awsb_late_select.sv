// Two-way select in kit cells for a late input, which picks between values formed ahead of it.
module awsb_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] value
);

  // The cells are kept, so that synthesis cannot fold the select back into
  // the logic before it and leave the late input many levels from the flops.
  logic select_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_select_n (
    .A (select),
    .Y (select_n)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    (* dont_touch = "true" *)
    AO22x1_ASAP7_75t_L u_select (
      .A1 (select),
      .A2 (when_high[bit_index]),
      .B1 (select_n),
      .B2 (when_low[bit_index]),
      .Y  (value[bit_index])
    );
  end

endmodule

// Clock gate built on the kit's integrated clock-gating cell.
module pbd_icg (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule

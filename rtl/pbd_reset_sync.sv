// Reset synchronizer with asynchronous assertion and synchronous release.
module pbd_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++)
        stage[i] <= stage[i-1];
    end
  end

  // Test mode holds the reset inactive so that scan controls every flop.
  assign rst_out_n = stage[STAGES-1] | scan_mode;

endmodule

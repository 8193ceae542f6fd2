// Macro-side register stage in front of one 256x128 SRAM macro.
module pbd_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,
  input  logic         access,     // the macro is used in the next cycle
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata       // valid the cycle after a read is presented
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= access;
    end
  end

  // CLOCK GATES
  logic access_clk;
  logic write_clk;
  logic macro_clk;

  pbd_icg u_icg_access (
    .clk     (clk),
    .en      (gate_open | access),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  pbd_icg u_icg_write (
    .clk     (clk),
    .en      (gate_open | (access & write)),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // The macro sees an edge only in the cycle that ce_q presents an access.
  pbd_icg u_icg_macro (
    .clk     (clk),
    .en      (gate_open | ce_q),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access) begin
      we_q <= write;
      addr_q <= addr;
    end
  end

  always_ff @(posedge write_clk) begin
    if (access && write) begin
      wdata_q <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule

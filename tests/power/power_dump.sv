// Switching activity of the netlist under test over the power window.
module power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  string vcd_file = "activity.vcd";
  real from_ns = 2000.0;
  real to_ns = 10000.0;
  bit counting = 0;
  int llr_beats = 0;
  int dmrs_beats = 0;
  int decoder_words = 0;

  // LOAD IN THE WINDOW
  always @(posedge mieres_pbd_tb.clk) begin
    if (counting) begin
      llr_beats += int'(mieres_pbd_tb.llr_valid === 1'b1 && mieres_pbd_tb.llr_ready === 1'b1);
      dmrs_beats += int'(mieres_pbd_tb.dmrs_valid === 1'b1 && mieres_pbd_tb.dmrs_ready === 1'b1);
      decoder_words += int'(mieres_pbd_tb.dec_valid === 1'b1 && mieres_pbd_tb.dec_ready === 1'b1);
    end
  end

  // The window is closed with $dumpoff, and the lines that follow it are
  // cut off before the dump is read, so its last time stamp ends the window.
  initial begin
    void'($value$plusargs("power_vcd=%s", vcd_file));
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, mieres_pbd_tb.dut);
    counting = 1;
    #(to_ns - from_ns);
    $dumpoff;
    counting = 0;
    $display("POWER WINDOW %0.0f ns to %0.0f ns, %0d LLR beats, %0d DMRS beats, %0d decoder words",
             from_ns, to_ns, llr_beats, dmrs_beats, decoder_words);
  end

endmodule

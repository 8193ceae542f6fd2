// Holds the clock gate of one SRAM open for the clock check's own test.
module sram_gate_force;

  // The force holds the whole net on ENA, which the gate alone must read.
  initial force mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_hi.u_icg_macro.u_cell .ENA = 1'b1;

endmodule

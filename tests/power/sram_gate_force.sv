// Holds the clock gate of one SRAM open for the clock check's own test.
module sram_gate_force;

`ifdef PBD_SRAM_WIDTH
  localparam int SRAM_WIDTH = `PBD_SRAM_WIDTH;
`else
  localparam int SRAM_WIDTH = 64;
`endif

  // The force holds the whole net on ENA, which the gate alone must read.
  if (SRAM_WIDTH == 128) begin : gen_wide_banks
    initial force mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[1].u_sram.u_icg_macro.u_cell .ENA = 1'b1;
  end else begin : gen_bank_pairs
    initial force mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_hi.u_icg_macro.u_cell .ENA = 1'b1;
  end

endmodule

// Clock edges and accesses of each SRAM of the netlist under test.
module sram_clocks;
  timeunit 1ns;
  timeprecision 1ps;

  // The memory setting comes as the RTL's own define, absent for 256x64.
`ifdef PBD_SRAM_WIDTH
  localparam int SRAM_WIDTH = `PBD_SRAM_WIDTH;
`else
  localparam int SRAM_WIDTH = 64;
`endif
  localparam bit WIDE = SRAM_WIDTH == 128;
  localparam int SRAMS = WIDE ? 4 : 8;

  function automatic string sram_name(int index);
    return WIDE ? $sformatf("gen_wide_bank[%0d].u_sram", index)
                : $sformatf("gen_bank[%0d].u_%s", index / 2, index % 2 ? "hi" : "lo");
  endfunction

  string count_file = "sram_clocks.txt";
  real from_ns = 2000.0;
  real to_ns = 10000.0;

  initial begin
    void'($value$plusargs("sram_clocks=%s", count_file));
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
  end

  // MACRO PINS
  wire [SRAMS-1:0] macro_clk;
  wire [SRAMS-1:0] ce_in;

  if (SRAM_WIDTH == 128) begin : gen_wide_banks
    assign macro_clk[0] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[0].u_sram.u_macro .clk;
    assign macro_clk[1] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[1].u_sram.u_macro .clk;
    assign macro_clk[2] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[2].u_sram.u_macro .clk;
    assign macro_clk[3] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[3].u_sram.u_macro .clk;

    assign ce_in[0] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[0].u_sram.u_macro .ce_in;
    assign ce_in[1] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[1].u_sram.u_macro .ce_in;
    assign ce_in[2] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[2].u_sram.u_macro .ce_in;
    assign ce_in[3] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_wide_bank[3].u_sram.u_macro .ce_in;
  end else if (SRAM_WIDTH == 64) begin : gen_bank_pairs
    assign macro_clk[0] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[0].u_lo.u_macro .clk;
    assign macro_clk[1] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[0].u_hi.u_macro .clk;
    assign macro_clk[2] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_lo.u_macro .clk;
    assign macro_clk[3] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_hi.u_macro .clk;
    assign macro_clk[4] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[2].u_lo.u_macro .clk;
    assign macro_clk[5] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[2].u_hi.u_macro .clk;
    assign macro_clk[6] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[3].u_lo.u_macro .clk;
    assign macro_clk[7] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[3].u_hi.u_macro .clk;

    assign ce_in[0] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[0].u_lo.u_macro .ce_in;
    assign ce_in[1] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[0].u_hi.u_macro .ce_in;
    assign ce_in[2] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_lo.u_macro .ce_in;
    assign ce_in[3] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[1].u_hi.u_macro .ce_in;
    assign ce_in[4] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[2].u_lo.u_macro .ce_in;
    assign ce_in[5] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[2].u_hi.u_macro .ce_in;
    assign ce_in[6] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[3].u_lo.u_macro .ce_in;
    assign ce_in[7] = mieres_pbd_tb.dut.\u_combiner.u_slot_mem.gen_bank[3].u_hi.u_macro .ce_in;
  end else begin : gen_setting_error
    $error("no SRAM list for SRAM_WIDTH %0d", SRAM_WIDTH);
  end

  // OUTSIDE RESET
  // The compute reset leaves through two flops, so an edge counts once three
  // edges have passed with rst_n high. The edge count moves with a
  // nonblocking write, and every counter below reads the count of the edges
  // before its own.
  int released_edges = 0;
  longint port_edges = 0;
  longint scan_edges = 0;
  wire outside_reset = mieres_pbd_tb.rst_n === 1'b1 && released_edges >= 3;

  always @(posedge mieres_pbd_tb.clk) begin
    released_edges <= mieres_pbd_tb.rst_n !== 1'b1 ? 0 : released_edges < 3 ? released_edges + 1 : 3;
    port_edges += longint'(outside_reset);
    scan_edges += longint'(mieres_pbd_tb.scan_mode !== 1'b0);
  end

  // COUNTS
  // The netlist runs without delays and its flops write nonblocking, so ce_in
  // is read at an edge before the flop behind it moves.
  longint edges [SRAMS] = '{default: 0};
  longint accesses [SRAMS] = '{default: 0};
  longint clocked [SRAMS] = '{default: 0};
  longint unknown [SRAMS] = '{default: 0};
  longint window [SRAMS] = '{default: 0};

  for (genvar i = 0; i < SRAMS; i++) begin : gen_sram
    always @(posedge macro_clk[i])
      if (outside_reset) begin
        edges[i]++;
        clocked[i] += longint'(ce_in[i] === 1'b1);
        window[i] += longint'($realtime >= from_ns && $realtime < to_ns);
      end

    always @(posedge mieres_pbd_tb.clk)
      if (outside_reset) begin
        accesses[i] += longint'(ce_in[i] === 1'b1);
        unknown[i] += longint'(ce_in[i] !== 1'b0 && ce_in[i] !== 1'b1);
      end
  end

  // The counts go to a file of their own, since the run's log must end in
  // the bench's verdict.
  final begin
    int file;
    file = $fopen(count_file, "w");
    if (file == 0)
      $display("FAIL cannot write %s", count_file);
    else begin
      for (int i = 0; i < SRAMS; i++)
        $fdisplay(file, "SRAM %s edges %0d accesses %0d clocked %0d unknown %0d window %0d",
                  sram_name(i), edges[i], accesses[i], clocked[i], unknown[i], window[i]);
      $fdisplay(file, "CLOCK edges %0d scan_mode %0d window %0.0f ns to %0.0f ns",
                port_edges, scan_edges, from_ns, to_ns);
      $fclose(file);
    end
  end

endmodule

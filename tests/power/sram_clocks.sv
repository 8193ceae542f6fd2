// Clock edges and accesses of the eight SRAMs of the netlist under test.
module sram_clocks;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SRAMS = 8;
  localparam string NAMES [SRAMS] = '{"gen_bank[0].u_lo", "gen_bank[0].u_hi", "gen_bank[1].u_lo",
                                      "gen_bank[1].u_hi", "gen_bank[2].u_lo", "gen_bank[2].u_hi",
                                      "gen_bank[3].u_lo", "gen_bank[3].u_hi"};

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
      foreach (NAMES[i])
        $fdisplay(file, "SRAM %s edges %0d accesses %0d clocked %0d unknown %0d window %0d",
                  NAMES[i], edges[i], accesses[i], clocked[i], unknown[i], window[i]);
      $fdisplay(file, "CLOCK edges %0d scan_mode %0d window %0.0f ns to %0.0f ns",
                port_edges, scan_edges, from_ns, to_ns);
      $fclose(file);
    end
  end

endmodule

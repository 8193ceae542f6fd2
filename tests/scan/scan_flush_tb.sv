// Scan shift bench that flushes every chain of the placed netlist.
`timescale 1ns/1ps
module scan_flush_tb;
  import scan_chain_pkg::*;

  localparam int PATTERN = 1024;  // bits checked per chain

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;

  always #5 clk = ~clk;
  always #5 ahb_hclk = ~ahb_hclk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         dmrs_ready;
  wire         llr_ready;
  wire         dst_ready;
  wire         dec_valid;
  wire         dec_sop;
  wire         dec_eop;
  wire  [1:0]  dec_slot;
  wire  [1:0]  dec_carrier;
  wire  [127:0] dec_data;

  mieres_pbd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwrite    (1'b0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'b010),
    .ahb_haddr     (12'h000),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .dmrs_valid    (1'b0),
    .dmrs_sop      (1'b0),
    .dmrs_eop      (1'b0),
    .dmrs_data     (128'h0),
    .dmrs_ready    (dmrs_ready),
    .llr_valid     (1'b0),
    .llr_sop       (1'b0),
    .llr_eop       (1'b0),
    .llr_data      (128'h0),
    .llr_ready     (llr_ready),
    .dst_valid     (1'b0),
    .dst_slot      (2'd0),
    .dst_crc_pass  (1'b0),
    .dst_ready     (dst_ready),
    .dec_valid     (dec_valid),
    .dec_sop       (dec_sop),
    .dec_eop       (dec_eop),
    .dec_slot      (dec_slot),
    .dec_carrier   (dec_carrier),
    .dec_data      (dec_data),
    .dec_ready     (1'b1)
  );

  // PATTERN
  // Each chain takes its own 15-bit LFSR sequence, so a chain that reads
  // another chain's input cannot pass.
  logic [14:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int errors = 0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  // SHIFT AND COMPARE
  // Bits change and are sampled on the falling edge, half a period away from
  // the shift edge on both clocks. The bit sent at cycle n must be at
  // scan_out after exactly LENGTH edges, inverted where the chain inverts.
  initial begin
    foreach (lfsr[chain]) begin
      lfsr[chain] = 15'h1 + 15'(chain * 4111);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < longest() + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = sent[chain][position] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: bit %0d of the pattern reads %b, expected %b", chain, position, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = lfsr[chain][14];
        sent[chain].push_back(lfsr[chain][14]);
        lfsr[chain] = {lfsr[chain][13:0], lfsr[chain][14] ^ lfsr[chain][13]};
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (SOURCE[chain] != chain) begin
        $error("chain %0d: scan_out[%0d] is not fed from scan_in[%0d] in the netlist", chain, chain, chain);
        errors++;
      end
      if (checked[chain] != PATTERN || mismatches[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong after %0d shifts", chain, mismatches[chain], checked[chain], LENGTH[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits flushed", chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "true", PATTERN);
      end
    end
    if (UNCHAINED != 0) begin
      $error("%0d of %0d scan flops are on no chain", UNCHAINED, SCAN_FLOPS);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

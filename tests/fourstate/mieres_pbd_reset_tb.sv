module mieres_pbd_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  // Controls start low and data starts unknown, as at power-up. Data stays
  // unknown throughout because no transfer is made.
  logic clk = 0;
  logic rst_n = 0;
  logic ahb_hclk = 0;
  logic ahb_hresetn = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;
  logic dmrs_valid = 0;
  logic dmrs_sop = 'x;
  logic dmrs_eop = 'x;
  logic dmrs_ready;
  logic [127:0] dmrs_data = 'x;
  logic llr_valid = 0;
  logic llr_sop = 'x;
  logic llr_eop = 'x;
  logic llr_ready;
  logic [127:0] llr_data = 'x;
  logic dec_valid;
  logic dec_sop;
  logic dec_eop;
  logic [1:0] dec_slot;
  logic [1:0] dec_carrier;
  logic [127:0] dec_data;
  logic dec_ready = 0;
  logic dst_valid = 0;
  logic [1:0] dst_slot = 'x;
  logic dst_crc_pass = 'x;
  logic dst_ready;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 'x;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // One slave on the bus, so it drives its own ready.
  assign ahb_hready = ahb_hreadyout;

  mieres_pbd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dmrs_valid(dmrs_valid),
    .dmrs_sop(dmrs_sop),
    .dmrs_eop(dmrs_eop),
    .dmrs_ready(dmrs_ready),
    .dmrs_data(dmrs_data),
    .llr_valid(llr_valid),
    .llr_sop(llr_sop),
    .llr_eop(llr_eop),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .dec_valid(dec_valid),
    .dec_sop(dec_sop),
    .dec_eop(dec_eop),
    .dec_slot(dec_slot),
    .dec_carrier(dec_carrier),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .dst_valid(dst_valid),
    .dst_slot(dst_slot),
    .dst_crc_pass(dst_crc_pass),
    .dst_ready(dst_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // CLOCKS
  always #0.4445 clk = ~clk;
  always #2.0 ahb_hclk = ~ahb_hclk;

  // CHECKERS
  // The data outputs (dec_data, ahb_hrdata) may be unknown while their valid is
  // low, so only the control outputs are checked.
  int failures = 0;
  bit compute_known = 0;   // compute outputs must be 0 or 1
  bit fabric_known = 0;    // fabric outputs must be 0 or 1
  bit ready_low = 0;       // compute reset has acted on the stream ports
  bit compute_idle = 0;    // compute side out of reset and settled

  always @(negedge clk) begin
    if (compute_known) begin
      if ($isunknown({dmrs_ready, llr_ready, dst_ready, dec_valid, dec_sop, dec_eop, scan_out})) begin
        $error("unknown compute output: dmrs_ready %b llr_ready %b dst_ready %b dec_valid %b dec_sop %b dec_eop %b scan_out %b",
               dmrs_ready, llr_ready, dst_ready, dec_valid, dec_sop, dec_eop, scan_out);
        failures++;
      end
    end

    if (ready_low && {dmrs_ready, llr_ready, dst_ready, dec_valid} !== 4'b0000) begin
      $error("compute reset: ready or dec_valid not low (dmrs %b llr %b dst %b dec_valid %b)",
             dmrs_ready, llr_ready, dst_ready, dec_valid);
      failures++;
    end

    // llr_ready stays low with no plan to take LLRs.
    if (compute_idle && {llr_ready, dst_ready, dec_valid} !== 3'b010) begin
      $error("compute idle: llr_ready %b dst_ready %b dec_valid %b", llr_ready, dst_ready, dec_valid);
      failures++;
    end
  end

  always @(negedge ahb_hclk) begin
    if (fabric_known && {ahb_hreadyout, ahb_hresp} !== 2'b10) begin
      $error("fabric: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp);
      failures++;
    end
  end

  // GATED STATE
  // Unknown values are forced into flops behind closed clock gates as the reset
  // is asserted, because an unknown gate enable still clocks its flops in the
  // simulator and the start from X alone would hide a gate that stays closed in
  // reset. The chosen flops feed no enable of their own gate.
  int readout_edges = 0;
  int addr_gen_edges = 0;

  always @(posedge dut.u_readout.readout_clk)
    readout_edges++;

  always @(posedge dut.u_addr_gen.gclk)
    addr_gen_edges++;

  task automatic check_gates_closed(input string step);
    readout_edges = 0;
    addr_gen_edges = 0;
    repeat (8) @(negedge clk);
    if (readout_edges != 0 || addr_gen_edges != 0) begin
      $error("%s: clock gates still open (read-out %0d edges, address generator %0d edges)",
             step, readout_edges, addr_gen_edges);
      failures++;
    end
  endtask

  task automatic corrupt_gated_state();
    force dut.u_readout.dec_valid = 1'bx;
    force dut.u_readout.dec_sop = 1'bx;
    force dut.u_readout.dec_eop = 1'bx;
    force dut.u_readout.skid_valid = 1'bx;
    force dut.u_addr_gen.in_burst = 1'bx;
    #0.1;
    release dut.u_readout.dec_valid;
    release dut.u_readout.dec_sop;
    release dut.u_readout.dec_eop;
    release dut.u_readout.skid_valid;
    release dut.u_addr_gen.in_burst;
  endtask

  // STEPS
  task automatic compute_reset(input int cycles);
    check_gates_closed("before compute reset");
    @(negedge clk);
    rst_n = 0;
    compute_idle = 0;
    compute_known = 0;
    corrupt_gated_state();
    repeat (2) @(negedge clk);
    ready_low = 1;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    ready_low = 0;
    compute_known = 1;
    repeat (2) @(negedge clk);
    compute_idle = 1;
  endtask

  // The fabric reset is released just after an ahb_hclk edge, as AMBA requires.
  task automatic fabric_reset(input int cycles);
    @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 0;
    repeat (cycles) @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 1;
  endtask

  task automatic wait_dmrs_ready(input string step);
    int cycles = 0;
    while (dmrs_ready !== 1'b1 && cycles < 400) begin
      @(negedge clk);
      cycles++;
    end
    if (dmrs_ready !== 1'b1) begin
      $error("%s: dmrs_ready still %b after %0d cycles", step, dmrs_ready, cycles);
      failures++;
    end
    else
      $display("%s: dmrs_ready high %0d cycles after release", step, cycles);
  endtask

  initial begin
    // Boot with both resets asserted from time zero.
    repeat (16) @(negedge clk);
    fork
      fabric_reset(0);
      begin
        @(negedge clk);
        rst_n = 1;
      end
    join
    repeat (4) @(negedge clk);
    compute_known = 1;
    compute_idle = 1;
    repeat (2) @(negedge ahb_hclk);
    fabric_known = 1;
    wait_dmrs_ready("boot");

    // Idle long enough for every clock gate to close.
    repeat (64) @(negedge clk);

    // Compute reset alone, on an idle block.
    compute_reset(8);
    wait_dmrs_ready("compute reset");
    repeat (64) @(negedge clk);

    // Fabric reset alone, on an idle block.
    fabric_reset(4);
    repeat (8) @(negedge ahb_hclk);
    wait_dmrs_ready("fabric reset");
    repeat (64) @(negedge clk);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule

// Directed bench for the AHB register block and the fabric side of its crossings.
`timescale 1ns/1ps
module pbd_ahb_regs_tb;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  bit   clk_stretch = 1'b0;   // adds 37 ps once to a low phase of clk
  real  clk_slip = 0.0;       // adds this many ns once to a low phase of clk
  real  clk_period = clk_period_plusarg();

  function automatic real clk_period_plusarg();
    real period;
    period = 0.889;
    void'($value$plusargs("clk_period_ns=%f", period));
    return period;
  endfunction

  always #2.0 hclk = ~hclk;

  always begin
    #(clk_period / 2) clk = 1'b1;
    #(clk_period / 2) clk = 1'b0;
    if (clk_stretch) begin
      #0.037;
      clk_stretch = 1'b0;
    end
    if (clk_slip > 0.0) begin
      #(clk_slip);
      clk_slip = 0.0;
    end
  end

  int errors = 0;

  // DUT
  logic         fabric_rst_n;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cfg_req = 1'b0;
  logic         cfg_held = 1'b0;
  logic         dut_cfg_req = 1'b0;
  logic         dut_cfg_held = 1'b0;
  logic         cfg_ack;
  logic [155:0] cfg_hold;
  logic         snap_req;
  logic         snap_ack = 1'b0;
  logic [223:0] snap_hold;

  pbd_reset_sync #(.STAGES(1)) u_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (1'b0),
    .rst_out_n (fabric_rst_n)
  );

  pbd_ahb_regs #(.LANES(16)) dut (
    .clk           (hclk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .cfg_req       (dut_cfg_req),
    .cfg_held      (dut_cfg_held),
    .cfg_ack       (cfg_ack),
    .cfg_hold      (cfg_hold),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_hold     (snap_hold)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // AHB MASTER
  // Bus signals change half a nanosecond after the rising edge, so the DUT
  // samples them at the next edge without a race.
  typedef struct {
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [11:0]   addr;
    bit [2:0]    size;
    bit [31:0]   wdata;
    bit [31:0]   rdata;
    bit          resp;
    int          waits;
    bit          wait_resp;
  } transfer_t;

  transfer_t pending[$];
  transfer_t done[$];

  task automatic queue_transfer(input bit write, input int addr, input int data = 0, input int size = 2, input int trans = 2, input bit sel = 1'b1);
    transfer_t t;
    t.sel = sel;
    t.trans = 2'(trans);
    t.write = write;
    t.addr = 12'(addr);
    t.size = 3'(size);
    t.wdata = 32'(data);
    t.rdata = '0;
    t.resp = 1'b0;
    t.waits = 0;
    t.wait_resp = 1'b0;
    pending.push_back(t);
  endtask

  // Runs every queued transfer back to back and leaves the results in done[].
  // An address phase is held while the bus is not ready, as AHB requires.
  task automatic run();
    transfer_t data_phase;
    transfer_t address;
    bit        data_active;
    bit        address_active;
    bit        ready_before;
    bit        resp_before;
    bit [31:0] rdata_before;
    data_active = 1'b0;
    address_active = 1'b0;
    ready_before = 1'b1;
    resp_before = 1'b0;
    rdata_before = '0;
    done.delete();
    forever begin
      @(posedge hclk);
      #0.5;
      if (ready_before) begin
        if (data_active) begin
          data_phase.resp = resp_before;
          data_phase.rdata = rdata_before;
          done.push_back(data_phase);
        end
        data_active = address_active && address.sel && address.trans[1];
        if (address_active && !data_active)
          done.push_back(address);
        data_phase = address;
        address_active = pending.size() != 0;
        if (address_active) begin
          address = pending.pop_front();
          hsel = address.sel;
          htrans = address.trans;
          hwrite = address.write;
          haddr = address.addr;
          hsize = address.size;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
        end
      end else if (data_active) begin
        data_phase.waits++;
        data_phase.wait_resp = resp_before;
      end
      if (data_active)
        hwdata = data_phase.wdata;
      if (!data_active && !address_active)
        break;
      ready_before = hreadyout;
      resp_before = hresp;
      rdata_before = hrdata;
    end
  endtask

  task automatic write32(input int addr, input int data);
    queue_transfer(1'b1, addr, data);
    run();
    check(done[0].resp == 1'b0 && done[0].waits == 0, $sformatf("write to %03h not OKAY", addr));
  endtask

  task automatic read32(input int addr, output bit [31:0] data);
    queue_transfer(1'b0, addr);
    run();
    check(done[0].resp == 1'b0 && done[0].waits == 0, $sformatf("read of %03h not OKAY", addr));
    data = done[0].rdata;
  endtask

  function automatic bit two_cycle_error(input transfer_t t);
    return t.resp == 1'b1 && t.waits == 1 && t.wait_resp == 1'b1;
  endfunction

  task automatic expect_read(input int addr, input bit [31:0] value);
    bit [31:0] data;
    read32(addr, data);
    check(data == value, $sformatf("read %03h gave %08h, expected %08h", addr, data, value));
  endtask

  int mapped_addr[] = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                        12'h100, 12'h104, 12'h108, 12'h110, 12'h114, 12'h118,
                        12'h120, 12'h124, 12'h128, 12'h130, 12'h134, 12'h138};

  task automatic read_all(output bit [31:0] values[]);
    values = new[mapped_addr.size()];
    foreach (mapped_addr[i])
      read32(mapped_addr[i], values[i]);
  endtask

  // COMPUTE SIDE MODEL
  // In reset the model drops cfg_req, cfg_held and snap_ack at its next edge.
  // Its synchronizers keep running, as pbd_sync has no reset.
  typedef struct {
    realtime      at;
    logic [155:0] hold;
  } take_t;

  bit           copy_enable = 1'b0;
  bit           compute_reset = 1'b0;
  take_t        takes[$];
  logic [1:0]   cfg_ack_meta = 2'b00;
  logic [1:0]   snap_req_meta = 2'b00;
  logic [155:0] last_copy;
  logic [155:0] first_copy;
  int           copies = 0;
  int           snapshots = 0;
  int           ack_linger = 0;
  int           ack_low_count = 0;
  int           ack_delay = 0;
  int           req_high_count = 0;
  int           take_delay = 0;     // clk cycles between the acknowledge seen and the take
  int           ack_high_count = 0;
  real          held_skew = 0.0;    // ns from cfg_req to cfg_held at the DUT, negative for cfg_req later

  // The acknowledge is shifted in after the decisions, which then see it two
  // edges late, as through the manager's synchronizer and registered take.
  always @(negedge clk) begin
    snap_req_meta = {snap_req_meta[0], snap_req};
    ack_high_count = cfg_req && cfg_ack_meta[1] ? ack_high_count + 1 : 0;
    if (compute_reset) begin
      cfg_req = 1'b0;
      cfg_held = 1'b0;
    end else if (ack_high_count > take_delay) begin
      last_copy = cfg_hold;
      if (copies == 0)
        first_copy = cfg_hold;
      copies++;
      takes.push_back(take_t'{$realtime, cfg_hold});
      cfg_req = 1'b0;
      cfg_held = 1'b1;
    end else if (!cfg_req && !cfg_ack_meta[1] && copy_enable) begin
      cfg_req = 1'b1;
    end

    // The later level is delayed as by a wire, so that its synchronizer can
    // resolve an edge after the other's. Without skew both change here.
    if (held_skew > 0.0)
      dut_cfg_held <= #(held_skew) cfg_held;
    else
      dut_cfg_held = cfg_held;
    if (held_skew < 0.0)
      dut_cfg_req <= #(-held_skew) cfg_req;
    else
      dut_cfg_req = cfg_req;
    cfg_ack_meta = {cfg_ack_meta[0], cfg_ack};
    req_high_count = snap_req_meta[1] ? req_high_count + 1 : 0;
    if (compute_reset) begin
      req_high_count = 0;
      snap_ack = 1'b0;
    end else if (snap_req_meta[1] && !snap_ack && req_high_count > ack_delay) begin
      snapshots++;
      for (int i = 0; i < 7; i++)
        snap_hold[32*i +: 32] = 32'(snapshots * 256 + i);
      snap_ack = 1'b1;
      ack_low_count = 0;
    end else if (!snap_req_meta[1]) begin
      ack_low_count++;
      if (ack_low_count > ack_linger)
        snap_ack = 1'b0;
    end
  end

  // CFGST SAMPLING
  // The edge that samples each CFGST address phase is recorded, so that every
  // read can be set against the time of the model's takes.
  realtime cfgst_sampled[$];

  always @(posedge hclk)
    if (hsel && hreadyout && htrans[1] && !hwrite && haddr == 12'h00C)
      cfgst_sampled.push_back($realtime);

  // The edge that ends each write's data phase, where its register loads
  realtime write_loaded[$];
  bit      write_data_phase = 1'b0;

  always @(posedge hclk)
    if (hreadyout) begin
      if (write_data_phase)
        write_loaded.push_back($realtime);
      write_data_phase = hsel && htrans[1] && hwrite;
    end

  task automatic wait_copy();
    int target;
    target = copies + 2;
    while (copies < target)
      @(posedge hclk);
  endtask

  function automatic bit [38:0] carrier_field(input bit [155:0] hold, input int c);
    return hold[39*c +: 39];
  endfunction

  // Asserted between two hclk edges and released 0.5 ns after the last of the
  // given edges. The retimed reset holds the registers one edge longer.
  task automatic fabric_reset(input int edges = 3);
    @(posedge hclk);
    #1.3;
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    bit [31:0] data;
    $display("test: reset values and identification");
    fabric_reset();
    repeat (2) @(posedge hclk);
    expect_read(12'h000, 32'h5042_1002);
    expect_read(12'h008, 32'h0000_0000);
    expect_read(12'h00C, 32'h0000_000F);
    for (int a = 12'h010; a <= 12'h028; a += 4)
      expect_read(a, 32'h0000_0000);
    for (int c = 0; c < 4; c++) begin
      expect_read(12'h100 + 16*c, 32'h0);
      expect_read(12'h104 + 16*c, 32'h0);
      expect_read(12'h108 + 16*c, 32'h0);
    end
    copy_enable = 1'b1;
    wait_copy();
    check(first_copy == {4{39'h40_0000_0000}}, "copy after the fabric reset is not all changed and zero");
    check(last_copy == '0, "later copy still marks a change");
    expect_read(12'h00C, 32'h0000_0000);
  endtask

  task automatic test_register_map();
    bit [31:0] previous[];
    bit [31:0] current[];
    $display("test: register map");
    copy_enable = 1'b0;
    repeat (20) @(posedge hclk);
    for (int c = 0; c < 4; c++) begin
      write32(12'h100 + 16*c, 32'hFFFF_FFFF);
      write32(12'h104 + 16*c, 32'hFFFF_FFFF);
      write32(12'h108 + 16*c, 32'hFFFF_FFFF);
      expect_read(12'h100 + 16*c, 32'h0000_0037);
      expect_read(12'h104 + 16*c, 32'h03FF_007F);
      expect_read(12'h108 + 16*c, 32'h0000_FFFF);
    end
    expect_read(12'h00C, 32'h0000_000F);
    write32(12'h100, 32'h0000_0025);
    write32(12'h104, 32'h0014_0050);
    write32(12'h108, 32'h0000_0180);
    write32(12'h130, 32'h0000_0000);
    copy_enable = 1'b1;
    wait_copy();
    copy_enable = 1'b0;
    expect_read(12'h00C, 32'h0000_0000);
    // changed, threshold, F, Zc, K, RV, enable
    check(carrier_field(last_copy, 0) == {1'b0, 16'h0180, 10'd20, 7'd80, 2'd2, 2'd2, 1'b1}, "carrier 0 copy wrong");
    check(carrier_field(last_copy, 3) == {1'b0, 16'hFFFF, 10'h3FF, 7'h7F, 2'd0, 2'd0, 1'b0}, "carrier 3 copy wrong");
    // Writes to read-only registers are refused
    read_all(previous);
    queue_transfer(1'b1, 12'h000, 32'h1234_5678);
    for (int a = 12'h00C; a <= 12'h028; a += 4)
      queue_transfer(1'b1, a, 32'hFFFF_FFFF);
    run();
    check(done.size() == 9, "not every read-only write completed");
    foreach (done[i])
      check(two_cycle_error(done[i]), $sformatf("write to read-only %03h did not get the two-cycle ERROR", done[i].addr));
    read_all(current);
    foreach (mapped_addr[i])
      check(current[i] == previous[i], $sformatf("read-only writes changed %03h from %08h to %08h", mapped_addr[i], previous[i], current[i]));
    check(snapshots == 0, "read-only write requested a snapshot");
    expect_read(12'h000, 32'h5042_1002);
    // Every write marks its carrier changed, even with the same value.
    write32(12'h118, 32'h0000_FFFF);
    expect_read(12'h00C, 32'h0000_0002);
    copy_enable = 1'b1;
    wait_copy();
    expect_read(12'h00C, 32'h0000_0000);
  endtask

  task automatic test_back_to_back();
    $display("test: back-to-back transfers");
    queue_transfer(1'b1, 12'h128, 32'h0000_1234);
    queue_transfer(1'b0, 12'h128);
    queue_transfer(1'b1, 12'h124, 32'h0055_0033);
    queue_transfer(1'b1, 12'h124, 32'h0066_0044);
    queue_transfer(1'b0, 12'h124);
    queue_transfer(1'b0, 12'h000);
    queue_transfer(1'b1, 12'h120, 32'h0000_0015);
    queue_transfer(1'b0, 12'h120);
    run();
    check(done.size() == 8, "not every transfer completed");
    check(done[7].rdata == 32'h0000_0015, "configuration read right after its write missed it");
    check(done[6].rdata == 32'h0, "read data not zero outside a read");
    check(done[1].rdata == 32'h0000_1234, "read right after a write missed the write");
    check(done[4].rdata == 32'h0066_0044, "later write did not win");
    check(done[5].rdata == 32'h5042_1002, "identification read in a burst wrong");
    for (int i = 0; i < 8; i++)
      check(done[i].resp == 1'b0 && done[i].waits == 0, "back-to-back transfer not zero-wait OKAY");
  endtask

  task automatic test_errors();
    int bad_addr[] = '{12'h004, 12'h02C, 12'h030, 12'h10C, 12'h140, 12'h200, 12'hFFC, 12'h101, 12'h102, 12'h0FC};
    $display("test: ERROR responses");
    copy_enable = 1'b1;
    wait_copy();
    copy_enable = 1'b0;
    repeat (20) @(posedge hclk);
    write32(12'h108, 32'h0000_00AA);
    foreach (bad_addr[i]) begin
      queue_transfer(1'b1, bad_addr[i], 32'hFFFF_FFFF);
      queue_transfer(1'b0, bad_addr[i]);
    end
    queue_transfer(1'b1, 12'h108, 32'h0000_0055, 0);
    queue_transfer(1'b1, 12'h108, 32'h0000_0055, 1);
    queue_transfer(1'b1, 12'h108, 32'h0000_0055, 3);
    queue_transfer(1'b0, 12'h108, 0, 1);
    run();
    foreach (done[i])
      check(done[i].resp == 1'b1 && done[i].waits == 1 && done[i].wait_resp == 1'b1, $sformatf("transfer %0d to %03h did not get the two-cycle ERROR", i, done[i].addr));
    expect_read(12'h108, 32'h0000_00AA);
    expect_read(12'h00C, 32'h0000_0001);
    // A legal transfer right behind an ERROR is accepted.
    queue_transfer(1'b0, 12'h004);
    queue_transfer(1'b0, 12'h108);
    run();
    check(done[0].resp == 1'b1 && done[1].resp == 1'b0 && done[1].rdata == 32'h0000_00AA, "transfer after an ERROR not served");
    // Illegal writes to read-only registers get one ERROR each.
    queue_transfer(1'b1, 12'h010, 32'hFFFF_FFFF, 1);
    queue_transfer(1'b0, 12'h000);
    queue_transfer(1'b1, 12'h000, 32'hFFFF_FFFF, 0);
    queue_transfer(1'b0, 12'h108);
    run();
    check(two_cycle_error(done[0]) && two_cycle_error(done[2]), "wrong-size write to a read-only register did not get one two-cycle ERROR");
    check(done[1].resp == 1'b0 && done[1].waits == 0 && done[1].rdata == 32'h5042_1002, "read behind a wrong-size read-only write not served");
    check(done[3].resp == 1'b0 && done[3].waits == 0 && done[3].rdata == 32'h0000_00AA, "read behind a wrong-size ID write not served");
  endtask

  task automatic test_idle_busy();
    $display("test: IDLE, BUSY and unselected transfers");
    queue_transfer(1'b1, 12'h108, 32'h0000_0001, 2, 0);
    queue_transfer(1'b1, 12'h108, 32'h0000_0002, 2, 1);
    queue_transfer(1'b1, 12'h108, 32'h0000_0003, 2, 2, 1'b0);
    queue_transfer(1'b1, 12'h004, 32'h0000_0003, 2, 1);
    run();
    foreach (done[i])
      check(done[i].resp == 1'b0 && done[i].waits == 0, "IDLE or BUSY transfer got a response");
    expect_read(12'h108, 32'h0000_00AA);
  endtask

  task automatic test_snapshot();
    bit [31:0] data;
    $display("test: counter snapshot");
    ack_delay = 100;
    write32(12'h008, 32'h0000_0001);
    read32(12'h008, data);
    check(data == 32'h0000_0001, "SNAP not busy after the request");
    write32(12'h008, 32'h0000_0001);
    ack_delay = 0;
    do
      read32(12'h008, data);
    while (data[1] == 1'b0);
    check(data == 32'h0000_0002, "SNAP not done and idle");
    check(snapshots == 1, "request while busy was not ignored");
    for (int i = 0; i < 7; i++)
      expect_read(12'h010 + 4*i, 32'(256 + i));
    // A request made while the last acknowledge is still high waits for it to fall.
    ack_linger = 200;
    write32(12'h008, 32'h0000_0001);
    do
      read32(12'h008, data);
    while (data[1] == 1'b0);
    write32(12'h008, 32'h0000_0001);
    expect_read(12'h008, 32'h0000_0001);
    check(snap_ack, "acknowledge fell too early for this test");
    ack_linger = 0;
    do
      read32(12'h008, data);
    while (data[1] == 1'b0);
    check(snapshots == 3, "snapshot behind a high acknowledge not taken");
    expect_read(12'h028, 32'(3 * 256 + 6));
    // Writing 0 requests nothing.
    write32(12'h008, 32'h0000_0000);
    repeat (20) @(posedge hclk);
    check(snapshots == 3, "write of 0 requested a snapshot");
  endtask

  task automatic present(input bit write, input int addr);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = 12'(addr);
    hsize = 3'b010;
  endtask

  // Samples the response just after the edge that took the address phase and
  // after the next two edges.
  task automatic expect_error(input string what);
    bit [1:0] response[3];
    for (int i = 0; i < 3; i++) begin
      response[i] = {hreadyout, hresp};
      if (i < 2) begin
        @(posedge hclk);
        #0.5;
      end
    end
    check(response[0] == 2'b01 && response[1] == 2'b11 && response[2] == 2'b10,
          $sformatf("%s: hreadyout/hresp %b %b %b, expected 01 11 10", what, response[0], response[1], response[2]));
  endtask

  task automatic test_first_transfer_after_reset();
    $display("test: access in the first cycle after the fabric reset");
    @(posedge hclk);
    #1.3;
    hresetn = 1'b0;
    #0.2;
    check(hreadyout && !hresp, "response not idle in reset");
    repeat (2) @(posedge hclk);
    #0.5;
    // A write sampled at the last edge in reset has no effect.
    present(1'b1, 12'h108);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_7777;
    check(hreadyout && !hresp, "transfer in reset got a response");
    @(posedge hclk);
    #0.5;
    expect_read(12'h108, 32'h0000_0000);
    // A write sampled at the first edge after release is performed.
    @(posedge hclk);
    #1.3;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    present(1'b1, 12'h108);
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_BEEF;
    check(hreadyout && !hresp, "first transfer after reset not OKAY");
    @(posedge hclk);
    #0.5;
    expect_read(12'h108, 32'h0000_BEEF);
    expect_read(12'h00C, 32'h0000_000F);
    expect_read(12'h100, 32'h0000_0000);
    // So is a read.
    fabric_reset();
    present(1'b0, 12'h000);
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    check(hrdata == 32'h5042_1002 && hreadyout && !hresp, "first read after reset wrong");
    @(posedge hclk);
    #0.5;
    // A write to a read-only register is refused there too.
    fabric_reset();
    present(1'b1, 12'h00C);
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0000;
    expect_error("write to 00c at the first edge after reset");
    expect_read(12'h00C, 32'h0000_000F);
    expect_read(12'h000, 32'h5042_1002);
    expect_read(12'h010, 32'h0000_0000);
    // So is an unmapped read.
    fabric_reset();
    present(1'b0, 12'h004);
    @(posedge hclk);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    expect_error("read of 004 at the first edge after reset");
    expect_read(12'h108, 32'h0000_0000);
  endtask

  task automatic test_reset_during_snapshot();
    bit [31:0] data;
    $display("test: fabric reset during a snapshot");
    copy_enable = 1'b1;
    write32(12'h008, 32'h0000_0001);
    fabric_reset();
    expect_read(12'h008, 32'h0000_0000);
    repeat (20) @(posedge hclk);
    expect_read(12'h008, 32'h0000_0000);
    expect_read(12'h010, 32'h0000_0000);
    write32(12'h008, 32'h0000_0001);
    do
      read32(12'h008, data);
    while (data[1] == 1'b0);
    expect_read(12'h010, 32'(snapshots * 256));
  endtask

  // Writable bits of CFG, LIFT and THR
  bit [31:0] carrier_mask[3] = '{32'h0000_0037, 32'h03FF_007F, 32'h0000_FFFF};

  task automatic settle_copy_status();
    bit [31:0] data;
    int        reads;
    reads = 0;
    do begin
      read32(12'h00C, data);
      reads++;
    end while (data != 0 && reads < 50);
    check(data == 0, $sformatf("read 00c gave %08h after %0d reads, expected 00000000 before the next step", data, reads));
  endtask

  // Flips every writable bit of one register of carrier c, so that no earlier
  // hold can match the configuration after the write.
  task automatic next_config(input int c, input int index, output int addr, output bit [31:0] value, output bit [37:0] expected);
    bit [31:0] registers[3];
    read_carrier(c, registers);
    registers[index] ^= carrier_mask[index];
    addr = 12'h100 + 16*c + 4*index;
    value = registers[index];
    expected = carrier_fields(registers);
  endtask

  task automatic read_carrier(input int c, output bit [31:0] registers[3]);
    for (int k = 0; k < 3; k++)
      read32(12'h100 + 16*c + 4*k, registers[k]);
  endtask

  // Hold fields of one carrier from its CFG, LIFT and THR values
  function automatic bit [37:0] carrier_fields(input bit [31:0] registers[3]);
    return {registers[2][15:0], registers[1][25:16], registers[1][6:0], registers[0][5:4], registers[0][2:1], registers[0][0]};
  endfunction

  function automatic int first_carrying_take(input int c, input bit [37:0] expected);
    foreach (takes[i])
      if (takes[i].hold[39*c +: 38] == expected)
        return i;
    return -1;
  endfunction

  // Checks the CFGST reads behind the write in done[0]. Carrier c must read
  // changed until a take whose hold carries the write, and clear before the
  // last read. Takes cut short by a compute reset are not in takes[].
  task automatic check_copy_status(input int c, input int addr, input bit [37:0] expected, input bit others_clear);
    int        carrying;
    realtime   taken;
    bit        cleared;
    bit [31:0] value;
    carrying = first_carrying_take(c, expected);
    taken = carrying < 0 ? 1.0e9 : takes[carrying].at;
    cleared = 1'b0;
    value = '0;
    check(done[0].resp == 1'b0 && done[0].waits == 0, $sformatf("write to %03h not OKAY", addr));
    check(cfgst_sampled.size() == done.size() - 1, "CFGST reads and sampled address phases differ in number");
    if (cfgst_sampled.size() != done.size() - 1)
      return;
    for (int i = 1; i < done.size(); i++) begin
      value = done[i].rdata;
      check(done[i].resp == 1'b0 && done[i].waits == 0, "read of 00c not OKAY");
      check(value[c] || cfgst_sampled[i-1] > taken,
            $sformatf("read 00c at %.3f ns gave %08h, carrier %0d cleared before the copy carrying the write to %03h was taken (%s)",
                      cfgst_sampled[i-1], value, c, addr, carrying < 0 ? "never" : $sformatf("at %.3f ns", taken)));
      check(!(cleared && value[c]), $sformatf("read 00c at %.3f ns gave %08h, carrier %0d changed again with no write", cfgst_sampled[i-1], value, c));
      if (others_clear)
        check((value & ~(32'h1 << c)) == 0, $sformatf("read 00c at %.3f ns gave %08h, only carrier %0d was written", cfgst_sampled[i-1], value, c));
      cleared |= !value[c];
    end
    check(carrying >= 0, $sformatf("no copy carried the write to %03h", addr));
    check(!value[c], $sformatf("read 00c gave %08h at the last read, %.3f ns after the copy carrying the write to %03h", value,
                               cfgst_sampled[cfgst_sampled.size()-1] - taken, addr));
  endtask

  task automatic copy_after_write(input int c, input int index, input int delay);
    int        addr;
    int        carrying;
    bit [31:0] value;
    bit [37:0] expected;
    settle_copy_status();
    next_config(c, index, addr, value, expected);
    repeat (delay) @(posedge hclk);
    takes.delete();
    cfgst_sampled.delete();
    queue_transfer(1'b1, addr, value);
    repeat (32)
      queue_transfer(1'b0, 12'h00C);
    run();
    check_copy_status(c, addr, expected, 1'b1);
    carrying = first_carrying_take(c, expected);
    if (carrying >= 0)
      check(takes[carrying].hold[39*c + 38], $sformatf("copy carrying the write to %03h does not mark carrier %0d changed", addr, c));
  endtask

  // The hold that carries the write is loaded and acknowledged, and the
  // compute side is reset before it takes it.
  task automatic copy_cut_by_reset(input int c, input int index, input int offset);
    int        addr;
    bit [31:0] value;
    bit [37:0] expected;
    settle_copy_status();
    next_config(c, index, addr, value, expected);
    copy_enable = 1'b0;
    while (cfg_req || cfg_ack)
      @(posedge hclk);
    takes.delete();
    cfgst_sampled.delete();
    queue_transfer(1'b1, addr, value);
    repeat (64)
      queue_transfer(1'b0, 12'h00C);
    fork
      run();
      begin
        // Request only after the write's address phase, so the next hold carries it
        repeat (2) @(posedge hclk);
        copy_enable = 1'b1;
        @(posedge cfg_ack);
        check(cfg_hold[39*c +: 38] == expected, $sformatf("hold acknowledged after the write to %03h does not carry it", addr));
        repeat (offset) @(posedge clk);
        compute_reset = 1'b1;
        @(negedge clk);
        @(posedge clk);
        check(!cfg_req && takes.size() == 0, "compute reset did not cut the copy short");
        repeat (24) @(posedge clk);
        compute_reset = 1'b0;
      end
    join
    check_copy_status(c, addr, expected, 1'b0);
  endtask

  task automatic write_in_reset(input int c, input int index, input int release_delay);
    int        addr;
    bit [31:0] value;
    bit [37:0] expected;
    settle_copy_status();
    next_config(c, index, addr, value, expected);
    compute_reset = 1'b1;
    repeat (4) @(posedge clk);
    takes.delete();
    cfgst_sampled.delete();
    queue_transfer(1'b1, addr, value);
    repeat (48)
      queue_transfer(1'b0, 12'h00C);
    fork
      run();
      begin
        repeat (release_delay) @(posedge hclk);
        compute_reset = 1'b0;
      end
    join
    check_copy_status(c, addr, expected, 1'b0);
  endtask

  task automatic test_copy_status();
    $display("test: CFGST against the compute side's copy");
    copy_enable = 1'b1;

    // Each pass moves clk by 37 ps against hclk
    for (int r = 0; r < 48; r++) begin
      clk_stretch = 1'b1;
      copy_after_write(r % 4, (r / 4) % 3, r % 8);
    end

    // Compute reset cuts the copy short
    for (int r = 0; r < 4; r++)
      copy_cut_by_reset(3 - r, 2 - r % 3, r % 2);

    // Write during a compute reset
    for (int r = 0; r < 4; r++)
      write_in_reset(r, (r + 2) % 3, 3 + 3 * r);
  endtask

  // Hold of the copy that carries a fabric reset: every carrier changed and zero
  localparam logic [155:0] RESET_HOLD = {4{39'h40_0000_0000}};

  function automatic string describe_take(input take_t take);
    bit [3:0] changed;
    for (int c = 0; c < 4; c++)
      changed[c] = take.hold[39*c + 38];
    return $sformatf("at %.3f ns with changed %b", take.at, changed);
  endfunction

  // Every carrier gets a nonzero register first, so that no hold from before
  // the reset has the zero fields of the reset's copy.
  task automatic reset_against_copy(input int pass, input int delay, input int edges, inout int lost, inout int early);
    int        index;
    int        zeroed;
    int        reads;
    bit        early_read;
    realtime   released;
    realtime   taken;
    realtime   cleared;
    bit [31:0] value;
    for (int c = 0; c < 4; c++) begin
      index = (pass + c) % 3;
      write32(12'h100 + 16*c + 4*index, carrier_mask[index] & {16{2'(pass % 3 + 1)}});
    end
    settle_copy_status();

    // Delay counted from an acknowledge, so that it sets the handshake's phase
    @(posedge cfg_ack);
    repeat (delay) @(posedge hclk);
    takes.delete();
    fabric_reset(edges);
    released = $realtime;
    cfgst_sampled.delete();

    // Enough reads to pass the copy at a slow clk
    reads = 32 + int'($ceil(6.0 * clk_period));
    repeat (reads)
      queue_transfer(1'b0, 12'h00C);
    run();
    check(cfgst_sampled.size() == reads && done.size() == reads,
          $sformatf("expected %0d reads of 00c, saw %0d sampled and %0d completed", reads, cfgst_sampled.size(), done.size()));
    if (cfgst_sampled.size() != reads || done.size() != reads)
      return;
    cleared = -1.0;
    foreach (done[i]) begin
      check(done[i].resp == 1'b0 && done[i].waits == 0,
            $sformatf("read 00c at %.3f ns got resp %b after %0d waits, expected OKAY with no wait", cfgst_sampled[i], done[i].resp, done[i].waits));
      if (cleared < 0 && done[i].rdata == 0)
        cleared = cfgst_sampled[i];
    end

    // After the reset only zero fields are loaded, first with every carrier changed
    zeroed = -1;
    foreach (takes[i])
      if (zeroed < 0 && (takes[i].hold & ~RESET_HOLD) == '0)
        zeroed = i;
    if (zeroed < 0 || takes[zeroed].hold != RESET_HOLD) begin
      lost++;
      check(1'b0, $sformatf("%0d-edge fabric reset released at %.3f ns lost: expected a take with changed 1111 and zero fields, saw %0d takes, the first with zero fields %s, and 00c read 0 from %.3f ns",
                            edges, released, takes.size(), zeroed < 0 ? "none" : describe_take(takes[zeroed]), cleared));
      return;
    end

    taken = takes[zeroed].at;
    early_read = 1'b0;
    foreach (done[i]) begin
      value = done[i].rdata;
      if (cfgst_sampled[i] <= taken && value != 32'h0000_000F) begin
        early_read = 1'b1;
        check(1'b0, $sformatf("read 00c at %.3f ns gave %08h, expected 0000000f until the copy of the fabric reset released at %.3f ns was taken at %.3f ns",
                              cfgst_sampled[i], value, released, taken));
      end
    end
    if (early_read)
      early++;
    check(value == 0, $sformatf("read 00c at %.3f ns gave %08h, expected 00000000 %.3f ns after the copy of the fabric reset was taken",
                                cfgst_sampled[reads-1], value, cfgst_sampled[reads-1] - taken));
  endtask

  task automatic test_reset_copy();
    int lost;
    int early;
    $display("test: fabric reset against the configuration copy");
    copy_enable = 1'b1;
    take_delay = 0;
    lost = 0;
    early = 0;

    // One-edge resets, then longer ones, clk 0.9 ns later each round
    for (int r = 0; r < 96; r++) begin
      clk_stretch = 1'b1;
      reset_against_copy(r, r % 24, r < 72 ? 1 : 2 + r % 3, lost, early);
    end
    $display("reset copy at clk %.3f ns: %0d of 96 fabric resets lost, %0d read 0 in CFGST before their copy was taken", clk_period, lost, early);
  endtask

  // The second write lands after the hold carrying the first is acknowledged
  // and before the compute side takes it. The take waits take_delay cycles so
  // that it comes within two clk cycles after the write, or slack ns later.
  task automatic write_before_take(input int first_carrier, input int first_index, input int second_carrier, input int second_index,
                                   input int offset, input real slack, inout int hits);
    int        first_addr;
    int        second_addr;
    int        first_take;
    int        carrying;
    int        waited;
    bit [31:0] first_value;
    bit [31:0] second_value;
    bit [31:0] registers[3];
    bit [37:0] first_expected;
    bit [37:0] second_expected;
    settle_copy_status();
    read_carrier(first_carrier, registers);
    registers[first_index] ^= carrier_mask[first_index];
    first_addr = 12'h100 + 16*first_carrier + 4*first_index;
    first_value = registers[first_index];
    first_expected = carrier_fields(registers);

    // Half the writable bits, so that the same register differs from both
    if (second_carrier != first_carrier)
      read_carrier(second_carrier, registers);
    registers[second_index] ^= carrier_mask[second_index] & 32'h5555_5555;
    second_addr = 12'h100 + 16*second_carrier + 4*second_index;
    second_value = registers[second_index];
    second_expected = carrier_fields(registers);

    // The second write's data phase ends offset + 3 hclk edges (4 ns each)
    // after the acknowledge rises. The take comes more than one clk cycle plus
    // take_delay cycles after that rise.
    take_delay = int'($ceil((4.0 * (offset + 3) + slack) / clk_period)) - 1;
    takes.delete();
    write_loaded.delete();
    write32(first_addr, first_value);
    waited = 0;
    do begin
      @(posedge hclk);
      #0.5;
      waited++;
    end while (!(cfg_ack && cfg_hold[39*first_carrier +: 38] == first_expected) && waited < 200);
    check(waited < 200, $sformatf("expected the hold carrying the write to %03h acknowledged, saw none in 200 hclk cycles", first_addr));
    repeat (offset) @(posedge hclk);
    cfgst_sampled.delete();
    queue_transfer(1'b1, second_addr, second_value);
    repeat (48)
      queue_transfer(1'b0, 12'h00C);
    run();
    take_delay = 0;

    first_take = first_carrying_take(first_carrier, first_expected);
    if (write_loaded.size() == 2 && first_take >= 0 && takes[first_take].at > write_loaded[1])
      hits++;
    else
      check(1'b0, $sformatf("expected the hold carrying the write to %03h taken after the write to %03h loaded at %.3f ns, saw %0d writes loaded and the take %s",
                            first_addr, second_addr, write_loaded.size() == 2 ? write_loaded[1] : -1.0, write_loaded.size(),
                            first_take < 0 ? "never" : $sformatf("at %.3f ns", takes[first_take].at)));
    check_copy_status(second_carrier, second_addr, second_expected, 1'b0);
    if (second_carrier != first_carrier)
      check_copy_status(first_carrier, first_addr, first_expected, 1'b0);
    carrying = first_carrying_take(second_carrier, second_expected);
    if (carrying >= 0)
      check(takes[carrying].hold[39*second_carrier + 38],
            $sformatf("expected the copy carrying the write to %03h to mark carrier %0d changed, saw it clear", second_addr, second_carrier));
  endtask

  task automatic test_write_before_take();
    int hits;
    $display("test: write while an acknowledged hold waits for its take");
    copy_enable = 1'b1;
    hits = 0;

    // Same carrier on even passes, and the take just after the write or 24 ns later
    for (int r = 0; r < 32; r++) begin
      clk_stretch = 1'b1;
      write_before_take(r % 4, r % 3, r % 2 == 0 ? r % 4 : (r + 1 + (r / 2) % 3) % 4, (r / 4) % 3, (r / 2) % 8, r < 16 ? 0.0 : 24.0, hits);
    end
    $display("write before take: %0d of 32 second writes landed between the acknowledge and the take", hits);
  endtask

  // SYNCHRONIZER SKEW
  // The compute side's event falls phase ns after a rising hclk edge, and
  // cfg_held reaches the DUT skew ns after cfg_req, or cfg_req skew ns after
  // cfg_held. Phases on a 0.25 ns grid offset by 0.125 ns and skews on a
  // 0.1 ns grid keep both level changes of that event at least 25 ps from an
  // hclk edge, where either flop would race.
  typedef enum {SKEW_CUT, SKEW_FIRST_TAKE, SKEW_TAKE} skew_event_t;

  localparam int SKEW_PHASES = 16;

  real     skew_from = real_plusarg("skew_from_ns=%f", 0.1);
  real     skew_to = real_plusarg("skew_to_ns=%f", 3.9);
  int      skew_steps = int'($floor((skew_to - skew_from) / 0.1 + 0.5)) + 1;
  realtime hclk_rose = 0.0;
  realtime dut_req_changed = 0.0;
  realtime dut_held_changed = 0.0;

  function automatic real real_plusarg(input string format, input real value);
    void'($value$plusargs(format, value));
    return value;
  endfunction

  always @(posedge hclk)
    hclk_rose = $realtime;

  always @(dut_cfg_req)
    dut_req_changed = $realtime;

  always @(dut_cfg_held)
    dut_held_changed = $realtime;

  // Returns at the rising clk edge before the falling one that lands phase ns
  // after a rising hclk edge. hclk_rose may or may not include an edge at this
  // instant, which changes nothing modulo the hclk period.
  task automatic align_clk(input real phase);
    real fall;
    real slip;
    @(posedge clk);
    fall = $realtime + 1.5 * clk_period;
    slip = phase - (fall - hclk_rose);
    clk_slip = slip - 4.0 * $floor(slip / 4.0);
    @(posedge clk);
  endtask

  // The hold carrying the write is acknowledged and its take held back. At the
  // aligned edge the compute side is reset (a cut) or takes the copy, in the
  // last case with cfg_held already high.
  task automatic skew_case(input skew_event_t kind, input int c, input int index, input real skew, input real phase, output bit failed);
    int        errors_before;
    int        addr;
    int        reads;
    int        carrying;
    bit [31:0] value;
    bit [37:0] expected;
    realtime   event_at;
    realtime   clear_from;
    real       measured;
    real       lag;
    string     late;
    errors_before = errors;
    lag = skew < 0.0 ? -skew : skew;
    late = skew < 0.0 ? "cfg_req" : "cfg_held";
    settle_copy_status();
    next_config(c, index, addr, value, expected);
    copy_enable = 1'b0;
    while (cfg_req || cfg_ack)
      @(posedge hclk);
    held_skew = skew;
    if (kind == SKEW_FIRST_TAKE) begin
      compute_reset = 1'b1;
      repeat (4) @(posedge clk);
      compute_reset = 1'b0;
    end
    check(cfg_held == (kind != SKEW_FIRST_TAKE),
          $sformatf("expected cfg_held %b before the %s, saw %b", kind != SKEW_FIRST_TAKE, kind.name(), cfg_held));
    takes.delete();
    cfgst_sampled.delete();
    take_delay = 1000;
    reads = 48 + int'($ceil(12.0 * clk_period));
    queue_transfer(1'b1, addr, value);
    repeat (reads)
      queue_transfer(1'b0, 12'h00C);
    fork
      run();
      begin
        // Request only after the write's address phase, so the next hold carries it
        repeat (2) @(posedge hclk);
        copy_enable = 1'b1;
        do
          @(posedge clk);
        while (ack_high_count == 0);
        check(cfg_hold[39*c +: 38] == expected, $sformatf("hold acknowledged after the write to %03h does not carry it", addr));
        align_clk(phase);
        if (kind == SKEW_CUT)
          compute_reset = 1'b1;
        take_delay = 0;
        @(negedge clk);
        event_at = $realtime;
        @(posedge clk);
        measured = event_at - hclk_rose;
        measured -= 4.0 * $floor(measured / 4.0);
        check(measured > phase - 0.005 && measured < phase + 0.005,
              $sformatf("expected the %s %.3f ns after a rising hclk edge, saw it at %.3f ns, %.3f ns after", kind.name(), phase, event_at, measured));

        // Levels at the DUT
        #(lag + 0.1);
        measured = dut_req_changed - event_at;
        check(measured > (skew < 0.0 ? lag : 0.0) - 0.002 && measured < (skew < 0.0 ? lag : 0.0) + 0.002,
              $sformatf("expected cfg_req to change at the DUT %.3f ns after the %s at %.3f ns, saw it %.3f ns after", skew < 0.0 ? lag : 0.0, kind.name(), event_at, measured));
        measured = dut_held_changed - event_at;
        if (kind != SKEW_TAKE)
          check(measured > (skew > 0.0 ? lag : 0.0) - 0.002 && measured < (skew > 0.0 ? lag : 0.0) + 0.002,
                $sformatf("expected cfg_held to change at the DUT %.3f ns after the %s at %.3f ns, saw it %.3f ns after", skew > 0.0 ? lag : 0.0, kind.name(), event_at, measured));
        if (kind == SKEW_CUT) begin
          check(!cfg_req && takes.size() == 0, $sformatf("expected the compute reset at %.3f ns to cut the copy short, saw %0d takes", event_at, takes.size()));
          repeat (24) @(posedge clk);
          compute_reset = 1'b0;
        end else begin
          check(takes.size() == 1 && takes[0].at == event_at, $sformatf("expected one take at %.3f ns, saw %0d takes", event_at, takes.size()));
        end
      end
    join
    check_copy_status(c, addr, expected, 1'b1);

    // The fall reaches the in-flight marks within four hclk periods of the later
    // level change, well before the next copy could clear them instead.
    carrying = first_carrying_take(c, expected);
    if (carrying >= 0 && cfgst_sampled.size() == done.size() - 1) begin
      clear_from = takes[carrying].at + lag + 16.0;
      for (int i = 1; i < done.size(); i++) begin
        if (cfgst_sampled[i-1] >= clear_from && done[i].rdata[c]) begin
          check(1'b0, $sformatf("read 00c at %.3f ns gave %08h, expected carrier %0d clear from %.3f ns, 16 ns after the take at %.3f ns and the %.1f ns skew",
                                cfgst_sampled[i-1], done[i].rdata, c, clear_from, takes[carrying].at, lag));
          break;
        end
      end
    end

    failed = errors != errors_before;
    if (failed)
      $display("failed: %s at %.3f ns, %.3f ns after a rising hclk edge, with %s %.1f ns late", kind.name(), event_at, phase, late, lag);
  endtask

  task automatic test_sync_skew();
    int  cases;
    int  failed[2][3];
    bit  case_failed;
    real skew;
    $display("test: skew between the cfg_req and cfg_held synchronizers");
    copy_enable = 1'b1;
    take_delay = 0;
    cases = 0;
    failed = '{default: 0};
    for (int s = 0; s < skew_steps; s++) begin
      skew = skew_from + 0.1 * s;
      for (int p = 0; p < SKEW_PHASES; p++)
        for (int direction = 0; direction < 2; direction++)
          for (int k = 0; k < 3; k++) begin
            skew_case(skew_event_t'(k), cases % 4, (cases / 4) % 3, direction == 0 ? skew : -skew, 0.125 + 0.25 * p, case_failed);
            failed[direction][k] += case_failed;
            cases++;
          end
    end
    held_skew = 0.0;
    $display("sync skew at clk %.3f ns, skew %.1f to %.1f ns, %0d phases: %0d cases, failed with cfg_held late %0d cut %0d first take %0d take, with cfg_req late %0d cut %0d first take %0d take",
             clk_period, skew_from, skew_to, SKEW_PHASES, cases, failed[0][0], failed[0][1], failed[0][2], failed[1][0], failed[1][1], failed[1][2]);
  endtask

  string tests = "";
  int    groups = 0;

  function automatic bit selected(input string name);
    if (tests != "" && tests != name)
      return 1'b0;
    groups++;
    return 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("tests=%s", tests));
    repeat (3) @(posedge hclk);
    // A group run alone needs the power-on reset released
    if (tests != "")
      fabric_reset();
    if (selected("reset_values"))
      test_reset_values();
    if (selected("register_map"))
      test_register_map();
    if (selected("back_to_back"))
      test_back_to_back();
    if (selected("errors"))
      test_errors();
    if (selected("idle_busy"))
      test_idle_busy();
    if (selected("snapshot"))
      test_snapshot();
    if (selected("first_transfer_after_reset"))
      test_first_transfer_after_reset();
    if (selected("reset_during_snapshot"))
      test_reset_during_snapshot();
    if (selected("copy_status"))
      test_copy_status();
    if (selected("reset_copy"))
      test_reset_copy();
    if (selected("write_before_take"))
      test_write_before_take();
    if (selected("sync_skew"))
      test_sync_skew();
    check(groups > 0, $sformatf("expected +tests to name a test group, saw %s", tests));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Stretched for a slow clk, whose handshakes take longer, and for the skew cases
  initial begin
    #((150000.0 + 1000.0 * SKEW_PHASES * 6 * skew_steps) * (clk_period > 0.889 ? clk_period / 0.889 : 1.0));
    $error("watchdog");
    $finish;
  end

endmodule

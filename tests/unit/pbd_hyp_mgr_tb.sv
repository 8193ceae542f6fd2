// Directed bench for the hypothesis manager with simple models of its neighbours.
`timescale 1ns/1ps
module pbd_hyp_mgr_tb;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;
  always #2.0 hclk = ~hclk;

  int errors = 0;

  // DUT SIGNALS
  logic         desc_valid;
  logic         desc_ready;
  logic [1:0]   desc_carrier;
  logic [2:0]   desc_position;
  logic [7:0]   desc_weight;
  logic [15:0]  desc_e;
  logic         desc_flag;
  logic         desc_bad;
  logic [15:0]  thr0;
  logic [15:0]  thr1;
  logic [15:0]  thr2;
  logic [15:0]  thr3;
  logic         accept;
  logic         plan_valid;
  logic         plan_ready = 1'b0;
  logic [1:0]   plan_carrier;
  logic [15:0]  plan_e;
  logic [11:0]  plan_k0;
  logic [12:0]  plan_lcb;
  logic [7:0]   plan_weight;
  logic [2:0]   plan_count;
  logic [7:0]   plan_slots;
  logic [3:0]   comb_busy = 4'b0000;
  logic [3:0]   comb_last = 4'b0000;
  logic         len_error = 1'b0;
  logic [3:0]   map_clear;
  logic         ro_start_valid;
  logic         ro_start_ready;
  logic [1:0]   ro_start_slot;
  logic [1:0]   ro_start_carrier;
  logic [8:0]   ro_start_words;
  logic [3:0]   ro_start_tail;
  logic         ro_busy = 1'b0;
  logic         ro_done = 1'b0;
  logic         dst_valid = 1'b0;
  logic [1:0]   dst_slot = 2'd0;
  logic         dst_crc_pass = 1'b0;
  logic         dst_ready;
  logic         cfg_req;
  logic         cfg_ack = 1'b0;
  logic [155:0] cfg_hold;
  logic         snap_req = 1'b0;
  logic         snap_ack;
  logic [223:0] snap_hold;

  pbd_hyp_mgr dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_open        (~rst_n),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_carrier     (desc_carrier),
    .desc_position    (desc_position),
    .desc_weight      (desc_weight),
    .desc_e           (desc_e),
    .desc_flag        (desc_flag),
    .desc_bad         (desc_bad),
    .thr0             (thr0),
    .thr1             (thr1),
    .thr2             (thr2),
    .thr3             (thr3),
    .accept           (accept),
    .plan_valid       (plan_valid),
    .plan_ready       (plan_ready),
    .plan_carrier     (plan_carrier),
    .plan_e           (plan_e),
    .plan_k0          (plan_k0),
    .plan_lcb         (plan_lcb),
    .plan_weight      (plan_weight),
    .plan_count       (plan_count),
    .plan_slots       (plan_slots),
    .comb_busy        (comb_busy),
    .comb_last        (comb_last),
    .len_error        (len_error),
    .map_clear        (map_clear),
    .ro_start_valid   (ro_start_valid),
    .ro_start_ready   (ro_start_ready),
    .ro_start_slot    (ro_start_slot),
    .ro_start_carrier (ro_start_carrier),
    .ro_start_words   (ro_start_words),
    .ro_start_tail    (ro_start_tail),
    .ro_busy          (ro_busy),
    .ro_done          (ro_done),
    .dst_valid        (dst_valid),
    .dst_slot         (dst_slot),
    .dst_crc_pass     (dst_crc_pass),
    .dst_ready        (dst_ready),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_hold         (cfg_hold),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_hold        (snap_hold)
  );

  // FABRIC MODEL
  logic [3:0]       fabric_enable = 4'b0000;
  logic [3:0][1:0]  fabric_rv = '0;
  logic [3:0][1:0]  fabric_k = '0;
  logic [3:0][6:0]  fabric_zc = '0;
  logic [3:0][9:0]  fabric_f = '0;
  logic [3:0][15:0] fabric_thr = '0;
  logic [3:0]       fabric_changed = 4'b1111;
  logic [3:0]       fabric_write = 4'b0000;
  logic [1:0]       req_meta = 2'b00;
  logic             hold_loaded = 1'b0;
  int               copies = 0;

  always @(posedge hclk) begin
    req_meta <= {req_meta[0], cfg_req};
    fabric_changed <= fabric_changed | fabric_write;
    if (req_meta[1] && !cfg_ack && !hold_loaded) begin
      for (int c = 0; c < 4; c++)
        cfg_hold[39*c +: 39] <= {fabric_changed[c], fabric_thr[c], fabric_f[c], fabric_zc[c], fabric_k[c], fabric_rv[c], fabric_enable[c]};
      fabric_changed <= fabric_write;
      hold_loaded <= 1'b1;
    end else if (hold_loaded) begin
      hold_loaded <= 1'b0;
      cfg_ack <= 1'b1;
      copies <= copies + 1;
    end else if (cfg_ack && !req_meta[1]) begin
      cfg_ack <= 1'b0;
    end
  end

  task automatic set_carrier(input int c, input bit enable, input int rv, input int k, input int zc, input int f, input int thr);
    @(posedge hclk);
    fabric_enable[c] <= enable;
    fabric_rv[c] <= 2'(rv);
    fabric_k[c] <= 2'(k);
    fabric_zc[c] <= 7'(zc);
    fabric_f[c] <= 10'(f);
    fabric_thr[c] <= 16'(thr);
    fabric_write[c] <= 1'b1;
    @(posedge hclk);
    fabric_write[c] <= 1'b0;
  endtask

  // Wait until a copy that started after the last change has landed.
  task automatic wait_copy();
    int target;
    target = copies + 2;
    while (copies < target)
      @(posedge hclk);
    repeat (8) @(negedge clk);
  endtask

  // SNAPSHOT MODEL
  logic [1:0] ack_meta = 2'b00;

  always @(posedge hclk)
    ack_meta <= {ack_meta[0], snap_ack};

  logic [6:0][31:0] counters;

  task automatic snapshot();
    @(posedge hclk);
    while (ack_meta[1])
      @(posedge hclk);
    snap_req <= 1'b1;
    @(posedge hclk);
    while (!ack_meta[1])
      @(posedge hclk);
    counters = snap_hold;
    snap_req <= 1'b0;
  endtask

  task automatic expect_counters(input int occ, input int det, input int opened, input int dropped, input int refused, input int passes, input int errs);
    snapshot();
    if (counters[0] != occ || counters[1] != det || counters[2] != opened || counters[3] != dropped || counters[4] != refused || counters[5] != passes || counters[6] != errs) begin
      $error("counters occ %0d det %0d open %0d drop %0d refu %0d pass %0d err %0d, expected %0d %0d %0d %0d %0d %0d %0d",
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
             occ, det, opened, dropped, refused, passes, errs);
      errors++;
    end
  endtask

  // DESCRIPTOR QUEUE
  typedef struct packed {
    logic [1:0]  carrier;
    logic [2:0]  position;
    logic [7:0]  weight;
    logic [15:0] e;
    logic        flag;
    logic        bad;
  } descriptor_t;

  descriptor_t descriptors[$];
  int          pops = 0;

  // The bench's models act on the falling edge, so that what they sample and
  // drive never races the DUT's rising-edge flops in any simulator.
  bit pop_pending = 1'b0;

  always @(negedge clk) begin
    if (pop_pending) begin
      void'(descriptors.pop_front());
      pops++;
    end
    desc_valid <= descriptors.size() != 0;
    if (descriptors.size() != 0) begin
      desc_carrier <= descriptors[0].carrier;
      desc_position <= descriptors[0].position;
      desc_weight <= descriptors[0].weight;
      desc_e <= descriptors[0].e;
      desc_flag <= descriptors[0].flag;
      desc_bad <= descriptors[0].bad;
    end
  end

  always @(negedge clk)
    pop_pending = desc_valid && desc_ready;

  task automatic occasion(input int carrier, input int position, input bit flag, input int e = 64, input bit bad = 1'b0);
    descriptor_t d;
    d.carrier = 2'(carrier);
    d.position = 3'(position);
    d.weight = 8'd100;
    d.e = 16'(e);
    d.flag = flag;
    d.bad = bad;
    descriptors.push_back(d);
  endtask

  // ADDRESS GENERATOR AND COMBINER MODEL
  typedef struct {
    int carrier;
    int e;
    int k0;
    int lcb;
    int count;
    int slots[4];
  } plan_t;

  plan_t plans[$];
  bit    plan_stall = 1'b0;
  bit    agen_busy = 1'b0;
  int    combine_cycles = 4;

  int reset_epoch = 0;

  always @(negedge rst_n)
    reset_epoch++;

  task automatic drain(input int slot);
    repeat (5) @(negedge clk);
    comb_busy[slot] = 1'b0;
  endtask

  // A plan seen with valid and ready is taken at the next rising edge, and the
  // model stops where it stands on a compute reset, as the combiner does.
  task automatic combine(input plan_t p);
    int epoch;
    epoch = reset_epoch;
    agen_busy = 1'b1;
    @(negedge clk);
    plan_ready = 1'b0;
    for (int j = 0; j < p.count; j++)
      comb_busy[p.slots[j]] = 1'b1;
    for (int c = 0; c < combine_cycles * (p.count > 0 ? p.count : 1); c++) begin
      @(negedge clk);
      if (epoch != reset_epoch)
        break;
    end
    for (int j = 0; j < p.count && epoch == reset_epoch; j++) begin
      comb_last = 4'b0001 << p.slots[j];
      fork
        drain(p.slots[j]);
      join_none
      @(negedge clk);
    end
    comb_last = 4'b0000;
    if (epoch != reset_epoch)
      comb_busy = 4'b0000;
    agen_busy = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      plan_ready = rst_n && !plan_stall;
      if (rst_n && plan_valid && plan_ready) begin
        plan_t p;
        p.carrier = plan_carrier;
        p.e = plan_e;
        p.k0 = plan_k0;
        p.lcb = plan_lcb;
        p.count = plan_count;
        for (int j = 0; j < 4; j++)
          p.slots[j] = int'(plan_slots[2*j +: 2]);
        plans.push_back(p);
        if ($test$plusargs("trace"))
          $display("%t plan %0d carrier %0d count %0d slots %0d %0d %0d %0d k0 %0d lcb %0d", $time, plans.size() - 1, p.carrier, p.count, p.slots[0], p.slots[1], p.slots[2], p.slots[3], p.k0, p.lcb);
        combine(p);
      end
    end
  end

  task automatic expect_plan(input int index, input int count, input int s0, input int s1, input int s2, input int s3, input int k0, input int lcb);
    int want[4];
    want = '{s0, s1, s2, s3};
    if (index >= plans.size()) begin
      $error("plan %0d was never taken", index);
      errors++;
      return;
    end
    if (plans[index].count != count || plans[index].k0 != k0 || plans[index].lcb != lcb) begin
      $error("plan %0d count %0d k0 %0d lcb %0d, expected %0d %0d %0d", index, plans[index].count, plans[index].k0, plans[index].lcb, count, k0, lcb);
      errors++;
    end
    for (int j = 0; j < count; j++) begin
      if (plans[index].slots[j] != want[j]) begin
        $error("plan %0d slot %0d is %0d, expected %0d", index, j, plans[index].slots[j], want[j]);
        errors++;
      end
    end
  endtask

  // READ-OUT MODEL
  typedef struct {
    int slot;
    int carrier;
    int words;
    int tail;
  } readout_t;

  readout_t readouts[$];
  int       stream_left = 0;
  int       readout_cycles = 6;
  int       decoder_slots[$];

  assign ro_start_ready = ~ro_busy;

  initial begin
    forever begin
      @(negedge clk);
      ro_done = 1'b0;
      if (rst_n && ro_start_valid && ro_start_ready) begin
        readout_t r;
        int epoch;
        epoch = reset_epoch;
        r.slot = ro_start_slot;
        r.carrier = ro_start_carrier;
        r.words = ro_start_words;
        r.tail = ro_start_tail;
        readouts.push_back(r);
        @(negedge clk);
        ro_busy = 1'b1;
        repeat (readout_cycles) @(negedge clk);
        ro_busy = 1'b0;
        if (epoch == reset_epoch) begin
          ro_done = 1'b1;
          decoder_slots.push_back(r.slot);
        end
      end
    end
  end

  task automatic expect_readout(input int index, input int slot, input int carrier, input int words, input int tail);
    if (index >= readouts.size()) begin
      $error("read-out %0d never started", index);
      errors++;
      return;
    end
    if (readouts[index].slot != slot || readouts[index].carrier != carrier || readouts[index].words != words || readouts[index].tail != tail) begin
      $error("read-out %0d slot %0d carrier %0d words %0d tail %0d, expected %0d %0d %0d %0d", index,
             readouts[index].slot, readouts[index].carrier, readouts[index].words, readouts[index].tail, slot, carrier, words, tail);
      errors++;
    end
  endtask

  // DECODER STATUS
  bit       auto_status = 1'b1;
  bit [3:0] auto_pass = 4'b0000;

  task automatic send_status(input int slot, input bit pass);
    @(negedge clk);
    while (!dst_ready)
      @(negedge clk);
    dst_valid = 1'b1;
    dst_slot = 2'(slot);
    dst_crc_pass = pass;
    @(negedge clk);
    dst_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (auto_status && decoder_slots.size() != 0) begin
        int slot;
        slot = decoder_slots.pop_front();
        repeat (3) @(negedge clk);
        send_status(slot, auto_pass[slot]);
      end
    end
  end

  // STATUS MONITOR
  int statuses_accepted = 0;
  int statuses_matched = 0;

  always @(negedge clk) begin
    if (dut.status_accepted)
      statuses_accepted++;
    if (dut.status_hit != 4'b0000)
      statuses_matched++;
  end

  // MAP CLEAR MONITOR
  int map_clears[$];

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && map_clear[s])
        map_clears.push_back(s);
    end
  end

  // WAITS AND CHECKS
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (descriptors.size() == 0 && !agen_busy && !plan_valid && comb_busy == 4'b0000 && !ro_busy && !ro_start_valid && (decoder_slots.size() == 0 || !auto_status) && !dst_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    plans.delete();
    readouts.delete();
    decoder_slots.delete();
    map_clears.delete();
    while (!accept)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // TESTS
  task automatic test_sequence_0231();
    $display("test: RV sequence {0,2,3,1}");
    set_carrier(0, 1, 0, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    check(thr0 == 16'h0180, "threshold 0 not copied");
    for (int i = 0; i < 4; i++)
      occasion(0, i, 1);
    settle();
    expect_plan(0, 1, 0, 0, 0, 0, 0, 480);
    expect_plan(1, 1, 0, 0, 0, 0, 230, 480);
    expect_plan(2, 1, 0, 0, 0, 0, 410, 480);
    expect_plan(3, 1, 0, 0, 0, 0, 110, 480);
    for (int i = 0; i < 4; i++)
      expect_readout(i, 0, 0, 30, 0);
    check(map_clears.size() == 1 && map_clears[0] == 0, "one map clear of slot 0 expected");
    check(!dut.chain_open[0], "chain not closed after its last occasion failed");
    // The chain closed after its last occasion failed, so slot 0 is taken again.
    occasion(0, 1, 1);
    occasion(0, 0, 1);
    settle();
    expect_plan(4, 0, 0, 0, 0, 0, 230, 480);
    expect_plan(5, 1, 0, 0, 0, 0, 0, 480);
    check(map_clears.size() == 2 && map_clears[1] == 0, "slot 0 not reused after its chain closed");
    expect_counters(6, 6, 2, 0, 0, 0, 0);
  endtask

  task automatic test_sequence_0303();
    $display("test: RV sequence {0,3,0,3}");
    set_carrier(1, 1, 1, 2, 20, 0, 16'h0100);
    wait_copy();
    compute_reset();
    for (int i = 0; i < 4; i++)
      occasion(1, i, 1);
    settle();
    expect_plan(0, 1, 0, 0, 0, 0, 0, 1000);
    expect_plan(1, 1, 0, 0, 0, 0, 860, 1000);
    expect_plan(2, 2, 0, 2, 0, 0, 0, 1000);
    expect_plan(3, 2, 0, 2, 0, 0, 860, 1000);
    expect_readout(0, 0, 1, 63, 8);
    expect_readout(2, 0, 1, 63, 8);
    expect_readout(3, 2, 1, 63, 8);
    expect_counters(4, 4, 2, 0, 0, 0, 0);
  endtask

  task automatic test_sequence_0000_refusal();
    $display("test: RV sequence {0,0,0,0}, refusal at four chains");
    set_carrier(2, 1, 2, 3, 2, 16, 16'h0100);
    wait_copy();
    compute_reset();
    for (int i = 0; i < 8; i++)
      occasion(2, i, 1);
    settle();
    expect_plan(0, 1, 0, 0, 0, 0, 0, 84);
    expect_plan(1, 2, 0, 2, 0, 0, 0, 84);
    expect_plan(2, 3, 0, 2, 1, 0, 0, 84);
    expect_plan(3, 4, 0, 2, 1, 3, 0, 84);
    expect_plan(4, 4, 0, 2, 1, 3, 0, 84);
    expect_plan(7, 4, 0, 2, 1, 3, 0, 84);
    expect_readout(0, 0, 2, 6, 4);
    // Read-outs follow the plan order of each occasion.
    expect_readout(6, 0, 2, 6, 4);
    expect_readout(7, 2, 2, 6, 4);
    expect_readout(8, 1, 2, 6, 4);
    expect_readout(9, 3, 2, 6, 4);
    // Position 7 of K = 8 opens nothing, so four refusals at positions 4 to 6.
    expect_counters(8, 8, 4, 0, 3, 0, 0);
  endtask

  task automatic test_contradiction();
    $display("test: contradiction");
    set_carrier(3, 1, 2, 2, 8, 0, 16'h0100);
    wait_copy();
    compute_reset();
    occasion(3, 0, 1);
    occasion(3, 1, 1);
    occasion(3, 2, 0);
    occasion(3, 3, 1);
    settle();
    expect_plan(1, 2, 0, 2, 0, 0, 0, 400);
    expect_plan(2, 0, 0, 0, 0, 0, 0, 400);
    check(plans[3].count == 1, "flagged occasion after the contradiction opened no chain");
    expect_counters(4, 3, 3, 2, 0, 0, 0);
  endtask

  task automatic test_new_bundle();
    $display("test: new bundle closes chains");
    set_carrier(0, 1, 0, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    auto_status = 1'b0;
    occasion(0, 0, 1);
    occasion(0, 1, 1);
    settle();
    // Slot 0 waits for its status, so the new bundle's chain goes elsewhere.
    occasion(0, 0, 1);
    repeat (40) @(negedge clk);
    expect_plan(2, 1, 1, 0, 0, 0, 0, 480);
    // Slot 1's read-out is queued behind slot 0's, which waits for its status.
    occasion(0, 1, 1);
    repeat (40) @(negedge clk);
    check(plans.size() == 3, "plan 3 started before the older read-out");
    auto_status = 1'b1;
    settle();
    expect_plan(3, 1, 1, 0, 0, 0, 230, 480);
    // A repeated position also starts a new bundle.
    occasion(0, 1, 1);
    settle();
    expect_plan(4, 0, 0, 0, 0, 0, 230, 480);
    expect_counters(5, 5, 2, 0, 0, 0, 0);
  endtask

  task automatic test_wait_for_slot();
    $display("test: waiting for a draining slot");
    set_carrier(2, 1, 2, 3, 2, 16, 16'h0100);
    wait_copy();
    compute_reset();
    for (int i = 0; i < 4; i++)
      occasion(2, i, 1);
    settle();
    // Position 4 is combined into all four chains, and its read-outs wait for status.
    auto_status = 1'b0;
    occasion(2, 4, 1);
    repeat (200) @(negedge clk);
    check(decoder_slots.size() == 4, "four read-outs expected before the new bundle");
    // The new bundle closes every chain, but no slot is free.
    occasion(2, 0, 1);
    repeat (100) @(negedge clk);
    check(descriptors.size() == 1, "descriptor left its queue while waiting for a slot");
    check(plans.size() == 5, "plan formed without a free slot");
    send_status(decoder_slots.pop_front(), 1'b0);
    repeat (30) @(negedge clk);
    check(plans.size() == 6, "waiting evaluation did not take the freed slot");
    expect_plan(5, 1, 0, 0, 0, 0, 0, 84);
    while (decoder_slots.size() != 0)
      send_status(decoder_slots.pop_front(), 1'b0);
    auto_status = 1'b1;
    settle();
    expect_counters(6, 6, 5, 0, 1, 0, 0);
  endtask

  task automatic test_pass_plan_waiting();
    $display("test: CRC pass while the plan waits");
    set_carrier(0, 1, 0, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    auto_status = 1'b0;
    occasion(0, 0, 1);
    repeat (60) @(negedge clk);
    check(readouts.size() == 1, "first read-out missing");
    // Read-out 1 of slot 0 waits for the status of read-out 0, plan 2 waits for it.
    occasion(0, 1, 1);
    occasion(0, 2, 1);
    repeat (60) @(negedge clk);
    check(plans.size() == 2, "plan 2 should wait for the pending read-out");
    send_status(decoder_slots.pop_front(), 1'b1);
    repeat (60) @(negedge clk);
    check(plans.size() == 3, "plan 2 not released by the pass");
    expect_plan(2, 0, 0, 0, 0, 0, 410, 480);
    check(readouts.size() == 1, "cancelled read-out was streamed");
    auto_status = 1'b1;
    settle();
    expect_counters(3, 3, 1, 0, 0, 1, 0);
  endtask

  task automatic test_pass_while_combining();
    $display("test: CRC pass while combining");
    set_carrier(0, 1, 0, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    auto_status = 1'b0;
    occasion(0, 0, 1);
    repeat (60) @(negedge clk);
    combine_cycles = 60;
    occasion(0, 1, 1);
    repeat (20) @(negedge clk);
    check(agen_busy && comb_busy[0], "second occasion not combining");
    send_status(decoder_slots.pop_front(), 1'b1);
    repeat (150) @(negedge clk);
    combine_cycles = 4;
    check(readouts.size() == 1, "read-out queued for a passed slot");
    check(comb_busy == 4'b0000, "drain did not finish");
    // The drained slot is free again and the next chain takes it.
    occasion(0, 0, 1);
    settle();
    expect_plan(2, 1, 0, 0, 0, 0, 0, 480);
    check(map_clears.size() == 2 && map_clears[1] == 0, "passed slot not freed after the drain");
    auto_status = 1'b1;
    settle();
    expect_counters(3, 3, 2, 0, 0, 1, 0);
  endtask

  task automatic test_pass_readout_pending();
    $display("test: CRC pass while the read-out is pending");
    set_carrier(0, 1, 0, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    auto_status = 1'b0;
    occasion(0, 0, 1);
    repeat (60) @(negedge clk);
    occasion(0, 1, 1);
    repeat (60) @(negedge clk);
    check(readouts.size() == 1 && dut.pending[0], "second read-out not pending");
    send_status(decoder_slots.pop_front(), 1'b1);
    repeat (60) @(negedge clk);
    check(readouts.size() == 1, "pending read-out not cancelled");
    check(!dut.pending[0] && !dut.chain_open[0], "slot 0 not released");
    auto_status = 1'b1;
    settle();
    expect_counters(2, 2, 1, 0, 0, 1, 0);
  endtask

  task automatic test_stray_status();
    int accepted;
    int matched;
    $display("test: stray status");
    compute_reset();
    accepted = statuses_accepted;
    matched = statuses_matched;
    send_status(2, 1'b1);
    send_status(3, 1'b0);
    send_status(3, 1'b0);
    repeat (10) @(negedge clk);
    check(statuses_accepted - accepted == 3, "stray status not accepted");
    check(statuses_matched == matched && dut.outstanding == 4'b0000, "stray status matched a slot");
    check(readouts.size() == 0 && map_clears.size() == 0 && dut.chain_open == 4'b0000, "stray status changed the slots");
    expect_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_reload();
    $display("test: reload after a configuration change");
    set_carrier(0, 1, 2, 2, 10, 20, 16'h0180);
    set_carrier(1, 1, 2, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    occasion(0, 0, 1);
    occasion(1, 0, 1);
    settle();
    set_carrier(0, 1, 2, 2, 12, 0, 16'h0180);
    wait_copy();
    // An occasion of carrier 1 drops carrier 0's chain.
    occasion(1, 1, 1);
    occasion(0, 1, 1);
    settle();
    expect_plan(2, 2, 1, 2, 0, 0, 0, 480);
    expect_plan(3, 1, 0, 0, 0, 0, 0, 600);
    check(readouts[readouts.size()-1].words == 38 && readouts[readouts.size()-1].tail == 8, "read-out of the reloaded carrier uses old sizes");
    expect_counters(4, 4, 4, 1, 0, 0, 0);
  endtask

  task automatic test_descriptor_errors();
    $display("test: dropped descriptors");
    set_carrier(3, 0, 2, 2, 8, 0, 16'h0100);
    set_carrier(2, 1, 2, 1, 8, 0, 16'h0100);
    set_carrier(1, 1, 1, 2, 90, 0, 16'h0100);
    wait_copy();
    compute_reset();
    occasion(3, 0, 1);
    occasion(2, 2, 1);
    occasion(1, 0, 1);
    occasion(2, 0, 1, 64, 1'b1);
    settle();
    for (int i = 0; i < 4; i++)
      expect_plan(i, 0, 0, 0, 0, 0, 0, plans[i].lcb);
    len_error = 1'b1;
    @(negedge clk);
    len_error = 1'b0;
    repeat (10) @(negedge clk);
    expect_counters(4, 0, 0, 0, 0, 0, 4);
  endtask

  task automatic test_reset_midtraffic();
    $display("test: compute reset in mid-traffic, automatic copy");
    set_carrier(0, 1, 2, 2, 10, 20, 16'h0180);
    set_carrier(1, 1, 2, 2, 10, 20, 16'h0180);
    set_carrier(2, 1, 2, 2, 10, 20, 16'h0180);
    set_carrier(3, 1, 2, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    auto_status = 1'b0;
    occasion(0, 0, 1);
    occasion(1, 0, 1);
    occasion(2, 0, 1);
    repeat (30) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    descriptors.delete();
    repeat (3) @(negedge clk);
    check(!accept && !plan_valid && !ro_start_valid && !dst_ready, "outputs active in reset");
    rst_n = 1'b1;
    plans.delete();
    readouts.delete();
    decoder_slots.delete();
    map_clears.delete();
    repeat (2) @(negedge clk);
    check(!accept, "accept high before a fresh copy");
    repeat (100) @(negedge clk);
    check(accept, "no automatic copy after the compute reset");
    check(dst_ready, "dst_ready low after reset");
    auto_status = 1'b1;
    // Every slot is free and no chain survived: position 1 opens nothing.
    occasion(0, 1, 0);
    occasion(1, 0, 1);
    settle();
    expect_plan(0, 0, 0, 0, 0, 0, 0, 480);
    expect_plan(1, 1, 0, 0, 0, 0, 0, 480);
    expect_counters(2, 1, 1, 0, 0, 0, 0);
  endtask

  task automatic test_plan_stall();
    $display("test: next descriptor waits for the plan to be taken");
    set_carrier(0, 1, 2, 2, 10, 20, 16'h0180);
    wait_copy();
    compute_reset();
    plan_stall = 1'b1;
    occasion(0, 0, 1);
    occasion(0, 1, 1);
    repeat (50) @(negedge clk);
    check(descriptors.size() == 1, "second descriptor evaluated before the plan was taken");
    check(plan_valid, "plan not offered");
    plan_stall = 1'b0;
    settle();
    expect_plan(1, 2, 0, 2, 0, 0, 0, 480);
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    test_sequence_0231();
    test_sequence_0303();
    test_sequence_0000_refusal();
    test_contradiction();
    test_new_bundle();
    test_wait_for_slot();
    test_pass_plan_waiting();
    test_pass_while_combining();
    test_pass_readout_pending();
    test_stray_status();
    test_reload();
    test_descriptor_errors();
    test_reset_midtraffic();
    test_plan_stall();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        #20000;
        $display("%t rst %b accept %b req %b ack %b copies %0d state %0d queue %0d plans %0d valid %b ready %b readouts %0d busy %b",
                 $time, rst_n, accept, cfg_req, cfg_ack, copies, dut.eval_state, descriptors.size(), plans.size(), plan_valid, plan_ready, readouts.size(), comb_busy);
      end
    end
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule

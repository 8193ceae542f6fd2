// Unit testbench of the address generator and combiner against a reference model.
`timescale 1ps / 1ps

module pbd_combiner_tb;

  parameter int LANES = 16;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic         plan_valid = 1'b0;
  logic         plan_ready;
  logic [15:0]  plan_e = '0;
  logic [11:0]  plan_k0 = '0;
  logic [12:0]  plan_lcb = '0;
  logic [7:0]   plan_weight = '0;
  logic [2:0]   plan_count = '0;
  logic [7:0]   plan_slots = '0;
  logic         plan_start;
  logic         len_error;
  logic         llr_valid = 1'b0;
  logic         llr_sop = 1'b0;
  logic         llr_eop = 1'b0;
  logic [127:0] llr_data = '0;
  logic         llr_ready;
  logic         op_valid;
  logic         op_ready;
  logic [7:0]   op_word;
  logic [127:0] op_llr;
  logic [15:0]  op_mask;
  logic         op_last;
  logic [7:0]   op_weight;
  logic [2:0]   op_count;
  logic [7:0]   op_slots;
  logic [3:0]   comb_busy;
  logic [3:0]   comb_last;
  logic [3:0]   map_clear = '0;
  logic         ro_rd_req = 1'b0;
  logic [1:0]   ro_rd_slot = '0;
  logic [7:0]   ro_rd_word = '0;
  logic         ro_rd_grant;
  logic         ro_data_valid;
  logic [127:0] ro_data;

  pbd_addr_gen u_agen (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_open    (!rst_n),
    .scan_en      (1'b0),
    .plan_valid   (plan_valid),
    .plan_ready   (plan_ready),
    .plan_carrier (2'd0),
    .plan_e       (plan_e),
    .plan_k0      (plan_k0),
    .plan_lcb     (plan_lcb),
    .plan_weight  (plan_weight),
    .plan_count   (plan_count),
    .plan_slots   (plan_slots),
    .plan_start   (plan_start),
    .len_error    (len_error),
    .llr_valid    (llr_valid),
    .llr_sop      (llr_sop),
    .llr_eop      (llr_eop),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_word      (op_word),
    .op_llr       (op_llr),
    .op_mask      (op_mask),
    .op_last      (op_last),
    .op_weight    (op_weight),
    .op_count     (op_count),
    .op_slots     (op_slots)
  );

  pbd_combiner #(
    .LANES (LANES)
  ) u_comb (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_open     (!rst_n),
    .scan_en       (1'b0),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_word       (op_word),
    .op_llr        (op_llr),
    .op_mask       (op_mask),
    .op_last       (op_last),
    .op_weight     (op_weight),
    .op_count      (op_count),
    .op_slots      (op_slots),
    .plan_start    (plan_start),
    .plan_slots    (plan_slots),
    .plan_count    (plan_count),
    .comb_busy     (comb_busy),
    .comb_last     (comb_last),
    .map_clear     (map_clear),
    .ro_rd_req     (ro_rd_req),
    .ro_rd_slot    (ro_rd_slot),
    .ro_rd_word    (ro_rd_word),
    .ro_rd_grant   (ro_rd_grant),
    .ro_data_valid (ro_data_valid),
    .ro_data       (ro_data)
  );

  // REFERENCE MODEL
  int model [4][4096];
  int slot_lcb [4];
  int errors = 0;

  function automatic int rne_scale(int llr, int weight);
    int product;
    int quotient;
    int remainder;
    product = llr * weight;
    quotient = product >>> 7;
    remainder = product - quotient * 128;
    if (remainder > 64 || (remainder == 64 && (quotient & 1) != 0)) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic int saturate(int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -127) begin
      return -127;
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // OCCASIONS
  typedef struct {
    int count;
    int slots [4];
    int weight;
    int e;
    int k0;
    int lcb;
    int beats;
    bit after_plan;      // burst starts only once its plan is taken
    bit stall;           // random gaps in llr_valid
    bit stray;           // a beat outside any burst goes ahead of the burst
    bit measure;         // burst counts towards the throughput figure
  } occasion_t;

  occasion_t occasions [$];
  int        plans_taken = 0;
  int        expected_length_errors = 0;
  int        length_errors = 0;
  int        beat_llr [int][];

  // Shortest and longest bursts accepted, as beats for each occasion.
  function automatic int beats_for(int e);
    return (e + 15) / 16;
  endfunction

  task automatic add_occasion(int count, int s0, int s1, int s2, int s3, int e, int k0, int lcb,
                              int beats, bit after_plan, bit stall, bit stray, bit measure);
    occasion_t occasion;
    occasion.count = count;
    occasion.slots[0] = s0;
    occasion.slots[1] = s1;
    occasion.slots[2] = s2;
    occasion.slots[3] = s3;
    occasion.weight = $urandom_range(0, 255);
    occasion.e = e;
    occasion.k0 = k0;
    occasion.lcb = lcb;
    occasion.beats = beats;
    occasion.after_plan = after_plan;
    occasion.stall = stall;
    occasion.stray = stray;
    occasion.measure = measure;
    occasions.push_back(occasion);
  endtask

  // SLOT TRACKING
  bit in_flight [4];
  bit seen_busy [4];
  int take_cycle [4];
  int last_cycle [4];
  int last_pulses [4];
  int readout_queue [$];

  task automatic apply_model(occasion_t occasion, int index);
    int combined;
    combined = occasion.e;
    if (16 * occasion.beats < combined) begin
      combined = 16 * occasion.beats;
    end
    for (int j = 0; j < occasion.count; j++) begin
      int s;
      s = occasion.slots[j];
      slot_lcb[s] = occasion.lcb;
      for (int n = 0; n < combined; n++) begin
        int position;
        position = (occasion.k0 + n) % occasion.lcb;
        model[s][position] = saturate(model[s][position] + rne_scale(beat_llr[index][n], occasion.weight));
      end
    end
  endtask

  // PLAN DRIVER
  task automatic run_plans(int first, int last);
    for (int k = first; k <= last; k++) begin
      occasion_t occasion;
      bit        wait_slots;
      occasion = occasions[k];
      do begin
        wait_slots = 1'b0;
        for (int j = 0; j < occasion.count; j++) begin
          if (in_flight[occasion.slots[j]]) begin
            wait_slots = 1'b1;
          end
        end
        if (wait_slots) begin
          @(negedge clk);
        end
      end while (wait_slots);
      plan_valid = 1'b1;
      plan_e = 16'(occasion.e);
      plan_k0 = 12'(occasion.k0);
      plan_lcb = 13'(occasion.lcb);
      plan_weight = 8'(occasion.weight);
      plan_count = 3'(occasion.count);
      plan_slots = 8'({2'(occasion.slots[3]), 2'(occasion.slots[2]), 2'(occasion.slots[1]), 2'(occasion.slots[0])});
      #1;
      while (!plan_ready) begin
        @(negedge clk);
        #1;
      end
      if (!plan_start) begin
        fail("plan taken without plan_start");
      end
      for (int j = 0; j < occasion.count; j++) begin
        int s;
        s = occasion.slots[j];
        in_flight[s] = 1'b1;
        seen_busy[s] = 1'b0;
        take_cycle[s] = cycle;
        last_pulses[s] = 0;
      end
      apply_model(occasion, k);
      plans_taken = k + 1;
      @(negedge clk);
      plan_valid = 1'b0;
      plan_count = 3'($urandom_range(0, 4));
      plan_slots = 8'($urandom);
    end
  endtask

  // LLR DRIVER
  int burst_first [int];
  int burst_last [int];

  task automatic send_beat(int index, int b, bit sop, bit eop, bit stall);
    while (stall && $urandom_range(0, 3) == 0) begin
      llr_valid = 1'b0;
      @(negedge clk);
    end
    llr_valid = 1'b1;
    llr_sop = sop;
    llr_eop = eop;
    for (int i = 0; i < 16; i++) begin
      int n;
      n = 16 * b + i;
      if (index >= 0 && n < beat_llr[index].size()) begin
        llr_data[8*i +: 8] = 8'(beat_llr[index][n]);
      end else begin
        llr_data[8*i +: 8] = 8'($urandom);
      end
    end
    #1;
    while (!llr_ready) begin
      @(negedge clk);
      #1;
    end
    if (index >= 0) begin
      if (b == 0) begin
        burst_first[index] = cycle;
      end
      burst_last[index] = cycle;
    end
    @(negedge clk);
    llr_valid = 1'b0;
  endtask

  task automatic run_bursts(int first, int last);
    for (int k = first; k <= last; k++) begin
      occasion_t occasion;
      occasion = occasions[k];
      if (occasion.after_plan) begin
        while (plans_taken <= k) begin
          @(negedge clk);
        end
      end
      if (occasion.stray) begin
        send_beat(-1, 0, 1'b0, $urandom_range(0, 1) == 1, 1'b0);
      end
      for (int b = 0; b < occasion.beats; b++) begin
        send_beat(k, b, b == 0, b == occasion.beats - 1, occasion.stall);
      end
      if (occasion.e != 0 && occasion.beats != beats_for(occasion.e)) begin
        expected_length_errors++;
      end
    end
  endtask

  // SLOT STATE MONITOR
  always @(negedge clk) begin
    if (rst_n) begin
      if (len_error) begin
        length_errors++;
      end
      for (int s = 0; s < 4; s++) begin
        if (comb_last[s]) begin
          last_pulses[s]++;
          last_cycle[s] = cycle;
          if (!in_flight[s]) begin
            fail($sformatf("comb_last for slot %0d with no plan", s));
          end
        end
        if (in_flight[s] && !seen_busy[s] && cycle == take_cycle[s] + 1 && !comb_busy[s]) begin
          fail($sformatf("comb_busy[%0d] not high the cycle after the plan was taken", s));
        end
        if (in_flight[s] && comb_busy[s]) begin
          seen_busy[s] = 1'b1;
        end
        if (in_flight[s] && seen_busy[s] && !comb_busy[s]) begin
          if (last_pulses[s] != 1) begin
            fail($sformatf("slot %0d: %0d comb_last pulses", s, last_pulses[s]));
          end else if (cycle - last_cycle[s] != 6) begin
            fail($sformatf("slot %0d: busy fell %0d cycles after comb_last", s, cycle - last_cycle[s]));
          end
          seen_busy[s] = 1'b0;
          readout_queue.push_back(s);
        end
      end
    end
  end

  // READ-OUT
  typedef struct {
    int slot;
    int word;
    int grant;
  } read_t;

  read_t reads_pending [$];
  int    words_checked = 0;
  bit    reading = 1'b0;

  task automatic read_slot(int s, bit release_slot);
    int words;
    reading = 1'b1;
    words = (slot_lcb[s] + 15) / 16;
    for (int w = 0; w < words; w++) begin
      read_t entry;
      ro_rd_req = 1'b1;
      ro_rd_slot = 2'(s);
      ro_rd_word = 8'(w);
      #1;
      while (!ro_rd_grant) begin
        @(negedge clk);
        #1;
      end
      entry.slot = s;
      entry.word = w;
      entry.grant = cycle;
      reads_pending.push_back(entry);
      @(negedge clk);
      ro_rd_req = 1'b0;
      if ($urandom_range(0, 7) == 0) begin
        @(negedge clk);
      end
    end
    ro_rd_req = 1'b0;
    while (reads_pending.size() != 0) begin
      @(negedge clk);
    end
    if (release_slot) begin
      in_flight[s] = 1'b0;
    end
    reading = 1'b0;
  endtask

  always @(negedge clk) begin
    if (rst_n && ro_data_valid) begin
      if (reads_pending.size() == 0) begin
        fail("read-out data with no read granted");
      end else begin
        read_t entry;
        entry = reads_pending.pop_front();
        if (cycle != entry.grant + 3) begin
          fail($sformatf("read-out data %0d cycles after the grant", cycle - entry.grant));
        end
        for (int i = 0; i < 16; i++) begin
          int position;
          int expected;
          int actual;
          position = 16 * entry.word + i;
          expected = model[entry.slot][position];
          actual = int'($signed(ro_data[8*i +: 8]));
          if (actual != expected) begin
            fail($sformatf("slot %0d word %0d lane %0d: read %0d, expected %0d", entry.slot, entry.word, i, actual, expected));
          end
        end
        words_checked++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (readout_queue.size() != 0 && !reading) begin
        read_slot(readout_queue.pop_front(), 1'b1);
      end
    end
  end

  bit debug = 1'b0;
  initial debug = $test$plusargs("debug");
  always @(negedge clk) begin
    if (debug && cycle < 400) begin
      $display("%0d rst %b pv %b pr %b lv %b lr %b sop %b eop %b | st %0d fill %0d ib %b | ov %b ord %b w %0d m %h last %b cnt %0d | busy %b last %b",
        cycle, rst_n, plan_valid, plan_ready, llr_valid, llr_ready, llr_sop, llr_eop, u_agen.state, u_agen.fill, u_agen.in_burst,
        op_valid, op_ready, op_word, op_mask, op_last, op_count, comb_busy, comb_last);
    end
  end

  // EVENT COUNTS
  int forwarded [1:4];
  int read_stalls = 0;
  int readout_waits = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_comb.stage_valid[2]) begin
        for (int k = 2; k <= 4; k++) begin
          if (u_comb.lane_match_far[0][k]) begin
            forwarded[k]++;
          end
        end
      end
      if (u_comb.stage_valid[3] && u_comb.lane_match_prev[0]) begin
        forwarded[1]++;
      end
      if (op_valid && !u_comb.read_grant) begin
        read_stalls++;
      end
      if (ro_rd_req && !ro_rd_grant) begin
        readout_waits++;
      end
    end
  end

  // SCENARIOS
  task automatic clear_slots();
    map_clear = 4'b1111;
    @(negedge clk);
    map_clear = 4'b0000;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4096; p++) begin
        model[s][p] = 0;
      end
    end
  endtask

  task automatic fill_llrs(int first, int last);
    for (int k = first; k <= last; k++) begin
      int total;
      total = occasions[k].beats * 16;
      beat_llr[k] = new[total];
      for (int n = 0; n < total; n++) begin
        case ($urandom_range(0, 9))
          0: beat_llr[k][n] = -128;
          1: beat_llr[k][n] = 127;
          default: beat_llr[k][n] = $urandom_range(0, 255) - 128;
        endcase
      end
    end
  endtask

  task automatic run_scenario(string name);
    int first;
    int last;
    int start_errors;
    first = plans_taken;
    last = occasions.size() - 1;
    start_errors = errors;
    fill_llrs(first, last);
    fork
      run_plans(first, last);
      run_bursts(first, last);
    join
    while (in_flight[0] || in_flight[1] || in_flight[2] || in_flight[3] || readout_queue.size() != 0 || reading) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    $display("scenario %-10s occasions %0d..%0d, %0d failures", name, first, last, errors - start_errors);
  endtask

  // Lcb = 50 Zc - F and k0 = 0, 13 Zc - F, 25 Zc - F or 43 Zc - F.
  function automatic int k0_of(int rv, int zc, int fillers);
    case (rv)
      0: return 0;
      1: return 13 * zc - fillers;
      2: return 25 * zc - fillers;
      default: return 43 * zc - fillers;
    endcase
  endfunction

  task automatic add_rv(int count, int s0, int s1, int s2, int s3, int rv, int zc, int fillers, int e,
                        int extra_beats, bit after_plan, bit stall, bit stray, bit measure);
    add_occasion(count, s0, s1, s2, s3, e, k0_of(rv, zc, fillers), 50 * zc - fillers,
                 beats_for(e) + extra_beats, after_plan, stall, stray, measure);
  endtask

  real llr_total = 0.0;
  real cycle_total = 0.0;

  initial begin
    for (int k = 1; k <= 4; k++) begin
      forwarded[k] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = 1'b0;
      seen_busy[s] = 1'b0;
      slot_lcb[s] = 16;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    clear_slots();

    // one chain, Lcb 3600, every RV, throughput measured
    add_rv(1, 0, 0, 0, 0, 3, 72, 0, 3000, 0, 1, 0, 0, 1);
    add_rv(1, 0, 0, 0, 0, 0, 72, 0, 2400, 0, 1, 0, 0, 1);
    add_rv(1, 0, 0, 0, 0, 2, 72, 0, 4000, 0, 1, 0, 0, 1);
    add_rv(1, 0, 0, 0, 0, 1, 72, 0, 3333, 0, 1, 0, 0, 1);
    add_rv(1, 0, 0, 0, 0, 3, 72, 0, 3999, 0, 1, 0, 0, 1);
    run_scenario("one-chain");
    for (int k = 0; k < occasions.size(); k++) begin
      if (occasions[k].measure) begin
        llr_total += real'(occasions[k].e);
        cycle_total += real'(burst_last[k] - burst_first[k] + 1);
      end
    end
    $display("FIGURE llr_per_lane_cycle %0.4f", llr_total / (real'(LANES) * cycle_total));
    if (llr_total / (real'(LANES) * cycle_total) < 0.98) begin
      fail("throughput below 0.98 LLR per lane per cycle");
    end

    // several chains, bank pairs alternating, then two chains in one pair
    clear_slots();
    add_rv(2, 0, 2, 0, 0, 1, 24, 200, 1600, 0, 1, 0, 0, 0);
    add_rv(3, 0, 2, 1, 0, 1, 24, 200, 1600, 0, 1, 0, 0, 0);
    add_rv(4, 0, 2, 1, 3, 1, 24, 200, 1600, 0, 1, 0, 0, 0);
    add_rv(2, 0, 1, 0, 0, 1, 24, 200, 1600, 0, 1, 0, 0, 0);
    run_scenario("pace");
    for (int k = occasions.size() - 4; k < occasions.size(); k++) begin
      $display("  %0d slots: %0.2f cycles per beat", occasions[k].count,
               real'(burst_last[k] - burst_first[k] + 1) / real'(occasions[k].beats));
    end

    clear_slots();
    add_rv(2, 0, 2, 0, 0, 1, 24, 200, 1500, 0, 1, 0, 0, 0);
    add_rv(3, 0, 2, 1, 0, 2, 24, 200, 1700, 0, 0, 0, 0, 0);
    add_rv(4, 0, 2, 1, 3, 3, 24, 200, 2100, 0, 0, 1, 0, 0);
    add_rv(4, 1, 3, 0, 2, 0, 24, 200, 900, 0, 0, 0, 1, 0);
    add_rv(2, 1, 0, 0, 0, 1, 24, 200, 700, 0, 0, 0, 0, 0);
    run_scenario("chains");

    // small buffers whose wraps meet words in flight
    clear_slots();
    add_rv(1, 0, 0, 0, 0, 0, 1, 0, 1500, 0, 1, 0, 0, 0);
    add_rv(1, 3, 0, 0, 0, 2, 2, 36, 2000, 0, 1, 0, 0, 0);
    add_rv(1, 1, 0, 0, 0, 1, 1, 8, 999, 0, 0, 1, 0, 0);
    add_rv(1, 2, 0, 0, 0, 3, 1, 0, 1234, 0, 0, 0, 0, 0);
    add_rv(2, 0, 2, 0, 0, 3, 2, 36, 1111, 0, 0, 0, 0, 0);
    add_rv(1, 3, 0, 0, 0, 1, 2, 20, 777, 0, 0, 1, 1, 0);
    add_rv(1, 0, 0, 0, 0, 2, 1, 4, 65, 0, 0, 0, 0, 0);
    run_scenario("small-lcb");

    // fillers, lengths and stalls
    clear_slots();
    add_rv(1, 2, 0, 0, 0, 1, 40, 150, 2500, 0, 0, 1, 0, 0);
    add_rv(2, 0, 3, 0, 0, 2, 40, 150, 1800, 3, 0, 0, 1, 0);
    add_rv(1, 1, 0, 0, 0, 3, 40, 150, 1900, -7, 0, 1, 0, 0);
    add_rv(1, 2, 0, 0, 0, 0, 40, 150, 37, 0, 0, 1, 1, 0);
    add_rv(1, 3, 0, 0, 0, 1, 7, 30, 1000, -62, 0, 0, 0, 0);
    add_rv(0, 0, 0, 0, 0, 1, 7, 30, 1000, 0, 0, 1, 0, 0);
    add_rv(0, 0, 0, 0, 0, 2, 7, 30, 500, 2, 0, 0, 1, 0);
    add_rv(0, 0, 0, 0, 0, 3, 7, 30, 800, -3, 0, 0, 0, 0);
    add_rv(1, 0, 0, 0, 0, 3, 81, 0, 1, 1, 0, 0, 0, 0);
    add_rv(1, 1, 0, 0, 0, 2, 80, 0, 65535, 0, 0, 0, 0, 0);
    add_rv(1, 2, 0, 0, 0, 1, 3, 0, 16, 0, 0, 0, 1, 0);
    run_scenario("lengths");

    // read-outs contending in the same and the other bank pair
    clear_slots();
    add_rv(1, 0, 0, 0, 0, 1, 30, 0, 1600, 0, 1, 0, 0, 0);
    add_rv(1, 1, 0, 0, 0, 2, 30, 0, 1600, 0, 0, 0, 0, 0);
    add_rv(1, 2, 0, 0, 0, 3, 30, 0, 1600, 0, 0, 1, 0, 0);
    add_rv(1, 0, 0, 0, 0, 0, 30, 0, 1600, 0, 0, 0, 0, 0);
    add_rv(2, 1, 3, 0, 0, 1, 30, 0, 1600, 0, 0, 0, 0, 0);
    add_rv(1, 2, 0, 0, 0, 2, 30, 0, 1600, 0, 0, 1, 0, 0);
    add_rv(1, 0, 0, 0, 0, 3, 3, 10, 800, 0, 0, 0, 0, 0);
    run_scenario("read-out");

    if (length_errors != expected_length_errors) begin
      fail($sformatf("%0d length errors, expected %0d", length_errors, expected_length_errors));
    end
    $display("length errors %0d", length_errors);

    // compute reset in mid-burst, then a plan and a beat offered in the first cycle after it
    clear_slots();
    add_rv(2, 0, 3, 0, 0, 2, 72, 0, 4000, 0, 1, 0, 0, 0);
    fill_llrs(occasions.size() - 1, occasions.size() - 1);
    fork
      begin
        fork
          run_plans(occasions.size() - 1, occasions.size() - 1);
          run_bursts(occasions.size() - 1, occasions.size() - 1);
        join
      end
      begin
        repeat (120) @(negedge clk);
        #1;
        while (!llr_ready) begin
          @(negedge clk);
          #1;
        end
      end
    join_any
    disable fork;
    rst_n = 1'b0;
    plan_valid = 1'b1;
    llr_valid = 1'b1;
    llr_sop = 1'b1;
    #1;
    if (!comb_busy[0] || !comb_busy[3]) begin
      fail("reset was not taken in mid-combine");
    end
    @(posedge clk);
    #1;
    if (llr_ready || plan_ready) begin
      fail("ready high after reset assertion");
    end
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = 1'b0;
      seen_busy[s] = 1'b0;
    end
    repeat (4) begin
      @(negedge clk);
      #1;
      if (llr_ready || plan_ready || plan_start || op_valid || comb_busy != 4'b0 || comb_last != 4'b0 || ro_data_valid || len_error) begin
        fail("port active in reset");
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4096; p++) begin
        model[s][p] = 0;
      end
    end
    length_errors = 0;
    expected_length_errors = 0;
    plan_valid = 1'b0;
    llr_valid = 1'b0;
    plans_taken = occasions.size();
    rst_n = 1'b1;
    add_rv(1, 0, 0, 0, 0, 3, 30, 12, 1300, 0, 0, 0, 0, 0);
    add_rv(1, 3, 0, 0, 0, 1, 30, 12, 1000, 0, 0, 1, 0, 0);
    fork
      run_scenario("reset");
      begin
        @(negedge clk);
        #1;
        if (llr_ready) begin
          fail("llr_ready high one edge after reset");
        end
        @(negedge clk);
        #1;
        if (!llr_ready) begin
          fail("llr_ready low two edges after reset");
        end
        if (burst_first.exists(occasions.size() - 2)) begin
          fail("beat accepted before llr_ready rose");
        end
      end
    join

    if (length_errors != expected_length_errors) begin
      fail($sformatf("%0d length errors, expected %0d", length_errors, expected_length_errors));
    end
    $display("words checked %0d", words_checked);
    $display("forwarded from T-1 %0d, T-2 %0d, T-3 %0d, T-4 %0d", forwarded[1], forwarded[2], forwarded[3], forwarded[4]);
    $display("read stalls %0d, read-out waits %0d", read_stalls, readout_waits);
    // Only the wraps of one chain of three or four words meet a word in flight,
    // three or four cycles after its read, and never with 8 lanes.
    if (LANES == 16 && (forwarded[3] == 0 || forwarded[4] == 0)) begin
      fail("no wrap met a word in flight");
    end
    if (forwarded[1] != 0 || forwarded[2] != 0 || (LANES == 8 && forwarded[3] + forwarded[4] != 0)) begin
      fail("forwarding at a distance that the address generator never gives");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

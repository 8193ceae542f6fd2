// Unit testbench of the combiner driven with random word operations.
`timescale 1ps / 1ps

module pbd_combiner_ops_tb;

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
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [7:0]   op_word = '0;
  logic [127:0] op_llr = '0;
  logic [15:0]  op_mask = '0;
  logic         op_last = 1'b0;
  logic [7:0]   op_weight = '0;
  logic [2:0]   op_count = '0;
  logic [7:0]   op_slots = '0;
  logic         plan_start = 1'b0;
  logic [7:0]   plan_slots = '0;
  logic [2:0]   plan_count = '0;
  logic [3:0]   comb_busy;
  logic [3:0]   comb_last;
  logic [3:0]   map_clear = '0;
  logic         ro_rd_req = 1'b0;
  logic [1:0]   ro_rd_slot = '0;
  logic [7:0]   ro_rd_word = '0;
  logic         ro_rd_grant;
  logic         ro_data_valid;
  logic [127:0] ro_data;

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
  int model [4][256][16];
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

  // SLOT OWNERSHIP
  // A slot is either combined into or read, never both at once.
  bit combining [4];
  bit reading [4];
  int last_cycle [4];
  int last_pulses [4];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (comb_last[s]) begin
          last_pulses[s]++;
          last_cycle[s] = cycle;
        end
        if (combining[s] && !comb_busy[s] && last_pulses[s] == 1) begin
          if (cycle - last_cycle[s] != 6) begin
            fail($sformatf("slot %0d: busy fell %0d cycles after comb_last", s, cycle - last_cycle[s]));
          end
          combining[s] = 1'b0;
        end
        if (last_pulses[s] > 1) begin
          fail($sformatf("slot %0d: second comb_last", s));
        end
      end
    end
  end

  // OCCASIONS OF RANDOM OPERATIONS
  int words_used = 6;

  task automatic run_occasion(int operations, int gap_chance);
    int count;
    int order [4];
    int weight;
    bit taken [4];
    bit wait_slots;

    count = $urandom_range(1, 4);
    for (int s = 0; s < 4; s++) begin
      taken[s] = 1'b0;
    end
    for (int j = 0; j < count; j++) begin
      do begin
        order[j] = $urandom_range(0, 3);
      end while (taken[order[j]]);
      taken[order[j]] = 1'b1;
    end
    for (int j = count; j < 4; j++) begin
      order[j] = $urandom_range(0, 3);
    end
    weight = $urandom_range(0, 255);

    do begin
      wait_slots = 1'b0;
      for (int j = 0; j < count; j++) begin
        if (combining[order[j]] || reading[order[j]]) begin
          wait_slots = 1'b1;
        end
      end
      if (wait_slots) begin
        @(negedge clk);
      end
    end while (wait_slots);

    plan_start = 1'b1;
    plan_count = 3'(count);
    plan_slots = 8'({2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])});
    for (int j = 0; j < count; j++) begin
      combining[order[j]] = 1'b1;
      last_pulses[order[j]] = 0;
    end
    @(negedge clk);
    plan_start = 1'b0;

    for (int n = 0; n < operations; n++) begin
      int word;
      while ($urandom_range(0, 99) < gap_chance) begin
        op_valid = 1'b0;
        @(negedge clk);
      end
      word = $urandom_range(0, words_used - 1);
      op_valid = 1'b1;
      op_word = 8'(word);
      op_mask = 16'($urandom);
      if ($urandom_range(0, 3) == 0) begin
        op_mask = 16'hffff;
      end
      for (int i = 0; i < 16; i++) begin
        op_llr[8*i +: 8] = 8'($urandom);
      end
      op_last = n == operations - 1;
      op_weight = 8'(weight);
      op_count = 3'(count);
      op_slots = 8'({2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])});
      #1;
      while (!op_ready) begin
        @(negedge clk);
        #1;
      end
      for (int j = 0; j < count; j++) begin
        for (int i = 0; i < 16; i++) begin
          if (op_mask[i]) begin
            model[order[j]][word][i] = saturate(model[order[j]][word][i] + rne_scale(int'($signed(op_llr[8*i +: 8])), weight));
          end
        end
      end
      @(negedge clk);
      op_valid = 1'b0;
    end
  endtask

  // READ-OUT
  typedef struct {
    int slot;
    int word;
    int grant;
  } read_t;

  read_t reads_pending [$];
  int    words_checked = 0;
  bit    reader_busy = 1'b0;

  task automatic read_words(int s, int first, int last);
    reader_busy = 1'b1;
    for (int w = first; w <= last; w++) begin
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
    end
    while (reads_pending.size() != 0) begin
      @(negedge clk);
    end
    reader_busy = 1'b0;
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
          int actual;
          actual = int'($signed(ro_data[8*i +: 8]));
          if (actual != model[entry.slot][entry.word][i]) begin
            fail($sformatf("slot %0d word %0d lane %0d: read %0d, expected %0d", entry.slot, entry.word, i, actual, model[entry.slot][entry.word][i]));
          end
        end
        words_checked++;
      end
    end
  end

  // Reads idle slots while other slots are being combined.
  bit background = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (background) begin
        int s;
        s = $urandom_range(0, 3);
        if (!combining[s] && !reading[s]) begin
          reading[s] = 1'b1;
          read_words(s, 0, words_used - 1);
          reading[s] = 1'b0;
        end
      end
    end
  end

  // EVENT COUNTS
  int forwarded [1:4];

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
    end
  end

  // SCENARIOS
  task automatic settle();
    while (combining[0] || combining[1] || combining[2] || combining[3] || reader_busy) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic check_all();
    for (int s = 0; s < 4; s++) begin
      reading[s] = 1'b1;
      read_words(s, 0, words_used - 1);
      reading[s] = 1'b0;
    end
  endtask

  initial begin
    for (int k = 1; k <= 4; k++) begin
      forwarded[k] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      combining[s] = 1'b0;
      reading[s] = 1'b0;
      last_pulses[s] = 0;
      for (int w = 0; w < 256; w++) begin
        for (int i = 0; i < 16; i++) begin
          model[s][w][i] = 0;
        end
      end
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // back-to-back operations on a few words
    for (int n = 0; n < 40; n++) begin
      run_occasion($urandom_range(1, 60), 0);
    end
    settle();
    check_all();
    $display("dense      words checked %0d, failures %0d", words_checked, errors);

    // gaps in the operations and read-outs of idle slots
    background = 1'b1;
    for (int n = 0; n < 60; n++) begin
      run_occasion($urandom_range(1, 40), 30);
    end
    background = 1'b0;
    settle();
    check_all();
    $display("gaps       words checked %0d, failures %0d", words_checked, errors);

    // map clear: every slot reads as zero again
    map_clear = 4'b0101;
    @(negedge clk);
    map_clear = 4'b0000;
    for (int w = 0; w < 256; w++) begin
      for (int i = 0; i < 16; i++) begin
        model[0][w][i] = 0;
        model[2][w][i] = 0;
      end
    end
    words_used = 12;
    background = 1'b1;
    for (int n = 0; n < 40; n++) begin
      run_occasion($urandom_range(1, 30), 10);
    end
    background = 1'b0;
    settle();
    check_all();
    $display("cleared    words checked %0d, failures %0d", words_checked, errors);

    $display("forwarded from T-1 %0d, T-2 %0d, T-3 %0d, T-4 %0d", forwarded[1], forwarded[2], forwarded[3], forwarded[4]);
    // With 8 lanes the read at T-1 is always the other half of the word, so it never matches.
    if ((LANES == 16 && forwarded[1] == 0) || forwarded[2] == 0 || forwarded[3] == 0 || forwarded[4] == 0) begin
      fail("a forwarding distance was never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

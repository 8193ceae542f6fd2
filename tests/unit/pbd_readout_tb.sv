// Random-stall bench for the read-out unit against a model of the slot memory's read port.
`timescale 1ns/1ps
module pbd_readout_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4445 clk = ~clk;

  int errors = 0;

  logic         ro_start_valid = 1'b0;
  logic         ro_start_ready;
  logic [1:0]   ro_start_slot = 2'd0;
  logic [1:0]   ro_start_carrier = 2'd0;
  logic [8:0]   ro_start_words = 9'd0;
  logic [3:0]   ro_start_tail = 4'd0;
  logic         ro_busy;
  logic         ro_done;
  logic         ro_rd_req;
  logic [1:0]   ro_rd_slot;
  logic [7:0]   ro_rd_word;
  logic         ro_rd_grant = 1'b0;
  logic         ro_data_valid = 1'b0;
  logic [127:0] ro_data = '0;
  logic         dec_valid;
  logic         dec_sop;
  logic         dec_eop;
  logic [1:0]   dec_slot;
  logic [1:0]   dec_carrier;
  logic [127:0] dec_data;
  logic         dec_ready = 1'b0;

  pbd_readout dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_open        (~rst_n),
    .scan_en          (1'b0),
    .ro_start_valid   (ro_start_valid),
    .ro_start_ready   (ro_start_ready),
    .ro_start_slot    (ro_start_slot),
    .ro_start_carrier (ro_start_carrier),
    .ro_start_words   (ro_start_words),
    .ro_start_tail    (ro_start_tail),
    .ro_busy          (ro_busy),
    .ro_done          (ro_done),
    .ro_rd_req        (ro_rd_req),
    .ro_rd_slot       (ro_rd_slot),
    .ro_rd_word       (ro_rd_word),
    .ro_rd_grant      (ro_rd_grant),
    .ro_data_valid    (ro_data_valid),
    .ro_data          (ro_data),
    .dec_valid        (dec_valid),
    .dec_sop          (dec_sop),
    .dec_eop          (dec_eop),
    .dec_slot         (dec_slot),
    .dec_carrier      (dec_carrier),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  function automatic logic [127:0] word_value(input int slot, input int word);
    logic [127:0] value;
    for (int i = 0; i < 16; i++)
      value[8*i +: 8] = 8'(slot * 61 + word * 7 + i * 13 + 1);
    return value;
  endfunction

  // SLOT MEMORY MODEL
  // Reads are granted at random and return three cycles after the grant, and
  // the model never holds a word back.
  int           grant_percent = 100;
  int           ready_percent = 100;
  logic [3:0]   return_valid = 4'b0000;
  logic [127:0] return_data [4];
  int           granted = 0;

  always @(negedge clk) begin
    ro_data_valid = return_valid[3];
    ro_data = return_data[3];
    for (int i = 3; i > 0; i--) begin
      return_valid[i] = return_valid[i-1];
      return_data[i] = return_data[i-1];
    end
    return_valid[0] = 1'b0;
    ro_rd_grant = rst_n && ro_rd_req && ($urandom_range(99) < grant_percent);
    if (ro_rd_grant) begin
      return_valid[1] = 1'b1;
      return_data[1] = word_value(ro_rd_slot, ro_rd_word);
      granted++;
    end
    dec_ready = $urandom_range(99) < ready_percent;
  end

  // DECODER MONITOR
  int expect_slot;
  int expect_carrier;
  int expect_words;
  int expect_tail;
  int next_word = 0;
  int streams = 0;
  bit done_due = 1'b0;

  always @(negedge clk) begin
    if (done_due)
      check(ro_done, "ro_done missing after the last word moved");
    else if (rst_n)
      check(!ro_done, "ro_done without a last word");
    done_due = 1'b0;
    if (rst_n && dec_valid && dec_ready) begin
      logic [127:0] want;
      want = word_value(expect_slot, next_word);
      if (next_word == expect_words - 1 && expect_tail != 0) begin
        for (int i = expect_tail; i < 16; i++)
          want[8*i +: 8] = 8'd0;
      end
      check(dec_data == want, $sformatf("word %0d of slot %0d wrong", next_word, expect_slot));
      check(dec_sop == (next_word == 0), "sop wrong");
      check(dec_eop == (next_word == expect_words - 1), "eop wrong");
      check(dec_slot == 2'(expect_slot) && dec_carrier == 2'(expect_carrier), "slot or carrier wrong");
      if (next_word == expect_words - 1) begin
        next_word = 0;
        streams++;
        done_due = 1'b1;
      end else begin
        next_word++;
      end
    end
  end

  task automatic stream(input int slot, input int carrier, input int words, input int tail);
    int target;
    target = streams + 1;
    @(negedge clk);
    while (!ro_start_ready)
      @(negedge clk);
    expect_slot = slot;
    expect_carrier = carrier;
    expect_words = words;
    expect_tail = tail;
    ro_start_valid = 1'b1;
    ro_start_slot = 2'(slot);
    ro_start_carrier = 2'(carrier);
    ro_start_words = 9'(words);
    ro_start_tail = 4'(tail);
    @(negedge clk);
    ro_start_valid = 1'b0;
    check(ro_busy, "ro_busy not raised by the start");
    while (streams < target)
      @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    check(!ro_busy && !dec_valid, "read-out not idle after its last word");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    // The first word is offered without waiting for dec_ready.
    ready_percent = 0;
    fork
      stream(0, 1, 3, 10);
    join_none
    repeat (20) @(negedge clk);
    check(dec_valid && dec_sop, "first word not offered while dec_ready is low");
    ready_percent = 100;
    wait fork;
    stream(2, 3, 30, 0);
    grant_percent = 40;
    stream(1, 2, 254, 2);
    ready_percent = 30;
    stream(3, 0, 64, 15);
    grant_percent = 90;
    ready_percent = 60;
    for (int i = 0; i < 6; i++)
      stream(i % 4, (i + 1) % 4, 3 + 17 * i, i);
    // Full rate with no stalls takes one word a cycle.
    grant_percent = 100;
    ready_percent = 100;
    begin
      realtime start_time;
      int cycles;
      start_time = $realtime;
      stream(1, 1, 200, 0);
      cycles = int'(($realtime - start_time) / 0.889);
      check(cycles < 215, $sformatf("200 words took %0d cycles", cycles));
    end
    // A compute reset ends the stream where it stands.
    ready_percent = 50;
    fork
      stream(2, 2, 100, 0);
    join_none
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    disable fork;
    repeat (3) @(negedge clk);
    check(!dec_valid && !ro_busy && !ro_rd_req, "stream not ended by the reset");
    rst_n = 1'b1;
    return_valid = 4'b0000;
    next_word = 0;
    repeat (3) @(negedge clk);
    stream(3, 1, 10, 7);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule

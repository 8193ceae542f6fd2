// Unit testbench for the DMRS energy detector against its own model.
`timescale 1ns/1ps

module pbd_dmrs_det_tb;

  localparam int SEQUENCE_LENGTH = 1600 + 12 * 511 + 12 * 280 + 64;
  localparam int WATCHDOG_CYCLES = 400000;

  typedef struct {
    bit           sop;
    bit           eop;
    logic [127:0] data;
    int           burst;
    bit           first_data;
    bit [1:0]     carrier;
    bit [15:0]    threshold;
  } beat_t;

  typedef struct {
    bit [1:0]  carrier;
    bit [2:0]  position;
    bit [7:0]  weight;
    bit [15:0] e;
    bit        flag;
    bit        bad;
    int        burst;
  } descriptor_t;

  typedef struct {
    bit [30:0] c_init;
    int        first_prb;
    int        prbs;
    int        data_beats;
    bit [1:0]  carrier;
    bit [2:0]  position;
    bit [7:0]  weight;
    bit [15:0] e;
    int        amplitude;   // 0 tiny, 1 mid, 2 full, 3 extreme, 4 aligned, 5 one full, 6 one small
    int        noise_mode;  // 0 at the threshold, 1 just above it, 2 random
    bit [15:0] threshold;
    bit        close;       // last beat carries eop
  } burst_t;

  // DUT

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         dmrs_valid = 1'b0;
  logic         dmrs_sop = 1'b0;
  logic         dmrs_eop = 1'b0;
  logic [127:0] dmrs_data = '0;
  logic         dmrs_ready;
  logic         accept = 1'b1;
  logic [15:0]  thr [4];
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [1:0]   desc_carrier;
  logic [2:0]   desc_position;
  logic [7:0]   desc_weight;
  logic [15:0]  desc_e;
  logic         desc_flag;
  logic         desc_bad;

  always #0.5 clk = !clk;

  pbd_dmrs_det dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_open     (!rst_n),
    .scan_en       (scan_en),
    .dmrs_valid    (dmrs_valid),
    .dmrs_sop      (dmrs_sop),
    .dmrs_eop      (dmrs_eop),
    .dmrs_data     (dmrs_data),
    .dmrs_ready    (dmrs_ready),
    .accept        (accept),
    .thr0          (thr[0]),
    .thr1          (thr[1]),
    .thr2          (thr[2]),
    .thr3          (thr[3]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_carrier  (desc_carrier),
    .desc_position (desc_position),
    .desc_weight   (desc_weight),
    .desc_e        (desc_e),
    .desc_flag     (desc_flag),
    .desc_bad      (desc_bad)
  );

  // MODEL

  bit          x1_sequence [SEQUENCE_LENGTH];
  bit          x2_sequence [SEQUENCE_LENGTH];
  beat_t       beat_queue [$];
  descriptor_t expected [$];
  int          burst_count = 0;
  int          errors = 0;
  int          descriptors_checked = 0;
  int          flags_seen = 0;

  function automatic void make_x1();
    for (int n = 0; n < 31; n++)
      x1_sequence[n] = n == 0;
    for (int n = 0; n + 31 < SEQUENCE_LENGTH; n++)
      x1_sequence[n + 31] = x1_sequence[n + 3] ^ x1_sequence[n];
  endfunction

  function automatic void make_x2(bit [30:0] c_init);
    for (int n = 0; n < 31; n++)
      x2_sequence[n] = c_init[n];
    for (int n = 0; n + 31 < SEQUENCE_LENGTH; n++)
      x2_sequence[n + 31] = x2_sequence[n + 3] ^ x2_sequence[n + 2] ^ x2_sequence[n + 1] ^ x2_sequence[n];
  endfunction

  function automatic bit gold(int n);
    return x1_sequence[n + 1600] ^ x2_sequence[n + 1600];
  endfunction

  function automatic int pick_sample(int amplitude);
    int choice;
    case (amplitude)
      0: return $urandom_range(12) - 6;
      1: return $urandom_range(4095) - 2048;
      3: begin
        choice = $urandom_range(4);
        case (choice)
          0: return -32768;
          1: return 32767;
          2: return -1;
          3: return 1;
          default: return 0;
        endcase
      end
      default: return $urandom_range(65535) - 32768;
    endcase
  endfunction

  // Aligned samples put all their magnitude into Re or Im of y x conj(s).
  function automatic void aligned_sample(int kind, int size, int s_re, int s_im, output int i_value, output int q_value);
    int high;
    int low;
    high = (kind % 2 == 0) ? size - 1 : -size;
    low = (kind % 2 == 0) ? -size : size - 1;
    if (kind < 2) begin
      i_value = s_re > 0 ? high : low;
      q_value = s_im > 0 ? high : low;
    end else begin
      q_value = s_re > 0 ? high : low;
      i_value = s_im > 0 ? low : high;
    end
  endfunction

  function automatic void queue_burst(burst_t settings, int repeats);
    logic [127:0] beats [];
    logic [127:0] header;
    longint       energy;
    longint       product;
    longint       noise;
    bit           bad;
    int           base;
    int           kind [4];
    int           active_prb;
    int           active_antenna;
    int           size;

    make_x2(settings.c_init);
    base = 12 * settings.first_prb;
    beats = new[settings.data_beats];
    energy = 0;
    active_prb = $urandom_range((settings.data_beats + 5) / 6);
    active_antenna = $urandom_range(3);
    size = settings.amplitude == 6 ? $urandom_range(1, 340) : 32768;
    for (int prb = 0; prb * 6 < settings.data_beats; prb++) begin
      longint coherent_re [4];
      longint coherent_im [4];
      for (int antenna = 0; antenna < 4; antenna++) begin
        coherent_re[antenna] = 0;
        coherent_im[antenna] = 0;
        kind[antenna] = $urandom_range(3);
      end
      for (int beat = prb * 6; beat < prb * 6 + 6 && beat < settings.data_beats; beat++) begin
        int s_re;
        int s_im;
        s_re = 1 - 2 * int'(gold(base + 2 * beat));
        s_im = 1 - 2 * int'(gold(base + 2 * beat + 1));
        for (int antenna = 0; antenna < 4; antenna++) begin
          int i_value;
          int q_value;
          if (settings.amplitude >= 4) begin
            aligned_sample(kind[antenna], size, s_re, s_im, i_value, q_value);
            if (settings.amplitude >= 5 && (prb != active_prb || antenna != active_antenna)) begin
              i_value = 0;
              q_value = 0;
            end
          end else begin
            i_value = pick_sample(settings.amplitude);
            q_value = pick_sample(settings.amplitude);
          end
          beats[beat][32 * antenna +: 16] = 16'(i_value);
          beats[beat][32 * antenna + 16 +: 16] = 16'(q_value);
          coherent_re[antenna] += longint'(i_value * s_re + q_value * s_im);
          coherent_im[antenna] += longint'(q_value * s_re - i_value * s_im);
        end
      end
      for (int antenna = 0; antenna < 4; antenna++)
        energy += coherent_re[antenna] * coherent_re[antenna] + coherent_im[antenna] * coherent_im[antenna];
    end

    bad = settings.prbs == 0 || settings.prbs > 272 || settings.e == 0
       || settings.data_beats != 6 * settings.prbs || !settings.close;

    for (int copy = 0; copy < repeats; copy++) begin
      int mode;
      mode = repeats > 1 ? copy : settings.noise_mode;
      noise = longint'($urandom_range(32'hFFFFFF));
      if (mode < 2 && settings.threshold != 0 && settings.prbs != 0) begin
        noise = (256 * energy) / (longint'(settings.threshold) * settings.prbs) + longint'(mode);
        if (noise > 64'hFFFFFF)
          noise = 64'hFFFFFF;
      end
      product = noise * settings.threshold * settings.prbs;

      header = {$urandom, $urandom, $urandom, $urandom};
      header[30:0] = settings.c_init;
      header[33:32] = settings.carrier;
      header[38:36] = settings.position;
      header[48:40] = 9'(settings.first_prb);
      header[60:52] = 9'(settings.prbs);
      header[87:64] = 24'(noise);
      header[95:88] = settings.weight;
      header[111:96] = settings.e;

      beat_queue.push_back('{sop: 1'b1, eop: settings.close && settings.data_beats == 0, data: header,
                             burst: burst_count, first_data: 1'b0, carrier: settings.carrier,
                             threshold: settings.threshold});
      for (int beat = 0; beat < settings.data_beats; beat++)
        beat_queue.push_back('{sop: 1'b0, eop: settings.close && beat == settings.data_beats - 1,
                               data: beats[beat], burst: burst_count, first_data: beat == 0,
                               carrier: settings.carrier, threshold: settings.threshold});
      expected.push_back('{carrier: settings.carrier, position: settings.position, weight: settings.weight,
                           e: settings.e, flag: !bad && 256 * energy >= product, bad: bad,
                           burst: burst_count});
      burst_count++;
    end
  endfunction

  function automatic burst_t random_burst();
    burst_t settings;
    int     first_prbs [8] = '{0, 1, 2, 7, 100, 271, 272, 511};
    settings.c_init = 31'($urandom);
    settings.first_prb = first_prbs[$urandom_range(7)];
    settings.prbs = $urandom_range(1, 5);
    settings.data_beats = 6 * settings.prbs;
    settings.carrier = 2'($urandom);
    settings.position = 3'($urandom);
    settings.weight = 8'($urandom);
    settings.e = 16'($urandom_range(1, 65535));
    settings.amplitude = $urandom_range(6);
    settings.noise_mode = $urandom_range(2);
    settings.threshold = 16'($urandom_range(1, 65535));
    settings.close = 1'b1;
    return settings;
  endfunction

  // Beats with no sop after a closed burst lie outside any burst.
  function automatic void queue_stray(int count);
    for (int beat = 0; beat < count; beat++)
      beat_queue.push_back('{sop: 1'b0, eop: 1'($urandom), data: {$urandom, $urandom, $urandom, $urandom},
                             burst: -1, first_data: 1'b0, carrier: 2'd0, threshold: 16'd0});
  endfunction

  // STIMULUS AND CHECKS

  int  valid_percent = 100;
  int  ready_percent = 100;
  int  cycle = 0;
  int  headers_accepted = 0;
  int  header_cycle = -1;
  int  shortest_advance = 1 << 30;
  int  eop_cycle = 0;
  int  last_latency = -1;
  bit  pending_header = 1'b0;
  bit  [1:0] pending_carrier = 2'd0;
  bit  accept_before = 1'b1;
  bit  reset_before = 1'b0;
  bit  reset_done = 1'b0;
  bit  desc_valid_before = 1'b0;
  int  ready_low_cycles = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin : bench
    bit presenting;
    descriptor_t want;
    cycle++;

    // checks on the outputs before this edge
    if (reset_done && !reset_before) begin
      if ($isunknown(dmrs_ready) || $isunknown(desc_valid))
        fail("control output unknown after reset");
      if (desc_valid && $isunknown({desc_carrier, desc_position, desc_weight, desc_e, desc_flag, desc_bad}))
        fail("descriptor unknown while valid");
    end
    if (reset_done && reset_before && (dmrs_ready !== 1'b0 || desc_valid !== 1'b0))
      fail("ready or descriptor valid during reset");
    if (!accept_before && dmrs_ready)
      fail("dmrs_ready high with accept low");
    ready_low_cycles = dmrs_ready ? 0 : ready_low_cycles + 1;

    // beat handshake
    presenting = dmrs_valid;
    if (dmrs_valid && dmrs_ready) begin
      beat_t taken;
      taken = beat_queue.pop_front();
      presenting = 1'b0;
      if (taken.sop) begin
        headers_accepted = taken.burst + 1;
        if (!taken.eop)
          header_cycle = cycle;
      end else if (header_cycle >= 0) begin
        if (cycle - header_cycle < shortest_advance)
          shortest_advance = cycle - header_cycle;
        header_cycle = -1;
      end
      if (taken.first_data) begin
        pending_header = 1'b0;
        thr[taken.carrier] <= 16'($urandom);
      end
      if (taken.eop)
        eop_cycle = cycle;
    end

    // a reset loses every burst whose header went in
    if (!rst_n) begin
      header_cycle = -1;
      while (expected.size() != 0 && expected[0].burst < headers_accepted)
        void'(expected.pop_front());
    end

    // descriptor handshake
    if (rst_n && desc_valid && !desc_valid_before)
      last_latency = cycle - eop_cycle;
    if (rst_n && desc_valid && desc_ready) begin
      if (expected.size() == 0) begin
        fail("descriptor with none expected");
      end else begin
        want = expected.pop_front();
        descriptors_checked++;
        flags_seen += int'(desc_flag);
        if ({desc_carrier, desc_position, desc_weight, desc_e, desc_flag, desc_bad}
            !== {want.carrier, want.position, want.weight, want.e, want.flag, want.bad})
          fail($sformatf("burst %0d: got c%0d p%0d w%0d e%0d flag %0b bad %0b, want c%0d p%0d w%0d e%0d flag %0b bad %0b",
                         want.burst, desc_carrier, desc_position, desc_weight, desc_e, desc_flag, desc_bad,
                         want.carrier, want.position, want.weight, want.e, want.flag, want.bad));
      end
    end

    // next beat
    if (!presenting && beat_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
      presenting = 1'b1;
      if (beat_queue[0].sop) begin
        thr[beat_queue[0].carrier] <= beat_queue[0].threshold;
        pending_header = 1'b1;
        pending_carrier = beat_queue[0].carrier;
      end
    end
    dmrs_valid <= presenting;
    if (presenting) begin
      dmrs_sop <= beat_queue[0].sop;
      dmrs_eop <= beat_queue[0].eop;
      dmrs_data <= beat_queue[0].data;
    end

    // other carriers' thresholds move at any time
    if ($urandom_range(99) < 5) begin
      int carrier;
      carrier = $urandom_range(3);
      if (!pending_header || carrier != int'(pending_carrier))
        thr[carrier] <= 16'($urandom);
    end

    desc_ready <= $urandom_range(99) < ready_percent;
    accept_before = accept;
    reset_done = reset_done || !rst_n;
    reset_before = !rst_n;
    desc_valid_before = desc_valid;
  end

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d beats and %0d descriptors left",
             cycle, beat_queue.size(), expected.size());
    $fatal(1, "watchdog");
  end

  task automatic wait_idle();
    while (beat_queue.size() != 0 || expected.size() != 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // The sequence drives its inputs on the falling edge, clear of the bench's own edge.
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SEQUENCE

  initial begin : sequence_of_tests
    burst_t settings;
    int     seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int carrier = 0; carrier < 4; carrier++)
      thr[carrier] = 16'd0;
    make_x1();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // latency and shortest advance of one clean burst
    settings = random_burst();
    settings.first_prb = 0;
    settings.prbs = 1;
    settings.data_beats = 6;
    queue_burst(settings, 1);
    wait_idle();
    $display("latency from eop handshake to desc_valid: %0d cycles", last_latency);
    $display("shortest header to first beat: %0d cycles", shortest_advance);
    if (last_latency != 11)
      fail($sformatf("latency %0d, expected 11", last_latency));

    // exact energy
    // With threshold x PRB count at most 256, two bursts one noise step apart
    // pin every bit of the energy.
    for (int pair = 0; pair < 16; pair++) begin
      settings = random_burst();
      settings.prbs = 1 + pair % 2;
      settings.data_beats = 6 * settings.prbs;
      settings.amplitude = pair < 8 ? 0 : 6;
      settings.threshold = pair < 8 ? 16'd1 : 16'(256 / settings.prbs);
      queue_burst(settings, 2);
    end
    wait_idle();

    // one full-scale PRB sum among 64 PRBs, pinned to within 16384
    for (int pair = 0; pair < 6; pair++) begin
      settings = random_burst();
      settings.prbs = 64;
      settings.data_beats = 6 * 64;
      settings.amplitude = 5;
      settings.threshold = 16'hFFFF;
      queue_burst(settings, 2);
    end
    wait_idle();

    // random mix with gaps on both sides
    valid_percent = 70;
    ready_percent = 70;
    for (int burst = 0; burst < 40; burst++) begin
      settings = random_burst();
      queue_burst(settings, burst % 4 == 0 ? 2 : 1);
      if ($urandom_range(3) == 0)
        queue_stray($urandom_range(1, 3));
    end
    wait_idle();

    // full allocation, large energies checked within a window
    valid_percent = 90;
    ready_percent = 100;
    for (int burst = 0; burst < 4; burst++) begin
      settings = random_burst();
      settings.first_prb = burst == 0 ? 0 : 3;
      settings.prbs = 272;
      settings.data_beats = 6 * 272;
      settings.amplitude = burst < 2 ? 5 : (burst == 2 ? 4 : 2);
      settings.threshold = 16'hFFFF;
      queue_burst(settings, burst < 2 ? 2 : 1);
    end
    settings = random_burst();
    settings.first_prb = 511;
    settings.amplitude = 4;
    queue_burst(settings, 2);
    wait_idle();

    // descriptor checks
    valid_percent = 80;
    ready_percent = 80;
    settings = random_burst();
    settings.prbs = 0;
    settings.data_beats = 0;
    queue_burst(settings, 1);
    settings.data_beats = 6;
    queue_burst(settings, 1);
    settings = random_burst();
    settings.prbs = 273;
    settings.data_beats = 6 * 273;
    settings.amplitude = 0;
    queue_burst(settings, 1);
    settings.prbs = 300;
    settings.data_beats = 0;
    queue_burst(settings, 1);
    settings = random_burst();
    settings.e = 16'd0;
    queue_burst(settings, 1);
    for (int offset = -1; offset <= 6; offset += 7) begin
      settings = random_burst();
      settings.data_beats = 6 * settings.prbs + offset;
      queue_burst(settings, 1);
    end
    settings = random_burst();
    settings.data_beats = 6 * settings.prbs + 1;
    queue_burst(settings, 1);
    settings = random_burst();
    settings.prbs = 1;
    settings.data_beats = 0;
    queue_burst(settings, 1);
    settings = random_burst();
    settings.close = 1'b0;
    queue_burst(settings, 1);
    settings = random_burst();
    settings.data_beats = 0;
    settings.close = 1'b0;
    queue_burst(settings, 1);
    queue_burst(random_burst(), 1);
    wait_idle();

    // full descriptor FIFO holds dmrs_ready low
    valid_percent = 100;
    ready_percent = 0;
    for (int burst = 0; burst < 4; burst++) begin
      settings = random_burst();
      settings.first_prb = 0;
      settings.prbs = 1;
      settings.data_beats = 6;
      queue_burst(settings, 1);
    end
    settings.data_beats = 0;
    queue_burst(settings, 2);
    repeat (600) @(posedge clk);
    if (ready_low_cycles < 300 || beat_queue.size() == 0 || !desc_valid)
      fail($sformatf("full FIFO: ready low for %0d cycles, %0d beats waiting", ready_low_cycles, beat_queue.size()));
    ready_percent = 100;
    wait_idle();

    // accept low stops the stream in mid-burst
    settings = random_burst();
    settings.prbs = 3;
    settings.data_beats = 18;
    queue_burst(settings, 1);
    while (beat_queue.size() > 8)
      @(posedge clk);
    @(negedge clk);
    accept = 1'b0;
    repeat (40) @(negedge clk);
    if (beat_queue.size() < 6)
      fail("beats moved while accept was low");
    accept = 1'b1;
    wait_idle();

    // reset in mid-burst, with the rest of the burst and the next burst queued
    valid_percent = 80;
    for (int burst = 0; burst < 2; burst++) begin
      settings = random_burst();
      settings.prbs = 3;
      settings.data_beats = 18;
      queue_burst(settings, 1);
    end
    while (beat_queue.size() > 25)
      @(posedge clk);
    pulse_reset(3);
    wait_idle();

    // reset while the sequence advances, then a burst offered at once
    settings = random_burst();
    settings.first_prb = 511;
    queue_burst(settings, 1);
    queue_burst(random_burst(), 1);
    while (header_cycle < 0)
      @(posedge clk);
    repeat (20) @(posedge clk);
    pulse_reset(2);
    wait_idle();

    // reset with both FIFO entries full
    ready_percent = 0;
    valid_percent = 100;
    for (int burst = 0; burst < 3; burst++) begin
      settings = random_burst();
      settings.first_prb = 0;
      settings.prbs = 1;
      settings.data_beats = 6;
      queue_burst(settings, 1);
    end
    repeat (200) @(posedge clk);
    pulse_reset(2);
    ready_percent = 100;
    wait_idle();
    queue_burst(random_burst(), 2);
    wait_idle();

    if (shortest_advance < 27)
      fail($sformatf("beat accepted %0d cycles after a header", shortest_advance));
    if (flags_seen == 0 || flags_seen == descriptors_checked)
      fail("flag never varied");
    $display("%0d descriptors checked, %0d flagged", descriptors_checked, flags_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

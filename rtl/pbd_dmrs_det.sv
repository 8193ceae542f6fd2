// DMRS energy detector that turns each DMRS burst into one occasion descriptor.
module pbd_dmrs_det (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,

  input  logic         dmrs_valid,
  input  logic         dmrs_sop,
  input  logic         dmrs_eop,
  input  logic [127:0] dmrs_data,
  output logic         dmrs_ready,

  input  logic         accept,
  input  logic [15:0]  thr0,
  input  logic [15:0]  thr1,
  input  logic [15:0]  thr2,
  input  logic [15:0]  thr3,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_carrier,
  output logic [2:0]   desc_position,
  output logic [7:0]   desc_weight,
  output logic [15:0]  desc_e,
  output logic         desc_flag,
  output logic         desc_bad
);

  typedef enum logic [1:0] {
    IDLE,
    ADVANCE,
    BURST,
    ENDING
  } state_t;

  state_t            state;
  logic              core_clk;

  logic              port_take;
  logic              head_valid;
  logic              head_sop;
  logic              head_eop;
  logic [127:0]      head_data;
  logic              head_take;
  logic              header_take;
  logic              beat_take;
  logic              burst_break;   // sop inside a burst ends the burst
  logic              advance_done;
  logic              drained;
  logic              desc_push;

  logic [127:0]      skid_data [2];
  logic              skid_sop [2];
  logic              skid_eop [2];
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_write;
  logic              skid_read;
  logic              header_hold;   // header accepted, sequence not yet in place
  logic              header_hold_next;

  logic [8:0]        header_prbs;
  logic [8:0]        header_first_prb;
  logic [15:0]       header_threshold;
  logic [1:0]        burst_carrier;
  logic [2:0]        burst_position;
  logic [7:0]        burst_weight;
  logic [15:0]       burst_e;
  logic [23:0]       burst_noise;
  logic              header_bad;

  logic [30:0]       x1_state;
  logic [30:0]       x2_state;
  logic [10:0]       skip_units;    // sequence steps still to skip, in fours
  logic              gold_re;
  logic              gold_im;

  logic [23:0]       product_factor;
  logic [23:0]       product_high;
  logic [25:0]       product_low;
  logic [25:0]       product_sum;
  logic [3:0]        product_steps;
  logic              product_second;
  logic              product_done;

  logic [2:0]        beat_phase;    // DMRS beat within its PRB
  logic [8:0]        prbs_left;
  logic              length_error;
  logic              prb_end;
  logic [1:0][3:0][19:0] prb_sum;   // [0] real, [1] imaginary, per antenna
  logic [1:0][3:0][19:0] coherent;
  logic [1:0][3:0][19:0] snapshot;

  logic              square_busy;
  logic [3:0]        square_select; // one-hot antenna being squared
  logic              magnitude_valid;
  logic              partial_valid;
  logic              square_valid;
  logic              pair_valid;
  logic [1:0][18:0]  magnitude;
  logic [1:0][9:0]   high_high;
  logic [1:0][11:0]  high_middle;
  logic [1:0][11:0]  high_low;
  logic [1:0][13:0]  middle_middle;
  logic [1:0][13:0]  middle_low;
  logic [1:0][13:0]  low_low;
  logic [1:0][37:0]  square;
  logic [38:0]       pair;
  logic [49:0]       energy;

  logic [30:0]       desc_entry;
  logic [30:0]       spare_entry;
  logic              spare_valid;
  logic [30:0]       new_entry;
  logic              new_bad;
  logic              new_flag;
  logic              desc_pop;

  // INPUT SKID BUFFER

  assign port_take = dmrs_valid && dmrs_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_sop = skid_sop[skid_read];
  assign head_eop = skid_eop[skid_read];
  assign head_data = skid_data[skid_read];
  assign skid_count_next = skid_count + {1'b0, port_take} - {1'b0, head_take};

  // Ready drops right after a header is accepted, so that no beat of the
  // burst waits in the skid buffer while the sequence is advanced.
  assign header_hold_next = (port_take && dmrs_sop && !dmrs_eop) || (header_hold && !advance_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      header_hold <= 1'b0;
      dmrs_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      header_hold <= header_hold_next;
      dmrs_ready <= accept && !header_hold_next && skid_count_next != 2'd2;
      if (port_take)
        skid_write <= !skid_write;
      if (head_take)
        skid_read <= !skid_read;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic entry_clk;

    pbd_icg u_icg (
      .clk     (clk),
      .en      (gate_open | (port_take & (skid_write == 1'(e)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // As in the address generator's beat buffer, each entry is a register
    // of its own, and the skid arrays are wires over them.
    logic [127:0] data;
    logic         sop;
    logic         eop;

    always_ff @(posedge entry_clk) begin
      if (port_take && skid_write == 1'(e)) begin
        data <= dmrs_data;
        sop <= dmrs_sop;
        eop <= dmrs_eop;
      end
    end

    assign skid_data[e] = data;
    assign skid_sop[e] = sop;
    assign skid_eop[e] = eop;
  end

  // BURST CONTROL

  assign head_take = head_valid && (state == IDLE || (state == BURST && !head_sop));
  assign header_take = head_take && state == IDLE && head_sop;
  assign beat_take = head_take && state == BURST;
  assign burst_break = head_valid && state == BURST && head_sop;
  assign advance_done = state == ADVANCE && skip_units == 11'd0 && product_done;
  assign desc_push = state == ENDING && drained && !spare_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (header_take)
            state <= head_eop ? ENDING : ADVANCE;
        ADVANCE:
          if (advance_done)
            state <= BURST;
        BURST:
          if (burst_break || (beat_take && head_eop))
            state <= ENDING;
        ENDING:
          if (desc_push)
            state <= IDLE;
      endcase
    end
  end

  // HEADER FIELDS

  assign header_prbs = head_data[60:52];
  assign header_first_prb = head_data[48:40];

  always_comb begin
    case (head_data[33:32])
      2'd0: header_threshold = thr0;
      2'd1: header_threshold = thr1;
      2'd2: header_threshold = thr2;
      2'd3: header_threshold = thr3;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      burst_carrier <= head_data[33:32];
      burst_position <= head_data[38:36];
      burst_noise <= head_data[87:64];
      burst_weight <= head_data[95:88];
      burst_e <= head_data[111:96];
      header_bad <= header_prbs == 9'd0 || header_prbs > 9'd272 || head_data[111:96] == 16'd0;
    end
  end

  // GOLD SEQUENCE

  function automatic logic [30:0] step_x1(input logic [30:0] start, input logic [6:0] steps);
    logic [94:0] run;
    run = {64'd0, start};
    for (int n = 31; n < 95; n++)
      run[n] = run[n - 28] ^ run[n - 31];
    return run[steps +: 31];
  endfunction

  function automatic logic [30:0] step_x2(input logic [30:0] start, input logic [6:0] steps);
    logic [94:0] run;
    run = {64'd0, start};
    for (int n = 31; n < 95; n++)
      run[n] = run[n - 28] ^ run[n - 29] ^ run[n - 30] ^ run[n - 31];
    return run[steps +: 31];
  endfunction

  assign gold_re = x1_state[0] ^ x2_state[0];
  assign gold_im = x1_state[1] ^ x2_state[1];

  // The skip of 1600 + 12 first_prb steps is a multiple of four. It is taken
  // 64 steps a cycle, and the rest 16 and then 4 steps a cycle.
  always_ff @(posedge core_clk) begin
    if (header_take) begin
      x1_state <= 31'd1;
      x2_state <= head_data[30:0];
      skip_units <= 11'd400 + {2'd0, header_first_prb} + {1'd0, header_first_prb, 1'b0};
    end else if (state == ADVANCE) begin
      if (skip_units[10:4] != 7'd0) begin
        x1_state <= step_x1(x1_state, 7'd64);
        x2_state <= step_x2(x2_state, 7'd64);
        skip_units <= skip_units - 11'd16;
      end else if (skip_units[3:2] != 2'd0) begin
        x1_state <= step_x1(x1_state, 7'd16);
        x2_state <= step_x2(x2_state, 7'd16);
        skip_units <= skip_units - 11'd4;
      end else if (skip_units[1:0] != 2'd0) begin
        x1_state <= step_x1(x1_state, 7'd4);
        x2_state <= step_x2(x2_state, 7'd4);
        skip_units <= skip_units - 11'd1;
      end
    end else if (beat_take) begin
      x1_state <= step_x1(x1_state, 7'd2);
      x2_state <= step_x2(x2_state, 7'd2);
    end
  end

  // THRESHOLD PRODUCT

  // Serial multiply, two multiplier bits a cycle, while the sequence advances.
  // The first pass forms threshold x prb_count, the second noise times that.
  // It takes 19 cycles, less than the shortest skip of 25.
  assign product_sum = {2'd0, product_high}
                     + (product_low[0] ? {2'd0, product_factor} : 26'd0)
                     + (product_low[1] ? {1'd0, product_factor, 1'b0} : 26'd0);
  assign product_done = product_second && product_steps == 4'd0;

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      product_factor <= {8'd0, header_threshold};
      product_high <= 24'd0;
      product_low <= {17'd0, header_prbs};
      product_steps <= 4'd5;
      product_second <= 1'b0;
    end else if (state == ADVANCE) begin
      if (product_steps != 4'd0) begin
        product_high <= product_sum[25:2];
        product_low <= {product_sum[1:0], product_low[25:2]};
        product_steps <= product_steps - 4'd1;
      end else if (!product_second) begin
        product_factor <= burst_noise;
        product_high <= 24'd0;
        product_low <= {product_high[15:0], product_low[25:16]};
        product_steps <= 4'd13;
        product_second <= 1'b1;
      end
    end
  end

  // CORRELATION AND PRB SUMS

  assign prb_end = beat_phase == 3'd5;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    logic [19:0] in_phase;
    logic [19:0] quadrature;
    logic [19:0] start_re;
    logic [19:0] start_im;

    assign in_phase = {{4{head_data[32 * antenna + 15]}}, head_data[32 * antenna +: 16]};
    assign quadrature = {{4{head_data[32 * antenna + 31]}}, head_data[32 * antenna + 16 +: 16]};
    assign start_re = beat_phase == 3'd0 ? 20'd0 : coherent[0][antenna];
    assign start_im = beat_phase == 3'd0 ? 20'd0 : coherent[1][antenna];

    // Each sign flip is an inversion here and a carry-in of one below.
    assign prb_sum[0][antenna] = start_re
                               + (in_phase ^ {20{gold_re}})
                               + (quadrature ^ {20{gold_im}})
                               + {19'd0, gold_re}
                               + {19'd0, gold_im};
    assign prb_sum[1][antenna] = start_im
                               + (quadrature ^ {20{gold_re}})
                               + (in_phase ^ {20{!gold_im}})
                               + {19'd0, gold_re}
                               + {19'd0, !gold_im};
  end

  always_ff @(posedge core_clk) begin
    if (beat_take && !prb_end)
      coherent <= prb_sum;
    if (beat_take && prb_end)
      snapshot <= prb_sum;
  end

  always_ff @(posedge core_clk) begin
    if (header_take) begin
      beat_phase <= 3'd0;
      prbs_left <= header_prbs;
      length_error <= 1'b0;
    end else if (beat_take) begin
      beat_phase <= prb_end ? 3'd0 : beat_phase + 3'd1;
      if (prb_end && prbs_left != 9'd0)
        prbs_left <= prbs_left - 9'd1;
      if (prbs_left == 9'd0)
        length_error <= 1'b1;
    end else if (burst_break) begin
      length_error <= 1'b1;
    end
  end

  // ENERGY

  // Two squarers serve the eight sums of a PRB over four cycles, which is
  // less than the six beats of the next PRB.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      square_select <= 4'd0;
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (beat_take && prb_end)
        square_select <= 4'b0001;
      else
        square_select <= {square_select[2:0], 1'b0};
      magnitude_valid <= square_busy;
      partial_valid <= magnitude_valid;
      square_valid <= partial_valid;
      pair_valid <= square_valid;
    end
  end

  assign square_busy = square_select != 4'd0;
  assign drained = !(square_busy || magnitude_valid || partial_valid || square_valid || pair_valid);

  for (genvar part = 0; part < 2; part++) begin : g_square
    logic [19:0] selected;
    logic [4:0]  high;
    logic [6:0]  middle;
    logic [6:0]  low;

    always_comb begin
      selected = 20'd0;
      for (int antenna = 0; antenna < 4; antenna++)
        selected = selected | (snapshot[part][antenna] & {20{square_select[antenna]}});
    end

    assign high = magnitude[part][18:14];
    assign middle = magnitude[part][13:7];
    assign low = magnitude[part][6:0];

    // A PRB sum is at most 6 x 65536 in size, so its magnitude fits 19 bits.
    always_ff @(posedge core_clk) begin
      if (square_busy)
        magnitude[part] <= 19'((selected ^ {20{selected[19]}}) + {19'd0, selected[19]});
    end

    always_ff @(posedge core_clk) begin
      if (magnitude_valid) begin
        high_high[part] <= {5'd0, high} * {5'd0, high};
        high_middle[part] <= {7'd0, high} * {5'd0, middle};
        high_low[part] <= {7'd0, high} * {5'd0, low};
        middle_middle[part] <= {7'd0, middle} * {7'd0, middle};
        middle_low[part] <= {7'd0, middle} * {7'd0, low};
        low_low[part] <= {7'd0, low} * {7'd0, low};
      end
    end

    // The three squares do not overlap, nor do the outer two cross terms.
    always_ff @(posedge core_clk) begin
      if (partial_valid)
        square[part] <= {high_high[part], middle_middle[part], low_low[part]}
                      + {4'd0, high_middle[part], middle_low[part], 8'd0}
                      + {11'd0, high_low[part], 15'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (square_valid)
      pair <= {1'b0, square[0]} + {1'b0, square[1]};
  end

  always_ff @(posedge core_clk) begin
    if (advance_done)
      energy <= 50'd0;
    else if (pair_valid)
      energy <= energy + {11'd0, pair};
  end

  // DESCRIPTOR FIFO

  assign new_bad = header_bad || length_error || prbs_left != 9'd0 || beat_phase != 3'd0;
  assign new_flag = !new_bad && {energy, 8'd0} >= {8'd0, product_high, product_low};
  assign new_entry = {burst_carrier, burst_position, burst_weight, burst_e, new_flag, new_bad};
  assign desc_pop = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      spare_valid <= 1'b0;
      desc_entry <= 31'd0;
    end else begin
      desc_valid <= (desc_valid && !desc_pop) || spare_valid || desc_push;
      spare_valid <= (spare_valid && !desc_pop) || (desc_push && desc_valid && !desc_pop);
      if (desc_pop && spare_valid)
        desc_entry <= spare_entry;
      else if (desc_push && (!desc_valid || desc_pop))
        desc_entry <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push && desc_valid && !desc_pop)
      spare_entry <= new_entry;
  end

  assign desc_carrier = desc_entry[30:29];
  assign desc_position = desc_entry[28:26];
  assign desc_weight = desc_entry[25:18];
  assign desc_e = desc_entry[17:2];
  assign desc_flag = desc_entry[1];
  assign desc_bad = desc_entry[0];

  // CLOCK GATE
  // A finished burst may wait in ENDING for the manager to take a descriptor,
  // and a new header may wait behind it. Nothing moves then, so the gate stays
  // shut until the spare entry frees.

  logic core_active;

  assign core_active = (head_valid && (state == IDLE || state == BURST)) || state == ADVANCE
                    || (state == ENDING && !spare_valid) || !drained;

  pbd_icg u_icg (
    .clk     (clk),
    .en      (core_active || gate_open),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

endmodule

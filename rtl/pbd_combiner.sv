// Read-combine-write pipeline over the slot memory, with forwarding and written-word maps.
module pbd_combiner #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,

  // word operations
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [7:0]   op_word,
  input  logic [127:0] op_llr,
  input  logic [15:0]  op_mask,
  input  logic         op_last,
  input  logic [7:0]   op_weight,
  input  logic [2:0]   op_count,
  input  logic [7:0]   op_slots,

  // plan start and slot state
  input  logic         plan_start,
  input  logic [7:0]   plan_slots,
  input  logic [2:0]   plan_count,
  output logic [3:0]   comb_busy,
  output logic [3:0]   comb_last,
  input  logic [3:0]   map_clear,

  // read-out read port
  input  logic         ro_rd_req,
  input  logic [1:0]   ro_rd_slot,
  input  logic [7:0]   ro_rd_word,
  output logic         ro_rd_grant,
  output logic         ro_data_valid,
  output logic [127:0] ro_data
);

  localparam bit HALVES = (LANES == 8);

  // APPLICATION OF THE OPERATION TO ITS SLOTS
  logic [1:0] slot_index;
  logic       half_q;             // hi half, with 8 lanes
  logic [1:0] slot;
  logic       last_half;
  logic       last_slot;
  logic       read_grant;

  assign slot = op_slots[2*slot_index +: 2];
  assign last_half = !HALVES || half_q;
  assign last_slot = {1'b0, slot_index} + 3'd1 >= op_count;
  assign op_ready = read_grant && last_half && last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_index <= 2'd0;
    end else if (op_ready) begin
      slot_index <= 2'd0;
    end else if (read_grant && last_half) begin
      slot_index <= slot_index + 2'd1;
    end
  end

  // PIPELINE CONTROL
  // Stage k holds the read presented to the macros in cycle T+k. Stages never stall.
  logic [5:0] stage_valid;
  logic [1:0] stage_slot [6];
  logic [7:0] stage_word [5];
  logic       stage_half [5];
  logic       stage_last [6];
  logic [4:2] match;
  logic [4:2] match_far_q [2];    // reads at T-2 to T-4
  logic       stored_q [2];
  logic       stored;

  // Reads presented at T-1 to T-4 have not landed when the new read is presented at T.
  // The value of the read at T-1 is ready only for the add stage, so its match has its own pipeline.
  always_comb begin
    for (int k = 2; k <= 4; k++) begin
      match[k] = stage_valid[k-1] && stage_slot[k-1] == slot && stage_word[k-1] == op_word && stage_half[k-1] == half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= slot;
    stage_word[0] <= op_word;
    stage_last[0] <= op_last && last_half;
    match_far_q[0] <= match;
    stored_q[0] <= stored;
    for (int k = 1; k < 6; k++) begin
      stage_slot[k] <= stage_slot[k-1];
      stage_last[k] <= stage_last[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      stage_word[k] <= stage_word[k-1];
    end
    match_far_q[1] <= match_far_q[0];
    stored_q[1] <= stored_q[0];
  end

  if (HALVES) begin : gen_halves
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (read_grant) begin
        half_q <= !half_q;
      end
    end

    always_ff @(posedge clk) begin
      stage_half[0] <= half_q;
      for (int k = 1; k < 5; k++) begin
        stage_half[k] <= stage_half[k-1];
      end
    end
  end else begin : gen_words
    assign half_q = 1'b0;
    for (genvar k = 0; k < 5; k++) begin : gen_stage_half
      assign stage_half[k] = 1'b0;
    end
  end

  // SLOT STATE
  logic [3:0] plan_member;
  logic [3:0] last_landed;

  always_comb begin
    plan_member = 4'b0;
    for (int j = 0; j < 4; j++) begin
      if (j < plan_count) begin
        plan_member[plan_slots[2*j +: 2]] = 1'b1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      last_landed[s] = stage_valid[5] && stage_last[5] && stage_slot[5] == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_busy <= 4'b0;
      comb_last <= 4'b0;
    end else begin
      comb_busy <= (comb_busy & ~last_landed) | (plan_start ? plan_member : 4'b0);
      for (int s = 0; s < 4; s++) begin
        comb_last[s] <= read_grant && op_last && last_half && slot == 2'(s);
      end
    end
  end

  // WRITTEN-WORD MAPS
  logic [255:0] written [4];
  logic         ro_stored;

  for (genvar s = 0; s < 4; s++) begin : gen_slot
    logic         map_clk;
    logic [255:0] map_q;

    pbd_icg u_icg (
      .clk     (clk),
      .en      (gate_open | map_clear[s] | (op_valid && slot == s)),
      .test_en (scan_en),
      .gclk    (map_clk)
    );

    // Reset clears the maps through the same path as map_clear, so the gate is open in reset.
    always_ff @(posedge map_clk) begin
      if (!rst_n || map_clear[s]) begin
        map_q <= '0;
      end else if (read_grant && last_half && slot == s) begin
        map_q[op_word] <= 1'b1;
      end
    end

    assign written[s] = map_q;
  end

  assign stored = written[slot][op_word];
  assign ro_stored = written[ro_rd_slot][ro_rd_word];

  // LANES
  logic [1:0]         lane_clk;
  logic [12:0]        lane_weight [2];
  logic [4:2]         lane_match_far [2];
  logic               lane_stored [2];
  logic               lane_match_prev [2];
  logic               lane_active;
  logic [LANES*8-1:0] lane_rdata;
  logic [LANES*8-1:0] lane_wdata;

  assign lane_active = gate_open | op_valid | (|stage_valid);

  // RADIX-4 DIGITS OF THE WEIGHT
  // Digit i looks at weight bits 2i+1, 2i and 2i-1. The weight has no sign, so a fifth digit of 0 or
  // +1 (bit 7) is needed. The digit 111 is left negative: the lane turns it into ~0 + 1, which is zero.
  logic [8:0]  weight_padded;
  logic [12:0] weight_digits;

  assign weight_padded = {op_weight, 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] bits;
      bits = weight_padded[2*i +: 3];
      weight_digits[3*i+2] = bits[2];
      weight_digits[3*i+1] = (bits == 3'b011) || (bits == 3'b100);
      weight_digits[3*i] = bits[1] ^ bits[0];
    end
    weight_digits[12] = op_weight[7];
  end

  // The weight digits and the last stage of the forwarding controls are registered once for each
  // half, next to its lanes, so that no control net spans the lane band.
  for (genvar h = 0; h < 2; h++) begin : gen_lane_half
    logic [12:0] weight_q;
    logic [4:2]  match_far_half_q;
    logic        stored_half_q;

    pbd_icg u_icg (
      .clk     (clk),
      .en      (lane_active),
      .test_en (scan_en),
      .gclk    (lane_clk[h])
    );

    always_ff @(posedge lane_clk[h]) begin
      weight_q <= weight_digits;
      match_far_half_q <= match_far_q[1];
      stored_half_q <= stored_q[1];
    end

    assign lane_weight[h] = weight_q;
    assign lane_match_far[h] = match_far_half_q;
    assign lane_stored[h] = stored_half_q;
  end

  // FORWARDING FROM THE READ AT T-1
  // With 8 lanes the halves of a word alternate in read order, so the read at T-1 never matches.
  if (HALVES) begin : gen_prev
    assign lane_match_prev[0] = 1'b0;
    assign lane_match_prev[1] = 1'b0;
  end else begin : gen_prev
    logic       match_prev;
    logic [2:0] match_prev_q;

    assign match_prev = stage_valid[0] && stage_slot[0] == slot && stage_word[0] == op_word;

    always_ff @(posedge clk) begin
      match_prev_q <= {match_prev_q[1:0], match_prev};
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic match_prev_half_q;

      always_ff @(posedge lane_clk[h]) begin
        match_prev_half_q <= match_prev_q[2];
      end

      assign lane_match_prev[h] = match_prev_half_q;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [7:0] llr;
    logic       take;

    if (HALVES) begin : gen_operand
      assign llr = half_q ? op_llr[8*(i+8) +: 8] : op_llr[8*i +: 8];
      assign take = half_q ? op_mask[i+8] : op_mask[i];
    end else begin : gen_operand
      assign llr = op_llr[8*i +: 8];
      assign take = op_mask[i];
    end

    pbd_lane u_lane (
      .clk           (lane_clk[i / (LANES/2)]),
      .llr           (llr),
      .take          (take),
      .weight_digits (lane_weight[i / (LANES/2)]),
      .rdata         (lane_rdata[8*i +: 8]),
      .stored_valid  (lane_stored[i / (LANES/2)]),
      .take_sum      (lane_match_far[i / (LANES/2)][2]),
      .take_sum_d1   (lane_match_far[i / (LANES/2)][3]),
      .take_sum_d2   (lane_match_far[i / (LANES/2)][4]),
      .take_prev     (lane_match_prev[i / (LANES/2)]),
      .wdata         (lane_wdata[8*i +: 8])
    );
  end

  // SLOT MEMORY
  logic [127:0] ro_rdata;

  pbd_slot_mem #(
    .LANES (LANES)
  ) u_slot_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_open   (gate_open),
    .scan_en     (scan_en),
    .write_valid (stage_valid[4]),
    .write_slot  (stage_slot[4]),
    .write_word  (stage_word[4]),
    .write_half  (stage_half[4]),
    .write_data  (lane_wdata),
    .read_valid  (op_valid),
    .read_slot   (slot),
    .read_word   (op_word),
    .read_half   (half_q),
    .read_grant  (read_grant),
    .read_data   (lane_rdata),
    .ro_valid    (ro_rd_req),
    .ro_slot     (ro_rd_slot),
    .ro_word     (ro_rd_word),
    .ro_grant    (ro_rd_grant),
    .ro_data     (ro_rdata)
  );

  // READ-OUT DATA
  logic [1:0] ro_valid_q;
  logic [1:0] ro_stored_q;
  logic       ro_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid_q <= 2'b0;
      ro_data_valid <= 1'b0;
    end else begin
      ro_valid_q <= {ro_valid_q[0], ro_rd_grant};
      ro_data_valid <= ro_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    ro_stored_q <= {ro_stored_q[0], ro_stored};
  end

  pbd_icg u_icg_ro (
    .clk     (clk),
    .en      (gate_open | ro_valid_q[1]),
    .test_en (scan_en),
    .gclk    (ro_clk)
  );

  always_ff @(posedge ro_clk) begin
    ro_data <= ro_stored_q[1] ? ro_rdata : 128'b0;
  end

endmodule

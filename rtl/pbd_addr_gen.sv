// LLR input stage and circular-buffer placement of beats into word operations.
module pbd_addr_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,

  // plan
  input  logic         plan_valid,
  output logic         plan_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   plan_carrier,   // not needed for placement
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  plan_e,
  input  logic [11:0]  plan_k0,
  input  logic [12:0]  plan_lcb,
  input  logic [7:0]   plan_weight,
  input  logic [2:0]   plan_count,
  input  logic [7:0]   plan_slots,
  output logic         plan_start,
  output logic         len_error,

  // LLR stream
  input  logic         llr_valid,
  input  logic         llr_sop,
  input  logic         llr_eop,
  input  logic [127:0] llr_data,
  output logic         llr_ready,

  // word operations
  output logic         op_valid,
  input  logic         op_ready,
  output logic [7:0]   op_word,
  output logic [127:0] op_llr,
  output logic [15:0]  op_mask,
  output logic         op_last,
  output logic [7:0]   op_weight,
  output logic [2:0]   op_count,
  output logic [7:0]   op_slots
);

  typedef enum logic [1:0] {
    IDLE,
    COMBINE,
    DISCARD
  } state_t;

  // INPUT BUFFER
  // Three beats: the placement reads two at once and the ready flop needs one more. Beats are taken
  // only while a plan is in hand, so that a burst is not started ahead of its plan.
  logic [127:0] beat_data [3];
  logic [2:0]   beat_sop;
  logic [2:0]   beat_eop;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [1:0]   fill;
  logic         ready_q;
  logic         out_of_reset;
  logic         push;
  logic [1:0]   pop;
  logic [2:0]   fill_next;
  state_t       state_next;

  assign push = llr_valid && llr_ready;
  assign fill_next = {1'b0, fill} + {2'b0, push} - {1'b0, pop};

  assign llr_ready = ready_q;

  for (genvar e = 0; e < 3; e++) begin : gen_entry
    logic entry_clk;

    pbd_icg u_icg (
      .clk     (clk),
      .en      (gate_open | (ready_q & write_ptr[e])),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // Each entry is a register of its own on its own gated clock, and the
    // buffer arrays are wires over them.
    logic [127:0] data;
    logic         sop;
    logic         eop;

    always_ff @(posedge entry_clk) begin
      if (ready_q && write_ptr[e]) begin
        data <= llr_data;
        sop <= llr_sop;
        eop <= llr_eop;
      end
    end

    assign beat_data[e] = data;
    assign beat_sop[e] = sop;
    assign beat_eop[e] = eop;
  end

  // Pointers are one-hot over the three entries.
  function automatic logic [2:0] rotate(input logic [2:0] ptr, input logic [1:0] step);
    case (step)
      2'd0: return ptr;
      2'd1: return {ptr[1:0], ptr[2]};
      default: return {ptr[0], ptr[2:1]};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'b001;
      read_ptr <= 3'b001;
      fill <= 2'd0;
      ready_q <= 1'b0;
      out_of_reset <= 1'b0;
    end else begin
      write_ptr <= rotate(write_ptr, {1'b0, push});
      read_ptr <= rotate(read_ptr, pop);
      fill <= fill_next[1:0];
      ready_q <= out_of_reset && fill_next != 3'd3 && state_next != IDLE;
      out_of_reset <= 1'b1;
    end
  end

  logic [2:0]   next_ptr;
  logic         head_valid;
  logic         next_valid;
  logic [127:0] head_data;
  logic [127:0] next_data;
  logic         head_sop;
  logic         head_eop;
  logic         next_eop;

  assign next_ptr = rotate(read_ptr, 2'd1);
  assign head_valid = fill != 2'd0;
  assign next_valid = fill[1];

  always_comb begin
    head_data = '0;
    next_data = '0;
    head_sop = 1'b0;
    head_eop = 1'b0;
    next_eop = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (read_ptr[e]) begin
        head_data = head_data | beat_data[e];
        head_sop = head_sop | beat_sop[e];
        head_eop = head_eop | beat_eop[e];
      end
      if (next_ptr[e]) begin
        next_data = next_data | beat_data[e];
        next_eop = next_eop | beat_eop[e];
      end
    end
  end

  // PLACEMENT STATE
  state_t       state;
  logic         in_burst;
  logic         check_length;
  logic         length_flagged;
  logic [7:0]   word;
  logic [3:0]   lane;             // lane of the next position
  logic [3:0]   offset;           // next LLR within the head beat
  logic [12:0]  wrap_left;        // positions before the buffer wraps
  logic [15:0]  e_left;           // LLRs of the occasion not yet placed
  logic [12:0]  lcb;
  logic [7:0]   weight;
  logic [2:0]   count;
  logic [7:0]   slots;
  logic         gclk;

  pbd_icg u_icg (
    .clk     (clk),
    .en      (gate_open | state != IDLE | head_valid | plan_valid | op_valid),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // OPERATION SIZE
  logic         stray;
  logic [4:0]   room_word;
  logic [4:0]   room_wrap;
  logic [4:0]   room_e;
  logic [4:0]   size_wanted;
  logic [4:0]   span_wanted;
  logic         needs_next;
  logic         truncate;
  logic [4:0]   size;
  logic [4:0]   span;
  logic         ready_to_place;
  logic         place;
  logic [15:0]  e_after;
  logic         e_done;
  logic         burst_end;
  logic         wraps;

  assign stray = head_valid && !in_burst && !head_sop;
  assign room_word = 5'd16 - {1'b0, lane};
  assign room_wrap = wrap_left >= 13'd16 ? 5'd16 : wrap_left[4:0];
  assign room_e = e_left >= 16'd16 ? 5'd16 : e_left[4:0];

  always_comb begin
    size_wanted = room_word;
    if (room_wrap < size_wanted) begin
      size_wanted = room_wrap;
    end
    if (room_e < size_wanted) begin
      size_wanted = room_e;
    end
  end

  // An operation cut short at the end of a last beat always ends on the beat boundary, and it can
  // never also be the end of E, so span and e_done need not wait for the final size.
  assign span_wanted = {1'b0, offset} + size_wanted;
  assign needs_next = span_wanted > 5'd16;
  assign truncate = needs_next && head_eop;
  assign size = truncate ? 5'd16 - {1'b0, offset} : size_wanted;
  assign span = truncate ? 5'd16 : span_wanted;
  assign ready_to_place = head_valid && !stray && (!needs_next || head_eop || next_valid);
  assign place = state == COMBINE && ready_to_place && (!op_valid || op_ready);
  assign e_after = e_left - {11'b0, size};
  assign e_done = !truncate && e_left <= 16'd16 && room_e <= room_word && room_e <= room_wrap;
  assign wraps = {8'b0, size} == wrap_left;

  // A beat is released once its LLRs are placed, and at the end of E also when only partly used.
  logic [1:0] place_pop;
  logic       place_end_eop;

  assign place_pop = {1'b0, span >= 5'd16} + {1'b0, e_done && span != 5'd16};
  assign place_end_eop = place_pop == 2'd2 ? next_eop : head_eop;
  assign burst_end = place_pop != 2'd0 && place_end_eop;

  // DISCARDED BEATS
  logic discard;
  logic long_beat;
  logic short_beat;

  assign discard = state == DISCARD && head_valid && !stray;
  assign long_beat = e_left == 16'd0;
  assign short_beat = head_eop && e_left > 16'd16;

  always_comb begin
    pop = 2'd0;
    if (stray) begin
      pop = 2'd1;
    end else if (place) begin
      pop = place_pop;
    end else if (discard) begin
      pop = 2'd1;
    end
  end

  // LENGTH CHECK
  logic length_mismatch;

  assign length_mismatch = check_length && !length_flagged && ((place && burst_end && !e_done) || (discard && (long_beat || short_beat)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      len_error <= 1'b0;
    end else begin
      len_error <= length_mismatch;
    end
  end

  // PLAN AND PLACEMENT REGISTERS
  logic   take_plan;
  state_t state_done;             // next state before a new plan is taken

  // The next plan is also taken in the cycle that ends the occasion, so that
  // back-to-back occasions lose no cycle between them.
  assign plan_ready = state_done == IDLE && rst_n;
  assign take_plan = plan_valid && plan_ready;
  assign plan_start = take_plan;

  always_comb begin
    state_done = state;
    case (state)
      COMBINE: begin
        if (place && burst_end) begin
          state_done = IDLE;
        end else if (place && e_done) begin
          state_done = DISCARD;
        end
      end
      default: begin
        if (discard && head_eop) begin
          state_done = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    state_next = state_done;
    if (take_plan) begin
      state_next = plan_count == 3'd0 ? DISCARD : COMBINE;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      in_burst <= 1'b0;
    end else begin
      state <= state_next;

      if (state != IDLE && head_valid && head_sop) begin
        in_burst <= 1'b1;
      end
      if ((place && burst_end) || (discard && head_eop)) begin
        in_burst <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take_plan) begin
      word <= plan_k0[11:4];
      lane <= plan_k0[3:0];
      offset <= 4'd0;
      wrap_left <= plan_lcb - {1'b0, plan_k0};
      e_left <= plan_e;
      lcb <= plan_lcb;
      weight <= plan_weight;
      count <= plan_count;
      slots <= plan_slots;
      check_length <= plan_e != 16'd0;
      length_flagged <= 1'b0;
    end else begin
      if (place) begin
        offset <= span[3:0];
        e_left <= e_after;
        if (wraps) begin
          word <= 8'd0;
          lane <= 4'd0;
          wrap_left <= lcb;
        end else begin
          wrap_left <= wrap_left - {8'b0, size};
          lane <= 4'(lane + size);
          if ({1'b0, lane} + size == 5'd16) begin
            word <= word + 8'd1;
          end
        end
      end
      if (discard && !long_beat) begin
        e_left <= e_left - {11'b0, room_e};
      end
      if (length_mismatch) begin
        length_flagged <= 1'b1;
      end
    end
  end

  // REALIGNMENT
  // Lane L takes LLR (L - lane + offset) of the head beat while that stays below 16, else of the next beat.
  logic [3:0]   shift;
  logic [127:0] head_rotated;
  logic [127:0] next_rotated;
  logic [4:0]   head_limit;
  logic [127:0] placed_llr;
  logic [15:0]  placed_mask;

  assign shift = offset - lane;
  assign head_rotated = 128'({head_data, head_data} >> (8 * shift));
  assign next_rotated = 128'({next_data, next_data} >> (8 * shift));
  assign head_limit = 5'd16 + {1'b0, lane} - {1'b0, offset};

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      placed_llr[8*l +: 8] = 5'(l) < head_limit ? head_rotated[8*l +: 8] : next_rotated[8*l +: 8];
      placed_mask[l] = 4'(l) >= lane && 5'(l) < {1'b0, lane} + size;
    end
  end

  // OPERATION REGISTER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (place) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (place) begin
      op_word <= word;
      op_llr <= placed_llr;
      op_mask <= placed_mask;
      op_last <= e_done || burst_end;
      op_weight <= weight;
      op_count <= count;
      op_slots <= slots;
    end
  end

endmodule

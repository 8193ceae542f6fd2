// Hypothesis manager: configuration shadow, chain table, slot states, plans, status and counters.
module pbd_hyp_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [1:0]   desc_carrier,
  input  logic [2:0]   desc_position,
  input  logic [7:0]   desc_weight,
  input  logic [15:0]  desc_e,
  input  logic         desc_flag,
  input  logic         desc_bad,

  output logic [15:0]  thr0,
  output logic [15:0]  thr1,
  output logic [15:0]  thr2,
  output logic [15:0]  thr3,
  output logic         accept,

  output logic         plan_valid,
  input  logic         plan_ready,
  output logic [1:0]   plan_carrier,
  output logic [15:0]  plan_e,
  output logic [11:0]  plan_k0,
  output logic [12:0]  plan_lcb,
  output logic [7:0]   plan_weight,
  output logic [2:0]   plan_count,
  output logic [7:0]   plan_slots,

  input  logic [3:0]   comb_busy,
  input  logic [3:0]   comb_last,
  input  logic         len_error,
  output logic [3:0]   map_clear,

  output logic         ro_start_valid,
  input  logic         ro_start_ready,
  output logic [1:0]   ro_start_slot,
  output logic [1:0]   ro_start_carrier,
  output logic [8:0]   ro_start_words,
  output logic [3:0]   ro_start_tail,
  input  logic         ro_busy,
  input  logic         ro_done,

  input  logic         dst_valid,
  input  logic [1:0]   dst_slot,
  input  logic         dst_crc_pass,
  output logic         dst_ready,

  output logic         cfg_req,
  input  logic         cfg_ack,
  input  logic [155:0] cfg_hold,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [223:0] snap_hold
);

  typedef enum logic [2:0] {
    EVAL_IDLE,
    EVAL_RELOAD,
    EVAL_BUNDLE,
    EVAL_SELECT,
    EVAL_ALLOC,
    EVAL_PLAN
  } eval_state_t;

  // CROSSING SYNCHRONIZERS
  logic cfg_ack_sync;
  logic snap_req_sync;

  pbd_sync #(.WIDTH(1)) u_sync_cfg_ack (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  pbd_sync #(.WIDTH(1)) u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // CONFIGURATION SHADOW
  logic             cfg_take;
  logic             shadow_clk;
  logic [3:0]       shadow_enable;
  logic [3:0][1:0]  shadow_rv;
  logic [3:0][1:0]  shadow_k;
  logic [3:0][6:0]  shadow_zc;
  logic [3:0][9:0]  shadow_f;
  logic [3:0][15:0] shadow_thr;
  logic [3:0]       hold_changed;

  assign cfg_take = cfg_req & cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_req <= 1'b0;
    else if (cfg_take)
      cfg_req <= 1'b0;
    else if (!cfg_ack_sync)
      cfg_req <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept <= 1'b0;
    else if (cfg_take)
      accept <= 1'b1;
  end

  pbd_icg u_icg_shadow (
    .clk     (clk),
    .en      (cfg_take | gate_open),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (cfg_take) begin
      for (int c = 0; c < 4; c++) begin
        shadow_thr[c] <= cfg_hold[39*c+22 +: 16];
        shadow_f[c] <= cfg_hold[39*c+12 +: 10];
        shadow_zc[c] <= cfg_hold[39*c+5 +: 7];
        shadow_k[c] <= cfg_hold[39*c+3 +: 2];
        shadow_rv[c] <= cfg_hold[39*c+1 +: 2];
        shadow_enable[c] <= cfg_hold[39*c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      hold_changed[c] = cfg_hold[39*c+38];
  end

  assign thr0 = shadow_thr[0];
  assign thr1 = shadow_thr[1];
  assign thr2 = shadow_thr[2];
  assign thr3 = shadow_thr[3];

  // STATUS INPUT
  logic       status_valid;
  logic [1:0] status_slot;
  logic       status_pass;
  logic       status_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dst_ready <= 1'b0;
    else
      dst_ready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    status_valid <= dst_valid;
    status_slot <= dst_slot;
    status_pass <= dst_crc_pass;
    status_ready <= dst_ready;
  end

  // SLOT STATE
  logic [3:0]       chain_open;
  logic [3:0][1:0]  chain_carrier;
  logic [3:0][6:0]  chain_zc;
  logic [3:0][9:0]  chain_f;
  logic [3:0][1:0]  chain_k;
  logic [3:0][1:0]  chain_rv;
  logic [3:0]       inflight;
  logic [3:0]       passed;
  logic [3:0]       pending;
  logic [3:0]       streaming;
  logic [3:0]       outstanding;
  logic [3:0]       outstanding_final;
  logic [3:0][8:0]  slot_words;
  logic [3:0][3:0]  slot_tail;

  logic [3:0] plan_set;
  logic [3:0] slot_free;
  logic [3:0] chain_clear;
  logic [3:0] alloc;
  logic [3:0] pass_drop;
  logic [3:0] status_hit;
  logic [3:0] mark;
  logic [3:0] stream_take;
  logic [3:0] stream_done;
  logic       plan_take;
  logic       readout_take;
  logic [8:0] take_words;

  assign plan_take = plan_valid & plan_ready;
  assign readout_take = ro_start_valid & ro_start_ready;
  assign take_words = plan_lcb[12:4] + 9'(plan_lcb[3:0] != 4'd0);

  // EVALUATION REGISTERS
  eval_state_t eval_state;
  logic [1:0]  eval_carrier;
  logic [2:0]  eval_position;
  logic        eval_flag;
  logic        eval_bad;
  logic        eval_enable;
  logic [1:0]  eval_rv;
  logic [1:0]  eval_k;
  logic [6:0]  eval_zc;
  logic [9:0]  eval_f;
  logic        eval_drop;
  logic        eval_want;
  logic        eval_final;
  logic [3:0]  reload;
  logic [3:0]  reload_taken;
  logic [3:0]  last_valid;
  logic [3:0][2:0] last_position;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic       slot_clk;
    logic       take_here;
    logic       inflight_next;
    logic       open_q;
    logic       inflight_q;
    logic       busy_seen;
    logic       passed_q;
    logic       pending_q;
    logic       streaming_q;
    logic       outstanding_q;
    logic [1:0] carrier_q;
    logic [6:0] zc_q;
    logic [9:0] f_q;
    logic [1:0] k_q;
    logic [1:0] rv_q;
    logic       final_q;
    logic       pending_final_q;
    logic       streaming_final_q;
    logic       outstanding_final_q;
    logic [8:0] words_q;
    logic [3:0] tail_q;

    assign chain_open[s] = open_q;
    assign inflight[s] = inflight_q;
    assign passed[s] = passed_q;
    assign pending[s] = pending_q;
    assign streaming[s] = streaming_q;
    assign outstanding[s] = outstanding_q;
    assign chain_carrier[s] = carrier_q;
    assign chain_zc[s] = zc_q;
    assign chain_f[s] = f_q;
    assign chain_k[s] = k_q;
    assign chain_rv[s] = rv_q;
    assign outstanding_final[s] = outstanding_final_q;
    assign slot_words[s] = words_q;
    assign slot_tail[s] = tail_q;

    assign slot_free[s] = ~open_q & ~plan_set[s] & ~inflight_q & ~pending_q & ~streaming_q & ~outstanding_q;
    assign take_here = plan_take & plan_set[s];
    assign inflight_next = take_here | (inflight_q & ~(busy_seen & ~comb_busy[s]));

    // Each slot's state is clocked only while the slot is in use or being allocated.
    pbd_icg u_icg_slot (
      .clk     (clk),
      .en      (~slot_free[s] | alloc[s] | gate_open),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        inflight_q <= 1'b0;
        busy_seen <= 1'b0;
        passed_q <= 1'b0;
        pending_q <= 1'b0;
        streaming_q <= 1'b0;
        outstanding_q <= 1'b0;
      end else begin
        if (alloc[s])
          open_q <= 1'b1;
        else if (chain_clear[s])
          open_q <= 1'b0;

        inflight_q <= inflight_next;
        if (take_here)
          busy_seen <= 1'b0;
        else if (inflight_q & comb_busy[s])
          busy_seen <= 1'b1;
        passed_q <= inflight_next & (passed_q | (pass_drop[s] & (inflight_q | take_here)));

        if (mark[s])
          pending_q <= 1'b1;
        else if (pass_drop[s] | stream_take[s])
          pending_q <= 1'b0;

        if (stream_take[s])
          streaming_q <= 1'b1;
        else if (stream_done[s])
          streaming_q <= 1'b0;

        if (stream_done[s])
          outstanding_q <= 1'b1;
        else if (status_hit[s])
          outstanding_q <= 1'b0;
      end
    end

    // CHAIN RECORD
    always_ff @(posedge slot_clk) begin
      if (alloc[s]) begin
        carrier_q <= eval_carrier;
        zc_q <= eval_zc;
        f_q <= eval_f;
        k_q <= eval_k;
        rv_q <= eval_rv;
      end
      if (take_here) begin
        final_q <= eval_final;
        words_q <= take_words;
        tail_q <= plan_lcb[3:0];
      end
      if (mark[s])
        pending_final_q <= final_q;
      if (stream_take[s])
        streaming_final_q <= pending_final_q;
      if (stream_done[s])
        outstanding_final_q <= streaming_final_q;
    end
  end

  // STATUS HANDLING
  logic status_accepted;
  logic [3:0] status_onehot;
  logic [3:0] fail_close;

  assign status_accepted = status_valid & status_ready;
  assign status_onehot = 4'b0001 << status_slot;
  assign status_hit = status_accepted ? (outstanding & status_onehot) : 4'b0000;
  assign pass_drop = status_pass ? status_hit : 4'b0000;
  assign fail_close = status_pass ? 4'b0000 : (status_hit & outstanding_final);

  // READ-OUT QUEUE
  // older[i][j] is set when slot i was marked pending before slot j.
  logic [3:0][3:0] older;
  logic [3:0]      head;
  logic [1:0]      head_slot;
  logic            head_ready;

  assign mark = comb_last & ~passed & ~pass_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j && mark[j] && !mark[i])
            older[i][j] <= 1'b1;
          else if (i != j && mark[i] && !mark[j])
            older[i][j] <= 1'b0;
          else if (i != j && mark[i] && mark[j])
            older[i][j] <= i < j;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head[j] = pending[j];
      for (int i = 0; i < 4; i++) begin
        if (pending[i] && older[i][j])
          head[j] = 1'b0;
      end
    end
  end

  always_comb begin
    head_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (head[s])
        head_slot = 2'(s);
    end
  end

  assign head_ready = |(head & ~inflight & ~outstanding) & ~|streaming & ~ro_busy & ~ro_start_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ro_start_valid <= 1'b0;
    else if (readout_take)
      ro_start_valid <= 1'b0;
    else if (head_ready)
      ro_start_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      ro_start_slot <= head_slot;
      ro_start_carrier <= chain_carrier[head_slot];
      ro_start_words <= slot_words[head_slot];
      ro_start_tail <= slot_tail[head_slot];
    end
  end

  assign stream_take = readout_take ? (4'b0001 << ro_start_slot) : 4'b0000;
  assign stream_done = ro_done ? (streaming & (4'b0001 << ro_start_slot)) : 4'b0000;

  // EVALUATION
  logic [3:0] mine;
  logic       new_bundle;
  logic       start_allowed;
  logic       position_ok;
  logic       config_ok;
  logic [3:0] bundle_close;
  logic [3:0] contradicted;
  logic [3:0] keep;
  logic [3:0] reload_drop;
  logic [1:0] record_slot;
  logic [2:0] open_count;
  logic       prefer_high_pair;
  logic [3:0] free_preferred;
  logic [3:0] free_other;
  logic [3:0] alloc_pick;
  logic       alloc_wait;
  logic       refuse;
  logic [2:0] drop_count;
  logic       eval_error;
  logic       eval_start;

  assign eval_start = (eval_state == EVAL_IDLE) & desc_valid & accept;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      mine[s] = chain_open[s] & (chain_carrier[s] == eval_carrier);
      reload_drop[s] = chain_open[s] & reload_taken[chain_carrier[s]];
    end
  end

  assign new_bundle = last_valid[eval_carrier] & (eval_position <= last_position[eval_carrier]);
  assign bundle_close = new_bundle ? mine : 4'b0000;
  assign contradicted = (new_bundle | eval_flag) ? 4'b0000 : mine;
  assign keep = (new_bundle | ~eval_flag) ? 4'b0000 : mine;

  always_comb begin
    record_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (plan_set[s])
        record_slot = 2'(s);
    end
  end

  always_comb begin
    case (eval_rv)
      2'd0: start_allowed = eval_position == 3'd0;
      2'd1: start_allowed = ~eval_position[0];
      default: start_allowed = ~(eval_k == 2'd3 && eval_position == 3'd7);
    endcase
  end

  always_comb begin
    case (eval_k)
      2'd0: position_ok = eval_position == 3'd0;
      2'd1: position_ok = eval_position < 3'd2;
      2'd2: position_ok = eval_position < 3'd4;
      default: position_ok = 1'b1;
    endcase
  end

  assign config_ok = (eval_zc != 7'd0) & (eval_zc <= 7'd81) & (eval_f <= {eval_zc, 3'b000}) & (eval_rv != 2'd3);
  assign eval_error = eval_enable & (~config_ok | ~position_ok | eval_bad);

  // Slot choice
  always_comb begin
    open_count = 3'd0;
    for (int s = 0; s < 4; s++)
      open_count = open_count + 3'(chain_open[s]);
  end

  assign prefer_high_pair = (2'(mine[2]) + 2'(mine[3])) < (2'(mine[0]) + 2'(mine[1]));
  assign free_preferred = slot_free & (prefer_high_pair ? 4'b1100 : 4'b0011);
  assign free_other = slot_free & (prefer_high_pair ? 4'b0011 : 4'b1100);

  always_comb begin
    alloc_pick = 4'b0000;
    if (free_preferred != 4'b0000)
      alloc_pick = free_preferred & ~(free_preferred - 4'd1);
    else if (free_other != 4'b0000)
      alloc_pick = free_other & ~(free_other - 4'd1);
  end

  assign refuse = (eval_state == EVAL_ALLOC) & eval_want & (open_count == 3'd4);
  assign alloc = ((eval_state == EVAL_ALLOC) & eval_want & ~refuse) ? alloc_pick : 4'b0000;
  assign alloc_wait = (eval_state == EVAL_ALLOC) & eval_want & ~refuse & (alloc_pick == 4'b0000);

  always_comb begin
    chain_clear = pass_drop | fail_close;
    if (eval_state == EVAL_RELOAD)
      chain_clear = chain_clear | reload_drop;
    if (eval_state == EVAL_BUNDLE && !eval_drop)
      chain_clear = chain_clear | bundle_close | contradicted;
  end

  always_comb begin
    drop_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (eval_state == EVAL_RELOAD && reload_drop[s] && !pass_drop[s])
        drop_count = drop_count + 3'd1;
      if (eval_state == EVAL_BUNDLE && !eval_drop && contradicted[s] && !pass_drop[s])
        drop_count = drop_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_state <= EVAL_IDLE;
      reload <= 4'b0000;
      last_valid <= 4'b0000;
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= 1'b0;
      reload <= (eval_start ? 4'b0000 : reload) | (cfg_take ? hold_changed : 4'b0000);
      case (eval_state)
        EVAL_IDLE: begin
          if (eval_start)
            eval_state <= EVAL_RELOAD;
        end
        EVAL_RELOAD: begin
          last_valid <= last_valid & ~reload_taken;
          eval_state <= EVAL_BUNDLE;
        end
        EVAL_BUNDLE: begin
          if (!eval_drop)
            last_valid[eval_carrier] <= 1'b1;
          eval_state <= EVAL_SELECT;
        end
        EVAL_SELECT: begin
          eval_state <= EVAL_ALLOC;
        end
        EVAL_ALLOC: begin
          if (!alloc_wait) begin
            desc_ready <= 1'b1;
            eval_state <= EVAL_PLAN;
          end
        end
        default: begin
          if (plan_take)
            eval_state <= EVAL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (eval_start) begin
      eval_carrier <= desc_carrier;
      eval_position <= desc_position;
      eval_flag <= desc_flag;
      eval_bad <= desc_bad;
      plan_weight <= desc_weight;
      plan_e <= desc_e;
      reload_taken <= reload;
      eval_enable <= shadow_enable[desc_carrier];
      eval_rv <= shadow_rv[desc_carrier];
      eval_k <= shadow_k[desc_carrier];
      eval_zc <= shadow_zc[desc_carrier];
      eval_f <= shadow_f[desc_carrier];
    end
    if (eval_state == EVAL_RELOAD)
      eval_drop <= ~eval_enable | ~config_ok | ~position_ok | eval_bad;
    if (eval_state == EVAL_BUNDLE) begin
      eval_want <= ~eval_drop & eval_flag & start_allowed;
      if (!eval_drop)
        last_position[eval_carrier] <= eval_position;
    end
    // Open chains keep the parameters they were opened with.
    if (eval_state == EVAL_SELECT && plan_set != 4'b0000) begin
      eval_rv <= chain_rv[record_slot];
      eval_k <= chain_k[record_slot];
      eval_zc <= chain_zc[record_slot];
      eval_f <= chain_f[record_slot];
    end
  end

  assign plan_carrier = eval_carrier;

  // PLAN PARAMETERS
  logic [1:0]  occasion_rv;
  logic [12:0] zc_multiple;
  logic [12:0] zc_times_50;
  logic [12:0] zc_wide;
  logic [12:0] f_wide;
  logic [2:0]  last_index;

  assign zc_wide = 13'(eval_zc);
  assign f_wide = 13'(eval_f);

  always_comb begin
    case (eval_rv)
      2'd0: begin
        case (eval_position[1:0])
          2'd0: occasion_rv = 2'd0;
          2'd1: occasion_rv = 2'd2;
          2'd2: occasion_rv = 2'd3;
          default: occasion_rv = 2'd1;
        endcase
      end
      2'd1: occasion_rv = eval_position[0] ? 2'd3 : 2'd0;
      default: occasion_rv = 2'd0;
    endcase
  end

  always_comb begin
    case (occasion_rv)
      2'd1: zc_multiple = (zc_wide << 3) + (zc_wide << 2) + zc_wide;
      2'd2: zc_multiple = (zc_wide << 4) + (zc_wide << 3) + zc_wide;
      2'd3: zc_multiple = (zc_wide << 5) + (zc_wide << 3) + (zc_wide << 1) + zc_wide;
      default: zc_multiple = 13'd0;
    endcase
  end

  assign zc_times_50 = (zc_wide << 5) + (zc_wide << 4) + (zc_wide << 1);
  assign last_index = 3'((4'd1 << eval_k) - 4'd1);

  always_ff @(posedge clk) begin
    if (eval_state == EVAL_ALLOC) begin
      plan_k0 <= (occasion_rv == 2'd0) ? 12'd0 : 12'(zc_multiple - f_wide);
      plan_lcb <= zc_times_50 - f_wide;
      eval_final <= eval_position == last_index;
    end
  end

  // PLAN SET AND ORDER
  logic [3:0] plan_set_next;
  logic [2:0] order_count;
  logic [7:0] order_slots;
  logic       plan_blocked;

  always_comb begin
    plan_set_next = plan_set;
    if (eval_state == EVAL_BUNDLE)
      plan_set_next = eval_drop ? 4'b0000 : keep;
    plan_set_next = plan_set_next | alloc;
    if (plan_take)
      plan_set_next = 4'b0000;
    plan_set_next = plan_set_next & ~pass_drop;
  end

  // Slots alternate bank pairs, the pair with more slots first and pair 0 on a tie,
  // the lower slot first within a pair. The order is registered from the set, so
  // the plan is offered only once the set has held for a cycle.
  logic [1:0]      low_pair_size;
  logic [1:0]      high_pair_size;
  logic            high_pair_first;
  logic [1:0][1:0] low_pair_slots;
  logic [1:0][1:0] high_pair_slots;
  logic [1:0][1:0] first_slots;
  logic [1:0][1:0] second_slots;
  logic [1:0]      first_size;
  logic [1:0]      second_size;

  assign low_pair_size = 2'(plan_set[0]) + 2'(plan_set[1]);
  assign high_pair_size = 2'(plan_set[2]) + 2'(plan_set[3]);
  assign high_pair_first = high_pair_size > low_pair_size;
  assign low_pair_slots[0] = plan_set[0] ? 2'd0 : 2'd1;
  assign low_pair_slots[1] = 2'd1;
  assign high_pair_slots[0] = plan_set[2] ? 2'd2 : 2'd3;
  assign high_pair_slots[1] = 2'd3;
  assign first_slots = high_pair_first ? high_pair_slots : low_pair_slots;
  assign second_slots = high_pair_first ? low_pair_slots : high_pair_slots;
  assign first_size = high_pair_first ? high_pair_size : low_pair_size;
  assign second_size = high_pair_first ? low_pair_size : high_pair_size;

  // The first pair never holds fewer slots than the second, so the order is
  // first[0], second[0] or first[1], first[1], second[1], cut at the count.
  assign order_count = 3'(first_size) + 3'(second_size);
  assign order_slots[1:0] = (order_count >= 3'd1) ? first_slots[0] : 2'd0;
  assign order_slots[3:2] = (order_count < 3'd2) ? 2'd0 : (second_size != 2'd0) ? second_slots[0] : first_slots[1];
  assign order_slots[5:4] = (order_count >= 3'd3) ? first_slots[1] : 2'd0;
  assign order_slots[7:6] = (order_count == 3'd4) ? second_slots[1] : 2'd0;

  assign plan_blocked = |(plan_set_next & (inflight | pending | streaming));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_set <= 4'b0000;
      plan_valid <= 1'b0;
      map_clear <= 4'b0000;
    end else begin
      plan_set <= plan_set_next;
      plan_valid <= (eval_state == EVAL_PLAN) & ~plan_take & ~plan_blocked & (plan_set_next == plan_set);
      map_clear <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    plan_slots <= order_slots;
    plan_count <= order_count;
  end

  // EVENT COUNTERS
  logic         increment_occ;
  logic         increment_det;
  logic         increment_open;
  logic [2:0]   increment_drop;
  logic         increment_refuse;
  logic         increment_pass;
  logic [1:0]   increment_err;
  logic         counter_clk;
  logic         counter_event;
  logic [31:0]  count_occ;
  logic [31:0]  count_det;
  logic [31:0]  count_open;
  logic [31:0]  count_drop;
  logic [31:0]  count_refuse;
  logic [31:0]  count_pass;
  logic [31:0]  count_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_occ <= 1'b0;
      increment_det <= 1'b0;
      increment_open <= 1'b0;
      increment_drop <= 3'd0;
      increment_refuse <= 1'b0;
      increment_pass <= 1'b0;
      increment_err <= 2'd0;
    end else begin
      increment_occ <= eval_state == EVAL_RELOAD;
      increment_det <= (eval_state == EVAL_BUNDLE) & ~eval_drop & eval_flag;
      increment_open <= |alloc;
      increment_drop <= drop_count;
      increment_refuse <= refuse;
      increment_pass <= |pass_drop;
      increment_err <= 2'((eval_state == EVAL_RELOAD) & eval_error) + 2'(len_error);
    end
  end

  assign counter_event = increment_occ | increment_det | increment_open | (increment_drop != 3'd0) | increment_refuse | increment_pass | (increment_err != 2'd0);

  pbd_icg u_icg_counter (
    .clk     (clk),
    .en      (counter_event | gate_open),
    .test_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count_occ <= '0;
      count_det <= '0;
      count_open <= '0;
      count_drop <= '0;
      count_refuse <= '0;
      count_pass <= '0;
      count_err <= '0;
    end else begin
      count_occ <= count_occ + 32'(increment_occ);
      count_det <= count_det + 32'(increment_det);
      count_open <= count_open + 32'(increment_open);
      count_drop <= count_drop + 32'(increment_drop);
      count_refuse <= count_refuse + 32'(increment_refuse);
      count_pass <= count_pass + 32'(increment_pass);
      count_err <= count_err + 32'(increment_err);
    end
  end

  // SNAPSHOT CROSSING
  // The acknowledge and its load flag carry no reset. A compute reset then never
  // drops an acknowledge that the fabric side may be acting on, and the hold is
  // reloaded only through a fresh request. They settle from the request alone.
  logic snap_capture;
  logic snap_loaded;
  logic snap_clk;

  assign snap_capture = rst_n & snap_req_sync & ~snap_ack & ~snap_loaded;

  always_ff @(posedge clk) begin
    snap_loaded <= snap_capture;
    if (snap_loaded)
      snap_ack <= 1'b1;
    else if (!snap_req_sync)
      snap_ack <= 1'b0;
  end

  pbd_icg u_icg_snap (
    .clk     (clk),
    .en      (snap_capture | gate_open),
    .test_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (snap_capture)
      snap_hold <= {count_err, count_pass, count_refuse, count_drop, count_open, count_det, count_occ};
  end

endmodule

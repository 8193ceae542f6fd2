// Configured-grant PUSCH blind detector and repetition combiner.
module mieres_pbd #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         dmrs_valid,
  input  logic         dmrs_sop,
  input  logic         dmrs_eop,
  output logic         dmrs_ready,
  input  logic [127:0] dmrs_data,

  input  logic         llr_valid,
  input  logic         llr_sop,
  input  logic         llr_eop,
  output logic         llr_ready,
  input  logic [127:0] llr_data,

  output logic         dec_valid,
  output logic         dec_sop,
  output logic         dec_eop,
  output logic [1:0]   dec_slot,
  output logic [1:0]   dec_carrier,
  output logic [127:0] dec_data,
  input  logic         dec_ready,

  input  logic         dst_valid,
  input  logic [1:0]   dst_slot,
  input  logic         dst_crc_pass,
  output logic         dst_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'h00;

  // RESETS
  logic compute_rst_n;
  logic fabric_rst_n;
  logic gate_open;

  pbd_reset_sync #(.STAGES(2)) u_reset_sync_compute (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (compute_rst_n)
  );

  // AMBA releases the fabric reset synchronously, so one retiming flop is enough
  // and the first transfer after release is not lost.
  pbd_reset_sync #(.STAGES(1)) u_reset_sync_fabric (
    .clk       (ahb_hclk),
    .rst_in_n  (ahb_hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  assign gate_open = ~compute_rst_n | scan_mode;

  // DETECTOR TO MANAGER
  logic        desc_valid;
  logic        desc_ready;
  logic [1:0]  desc_carrier;
  logic [2:0]  desc_position;
  logic [7:0]  desc_weight;
  logic [15:0] desc_e;
  logic        desc_flag;
  logic        desc_bad;
  logic [15:0] thr0;
  logic [15:0] thr1;
  logic [15:0] thr2;
  logic [15:0] thr3;
  logic        accept;

  // MANAGER TO ADDRESS GENERATOR
  logic        plan_valid;
  logic        plan_ready;
  logic [1:0]  plan_carrier;
  logic [15:0] plan_e;
  logic [11:0] plan_k0;
  logic [12:0] plan_lcb;
  logic [7:0]  plan_weight;
  logic [2:0]  plan_count;
  logic [7:0]  plan_slots;

  // ADDRESS GENERATOR TO COMBINER
  logic         op_valid;
  logic         op_ready;
  logic [7:0]   op_word;
  logic [127:0] op_llr;
  logic [15:0]  op_mask;
  logic         op_last;
  logic [7:0]   op_weight;
  logic [2:0]   op_count;
  logic [7:0]   op_slots;
  logic         plan_start;

  // COMBINER TO MANAGER
  logic [3:0] comb_busy;
  logic [3:0] comb_last;
  logic       len_error;
  logic [3:0] map_clear;

  // READ-OUT
  logic         ro_start_valid;
  logic         ro_start_ready;
  logic [1:0]   ro_start_slot;
  logic [1:0]   ro_start_carrier;
  logic [8:0]   ro_start_words;
  logic [3:0]   ro_start_tail;
  logic         ro_busy;
  logic         ro_done;
  logic         ro_rd_req;
  logic [1:0]   ro_rd_slot;
  logic [7:0]   ro_rd_word;
  logic         ro_rd_grant;
  logic         ro_data_valid;
  logic [127:0] ro_data;

  // CROSSINGS
  logic         cfg_req;
  logic         cfg_ack;
  logic [155:0] cfg_hold;
  logic         snap_req;
  logic         snap_ack;
  logic [223:0] snap_hold;

  // UNITS
  pbd_dmrs_det u_dmrs_det (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .dmrs_valid    (dmrs_valid),
    .dmrs_sop      (dmrs_sop),
    .dmrs_eop      (dmrs_eop),
    .dmrs_ready    (dmrs_ready),
    .dmrs_data     (dmrs_data),
    .thr0          (thr0),
    .thr1          (thr1),
    .thr2          (thr2),
    .thr3          (thr3),
    .accept        (accept),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_carrier  (desc_carrier),
    .desc_position (desc_position),
    .desc_weight   (desc_weight),
    .desc_e        (desc_e),
    .desc_flag     (desc_flag),
    .desc_bad      (desc_bad)
  );

  pbd_hyp_mgr u_hyp_mgr (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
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

  pbd_addr_gen u_addr_gen (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_sop          (llr_sop),
    .llr_eop          (llr_eop),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .plan_valid       (plan_valid),
    .plan_ready       (plan_ready),
    .plan_carrier     (plan_carrier),
    .plan_e           (plan_e),
    .plan_k0          (plan_k0),
    .plan_lcb         (plan_lcb),
    .plan_weight      (plan_weight),
    .plan_count       (plan_count),
    .plan_slots       (plan_slots),
    .plan_start       (plan_start),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_word          (op_word),
    .op_llr           (op_llr),
    .op_mask          (op_mask),
    .op_last          (op_last),
    .op_weight        (op_weight),
    .op_count         (op_count),
    .op_slots         (op_slots),
    .len_error        (len_error)
  );

  pbd_combiner #(.LANES(LANES)) u_combiner (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .plan_start       (plan_start),
    .plan_slots       (plan_slots),
    .plan_count       (plan_count),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_word          (op_word),
    .op_llr           (op_llr),
    .op_mask          (op_mask),
    .op_last          (op_last),
    .op_weight        (op_weight),
    .op_count         (op_count),
    .op_slots         (op_slots),
    .comb_busy        (comb_busy),
    .comb_last        (comb_last),
    .map_clear        (map_clear),
    .ro_rd_req        (ro_rd_req),
    .ro_rd_slot       (ro_rd_slot),
    .ro_rd_word       (ro_rd_word),
    .ro_rd_grant      (ro_rd_grant),
    .ro_data_valid    (ro_data_valid),
    .ro_data          (ro_data)
  );

  pbd_readout u_readout (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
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

  pbd_ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .clk           (ahb_hclk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_held      (accept),
    .cfg_ack       (cfg_ack),
    .cfg_hold      (cfg_hold),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_hold     (snap_hold)
  );

endmodule

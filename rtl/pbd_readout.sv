// Read-out unit: streams one combined slot at a time to the LDPC decoder.
module pbd_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,

  input  logic         ro_start_valid,
  output logic         ro_start_ready,
  input  logic [1:0]   ro_start_slot,
  input  logic [1:0]   ro_start_carrier,
  input  logic [8:0]   ro_start_words,
  input  logic [3:0]   ro_start_tail,
  output logic         ro_busy,
  output logic         ro_done,

  output logic         ro_rd_req,
  output logic [1:0]   ro_rd_slot,
  output logic [7:0]   ro_rd_word,
  input  logic         ro_rd_grant,
  input  logic         ro_data_valid,
  input  logic [127:0] ro_data,

  output logic         dec_valid,
  output logic         dec_sop,
  output logic         dec_eop,
  output logic [1:0]   dec_slot,
  output logic [1:0]   dec_carrier,
  output logic [127:0] dec_data,
  input  logic         dec_ready
);

  localparam int DEPTH = 4;

  // CLOCK GATE
  logic readout_clk;

  pbd_icg u_icg_readout (
    .clk     (clk),
    .en      (ro_busy | ro_start_valid | ro_done | gate_open),
    .test_en (scan_en),
    .gclk    (readout_clk)
  );

  // STREAM CONTROL
  logic       start_take;
  logic       eop_moved;
  logic [7:0] last_word;
  logic [15:0] tail_lanes;

  assign ro_start_ready = ~ro_busy;
  assign start_take = ro_start_valid & ~ro_busy;
  assign eop_moved = dec_valid & dec_eop & dec_ready;

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      ro_busy <= 1'b0;
      ro_done <= 1'b0;
    end else begin
      ro_done <= eop_moved;
      if (start_take)
        ro_busy <= 1'b1;
      else if (eop_moved)
        ro_busy <= 1'b0;
    end
  end

  always_ff @(posedge readout_clk) begin
    if (start_take) begin
      ro_rd_slot <= ro_start_slot;
      last_word <= 8'(ro_start_words - 9'd1);
      for (int i = 0; i < 16; i++)
        tail_lanes[i] <= (ro_start_tail == 4'd0) || (4'(i) < ro_start_tail);
    end
  end

  // READ REQUESTS
  // A read is requested only against a free FIFO entry, counted from the grant
  // until the word leaves the FIFO, because the combiner returns every granted
  // word three cycles later with no way to hold it.
  logic       grant;
  logic       requested_all;
  logic       last_request;
  logic [2:0] credits;
  logic       credit_return;
  logic [2:0] credits_kept;
  logic [2:0] credits_spent;
  logic       request_kept;
  logic       request_spent;
  logic [7:0] word_following;

  // ro_rd_grant arrives late in the cycle, so every term is prepared for both
  // of its values and the grant only selects.
  assign grant = ro_rd_req & ro_rd_grant;
  assign last_request = ro_rd_word == last_word;
  assign credits_kept = credits + 3'(credit_return);
  assign credits_spent = credits_kept - 3'd1;
  assign request_kept = ro_busy & ~requested_all & (credits_kept != 3'd0);
  assign request_spent = ro_busy & ~last_request & (credits_spent != 3'd0);
  assign word_following = ro_rd_word + 8'd1;

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      ro_rd_req <= 1'b0;
      ro_rd_word <= 8'd0;
      requested_all <= 1'b0;
      credits <= 3'(DEPTH);
    end else if (start_take) begin
      ro_rd_req <= 1'b1;
      ro_rd_word <= 8'd0;
      requested_all <= 1'b0;
      credits <= credits_kept;
    end else begin
      ro_rd_req <= grant ? request_spent : request_kept;
      ro_rd_word <= grant ? word_following : ro_rd_word;
      requested_all <= requested_all | (grant & last_request);
      credits <= grant ? credits_spent : credits_kept;
    end
  end

  // ARRIVING WORDS
  logic [7:0]   arrive_word;
  logic         arrive_sop;
  logic         arrive_eop;
  logic [127:0] arrive_data;

  assign arrive_sop = arrive_word == 8'd0;
  assign arrive_eop = arrive_word == last_word;

  always_comb begin
    for (int i = 0; i < 16; i++)
      arrive_data[8*i +: 8] = (arrive_eop && !tail_lanes[i]) ? 8'd0 : ro_data[8*i +: 8];
  end

  always_ff @(posedge readout_clk) begin
    if (!rst_n)
      arrive_word <= 8'd0;
    else if (start_take)
      arrive_word <= 8'd0;
    else if (ro_data_valid)
      arrive_word <= arrive_word + 8'd1;
  end

  // OUTPUT FIFO
  logic [DEPTH-1:0][127:0] fifo_data;
  logic [DEPTH-1:0]        fifo_sop;
  logic [DEPTH-1:0]        fifo_eop;
  logic [1:0]              fifo_write;
  logic [1:0]              fifo_read;
  logic [2:0]              fifo_count;
  logic                    fifo_empty;
  logic                    fifo_push;
  logic                    fifo_pop;
  logic                    skid_push;
  logic                    bypass;
  logic                    skid_valid;
  logic [127:0]            next_data;
  logic                    next_sop;
  logic                    next_eop;

  assign fifo_empty = fifo_count == 3'd0;
  assign skid_push = ~skid_valid & (~fifo_empty | ro_data_valid);
  assign bypass = skid_push & fifo_empty;
  assign fifo_push = ro_data_valid & ~bypass;
  assign fifo_pop = skid_push & ~fifo_empty;
  assign credit_return = skid_push;
  assign next_data = fifo_empty ? arrive_data : fifo_data[fifo_read];
  assign next_sop = fifo_empty ? arrive_sop : fifo_sop[fifo_read];
  assign next_eop = fifo_empty ? arrive_eop : fifo_eop[fifo_read];

  always_ff @(posedge readout_clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write] <= arrive_data;
      fifo_sop[fifo_write] <= arrive_sop;
      fifo_eop[fifo_write] <= arrive_eop;
    end
  end

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // DECODER OUTPUT STAGE
  // The port flops and one skid entry form a two-word buffer that words enter from
  // flops alone. dec_ready reaches only the control flops and the enables of the
  // two data clock gates, which keeps its fan-out small behind its input budget.
  logic         skid_sop;
  logic         skid_eop;
  logic [127:0] skid_data;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         output_clk;
  logic         skid_clk;

  assign output_free = ~dec_valid | dec_ready;
  assign output_load = output_free & (skid_valid | skid_push);
  assign skid_load = ~output_free & skid_push;

  always_ff @(posedge readout_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_sop <= 1'b0;
      dec_eop <= 1'b0;
      dec_slot <= 2'd0;
      dec_carrier <= 2'd0;
    end else begin
      if (start_take) begin
        dec_slot <= ro_start_slot;
        dec_carrier <= ro_start_carrier;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
        dec_valid <= skid_valid | skid_push;
        dec_sop <= skid_valid ? skid_sop : next_sop;
        dec_eop <= skid_valid ? skid_eop : next_eop;
      end else if (skid_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  pbd_icg u_icg_output (
    .clk     (clk),
    .en      (output_load | gate_open),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  pbd_icg u_icg_skid (
    .clk     (clk),
    .en      (skid_load | gate_open),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge output_clk)
    dec_data <= skid_valid ? skid_data : next_data;

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
    skid_sop <= next_sop;
    skid_eop <= next_eop;
  end

endmodule

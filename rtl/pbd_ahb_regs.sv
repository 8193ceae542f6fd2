// AHB-Lite register block with the fabric side of the configuration and snapshot crossings.
module pbd_ahb_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         cfg_req,
  input  logic         cfg_held,      // compute side holds a copy since its reset
  output logic         cfg_ack,
  output logic [155:0] cfg_hold,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [223:0] snap_hold
);

  localparam logic [9:0] INDEX_ID    = 10'h000;
  localparam logic [9:0] INDEX_SNAP  = 10'h002;
  localparam logic [9:0] INDEX_CFGST = 10'h003;
  localparam logic [9:0] INDEX_OCC   = 10'h004;
  localparam logic [9:0] INDEX_ERR   = 10'h00A;
  localparam logic [5:0] PAGE_CARRIER = 6'h04;

  // CROSSING SYNCHRONIZERS
  logic cfg_req_sync;
  logic cfg_held_sync;
  logic snap_ack_sync;

  pbd_sync #(.WIDTH(1)) u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  pbd_sync #(.WIDTH(1)) u_sync_cfg_held (
    .clk (clk),
    .d   (cfg_held),
    .q   (cfg_held_sync)
  );

  pbd_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // ADDRESS PHASE
  logic       address_phase;
  logic       size_ok;
  logic       offset_ok;
  logic       mapped;
  logic       legal;
  logic       read_only;
  logic [9:0] address_index;

  assign address_index = ahb_haddr[11:2];
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;
  assign offset_ok = ahb_haddr[1:0] == 2'b00;

  always_comb begin
    mapped = 1'b0;
    if (address_index == INDEX_ID)
      mapped = 1'b1;
    if (address_index == INDEX_SNAP || address_index == INDEX_CFGST)
      mapped = 1'b1;
    if (address_index >= INDEX_OCC && address_index <= INDEX_ERR)
      mapped = 1'b1;
    if (address_index[9:4] == PAGE_CARRIER && address_index[1:0] != 2'b11)
      mapped = 1'b1;
  end

  assign legal = size_ok & offset_ok & mapped;
  assign read_only = address_index == INDEX_ID || address_index == INDEX_CFGST
                     || (address_index >= INDEX_OCC && address_index <= INDEX_ERR);

  // DATA PHASE
  // The phase flops carry no reset, so that a transfer sampled at the edge where
  // the retimed reset releases is still performed. Its effect lands one edge later,
  // when every register is out of reset.
  logic       write_pending;
  logic [9:0] write_index;

  always_ff @(posedge clk) begin
    write_pending <= address_phase & legal & ahb_hwrite;
    write_index <= address_index;
  end

  logic       write_carrier_page;
  logic [1:0] write_carrier;
  logic       write_snap;

  assign write_carrier_page = write_pending & (write_index[9:4] == PAGE_CARRIER);
  assign write_carrier = write_index[3:2];
  assign write_snap = write_pending & (write_index == INDEX_SNAP);

  // CARRIER REGISTERS
  logic [3:0]       cfg_enable;
  logic [3:0][1:0]  cfg_rv;
  logic [3:0][1:0]  cfg_k;
  logic [3:0][6:0]  cfg_zc;
  logic [3:0][9:0]  cfg_f;
  logic [3:0][15:0] cfg_thr;
  logic [3:0]       changed;

  logic [3:0]       cfg_enable_next;
  logic [3:0][1:0]  cfg_rv_next;
  logic [3:0][1:0]  cfg_k_next;
  logic [3:0][6:0]  cfg_zc_next;
  logic [3:0][9:0]  cfg_f_next;
  logic [3:0][15:0] cfg_thr_next;
  logic [3:0]       changed_next;
  logic             hold_load;

  always_comb begin
    cfg_enable_next = cfg_enable;
    cfg_rv_next = cfg_rv;
    cfg_k_next = cfg_k;
    cfg_zc_next = cfg_zc;
    cfg_f_next = cfg_f;
    cfg_thr_next = cfg_thr;
    changed_next = hold_load ? 4'b0000 : changed;
    if (write_carrier_page) begin
      changed_next[write_carrier] = 1'b1;
      case (write_index[1:0])
        2'd0: begin
          cfg_enable_next[write_carrier] = ahb_hwdata[0];
          cfg_rv_next[write_carrier] = ahb_hwdata[2:1];
          cfg_k_next[write_carrier] = ahb_hwdata[5:4];
        end
        2'd1: begin
          cfg_zc_next[write_carrier] = ahb_hwdata[6:0];
          cfg_f_next[write_carrier] = ahb_hwdata[25:16];
        end
        default: begin
          cfg_thr_next[write_carrier] = ahb_hwdata[15:0];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_rv <= '0;
      cfg_k <= '0;
      cfg_zc <= '0;
      cfg_f <= '0;
      cfg_thr <= '0;
      changed <= 4'b1111;
    end else begin
      cfg_enable <= cfg_enable_next;
      cfg_rv <= cfg_rv_next;
      cfg_k <= cfg_k_next;
      cfg_zc <= cfg_zc_next;
      cfg_f <= cfg_f_next;
      cfg_thr <= cfg_thr_next;
      changed <= changed_next;
    end
  end

  // CONFIGURATION CROSSING
  logic       hold_loaded;
  logic       request_fell;
  logic       copy_taken;
  logic [3:0] copying;
  logic [3:0] copying_next;

  assign hold_load = cfg_req_sync & ~cfg_ack & ~hold_loaded;

  // The request falls after the acknowledge both when the manager takes the
  // copy and when a compute reset cuts the handshake short. The held level
  // tells the two apart. It is read one edge after the fall, because its
  // synchronizer can resolve an edge later than the request's.
  assign copy_taken = request_fell & cfg_held_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_loaded <= 1'b0;
      cfg_ack <= 1'b0;
      request_fell <= 1'b0;
    end else begin
      hold_loaded <= hold_load;
      if (hold_loaded)
        cfg_ack <= 1'b1;
      else if (!cfg_req_sync)
        cfg_ack <= 1'b0;
      request_fell <= cfg_ack & ~cfg_req_sync;
    end
  end

  // Changes in flight stay marked until a copy that carries them is taken.
  // A copy cut short leaves them marked, and the next copy carries them too.
  assign copying_next = (copy_taken ? 4'b0000 : copying) | (hold_load ? changed : 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n)
      copying <= 4'b0000;
    else
      copying <= copying_next;
  end

  // The holding register has no reset, so a fabric reset never changes data that
  // the compute side may be sampling.
  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int c = 0; c < 4; c++)
        cfg_hold[39*c +: 39] <= {changed[c], cfg_thr[c], cfg_f[c], cfg_zc[c], cfg_k[c], cfg_rv[c], cfg_enable[c]};
    end
  end

  // SNAPSHOT CROSSING
  logic         snap_pending;
  logic         snap_done;
  logic         snap_busy;
  logic         snap_take;
  logic         snap_pending_next;
  logic         snap_req_next;
  logic         snap_done_next;
  logic [223:0] counters;

  assign snap_busy = snap_pending | snap_req;
  assign snap_take = snap_req & snap_ack_sync;

  always_comb begin
    snap_pending_next = snap_pending;
    snap_req_next = snap_req;
    snap_done_next = snap_done;
    if (write_snap && ahb_hwdata[0] && !snap_busy) begin
      snap_pending_next = 1'b1;
      snap_done_next = 1'b0;
    end
    if (snap_pending && !snap_req && !snap_ack_sync) begin
      snap_pending_next = 1'b0;
      snap_req_next = 1'b1;
    end
    if (snap_take) begin
      snap_req_next = 1'b0;
      snap_done_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      snap_pending <= snap_pending_next;
      snap_req <= snap_req_next;
      snap_done <= snap_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      counters <= '0;
    else if (snap_take)
      counters <= snap_hold;
  end

  // READ DATA
  // Writable fields are read from their next state, so a read right behind a
  // write to the same register returns the written value. Counters are read from
  // their registers to keep crossing data out of the read path.
  logic [31:0] read_value;
  logic [1:0]  read_carrier;

  assign read_carrier = address_index[3:2];

  always_comb begin
    read_value = '0;
    if (address_index == INDEX_ID) begin
      read_value[31:16] = 16'h5042;
      read_value[15:8] = 8'(LANES);
      read_value[7:0] = 8'h02;
    end
    if (address_index == INDEX_SNAP) begin
      read_value[0] = snap_pending_next | snap_req_next;
      read_value[1] = snap_done_next;
    end
    if (address_index == INDEX_CFGST)
      read_value[3:0] = changed_next | copying_next;
    for (int i = 0; i < 7; i++) begin
      if (address_index == INDEX_OCC + 10'(i))
        read_value = counters[32*i +: 32];
    end
    if (address_index[9:4] == PAGE_CARRIER) begin
      case (address_index[1:0])
        2'd0: begin
          read_value[0] = cfg_enable_next[read_carrier];
          read_value[2:1] = cfg_rv_next[read_carrier];
          read_value[5:4] = cfg_k_next[read_carrier];
        end
        2'd1: begin
          read_value[6:0] = cfg_zc_next[read_carrier];
          read_value[25:16] = cfg_f_next[read_carrier];
        end
        2'd2: begin
          read_value[15:0] = cfg_thr_next[read_carrier];
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk)
    ahb_hrdata <= (address_phase & legal & ~ahb_hwrite) ? read_value : '0;

  // RESPONSE
  // A write to a read-only register is refused on the bus. It would have no
  // effect anyway, since no register decodes it.
  // The first response carries no reset, like the phase flops, so that a
  // transfer sampled at the edge where the retimed reset releases is refused
  // too. The bus is idle in reset, which keeps hreadyout high there.
  logic error_phase;

  assign error_phase = address_phase & (~legal | (ahb_hwrite & read_only));

  always_ff @(posedge clk) begin
    ahb_hreadyout <= ~error_phase;
    ahb_hresp <= error_phase | (rst_n & ahb_hresp & ~ahb_hreadyout);
  end

endmodule

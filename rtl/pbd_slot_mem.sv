// Slot memory: SRAM macros in four banks, bank mapping and port arbitration.
`ifndef PBD_SRAM_WIDTH
`define PBD_SRAM_WIDTH 64
`endif
module pbd_slot_mem #(
  parameter int LANES = 16,
  parameter int SRAM_WIDTH = `PBD_SRAM_WIDTH  // 64: two 256x64 macros a bank, 128: one 256x128
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_open,
  input  logic               scan_en,

  // combine write, presented in the next cycle
  input  logic               write_valid,
  input  logic [1:0]         write_slot,
  input  logic [7:0]         write_word,
  input  logic               write_half,     // hi half, with 8 lanes
  input  logic [LANES*8-1:0] write_data,

  // combine read
  input  logic               read_valid,
  input  logic [1:0]         read_slot,
  input  logic [7:0]         read_word,
  input  logic               read_half,
  output logic               read_grant,
  output logic [LANES*8-1:0] read_data,      // the cycle after the read is presented

  // read-out read
  input  logic               ro_valid,
  input  logic [1:0]         ro_slot,
  input  logic [7:0]         ro_word,
  output logic               ro_grant,
  output logic [127:0]       ro_data
);

  localparam bit HALVES = (LANES == 8);
  localparam bit WIDE = (SRAM_WIDTH == 128);

  // A 128-bit word has no write mask, so the half-word writes of 8 lanes need 64-bit macros.
  if (SRAM_WIDTH != 64 && !(WIDE && !HALVES)) begin : gen_setting_error
    $error("SRAM_WIDTH %0d with %0d lanes is not a slot memory setting", SRAM_WIDTH, LANES);
  end

  // BANK MAPPING
  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic [1:0] ro_bank;
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic [7:0] ro_addr;

  assign write_bank = {write_slot[1], write_word[0]};
  assign read_bank = {read_slot[1], read_word[0]};
  assign ro_bank = {ro_slot[1], ro_word[0]};
  assign write_addr = {write_slot[0], write_word[7:1]};
  assign read_addr = {read_slot[0], read_word[7:1]};
  assign ro_addr = {ro_slot[0], ro_word[7:1]};

  // MACROS USED BY EACH REQUEST
  logic [3:0] write_lo;
  logic [3:0] write_hi;
  logic [3:0] read_lo;
  logic [3:0] read_hi;
  logic [3:0] ro_both;
  logic [3:0] read_go_lo;
  logic [3:0] read_go_hi;
  logic [3:0] ro_go;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_lo[b] = write_valid && write_bank == 2'(b) && !(HALVES && write_half);
      write_hi[b] = write_valid && write_bank == 2'(b) && !(HALVES && !write_half);
      read_lo[b] = read_bank == 2'(b) && !(HALVES && read_half);
      read_hi[b] = read_bank == 2'(b) && !(HALVES && !read_half);
      ro_both[b] = ro_bank == 2'(b);
    end
  end

  // ARBITRATION
  // Writes always go ahead. A read is granted only on macros that no write uses in that cycle.
  assign read_grant = read_valid && !(|(read_lo & write_lo)) && !(|(read_hi & write_hi));
  assign read_go_lo = read_grant ? read_lo : 4'b0000;
  assign read_go_hi = read_grant ? read_hi : 4'b0000;
  assign ro_grant = ro_valid && !(|(ro_both & (write_lo | read_go_lo))) && !(|(ro_both & (write_hi | read_go_hi)));
  assign ro_go = ro_grant ? ro_both : 4'b0000;

  // READ DATA SELECTS
  logic [1:0] read_bank_q [2];
  logic [1:0] ro_bank_q   [2];

  always_ff @(posedge clk) begin
    read_bank_q[0] <= read_bank;
    ro_bank_q[0] <= ro_bank;
    read_bank_q[1] <= read_bank_q[0];
    ro_bank_q[1] <= ro_bank_q[0];
  end

  // MACROS
  logic [63:0] rdata_lo [4];
  logic [63:0] rdata_hi [4];

  // Each setting's loop is empty in the other, so the two-macro banks keep
  // their instance names.
  for (genvar b = 0; b < (WIDE ? 0 : 4); b++) begin : gen_bank
    logic [7:0]  addr_lo;
    logic [7:0]  addr_hi;
    logic [63:0] wdata_lo;
    logic [63:0] wdata_hi;

    assign addr_lo = write_lo[b] ? write_addr : read_go_lo[b] ? read_addr : ro_addr;
    assign addr_hi = write_hi[b] ? write_addr : read_go_hi[b] ? read_addr : ro_addr;
    assign wdata_lo = write_data[63:0];
    assign wdata_hi = write_data[LANES*8-1 -: 64];

    pbd_sram_256x64 u_lo (
      .clk       (clk),
      .rst_n     (rst_n),
      .gate_open (gate_open),
      .scan_en   (scan_en),
      .access    (write_lo[b] | read_go_lo[b] | ro_go[b]),
      .write     (write_lo[b]),
      .addr      (addr_lo),
      .wdata     (wdata_lo),
      .rdata     (rdata_lo[b])
    );

    pbd_sram_256x64 u_hi (
      .clk       (clk),
      .rst_n     (rst_n),
      .gate_open (gate_open),
      .scan_en   (scan_en),
      .access    (write_hi[b] | read_go_hi[b] | ro_go[b]),
      .write     (write_hi[b]),
      .addr      (addr_hi),
      .wdata     (wdata_hi),
      .rdata     (rdata_hi[b])
    );
  end

  for (genvar b = 0; b < (WIDE ? 4 : 0); b++) begin : gen_wide_bank
    logic [7:0] addr;

    assign addr = write_lo[b] ? write_addr : read_go_lo[b] ? read_addr : ro_addr;

    pbd_sram_256x128 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .gate_open (gate_open),
      .scan_en   (scan_en),
      .access    (write_lo[b] | read_go_lo[b] | ro_go[b]),
      .write     (write_lo[b]),
      .addr      (addr),
      .wdata     (write_data),
      .rdata     ({rdata_hi[b], rdata_lo[b]})
    );
  end

  // READ DATA
  if (HALVES) begin : gen_half_read
    logic [1:0] read_half_q;

    always_ff @(posedge clk) begin
      read_half_q <= {read_half_q[0], read_half};
    end

    assign read_data = read_half_q[1] ? rdata_hi[read_bank_q[1]] : rdata_lo[read_bank_q[1]];
  end else begin : gen_word_read
    assign read_data = {rdata_hi[read_bank_q[1]], rdata_lo[read_bank_q[1]]};
  end

  assign ro_data = {rdata_hi[ro_bank_q[1]], rdata_lo[ro_bank_q[1]]};

endmodule

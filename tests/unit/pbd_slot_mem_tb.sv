// Unit testbench of the slot memory in either SRAM setting against a reference memory.
`timescale 1ps / 1ps
`ifndef PBD_SRAM_WIDTH
`define PBD_SRAM_WIDTH 64
`endif

module pbd_slot_mem_tb;

  parameter int SRAM_WIDTH = `PBD_SRAM_WIDTH;
  localparam int LANES = 16;
  localparam int MACROS = SRAM_WIDTH == 64 ? 8 : 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic               gate_open = 1'b1;
  logic               scan_en = 1'b0;
  logic               write_valid = 1'b0;
  logic [1:0]         write_slot = '0;
  logic [7:0]         write_word = '0;
  logic [LANES*8-1:0] write_data = '0;
  logic               read_valid = 1'b0;
  logic [1:0]         read_slot = '0;
  logic [7:0]         read_word = '0;
  logic               read_grant;
  logic [LANES*8-1:0] read_data;
  logic               ro_valid = 1'b0;
  logic [1:0]         ro_slot = '0;
  logic [7:0]         ro_word = '0;
  logic               ro_grant;
  logic [127:0]       ro_data;

  pbd_slot_mem #(
    .LANES      (LANES),
    .SRAM_WIDTH (SRAM_WIDTH)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_open   (gate_open),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_half  (1'b0),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_word   (read_word),
    .read_half   (1'b0),
    .read_grant  (read_grant),
    .read_data   (read_data),
    .ro_valid    (ro_valid),
    .ro_slot     (ro_slot),
    .ro_word     (ro_word),
    .ro_grant    (ro_grant),
    .ro_data     (ro_data)
  );

  // BANK MAPPING
  function automatic int bank_of(int slot, int word);
    return 2 * (slot >> 1) + (word & 1);
  endfunction

  function automatic int address_of(int slot, int word);
    return 128 * (slot & 1) + (word >> 1);
  endfunction

  // MACROS
  // Macro m serves bank m mod 4, so at 64 bits macros 0 to 3 are the lo halves
  // and 4 to 7 the hi halves.
  int macro_edges [8];

  if (SRAM_WIDTH == 64) begin : gen_macros
    function automatic logic [127:0] stored(int bank, int address);
      case (bank)
        0: return {u_dut.gen_bank[0].u_hi.u_macro.memory[address], u_dut.gen_bank[0].u_lo.u_macro.memory[address]};
        1: return {u_dut.gen_bank[1].u_hi.u_macro.memory[address], u_dut.gen_bank[1].u_lo.u_macro.memory[address]};
        2: return {u_dut.gen_bank[2].u_hi.u_macro.memory[address], u_dut.gen_bank[2].u_lo.u_macro.memory[address]};
        default: return {u_dut.gen_bank[3].u_hi.u_macro.memory[address], u_dut.gen_bank[3].u_lo.u_macro.memory[address]};
      endcase
    endfunction

    for (genvar b = 0; b < 4; b++) begin : gen_count
      always @(posedge u_dut.gen_bank[b].u_lo.u_macro.clk) begin
        macro_edges[b]++;
      end
      always @(posedge u_dut.gen_bank[b].u_hi.u_macro.clk) begin
        macro_edges[4 + b]++;
      end
    end
  end else begin : gen_macros
    function automatic logic [127:0] stored(int bank, int address);
      case (bank)
        0: return u_dut.gen_wide_bank[0].u_sram.u_macro.memory[address];
        1: return u_dut.gen_wide_bank[1].u_sram.u_macro.memory[address];
        2: return u_dut.gen_wide_bank[2].u_sram.u_macro.memory[address];
        default: return u_dut.gen_wide_bank[3].u_sram.u_macro.memory[address];
      endcase
    endfunction

    for (genvar b = 0; b < 4; b++) begin : gen_count
      always @(posedge u_dut.gen_wide_bank[b].u_sram.u_macro.clk) begin
        macro_edges[b]++;
      end
    end
  end

  // REFERENCE MEMORY
  logic [127:0] model [4][256];
  int           errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // EXPECTATIONS BY CYCLE
  // A request granted in cycle k is presented at the macros in k+1. The edges
  // that end k+1 and the read data of both ports in k+2 are checked in k+2. A
  // gate held open in cycle k passes the edge that ends k.
  typedef struct {
    int           slot;
    int           word;
    logic [127:0] data;
  } read_t;

  read_t      reads_due [int];
  read_t      ro_due [int];
  logic [3:0] banks_due [int];
  bit         edge_forced [int];
  bit         edge_free [int];  // a request in reset, either way
  int         seen_edges [8];

  int reads_checked = 0;
  int ro_checked = 0;
  int edges_checked = 0;
  int read_refused = 0;
  int ro_refused_write = 0;
  int ro_refused_read = 0;
  int both_ports = 0;

  // Records the requests of this cycle, then checks the next one.
  task automatic next_cycle();
    int now;
    #1;
    now = cycle;
    if (gate_open || scan_en) begin
      edge_forced[now + 1] = 1'b1;
    end
    if (!rst_n) begin
      if (write_valid || read_valid || ro_valid) begin
        edge_free[now + 2] = 1'b1;
      end
    end else begin
      int         write_bank;
      int         read_bank;
      int         ro_bank;
      bit         read_expected;
      bit         ro_expected;
      logic [3:0] banks;

      write_bank = bank_of(write_slot, write_word);
      read_bank = bank_of(read_slot, read_word);
      ro_bank = bank_of(ro_slot, ro_word);
      read_expected = read_valid && !(write_valid && write_bank == read_bank);
      ro_expected = ro_valid && !(write_valid && write_bank == ro_bank) && !(read_expected && read_bank == ro_bank);
      if (read_grant !== read_expected) begin
        fail($sformatf("read grant %b, expected %b (write %b bank %0d, read %b bank %0d)",
                       read_grant, read_expected, write_valid, write_bank, read_valid, read_bank));
      end
      if (ro_grant !== ro_expected) begin
        fail($sformatf("read-out grant %b, expected %b (write %b bank %0d, read %b bank %0d, read-out %b bank %0d)",
                       ro_grant, ro_expected, write_valid, write_bank, read_valid, read_bank, ro_valid, ro_bank));
      end
      if (read_valid && !read_expected) begin
        read_refused++;
      end
      if (ro_valid && !ro_expected) begin
        if (write_valid && write_bank == ro_bank) begin
          ro_refused_write++;
        end else begin
          ro_refused_read++;
        end
      end
      if (read_expected && ro_expected) begin
        both_ports++;
      end

      banks = '0;
      if (read_expected) begin
        read_t entry;
        entry.slot = read_slot;
        entry.word = read_word;
        entry.data = model[read_slot][read_word];
        reads_due[now + 2] = entry;
        banks[read_bank] = 1'b1;
      end
      if (ro_expected) begin
        read_t entry;
        entry.slot = ro_slot;
        entry.word = ro_word;
        entry.data = model[ro_slot][ro_word];
        ro_due[now + 2] = entry;
        banks[ro_bank] = 1'b1;
      end
      if (write_valid) begin
        model[write_slot][write_word] = write_data;
        banks[write_bank] = 1'b1;
      end
      banks_due[now + 2] = banks;
    end

    @(negedge clk);
    now = cycle;
    for (int m = 0; m < MACROS; m++) begin
      if (edge_forced.exists(now) || !edge_free.exists(now)) begin
        int expected;
        expected = edge_forced.exists(now) || (banks_due.exists(now) && banks_due[now][m % 4]) ? 1 : 0;
        if (macro_edges[m] - seen_edges[m] != expected) begin
          fail($sformatf("macro %0d: %0d clock edges, expected %0d", m, macro_edges[m] - seen_edges[m], expected));
        end
        edges_checked++;
      end
      seen_edges[m] = macro_edges[m];
    end
    if (reads_due.exists(now)) begin
      if (read_data !== reads_due[now].data) begin
        fail($sformatf("read of slot %0d word %0d: %h, expected %h", reads_due[now].slot, reads_due[now].word,
                       read_data, reads_due[now].data));
      end
      reads_checked++;
    end
    if (ro_due.exists(now)) begin
      if (ro_data !== ro_due[now].data) begin
        fail($sformatf("read-out of slot %0d word %0d: %h, expected %h", ro_due[now].slot, ro_due[now].word,
                       ro_data, ro_due[now].data));
      end
      ro_checked++;
    end
    reads_due.delete(now);
    ro_due.delete(now);
    banks_due.delete(now);
    edge_forced.delete(now);
    edge_free.delete(now);
  endtask

  // REQUESTS
  task automatic set_write(bit valid, int slot, int word, logic [127:0] data);
    write_valid = valid;
    write_slot = 2'(slot);
    write_word = 8'(word);
    write_data = data;
  endtask

  task automatic set_read(bit valid, int slot, int word);
    read_valid = valid;
    read_slot = 2'(slot);
    read_word = 8'(word);
  endtask

  task automatic set_ro(bit valid, int slot, int word);
    ro_valid = valid;
    ro_slot = 2'(slot);
    ro_word = 8'(word);
  endtask

  task automatic idle();
    set_write(1'b0, $urandom_range(0, 3), $urandom_range(0, 255), random_word());
    set_read(1'b0, $urandom_range(0, 3), $urandom_range(0, 255));
    set_ro(1'b0, $urandom_range(0, 3), $urandom_range(0, 255));
    next_cycle();
  endtask

  // Mostly a few words, so that ports meet in one bank and words recur.
  function automatic int random_word_index();
    return $urandom_range(0, 1) == 1 ? $urandom_range(0, 7) : $urandom_range(0, 255);
  endfunction

  task automatic random_cycle();
    set_write($urandom_range(0, 9) < 6, $urandom_range(0, 3), random_word_index(), random_word());
    set_read($urandom_range(0, 9) < 6, $urandom_range(0, 3), random_word_index());
    set_ro($urandom_range(0, 9) < 5, $urandom_range(0, 3), random_word_index());
    next_cycle();
  endtask

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      random_cycle();
    end
  endtask

  // Compares every word held in the macros with the reference.
  task automatic check_macros(string name);
    int failures;
    failures = 0;
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 256; w++) begin
        if (gen_macros.stored(bank_of(s, w), address_of(s, w)) !== model[s][w]) begin
          failures++;
          if (failures <= 4) begin
            fail($sformatf("%s: slot %0d word %0d not at bank %0d address %0d", name, s, w, bank_of(s, w), address_of(s, w)));
          end
        end
      end
    end
    if (failures > 4) begin
      fail($sformatf("%s: %0d words misplaced in all", name, failures));
    end
  endtask

  // Reads every word through one port, the request held until granted.
  task automatic read_all(bit readout);
    for (int n = 0; n < 1024; n++) begin
      bit granted;
      int tries;
      tries = 0;
      do begin
        set_write($urandom_range(0, 3) == 0, $urandom_range(0, 3), $urandom_range(0, 255), random_word());
        if (readout) begin
          set_read($urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(0, 255));
          set_ro(1'b1, n / 256, n % 256);
        end else begin
          set_read(1'b1, n / 256, n % 256);
          set_ro($urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(0, 255));
        end
        #1;
        granted = readout ? ro_grant : read_grant;
        next_cycle();
        tries++;
      end while (!granted && tries < 20);
      if (!granted) begin
        fail($sformatf("slot %0d word %0d never granted", n / 256, n % 256));
      end
    end
  endtask

  // RESET IN MID-TRAFFIC
  // A write in the last cycle before the assertion, or in the first cycle of
  // reset, may land or not, so those two words are read from the macros
  // before the reset ends.
  task automatic reset_in_traffic(int cycles);
    logic [127:0] old_value [2];
    logic [127:0] new_value [2];

    random_traffic(30);
    random_cycle();
    for (int k = 0; k < 2; k++) begin
      old_value[k] = model[3][200 + k];
      new_value[k] = random_word();
    end
    set_write(1'b1, 3, 200, new_value[0]);
    set_read(1'b1, 0, 5);
    set_ro(1'b1, 2, 7);
    next_cycle();
    rst_n = 1'b0;
    gate_open = 1'b1;
    set_write(1'b1, 3, 201, new_value[1]);
    set_read(1'b1, 1, 5);
    set_ro(1'b1, 2, 4);
    next_cycle();
    reads_due.delete();
    ro_due.delete();
    repeat (cycles - 1) idle();
    for (int k = 0; k < 2; k++) begin
      logic [127:0] stored;
      stored = gen_macros.stored(bank_of(3, 200 + k), address_of(3, 200 + k));
      if (stored !== old_value[k] && stored !== new_value[k]) begin
        fail($sformatf("slot 3 word %0d holds neither value after the reset", 200 + k));
      end
      model[3][200 + k] = stored;
    end

    rst_n = 1'b1;
    gate_open = 1'b0;
    set_write(1'b1, 0, 0, random_word());
    set_read(1'b1, 0, 1);
    set_ro(1'b1, 2, 0);
    next_cycle();
    set_write(1'b1, 1, 1, random_word());
    set_read(1'b1, 0, 0);
    set_ro(1'b1, 3, 200);
    next_cycle();
    set_write(1'b0, 0, 0, '0);
    set_read(1'b1, 1, 1);
    set_ro(1'b1, 3, 201);
    next_cycle();
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("SRAM_WIDTH %0d, %0d macros", SRAM_WIDTH, MACROS);
    repeat (4) @(negedge clk);
    for (int m = 0; m < 8; m++) begin
      seen_edges[m] = macro_edges[m];
    end
    repeat (3) idle();
    rst_n = 1'b1;
    gate_open = 1'b0;
    idle();

    // every word written once, then found at its bank and address
    for (int n = 0; n < 1024; n++) begin
      set_write(1'b1, n / 256, n % 256, random_word());
      set_read(1'b0, 0, 0);
      set_ro(1'b0, 0, 0);
      next_cycle();
    end
    repeat (3) idle();
    check_macros("mapping");
    read_all(1'b0);
    read_all(1'b1);
    repeat (3) idle();
    $display("mapping    reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    // every write bank against every read bank and read-out bank
    for (int n = 0; n < 512; n++) begin
      set_write(1'b1, n % 4, 2 * $urandom_range(0, 127) + (n / 4) % 2, random_word());
      set_read(1'b1, (n / 8) % 4, 2 * $urandom_range(0, 127) + (n / 32) % 2);
      set_ro(1'b1, (n / 64) % 4, 2 * $urandom_range(0, 127) + (n / 256) % 2);
      next_cycle();
    end
    repeat (3) idle();
    $display("grants     reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    // a read of a word written d cycles before or after, in one bank
    for (int d = -3; d <= 3; d++) begin
      for (int s = 0; s < 4; s++) begin
        int word;
        word = $urandom_range(0, 255);
        for (int k = -3; k <= 3; k++) begin
          set_write(k == 0, s, word, random_word());
          set_read(k == d, s, word);
          set_ro(k == -d, s, word);
          next_cycle();
        end
        if (d == 0) begin
          set_write(1'b0, s, word, '0);
          set_read(1'b1, s, word);
          set_ro(1'b0, s, word);
          next_cycle();
        end
      end
    end
    repeat (3) idle();
    $display("distances  reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    random_traffic(4000);
    $display("random     reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    // gates open outside reset, from gate_open and from the test enable
    gate_open = 1'b1;
    random_traffic(200);
    gate_open = 1'b0;
    random_traffic(20);
    scan_en = 1'b1;
    random_traffic(200);
    scan_en = 1'b0;
    random_traffic(20);
    $display("gates open reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    reset_in_traffic(1);
    random_traffic(100);
    reset_in_traffic(4);
    random_traffic(100);
    repeat (3) idle();
    $display("resets     reads %0d, read-outs %0d, failures %0d", reads_checked, ro_checked, errors);

    check_macros("final");
    read_all(1'b1);
    repeat (3) idle();

    $display("reads refused %0d, read-outs refused by a write %0d, by a read %0d, both ports granted %0d",
             read_refused, ro_refused_write, ro_refused_read, both_ports);
    $display("reads checked %0d, read-outs checked %0d, macro cycles checked %0d", reads_checked, ro_checked, edges_checked);
    if (read_refused == 0 || ro_refused_write == 0 || ro_refused_read == 0 || both_ports == 0) begin
      fail("a grant case was never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

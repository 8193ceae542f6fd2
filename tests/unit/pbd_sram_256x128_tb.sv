// Unit testbench of the 256x128 SRAM wrapper against a reference memory.
`timescale 1ps / 1ps

module pbd_sram_256x128_tb;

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
  logic         gate_open = 1'b1;
  logic         scan_en = 1'b0;
  logic         access = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  pbd_sram_256x128 u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gate_open (gate_open),
    .scan_en   (scan_en),
    .access    (access),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  // REFERENCE MEMORY
  logic [127:0] model [256];
  int           errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // EXPECTATIONS BY CYCLE
  // A request in cycle k reaches the macro in k+1. The edge that ends k+1 and
  // the read data of k+2 are both checked in k+2. A gate held open in cycle k
  // passes the edge that ends k.
  typedef struct {
    int           address;
    logic [127:0] data;
  } read_t;

  read_t        reads_due [int];
  bit           edge_due [int];
  bit           edge_forced [int];
  bit           edge_free [int];  // an access requested in reset, either way
  int           macro_edges = 0;
  int           seen_edges = 0;
  logic [127:0] last_rdata;
  int           reads_checked = 0;
  int           edges_checked = 0;

  always @(posedge u_dut.u_macro.clk) begin
    macro_edges++;
  end

  // Records the request of this cycle, then checks the next one.
  task automatic next_cycle();
    int now;
    now = cycle;
    if (gate_open || scan_en) begin
      edge_forced[now + 1] = 1'b1;
    end
    if (access && !rst_n) begin
      edge_free[now + 2] = 1'b1;
    end
    if (access && rst_n) begin
      edge_due[now + 2] = 1'b1;
      if (write) begin
        model[addr] = wdata;
      end else begin
        read_t entry;
        entry.address = addr;
        entry.data = model[addr];
        reads_due[now + 2] = entry;
      end
    end

    @(negedge clk);
    now = cycle;
    if (edge_forced.exists(now) || !edge_free.exists(now)) begin
      int expected;
      expected = edge_forced.exists(now) || edge_due.exists(now) ? 1 : 0;
      if (macro_edges - seen_edges != expected) begin
        fail($sformatf("%0d macro clock edges, expected %0d", macro_edges - seen_edges, expected));
      end
      edges_checked++;
    end
    if (!edge_due.exists(now) && !edge_free.exists(now) && rdata !== last_rdata) begin
      fail("read data changed in a cycle without an access");
    end
    if (reads_due.exists(now)) begin
      if (rdata !== reads_due[now].data) begin
        fail($sformatf("address %0d: read %h, expected %h", reads_due[now].address, rdata, reads_due[now].data));
      end
      reads_checked++;
      reads_due.delete(now);
    end
    edge_due.delete(now);
    edge_forced.delete(now);
    edge_free.delete(now);
    seen_edges = macro_edges;
    last_rdata = rdata;
  endtask

  // REQUESTS
  task automatic idle();
    access = 1'b0;
    write = 1'($urandom);
    addr = 8'($urandom);
    wdata = random_word();
    next_cycle();
  endtask

  task automatic write_word(int address, logic [127:0] data);
    access = 1'b1;
    write = 1'b1;
    addr = 8'(address);
    wdata = data;
    next_cycle();
  endtask

  task automatic read_word(int address);
    access = 1'b1;
    write = 1'b0;
    addr = 8'(address);
    wdata = random_word();
    next_cycle();
  endtask

  task automatic random_request(int addresses);
    case ($urandom_range(0, 9))
      0, 1, 2: idle();
      3, 4, 5: write_word($urandom_range(0, addresses - 1), random_word());
      default: read_word($urandom_range(0, addresses - 1));
    endcase
  endtask

  task automatic random_traffic(int cycles, int addresses);
    repeat (cycles) begin
      random_request(addresses);
    end
  endtask

  // RESET IN MID-TRAFFIC
  // A write requested in the last cycle before the assertion, or in the first
  // cycle of reset, may land or not, so those two words are read from the
  // macro itself before the reset ends.
  task automatic reset_in_traffic(int cycles);
    logic [127:0] old_value [2];
    logic [127:0] new_value [2];

    random_traffic(20, 8);
    old_value[0] = model[1];
    new_value[0] = random_word();
    write_word(1, new_value[0]);
    rst_n = 1'b0;
    gate_open = 1'b1;
    old_value[1] = model[2];
    new_value[1] = random_word();
    write_word(2, new_value[1]);
    reads_due.delete();
    repeat (cycles - 1) idle();
    for (int k = 0; k < 2; k++) begin
      logic [127:0] stored;
      stored = u_dut.u_macro.memory[k + 1];
      if (stored !== old_value[k] && stored !== new_value[k]) begin
        fail($sformatf("address %0d holds neither value after the reset", k + 1));
      end
      model[k + 1] = stored;
    end

    rst_n = 1'b1;
    gate_open = 1'b0;
    read_word(0);
    write_word(3, random_word());
    read_word(3);
    read_word(1);
    read_word(2);
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(negedge clk);
    seen_edges = macro_edges;
    repeat (3) idle();
    rst_n = 1'b1;
    gate_open = 1'b0;
    idle();

    // every address written back to back, then read back to back
    for (int a = 0; a < 256; a++) begin
      write_word(a, random_word());
    end
    for (int a = 0; a < 256; a++) begin
      read_word(a);
    end
    repeat (3) idle();
    $display("fill       reads %0d, failures %0d", reads_checked, errors);

    // read after write and write after read of one address
    write_word(7, random_word());
    read_word(7);
    read_word(9);
    write_word(9, random_word());
    read_word(9);
    write_word(9, random_word());
    write_word(9, random_word());
    read_word(9);
    read_word(8);
    read_word(7);
    repeat (2) idle();

    // idle cycles with the bus moving keep both the words and the read data
    read_word(11);
    repeat (6) idle();
    read_word(11);
    repeat (3) idle();
    $display("directed   reads %0d, failures %0d", reads_checked, errors);

    random_traffic(3000, 16);
    random_traffic(2000, 256);
    $display("random     reads %0d, failures %0d", reads_checked, errors);

    // gates open outside reset, from gate_open and from the test enable
    gate_open = 1'b1;
    random_traffic(200, 16);
    repeat (4) idle();
    gate_open = 1'b0;
    random_traffic(20, 16);
    scan_en = 1'b1;
    random_traffic(200, 16);
    repeat (4) idle();
    scan_en = 1'b0;
    random_traffic(20, 16);
    $display("gates open reads %0d, failures %0d", reads_checked, errors);

    reset_in_traffic(1);
    random_traffic(50, 16);
    reset_in_traffic(4);
    random_traffic(50, 16);
    $display("resets     reads %0d, failures %0d", reads_checked, errors);

    for (int a = 0; a < 256; a++) begin
      read_word(a);
    end
    repeat (3) idle();
    $display("reads checked %0d, cycles of edges checked %0d", reads_checked, edges_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Unit testbench of the release 1.1 cycle counter and conflict time stamp in mic_ahb_config
// (Cattail-MIC interface, Conflict time stamp (release 1.1)). The top-level bench cannot reach
// 2^32 cycles, so this bench deposits the counters (u_dut.cycle_count, u_dut.stamp_count and their
// carries) close to a value of its choice and checks that CONFLICTCYCLE takes a conflict's fire
// cycle modulo 2^32, also when the counter wraps between the fire and its capture, and that CYCLE
// reads follow the counter.
//
// The bench stands in for both sides of mic_ahb_config. It drives the request handshake on
// array_clk, so a transfer's edge S is the third array edge after the edge that flips
// request_toggle, and it keeps a conflict log for the 32 banks as the quadrants do: a fire
// sampled at edge e sets its bank's bit at edge e + 5, and a write to CONFLICT clears its bits
// two edges after the configuration bus carries it (edge S + 4), a bit set in that same edge
// staying set. Cycle numbers: once the counter holds V in the cycle that ends at edge E, a fire
// sampled at edge E + k is in cycle V + k, and a read with edge S returns the count held in the
// cycle that ends at edge S + 1.
`timescale 1ns / 1ps

module mic_stamp_unit_tb
  import mic_pkg::*;
;

  localparam real ARRAY_PERIOD = 0.714;
  localparam real DRIVE = 0.1;
  localparam int FIRE_TO_BIT = 5;
  localparam int TIMEOUT_CYCLES = 100;

  localparam logic [AHB_ADDR_W-3:0] WORD_CONFLICT = (AHB_ADDR_W - 2)'(13'h0030 >> 2);
  localparam logic [AHB_ADDR_W-3:0] WORD_CONFLICTCYCLE = (AHB_ADDR_W - 2)'(13'h0034 >> 2);
  localparam logic [AHB_ADDR_W-3:0] WORD_CONFLICTFIRST = (AHB_ADDR_W - 2)'(13'h0038 >> 2);
  localparam logic [AHB_ADDR_W-3:0] WORD_CYCLE = (AHB_ADDR_W - 2)'(13'h003C >> 2);
  localparam logic [AHB_ADDR_W-3:0] WORD_ID = '0;

  logic array_clk = 1'b0;
  initial forever #(ARRAY_PERIOD / 2.0) array_clk = ~array_clk;

  logic array_reset_n = 1'b0;
  logic array_link_hold_n = 1'b0;
  logic array_link_reset_n = 1'b0;

  logic                            request_toggle = 1'b0;
  logic [AHB_ADDR_W-3:0]           request_word = '0;
  logic                            request_write = 1'b0;
  logic [DATA_W-1:0]               request_wdata = '0;
  logic                            acknowledge_toggle;
  logic [DATA_W-1:0]               response_rdata;
  logic [MAP_W-1:0]                bank_map;
  logic [NUM_QUADS-1:0]            cfg_valid;
  logic [NUM_QUADS-1:0]            cfg_write;
  logic [NUM_QUADS*CFG_ADDR_W-1:0] cfg_addr;
  logic [NUM_QUADS*DATA_W-1:0]     cfg_wdata;
  logic [NUM_BANKS-1:0]            cfg_conflict = '0;

  mic_ahb_config u_dut (
    .array_clk         (array_clk),
    .array_reset_n     (array_reset_n),
    .array_link_hold_n (array_link_hold_n),
    .array_link_reset_n(array_link_reset_n),
    .request_toggle    (request_toggle),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_rdata    (response_rdata),
    .bank_map          (bank_map),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         ('0),
    .cfg_conflict      (cfg_conflict)
  );

  int errors = 0;
  int checks = 0;

  function automatic void check(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("ERROR at %0.3f ns: %s: got %08h, expected %08h", $realtime, what, got, expected);
    end
  endfunction

  // Edge counter: edge n is the n-th rising edge of the simulation
  longint edge_count = 0;
  always @(posedge array_clk) edge_count <= edge_count + 1;

  // Stand-in for the banks' conflict logs and the quadrants' clear path
  logic [NUM_BANKS-1:0] collide_at[longint];
  logic [NUM_QUADS-1:0] clear_valid_q = '0;
  logic [NUM_BANKS-1:0] clear_bits_q = '0;
  logic [NUM_BANKS-1:0] clear_bits = '0;

  always @(posedge array_clk) begin
    logic [NUM_BANKS-1:0] collide;
    logic [NUM_BANKS-1:0] wanted;
    longint now;
    now = edge_count + 1;
    collide = collide_at.exists(now) ? collide_at[now] : '0;
    wanted = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      if (cfg_valid[q] && cfg_write[q] && cfg_addr[q*CFG_ADDR_W +: CFG_ADDR_W] == CFG_CONFLICT) begin
        wanted[q*BANKS_PER_QUAD +: BANKS_PER_QUAD] = cfg_wdata[q*DATA_W +: BANKS_PER_QUAD];
      end
    end
    if (!array_reset_n) begin
      cfg_conflict <= '0;
      clear_bits_q <= '0;
      clear_bits <= '0;
    end else begin
      clear_bits_q <= wanted;
      clear_bits <= clear_bits_q;
      cfg_conflict <= (cfg_conflict & ~clear_bits) | collide;
    end
  end

  // A conflict fired at edge e on the banks of the mask: its bits arrive at edge e + 5
  function automatic void fire_at(longint e, logic [NUM_BANKS-1:0] banks);
    collide_at[e + FIRE_TO_BIT] = banks;
  endfunction

  task automatic next_edge();
    @(posedge array_clk);
    #(DRIVE);
  endtask

  task automatic wait_edge(longint e);
    wait (edge_count >= e);
    #(DRIVE);
  endtask

  // One access: returns its edge S and, for a read, the word
  task automatic access(bit write, logic [AHB_ADDR_W-3:0] word, logic [31:0] wdata, output longint s_edge, output logic [31:0] rdata);
    logic toggle_seen;
    int waited = 0;
    next_edge();
    request_word = word;
    request_write = write;
    request_wdata = wdata;
    toggle_seen = acknowledge_toggle;
    request_toggle = ~request_toggle;
    s_edge = edge_count + 3;
    while (acknowledge_toggle == toggle_seen) begin
      @(posedge array_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("BENCH FAIL: no acknowledge for the access to word %0h", word);
        $finish;
      end
    end
    rdata = response_rdata;
  endtask

  task automatic reg_write(logic [AHB_ADDR_W-3:0] word, logic [31:0] data, output longint s_edge);
    logic [31:0] unused;
    access(1'b1, word, data, s_edge, unused);
  endtask

  task automatic reg_read(logic [AHB_ADDR_W-3:0] word, output logic [31:0] data, output longint s_edge);
    access(1'b0, word, 32'h0, s_edge, data);
  endtask

  // Counter value held in the cycle that ends at edge e, from a reference: V held in the cycle
  // that ends at edge ref_edge
  longint ref_edge;
  logic [31:0] ref_value;

  function automatic logic [31:0] cycle_ending(longint e);
    return ref_value + 32'(e - ref_edge);
  endfunction

  // Put V into the counter for the cycle that ends at the next edge, and set each counter's byte
  // carries as the count implies. The stamp's own counter keeps the distance behind the cycle
  // counter that the array reset gave it, so that a wrong STAMP_OFFSET still shows in the stamps.
  function automatic logic [3:1] carries(logic [31:0] count);
    return {count[23:0] == 24'hFFFFFF, count[15:0] == 16'hFFFF, count[7:0] == 8'hFF};
  endfunction

  task automatic deposit(logic [31:0] value);
    logic [31:0] behind;
    next_edge();
    behind = u_dut.cycle_count - u_dut.stamp_count;
    u_dut.cycle_count = value;
    u_dut.cycle_carry = carries(value);
    u_dut.stamp_count = value - behind;
    u_dut.stamp_carry = carries(value - behind);
    ref_edge = edge_count + 1;
    ref_value = value;
  endtask

  task automatic check_cycle_read(string what);
    logic [31:0] data;
    longint s_edge;
    reg_read(WORD_CYCLE, data, s_edge);
    check(what, data, cycle_ending(s_edge + 1));
  endtask

  task automatic clear_all();
    longint s_edge;
    reg_write(WORD_CONFLICT, 32'hFFFF_FFFF, s_edge);
    repeat (8) next_edge();
  endtask

  // Arm, put the counter so that a fire lands in cycle target, fire two banks there and one more
  // bank a cycle later, and read the stamp back
  task automatic stamp_at(logic [31:0] target, int lead, logic [NUM_BANKS-1:0] banks);
    logic [31:0] data;
    longint s_edge;
    longint e;
    string what;
    clear_all();
    deposit(target - 32'(lead));
    e = ref_edge + lead;
    fire_at(e, banks);
    fire_at(e + 1, 32'h0000_0100);
    wait_edge(e + 12);
    what = $sformatf("CONFLICTCYCLE of a fire in cycle %08h", target);
    reg_read(WORD_CONFLICTCYCLE, data, s_edge);
    check(what, data, target);
    reg_read(WORD_CONFLICTFIRST, data, s_edge);
    check($sformatf("CONFLICTFIRST of a fire in cycle %08h", target), data, banks);
    reg_read(WORD_CONFLICT, data, s_edge);
    check($sformatf("CONFLICT after a fire in cycle %08h", target), data, banks | 32'h0000_0100);
    check_cycle_read($sformatf("CYCLE after a fire in cycle %08h", target));
  endtask

  initial begin
    logic [31:0] data;
    longint s_edge;
    longint release_edge;
    // Reset: array_reset_n is sampled low up to edge 4 and high from edge 5, as the block's
    // reset pipeline gives it after the release of array_rst_n
    repeat (3) next_edge();
    array_link_reset_n = 1'b1;
    array_link_hold_n = 1'b1;
    release_edge = edge_count;
    wait_edge(release_edge + 4);
    array_reset_n = 1'b1;
    ref_edge = release_edge + 5;
    ref_value = 32'h0;
    repeat (4) next_edge();

    // After the reset: counting from cycle 0, the stamp zero
    check_cycle_read("CYCLE after the reset");
    reg_read(WORD_CONFLICTCYCLE, data, s_edge);
    check("CONFLICTCYCLE after the reset", data, 32'h0);
    reg_read(WORD_CONFLICTFIRST, data, s_edge);
    check("CONFLICTFIRST after the reset", data, 32'h0);
    check_cycle_read("CYCLE read again");

    // The counter across 2^32: CYCLE reads just before and after the wrap
    deposit(32'hFFFF_FFEC);
    check_cycle_read("CYCLE at 2^32 - 20 and after");
    check_cycle_read("CYCLE at the wrap");
    check_cycle_read("CYCLE after the wrap");

    // Conflicts fired in the last cycles before the wrap and the first after it; the capture of
    // those from cycle 2^32 - 7 on comes after the counter has wrapped
    for (int k = -9; k <= 2; k++) begin
      stamp_at(32'(k), 20, (k % 2 == 0) ? 32'h8000_0001 : 32'h0010_0200);
    end

    // Every bit of the counter and of the stamp both ways
    stamp_at(32'h5555_5555, 20, 32'hAAAA_AAAA);
    stamp_at(32'hAAAA_AAAA, 20, 32'h5555_5555);
    stamp_at(32'h7FFF_FFFF, 20, 32'h0000_0002);

    // A second conflict while disarmed, across the wrap, leaves the stamp as it is
    deposit(32'hFFFF_FFF0);
    fire_at(ref_edge + 30, 32'h0000_0004);
    wait_edge(ref_edge + 42);
    reg_read(WORD_CONFLICTCYCLE, data, s_edge);
    check("CONFLICTCYCLE after a conflict while disarmed", data, 32'h7FFF_FFFF);
    reg_read(WORD_ID, data, s_edge);
    check("ID while the stamp holds a value", data, {24'h4D4943, 8'(STREAMS_PER_SLOT)});

    // A clear arms and zeroes the stamp
    clear_all();
    reg_read(WORD_CONFLICTCYCLE, data, s_edge);
    check("CONFLICTCYCLE after a clear", data, 32'h0);
    reg_read(WORD_CONFLICTFIRST, data, s_edge);
    check("CONFLICTFIRST after a clear", data, 32'h0);

    // An array reset restarts the counter at 0 (cycle 0 ends at edge 5) and clears the stamp
    deposit(32'hFFFF_FFFE);
    fire_at(ref_edge + 2, 32'h0000_0010);
    wait_edge(ref_edge + 12);
    next_edge();
    array_reset_n = 1'b0;
    release_edge = edge_count + 1;
    wait_edge(release_edge + 4);
    array_reset_n = 1'b1;
    ref_edge = release_edge + 5;
    ref_value = 32'h0;
    reg_read(WORD_CONFLICTCYCLE, data, s_edge);
    check("CONFLICTCYCLE after an array reset", data, 32'h0);
    check_cycle_read("CYCLE after an array reset");

    $display("checks: %0d", checks);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// Eresma-RMP drain bench: a load unit that waits for drain_valid
//
// The interface lets a load unit raise drain_ready only once a beat is offered. Each run sets
// every credit limit to 127 and uses a memory system that returns every reply a fixed round trip
// after its request (+latency=M). It compares every drain beat with the addresses of its
// elements, holds the drain pins to the valid/ready rules (a beat offered and not taken stays
// on the pins, unchanged, in the next cycle) and flags a beat with no vector in flight. Runs:
//
//   +test=held      drain_ready low from reset on and a round trip of 10: one descriptor (base
//                   0x1000, stride 1, count 8, every mask bit set, id 1) must be offered by the
//                   22nd cycle after the cycle in which it is taken and stay offered through the
//                   400th; one cycle of drain_ready then takes it, and no beat follows. Then,
//                   with drain_ready low again, twelve such one-group vectors are offered: the port
//                   takes N + 6 of them (8, at N = 2) and offers the first beat, and once
//                   drain_ready rises all twelve drain in order
//   +test=follower  a load unit whose drain_ready in each cycle is drain_valid of the cycle
//                   before, from reset on: eight 256-element unit-stride vectors on unrelated
//                   8-byte-aligned bases must all drain within 3,000 cycles of the first offer
//
// +latency=M sets the round trip (10 for test=held, 24 for test=follower).

module rmp_drain_tb;

  localparam int LANES = 8;
  localparam int NODES = 16;
  localparam int QUIET = 512;
  localparam int MAX_VECTORS = 16;
  localparam int WHEEL = 1024;
  localparam real PCLK_DRIVE = 2.5;
  localparam int PORT_N = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [7:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [47:0] desc_base = '0;
  logic [31:0] desc_stride = '0;
  logic desc_indexed = 1'b0;
  logic [8:0] desc_count = '0;
  logic [255:0] desc_mask = '0;
  logic [7:0] desc_id = '0;

  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [255:0] idx_data = '0;

  wire drain_valid;
  logic drain_ready = 1'b0;
  wire [511:0] drain_data;
  wire [7:0] drain_we;
  wire [7:0] drain_id;
  wire drain_last;

  wire [7:0] req_valid;
  wire [8*48-1:0] req_addr;
  wire [8*11-1:0] req_tag;
  wire [8*4-1:0] req_node;

  logic [7:0] ret_valid = '0;
  logic [8*64-1:0] ret_data = '0;
  logic [8*11-1:0] ret_tag = '0;
  logic [8*4-1:0] ret_node = '0;

  rmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_indexed(desc_indexed),
    .desc_count(desc_count),
    .desc_mask(desc_mask),
    .desc_id(desc_id),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_we(drain_we),
    .drain_id(drain_id),
    .drain_last(drain_last),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .req_node(req_node),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_node(ret_node)
  );

  // run options
  string test_name = "held";
  real period_ns = 0.888888;
  real half_ns = 0.444444;
  real quarter_ns = 0.222222;
  int latency = -1;

  int cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void progress(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(3.17);
    forever begin
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reply data of an address, as the memory system returns it
  function automatic logic [63:0] memory_data(logic [47:0] addr);
    return {addr[15:0] ^ addr[47:32], addr} ^ 64'h9e37_79b9_7f4a_7c15;
  endfunction

  // deterministic bases
  logic [63:0] random_state = 64'h5851_f42d_4c95_7f2d;

  function automatic logic [47:0] random_base(int align);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:0] & ~48'(align - 1);
  endfunction

  // the vectors, all unit-stride with every element enabled
  int vector_total = 0;
  logic [47:0] vector_base [MAX_VECTORS];
  int vector_count [MAX_VECTORS];
  logic [7:0] vector_id [MAX_VECTORS];
  int taken_cycle [MAX_VECTORS];
  int first_offer_cycle [MAX_VECTORS];
  int last_beat_cycle [MAX_VECTORS];

  function automatic void add_vector(logic [47:0] base, int count, logic [7:0] id);
    vector_base[vector_total] = base;
    vector_count[vector_total] = count;
    vector_id[vector_total] = id;
    taken_cycle[vector_total] = -1;
    first_offer_cycle[vector_total] = -1;
    last_beat_cycle[vector_total] = -1;
    vector_total++;
  endfunction

  function automatic int vector_groups(int v);
    return (vector_count[v] + LANES - 1) / LANES;
  endfunction

  // APB write, one access at a time
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = addr;
    apb_wdata = data;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (apb_ready) begin
        if (apb_slverr)
          fail($sformatf("write of 0x%02h completed with apb_slverr", addr));
        break;
      end
      waited++;
      if (waited > 60) begin
        fail($sformatf("APB write of 0x%02h got no apb_ready in 60 pclk cycles", addr));
        break;
      end
    end
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_limits(input int value);
    for (int n = 0; n < NODES; n++)
      reg_write(8'(4 * n), 32'(value));
  endtask

  // driver, memory and drain state
  bit desc_enable = 1'b0;
  int desc_next = 0;
  bit follow = 1'b0;
  bit wheel_valid [LANES][WHEEL];
  logic [10:0] wheel_tag [LANES][WHEEL];
  logic [3:0] wheel_node [LANES][WHEEL];
  logic [63:0] wheel_data [LANES][WHEEL];
  int drain_vector = 0;
  int drain_beat = 0;
  int beats_taken = 0;

  // sampled in each cycle
  logic sampled_desc_valid;
  logic sampled_desc_ready;
  logic sampled_drain_valid;
  logic sampled_drain_ready;
  logic [528:0] sampled_beat;
  logic [7:0] sampled_req_valid;
  logic [8*48-1:0] sampled_req_addr;
  logic [8*11-1:0] sampled_req_tag;
  logic [8*4-1:0] sampled_req_node;

  // the beat offered and not taken in the cycle before, which must stay on the pins
  bit held_offer = 1'b0;
  logic [528:0] held_beat;

  function automatic void sample_cycle();
    sampled_desc_valid = desc_valid;
    sampled_desc_ready = desc_ready;
    sampled_drain_valid = drain_valid;
    sampled_drain_ready = drain_ready;
    sampled_beat = {drain_last, drain_id, drain_we, drain_data};
    sampled_req_valid = req_valid;
    sampled_req_addr = req_addr;
    sampled_req_tag = req_tag;
    sampled_req_node = req_node;
  endfunction

  // Account the transfers of the cycle that has just ended
  function automatic void finish_cycle(int t);
    int slot;
    int e;
    logic [47:0] addr;
    logic [63:0] data;
    if (sampled_desc_valid && sampled_desc_ready) begin
      taken_cycle[desc_next] = t;
      desc_next++;
    end

    // requests: schedule each reply a round trip later on the request's own lane
    for (int j = 0; j < LANES; j++) begin
      if (!sampled_req_valid[j])
        continue;
      addr = sampled_req_addr[48*j +: 48];
      slot = (t + latency) % WHEEL;
      if (wheel_valid[j][slot])
        fail($sformatf("memory model: two replies on return lane %0d in one cycle", j));
      wheel_valid[j][slot] = 1'b1;
      wheel_tag[j][slot] = sampled_req_tag[11*j +: 11];
      wheel_node[j][slot] = sampled_req_node[4*j +: 4];
      wheel_data[j][slot] = memory_data(addr);
    end

    // the valid/ready rules at the drain pins
    if (held_offer) begin
      if (!sampled_drain_valid)
        fail("drain_valid fell before drain_ready took the beat");
      else if (sampled_beat != held_beat)
        fail("the offered beat changed before drain_ready took it");
    end
    held_offer = sampled_drain_valid && !sampled_drain_ready;
    held_beat = sampled_beat;

    // drain beats: compare the offer, count the transfer
    if (sampled_drain_valid) begin
      if (drain_vector >= vector_total || taken_cycle[drain_vector] < 0) begin
        fail("drain_valid high with no vector in flight");
      end else begin
        if (first_offer_cycle[drain_vector] < 0)
          first_offer_cycle[drain_vector] = t;
        if (sampled_beat[527:520] != vector_id[drain_vector])
          fail($sformatf("drain beat %0d of vector %0d: drain_id 0x%02h", drain_beat, drain_vector, sampled_beat[527:520]));
        if (sampled_beat[519:512] != 8'hff)
          fail($sformatf("drain beat %0d of vector %0d: drain_we 0x%02h", drain_beat, drain_vector, sampled_beat[519:512]));
        if (sampled_beat[528] != (drain_beat == vector_groups(drain_vector) - 1))
          fail($sformatf("drain beat %0d of vector %0d: drain_last %0d", drain_beat, drain_vector, sampled_beat[528]));
        for (int k = 0; k < LANES; k++) begin
          e = LANES * drain_beat + k;
          data = memory_data(vector_base[drain_vector] + 48'(8 * e));
          if (sampled_beat[64*k +: 64] != data)
            fail($sformatf("drain beat %0d of vector %0d lane %0d: data 0x%016h, expected 0x%016h", drain_beat,
                           drain_vector, k, sampled_beat[64*k +: 64], data));
        end
        if (sampled_drain_ready) begin
          beats_taken++;
          drain_beat++;
          if (drain_beat == vector_groups(drain_vector)) begin
            last_beat_cycle[drain_vector] = t;
            drain_beat = 0;
            drain_vector++;
          end
        end
      end
    end
  endfunction

  // Drive the inputs of the next cycle
  task automatic drive_cycle(int t);
    int slot;
    desc_valid = desc_enable && desc_next < vector_total;
    if (desc_valid) begin
      desc_base = vector_base[desc_next];
      desc_stride = 32'd1;
      desc_indexed = 1'b0;
      desc_count = 9'(vector_count[desc_next]);
      desc_mask = '1;
      desc_id = vector_id[desc_next];
    end
    if (follow)
      drain_ready = sampled_drain_valid;

    slot = t % WHEEL;
    for (int j = 0; j < LANES; j++) begin
      ret_valid[j] = wheel_valid[j][slot];
      ret_tag[11*j +: 11] = wheel_tag[j][slot];
      ret_node[4*j +: 4] = wheel_node[j][slot];
      ret_data[64*j +: 64] = wheel_data[j][slot];
      wheel_valid[j][slot] = 1'b0;
    end
  endtask

  initial begin : engine
    for (int j = 0; j < LANES; j++)
      for (int i = 0; i < WHEEL; i++)
        wheel_valid[j][i] = 1'b0;
    forever begin
      @(negedge clk);
      sample_cycle();
      @(posedge clk);
      finish_cycle(cycle);
      #(quarter_ns);
      drive_cycle(cycle);
    end
  end

  // Set drain_ready for the cycles that follow, from the next one on
  task automatic set_drain_ready(input logic value);
    @(posedge clk);
    #(quarter_ns);
    drain_ready = value;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // test=held
  task automatic run_held();
    int d;
    add_vector(48'h1000, 8, 8'd1);
    desc_enable = 1'b1;
    while (taken_cycle[0] < 0 && cycle < 2000)
      @(posedge clk);
    if (taken_cycle[0] < 0) begin
      fail("watchdog: the descriptor was not taken");
      return;
    end
    d = taken_cycle[0];
    progress($sformatf("descriptor taken in cycle D = %0d", d));
    while (cycle <= d + 400)
      @(posedge clk);
    if (first_offer_cycle[0] < 0)
      fail($sformatf("no beat offered through cycle D+400 with drain_ready low"));
    else if (first_offer_cycle[0] > d + 22)
      fail($sformatf("the beat was first offered in cycle D+%0d, after D+22", first_offer_cycle[0] - d));
    else
      progress($sformatf("beat offered from cycle D+%0d with drain_ready low", first_offer_cycle[0] - d));

    // one cycle of drain_ready takes the beat, and no other beat follows
    set_drain_ready(1'b1);
    set_drain_ready(1'b0);
    wait_cycles(100);
    if (beats_taken != 1)
      fail($sformatf("%0d beats taken by one cycle of drain_ready, expected 1", beats_taken));

    // twelve more one-group vectors with drain_ready low
    for (int i = 1; i <= 12; i++)
      add_vector(48'h1000 + 48'(64 * 1024 * i), 8, 8'(16 + i));
    wait_cycles(1000);
    if (desc_next != 1 + PORT_N + 6)
      fail($sformatf("%0d of 12 descriptors taken with drain_ready low, expected N + 6 = %0d", desc_next - 1,
                     PORT_N + 6));
    else
      progress($sformatf("%0d of 12 descriptors taken with drain_ready low", desc_next - 1));
    if (first_offer_cycle[1] < 0)
      fail("the first of the twelve vectors was not offered with drain_ready low");
    set_drain_ready(1'b1);
    while (drain_vector < vector_total && cycle < d + 5000)
      @(posedge clk);
    if (drain_vector < vector_total)
      fail($sformatf("watchdog: %0d of %0d vectors drained", drain_vector, vector_total));
    else
      progress($sformatf("all %0d vectors drained in order, %0d beats", vector_total, beats_taken));
  endtask

  // test=follower
  task automatic run_follower();
    int first;
    for (int i = 0; i < 8; i++)
      add_vector(random_base(8), 256, 8'(i));
    desc_enable = 1'b1;
    while (first_offer_cycle[0] < 0 && cycle < QUIET + 2000)
      @(posedge clk);
    first = first_offer_cycle[0] < 0 ? cycle : first_offer_cycle[0];
    while (drain_vector < vector_total && cycle < first + 3000)
      @(posedge clk);
    if (drain_vector < vector_total)
      fail($sformatf("watchdog: %0d of %0d vectors drained by cycle %0d", drain_vector, vector_total, cycle));
    else
      progress($sformatf("all %0d vectors drained, the last beat %0d cycles after the first offer", vector_total,
                         last_beat_cycle[vector_total - 1] - first));
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    latency = test_name == "follower" ? 24 : 10;
    void'($value$plusargs("latency=%d", latency));
    if (test_name != "held" && test_name != "follower") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    progress($sformatf("memory round trip %0d cycles", latency));

    // reset both domains with drain_ready low, then wait out the quiet window
    repeat (4) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    follow = test_name == "follower";
    repeat (QUIET + 4) @(posedge clk);
    write_limits(127);

    if (test_name == "held")
      run_held();
    else
      run_follower();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

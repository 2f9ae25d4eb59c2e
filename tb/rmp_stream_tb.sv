// Eresma-RMP stream bench: unit-stride streams after contention at the nodes
//
// Each run sends one stream of descriptors with drain_ready held high and a memory system that
// returns every reply a fixed round trip after its request, and holds each run of 256-element
// unit-stride vectors to 32 cycles a vector, counted between the last beats of its vectors. It
// also compares every drain beat with the addresses of its elements. Runs:
//
//   +test=stepped     a stride-16 vector (every element at one node), then twelve unit-stride
//                     vectors whose first nodes step by 9, measured from the first to the last
//   +test=unrelated   a stride-16 vector, then forty unit-stride vectors on unrelated 8-byte
//                     aligned bases, measured from the ninth to the thirty-ninth
//   +test=indexed     the same with indexed vectors whose index beat g holds 64·g + 8·k in lane
//                     k, every beat offered as soon as the port can take it
//   +test=late        forty unit-stride vectors on unrelated bases, offered while the credit
//                     limits are still 0, which are then written one node at a time
//   +test=continuing  forty unit-stride vectors that continue one another's addresses, with
//                     every credit limit at 29
//   +test=throttled   the same with limits of 127, but 12 at nodes 3 and 11, held to within 4%
//                     of those nodes' credit rate: each takes a request every 2 cycles of a
//                     vector, and a credit comes back 2 cycles after its reply, so a vector
//                     takes at least 16·(M + 2) / 12 cycles (34.67 at M = 24)
//
// +latency=M sets the round trip (24 by default), +limit=L the credit limit (127 by default, 29
// for test=continuing) and +seed=S another draw of the unrelated bases.

module rmp_stream_tb;

  localparam int LANES = 8;
  localparam int NODES = 16;
  localparam int GROUPS = 32;
  localparam int QUIET = 512;
  localparam int MAX_VECTORS = 64;
  localparam int WHEEL = 1024;
  localparam real PCLK_DRIVE = 2.5;
  localparam int THROTTLE_LIMIT = 12;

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
  string test_name = "stepped";
  real period_ns = 0.888888;
  real half_ns = 0.444444;
  real quarter_ns = 0.222222;
  int latency = 24;
  int limit = 127;
  int max_cycles = 20000;
  int seed = 0;
  real bound = 32.0;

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
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [47:0] random_base(int align);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:0] & ~48'(align - 1);
  endfunction

  // the stream
  int vector_total = 0;
  logic [47:0] vector_base [MAX_VECTORS];
  logic [31:0] vector_stride [MAX_VECTORS];
  bit vector_indexed [MAX_VECTORS];
  bit vector_measured [MAX_VECTORS];
  int last_beat_cycle [MAX_VECTORS];

  function automatic void add_vector(logic [47:0] base, logic [31:0] stride, bit indexed, bit measured);
    vector_base[vector_total] = base;
    vector_stride[vector_total] = stride;
    vector_indexed[vector_total] = indexed;
    vector_measured[vector_total] = measured;
    last_beat_cycle[vector_total] = -1;
    vector_total++;
  endfunction

  // Index of element e of an indexed vector: 64·g + 8·k for element 8·g + k, so the lanes step
  // as those of a unit-stride vector.
  function automatic logic [31:0] index_of(int e);
    return 32'(8 * e);
  endfunction

  function automatic logic [47:0] element_address(int v, int e);
    if (vector_indexed[v])
      return vector_base[v] + 48'(signed'(index_of(e)));
    return vector_base[v] + 48'(8 * e) * 48'(signed'(vector_stride[v]));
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

  // driver and memory state
  bit desc_enable = 1'b0;
  int desc_next = 0;
  int index_vector = 0;
  int index_beat = 0;
  bit wheel_valid [LANES][WHEEL];
  logic [10:0] wheel_tag [LANES][WHEEL];
  logic [3:0] wheel_node [LANES][WHEEL];
  logic [63:0] wheel_data [LANES][WHEEL];

  // drain state
  int drain_vector = 0;
  int drain_beat = 0;

  // sampled in each cycle
  logic sampled_desc_valid;
  logic sampled_desc_ready;
  logic sampled_idx_valid;
  logic sampled_idx_ready;
  logic sampled_drain_valid;
  logic [528:0] sampled_beat;
  logic [7:0] sampled_req_valid;
  logic [8*48-1:0] sampled_req_addr;
  logic [8*11-1:0] sampled_req_tag;
  logic [8*4-1:0] sampled_req_node;

  function automatic void sample_cycle();
    sampled_desc_valid = desc_valid;
    sampled_desc_ready = desc_ready;
    sampled_idx_valid = idx_valid;
    sampled_idx_ready = idx_ready;
    sampled_drain_valid = drain_valid;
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
    if (sampled_desc_valid && sampled_desc_ready)
      desc_next++;
    if (sampled_idx_valid && sampled_idx_ready) begin
      index_beat++;
      if (index_beat == GROUPS) begin
        index_beat = 0;
        index_vector++;
      end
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

    // drain beats: compare and time them
    if (sampled_drain_valid) begin
      if (drain_vector >= vector_total) begin
        fail("drain_valid high with no vector in flight");
      end else begin
        if (sampled_beat[527:520] != 8'(drain_vector))
          fail($sformatf("drain beat %0d of vector %0d: drain_id 0x%02h", drain_beat, drain_vector, sampled_beat[527:520]));
        if (sampled_beat[519:512] != 8'hff)
          fail($sformatf("drain beat %0d of vector %0d: drain_we 0x%02h", drain_beat, drain_vector, sampled_beat[519:512]));
        if (sampled_beat[528] != (drain_beat == GROUPS - 1))
          fail($sformatf("drain beat %0d of vector %0d: drain_last %0d", drain_beat, drain_vector, sampled_beat[528]));
        for (int k = 0; k < LANES; k++) begin
          e = 8 * drain_beat + k;
          data = memory_data(element_address(drain_vector, e));
          if (sampled_beat[64*k +: 64] != data)
            fail($sformatf("drain beat %0d of vector %0d lane %0d: data 0x%016h, expected 0x%016h", drain_beat,
                           drain_vector, k, sampled_beat[64*k +: 64], data));
        end
        drain_beat++;
        if (drain_beat == GROUPS) begin
          last_beat_cycle[drain_vector] = t;
          drain_beat = 0;
          drain_vector++;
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
      desc_stride = vector_stride[desc_next];
      desc_indexed = vector_indexed[desc_next];
      desc_count = 9'd256;
      desc_mask = '1;
      desc_id = 8'(desc_next);
    end

    // index beats of the indexed vectors, in order, offered whenever the port can take them
    while (index_vector < vector_total && !vector_indexed[index_vector])
      index_vector++;
    idx_valid = desc_enable && index_vector < vector_total;
    if (idx_valid)
      for (int k = 0; k < LANES; k++)
        idx_data[32*k +: 32] = index_of(8 * index_beat + k);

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

  // Hold each run of measured vectors to 32 cycles a vector between last beats
  task automatic judge_runs(input int skip);
    int start;
    int first;
    int last;
    int runs;
    real mean;
    runs = 0;
    start = -1;
    for (int v = 0; v <= vector_total; v++) begin
      if (v < vector_total && vector_measured[v]) begin
        if (start < 0)
          start = v;
        continue;
      end
      if (start >= 0) begin
        first = start + skip;
        last = v - 1;
        if (last - first < 8) begin
          fail($sformatf("a run of %0d measured vectors is too short", v - start));
        end else begin
          mean = real'(last_beat_cycle[last] - last_beat_cycle[first]) / real'(last - first);
          progress($sformatf("%0.2f cycles per vector between the last beats of vectors %0d and %0d, memory round trip %0d, credit limit %0d",
                             mean, first, last, latency, limit));
          if (mean > bound)
            fail($sformatf("%0.2f cycles per 256-element vector over vectors %0d to %0d, limit %0.2f", mean, first,
                           last, bound));
          runs++;
        end
      end
      start = -1;
    end
    if (runs == 0)
      fail("no run of measured vectors");
  endtask

  initial begin : main
    int skip;
    bit limits_first;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "continuing")
      limit = 29;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("limit=%d", limit));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    limits_first = 1'b1;
    skip = 8;
    case (test_name)
      "stepped": begin
        add_vector(48'h0, 32'd16, 1'b0, 1'b0);
        for (int i = 1; i <= 12; i++)
          add_vector(48'(32'h10000 * i + 8 * (9 * i % 16)), 32'd1, 1'b0, 1'b1);
        skip = 0;
      end
      "unrelated", "indexed": begin
        add_vector(random_base(128), 32'd16, 1'b0, 1'b0);
        for (int i = 0; i < 40; i++)
          add_vector(random_base(8), 32'd1, test_name == "indexed", 1'b1);
      end
      "late": begin
        for (int i = 0; i < 40; i++)
          add_vector(random_base(8), 32'd1, 1'b0, 1'b1);
        limits_first = 1'b0;
      end
      "continuing", "throttled": begin
        add_vector(random_base(128), 32'd1, 1'b0, 1'b1);
        for (int i = 1; i < 40; i++)
          add_vector(vector_base[0] + 48'(2048 * i), 32'd1, 1'b0, 1'b1);
        if (test_name == "throttled")
          bound = 1.04 * 16.0 * real'(latency + 2) / real'(THROTTLE_LIMIT);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    progress($sformatf("%0d vectors, memory round trip %0d cycles, credit limit %0d", vector_total, latency, limit));

    // reset both domains, then wait out the quiet window
    repeat (4) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    drain_ready = 1'b1;
    repeat (QUIET + 4) @(posedge clk);
    if (limits_first) begin
      write_limits(limit);
      if (test_name == "throttled") begin
        reg_write(8'(4 * 3), 32'(THROTTLE_LIMIT));
        reg_write(8'(4 * 11), 32'(THROTTLE_LIMIT));
      end
      desc_enable = 1'b1;
    end else begin
      desc_enable = 1'b1;
      repeat (200) @(posedge clk);
      write_limits(limit);
    end

    while (drain_vector < vector_total && cycle < max_cycles)
      @(posedge clk);
    if (drain_vector < vector_total)
      fail($sformatf("watchdog: %0d of %0d vectors drained after %0d cycles", drain_vector, vector_total, cycle));
    else
      judge_runs(skip);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

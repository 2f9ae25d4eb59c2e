// Eresma-RMP testbench

module rmp_tb;

  localparam int N = 2;
  localparam int NODES = 16;
  localparam int LANES = 8;
  localparam int QUIET = 512;
  // The ring of 32·N group slots sustains full rate while the memory round trip plus the port's own 8 cycles
  // fits in 32·N cycles.
  localparam int FULL_RATE_ROUND_TRIP = 32 * N - 8;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_INDEX_BEATS = 65536;
  localparam int MAX_DRAIN_BEATS = 65536;
  localparam int MAX_SEND = 8192;
  localparam int TRACK = 16;
  localparam int WHEEL = 1024;
  localparam int HISTORY = 1024;
  localparam int HELD = 4096;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int RETURN_TO_DRAIN_LIMIT = 8;
  localparam int TURNAROUND_LIMIT = 2;
  // A lane that waits for a node sees every other lane granted there at most once before its own grant.
  localparam int ROUND_ROBIN_SLACK = LANES - 1;
  localparam int GRANT_SLACK = 3;
  // A one-group vector takes about 33 cycles from acceptance to drain at a 16-cycle round trip, so the delays
  // swept after it must reach beyond that.
  localparam int RECORD_RACE_STEPS = 48;
  localparam int TURNAROUNDS_PER_NODE = 4;
  localparam real PCLK_DRIVE = 2.5;

  localparam logic [7:0] STATUS = 8'h40;
  localparam logic [7:0] DESC_COUNT = 8'h44;
  localparam logic [7:0] DRAIN_COUNT = 8'h48;
  localparam logic [7:0] DROP_COUNT = 8'h4c;
  localparam logic [7:0] OUTSTANDING = 8'h80;

  // declare ports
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
  string test_name = "workload";
  string case_prefix = "tests/cases/workload";
  real period_ns = 0.888888;
  real half_ns = 0.444444;
  real quarter_ns = 0.222222;
  int seed = 1;
  int max_cycles = 200000;

  // Loop bounds are variables, so that Verilator keeps these loops rolled and the model small.
  int lane_total = LANES;
  int node_total = NODES;
  int group_slots = 32;
  int element_total = 256;
  int context_total = N;
  int grant_slack = GRANT_SLACK;

  // progress and errors
  int cycle = 0;
  int pclk_cycle = 0;
  int errors = 0;
  realtime clk_rise_time = -1.0;
  realtime pclk_rise_time = -1.0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic void progress(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  // generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(3.17);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // check outputs move only at edges
  always @(desc_ready or idx_ready or drain_valid or drain_data or drain_we or drain_id or drain_last or
           req_valid or req_addr or req_tag or req_node or scan_out[6:0]) begin
    if (cycle > 2 && $realtime != clk_rise_time)
      fail($sformatf("a clk-domain output changed at %0.3f ns, away from the clk edge at %0.3f ns",
                     $realtime, clk_rise_time));
  end

  always @(apb_rdata or apb_ready or apb_slverr or scan_out[7]) begin
    if (pclk_cycle > 2 && $realtime != pclk_rise_time)
      fail($sformatf("an APB output changed at %0.3f ns, away from the pclk edge at %0.3f ns",
                     $realtime, pclk_rise_time));
  end

  // load case files
  logic [363:0] descriptor_lines [MAX_VECTORS];
  logic [255:0] index_lines [MAX_INDEX_BEATS];
  logic [403:0] expected_lines [MAX_DRAIN_BEATS];
  logic [95:0] count_line [1];
  logic [3:0] misaligned_lines [MAX_VECTORS];
  int descriptor_total = 0;
  int index_total = 0;
  int expected_total = 0;
  int case_groups [MAX_VECTORS];
  int case_index_first [MAX_VECTORS];
  int case_expected_first [MAX_VECTORS];

  function automatic logic [7:0] case_id(int v);
    return descriptor_lines[v][353:346];
  endfunction

  function automatic logic case_indexed(int v);
    return descriptor_lines[v][345];
  endfunction

  function automatic logic [8:0] case_count(int v);
    return descriptor_lines[v][344:336];
  endfunction

  function automatic logic [31:0] case_stride(int v);
    return descriptor_lines[v][335:304];
  endfunction

  function automatic logic [47:0] case_base(int v);
    return descriptor_lines[v][303:256];
  endfunction

  function automatic logic [255:0] case_mask(int v);
    return descriptor_lines[v][255:0];
  endfunction

  function automatic logic [47:0] expected_address(int b, int k);
    return expected_lines[b][48*k +: 48];
  endfunction

  function automatic logic [7:0] expected_we(int b);
    return expected_lines[b][391:384];
  endfunction

  function automatic logic expected_last(int b);
    return expected_lines[b][392];
  endfunction

  function automatic logic [7:0] expected_id(int b);
    return expected_lines[b][400:393];
  endfunction

  function automatic int groups_of(logic [8:0] count);
    int c;
    c = (count > 256) ? 256 : int'(count);
    return (c == 0) ? 1 : (c + 7) / 8;
  endfunction

  function automatic logic element_enabled(int v, int e);
    int c;
    c = (case_count(v) > 256) ? 256 : int'(case_count(v));
    return case_mask(v)[e] && e < c;
  endfunction

  function automatic logic [31:0] index_of(int v, int e);
    return index_lines[case_index_first[v] + e / 8][32*(e % 8) +: 32];
  endfunction

  function automatic logic [63:0] memory_data(logic [47:0] addr);
    return {addr[15:0] ^ addr[47:32], addr} ^ 64'h9e37_79b9_7f4a_7c15;
  endfunction

  // find misaligned enabled elements
  function automatic logic vector_misaligned(int v);
    for (int e = 0; e < element_total; e++) begin
      if (element_enabled(v, e)) begin
        if (case_indexed(v) && ((case_base(v)[2:0] + index_of(v, e)[2:0]) & 3'h7) != 0)
          return 1'b1;
        if (!case_indexed(v) && case_base(v)[2:0] != 0)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_cases();
    int index_running;
    int drain_running;
    int b;
    logic [7:0] we;

    $readmemh({case_prefix, ".count"}, count_line);
    descriptor_total = int'(count_line[0][95:64]);
    index_total = int'(count_line[0][63:32]);
    expected_total = int'(count_line[0][31:0]);
    if (descriptor_total < 1 || descriptor_total > MAX_VECTORS / 2 || index_total > MAX_INDEX_BEATS / 2 || expected_total > MAX_DRAIN_BEATS / 2)
      fatal($sformatf("case %s: counts %0d %0d %0d out of range", case_prefix, descriptor_total, index_total, expected_total));
    $readmemh({case_prefix, ".desc"}, descriptor_lines, 0, descriptor_total - 1);
    if (index_total > 0)
      $readmemh({case_prefix, ".idx"}, index_lines, 0, index_total - 1);
    $readmemh({case_prefix, ".exp"}, expected_lines, 0, expected_total - 1);
    $readmemh({case_prefix, ".mis"}, misaligned_lines, 0, descriptor_total - 1);

    // index the vectors
    index_running = 0;
    drain_running = 0;
    for (int v = 0; v < descriptor_total; v++) begin
      case_groups[v] = groups_of(case_count(v));
      case_expected_first[v] = drain_running;
      drain_running += case_groups[v];
      case_index_first[v] = -1;
      if (case_indexed(v)) begin
        case_index_first[v] = index_running;
        index_running += case_groups[v];
      end
    end
    if (index_running != index_total || drain_running != expected_total)
      fatal($sformatf("case %s: descriptors need %0d index and %0d drain beats, files hold %0d and %0d",
                      case_prefix, index_running, drain_running, index_total, expected_total));

    // check the expected beats against the descriptors
    for (int v = 0; v < descriptor_total; v++) begin
      for (int g = 0; g < case_groups[v]; g++) begin
        b = case_expected_first[v] + g;
        for (int k = 0; k < lane_total; k++)
          we[k] = element_enabled(v, 8 * g + k);
        if (expected_id(b) != case_id(v) || expected_last(b) != (g == case_groups[v] - 1) || expected_we(b) != we)
          fatal($sformatf("case %s: expected beat %0d of vector %0d disagrees with its descriptor", case_prefix, g, v));
        for (int k = 0; k < lane_total; k++)
          if (we[k] && expected_address(b, k)[2:0] != 0)
            fatal($sformatf("case %s: expected address of vector %0d element %0d has bits 2:0 set", case_prefix, v, 8 * g + k));
      end
      if (misaligned_lines[v] != 4'(vector_misaligned(v)))
        fatal($sformatf("case %s: misaligned flag of vector %0d disagrees with its descriptor and indices", case_prefix, v));
    end
  endtask

  // A derived vector changes only what the specification lets the bench work out from its source vector.
  function automatic int derive_vector(int v);
    int n;
    n = descriptor_total;
    if (n >= MAX_VECTORS)
      fatal("too many derived vectors");
    descriptor_lines[n] = descriptor_lines[v];
    case_groups[n] = case_groups[v];
    case_index_first[n] = case_index_first[v];
    case_expected_first[n] = case_expected_first[v];
    descriptor_total++;
    return n;
  endfunction

  function automatic void copy_exp(int n);
    int first;
    first = expected_total;
    for (int g = 0; g < case_groups[n]; g++)
      expected_lines[first + g] = expected_lines[case_expected_first[n] + g];
    case_expected_first[n] = first;
    expected_total += case_groups[n];
  endfunction

  function automatic void copy_idx(int n);
    int first;
    first = index_total;
    for (int g = 0; g < case_groups[n]; g++)
      index_lines[first + g] = index_lines[case_index_first[n] + g];
    case_index_first[n] = first;
    index_total += case_groups[n];
  endfunction

  function automatic int find_vector(int want_indexed, int min_groups, int need_enabled_group);
    for (int v = 0; v < descriptor_total; v++) begin
      if (want_indexed >= 0 && case_indexed(v) != want_indexed[0])
        continue;
      if (case_groups[v] < min_groups)
        continue;
      if (need_enabled_group >= 0 && expected_we(case_expected_first[v] + need_enabled_group) == 0)
        continue;
      return v;
    end
    return -1;
  endfunction

  // derive a count of zero
  function automatic int derive_count_zero(int v);
    int n;
    n = derive_vector(v);
    descriptor_lines[n][344:336] = 9'd0;
    descriptor_lines[n][255:0] = '1;
    case_groups[n] = 1;
    expected_lines[expected_total] = '0;
    expected_lines[expected_total][400:393] = case_id(n);
    expected_lines[expected_total][392] = 1'b1;
    case_expected_first[n] = expected_total;
    expected_total++;
    return n;
  endfunction

  // switch group 1 off
  function automatic int derive_group_one_off(int v);
    int n;
    n = derive_vector(v);
    descriptor_lines[n][15:8] = 8'h00;
    copy_exp(n);
    expected_lines[case_expected_first[n] + 1][391:0] = '0;
    return n;
  endfunction

  // set address bits 2:0
  function automatic int derive_misaligned_base(int v);
    int n;
    n = derive_vector(v);
    descriptor_lines[n][258:256] = 3'h3;
    return n;
  endfunction

  function automatic int derive_misaligned_index(int v, bit enabled);
    int n;
    n = derive_vector(v);
    copy_idx(n);
    for (int e = 0; e < 8 * case_groups[n]; e++) begin
      if (element_enabled(n, e) == enabled) begin
        index_lines[case_index_first[n] + e / 8][32*(e % 8) +: 3] = 3'h5;
        return n;
      end
    end
    return -1;
  endfunction

  // misalign one enabled element of the given lane
  function automatic int derive_misaligned_lane(int lane);
    int n;
    int total;
    total = descriptor_total;
    for (int v = 0; v < total; v++) begin
      if (!case_indexed(v) || case_base(v)[2:0] != 0 || vector_misaligned(v))
        continue;
      for (int e = lane; e < 8 * case_groups[v]; e += 8) begin
        if (element_enabled(v, e)) begin
          n = derive_vector(v);
          copy_idx(n);
          index_lines[case_index_first[n] + e / 8][32*lane +: 3] = 3'h6;
          return n;
        end
      end
    end
    return -1;
  endfunction

  // Make a strided vector from the given node on, with the given elements enabled
  function automatic int derive_lanes(int v, logic [3:0] node, logic [255:0] lanes, logic [31:0] stride = 0);
    int n;
    int b;
    int count;
    count = 8;
    for (int e = 0; e < element_total; e++)
      if (lanes[e])
        count = 8 * (e / 8 + 1);
    n = derive_vector(v);
    descriptor_lines[n][255:0] = lanes;
    descriptor_lines[n][345] = 1'b0;
    descriptor_lines[n][344:336] = 9'(count);
    descriptor_lines[n][335:304] = stride;
    descriptor_lines[n][262:256] = {node, 3'h0};
    case_groups[n] = groups_of(case_count(n));
    case_index_first[n] = -1;
    case_expected_first[n] = expected_total;
    for (int g = 0; g < case_groups[n]; g++) begin
      b = expected_total;
      expected_lines[b] = '0;
      expected_lines[b][400:393] = case_id(n);
      expected_lines[b][392] = g == case_groups[n] - 1;
      expected_lines[b][391:384] = lanes[8*g +: 8];
      for (int k = 0; k < lane_total; k++)
        if (lanes[8 * g + k])
          expected_lines[b][48*k +: 48] = case_base(n) + 48'(8 * (8 * g + k)) * 48'(signed'(stride));
      expected_total++;
    end
    return n;
  endfunction

  // mask a misaligned element
  function automatic int derive_masked_misaligned(int v);
    int n;
    int b;
    n = derive_vector(v);
    for (int e = 0; e < lane_total * case_groups[n]; e++) begin
      if (element_enabled(n, e)) begin
        descriptor_lines[n][e] = 1'b0;
        copy_exp(n);
        b = case_expected_first[n] + e / 8;
        expected_lines[b][384 + e % 8] = 1'b0;
        expected_lines[b][48*(e % 8) +: 48] = '0;
        copy_idx(n);
        index_lines[case_index_first[n] + e / 8][32*(e % 8) +: 3] = 3'h5;
        return n;
      end
    end
    return -1;
  endfunction

  // Move a strided vector's base within its 128-byte block. Every address moves by the same amount and
  // bits 12 and above stay, so a stride-0 vector moves to another node.
  function automatic int derive_moved_base(int v, logic [3:0] word);
    int n;
    int b;
    logic [47:0] offset;
    n = derive_vector(v);
    descriptor_lines[n][262:259] = word;
    offset = case_base(n) - case_base(v);
    copy_exp(n);
    for (int g = 0; g < case_groups[n]; g++) begin
      b = case_expected_first[n] + g;
      for (int k = 0; k < lane_total; k++)
        if (expected_we(b)[k])
          expected_lines[b][48*k +: 48] = expected_address(b, k) + offset;
    end
    return n;
  endfunction

  // send order
  int send_order [MAX_SEND];
  int send_length = 0;
  int send_index_first [MAX_SEND];
  int index_stream_total = 0;
  int index_accept_cycle [MAX_INDEX_BEATS];
  int first_beat_cycle [MAX_SEND];
  int first_request_cycle [MAX_SEND];
  int accept_cycle [MAX_SEND];

  function automatic void append(int v);
    if (send_length >= MAX_SEND)
      fatal("send sequence full");
    send_order[send_length] = v;
    send_index_first[send_length] = index_stream_total;
    if (case_indexed(v))
      index_stream_total += case_groups[v];
    if (index_stream_total > MAX_INDEX_BEATS)
      fatal("index stream too long");
    send_length++;
  endfunction

  function automatic void append_set(int min_vectors);
    int total;
    total = 0;
    do begin
      for (int v = 0; v < descriptor_total; v++) begin
        append(v);
        total++;
      end
    end while (total < min_vectors);
  endfunction

  // traffic controls, set by the test
  bit desc_enable = 1'b1;
  int desc_stop = NEVER;
  bit desc_wait_for_index = 1'b0;
  int desc_gap_percent = 0;
  int desc_pause_permille = 0;
  int index_gap_percent = 0;
  int index_pause_permille = 0;
  int drain_ready_percent = 100;
  bit drain_always = 1'b1;
  bit drain_stall = 1'b0;
  int latency_min = 120;
  int latency_max = 120;
  bit latency_bunch = 1'b0;
  bit node_hold [NODES];
  bit round_robin_check = 1'b0;
  bit turnaround_measure = 1'b0;
  int delay_stream [2] = '{-1, -1};
  int delay_position [2] = '{-1, -1};
  int delay_cycles = 0;

  // driver state
  int desc_next = 0;
  int index_position = 0;
  int index_beat = 0;
  int desc_pause_until = 0;
  int index_pause_until = 0;
  int index_last_accept = 0;
  int index_offered_before = 0;
  int index_offered_after = 0;
  bit index_counted = 1'b0;
  bit desc_taken = 1'b0;
  bit index_taken = 1'b0;

  // vectors in flight, numbered by acceptance
  int flight_head = 0;
  int flight_tail = 0;
  int reset_base = 0;
  int flight_case [TRACK];
  int flight_position [TRACK];
  int flight_beats [TRACK];
  int last_take_cycle = 0;
  logic [255:0] flight_enabled [TRACK];
  logic [255:0] flight_requested [TRACK];
  logic [255:0] flight_replied [TRACK];
  int flight_lane_last [TRACK][LANES];
  int flight_reply_cycle [TRACK][32];
  int class_context [N];
  int issued_vector = -1;
  int issued_group = -1;

  // memory model
  logic wheel_valid [LANES][WHEEL];
  logic [10:0] wheel_tag [LANES][WHEEL];
  logic [3:0] wheel_node [LANES][WHEEL];
  logic [63:0] wheel_data [LANES][WHEEL];
  int wheel_vector [LANES][WHEEL];
  int wheel_generation [LANES][WHEEL];
  int wheel_sent [LANES][WHEEL];
  int wheel_count = 0;
  logic [10:0] held_tag [HELD];
  logic [3:0] held_node [HELD];
  logic [63:0] held_data [HELD];
  int held_vector [HELD];
  int held_generation [HELD];
  int held_sent [HELD];
  int held_count = 0;
  logic [10:0] stray_tag [64];
  logic [3:0] stray_node [64];
  int stray_count = 0;
  int generation = 0;
  int longest_round_trip = 0;
  int most_replies_one_node = 0;

  // replies on the pins in the current cycle
  logic reply_valid [LANES];
  logic [10:0] reply_tag [LANES];
  logic [3:0] reply_node [LANES];
  int reply_vector [LANES];
  int reply_generation [LANES];
  bit reply_stray [LANES];

  // credit model
  int model_count [NODES];
  int limit_allow [NODES];
  int limit_value [NODES];
  bit limit_changing [NODES];
  int history_count [NODES][HISTORY];
  int history_requests [NODES][HISTORY];
  int history_replies [NODES][HISTORY];
  int history_in_flight [HISTORY];
  int history_in_flight_low [HISTORY];
  int skipped [NODES][LANES];
  int last_grant [NODES];
  int contended_grants = 0;
  int longest_wait = 0;
  int turnaround_reply [NODES];
  int node_turnarounds [NODES];
  int starve_node = -1;
  int starve_run = 0;
  int pressure_cycles = 0;
  int turnaround_events = 0;
  int turnaround_max = 0;
  int turnaround_max_node = -1;
  int turnaround_sum = 0;

  // reset timeline
  int fall_cycle = 0;
  int window_end = NEVER;
  bit flush_pending = 1'b0;

  // results
  int accepted_since_reset = 0;
  int drained_since_reset = 0;
  int expected_drops = 0;
  bit misaligned_expected = 1'b0;
  int return_to_drain_max = 0;
  int return_to_drain_events = 0;
  int last_progress = 0;
  int stale_after_release = 0;
  bit desc_offered_at_window_end = 1'b0;
  int vectors_drained = 0;

  // sampled in the middle of each clk cycle
  logic sampled_desc_valid;
  logic sampled_desc_ready;
  logic sampled_idx_valid;
  logic sampled_idx_ready;
  logic sampled_drain_valid;
  logic sampled_drain_ready;
  logic [528:0] sampled_beat;
  logic [7:0] sampled_req_valid;
  logic [8*48-1:0] sampled_req_addr;
  logic [8*11-1:0] sampled_req_tag;
  logic [8*4-1:0] sampled_req_node;
  bit drain_waiting = 1'b0;
  logic [528:0] waiting_beat;

  function automatic bit quiet_at(int t);
    return t >= fall_cycle + 2 && t < window_end;
  endfunction

  function automatic bit traffic_pending();
    return (desc_next < send_length && desc_next < desc_stop) || flight_head != flight_tail;
  endfunction

  function automatic void sample_cycle();
    sampled_desc_valid = desc_valid;
    sampled_desc_ready = desc_ready;
    sampled_idx_valid = idx_valid;
    sampled_idx_ready = idx_ready;
    sampled_drain_valid = drain_valid;
    sampled_drain_ready = drain_ready;
    sampled_beat = {drain_last, drain_id, drain_we, drain_data};
    sampled_req_valid = req_valid;
    sampled_req_addr = req_addr;
    sampled_req_tag = req_tag;
    sampled_req_node = req_node;

    // reset and quiet window
    if (quiet_at(cycle)) begin
      if (desc_ready)
        fail("desc_ready high during a clk reset or its quiet window");
      if (idx_ready)
        fail("idx_ready high during a clk reset or its quiet window");
      if (req_valid != 0)
        fail($sformatf("req_valid 0x%02h during a clk reset or its quiet window", req_valid));
      if (drain_valid)
        fail("drain_valid high during a clk reset or its quiet window");
    end
    if (cycle == window_end) begin
      desc_offered_at_window_end = desc_valid;
      if (!desc_ready)
        fail("desc_ready low in the first cycle after the quiet window");
    end
  endfunction

  // A lane waits for a node when every issued, unrequested element of the lane goes to that node. A group
  // counts as issued once a request of that group or of a later one has been seen on the pins.
  function automatic bit lane_wants(int lane, int node);
    int r;
    int b;
    bit found;
    logic [255:0] pending;
    found = 1'b0;
    for (int a = flight_head; a < flight_tail; a++) begin
      r = a % TRACK;
      pending = flight_enabled[r] & ~flight_requested[r];
      for (int g = 0; g < group_slots; g++) begin
        if (!pending[8 * g + lane])
          continue;
        if (a > issued_vector || (a == issued_vector && g > issued_group))
          return found;
        b = case_expected_first[flight_case[r]] + g;
        if (int'(expected_address(b, lane)[6:3]) != node)
          return 1'b0;
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic bit requests_waiting();
    for (int a = flight_head; a < flight_tail; a++)
      if ((flight_enabled[a % TRACK] & ~flight_requested[a % TRACK]) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_wanting(int node);
    int wanting;
    wanting = 0;
    for (int k = 0; k < lane_total; k++)
      if (lane_wants(k, node))
        wanting++;
    return wanting;
  endfunction

  function automatic void schedule(int lane, int at, logic [10:0] tag, logic [3:0] node, logic [63:0] data,
                                   int vector_number, int generation_number, int sent);
    int t;
    t = at;
    while (wheel_valid[lane][t % WHEEL]) begin
      t++;
      if (t - at >= WHEEL - 1)
        fatal("memory model: return wheel full");
    end
    if (t - sent >= WHEEL - 1)
      fatal("memory model: reply beyond the return wheel");
    wheel_valid[lane][t % WHEEL] = 1'b1;
    wheel_tag[lane][t % WHEEL] = tag;
    wheel_node[lane][t % WHEEL] = node;
    wheel_data[lane][t % WHEEL] = data;
    wheel_vector[lane][t % WHEEL] = vector_number;
    wheel_generation[lane][t % WHEEL] = generation_number;
    wheel_sent[lane][t % WHEEL] = sent;
    wheel_count++;
  endfunction

  function automatic int pick_latency(int t);
    int latency;
    latency = (latency_min == latency_max) ? latency_min : int'($urandom_range(latency_max, latency_min));
    if (latency_bunch && $urandom_range(1) == 1)
      latency = ((t + latency + 15) / 16) * 16 - t;
    if (latency > latency_max)
      latency = latency_max;
    return latency;
  endfunction

  function automatic void release_held();
    int keep;
    keep = 0;
    for (int i = 0; i < held_count; i++) begin
      if (node_hold[held_node[i]]) begin
        held_tag[keep] = held_tag[i];
        held_node[keep] = held_node[i];
        held_data[keep] = held_data[i];
        held_vector[keep] = held_vector[i];
        held_generation[keep] = held_generation[i];
        held_sent[keep] = held_sent[i];
        keep++;
      end else begin
        schedule(int'(held_tag[i][2:0]), cycle + 1 + int'($urandom_range(7)), held_tag[i], held_node[i],
                 held_data[i], held_vector[i], held_generation[i], held_sent[i]);
      end
    end
    held_count = keep;
  endfunction

  // check drain beats
  function automatic void check_drain(int t);
    int r;
    int v;
    int g;
    int b;
    int s;
    int reply;
    int latency;
    logic [7:0] we;
    logic [63:0] lane_value;

    if (!sampled_drain_valid) begin
      if (drain_waiting && !quiet_at(t))
        fail("drain_valid fell before drain_ready took the beat");
      drain_waiting = 1'b0;
      return;
    end

    if (drain_waiting) begin
      if (sampled_beat != waiting_beat)
        fail("drain beat changed while drain_valid waited for drain_ready");
    end else if (flight_head == flight_tail) begin
      fail("drain_valid high with no vector in flight");
    end else begin
      // check a new beat
      r = flight_head % TRACK;
      v = flight_case[r];
      g = flight_beats[r];
      for (int k = 0; k < lane_total; k++) begin
        if (flight_enabled[r][8 * g + k] && !flight_replied[r][8 * g + k])
          fail($sformatf("drain beat %0d of vector id 0x%02h offered before element %0d replied",
                         g, case_id(v), 8 * g + k));
      end
      if (case_indexed(v)) begin
        s = send_index_first[flight_position[r]] + g;
        if (index_accept_cycle[s] < 0 || index_accept_cycle[s] >= t)
          fail($sformatf("drain beat %0d of indexed vector id 0x%02h offered before its index beat was taken",
                         g, case_id(v)));
      end
      if (g == 0)
        first_beat_cycle[flight_head] = t;
      reply = flight_reply_cycle[r][g];
      if (drain_always && reply >= 0 && reply >= last_take_cycle) begin
        latency = t - reply;
        return_to_drain_events++;
        if (latency > return_to_drain_max)
          return_to_drain_max = latency;
        if (latency > RETURN_TO_DRAIN_LIMIT)
          fail($sformatf("drain beat %0d of vector id 0x%02h on the pins %0d cycles after its last reply, limit %0d",
                         g, case_id(v), latency, RETURN_TO_DRAIN_LIMIT));
      end
    end

    if (!sampled_drain_ready) begin
      drain_waiting = 1'b1;
      waiting_beat = sampled_beat;
      return;
    end
    drain_waiting = 1'b0;
    if (flight_head == flight_tail)
      return;

    // compare the beat taken
    r = flight_head % TRACK;
    v = flight_case[r];
    g = flight_beats[r];
    b = case_expected_first[v] + g;
    we = sampled_beat[519:512];
    if (sampled_beat[527:520] != expected_id(b))
      fail($sformatf("drain beat %0d of vector id 0x%02h: drain_id 0x%02h", g, expected_id(b), sampled_beat[527:520]));
    if (sampled_beat[528] != expected_last(b))
      fail($sformatf("drain beat %0d of %0d of vector id 0x%02h: drain_last %0d", g, case_groups[v], expected_id(b), sampled_beat[528]));
    if (we != expected_we(b))
      fail($sformatf("drain beat %0d of vector id 0x%02h: drain_we expected 0x%02h, seen 0x%02h", g, expected_id(b), expected_we(b), we));
    for (int k = 0; k < lane_total; k++) begin
      lane_value = sampled_beat[64*k +: 64];
      if (expected_we(b)[k] && lane_value != memory_data(expected_address(b, k)))
        fail($sformatf("drain beat %0d of vector id 0x%02h lane %0d: data expected 0x%016h (address 0x%012h), seen 0x%016h",
                       g, expected_id(b), k, memory_data(expected_address(b, k)), expected_address(b, k), lane_value));
    end
    flight_beats[r]++;
    last_take_cycle = t;
    last_progress = t;
    if (flight_beats[r] == case_groups[v]) begin
      flight_head++;
      drained_since_reset++;
      vectors_drained++;
    end
  endfunction

  // check requests
  function automatic void check_requests(int t);
    logic [47:0] addr;
    logic [10:0] tag;
    logic [3:0] node;
    int tag_context;
    int e;
    int g;
    int r;
    int residue;
    int match;
    int first;
    int used;
    int b;
    int wanting;
    logic [15:0] node_seen;
    node_seen = '0;

    for (int j = 0; j < lane_total; j++) begin
      if (!sampled_req_valid[j])
        continue;
      addr = sampled_req_addr[48*j +: 48];
      tag = sampled_req_tag[11*j +: 11];
      node = sampled_req_node[4*j +: 4];
      tag_context = int'(tag[10:8]);
      e = int'(tag[7:0]);
      g = e / 8;

      // check lane, node and credit
      if (addr[2:0] != 0)
        fail($sformatf("request lane %0d: address 0x%012h has bits 2:0 set", j, addr));
      if (node != addr[6:3])
        fail($sformatf("request lane %0d: req_node %0d, address 0x%012h gives node %0d", j, node, addr, addr[6:3]));
      if (int'(tag[2:0]) != j)
        fail($sformatf("request lane %0d carries element %0d", j, e));
      if (node_seen[node])
        fail($sformatf("two requests to node %0d in one cycle", node));
      node_seen[node] = 1'b1;
      if (model_count[node] + 1 > limit_allow[node])
        fail($sformatf("request to node %0d with %0d outstanding, credit limit %0d", node, model_count[node], limit_allow[node]));

      // track round robin and turnaround
      if (round_robin_check) begin
        wanting = 0;
        for (int k = 0; k < lane_total; k++) begin
          if (k == j) begin
            skipped[node][k] = 0;
          end else if (lane_wants(k, node)) begin
            wanting++;
            skipped[node][k]++;
            if (skipped[node][k] > longest_wait)
              longest_wait = skipped[node][k];
            if (skipped[node][k] > ROUND_ROBIN_SLACK)
              fail($sformatf("node %0d granted %0d other requests while lane %0d waited", node, skipped[node][k], k));
          end else begin
            skipped[node][k] = 0;
          end
        end
        if (wanting > 0)
          contended_grants++;

        // Check that no waiting lane lies between the node's last grant and this one in lane order
        for (int k = (last_grant[node] + 1) % LANES; k != j; k = (k + 1) % LANES)
          if (lane_wants(k, node))
            fail($sformatf("node %0d granted lane %0d after lane %0d while lane %0d waited", node, j, last_grant[node], k));
        last_grant[node] = j;
      end
      if (turnaround_reply[node] >= 0) begin
        turnaround_events++;
        node_turnarounds[node]++;
        turnaround_sum += t - turnaround_reply[node];
        if (t - turnaround_reply[node] > turnaround_max) begin
          turnaround_max = t - turnaround_reply[node];
          turnaround_max_node = node;
        end
        turnaround_reply[node] = -1;
      end
      model_count[node]++;
      history_requests[node][t % HISTORY]++;

      // match the oldest waiting element
      match = -1;
      first = -1;
      if (tag_context >= N) begin
        fail($sformatf("request tag 0x%03h names context %0d, above N-1", tag, tag_context));
      end else begin
        used = -1;
        for (int c = 0; c < context_total; c++)
          if (class_context[c] == tag_context)
            used = c;
        for (int a = flight_head; a < flight_tail; a++) begin
          r = a % TRACK;
          residue = (a - reset_base) % N;
          if (class_context[residue] >= 0 && class_context[residue] != tag_context)
            continue;
          if (class_context[residue] < 0 && used >= 0)
            continue;
          if (!flight_enabled[r][e] || flight_requested[r][e])
            continue;
          if (first < 0)
            first = a;
          b = case_expected_first[flight_case[r]] + g;
          if (expected_address(b, e % 8) == addr) begin
            match = a;
            break;
          end
        end
        if (match < 0 && first >= 0) begin
          r = first % TRACK;
          b = case_expected_first[flight_case[r]] + g;
          fail($sformatf("request for element %0d of vector id 0x%02h (context %0d): address expected 0x%012h, seen 0x%012h",
                         e, case_id(flight_case[r]), tag_context, expected_address(b, e % 8), addr));
          match = first;
        end
        if (match < 0)
          fail($sformatf("request tag 0x%03h (context %0d, element %0d, address 0x%012h) matches no element waiting for a request",
                         tag, tag_context, e, addr));
      end

      if (match >= 0) begin
        r = match % TRACK;
        residue = (match - reset_base) % N;
        if (class_context[residue] < 0) begin
          for (int c = 0; c < context_total; c++)
            if (class_context[c] == tag_context)
              fail($sformatf("context %0d used by vectors that are not N apart", tag_context));
          class_context[residue] = tag_context;
        end
        if (flight_lane_last[r][j] >= e)
          fail($sformatf("lane %0d requested element %0d of vector id 0x%02h after element %0d",
                         j, e, case_id(flight_case[r]), flight_lane_last[r][j]));
        flight_lane_last[r][j] = e;
        flight_requested[r][e] = 1'b1;
        if (first_request_cycle[match] < 0)
          first_request_cycle[match] = t;
        if (match > issued_vector || (match == issued_vector && g > issued_group)) begin
          issued_vector = match;
          issued_group = g;
        end
      end

      // answer the request
      if (node_hold[node]) begin
        if (held_count >= HELD)
          fatal("memory model: hold buffer full");
        held_tag[held_count] = tag;
        held_node[held_count] = node;
        held_data[held_count] = memory_data(addr);
        held_vector[held_count] = match;
        held_generation[held_count] = generation;
        held_sent[held_count] = t;
        held_count++;
      end else begin
        schedule(int'(tag[2:0]), t + pick_latency(t), tag, node, memory_data(addr), match, generation, t);
      end
    end
  endfunction

  // account replies
  function automatic void account_replies(int t);
    int per_node [NODES];
    int r;
    int e;
    logic [3:0] node;
    for (int n = 0; n < node_total; n++)
      per_node[n] = 0;

    for (int k = 0; k < lane_total; k++) begin
      if (!reply_valid[k])
        continue;
      node = reply_node[k];
      per_node[node]++;
      if (!quiet_at(t) && model_count[node] > 0) begin
        model_count[node]--;
        history_replies[node][t % HISTORY]++;
      end
      if (reply_stray[k]) begin
        if (!quiet_at(t))
          expected_drops++;
      end else if (reply_generation[k] != generation) begin
        if (rst_n)
          stale_after_release++;
        if (t >= window_end)
          fatal("memory model: a reply from before the clk reset arrived after the quiet window");
      end else if (reply_vector[k] >= flight_head && reply_vector[k] < flight_tail) begin
        r = reply_vector[k] % TRACK;
        e = int'(reply_tag[k][7:0]);
        flight_replied[r][e] = 1'b1;
        if (t > flight_reply_cycle[r][e / 8])
          flight_reply_cycle[r][e / 8] = t;
      end
      if (turnaround_measure && !limit_changing[node] && model_count[node] < limit_value[node]
          && count_wanting(int'(node)) > 0)
        turnaround_reply[node] = t;
    end
    for (int n = 0; n < node_total; n++)
      if (per_node[n] > most_replies_one_node)
        most_replies_one_node = per_node[n];
  endfunction

  // check idle nodes with credit
  function automatic void check_starvation(int t, int node);
    bit wanted;
    wanted = count_wanting(node) > 0;
    if (wanted && model_count[node] >= limit_value[node])
      pressure_cycles++;
    if (!limit_changing[node] && model_count[node] < limit_value[node] && history_requests[node][t % HISTORY] == 0 && wanted) begin
      starve_run++;
      if (starve_run == 6)
        fail($sformatf("node %0d idle for 6 cycles with %0d outstanding, credit limit %0d and a lane waiting",
                       node, model_count[node], limit_value[node]));
    end else begin
      starve_run = 0;
    end
  endfunction

  function automatic void accept_descriptor(int t);
    int r;
    int v;
    if (flight_tail - flight_head >= TRACK)
      fatal("more vectors accepted and not drained than the bench tracks");
    r = flight_tail % TRACK;
    v = send_order[desc_next];
    flight_case[r] = v;
    flight_position[r] = desc_next;
    flight_beats[r] = 0;
    flight_requested[r] = '0;
    flight_replied[r] = '0;
    for (int e = 0; e < element_total; e++)
      flight_enabled[r][e] = element_enabled(v, e);
    for (int k = 0; k < lane_total; k++)
      flight_lane_last[r][k] = -1;
    for (int g = 0; g < group_slots; g++)
      flight_reply_cycle[r][g] = -1;
    if (vector_misaligned(v))
      misaligned_expected = 1'b1;
    first_beat_cycle[flight_tail] = -1;
    first_request_cycle[flight_tail] = -1;
    accept_cycle[desc_next] = t;
    flight_tail++;
    desc_next++;
    accepted_since_reset++;
    last_progress = t;
  endfunction

  function automatic void normalize_index_stream();
    while (index_position < send_length && (!case_indexed(send_order[index_position]) || index_beat >= case_groups[send_order[index_position]])) begin
      index_position++;
      index_beat = 0;
    end
  endfunction

  function automatic void accept_index(int t);
    index_accept_cycle[send_index_first[index_position] + index_beat] = t;
    index_last_accept = t;
    index_counted = 1'b0;
    index_beat++;
    normalize_index_stream();
  endfunction

  // A clk reset discards every vector in the port, so the rest of the sequence is sent again.
  function automatic void flush();
    int restart;
    int old_len;
    restart = (flight_head != flight_tail) ? flight_position[flight_head % TRACK] : desc_next;
    old_len = send_length;
    for (int p = restart; p < old_len; p++)
      append(send_order[p]);
    desc_next = old_len;
    index_position = old_len;
    index_beat = 0;
    index_counted = 1'b0;
    normalize_index_stream();
    flight_head = flight_tail;
    reset_base = flight_tail;
    for (int c = 0; c < context_total; c++)
      class_context[c] = -1;
    issued_vector = -1;
    issued_group = -1;
    generation++;
    for (int n = 0; n < node_total; n++) begin
      model_count[n] = 0;
      limit_allow[n] = 0;
      limit_value[n] = 0;
      turnaround_reply[n] = -1;
      last_grant[n] = LANES - 1;
    end
    accepted_since_reset = 0;
    drained_since_reset = 0;
    expected_drops = 0;
    misaligned_expected = 1'b0;
    drain_waiting = 1'b0;
  endfunction

  function automatic void finish_cycle();
    int t;
    t = cycle;
    desc_taken = sampled_desc_valid && sampled_desc_ready;
    index_taken = sampled_idx_valid && sampled_idx_ready;
    for (int n = 0; n < node_total; n++) begin
      history_requests[n][t % HISTORY] = 0;
      history_replies[n][t % HISTORY] = 0;
    end

    // Outputs are judged only once the reset synchronizer has acted, because a netlist starts from any state.
    if (t >= 2) begin
      check_drain(t);
      check_requests(t);
    end
    account_replies(t);
    if (starve_node >= 0)
      check_starvation(t, starve_node);
    if (desc_taken)
      accept_descriptor(t);
    if (index_taken)
      accept_index(t);
    if (flush_pending && t == fall_cycle + 1) begin
      flush();
      flush_pending = 1'b0;
    end

    for (int n = 0; n < node_total; n++)
      history_count[n][t % HISTORY] = model_count[n];
    history_in_flight[t % HISTORY] = flight_tail - flight_head;
    history_in_flight_low[t % HISTORY] = flight_tail - flight_head - ((sampled_drain_valid && sampled_beat[528]) ? 1 : 0);
    if (!traffic_pending() || !desc_enable)
      last_progress = t;

    cycle++;
    if (cycle > max_cycles)
      fatal($sformatf("watchdog: %0d cycles reached", max_cycles));
    if (cycle - last_progress > 4000)
      fatal($sformatf("watchdog: no drain beat for 4000 cycles, %0d vectors in flight, %0d of %0d descriptors sent",
                      flight_tail - flight_head, desc_next, send_length));
  endfunction

  function automatic void present_descriptor(int v);
    desc_base = case_base(v);
    desc_stride = case_stride(v);
    desc_indexed = case_indexed(v);
    desc_count = case_count(v);
    desc_mask = case_mask(v);
    desc_id = case_id(v);
  endfunction

  // A held index beat waits until its descriptor has been accepted for delay_cycles.
  function automatic bit held_back(int stream, int t);
    for (int i = 0; i < 2; i++)
      if (stream == delay_stream[i] && (desc_next <= delay_position[i] || t < accept_cycle[delay_position[i]] + delay_cycles))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive_cycle();
    int t;
    int s;
    t = cycle;

    // offer descriptors
    if (desc_valid && !desc_taken) begin
      if (desc_next < send_length)
        present_descriptor(send_order[desc_next]);
      else
        desc_valid = 1'b0;
    end else begin
      desc_valid = 1'b0;
      if (desc_pause_permille > 0 && $urandom_range(999) < desc_pause_permille)
        desc_pause_until = t + int'($urandom_range(80, 20));
      if (desc_enable && desc_next < send_length && desc_next < desc_stop && t >= desc_pause_until
          && int'($urandom_range(99)) >= desc_gap_percent
          && !(desc_wait_for_index && desc_next % 3 == 0 && case_indexed(send_order[desc_next]) && index_position <= desc_next
               && !(index_position == desc_next && idx_valid))) begin
        present_descriptor(send_order[desc_next]);
        desc_valid = 1'b1;
      end
    end

    // offer index beats
    normalize_index_stream();
    if (idx_valid && !index_taken) begin
      if (index_position < send_length)
        idx_data = index_lines[case_index_first[send_order[index_position]] + index_beat];
      else
        idx_valid = 1'b0;
    end else begin
      idx_valid = 1'b0;
      if (index_pause_permille > 0 && $urandom_range(999) < index_pause_permille)
        index_pause_until = t + int'($urandom_range(80, 20));
      s = (index_position < send_length) ? send_index_first[index_position] + index_beat : -1;
      if (index_position < send_length && t >= index_pause_until && int'($urandom_range(99)) >= index_gap_percent
          && !held_back(s, t)) begin
        idx_data = index_lines[case_index_first[send_order[index_position]] + index_beat];
        idx_valid = 1'b1;
        if (!index_counted) begin
          if (index_position >= desc_next)
            index_offered_before++;
          else
            index_offered_after++;
          index_counted = 1'b1;
        end
      end
    end

    // drive drain_ready
    drain_ready = (drain_ready_percent >= 100) ? 1'b1 : (int'($urandom_range(99)) < drain_ready_percent);
    if (drain_stall)
      drain_ready = 1'b0;

    // drive replies and strays
    if (held_count > 0)
      release_held();
    for (int k = 0; k < lane_total; k++) begin
      reply_valid[k] = 1'b0;
      reply_stray[k] = 1'b0;
      if (wheel_valid[k][t % WHEEL]) begin
        reply_valid[k] = 1'b1;
        reply_tag[k] = wheel_tag[k][t % WHEEL];
        reply_node[k] = wheel_node[k][t % WHEEL];
        reply_vector[k] = wheel_vector[k][t % WHEEL];
        reply_generation[k] = wheel_generation[k][t % WHEEL];
        ret_data[64*k +: 64] = wheel_data[k][t % WHEEL];
        if (t - wheel_sent[k][t % WHEEL] > longest_round_trip)
          longest_round_trip = t - wheel_sent[k][t % WHEEL];
        wheel_valid[k][t % WHEEL] = 1'b0;
        wheel_count--;
      end
    end
    if (stray_count > 0 && !reply_valid[stray_tag[0][2:0]]) begin
      reply_valid[stray_tag[0][2:0]] = 1'b1;
      reply_stray[stray_tag[0][2:0]] = 1'b1;
      reply_tag[stray_tag[0][2:0]] = stray_tag[0];
      reply_node[stray_tag[0][2:0]] = stray_node[0];
      ret_data[64*stray_tag[0][2:0] +: 64] = {$urandom, $urandom};
      for (int i = 1; i < stray_count; i++) begin
        stray_tag[i - 1] = stray_tag[i];
        stray_node[i - 1] = stray_node[i];
      end
      stray_count--;
    end
    for (int k = 0; k < lane_total; k++) begin
      ret_valid[k] = reply_valid[k];
      ret_tag[11*k +: 11] = reply_valid[k] ? reply_tag[k] : 11'h0;
      ret_node[4*k +: 4] = reply_valid[k] ? reply_node[k] : 4'h0;
      if (!reply_valid[k])
        ret_data[64*k +: 64] = '0;
    end
  endfunction

  // Inputs change a quarter period after the edge and outputs are sampled at the falling edge, so a path
  // from an input to an output shows up as an output change away from the clk edge.
  initial begin : engine
    for (int k = 0; k < lane_total; k++) begin
      reply_valid[k] = 1'b0;
      for (int i = 0; i < WHEEL; i++)
        wheel_valid[k][i] = 1'b0;
    end
    for (int n = 0; n < node_total; n++) begin
      node_hold[n] = 1'b0;
      limit_changing[n] = 1'b0;
      model_count[n] = 0;
      limit_allow[n] = 0;
      limit_value[n] = 0;
      turnaround_reply[n] = -1;
      node_turnarounds[n] = 0;
      for (int k = 0; k < lane_total; k++)
        skipped[n][k] = 0;
      last_grant[n] = LANES - 1;
      for (int i = 0; i < HISTORY; i++) begin
        history_count[n][i] = 0;
        history_requests[n][i] = 0;
        history_replies[n][i] = 0;
      end
    end
    for (int c = 0; c < context_total; c++)
      class_context[c] = -1;
    for (int i = 0; i < MAX_INDEX_BEATS; i++)
      index_accept_cycle[i] = -1;
    forever begin
      @(negedge clk);
      sample_cycle();
      @(posedge clk);
      finish_cycle();
      #(quarter_ns);
      drive_cycle();
    end
  end

  // APB master
  int apb_start_cycle = 0;
  logic [31:0] read_wdata = '0;
  int apb_end_cycle = 0;
  int presetn_fall_pclk_cycle = -100;
  int presetn_rise_pclk_cycle = 0;

  always @(negedge pclk) begin
    if (apb_ready && !(apb_sel && apb_enable) && pclk_cycle > presetn_fall_pclk_cycle + 2 && presetn)
      fail("apb_ready high outside an access phase");
    if (!presetn && pclk_cycle >= presetn_fall_pclk_cycle + 2 && pclk_cycle > 4 && apb_ready)
      fail("apb_ready high during a pclk reset");
  end

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit immediate,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    logic sampled_ready;
    logic sampled_error;
    logic [31:0] sampled_data;
    if (!immediate) begin
      @(posedge pclk);
      #(PCLK_DRIVE);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : read_wdata;
    apb_start_cycle = cycle;
    done = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    waited = 0;
    @(posedge pclk);
    #(PCLK_DRIVE);
    if (presetn) begin
      apb_enable = 1'b1;
      forever begin
        @(negedge pclk);
        sampled_ready = apb_ready;
        sampled_error = apb_slverr;
        sampled_data = apb_rdata;
        @(posedge pclk);
        if (sampled_ready) begin
          done = 1'b1;
          break;
        end
        if (!presetn)
          break;
        waited++;
        if (waited > 60)
          fatal($sformatf("APB access to 0x%02h got no apb_ready in 60 pclk cycles", addr));
      end
      #(PCLK_DRIVE);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_end_cycle = cycle;
    if (done) begin
      rdata = sampled_data;
      slverr = sampled_error;
      if (write && sampled_data != 0)
        fail($sformatf("apb_rdata 0x%08h on a write to 0x%02h", sampled_data, addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, addr, 32'h0, 1'b0, data, slverr, done);
    if (!done)
      fail($sformatf("read of 0x%02h abandoned", addr));
    if (slverr)
      fail($sformatf("read of 0x%02h completed with apb_slverr", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    bit slverr;
    bit done;
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, 1'b0, rdata, slverr, done);
    if (!done)
      fail($sformatf("write of 0x%02h abandoned", addr));
    if (slverr)
      fail($sformatf("write of 0x%02h completed with apb_slverr", addr));
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s (0x%02h): expected 0x%08h, read 0x%08h", name, addr, expected, data));
  endtask

  task automatic check_unmapped(input logic [7:0] addr);
    bit slverr;
    bit done;
    logic [31:0] data;
    apb_access(1'b0, addr, 32'h0, 1'b0, data, slverr, done);
    if (!done || !slverr || data != 0)
      fail($sformatf("read of unmapped 0x%02h: apb_slverr %0d, data 0x%08h", addr, slverr, data));
    apb_access(1'b1, addr, 32'hffff_ffff, 1'b0, data, slverr, done);
    if (!done || !slverr)
      fail($sformatf("write of unmapped 0x%02h: apb_slverr %0d", addr, slverr));
  endtask

  task automatic write_limit(input int node, input int value);
    bit slverr;
    bit done;
    logic [31:0] rdata;
    limit_changing[node] = 1'b1;
    if (value > limit_allow[node])
      limit_allow[node] = value & 127;
    apb_access(1'b1, 8'(4 * node), 32'(value), 1'b0, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("write of CREDIT_LIMIT[%0d] failed", node));
    else
      limit_value[node] = value & 127;
    repeat (2) @(posedge clk);
    limit_allow[node] = limit_value[node];
    limit_changing[node] = 1'b0;
  endtask

  task automatic write_limits(input int value);
    for (int n = 0; n < node_total; n++)
      write_limit(n, value);
  endtask

  // OUTSTANDING must lie between the pin counts around the access, widened by the grant and credit delays.
  task automatic check_outstanding(input int node);
    logic [31:0] data;
    int low;
    int high;
    int bound;
    reg_read(OUTSTANDING + 8'(4 * node), data);
    repeat (GRANT_SLACK + 2) @(posedge clk);
    low = NEVER;
    high = 0;
    for (int e = apb_start_cycle; e <= apb_end_cycle; e++) begin
      bound = history_count[node][e % HISTORY];
      if (bound < low)
        low = bound;
      for (int d = 1; d <= grant_slack; d++)
        bound += history_requests[node][(e + d) % HISTORY] + history_replies[node][(e + 1 - d) % HISTORY];
      if (bound > high)
        high = bound;
    end
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("OUTSTANDING[%0d] read %0d, pin counts give %0d to %0d", node, data, low, high));
  endtask

  // STATUS.vectors counts the vectors that hold a vector record, so it never exceeds N + 1 or the vectors
  // accepted at the pins and not yet drained. Descriptors still in the input buffer are not counted.
  task automatic check_status_in_traffic();
    logic [31:0] data;
    int low;
    int high;
    reg_read(STATUS, data);
    repeat (3) @(posedge clk);
    low = NEVER;
    high = 0;
    for (int e = apb_start_cycle - 2; e <= apb_end_cycle; e++) begin
      if (history_in_flight_low[e % HISTORY] < low)
        low = history_in_flight_low[e % HISTORY];
      if (history_in_flight[e % HISTORY] > high)
        high = history_in_flight[e % HISTORY];
    end
    if (int'(data[18:16]) > N + 1 || int'(data[18:16]) > high)
      fail($sformatf("STATUS.vectors %0d, expected at most %0d and at most %0d", data[18:16], N + 1, high));
    if (data[2] || data[1] || data[31:19] != 0 || data[7:3] != 0 || data[15:8 + N] != 0)
      fail($sformatf("STATUS 0x%08h has quiet, reserved or unused bits set", data));
  endtask

  // reset control
  task automatic assert_clk_reset();
    int tries;
    tries = 0;
    do begin
      @(posedge clk);
      #(0.37 * period_ns - 0.01);
      tries++;
    end while (!(desc_valid && desc_ready && req_valid != 0 && ret_valid != 0 && (drain_valid || tries > 1000))
               && tries < 3000);
    if (!desc_valid || !desc_ready || req_valid == 0 || ret_valid == 0)
      fail("no cycle with a descriptor taken, requests going out and replies arriving to assert rst_n in");
    drop_rst_n();
  endtask

  // A beat on the pins is held there, so that drain_valid must fall at the second edge.
  task automatic drop_rst_n();
    logic [1200:0] outputs_before;
    logic [1200:0] outputs_after;
    if (drain_valid) begin
      drain_ready = 1'b0;
      drain_stall = 1'b1;
    end
    outputs_before = {desc_ready, idx_ready, drain_valid, drain_data, drain_we, drain_id, drain_last,
              req_valid, req_addr, req_tag, req_node};
    rst_n = 1'b0;
    fall_cycle = cycle;
    window_end = NEVER;
    flush_pending = 1'b1;
    #(0.02);
    outputs_after = {desc_ready, idx_ready, drain_valid, drain_data, drain_we, drain_id, drain_last,
             req_valid, req_addr, req_tag, req_node};
    if (outputs_before != outputs_after)
      fail("outputs changed when rst_n fell between clk edges");
    progress($sformatf("rst_n asserted between clk edges%s", drain_stall ? ", drain beat held" : ""));
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    release_drain();
    window_end = cycle + 2 + QUIET;
    progress($sformatf("rst_n released, quiet window ends at cycle %0d", window_end));
  endtask

  task automatic start_port(input int limit);
    repeat (4) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    presetn_rise_pclk_cycle = pclk_cycle;
    release_clk_reset();
    if (limit >= 0)
      write_limits(limit);
  endtask

  // A stall holds drain beats back, so the return-to-drain latency counts again only from its end.
  function automatic void release_drain();
    if (drain_stall)
      last_take_cycle = cycle;
    drain_stall = 1'b0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained();
    int reported;
    reported = vectors_drained;
    while (traffic_pending()) begin
      @(posedge clk);
      if (vectors_drained >= reported + 16) begin
        reported = vectors_drained;
        progress($sformatf("%0d vectors drained, %0d of %0d sent", vectors_drained, desc_next, send_length));
      end
    end
  endtask

  task automatic wait_memory_idle();
    while (wheel_count > 0 || held_count > 0 || stray_count > 0)
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic wait_requests_done();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 40) begin
      @(posedge clk);
      quiet_cycles = (sampled_req_valid == 0) ? quiet_cycles + 1 : 0;
    end
  endtask

  task automatic end_checks();
    wait_drained();
    wait_memory_idle();
    if (longest_round_trip >= QUIET)
      fail($sformatf("the memory model held a reply %0d cycles, beyond the round trip that the port allows", longest_round_trip));
    progress("all vectors drained, reading the registers");
    check_reg(DESC_COUNT, 32'(accepted_since_reset), "DESC_COUNT");
    check_reg(DRAIN_COUNT, 32'(drained_since_reset), "DRAIN_COUNT");
    check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT");
    check_reg(STATUS, {31'h0, misaligned_expected}, "STATUS");
    for (int n = 0; n < node_total; n++)
      check_reg(OUTSTANDING + 8'(4 * n), 32'(model_count[n]), $sformatf("OUTSTANDING[%0d]", n));
    for (int n = 0; n < node_total; n += 5)
      check_reg(8'(4 * n), 32'(limit_value[n]), $sformatf("CREDIT_LIMIT[%0d]", n));
  endtask

  function automatic void inject_stray(logic [10:0] tag, logic [3:0] node);
    if (stray_count >= 64)
      fatal("stray queue full");
    stray_tag[stray_count] = tag;
    stray_node[stray_count] = node;
    stray_count++;
  endfunction

  // find the busiest node
  function automatic int busiest_node();
    int best;
    best = 0;
    for (int n = 1; n < node_total; n++)
      if (model_count[n] > model_count[best])
        best = n;
    return best;
  endfunction

  // tests
  task automatic run_throughput(input string figure);
    real mean;
    int first;
    int last;
    start_port(127);
    wait_drained();
    first = 8;
    last = vectors_drained - 1;
    if (last - first < 8)
      fatal("too few vectors for a steady-state throughput figure");
    mean = real'(first_beat_cycle[last] - first_beat_cycle[first]) / real'(last - first);
    $display("FIGURE %s %0.2f", figure, mean);
    if (figure == "drain_cycles_per_vector") begin
      $display("FIGURE return_to_drain_cycles %0d", return_to_drain_max);
      if (mean > 32.0)
        fail($sformatf("%0.2f cycles per 256-element vector at a memory round trip of %0d cycles, limit 32",
                       mean, latency_min));
    end
    progress($sformatf("%0.2f cycles per vector over vectors %0d to %0d, return to drain at most %0d cycles",
                       mean, first, last, return_to_drain_max));
  endtask

  task automatic run_register_map();
    logic [31:0] data;
    progress("register reset values in the quiet window");
    check_reg(STATUS, 32'h4, "STATUS in the quiet window");
    check_reg(DESC_COUNT, 32'h0, "DESC_COUNT");
    check_reg(DRAIN_COUNT, 32'h0, "DRAIN_COUNT");
    check_reg(DROP_COUNT, 32'h0, "DROP_COUNT");
    for (int n = 0; n < node_total; n++)
      check_reg(8'(4 * n), 32'h0, $sformatf("CREDIT_LIMIT[%0d] after reset", n));
    for (int n = 0; n < node_total; n += 3)
      check_reg(OUTSTANDING + 8'(4 * n), 32'h0, $sformatf("OUTSTANDING[%0d] after reset", n));

    progress("unmapped addresses and read-only writes");
    check_unmapped(8'h50);
    check_unmapped(8'h7c);
    check_unmapped(8'hc0);
    check_unmapped(8'hfc);
    reg_write(DESC_COUNT, 32'hffff_ffff);
    reg_write(DRAIN_COUNT, 32'hffff_ffff);
    reg_write(DROP_COUNT, 32'hffff_ffff);
    reg_write(OUTSTANDING + 8'h8, 32'h5);
    reg_write(STATUS, 32'hffff_fffe);
    check_reg(DESC_COUNT, 32'h0, "DESC_COUNT after a write");
    check_reg(DRAIN_COUNT, 32'h0, "DRAIN_COUNT after a write");
    check_reg(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    check_reg(OUTSTANDING + 8'h8, 32'h0, "OUTSTANDING[2] after a write");
    check_reg(STATUS, 32'h0, "STATUS after the quiet window and a write");

    progress("reserved bits and byte address bits 1:0");
    reg_write(8'h04, 32'hffff_ff85);
    check_reg(8'h04, 32'h05, "CREDIT_LIMIT[1] after writing reserved bits");
    reg_write(8'h0b, 32'h33);
    check_reg(8'h08, 32'h33, "CREDIT_LIMIT[2] written at 0x0b");
    reg_read(8'h06, data);
    if (data != 32'h05)
      fail($sformatf("CREDIT_LIMIT[1] read at 0x06: 0x%08h", data));
    limit_value[1] = 5;
    limit_allow[1] = 5;
    limit_value[2] = 51;
    limit_allow[2] = 51;
  endtask

  task automatic run_strided();
    desc_enable = 1'b0;
    repeat (4) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    release_clk_reset();
    run_register_map();
    desc_enable = 1'b1;
    write_limits(127);
    wait_drained();
  endtask

  // Offer the next descriptor at every delay after a one-group vector, so that in one of the steps its record
  // is written in the cycle in which the drain reads the last group ahead of it.
  task automatic run_record_race();
    int single;
    single = -1;
    for (int v = 0; v < descriptor_total && single < 0; v++)
      if (case_groups[v] == 1 && !case_indexed(v) && expected_we(case_expected_first[v]) != 0)
        single = v;
    if (single < 0)
      fatal("masks case set lacks a one-group strided vector with an enabled element");
    progress($sformatf("next descriptor offered 0 to %0d cycles after a one-group vector is taken", RECORD_RACE_STEPS - 1));
    latency_min = 16;
    latency_max = 16;
    for (int delay = 0; delay < RECORD_RACE_STEPS; delay++) begin
      append(single);
      append(single);
      desc_stop = send_length - 1;
      while (desc_next < send_length - 1)
        @(posedge clk);
      wait_cycles(delay);
      desc_stop = NEVER;
      wait_drained();
    end
  endtask

  task automatic run_masks();
    start_port(127);
    wait_drained();
    run_record_race();
    run_single_group_burst();
    run_slot_reuse();
  endtask

  // Four one-group vectors: the third reuses the slot of the first and the fourth that of the second.
  // The first two drain in consecutive cycles. Every vector may issue into its slot in the cycle after the
  // old group was drained, so both reuse the slot with the same delay from the old beat on the pins to the
  // first request, and the specification's cycle counts bound that delay by 3.
  task automatic run_slot_reuse();
    int first;
    int gap [N];
    progress("two slots reused in consecutive cycles");
    latency_min = 40;
    latency_max = 40;
    first = flight_tail;
    append(derive_lanes(0, 4'h0, 8'hff));
    append(derive_lanes(0, 4'h1, 8'hff));
    append(derive_lanes(0, 4'h2, 8'hff, 1));
    append(derive_lanes(0, 4'ha, 8'hff, 1));
    wait_drained();
    if (first_beat_cycle[first + 1] != first_beat_cycle[first] + 1)
      fail("the first two vectors did not drain in consecutive cycles");
    for (int i = 0; i < N; i++) begin
      gap[i] = first_request_cycle[first + N + i] - first_beat_cycle[first + i];
      progress($sformatf("vector %0d: first request %0d cycles after the beat of vector %0d", N + i, gap[i], i));
      if (gap[i] > 3)
        fail($sformatf("vector %0d reused its slot %0d cycles after the old beat, at most 3", N + i, gap[i]));
    end
    if (gap[1] != gap[0])
      fail($sformatf("slots drained in consecutive cycles were reused %0d and %0d cycles after their beats", gap[0], gap[1]));
  endtask

  // Offer one-group vectors in consecutive cycles from an idle port, so that the contexts wrap while
  // the first groups are still in flight. A short vector between them shifts the pattern.
  task automatic run_single_group_burst();
    int single;
    int pair;
    single = -1;
    for (int v = 0; v < descriptor_total && single < 0; v++)
      if (case_groups[v] == 1 && !case_indexed(v) && expected_we(case_expected_first[v]) != 0)
        single = v;
    pair = find_vector(0, 2, 0);
    if (single < 0 || pair < 0)
      fatal("masks case set lacks a one-group or a two-group strided vector");
    progress("one-group vectors offered in consecutive cycles");
    latency_min = 4;
    latency_max = 4;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 2 * N + 2; i++)
        append((i == round) ? pair : single);
      wait_drained();
    end
  endtask

  task automatic run_indexed();
    start_port(127);
    wait_drained();
    progress($sformatf("index beats offered before their descriptor %0d, after %0d",
                       index_offered_before, index_offered_after));
    if (index_offered_before == 0 || index_offered_after == 0)
      fail("the run did not offer index beats both before and after their descriptors");
  endtask

  function automatic int least_measured_node();
    int least;
    least = 0;
    for (int n = 1; n < node_total; n++)
      if (node_turnarounds[n] < node_turnarounds[least])
        least = n;
    return least;
  endfunction

  // Send one vector at a time at limit 1 until every node is measured. Each vector then starts with all eight
  // lanes waiting for its node, which is the hardest case for the round robin.
  task automatic run_onenode();
    int least;
    desc_stop = 0;
    start_port(1);
    progress("credit limit 1 at every node, one vector at a time");
    while ((turnaround_events < 40 || node_turnarounds[least_measured_node()] < TURNAROUNDS_PER_NODE) && desc_next < send_length) begin
      desc_stop = desc_next + 1;
      wait_drained();
    end
    desc_stop = NEVER;
    turnaround_measure = 1'b0;
    least = least_measured_node();
    progress($sformatf("fewest credit turnarounds at one node: %0d at node %0d", node_turnarounds[least], least));
    if (node_turnarounds[least] < TURNAROUNDS_PER_NODE)
      fail($sformatf("only %0d credit turnarounds measured at node %0d", node_turnarounds[least], least));
    $display("FIGURE credit_turnaround_cycles %0d", turnaround_max);
    progress($sformatf("credit turnaround over %0d replies: mean %0.2f, max %0d cycles", turnaround_events,
                       real'(turnaround_sum) / real'(turnaround_events > 0 ? turnaround_events : 1), turnaround_max));
    if (turnaround_events < 10)
      fail($sformatf("only %0d credit turnarounds measured", turnaround_events));
    if (turnaround_max > TURNAROUND_LIMIT)
      fail($sformatf("a request to node %0d followed the freeing reply after %0d cycles at limit 1, limit %0d",
                     turnaround_max_node, turnaround_max, TURNAROUND_LIMIT));
    progress("credit limit 3 at every node");
    write_limits(3);
    wait_drained();
    progress($sformatf("%0d grants with other lanes waiting, at most %0d grants to others while one lane waited",
                       contended_grants, longest_wait));
    if (contended_grants < 20)
      fail("too few contended grants to judge round robin");
    run_lane_sweep();
  endtask

  // Send one vector at a time, each a stride-0 vector to one node with the given lanes enabled
  task automatic send_lanes(input logic [3:0] node, input logic [15:0] lanes);
    append(derive_lanes(0, node, 256'(lanes)));
    desc_stop = desc_next + 1;
    wait_drained();
  endtask

  // Lanes i and j (i < j < 7) meet lane 7 at every node, so that a pointer that forgets lane j after
  // the grant of lane i lets lane 7 go ahead of lane j. At limit 1, lane 7 then waits for its credit
  // after the grant of lane i while lane 0 arrives with the next group, and lane 7 must go first.
  task automatic run_lane_sweep();
    progress("lanes i and j with lane 7 at every node");
    for (int n = 0; n < node_total; n++)
      for (int i = 0; i < 7; i++)
        for (int j = i + 1; j < 7; j++)
          send_lanes(4'(n), 16'((1 << i) | (1 << j) | 8'h80));
    progress("lane i, then lane 7 and lane 0 at limit 1, at every node");
    write_limits(1);
    for (int n = 0; n < node_total; n++)
      for (int i = 0; i < 7; i++)
        send_lanes(4'(n), 16'((1 << i) | 8'h80 | 16'h0100));
    desc_stop = NEVER;
  endtask

  task automatic run_credits();
    int node;
    int zero;
    start_port(127);
    wait_cycles(400);

    progress("lower a limit below its count");
    node = busiest_node();
    zero = (node + 1) % NODES;
    progress($sformatf("node %0d has %0d outstanding, limit set to 2", node, model_count[node]));
    if (model_count[node] <= 2)
      fail("traffic too light to lower a limit below the count");
    starve_node = node;
    write_limit(node, 2);
    check_outstanding(node);
    wait_cycles(300);

    progress("set a limit to 0 and read OUTSTANDING");
    write_limit(zero, 0);
    wait_cycles(300);
    check_reg(OUTSTANDING + 8'(4 * zero), 32'(model_count[zero]), $sformatf("OUTSTANDING[%0d] at limit 0", zero));
    if (model_count[zero] != 0)
      fail($sformatf("node %0d still has %0d outstanding 300 cycles after its limit went to 0", zero, model_count[zero]));

    progress("raise the limits again");
    write_limit(node, 5);
    wait_cycles(200);
    write_limit(zero, 127);
    for (int n = 0; n < node_total; n += 3)
      check_outstanding(n);
    write_limit(node, 127);
    starve_node = -1;
    progress($sformatf("%0d cycles with node %0d at its limit and a lane waiting", pressure_cycles, node));
    if (pressure_cycles == 0)
      fail("the lowered limit never held back a waiting lane");
    wait_drained();
  endtask

  // A 256-element stride-0 vector keeps one node granting and replying in every cycle. Its limit is then
  // cut from 127 to 8, while grants and replies go on, and no grant may follow until the count is below 8.
  task automatic run_limit_cut();
    int node;
    int kept;
    int least;
    progress("limit cut from 127 to 8 while each node grants and replies in every cycle");
    for (int word = 0; word < node_total; word++) begin
      append(derive_lanes(0, 4'(word), '1));
      desc_stop = desc_next + 1;
      while (model_count[busiest_node()] == 0)
        @(posedge clk);
      node = busiest_node();
      kept = limit_value[node];
      write_limit(node, 127);
      while (model_count[node] < latency_min - 4 && traffic_pending())
        @(posedge clk);
      if (model_count[node] < latency_min - 4)
        fail($sformatf("node %0d never held %0d requests", node, latency_min - 4));
      write_limit(node, 8);
      least = model_count[node];
      while (model_count[node] > 7 && traffic_pending()) begin
        @(posedge clk);
        if (model_count[node] < least)
          least = model_count[node];
      end
      if (least > 7)
        fail($sformatf("node %0d kept %0d outstanding after its limit was cut to 8", node, least));
      write_limit(node, kept);
      wait_drained();
    end
    desc_stop = NEVER;
  endtask

  task automatic check_limits(input string when);
    for (int n = 0; n < node_total; n++)
      check_reg(8'(4 * n), 32'(limit_value[n]), $sformatf("CREDIT_LIMIT[%0d] %s", n, when));
  endtask

  // Give every node a limit of its own after the credits test. The limits are written once upwards and once
  // downwards, so that a write that also lands on a later or on an earlier node leaves a value there that
  // the read-back tells apart.
  task automatic run_node_limits();
    int source;
    int enabled;
    int node;
    int raised;
    int pressure_before;
    int kept;
    int peak [NODES];
    bit visited [NODES];
    bit lowered [NODES];
    string note;
    run_credits();

    progress("limits 0, 9, ... 126 and 127 written from node 0 up");
    for (int n = 0; n < node_total; n++)
      write_limit(n, (n == node_total - 1) ? 127 : 9 * n);
    check_limits("after the writes from node 0 up");

    progress("limits 1 to 16 written from node 15 down");
    for (int n = node_total - 1; n >= 0; n--)
      write_limit(n, (5 * n + 3) % 16 + 1);
    check_limits("after the writes from node 15 down");

    // Find an aligned stride-0 vector with 32 to 64 enabled elements
    source = -1;
    for (int v = 0; v < descriptor_total && source < 0; v++) begin
      enabled = 0;
      for (int e = 0; e < element_total; e++)
        if (element_enabled(v, e))
          enabled++;
      if (!case_indexed(v) && case_stride(v) == 0 && case_base(v)[2:0] == 0 && enabled >= 32 && enabled <= 64)
        source = v;
    end
    if (source < 0)
      fatal($sformatf("case %s lacks an aligned stride-0 vector with 32 to 64 enabled elements", case_prefix));

    // Send a copy of it to every node in turn, watching that node alone
    progress($sformatf("vector id 0x%02h sent to each node in turn at limits 1 to 16", case_id(source)));
    for (int n = 0; n < node_total; n++) begin
      peak[n] = 0;
      visited[n] = 1'b0;
      lowered[n] = 1'b0;
    end
    raised = -1;
    for (int word = 0; word < node_total; word++) begin
      append(derive_moved_base(source, 4'(word)));
      while (model_count[busiest_node()] == 0)
        @(posedge clk);
      node = busiest_node();
      if (visited[node])
        fail($sformatf("copy %0d of vector id 0x%02h went to node %0d again", word, case_id(source), node));
      visited[node] = 1'b1;
      starve_node = node;
      starve_run = 0;
      pressure_before = pressure_cycles;
      while (traffic_pending()) begin
        @(posedge clk);
        if (model_count[node] > peak[node])
          peak[node] = model_count[node];

        // Raise limit 1 to 24 once it has held, and read every limit back in traffic
        if (raised < 0 && limit_value[node] == 1 && pressure_cycles > pressure_before + 100) begin
          raised = node;
          progress($sformatf("node %0d at limit 1 with %0d outstanding, limit set to 24", node, model_count[node]));
          write_limit(node, 24);
          while (traffic_pending() && model_count[node] < 24)
            @(posedge clk);
          peak[node] = model_count[node];
          check_limits($sformatf("after CREDIT_LIMIT[%0d] was written in traffic", node));
        end

        // Halve the limit below a full count while lanes wait, then restore it once the count is down
        if (!lowered[node] && raised != node && model_count[node] == limit_value[node] && requests_waiting()) begin
          lowered[node] = 1'b1;
          kept = limit_value[node];
          write_limit(node, kept / 2);
          while (traffic_pending() && model_count[node] > kept / 2)
            @(posedge clk);
          write_limit(node, kept);
        end
      end
      starve_node = -1;
      note = (pressure_cycles > pressure_before) ? ", waiting lanes held back" : "";
      if (lowered[node])
        note = {note, ", limit halved and restored"};
      progress($sformatf("node %0d: limit %0d, at most %0d outstanding%s", node, limit_value[node], peak[node], note));
    end
    if (raised < 0)
      fail("no node was seen at limit 1 long enough to raise its limit in traffic");

    // Check that every node reached its own limit
    for (int n = 0; n < node_total; n++) begin
      if (!lowered[n])
        fail($sformatf("node %0d never had its limit halved below a full count with requests waiting", n));
      if (!visited[n])
        fail($sformatf("no copy of vector id 0x%02h went to node %0d", case_id(source), n));
      else if (peak[n] != limit_value[n])
        fail($sformatf("node %0d reached at most %0d outstanding at limit %0d", n, peak[n], limit_value[n]));
    end
    run_limit_cut();
  endtask

  task automatic run_random();
    start_port(127);
    while (traffic_pending()) begin
      wait_cycles(200);
      check_status_in_traffic();
      check_outstanding(int'($urandom_range(NODES - 1)));
    end
    progress($sformatf("up to %0d replies from one node in a cycle, longest round trip %0d cycles",
                       most_replies_one_node, longest_round_trip));
    if (most_replies_one_node < 2)
      fail("no cycle carried several replies from one node");
  endtask

  task automatic run_reset_clk();
    bit slverr;
    bit done;
    logic [31:0] data;
    start_port(127);
    wait_cycles(700);
    assert_clk_reset();

    progress("APB accesses while the clk domain is in reset");
    wait_cycles(8);
    apb_access(1'b1, 8'h08, 32'h37, 1'b0, data, slverr, done);
    if (!done || !slverr)
      fail($sformatf("write during the clk reset: done %0d, apb_slverr %0d", done, slverr));
    apb_access(1'b0, DESC_COUNT, 32'h0, 1'b0, data, slverr, done);
    if (!done || !slverr)
      fail($sformatf("read during the clk reset: done %0d, apb_slverr %0d", done, slverr));
    release_clk_reset();

    progress("quiet window with stale replies arriving");
    check_reg(STATUS, 32'h4, "STATUS in the quiet window");
    check_reg(8'h08, 32'h0, "CREDIT_LIMIT[2] after the reset");
    check_reg(8'h3c, 32'h0, "CREDIT_LIMIT[15] after the reset");
    while (cycle < window_end - QUIET + 400)
      @(posedge clk);
    for (int n = 0; n < node_total; n += 5)
      check_reg(OUTSTANDING + 8'(4 * n), 32'h0, $sformatf("OUTSTANDING[%0d] in the quiet window", n));
    check_reg(DROP_COUNT, 32'h0, "DROP_COUNT after stale replies");
    while (cycle < window_end + 200)
      @(posedge clk);
    progress($sformatf("%0d stale replies arrived after rst_n rose", stale_after_release));
    if (stale_after_release == 0)
      fail("no stale reply arrived after the clk reset ended");
    if (!desc_offered_at_window_end || accepted_since_reset < 1)
      fail("no descriptor offered and accepted in the first cycle after the quiet window");

    progress("credit limits written after the window");
    write_limits(127);
    wait_drained();
    reset_with_beat_held();
  endtask

  // Reset the clk domain with a drain beat waiting for drain_ready
  task automatic reset_with_beat_held();
    int v;
    int waited;
    v = find_vector(0, 2, 0);
    if (v < 0)
      fatal("case set lacks a strided vector of two groups or more with group 0 enabled");
    progress($sformatf("clk reset with a beat of vector id 0x%02h held on the drain pins", case_id(v)));
    append(v);
    waited = 0;
    do begin
      @(posedge clk);
      #(0.37 * period_ns);
      waited++;
    end while (!drain_valid && waited < 2000);
    if (!drain_valid)
      fatal("no drain beat offered within 2000 cycles");
    drain_ready = 1'b0;
    drain_stall = 1'b1;
    wait_cycles(3);
    #(0.37 * period_ns);
    drop_rst_n();
    wait_cycles(8);
    release_clk_reset();
    while (cycle < window_end)
      @(posedge clk);
    write_limits(127);
    wait_drained();
  endtask

  task automatic run_reset_apb();
    bit slverr;
    bit done;
    logic [31:0] data;
    int low;
    start_port(127);
    wait_cycles(300);

    // reset in a setup phase
    progress("presetn in the setup phase of a write");
    limit_allow[3] = 127;
    fork
      apb_access(1'b1, 8'h0c, 32'd100, 1'b0, data, slverr, done);
      begin
        @(posedge apb_sel);
        #(1.0);
        presetn = 1'b0;
        presetn_fall_pclk_cycle = pclk_cycle;
      end
    join
    repeat (5) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    apb_access(1'b0, 8'h0c, 32'h0, 1'b1, data, slverr, done);
    if (!done || slverr || (data != 100 && data != 127))
      fail($sformatf("read right after presetn: done %0d, apb_slverr %0d, CREDIT_LIMIT[3] 0x%08h", done, slverr, data));
    limit_value[3] = int'(data);
    limit_allow[3] = int'(data);

    // reset in an access phase
    progress("presetn in the access phase of a write");
    limit_allow[5] = 127;
    fork
      apb_access(1'b1, 8'h14, 32'd90, 1'b0, data, slverr, done);
      begin
        @(posedge apb_enable);
        @(posedge pclk);
        #(4.0);
        presetn = 1'b0;
        presetn_fall_pclk_cycle = pclk_cycle;
      end
    join
    repeat (4) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    apb_access(1'b1, 8'h0c, 32'd127, 1'b1, data, slverr, done);
    if (!done || slverr)
      fail($sformatf("write right after presetn: done %0d, apb_slverr %0d", done, slverr));
    limit_value[3] = 127;
    limit_allow[3] = 127;
    check_reg(8'h0c, 32'd127, "CREDIT_LIMIT[3] written right after presetn");
    reg_read(8'h14, data);
    if (data != 90 && data != 127)
      fail($sformatf("CREDIT_LIMIT[5] after an abandoned write: 0x%08h", data));
    limit_value[5] = int'(data);
    limit_allow[5] = int'(data);

    // reset during a read
    progress("presetn during a read");
    fork
      apb_access(1'b0, DESC_COUNT, 32'h0, 1'b0, data, slverr, done);
      begin
        @(posedge apb_enable);
        #(11.0);
        presetn = 1'b0;
        presetn_fall_pclk_cycle = pclk_cycle;
      end
    join
    repeat (3) @(posedge pclk);
    #(PCLK_DRIVE);
    presetn = 1'b1;
    low = accepted_since_reset;
    apb_access(1'b0, DESC_COUNT, 32'h0, 1'b1, data, slverr, done);
    if (!done || slverr || int'(data) < low || int'(data) > accepted_since_reset)
      fail($sformatf("DESC_COUNT right after presetn: done %0d, apb_slverr %0d, 0x%08h, expected %0d to %0d",
                     done, slverr, data, low, accepted_since_reset));

    progress("clk-domain registers after the pclk resets");
    for (int n = 0; n < node_total; n++)
      check_reg(8'(4 * n), 32'(limit_value[n]), $sformatf("CREDIT_LIMIT[%0d] after the pclk resets", n));
    wait_drained();
  endtask

  task automatic run_stray();
    int node;
    int tag_context;
    int half;
    logic [10:0] tag;
    start_port(127);
    half = send_length / 2;
    desc_stop = half;

    progress("strays above N-1 in traffic");
    while (desc_next < half || flight_head != flight_tail) begin
      wait_cycles(37);
      node = busiest_node();
      if (model_count[node] >= 4)
        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node));
    end
    wait_memory_idle();

    progress("strays to idle contexts while one vector waits at held nodes");
    for (int n = 0; n < node_total; n++)
      node_hold[n] = 1'b1;
    desc_stop = half + 1;
    while (flight_head == flight_tail)
      @(posedge clk);
    wait_requests_done();
    tag_context = class_context[(flight_head - reset_base) % N];
    if (tag_context < 0)
      fatal("the held vector made no request");
    node = busiest_node();
    if (model_count[node] < 3)
      fatal("the held vector left too few requests at one node");
    inject_stray({3'((tag_context + 1) % N), 8'h00}, 4'(node));
    inject_stray({3'((tag_context + N - 1) % N), 8'h09}, 4'(node));
    inject_stray({3'(N), 8'h12}, 4'(node));
    inject_stray({3'(7), 8'hff}, 4'((node + 3) % NODES));
    if (case_groups[flight_case[flight_head % TRACK]] < 32)
      inject_stray({3'(tag_context), 8'hfb}, 4'(node));
    while (stray_count > 0)
      @(posedge clk);
    wait_cycles(10);
    check_reg(OUTSTANDING + 8'(4 * node), 32'(model_count[node]), "OUTSTANDING after strays");
    check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT after strays");
    for (int n = 0; n < node_total; n++)
      node_hold[n] = 1'b0;
    wait_drained();
    wait_memory_idle();

    progress("traffic resumes");
    desc_stop = NEVER;
    while (traffic_pending()) begin
      wait_cycles(53);
      node = busiest_node();
      if (model_count[node] >= 4)
        inject_stray({3'(N + $urandom_range(7 - N)), 8'($urandom)}, 4'(node));
    end
    wait_memory_idle();
    strays_over_waiting_groups();
    strays_after_every_length();
    strays_to_every_slot();
    progress($sformatf("%0d strays dropped outside the quiet window", expected_drops));
  endtask

  task automatic send_stray(input logic [10:0] tag, input logic [3:0] node);
    while (stray_count >= 64)
      @(posedge clk);
    inject_stray(tag, node);
  endtask

  // Replied groups wait in the buffer behind a stalled drain while strays above N-1 name their elements.
  // The drain then checks that no stray was written over them.
  task automatic strays_over_waiting_groups();
    int v;
    int r;
    int sent;
    int e;
    int tag_context;
    v = find_vector(-1, 8, -1);
    if (v < 0)
      fatal("case set lacks a vector of eight groups or more");
    progress($sformatf("strays above N-1 while vectors id 0x%02h wait behind a stalled drain", case_id(v)));
    drain_stall = 1'b1;
    for (int i = 0; i <= N; i++)
      append(v);
    while (desc_next < send_length)
      @(posedge clk);
    wait_requests_done();
    wait_memory_idle();
    sent = 0;
    for (int a = flight_head; a < flight_tail; a++) begin
      r = a % TRACK;
      tag_context = class_context[(a - reset_base) % N];
      if (tag_context < 0)
        continue;
      for (e = 0; e < element_total; e++) begin
        if (!flight_replied[r][e])
          continue;
        for (int c = N; c < 8; c++) begin
          send_stray({3'(c), 8'(e)}, 4'(e % NODES));
          sent++;
        end
      end
    end
    while (stray_count > 0)
      @(posedge clk);
    progress($sformatf("%0d strays named replied elements of waiting groups", sent));
    if (sent < 8 * (8 - N))
      fail("too few replied elements waited behind the stalled drain");
    release_drain();
    wait_drained();
    wait_memory_idle();
  endtask

  // Each vector drains alone, and a stray to every slot of its context must then be dropped and counted.
  task automatic strays_after_every_length();
    int tag_context;
    progress("a vector of every length in every context, then a stray to every slot of its context");
    for (int groups = 1; groups <= group_slots; groups++) begin
      for (int copy = 0; copy < N; copy++) begin
        append(derive_lanes(0, 4'(groups), (256'(1) << (8 * groups)) - 1, 1));
        desc_stop = desc_next + 1;
        wait_drained();
        wait_memory_idle();
        tag_context = class_context[(flight_head - 1 - reset_base) % N];
        for (int e = 0; e < element_total; e++)
          send_stray({3'(tag_context), 8'(e)}, 4'(e % NODES));
        while (stray_count > 0)
          @(posedge clk);
      end
    end
    desc_stop = NEVER;
    wait_cycles(8);
    check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT after the strays behind every length");
  endtask

  // With every group drained, a stray to any slot of any lane must be dropped and counted.
  task automatic strays_to_every_slot();
    progress("a stray to every slot of every return lane, with the buffer empty");
    for (int c = 0; c < 8; c++)
      for (int e = 0; e < element_total; e++)
        send_stray({3'(c), 8'(e)}, 4'(e % NODES));
    while (stray_count > 0)
      @(posedge clk);
    wait_cycles(8);
    check_reg(DROP_COUNT, 32'(expected_drops), "DROP_COUNT after a stray to every slot");
  endtask

  task automatic run_misaligned();
    logic [31:0] data;
    start_port(127);
    for (int p = 0; p < send_length; p++) begin
      desc_stop = p + 1;
      wait_drained();
      wait_memory_idle();
      reg_read(STATUS, data);
      if (data[0] != vector_misaligned(send_order[p]))
        fail($sformatf("STATUS.misaligned %0d after vector id 0x%02h, expected %0d", data[0], case_id(send_order[p]),
                       vector_misaligned(send_order[p])));
      if (data[0]) begin
        read_wdata = '1;
        check_reg(STATUS, 32'h1, "STATUS read with apb_wdata all ones");
        read_wdata = '0;
        reg_write(STATUS, 32'h0);
        check_reg(STATUS, 32'h1, "STATUS after writing 0 to misaligned");
        reg_write(STATUS, 32'h1);
        check_reg(STATUS, 32'h0, "STATUS after writing 1 to misaligned");
      end
      misaligned_expected = 1'b0;
    end
  endtask

  initial begin : main
    int v;
    int a;
    int b;
    int fill;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_prefix));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", max_cycles));
    void'($urandom(seed));
    load_cases();

    // shape the traffic
    case (test_name)
      "workload": begin
        latency_min = FULL_RATE_ROUND_TRIP;
        latency_max = FULL_RATE_ROUND_TRIP;
        append_set(40);
      end
      "rt127": begin
        latency_min = 127;
        latency_max = 127;
        append_set(40);
      end
      "strided": begin
        append_set(1);
      end
      "onenode": begin
        latency_min = 16;
        latency_max = 16;
        append_set(1);
      end
      "indexed": begin
        desc_wait_for_index = 1'b1;
        desc_gap_percent = 20;
        desc_pause_permille = 10;
        index_gap_percent = 20;
        index_pause_permille = 4;
        append_set(1);
      end
      "masks": begin
        append_set(1);
        v = find_vector(-1, 1, -1);
        append(derive_count_zero(v));
        v = find_vector(1, 1, -1);
        if (v >= 0)
          append(derive_count_zero(v));
        for (int i = 0; i < descriptor_total; i++)
          if (case_count(i) == 256) begin
            v = derive_vector(i);
            descriptor_lines[v][344:336] = 9'd300;
            append(v);
            break;
          end
        // reuse a context with a late index beat
        a = find_vector(-1, 2, -1);
        b = find_vector(1, 2, 1);
        if (a < 0 || b < 0)
          fatal("masks case set lacks a two-group vector or an indexed vector with group 1 enabled");
        append(derive_group_one_off(a));
        fill = find_vector(-1, 1, -1);
        for (int i = 0; i < N - 1; i++)
          append(fill);
        append(b);
        delay_position[0] = send_length - 1;
        delay_stream[0] = send_index_first[send_length - 1] + 1;
        delay_cycles = 300;
        b = derive_group_one_off(b);
        append(derive_group_one_off(a));
        for (int i = 0; i < N - 1; i++)
          append(fill);
        append(b);
        delay_position[1] = send_length - 1;
        delay_stream[1] = send_index_first[send_length - 1] + 1;
      end
      "random", "reset_apb": begin
        latency_min = 20;
        latency_max = 200;
        latency_bunch = 1'b1;
        drain_ready_percent = 70;
        drain_always = 1'b0;
        desc_gap_percent = 10;
        index_gap_percent = 10;
        append_set(test_name == "random" ? 60 : 40);
      end
      "credits", "node_limits": begin
        latency_min = 60;
        latency_max = 60;
        append_set(40);
      end
      "reset_clk": begin
        latency_min = 60;
        latency_max = 380;
        append_set(30);
      end
      "stray": begin
        append_set(24);
      end
      "misaligned": begin
        desc_stop = 0;
        append_set(1);
        v = find_vector(0, 1, 0);
        if (v >= 0 && case_base(v)[2:0] == 0)
          append(derive_misaligned_base(v));
        v = -1;
        for (int i = descriptor_total - 1; i >= 0; i--)
          if (case_indexed(i) && case_base(i)[2:0] == 0 && expected_we(case_expected_first[i]) != 0 && !vector_misaligned(i))
            v = i;
        if (v < 0)
          fatal("misaligned case set lacks an aligned indexed vector to derive from");
        append(derive_misaligned_index(v, 1'b1));
        append(derive_masked_misaligned(v));
        a = derive_misaligned_index(v, 1'b0);
        if (a >= 0)
          append(a);
        for (int lane = 0; lane < LANES; lane++) begin
          a = derive_misaligned_lane(lane);
          if (a < 0)
            fatal($sformatf("misaligned case set lacks an aligned indexed vector with an element in lane %0d", lane));
          append(a);
        end
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    if (latency_min == latency_max && $value$plusargs("latency=%d", latency_min))
      latency_max = latency_min;
    if (test_name == "onenode") begin
      round_robin_check = 1'b1;
      turnaround_measure = 1'b1;
    end
    progress($sformatf("case %s: %0d vectors to send, memory round trip %0d to %0d cycles",
                       case_prefix, send_length, latency_min, latency_max));

    case (test_name)
      "workload": run_throughput("drain_cycles_per_vector");
      "rt127": run_throughput("drain_cycles_per_vector_rt127");
      "strided": run_strided();
      "masks": run_masks();
      "indexed": run_indexed();
      "onenode": run_onenode();
      "random": run_random();
      "credits": run_credits();
      "node_limits": run_node_limits();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "stray": run_stray();
      "misaligned": run_misaligned();
      default: ;
    endcase
    end_checks();

    if (errors == 0) begin
      progress($sformatf("%0d vectors drained, no errors", vectors_drained));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

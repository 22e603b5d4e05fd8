// Andijan-LSU top-level testbench

module andijan_lsu_tb;
  import lsu_ref_pkg::*;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic req_valid;
  logic req_ready;
  logic [2:0] req_op;
  logic [31:0] req_addr;
  logic [15:0] req_wstrb;
  logic [127:0] req_wdata;
  logic [55:0] req_index;
  logic [5:0] req_tag;
  logic resp_valid;
  logic [5:0] resp_tag;
  logic [127:0] resp_data;
  logic resp_error;
  logic l2_req_valid;
  logic l2_req_ready;
  logic l2_req_write;
  logic [27:0] l2_req_addr;
  logic [127:0] l2_req_data;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [127:0] l2_rsp_data;
  logic l2_rsp_error;
  logic l2_rst_n;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  andijan_lsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_wstrb(req_wstrb),
    .req_wdata(req_wdata),
    .req_index(req_index),
    .req_tag(req_tag),
    .resp_valid(resp_valid),
    .resp_tag(resp_tag),
    .resp_data(resp_data),
    .resp_error(resp_error),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error),
    .l2_rst_n(l2_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // L2 model
  logic checks_on;
  logic core_rst_q;
  logic core_rst_qq;

  lsu_l2_model u_l2 (
    .clk(clk),
    .checks_on(checks_on),
    .core_rst_q(core_rst_q),
    .core_rst_qq(core_rst_qq),
    .l2_rst_n(l2_rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_error(l2_rsp_error)
  );

  // run settings
  string test_name;
  int seed;
  bit trace;
  real period_ns;
  real hclk_offset_ns;
  lsu_ref_model model;
  bit [31:0] random_state;

  // ---------------------------------------------------------------------------
  // failure and randomness

  bit failed;
  string subcase;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s%s (cycle %0d, %0t)", subcase == "" ? "" : {subcase, ": "}, reason, cycle, $time);
      $fatal(1, "%s", reason);
    end
  endfunction

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  // Round each half period to a picosecond, and offset hclk so that its edges never meet a clk edge.
  initial begin : clock_gen
    real clk_high;
    real hclk_high;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns, hclk period %0.3f ns", period_ns, 3.0 * period_ns);
    hclk_offset_ns = 0.3 * period_ns;
    clk_high = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    hclk_high = real'(longint'(period_ns * 1500.0 + 0.5)) / 1000.0;
    clk = 0;
    hclk = 0;
    fork
      forever begin
        #(clk_high) clk = 1;
        #(period_ns - clk_high) clk = 0;
      end
      begin
        #(hclk_offset_ns);
        forever begin
          #(hclk_high) hclk = 1;
          #(3.0 * period_ns - hclk_high) hclk = 0;
        end
      end
    join
  end

  // ---------------------------------------------------------------------------
  // core side state

  int cycle;
  bit sync1;
  bit sync2;
  bit core_rst;
  int core_reset_epoch;
  realtime core_enter_time;
  realtime core_exit_time;
  bit just_left_reset;
  bit l2_rst_sampled;

  // request driver
  lsu_request drive_q[$];
  int gap_q[$];
  lsu_request current;
  bit swap_requests;
  bit next_valid;
  bit [2:0] next_op;
  bit [31:0] next_addr;
  bit [15:0] next_wstrb;
  bit [127:0] next_wdata;
  bit [55:0] next_index;
  bit [5:0] next_tag;
  bit [5:0] tag_pointer;

  // expected responses
  typedef struct {
    bit [5:0] tag;
    bit [2:0] op;
    bit [31:0] addr;
    bit [127:0] data;
    bit [127:0] mask;
    bit error;
    int accept;
    int latency;
    bit clean;
  } expect_t;
  expect_t load_q[$];
  expect_t gather_q[$];

  // loads whose result a directed test states on its own
  typedef struct {
    bit [31:0] addr;
    bit [127:0] data;
    bit error;
  } pinned_t;
  pinned_t pinned_q[$];
  string pinned_what[$];

  // issue rules
  int occupied_until;
  int gather_blocked_at[2];
  int fill_hold_until;
  int last_refill_done;
  int reads_completed;
  bit command_window;
  int nonclean_outstanding;

  // L2 reads in flight, for refill completion
  int read_beats_left[$];
  bit read_abandoned[$];

  // gather-buffer groups written since the pipeline last drained
  int group_writes[$];
  int last_accept;

  // measurements
  int accepts;
  int stream_accept[$];
  bit stream_on;
  int hit_latency_max;
  int gather_latency_max;
  int replay_delay_max;
  int replayed_loads;
  int crossing_store_cycles;

  // latency by access class
  localparam int ALIGNED_HIT_LOAD = 0;
  localparam int UNALIGNED_HIT_LOAD = 1;
  localparam int CROSSING_HIT_LOAD = 2;
  localparam int INDEX_GATHER = 3;
  localparam int STRIDE_GATHER = 4;
  localparam int ACCESS_CLASSES = 5;
  string class_figure[ACCESS_CLASSES] = '{"aligned_hit_latency", "unaligned_hit_latency", "crossing_load_latency",
                                          "index_gather_latency", "stride_gather_latency"};
  int class_count[ACCESS_CLASSES];
  int class_latency_min[ACCESS_CLASSES];
  int class_latency_max[ACCESS_CLASSES];
  int clean_loads;
  int clean_crossing_loads;
  int gathers_seen;
  int responses;
  int l2_requests;
  int core_resets;

  initial begin : core_state_init
    failed = 0;
    cycle = 0;
    sync1 = 0;
    sync2 = 0;
    core_rst = 1;
    core_rst_q = 1;
    core_rst_qq = 1;
    l2_rst_sampled = 0;
    core_reset_epoch = 0;
    core_enter_time = 0;
    core_exit_time = 0;
    just_left_reset = 0;
    checks_on = 0;
    current = null;
    swap_requests = 0;
    next_valid = 0;
    next_op = '0;
    next_addr = '0;
    next_wstrb = '0;
    next_wdata = '0;
    next_index = '0;
    next_tag = '0;
    tag_pointer = '0;
    occupied_until = 0;
    gather_blocked_at[0] = -1;
    gather_blocked_at[1] = -1;
    fill_hold_until = -1;
    last_refill_done = -1000;
    reads_completed = 0;
    command_window = 0;
    nonclean_outstanding = 0;
    last_accept = 0;
    accepts = 0;
    stream_on = 0;
    hit_latency_max = 0;
    gather_latency_max = 0;
    replay_delay_max = 0;
    replayed_loads = 0;
    crossing_store_cycles = 0;
    for (int i = 0; i < ACCESS_CLASSES; i++) begin
      class_count[i] = 0;
      class_latency_min[i] = 0;
      class_latency_max[i] = 0;
    end
    clean_loads = 0;
    clean_crossing_loads = 0;
    gathers_seen = 0;
    responses = 0;
    l2_requests = 0;
    core_resets = 0;
    rst_n = 0;
    l2_rst_n = 0;
    req_valid = 0;
    req_op = '0;
    req_addr = '0;
    req_wstrb = '0;
    req_wdata = '0;
    req_index = '0;
    req_tag = '0;
    scan_en = 0;
    scan_in = '0;
  end

  function automatic bit tag_in_use(bit [5:0] tag);
    foreach (load_q[i])
      if (load_q[i].tag == tag)
        return 1;
    foreach (gather_q[i])
      if (gather_q[i].tag == tag)
        return 1;
    return 0;
  endfunction

  function automatic bit has_response(bit [2:0] op);
    return op == OP_LOAD || op == OP_GATHER || op == OP_GATHER_STRIDE;
  endfunction

  function automatic bit gather_op(bit [2:0] op);
    return op == OP_GATHER || op == OP_GATHER_STRIDE;
  endfunction

  // Tell whether the specification lets req_ready fall for this request now
  function automatic bit ready_may_fall(bit [2:0] op);
    if (cycle < occupied_until)
      return 1;
    if (gather_op(op) && (cycle == gather_blocked_at[0] || cycle == gather_blocked_at[1]))
      return 1;
    if ((gather_op(op) || op == OP_GB_WRITE) && cycle <= fill_hold_until)
      return 1;
    if (model.reads_predicted != reads_completed || cycle - last_refill_done < 24)
      return 1;
    if (command_window || nonclean_outstanding != 0)
      return 1;
    return 0;
  endfunction

  // Accept one request into the model and the scoreboard
  task automatic accept_request(lsu_request request);
    lsu_outcome outcome;
    expect_t entry;
    bit clean;
    bit crossing;

    // check the issue cycles of the older requests
    if (cycle < occupied_until)
      fail($sformatf("%s accepted in a cycle that the previous STORE or crossing LOAD occupies",
                     request.describe()));
    if (gather_op(request.op) && (cycle == gather_blocked_at[0] || cycle == gather_blocked_at[1]))
      fail($sformatf("%s accepted although its response meets a LOAD response", request.describe()));
    if ((gather_op(request.op) || request.op == OP_GB_WRITE) && cycle <= fill_hold_until)
      fail($sformatf("%s accepted before the older GB_FILL has written", request.describe()));

    clean = model.reads_predicted == reads_completed && !command_window;
    outcome = model.execute(request);
    if (trace)
      $display("%0d accept %s wstrb=%04h index=%014h refills=%0d clean=%0d", cycle, request.describe(),
               request.wstrb, request.index, outcome.refills, clean && outcome.refills == 0);
    if (outcome.refills != 0)
      clean = 0;
    crossing = outcome.crossing;
    accepts++;
    last_accept = cycle;
    if (stream_on)
      stream_accept.push_back(cycle);

    // set the issue rules for younger requests
    if (request.op == OP_STORE)
      occupied_until = cycle + (crossing ? 3 : 2);
    if (request.op == OP_LOAD && crossing)
      occupied_until = cycle + 2;
    if (request.op == OP_LOAD) begin
      gather_blocked_at[0] = gather_blocked_at[1];
      gather_blocked_at[1] = cycle + (crossing ? 3 : 2);
    end
    if (request.op == OP_GB_FILL)
      fill_hold_until = cycle + 3;
    if (request.op == OP_GB_WRITE || request.op == OP_GB_FILL)
      group_writes.push_back(int'(request.index[6:3]));

    if (outcome.has_response) begin
      entry.tag = request.tag;
      entry.op = request.op;
      entry.addr = request.addr;
      entry.data = outcome.data;
      entry.mask = outcome.mask;
      entry.error = outcome.error;
      entry.accept = cycle;
      entry.latency = outcome.latency;
      entry.clean = clean;
      if (!clean && !outcome.is_gather)
        nonclean_outstanding++;
      if (outcome.is_gather)
        gather_q.push_back(entry);
      else
        load_q.push_back(entry);
    end
  endtask

  function automatic void note_latency(int access_class, int latency);
    if (class_count[access_class] == 0 || latency < class_latency_min[access_class])
      class_latency_min[access_class] = latency;
    if (latency > class_latency_max[access_class])
      class_latency_max[access_class] = latency;
    class_count[access_class]++;
  endfunction

  // Check one response against the oldest expected load or gather
  task automatic check_response();
    expect_t entry;
    int latency;
    pinned_t pin;
    string what;
    if (load_q.size() != 0 && load_q[0].tag == resp_tag)
      entry = load_q.pop_front();
    else if (gather_q.size() != 0 && gather_q[0].tag == resp_tag)
      entry = gather_q.pop_front();
    else begin
      fail($sformatf("response with tag %0d, expected tag %0s or %0s", resp_tag,
                     load_q.size() != 0 ? $sformatf("%0d", load_q[0].tag) : "none",
                     gather_q.size() != 0 ? $sformatf("%0d", gather_q[0].tag) : "none"));
      return;
    end
    responses++;
    latency = cycle - entry.accept;
    if (trace)
      $display("%0d response tag=%0d error=%0d latency=%0d", cycle, resp_tag, resp_error, latency);
    if (entry.op == OP_LOAD && pinned_q.size() != 0 && pinned_q[0].addr == entry.addr) begin
      pin = pinned_q.pop_front();
      what = pinned_what.pop_front();
      if (resp_error != pin.error || resp_data != pin.data)
        fail($sformatf("%s: LOAD addr=%08h returned %032h error %0d, expected %032h error %0d", what, entry.addr,
                       resp_data, resp_error, pin.data, pin.error));
    end
    if (resp_error != entry.error)
      fail($sformatf("%s addr=%08h tag=%0d: resp_error %0d, expected %0d", op_name(entry.op), entry.addr,
                     entry.tag, resp_error, entry.error));
    if (((resp_data ^ entry.data) & entry.mask) != '0 && entry.op != OP_LOAD)
      for (int k = 0; k < 8; k++)
        if (((resp_data[16*k +: 16] ^ entry.data[16*k +: 16]) & entry.mask[16*k +: 16]) != '0)
          for (int e = 0; e < ENTRIES; e++)
            if (model.entry[e] == resp_data[16*k +: 16])
              $display("element %0d: %04h is entry %0d in the model", k, resp_data[16*k +: 16], e);
    if (((resp_data ^ entry.data) & entry.mask) != '0)
      fail($sformatf("%s addr=%08h tag=%0d: data %032h, expected %032h (mask %032h)", op_name(entry.op),
                     entry.addr, entry.tag, resp_data, entry.data, entry.mask));
    if (entry.op == OP_LOAD) begin
      if (entry.clean) begin
        if (latency != entry.latency)
          fail($sformatf("LOAD addr=%08h tag=%0d: latency %0d, expected %0d", entry.addr, entry.tag,
                         latency, entry.latency));
        if (!is_crossing(entry.addr) && latency > hit_latency_max)
          hit_latency_max = latency;
        if (is_crossing(entry.addr)) begin
          clean_crossing_loads++;
          note_latency(CROSSING_HIT_LOAD, latency);
        end else begin
          clean_loads++;
          note_latency(entry.addr[3:0] == '0 ? ALIGNED_HIT_LOAD : UNALIGNED_HIT_LOAD, latency);
        end
      end else begin
        nonclean_outstanding--;
        replayed_loads++;
        if (latency < entry.latency)
          fail($sformatf("replayed LOAD addr=%08h tag=%0d answered after %0d cycles", entry.addr, entry.tag,
                         latency));
        if (latency > replay_delay_max)
          replay_delay_max = latency;
      end
    end else begin
      gathers_seen++;
      if (latency != entry.latency)
        fail($sformatf("%s base=%08h tag=%0d: latency %0d, expected %0d", op_name(entry.op), entry.addr,
                       entry.tag, latency, entry.latency));
      if (latency > gather_latency_max)
        gather_latency_max = latency;
      note_latency(entry.op == OP_GATHER ? INDEX_GATHER : STRIDE_GATHER, latency);
    end
  endtask

  // Apply a core reset to the bench state at the edge where the core enters it
  task automatic enter_core_reset();
    if (trace)
      $display("%0d core enters reset", cycle);
    core_resets++;
    core_reset_epoch++;
    core_enter_time = $realtime;
    load_q.delete();
    gather_q.delete();
    pinned_q.delete();
    pinned_what.delete();
    nonclean_outstanding = 0;
    model.core_reset();
    model.mem = u_l2.mem;
    model.reads_predicted = 0;
    reads_completed = 0;
    foreach (read_abandoned[i])
      read_abandoned[i] = 1;
    foreach (group_writes[i])
      for (int k = 0; k < 8; k++)
        model.entry_known[8*group_writes[i] + k] = 0;
    group_writes.delete();
    occupied_until = 0;
    fill_hold_until = -1;
    gather_blocked_at[0] = -1;
    gather_blocked_at[1] = -1;
  endtask

  always @(posedge clk) begin : core_side
    bit core_rst_prev;
    bit handshake;
    bit [2:0] presented_op;
    lsu_request swap;
    string problem;

    cycle++;

    // follow the two-flop reset synchronizer
    core_rst_prev = core_rst;
    sync2 = sync1;
    sync1 = rst_n;
    core_rst = !sync2;
    core_rst_qq <= core_rst_q;
    core_rst_q <= core_rst;

    // check that l2_rsp_ready follows l2_rst_n one cycle later, from power-up on
    if (cycle >= 2 && l2_rsp_ready !== l2_rst_sampled)
      fail($sformatf("l2_rsp_ready is %b, but l2_rst_n was %0d at the previous edge", l2_rsp_ready, l2_rst_sampled));
    l2_rst_sampled = l2_rst_n;
    if (!checks_on && core_rst_prev && core_rst && cycle > 8)
      checks_on <= 1;

    if (checks_on) begin
      // check outputs while the core is in reset
      if (core_rst_prev && (req_ready || resp_valid || l2_req_valid))
        fail($sformatf("core in reset but req_ready=%0d resp_valid=%0d l2_req_valid=%0d", req_ready, resp_valid,
                       l2_req_valid));

      // check idle values of every output
      if (!resp_valid && (resp_tag != '0 || resp_data != '0 || resp_error))
        fail("resp_tag, resp_data or resp_error not zero while resp_valid is low");
      if (!l2_req_valid && (l2_req_write || l2_req_addr != '0 || l2_req_data != '0))
        fail("l2_req_write, l2_req_addr or l2_req_data not zero while l2_req_valid is low");
      if (l2_req_valid && !l2_req_write && (l2_req_data != '0 || l2_req_addr[1:0] != 2'b00))
        fail($sformatf("read request addr=%07h with nonzero data or bank bits", l2_req_addr));

      // check the first cycle after the core leaves reset
      if (just_left_reset && req_valid && !req_ready)
        fail("request not accepted in the first cycle after the core domain left reset");
    end
    just_left_reset = core_rst_prev && !core_rst;
    if (just_left_reset)
      core_exit_time = $realtime;

    if (checks_on && !core_rst_prev) begin
      // score responses
      if (resp_valid)
        check_response();

      // score L2 requests
      if (l2_req_valid && l2_req_ready) begin
        l2_requests++;
        if (trace)
          $display("%0d L2 %s addr=%07h", cycle, l2_req_write ? "write" : "read", l2_req_addr);
        problem = model.check_l2(l2_req_write, l2_req_addr, l2_req_data);
        if (problem != "")
          fail(problem);
        if (!l2_req_write) begin
          read_beats_left.push_back(4);
          read_abandoned.push_back(0);
        end
      end

      // score requests
      handshake = req_valid && req_ready && current != null;
      if (req_valid && !req_ready && current != null) begin
        model.counter[CNT_STALL_CYCLES]++;
        if (!ready_may_fall(current.op))
          fail($sformatf("req_ready low for %s with no reason in the specification", current.describe()));
      end
      if (handshake) begin
        accept_request(current);
        current = null;
      end
    end

    // follow refill beats
    if (l2_rsp_valid && l2_rsp_ready && read_beats_left.size() != 0) begin
      read_beats_left[0]--;
      if (read_beats_left[0] == 0) begin
        if (!read_abandoned[0]) begin
          reads_completed++;
          last_refill_done = cycle;
        end
        void'(read_beats_left.pop_front());
        void'(read_abandoned.pop_front());
      end
    end
    if (!l2_rst_n) begin
      read_beats_left.delete();
      read_abandoned.delete();
    end

    if (core_rst && !core_rst_prev)
      enter_core_reset();

    // forget gather-buffer writes once the pipeline has drained
    if (load_q.size() == 0 && gather_q.size() == 0 && model.l2_expect.size() == 0
        && cycle - last_accept > 12 && model.reads_predicted == reads_completed && cycle - last_refill_done > 30)
      group_writes.delete();

    // time out lost responses
    if (load_q.size() != 0 && cycle - load_q[0].accept > 4000)
      fail($sformatf("no response for LOAD addr=%08h tag=%0d", load_q[0].addr, load_q[0].tag));
    if (gather_q.size() != 0 && cycle - gather_q[0].accept > 4000)
      fail($sformatf("no response for gather tag=%0d", gather_q[0].tag));

    // swap in another request while this one waits, which the source may do
    if (swap_requests && current != null && drive_q.size() != 0 && gap_q[0] == 0 && random_word() % 8 == 0
        && !has_response(current.op) && !has_response(drive_q[0].op)) begin
      swap = drive_q[0];
      drive_q[0] = current;
      current = swap;
    end

    // present the next request
    if (current == null && drive_q.size() != 0) begin
      if (gap_q[0] > 0)
        gap_q[0]--;
      else begin
        current = drive_q.pop_front();
        void'(gap_q.pop_front());
        if (has_response(current.op)) begin
          while (tag_in_use(tag_pointer))
            tag_pointer++;
          current.tag = tag_pointer;
          tag_pointer++;
        end
      end
    end
    if (current != null) begin
      next_valid = 1;
      next_op = current.op;
      next_addr = current.addr;
      next_wstrb = current.wstrb;
      next_wdata = current.wdata;
      next_index = current.index;
      next_tag = current.tag;
    end else begin
      next_valid = 0;
      next_op = 3'(random_word());
      next_addr = random_word();
      next_wstrb = 16'(random_word());
      next_wdata = random_data();
      next_index = {random_word(), random_word()};
      next_tag = 6'(random_word());
    end
  end

  // drive request inputs half a cycle after the edge
  always @(negedge clk) begin : core_drive
    req_valid = next_valid;
    req_op = next_op;
    req_addr = next_addr;
    req_wstrb = next_wstrb;
    req_wdata = next_wdata;
    req_index = next_index;
    req_tag = next_tag;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [31:0] wdata;
    int id;
  } ahb_item_t;

  typedef struct {
    bit done;
    bit abandoned;
    bit error;
    bit [31:0] rdata;
    int start;
    int finish;
    realtime start_time;
    realtime finish_time;
    int epoch_start;
    bit core_rst_start;
  } ahb_result_t;

  ahb_item_t ahb_q[$];
  ahb_result_t ahb_results[int];
  int ahb_next_id;
  int hcycle;
  bit addr_busy;
  ahb_item_t addr_item;
  bit data_busy;
  ahb_item_t data_item;
  int data_start;
  bit error_first;
  bit hresetn_prev;
  int fabric_reset_left;
  int fabric_resets;
  int fabric_release_hcycle;
  bit ahb_checks_on;
  int ahb_accesses;

  initial begin : ahb_init
    ahb_next_id = 0;
    hcycle = 0;
    addr_busy = 0;
    data_busy = 0;
    data_start = 0;
    error_first = 0;
    hresetn_prev = 0;
    fabric_reset_left = 0;
    fabric_resets = 0;
    fabric_release_hcycle = 0;
    ahb_checks_on = 0;
    ahb_accesses = 0;
    hresetn = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
  end

  function automatic bit real_transfer(ahb_item_t item);
    return item.sel && item.trans[1];
  endfunction

  // Check an access that ended against the core reset it met
  task automatic finish_access(ahb_item_t item, bit error, bit [31:0] rdata);
    ahb_result_t result;
    bit legal;
    bit inside_reset;
    bit outside_reset;
    result = ahb_results[item.id];
    result.done = 1;
    result.error = error;
    result.rdata = rdata;
    result.finish = hcycle;
    result.finish_time = $realtime;
    ahb_results[item.id] = result;
    if (!real_transfer(item)) begin
      if (error)
        fail($sformatf("IDLE or BUSY transfer at %03h answered ERROR", item.addr));
      return;
    end
    ahb_accesses++;
    legal = item.size == 3'd2 && model.is_mapped(item.addr);
    inside_reset = result.core_rst_start && core_rst && result.epoch_start == core_reset_epoch;
    outside_reset = !result.core_rst_start && !core_rst && result.epoch_start == core_reset_epoch;
    if (!legal && !error)
      fail($sformatf("AHB %s at %03h size %0d answered OKAY, expected ERROR", item.write ? "write" : "read",
                     item.addr, item.size));
    if (legal && inside_reset && !error)
      fail($sformatf("AHB %s at %03h answered OKAY while the core domain is in reset",
                     item.write ? "write" : "read", item.addr));
    if (legal && outside_reset && error)
      fail($sformatf("AHB %s at %03h answered ERROR", item.write ? "write" : "read", item.addr));
  endtask

  always @(posedge hclk) begin : ahb_side
    bit ready;
    bit resp;
    bit [31:0] rdata;
    bit in_reset;
    ahb_result_t result;

    hcycle++;
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    in_reset = !hresetn;

    // check outputs during the fabric reset
    if (ahb_checks_on && hresetn_prev == 0 && in_reset && (!ready || resp || rdata != '0))
      fail("ahb_hreadyout low, ahb_hresp high or ahb_hrdata nonzero during the fabric reset");
    if (!ahb_checks_on && in_reset && hresetn_prev == 0 && hcycle > 2)
      ahb_checks_on = 1;

    if (in_reset) begin
      // abandon the accesses in flight and those queued before the reset
      if (data_busy)
        ahb_results[data_item.id].abandoned = 1;
      if (addr_busy)
        ahb_results[addr_item.id].abandoned = 1;
      if (hresetn_prev)
        while (ahb_q.size() != 0) begin
          addr_item = ahb_q.pop_front();
          ahb_results[addr_item.id].abandoned = 1;
        end
      data_busy = 0;
      addr_busy = 0;
      error_first = 0;
    end else if (ahb_checks_on) begin
      // check the data phase
      if (error_first && !(resp && ready))
        fail("ERROR response not held for a second cycle with ahb_hreadyout high");
      if (resp && ready && !error_first)
        fail("ERROR response without its first cycle");
      if (resp && !data_busy)
        fail("ahb_hresp high with no access in its data phase");
      if (!ready && !(data_busy && real_transfer(data_item)))
        fail("wait state with no access in its data phase");
      if (rdata != '0 && !(data_busy && real_transfer(data_item) && !data_item.write && ready && !resp))
        fail($sformatf("ahb_hrdata %08h outside the last cycle of an OKAY read", rdata));
      if (data_busy && real_transfer(data_item) && hcycle - data_start > 16)
        fail($sformatf("AHB access at %03h took more than 16 hclk cycles", data_item.addr));
      error_first = resp && !ready;
      if (ready && data_busy) begin
        finish_access(data_item, resp, rdata);
        data_busy = 0;
      end

      // move the address phase into the data phase
      if (ready && addr_busy) begin
        data_busy = 1;
        data_item = addr_item;
        data_start = hcycle;
        addr_busy = 0;
        result.done = 0;
        result.abandoned = 0;
        result.error = 0;
        result.rdata = '0;
        result.start = hcycle;
        result.finish = 0;
        result.start_time = $realtime;
        result.finish_time = 0;
        result.epoch_start = core_reset_epoch;
        result.core_rst_start = core_rst;
        ahb_results[data_item.id] = result;
      end
    end

    hresetn_prev = hresetn;

    // run a requested fabric reset, presenting the next access at the release edge
    if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      hresetn <= fabric_reset_left == 0;
      if (fabric_reset_left == 0) begin
        fabric_resets++;
        fabric_release_hcycle = hcycle;
      end
    end

    // present the next address phase
    if (fabric_reset_left == 0 && !addr_busy && (ready || in_reset) && ahb_q.size() != 0) begin
      addr_item = ahb_q.pop_front();
      addr_busy = 1;
    end
    if (addr_busy) begin
      ahb_hsel <= addr_item.sel;
      ahb_htrans <= addr_item.trans;
      ahb_haddr <= addr_item.addr;
      ahb_hwrite <= addr_item.write;
      ahb_hsize <= addr_item.size;
    end else begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'(random_word());
      ahb_hwrite <= 1'(random_word());
      ahb_hsize <= 3'(random_word());
    end
    if (data_busy && data_item.write)
      ahb_hwdata <= data_item.wdata;
    else
      ahb_hwdata <= random_word();
  end

  // Queue one AHB transfer and return its id
  function automatic int ahb_post(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = 2'b10, bit sel = 1);
    ahb_item_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    item.id = ahb_next_id;
    ahb_next_id++;
    ahb_results[item.id].done = 0;
    ahb_results[item.id].abandoned = 0;
    ahb_q.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(int id);
    int waited;
    waited = 0;
    while (!ahb_results[id].done && !ahb_results[id].abandoned) begin
      @(negedge hclk);
      waited++;
      if (waited > 2000)
        fail("AHB access never completed");
    end
  endtask

  task automatic ahb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit error,
                            output bit [31:0] rdata, input bit [2:0] size = 3'd2);
    int id;
    id = ahb_post(write, addr, wdata, size);
    ahb_wait(id);
    error = ahb_results[id].error;
    rdata = ahb_results[id].rdata;
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] rdata);
    bit error;
    ahb_access(0, addr, '0, error, rdata);
    if (error)
      fail($sformatf("AHB read at %03h answered ERROR", addr));
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] wdata);
    bit error;
    bit [31:0] rdata;
    ahb_access(1, addr, wdata, error, rdata);
    if (error)
      fail($sformatf("AHB write at %03h answered ERROR", addr));
  endtask

  // ---------------------------------------------------------------------------
  // sequence helpers

  function automatic bit [31:0] line_address(int tag, int set);
    return {19'(tag), 7'(set), 6'd0};
  endfunction

  function automatic lsu_request make(bit [2:0] op, bit [31:0] addr);
    lsu_request request;
    request = new();
    request.op = op;
    request.addr = addr;
    request.wstrb = 16'(random_word());
    request.wdata = random_data();
    request.index = {random_word(), random_word()};
    request.tag = 6'(random_word());
    return request;
  endfunction

  function automatic void push(lsu_request request, int gap = 0);
    drive_q.push_back(request);
    gap_q.push_back(gap);
  endfunction

  function automatic void load(bit [31:0] addr, int gap = 0);
    push(make(OP_LOAD, addr), gap);
  endfunction

  function automatic void store(bit [31:0] addr, bit [15:0] wstrb = 16'hFFFF, int gap = 0);
    lsu_request request;
    request = make(OP_STORE, addr);
    request.wstrb = wstrb;
    push(request, gap);
  endfunction

  function automatic void gather(bit [31:0] base, bit [55:0] index, int gap = 0);
    lsu_request request;
    request = make(OP_GATHER, base);
    request.index = index;
    push(request, gap);
  endfunction

  function automatic void gather_stride(bit [31:0] base, bit [6:0] stride, int gap = 0);
    lsu_request request;
    request = make(OP_GATHER_STRIDE, base);
    request.index[6:0] = stride;
    push(request, gap);
  endfunction

  function automatic void gb_write(int group, bit [127:0] data, int gap = 0);
    lsu_request request;
    request = make(OP_GB_WRITE, random_word());
    request.index[6:0] = 7'(8 * group + pick(0, 7));
    request.wdata = data;
    push(request, gap);
  endfunction

  function automatic void gb_fill(int group, bit [31:0] addr, int gap = 0);
    lsu_request request;
    request = make(OP_GB_FILL, addr);
    request.index[6:0] = 7'(8 * group + pick(0, 7));
    push(request, gap);
  endfunction

  function automatic void reserved(int gap = 0);
    push(make(3'(6 + pick(0, 1)), random_word()), gap);
  endfunction

  function automatic bit [55:0] random_index();
    return {random_word(), random_word()};
  endfunction

  function automatic bit l2_idle();
    return !l2_req_valid && u_l2.owed_beats == 0 && model.l2_expect.size() == 0;
  endfunction

  // Wait until every request is issued, answered and its L2 traffic done
  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (drive_q.size() != 0 || current != null || load_q.size() != 0 || gather_q.size() != 0
           || !l2_idle() || model.reads_predicted != reads_completed) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("pipeline did not drain: %0d queued, %0d loads and %0d gathers unanswered, next L2 request %s",
                       drive_q.size() + (current != null), load_q.size(), gather_q.size(),
                       model.l2_expect.size() != 0 ? model.l2_expect[0].head() : "none"));
    end
    repeat (8) @(negedge clk);
  endtask

  // Wait until the driver has presented everything queued
  task automatic wait_issued(int limit = 6000);
    int waited;
    waited = 0;
    while (drive_q.size() != 0 || current != null) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail("requests were not accepted");
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Compare every register with the model while the core is idle
  task automatic check_registers(string where);
    bit [31:0] value;
    for (int offset = 0; offset <= 'h2C; offset += 4) begin
      ahb_read(12'(offset), value);
      if (value != model.register_value(12'(offset), 0))
        fail($sformatf("%s: register %03h reads %08h, expected %08h", where, offset, value,
                       model.register_value(12'(offset), 0)));
    end
  endtask

  // Write a register while the core is idle, and follow it in the model
  // Update the model first, because a command can reach the L2 before the write is answered.
  task automatic write_register(bit [11:0] offset, bit [31:0] value);
    void'(model.register_write(offset, value));
    ahb_write(offset, value);
  endtask

  // Run a CSR command and wait for STATUS.BUSY to clear
  task automatic run_command(bit [1:0] bits);
    bit [31:0] status;
    int polls;
    command_window = 1;
    write_register(12'h004, {30'd0, bits});
    polls = 0;
    do begin
      ahb_read(12'h008, status);
      polls++;
      if (polls > 400)
        fail("STATUS.BUSY never cleared");
    end while (status[0]);
    drain();
    command_window = 0;
  endtask

  // Assert the core reset for a number of cycles, changing rst_n between edges.
  // A reset must last four cycles of each clock, so no pulse is shorter than four hclk periods.
  task automatic core_reset_pulse(int cycles);
    if (cycles < 13)
      fail("core reset pulse shorter than four hclk cycles");
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_core_out_of_reset();
    while (core_rst || !rst_n)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    fabric_reset_left = cycles;
    hresetn = 0;
    while (fabric_reset_left != 0)
      @(negedge hclk);
  endtask

  // Make a line resident and dirty, or resident and clean
  function automatic void own_line(bit [31:0] addr, bit make_dirty);
    if (make_dirty)
      store(addr + 32'(pick(0, 3) * 16), 16'(random_word()));
    else
      load(addr + 32'(pick(0, 3) * 16));
  endfunction

  function automatic void fill_gather_buffer();
    for (int g = 0; g < GROUPS; g++)
      gb_write(g, random_data());
  endfunction

  function automatic void set_l2(int ready_percent, int first_min, int first_max, int gap_max);
    u_l2.ready_percent = ready_percent;
    u_l2.first_beat_min = first_min;
    u_l2.first_beat_max = first_max;
    u_l2.beat_gap_max = gap_max;
  endfunction

  // Mark a line as answering with an L2 error, in the L2 and in the model
  function automatic void set_bad_line(bit [31:0] addr, bit bad);
    if (bad) begin
      u_l2.bad_line[addr[31:6]] = 1;
      model.bad_line[addr[31:6]] = 1;
    end else begin
      u_l2.bad_line.delete(addr[31:6]);
      model.bad_line.delete(addr[31:6]);
    end
  endfunction

  // Change a 16-byte block in the L2 as another agent would
  function automatic void l2_change(bit [27:0] block, bit [127:0] value);
    u_l2.mem[block] = value;
    model.mem_write(block, value);
  endfunction

  task automatic expect_count(string what, int seen, int least);
    if (seen < least)
      fail($sformatf("%s: only %0d seen, expected at least %0d", what, seen, least));
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // Measure issue cycles of a stream, failing on any gap the specification does not allow
  function automatic int stream_cycles(string what, int spacing, int occupancy, output int count);
    int first;
    int last;
    count = stream_accept.size();
    if (count < 2) begin
      fail($sformatf("%s stream: only %0d requests accepted", what, count));
      return 0;
    end
    first = stream_accept[0];
    last = stream_accept[count - 1];
    for (int i = 1; i < count; i++)
      if (stream_accept[i] - stream_accept[i - 1] != spacing)
        fail($sformatf("%s stream: requests %0d and %0d accepted %0d cycles apart, expected %0d", what, i - 1, i,
                       stream_accept[i] - stream_accept[i - 1], spacing));
    return last - first + occupancy;
  endfunction

  task automatic start_stream();
    idle(30);
    stream_accept.delete();
    stream_on = 1;
  endtask

  task automatic end_stream();
    wait_issued();
    stream_on = 0;
    drain();
  endtask

  // Load a region of lines into both ways: tag_base in way 0, tag_base + 1 in way 1 (dirty)
  task automatic warm_region(int tag_base, int first_set, int sets);
    for (int set = first_set; set < first_set + sets; set++)
      load(line_address(tag_base, set) + 32'(pick(0, 48)));
    for (int set = first_set; set < first_set + sets; set++)
      store(line_address(tag_base + 1, set) + 32'(16 * pick(0, 3)), 16'hFFFF);
    drain();
  endtask

  function automatic bit [31:0] resident_address(int tag_base, int first_set, int sets, bit crossing);
    bit [31:0] addr;
    addr = line_address(tag_base + pick(0, 1), pick(first_set, first_set + sets - (crossing ? 2 : 1)));
    return addr + 32'(crossing ? pick(49, 63) : pick(0, 48));
  endfunction

  task automatic test_workload();
    int count;
    int cycles;
    real load_gbps;
    real gathers_per_cycle;
    int store_cycles;
    int crossing_load_cycles;
    bit [15:0] strobe;

    $display("phase: warm the cache and the gather buffer");
    fill_gather_buffer();
    warm_region(16, 0, 32);

    $display("phase: back-to-back hit loads");
    start_stream();
    for (int i = 0; i < 96; i++)
      load(resident_address(16, 0, 32, 0));
    end_stream();
    cycles = stream_cycles("hit load", 1, 1, count);
    load_gbps = 16.0 * count / cycles * 0.9;

    $display("phase: back-to-back gathers");
    start_stream();
    for (int i = 0; i < 96; i++)
      if (i % 3 == 2)
        gather_stride(random_word(), 7'(random_word()));
      else
        gather(random_word(), random_index());
    end_stream();
    cycles = stream_cycles("gather", 1, 1, count);
    gathers_per_cycle = real'(count) / cycles;

    $display("phase: back-to-back hit stores");
    start_stream();
    for (int i = 0; i < 48; i++)
      store(resident_address(16, 0, 32, 0), 16'(random_word()));
    end_stream();
    cycles = stream_cycles("hit store", 2, 2, count);
    store_cycles = (cycles + count - 1) / count;

    $display("phase: back-to-back crossing loads");
    start_stream();
    for (int i = 0; i < 48; i++)
      load(resident_address(16, 0, 32, 1));
    end_stream();
    cycles = stream_cycles("crossing load", 2, 2, count);
    crossing_load_cycles = (cycles + count - 1) / count;

    $display("phase: mixed traffic with misses");
    for (int i = 0; i < 700; i++) begin
      case (pick(0, 15))
        0, 1, 2, 3, 4, 5: load(resident_address(16, 0, 32, 0));
        6: load(resident_address(16, 0, 32, 1));
        7, 8: begin
          strobe = 16'(random_word());
          store(resident_address(16, 0, 32, pick(0, 3) == 0), strobe);
        end
        9, 10: gather(random_word(), random_index());
        11: gather_stride(random_word(), 7'(random_word()));
        12: gb_write(pick(0, GROUPS - 1), random_data());
        13: gb_fill(pick(0, GROUPS - 1), resident_address(16, 0, 32, 0));
        14: load(line_address(pick(18, 21), pick(0, 31)) + 32'(pick(0, 63)));
        default: store(line_address(pick(18, 21), pick(0, 31)) + 32'(pick(0, 48)), 16'(random_word()));
      endcase
    end
    drain();
    check_registers("after the workload");

    expect_count("clean hit loads", clean_loads, 100);
    expect_count("gathers", gathers_seen, 100);
    expect_count("replayed loads", replayed_loads, 1);
    for (int i = 0; i < ACCESS_CLASSES; i++)
      expect_count(class_figure[i], class_count[i], 1);
    $display("replayed loads: %0d, largest delay %0d cycles", replayed_loads, replay_delay_max);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE gather_latency_cycles %0d", gather_latency_max);
    $display("FIGURE load_gbps %0.3f", load_gbps);
    $display("FIGURE gathers_per_cycle %0.3f", gathers_per_cycle);
    $display("FIGURE store_cycles %0d", store_cycles);
    $display("FIGURE crossing_load_cycles %0d", crossing_load_cycles);
    $display("FIGURE replay_delay_max_cycles %0d", replay_delay_max);
    $display("FIGURE crossing_store_cycles %0d", crossing_store_cycles);

    // print each access class, largest latency and then smallest
    for (int i = 0; i < ACCESS_CLASSES; i++) begin
      $display("%s: %0d accesses, %0d to %0d cycles", class_figure[i], class_count[i], class_latency_min[i],
               class_latency_max[i]);
      $display("FIGURE %s_cycles %0d", class_figure[i], class_latency_max[i]);
      $display("FIGURE %s_min_cycles %0d", class_figure[i], class_latency_min[i]);
    end
  endtask

  task automatic test_latency();
    bit [31:0] base;
    int count;
    int cycles;
    $display("phase: warm");
    fill_gather_buffer();
    warm_region(40, 10, 8);
    idle(30);

    $display("phase: aligned hit loads");
    for (int bank = 0; bank < 4; bank++)
      for (int set = 10; set < 18; set++)
        load(line_address(40 + set % 2, set) + 32'(16 * bank), pick(0, 3));
    drain();
    idle(30);

    $display("phase: unaligned hit loads within a line");
    for (int offset = 1; offset <= 48; offset++)
      load(line_address(40 + offset % 2, 10 + offset % 8) + 32'(offset), pick(0, 2));
    drain();
    idle(30);

    $display("phase: crossing hit loads");
    for (int offset = 49; offset <= 63; offset++)
      load(line_address(40 + offset % 2, 10 + offset % 7) + 32'(offset), pick(0, 2));
    drain();

    $display("phase: back-to-back crossing hit stores");
    start_stream();
    for (int offset = 49; offset <= 63; offset++)
      store(line_address(40 + offset % 2, 10 + offset % 7) + 32'(offset), 16'(random_word()));
    end_stream();
    cycles = stream_cycles("crossing store", 3, 3, count);
    crossing_store_cycles = (cycles + count - 1) / count;
    idle(30);

    $display("phase: gathers and strided gathers");
    for (int i = 0; i < 24; i++)
      gather(random_word(), random_index(), pick(0, 2));
    for (int stride = 0; stride < 24; stride++)
      gather_stride(random_word(), 7'(stride * 5), pick(0, 2));
    drain();
    idle(30);

    $display("phase: loads and gathers interleaved");
    for (int i = 0; i < 60; i++)
      case (pick(0, 3))
        0: load(resident_address(40, 10, 8, 0));
        1: load(resident_address(40, 10, 8, 1));
        2: gather(random_word(), random_index());
        default: gather_stride(random_word(), 7'(random_word()));
      endcase
    drain();

    expect_count("clean hit loads", clean_loads, 80);
    expect_count("clean crossing loads", clean_crossing_loads, 15);
    expect_count("gathers", gathers_seen, 48);
    $display("largest hit latency %0d, gather latency %0d, crossing store issue cycles %0d", hit_latency_max,
             gather_latency_max, crossing_store_cycles);
  endtask

  task automatic test_hazards();
    bit [31:0] victim_a;
    bit [31:0] victim_b;
    bit [31:0] other;
    bit [31:0] addr;
    int reads_before;

    fill_gather_buffer();
    warm_region(60, 20, 8);

    $display("phase: R1 gather and hit load behind a dirty miss");
    for (int round = 0; round < 4; round++) begin
      store(line_address(70, 40 + round), 16'hFFFF);
      store(line_address(71, 40 + round) + 16, 16'h00F0);
      drain();
      idle(30);
      load(line_address(72, 40 + round) + 32'(pick(0, 48)));
      if (round % 2 == 0)
        gather(random_word(), random_index());
      else
        gather_stride(random_word(), 7'(random_word()));
      load(resident_address(60, 20, 8, 0));
      gather(random_word(), random_index());
      load(resident_address(60, 20, 8, round == 3));
      drain();
    end

    $display("phase: R2 store miss then a load of the same bank");
    for (int round = 0; round < 4; round++) begin
      addr = line_address(80 + round, 50 + round) + 32'(16 * round + pick(0, 8));
      store(addr, 16'(random_word()));
      load(addr);
      load(addr + 32'(pick(0, 8)));
      drain();
    end

    $display("phase: R2 two misses in one set");
    for (int round = 0; round < 4; round++) begin
      store(line_address(90, 60 + round), 16'hFFFF);
      store(line_address(91, 60 + round), 16'hFFFF);
      drain();
      load(line_address(92, 60 + round) + 32'(pick(0, 48)));
      if (round % 2 == 0)
        store(line_address(93, 60 + round) + 32'(pick(0, 48)), 16'(random_word()));
      else
        load(line_address(93, 60 + round) + 32'(pick(0, 48)));
      load(line_address(92, 60 + round) + 32'(pick(0, 48)));
      load(line_address(93, 60 + round) + 32'(pick(0, 48)), 2);
      drain();
    end

    $display("phase: R3 replayed load against a stream of gathers");
    for (int round = 0; round < 6; round++) begin
      load(line_address(100 + round, 70) + 32'(pick(0, 63)));
      for (int i = 0; i < 16; i++)
        if (i % 2 == 0)
          gather(random_word(), random_index());
        else
          gather_stride(random_word(), 7'(random_word()));
      if (round >= 3)
        load(line_address(100 + round, 70) + 32'(pick(0, 63)), 1);
      drain();
    end

    $display("phase: R5 crossing store then a load of its bytes");
    for (int round = 0; round < 8; round++) begin
      addr = line_address(60, 20 + round % 6) + 32'(pick(49, 63));
      store(addr, 16'(random_word()));
      case (round % 4)
        0: load({addr[31:6] + 26'd1, 6'd0});
        1: load(addr);
        2: load({addr[31:6] + 26'd1, 6'd0} - 32'd8);
        default: gb_fill(pick(0, GROUPS - 1), {addr[31:6] + 26'd1, 6'd0});
      endcase
      load(addr + 32'd4);
      drain();
    end

    $display("phase: load after store at distances 1 to 6");
    for (int distance = 1; distance <= 6; distance++)
      for (int round = 0; round < 4; round++) begin
        addr = resident_address(60, 20, 8, round == 3);
        store(addr, 16'(random_word()));
        load(addr + 32'(pick(0, 15)) - 32'd8, distance - 1);
        drain(2000);
      end

    $display("phase: store after load at distances 1 to 6");
    for (int distance = 1; distance <= 6; distance++)
      for (int round = 0; round < 4; round++) begin
        addr = resident_address(60, 20, 8, round == 3);
        load(addr);
        store(addr + 32'(pick(0, 15)) - 32'd8, 16'(random_word()), distance - 1);
        load(addr, pick(0, 3));
        drain(2000);
      end

    $display("phase: store after store and fill after store");
    for (int round = 0; round < 8; round++) begin
      addr = resident_address(60, 20, 8, round % 3 == 0);
      store(addr, 16'(random_word()));
      store(addr + 32'(pick(0, 7)), 16'(random_word()));
      gb_fill(round, addr);
      gather(32'(16 * round), {8{7'd0}} + 56'h0, 0);
      load(addr);
      drain();
    end

    $display("phase: pipeline model case 1, replay keeps the store bubble");
    set_l2(100, 0, 0, 0);
    for (int round = 0; round < 4; round++) begin
      addr = line_address(130 + round, 95 + round) + 32'(16 + pick(0, 15));
      load(addr);
      store(addr, 16'(random_word()));
      load(addr - 32'(pick(0, 8)));
      drain();
    end

    $display("phase: pipeline model case 2, replayed loads against a waiting gather");
    for (int gap = 0; gap < 12; gap++) begin
      addr = line_address(140 + gap, 96) + 32'(pick(0, 48));
      load(addr);
      load(addr + 32'd1);
      gather(random_word(), random_index(), gap);
      gather(random_word(), random_index());
      drain();
    end

    $display("phase: pipeline model case 3, GB_WRITE offered right behind a GB_FILL");
    for (int round = 0; round < 4; round++) begin
      addr = line_address(160 + round, 97);
      load(addr);
      load(addr + 32'd16);
      gb_fill(round, addr + 32'(16 * pick(0, 3)), 7);
      gb_write(round, random_data());
      gather(32'(16 * round), {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
      drain();
    end

    $display("phase: pipeline model case 4, two loads of one line from an empty cache");
    for (int round = 0; round < 4; round++) begin
      addr = line_address(170 + round, 98 + round);
      load(addr + 32'd16 + 32'(pick(0, 15)));
      load(addr + 32'(pick(0, 15)));
      drain();
    end
    set_l2(100, 2, 2, 0);

    $display("phase: protocol model case 1, read held back while beats are owed");
    addr = line_address(120, 90) + 32'd20;
    set_l2(100, 30, 40, 3);
    reads_before = u_l2.reads_accepted;
    load(addr);
    while (u_l2.reads_accepted == reads_before)
      @(negedge clk);
    core_reset_pulse(13);
    wait_core_out_of_reset();
    load(addr);
    drain();

    $display("phase: protocol model case 2, L2 data changed between the two reads");
    addr = line_address(121, 91) + 32'd36;
    reads_before = u_l2.reads_accepted;
    load(addr);
    while (u_l2.reads_accepted == reads_before)
      @(negedge clk);
    core_reset_pulse(13);
    wait_core_out_of_reset();
    for (int bank = 0; bank < 4; bank++)
      l2_change({addr[31:6], 2'(bank)}, random_data());
    load(addr);
    drain();
    set_l2(100, 2, 2, 0);
  endtask

  task automatic test_gather();
    bit [31:0] addr;
    fill_gather_buffer();
    warm_region(130, 0, 8);

    $display("phase: gathers with random indices");
    for (int i = 0; i < 40; i++)
      gather(random_word(), random_index(), pick(0, 1));
    drain();

    $display("phase: strided gathers, stride 0, 1, 7 and wrapping");
    gather_stride(32'h0000_0010, 7'd0);
    gather_stride(32'h0000_00FE, 7'd0);
    gather_stride(32'h0000_0000, 7'd1);
    gather_stride(32'h0000_00F0, 7'd1);
    gather_stride(32'h0000_0022, 7'd7);
    gather_stride(32'h0000_00E0, 7'd7);
    gather_stride(32'h0000_00FE, 7'd127);
    gather_stride(32'h0000_0080, 7'd64);
    gather_stride(32'hFFFF_FFF0, 7'd19);
    gather(32'h0000_00FE, {7'd127, 7'd100, 7'd64, 7'd33, 7'd16, 7'd8, 7'd1, 7'd0});
    drain();

    $display("phase: GB_WRITE then gather back to back");
    for (int round = 0; round < 8; round++) begin
      gb_write(round * 2, random_data());
      gather(32'(32 * round), {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
      gather_stride(32'(32 * round), 7'd1);
    end
    drain();

    $display("phase: R4 fill, write and gather on one group");
    for (int round = 0; round < 6; round++) begin
      addr = resident_address(130, 0, 8, 0);
      gb_fill(2, addr);
      gb_write(2, random_data());
      gather(32'h0000_0020, {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
      gb_write(3, random_data());
      gb_fill(3, resident_address(130, 0, 8, 0));
      gather_stride(32'h0000_0030, 7'd1);
      drain();
    end

    $display("phase: gathers held behind a fill");
    for (int round = 0; round < 6; round++) begin
      if (round < 3)
        addr = resident_address(130, 0, 8, 0);
      else
        addr = line_address(140 + round, 20) + 32'(pick(0, 63));
      gb_fill(round + 4, addr);
      gather(32'(16 * (round + 4)), {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
      load(resident_address(130, 0, 8, 0));
      gather_stride(32'(16 * (round + 4)), 7'd1);
      gb_write(round + 4, random_data());
      gather(32'(16 * (round + 4)), random_index());
      drain();
    end

    $display("phase: fills and writes mixed with loads");
    for (int i = 0; i < 200; i++)
      case (pick(0, 7))
        0: gb_fill(pick(0, GROUPS - 1), resident_address(130, 0, 8, 0));
        1: gb_write(pick(0, GROUPS - 1), random_data());
        2, 3: gather(random_word(), random_index());
        4: gather_stride(random_word(), 7'(random_word()));
        5: load(resident_address(130, 0, 8, pick(0, 1)));
        6: store(resident_address(130, 0, 8, 0), 16'(random_word()));
        default: gb_fill(pick(0, GROUPS - 1), line_address(150 + pick(0, 3), pick(30, 33)));
      endcase
    drain();
  endtask

  // Run every set through both victim choices, write-backs and both commands
  task automatic sweep_sets();
    run_command(2'b11);
    set_l2(100, 1, 3, 0);
    for (int set = 0; set < SETS; set++) begin
      store(line_address(800, set) + 32'(pick(0, 48)), 16'(random_word()));
      store(line_address(801, set) + 32'(pick(0, 48)), 16'(random_word()));
      load(line_address(802, set) + 32'(pick(0, 48)));
      load(line_address(801, set) + 32'(pick(0, 48)));
      load(line_address(803, set) + 32'(pick(0, 48)));
      load(line_address(803, set) + 32'(pick(0, 48)));
      store(line_address(804, set) + 32'(pick(0, 48)), 16'(random_word()));
    end
    drain(100000);
    run_command(2'b10);
    for (int set = 0; set < 4; set++)
      store(line_address(804, set) + 32'(pick(0, 48)), 16'(random_word()));
    drain();
    run_command(2'b10);

    // A failed refill is no use of a way, so the victim after it must not move.
    for (int set = 0; set < SETS; set++)
      set_bad_line(line_address(807, set), 1);
    for (int set = 0; set < SETS; set++) begin
      load(line_address(807, set) + 32'(pick(0, 48)));
      load(line_address(805, set) + 32'(pick(0, 48)));
      load(line_address(807, set) + 32'(pick(0, 48)));
      load(line_address(806, set) + 32'(pick(0, 48)));
    end
    drain(100000);
    for (int set = 0; set < SETS; set++)
      set_bad_line(line_address(807, set), 0);
    write_register(12'h008, 32'h0000_0002);
    for (int set = 0; set < SETS; set++) begin
      load(line_address(805, set) + 32'(pick(0, 48)));
      load(line_address(806, set) + 32'(pick(0, 48)));
    end
    drain(100000);
    run_command(2'b01);
    for (int set = 0; set < SETS; set++) begin
      load(line_address(806, set) + 32'(pick(0, 48)));
      load(line_address(805, set) + 32'(pick(0, 48)));
    end
    drain(100000);
  endtask

  // Refill way 0 of every set while way 1 is invalid but its old tag is still in the tag word.
  // The store before the invalidation leaves data in way 1 that differs from the L2, so a hit on the
  // stale tag returns the wrong bytes as well as dropping a refill.
  task automatic stale_tags();
    bit [31:0] block[SETS];
    run_command(2'b11);
    for (int set = 0; set < SETS; set++) begin
      block[set] = line_address(809, set) + 32'(16 * pick(0, 3));
      load(line_address(808, set) + 32'(pick(0, 48)));
      store(block[set], 16'hFFFF);
    end
    drain(100000);
    run_command(2'b01);
    for (int set = 0; set < SETS; set++) begin
      load(line_address(808, set) + 32'(pick(0, 48)));
      load(block[set]);
    end
    drain(100000);
  endtask

  task automatic test_l2();
    bit [31:0] addr;
    bit [31:0] bad;
    int reads_before;

    fill_gather_buffer();
    $display("phase: back-pressure and long beat delays with write-backs");
    set_l2(20, 20, 60, 8);
    for (int i = 0; i < 24; i++)
      store(line_address(200 + i % 4, 10 + i % 3) + 32'(pick(0, 63)), 16'(random_word()));
    for (int i = 0; i < 24; i++)
      load(line_address(200 + i % 5, 10 + i % 3) + 32'(pick(0, 63)));
    drain(20000);
    set_l2(60, 0, 6, 2);
    for (int i = 0; i < 60; i++)
      if (pick(0, 1))
        store(line_address(204 + pick(0, 3), 10 + pick(0, 3)) + 32'(pick(0, 63)), 16'(random_word()));
      else
        load(line_address(204 + pick(0, 3), 10 + pick(0, 3)) + 32'(pick(0, 63)));
    drain(20000);
    check_registers("after write-backs");

    $display("phase: every set, both victim choices, write-backs, CLEAN_ALL and INVALIDATE_ALL");
    sweep_sets();
    check_registers("after the sweep of every set");

    $display("phase: refill beside an invalid way that keeps its old tag, in every set");
    stale_tags();
    check_registers("after the stale tags");
    set_l2(100, 2, 4, 1);

    $display("phase: R10 error on a GB_FILL, then gathers of that group and another");
    bad = line_address(210, 100);
    set_bad_line(bad, 1);
    gb_write(2, random_data());
    gb_write(5, random_data());
    gb_fill(2, bad + 32'd32);
    gather(32'h0000_0020, {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
    gather(32'h0000_0050, {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
    gather_stride(32'h0000_0000, 7'd9);
    drain();
    check_registers("after a failed GB_FILL");
    gb_write(2, random_data());
    gather(32'h0000_0020, {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
    gb_fill(6, bad);
    gb_fill(6, line_address(211, 100));
    gather(32'h0000_0060, {7'd7, 7'd6, 7'd5, 7'd4, 7'd3, 7'd2, 7'd1, 7'd0});
    drain();

    $display("phase: error on a LOAD and on a STORE");
    load(bad + 32'd5);
    load(line_address(211, 100) + 32'd8);
    drain();
    check_registers("after a failed LOAD");
    write_register(12'h008, 32'h0000_0002);
    store(bad + 32'd40, 16'hFFFF);
    load(line_address(211, 100) + 32'd24);
    drain();
    check_registers("after a failed STORE");
    write_register(12'h008, 32'h0000_0006);
    check_registers("after clearing STATUS");

    $display("phase: error on a refill with a dirty victim");
    store(line_address(212, 101) + 32'd16, 16'hFFFF);
    store(line_address(213, 101) + 32'd32, 16'hFFFF);
    drain();
    load(line_address(210, 101) + 32'd3);
    set_bad_line(line_address(210, 101), 1);
    drain();
    load(line_address(212, 101));
    load(line_address(213, 101) + 32'd32);
    drain();
    set_bad_line(line_address(210, 101), 0);
    load(line_address(215, 101) + 32'd1);
    load(line_address(216, 101) + 32'd2);
    drain();

    $display("phase: error in the second line of a crossing access");
    set_bad_line(line_address(214, 103), 1);
    load(line_address(214, 102));
    drain();
    load(line_address(214, 102) + 32'd56);
    load(line_address(214, 102) + 32'd40);
    drain();
    store(line_address(214, 102) + 32'd60, 16'hFFFF);
    load(line_address(214, 102) + 32'd48);
    drain();
    check_registers("after crossing errors");
    write_register(12'h008, 32'h0000_0002);
    set_bad_line(line_address(214, 103), 0);
    set_bad_line(bad, 0);

    $display("phase: R9 core reset during a delayed refill, then the same line with new L2 data");
    addr = line_address(220, 110) + 32'd44;
    store(line_address(221, 110), 16'hFFFF);
    store(line_address(222, 110), 16'hFFFF);
    drain();
    set_l2(100, 40, 80, 6);
    reads_before = u_l2.reads_accepted;
    load(addr);
    while (u_l2.reads_accepted == reads_before)
      @(negedge clk);
    idle(3);
    core_reset_pulse(14);
    wait_core_out_of_reset();
    for (int bank = 0; bank < 4; bank++)
      l2_change({addr[31:6], 2'(bank)}, random_data());
    load(addr);
    load(addr - 32'd16);
    drain(20000);
    check_registers("after R9");
    set_l2(100, 2, 2, 0);
  endtask

  // Poll STATUS until BUSY clears, without running a command
  task automatic wait_not_busy();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(12'h008, status);
      polls++;
      if (polls > 400)
        fail("STATUS.BUSY never cleared");
    end while (status[0]);
  endtask

  task automatic ahb_reader(int count);
    bit error;
    bit [31:0] rdata;
    for (int i = 0; i < count; i++) begin
      ahb_access(0, 12'h000, '0, error, rdata);
      if (!error && rdata != ID_VALUE)
        fail($sformatf("ID reads %08h", rdata));
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] addr;
    int writes_before;
    int reads_before;

    fill_gather_buffer();
    warm_region(300, 0, 8);

    $display("phase: core reset in mid write-back");
    store(line_address(310, 30), 16'hFFFF);
    store(line_address(311, 30), 16'hFFFF);
    drain();
    writes_before = u_l2.writes_accepted;
    load(line_address(312, 30) + 32'd7);
    while (u_l2.writes_accepted < writes_before + 2)
      @(negedge clk);
    u_l2.hold_ready_low = 1;
    idle(4);
    if (!l2_req_valid || !l2_req_write)
      fail("write-back not waiting on the L2");
    fork
      ahb_reader(12);
      core_reset_pulse(14);
    join
    u_l2.hold_ready_low = 0;
    wait_core_out_of_reset();
    load(line_address(311, 30));
    load(line_address(310, 30) + 32'd16);
    drain();

    $display("phase: core reset in mid refill");
    set_l2(100, 20, 30, 5);
    reads_before = u_l2.reads_accepted;
    load(line_address(320, 31) + 32'd50);
    gather(random_word(), random_index());
    while (u_l2.reads_accepted == reads_before)
      @(negedge clk);
    idle(22);
    fork
      ahb_reader(6);
      core_reset_pulse(16);
    join
    wait_core_out_of_reset();
    set_l2(100, 2, 4, 1);
    load(line_address(320, 31) + 32'd50);
    drain();

    $display("phase: request in the first cycle after the core leaves reset");
    for (int round = 0; round < 4; round++) begin
      @(negedge clk);
      rst_n = 0;
      idle(3);
      case (round)
        0: load(line_address(330, 40) + 32'd9);
        1: gather(random_word(), random_index());
        2: store(line_address(330, 40) + 32'd60, 16'hFFFF);
        default: gb_write(1, random_data());
      endcase
      load(line_address(330, 40) + 32'd2);
      idle(10);
      rst_n = 1;
      wait_core_out_of_reset();
      drain();
    end

    $display("phase: core reset in mid traffic");
    warm_region(300, 0, 8);
    for (int round = 0; round < 6; round++) begin
      set_l2(pick(30, 100), 0, 12, 3);
      for (int i = 0; i < 40; i++)
        case (pick(0, 6))
          0, 1: load(resident_address(300, 0, 8, pick(0, 1)));
          2: store(resident_address(300, 0, 8, pick(0, 1)), 16'(random_word()));
          3: gather(random_word(), random_index());
          4: gb_write(pick(0, GROUPS - 1), random_data());
          5: gb_fill(pick(0, GROUPS - 1), resident_address(300, 0, 8, 0));
          default: load(line_address(340 + pick(0, 3), pick(0, 7)) + 32'(pick(0, 63)));
        endcase
      idle(pick(5, 60));
      core_reset_pulse(pick(13, 24));
      drive_q.delete();
      gap_q.delete();
      wait_core_out_of_reset();
      drain(20000);
      fill_gather_buffer();
      warm_region(300, 0, 8);
    end
    set_l2(100, 2, 2, 0);
    check_registers("after core resets");

    $display("phase: core reset while CLEAN_ALL runs");
    for (int set = 0; set < 24; set++)
      store(line_address(350, set), 16'hFFFF);
    drain();
    set_l2(10, 2, 4, 0);
    command_window = 1;
    write_register(12'h004, 32'h0000_0002);
    idle(40);
    core_reset_pulse(14);
    wait_core_out_of_reset();
    set_l2(100, 2, 2, 0);
    wait_not_busy();
    drain();
    command_window = 0;
    load(line_address(350, 3));
    drain();
    check_registers("after a reset during CLEAN_ALL");
  endtask

  task automatic core_traffic(int count, int tag_base);
    for (int i = 0; i < count; i++) begin
      case (pick(0, 5))
        0, 1: load(resident_address(tag_base, 0, 8, pick(0, 1)), pick(0, 2));
        2: store(resident_address(tag_base, 0, 8, pick(0, 1)), 16'(random_word()), pick(0, 2));
        3: gather(random_word(), random_index(), pick(0, 2));
        4: gather_stride(random_word(), 7'(random_word()), pick(0, 2));
        default: gb_write(pick(0, GROUPS - 1), random_data(), pick(0, 2));
      endcase
    end
    wait_issued(20000);
  endtask

  task automatic test_fabric_reset();
    int ids[$];
    bit [31:0] value;
    bit [31:0] previous;

    fill_gather_buffer();
    warm_region(400, 0, 8);

    $display("phase: fabric reset in mid AHB traffic, core traffic running");
    fork
      core_traffic(900, 400);
      begin
        for (int round = 0; round < 6; round++) begin
          previous = model.counter[CNT_WRITEBACKS];
          ids.delete();
          ids.push_back(ahb_post(0, 12'h000, '0));
          ids.push_back(ahb_post(1, 12'h028, 32'h00C0_FFEE + round));
          ids.push_back(ahb_post(0, 12'h010, '0));
          repeat (pick(1, 6)) @(negedge hclk);
          fabric_reset_left = pick(4, 8);
          hresetn = 0;
          @(negedge hclk);
          ids.push_back(ahb_post(1, 12'h020, 32'h1234_5678 + round));
          ids.push_back(ahb_post(0, 12'h020, '0));
          while (fabric_reset_left != 0)
            @(negedge hclk);
          ahb_wait(ids[4]);
          if (ahb_results[ids[3]].error || ahb_results[ids[3]].abandoned || ahb_results[ids[4]].error)
            fail("AHB write or read in the first cycle after the fabric reset failed");
          if (ahb_results[ids[3]].start != fabric_release_hcycle + 1)
            fail("first AHB write after the fabric reset was not presented in the first cycle");
          if (ahb_results[ids[4]].rdata != 32'h1234_5678 + round)
            fail($sformatf("STORE_MISSES reads %08h after the first write after the fabric reset",
                           ahb_results[ids[4]].rdata));
          model.counter[CNT_STORE_MISSES] = 32'h1234_5678 + round;
          ahb_read(12'h028, value);
          if (value != previous && value != 32'h00C0_FFEE + round)
            fail($sformatf("WRITEBACKS reads %08h, expected %08h or the interrupted write", value, previous));
          model.counter[CNT_WRITEBACKS] = value;
          repeat (pick(10, 30)) @(negedge hclk);
        end
      end
    join
    drain();
    check_registers("after fabric resets");

    $display("phase: CLEAN_ALL keeps running through a fabric reset");
    for (int set = 0; set < 24; set++)
      store(line_address(410 + set % 2, 40 + set), 16'hFFFF);
    drain();
    set_l2(15, 2, 4, 0);
    command_window = 1;
    write_register(12'h004, 32'h0000_0002);
    fabric_reset_pulse(6);
    wait_not_busy();
    set_l2(100, 2, 2, 0);
    drain();
    command_window = 0;
    check_registers("after CLEAN_ALL across a fabric reset");

    $display("phase: fabric reset alone with the core idle");
    fabric_reset_pulse(4);
    check_registers("after an idle fabric reset");
  endtask

  task automatic test_ahb();
    bit error;
    bit [31:0] value;
    int ids[$];
    bit [31:0] addr;

    $display("phase: reset values");
    check_registers("after power-up");

    $display("phase: counters, read-only and W1C registers");
    for (int offset = 'h10; offset <= 'h2C; offset += 4)
      write_register(12'(offset), random_word());
    check_registers("after counter writes");
    write_register(12'h000, 32'hFFFF_FFFF);
    write_register(12'h00C, 32'hFFFF_FFFF);
    write_register(12'h004, 32'h0000_0000);
    write_register(12'h008, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");
    for (int offset = 'h10; offset <= 'h2C; offset += 4)
      write_register(12'(offset), '0);
    reserved();
    reserved();
    drain();
    check_registers("after reserved operations");
    write_register(12'h008, 32'h0000_0002);
    check_registers("after clearing L2_ERR only");
    write_register(12'h008, 32'h0000_0004);
    check_registers("after clearing RSVD_OP");

    $display("phase: ERROR for wrong size, unaligned and unmapped addresses");
    write_register(12'h010, 32'h0000_1111);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_access(1, 12'h010, 32'hDEAD_0000 + size, error, value, 3'(size));
        ahb_access(0, 12'h010, '0, error, value, 3'(size));
      end
    ahb_access(1, 12'h011, 32'hDEAD_BEEF, error, value);
    ahb_access(1, 12'h012, 32'hDEAD_BEEF, error, value);
    ahb_access(0, 12'h013, '0, error, value);
    ahb_access(1, 12'h030, 32'hDEAD_BEEF, error, value);
    ahb_access(0, 12'h030, '0, error, value);
    ahb_access(0, 12'hFFC, '0, error, value);
    ahb_access(1, 12'h804, 32'h0000_0003, error, value);
    check_registers("after ERROR responses");

    $display("phase: IDLE, BUSY and unselected transfers");
    ids.delete();
    ids.push_back(ahb_post(1, 12'h010, 32'h5555_0000, 3'd2, 2'b00));
    ids.push_back(ahb_post(1, 12'h010, 32'h5555_0001, 3'd2, 2'b01));
    ids.push_back(ahb_post(1, 12'h010, 32'h5555_0002, 3'd2, 2'b10, 0));
    ids.push_back(ahb_post(0, 12'h000, '0));
    ids.push_back(ahb_post(0, 12'h010, '0, 3'd2, 2'b00));
    ids.push_back(ahb_post(0, 12'h010, '0));
    ids.push_back(ahb_post(1, 12'h014, 32'h0000_2222));
    ids.push_back(ahb_post(0, 12'h014, '0));
    ids.push_back(ahb_post(0, 12'h0F0, '0));
    ids.push_back(ahb_post(0, 12'h018, '0));
    ahb_wait(ids[9]);
    if (ahb_results[ids[5]].rdata != 32'h0000_1111 || ahb_results[ids[7]].rdata != 32'h0000_2222)
      fail("pipelined register accesses read wrong values");
    model.counter[CNT_LOAD_MISSES] = 32'h0000_2222;
    check_registers("after IDLE and BUSY transfers");

    $display("phase: ERROR responses between pipelined transfers");
    ids.delete();
    ids.push_back(ahb_post(0, 12'h010, '0, 3'd1));
    ids.push_back(ahb_post(0, 12'h014, '0));
    ids.push_back(ahb_post(1, 12'h034, 32'h7777_7777));
    ids.push_back(ahb_post(1, 12'h018, 32'h0000_3333));
    ids.push_back(ahb_post(1, 12'h01A, 32'h0000_4444));
    ids.push_back(ahb_post(0, 12'h018, '0));
    ahb_wait(ids[5]);
    if (!ahb_results[ids[0]].error || !ahb_results[ids[2]].error || !ahb_results[ids[4]].error
        || ahb_results[ids[1]].error || ahb_results[ids[3]].error || ahb_results[ids[5]].error)
      fail("ERROR and OKAY responses out of place in a pipelined sequence");
    if (ahb_results[ids[1]].rdata != 32'h0000_2222 || ahb_results[ids[5]].rdata != 32'h0000_3333)
      fail("pipelined reads around ERROR responses read wrong values");
    model.counter[CNT_CROSSING_LOADS] = 32'h0000_3333;
    check_registers("after pipelined ERROR responses");

    $display("phase: counters against traffic");
    fill_gather_buffer();
    warm_region(500, 0, 16);
    for (int i = 0; i < 200; i++)
      case (pick(0, 7))
        0, 1: load(resident_address(500, 0, 16, pick(0, 1)));
        2: store(resident_address(500, 0, 16, pick(0, 1)), 16'(random_word()));
        3: gather(random_word(), random_index());
        4: gather_stride(random_word(), 7'(random_word()));
        5: load(line_address(502 + pick(0, 2), pick(0, 15)) + 32'(pick(0, 63)));
        default: store(line_address(502 + pick(0, 2), pick(0, 15)) + 32'(pick(0, 63)), 16'(random_word()));
      endcase
    drain();
    check_registers("after traffic");

    $display("phase: counter wrap");
    write_register(12'h010, 32'hFFFF_FFFE);
    write_register(12'h024, 32'hFFFF_FFFF);
    load(resident_address(500, 0, 16, 0));
    load(resident_address(500, 0, 16, 0));
    load(resident_address(500, 0, 16, 0));
    gather(random_word(), random_index());
    drain();
    check_registers("after counter wrap");

    $display("phase: CLEAN_ALL against traffic");
    for (int set = 16; set < 40; set++)
      store(line_address(510 + set % 2, set) + 32'(pick(0, 48)), 16'(random_word()));
    drain();
    for (int i = 0; i < 10; i++)
      store(line_address(520 + i % 3, 16 + i) + 32'(pick(0, 63)), 16'(random_word()));
    wait_issued();
    command_window = 1;
    fork
      begin
        write_register(12'h004, 32'h0000_0002);
      end
      for (int i = 0; i < 12; i++)
        gather(random_word(), random_index(), pick(0, 3));
    join
    wait_not_busy();
    drain();
    command_window = 0;
    for (int set = 16; set < 40; set++)
      load(line_address(530, set) + 32'(pick(0, 48)));
    for (int set = 16; set < 40; set++)
      load(line_address(531, set) + 32'(pick(0, 48)));
    drain();
    check_registers("after CLEAN_ALL");

    $display("phase: INVALIDATE_ALL against traffic");
    for (int i = 0; i < 10; i++)
      store(line_address(540 + i % 3, 16 + i) + 32'(pick(0, 63)), 16'(random_word()));
    wait_issued();
    command_window = 1;
    fork
      begin
        write_register(12'h004, 32'h0000_0001);
      end
      for (int i = 0; i < 12; i++)
        gb_write(pick(0, GROUPS - 1), random_data(), pick(0, 3));
    join
    wait_not_busy();
    drain();
    command_window = 0;
    for (int i = 0; i < 10; i++)
      load(line_address(540 + i % 3, 16 + i) + 32'(pick(0, 63)));
    drain();
    check_registers("after INVALIDATE_ALL");

    $display("phase: both command bits, and a CTRL write while busy");
    for (int set = 0; set < 40; set++)
      store(line_address(550 + set % 2, set + 50), 16'(random_word()));
    drain();
    set_l2(8, 2, 4, 0);
    run_command(2'b11);
    set_l2(100, 2, 2, 0);
    for (int set = 0; set < 40; set++)
      store(line_address(560 + set % 2, set + 50), 16'(random_word()));
    drain();
    set_l2(5, 2, 4, 0);
    command_window = 1;
    write_register(12'h004, 32'h0000_0002);
    ahb_write(12'h004, 32'h0000_0001);
    ahb_read(12'h008, value);
    if (!value[0])
      fail("STATUS.BUSY clear while CLEAN_ALL of 40 lines waits on a slow L2");
    wait_not_busy();
    set_l2(100, 2, 2, 0);
    drain();
    command_window = 0;
    for (int set = 0; set < 40; set++)
      load(line_address(560 + set % 2, set + 50) + 32'(pick(0, 48)));
    drain();
    check_registers("after a CTRL write while busy");

    $display("phase: both command bits with dirty lines in the last set");
    test_clean_invalidate_last_set();

    $display("phase: a command whose last write-back the L2 holds off");
    test_command_last_write_held();

    $display("phase: R8 core reset during an AHB write");
    for (int round = 0; round < 6; round++) begin
      write_register(12'h01C, 32'h0000_0000);
      ids.delete();
      ids.push_back(ahb_post(1, 12'h01C, 32'h0BAD_0000 + round));
      repeat (round) @(negedge clk);
      core_reset_pulse(13 + round);
      ahb_wait(ids[0]);
      wait_core_out_of_reset();
      ahb_read(12'h01C, value);
      if (ahb_results[ids[0]].error && value != 0)
        fail($sformatf("write answered ERROR during a core reset changed STORES to %08h", value));
      if (!ahb_results[ids[0]].error && value != 0 && value != 32'h0BAD_0000 + round)
        fail($sformatf("STORES reads %08h after a write during a core reset", value));
      model.counter[CNT_STORES] = value;
      check_registers("after a core reset during an AHB write");
    end

    $display("phase: long core reset with repeated AHB accesses");
    @(negedge clk);
    rst_n = 0;
    idle(6);
    for (int i = 0; i < 20; i++) begin
      ahb_access(i % 2, 12'(4 * (i % 12)), 32'hFFFF_FFFF, error, value);
      if (!error)
        fail($sformatf("AHB access %0d during a long core reset answered OKAY", i));
    end
    rst_n = 1;
    wait_core_out_of_reset();
    check_registers("after a long core reset");
    ahb_write(12'h004, 32'h0000_0000);
  endtask

  // A command is complete only when the L2 has accepted its last write
  // The L2 holds off the command's last write-back. STATUS.BUSY must read 1 and req_ready must stay low until the
  // write is accepted, so that software that polls BUSY never hands the line to another agent before it is written.
  bit held_ready_seen;

  task automatic test_command_last_write_held();
    bit [31:0] line;
    bit [31:0] value;
    bit [1:0] bits;
    int writes_before;
    int held;

    for (int round = 0; round < 2; round++) begin
      bits = round == 0 ? 2'b10 : 2'b11;
      start_subcase($sformatf("CTRL = %0d with the last write-back held by the L2", bits));

      // dirty one line
      line = line_address(580 + round, pick(0, 127));
      store(line + 32'(16 * pick(0, 3)), 16'hFFFF);
      drain();
      writes_before = u_l2.writes_accepted;

      // hold the L2 request channel from the cycle after the third write is accepted
      command_window = 1;
      held_ready_seen = 0;
      fork
        begin
          while (u_l2.writes_accepted - writes_before != 3)
            @(negedge clk);
          u_l2.hold_ready_low = 1;
          for (int i = 0; i < 300; i++) begin
            @(negedge clk);
            if (req_ready)
              held_ready_seen = 1;
          end
          u_l2.hold_ready_low = 0;
        end
      join_none
      write_register(12'h004, {30'd0, bits});

      // poll BUSY while the write waits
      held = 0;
      while (u_l2.writes_accepted - writes_before < 4) begin
        ahb_read(12'h008, value);
        if (u_l2.writes_accepted - writes_before < 4 && !value[0])
          fail("STATUS.BUSY reads 0 while the command's last write-back still waits for the L2");
        held++;
        if (held > 400)
          fail("the command's last write-back was never accepted");
      end
      if (held_ready_seen)
        fail("req_ready rose while the command's last write-back still waited for the L2");
      wait_not_busy();
      if (u_l2.writes_accepted - writes_before != 4)
        fail($sformatf("%0d L2 writes for one dirty line, expected 4", u_l2.writes_accepted - writes_before));
      drain();
      command_window = 0;
      load(line + 32'(pick(0, 48)));
      drain();
      end_subcase();
    end
  endtask

  // L2 writes seen during a command
  // Keep these at module level, because a process forked from an automatic task may see its own copy.
  bit l2_watch;
  bit [27:0] l2_write_order[$];

  // Clean and invalidate together with dirty lines in the last set
  // The invalidation then starts straight from the write-back of set 127.
  task automatic test_clean_invalidate_last_set();
    bit [31:0] dirty_lines[$];
    bit [127:0] dirty_bytes[$];
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] other;
    bit [31:0] clean;
    bit [127:0] changed;
    bit [31:0] value;
    string dirty_ways;
    int reads_before;
    int writes_before;
    int way;

    for (int variant = 0; variant < 3; variant++) begin
      first = line_address(600 + 4 * variant, 127);
      second = line_address(601 + 4 * variant, 127);
      other = line_address(602 + 4 * variant, 90 + variant);
      clean = line_address(603 + 4 * variant, 126);
      dirty_ways = variant == 2 ? "both ways" : $sformatf("way %0d", variant);
      start_subcase($sformatf("clean and invalidate, set 127 with %s dirty", dirty_ways));

      // fill set 127 and dirty the chosen ways
      load(first + 32'(pick(0, 48)));
      load(second + 32'(pick(0, 48)));
      load(clean + 32'(pick(0, 48)));
      if (variant != 1)
        store(first + 32'(16 * pick(0, 3)), 16'(random_word()));
      if (variant != 0)
        store(second + 32'(16 * pick(0, 3)), 16'(random_word()));
      store(other + 32'(16 * pick(0, 3)), 16'hFFFF);
      drain();
      if (model.find_way(first[31:6]) != 0 || model.find_way(second[31:6]) != 1
          || model.is_dirty(first[31:6]) != (variant != 1) || model.is_dirty(second[31:6]) != (variant != 0)
          || !model.is_dirty(other[31:6]) || !model.is_resident(clean[31:6]) || model.is_dirty(clean[31:6]))
        fail("the set-up did not leave set 127 as intended");

      // record the dirty lines as the cache holds them
      dirty_lines.delete();
      dirty_bytes.delete();
      for (int set = 0; set < SETS; set++)
        for (way = 0; way < WAYS; way++)
          if (model.valid[set][way] && model.dirty[set][way])
            dirty_lines.push_back({model.tags[set][way], 7'(set), 6'd0});
      if (dirty_lines.size() != (variant == 2 ? 3 : 2))
        fail($sformatf("%0d dirty lines before the command, expected %0d", dirty_lines.size(), variant == 2 ? 3 : 2));
      foreach (dirty_lines[i])
        for (int bank = 0; bank < 4; bank++)
          dirty_bytes.push_back(expected_bytes(dirty_lines[i] + 32'(16 * bank)));

      $display("  CTRL = 3 with %0d dirty lines", dirty_lines.size());
      write_register(12'h028, 32'h0000_0000);
      write_register(12'h014, 32'h0000_0000);
      if (variant == 1)
        set_l2(30, 2, 4, 0);
      writes_before = u_l2.writes_accepted;
      reads_before = u_l2.reads_accepted;
      l2_write_order.delete();
      l2_watch = 1;
      fork
        while (l2_watch) begin
          @(negedge clk);
          if (l2_watch && l2_req_valid && l2_req_ready && l2_req_write)
            l2_write_order.push_back(l2_req_addr);
        end
      join_none
      run_command(2'b11);
      l2_watch = 0;
      @(negedge clk);
      set_l2(100, 2, 2, 0);
      if (u_l2.writes_accepted - writes_before != 4 * dirty_lines.size())
        fail($sformatf("%0d L2 writes, expected %0d", u_l2.writes_accepted - writes_before, 4 * dirty_lines.size()));
      expect_reads(reads_before, 0, "the command");
      foreach (l2_write_order[i])
        if (i < 4 * dirty_lines.size() && l2_write_order[i] != {dirty_lines[i / 4][31:6], 2'(i % 4)})
          fail($sformatf("L2 write %0d went to block %07h, expected %07h", i, l2_write_order[i],
                         {dirty_lines[i / 4][31:6], 2'(i % 4)}));
      foreach (dirty_lines[i])
        for (int bank = 0; bank < 4; bank++)
          check_l2_block({dirty_lines[i][31:6], 2'(bank)}, dirty_bytes[4 * i + bank],
                         $sformatf("write-back of line %08h", dirty_lines[i]));
      ahb_read(12'h008, value);
      if (value != 32'h0000_0000)
        fail($sformatf("STATUS reads %08h after the command, expected 0", value));
      ahb_read(12'h028, value);
      if (value != dirty_lines.size())
        fail($sformatf("WRITEBACKS reads %0d after the command, expected %0d", value, dirty_lines.size()));

      // every line must now refill from the L2
      $display("  loads refill from the L2");
      changed = random_data();
      l2_change({clean[31:6], 2'd1}, changed);
      reads_before = u_l2.reads_accepted;
      foreach (dirty_lines[i])
        for (int bank = 0; bank < 4; bank++)
          load_pinned(dirty_lines[i] + 32'(16 * bank), dirty_bytes[4 * i + bank], 0,
                      $sformatf("load of line %08h bank %0d", dirty_lines[i], bank));
      load_pinned(clean + 32'd16, changed, 0, "load of the clean line changed in the L2");
      drain();
      expect_reads(reads_before, dirty_lines.size() + 1, "loads after the command");
      ahb_read(12'h014, value);
      if (value != dirty_lines.size() + 1)
        fail($sformatf("LOAD_MISSES reads %0d, expected %0d", value, dirty_lines.size() + 1));
      check_registers("after clean and invalidate");
      run_command(2'b01);
      end_subcase();
    end
  endtask

  // Read a counter during traffic and bound it by the model before and after
  task automatic probe_counter();
    int index;
    int id;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    int epoch;
    bit misses_settled;
    index = pick(0, 7);
    low = model.counter[index];
    epoch = core_reset_epoch;
    misses_settled = model.reads_predicted == reads_completed;
    id = ahb_post(0, 12'(16 + 4 * index), '0);
    ahb_wait(id);
    high = model.counter[index];
    value = ahb_results[id].rdata;
    if (ahb_results[id].error || ahb_results[id].abandoned || epoch != core_reset_epoch || core_rst)
      return;
    if (value > high)
      fail($sformatf("counter %03h reads %0d during traffic, above the %0d events so far", 16 + 4 * index, value, high));
    if ((index != CNT_LOAD_MISSES && index != CNT_STORE_MISSES && index != CNT_WRITEBACKS || misses_settled)
        && value < low)
      fail($sformatf("counter %03h reads %0d during traffic, below the %0d events before the read", 16 + 4 * index,
                     value, low));
  endtask

  task automatic random_phase(int count, int phase);
    int tag_base;
    bit [31:0] addr;
    bit [31:0] bad;
    tag_base = 600 + 4 * (phase % 3);
    bad = line_address(700 + phase, 120 + phase % 4);
    swap_requests = 1;
    for (int i = 0; i < count; i++) begin
      addr = line_address(tag_base + pick(0, 3), pick(0, 7)) + 32'(pick(0, 63));
      case (pick(0, 19))
        0, 1, 2, 3, 4, 5: load(addr, pick(0, 1) * pick(0, 4));
        6, 7, 8: store(addr, pick(0, 7) == 0 ? 16'h0000 : 16'(random_word()), pick(0, 1) * pick(0, 4));
        9, 10: gather(random_word(), random_index(), pick(0, 1) * pick(0, 3));
        11: gather_stride(random_word(), 7'(random_word()), pick(0, 1) * pick(0, 3));
        12: gb_write(pick(0, GROUPS - 1), random_data(), pick(0, 2));
        13: gb_fill(pick(0, GROUPS - 1), addr, pick(0, 2));
        14: if (pick(0, 3) == 0) reserved(); else load(addr);
        15: begin
          if (pick(0, 7) == 0) begin
            set_bad_line(bad, 1);
            case (pick(0, 2))
              0: load(bad + 32'(pick(0, 48)));
              1: store(bad + 32'(pick(0, 48)), 16'(random_word()));
              default: gb_fill(pick(0, GROUPS - 1), bad);
            endcase
          end else
            load(addr);
        end
        16: case (pick(0, 3))
          0, 1: load(32'hFFFF_FFC0 + 32'(pick(0, 63)));
          2: store(32'hFFFF_FFC0 + 32'(pick(0, 63)), 16'(random_word()));
          default: gb_fill(pick(0, GROUPS - 1), 32'hFFFF_FFC0 + 32'(pick(0, 63)));
        endcase
        default: store(addr, 16'(random_word()));
      endcase
    end
  endtask

  task automatic test_random();
    int phases;
    phases = 6;
    fill_gather_buffer();
    for (int phase = 0; phase < phases; phase++) begin
      $display("phase: random traffic %0d of %0d", phase + 1, phases);
      set_l2(pick(20, 100), pick(0, 4), pick(4, 30), pick(0, 6));
      fork
        begin
          random_phase(pick(150, 300), phase);
          wait_issued(40000);
        end
        begin
          for (int i = 0; i < 8; i++) begin
            repeat (pick(5, 40)) @(negedge hclk);
            probe_counter();
          end
        end
        if (seed % 3 == 0) begin
          repeat (pick(50, 400)) @(negedge clk);
          if (pick(0, 1))
            core_reset_pulse(pick(13, 30));
          else
            fabric_reset_pulse(pick(4, 8));
        end
      join
      wait_core_out_of_reset();
      drain(40000);
      swap_requests = 0;
      check_registers($sformatf("after random phase %0d", phase + 1));
      case (pick(0, 5))
        0: run_command(2'(pick(1, 3)));
        1: write_register(12'h008, 32'h0000_0006);
        2: write_register(12'(16 + 4 * pick(0, 7)), random_word());
        default: ;
      endcase
      for (int line = 0; line < 16; line++)
        set_bad_line(line_address(700 + line, 120 + line % 4), 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // failed refills, overlapping resets and interrupted register writes

  // Return the 16 bytes at an address as the model holds them, from the cache or else from the L2
  function automatic bit [127:0] expected_bytes(bit [31:0] addr);
    bit [127:0] value;
    bit [127:0] block;
    bit [31:0] byte_addr;
    for (int i = 0; i < 16; i++) begin
      byte_addr = addr + 32'(i);
      if (model.is_resident(byte_addr[31:6]))
        value[8*i +: 8] = model.read_byte(byte_addr);
      else begin
        block = model.mem_read(byte_addr[31:4]);
        value[8*i +: 8] = block[8*byte_addr[3:0] +: 8];
      end
    end
    return value;
  endfunction

  function automatic bit [127:0] l2_block(bit [27:0] block);
    if (u_l2.mem.exists(block))
      return u_l2.mem[block];
    return mem_default(block);
  endfunction

  task automatic check_l2_block(bit [27:0] block, bit [127:0] want, string what);
    if (l2_block(block) != want)
      fail($sformatf("%s: L2 block %07h holds %032h, expected %032h", what, block, l2_block(block), want));
  endtask

  // Queue a load whose result the test states itself, besides the model's prediction
  function automatic void load_pinned(bit [31:0] addr, bit [127:0] data, bit error, string what);
    pinned_t pin;
    pin.addr = addr;
    pin.data = data;
    pin.error = error;
    pinned_q.push_back(pin);
    pinned_what.push_back(what);
    load(addr);
  endfunction

  task automatic expect_reads(int reads_before, int reads, string what);
    if (u_l2.reads_accepted - reads_before != reads)
      fail($sformatf("%s: %0d L2 reads, expected %0d", what, u_l2.reads_accepted - reads_before, reads));
  endtask

  task automatic check_error_status(bit [31:0] addr, string what);
    bit [31:0] value;
    ahb_read(12'h008, value);
    if (!value[1])
      fail($sformatf("%s: STATUS reads %08h with L2_ERR clear", what, value));
    ahb_read(12'h00C, value);
    if (value != addr)
      fail($sformatf("%s: ERROR_ADDR reads %08h, expected %08h", what, value, addr));
  endtask

  task automatic end_subcase();
    if (pinned_q.size() != 0)
      fail($sformatf("%0d stated loads were never answered", pinned_q.size()));
    $display("  passed");
    subcase = "";
    u_l2.subcase = "";
  endtask

  task automatic start_subcase(string name);
    subcase = name;
    u_l2.subcase = name;
    $display("sub-case: %s", name);
  endtask

  // A refill that fails after good beats must leave its victim way as it was
  task automatic test_victim_error();
    bit [31:0] victim;
    bit [31:0] other;
    bit [31:0] missing;
    bit [127:0] victim_bytes[4];
    bit dirty_victim;
    int beat;
    int set;
    int reads_before;

    set_l2(100, 2, 4, 1);
    for (int round = 0; round < 8; round++) begin
      dirty_victim = round % 2 == 1;
      beat = (round / 2 + 2) % 4;
      set = 20 + round;
      victim = line_address(900, set);
      other = line_address(901, set);
      missing = line_address(902, set);
      start_subcase($sformatf("victim_error, %s victim V, refill of X fails on beat %0d",
                              dirty_victim ? "dirty" : "clean", beat));

      // place V in way 0 as the least recently used line of its set
      load(victim + 32'd5);
      load(other + 32'd7);
      if (dirty_victim) begin
        store(victim + 32'd16, 16'hFFFF);
        store(victim + 32'd40, 16'h0FF0);
        load(other + 32'd20);
      end
      drain();
      if (model.find_way(victim[31:6]) != 0 || model.victim_way(7'(set)) != 0
          || model.is_dirty(victim[31:6]) != dirty_victim)
        fail("the set-up did not leave V in way 0 as the victim");
      for (int bank = 0; bank < 4; bank++)
        victim_bytes[bank] = expected_bytes(victim + 32'(16 * bank));

      $display("  load of X with an error on beat %0d", beat);
      u_l2.error_beat = beat;
      set_bad_line(missing, 1);
      reads_before = u_l2.reads_accepted;
      load_pinned(missing + 32'd9, '0, 1, "load of X whose refill fails");
      drain();
      expect_reads(reads_before, 1, "load of X whose refill fails");
      check_error_status(missing + 32'd9, "after the failed refill");
      for (int bank = 0; bank < 4; bank++)
        check_l2_block({victim[31:6], 2'(bank)}, victim_bytes[bank], "V in the L2 after the failed refill");

      $display("  CLEAN_ALL, then loads of V from the cache");
      run_command(2'b10);
      for (int bank = 0; bank < 4; bank++)
        check_l2_block({victim[31:6], 2'(bank)}, victim_bytes[bank], "V in the L2 after CLEAN_ALL");
      reads_before = u_l2.reads_accepted;
      for (int bank = 0; bank < 4; bank++)
        load_pinned(victim + 32'(16 * bank), victim_bytes[bank], 0, $sformatf("load of V bank %0d", bank));
      load_pinned(victim + 32'd27, {victim_bytes[2][87:0], victim_bytes[1][127:88]}, 0, "unaligned load of V");
      drain();
      expect_reads(reads_before, 0, "loads of V after the failed refill");

      $display("  X misses again");
      reads_before = u_l2.reads_accepted;
      load_pinned(missing + 32'd33, '0, 1, "second load of X while its line still fails");
      drain();
      expect_reads(reads_before, 1, "second load of X");

      $display("  X refills cleanly, then V is evicted and comes back from the L2");
      set_bad_line(missing, 0);
      reads_before = u_l2.reads_accepted;
      load_pinned(missing + 32'd48, l2_block({missing[31:6], 2'd3}), 0, "load of X after a good refill");
      load(other + 32'd2);
      load_pinned(victim + 32'd16, victim_bytes[1], 0, "load of V after its eviction");
      drain();
      expect_reads(reads_before, 3, "refills of X, W and V");
      run_command(2'b10);
      for (int bank = 0; bank < 4; bank++)
        check_l2_block({victim[31:6], 2'(bank)}, victim_bytes[bank], "V in the L2 at the end");
      write_register(12'h008, 32'h0000_0002);
      check_registers("at the end");
      end_subcase();
    end
    u_l2.error_beat = 2;
  endtask

  // A crossing store whose other line fails must change neither line
  task automatic test_crossing_error();
    bit [31:0] line_a;
    bit [31:0] line_b;
    bit [31:0] addr;
    lsu_request request;
    bit [127:0] old_a;
    bit [127:0] old_b;
    bit [127:0] new_a;
    bit [127:0] new_b;
    int state_a;
    int state_b;
    int bad;
    int beat;
    string state_name[3];

    state_name[0] = "misses";
    state_name[1] = "hits clean";
    state_name[2] = "hits dirty";
    set_l2(100, 2, 4, 1);
    for (int round = 0; round < 9; round++) begin
      // line states (miss, clean hit, dirty hit), the failing line (none, A, B) and its error beat
      case (round)
        0: begin state_a = 1; state_b = 0; bad = 2; beat = 2; end
        1: begin state_a = 2; state_b = 0; bad = 2; beat = 0; end
        2: begin state_a = 2; state_b = 0; bad = 2; beat = 3; end
        3: begin state_a = 0; state_b = 1; bad = 1; beat = 1; end
        4: begin state_a = 0; state_b = 2; bad = 1; beat = 2; end
        5: begin state_a = 2; state_b = 1; bad = 0; beat = 0; end
        6: begin state_a = 0; state_b = 0; bad = 2; beat = 1; end
        7: begin state_a = 0; state_b = 0; bad = 1; beat = 3; end
        default: begin state_a = 0; state_b = 0; bad = 0; beat = 0; end
      endcase
      line_a = line_address(920 + round, 40 + 2 * round);
      line_b = line_a + 32'd64;
      addr = line_a + 32'd60;
      start_subcase($sformatf("crossing_error, line A %s, line B %s, %s", state_name[state_a], state_name[state_b],
                              bad == 0 ? "no error" : $sformatf("error on beat %0d of line %s", beat, bad == 1 ? "A" : "B")));

      // bring in the lines that hit
      if (state_a == 1)
        load(line_a + 32'd8);
      if (state_a == 2)
        store(line_a + 32'd48, 16'hFFFF);
      if (state_b == 1)
        load(line_b + 32'd8);
      if (state_b == 2)
        store(line_b, 16'hFFFF);
      drain();
      old_a = expected_bytes(line_a + 32'd48);
      old_b = expected_bytes(line_b);

      $display("  16-byte store at byte 60 of line A");
      u_l2.error_beat = beat;
      if (bad == 1)
        set_bad_line(line_a, 1);
      if (bad == 2)
        set_bad_line(line_b, 1);
      request = make(OP_STORE, addr);
      request.wstrb = 16'hFFFF;
      push(request);
      drain();
      if (bad != 0) begin
        new_a = old_a;
        new_b = old_b;
        check_error_status(addr, "after the failed crossing store");
      end else begin
        new_a = {request.wdata[31:0], old_a[95:0]};
        new_b = {old_b[127:96], request.wdata[127:32]};
      end
      check_registers("after the crossing store");
      set_bad_line(line_a, 0);
      set_bad_line(line_b, 0);

      $display("  loads of both lines");
      load_pinned(line_a + 32'd48, new_a, 0, "load of line A bytes 48 to 63");
      load_pinned(line_b, new_b, 0, "load of line B bytes 0 to 15");
      load_pinned(addr, {new_b[95:0], new_a[127:96]}, 0, "crossing load of the store's bytes");
      drain();

      $display("  CLEAN_ALL and the L2 image");
      run_command(2'b10);
      check_l2_block({line_a[31:6], 2'd3}, new_a, "line A bytes 48 to 63 after CLEAN_ALL");
      check_l2_block({line_b[31:6], 2'd0}, new_b, "line B bytes 0 to 15 after CLEAN_ALL");
      write_register(12'h008, 32'h0000_0002);
      check_registers("at the end");
      end_subcase();
    end
    u_l2.error_beat = 2;
  endtask

  // Start a fabric reset of a number of hclk edges and return at once
  task automatic fabric_reset_start(int cycles);
    fabric_reset_left = cycles;
    hresetn = 0;
  endtask

  // Resets that meet while the L2 still owes the beats of a read must not lose their count
  task automatic test_reset_overlap();
    bit [31:0] line_x;
    bit [31:0] line_y;
    int reads_before;
    int waited;
    string name[6];

    name[0] = "core reset, fabric reset asserted inside it";
    name[1] = "fabric reset, core reset asserted inside it";
    name[2] = "fabric reset alone";
    name[3] = "core reset alone";
    name[4] = "core reset with l2_rst_n asserted inside it";
    name[5] = "core and fabric resets with l2_rst_n asserted inside both";
    fill_gather_buffer();
    for (int round = 0; round < 6; round++) begin
      line_x = line_address(960 + round, 80 + round);
      line_y = line_address(970 + round, 90 + round);
      start_subcase({"reset_overlap, ", name[round]});
      set_l2(100, 2, 4, 1);

      $display("  read of X accepted, its beats held back");
      u_l2.hold_beats = 1;
      reads_before = u_l2.reads_accepted;
      load(line_x + 32'd20);
      waited = 0;
      while (u_l2.reads_accepted == reads_before) begin
        @(negedge clk);
        waited++;
        if (waited > 200)
          fail("the read of X was never accepted");
      end
      idle(2);

      $display("  resets, then a load of Y");
      fork
        case (round)
          0: begin
            @(negedge clk);
            rst_n = 0;
            idle(4);
            fabric_reset_start(5);
            idle(14);
            rst_n = 1;
          end
          1: begin
            @(negedge hclk);
            fabric_reset_start(6);
            idle(3);
            rst_n = 0;
            idle(13);
            rst_n = 1;
          end
          2: begin
            @(negedge hclk);
            fabric_reset_start(5);
          end
          3: core_reset_pulse(13);
          4: begin
            @(negedge clk);
            rst_n = 0;
            idle(4);
            l2_rst_n = 0;
            idle(4);
            l2_rst_n = 1;
            idle(6);
            rst_n = 1;
          end
          default: begin
            @(negedge clk);
            rst_n = 0;
            idle(2);
            fabric_reset_start(6);
            idle(4);
            l2_rst_n = 0;
            idle(3);
            l2_rst_n = 1;
            idle(8);
            rst_n = 1;
          end
        endcase
        begin
          // present Y from inside the core reset, so that it is taken in the first cycle after it
          if (round != 2) begin
            while (!core_rst)
              @(negedge clk);
            @(negedge clk);
          end
          load_pinned(line_y + 32'd8, expected_bytes(line_y + 32'd8), 0, "first load after the resets, line Y");
        end
      join
      while (!hresetn || fabric_reset_left != 0)
        @(negedge clk);
      wait_core_out_of_reset();
      idle(8);

      // The L2 dropped X's read with l2_rst_n, so the read of Y must not wait for its beats.
      if (round >= 4 && (u_l2.owed_beats != 4 || u_l2.reads_accepted != reads_before + 2))
        fail("the read of Y was not sent after the L2 dropped the read of X");

      $display("  L2 beats released");
      u_l2.hold_beats = 0;
      drain();
      reads_before = u_l2.reads_accepted;
      load_pinned(line_y + 32'd40, expected_bytes(line_y + 32'd40), 0, "second load of line Y");
      load_pinned(line_x + 32'd20, expected_bytes(line_x + 32'd20), 0, "load of line X after the resets");
      drain();
      expect_reads(reads_before, round == 2 ? 0 : 1, "loads of Y and X after the resets");
      check_registers("at the end");
      end_subcase();
    end
  endtask

  // A fabric reset at any time around a register write changes that register whole or not at all
  task automatic test_fabric_reset_csr();
    bit [31:0] dirty_block[8];
    bit [11:0] target;
    bit [31:0] data;
    bit [31:0] bad;
    bit [31:0] value;
    bit [31:0] previous;
    real offset_ns;
    real hclk_period;
    real offsets[$];
    int write_id;
    int read_id;
    int reads_before;
    int took;
    int kept;

    hclk_period = 3.0 * period_ns;

    // Step through two hclk periods around the edge at which the core domain takes the write (near 4.2 ns at the
    // nominal periods) in 0.1 ns, then more coarsely to the end of the acknowledge.
    for (int step = 0; step < 67; step++)
      offsets.push_back(1.05 + 0.1 * step);
    for (int step = 0; step < 40; step++)
      offsets.push_back(7.75 + 0.5 * step);
    bad = line_address(990, 100);
    set_l2(100, 2, 4, 1);
    took = 0;
    kept = 0;

    $display("phase: dirty lines that a stray command would write back or drop");
    for (int i = 0; i < 8; i++) begin
      dirty_block[i] = line_address(980 + i % 2, 60 + i) + 32'(16 * (i % 4));
      store(dirty_block[i], 16'hFFFF);
    end
    drain();

    foreach (offsets[step]) begin
      offset_ns = offsets[step];
      case (step % 4)
        0: target = 12'h010;
        1: target = 12'h008;
        2: target = 12'h01C;
        default: target = 12'h028;
      endcase
      data = target == 12'h008 ? 32'h0000_0007 : 32'hA5C3_0003 ^ (32'(step) << 8);
      start_subcase($sformatf("fabric_reset_csr step %0d, write %08h to %03h, hresetn %0.2f ns after its address phase",
                              step, data, target, offset_ns));

      // give the target a known value that the write changes
      if (target == 12'h008) begin
        set_bad_line(bad, 1);
        if (!model.l2_err)
          load(bad + 32'(step % 48));
        if (!model.rsvd_op)
          reserved();
        drain();
      end else
        write_register(target, 32'h1000_0000 + 32'(step));

      // post the write and assert hresetn at the chosen time after the edge that ends its address phase
      @(negedge hclk);
      write_id = ahb_post(1, target, data);
      @(posedge hclk);
      #(hclk_period + offset_ns);
      fabric_reset_start(5);

      // queue the next access, so that its address phase is at the release edge
      @(posedge hclk);
      @(negedge hclk);
      read_id = ahb_post(0, target, '0);
      while (fabric_reset_left != 0)
        @(negedge hclk);
      ahb_wait(read_id);
      ahb_wait(write_id);
      if (trace && ahb_results[write_id].done)
        $display("  write answered, register reads %08h", ahb_results[read_id].rdata);
      if (trace && !ahb_results[write_id].done)
        $display("  write abandoned, register reads %08h", ahb_results[read_id].rdata);
      if (ahb_results[write_id].done && ahb_results[write_id].error)
        fail("the write was answered ERROR");
      if (ahb_results[read_id].error || ahb_results[read_id].abandoned)
        fail("the first access after the fabric reset was not served");
      if (ahb_results[read_id].start != fabric_release_hcycle + 1)
        fail("the first access after the fabric reset was not taken at the release edge");
      value = ahb_results[read_id].rdata;
      previous = model.register_value(target, 0);
      if (!model.interrupted_write(target, data, value, ahb_results[write_id].done))
        fail($sformatf("register %03h reads %08h, expected %08h or the written value", target, value, previous));
      if (value != previous)
        took++;
      else
        kept++;

      // every other register unchanged, no command run, the dirty lines still in the cache
      check_registers("after the fabric reset");
      reads_before = u_l2.reads_accepted;
      load_pinned(dirty_block[step % 8], expected_bytes(dirty_block[step % 8]), 0, "load of a dirty line");
      drain();
      expect_reads(reads_before, 0, "load of a dirty line after the fabric reset");
      end_subcase();
    end
    set_bad_line(bad, 0);
    $display("%0d writes took effect, %0d left the register as it was", took, kept);

    start_subcase("fabric_reset_csr, dirty lines after the sweep");
    reads_before = u_l2.reads_accepted;
    for (int i = 0; i < 8; i++)
      load_pinned(dirty_block[i], expected_bytes(dirty_block[i]), 0, "load of a dirty line after the sweep");
    drain();
    expect_reads(reads_before, 0, "loads of the dirty lines after the sweep");
    run_command(2'b10);
    for (int i = 0; i < 8; i++)
      check_l2_block(dirty_block[i][31:4], model.mem_read(dirty_block[i][31:4]), "dirty line after CLEAN_ALL");
    check_registers("after CLEAN_ALL");
    end_subcase();
  endtask

  // ---------------------------------------------------------------------------
  // first L2 error and ID version

  // Compare STATUS and ERROR_ADDR with the model while the core is idle
  task automatic check_error_registers(string where);
    bit [31:0] status;
    bit [31:0] error_addr;
    ahb_read(12'h008, status);
    ahb_read(12'h00C, error_addr);
    if (status != model.register_value(12'h008, 0) || error_addr != model.error_addr)
      fail($sformatf("%s: STATUS reads %08h and ERROR_ADDR %08h, expected %08h and %08h", where, status, error_addr,
                     model.register_value(12'h008, 0), model.error_addr));
  endtask

  // Load a line that answers with an L2 error and wait for it
  task automatic failing_load(bit [31:0] addr);
    set_bad_line(addr, 1);
    load_pinned(addr, '0, 1, "failing load");
    drain();
  endtask

  // Two or more L2 errors with no clear between them keep the first address
  task automatic test_first_error_kept();
    bit [31:0] first;
    bit [31:0] second;
    int victim_set;
    int writes_before;

    set_l2(100, 2, 4, 1);
    write_register(12'h008, 32'h0000_0006);
    first = line_address(1000, 10) + 32'd5;
    second = line_address(1001, 11) + 32'd9;
    set_bad_line(first, 1);
    set_bad_line(second, 1);

    $display("phase: two failing loads back to back");
    load(first);
    load(second);
    drain();
    check_error_status(first, "after two failing loads");
    check_error_registers("after two failing loads");

    $display("phase: a failing STORE, GB_FILL and crossing LOAD");
    store(second + 32'd16, 16'hFFFF);
    gb_fill(3, second + 32'd36);
    load(line_address(1001, 11) + 32'd60);
    drain();
    check_error_status(first, "after three more failing operations");

    $display("phase: a failing refill behind a dirty victim");
    victim_set = 13;
    store(line_address(1003, victim_set), 16'hFFFF);
    store(line_address(1004, victim_set) + 32'd16, 16'hFFFF);
    drain();
    set_bad_line(line_address(1005, victim_set), 1);
    writes_before = u_l2.writes_accepted;
    load(line_address(1005, victim_set) + 32'd7);
    drain();
    if (u_l2.writes_accepted - writes_before != 4)
      fail($sformatf("%0d L2 writes ahead of the failing refill, expected a write-back of 4", u_l2.writes_accepted - writes_before));
    check_error_status(first, "after a failing refill behind a write-back");

    // Each of these writes misses one term of the clear: the STATUS word, or bit 1 of the data.
    $display("phase: writes that do not clear L2_ERR");
    write_register(12'h008, 32'h0000_0005);
    write_register(12'h00C, 32'h0000_0002);
    write_register(12'h000, 32'h0000_0002);
    write_register(12'h010, 32'h0000_0002);
    check_error_status(first, "after writes that leave L2_ERR set");
    load(second + 32'd3);
    drain();
    check_error_status(first, "after an error that followed those writes");
    check_registers("at the end");

    set_bad_line(line_address(1005, victim_set), 0);
    set_bad_line(first, 0);
    set_bad_line(second, 0);
    write_register(12'h008, 32'h0000_0006);
  endtask

  // A clear of L2_ERR opens ERROR_ADDR to the next error
  task automatic test_first_error_after_clear();
    bit [31:0] addr[5];
    bit [31:0] value;

    set_l2(100, 2, 4, 1);
    write_register(12'h008, 32'h0000_0006);
    for (int i = 0; i < 5; i++) begin
      addr[i] = line_address(1010 + i, 14 + i) + 32'(7 * i + 1);
      set_bad_line(addr[i], 1);
    end

    $display("phase: error, clear, then the old address stays until the next error");
    failing_load(addr[0]);
    check_error_status(addr[0], "after the first error");
    write_register(12'h008, 32'h0000_0002);
    ahb_read(12'h008, value);
    if (value[1])
      fail($sformatf("STATUS reads %08h after the clear", value));
    ahb_read(12'h00C, value);
    if (value != addr[0])
      fail($sformatf("ERROR_ADDR reads %08h after the clear, expected %08h until the next error", value, addr[0]));
    write_register(12'h008, 32'h0000_0002);
    check_error_registers("after a second clear");

    $display("phase: a new error after the clear is captured, the one after it is not");
    failing_load(addr[1]);
    check_error_status(addr[1], "after the first error since the clear");
    failing_load(addr[2]);
    check_error_status(addr[1], "after the second error since the clear");

    $display("phase: clear with both sticky bits, then a failing GB_FILL");
    write_register(12'h008, 32'h0000_0006);
    gb_fill(5, addr[3]);
    drain();
    check_error_status(addr[3], "after a failing GB_FILL");

    $display("phase: clear, then a failing STORE");
    write_register(12'h008, 32'h0000_0002);
    store(addr[4], 16'h00FF);
    drain();
    check_error_status(addr[4], "after a failing STORE");
    check_registers("at the end");

    for (int i = 0; i < 5; i++)
      set_bad_line(addr[i], 0);
    write_register(12'h008, 32'h0000_0006);
  endtask

  // Beats taken at the L2 port while a step of the sweep runs, by clk cycle
  bit beat_watch;
  int beat_cycles[$];

  always @(negedge clk) begin : beat_monitor
    if (beat_watch && l2_rsp_valid && l2_rsp_ready)
      beat_cycles.push_back(cycle);
  end

  // Timing of one step of the sweep, from its reference edge
  typedef struct {
    bit [31:0] rdata;
    int first_beat;
    longint start_ps;
    longint finish_ps;
  } step_timing_t;

  // Steps of each sweep, enough to bracket the cycle of the access (step 5 at the nominal periods)
  localparam int SWEEP_STEPS = 10;

  // Fail a load at addr with its refill beats held back, then release the beats a number of clk cycles after a
  // reference edge while a register access starts at a fixed time after that edge. Every step starts from the
  // same phase of the two clocks, so only the error moves, by one clk cycle per step.
  task automatic error_against_access(bit write, bit [11:0] offset, bit [31:0] wdata, int step, bit [31:0] addr,
                                      output step_timing_t timing);
    int id;
    int reads_before;
    int waited;
    int reference_cycle;
    realtime reference;

    set_bad_line(addr, 1);
    u_l2.hold_beats = 1;
    reads_before = u_l2.reads_accepted;
    load_pinned(addr, '0, 1, "load whose error is moved across a register access");
    waited = 0;
    while (u_l2.reads_accepted == reads_before) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail("the read of the failing line was never accepted");
    end
    idle(4);

    // let the previous register handshake settle, then take the reference edge
    repeat (4) @(negedge hclk);
    @(posedge hclk);
    @(negedge clk);
    reference = $realtime;
    reference_cycle = cycle;
    beat_cycles.delete();
    beat_watch = 1;
    fork
      begin
        repeat (step) @(negedge clk);
        u_l2.hold_beats = 0;
      end
      begin
        @(negedge hclk);
        id = ahb_post(write, offset, wdata);
      end
    join
    ahb_wait(id);
    drain();
    beat_watch = 0;
    if (!ahb_results[id].done || ahb_results[id].error)
      fail("the register access was not answered OKAY");
    if (beat_cycles.size() != 4)
      fail($sformatf("%0d refill beats taken, expected 4", beat_cycles.size()));
    for (int i = 1; i < beat_cycles.size(); i++)
      if (beat_cycles[i] != beat_cycles[0] + i)
        fail("the refill beats were not taken in consecutive cycles");
    timing.first_beat = beat_cycles[0] - reference_cycle;
    timing.rdata = ahb_results[id].rdata;
    timing.start_ps = longint'((ahb_results[id].start_time - reference) * 1000.0);
    timing.finish_ps = longint'((ahb_results[id].finish_time - reference) * 1000.0);
    set_bad_line(addr, 0);
  endtask

  // Check that a step ran with the same AHB timing as the first, and its beats one cycle later than the step before
  task automatic check_step_timing(step_timing_t timing, step_timing_t first, int step);
    if (timing.start_ps != first.start_ps || timing.finish_ps != first.finish_ps)
      fail($sformatf("step %0d: register access from %0d to %0d ps after the reference edge, the first step's from %0d to %0d ps",
                     step, timing.start_ps, timing.finish_ps, first.start_ps, first.finish_ps));
    if (timing.first_beat != first.first_beat + step)
      fail($sformatf("step %0d: first refill beat %0d cycles after the reference edge, expected %0d", step,
                     timing.first_beat, first.first_beat + step));
  endtask

  // An L2 error in the clk cycle of the STATUS write that clears L2_ERR must leave L2_ERR set and ERROR_ADDR on the
  // new address. The bench finds that cycle at the ports. A first sweep moves the error across a STATUS read, which
  // sees L2_ERR only for an error in an earlier cycle, so the first step that reads 0 has its error in the cycle in
  // which the access is taken. The second sweep repeats the steps with the clearing write, which is taken in the same
  // cycle as the read, because both cross by one handshake from the same phase of the clocks.
  task automatic test_first_error_meets_clear();
    step_timing_t timing;
    step_timing_t first_read;
    bit [31:0] addr;
    bit [31:0] earlier;
    bit [31:0] status;
    bit [31:0] error_addr;
    bit [11:0] offset;
    bit [31:0] wdata;
    bit seen[SWEEP_STEPS];
    int coincident;
    string order;

    set_l2(100, 0, 0, 0);
    write_register(12'h008, 32'h0000_0006);

    $display("phase: move an L2 error across a STATUS read");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      addr = line_address(1100 + step, 64 + step) + 32'(step + 1);
      write_register(12'h008, 32'h0000_0002);
      error_against_access(0, 12'h008, '0, step, addr, timing);
      if (step == 0)
        first_read = timing;
      check_step_timing(timing, first_read, step);
      seen[step] = timing.rdata[1];
      $display("  step %0d: beats from cycle %0d, STATUS read %08h (access from %0d to %0d ps)", step, timing.first_beat,
               timing.rdata, timing.start_ps, timing.finish_ps);
      check_error_status(addr, $sformatf("read step %0d", step));
      check_error_registers($sformatf("read step %0d", step));
    end
    coincident = -1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (!seen[step] && coincident < 0)
        coincident = step;
      if (seen[step] && coincident >= 0)
        fail($sformatf("the read saw L2_ERR again at step %0d after missing it at step %0d", step, coincident));
    end
    if (coincident < 2 || coincident > SWEEP_STEPS - 3)
      fail($sformatf("the sweep did not bracket the read's cycle (first step without L2_ERR: %0d)", coincident));
    $display("error in the cycle of the STATUS access at step %0d", coincident);

    $display("phase: move an L2 error across the STATUS write that clears L2_ERR");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      earlier = line_address(1120 + step, 64 + step) + 32'(step + 17);
      addr = line_address(1140 + step, 64 + step) + 32'(step + 33);
      write_register(12'h008, 32'h0000_0002);
      failing_load(earlier);
      set_bad_line(earlier, 0);
      check_error_status(earlier, $sformatf("write step %0d, before the sweep", step));
      error_against_access(1, 12'h008, 32'h0000_0002, step, addr, timing);
      check_step_timing(timing, first_read, step);

      // settle the model in the order that the step gives
      if (step < coincident) begin
        order = "before";
        void'(model.register_write(12'h008, 32'h0000_0002));
      end else if (step == coincident) begin
        order = "in the cycle of";
        model.clear_meets_error(addr);
      end else begin
        order = "after";
        void'(model.register_write(12'h008, 32'h0000_0002));
        model.fail(addr);
      end
      ahb_read(12'h008, status);
      ahb_read(12'h00C, error_addr);
      $display("  step %0d: error %s the clear, STATUS %08h, ERROR_ADDR %08h (earlier error %08h, this one %08h)",
               step, order, status, error_addr, earlier, addr);
      if (step == coincident && (!status[1] || error_addr != addr))
        fail($sformatf("error in the cycle of the clear: STATUS %08h, ERROR_ADDR %08h, expected L2_ERR set and %08h",
                       status, error_addr, addr));
      check_error_registers($sformatf("write step %0d", step));
    end

    // Each write misses one term of the clear, so ERROR_ADDR must not load although the error meets it.
    $display("phase: writes that do not clear L2_ERR, in the cycle of an error");
    for (int variant = 0; variant < 2; variant++) begin
      offset = variant == 0 ? 12'h008 : 12'h00C;
      wdata = variant == 0 ? 32'h0000_0005 : 32'h0000_0002;
      earlier = line_address(1160 + variant, 80 + variant) + 32'(variant + 49);
      addr = line_address(1162 + variant, 80 + variant) + 32'(variant + 65);
      write_register(12'h008, 32'h0000_0002);
      failing_load(earlier);
      set_bad_line(earlier, 0);
      error_against_access(1, offset, wdata, coincident, addr, timing);
      check_step_timing(timing, first_read, coincident);
      void'(model.register_write(offset, wdata));
      model.fail(addr);
      check_error_status(earlier, $sformatf("write of %08h to %03h in the cycle of an error", wdata, offset));
      check_error_registers($sformatf("write of %08h to %03h in the cycle of an error", wdata, offset));
    end
    check_registers("at the end");
    write_register(12'h008, 32'h0000_0006);
    set_l2(100, 2, 2, 0);
  endtask

  // A crossing access that fails reports its own address, which lies in line A
  task automatic test_first_error_crossing();
    bit [31:0] line_a;
    bit [31:0] addr;
    bit [31:0] kept;
    int reads_before;

    set_l2(100, 2, 4, 1);
    write_register(12'h008, 32'h0000_0006);

    // Line A is read first. Its error fails the access, so line B is never read.
    $display("phase: crossing LOAD with both lines failing");
    line_a = line_address(1030, 20);
    addr = line_a + 32'd58;
    set_bad_line(line_a, 1);
    set_bad_line(line_a + 32'd64, 1);
    reads_before = u_l2.reads_accepted;
    load_pinned(addr, '0, 1, "crossing load failing in both lines");
    drain();
    expect_reads(reads_before, 1, "crossing load failing in both lines");
    check_error_status(addr, "after a crossing load failing in both lines");
    kept = addr;

    $display("phase: crossing STORE with both lines failing, no clear");
    reads_before = u_l2.reads_accepted;
    store(line_a + 32'd52, 16'hFFFF);
    drain();
    expect_reads(reads_before, 1, "crossing store failing in both lines");
    check_error_status(kept, "after a crossing store failing in both lines");

    $display("phase: crossing LOAD failing in line B only, after a clear");
    write_register(12'h008, 32'h0000_0002);
    line_a = line_address(1031, 22);
    addr = line_a + 32'd61;
    set_bad_line(line_a + 32'd64, 1);
    reads_before = u_l2.reads_accepted;
    load_pinned(addr, '0, 1, "crossing load failing in line B");
    drain();
    expect_reads(reads_before, 2, "crossing load failing in line B");
    check_error_status(addr, "after a crossing load failing in line B");
    check_registers("at the end");

    set_bad_line(line_address(1030, 20), 0);
    set_bad_line(line_address(1030, 21), 0);
    set_bad_line(line_a + 32'd64, 0);
    write_register(12'h008, 32'h0000_0006);
  endtask

  // A core reset clears L2_ERR and ERROR_ADDR, and the first operation after it records its error
  task automatic test_first_error_core_reset();
    bit [31:0] before_reset;
    bit [31:0] after_reset;
    bit [31:0] later;
    bit [31:0] value;

    set_l2(100, 2, 4, 1);
    write_register(12'h008, 32'h0000_0006);
    before_reset = line_address(1040, 30) + 32'd3;
    after_reset = line_address(1041, 31) + 32'd12;
    later = line_address(1042, 32) + 32'd20;

    $display("phase: core reset with L2_ERR set and the core idle");
    failing_load(before_reset);
    check_error_status(before_reset, "before the core reset");
    core_reset_pulse(14);
    wait_core_out_of_reset();
    ahb_read(12'h008, value);
    if (value != 32'h0000_0000)
      fail($sformatf("STATUS reads %08h after the core reset", value));
    ahb_read(12'h00C, value);
    if (value != 32'h0000_0000)
      fail($sformatf("ERROR_ADDR reads %08h after the core reset", value));

    $display("phase: core reset in mid traffic with L2_ERR set, a failing load in the first cycle after it");
    fill_gather_buffer();
    warm_region(1050, 0, 8);
    failing_load(before_reset);
    set_bad_line(after_reset, 1);
    set_l2(60, 0, 12, 3);
    for (int i = 0; i < 40; i++)
      case (pick(0, 5))
        0, 1: load(resident_address(1050, 0, 8, pick(0, 1)));
        2: store(resident_address(1050, 0, 8, pick(0, 1)), 16'(random_word()));
        3: gather(random_word(), random_index());
        4: gb_write(pick(0, GROUPS - 1), random_data());
        default: load(line_address(1060 + pick(0, 3), pick(0, 7)) + 32'(pick(0, 63)));
      endcase
    idle(pick(10, 30));
    if (drive_q.size() == 0)
      fail("the traffic ended before the core reset");
    fork
      core_reset_pulse(16);
      begin
        while (!core_rst)
          @(negedge clk);
        drive_q.delete();
        gap_q.delete();
        current = null;
        @(negedge clk);
        load_pinned(after_reset, '0, 1, "failing load in the first cycle after the core reset");
      end
    join
    wait_core_out_of_reset();
    drain(20000);
    check_error_status(after_reset, "after the core reset and a failing load");

    $display("phase: a second error is not captured");
    failing_load(later);
    check_error_status(after_reset, "after a second error");
    check_registers("at the end");

    set_bad_line(before_reset, 0);
    set_bad_line(after_reset, 0);
    set_bad_line(later, 0);
    set_l2(100, 2, 2, 0);
    write_register(12'h008, 32'h0000_0006);
  endtask

  // Fail a load while the fabric reset is asserted, and check that its response came inside the reset
  task automatic error_in_fabric_reset(bit [31:0] addr);
    int reads_before;
    set_bad_line(addr, 1);
    u_l2.hold_beats = 1;
    reads_before = u_l2.reads_accepted;
    load_pinned(addr, '0, 1, "failing load during the fabric reset");
    while (u_l2.reads_accepted == reads_before)
      @(negedge clk);
    @(negedge hclk);
    fabric_reset_start(12);
    idle(3);
    u_l2.hold_beats = 0;
    while (load_q.size() != 0)
      @(negedge clk);
    if (hresetn || fabric_reset_left == 0)
      fail("the failing load was answered after the fabric reset ended");
    while (fabric_reset_left != 0)
      @(negedge hclk);
    drain();
    set_bad_line(addr, 0);
  endtask

  // A fabric reset alone changes neither L2_ERR nor ERROR_ADDR
  task automatic test_first_error_fabric_reset();
    bit [31:0] first;
    bit [31:0] during;
    bit [31:0] cleared;
    int status_id;
    int error_id;

    set_l2(100, 2, 4, 1);
    write_register(12'h008, 32'h0000_0006);
    first = line_address(1070, 40) + 32'd6;
    during = line_address(1071, 41) + 32'd10;
    cleared = line_address(1072, 42) + 32'd14;

    $display("phase: fabric reset with L2_ERR set, STATUS and ERROR_ADDR read in the first cycle after it");
    failing_load(first);
    set_bad_line(first, 0);
    check_error_status(first, "before the fabric reset");
    @(negedge hclk);
    fabric_reset_start(6);
    @(negedge hclk);
    status_id = ahb_post(0, 12'h008, '0);
    error_id = ahb_post(0, 12'h00C, '0);
    while (fabric_reset_left != 0)
      @(negedge hclk);
    ahb_wait(error_id);
    if (ahb_results[status_id].start != fabric_release_hcycle + 1)
      fail("the STATUS read was not taken at the release edge");
    if (ahb_results[status_id].error || !ahb_results[status_id].rdata[1])
      fail($sformatf("STATUS reads %08h after the fabric reset", ahb_results[status_id].rdata));
    if (ahb_results[error_id].error || ahb_results[error_id].rdata != first)
      fail($sformatf("ERROR_ADDR reads %08h after the fabric reset, expected %08h", ahb_results[error_id].rdata, first));
    check_error_registers("after the fabric reset");

    $display("phase: an L2 error during a fabric reset, with L2_ERR set");
    error_in_fabric_reset(during);
    check_error_status(first, "after an error during the fabric reset");

    $display("phase: an L2 error during a fabric reset, with L2_ERR clear");
    write_register(12'h008, 32'h0000_0002);
    error_in_fabric_reset(cleared);
    check_error_status(cleared, "after an error during the fabric reset, L2_ERR clear before it");
    check_registers("at the end");
    write_register(12'h008, 32'h0000_0006);
  endtask

  // ID carries version 0x02
  task automatic test_id_version();
    bit [31:0] value;

    $display("phase: ID fields");
    if (ID_VALUE != 32'h4C53_0280)
      fail($sformatf("the model's ID is %08h, expected 4c530280", ID_VALUE));
    ahb_read(12'h000, value);
    $display("  ID %08h: magic %04h, version %02h, entries %0d", value, value[31:16], value[15:8], value[7:0]);
    if (value != 32'h4C53_0280)
      fail($sformatf("ID reads %08h, expected 4c530280", value));

    $display("phase: ID after writes and resets");
    write_register(12'h000, 32'hFFFF_FFFF);
    write_register(12'h000, 32'h0000_0000);
    fabric_reset_pulse(4);
    core_reset_pulse(14);
    wait_core_out_of_reset();
    ahb_read(12'h000, value);
    if (value != 32'h4C53_0280)
      fail($sformatf("ID reads %08h after writes and both resets, expected 4c530280", value));
    check_registers("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // run control

  function automatic void reseed();
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    u_l2.random_state = random_state ^ 32'h5A5A_1234;
  endfunction

  // Run one test by name
  task automatic run_test(string name);
    int first_seed;
    int last_seed;
    string seed_range;
    $display("test %s", name);
    case (name)
      "workload": begin
        test_latency();
        test_workload();
      end
      "latency": test_latency();
      "hazards": test_hazards();
      "gather": test_gather();
      "l2": test_l2();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": test_ahb();
      "random": begin
        first_seed = seed;
        last_seed = seed;
        if ($value$plusargs("seeds=%s", seed_range)) begin
          for (int i = 0; i < seed_range.len(); i++)
            if (seed_range[i] == "-") begin
              first_seed = seed_range.substr(0, i - 1).atoi();
              last_seed = seed_range.substr(i + 1, seed_range.len() - 1).atoi();
            end
          if (first_seed < 1 || last_seed < first_seed)
            fail($sformatf("seed range %s is not FIRST-LAST", seed_range));
        end
        for (int next_seed = first_seed; next_seed <= last_seed; next_seed++) begin
          seed = next_seed;
          reseed();
          $display("random traffic with seed %0d", seed);
          test_random();
        end
      end
      "victim_error": test_victim_error();
      "reset_overlap": test_reset_overlap();
      "crossing_error": test_crossing_error();
      "fabric_reset_csr": test_fabric_reset_csr();
      "first_error_kept": test_first_error_kept();
      "first_error_after_clear": test_first_error_after_clear();
      "first_error_meets_clear": test_first_error_meets_clear();
      "first_error_crossing": test_first_error_crossing();
      "first_error_core_reset": test_first_error_core_reset();
      "first_error_fabric_reset": test_first_error_fabric_reset();
      "id_version": test_id_version();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int run_cycles;
    string names[$];
    int from;
    model = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model.trace = trace;
    reseed();
    $display("run %s seed %0d", test_name, seed);

    // power up with both resets and the L2 side of the port in reset, and release the L2 side first
    rst_n = 0;
    l2_rst_n = 0;
    repeat (6) @(negedge hclk);
    fabric_reset_left = 1;
    while (fabric_reset_left != 0)
      @(negedge hclk);
    @(negedge clk);
    l2_rst_n = 1;
    repeat (2) @(negedge clk);
    rst_n = 1;
    wait_core_out_of_reset();
    $display("reset released at cycle %0d", cycle);

    // run a comma-separated list of tests in turn
    // release_1_2 names the tests of the release 1.2 change.
    if (test_name == "release_1_2")
      test_name = {"first_error_kept,first_error_after_clear,first_error_meets_clear,first_error_crossing,",
                   "first_error_core_reset,first_error_fabric_reset,id_version"};
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i])
      run_test(names[i]);

    drain();
    run_cycles = cycle;
    $display("end of run: %0d cycles, %0d requests, %0d responses, %0d L2 requests, %0d AHB accesses",
             run_cycles, accepts, responses, l2_requests, ahb_accesses);
    if (failed)
      $fatal(1, "failed");
    $display("BENCH PASS");
    $finish;
  end

  // stop a run that hangs
  initial begin : watchdog
    #(400000.0 * period_ns);
    fail("watchdog: run did not finish");
  end

endmodule

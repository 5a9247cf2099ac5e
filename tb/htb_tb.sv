module htb_tb;

  import htb_pkg::*;
  import htb_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_period = 1.176;
  real hclk_period = 2.5;
  bit hclk_running = 1;

  // host ports
  logic [NUM_PORTS-1:0]        req_tvalid;
  logic [NUM_PORTS-1:0]        req_tready;
  logic [NUM_PORTS-1:0][127:0] req_tdata;
  logic [NUM_PORTS-1:0]        rsp_tvalid;
  logic [NUM_PORTS-1:0]        rsp_tready;
  logic [NUM_PORTS-1:0][127:0] rsp_tdata;
  logic [NUM_PORTS-1:0][1:0]   rsp_tuser;

  // engine ports
  logic [NUM_ENGINES-1:0]        eng_req_valid;
  logic [NUM_ENGINES-1:0][134:0] eng_req_data;
  logic [NUM_ENGINES-1:0]        eng_req_credit;
  logic [NUM_ENGINES-1:0]        eng_rsp_valid;
  logic [NUM_ENGINES-1:0][134:0] eng_rsp_data;
  logic [NUM_ENGINES-1:0]        eng_rsp_credit;
  logic                          eng_rst_n;

  // AHB-Lite
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic [SCAN_PORTS-1:0] scan_out;
  logic [NUM_PORTS-1:0]  admit;

  htb_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .host0_req_tvalid  (req_tvalid[0]),
    .host0_req_tready  (req_tready[0]),
    .host0_req_tdata   (req_tdata[0]),
    .host0_rsp_tvalid  (rsp_tvalid[0]),
    .host0_rsp_tready  (rsp_tready[0]),
    .host0_rsp_tdata   (rsp_tdata[0]),
    .host0_rsp_tuser   (rsp_tuser[0]),
    .host1_req_tvalid  (req_tvalid[1]),
    .host1_req_tready  (req_tready[1]),
    .host1_req_tdata   (req_tdata[1]),
    .host1_rsp_tvalid  (rsp_tvalid[1]),
    .host1_rsp_tready  (rsp_tready[1]),
    .host1_rsp_tdata   (rsp_tdata[1]),
    .host1_rsp_tuser   (rsp_tuser[1]),
    .host2_req_tvalid  (req_tvalid[2]),
    .host2_req_tready  (req_tready[2]),
    .host2_req_tdata   (req_tdata[2]),
    .host2_rsp_tvalid  (rsp_tvalid[2]),
    .host2_rsp_tready  (rsp_tready[2]),
    .host2_rsp_tdata   (rsp_tdata[2]),
    .host2_rsp_tuser   (rsp_tuser[2]),
    .host3_req_tvalid  (req_tvalid[3]),
    .host3_req_tready  (req_tready[3]),
    .host3_req_tdata   (req_tdata[3]),
    .host3_rsp_tvalid  (rsp_tvalid[3]),
    .host3_rsp_tready  (rsp_tready[3]),
    .host3_rsp_tdata   (rsp_tdata[3]),
    .host3_rsp_tuser   (rsp_tuser[3]),
    .host4_req_tvalid  (req_tvalid[4]),
    .host4_req_tready  (req_tready[4]),
    .host4_req_tdata   (req_tdata[4]),
    .host4_rsp_tvalid  (rsp_tvalid[4]),
    .host4_rsp_tready  (rsp_tready[4]),
    .host4_rsp_tdata   (rsp_tdata[4]),
    .host4_rsp_tuser   (rsp_tuser[4]),
    .host5_req_tvalid  (req_tvalid[5]),
    .host5_req_tready  (req_tready[5]),
    .host5_req_tdata   (req_tdata[5]),
    .host5_rsp_tvalid  (rsp_tvalid[5]),
    .host5_rsp_tready  (rsp_tready[5]),
    .host5_rsp_tdata   (rsp_tdata[5]),
    .host5_rsp_tuser   (rsp_tuser[5]),
    .host6_req_tvalid  (req_tvalid[6]),
    .host6_req_tready  (req_tready[6]),
    .host6_req_tdata   (req_tdata[6]),
    .host6_rsp_tvalid  (rsp_tvalid[6]),
    .host6_rsp_tready  (rsp_tready[6]),
    .host6_rsp_tdata   (rsp_tdata[6]),
    .host6_rsp_tuser   (rsp_tuser[6]),
    .host7_req_tvalid  (req_tvalid[7]),
    .host7_req_tready  (req_tready[7]),
    .host7_req_tdata   (req_tdata[7]),
    .host7_rsp_tvalid  (rsp_tvalid[7]),
    .host7_rsp_tready  (rsp_tready[7]),
    .host7_rsp_tdata   (rsp_tdata[7]),
    .host7_rsp_tuser   (rsp_tuser[7]),
    .eng0_req_valid    (eng_req_valid[0]),
    .eng0_req_data     (eng_req_data[0]),
    .eng0_req_credit   (eng_req_credit[0]),
    .eng0_rsp_valid    (eng_rsp_valid[0]),
    .eng0_rsp_data     (eng_rsp_data[0]),
    .eng0_rsp_credit   (eng_rsp_credit[0]),
    .eng1_req_valid    (eng_req_valid[1]),
    .eng1_req_data     (eng_req_data[1]),
    .eng1_req_credit   (eng_req_credit[1]),
    .eng1_rsp_valid    (eng_rsp_valid[1]),
    .eng1_rsp_data     (eng_rsp_data[1]),
    .eng1_rsp_credit   (eng_rsp_credit[1]),
    .eng2_req_valid    (eng_req_valid[2]),
    .eng2_req_data     (eng_req_data[2]),
    .eng2_req_credit   (eng_req_credit[2]),
    .eng2_rsp_valid    (eng_rsp_valid[2]),
    .eng2_rsp_data     (eng_rsp_data[2]),
    .eng2_rsp_credit   (eng_rsp_credit[2]),
    .eng3_req_valid    (eng_req_valid[3]),
    .eng3_req_data     (eng_req_data[3]),
    .eng3_req_credit   (eng_req_credit[3]),
    .eng3_rsp_valid    (eng_rsp_valid[3]),
    .eng3_rsp_data     (eng_rsp_data[3]),
    .eng3_rsp_credit   (eng_rsp_credit[3]),
    .eng_rst_n           (eng_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp)
  );

  htb_tb_hosts u_hosts (
    .clk        (clk),
    .req_tvalid (req_tvalid),
    .req_tready (req_tready),
    .req_tdata  (req_tdata),
    .rsp_tready (rsp_tready)
  );

  htb_tb_engines u_engines (
    .clk        (clk),
    .eng_rst_n  (eng_rst_n),
    .req_valid  (eng_req_valid),
    .req_data   (eng_req_data),
    .req_credit (eng_req_credit),
    .rsp_valid  (eng_rsp_valid),
    .rsp_data   (eng_rsp_data),
    .rsp_credit (eng_rsp_credit)
  );

  htb_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  htb_tb_scoreboard u_score (
    .clk            (clk),
    .eng_rst_n      (eng_rst_n),
    .req_tvalid     (req_tvalid),
    .req_tready     (req_tready),
    .req_tdata      (req_tdata),
    .rsp_tvalid     (rsp_tvalid),
    .rsp_tready     (rsp_tready),
    .rsp_tdata      (rsp_tdata),
    .rsp_tuser      (rsp_tuser),
    .eng_req_valid  (eng_req_valid),
    .eng_req_data   (eng_req_data),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_data   (eng_rsp_data),
    .eng_rsp_credit (eng_rsp_credit),
    .admit          (admit)
  );

  htb_tb_calendar u_calendar (
    .clk           (clk),
    .eng_rst_n     (eng_rst_n),
    .admit         (admit),
    .eng_req_valid (eng_req_valid),
    .eng_req_data  (eng_req_data)
  );

  // Loops in the tests carry unroll_disable, because Verilator otherwise unrolls them with every task
  // inlined in each copy and the generated C++ takes many minutes to compile.

  // run state
  string test = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint watchdog = 20000;
  longint first_error = -1;
  longint unsigned random_state = 64'h1234_5678_9abc_def1;
  longint release_cycle = 0;
  int worst_init = 0;
  int calendar_shadow [CALENDAR_SLOTS];
  bit ahb_stop = 0;
  bit ahb_running = 0;
  int ahb_done = 0;
  int worst_held = 0;
  int pairs_checked = 0;

  // A run can name several tests, comma separated, each from its own power-up, because the sign-off
  // takes at most twelve runs. The watchdog counts from the start of the current test.
  string tests [$];
  longint test_start = 0;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint cycle();
    return u_score.cycle;
  endfunction

  function automatic int error_total();
    return errors + u_score.errors + u_engines.errors + u_ahb.errors + u_calendar.errors;
  endfunction

  function automatic void check(bit ok, string message);
    if (!ok) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle(), message);
    end
  endfunction

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle(), message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk is near 2.5 ns with a small jitter, so its phase against clk keeps moving. The jitter has its
  // own generator because this process wakes at the hclk edges, where the tests draw their numbers too.
  longint unsigned jitter_state = 64'h0f1e_2d3c_4b5a_6978;

  function automatic int jitter_ps();
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 7;
    jitter_state ^= jitter_state << 17;
    return int'(jitter_state[47:16] % 9) - 4;
  endfunction

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.1 + 0.1 * real'(phase_seed % 23));
    forever begin
      #(hclk_period / 2.0 + 0.001 * real'(jitter_ps()));
      if (hclk_running || hclk) begin
        hclk = ~hclk;
      end
    end
  end

  // stop soon after the first error, and on the watchdog
  always @(posedge clk) begin
    if (error_total() > 0 && first_error < 0) begin
      first_error = cycle();
    end
    if (first_error >= 0 && cycle() > first_error + 40) begin
      $display("BENCH FAIL: %0d errors, the first at cycle %0d", error_total(), first_error);
      $finish;
    end
    if (cycle() - test_start > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle() - test_start));
    end
  end

  // polled on the falling edge, after the scoreboard has counted the rising one
  task automatic wait_cycle(longint target);
    while (cycle() < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_four(int limit);
    int count;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("four requests in one cycle never seen");
      end
    end while (eng_req_valid != 4'hf);
  endtask

  task automatic wait_faults(int count, int limit);
    int waited;
    waited = 0;
    while (u_score.slot_faults < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        u_score.show_ports();
        u_engines.show();
        fail("bench: the response with a wrong slot was never sent");
      end
    end
  endtask

  // The models update their state at the rising edges, so the tests resume on the falling ones.
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(negedge hclk);
  endtask

  // register access; the AHB model runs each command in its own process, which keeps every call site small
  task automatic access(int kind, bit is_write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    int ticket;
    ticket = u_ahb.submit(kind, is_write, address, data, size);
    while (u_ahb.completed < ticket) begin
      @(negedge hclk);
    end
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    access(u_ahb.WRITE, 1'b1, address, data, 3'd2);
    check(!u_ahb.failed, $sformatf("write %h = %h answered ERROR", address, data));
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    access(u_ahb.READ, 1'b0, address, 32'd0, 3'd2);
    data = u_ahb.rdata;
    check(!u_ahb.failed, $sformatf("read %h answered ERROR", address));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    access(u_ahb.READ, 1'b0, address, 32'd0, 3'd2);
    check(!u_ahb.failed && u_ahb.rdata == expected,
          $sformatf("read %h = %h%s, expected %h", address, u_ahb.rdata, u_ahb.failed ? " with ERROR" : "", expected));
  endtask

  task automatic expect_error(bit is_write, logic [15:0] address, logic [31:0] data, logic [2:0] size);
    access(is_write ? u_ahb.WRITE : u_ahb.READ, is_write, address, data, size);
    check(u_ahb.failed, $sformatf("%s %h size %0d answered OKAY, expected ERROR", is_write ? "write" : "read", address, size));
  endtask

  function automatic logic [15:0] base_of(int port);
    return port < 0 ? BROADCAST : port_base(port);
  endfunction

  // configuration with the model kept alongside; port -1 is the broadcast window
  task automatic configure_class(int port, int cls, int committed_burst, int committed_rate, int peak_burst, int peak_rate);
    write(base_of(port) + class_c(cls), rate_pair(committed_burst, committed_rate));
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port < 0 || p == port) begin
        u_score.set_class_c(p, cls, committed_burst, committed_rate);
      end
    end
    write(base_of(port) + class_p(cls), rate_pair(peak_burst, peak_rate));
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port < 0 || p == port) begin
        u_score.set_class_p(p, cls, peak_burst, peak_rate);
      end
    end
  endtask

  task automatic configure_aggregate(int port, int burst, int rate);
    write(base_of(port) + 16'hc00, rate_pair(burst, rate));
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port < 0 || p == port) begin
        u_score.set_aggregate(p, burst, rate);
      end
    end
  endtask

  // a legal pair with a random rate
  function automatic void random_pair(output int burst, output int rate, input int rate_low, input int rate_high, input int burst_high);
    longint limit;
    rate = random_range(rate_low, rate_high);
    limit = longint'(rate) * 2048;
    if (limit > burst_high) begin
      limit = burst_high;
    end
    burst = random_range(0, int'(limit));
  endfunction

  // a class access whose pipeline slot is found in a busy stream
  task automatic slotted_write(int port, int kind, int cls, int burst, int rate);
    logic [15:0] offset;
    offset = kind == SLOT_WRITE_C ? class_c(cls) : class_p(cls);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port < 0 || p == port) begin
        u_score.expect_slot(p, kind, cls, burst, rate);
      end
    end
    write(base_of(port) + offset, rate_pair(burst, rate));
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port < 0 || p == port) begin
        check(u_score.slot_cycle[p] >= 0, $sformatf("port %0d: no cycle with tready low for the class access", p));
        u_score.settle_slot(p);
      end
    end
  endtask

  task automatic slotted_counter_read(int port, int cls, bit is_green);
    logic [31:0] value;
    u_score.expect_slot(port, SLOT_READ, cls, 0, 0);
    read(port_base(port) + (is_green ? green(cls) : dropped(cls)), value);
    if (u_score.slot_cycle[port] >= 0) begin
      check(value == (is_green ? u_score.slot_green[port] : u_score.slot_dropped[port]),
            $sformatf("port %0d class %0d %s read in the stream = %0d, expected %0d", port, cls, is_green ? "GREEN" : "DROPPED",
                      value, is_green ? u_score.slot_green[port] : u_score.slot_dropped[port]));
    end else begin
      check(0, $sformatf("port %0d: no cycle with tready low for the counter read", port));
    end
    u_score.slot_kind[port] = SLOT_NONE;
  endtask

  task automatic check_counters(int port, int cls);
    expect_read(port_base(port) + green(cls), u_score.green_bytes[port][cls]);
    expect_read(port_base(port) + dropped(cls), u_score.dropped_bytes[port][cls]);
  endtask

  // raw state writes and reads
  task automatic raw_write(int port, int cls, logic [63:0] word);
    write(port_base(port) + state_lo(cls), word[31:0]);
    write(port_base(port) + state_hi(cls), word[63:32]);
  endtask

  task automatic raw_config(int port, int cls, logic [63:0] word);
    write(port_base(port) + RAW_CLASS, 32'(cls));
    write(port_base(port) + RAW_CONFIG_LO, word[31:0]);
    write(port_base(port) + RAW_CONFIG_HI, word[63:32]);
  endtask

  task automatic read_state(int port, int cls, output logic [31:0] high, output logic [31:0] low);
    read(port_base(port) + state_hi(cls), high);
    read(port_base(port) + state_lo(cls), low);
  endtask

  // the high half of a word names its own time, so its check bits can be checked from the expected tokens
  function automatic void check_state_high(logic [31:0] high, longint committed, longint peak, string what);
    logic [63:0] word;
    word = state_word(int'(committed), int'(peak), int'(high[23:8]));
    check(high == word[63:32], $sformatf("%s: STATE_HI %h, expected %h for Tc %0d Tp %0d", what, high, word[63:32], committed, peak));
  endfunction

  // hosts and engines
  task automatic hosts_random(int valid, int low, int high, int fewest, int most);
    /* verilator unroll_disable */
        for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.setup(p, 1, valid, low, high, fewest, most);
    end
  endtask

  task automatic hosts_ready(int percent, int permille, int length);
    /* verilator unroll_disable */
        for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.ready(p, percent, permille, length);
    end
  endtask

  task automatic stop_hosts();
    /* verilator unroll_disable */
        for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.enable[p] = 0;
    end
  endtask

  // the status flags are updated on the rising edge, so none is trusted before two edges have passed
  task automatic wait_scripts(int limit);
    int count;
    count = 0;
    do begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        u_score.show_ports();
        u_hosts.show();
        fail("host scripts not taken in time");
      end
    end while (count < 2 || !u_hosts.quiet_now);
  endtask

  task automatic drain(int limit);
    int count;
    stop_hosts();
    hosts_ready(100, 0, 1);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 0;
      u_engines.hold[e] = 0;
    end
    count = 0;
    do begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        u_score.show_ports();
        u_engines.show();
        fail("traffic does not drain");
      end
    end while (count < 2 || !(u_hosts.quiet_now && u_score.idle_now && u_engines.idle_now));
    clocks(4);
  endtask

  // resets
  task automatic wait_ready(longint since);
    while (!eng_rst_n) begin
      @(posedge clk);
      if (cycle() - since > 400) begin
        fail("eng_rst_n still low 400 cycles after rst_n rose");
      end
    end
    check(cycle() - since >= 128, $sformatf("eng_rst_n rose %0d cycles after rst_n, before a 128-cycle initialization pass", cycle() - since));
    if (int'(cycle() - since) > worst_init) begin
      worst_init = int'(cycle() - since);
    end
  endtask

  task automatic power_up();
    logic [31:0] value;
    u_score.begin_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clocks(10);
    #(0.37);
    hresetn = 1'b1;
    hclocks(3);
    #(0.21 + 0.01 * real'(seed % 50));
    rst_n = 1'b1;
    release_cycle = cycle();

    // the initialization pass answers ERROR to all but STATUS
    expect_error(1'b0, port_base(int'(seed % 8)) + class_c(3), 32'd0, 3'd2);
    read(STATUS, value);
    if (!eng_rst_n) begin
      check(value[1:0] == 2'b10, $sformatf("STATUS %h during the initialization pass", value));
    end
    wait_ready(release_cycle);
    /* verilator unroll_disable */
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      calendar_shadow[s] = s % NUM_PORTS;
    end
  endtask

  // rst_n moves between a falling clk edge and the next rising one, so that no process meets it on an edge
  task automatic assert_reset();
    @(negedge clk);
    #(clk_period * (0.05 + 0.0004 * real'(random32() % 1000)));
    rst_n = 1'b0;
    $display("rst_n falls at cycle %0d", cycle());
    u_score.begin_reset();
    u_hosts.abandon();
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(clk_period * (0.05 + 0.0004 * real'(random32() % 1000)));
    rst_n = 1'b1;
    release_cycle = cycle();
    $display("rst_n rises at cycle %0d", cycle());
  endtask

  task automatic report();
    $display("descriptors %0d, engine requests %0d, engine responses %0d", u_score.total_taken, u_score.total_requests, u_score.total_responses);
    $display("outcomes: green %0d, yellow %0d, dropped %0d", u_score.outcome_count[0], u_score.outcome_count[1], u_score.outcome_count[2]);
    $display("latency bound checked on %0d in-order responses (worst %0d cycles) and %0d drop notices (worst %0d cycles)",
             u_score.checked_in_order, u_score.worst_in_order, u_score.checked_drops, u_score.worst_drop);
    $display("same-class distances 1..7: %0d %0d %0d %0d %0d %0d %0d", u_score.distance_seen[1], u_score.distance_seen[2],
             u_score.distance_seen[3], u_score.distance_seen[4], u_score.distance_seen[5], u_score.distance_seen[6], u_score.distance_seen[7]);
    $display("AHB accesses %0d, longest initialization %0d cycles, reset at the pins after %0d cycles", u_ahb.accesses, worst_init,
             u_score.worst_reset_lag);
    $display("oldest awaited responses %0d, worst %0d cycles after the east pins", u_score.checked_head, u_score.worst_head);
    $display("FIGURE cycles %0d", cycle());
  endtask

  task automatic pass();
    u_score.final_check();
    report();
    if (error_total() == 0 && tests.size() > 0) begin
      $display("test %s passed", test);
      return;
    end
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_total());
    end
    $finish;
  endtask

  // sustained workload: every port offers one descriptor a cycle and about half pass the aggregate bucket
  task automatic test_workload();
    longint start;
    longint taken;
    longint requests;
    longint responses;
    int window;
    window = 3000;
    watchdog = 12000;
    power_up();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + 4 * e, e % 2, 100);
    end
    /* verilator unroll_disable */
    for (int c = 0; c < 16; c++) begin
      if (c < 8) begin
        configure_class(-1, c, 4096, 48, 8192, 160);
      end else if (c < 14) begin
        configure_class(-1, c, 1024, 20, 8192, 160);
      end else begin
        configure_class(-1, c, 256, 8, 512, 24);
      end
    end
    configure_aggregate(-1, 192, 430);
    hosts_ready(100, 0, 1);
    hosts_random(100, 0, 15, 32, 96);
    clocks(500);

    start = cycle();
    taken = u_score.total_taken;
    requests = u_score.total_requests;
    responses = u_score.total_responses;
    clocks(window);
    $display("FIGURE policed_per_cycle %0.3f", real'(u_score.total_taken - taken) / real'(cycle() - start));
    $display("FIGURE dispatched_per_cycle %0.3f", real'(u_score.total_requests - requests) / real'(cycle() - start));
    $display("FIGURE responses_per_cycle %0.3f", real'(u_score.total_responses - responses) / real'(cycle() - start));
    drain(3000);
    pass();
  endtask

  // random traffic with backpressure on both sides and register traffic in between
  task automatic test_random(int variant);
    int burst;
    int rate;
    int peak_burst;
    int peak_rate;
    int classes;
    watchdog = 40000;
    power_up();
    classes = 12;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(1, 24), random_range(0, 8), random_range(40, 100));
    end
    /* verilator unroll_disable */
    for (int c = 0; c < classes; c++) begin
      random_pair(burst, rate, 0, 600, 8000);
      random_pair(peak_burst, peak_rate, rate, 1200, 16000);
      configure_class(-1, c, burst, rate, peak_burst, peak_rate);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      random_pair(burst, rate, 200, 3000, 6000);
      configure_aggregate(p, burst, rate);
    end
    if (variant == 1) begin
      hosts_ready(85, 4, 40);
      /* verilator unroll_disable */
      for (int p = 0; p < NUM_PORTS; p++) begin
        u_hosts.setup(p, 1, random_range(30, 100), 0, classes - 1, 1, 300);
      end
    end else begin
      hosts_ready(60, 10, 80);
      /* verilator unroll_disable */
      for (int p = 0; p < NUM_PORTS; p++) begin
        u_hosts.setup(p, 1, random_range(60, 100), 0, classes - 1, 0, 2000);
      end
    end
    fork
      register_traffic(classes, variant == 1 ? 0 : 8);
    join_none
    clocks(variant == 1 ? 6000 : 4000);
    ahb_stop = 1;
    while (ahb_running) begin
      @(posedge hclk);
    end
    drain(8000);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      check_counters(i, random_range(0, classes - 1));
    end
    pass();
  endtask

  // register accesses while traffic runs
  task automatic register_traffic(int classes, int gap);
    logic [31:0] value;
    logic [31:0] previous;
    int kind;
    int p;
    int c;
    int s;
    int burst;
    int rate;
    bit is_green;
    ahb_running = 1;
    while (!ahb_stop) begin
      kind = random_range(0, 99);
      p = random_range(0, NUM_PORTS - 1);
      c = random_range(0, classes - 1);
      if (kind < 30) begin
        is_green = random32() % 2 == 1;
        previous = is_green ? u_score.green_bytes[p][c] : u_score.dropped_bytes[p][c];
        u_score.watch(p, c);
        read(port_base(p) + (is_green ? green(c) : dropped(c)), value);
        check(u_score.watched(p, is_green, value, previous),
              $sformatf("port %0d class %0d %s = %0d, a value the counter never had during the read", p, c, is_green ? "GREEN" : "DROPPED", value));
      end else if (kind < 40) begin
        if (random32() % 2 == 1) begin
          expect_read(port_base(p) + class_c(c), rate_pair(u_score.cbs[p][c], u_score.cir[p][c]));
        end else begin
          expect_read(port_base(p) + class_p(c), rate_pair(u_score.pbs[p][c], u_score.pir[p][c]));
        end
      end else if (kind < 52) begin
        c = random_range(100, 127);
        random_pair(burst, rate, 0, 4095, 65535);
        if (random32() % 3 == 0) begin
          write(BROADCAST + class_c(c), rate_pair(burst, rate));
          expect_read(port_base(p) + class_c(c), rate_pair(burst, rate));
        end else begin
          write(port_base(p) + class_p(c), rate_pair(burst, rate));
          expect_read(port_base(p) + class_p(c), rate_pair(burst, rate));
        end
      end else if (kind < 60) begin
        s = random_range(0, CALENDAR_SLOTS - 1);
        calendar_shadow[s] = random_range(0, NUM_PORTS - 1);
        write(CAL_BASE + 16'(4 * s), 32'(calendar_shadow[s]) | (random32() & 32'hffff_fff8));
        expect_read(CAL_BASE + 16'(4 * s), 32'(calendar_shadow[s]));
      end else if (kind < 72) begin
        case (random_range(0, 7))
          0: expect_read(port_base(p) + 16'hc00, rate_pair(u_score.ab[p], u_score.ar[p]));
          1: expect_read(port_base(p) + 16'hc04, 32'(p) | 32'h8);
          2: expect_read(port_base(p) + 16'hc08, 32'd0);
          3: expect_read(port_base(p) + 16'hc0c, 32'd0);
          4: expect_read(port_base(p) + 16'hc10, 32'd0);
          5: expect_read(ID, ID_VALUE);
          6: begin
            read(STATUS, value);
            check(value[0] == 1'b1, $sformatf("STATUS %h while running", value));
          end
          default: begin
            s = random_range(0, CALENDAR_SLOTS - 1);
            expect_read(CAL_BASE + 16'(4 * s), 32'(calendar_shadow[s]));
          end
        endcase
      end else if (kind < 80) begin
        read(port_base(p) + (random32() % 2 == 1 ? state_lo(c) : state_hi(c)), value);
      end else if (kind < 88) begin
        access(random32() % 2 == 1 ? u_ahb.BUSY_TRANSFER : u_ahb.IDLE_TRANSFER, 1'b1, port_base(p) + class_c(c), 32'd0, 3'd2);
      end else if (kind < 94) begin
        case (random_range(0, 3))
          0: expect_error(1'b0, port_base(p) + 16'hc20 + 16'(4 * random_range(0, 200)), 32'd0, 3'd2);
          1: expect_error(1'b1, port_base(p) + green(c), 32'd1, 3'd2);
          2: expect_error(1'b0, port_base(p) + class_c(c), 32'd0, 3'(random_range(0, 1)));
          default: expect_error(1'b0, BROADCAST + class_c(c), 32'd0, 3'd2);
        endcase
      end else begin
        hclocks(random_range(0, 20));
      end
      ahb_done++;
      hclocks(gap);
    end
    ahb_running = 0;
  endtask

  // same-class descriptors at every distance inside the pipeline, counters and class writes in the stream
  task automatic test_hazard();
    int cls;
    watchdog = 30000;
    power_up();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 1 + 2 * e, 1, 100);
    end
    configure_class(-1, 0, 64, 20, 128, 40);
    configure_class(-1, 1, 40, 8, 100, 30);
    configure_class(-1, 2, 200, 60, 200, 60);
    configure_class(-1, 3, 0, 0, 150, 25);
    configure_aggregate(-1, 160, 90);
    hosts_ready(100, 0, 1);

    // distances 1 to 7 between descriptors of one class
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 500; i++) begin
        cls = random_range(0, 99) < 40 + 5 * p ? 0 : random_range(1, 3);
        u_hosts.push(p, cls, random_range(1, 64));
        if (random_range(0, 99) < 25) begin
          u_hosts.push_idle(p, random_range(1, 3));
        end
      end
      u_hosts.scripted(p);
    end
    wait_scripts(3000);
    drain(2000);
    /* verilator unroll_disable */
    for (int d = 1; d <= 7; d++) begin
      check(u_score.distance_seen[d] >= 40, $sformatf("only %0d same-class pairs at distance %0d", u_score.distance_seen[d], d));
    end

    // isolated descriptors, so that every drop notice and every response is bound by the latency limit
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 50; i++) begin
        u_hosts.push(p, random_range(0, 3), random_range(1, 150));
        u_hosts.push_idle(p, random_range(24, 40));
      end
      u_hosts.scripted(p);
    end
    wait_scripts(3000);
    drain(2000);
    check(u_score.checked_drops >= 50, $sformatf("only %0d drop notices checked against the bound", u_score.checked_drops));

    // one class every cycle, with counter reads placed in the stream
    configure_class(-1, 9, 300, 40, 600, 80);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 300; i++) begin
        u_hosts.push(p, 9, random_range(1, 80));
      end
      u_hosts.scripted(p);
    end
    clocks(20);
    slotted_counter_read(1, 9, 1'b1);
    slotted_counter_read(6, 9, 1'b0);
    slotted_counter_read(3, 9, 1'b1);
    wait_scripts(3000);
    drain(2000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_counters(p, 9);
    end

    // class writes in a stream take effect exactly between two descriptors
    configure_class(-1, 4, 100, 30, 300, 60);
    configure_class(-1, 5, 100, 30, 200, 50);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 400; i++) begin
        u_hosts.push(p, random_range(0, 99) < 70 ? 5 : 4, random_range(1, 40));
      end
      u_hosts.scripted(p);
    end
    clocks(10);
    slotted_write(-1, SLOT_WRITE_C, 5, 50, 10);
    slotted_write(-1, SLOT_WRITE_P, 5, 120, 70);
    slotted_write(3, SLOT_WRITE_C, 5, 400, 100);
    slotted_write(5, SLOT_WRITE_P, 4, 1000, 300);
    wait_scripts(3000);
    drain(2000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p += 7) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 4; c++) begin
        check_counters(p, c);
      end
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_counters(p, 5);
    end

    write_distances();
    pass();
  endtask

  // Class 12 comes every sixth descriptor, at a different phase in each port, so one broadcast write
  // falls 1 to 6 cycles behind a descriptor of the class and 6 to 1 cycles ahead of the next.
  // The peak setting flips between one that drops every such descriptor and one that passes it.
  task automatic write_distances();
    bit ahead [6];
    bit behind [6];
    int covered;
    int writes;
    int seq;
    longint slot;
    longint take;
    longint newer;
    longint older;
    configure_class(-1, 12, 4000, 4095, 4000, 4095);
    /* verilator unroll_disable */
    for (int d = 0; d < 6; d++) begin
      ahead[d] = 0;
      behind[d] = 0;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 480; i++) begin
        u_hosts.push(p, (i + p) % 6 == 0 ? 12 : 14, 20);
      end
      u_hosts.scripted(p);
    end
    clocks(20);
    covered = 0;
    writes = 0;
    /* verilator unroll_disable */
    while (writes < 4 || (covered < 10 && writes < 8)) begin
      case (writes % 4)
        0: slotted_write(-1, SLOT_WRITE_P, 12, 10, 1);
        1: slotted_write(-1, SLOT_WRITE_P, 12, 4000, 4095);
        2: slotted_write(-1, SLOT_WRITE_C, 12, 10, 1);
        default: slotted_write(-1, SLOT_WRITE_C, 12, 4000, 4095);
      endcase
      writes++;
      clocks(8);

      // distances to the nearest descriptors of the class on either side of each port's slot
      /* verilator unroll_disable */
      for (int p = 0; p < NUM_PORTS; p++) begin
        slot = u_score.slot_cycle[p];
        newer = -1;
        older = -1;
        /* verilator unroll_disable */
        for (int back = 1; back <= 64 && older < 0; back++) begin
          seq = u_score.taken[p] - back;
          take = u_score.take_of(p, seq);
          if (u_score.expect_descriptor[p][seq % u_score.RING][6:0] == 7'd12) begin
            if (take > slot) begin
              newer = take;
            end else begin
              older = take;
            end
          end
        end
        if (newer > slot && newer - slot <= 5) begin
          ahead[newer - slot] = 1;
        end
        if (older >= 0 && slot - older <= 5) begin
          behind[slot - older] = 1;
        end
      end
      covered = 0;
      /* verilator unroll_disable */
      for (int d = 1; d <= 5; d++) begin
        covered += ahead[d] + behind[d];
      end
      hclocks(random_range(0, 5));
    end
    $display("class writes at distances 1 to 5 behind a descriptor %0d%0d%0d%0d%0d, ahead of one %0d%0d%0d%0d%0d, in %0d writes",
             behind[1], behind[2], behind[3], behind[4], behind[5], ahead[1], ahead[2], ahead[3], ahead[4], ahead[5], writes);
    check(covered == 10, "class writes did not reach every distance from 1 to 5 on both sides of a descriptor");
    wait_scripts(4000);
    drain(2000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_counters(p, 12);
    end
  endtask

  // policer limits: empty and full buckets, rate and size extremes, and idle times past the time counter wrap
  task automatic test_limits();
    int first;
    longint emptied [5];
    longint boundary;
    longint wrapped;
    logic [63:0] word;
    logic [31:0] high;
    logic [31:0] low;
    longint full;
    watchdog = 100000;
    full = 65535 * 16;
    power_up();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + e, 0, 100);
    end
    hosts_ready(100, 0, 1);

    // nothing configured: every descriptor is red
    u_hosts.push(0, 1, 1);
    u_hosts.push(0, 1, 100);
    u_hosts.push(0, 1, 4095);
    u_hosts.push(0, 1, 50);
    u_hosts.push(0, 1, 50);
    u_hosts.scripted(0);
    wait_scripts(200);
    drain(200);
    check_counters(0, 1);

    // the class passes and the aggregate bucket is empty
    configure_class(0, 2, 65535, 4095, 65535, 4095);
    u_hosts.push(0, 2, 1);
    u_hosts.push(0, 2, 0);
    u_hosts.push(0, 2, 10);
    u_hosts.push(0, 2, 0);
    u_hosts.scripted(0);
    wait_scripts(200);
    drain(200);

    // rate and size extremes against a full aggregate bucket
    configure_aggregate(0, 65535, 4095);
    configure_class(0, 3, 65535, 32, 65535, 32);
    configure_class(0, 4, 2048, 1, 4096, 2);
    configure_class(0, 6, 0, 0, 65535, 4095);
    configure_class(0, 7, 0, 4095, 65535, 4095);
    configure_class(0, 8, 100, 1, 100, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      u_hosts.push(0, 2, 4095);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      u_hosts.push(0, 3, 4095);
    end
    u_hosts.push_idle(0, 300);
    /* verilator unroll_disable */
    for (int i = 0; i < 30; i++) begin
      u_hosts.push(0, 4, random_range(1, 2048));
      u_hosts.push_idle(0, random_range(0, 40));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      u_hosts.push(0, 6, i == 3 ? 0 : random_range(1, 4095));
      u_hosts.push(0, 7, i == 2 ? 0 : random_range(1, 4095));
    end
    u_hosts.push(0, 8, 100);
    u_hosts.push(0, 8, 1);
    u_hosts.push_idle(0, 15);
    u_hosts.push(0, 8, 1);
    u_hosts.push(0, 8, 1);
    u_hosts.push_idle(0, 300);
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      u_hosts.push(0, 2, 4095);
    end
    u_hosts.scripted(0);
    wait_scripts(2000);
    drain(500);
    /* verilator unroll_disable */
    for (int c = 2; c <= 8; c++) begin
      check_counters(0, c);
    end

    // aggregate extremes
    configure_class(1, 2, 65535, 4095, 65535, 4095);
    configure_aggregate(1, 2048, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 30; i++) begin
      u_hosts.push(1, 2, 100);
    end
    u_hosts.push_idle(1, 200);
    u_hosts.push(1, 2, 10);
    u_hosts.push(1, 2, 100);
    u_hosts.scripted(1);
    wait_scripts(500);
    drain(500);
    configure_aggregate(1, 0, 4095);
    u_hosts.push(1, 2, 1);
    u_hosts.push(1, 2, 0);
    u_hosts.push(1, 2, 4095);
    u_hosts.scripted(1);
    wait_scripts(200);
    drain(200);
    check_counters(1, 2);

    // pairs at the edge of the rule
    expect_error(1'b1, port_base(5) + class_c(10), rate_pair(65535, 31), 3'd2);
    write(port_base(5) + class_c(10), rate_pair(65535, 32));
    expect_error(1'b1, port_base(5) + class_p(10), rate_pair(2049, 1), 3'd2);
    write(port_base(5) + class_p(10), rate_pair(2048, 1));
    expect_error(1'b1, port_base(5) + 16'hc00, rate_pair(1, 0), 3'd2);
    expect_read(port_base(5) + class_c(10), rate_pair(65535, 32));
    expect_read(port_base(5) + class_p(10), rate_pair(2048, 1));
    expect_read(port_base(5) + 16'hc00, 32'd0);

    burst_below_size();
    exact_tokens();

    // Classes 40 and 41 of the other ports are emptied here and tested about 6,500 cycles later, so that
    // the refill of an empty bucket at 32 tokens a cycle lies between 2^17 and 2^18 tokens.
    configure_aggregate(-1, 65535, 4095);
    configure_class(-1, 40, 65535, 32, 65535, 4095);
    configure_class(-1, 41, 0, 0, 65535, 32);

    // idle past the wrap of the 16-bit time counter; class 24 idles exactly 65,536 cycles
    configure_aggregate(2, 65535, 4095);
    /* verilator unroll_disable */
    for (int c = 20; c <= 25; c++) begin
      configure_class(2, c, 65535, 32, 65535, 32);
    end

    // port 3: idle of 32,767 and 32,768 cycles at the slowest rate for the burst, one wrap plus 100,
    // and words with double errors that are aged by the time they are read
    configure_aggregate(3, 65535, 4095);
    configure_class(3, 30, 65535, 32, 65535, 32);
    configure_class(3, 31, 2048, 1, 2048, 1);
    configure_class(3, 32, 2048, 1, 2048, 1);
    configure_class(3, 33, 65535, 32, 65535, 32);
    configure_class(3, 34, 65535, 32, 65535, 32);
    word = state_word(int'(full), int'(full), 4321);
    word[3] = ~word[3];
    word[25] = ~word[25];
    raw_write(3, 33, word);
    u_score.set_zero_next(3, 33);
    word = config_word(65535, 32, 65535, 32);
    word[9] = ~word[9];
    word[50] = ~word[50];
    raw_config(3, 34, word);
    u_score.set_class_c(3, 34, 0, 0);
    u_score.set_class_p(3, 34, 0, 0);

    empty_class(2, 20);
    emptied[0] = u_score.last_class_take[2][20];
    empty_class(2, 25);
    wait_cycle(emptied[0] + 100);
    empty_class(2, 24);
    emptied[4] = u_score.last_class_take[2][24];
    hclk_running = 0;
    wait_cycle(emptied[0] + 1000);
    u_hosts.push(3, 31, 2048);
    u_hosts.push(3, 32, 2048);
    u_hosts.scripted(3);
    wait_scripts(100);
    boundary = u_score.last_class_take[3][31];
    wait_cycle(emptied[0] + 1500);
    refill_classes(17);
    empty_class(3, 30);
    wrapped = u_score.last_class_take[3][30];
    wait_cycle(emptied[0] + 8000);
    refill_classes(3);
    empty_class(2, 21);
    wait_cycle(emptied[0] + 25000);
    empty_class(2, 22);
    wait_cycle(emptied[0] + 33000);
    empty_class(2, 23);

    // a bucket of 2,048 bytes at one token a cycle is full again exactly 32,768 cycles after it was emptied
    wait_cycle(boundary + 32767 - 2);
    u_hosts.push(3, 31, 2048);
    u_hosts.push_idle(3, 1);
    u_hosts.push(3, 32, 2048);
    u_hosts.scripted(3);
    wait_scripts(100);
    check(u_score.last_class_take[3][31] == boundary + 32767 && u_score.last_class_take[3][32] == boundary + 1 + 32768,
          $sformatf("classes 31 and 32 idled %0d and %0d cycles, not 32,767 and 32,768", u_score.last_class_take[3][31] - boundary,
                    u_score.last_class_take[3][32] - boundary - 1));
    check(u_score.status_of(3, u_score.taken[3] - 2) == RSP_DROP_CLASS && u_score.status_of(3, u_score.taken[3] - 1) == RSP_RESULT,
          "bench: after 32,767 idle cycles the bucket is expected one token short, after 32,768 full");

    wait_cycle(emptied[4] + 65536 - 2);
    u_hosts.push(2, 24, 4095);
    u_hosts.push(2, 20, 4095);
    u_hosts.push(2, 21, 4095);
    u_hosts.push(2, 22, 4095);
    u_hosts.push(2, 23, 4095);
    u_hosts.scripted(2);
    hclk_running = 1;
    wait_scripts(100);
    check(u_score.last_class_take[2][24] == emptied[4] + 65536,
          $sformatf("class 24 idled %0d cycles, not 65,536", u_score.last_class_take[2][24] - emptied[4]));
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      check(u_score.status_of(2, u_score.taken[2] - 5 + i) == RSP_RESULT,
            $sformatf("bench: descriptor %0d after the idle time is not expected to pass", i));
    end
    read_state(2, 25, high, low);
    check_state_high(high, full, full, "class 25 after 65,500 idle cycles");
    check(low == {12'hff0, 20'hffff0}, $sformatf("class 25 after 65,500 idle cycles: STATE_LO %h, expected full buckets", low));

    // one wrap plus 100 cycles, then the aged words with double errors
    hclk_running = 0;
    wait_cycle(wrapped + 65636 - 2);
    u_hosts.push(3, 30, 4095);
    u_hosts.push(3, 33, 4095);
    u_hosts.push_idle(3, 40);
    u_hosts.push(3, 33, 2);
    u_hosts.push(3, 34, 100);
    u_hosts.scripted(3);
    hclk_running = 1;
    wait_scripts(100);
    check(u_score.last_class_take[3][30] == wrapped + 65636,
          $sformatf("class 30 idled %0d cycles, not 65,636", u_score.last_class_take[3][30] - wrapped));
    check(u_score.status_of(3, u_score.taken[3] - 4) == RSP_RESULT && u_score.status_of(3, u_score.taken[3] - 3) == RSP_DROP_CLASS
          && u_score.status_of(3, u_score.taken[3] - 2) == RSP_RESULT && u_score.status_of(3, u_score.taken[3] - 1) == RSP_DROP_CLASS,
          "bench: class 30 is expected full, class 33 empty and then refilled, class 34 without configuration");
    drain(200);
    expect_read(port_base(3) + 16'hc0c, 32'd2);
    expect_read(port_base(3) + 16'hc08, 32'd0);
    expect_read(port_base(3) + class_c(34), 32'd0);
    /* verilator unroll_disable */
    for (int c = 30; c <= 34; c++) begin
      check_counters(3, c);
    end
    /* verilator unroll_disable */
    for (int c = 20; c <= 24; c++) begin
      u_hosts.push_idle(2, 300);
      /* verilator unroll_disable */
      for (int i = 0; i < 17; i++) begin
        u_hosts.push(2, c, 4095);
      end
    end
    u_hosts.scripted(2);
    wait_scripts(3000);
    drain(500);
    /* verilator unroll_disable */
    for (int c = 20; c <= 24; c++) begin
      check_counters(2, c);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 2 && p != 3) begin
        check_counters(p, 40);
        check_counters(p, 41);
      end
    end
    age_every_class();
    pass();
  endtask

  // descriptors of 4,095 bytes in classes 40 and 41 of every port but 2 and 3
  task automatic refill_classes(int count);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p != 2 && p != 3) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 2 * count; i++) begin
          u_hosts.push(p, i < count ? 40 : 41, 4095);
        end
        u_hosts.scripted(p);
      end
    end
  endtask

  // Token counts that only an exact refill reaches, in every port.
  // Classes 42 to 44: a full committed bucket of 1,000 bytes at one token a cycle, read again 3, 4 and
  // 5 cycles later by descriptors of no bytes, must still be full 20 cycles later for 1,000 bytes.
  // Class 45: a red descriptor right behind the one that emptied the peak bucket keeps the 5 tokens
  // that one cycle of rate gave, so 5 bytes pass exactly 15 cycles later.
  task automatic exact_tokens();
    configure_aggregate(-1, 65535, 4095);
    /* verilator unroll_disable */
    for (int c = 42; c <= 44; c++) begin
      configure_class(-1, c, 1000, 1, 65535, 4095);
    end
    configure_class(-1, 45, 0, 0, 100, 5);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int c = 42; c <= 44; c++) begin
        u_hosts.push(p, c, 0);
        u_hosts.push_idle(p, c - 40);
        u_hosts.push(p, c, 0);
        u_hosts.push_idle(p, 20);
        u_hosts.push(p, c, 1000);
      end
      u_hosts.push(p, 45, 100);
      u_hosts.push(p, 45, 1);
      u_hosts.push_idle(p, 14);
      u_hosts.push(p, 45, 5);
      u_hosts.scripted(p);
    end
    wait_scripts(500);
    drain(300);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(u_score.status_of(p, u_score.taken[p] - 2) == RSP_DROP_CLASS && u_score.status_of(p, u_score.taken[p] - 1) == RSP_RESULT,
            $sformatf("bench: port %0d class 45 is expected red and then exactly full enough", p));
      /* verilator unroll_disable */
      for (int c = 42; c <= 44; c++) begin
        check(u_score.green_bytes[p][c] == 1000, $sformatf("bench: port %0d class %0d is expected green for 1,000 bytes", p, c));
        check_counters(p, c);
      end
    end
  endtask

  // Every class of every port is emptied and then read from memory four more times, 128 cycles apart, and
  // each time must be refilled for those cycles only.
  task automatic age_every_class();
    logic [31:0] green_before [NUM_PORTS];
    logic [31:0] dropped_before [NUM_PORTS];
    /* verilator unroll_disable */
    for (int c = 0; c < NUM_CLASSES; c++) begin
      configure_class(-1, c, 100, 1, 100, 1);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      green_before[p] = u_score.green_bytes[p][p * 9];
      dropped_before[p] = u_score.dropped_bytes[p][p * 9];
      /* verilator unroll_disable */
      for (int pass = 0; pass < 5; pass++) begin
        /* verilator unroll_disable */
        for (int c = 0; c < NUM_CLASSES; c++) begin
          u_hosts.push(p, c, 100);
        end
      end
      u_hosts.scripted(p);
    end
    wait_scripts(2000);
    drain(500);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(u_score.green_bytes[p][p * 9] - green_before[p] == 100 && u_score.dropped_bytes[p][p * 9] - dropped_before[p] == 400,
            $sformatf("bench: port %0d class %0d is expected green once and then red", p, p * 9));
      check_counters(p, p * 9);
    end
  endtask

  // Bursts of 10 bytes at 16 tokens a cycle against descriptors of 11 bytes. A full bucket plus one
  // cycle of rate reaches the size, so a test that does not also compare the burst with the size
  // would pass them, most easily right behind a descriptor of the same class.
  task automatic burst_below_size();
    int committed;
    int peak;
    int count;
    int run;
    int cls;
    int seq;
    int yellow;
    int red;
    int aggregate_drops;
    logic [1:0] status;
    configure_aggregate(4, 65535, 4095);
    configure_class(4, 50, 10, 16, 4000, 4095);
    configure_class(4, 51, 10, 16, 10, 16);
    configure_class(4, 53, 10, 16, 40, 4);
    configure_aggregate(6, 10, 16);
    configure_class(6, 52, 65535, 4095, 65535, 4095);
    committed = u_score.taken[4];
    peak = u_score.taken[6];

    // runs of one class back to back, then an idle time that refills the committed bucket or not
    count = 0;
    /* verilator unroll_disable */
    while (count < 360) begin
      cls = random_range(0, 3) == 0 ? 51 : random_range(0, 1) == 0 ? 50 : 53;
      run = random_range(1, 4);
      /* verilator unroll_disable */
      for (int i = 0; i < run; i++) begin
        u_hosts.push(4, cls, random_range(0, 4) == 0 ? 10 : 11);
        u_hosts.push(6, 52, random_range(0, 4) == 0 ? 10 : 11);
      end
      count += run;
      u_hosts.push_idle(4, random_range(0, 24));
      u_hosts.push_idle(6, random_range(0, 24));
    end
    u_hosts.scripted(4);
    u_hosts.scripted(6);
    wait_scripts(8000);
    drain(500);

    // what the model expects of the eleven-byte descriptors; the scoreboard holds the design to it
    yellow = 0;
    red = 0;
    aggregate_drops = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      seq = committed + i;
      cls = int'(u_score.expect_descriptor[4][seq % u_score.RING][6:0]);
      status = u_score.status_of(4, seq);
      if (u_score.expect_descriptor[4][seq % u_score.RING][19:8] == 12'd11) begin
        check(cls == 51 ? status == RSP_DROP_CLASS : cls == 50 ? status == RSP_RESULT : status != RSP_DROP_AGGREGATE,
              $sformatf("bench: class %0d descriptor of 11 bytes expected %s", cls, cls == 51 ? "red" : cls == 50 ? "yellow" : "yellow or red"));
        yellow += status == RSP_RESULT;
        red += status == RSP_DROP_CLASS;
      end
      seq = peak + i;
      if (u_score.expect_descriptor[6][seq % u_score.RING][19:8] == 12'd11) begin
        check(u_score.status_of(6, seq) == RSP_DROP_AGGREGATE, "bench: descriptor of 11 bytes expected dropped by the aggregate bucket");
        aggregate_drops++;
      end
    end
    $display("burst below size: %0d yellow and %0d red, %0d dropped by the aggregate, %0d and %0d green bytes in classes 50 and 53",
             yellow, red, aggregate_drops, u_score.green_bytes[4][50], u_score.green_bytes[4][53]);
    check(yellow > 0 && red > 0 && u_score.green_bytes[4][50] > 0, "bench: the classes were not seen green, yellow and red");
    check_counters(4, 50);
    check_counters(4, 51);
    check_counters(4, 53);
    check_counters(6, 52);
  endtask

  // seventeen descriptors of 4,095 bytes take both buckets of a 65,535-byte class to about zero
  task automatic empty_class(int port, int cls);
    /* verilator unroll_disable */
        for (int i = 0; i < 17; i++) begin
      u_hosts.push(port, cls, 4095);
    end
    u_hosts.scripted(port);
    wait_scripts(200);
  endtask

  // single and double errors by raw state writes, found by reads and by descriptors
  task automatic test_ecc();
    longint full;
    logic [63:0] word;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] value;
    int singles;
    int doubles;
    int flips [$];
    int pairs [$];
    int delta;
    int lead;
    int measured;
    int target;
    int hits;
    int first;
    int distance;
    int burst;
    int rate;
    longint start;
    watchdog = 40000;
    full = 65535 * 16;
    power_up();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + e, 0, 100);
    end
    hosts_ready(100, 0, 1);
    configure_aggregate(3, 65535, 4095);
    configure_class(3, 10, 65535, 32, 65535, 64);
    configure_class(3, 11, 65535, 4095, 65535, 4095);
    singles = 0;
    doubles = 0;

    // a clean raw word reads back as written, refilled and encoded again
    raw_write(3, 10, state_word(int'(full), int'(full), 1234));
    read_state(3, 10, high, low);
    check_state_high(high, full, full, "clean raw word");
    check(low == {12'hff0, 20'hffff0}, $sformatf("clean raw word: STATE_LO %h", low));

    // single errors in every field, the check bits, bit 62 and bit 63
    flips = '{0, 4, 19, 20, 31, 39, 40, 47, 55, 56, 57, 59, 61, 62, 63};
    foreach (flips[i]) begin
      word = state_word(int'(full), int'(full), random_range(0, 65535));
      word[flips[i]] = ~word[flips[i]];
      raw_write(3, 10, word);
      read_state(3, 10, high, low);
      singles++;
      check_state_high(high, full, full, $sformatf("single error at bit %0d", flips[i]));
      check(low == {12'hff0, 20'hffff0}, $sformatf("single error at bit %0d: STATE_LO %h, expected the corrected full buckets", flips[i], low));
      expect_read(port_base(3) + 16'hc08, 32'(singles));
    end
    read_state(3, 10, high, low);
    expect_read(port_base(3) + 16'hc08, 32'(singles));
    expect_read(port_base(3) + 16'hc0c, 32'd0);

    // double errors empty both buckets at the time of the access that finds them
    pairs = '{1, 2, 19, 40, 56, 57, 62, 0, 63, 5, 30, 61};
    /* verilator unroll_disable */
    for (int i = 0; i < pairs.size(); i += 2) begin
      word = state_word(int'(full), int'(full), random_range(0, 65535));
      word[pairs[i]] = ~word[pairs[i]];
      word[pairs[i + 1]] = ~word[pairs[i + 1]];
      raw_write(3, 11, word);
      read_state(3, 11, high, low);
      doubles++;
      check_state_high(high, 0, 0, $sformatf("double error at bits %0d and %0d", pairs[i], pairs[i + 1]));
      delta = int'(low[19:0]) / 4095;
      check(low[19:0] % 4095 == 0 && delta >= 1 && delta < 256 && low[31:20] == low[11:0],
            $sformatf("double error at bits %0d and %0d: STATE_LO %h is not an empty bucket refilled since the access before", pairs[i], pairs[i + 1], low));
      expect_read(port_base(3) + 16'hc0c, 32'(doubles));
    end
    expect_read(port_base(3) + 16'hc08, 32'(singles));

    // configuration words: a single error is corrected, a double error leaves zero rates and bursts
    configure_class(3, 18, 3000, 100, 6000, 200);
    configure_class(3, 19, 3000, 100, 6000, 200);
    flips = '{0, 15, 16, 27, 28, 43, 44, 55, 56, 60, 62, 63};
    foreach (flips[i]) begin
      word = config_word(3000, 100, 6000, 200);
      word[flips[i]] = ~word[flips[i]];
      raw_config(3, 18, word);
      singles++;
      expect_read(port_base(3) + class_c(18), rate_pair(3000, 100));
      expect_read(port_base(3) + class_p(18), rate_pair(6000, 200));
      expect_read(port_base(3) + 16'hc08, 32'(singles));
    end
    word = config_word(3000, 100, 6000, 200);
    word[9] = ~word[9];
    word[50] = ~word[50];
    raw_config(3, 19, word);
    doubles++;
    expect_read(port_base(3) + class_p(19), 32'd0);
    expect_read(port_base(3) + class_c(19), 32'd0);
    expect_read(port_base(3) + 16'hc0c, 32'(doubles));
    expect_read(port_base(3) + 16'hc08, 32'(singles));
    u_score.set_class_c(3, 19, 0, 0);
    u_score.set_class_p(3, 19, 0, 0);

    // errors found by descriptors, and no count for the descriptors that bypass the word
    configure_class(3, 12, 65535, 32, 65535, 32);
    configure_class(3, 13, 65535, 32, 65535, 32);
    configure_class(3, 14, 65535, 32, 65535, 32);
    word = state_word(int'(full), int'(full), 77);
    word[39] = ~word[39];
    raw_write(3, 12, word);
    u_score.set_state(3, 12, full, full);
    word = state_word(int'(full), int'(full), 78);
    word[19] = ~word[19];
    raw_write(3, 13, word);
    u_score.set_state(3, 13, full, full);
    word = state_word(int'(full), int'(full), 79);
    word[5] = ~word[5];
    word[33] = ~word[33];
    raw_write(3, 14, word);
    u_score.set_zero_next(3, 14);
    configure_class(3, 21, 65535, 32, 65535, 32);
    word = config_word(65535, 32, 65535, 32);
    word[43] = ~word[43];
    raw_config(3, 21, word);
    word = config_word(3000, 100, 6000, 200);
    word[3] = ~word[3];
    word[4] = ~word[4];
    raw_config(3, 19, word);
    u_score.set_class_c(3, 19, 0, 0);
    u_score.set_class_p(3, 19, 0, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      u_hosts.push(3, 21, 4095);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      u_hosts.push(3, 19, 10);
      u_hosts.push_idle(3, i);
    end
    u_hosts.push_idle(3, 300);
    /* verilator unroll_disable */
    for (int c = 12; c <= 14; c++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 20; i++) begin
        u_hosts.push(3, c, c == 14 ? 100 : 4095);
        if (c == 14) begin
          u_hosts.push_idle(3, i % 4);
        end
      end
      u_hosts.push_idle(3, 300);
    end
    u_hosts.scripted(3);
    wait_scripts(2000);
    drain(500);
    singles += 3;
    doubles += 2;
    expect_read(port_base(3) + 16'hc08, 32'(singles));
    expect_read(port_base(3) + 16'hc0c, 32'(doubles));
    /* verilator unroll_disable */
    for (int c = 12; c <= 14; c++) begin
      check_counters(3, c);
    end
    check_counters(3, 19);
    check_counters(3, 21);

    // a raw write in a busy stream waits for the pipeline to drain
    configure_class(3, 15, 65535, 32, 65535, 32);
    configure_class(3, 16, 4000, 4095, 4000, 4095);
    /* verilator unroll_disable */
    for (int i = 0; i < 500; i++) begin
      u_hosts.push(3, i % 2 == 0 ? 15 : 16, i % 2 == 0 ? 4095 : random_range(1, 100));
    end
    u_hosts.scripted(3);
    clocks(60);
    word = state_word(int'(full), int'(full), 5);
    write(port_base(3) + state_lo(15), word[31:0]);
    u_score.expect_raw(3, 15, full, full, 0);
    write(port_base(3) + state_hi(15), word[63:32]);
    check(u_score.slot_cycle[3] >= 0, "raw write in a stream: tready never fell");
    u_score.slot_kind[3] = SLOT_NONE;
    clocks(40);
    word[20] = ~word[20];
    word[50] = ~word[50];
    write(port_base(3) + state_lo(15), word[31:0]);
    u_score.expect_raw(3, 15, 0, 0, 1);
    write(port_base(3) + state_hi(15), word[63:32]);
    check(u_score.slot_cycle[3] >= 0, "raw write in a stream: tready never fell");
    u_score.slot_kind[3] = SLOT_NONE;
    doubles++;
    wait_scripts(2000);
    drain(500);
    expect_read(port_base(3) + 16'hc0c, 32'(doubles));
    check_counters(3, 15);
    check_counters(3, 16);
    raw_in_stream();

    // a class write close behind a descriptor that corrected the state or configuration word
    configure_aggregate(6, 65535, 4095);
    configure_class(6, 30, 65535, 32, 65535, 32);
    configure_class(6, 31, 8000, 4095, 8000, 4095);
    hits = 0;
    measured = 0;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 10; attempt++) begin
      if (attempt % 2 == 0) begin
        word = state_word(int'(full), int'(full), random_range(0, 65535));
        word[39] = ~word[39];
        raw_write(6, 30, word);
        u_score.set_state(6, 30, full, full);
      end else begin
        write(port_base(6) + class_c(30), rate_pair(65535, 32));
        u_score.set_class_c(6, 30, 65535, 32);
        raw_write(6, 30, state_word(int'(full), int'(full), random_range(0, 65535)));
        u_score.set_state(6, 30, full, full);
        word = config_word(65535, 32, 65535, 32);
        word[43] = ~word[43];
        raw_config(6, 30, word);
      end
      read(port_base(6) + 16'hc08, value);
      target = 1 + (attempt - 1) % 5;
      lead = attempt == 0 ? 4 : measured - target - 2;
      lead = lead < 1 ? 1 : lead;
      burst = 20000 + 1000 * attempt;
      rate = 10 + attempt;
      first = u_score.taken[6] + lead;
      /* verilator unroll_disable */
      for (int i = 0; i < lead; i++) begin
        u_hosts.push(6, 31, random_range(1, 20));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        u_hosts.push(6, 30, 4095);
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++) begin
        u_hosts.push(6, 31, random_range(1, 20));
      end
      @(negedge hclk);
      start = cycle();
      u_hosts.scripted(6);
      slotted_write(6, SLOT_WRITE_C, 30, burst, rate);
      wait_scripts(500);
      drain(500);
      distance = int'(u_score.slot_cycle[6] - u_score.take_of(6, first));
      if (attempt == 0) begin
        measured = int'(u_score.slot_cycle[6] - start);
      end
      if (distance >= 1 && distance <= 5) begin
        hits++;
      end
      expect_read(port_base(6) + class_c(30), rate_pair(burst, rate));
      expect_read(port_base(6) + 16'hc08, value + 1);
      check_counters(6, 30);
    end
    $display("class write 1 to 5 slots behind the correcting descriptor in %0d of 10 attempts", hits);
    check(hits >= 3, $sformatf("the class write fell 1 to 5 slots behind the correcting descriptor only %0d times", hits));

    // raw configuration across drain lengths
    read(port_base(6) + 16'hc08, value);
    /* verilator unroll_disable */
    for (int count = 0; count < 12; count++) begin
      word = config_word(40000 + count, 100, 50000 + count, 200);
      write(port_base(6) + RAW_CLASS, 32'd40);
      write(port_base(6) + RAW_CONFIG_LO, word[31:0]);
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++) begin
        u_hosts.push(6, 31, random_range(1, 20));
      end
      @(negedge hclk);
      u_hosts.scripted(6);
      write(port_base(6) + RAW_CONFIG_HI, word[63:32]);
      wait_scripts(500);
      drain(500);
      expect_read(port_base(6) + class_c(40), rate_pair(40000 + count, 100));
      expect_read(port_base(6) + class_p(40), rate_pair(50000 + count, 200));
      expect_read(port_base(6) + 16'hc08, value);
    end
    check_counters(6, 31);
    pass();
  endtask

  // Clean raw state and configuration words written into a busy stream of every port, at varying points
  // of the drain, must be stored as given: no corrected error and no other class changed.
  task automatic raw_in_stream();
    longint full;
    logic [63:0] word;
    logic [31:0] singles;
    logic [31:0] doubles;
    full = 65535 * 16;
    configure_aggregate(-1, 65535, 4095);
    configure_class(-1, 15, 65535, 32, 65535, 32);
    configure_class(-1, 16, 4000, 4095, 4000, 4095);
    /* verilator unroll_disable */
    for (int c = 17; c <= 20; c++) begin
      configure_class(-1, c, 3000, 100, 6000, 200);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      read(port_base(p) + 16'hc08, singles);
      read(port_base(p) + 16'hc0c, doubles);
      /* verilator unroll_disable */
      for (int i = 0; i < 500; i++) begin
        u_hosts.push(p, i % 2 == 0 ? 15 : 16, i % 2 == 0 ? 4095 : random_range(1, 100));
        u_hosts.push_idle(p, random_range(0, 1));
      end
      u_hosts.scripted(p);
      clocks(20);
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 4; attempt++) begin
        word = state_word(int'(full), int'(full), random_range(0, 65535));
        write(port_base(p) + state_lo(15), word[31:0]);
        u_score.expect_raw(p, 15, full, full, 0);
        write(port_base(p) + state_hi(15), word[63:32]);
        check(u_score.slot_cycle[p] >= 0, "raw write in a stream: tready never fell");
        u_score.slot_kind[p] = SLOT_NONE;
        hclocks(random_range(0, 7));
        raw_config(p, 17 + attempt, config_word(3000 + attempt, 100, 6000 + attempt, 200));
        hclocks(random_range(0, 7));
      end
      wait_scripts(1000);
      drain(500);
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 4; attempt++) begin
        expect_read(port_base(p) + class_c(17 + attempt), rate_pair(3000 + attempt, 100));
        expect_read(port_base(p) + class_p(17 + attempt), rate_pair(6000 + attempt, 200));
      end
      expect_read(port_base(p) + 16'hc08, singles);
      expect_read(port_base(p) + 16'hc0c, doubles);
      check_counters(p, 15);
      check_counters(p, 16);
    end
  endtask

  // full admit queues and full reorder slots, with drops mixed in
  task automatic test_full();
    watchdog = 30000;
    power_up();
    /* verilator unroll_disable */
    for (int c = 0; c < 7; c++) begin
      configure_class(-1, c, 65535, 4095, 65535, 4095);
    end
    configure_class(-1, 7, 200, 10, 400, 20);
    configure_aggregate(-1, 65535, 4095);
    hosts_ready(100, 0, 1);

    // engines take nothing: the admit queues fill
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 3 + e, 0, 100);
      u_engines.stall[e] = 1;
    end
    hosts_random(100, 0, 6, 1, 100);
    clocks(400);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(req_tvalid[p] && !req_tready[p], $sformatf("port %0d still takes descriptors with its admit queue full", p));
      check(u_score.admitted[p] - u_score.dispatched[p] >= ADMIT_ENTRIES - 8,
            $sformatf("port %0d stopped with only %0d admitted descriptors waiting", p, u_score.admitted[p] - u_score.dispatched[p]));
    end
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 0;
      u_engines.service_percent[e] = 30;
    end
    clocks(400);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.service_percent[e] = 100;
    end
    drain(4000);

    // slow engines and hosts that take no response: every reorder slot is used
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 60 + 10 * e, 20, 100);
    end
    hosts_random(100, 0, 7, 1, 200);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      u_hosts.ready(p, 0, 0, 1);
    end
    clocks(600);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      check(u_score.taken[p] - u_score.answered[p] == REORDER_ENTRIES,
            $sformatf("port %0d holds %0d descriptors with its host taking no response, expected all %0d slots", p,
                      u_score.taken[p] - u_score.answered[p], REORDER_ENTRIES));
      check(req_tvalid[p] && !req_tready[p], $sformatf("port %0d takes descriptors with every reorder slot in use", p));
    end
    hosts_ready(100, 0, 1);
    clocks(300);

    // heavy backpressure on both sides
    hosts_ready(30, 20, 60);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(5, 50), random_range(0, 30), random_range(20, 60));
    end
    clocks(2000);
    drain(8000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check(u_score.max_waiting[p] <= ADMIT_ENTRIES + 4,
            $sformatf("port %0d had %0d admitted descriptors waiting, more than its admit queue", p, u_score.max_waiting[p]));
      check_counters(p, 7);
    end
    pass();
  endtask

  // calendar scheduling: which ports are granted and which engines serve them
  task automatic test_calendar();
    int shortfall;
    watchdog = 30000;
    power_up();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      configure_class(-1, c, 65535, 4095, 65535, 4095);
    end
    configure_aggregate(-1, 65535, 4095);
    hosts_ready(100, 0, 1);

    // isolated descriptors with every engine free are granted as soon as the scheduler counts them
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 3, 0, 100);
    end
    u_calendar.measure();
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.push_idle(p, p);
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        u_hosts.push(p, i, 20);
        u_hosts.push_idle(p, 40 + 7 * p);
      end
      u_hosts.scripted(p);
    end
    wait_scripts(1000);
    drain(500);
    $display("calendar: admission to grant at the engine pins in %0d to %0d cycles", u_calendar.fastest, u_calendar.slowest);
    check(u_calendar.fastest >= u_calendar.EARLIEST && u_calendar.fastest == u_calendar.slowest,
          $sformatf("admission to grant at the engine pins in %0d to %0d cycles", u_calendar.fastest, u_calendar.slowest));
    u_calendar.admit_delay = u_calendar.slowest;

    // ports 0 to 3 busy and 4 to 7 idle still give four grants a cycle
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 3, 0, 100);
      u_engines.stall[e] = 1;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      u_hosts.setup(p, 1, 100, 0, 3, 1, 60);
    end
    clocks(300);
    u_calendar.start(8'h0f);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 0;
    end
    wait_until_four(200);
    shortfall = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (eng_req_valid != 4'hf) begin
        shortfall++;
      end
    end
    check(shortfall == 0, $sformatf("four busy ports got fewer than four grants in %0d of 400 cycles", shortfall));
    u_calendar.stop();
    calendar_summary();
    drain(3000);

    // a calendar with repeated ports, all ports busy, and engines that are sometimes short of credits
    /* verilator unroll_disable */
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      calendar_shadow[s] = s % 4 == 1 && random_range(0, 1) == 1 ? calendar_shadow[s - 1] : random_range(0, NUM_PORTS - 1);
      write(CAL_BASE + 16'(4 * s), 32'(calendar_shadow[s]));
      u_calendar.calendar[s] = calendar_shadow[s];
    end
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 1;
    end
    hosts_random(100, 0, 3, 1, 60);
    clocks(300);
    u_calendar.start(8'hff);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 0;
      u_engines.service_percent[e] = e < 2 ? 100 : 45;
    end
    clocks(600);
    u_calendar.stop();
    calendar_summary();
    drain(4000);

    // some ports idle and engine 3 slow, so that a port's reorder slots fill with responses waiting
    // behind engine 3 and the port runs out of admitted descriptors
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 3 + e, 0, 100);
      u_engines.stall[e] = 1;
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.setup(p, 8'b1110_0110 >> p & 1, 100, 0, 3, 1, 60);
    end
    clocks(300);
    u_calendar.start_derived();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 0;
      u_engines.service_percent[e] = e == 3 ? 30 : 100;
    end
    clocks(1200);
    u_calendar.stop();
    calendar_summary();
    drain(4000);

    // sparse traffic on every port, so that ports leave and rejoin the eligible set all the time
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + e, 1, 100);
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.setup(p, 1, 15 + 10 * p, 0, 3, 1, 60);
    end
    u_calendar.start_derived();
    clocks(800);
    u_calendar.stop();
    calendar_summary();
    drain(4000);
    pass();
  endtask

  task automatic calendar_summary();
    $display("calendar: grants per cycle 0..4 seen %0d %0d %0d %0d %0d", u_calendar.grant_count[0], u_calendar.grant_count[1],
             u_calendar.grant_count[2], u_calendar.grant_count[3], u_calendar.grant_count[4]);
    $display("calendar: %0d cycles with a port out of eligibility, %0d with a port not surely counted (%0d of them granted), %0d starting states left",
             u_calendar.cycles_out, u_calendar.cycles_unsure, u_calendar.unsure_granted, u_calendar.alive.size());
    if (!u_calendar.fixed) begin
      check(u_calendar.cycles_out > 0, "no cycle in which a port left the eligible set");
    end
  endtask

  // classes used by the reset runs
  task automatic configure_common();
    /* verilator unroll_disable */
        for (int c = 0; c < 8; c++) begin
      configure_class(-1, c, 2000 + 500 * c, 30 + 20 * c, 4000 + 500 * c, 200);
    end
    configure_aggregate(-1, 3000, 900);
  endtask

  task automatic offer_in_first_cycle();
    /* verilator unroll_disable */
        for (int p = 0; p < NUM_PORTS; p++) begin
      u_hosts.push(p, 3, 10 + p);
      u_hosts.scripted(p);
    end
  endtask

  // rst_n alone, in mid-traffic and with a register write in flight
  task automatic test_reset();
    int received [NUM_ENGINES];
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] low;
    bit failed;
    bit okay_seen;
    longint ready_time;
    int errors_after_ready;
    watchdog = 30000;
    power_up();
    configure_common();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(2, 20), 4, 80);
    end
    write(CAL_BASE + 16'(4 * 5), 32'd2);
    write(ENG_STRAY, 32'd0);
    hosts_ready(80, 5, 20);
    hosts_random(80, 0, 7, 1, 200);
    clocks(600);

    // reset while a write crosses into the clk domain
    fork
      begin
        access(u_ahb.WRITE, 1'b1, port_base(2) + class_c(50), rate_pair(1000, 100), 3'd2);
      end
      begin
        hclocks(3);
        u_engines.noise_in_reset = 1;
        assert_reset();
        clocks(20);
        release_reset();
      end
    join

    // a descriptor and an access in the first cycle after the reset
    offer_in_first_cycle();
    access(u_ahb.READ, 1'b0, port_base(4) + class_c(0), 32'd0, 3'd2);
    failed = u_ahb.failed;
    check(failed || eng_rst_n, "access during the initialization pass answered OKAY");
    read(STATUS, value);
    check(value[1] == 1'b1, $sformatf("STATUS %h after rst_n: bit 1 not set", value));
    if (!eng_rst_n) begin
      check(value[0] == 1'b0, $sformatf("STATUS %h during the initialization pass", value));
    end

    // accesses keep failing until the pass has ended
    okay_seen = 0;
    ready_time = -1;
    errors_after_ready = 0;
    while (!okay_seen) begin
      if (eng_rst_n && ready_time < 0) begin
        ready_time = u_ahb.cycle;
      end
      access(u_ahb.READ, 1'b0, port_base(1) + 16'hc00, 32'd0, 3'd2);
      failed = u_ahb.failed;
      if (!failed) begin
        okay_seen = 1;
        check(ready_time >= 0 || eng_rst_n, "access answered OKAY before the initialization pass ended");
      end else if (ready_time >= 0 && u_ahb.cycle > ready_time + 12) begin
        check(0, "access answered ERROR well after the initialization pass ended");
        okay_seen = 1;
      end
      if (u_ahb.cycle > 1000000) begin
        fail("no OKAY after rst_n");
      end
    end
    wait_ready(release_cycle);
    u_engines.noise_in_reset = 0;

    // reset values, and the write that was in flight has left no trace
    expect_read(port_base(2) + class_c(50), 32'd0);
    expect_read(CAL_BASE + 16'(4 * 5), 32'd5);
    expect_read(port_base(0) + 16'hc00, 32'd0);
    expect_read(port_base(5) + 16'hc08, 32'd0);
    expect_read(port_base(6) + 16'hc0c, 32'd0);
    expect_read(port_base(7) + green(3), 32'd0);
    expect_read(port_base(7) + dropped(2), 32'd0);
    expect_read(ENG_STRAY, 32'd0);
    read_state(3, 17, high, low);
    check_state_high(high, 0, 0, "state after the initialization pass");
    check(low == 32'd0, $sformatf("STATE_LO %h after the initialization pass", low));
    write(port_base(2) + class_c(50), rate_pair(2000, 100));
    expect_read(port_base(2) + class_c(50), rate_pair(2000, 100));
    read(STATUS, value);
    check(value == 32'h3, $sformatf("STATUS %h after the initialization pass", value));
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h1);

    // traffic again, then a reset with responses held in the engines and the buffers
    configure_common();
    hosts_random(90, 0, 7, 1, 200);
    clocks(500);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end
    clocks(40);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 0;
    end
    clocks(3);

    // every engine pulses its credit and response pins in every cycle of this reset, the last included
    u_engines.noise_in_reset = 1;
    u_engines.noise_every_cycle = 1;
    assert_reset();
    clocks(12);
    release_reset();
    offer_in_first_cycle();
    wait_ready(release_cycle);
    u_engines.noise_in_reset = 0;
    u_engines.noise_every_cycle = 0;

    // engines that take nothing receive exactly the requests of their starting credits
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.stall[e] = 1;
      received[e] = u_engines.received[e];
    end
    hclocks(8);
    read(STATUS, value);
    check(value == 32'h3, $sformatf("STATUS %h after the second rst_n", value));
    configure_common();
    hosts_random(90, 0, 7, 1, 200);
    hosts_ready(80, 5, 20);
    clocks(300);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      check(u_engines.received[e] - received[e] == REQ_CREDITS,
            $sformatf("engine %0d got %0d requests after the reset while taking none, expected %0d", e,
                      u_engines.received[e] - received[e], REQ_CREDITS));
      u_engines.stall[e] = 0;
    end
    clocks(600);
    drain(4000);
    expect_read(ENG_STRAY, 32'd0);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p += 3) begin
      check_counters(p, 3);
    end

    // Stop hclk once a write waits on the bridge, and pulse rst_n. The clk side takes the write again
    // during the initialization pass and refuses it, and when hclk runs again its acknowledge and the
    // not-ready status arrive at the slave in the same cycle. The write must still end with ERROR.
    fork
      begin
        access(u_ahb.WRITE, 1'b1, port_base(2) + class_c(51), rate_pair(1000, 100), 3'd2);
      end
      begin
        hclocks(4);
        hclk_running = 0;
        assert_reset();
        clocks(10);
        release_reset();
        clocks(40);
        check(!eng_rst_n, "bench: hclk is expected to start again during the initialization pass");
        hclk_running = 1;
      end
    join
    check(u_ahb.failed, "write refused during the initialization pass, with hclk stopped, answered OKAY");
    wait_ready(release_cycle);
    expect_read(port_base(2) + class_c(51), 32'd0);
    read(STATUS, value);
    check(value == 32'h3, $sformatf("STATUS %h after the reset with hclk stopped", value));

    // a reset in the middle of the initialization pass starts the pass again
    write(STATUS, 32'h2);
    assert_reset();
    clocks(4);
    release_reset();
    clocks(60);
    check(!eng_rst_n && req_tready == '0, "eng_rst_n or tready high 60 cycles into the initialization pass");
    assert_reset();
    clocks(2);
    release_reset();
    offer_in_first_cycle();
    wait_ready(release_cycle);
    read(STATUS, value);
    check(value == 32'h3, $sformatf("STATUS %h after a reset during the initialization pass", value));

    // a pulse of rst_n between two clock edges resets the clk domain all the same
    write(STATUS, 32'h2);
    configure_common();
    hosts_random(90, 0, 7, 1, 200);
    clocks(300);
    #(0.1);
    rst_n = 1'b0;
    u_score.begin_reset();
    u_hosts.abandon();
    #(0.3);
    rst_n = 1'b1;
    release_cycle = cycle();
    clocks(8);
    check(!eng_rst_n, "eng_rst_n still high 8 cycles after a pulse of rst_n shorter than a cycle");
    wait_ready(release_cycle);
    read(STATUS, value);
    check(value == 32'h3, $sformatf("STATUS %h after a pulse of rst_n shorter than a cycle", value));
    expect_read(port_base(6) + 16'hc00, 32'd0);
    offer_in_first_cycle();
    drain(500);
    pass();
  endtask

  // hresetn alone, at several points of an access, while host traffic goes on
  task automatic test_hreset();
    logic [31:0] value;
    logic [31:0] first;
    bit failed;
    int port;
    int cls;
    logic [15:0] address;
    watchdog = 30000;
    power_up();
    configure_common();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(2, 16), 4, 85);
    end
    hosts_ready(85, 3, 20);
    hosts_random(75, 0, 7, 1, 200);
    clocks(300);
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      port = k % NUM_PORTS;
      cls = 60 + k;
      address = k == 5 ? BROADCAST + class_c(cls) : port_base(port) + class_c(cls);
      fork
        begin
          if (k % 3 == 2) begin
            access(u_ahb.READ, 1'b0, port_base(port) + green(2), 32'd0, 3'd2);
          end else begin
            access(u_ahb.WRITE, 1'b1, address, rate_pair(1000 + k, 100), 3'd2);
          end
        end
        begin
          hclocks(1 + k % 5);
          #(0.1 + 0.2 * real'(k % 7));
          hresetn = 1'b0;
        end
      join
      hclocks(2 + k % 3);
      #(0.3 + 0.1 * real'(k % 5));
      hresetn = 1'b1;

      // an access in the first hclk cycle after the reset waits until the bridge is idle
      access(u_ahb.WRITE, 1'b1, port_base(port) + class_c(cls), rate_pair(3000 + k, 100), 3'd2);
      check(!u_ahb.failed && !u_ahb.aborted, $sformatf("write in the first cycle after hresetn answered ERROR (round %0d)", k));
      expect_read(port_base(port) + class_c(cls), rate_pair(3000 + k, 100));
      if (k == 5) begin
        read(port_base(0) + class_c(cls), first);
        if (port == 0) begin
          read(port_base(1) + class_c(cls), first);
        end
        check(first == 0 || first == rate_pair(1000 + k, 100), $sformatf("broadcast cut by hresetn left %h", first));
        /* verilator unroll_disable */
        for (int p = 1; p < NUM_PORTS; p++) begin
          if (p != port) begin
            expect_read(port_base(p) + class_c(cls), first);
          end
        end
      end
      read(STATUS, value);
      check(value[0] == 1'b1, $sformatf("STATUS %h after hresetn", value));
      clocks(random_range(20, 100));
    end
    clocks(300);
    drain(4000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p += 2) begin
      check_counters(p, 2);
    end
    pass();
  endtask

  // every ERROR case and the register map
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] low;
    logic [15:0] unmapped [$];
    watchdog = 40000;
    power_up();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + e, 0, 100);
    end
    hosts_ready(100, 0, 1);

    // top registers
    expect_read(ID, ID_VALUE);
    expect_error(1'b1, ID, 32'd0, 3'd2);
    expect_error(1'b0, ID, 32'd0, 3'd1);
    expect_error(1'b0, ID + 16'd2, 32'd0, 3'd2);
    expect_read(STATUS, 32'h3);
    write(STATUS, 32'h0);
    expect_read(STATUS, 32'h3);
    write(STATUS, 32'hffff_fffe);
    expect_read(STATUS, 32'h1);
    expect_read(ENG_STRAY, 32'd0);
    write(ENG_STRAY, 32'h1234);
    expect_read(ENG_STRAY, 32'd0);
    /* verilator unroll_disable */
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      expect_read(CAL_BASE + 16'(4 * s), 32'(s % NUM_PORTS));
    end
    /* verilator unroll_disable */
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      write(CAL_BASE + 16'(4 * s), 32'((3 * s + 1) % NUM_PORTS) | 32'hffff_fff8);
    end
    /* verilator unroll_disable */
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      expect_read(CAL_BASE + 16'(4 * s), 32'((3 * s + 1) % NUM_PORTS));
    end

    // port registers, each port with its own values
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_read(port_base(p) + 16'hc04, 32'(p) | 32'h8);
      write(port_base(p) + 16'hc04, 32'hffff_ffff);
      expect_read(port_base(p) + 16'hc04, 32'(p) | 32'h8);
      write(port_base(p) + 16'hc00, rate_pair(100 * (p + 1), 50 + p));
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++) begin
        expect_read(port_base(p) + 16'hc08 + 16'(4 * r), 32'd0);
        write(port_base(p) + 16'hc08 + 16'(4 * r), 32'hffff_ffff);
        expect_read(port_base(p) + 16'hc08 + 16'(4 * r), 32'd0);
      end
      write(port_base(p) + RAW_CLASS, 32'hffff_ff80 | 32'(p * 9));
      expect_read(port_base(p) + RAW_CLASS, 32'(p * 9));
      write(port_base(p) + RAW_CONFIG_LO, 32'h5a5a_0000 | 32'(p));
      expect_read(port_base(p) + RAW_CONFIG_LO, 32'h5a5a_0000 | 32'(p));
      expect_read(port_base(p) + RAW_CONFIG_HI, 32'd0);
      write(port_base(p) + class_c(0), rate_pair(1000 + p, 1));
      write(port_base(p) + class_p(127), rate_pair(60000 + p, 4095 - p));
      write(port_base(p) + class_c(64 + p), rate_pair(p, 4000));
      expect_read(port_base(p) + class_c(0), rate_pair(1000 + p, 1));
      expect_read(port_base(p) + class_p(127), rate_pair(60000 + p, 4095 - p));
      expect_read(port_base(p) + class_c(64 + p), rate_pair(p, 4000));
      expect_read(port_base(p) + class_p(0), 32'd0);
      expect_read(port_base(p) + green(5), 32'd0);
      expect_read(port_base(p) + dropped(5), 32'd0);
      expect_error(1'b1, port_base(p) + green(5), 32'd1, 3'd2);
      expect_error(1'b1, port_base(p) + dropped(126), 32'd1, 3'd2);
      read_state(p, 9, high, low);
      check_state_high(high, 0, 0, $sformatf("port %0d unconfigured class", p));
      check(low == 32'd0, $sformatf("port %0d unconfigured class: STATE_LO %h", p, low));
    end
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_read(port_base(p) + 16'hc00, rate_pair(100 * (p + 1), 50 + p));
      u_score.set_aggregate(p, 100 * (p + 1), 50 + p);
      u_score.set_class_c(p, 0, 1000 + p, 1);
    end

    // addresses outside the map
    unmapped = '{16'h0c20, 16'h0c24, 16'h0e00, 16'h0ffc, 16'h3c20, 16'h7ffc, 16'h810c, 16'h8110,
                 16'h81fc, 16'h8200, 16'h8ffc, 16'ha000, 16'hb404, 16'hfffc};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'd0, 3'd2);
      expect_error(1'b1, unmapped[i], 32'd0, 3'd2);
    end

    // broadcast window
    write(BROADCAST + class_c(33), rate_pair(5000, 40));
    write(BROADCAST + 16'hc00, rate_pair(777, 10));
    write(BROADCAST + 16'hc08, 32'd0);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_read(port_base(p) + class_c(33), rate_pair(5000, 40));
      expect_read(port_base(p) + 16'hc00, rate_pair(777, 10));
      u_score.set_aggregate(p, 777, 10);
      u_score.set_class_c(p, 33, 5000, 40);
    end
    expect_error(1'b0, BROADCAST, 32'd0, 3'd2);
    expect_error(1'b0, BROADCAST + 16'hc00, 32'd0, 3'd2);
    expect_error(1'b0, BROADCAST + dropped(1), 32'd0, 3'd2);
    expect_error(1'b1, BROADCAST + green(1), 32'd0, 3'd2);
    expect_error(1'b1, BROADCAST + class_c(34), rate_pair(2049, 1), 3'd2);
    expect_read(port_base(6) + class_c(34), 32'd0);

    // sizes and alignment
    /* verilator unroll_disable */
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, port_base(1) + class_c(40), rate_pair(10, 10), 3'(size));
        expect_error(1'b0, port_base(1) + class_c(40), 32'd0, 3'(size));
      end
    end
    expect_error(1'b1, port_base(1) + class_c(40) + 16'd1, rate_pair(10, 10), 3'd2);
    expect_error(1'b1, port_base(1) + class_c(40) + 16'd2, rate_pair(10, 10), 3'd2);
    expect_error(1'b0, STATUS + 16'd2, 32'd0, 3'd2);
    expect_read(port_base(1) + class_c(40), 32'd0);

    // rate and burst rule, and the reserved bits
    rule_case(class_c(41));
    rule_case(class_p(41));
    rule_case(16'hc00);
    u_score.set_aggregate(2, 0, 0);

    // a refused write leaves the bucket as it was
    configure_aggregate(2, 65535, 4095);
    configure_class(2, 42, 1000, 1, 65535, 4095);
    u_hosts.push(2, 42, 1000);
    u_hosts.scripted(2);
    wait_scripts(100);
    drain(200);
    expect_error(1'b1, port_base(2) + class_c(42), rate_pair(5000, 1), 3'd2);
    u_hosts.push(2, 42, 500);
    u_hosts.scripted(2);
    wait_scripts(100);
    drain(200);
    check_counters(2, 42);

    // IDLE and BUSY, an unselected transfer, and transfers back to back
    access(u_ahb.IDLE_TRANSFER, 1'b1, port_base(3) + class_c(43), 32'd0, 3'd2);
    access(u_ahb.BUSY_TRANSFER, 1'b1, port_base(3) + class_c(43), 32'd0, 3'd2);
    access(u_ahb.IDLE_TRANSFER, 1'b0, 16'hfffe, 32'd0, 3'd0);
    access(u_ahb.UNSELECTED, 1'b1, port_base(3) + class_c(43), rate_pair(3, 3), 3'd2);
    expect_read(port_base(3) + class_c(43), 32'd0);
    u_ahb.second(1'b0, port_base(4) + class_c(44), 32'd0);
    access(u_ahb.PAIR, 1'b1, port_base(4) + class_c(44), rate_pair(444, 4), 3'd2);
    check(!u_ahb.failed && !u_ahb.second_failed && u_ahb.second_rdata == rate_pair(444, 4),
          $sformatf("write then read back to back returned %h", u_ahb.second_rdata));
    u_ahb.second(1'b0, ID, 32'd0);
    access(u_ahb.PAIR, 1'b0, 16'hc20, 32'd0, 3'd2);
    check(u_ahb.failed && !u_ahb.second_failed && u_ahb.second_rdata == ID_VALUE, "ERROR followed by a read back to back");
    u_ahb.second(1'b1, port_base(4) + class_p(44), rate_pair(555, 5));
    access(u_ahb.PAIR, 1'b0, ID, 32'd0, 3'd2);
    check(!u_ahb.failed && !u_ahb.second_failed && u_ahb.rdata == ID_VALUE, "read then write back to back");
    expect_read(port_base(4) + class_p(44), rate_pair(555, 5));
    u_ahb.foreign_cycles = 3;
    access(u_ahb.AFTER_FOREIGN, 1'b0, ID, 32'd0, 3'd2);
    check(!u_ahb.failed && u_ahb.rdata == ID_VALUE, "read after another slave's wait states");
    u_ahb.foreign_cycles = 2;
    access(u_ahb.AFTER_FOREIGN, 1'b1, port_base(5) + class_c(45), rate_pair(4545, 45), 3'd2);
    check(!u_ahb.failed, "write after another slave's wait states");
    expect_read(port_base(5) + class_c(45), rate_pair(4545, 45));

    // a broadcast write while every port takes a descriptor each cycle
    configure_class(-1, 46, 300, 40, 600, 80);
    configure_aggregate(-1, 65535, 4095);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 200; i++) begin
        u_hosts.push(p, random_range(0, 3) == 0 ? 33 : 46, random_range(1, 60));
      end
      u_hosts.scripted(p);
    end
    clocks(20);
    slotted_write(-1, SLOT_WRITE_C, 46, 100, 20);
    slotted_write(-1, SLOT_WRITE_P, 46, 900, 200);
    wait_scripts(1000);
    drain(1000);
    /* verilator unroll_disable */
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_counters(p, 46);
    end
    pass();
  endtask

  task automatic rule_case(logic [15:0] offset);
    logic [15:0] address;
    logic [31:0] previous;
    address = port_base(2) + offset;
    read(address, previous);
    expect_error(1'b1, address, rate_pair(2049, 1), 3'd2);
    expect_read(address, previous);
    write(address, rate_pair(2048, 1));
    expect_error(1'b1, address, rate_pair(1, 0), 3'd2);
    expect_error(1'b1, address, rate_pair(65535, 31), 3'd2);
    expect_error(1'b1, address, rate_pair(0, 0) | 32'h1000_0000, 3'd2);
    expect_error(1'b1, address, rate_pair(100, 100) | 32'h8000_0000, 3'd2);
    expect_read(address, rate_pair(2048, 1));
    write(address, rate_pair(65535, 32));
    write(address, rate_pair(65535, 4095));
    write(address, rate_pair(0, 0));
    expect_read(address, 32'd0);
  endtask

  // Each port in turn takes eight descriptors while the engines hold their responses. The engine with the
  // oldest is released one cycle after the others, so that it arrives while responses of younger slots are
  // held for the same port, with the oldest at each target slot.
  task automatic oldest_first(int targets [4]);
    int fill;
    int oldest;
    int wait_count;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2, 0, 100);
    end
    /* verilator unroll_disable */
    foreach (targets[t]) begin
      /* verilator unroll_disable */
      for (int p = 0; p < NUM_PORTS; p++) begin
        fill = (targets[t] - u_score.taken[p] % REORDER_ENTRIES + REORDER_ENTRIES) % REORDER_ENTRIES;
        /* verilator unroll_disable */
        for (int i = 0; i < fill; i++) begin
          u_hosts.push(p, i % 4, 20);
        end
        u_hosts.scripted(p);
      end
      wait_scripts(500);
      drain(500);
      /* verilator unroll_disable */
      for (int p = 0; p < NUM_PORTS; p++) begin
        /* verilator unroll_disable */
        for (int e = 0; e < NUM_ENGINES; e++) begin
          u_engines.hold[e] = 1;
        end
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          u_hosts.push(p, i % 4, 20);
        end
        u_hosts.scripted(p);
        wait_scripts(100);
        wait_count = 0;
        while (u_score.dispatched[p] < u_score.admitted[p]) begin
          @(negedge clk);
          wait_count++;
          if (wait_count > 100) begin
            fail("bench: descriptors for the oldest-first test not sent");
          end
        end
        clocks(10);
        oldest = -1;
        /* verilator unroll_disable */
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (u_engines.work[e].size() > 0 && u_engines.work[e][0][134:128] == 7'(targets[t])) begin
            oldest = e;
          end
        end
        check(oldest >= 0, $sformatf("bench: no engine holds port %0d slot %0d", p, targets[t]));
        @(negedge clk);
        /* verilator unroll_disable */
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (e != oldest) begin
            u_engines.hold[e] = 0;
          end
        end
        @(negedge clk);
        u_engines.hold[oldest] = 0;
        drain(300);
      end
    end
  endtask

  // The oldest awaited slot of the port comes right after a dropped descriptor and four older responses
  // that the host holds, so the crossbar's chain stays on the dropped slot. With slot 1 the held
  // responses lie before the slot wrap. The engine holding the oldest is released four cycles after the
  // others, which hold younger responses of the port. The oldest goes ahead of them and its engine holds
  // nothing else, so it is chosen in the cycle after it arrives and its credit is at the pins one cycle
  // later.
  task automatic held_head(int p, int phase, int oldest);
    int fill;
    int holder;
    int wait_count;
    int sent;
    int delay;
    fill = (oldest - 5 - u_score.taken[p] % REORDER_ENTRIES + 2 * REORDER_ENTRIES) % REORDER_ENTRIES;
    /* verilator unroll_disable */
    for (int i = 0; i < fill; i++) begin
      u_hosts.push(p, i % 4, 20);
    end
    u_hosts.scripted(p);
    wait_scripts(500);
    drain(500);

    // four responses answered and held by the host
    u_hosts.ready(p, 0, 0, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      u_hosts.push(p, i % 4, 20);
    end
    u_hosts.scripted(p);
    wait_scripts(100);
    wait_count = 0;
    while (u_score.dispatched[p] < u_score.admitted[p] || !u_engines.idle_now) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 200) begin
        fail("bench: the held responses of the head test not answered");
      end
    end
    clocks(20);

    // one descriptor dropped by its unconfigured class, the next twelve held in the engines
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end
    u_hosts.push(p, 5, 20);
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      u_hosts.push(p, i % 4, 20);
    end
    u_hosts.scripted(p);
    wait_scripts(100);
    wait_count = 0;
    while (u_score.dispatched[p] < u_score.admitted[p]) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 100) begin
        fail("bench: descriptors of the head test not sent");
      end
    end
    clocks(10);
    holder = -1;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (u_engines.work[e].size() > 0 && u_engines.work[e][0][134:128] == 7'(oldest)) begin
        holder = e;
      end
    end
    if (holder < 0) begin
      fail($sformatf("bench: no engine holds port %0d slot %0d", p, oldest));
    end

    // the crossbar's engine order rotates every cycle, so the holder is tried at each of its four places in it
    while ((cycle() + 4 - holder) % 4 != phase) begin
      @(negedge clk);
    end
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e != holder) begin
        u_engines.hold[e] = 0;
      end
    end
    clocks(3);
    @(negedge clk);
    u_engines.hold[holder] = 0;
    sent = -1;
    delay = -1;
    wait_count = 0;
    while (delay < 0 && wait_count < 40) begin
      @(negedge clk);
      wait_count++;
      if (sent < 0 && eng_rsp_valid[holder]) begin
        sent = wait_count;
      end else if (sent >= 0 && eng_rsp_credit[holder]) begin
        delay = wait_count - sent;
      end
    end
    check(sent >= 0 && delay == 2,
          $sformatf("port %0d slot %0d, its oldest awaited: engine %0d returned its credit %0d cycles after the response",
                    p, oldest, holder, delay));
    worst_held = delay > worst_held ? delay : worst_held;
    clocks(30);
    u_hosts.ready(p, 100, 0, 1);
    drain(500);
  endtask

  // one descriptor of port p, granted alone, and the engine that takes it
  task automatic dispatch_alone(int p, output int engine);
    int received [NUM_ENGINES];
    int wait_count;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      received[e] = u_engines.received[e];
    end
    u_hosts.push(p, 1, 20);
    u_hosts.scripted(p);
    engine = -1;
    wait_count = 0;
    while (engine < 0) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 100) begin
        fail($sformatf("bench: a descriptor of port %0d for the same-arrival test not sent", p));
      end
      /* verilator unroll_disable */
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (u_engines.received[e] != received[e]) begin
          engine = e;
        end
      end
    end
  endtask

  // Port p's oldest awaited slot k and the slot after it arrive in one cycle, at engines m and m + 1.
  // Engine m also releases a response of port q in that cycle, the second of a pair that arrived the
  // cycle before, so k leaves a cycle late, from its engine's buffer. In the next cycle two younger
  // responses of port p arrive together at the other engines. Since k + 1 arrived with the oldest, it
  // must leave right after k and ahead of them, so the host takes it in the cycle after k. Engines are
  // placed by the round-robin order of the grants, with descriptors of port r in between, and the
  // crossbar's engine order rotates every cycle, so each phase is tried.
  task automatic pair_behind_held(int m, int phase);
    int p;
    int q;
    int r;
    int last;
    int got;
    int first;
    int targets [6];
    int ports [6];
    int lead [NUM_ENGINES];
    bit placed [NUM_ENGINES];
    logic [9:0] front [NUM_ENGINES];
    longint oldest_left;
    longint next_left;
    int wait_count;
    p = 2 * m + phase % 2;
    q = (p + 3) % NUM_PORTS;
    r = (p + 5) % NUM_PORTS;
    drain(500);
    hosts_ready(100, 0, 1);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 1, 0, 100);
      u_engines.hold[e] = 1;
      lead[e] = 0;
      placed[e] = 0;
    end

    // q, q + 1, then k to k + 3
    targets = '{(m + 3) % NUM_ENGINES, m, m, (m + 1) % NUM_ENGINES, (m + 3) % NUM_ENGINES, (m + 2) % NUM_ENGINES};
    ports = '{q, q, p, p, p, p};
    first = u_score.taken[p];
    dispatch_alone(r, last);
    lead[last]++;
    /* verilator unroll_disable */
    foreach (targets[i]) begin
      while ((last + 1) % NUM_ENGINES != targets[i]) begin
        dispatch_alone(r, last);
        if (!placed[last]) begin
          lead[last]++;
        end
      end
      if (!placed[targets[i]]) begin
        front[targets[i]] = {3'(ports[i]), 7'(u_score.taken[ports[i]] % REORDER_ENTRIES)};
      end
      dispatch_alone(ports[i], got);
      if (got != targets[i]) begin
        fail($sformatf("bench: port %0d descriptor went to engine %0d, not to engine %0d as the round-robin order gives", ports[i], got, targets[i]));
      end
      placed[got] = 1;
      last = got;
    end
    clocks(4);

    // the descriptors of port r ahead of the test's own leave first
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < lead[e]; i++) begin
        u_engines.hold[e] = 0;
        @(negedge clk);
        u_engines.hold[e] = 1;
        clocks(2);
      end
    end
    clocks(20);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (u_engines.work[e].size() == 0 || {u_engines.work[e][0][TAG_PORT_LSB +: 3], u_engines.work[e][0][134:128]} != front[e]) begin
        fail($sformatf("bench: engine %0d does not hold port %0d slot %0d first", e, front[e][9:7], front[e][6:0]));
      end
    end

    // q and q + 1, then k, k + 1 and port r, then k + 2 and k + 3
    while (cycle() % 4 != phase) begin
      @(negedge clk);
    end
    u_engines.hold[(m + 3) % NUM_ENGINES] = 0;
    u_engines.hold[m] = 0;
    @(negedge clk);
    u_engines.hold[(m + 1) % NUM_ENGINES] = 0;
    @(negedge clk);
    u_engines.hold[m] = 1;
    u_engines.hold[(m + 1) % NUM_ENGINES] = 1;
    u_engines.hold[(m + 2) % NUM_ENGINES] = 0;
    @(negedge clk);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end

    oldest_left = -1;
    next_left = -1;
    wait_count = 0;
    while (next_left < 0 && wait_count < 60) begin
      @(negedge clk);
      wait_count++;
      if (oldest_left < 0 && u_score.answered[p] > first) begin
        oldest_left = cycle();
      end
      if (u_score.answered[p] > first + 1) begin
        next_left = cycle();
      end
    end
    check(oldest_left >= 0 && next_left == oldest_left + 1,
          $sformatf("port %0d slot %0d, which arrived with the oldest awaited slot %0d, taken %0d cycles after it, not in the next cycle (engine %0d, phase %0d)",
                    p, (first + 1) % REORDER_ENTRIES, first % REORDER_ENTRIES, next_left - oldest_left, m, phase));
    pairs_checked++;
    drain(500);
  endtask

  // every stray sent in turn by the idle engines, whatever their credits
  task automatic stray_flood(int count);
    int first_total;
    int last_total;
    int wait_count;
    first_total = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      first_total += u_score.strays[e];
      u_score.allow_stray[e] = count;
    end
    u_engines.flood = count;
    wait_count = 0;
    while (u_engines.flood > 0) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > count + 100) begin
        fail("bench: stray responses not sent");
      end
    end
    clocks(20);
    last_total = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      last_total += u_score.strays[e];
      u_score.allow_stray[e] = 0;
    end
    check(last_total - first_total == count, $sformatf("bench: %0d stray responses seen at the pins, %0d sent", last_total - first_total, count));
  endtask

  // responses from several engines for one port in one cycle, stray responses and slot errors
  task automatic test_crossbar();
    logic [31:0] value;
    int p;
    int first;
    int bad;
    int first_engine;
    int second_engine;
    int wait_count;
    watchdog = 110000;
    power_up();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      configure_class(-1, c, 65535, 4095, 65535, 4095);
    end
    configure_aggregate(-1, 65535, 4095);
    hosts_ready(100, 0, 1);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 2 + e, 0, 100);
    end

    // four engines answer one port in the same cycle
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      p = (3 * round) % NUM_PORTS;
      /* verilator unroll_disable */
      for (int e = 0; e < NUM_ENGINES; e++) begin
        u_engines.hold[e] = 1;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 4 + round % 3; i++) begin
        u_hosts.push(p, i % 4, 20);
      end
      u_hosts.scripted(p);
      wait_scripts(100);
      clocks(30);
      /* verilator unroll_disable */
      for (int e = 0; e < NUM_ENGINES; e++) begin
        u_engines.hold[e] = 0;
      end
      drain(300);
    end

    // every port at once, with the responses released together
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      for (int e = 0; e < NUM_ENGINES; e++) begin
        u_engines.hold[e] = 1;
      end
      /* verilator unroll_disable */
      for (int q = 0; q < NUM_PORTS; q++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 6; i++) begin
          u_hosts.push(q, random_range(0, 3), random_range(1, 50));
        end
        u_hosts.scripted(q);
        if (round == 2 && q < 2) begin
          u_hosts.ready(q, 0, 0, 1);
        end
      end
      wait_scripts(200);
      clocks(30);
      /* verilator unroll_disable */
      for (int e = 0; e < NUM_ENGINES; e++) begin
        u_engines.hold[e] = 0;
      end
      clocks(60);
      drain(600);
    end

    // responses out of order across engines
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(1, 30), random_range(0, 40), random_range(50, 100));
    end
    hosts_random(80, 0, 3, 1, 100);
    hosts_ready(90, 3, 10);
    clocks(1200);
    drain(3000);

    // the oldest awaited slot is served ahead of responses held for the same port
    oldest_first('{0, 15, 40, 63});

    // the oldest awaited slot behind a drop notice and responses held by the host
    /* verilator unroll_disable */
    for (int q = 0; q < NUM_PORTS; q++) begin
      /* verilator unroll_disable */
      for (int phase = 0; phase < 8; phase++) begin
        held_head(q, phase % 4, phase < 4 ? 15 : 1);
      end
    end
    $display("oldest awaited behind held responses: credit back after at most %0d cycles", worst_held);

    // a response that arrived with the oldest awaited slot follows it at once, ahead of younger ones
    /* verilator unroll_disable */
    for (int m = 0; m < NUM_ENGINES; m++) begin
      /* verilator unroll_disable */
      for (int phase = 0; phase < 4; phase++) begin
        pair_behind_held(m, phase);
      end
    end
    $display("next slot of the oldest awaited, arrived with it: taken in the cycle after it in %0d cases", pairs_checked);

    // a response with no request outstanding, at each engine in turn
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_score.allow_stray[e] = 1;
      u_engines.inject_stray[e] = 1;
      clocks(20);
      check(u_score.strays[e] == 1, $sformatf("bench: the stray response of engine %0d was not sent", e));
      expect_read(ENG_STRAY, 32'(e + 1));
    end
    write(ENG_STRAY, 32'd0);
    expect_read(ENG_STRAY, 32'd0);

    // ENG_STRAY saturates at 65,535
    stray_flood(65534);
    expect_read(ENG_STRAY, 32'hfffe);
    stray_flood(1);
    expect_read(ENG_STRAY, 32'hffff);
    stray_flood(6);
    expect_read(ENG_STRAY, 32'hffff);
    write(ENG_STRAY, 32'd0);
    expect_read(ENG_STRAY, 32'd0);
    /* verilator unroll_disable */
    for (int q = 0; q < NUM_PORTS; q++) begin
      expect_read(port_base(q) + 16'hc04, 32'(q) | 32'h8);
      expect_read(port_base(q) + 16'hc10, 32'd0);
    end

    // a response naming a free slot
    p = 4;
    bad = (u_score.taken[p] + REORDER_ENTRIES / 2) % REORDER_ENTRIES;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 3, 0, 100);
      u_engines.inject_slot[e] = 1;
      u_engines.injected_slot[e] = 7'(bad);
      u_score.allow_slot[e] = 1;
    end
    u_hosts.push(p, 0, 10);
    u_hosts.scripted(p);
    wait_faults(1, 200);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.inject_slot[e] = 0;
      u_score.allow_slot[e] = 0;
    end
    clocks(20);
    expect_read(port_base(p) + 16'hc10, 32'd1);
    expect_read(port_base(p) + 16'hc04, 32'(p) | 32'h8 | 32'h100 | (32'(bad) << 9));
    expect_read(port_base(5) + 16'hc04, 32'd5 | 32'h8);
    write(port_base(p) + 16'hc04, 32'h100);
    read(port_base(p) + 16'hc04, value);
    check(value[8:0] == 9'(p | 8), $sformatf("PORT_STATUS %h after clearing the slot error", value));
    write(port_base(p) + 16'hc10, 32'd0);
    expect_read(port_base(p) + 16'hc10, 32'd0);

    // other ports still work
    /* verilator unroll_disable */
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (q != p) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 10; i++) begin
          u_hosts.push(q, random_range(0, 3), random_range(1, 50));
        end
        u_hosts.scripted(q);
      end
    end
    wait_scripts(300);
    drain(600);

    // a response naming a slot already answered
    p = 6;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end
    first = u_score.admitted[p] + 2;
    u_hosts.push(p, 0, 10);
    u_hosts.push(p, 0, 10);
    u_hosts.scripted(p);
    wait_count = 0;
    while (u_score.dispatched[p] < first) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 200) begin
        fail("bench: descriptors for the slot error test not sent");
      end
    end
    first_engine = -1;
    second_engine = -1;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (u_engines.work[e].size() > 0 || u_engines.queue[e].size() > 0) begin
        if (first_engine < 0) begin
          first_engine = e;
        end else begin
          second_engine = e;
        end
      end
    end
    clocks(10);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (u_engines.work[e].size() > 0 && u_engines.work[e][0][134:128] == 7'((u_score.answered[p]) % REORDER_ENTRIES)) begin
        first_engine = e;
      end else if (u_engines.work[e].size() > 0) begin
        second_engine = e;
      end
    end
    u_engines.hold[first_engine] = 0;
    wait_count = 0;
    while (u_score.answered[p] != u_score.taken[p] - 1) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 200) begin
        $display("engines %0d and %0d, answered %0d taken %0d", first_engine, second_engine, u_score.answered[p], u_score.taken[p]);
        u_engines.show();
        u_score.show_ports();
        fail("bench: the first response of the slot error test never came");
      end
    end
    u_engines.injected_slot[second_engine] = 7'((u_score.answered[p] - 1) % REORDER_ENTRIES);
    u_engines.inject_slot[second_engine] = 1;
    u_score.allow_slot[second_engine] = 1;
    u_engines.hold[second_engine] = 0;
    wait_faults(2, 200);
    clocks(20);
    expect_read(port_base(p) + 16'hc10, 32'd1);
    read(port_base(p) + 16'hc04, value);
    check(value[8] == 1'b1 && value[15:9] == 7'((u_score.answered[p] - 1) % REORDER_ENTRIES),
          $sformatf("PORT_STATUS %h after a response to a slot already answered", value));

    // recovery by rst_n
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 0;
    end
    assert_reset();
    clocks(10);
    release_reset();
    wait_ready(release_cycle);
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      configure_class(-1, c, 65535, 4095, 65535, 4095);
    end
    configure_aggregate(-1, 65535, 4095);
    expect_read(port_base(4) + 16'hc04, 32'd4 | 32'h8);
    expect_read(port_base(6) + 16'hc10, 32'd0);
    hosts_random(90, 0, 3, 1, 100);
    clocks(400);
    drain(2000);
    pass();
  endtask

  // classes 0 to 3 of every port pass whatever they carry
  task automatic open_classes();
    /* verilator unroll_disable */
    for (int c = 0; c < 4; c++) begin
      configure_class(-1, c, 65535, 4095, 65535, 4095);
    end
    configure_aggregate(-1, 65535, 4095);
  endtask

  // the engine whose oldest held response is port p's slot, or -1
  function automatic int holder_of(int p, int slot);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (u_engines.work[e].size() > 0 && u_engines.work[e][0][TAG_PORT_LSB +: 3] == 3'(p) &&
          u_engines.work[e][0][134:128] == 7'(slot)) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic wait_dispatched(int p, int count, string what);
    int wait_count;
    wait_count = 0;
    while (u_score.taken[p] < count || u_score.dispatched[p] < u_score.admitted[p]) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 300) begin
        u_score.show_ports();
        fail($sformatf("bench: descriptors of port %0d for the %s not sent", p, what));
      end
    end
    clocks(4);
  endtask

  task automatic wait_answered(int p, int first, int count, int limit, string what);
    int wait_count;
    wait_count = 0;
    while (u_score.answered[p] < first + count) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > limit) begin
        check(0, $sformatf("port %0d: %0d of %0d responses at the host %0d cycles after the %s", p,
                           u_score.answered[p] - first, count, limit, what));
        u_engines.show();
        u_score.show_ports();
        return;
      end
    end
  endtask

  // a short stream on port p with free engines, to see that the port still answers in time
  task automatic stream_after(int p, int count);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(1, 6), 3, 100);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      u_hosts.push(p, random_range(0, 3), random_range(1, 60));
    end
    u_hosts.scripted(p);
    wait_scripts(200);
    drain(500);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 1, 0, 100);
    end
  endtask

  // Port p takes 4 x depth descriptors, which go to the four engines in turn from engine start on, and
  // the engines hold them. Slot k, the oldest awaited, and slot k + offset then arrive in one cycle. The
  // engines of the two other slots among the first four follow after late[0] and late[1] cycles, in slot
  // order, with all they hold, and the rest comes a cycle after the last of them. The crossbar's engine
  // order rotates every cycle, so the release is made at a given phase of it.
  task automatic same_arrival_round(int p, int start, int depth, int offset, int phase, int late [2]);
    int r;
    int last;
    int first;
    int holder [4];
    int delay [4];
    int other;
    int final_delay;
    longint released;
    r = (p + 4) % NUM_PORTS;
    drain(500);
    dispatch_alone(r, last);
    while ((last + 1) % NUM_ENGINES != start) begin
      dispatch_alone(r, last);
    end
    drain(500);

    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end
    first = u_score.taken[p];
    /* verilator unroll_disable */
    for (int i = 0; i < 4 * depth; i++) begin
      u_hosts.push(p, i % 4, 20 + i);
    end
    u_hosts.scripted(p);
    wait_dispatched(p, first + 4 * depth, "same-arrival test");
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      holder[i] = holder_of(p, (first + i) % REORDER_ENTRIES);
      if (holder[i] != (start + i) % NUM_ENGINES) begin
        u_engines.show();
        fail($sformatf("bench: port %0d slot %0d held by engine %0d, not by engine %0d", p, (first + i) % REORDER_ENTRIES,
                       holder[i], (start + i) % NUM_ENGINES));
      end
    end

    // release times in slot order
    delay[0] = 0;
    delay[offset] = 0;
    other = 0;
    final_delay = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < 4; i++) begin
      if (i != offset) begin
        delay[i] = late[other];
        final_delay = late[other] > final_delay ? late[other] : final_delay;
        other++;
      end
    end

    while (cycle() % 4 != phase) begin
      @(negedge clk);
    end
    released = cycle();
    u_engines.let_through[holder[0]] = 1;
    u_engines.let_through[holder[offset]] = 1;
    /* verilator unroll_disable */
    for (int t = 1; t <= final_delay + 1; t++) begin
      @(negedge clk);
      /* verilator unroll_disable */
      for (int i = 1; i < 4; i++) begin
        if (i != offset && delay[i] == t) begin
          u_engines.hold[holder[i]] = 0;
        end
      end
    end
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 0;
    end
    check(u_score.expect_east[p][first % u_score.RING] == u_score.expect_east[p][(first + offset) % u_score.RING] &&
          u_score.expect_east[p][first % u_score.RING] > released,
          $sformatf("bench: port %0d slots %0d and %0d did not arrive in one cycle", p, first % REORDER_ENTRIES,
                    (first + offset) % REORDER_ENTRIES));
    wait_answered(p, first, 4 * depth, 300, $sformatf("same-arrival release of slots %0d and %0d (engines %0d and %0d, phase %0d)",
                                                       first % REORDER_ENTRIES, (first + offset) % REORDER_ENTRIES,
                                                       holder[0], holder[offset], phase));
    stream_after(p, 24);
  endtask

  function automatic void clear_latency();
    u_score.worst_in_order = 0;
    u_score.worst_head = 0;
  endfunction

  function automatic void check_latency(string what);
    $display("%s: worst in-order response %0d cycles after the east pins, oldest awaited %0d cycles", what,
             u_score.worst_in_order, u_score.worst_head);
    check(u_score.worst_in_order <= u_score.BOUND,
          $sformatf("%s: an in-order response left %0d cycles after the east pins, more than %0d", what,
                    u_score.worst_in_order, u_score.BOUND));
    check(u_score.worst_head <= u_score.HEAD_BOUND,
          $sformatf("%s: the oldest awaited response left %0d cycles after the east pins, more than %0d", what,
                    u_score.worst_head, u_score.HEAD_BOUND));
  endfunction

  // the oldest awaited slot arrives with slot k + 2 or k + 3 while the slots between are still held
  task automatic test_same_arrival();
    int late [2];
    int rounds;
    int short_delays [8];
    int long_delays [4];
    watchdog = 60000;
    power_up();
    open_classes();
    hosts_ready(100, 0, 1);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 1, 0, 100);
    end
    clear_latency();
    rounds = 0;

    // slot k + 3 with k, the two slots between at every pair of delays from 2 to 7 cycles, each at
    // every phase of the crossbar's engine order
    /* verilator unroll_disable */
    for (int first_late = 2; first_late <= 7; first_late++) begin
      /* verilator unroll_disable */
      for (int second_late = 2; second_late <= 7; second_late++) begin
        /* verilator unroll_disable */
        for (int phase = 0; phase < 4; phase++) begin
          late = '{first_late, second_late};
          same_arrival_round((5 * rounds) % NUM_PORTS, (rounds / 4) % NUM_ENGINES, 4, 3, phase, late);
          rounds++;
        end
      end
    end

    // slot k + 2 with k, then slots k + 1 and k + 3
    short_delays = '{1, 2, 3, 4, 5, 6, 8, 12};
    long_delays = '{1, 3, 5, 9};
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < 4; j++) begin
        late = '{short_delays[i], long_delays[j]};
        same_arrival_round((5 * rounds) % NUM_PORTS, rounds % NUM_ENGINES, 4, 2, (rounds / 4) % 4, late);
        rounds++;
      end
    end
    check_latency($sformatf("same arrival, %0d rounds", rounds));

    // all ports afterwards
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(1, 20), random_range(0, 10), random_range(60, 100));
    end
    hosts_random(90, 0, 3, 1, 100);
    clocks(800);
    drain(3000);
    check_latency("same arrival, traffic afterwards");
    pass();
  endtask

  // place of port p's slot in engine e's held responses, or -1
  function automatic int place_of(int e, int p, int slot);
    /* verilator unroll_disable */
    for (int i = 0; i < u_engines.work[e].size(); i++) begin
      if (u_engines.work[e][i][TAG_PORT_LSB +: 3] == 3'(p) && u_engines.work[e][i][134:128] == 7'(slot)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Every slot of port p is in use and held at the engines, with the oldest awaited slot at the front of
  // engine head and the youngest behind everything else at the engine before it. All that is ahead of the
  // youngest is let out first, then the oldest and the youngest arrive in one cycle. With a pair, port q's
  // two next slots arrive together in the cycle before, the second at engine head. That second response
  // then waits a cycle for the first and holds the engine's turn, so the oldest cannot leave as it
  // arrives.
  task automatic full_window_round(int p, int head, int phase, bit pair);
    int q;
    int r;
    int last;
    int first;
    int pair_first;
    int young_engine;
    int lead_engine;
    int targets [NUM_ENGINES];
    int wait_count;
    q = (p + 3) % NUM_PORTS;
    r = (p + 5) % NUM_PORTS;
    young_engine = (head + NUM_ENGINES - 1) % NUM_ENGINES;
    lead_engine = (head + 1) % NUM_ENGINES;
    drain(500);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 1;
    end

    // port q's pair, then port p from engine head on
    dispatch_alone(r, last);
    pair_first = u_score.taken[q];
    if (pair) begin
      while ((last + 1) % NUM_ENGINES != lead_engine) begin
        dispatch_alone(r, last);
      end
      dispatch_alone(q, last);
      while ((last + 1) % NUM_ENGINES != head) begin
        dispatch_alone(r, last);
      end
      dispatch_alone(q, last);
    end
    while ((last + 1) % NUM_ENGINES != head) begin
      dispatch_alone(r, last);
    end
    first = u_score.taken[p];
    /* verilator unroll_disable */
    for (int i = 0; i < REORDER_ENTRIES; i++) begin
      u_hosts.push(p, i % 4, 10 + i);
    end
    u_hosts.scripted(p);
    wait_dispatched(p, first + REORDER_ENTRIES, "full-window test");
    check(!req_tready[p] && u_score.taken[p] - u_score.answered[p] == REORDER_ENTRIES,
          $sformatf("bench: port %0d holds %0d descriptors, not all %0d slots", p, u_score.taken[p] - u_score.answered[p],
                    REORDER_ENTRIES));

    // everything ahead of the responses under test goes first
    targets[head] = place_of(head, pair ? q : p, pair ? (pair_first + 1) % REORDER_ENTRIES : first % REORDER_ENTRIES);
    targets[young_engine] = place_of(young_engine, p, (first + REORDER_ENTRIES - 1) % REORDER_ENTRIES);
    targets[lead_engine] = pair ? place_of(lead_engine, q, pair_first % REORDER_ENTRIES) : 0;
    targets[(head + 2) % NUM_ENGINES] = 0;
    if (targets[head] < 0 || targets[young_engine] < 0 || targets[lead_engine] < 0 ||
        (pair && place_of(head, p, first % REORDER_ENTRIES) != targets[head] + 1)) begin
      u_engines.show();
      fail($sformatf("bench: port %0d's responses for the full-window test are not where the engine order puts them", p));
    end
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.let_through[e] = targets[e];
    end
    wait_count = 0;
    while (u_engines.let_through[0] + u_engines.let_through[1] + u_engines.let_through[2] + u_engines.let_through[3] > 0) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 300) begin
        u_engines.show();
        fail("bench: responses of the full-window test not sent");
      end
    end
    clocks(30);
    check(u_score.answered[p] == first, $sformatf("port %0d answered slot %0d before its oldest awaited slot %0d arrived",
                                                  p, u_score.answered[p] % REORDER_ENTRIES, first % REORDER_ENTRIES));

    while (cycle() % 4 != phase) begin
      @(negedge clk);
    end
    if (pair) begin
      u_engines.let_through[lead_engine] = 1;
      u_engines.let_through[head] = 2;
      @(negedge clk);
    end else begin
      u_engines.let_through[head] = 1;
    end
    u_engines.let_through[young_engine] = 1;
    clocks(2);
    check(u_score.expect_east[p][first % u_score.RING] == u_score.expect_east[p][(first + REORDER_ENTRIES - 1) % u_score.RING] &&
          (!pair || (u_score.expect_east[q][pair_first % u_score.RING] == u_score.expect_east[p][first % u_score.RING] - 1 &&
                     u_score.expect_east[q][(pair_first + 1) % u_score.RING] == u_score.expect_east[p][first % u_score.RING] - 1)),
          $sformatf("bench: port %0d slots %0d and %0d did not arrive as planned", p, first % REORDER_ENTRIES,
                    (first + REORDER_ENTRIES - 1) % REORDER_ENTRIES));
    wait_answered(p, first, 1, 40, $sformatf("oldest awaited slot %0d and youngest %0d arrived together (engines %0d and %0d, phase %0d%s)",
                                              first % REORDER_ENTRIES, (first + REORDER_ENTRIES - 1) % REORDER_ENTRIES, head,
                                              young_engine, phase, pair ? ", after a pair of another port" : ""));

    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.hold[e] = 0;
    end
    wait_answered(p, first, REORDER_ENTRIES, 300, $sformatf("release of port %0d's last responses", p));
    drain(500);
  endtask

  // all reorder slots of a port in use, and its oldest and youngest slots arrive together
  task automatic test_full_window();
    int rounds;
    watchdog = 40000;
    power_up();
    open_classes();
    hosts_ready(100, 0, 1);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, 1, 0, 100);
    end
    clear_latency();
    rounds = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      full_window_round((3 * round + 1) % NUM_PORTS, round % NUM_ENGINES, (round / 2) % 4, round % 2 == 1);
      rounds++;
    end
    check_latency($sformatf("full window, %0d rounds", rounds));
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(1, 20), random_range(0, 10), random_range(60, 100));
    end
    hosts_random(90, 0, 3, 1, 100);
    clocks(600);
    drain(3000);
    pass();
  endtask

  // Every engine in mask sends a stray in every spacing-th cycle of length cycles, all from the same cycle
  // on. ENG_STRAY is read once the last stray has had time to be counted.
  task automatic stray_burst(int mask, int length, int spacing, output int sent, output logic [31:0] counted);
    int seen_first;
    int seen_last;
    write(ENG_STRAY, 32'd0);
    expect_read(ENG_STRAY, 32'd0);
    sent = 0;
    seen_first = 0;
    @(negedge clk);
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      seen_first += u_score.strays[e];
      u_score.allow_stray[e] = 0;
      if (mask[e]) begin
        /* verilator unroll_disable */
        for (int c = 0; c < length; c++) begin
          u_engines.stray_plan[e].push_back(c % spacing == 0);
          u_score.allow_stray[e] += int'(c % spacing == 0);
        end
        sent += u_score.allow_stray[e];
      end
    end
    clocks(length + 100);
    seen_last = 0;
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      seen_last += u_score.strays[e];
      u_score.allow_stray[e] = 0;
    end
    check(seen_last - seen_first == sent, $sformatf("bench: %0d stray responses seen at the pins, %0d planned", seen_last - seen_first, sent));
    read(ENG_STRAY, counted);
  endtask

  function automatic string engine_list(int mask);
    string text;
    text = "";
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (mask[e]) begin
        if (text.len() > 0) begin
          text = {text, ", "};
        end
        text = {text, $sformatf("%0d", e)};
      end
    end
    if (text.len() > 1) begin
      return {"engines ", text};
    end
    return {"engine ", text};
  endfunction

  // several engines sending strays in the same cycles, within and beyond their six credits
  task automatic test_stray_burst();
    int masks [5];
    int lengths [5];
    int spacings [5];
    int sent [5];
    logic [31:0] counted [5];
    string what;
    watchdog = 20000;
    power_up();
    configure_common();
    hosts_ready(100, 0, 1);
    masks = '{4'b1000, 4'b1111, 4'b1111, 4'b0101, 4'b1111};
    lengths = '{12, 6, 10, 20, 32};
    spacings = '{1, 1, 1, 1, 2};
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      stray_burst(masks[i], lengths[i], spacings[i], sent[i], counted[i]);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      what = $sformatf("%s, a stray in every cycle for %0d cycles", engine_list(masks[i]), lengths[i]);
      if (spacings[i] == 2) begin
        what = $sformatf("%s, a stray in every second cycle for %0d cycles", engine_list(masks[i]), lengths[i]);
      end
      $display("%s: %0d sent, ENG_STRAY %0d", what, sent[i], counted[i]);
      check(counted[i] == 32'(sent[i]), $sformatf("%s: ENG_STRAY %0d, expected %0d", what, counted[i], sent[i]));
    end

    // the strays took no buffer entry, so traffic goes on
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(2, 12), 4, 90);
    end
    hosts_random(90, 0, 7, 1, 200);
    clocks(400);
    drain(3000);
    expect_read(ENG_STRAY, 32'(sent[4]));
    pass();
  endtask

  // hresetn alone, between hclk edges
  task automatic pulse_hresetn(int length);
    @(negedge hclk);
    #(0.3);
    hresetn = 1'b0;
    hclocks(length);
    #(0.4);
    hresetn = 1'b1;
  endtask

  // STATUS bit 1 across hresetn alone, set and cleared, with host traffic going on
  task automatic test_status_hreset();
    logic [31:0] value [6];
    logic [31:0] expected [6];
    string what [6];
    watchdog = 20000;
    power_up();
    configure_common();
    /* verilator unroll_disable */
    for (int e = 0; e < NUM_ENGINES; e++) begin
      u_engines.setup(e, random_range(2, 16), 4, 90);
    end
    hosts_ready(90, 3, 10);
    hosts_random(70, 0, 7, 1, 200);
    clocks(100);

    // set by the power-up, kept through hresetn
    what[0] = "after power-up";
    expected[0] = 32'h3;
    read(STATUS, value[0]);
    pulse_hresetn(3);
    what[1] = "after hresetn alone, bit 1 set";
    expected[1] = 32'h3;
    read(STATUS, value[1]);
    pulse_hresetn(1);
    hclocks(1);
    what[2] = "after a second hresetn, bit 1 set";
    expected[2] = 32'h3;
    read(STATUS, value[2]);

    // cleared, and still clear after hresetn
    write(STATUS, 32'h2);
    what[3] = "after writing 1 to bit 1";
    expected[3] = 32'h1;
    read(STATUS, value[3]);
    pulse_hresetn(3);
    what[4] = "after hresetn alone, bit 1 cleared";
    expected[4] = 32'h1;
    read(STATUS, value[4]);

    // rst_n sets it again
    assert_reset();
    clocks(10);
    release_reset();
    wait_ready(release_cycle);
    hclocks(8);
    what[5] = "after rst_n";
    expected[5] = 32'h3;
    read(STATUS, value[5]);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      check(value[i] == expected[i], $sformatf("STATUS %h %s, expected %h", value[i], what[i], expected[i]));
    end
    configure_common();
    hosts_random(70, 0, 7, 1, 200);
    clocks(200);
    drain(2000);
    pass();
  endtask

  initial begin
    string list;
    int from;
    list = test;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(random32());
    from = 0;
    /* verilator unroll_disable */
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    /* verilator unroll_disable */
    while (tests.size() > 0) begin
      test = tests.pop_front();
      if (cycle() > 0) begin
        u_hosts.abandon();
        u_hosts.defaults();
        u_engines.defaults();
        @(negedge clk);
      end
      test_start = cycle();
      $display("test %s seed %0d", test, seed);
      case (test)
        "workload": test_workload();
        "random": test_random(1);
        "stress": test_random(2);
        "hazard": test_hazard();
        "limits": test_limits();
        "ecc": test_ecc();
        "full": test_full();
        "calendar": test_calendar();
        "reset": test_reset();
        "hreset": test_hreset();
        "ahb": test_ahb();
        "crossbar": test_crossbar();
        "same_arrival": test_same_arrival();
        "full_window": test_full_window();
        "stray_burst": test_stray_burst();
        "status_hreset": test_status_hreset();
        default: fail($sformatf("no test named %s", test));
      endcase
    end
  end

endmodule

module htb_tb_hosts
  import htb_pkg::*;
  import htb_tb_pkg::*;
(
  input  logic                        clk,
  output logic [NUM_PORTS-1:0]        req_tvalid,
  input  logic [NUM_PORTS-1:0]        req_tready,
  output logic [NUM_PORTS-1:0][127:0] req_tdata,
  output logic [NUM_PORTS-1:0]        rsp_tready
);

  // settings written by the tests
  bit enable [NUM_PORTS];
  int valid_percent [NUM_PORTS];
  int class_low [NUM_PORTS];
  int class_high [NUM_PORTS];
  int bytes_low [NUM_PORTS];
  int bytes_high [NUM_PORTS];
  int ready_percent [NUM_PORTS];
  int stall_permille [NUM_PORTS];
  int stall_length [NUM_PORTS];
  bit use_script [NUM_PORTS];

  // scripted entries: {idle, class, bytes}; descriptors are made when offered
  logic [19:0] script [NUM_PORTS][$];

  // no descriptor offered or waiting, as of the last clock edge
  bit quiet_now = 1;

  longint unsigned random_state;
  int unsigned uid [NUM_PORTS];
  int stall_left [NUM_PORTS];

  // each model reads the seed itself, so that no other initial block has to run first
  initial begin
    int unsigned value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    seed(value);
    defaults();
    for (int p = 0; p < NUM_PORTS; p++) begin
      uid[p] = 0;
    end
    req_tvalid = '0;
    req_tdata = '0;
    rsp_tready = '0;
  end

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

  function automatic void seed(int unsigned value);
    random_state = {value, 32'h9e37_79b9} ^ 64'h2545_f491_4f6c_dd1d;
    void'(random32());
  endfunction

  // settings as a test finds them
  function automatic void defaults();
    for (int p = 0; p < NUM_PORTS; p++) begin
      enable[p] = 0;
      valid_percent[p] = 100;
      class_low[p] = 0;
      class_high[p] = 7;
      bytes_low[p] = 1;
      bytes_high[p] = 64;
      ready_percent[p] = 100;
      stall_permille[p] = 0;
      stall_length[p] = 1;
      use_script[p] = 0;
      stall_left[p] = 0;
      script[p].delete();
    end
  endfunction

  function automatic logic [127:0] noise();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [127:0] descriptor(int p, int cls, int bytes);
    logic [127:0] value;
    value = noise();
    value[TAG_PORT_LSB +: 3] = 3'(p);
    value[TAG_UID_LSB +: 29] = 29'(uid[p]);
    value[19:8] = 12'(bytes);
    value[6:0] = 7'(cls);
    uid[p]++;
    return value;
  endfunction

  function automatic void push(int p, int cls, int bytes);
    script[p].push_back({1'b0, 7'(cls), 12'(bytes)});
  endfunction

  function automatic void push_idle(int p, int cycles);
    for (int i = 0; i < cycles; i++) begin
      script[p].push_back({1'b1, 19'd0});
    end
  endfunction

  function automatic bit script_done(int p);
    return script[p].size() == 0 && !req_tvalid[p];
  endfunction

  function automatic void setup(int p, bit on, int valid, int low, int high, int fewest, int most);
    enable[p] = on;
    use_script[p] = 0;
    valid_percent[p] = valid;
    class_low[p] = low;
    class_high[p] = high;
    bytes_low[p] = fewest;
    bytes_high[p] = most;
  endfunction

  function automatic void ready(int p, int percent, int permille, int length);
    ready_percent[p] = percent;
    stall_permille[p] = permille;
    stall_length[p] = length;
  endfunction

  function automatic void scripted(int p);
    enable[p] = 1;
    use_script[p] = 1;
  endfunction

  // a reset allows a master to drop an offered descriptor
  function automatic void abandon();
    for (int p = 0; p < NUM_PORTS; p++) begin
      enable[p] = 0;
      script[p].delete();
    end
    req_tvalid <= '0;
  endfunction

  function automatic void show();
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("host %0d: enable %0d script %0d entries %0d tvalid %0d", p, enable[p], use_script[p], script[p].size(), req_tvalid[p]);
    end
  endfunction

  function automatic bit quiet(logic [NUM_PORTS-1:0] offered);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (offered[p] || (enable[p] && (!use_script[p] || script[p].size() > 0))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    logic [19:0] entry;
    logic [NUM_PORTS-1:0] offered;
    offered = req_tvalid;
    for (int p = 0; p < NUM_PORTS; p++) begin

      // request
      if (!req_tvalid[p] || req_tready[p]) begin
        if (enable[p] && use_script[p] && script[p].size() > 0) begin
          entry = script[p].pop_front();
          offered[p] = !entry[19];
          req_tdata[p] <= entry[19] ? noise() : descriptor(p, int'(entry[18:12]), int'(entry[11:0]));
        end else if (enable[p] && !use_script[p] && random_range(0, 99) < valid_percent[p]) begin
          offered[p] = 1'b1;
          req_tdata[p] <= descriptor(p, random_range(class_low[p], class_high[p]), random_range(bytes_low[p], bytes_high[p]));
        end else begin
          offered[p] = 1'b0;
          req_tdata[p] <= noise();
        end
      end

      // response ready
      if (stall_left[p] > 0) begin
        stall_left[p]--;
        rsp_tready[p] <= 1'b0;
      end else if (stall_permille[p] > 0 && random_range(0, 999) < stall_permille[p]) begin
        stall_left[p] = random_range(1, stall_length[p]);
        rsp_tready[p] <= 1'b0;
      end else begin
        rsp_tready[p] <= random_range(0, 99) < ready_percent[p];
      end
    end
    req_tvalid <= offered;

    // judged on the values now driven, because the last descriptor of a script is still offered
    // after the script has emptied
    quiet_now <= quiet(offered);
  end

endmodule

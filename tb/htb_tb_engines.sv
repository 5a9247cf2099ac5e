module htb_tb_engines
  import htb_pkg::*;
  import htb_tb_pkg::*;
(
  input  logic                          clk,
  input  logic                          eng_rst_n,
  input  logic [NUM_ENGINES-1:0]        req_valid,
  input  logic [NUM_ENGINES-1:0][134:0] req_data,
  output logic [NUM_ENGINES-1:0]        req_credit,
  output logic [NUM_ENGINES-1:0]        rsp_valid,
  output logic [NUM_ENGINES-1:0][134:0] rsp_data,
  input  logic [NUM_ENGINES-1:0]        rsp_credit
);

  // settings written by the tests
  int latency [NUM_ENGINES];
  int jitter [NUM_ENGINES];
  int service_percent [NUM_ENGINES];
  bit stall [NUM_ENGINES];
  bit hold [NUM_ENGINES];
  bit noise_in_reset = 0;
  bit noise_every_cycle = 0;
  int inject_stray [NUM_ENGINES];
  bit inject_slot [NUM_ENGINES];
  logic [6:0] injected_slot [NUM_ENGINES];

  // responses that no request stands behind, one a cycle from the idle engines in turn and regardless of
  // credits, since the block drops and counts them either way
  int flood = 0;
  int flood_engine = 0;

  // per engine and cycle, a stray response or none, also regardless of credits
  bit stray_plan [NUM_ENGINES][$];

  // responses still let out while an engine is held
  int let_through [NUM_ENGINES];

  int errors = 0;
  longint cycle = 0;
  bit idle_now = 1;

  // before the first eng_rst_n low the pin may be anything, so the engines stay in reset until then
  bit reset_seen = 0;
  logic running;

  // noise reaches the pins only in cycles with eng_rst_n low, as an engine's own reset would allow
  logic [NUM_ENGINES-1:0] credit_out;
  logic [NUM_ENGINES-1:0] valid_out;
  logic [NUM_ENGINES-1:0] credit_noise;
  logic [NUM_ENGINES-1:0] valid_noise;

  assign req_credit = eng_rst_n ? credit_out : credit_noise;
  assign rsp_valid = eng_rst_n ? valid_out : valid_noise;
  longint unsigned random_state;
  logic [134:0] queue [NUM_ENGINES][$];
  logic [134:0] work [NUM_ENGINES][$];
  longint ready_at [NUM_ENGINES][$];
  longint last_ready [NUM_ENGINES];
  int credits [NUM_ENGINES];
  int received [NUM_ENGINES];
  int answered [NUM_ENGINES];

  // each model reads the seed itself, so that no other initial block has to run first
  initial begin
    int unsigned value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    seed(value);
    defaults();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      last_ready[e] = 0;
      credits[e] = RSP_BUFFER_ENTRIES;
      received[e] = 0;
      answered[e] = 0;
    end
    credit_out = '0;
    valid_out = '0;
    credit_noise = '0;
    valid_noise = '0;
    rsp_data = '0;
  end

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic void seed(int unsigned value);
    random_state = {value, 32'h7f4a_7c15} ^ 64'h9e37_79b9_7f4a_7c15;
    void'(random32());
  endfunction

  function automatic logic [134:0] noise();
    return {7'(random32()), random32(), random32(), random32(), random32()};
  endfunction

  function automatic void error(int e, string message);
    errors++;
    $display("ERROR engine %0d cycle %0d: %s", e, cycle, message);
  endfunction

  function automatic bit idle(int e);
    return queue[e].size() == 0 && work[e].size() == 0;
  endfunction

  function automatic bit all_idle();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!idle(e)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void show();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      $display("engine %0d: queue %0d work %0d received %0d answered %0d credits %0d hold %0d stall %0d inject %0d/%0d",
               e, queue[e].size(), work[e].size(), received[e], answered[e], credits[e], hold[e], stall[e], inject_stray[e], inject_slot[e]);
    end
  endfunction

  // settings as a test finds them
  function automatic void defaults();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      latency[e] = 2 + 3 * e;
      jitter[e] = 0;
      service_percent[e] = 100;
      stall[e] = 0;
      hold[e] = 0;
      inject_stray[e] = 0;
      inject_slot[e] = 0;
      injected_slot[e] = '0;
      stray_plan[e].delete();
      let_through[e] = 0;
    end
    flood = 0;
    noise_in_reset = 0;
    noise_every_cycle = 0;
  endfunction

  function automatic void setup(int e, int cycles, int spread, int percent);
    latency[e] = cycles;
    jitter[e] = spread;
    service_percent[e] = percent;
    stall[e] = 0;
    hold[e] = 0;
  endfunction

  always @(posedge clk) begin
    logic [134:0] request;
    longint ready;
    bit planned;
    cycle++;
    reset_seen |= !eng_rst_n;
    running = eng_rst_n && reset_seen;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!running) begin
        queue[e].delete();
        work[e].delete();
        ready_at[e].delete();
        last_ready[e] = 0;
        credits[e] = RSP_BUFFER_ENTRIES;
        credit_out[e] <= 1'b0;
        valid_out[e] <= 1'b0;
        rsp_data[e] <= noise();
      end else begin

        // request queue of 16 entries, filled only with credits
        if (req_valid[e]) begin
          received[e]++;
          if (queue[e].size() >= REQ_CREDITS) begin
            error(e, $sformatf("request with no credit: queue already holds %0d", queue[e].size()));
          end
          queue[e].push_back(req_data[e]);
        end

        // response credits
        if (rsp_credit[e]) begin
          credits[e]++;
          if (credits[e] > RSP_BUFFER_ENTRIES) begin
            error(e, $sformatf("response credit with no response to free: %0d credits", credits[e]));
          end
        end

        // service in order
        credit_out[e] <= 1'b0;
        if (!stall[e] && queue[e].size() > 0 && int'(random32() % 100) < service_percent[e]) begin
          request = queue[e].pop_front();
          ready = cycle + latency[e] + (jitter[e] > 0 ? longint'(random32() % (jitter[e] + 1)) : 0);
          if (ready < last_ready[e]) begin
            ready = last_ready[e];
          end
          last_ready[e] = ready;
          work[e].push_back(request);
          ready_at[e].push_back(ready);
          credit_out[e] <= 1'b1;
        end

        // a ready response uses a credit as soon as there is one
        valid_out[e] <= 1'b0;
        rsp_data[e] <= noise();
        planned = stray_plan[e].size() > 0 ? stray_plan[e].pop_front() : 1'b0;
        if (planned && idle(e)) begin
          valid_out[e] <= 1'b1;
        end else if (inject_stray[e] > 0 && idle(e) && credits[e] > 0) begin
          inject_stray[e]--;
          credits[e]--;
          valid_out[e] <= 1'b1;
        end else if ((!hold[e] || let_through[e] > 0) && work[e].size() > 0 && ready_at[e][0] <= cycle && credits[e] > 0) begin
          request = work[e].pop_front();
          void'(ready_at[e].pop_front());
          credits[e]--;
          answered[e]++;
          if (hold[e]) begin
            let_through[e]--;
          end
          valid_out[e] <= 1'b1;
          rsp_data[e] <= {inject_slot[e] ? injected_slot[e] : request[134:128], engine_result(request[134:128], request[127:0])};
          inject_slot[e] = 0;
        end
      end
    end
    if (running && flood > 0 && idle(flood_engine)) begin
      flood--;
      valid_out[flood_engine] <= 1'b1;
      flood_engine = (flood_engine + 1) % NUM_ENGINES;
    end
    credit_noise <= noise_in_reset ? 4'(random32()) & 4'(random32()) | {4{noise_every_cycle}} : '0;
    valid_noise <= noise_in_reset ? 4'(random32()) & 4'(random32()) | {4{noise_every_cycle}} : '0;
    idle_now = all_idle();
  end

endmodule

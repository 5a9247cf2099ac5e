module htb_tb_scoreboard
  import htb_pkg::*;
  import htb_tb_pkg::*;
(
  input logic                          clk,
  input logic                          eng_rst_n,
  input logic [NUM_PORTS-1:0]          req_tvalid,
  input logic [NUM_PORTS-1:0]          req_tready,
  input logic [NUM_PORTS-1:0][127:0]   req_tdata,
  input logic [NUM_PORTS-1:0]          rsp_tvalid,
  input logic [NUM_PORTS-1:0]          rsp_tready,
  input logic [NUM_PORTS-1:0][127:0]   rsp_tdata,
  input logic [NUM_PORTS-1:0][1:0]     rsp_tuser,
  input logic [NUM_ENGINES-1:0]        eng_req_valid,
  input logic [NUM_ENGINES-1:0][134:0] eng_req_data,
  input logic [NUM_ENGINES-1:0]        eng_rsp_valid,
  input logic [NUM_ENGINES-1:0][134:0] eng_rsp_data,
  input logic [NUM_ENGINES-1:0]        eng_rsp_credit,
  output logic [NUM_PORTS-1:0]         admit
);

  localparam int RING = 512;
  localparam int ENGINE_RING = 1024;
  localparam int BOUND = 8;

  // The oldest awaited slot is served first, so it waits at most behind one response chosen before it arrived.
  localparam int HEAD_BOUND = 7;

  longint cycle = 0;
  int errors = 0;
  bit idle_now = 1;

  // clk domain state as seen from the pins
  bit running = 0;
  bit in_reset = 1;
  bit acted = 0;
  bit engines_up = 0;
  int worst_reset_lag = 0;
  longint reset_cycle = 0;
  int grace = 8;
  longint ready_cycle = -1;

  // expectations per port, indexed by the number of descriptors taken since reset
  int taken [NUM_PORTS];
  int answered [NUM_PORTS];
  int admitted [NUM_PORTS];
  int dispatched [NUM_PORTS];
  logic [127:0] expect_descriptor [NUM_PORTS][RING];
  logic [1:0] expect_status [NUM_PORTS][RING];
  longint expect_take [NUM_PORTS][RING];
  longint expect_east [NUM_PORTS][RING];
  longint expect_deadline [NUM_PORTS][RING];
  longint expect_anchor [NUM_PORTS][RING];
  longint head_anchor [NUM_PORTS][RING];
  bit overdue [NUM_PORTS][RING];
  int admit_order [NUM_PORTS][RING];
  bit stuck [NUM_PORTS];
  longint ready_low [NUM_PORTS];
  bit held [NUM_PORTS];
  logic [127:0] held_data [NUM_PORTS];
  logic [1:0] held_user [NUM_PORTS];
  bit reported [NUM_PORTS];
  int max_outstanding [NUM_PORTS];
  int max_waiting [NUM_PORTS];

  // outstanding requests per engine, as the engine pins show them
  int engine_port [NUM_ENGINES][ENGINE_RING];
  int engine_seq [NUM_ENGINES][ENGINE_RING];
  int engine_head [NUM_ENGINES];
  int engine_tail [NUM_ENGINES];
  int allow_stray [NUM_ENGINES];
  bit allow_slot [NUM_ENGINES];
  int strays [NUM_ENGINES];
  int slot_faults;

  // statistics
  longint total_taken = 0;
  longint total_requests = 0;
  longint total_responses = 0;
  longint checked_in_order = 0;
  longint checked_drops = 0;
  int worst_in_order = 0;
  int notes = 0;
  int worst_drop = 0;
  longint checked_head = 0;
  int worst_head = 0;
  int answered_before [NUM_PORTS];
  int distance_seen [8];
  longint last_class_take [NUM_PORTS][NUM_CLASSES];
  int outcome_count [3];
  logic [NUM_PORTS-1:0] admit_now;

  // reference model of the policing rules
  int cbs [NUM_PORTS][NUM_CLASSES];
  int cir [NUM_PORTS][NUM_CLASSES];
  int pbs [NUM_PORTS][NUM_CLASSES];
  int pir [NUM_PORTS][NUM_CLASSES];
  longint tc [NUM_PORTS][NUM_CLASSES];
  longint tp [NUM_PORTS][NUM_CLASSES];
  longint tl [NUM_PORTS][NUM_CLASSES];
  bit zero_next [NUM_PORTS][NUM_CLASSES];
  int ab [NUM_PORTS];
  int ar [NUM_PORTS];
  longint ta [NUM_PORTS];
  longint tat [NUM_PORTS];
  logic [31:0] green_bytes [NUM_PORTS][NUM_CLASSES];
  logic [31:0] dropped_bytes [NUM_PORTS][NUM_CLASSES];

  // a class access whose place in the stream is the cycle in which tready is low with tvalid high
  int slot_kind [NUM_PORTS];
  int slot_class [NUM_PORTS];
  int slot_burst [NUM_PORTS];
  int slot_rate [NUM_PORTS];
  longint slot_tc [NUM_PORTS];
  longint slot_tp [NUM_PORTS];
  bit slot_zero [NUM_PORTS];
  longint slot_cycle [NUM_PORTS];
  longint slot_first [NUM_PORTS];
  logic [31:0] slot_green [NUM_PORTS];
  logic [31:0] slot_dropped [NUM_PORTS];

  // counter values a read may return while traffic of its class goes on
  bit watch_on [NUM_PORTS];
  int watch_class [NUM_PORTS];
  int watch_count [NUM_PORTS];
  logic [31:0] watch_green [NUM_PORTS][64];
  logic [31:0] watch_dropped [NUM_PORTS][64];

  initial begin
    for (int i = 0; i < 8; i++) begin
      distance_seen[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      outcome_count[i] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      max_outstanding[p] = 0;
      max_waiting[p] = 0;
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      strays[e] = 0;
    end
    slot_faults = 0;
    admit = '0;
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic void clear();
    for (int p = 0; p < NUM_PORTS; p++) begin
      taken[p] = 0;
      answered[p] = 0;
      admitted[p] = 0;
      dispatched[p] = 0;
      stuck[p] = 0;
      held[p] = 0;
      reported[p] = 0;
      ready_low[p] = 0;
      slot_kind[p] = SLOT_NONE;
      watch_on[p] = 0;
      ab[p] = 0;
      ar[p] = 0;
      ta[p] = 0;
      tat[p] = cycle;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        cbs[p][c] = 0;
        cir[p][c] = 0;
        pbs[p][c] = 0;
        pir[p][c] = 0;
        tc[p][c] = 0;
        tp[p][c] = 0;
        tl[p][c] = cycle;
        zero_next[p][c] = 0;
        green_bytes[p][c] = 0;
        dropped_bytes[p][c] = 0;
        last_class_take[p][c] = -1000;
      end
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_head[e] = 0;
      engine_tail[e] = 0;
      allow_stray[e] = 0;
      allow_slot[e] = 0;
    end
  endfunction

  // rst_n fell: everything in flight is lost
  function automatic void begin_reset();
    in_reset = 1;
    acted = 0;
    running = 0;
    engines_up = 0;
    reset_cycle = cycle;
    clear();
  endfunction

  // model updates made by the tests
  function automatic void refill(int p, int c, longint now);
    tc[p][c] = smaller(tc[p][c] + longint'(cir[p][c]) * (now - tl[p][c]), longint'(cbs[p][c]) * 16);
    tp[p][c] = smaller(tp[p][c] + longint'(pir[p][c]) * (now - tl[p][c]), longint'(pbs[p][c]) * 16);
    tl[p][c] = now;
  endfunction

  function automatic void set_class_c(int p, int c, int burst, int rate);
    refill(p, c, cycle);
    cbs[p][c] = burst;
    cir[p][c] = rate;
    tc[p][c] = longint'(burst) * 16;
  endfunction

  function automatic void set_class_p(int p, int c, int burst, int rate);
    refill(p, c, cycle);
    pbs[p][c] = burst;
    pir[p][c] = rate;
    tp[p][c] = longint'(burst) * 16;
  endfunction

  function automatic void set_aggregate(int p, int burst, int rate);
    ab[p] = burst;
    ar[p] = rate;
    ta[p] = longint'(burst) * 16;
    tat[p] = cycle;
  endfunction

  function automatic void set_state(int p, int c, longint committed, longint peak);
    tc[p][c] = committed;
    tp[p][c] = peak;
    tl[p][c] = cycle;
    zero_next[p][c] = 0;
  endfunction

  // a double error: the next access of the class finds both buckets empty at its own time
  function automatic void set_zero_next(int p, int c);
    zero_next[p][c] = 1;
  endfunction

  function automatic void zero_state(int p, int c, longint now);
    tc[p][c] = 0;
    tp[p][c] = 0;
    tl[p][c] = now;
    zero_next[p][c] = 0;
  endfunction

  function automatic longint tokens_c(int p, int c);
    return smaller(tc[p][c] + longint'(cir[p][c]) * (cycle - tl[p][c]), longint'(cbs[p][c]) * 16);
  endfunction

  function automatic longint tokens_p(int p, int c);
    return smaller(tp[p][c] + longint'(pir[p][c]) * (cycle - tl[p][c]), longint'(pbs[p][c]) * 16);
  endfunction

  function automatic logic [1:0] police(int p, logic [127:0] descriptor, longint now);
    int c;
    longint need;
    int color;
    logic [1:0] status;
    c = int'(descriptor[6:0]);
    need = longint'(descriptor[19:8]) * 16;
    if (zero_next[p][c]) begin
      zero_state(p, c, now);
    end
    refill(p, c, now);
    ta[p] = smaller(ta[p] + longint'(ar[p]) * (now - tat[p]), longint'(ab[p]) * 16);
    tat[p] = now;
    color = tp[p][c] < need ? 2 : tc[p][c] < need ? 1 : 0;
    if (color != 2 && ta[p] >= need) begin
      tp[p][c] -= need;
      if (color == 0) begin
        tc[p][c] -= need;
        green_bytes[p][c] += 32'(descriptor[19:8]);
      end
      ta[p] -= need;
      status = RSP_RESULT;
      outcome_count[color]++;
    end else begin
      dropped_bytes[p][c] += 32'(descriptor[19:8]);
      status = color == 2 ? RSP_DROP_CLASS : RSP_DROP_AGGREGATE;
      outcome_count[2]++;
    end
    if (watch_on[p] && watch_class[p] == c && watch_count[p] < 64) begin
      watch_green[p][watch_count[p]] = green_bytes[p][c];
      watch_dropped[p][watch_count[p]] = dropped_bytes[p][c];
      watch_count[p]++;
    end
    return status;
  endfunction

  // class accesses placed by the stream
  function automatic void expect_slot(int p, int kind, int c, int burst, int rate);
    slot_kind[p] = kind;
    slot_class[p] = c;
    slot_burst[p] = burst;
    slot_rate[p] = rate;
    slot_cycle[p] = -1;
    slot_first[p] = taken[p];
    slot_zero[p] = 0;
  endfunction

  function automatic void expect_raw(int p, int c, longint committed, longint peak, bit zero);
    expect_slot(p, SLOT_RAW, c, 0, 0);
    slot_tc[p] = committed;
    slot_tp[p] = peak;
    slot_zero[p] = zero;
  endfunction

  function automatic void resolve_slot(int p);
    int c;
    c = slot_class[p];
    slot_cycle[p] = cycle;
    case (slot_kind[p])
      SLOT_WRITE_C: set_class_c(p, c, slot_burst[p], slot_rate[p]);
      SLOT_WRITE_P: set_class_p(p, c, slot_burst[p], slot_rate[p]);
      SLOT_RAW: begin
        if (slot_zero[p]) begin
          set_zero_next(p, c);
        end else begin
          set_state(p, c, slot_tc[p], slot_tp[p]);
        end
      end
      default: begin
        slot_green[p] = green_bytes[p][c];
        slot_dropped[p] = dropped_bytes[p][c];
      end
    endcase
  endfunction

  // an access on a port with no stream takes effect when it completes
  function automatic void settle_slot(int p);
    if (slot_kind[p] != SLOT_NONE && slot_cycle[p] < 0) begin
      resolve_slot(p);
    end
    slot_kind[p] = SLOT_NONE;
  endfunction

  function automatic void watch(int p, int c);
    watch_on[p] = 1;
    watch_class[p] = c;
    watch_count[p] = 0;
  endfunction

  function automatic bit watched(int p, bit is_green, logic [31:0] value, logic [31:0] previous);
    watch_on[p] = 0;
    if (value == previous) begin
      return 1;
    end
    for (int i = 0; i < watch_count[p]; i++) begin
      if (value == (is_green ? watch_green[p][i] : watch_dropped[p][i])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [1:0] status_of(int p, int seq);
    return expect_status[p][seq % RING];
  endfunction

  function automatic longint take_of(int p, int seq);
    return expect_take[p][seq % RING];
  endfunction

  function automatic bit port_idle(int p);
    return taken[p] == answered[p] || stuck[p];
  endfunction

  function automatic bit engines_idle();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engine_head[e] != engine_tail[e]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!port_idle(p) || (admitted[p] != dispatched[p] && !stuck[p])) begin
        return 0;
      end
    end
    return engines_idle();
  endfunction

  function automatic void show_ports();
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("port %0d: taken %0d answered %0d admitted %0d dispatched %0d tvalid %0d tready %0d",
               p, taken[p], answered[p], admitted[p], dispatched[p], req_tvalid[p], req_tready[p]);
    end
  endfunction

  function automatic void final_check();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!stuck[p] && taken[p] != answered[p]) begin
        error($sformatf("port %0d: %0d descriptors taken, %0d responses", p, taken[p], answered[p]));
      end
      if (!stuck[p] && admitted[p] != dispatched[p]) begin
        error($sformatf("port %0d: %0d admitted, %0d sent to engines", p, admitted[p], dispatched[p]));
      end
    end
  endfunction

  // host responses
  task automatic host_responses();
    int index;
    logic [127:0] data;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rsp_tready[p]) begin
        ready_low[p] = cycle;
      end
      if (held[p] && !rsp_tvalid[p]) begin
        error($sformatf("port %0d: rsp_tvalid fell previous rsp_tready", p));
      end
      if (rsp_tvalid[p]) begin
        if (held[p] && (rsp_tdata[p] != held_data[p] || rsp_tuser[p] != held_user[p])) begin
          error($sformatf("port %0d: response changed while waiting for rsp_tready", p));
        end
        if (answered[p] >= taken[p]) begin
          if (!reported[p]) begin
            error($sformatf("port %0d: response with no descriptor outstanding, tuser %0d tdata %h", p, rsp_tuser[p], rsp_tdata[p]));
          end
          reported[p] = 1;
        end else begin
          index = answered[p] % RING;
          data = expect_status[p][index] == RSP_RESULT ?
                 engine_result(7'(answered[p] % REORDER_ENTRIES), expect_descriptor[p][index]) : '0;
          if (!held[p] && (rsp_tuser[p] != expect_status[p][index] || rsp_tdata[p] != data)) begin
            error($sformatf("port %0d descriptor %0d (class %0d, %0d bytes, taken at %0d): response tuser %0d tdata %h, expected tuser %0d tdata %h",
                            p, answered[p], expect_descriptor[p][index][6:0], expect_descriptor[p][index][19:8],
                            expect_take[p][index], rsp_tuser[p], rsp_tdata[p], expect_status[p][index], data));
          end
          if (rsp_tready[p]) begin
            if (overdue[p][index]) begin
              $display("port %0d descriptor %0d, anchored at cycle %0d, left after %0d cycles", p, answered[p], expect_anchor[p][index],
                       cycle - expect_anchor[p][index]);
            end
            if (head_anchor[p][index] >= 0 && ready_low[p] < head_anchor[p][index]) begin
              checked_head++;
              worst_head = int'(cycle - head_anchor[p][index]) > worst_head ? int'(cycle - head_anchor[p][index]) : worst_head;
              if (cycle - head_anchor[p][index] > HEAD_BOUND) begin
                error($sformatf("port %0d slot %0d, the oldest awaited, left %0d cycles after the east pins, more than %0d",
                                p, answered[p] % REORDER_ENTRIES, cycle - head_anchor[p][index], HEAD_BOUND));
              end
            end
            if (expect_deadline[p][index] >= 0) begin
              if (expect_status[p][index] == RSP_RESULT) begin
                if (cycle - expect_anchor[p][index] > 6 && notes < 3) begin
                  notes++;
                  $display("note: port %0d descriptor %0d (slot %0d), in order at the east pins in cycle %0d, left after %0d cycles",
                           p, answered[p], answered[p] % REORDER_ENTRIES, expect_anchor[p][index], cycle - expect_anchor[p][index]);
                end
                checked_in_order++;
                worst_in_order = int'(cycle - expect_anchor[p][index]) > worst_in_order ? int'(cycle - expect_anchor[p][index]) : worst_in_order;
              end else begin
                checked_drops++;
                worst_drop = int'(cycle - expect_anchor[p][index]) > worst_drop ? int'(cycle - expect_anchor[p][index]) : worst_drop;
              end
            end
            answered[p]++;
          end
        end
      end
      held[p] = rsp_tvalid[p] && !rsp_tready[p];
      held_data[p] = rsp_tdata[p];
      held_user[p] = rsp_tuser[p];
    end
  endtask

  // descriptors taken at the host ports
  task automatic host_requests();
    int index;
    int c;
    logic [1:0] status;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (req_tvalid[p] && req_tready[p]) begin
        index = taken[p] % RING;
        if (taken[p] - answered[p] >= RING) begin
          error($sformatf("port %0d: bench ring overflow", p));
        end
        expect_descriptor[p][index] = req_tdata[p];
        expect_take[p][index] = cycle;
        expect_east[p][index] = -1;
        expect_deadline[p][index] = -1;
        head_anchor[p][index] = -1;
        overdue[p][index] = 0;
        status = police(p, req_tdata[p], cycle);
        expect_status[p][index] = status;
        if (status == RSP_RESULT) begin
          admit_order[p][admitted[p] % RING] = taken[p];
          admitted[p]++;
          admit_now[p] = 1'b1;
        end else if (answered[p] == taken[p]) begin
          expect_deadline[p][index] = cycle + BOUND;
          expect_anchor[p][index] = cycle;
        end
        c = int'(req_tdata[p][6:0]);
        if (cycle - last_class_take[p][c] < 8) begin
          distance_seen[cycle - last_class_take[p][c]]++;
        end
        last_class_take[p][c] = cycle;
        taken[p]++;
        total_taken++;
        if (taken[p] - answered[p] > REORDER_ENTRIES) begin
          error($sformatf("port %0d: %0d descriptors without a response, more than the %0d reorder slots", p, taken[p] - answered[p], REORDER_ENTRIES));
        end
        max_outstanding[p] = taken[p] - answered[p] > max_outstanding[p] ? taken[p] - answered[p] : max_outstanding[p];
        max_waiting[p] = admitted[p] - dispatched[p] > max_waiting[p] ? admitted[p] - dispatched[p] : max_waiting[p];
      end else if (req_tvalid[p] && !req_tready[p] && slot_kind[p] != SLOT_NONE && slot_cycle[p] < 0) begin
        resolve_slot(p);
      end
    end
  endtask

  // requests at the engine pins
  task automatic engine_requests();
    logic [NUM_PORTS-1:0] seen;
    logic [127:0] descriptor;
    int p;
    int seq;
    seen = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (eng_req_valid[e]) begin
        total_requests++;
        descriptor = eng_req_data[e][127:0];
        p = int'(descriptor[TAG_PORT_LSB +: 3]);
        if (seen[p]) begin
          error($sformatf("two requests of port %0d in one cycle", p));
        end
        seen[p] = 1'b1;
        if (dispatched[p] >= admitted[p]) begin
          error($sformatf("engine %0d: request %h with no admitted descriptor waiting at port %0d", e, eng_req_data[e], p));
        end else begin
          seq = admit_order[p][dispatched[p] % RING];
          if (descriptor != expect_descriptor[p][seq % RING]) begin
            error($sformatf("engine %0d: request descriptor %h, expected the oldest admitted of port %0d %h",
                            e, descriptor, p, expect_descriptor[p][seq % RING]));
          end
          if (eng_req_data[e][134:128] != 7'(seq % REORDER_ENTRIES)) begin
            error($sformatf("engine %0d: port %0d descriptor %0d sent with slot %0d, expected %0d",
                            e, p, seq, eng_req_data[e][134:128], seq % REORDER_ENTRIES));
          end
          dispatched[p]++;
          engine_port[e][engine_tail[e] % ENGINE_RING] = p;
          engine_seq[e][engine_tail[e] % ENGINE_RING] = seq;
          engine_tail[e]++;
        end
      end
    end
  endtask

  // responses at the engine pins, and which of them are in order
  task automatic engine_responses();
    int p;
    int seq;
    int east_port [NUM_ENGINES];
    int east_seq [NUM_ENGINES];
    bit east [NUM_ENGINES];
    bit in_order;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      east[e] = 0;
      if (eng_rsp_valid[e]) begin
        total_responses++;
        if (engine_head[e] == engine_tail[e]) begin
          if (allow_stray[e] > 0) begin
            allow_stray[e]--;
            strays[e]++;
          end else begin
            error($sformatf("engine %0d answered with no request outstanding", e));
          end
        end else begin
          p = engine_port[e][engine_head[e] % ENGINE_RING];
          seq = engine_seq[e][engine_head[e] % ENGINE_RING];
          engine_head[e]++;
          if (eng_rsp_data[e][134:128] != 7'(seq % REORDER_ENTRIES)) begin
            if (allow_slot[e]) begin
              allow_slot[e] = 0;
              stuck[p] = 1;
              slot_faults++;
            end else begin
              error($sformatf("engine %0d echoed slot %0d for port %0d slot %0d", e, eng_rsp_data[e][134:128], p, seq % REORDER_ENTRIES));
            end
          end else begin
            if (eng_rsp_data[e][127:0] != engine_result(7'(seq % REORDER_ENTRIES), expect_descriptor[p][seq % RING])) begin
              error($sformatf("engine %0d result does not belong to port %0d descriptor %0d", e, p, seq));
            end
            expect_east[p][seq % RING] = cycle;
            if (seq == answered_before[p] && !stuck[p]) begin
              head_anchor[p][seq % RING] = cycle;
            end
            east[e] = 1;
            east_port[e] = p;
            east_seq[e] = seq;
          end
        end
      end
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (east[e]) begin
        p = east_port[e];
        in_order = !stuck[p];
        for (int older = answered[p]; older < east_seq[e]; older++) begin
          if (expect_east[p][older % RING] != cycle) begin
            in_order = 0;
          end
        end
        if (in_order) begin
          expect_deadline[p][east_seq[e] % RING] = cycle + BOUND;
          expect_anchor[p][east_seq[e] % RING] = cycle;
        end
      end
    end
  endtask

  // the oldest response whose bound has passed
  task automatic deadlines();
    int index;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (answered[p] < taken[p]) begin
        index = answered[p] % RING;
        if (expect_deadline[p][index] >= 0 && cycle >= expect_deadline[p][index]) begin
          if (ready_low[p] < expect_anchor[p][index]) begin
            error($sformatf("port %0d descriptor %0d (%s, anchored at cycle %0d): no response at the host output within %0d cycles",
                            p, answered[p], expect_status[p][index] == RSP_RESULT ? "in-order response" : "drop notice",
                            expect_anchor[p][index], BOUND));
            overdue[p][index] = 1;
          end
          expect_deadline[p][index] = -1;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    admit_now = '0;

    // the reset reaches the pins within a few cycles; then the ports open together after initialization
    if (in_reset && !acted) begin
      if (!eng_rst_n && req_tready == '0 && rsp_tvalid == '0 && eng_req_valid == '0 && eng_rsp_credit == '0) begin
        acted = 1;
        if (int'(cycle - reset_cycle) > worst_reset_lag) begin
          worst_reset_lag = int'(cycle - reset_cycle);
        end
      end else if (cycle > reset_cycle + grace) begin
        error($sformatf("%0d cycles after rst_n fell: eng_rst_n %0d tready %b rsp_tvalid %b engine requests %b credits %b",
                        grace, eng_rst_n, req_tready, rsp_tvalid, eng_req_valid, eng_rsp_credit));
        acted = 1;
      end
    end else if (in_reset) begin
      if (req_tready != '0 || eng_rst_n) begin
        if (req_tready != '1) begin
          error($sformatf("initialization ends with tready %b and eng_rst_n %0d", req_tready, eng_rst_n));
        end
        in_reset = 0;
        running = 1;
        ready_cycle = cycle;
      end else if (rsp_tvalid != '0) begin
        error($sformatf("rsp_tvalid %b during reset or initialization", rsp_tvalid));
      end
    end
    if (acted && !eng_rst_n) begin
      if (engines_up) begin
        error("eng_rst_n fell with rst_n high");
        engines_up = 0;
      end
      if (eng_req_valid != '0) begin
        error($sformatf("engine request %b with eng_rst_n low", eng_req_valid));
      end
      if (eng_rsp_credit != '0) begin
        error($sformatf("response credit %b with eng_rst_n low", eng_rsp_credit));
      end
    end
    if (eng_rst_n && !in_reset && !engines_up) begin
      engines_up = 1;
      if (req_tready != '1) begin
        error($sformatf("tready %b in the first cycle after eng_rst_n rose", req_tready));
      end
    end
    if (running) begin
      answered_before = answered;
      host_responses();
      host_requests();
      if (engines_up) begin
        engine_requests();
        engine_responses();
      end
      deadlines();
    end
    idle_now = all_idle();
    admit <= admit_now;
  end

endmodule

module htb_tb_calendar
  import htb_pkg::*;
  import htb_tb_pkg::*;
(
  input logic                          clk,
  input logic [NUM_ENGINES-1:0]        eng_req_valid,
  input logic [NUM_ENGINES-1:0][134:0] eng_req_data
);

  // the pointer, the leftover round-robin port and the last engine are not visible, so every
  // combination that agrees with the grants seen so far is kept
  localparam int GUESSES = CALENDAR_SLOTS * NUM_PORTS * NUM_ENGINES;

  bit enable = 0;
  logic [NUM_PORTS-1:0] eligible = '0;
  int calendar [CALENDAR_SLOTS];

  int errors = 0;
  longint cycle = 0;
  int alive [$];
  int leftover [GUESSES];
  int last_engine [GUESSES];
  longint cycles_checked = 0;
  string history [$];
  int grant_count [NUM_ENGINES + 1];

  initial begin
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      calendar[s] = s % NUM_PORTS;
    end
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR calendar cycle %0d: %s", cycle, message);
  endfunction

  function automatic void start(logic [NUM_PORTS-1:0] ports);
    eligible = ports;
    alive.delete();
    for (int guess = 0; guess < GUESSES; guess++) begin
      alive.push_back(guess);
      leftover[guess] = (guess / NUM_ENGINES) % NUM_PORTS;
      last_engine[guess] = guess % NUM_ENGINES;
    end
    for (int n = 0; n <= NUM_ENGINES; n++) begin
      grant_count[n] = 0;
    end
    cycles_checked = 0;
    enable = 1;
  endfunction

  function automatic void stop();
    enable = 0;
  endfunction

  // whether one guess predicts the grants seen, and its state afterwards
  function automatic bit agrees(int guess, int grants, int port_of [NUM_ENGINES], logic [NUM_ENGINES-1:0] used);
    int pointer;
    int order [NUM_PORTS];
    int count;
    int next_leftover;
    int next_engine;
    int position;
    bit found;
    int port;
    int engine;
    pointer = int'((longint'(guess / (NUM_PORTS * NUM_ENGINES)) + 4 * cycle) % CALENDAR_SLOTS);
    count = 0;

    // calendar slots
    for (int i = 0; i < 4; i++) begin
      port = calendar[(pointer + i) % CALENDAR_SLOTS];
      found = 0;
      for (int j = 0; j < count; j++) begin
        found |= order[j] == port;
      end
      if (eligible[port] && !found && count < grants) begin
        order[count] = port;
        count++;
      end
    end

    // leftovers
    next_leftover = leftover[guess];
    for (int k = 1; k <= NUM_PORTS && count < grants; k++) begin
      port = (leftover[guess] + k) % NUM_PORTS;
      found = 0;
      for (int j = 0; j < count; j++) begin
        found |= order[j] == port;
      end
      if (eligible[port] && !found) begin
        order[count] = port;
        count++;
        next_leftover = port;
      end
    end
    if (count != grants) begin
      return 0;
    end

    // engines in round-robin order
    position = 0;
    next_engine = last_engine[guess];
    for (int j = 1; j <= NUM_ENGINES; j++) begin
      engine = (last_engine[guess] + j) % NUM_ENGINES;
      if (used[engine]) begin
        if (port_of[engine] != order[position]) begin
          return 0;
        end
        position++;
        next_engine = engine;
      end
    end
    leftover[guess] = next_leftover;
    last_engine[guess] = next_engine;
    return 1;
  endfunction

  always @(posedge clk) begin
    int grants;
    int port_of [NUM_ENGINES];
    int kept [$];
    string seen;
    cycle++;
    if (enable) begin
      grants = 0;
      seen = "";
      for (int e = 0; e < NUM_ENGINES; e++) begin
        port_of[e] = int'(eng_req_data[e][TAG_PORT_LSB +: 3]);
        if (eng_req_valid[e]) begin
          grants++;
          seen = {seen, $sformatf(" engine %0d port %0d", e, port_of[e])};
          if (!eligible[port_of[e]]) begin
            error($sformatf("grant to port %0d, which has nothing admitted", port_of[e]));
          end
        end
      end
      grant_count[grants]++;
      cycles_checked++;
      if (grants > 0) begin
        history.push_back($sformatf("cycle %0d:%s", cycle, seen));
        if (history.size() > 12) begin
          void'(history.pop_front());
        end
      end
      if (grants > 0 && alive.size() > 0) begin
        kept.delete();
        foreach (alive[i]) begin
          if (agrees(alive[i], grants, port_of, eng_req_valid)) begin
            kept.push_back(alive[i]);
          end
        end
        if (kept.size() == 0) begin
          error($sformatf("grants%s do not follow the calendar rule from any starting state", seen));
          $display("eligible ports %b, %0d starting states agreed before; recent grants:", eligible, alive.size());
          foreach (history[i]) begin
            $display("  %s", history[i]);
          end
          for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
            $display("  slot %0d port %0d", slot, calendar[slot]);
          end
          enable = 0;
        end
        alive = kept;
      end
    end
  end

endmodule

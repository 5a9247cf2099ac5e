module htb_rsp_buffer
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS),
  localparam int ENTRIES = RSP_BUFFER_ENTRIES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             eng_enable,

  // east pins
  input  logic                             eng_rsp_valid,
  input  logic [ENG_W-1:0]                 eng_rsp_data,
  output logic                             eng_rsp_credit,

  // order FIFO
  input  logic [PORT_W-1:0]                order_port,
  input  logic                             order_valid,
  output logic                             order_pop,

  input  logic [NUM_PORTS*SLOT_W-1:0]      rsp_head_slot,
  input  logic [NUM_PORTS*SLOT_W-1:0]      chain_slot,

  // newest response
  output logic                             fresh_valid,
  output logic                             fresh_head,
  output logic [SLOT_W-1:0]                fresh_slot,
  output logic [ENTRIES-1:0]               fresh_entry,
  output logic [NUM_PORTS-1:0]             fresh_port,
  input  logic [NUM_ENGINES-1:0]           fresh_after,
  input  logic [ENTRIES-1:0]               fresh_after_entry,
  input  logic                             fresh_hold,

  // allocator
  output logic [ENTRIES-1:0]               eligible,
  output logic [ENTRIES-1:0]               prompt,
  output logic [ENTRIES-1:0]               front,
  output logic [ENTRIES*NUM_PORTS-1:0]     entry_port,
  output logic [ENTRIES*ENTRIES-1:0]       entry_behind,
  output logic [NUM_PORTS-1:0]             head_ports,
  input  logic [ENTRIES-1:0]               release_entry,
  input  logic [NUM_ENGINES*ENTRIES-1:0]   released_entries,
  input  logic [NUM_ENGINES-1:0]           released_prompt,

  // proposal for the next cycle
  input  logic [ENTRIES-1:0]               expect_entry,
  input  logic [NUM_ENGINES*ENTRIES-1:0]   expect_entries,
  input  logic [NUM_ENGINES-1:0]           expect_prompt,
  input  logic [NUM_ENGINES-1:0]           expect_sure,
  output logic [NUM_PORTS-1:0]             next_proposal_port,
  output logic                             next_proposal_front,
  output logic                             next_proposal_sure,
  output logic [ENTRIES-1:0]               proposal,
  output logic [NUM_PORTS-1:0]             proposal_port,
  output logic                             proposal_prompt,
  output logic                             proposal_sure,

  // engine output stage
  output logic [ENG_W-1:0]                 out_data,

  output logic                             stray
);

  function automatic logic [SLOT_W-1:0] head_of(logic [NUM_PORTS-1:0] port, logic [NUM_PORTS*SLOT_W-1:0] heads);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      slot = slot | ({SLOT_W{port[p]}} & heads[p*SLOT_W +: SLOT_W]);
    end
    return slot;
  endfunction

  logic [NUM_PORTS-1:0] order_port_onehot;
  logic                 in_valid;
  logic                 had_request;
  logic [ENTRIES-1:0]   fresh;
  logic [SLOT_W-1:0]    pin_slot;
  logic [ENTRIES-1:0]   held;
  logic [ENTRIES-1:0]   occupied;
  logic [ENTRIES-1:0]   target;

  assign order_port_onehot = NUM_PORTS'(1) << order_port;

  // east input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      had_request <= 1'b0;
      fresh <= '0;
      fresh_valid <= 1'b0;
    end else begin
      in_valid <= eng_rsp_valid && eng_enable;
      had_request <= order_valid;
      fresh <= target & {ENTRIES{eng_rsp_valid && eng_enable && order_valid}};
      fresh_valid <= eng_rsp_valid && eng_enable && order_valid && |target;
    end
  end

  // The head comparison is made at the pins for every port, so that the allocation reads it from a flop
  // and the late port from the order FIFO only selects the result.
  logic [NUM_PORTS-1:0] pin_head;

  assign pin_slot = eng_rsp_data[ENG_W-1 -: SLOT_W];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pin_head[p] = pin_slot == rsp_head_slot[p*SLOT_W +: SLOT_W] || pin_slot == chain_slot[p*SLOT_W +: SLOT_W];
    end
  end

  always_ff @(posedge clk) begin
    fresh_slot <= pin_slot;
    fresh_head <= |(pin_head & order_port_onehot);
    fresh_port <= order_port_onehot;
  end

  assign fresh_entry = fresh;

  // fresh_valid is the registered form of order_pop && |fresh, which starts the allocation
  assign order_pop = in_valid && had_request;

  // the lowest free entry captures the pins directly, so it is the east input register for the
  // data; a response at the pins always finds one, because it holds one of the six credits
  assign occupied = held | fresh;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      target[i] = !occupied[i];
      for (int j = 0; j < i; j++) begin
        target[i] = target[i] & occupied[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      stray <= 1'b0;
      eng_rsp_credit <= 1'b0;
    end else begin
      held <= occupied & ~release_entry;
      stray <= in_valid && !(had_request && |fresh);
      eng_rsp_credit <= |release_entry;
    end
  end

  // entries
  logic [ENG_W-1:0]     entry_data [ENTRIES];
  logic [NUM_PORTS-1:0] port [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [ENG_W-1:0]     data;
    logic [NUM_PORTS-1:0] data_port;

    htb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (target[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= eng_rsp_data;
      data_port <= order_port_onehot;
    end

    assign entry_data[i] = data;
    assign port[i] = data_port;
    assign entry_port[i*NUM_PORTS +: NUM_PORTS] = port[i];
  end

  // age, kept for pairs i < j: earlier[i][j] when entry i came first
  // packed, because Yosys makes an unpacked register array a memory and drops its unwritten bits, which renames the flops
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;
  logic [ENTRIES-1:0] older [ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (target[i]) begin
          earlier[i][j] <= 1'b0;
        end else if (target[j]) begin
          earlier[i][j] <= 1'b1;
        end
      end
    end
  end

  // older[i][j] when entry j came first
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          older[i][j] = !earlier[i][j];
        end else if (j < i) begin
          older[i][j] = earlier[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // head slot match
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] head_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      head_now[i] = entry_data[i][ENG_W-1 -: SLOT_W] == head_of(port[i], rsp_head_slot);
    end
  end

  always_ff @(posedge clk) begin
    head <= head_now;
  end

  // after: the engine and entry that hold the response of the slot just before, when it arrived in
  // the same cycle
  // on_time: head of its port on arrival, or next after that predecessor when it left on time
  // The registers hold both as they stood before the last cycle's release, which is applied here from
  // registered releases, so that no update follows the allocation in its own cycle.
  logic [NUM_ENGINES-1:0] after [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] after_entry;
  logic [NUM_ENGINES-1:0] after_now [ENTRIES];
  logic [NUM_ENGINES-1:0] earlier_engines [ENTRIES];
  logic [ENTRIES-1:0]     earlier_entry [ENTRIES];
  logic [ENTRIES-1:0]     on_time;
  logic [ENTRIES-1:0]     on_time_now;
  logic [ENTRIES-1:0]     arrived_on_time;
  logic [ENTRIES-1:0]     waiting;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [NUM_ENGINES-1:0] cleared;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        cleared[e] = |(released_entries[e*ENTRIES +: ENTRIES] & after_entry[i]);
      end
      after_now[i] = after[i] & ~cleared;
      on_time_now[i] = on_time[i] || |(after[i] & cleared & released_prompt);
      earlier_engines[i] = fresh[i] ? fresh_after : after_now[i];
      earlier_entry[i] = fresh[i] ? fresh_after_entry : after_entry[i];
      arrived_on_time[i] = fresh[i] ? fresh_head || head_now[i] : on_time_now[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      after[i] <= earlier_engines[i];
      after_entry[i] <= earlier_entry[i];
      on_time[i] <= arrived_on_time[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waiting[i] = !fresh[i] && |after_now[i];
      eligible[i] = occupied[i] && !waiting[i] && !(fresh[i] && fresh_hold);
      prompt[i] = fresh[i] ? fresh_head : on_time_now[i];
      front[i] = fresh[i] ? fresh_head : on_time_now[i] || head[i];
    end
  end

  // release order, behind[i][j] when entry j goes first
  logic [ENTRIES-1:0] behind [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (prompt[j] != prompt[i]) begin
          behind[i][j] = prompt[j];
        end else if (front[j] != front[i]) begin
          behind[i][j] = front[j];
        end else begin
          behind[i][j] = older[i][j];
        end
      end
      entry_behind[i*ENTRIES +: ENTRIES] = behind[i];
    end
  end

  // proposal for the next cycle
  // The entries are ranked as they will stand after this cycle's first-round release, which the
  // crossbar names from its registers, and the crossbar checks the proposal again when it is used.
  // The registered head match stands in for rsp_head_slot, which arrives late from the partitions,
  // so a held group is ranked as on time in case its first member is the head. sure marks a rank that
  // does not rest on that guess, and it wins a tie for a port.
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] sure_next;
  logic [ENTRIES-1:0] prompt_next;
  logic [ENTRIES-1:0] front_next;
  logic [ENTRIES-1:0] behind_next [ENTRIES];
  logic [ENTRIES-1:0] next_proposal;
  logic               next_proposal_prompt;

  assign kept = occupied & ~expect_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [NUM_ENGINES-1:0] cleared;
      logic                   arrived;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        cleared[e] = |(expect_entries[e*ENTRIES +: ENTRIES] & earlier_entry[i]);
      end
      arrived = fresh[i] ? fresh_head : on_time_now[i];
      ready_next[i] = kept[i] && !(|(earlier_engines[i] & ~cleared));
      sure_next[i] = arrived || |(earlier_engines[i] & cleared & expect_sure);
      prompt_next[i] = sure_next[i] || (fresh[i] && fresh_hold) || |(earlier_engines[i] & cleared & expect_prompt);
      front_next[i] = prompt_next[i] || (!fresh[i] && head[i]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (prompt_next[j] != prompt_next[i]) begin
          behind_next[i][j] = prompt_next[j];
        end else if (front_next[j] != front_next[i]) begin
          behind_next[i][j] = front_next[j];
        end else begin
          behind_next[i][j] = older[i][j];
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      next_proposal[i] = ready_next[i] && !(|(ready_next & behind_next[i]));
    end
    next_proposal_port = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      next_proposal_port = next_proposal_port | ({NUM_PORTS{next_proposal[i]}} & port[i]);
    end
    next_proposal_front = |(next_proposal & front_next);
    next_proposal_sure = |(next_proposal & (sure_next | (~fresh & head)));
    next_proposal_prompt = |(next_proposal & prompt_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proposal <= '0;
    end else begin
      proposal <= next_proposal;
    end
    proposal_port <= next_proposal_port;
    proposal_prompt <= next_proposal_prompt;
    proposal_sure <= |(next_proposal & sure_next);
  end

  // ports of the entries held from before this cycle that hold the head
  always_comb begin
    head_ports = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_ports = head_ports | ({NUM_PORTS{held[i] && head[i]}} & port[i]);
    end
  end

  // engine output stage: the entry chosen in the cycle before, whose data passes the crossbar now
  logic [ENTRIES-1:0] sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= '0;
    end else begin
      sending <= release_entry;
    end
  end

  always_comb begin
    out_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      out_data = out_data | ({ENG_W{sending[i]}} & entry_data[i]);
    end
  end

  // registers can start at random in simulation, so the checks wait until a reset has been seen
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((release_entry & ~eligible) == '0);
      assert ((release_entry & (release_entry - 1'b1)) == '0);
    end
  end

endmodule

module htb_rsp_xbar
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS),
  localparam int ENTRIES = RSP_BUFFER_ENTRIES,
  localparam int TURN_W = $clog2(NUM_ENGINES)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              eng_enable,

  // east pins
  input  logic [NUM_ENGINES-1:0]            eng_rsp_valid,
  input  logic [NUM_ENGINES*ENG_W-1:0]      eng_rsp_data,
  output logic [NUM_ENGINES-1:0]            eng_rsp_credit,

  // order FIFOs
  input  logic [NUM_ENGINES*PORT_W-1:0]     order_port,
  input  logic [NUM_ENGINES-1:0]            order_valid,
  output logic [NUM_ENGINES-1:0]            order_pop,

  // partitions
  output logic [NUM_PORTS-1:0]              rsp_valid,
  output logic [NUM_PORTS*ENG_W-1:0]        rsp_data,
  input  logic [NUM_PORTS*SLOT_W-1:0]       rsp_head_slot,

  output logic [STRAY_W-1:0]                stray_count
);

  // slot after a, in the order the port hands out its slots
  function automatic logic [SLOT_W-1:0] successor(logic [SLOT_W-1:0] a);
    return a == SLOT_W'(REORDER_ENTRIES - 1) ? '0 : a + 1'b1;
  endfunction

  // response buffers
  logic [NUM_ENGINES-1:0]        fresh_valid;
  logic [NUM_ENGINES-1:0]        fresh_head;
  logic [SLOT_W-1:0]             fresh_slot [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        fresh_after [NUM_ENGINES];
  logic [ENTRIES-1:0]            fresh_after_entry [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        fresh_hold;
  logic [ENTRIES-1:0]            eligible [NUM_ENGINES];
  logic [ENTRIES-1:0]            prompt [NUM_ENGINES];
  logic [ENTRIES-1:0]            front [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          port [NUM_ENGINES][ENTRIES];
  logic [ENTRIES-1:0]            behind [NUM_ENGINES][ENTRIES];
  logic [ENTRIES-1:0]            fresh_entry [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          fresh_port [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          head_ports [NUM_ENGINES];
  logic [ENTRIES-1:0]            expect_entry [NUM_ENGINES];
  logic [NUM_ENGINES*ENTRIES-1:0] expect_entries;
  logic [NUM_ENGINES-1:0]        expect_prompt;
  logic [NUM_ENGINES-1:0]        expect_sure;
  logic [NUM_PORTS-1:0]          next_proposal_port [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        next_proposal_front;
  logic [NUM_ENGINES-1:0]        next_proposal_sure;
  logic [ENTRIES-1:0]            proposal [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          proposal_port [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        proposal_prompt;
  logic [NUM_ENGINES-1:0]        proposal_sure;
  logic [ENTRIES-1:0]            release_entry [NUM_ENGINES];
  logic [NUM_ENGINES*NUM_PORTS-1:0] release_port;
  logic [NUM_ENGINES-1:0]        release_prompt;
  logic [NUM_ENGINES*ENTRIES-1:0] released_entries;
  logic [NUM_ENGINES-1:0]        released_prompt;
  logic [ENG_W-1:0]              out_data [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        stray;
  logic [NUM_PORTS*SLOT_W-1:0]   chain_slot;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_buffer
    logic [ENTRIES*NUM_PORTS-1:0] buffer_port;
    logic [ENTRIES*ENTRIES-1:0]   buffer_behind;

    htb_rsp_buffer u_buffer (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .eng_enable          (eng_enable),
      .eng_rsp_valid       (eng_rsp_valid[e]),
      .eng_rsp_data        (eng_rsp_data[e*ENG_W +: ENG_W]),
      .eng_rsp_credit      (eng_rsp_credit[e]),
      .order_port          (order_port[e*PORT_W +: PORT_W]),
      .order_valid         (order_valid[e]),
      .order_pop           (order_pop[e]),
      .rsp_head_slot       (rsp_head_slot),
      .chain_slot          (chain_slot),
      .fresh_valid         (fresh_valid[e]),
      .fresh_head          (fresh_head[e]),
      .fresh_slot          (fresh_slot[e]),
      .fresh_after         (fresh_after[e]),
      .fresh_after_entry   (fresh_after_entry[e]),
      .fresh_hold          (fresh_hold[e]),
      .fresh_entry         (fresh_entry[e]),
      .fresh_port          (fresh_port[e]),
      .eligible            (eligible[e]),
      .prompt              (prompt[e]),
      .front               (front[e]),
      .entry_port          (buffer_port),
      .entry_behind        (buffer_behind),
      .head_ports          (head_ports[e]),
      .release_entry       (release_entry[e]),
      .released_entries    (released_entries),
      .released_prompt     (released_prompt),
      .expect_entry        (expect_entry[e]),
      .expect_entries      (expect_entries),
      .expect_prompt       (expect_prompt),
      .expect_sure         (expect_sure),
      .next_proposal_port  (next_proposal_port[e]),
      .next_proposal_front (next_proposal_front[e]),
      .next_proposal_sure  (next_proposal_sure[e]),
      .proposal            (proposal[e]),
      .proposal_port       (proposal_port[e]),
      .proposal_prompt     (proposal_prompt[e]),
      .proposal_sure       (proposal_sure[e]),
      .out_data            (out_data[e]),
      .stray               (stray[e])
    );

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign port[e][i] = buffer_port[i*NUM_PORTS +: NUM_PORTS];
      assign behind[e][i] = buffer_behind[i*ENTRIES +: ENTRIES];
    end
  end

  // ports of the responses at the pins, compared as the buffers take them
  logic [NUM_ENGINES-1:0] same_port [NUM_ENGINES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int f = 0; f < NUM_ENGINES; f++) begin
        same_port[e][f] <= order_port[e*PORT_W +: PORT_W] == order_port[f*PORT_W +: PORT_W];
      end
    end
  end

  // responses of one port that arrive together wait a cycle unless one is the head, so that a
  // response whose slot directly follows another's leaves after it and the partition never has to
  // read it back from its memory; a head has no predecessor, even when the port's youngest slot
  // is just below it
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic sibling;
      sibling = 1'b0;
      fresh_after_entry[e] = '0;
      for (int f = 0; f < NUM_ENGINES; f++) begin
        logic same;
        same = f != e && fresh_valid[e] && fresh_valid[f] && same_port[e][f];
        sibling = sibling | same;
        fresh_after[e][f] = same && !fresh_head[e] && fresh_slot[e] == successor(fresh_slot[f]);
        fresh_after_entry[e] = fresh_after_entry[e] | ({ENTRIES{fresh_after[e][f]}} & fresh_entry[f]);
      end
      fresh_hold[e] = sibling && !fresh_head[e];
    end
  end

  // engine order, ahead[e][f] when engine f comes first
  logic [TURN_W-1:0]      turn;
  logic [NUM_ENGINES-1:0] ahead [NUM_ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int f = 0; f < NUM_ENGINES; f++) begin
        ahead[e][f] = TURN_W'(f - int'(turn)) < TURN_W'(e - int'(turn));
      end
    end
  end

  // first entry in release order
  function automatic logic [ENTRIES-1:0] first_of(logic [ENTRIES-1:0] set, logic [ENTRIES-1:0] order [ENTRIES]);
    logic [ENTRIES-1:0] pick;
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = set[i] && !(|(set & order[i]));
    end
    return pick;
  endfunction

  // allocation
  // The first round is settled a cycle ahead on the buffers' proposals and registered in chosen, so
  // the cycle of use holds only its checks, the second round and the release.
  logic [NUM_ENGINES-1:0] chosen;
  logic [NUM_ENGINES-1:0] chosen_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      chosen_next[e] = |next_proposal_port[e];
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f != e && |(next_proposal_port[e] & next_proposal_port[f])) begin
          if (next_proposal_front[f] != next_proposal_front[e]) begin
            if (next_proposal_front[f]) begin
              chosen_next[e] = 1'b0;
            end
          end else if (next_proposal_sure[f] != next_proposal_sure[e]) begin
            if (next_proposal_sure[f]) begin
              chosen_next[e] = 1'b0;
            end
          end else if (ahead[e][f]) begin
            chosen_next[e] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
    end else begin
      chosen <= chosen_next;
    end
  end

  // first round
  // a fresh head goes before its engine's proposal unless that proposal is on time, and a proposal
  // stands back for a fresh head or a head entry of another engine, which the proposals may not know
  logic [NUM_ENGINES-1:0] fresh_lead;
  logic [NUM_ENGINES-1:0] proposal_first;
  logic [NUM_ENGINES-1:0] jump;
  logic [NUM_ENGINES-1:0] keep;
  logic [NUM_ENGINES-1:0] second;
  logic [ENTRIES-1:0]     release_first [NUM_ENGINES];
  logic [NUM_PORTS-1:0]   port_first [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] prompt_first;
  logic [NUM_ENGINES-1:0] front_first;
  logic [NUM_PORTS-1:0]   taken;
  logic [NUM_PORTS-1:0]   claimed [NUM_ENGINES];

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      fresh_lead[e] = fresh_valid[e] && fresh_head[e];
      proposal_first[e] = chosen[e] && proposal_prompt[e];
    end

    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic outranked;
      outranked = 1'b0;
      claimed[e] = '0;
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f != e) begin
          outranked = outranked | (fresh_lead[f] && same_port[e][f] && ahead[e][f]);
          claimed[e] = claimed[e] | ({NUM_PORTS{fresh_lead[f]}} & fresh_port[f]) | head_ports[f];
        end
      end
      jump[e] = fresh_lead[e] && !proposal_first[e] && !outranked;
      keep[e] = chosen[e] && |(proposal[e] & eligible[e]) && !jump[e] && !(|(claimed[e] & proposal_port[e]));
      second[e] = !jump[e] && !keep[e];
      release_first[e] = ({ENTRIES{jump[e]}} & fresh_entry[e]) | ({ENTRIES{keep[e]}} & proposal[e]);
      port_first[e] = ({NUM_PORTS{jump[e]}} & fresh_port[e]) | ({NUM_PORTS{keep[e]}} & proposal_port[e]);
      prompt_first[e] = jump[e] || (keep[e] && |(proposal[e] & prompt[e]));
      front_first[e] = jump[e] || (keep[e] && |(proposal[e] & front[e]));
    end

    taken = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      taken = taken | port_first[e];
    end
  end

  // first-round release as the buffers rank for the next cycle, from registers only
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic leads;
      leads = fresh_lead[e] && !proposal_first[e];
      expect_entry[e] = leads ? fresh_entry[e] : {ENTRIES{chosen[e]}} & proposal[e];
      expect_entries[e*ENTRIES +: ENTRIES] = expect_entry[e];
      expect_prompt[e] = leads || proposal_first[e];
      expect_sure[e] = leads || (chosen[e] && proposal_sure[e]);
    end
  end

  // second round
  // An engine without a first-round release takes an eligible entry of a port that no first-round
  // release took and whose head no other engine holds. It also leaves every port that an engine
  // before it in turn order can take, so the second round needs no arbitration and the first such
  // engine with an open entry always releases one.
  logic [NUM_PORTS-1:0]   open_ports [NUM_ENGINES];
  logic [ENTRIES-1:0]     pick_second [NUM_ENGINES];
  logic [NUM_PORTS-1:0]   want_second [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] prompt_second;
  logic [NUM_ENGINES-1:0] front_second;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      open_ports[e] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        open_ports[e] = open_ports[e] | ({NUM_PORTS{eligible[e][i]}} & port[e][i]);
      end
      open_ports[e] = open_ports[e] & ~claimed[e] & {NUM_PORTS{second[e]}};
    end

    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [NUM_PORTS-1:0] closed;
      logic [ENTRIES-1:0]   open;
      closed = taken | claimed[e];
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f != e && ahead[e][f]) begin
          closed = closed | open_ports[f];
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        open[i] = eligible[e][i] && !(|(port[e][i] & closed));
      end
      pick_second[e] = first_of(open, behind[e]) & {ENTRIES{second[e]}};
      front_second[e] = |(pick_second[e] & front[e]);
      prompt_second[e] = |(pick_second[e] & prompt[e]);
      want_second[e] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        want_second[e] = want_second[e] | ({NUM_PORTS{pick_second[e][i]}} & port[e][i]);
      end
    end

    for (int e = 0; e < NUM_ENGINES; e++) begin
      release_entry[e] = release_first[e] | pick_second[e];
      release_port[e*NUM_PORTS +: NUM_PORTS] = port_first[e] | want_second[e];
      release_prompt[e] = prompt_first[e] || prompt_second[e];
    end
  end

  // crossbar
  // packed, because Yosys makes an unpacked register array a memory and regroups its words, which renames the flops
  logic [NUM_PORTS-1:0][NUM_ENGINES-1:0] select;
  logic [NUM_ENGINES-1:0] out_front;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_prompt <= '0;
    end else begin
      released_prompt <= release_prompt;
    end
  end

  // The buffers read their own copy of the releases, because each buffer's copy also drives its
  // data multiplexer and the added fanout would lengthen the allocation. The copy needs no reset,
  // since the allocation releases nothing while the buffers are held in reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      released_entries[e*ENTRIES +: ENTRIES] <= release_entry[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        select[p] <= '0;
      end else begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          select[p][e] <= release_port[e*NUM_PORTS + p];
        end
      end
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      out_front[e] <= front_first[e] || front_second[e];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [ENG_W-1:0] data;
      data = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        data = data | ({ENG_W{select[p][e]}} & out_data[e]);
      end
      rsp_valid[p] = |select[p];
      rsp_data[p*ENG_W +: ENG_W] = data;
    end
  end

  // chain slot, after the last response that left in order
  // the partition's head slot trails the crossbar by about four cycles, so the chain names the next
  // in-order response until it catches up
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [SLOT_W-1:0] slot;
      logic              lead;
      slot = '0;
      lead = 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        slot = slot | ({SLOT_W{select[p][e]}} & out_data[e][ENG_W-1 -: SLOT_W]);
        lead = lead | (select[p][e] & out_front[e]);
      end
      if (!rst_n) begin
        chain_slot[p*SLOT_W +: SLOT_W] <= '0;
      end else if (lead || (rsp_valid[p] && (slot == chain_slot[p*SLOT_W +: SLOT_W] || slot == rsp_head_slot[p*SLOT_W +: SLOT_W]))) begin
        chain_slot[p*SLOT_W +: SLOT_W] <= slot == SLOT_W'(REORDER_ENTRIES - 1) ? '0 : slot + 1'b1;
      end
    end
  end

  // dropped responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_count <= '0;
    end else begin
      stray_count <= STRAY_W'($countones(stray));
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
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert ((select[p] & (select[p] - 1'b1)) == '0);
      end
    end
  end

endmodule

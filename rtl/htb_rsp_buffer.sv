module htb_rsp_buffer
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         eng_enable,

  // east pins
  input  logic                                         eng_rsp_valid,
  input  logic [ENG_W-1:0]                             eng_rsp_data,
  output logic                                         eng_rsp_credit,

  // order FIFO head
  input  logic                                         order_empty,
  input  logic [PORT_W-1:0]                            order_port,
  output logic                                         order_pop,

  input  logic [NUM_PORTS*SLOT_W-1:0]                  rsp_head_slot,

  // entries towards the crossbar
  output logic                                         arrived,
  output logic [RSP_BUFFER_ENTRIES*ENG_W-1:0]          entry_data,
  input  logic [NUM_PORTS-1:0]                         served,

  // offers of the next cycle: the entry per port, held or about to arrive
  output logic [NUM_PORTS*RSP_BUFFER_ENTRIES-1:0]      next_offer_entry,
  output logic [NUM_PORTS-1:0]                         next_offer_old,
  output logic [NUM_PORTS-1:0]                         next_offer_new,
  output logic [NUM_PORTS-1:0]                         next_head_old,

  output logic                                         stray
);

  localparam int PENDING_W = $clog2(RSP_BUFFER_ENTRIES + 1);

  logic [RSP_BUFFER_ENTRIES-1:0] entry_valid;
  logic [NUM_PORTS-1:0]          entry_port [RSP_BUFFER_ENTRIES];
  logic [SLOT_W-1:0]             entry_slot [RSP_BUFFER_ENTRIES];
  logic [RSP_BUFFER_ENTRIES-1:0] offer [NUM_PORTS];
  logic [NUM_PORTS-1:0]          offer_old;
  logic [NUM_PORTS-1:0]          offer_new;
  logic [RSP_BUFFER_ENTRIES-1:0] fresh;
  logic [RSP_BUFFER_ENTRIES-1:0] target;
  logic [RSP_BUFFER_ENTRIES-1:0] write;
  logic                          full;
  logic                          writable;
  logic                          accept;
  logic [NUM_PORTS-1:0]          head_port;
  logic [NUM_PORTS-1:0]          offer_live;
  logic [RSP_BUFFER_ENTRIES-1:0] entry_free;

  // lowest free entry
  always_comb begin
    for (int i = 0; i < RSP_BUFFER_ENTRIES; i++) begin
      target[i] = !entry_valid[i];
      for (int j = 0; j < RSP_BUFFER_ENTRIES; j++) begin
        if (j < i) begin
          target[i] = target[i] & entry_valid[j];
        end
      end
    end
  end

  assign full = &entry_valid;
  assign head_port = NUM_PORTS'(1) << order_port;
  assign writable = eng_enable && !order_empty && !full;

  // only load enables follow the east pins
  assign order_pop = eng_rsp_valid && eng_enable && !order_empty;
  assign accept = eng_rsp_valid && writable;
  assign write = target & {RSP_BUFFER_ENTRIES{accept}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      fresh <= '0;
      arrived <= 1'b0;
      stray <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~entry_free) | write;
      fresh <= write;
      arrived <= accept;
      stray <= eng_rsp_valid && eng_enable && (order_empty || full);
    end
  end

  // entry payload
  for (genvar i = 0; i < RSP_BUFFER_ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [ENG_W-1:0]     data;
    logic [NUM_PORTS-1:0] port;

    htb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= eng_rsp_data;
      port <= head_port;
    end

    assign entry_data[i*ENG_W +: ENG_W] = data;
    assign entry_port[i] = port;
    assign entry_slot[i] = data[ENG_W-1 -: SLOT_W];
  end

  // blocker[b][a]: entry a is an older entry for the same port as entry b
  logic [RSP_BUFFER_ENTRIES-1:0] blocker [RSP_BUFFER_ENTRIES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < RSP_BUFFER_ENTRIES; b++) begin
      for (int a = 0; a < RSP_BUFFER_ENTRIES; a++) begin
        if (a == b) begin
          blocker[b][a] <= 1'b0;
        end else if (write[b]) begin
          blocker[b][a] <= |(entry_port[a] & head_port);
        end else if (write[a]) begin
          blocker[b][a] <= 1'b0;
        end
      end
    end
  end

  // the offer of a port is its oldest entry, so a served offer is followed by the second oldest
  logic [RSP_BUFFER_ENTRIES-1:0] entry_second;
  logic [RSP_BUFFER_ENTRIES-1:0] entry_head;
  logic [RSP_BUFFER_ENTRIES-1:0] second_oldest [NUM_PORTS];

  always_comb begin
    entry_free = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_live[p] = offer_old[p] | (offer_new[p] & arrived);
      entry_free = entry_free | ({RSP_BUFFER_ENTRIES{served[p]}} & offer[p]);
    end
  end

  always_comb begin
    for (int b = 0; b < RSP_BUFFER_ENTRIES; b++) begin
      logic [RSP_BUFFER_ENTRIES-1:0] older;
      logic                          older_two;
      older = entry_valid & blocker[b];
      older_two = 1'b0;
      for (int a = 0; a < RSP_BUFFER_ENTRIES; a++) begin
        for (int c = 0; c < RSP_BUFFER_ENTRIES; c++) begin
          if (c < a) begin
            older_two = older_two | (older[a] & older[c]);
          end
        end
      end
      entry_second[b] = entry_valid[b] & |older & !older_two;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < RSP_BUFFER_ENTRIES; b++) begin
        second_oldest[p][b] = entry_second[b] & entry_port[b][p];
      end
    end
  end

  // head test: held entries against the head slot of the cycle before, and a response
  // written in that cycle against the head slot its port had then
  logic [RSP_BUFFER_ENTRIES-1:0] held_head;
  logic [SLOT_W-1:0]             arrived_slot;
  logic [SLOT_W-1:0]             arrived_expected;
  logic                          arrived_head;
  logic [SLOT_W-1:0]             expected;

  always_comb begin
    expected = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected = expected | ({SLOT_W{head_port[p]}} & rsp_head_slot[p*SLOT_W +: SLOT_W]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RSP_BUFFER_ENTRIES; i++) begin
      logic [SLOT_W-1:0] port_head;
      port_head = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_head = port_head | ({SLOT_W{entry_port[i][p]}} & rsp_head_slot[p*SLOT_W +: SLOT_W]);
      end
      held_head[i] <= entry_slot[i] == port_head;
    end
    arrived_slot <= eng_rsp_data[ENG_W-1 -: SLOT_W];
    arrived_expected <= expected;
  end

  assign arrived_head = arrived_slot == arrived_expected;

  always_comb begin
    for (int i = 0; i < RSP_BUFFER_ENTRIES; i++) begin
      entry_head[i] = fresh[i] ? arrived_head : held_head[i];
    end
  end

  // next offers: the oldest remaining entry, else the entry a response may arrive in
  logic [RSP_BUFFER_ENTRIES-1:0] next_offer [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (served[p]) begin
        next_offer_old[p] = |second_oldest[p];
        next_head_old[p] = |(second_oldest[p] & entry_head);
        next_offer[p] = second_oldest[p];
      end else begin
        next_offer_old[p] = offer_live[p];
        next_head_old[p] = offer_live[p] && |(offer[p] & entry_head);
        next_offer[p] = offer[p] & {RSP_BUFFER_ENTRIES{offer_live[p]}};
      end
      next_offer_new[p] = writable && head_port[p] && !next_offer_old[p];
      if (next_offer_new[p]) begin
        next_offer[p] = target;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        offer[p] <= '0;
      end else begin
        offer[p] <= next_offer[p];
      end
    end
    if (!rst_n) begin
      offer_old <= '0;
      offer_new <= '0;
    end else begin
      offer_old <= next_offer_old;
      offer_new <= next_offer_new;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_next_offer
    assign next_offer_entry[p*RSP_BUFFER_ENTRIES +: RSP_BUFFER_ENTRIES] = next_offer[p];
  end

  // response credits, one pulse a cycle for each freed entry
  logic [PENDING_W-1:0] credit_pending;
  logic [PENDING_W-1:0] credit_total;

  // every served port frees exactly one entry
  always_comb begin
    credit_total = credit_pending;
    for (int p = 0; p < NUM_PORTS; p++) begin
      credit_total = credit_total + PENDING_W'(served[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      eng_rsp_credit <= 1'b0;
    end else begin
      credit_pending <= credit_total - PENDING_W'(credit_total != 0);
      eng_rsp_credit <= credit_total != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((entry_free & ~entry_valid) == '0);
      assert ((served & ~offer_live) == '0);
      assert (credit_total <= PENDING_W'(RSP_BUFFER_ENTRIES));
    end
  end

endmodule

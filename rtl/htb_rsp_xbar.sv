module htb_rsp_xbar
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS)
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
  input  logic [NUM_ENGINES-1:0]            order_empty,
  input  logic [NUM_ENGINES*PORT_W-1:0]     order_port,
  output logic [NUM_ENGINES-1:0]            order_pop,

  // partitions
  output logic [NUM_PORTS-1:0]              rsp_valid,
  output logic [NUM_PORTS*ENG_W-1:0]        rsp_data,
  input  logic [NUM_PORTS*SLOT_W-1:0]       rsp_head_slot,

  output logic                              stray_event
);

  localparam int STRAY_W = 4;

  // response buffers
  logic [RSP_BUFFER_ENTRIES-1:0] next_offer_entry [NUM_ENGINES][NUM_PORTS];
  logic [ENG_W-1:0]              entry_data [NUM_ENGINES][RSP_BUFFER_ENTRIES];
  logic [NUM_PORTS-1:0]          next_offer_old [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          next_offer_new [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          next_head_old [NUM_ENGINES];
  logic [NUM_PORTS-1:0]          served [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        arrived;
  logic [NUM_ENGINES-1:0]        stray;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_buffer
    logic [NUM_PORTS*RSP_BUFFER_ENTRIES-1:0] buffer_next_offer_entry;
    logic [RSP_BUFFER_ENTRIES*ENG_W-1:0]     buffer_entry_data;

    htb_rsp_buffer u_buffer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .eng_enable       (eng_enable),
      .eng_rsp_valid    (eng_rsp_valid[e]),
      .eng_rsp_data     (eng_rsp_data[e*ENG_W +: ENG_W]),
      .eng_rsp_credit   (eng_rsp_credit[e]),
      .order_empty      (order_empty[e]),
      .order_port       (order_port[e*PORT_W +: PORT_W]),
      .order_pop        (order_pop[e]),
      .rsp_head_slot    (rsp_head_slot),
      .arrived          (arrived[e]),
      .entry_data       (buffer_entry_data),
      .served           (served[e]),
      .next_offer_entry (buffer_next_offer_entry),
      .next_offer_old   (next_offer_old[e]),
      .next_offer_new   (next_offer_new[e]),
      .next_head_old    (next_head_old[e]),
      .stray            (stray[e])
    );

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign next_offer_entry[e][p] = buffer_next_offer_entry[p*RSP_BUFFER_ENTRIES +: RSP_BUFFER_ENTRIES];
    end

    for (genvar i = 0; i < RSP_BUFFER_ENTRIES; i++) begin : g_entry
      assign entry_data[e][i] = buffer_entry_data[i*ENG_W +: ENG_W];
    end
  end

  // the engine and entry of each port are chosen in the cycle before and registered, so only
  // the multiplexer lies between the buffer registers and the long wires to the partitions
  logic [NUM_ENGINES-1:0]        select_engine [NUM_PORTS];
  logic [NUM_PORTS-1:0]          select_new;
  logic [RSP_BUFFER_ENTRIES-1:0] select_entry [NUM_PORTS][NUM_ENGINES];

  // a response chosen before it arrived is served only if it did arrive
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_valid[p] = 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        served[e][p] = select_engine[p][e] & (!select_new[p] | arrived[e]);
        rsp_valid[p] = rsp_valid[p] | served[e][p];
      end
    end
  end

  // one-hot multiplexer, registered in the partition
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [ENG_W-1:0] data;
      data = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int i = 0; i < RSP_BUFFER_ENTRIES; i++) begin
          data = data | ({ENG_W{select_entry[p][e][i]}} & entry_data[e][i]);
        end
      end
      rsp_data[p*ENG_W +: ENG_W] = data;
    end
  end

  // round-robin pointer per port
  logic [NUM_ENGINES-1:0] last_engine [NUM_PORTS];
  logic [NUM_ENGINES-1:0] last_engine_next [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      last_engine_next[p] = rsp_valid[p] ? select_engine[p] : last_engine[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        last_engine[p] <= NUM_ENGINES'(1) << (NUM_ENGINES - 1);
      end else begin
        last_engine[p] <= last_engine_next[p];
      end
    end
  end

  // next choice: a held head slot, else the first held entry in round-robin order, else
  // the first engine in round-robin order whose response may arrive for the port
  logic [NUM_ENGINES-1:0] precedes [NUM_PORTS][NUM_ENGINES];
  logic [NUM_ENGINES-1:0] next_engine [NUM_PORTS];
  logic [NUM_PORTS-1:0]   next_new;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_ENGINES-1:0] head_held;
      logic [NUM_ENGINES-1:0] offer_held;
      logic [NUM_ENGINES-1:0] offer_arriving;
      logic [NUM_ENGINES-1:0] candidate;

      // precedes[p][e][f]: engine f comes before engine e in the next cycle's order
      for (int e = 0; e < NUM_ENGINES; e++) begin
        precedes[p][e] = '0;
        for (int f = 0; f < NUM_ENGINES; f++) begin
          for (int l = 0; l < NUM_ENGINES; l++) begin
            if ((f - l - 1 + NUM_ENGINES) % NUM_ENGINES < (e - l - 1 + NUM_ENGINES) % NUM_ENGINES) begin
              precedes[p][e][f] = precedes[p][e][f] | last_engine_next[p][l];
            end
          end
        end
      end

      for (int e = 0; e < NUM_ENGINES; e++) begin
        head_held[e] = next_head_old[e][p];
        offer_held[e] = next_offer_old[e][p];
        offer_arriving[e] = next_offer_new[e][p];
      end

      if (|head_held) begin
        candidate = head_held;
      end else if (|offer_held) begin
        candidate = offer_held;
      end else begin
        candidate = offer_arriving;
      end
      next_new[p] = !(|offer_held);

      for (int e = 0; e < NUM_ENGINES; e++) begin
        next_engine[p][e] = candidate[e] & ~|(candidate & precedes[p][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n) begin
        select_engine[p] <= '0;
        select_new[p] <= 1'b0;
      end else begin
        select_engine[p] <= next_engine[p];
        select_new[p] <= next_new[p];
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (!rst_n) begin
          select_entry[p][e] <= '0;
        end else begin
          select_entry[p][e] <= next_offer_entry[e][p] & {RSP_BUFFER_ENTRIES{next_engine[p][e]}};
        end
      end
    end
  end

  // dropped responses, one event a cycle
  logic [STRAY_W-1:0] stray_pending;
  logic [STRAY_W-1:0] stray_total;

  always_comb begin
    stray_total = stray_pending;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (stray[e] && stray_total != '1) begin
        stray_total = stray_total + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_pending <= '0;
      stray_event <= 1'b0;
    end else begin
      stray_pending <= stray_total - STRAY_W'(stray_total != 0);
      stray_event <= stray_total != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        assert ((select_engine[p] & (select_engine[p] - 1'b1)) == '0);
      end
    end
  end

endmodule

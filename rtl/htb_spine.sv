module htb_spine
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 eng_enable,

  // partitions
  input  logic [NUM_PORTS-1:0]                 disp_admit,
  output logic [NUM_PORTS-1:0]                 disp_grant,
  input  logic [NUM_PORTS-1:0]                 disp_valid,
  input  logic [NUM_PORTS*ENG_W-1:0]           disp_data,
  output logic [NUM_PORTS-1:0]                 rsp_valid,
  output logic [NUM_PORTS*ENG_W-1:0]           rsp_data,
  input  logic [NUM_PORTS*SLOT_W-1:0]          rsp_head_slot,

  // engines
  output logic [NUM_ENGINES-1:0]               eng_req_valid,
  output logic [NUM_ENGINES*ENG_W-1:0]         eng_req_data,
  input  logic [NUM_ENGINES-1:0]               eng_req_credit,
  input  logic [NUM_ENGINES-1:0]               eng_rsp_valid,
  input  logic [NUM_ENGINES*ENG_W-1:0]         eng_rsp_data,
  output logic [NUM_ENGINES-1:0]               eng_rsp_credit,

  // calendar
  input  logic [CALENDAR_SLOTS*PORT_W-1:0]     cal_slot,

  output logic [STRAY_W-1:0]                   stray_count
);

  logic [NUM_ENGINES-1:0][NUM_PORTS-1:0] grant_port;
  logic [NUM_ENGINES-1:0]                order_push;
  logic [NUM_ENGINES*PORT_W-1:0]         order_push_port;
  logic [NUM_ENGINES-1:0]                order_pop;
  logic [NUM_ENGINES*PORT_W-1:0]         order_port;
  logic [NUM_ENGINES-1:0]                order_valid;

  htb_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_enable     (eng_enable),
    .disp_admit     (disp_admit),
    .disp_grant     (disp_grant),
    .grant_port     (grant_port),
    .eng_req_credit (eng_req_credit),
    .order_pop      (order_pop),
    .cal_slot       (cal_slot)
  );

  htb_req_xbar u_req_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grant_port      (grant_port),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .eng_req_valid   (eng_req_valid),
    .eng_req_data    (eng_req_data),
    .order_push      (order_push),
    .order_push_port (order_push_port)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_order
    htb_order_fifo u_order_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (order_push[e]),
      .push_port  (order_push_port[e*PORT_W +: PORT_W]),
      .pop        (order_pop[e]),
      .next_port  (order_port[e*PORT_W +: PORT_W]),
      .next_valid (order_valid[e])
    );
  end

  htb_rsp_xbar u_rsp_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eng_enable     (eng_enable),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_data   (eng_rsp_data),
    .eng_rsp_credit (eng_rsp_credit),
    .order_port     (order_port),
    .order_valid    (order_valid),
    .order_pop      (order_pop),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_head_slot  (rsp_head_slot),
    .stray_count    (stray_count)
  );

endmodule

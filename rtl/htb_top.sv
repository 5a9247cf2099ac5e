module htb_top
  import htb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_PORTS-1:0]       scan_in,
  output logic [SCAN_PORTS-1:0]       scan_out,

  // host ports 0 to 7
  input  logic                        host0_req_tvalid,
  output logic                        host0_req_tready,
  input  logic [DESC_W-1:0]           host0_req_tdata,
  output logic                        host0_rsp_tvalid,
  input  logic                        host0_rsp_tready,
  output logic [DESC_W-1:0]           host0_rsp_tdata,
  output logic [1:0]                  host0_rsp_tuser,

  input  logic                        host1_req_tvalid,
  output logic                        host1_req_tready,
  input  logic [DESC_W-1:0]           host1_req_tdata,
  output logic                        host1_rsp_tvalid,
  input  logic                        host1_rsp_tready,
  output logic [DESC_W-1:0]           host1_rsp_tdata,
  output logic [1:0]                  host1_rsp_tuser,

  input  logic                        host2_req_tvalid,
  output logic                        host2_req_tready,
  input  logic [DESC_W-1:0]           host2_req_tdata,
  output logic                        host2_rsp_tvalid,
  input  logic                        host2_rsp_tready,
  output logic [DESC_W-1:0]           host2_rsp_tdata,
  output logic [1:0]                  host2_rsp_tuser,

  input  logic                        host3_req_tvalid,
  output logic                        host3_req_tready,
  input  logic [DESC_W-1:0]           host3_req_tdata,
  output logic                        host3_rsp_tvalid,
  input  logic                        host3_rsp_tready,
  output logic [DESC_W-1:0]           host3_rsp_tdata,
  output logic [1:0]                  host3_rsp_tuser,

  input  logic                        host4_req_tvalid,
  output logic                        host4_req_tready,
  input  logic [DESC_W-1:0]           host4_req_tdata,
  output logic                        host4_rsp_tvalid,
  input  logic                        host4_rsp_tready,
  output logic [DESC_W-1:0]           host4_rsp_tdata,
  output logic [1:0]                  host4_rsp_tuser,

  input  logic                        host5_req_tvalid,
  output logic                        host5_req_tready,
  input  logic [DESC_W-1:0]           host5_req_tdata,
  output logic                        host5_rsp_tvalid,
  input  logic                        host5_rsp_tready,
  output logic [DESC_W-1:0]           host5_rsp_tdata,
  output logic [1:0]                  host5_rsp_tuser,

  input  logic                        host6_req_tvalid,
  output logic                        host6_req_tready,
  input  logic [DESC_W-1:0]           host6_req_tdata,
  output logic                        host6_rsp_tvalid,
  input  logic                        host6_rsp_tready,
  output logic [DESC_W-1:0]           host6_rsp_tdata,
  output logic [1:0]                  host6_rsp_tuser,

  input  logic                        host7_req_tvalid,
  output logic                        host7_req_tready,
  input  logic [DESC_W-1:0]           host7_req_tdata,
  output logic                        host7_rsp_tvalid,
  input  logic                        host7_rsp_tready,
  output logic [DESC_W-1:0]           host7_rsp_tdata,
  output logic [1:0]                  host7_rsp_tuser,

  // engines 0 to 3
  output logic                        eng0_req_valid,
  output logic [ENG_W-1:0]            eng0_req_data,
  input  logic                        eng0_req_credit,
  input  logic                        eng0_rsp_valid,
  input  logic [ENG_W-1:0]            eng0_rsp_data,
  output logic                        eng0_rsp_credit,

  output logic                        eng1_req_valid,
  output logic [ENG_W-1:0]            eng1_req_data,
  input  logic                        eng1_req_credit,
  input  logic                        eng1_rsp_valid,
  input  logic [ENG_W-1:0]            eng1_rsp_data,
  output logic                        eng1_rsp_credit,

  output logic                        eng2_req_valid,
  output logic [ENG_W-1:0]            eng2_req_data,
  input  logic                        eng2_req_credit,
  input  logic                        eng2_rsp_valid,
  input  logic [ENG_W-1:0]            eng2_rsp_data,
  output logic                        eng2_rsp_credit,

  output logic                        eng3_req_valid,
  output logic [ENG_W-1:0]            eng3_req_data,
  input  logic                        eng3_req_credit,
  input  logic                        eng3_rsp_valid,
  input  logic [ENG_W-1:0]            eng3_rsp_data,
  output logic                        eng3_rsp_credit,

  output logic                        eng_rst_n,

  // AHB-Lite slave
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        ahb_hsel,
  input  logic [15:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp
);

  localparam int PORT_W = $clog2(NUM_PORTS);

  // resets
  logic [NUM_PORTS-1:0]                  port_rst_n;
  logic                                  spine_rst_n;
  logic                                  control_rst_n;
  logic                                  hclk_rst_n;
  logic                                  eng_enable;
  logic                                  clk_ready;

  // partitions, packed by port
  logic [NUM_PORTS-1:0]                  disp_admit;
  logic [NUM_PORTS-1:0]                  disp_grant;
  logic [NUM_PORTS-1:0]                  disp_valid;
  logic [NUM_PORTS*ENG_W-1:0]            disp_data;
  logic [NUM_PORTS-1:0]                  rsp_valid;
  logic [NUM_PORTS*ENG_W-1:0]            rsp_data;
  logic [NUM_PORTS*SLOT_W-1:0]           rsp_head_slot;
  logic [NUM_PORTS-1:0]                  cfg_valid;
  logic                                  cfg_write;
  logic [CFG_ADDR_W-1:0]                 cfg_addr;
  logic [CFG_DATA_W-1:0]                 cfg_wdata;
  logic [NUM_PORTS-1:0]                  cfg_done;
  logic [NUM_PORTS*CFG_DATA_W-1:0]       cfg_rdata;
  logic [NUM_PORTS-1:0]                  init_done;
  logic [NUM_PORTS*PORT_SCAN_CHAINS-1:0] port_scan_out;

  // engines, packed by engine
  logic [NUM_ENGINES-1:0]                eng_req_valid;
  logic [NUM_ENGINES*ENG_W-1:0]          eng_req_data;
  logic [NUM_ENGINES-1:0]                eng_req_credit;
  logic [NUM_ENGINES-1:0]                eng_rsp_valid;
  logic [NUM_ENGINES*ENG_W-1:0]          eng_rsp_data;
  logic [NUM_ENGINES-1:0]                eng_rsp_credit;

  // top registers
  logic [CALENDAR_SLOTS*PORT_W-1:0]      cal_slot;
  logic [STRAY_W-1:0]                    stray_count;
  logic                                  reg_valid;
  logic                                  reg_done;
  logic [CFG_DATA_W-1:0]                 reg_rdata;

  // configuration path
  logic                                  bridge_idle;
  logic                                  bridge_start;
  logic                                  bridge_cancel;
  logic                                  bridge_write;
  logic [13:0]                           bridge_addr;
  logic [31:0]                           bridge_wdata;
  logic                                  bridge_done;
  logic                                  bridge_error;
  logic [31:0]                           bridge_rdata;
  logic                                  cross_req;
  logic                                  cross_req_tag;
  logic                                  cross_write;
  logic [13:0]                           cross_addr;
  logic [31:0]                           cross_wdata;
  logic                                  cross_ack;
  logic                                  cross_ack_tag;
  logic                                  cross_busy;
  logic                                  cross_error;
  logic [31:0]                           cross_rdata;
  logic                                  access_valid;
  logic                                  access_write;
  logic [13:0]                           access_addr;
  logic [31:0]                           access_wdata;
  logic                                  access_done;
  logic                                  access_error;
  logic [31:0]                           access_rdata;

  // the partitions' chains pass through; the top's own chains are stitched in the layout
  assign scan_out = {TOP_SCAN_CHAINS'(0), port_scan_out};

  // reset tree
  htb_reset_tree u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .init_done     (init_done),
    .port_rst_n    (port_rst_n),
    .spine_rst_n   (spine_rst_n),
    .control_rst_n (control_rst_n),
    .hclk_rst_n    (hclk_rst_n),
    .eng_rst_n     (eng_rst_n),
    .eng_enable    (eng_enable),
    .clk_ready     (clk_ready)
  );

  // host port partitions
  htb_port u_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n[0]),
    .port_id         (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host0_req_tvalid),
    .host_req_tready (host0_req_tready),
    .host_req_tdata  (host0_req_tdata),
    .host_rsp_tvalid (host0_rsp_tvalid),
    .host_rsp_tready (host0_rsp_tready),
    .host_rsp_tdata  (host0_rsp_tdata),
    .host_rsp_tuser  (host0_rsp_tuser),
    .disp_admit      (disp_admit[0]),
    .disp_grant      (disp_grant[0]),
    .disp_valid      (disp_valid[0]),
    .disp_data       (disp_data[0*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_data        (rsp_data[0*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[0*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[0]),
    .cfg_rdata       (cfg_rdata[0*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[0])
  );

  htb_port u_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n[1]),
    .port_id         (3'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host1_req_tvalid),
    .host_req_tready (host1_req_tready),
    .host_req_tdata  (host1_req_tdata),
    .host_rsp_tvalid (host1_rsp_tvalid),
    .host_rsp_tready (host1_rsp_tready),
    .host_rsp_tdata  (host1_rsp_tdata),
    .host_rsp_tuser  (host1_rsp_tuser),
    .disp_admit      (disp_admit[1]),
    .disp_grant      (disp_grant[1]),
    .disp_valid      (disp_valid[1]),
    .disp_data       (disp_data[1*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_data        (rsp_data[1*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[1*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[1]),
    .cfg_rdata       (cfg_rdata[1*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[1])
  );

  htb_port u_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n[2]),
    .port_id         (3'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host2_req_tvalid),
    .host_req_tready (host2_req_tready),
    .host_req_tdata  (host2_req_tdata),
    .host_rsp_tvalid (host2_rsp_tvalid),
    .host_rsp_tready (host2_rsp_tready),
    .host_rsp_tdata  (host2_rsp_tdata),
    .host_rsp_tuser  (host2_rsp_tuser),
    .disp_admit      (disp_admit[2]),
    .disp_grant      (disp_grant[2]),
    .disp_valid      (disp_valid[2]),
    .disp_data       (disp_data[2*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_data        (rsp_data[2*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[2*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[2]),
    .cfg_rdata       (cfg_rdata[2*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[2])
  );

  htb_port u_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n[3]),
    .port_id         (3'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host3_req_tvalid),
    .host_req_tready (host3_req_tready),
    .host_req_tdata  (host3_req_tdata),
    .host_rsp_tvalid (host3_rsp_tvalid),
    .host_rsp_tready (host3_rsp_tready),
    .host_rsp_tdata  (host3_rsp_tdata),
    .host_rsp_tuser  (host3_rsp_tuser),
    .disp_admit      (disp_admit[3]),
    .disp_grant      (disp_grant[3]),
    .disp_valid      (disp_valid[3]),
    .disp_data       (disp_data[3*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_data        (rsp_data[3*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[3*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[3]),
    .cfg_rdata       (cfg_rdata[3*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[3])
  );

  htb_port u_port4 (
    .clk             (clk),
    .rst_n           (port_rst_n[4]),
    .port_id         (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host4_req_tvalid),
    .host_req_tready (host4_req_tready),
    .host_req_tdata  (host4_req_tdata),
    .host_rsp_tvalid (host4_rsp_tvalid),
    .host_rsp_tready (host4_rsp_tready),
    .host_rsp_tdata  (host4_rsp_tdata),
    .host_rsp_tuser  (host4_rsp_tuser),
    .disp_admit      (disp_admit[4]),
    .disp_grant      (disp_grant[4]),
    .disp_valid      (disp_valid[4]),
    .disp_data       (disp_data[4*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_data        (rsp_data[4*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[4*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[4]),
    .cfg_rdata       (cfg_rdata[4*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[4])
  );

  htb_port u_port5 (
    .clk             (clk),
    .rst_n           (port_rst_n[5]),
    .port_id         (3'd5),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host5_req_tvalid),
    .host_req_tready (host5_req_tready),
    .host_req_tdata  (host5_req_tdata),
    .host_rsp_tvalid (host5_rsp_tvalid),
    .host_rsp_tready (host5_rsp_tready),
    .host_rsp_tdata  (host5_rsp_tdata),
    .host_rsp_tuser  (host5_rsp_tuser),
    .disp_admit      (disp_admit[5]),
    .disp_grant      (disp_grant[5]),
    .disp_valid      (disp_valid[5]),
    .disp_data       (disp_data[5*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_data        (rsp_data[5*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[5*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[5]),
    .cfg_rdata       (cfg_rdata[5*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[5])
  );

  htb_port u_port6 (
    .clk             (clk),
    .rst_n           (port_rst_n[6]),
    .port_id         (3'd6),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host6_req_tvalid),
    .host_req_tready (host6_req_tready),
    .host_req_tdata  (host6_req_tdata),
    .host_rsp_tvalid (host6_rsp_tvalid),
    .host_rsp_tready (host6_rsp_tready),
    .host_rsp_tdata  (host6_rsp_tdata),
    .host_rsp_tuser  (host6_rsp_tuser),
    .disp_admit      (disp_admit[6]),
    .disp_grant      (disp_grant[6]),
    .disp_valid      (disp_valid[6]),
    .disp_data       (disp_data[6*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_data        (rsp_data[6*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[6*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[6]),
    .cfg_rdata       (cfg_rdata[6*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[6])
  );

  htb_port u_port7 (
    .clk             (clk),
    .rst_n           (port_rst_n[7]),
    .port_id         (3'd7),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out        (port_scan_out[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .host_req_tvalid (host7_req_tvalid),
    .host_req_tready (host7_req_tready),
    .host_req_tdata  (host7_req_tdata),
    .host_rsp_tvalid (host7_rsp_tvalid),
    .host_rsp_tready (host7_rsp_tready),
    .host_rsp_tdata  (host7_rsp_tdata),
    .host_rsp_tuser  (host7_rsp_tuser),
    .disp_admit      (disp_admit[7]),
    .disp_grant      (disp_grant[7]),
    .disp_valid      (disp_valid[7]),
    .disp_data       (disp_data[7*ENG_W +: ENG_W]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_data        (rsp_data[7*ENG_W +: ENG_W]),
    .rsp_head_slot   (rsp_head_slot[7*SLOT_W +: SLOT_W]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done[7]),
    .cfg_rdata       (cfg_rdata[7*CFG_DATA_W +: CFG_DATA_W]),
    .init_done       (init_done[7])
  );

  // engine pins, registered inside the spine
  assign eng0_req_valid = eng_req_valid[0];
  assign eng0_req_data = eng_req_data[0*ENG_W +: ENG_W];
  assign eng0_rsp_credit = eng_rsp_credit[0];
  assign eng1_req_valid = eng_req_valid[1];
  assign eng1_req_data = eng_req_data[1*ENG_W +: ENG_W];
  assign eng1_rsp_credit = eng_rsp_credit[1];
  assign eng2_req_valid = eng_req_valid[2];
  assign eng2_req_data = eng_req_data[2*ENG_W +: ENG_W];
  assign eng2_rsp_credit = eng_rsp_credit[2];
  assign eng3_req_valid = eng_req_valid[3];
  assign eng3_req_data = eng_req_data[3*ENG_W +: ENG_W];
  assign eng3_rsp_credit = eng_rsp_credit[3];
  assign eng_req_credit = {eng3_req_credit, eng2_req_credit, eng1_req_credit, eng0_req_credit};
  assign eng_rsp_valid = {eng3_rsp_valid, eng2_rsp_valid, eng1_rsp_valid, eng0_rsp_valid};
  assign eng_rsp_data = {eng3_rsp_data, eng2_rsp_data, eng1_rsp_data, eng0_rsp_data};

  // scheduler, crossbars and engine registers
  htb_spine u_spine (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .eng_enable     (eng_enable),
    .disp_admit     (disp_admit),
    .disp_grant     (disp_grant),
    .disp_valid     (disp_valid),
    .disp_data      (disp_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_head_slot  (rsp_head_slot),
    .eng_req_valid  (eng_req_valid),
    .eng_req_data   (eng_req_data),
    .eng_req_credit (eng_req_credit),
    .eng_rsp_valid  (eng_rsp_valid),
    .eng_rsp_data   (eng_rsp_data),
    .eng_rsp_credit (eng_rsp_credit),
    .cal_slot       (cal_slot),
    .stray_count    (stray_count)
  );

  // AHB-Lite slave, hclk
  htb_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hrst_n        (hclk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_ready     (clk_ready),
    .bridge_idle   (bridge_idle),
    .bridge_start  (bridge_start),
    .bridge_cancel (bridge_cancel),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  // clock domain crossing
  htb_cfg_bridge_hclk u_bridge_hclk (
    .hclk        (hclk),
    .hrst_n      (hclk_rst_n),
    .idle        (bridge_idle),
    .start       (bridge_start),
    .cancel      (bridge_cancel),
    .start_write (bridge_write),
    .start_addr  (bridge_addr),
    .start_wdata (bridge_wdata),
    .done        (bridge_done),
    .done_error  (bridge_error),
    .done_rdata  (bridge_rdata),
    .req         (cross_req),
    .req_tag     (cross_req_tag),
    .hold_write  (cross_write),
    .hold_addr   (cross_addr),
    .hold_wdata  (cross_wdata),
    .ack         (cross_ack),
    .ack_tag     (cross_ack_tag),
    .clk_busy    (cross_busy),
    .rsp_error   (cross_error),
    .rsp_rdata   (cross_rdata)
  );

  htb_cfg_bridge_clk u_bridge_clk (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .req          (cross_req),
    .req_tag      (cross_req_tag),
    .hold_write   (cross_write),
    .hold_addr    (cross_addr),
    .hold_wdata   (cross_wdata),
    .ack          (cross_ack),
    .ack_tag      (cross_ack_tag),
    .busy         (cross_busy),
    .rsp_error    (cross_error),
    .rsp_rdata    (cross_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // configuration routing, clk
  htb_cfg_master u_cfg_master (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .clk_ready    (clk_ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .reg_valid    (reg_valid),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata)
  );

  htb_top_regs u_top_regs (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .reg_valid   (reg_valid),
    .reg_write   (cfg_write),
    .reg_word    (cfg_addr[8:2]),
    .reg_wdata   (cfg_wdata[PORT_W-1:0]),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .stray_count (stray_count),
    .cal_slot    (cal_slot)
  );

endmodule

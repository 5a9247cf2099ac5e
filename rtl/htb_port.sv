module htb_port
  import htb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            port_id,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // host request, AXI4-Stream slave
  input  logic                  host_req_tvalid,
  output logic                  host_req_tready,
  input  logic [DESC_W-1:0]     host_req_tdata,

  // host response, AXI4-Stream master
  output logic                  host_rsp_tvalid,
  input  logic                  host_rsp_tready,
  output logic [DESC_W-1:0]     host_rsp_tdata,
  output logic [1:0]            host_rsp_tuser,

  // dispatch to the scheduler
  output logic                  disp_admit,
  input  logic                  disp_grant,
  output logic                  disp_valid,
  output logic [ENG_W-1:0]      disp_data,

  // responses from the crossbar
  input  logic                  rsp_valid,
  input  logic [ENG_W-1:0]      rsp_data,
  output logic [SLOT_W-1:0]     rsp_head_slot,

  // configuration bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_done,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  output logic                  init_done
);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // policer entry and outcome
  logic                  slot_valid;
  logic [OP_W-1:0]       slot_op;
  logic [CLASS_W-1:0]    slot_class;
  logic [BYTES_W-1:0]    slot_bytes;
  logic                  outcome_valid;
  logic [OP_W-1:0]       outcome_op;
  logic                  outcome_admit;
  logic [1:0]            outcome_status;
  logic [CFG_DATA_W-1:0] outcome_rdata;
  logic [DESC_W-1:0]     outcome_descriptor;
  logic                  outcome_police;
  logic                  init_busy;
  logic                  pipeline_empty;
  logic [1:0]            ecc_single;
  logic [1:0]            ecc_double;

  assign outcome_police = outcome_valid && outcome_op == OP_POLICE;

  // configuration requests
  logic                  insert_start;
  logic [OP_W-1:0]       insert_op;
  logic [CLASS_W-1:0]    insert_class;
  logic [CFG_DATA_W-1:0] insert_wdata;
  logic                  drain_start;
  logic                  drain_done;
  logic                  raw_write;
  logic                  raw_config;
  logic [CLASS_W-1:0]    raw_class;
  logic [WORD_W-1:0]     raw_word;
  logic                  agg_write;
  logic [27:0]           agg_wdata;
  logic [27:0]           agg_cfg;

  // returns
  logic                  slot_release;
  logic                  queue_release;
  logic [SLOT_W-1:0]     allocate_slot;
  logic                  slot_error;
  logic [SLOT_W-1:0]     slot_error_slot;

  htb_ingress u_ingress (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .host_req_tvalid    (host_req_tvalid),
    .host_req_tready    (host_req_tready),
    .host_req_tdata     (host_req_tdata),
    .insert_start       (insert_start),
    .insert_op          (insert_op),
    .insert_class       (insert_class),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .raw_write          (raw_write),
    .slot_valid         (slot_valid),
    .slot_op            (slot_op),
    .slot_class         (slot_class),
    .slot_bytes         (slot_bytes),
    .init_busy          (init_busy),
    .pipeline_empty     (pipeline_empty),
    .outcome_valid      (outcome_valid),
    .outcome_op         (outcome_op),
    .outcome_admit      (outcome_admit),
    .outcome_descriptor (outcome_descriptor),
    .slot_release       (slot_release),
    .queue_release      (queue_release)
  );

  htb_policer u_policer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .in_valid       (slot_valid),
    .in_op          (slot_op),
    .in_class       (slot_class),
    .in_bytes       (slot_bytes),
    .in_wdata       (insert_wdata),
    .out_valid      (outcome_valid),
    .out_op         (outcome_op),
    .out_admit      (outcome_admit),
    .out_status     (outcome_status),
    .out_rdata      (outcome_rdata),
    .agg_write      (agg_write),
    .agg_wdata      (agg_wdata),
    .agg_cfg        (agg_cfg),
    .raw_write      (raw_write),
    .raw_config     (raw_config),
    .raw_class      (raw_class),
    .raw_word       (raw_word),
    .pipeline_empty (pipeline_empty),
    .ecc_single     (ecc_single),
    .ecc_double     (ecc_double),
    .init_busy      (init_busy)
  );

  htb_cfg_slave u_cfg_slave (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_id         (port_id),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .init_done       (init_done),
    .insert_start    (insert_start),
    .insert_op       (insert_op),
    .insert_class    (insert_class),
    .insert_wdata    (insert_wdata),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .raw_config      (raw_config),
    .raw_class       (raw_class),
    .raw_word        (raw_word),
    .init_busy       (init_busy),
    .outcome_valid   (outcome_valid),
    .outcome_op      (outcome_op),
    .outcome_rdata   (outcome_rdata),
    .agg_write       (agg_write),
    .agg_wdata       (agg_wdata),
    .agg_cfg         (agg_cfg),
    .ecc_single      (ecc_single),
    .ecc_double      (ecc_double),
    .slot_error      (slot_error),
    .slot_error_slot (slot_error_slot)
  );

  htb_admit_queue u_admit_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .write            (outcome_police && outcome_admit),
    .write_descriptor (outcome_descriptor),
    .write_slot       (allocate_slot),
    .disp_admit       (disp_admit),
    .disp_grant       (disp_grant),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data),
    .granted          (queue_release)
  );

  htb_reorder u_reorder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .allocate        (outcome_police),
    .allocate_admit  (outcome_admit),
    .allocate_status (outcome_status),
    .allocate_slot   (allocate_slot),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_head_slot   (rsp_head_slot),
    .host_rsp_tvalid (host_rsp_tvalid),
    .host_rsp_tready (host_rsp_tready),
    .host_rsp_tdata  (host_rsp_tdata),
    .host_rsp_tuser  (host_rsp_tuser),
    .slot_release    (slot_release),
    .slot_error      (slot_error),
    .slot_error_slot (slot_error_slot)
  );

endmodule

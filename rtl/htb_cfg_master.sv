module htb_cfg_master
  import htb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clk_ready,

  // from the bridge
  input  logic                            access_valid,
  input  logic                            access_write,
  input  logic [13:0]                     access_addr,
  input  logic [31:0]                     access_wdata,
  output logic                            access_done,
  output logic                            access_error,
  output logic [31:0]                     access_rdata,

  // partitions
  output logic [NUM_PORTS-1:0]            cfg_valid,
  output logic                            cfg_write,
  output logic [CFG_ADDR_W-1:0]           cfg_addr,
  output logic [CFG_DATA_W-1:0]           cfg_wdata,
  input  logic [NUM_PORTS-1:0]            cfg_done,
  input  logic [NUM_PORTS*CFG_DATA_W-1:0] cfg_rdata,

  // top registers, on the shared write, address and data
  output logic                            reg_valid,
  input  logic                            reg_done,
  input  logic [CFG_DATA_W-1:0]           reg_rdata
);

  localparam logic [3:0] REGION_TOP = 4'h8;
  localparam logic [3:0] REGION_BROADCAST = 4'h9;

  logic                  launch;
  logic [3:0]            region;
  logic                  routed;
  logic [2:0]            port_index;
  logic [NUM_PORTS-1:0]  port_select;
  logic [NUM_PORTS:0]    pending;
  logic [NUM_PORTS-1:0]  done_q;
  logic [CFG_DATA_W-1:0] port_rdata;
  logic [CFG_DATA_W-1:0] rdata_q;

  // The bridge data crosses from hclk, so it goes into registers enabled by
  // access_valid and the routing is decoded from the copies a cycle later.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      region <= access_addr[13:10];
      cfg_write <= access_write;
      cfg_addr <= {access_addr[9:0], 2'b00};
      cfg_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= access_valid;
    end
  end

  assign routed = !region[3] || region == REGION_TOP || region == REGION_BROADCAST;

  assign port_index = region[2:0];
  assign port_select = (region == REGION_BROADCAST) ? '1 : (region[3] ? '0 : NUM_PORTS'(1) << port_index);

  // returned data, zero from a partition that is not answering
  always_comb begin
    port_rdata = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_rdata = port_rdata | (cfg_rdata[p*CFG_DATA_W +: CFG_DATA_W] & {CFG_DATA_W{cfg_done[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= port_rdata;
  end

  // request out, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      reg_valid <= 1'b0;
    end else begin
      cfg_valid <= '0;
      reg_valid <= 1'b0;
      if (launch && clk_ready) begin
        cfg_valid <= port_select;
        reg_valid <= (region == REGION_TOP);
      end
    end
  end

  // One bit per partition and one for the top registers. A broadcast
  // completes when the last of its eight partitions has answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      if (launch) begin
        if (clk_ready && routed) begin
          pending <= {region == REGION_TOP, port_select};
        end else begin
          access_done <= 1'b1;
          access_error <= 1'b1;
        end
      end else if (pending != '0) begin
        pending <= pending & ~{reg_done, done_q};
        if ((pending & ~{reg_done, done_q}) == '0) begin
          access_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_done) begin
      access_rdata <= reg_rdata;
    end else begin
      access_rdata <= rdata_q;
    end
  end

endmodule

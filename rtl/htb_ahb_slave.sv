module htb_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // clk domain status
  input  logic        clk_ready,

  // bridge
  input  logic        bridge_idle,
  output logic        bridge_start,
  output logic        bridge_cancel,
  output logic        bridge_write,
  output logic [13:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_CHECK,
    S_ISSUE,
    S_WAIT,
    S_RESULT,
    S_ERROR
  } state_t;

  // word address regions
  localparam logic [3:0] REGION_TOP = 4'h8;
  localparam logic [3:0] REGION_BROADCAST = 4'h9;
  localparam logic [9:0] WORD_AGG_CFG = 10'h300;
  localparam logic [9:0] WORD_STATUS = 10'h040;
  localparam logic [9:0] WORD_ENG_STRAY = 10'h041;
  localparam logic [9:0] WORD_ID = 10'h042;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        take;
  logic        ready_sync;
  logic        reset_seen;

  // address phase
  logic [13:0] addr_q;
  logic        write_q;
  logic        size_ok_q;

  // data phase checks
  logic [3:0]  region;
  logic [9:0]  word;
  logic        in_port;
  logic        in_broadcast;
  logic        in_top;
  logic        class_pair;
  logic        state_pair;
  logic        counter_pair;
  logic        port_misc;
  logic        calendar_word;
  logic        top_word;
  logic        mapped;
  logic        read_only;
  logic        rule_checked;
  logic        rule_broken;
  logic        decode_error_q;
  logic        rule_error_q;
  logic        status_q;
  logic        status_clear_q;
  logic        check_error;
  logic        result_error;
  logic        issue;

  htb_sync u_ready_sync (
    .clk      (hclk),
    .async_in (clk_ready),
    .sync_out (ready_sync)
  );

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];

  // The synchronizer holds the reset for two hclk edges after the pin rises,
  // while a master that treats hresetn as synchronous presents its first
  // address phase one edge after the pin. The reset state therefore takes an
  // address phase as S_IDLE does, and a master in reset only drives IDLE.
  assign take = accept && (state == S_IDLE || !hrst_n);

  // address phase capture
  always_ff @(posedge hclk) begin
    if (take) begin
      addr_q <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
      size_ok_q <= (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
    end
  end

  // register map decode
  assign region = addr_q[13:10];
  assign word = addr_q[9:0];
  assign in_port = !region[3];
  assign in_broadcast = (region == REGION_BROADCAST);
  assign in_top = (region == REGION_TOP);
  assign class_pair = (word[9:8] == 2'b00);
  assign state_pair = (word[9:8] == 2'b01);
  assign counter_pair = (word[9:8] == 2'b10);
  assign port_misc = (word[9:8] == 2'b11) && (word[7:0] <= 8'd7);
  assign calendar_word = (word[9:6] == 4'd0);
  assign top_word = calendar_word || word == WORD_STATUS || word == WORD_ENG_STRAY || word == WORD_ID;
  assign mapped = ((in_port || in_broadcast) && (class_pair || state_pair || counter_pair || port_misc)) || (in_top && top_word);
  assign read_only = ((in_port || in_broadcast) && counter_pair) || (in_top && word == WORD_ID);

  // CLASS_C, CLASS_P and AGG_CFG writes, ports and broadcast
  assign rule_checked = write_q && (in_port || in_broadcast) && (class_pair || word == WORD_AGG_CFG);
  assign rule_broken = (ahb_hwdata[31:28] != 4'd0) || ({ahb_hwdata[27:16], 11'd0} < {7'd0, ahb_hwdata[15:0]});

  // first data phase cycle, write data valid
  always_ff @(posedge hclk) begin
    if (state == S_DATA) begin
      decode_error_q <= !size_ok_q || !mapped || (write_q && read_only) || (in_broadcast && !write_q);
      rule_error_q <= rule_checked && rule_broken;
      status_q <= in_top && (word == WORD_STATUS);
      status_clear_q <= write_q && ahb_hwdata[1];
    end
  end

  assign check_error = decode_error_q || rule_error_q || (!status_q && !ready_sync);
  assign issue = (state == S_CHECK && !check_error && !status_q) || (state == S_ISSUE && ready_sync);
  assign bridge_start = issue && bridge_idle;

  // An access waiting on the bridge ends with ERROR as soon as the clk
  // domain is seen in reset, rather than holding the bus until rst_n ends.
  assign bridge_cancel = (state == S_WAIT) && !bridge_done && !ready_sync;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (accept) begin
          state_next = S_DATA;
        end
      end
      S_DATA: begin
        state_next = S_CHECK;
      end
      S_CHECK: begin
        if (check_error) begin
          state_next = S_ERROR;
        end else if (status_q) begin
          state_next = S_IDLE;
        end else if (bridge_idle) begin
          state_next = S_WAIT;
        end else begin
          state_next = S_ISSUE;
        end
      end
      S_ISSUE: begin
        if (!ready_sync) begin
          state_next = S_ERROR;
        end else if (bridge_idle) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (bridge_done) begin
          state_next = S_RESULT;
        end else if (!ready_sync) begin
          state_next = S_ERROR;
        end
      end
      S_RESULT: begin
        if (result_error) begin
          state_next = S_ERROR;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_ERROR: begin
        state_next = S_IDLE;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // registered responses
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      if (take) begin
        state <= S_DATA;
      end else begin
        state <= S_IDLE;
      end
      ahb_hreadyout <= !take;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE);
      ahb_hresp <= (state_next == S_ERROR) || (state == S_ERROR);
      if (state == S_CHECK && status_q && !write_q) begin
        ahb_hrdata <= {30'd0, reset_seen, ready_sync};
      end else if (state == S_WAIT && bridge_done && !write_q) begin
        ahb_hrdata <= bridge_rdata;
      end
    end
  end

  // bridge result, taken from the clk domain under bridge_done
  always_ff @(posedge hclk) begin
    if (state == S_WAIT && bridge_done) begin
      result_error <= bridge_error;
    end
  end

  // STATUS bit 1 is set in every cycle in which the clk domain is seen not
  // ready, so it also covers a reset during the initialization pass. It has
  // no reset of its own, because hresetn alone must leave it as it stands;
  // the rst_n reset that comes with every power-up defines it.
  always_ff @(posedge hclk) begin
    if (!ready_sync) begin
      reset_seen <= 1'b1;
    end else if (hrst_n && state == S_CHECK && status_q && !decode_error_q && status_clear_q) begin
      reset_seen <= 1'b0;
    end
  end

  // write data is held by the master through the wait states
  assign bridge_write = write_q;
  assign bridge_addr = addr_q;
  assign bridge_wdata = ahb_hwdata;

endmodule

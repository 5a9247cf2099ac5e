module htb_cfg_bridge_hclk (
  input  logic        hclk,
  input  logic        hrst_n,

  // slave side
  output logic        idle,
  input  logic        start,
  input  logic        cancel,
  input  logic        start_write,
  input  logic [13:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_rdata,

  // to the clk half
  output logic        req,
  output logic        req_tag,
  output logic        hold_write,
  output logic [13:0] hold_addr,
  output logic [31:0] hold_wdata,

  // from the clk half
  input  logic        ack,
  input  logic        ack_tag,
  input  logic        clk_busy,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [1:0] {
    S_SETTLE,
    S_IDLE,
    S_REQUEST,
    S_RELEASE
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       ack_tag_sync;
  logic       busy_sync;
  logic       far_idle;
  logic [1:0] settle_count;

  htb_sync #(.WIDTH(3)) u_sync (
    .clk      (hclk),
    .async_in ({ack, ack_tag, clk_busy}),
    .sync_out ({ack_sync, ack_tag_sync, busy_sync})
  );

  assign far_idle = !ack_sync && !busy_sync;
  assign idle = (state == S_IDLE) && far_idle;
  assign done = (state == S_REQUEST) && ack_sync && (ack_tag_sync == req_tag);

  // read data and error are held by the clk half while ack is high
  assign done_error = rsp_error;
  assign done_rdata = rsp_rdata;

  // After hresetn or a cancel the clk half may still pick up the request
  // that was dropped, and its busy flag takes up to three hclk cycles to
  // show here. Four idle cycles in a row are required before the next
  // request, and the new tag is the inverse of the last one the clk half
  // took.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= S_SETTLE;
      settle_count <= '0;
      req <= 1'b0;
      req_tag <= 1'b0;
    end else begin
      case (state)
        S_SETTLE: begin
          if (!far_idle) begin
            settle_count <= '0;
          end else if (settle_count == 2'd3) begin
            state <= S_IDLE;
            req_tag <= !ack_tag_sync;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end
        S_IDLE: begin
          if (start && far_idle) begin
            state <= S_REQUEST;
            req <= 1'b1;
          end
        end
        S_REQUEST: begin
          if (done) begin
            state <= S_RELEASE;
            req <= 1'b0;
          end else if (cancel) begin
            state <= S_SETTLE;
            settle_count <= '0;
            req <= 1'b0;
          end
        end
        S_RELEASE: begin
          // the tag changes at least one cycle before the next request rises
          if (!ack_sync) begin
            state <= S_IDLE;
            req_tag <= !req_tag;
          end
        end
        default: begin
          state <= S_SETTLE;
        end
      endcase
    end
  end

  // hold registers, no reset
  always_ff @(posedge hclk) begin
    if (state == S_IDLE && start && far_idle) begin
      hold_write <= start_write;
      hold_addr <= start_addr;
      hold_wdata <= start_wdata;
    end
  end

endmodule

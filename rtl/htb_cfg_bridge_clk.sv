module htb_cfg_bridge_clk (
  input  logic        clk,
  input  logic        rst_n,

  // from the hclk half
  input  logic        req,
  input  logic        req_tag,
  input  logic        hold_write,
  input  logic [13:0] hold_addr,
  input  logic [31:0] hold_wdata,

  // to the hclk half
  output logic        ack,
  output logic        ack_tag,
  output logic        busy,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // configuration master
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_ACCESS,
    S_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   req_tag_sync;

  htb_sync #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .async_in ({req, req_tag}),
    .sync_out ({req_sync, req_tag_sync})
  );

  // The tag is taken when the request is seen and the acknowledge rises at
  // least two cycles later, so the hclk half never pairs a new acknowledge
  // with an old tag. The acknowledge falls when the request falls or when a
  // request with the other tag replaces it, which is the case after hresetn
  // or after this domain was reset under a request already answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      access_valid <= 1'b0;
      ack <= 1'b0;
      ack_tag <= 1'b0;
      busy <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        S_IDLE: begin
          if (req_sync) begin
            state <= S_ACCESS;
            access_valid <= 1'b1;
            ack_tag <= req_tag_sync;
            busy <= 1'b1;
          end
        end
        S_ACCESS: begin
          if (access_done) begin
            state <= S_ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        S_ACKNOWLEDGE: begin
          if (!req_sync || req_tag_sync != ack_tag) begin
            state <= S_IDLE;
            ack <= 1'b0;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // response hold registers, no reset
  always_ff @(posedge clk) begin
    if (state == S_ACCESS && access_done) begin
      rsp_error <= access_error;
      rsp_rdata <= access_rdata;
    end
  end

  // The hold registers change only when the hclk half starts its next
  // request, so they are stable when the master registers them under
  // access_valid.
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

endmodule

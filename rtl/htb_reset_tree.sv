module htb_reset_tree
  import htb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 test_mode,
  input  logic [NUM_PORTS-1:0] init_done,
  output logic [NUM_PORTS-1:0] port_rst_n,
  output logic                 spine_rst_n,
  output logic                 control_rst_n,
  output logic                 hclk_rst_n,
  output logic                 eng_rst_n,
  output logic                 eng_enable,
  output logic                 clk_ready
);

  logic                 clk_rst_sync;
  logic [1:0]           release_stage;
  logic [NUM_PORTS-1:0] init_done_q;
  logic [NUM_PORTS-1:0] init_low_seen;
  logic                 all_ready;

  // pin synchronizers
  htb_reset_sync u_clk_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (clk_rst_sync)
  );

  // The hclk logic takes the synchronizer output without further stages, so
  // the slave leaves reset in the same cycle as a master that synchronizes
  // hresetn with two flops and can take that master's first transfer.
  htb_reset_sync u_hclk_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .test_mode   (test_mode),
    .rst_n_sync  (hclk_rst_n)
  );

  // release pipeline, asserted in one cycle
  always_ff @(posedge clk) begin
    if (!clk_rst_sync) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // one register per destination
  always_ff @(posedge clk) begin
    if (!clk_rst_sync) begin
      port_rst_n <= '0;
      spine_rst_n <= 1'b0;
      control_rst_n <= 1'b0;
    end else begin
      port_rst_n <= {NUM_PORTS{release_stage[1]}};
      spine_rst_n <= release_stage[1];
      control_rst_n <= release_stage[1];
    end
  end

  // A partition drops init_done some cycles after its reset starts, so a
  // stale high level from before a reset must not release the engines. Each
  // partition's flag needs a low level seen at its pin after this reset,
  // which is why the flag samples init_done and not the cleared init_done_q.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      init_done_q <= '0;
      init_low_seen <= '0;
    end else begin
      init_done_q <= init_done;
      init_low_seen <= init_low_seen | ~init_done;
    end
  end

  assign all_ready = &(init_low_seen & init_done_q);

  // engine reset and ready copies
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      eng_rst_n <= 1'b0;
      eng_enable <= 1'b0;
      clk_ready <= 1'b0;
    end else begin
      eng_rst_n <= all_ready;
      eng_enable <= all_ready;
      clk_ready <= all_ready;
    end
  end

endmodule

module htb_bucket_prepare
  import htb_pkg::*;
(
  input  logic [RATE_W-1:0]   rate,
  input  logic [TOKEN_W-1:0]  full,
  input  logic [TOKEN_W-1:0]  need,

  // refill of the stored word
  input  logic                from_memory,
  input  logic [REFILL_W-1:0] refill_sum,
  input  logic [REFILL_W-1:0] refill_carry,
  input  logic                idle_full,

  // result two cycles old, or a refill prepared in S3 from three to five cycles old
  input  logic                from_near,
  input  logic [TOKEN_W-1:0]  near_tokens,
  input  logic [BUCKET_W-1:0] far_prior,

  output logic [BUCKET_W-1:0] prior,
  output logic [BUCKET_W-1:0] threshold,
  output logic [BUCKET_W-1:0] saturate_at,
  output logic [BUCKET_W-1:0] charged_full
);

  logic [REFILL_W-1:0] memory_sum;
  logic [REFILL_W-1:0] memory_excess;
  logic                memory_saturated;
  logic [BUCKET_W-1:0] near_prior;

  // loop constants
  assign saturate_at = BUCKET_W'(full) - BUCKET_W'(rate);
  assign threshold = BUCKET_W'(need) - BUCKET_W'(rate);
  assign charged_full = BUCKET_W'(full) - BUCKET_W'(need);

  // tokens one cycle before the slot's time, at most the burst less one cycle of rate
  // the saturation test is a second sum beside the first, so the two carry chains run in parallel
  assign memory_sum = refill_sum + refill_carry;
  assign memory_excess = refill_sum + refill_carry + REFILL_W'(rate) - REFILL_W'(full);
  assign memory_saturated = idle_full || !memory_excess[REFILL_W-1];

  htb_history_refill u_near (
    .rate   (rate),
    .full   (full),
    .tokens (near_tokens),
    .steps  (3'd1),
    .prior  (near_prior)
  );

  always_comb begin
    if (from_memory) begin
      prior = memory_saturated ? saturate_at : memory_sum[BUCKET_W-1:0];
    end else if (from_near) begin
      prior = near_prior;
    end else begin
      prior = far_prior;
    end
  end

endmodule

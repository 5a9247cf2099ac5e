module htb_history_refill
  import htb_pkg::*;
(
  input  logic [RATE_W-1:0]   rate,
  input  logic [TOKEN_W-1:0]  full,
  input  logic [TOKEN_W-1:0]  tokens,
  input  logic [2:0]          steps,
  output logic [BUCKET_W-1:0] prior
);

  logic [BUCKET_W-1:0] once;
  logic [BUCKET_W-1:0] more;
  logic [BUCKET_W-1:0] sum;
  logic [BUCKET_W-1:0] excess;

  // tokens of a recent result plus one to four steps of rate, at most the burst less one step
  assign once = steps[0] ? BUCKET_W'(rate) : '0;
  assign more = steps[2] ? BUCKET_W'({rate, 2'b0}) : steps[1] ? BUCKET_W'({rate, 1'b0}) : '0;
  assign sum = BUCKET_W'(tokens) + once + more;

  // the limit test is a second sum beside the first, so the two carry chains run in parallel
  assign excess = BUCKET_W'(tokens) + once + more + BUCKET_W'(rate) - BUCKET_W'(full);
  assign prior = excess[BUCKET_W-1] ? sum : BUCKET_W'(full) - BUCKET_W'(rate);

endmodule

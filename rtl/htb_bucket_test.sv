module htb_bucket_test
  import htb_pkg::*;
(
  input  logic                loop_select,
  input  logic [TOKEN_W-1:0]  loop_tokens,
  input  logic [BUCKET_W-1:0] prior,
  input  logic [BUCKET_W-1:0] threshold,
  input  logic [BUCKET_W-1:0] saturate_at,
  input  logic [BUCKET_W-1:0] charged_full,
  input  logic [RATE_W-1:0]   rate,
  input  logic [TOKEN_W-1:0]  full,
  output logic                conform,
  output logic [TOKEN_W-1:0]  refilled,
  output logic [TOKEN_W-1:0]  charged
);

  logic [BUCKET_W-1:0] tokens;
  logic [BUCKET_W-1:0] remainder;
  logic [BUCKET_W-1:0] raised;
  logic                below_saturation;

  assign tokens = loop_select ? BUCKET_W'(loop_tokens) : prior;

  // one subtraction, its sign and the saturation compare
  assign remainder = tokens - threshold;
  assign raised = tokens + BUCKET_W'(rate);
  assign below_saturation = $signed(tokens) < $signed(saturate_at);
  assign conform = !remainder[BUCKET_W-1] && !charged_full[BUCKET_W-1];

  assign refilled = below_saturation ? raised[TOKEN_W-1:0] : full;
  assign charged = below_saturation ? remainder[TOKEN_W-1:0] : charged_full[TOKEN_W-1:0];

endmodule

module htb_refill
  import htb_pkg::*;
(
  input  logic [TIME_W-1:0]   elapsed,
  input  logic [RATE_W-1:0]   rate,
  input  logic [RATE_W-1:0]   rate_less,
  input  logic [TOKEN_W-1:0]  tokens,
  output logic [REFILL_W-1:0] sum,
  output logic [REFILL_W-1:0] carry
);

  localparam int ROWS = RATE_W + 2;
  localparam int LEVELS = 6;

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // one row array per level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [REFILL_W-1:0] rows [ROWS];
  end

  // partial products, stored tokens and the rate taken off once
  for (genvar i = 0; i < RATE_W; i++) begin : g_partial
    assign g_level[0].rows[i] = REFILL_W'(elapsed & {TIME_W{rate[i]}}) << i;
  end

  assign g_level[0].rows[RATE_W] = REFILL_W'(tokens);
  assign g_level[0].rows[RATE_W+1] = ~REFILL_W'(rate_less);

  // carry-save reduction to two rows
  for (genvar l = 0; l < LEVELS; l++) begin : g_reduce
    localparam int IN = rows_after(l);
    localparam int OUT = rows_after(l + 1);

    for (genvar g = 0; g < IN / 3; g++) begin : g_csa
      logic [REFILL_W-1:0] a;
      logic [REFILL_W-1:0] b;
      logic [REFILL_W-1:0] c;

      assign a = g_level[l].rows[3*g];
      assign b = g_level[l].rows[3*g+1];
      assign c = g_level[l].rows[3*g+2];
      assign g_level[l+1].rows[2*g] = a ^ b ^ c;
      assign g_level[l+1].rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < IN % 3; k++) begin : g_pass
      assign g_level[l+1].rows[2*(IN/3)+k] = g_level[l].rows[3*(IN/3)+k];
    end

    for (genvar k = OUT; k < ROWS; k++) begin : g_unused
      assign g_level[l+1].rows[k] = '0;
    end
  end

  // the last level is a full adder row, so bit 0 of its carry is free for the +1 of the negated rate
  // sum bits 28 and 29 are always one and carry bit 29 is always zero
  assign sum = g_level[LEVELS].rows[0];
  assign carry = {g_level[LEVELS].rows[1][REFILL_W-1:1], 1'b1};

endmodule

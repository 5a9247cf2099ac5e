module htb_secded_dec
  import htb_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  output logic [DATA_W-1:0] data,
  output logic              single_error,
  output logic              double_error
);

  function automatic logic [DATA_W-1:0][SYNDROME_W-1:0] data_positions();
    int position;
    position = 3;
    for (int j = 0; j < DATA_W; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      data_positions[j] = SYNDROME_W'(position);
      position++;
    end
  endfunction

  localparam logic [DATA_W-1:0][SYNDROME_W-1:0] POSITION = data_positions();

  logic [WORD_W-1:0]     expected;
  logic [SYNDROME_W-1:0] syndrome;
  logic                  parity;

  htb_secded_enc u_check (
    .data (word[DATA_W-1:0]),
    .word (expected)
  );

  // bit 62 sits at position 63, so it belongs to every check group
  assign syndrome = expected[DATA_W +: SYNDROME_W] ^ word[DATA_W +: SYNDROME_W] ^ {SYNDROME_W{word[WORD_W-2]}};
  assign parity = ^word;

  assign single_error = parity;
  assign double_error = !parity && syndrome != '0;

  // correction
  for (genvar j = 0; j < DATA_W; j++) begin : g_correct
    assign data[j] = word[j] ^ (parity && syndrome == POSITION[j]);
  end

endmodule

module htb_secded_enc
  import htb_pkg::*;
(
  input  logic [DATA_W-1:0] data,
  output logic [WORD_W-1:0] word
);

  // data bit j takes the j-th position from 3 upward that is not a power of two
  function automatic logic [SYNDROME_W-1:0][DATA_W-1:0] check_groups();
    int position;
    position = 3;
    check_groups = '0;
    for (int j = 0; j < DATA_W; j++) begin
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < SYNDROME_W; i++) begin
        check_groups[i][j] = position[i];
      end
      position++;
    end
  endfunction

  localparam logic [SYNDROME_W-1:0][DATA_W-1:0] GROUP = check_groups();

  logic [SYNDROME_W-1:0] check;

  for (genvar i = 0; i < SYNDROME_W; i++) begin : g_check
    assign check[i] = ^(data & GROUP[i]);
  end

  assign word[DATA_W-1:0] = data;
  assign word[DATA_W +: SYNDROME_W] = check;
  assign word[WORD_W-2] = 1'b0;
  assign word[WORD_W-1] = ^{check, data};

endmodule

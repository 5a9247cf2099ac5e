package htb_tb_pkg;

  import htb_pkg::*;

  // descriptor tag written by the host models
  localparam int TAG_PORT_LSB = 61;
  localparam int TAG_UID_LSB = 32;

  // access kinds whose pipeline slot the scoreboard finds in the port's stream
  localparam int SLOT_NONE = 0;
  localparam int SLOT_WRITE_C = 1;
  localparam int SLOT_WRITE_P = 2;
  localparam int SLOT_READ = 3;
  localparam int SLOT_RAW = 4;

  // register offsets
  localparam logic [15:0] CAL_BASE = 16'h8000;
  localparam logic [15:0] STATUS = 16'h8100;
  localparam logic [15:0] ENG_STRAY = 16'h8104;
  localparam logic [15:0] ID = 16'h8108;
  localparam logic [15:0] BROADCAST = 16'h9000;
  localparam logic [31:0] ID_VALUE = 32'h4854_4231;
  localparam logic [15:0] RAW_CLASS = 16'hc14;
  localparam logic [15:0] RAW_CONFIG_LO = 16'hc18;
  localparam logic [15:0] RAW_CONFIG_HI = 16'hc1c;

  function automatic logic [15:0] port_base(int port);
    return 16'(port * 16'h1000);
  endfunction

  function automatic logic [15:0] class_c(int cls);
    return 16'(cls * 8);
  endfunction

  function automatic logic [15:0] class_p(int cls);
    return 16'(cls * 8 + 4);
  endfunction

  function automatic logic [15:0] state_lo(int cls);
    return 16'(16'h400 + cls * 8);
  endfunction

  function automatic logic [15:0] state_hi(int cls);
    return 16'(16'h404 + cls * 8);
  endfunction

  function automatic logic [15:0] green(int cls);
    return 16'(16'h800 + cls * 8);
  endfunction

  function automatic logic [15:0] dropped(int cls);
    return 16'(16'h804 + cls * 8);
  endfunction

  function automatic logic [31:0] rate_pair(int burst, int rate);
    return {4'd0, 12'(rate), 16'(burst)};
  endfunction

  function automatic bit pair_legal(int burst, int rate);
    return longint'(burst) <= longint'(rate) * 2048;
  endfunction

  // what an engine model answers, so that every check can recompute it
  function automatic logic [DESC_W-1:0] engine_result(logic [SLOT_W-1:0] slot, logic [DESC_W-1:0] descriptor);
    /* verilator no_inline_task */
    logic [DESC_W-1:0] rotated;
    rotated = {descriptor[90:0], descriptor[127:91]};
    return rotated ^ 128'h9e37_79b9_7f4a_7c15_f39c_c060_5ced_c834 ^ {{18{slot}}, 2'b10};
  endfunction

  // extended hamming code of the stored words; the pure helpers stay out of line so that their unrolled
  // loops are not copied into every caller
  function automatic int data_position(int index);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int position = 3; position <= 62; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic logic [5:0] check_bits(logic [63:0] word);
    /* verilator no_inline_task */
    logic [5:0] check;
    check = '0;
    for (int j = 0; j < 56; j++) begin
      if (word[j]) begin
        check ^= 6'(data_position(j));
      end
    end
    if (word[62]) begin
      check ^= 6'd63;
    end
    return check;
  endfunction

  function automatic logic [63:0] secded_encode(logic [55:0] data);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = {8'd0, data};
    word[61:56] = check_bits(word);
    word[62] = 1'b0;
    word[63] = ^word[62:0];
    return word;
  endfunction

  // 0 clean, 1 single, 2 double
  function automatic int secded_class(logic [63:0] word);
    /* verilator no_inline_task */
    logic [5:0] syndrome;
    syndrome = check_bits(word) ^ word[61:56];
    if (^word) begin
      return 1;
    end
    return syndrome == 0 ? 0 : 2;
  endfunction

  function automatic logic [63:0] config_word(int committed_burst, int committed_rate, int peak_burst, int peak_rate);
    return secded_encode({12'(peak_rate), 16'(peak_burst), 12'(committed_rate), 16'(committed_burst)});
  endfunction

  function automatic logic [55:0] state_data(int tc, int tp, int stamp);
    return {16'(stamp), 20'(tp), 20'(tc)};
  endfunction

  function automatic logic [63:0] state_word(int tc, int tp, int stamp);
    return secded_encode(state_data(tc, tp, stamp));
  endfunction

endpackage

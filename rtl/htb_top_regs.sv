module htb_top_regs
  import htb_pkg::*;
#(
  localparam int PORT_W = $clog2(NUM_PORTS)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // access from the configuration master
  input  logic                             reg_valid,
  input  logic                             reg_write,
  input  logic [6:0]                       reg_word,
  input  logic [PORT_W-1:0]                reg_wdata,
  output logic                             reg_done,
  output logic [CFG_DATA_W-1:0]            reg_rdata,

  // spine
  input  logic [STRAY_W-1:0]               stray_count,
  output logic [CALENDAR_SLOTS*PORT_W-1:0] cal_slot
);

  localparam logic [6:0] WORD_ENG_STRAY = 7'h41;
  localparam logic [6:0] WORD_ID = 7'h42;
  localparam logic [31:0] ID_VALUE = 32'h4854_4231;

  logic        cal_access;
  logic [5:0]  cal_index;
  logic [15:0] eng_stray;
  logic        stray_clear;

  assign cal_access = !reg_word[6];
  assign cal_index = reg_word[5:0];
  assign stray_clear = reg_valid && reg_write && reg_word == WORD_ENG_STRAY;

  // calendar, slot s names port s mod 8 after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < CALENDAR_SLOTS; s++) begin
        cal_slot[s*PORT_W +: PORT_W] <= PORT_W'(s % NUM_PORTS);
      end
    end else if (reg_valid && reg_write && cal_access) begin
      for (int s = 0; s < CALENDAR_SLOTS; s++) begin
        if (cal_index == 6'(s)) begin
          cal_slot[s*PORT_W +: PORT_W] <= reg_wdata;
        end
      end
    end
  end

  logic [PORT_W-1:0] cal_read;

  always_comb begin
    cal_read = '0;
    for (int s = 0; s < CALENDAR_SLOTS; s++) begin
      if (cal_index == 6'(s)) begin
        cal_read = cal_slot[s*PORT_W +: PORT_W];
      end
    end
  end

  // Strays in the cycle of a clearing write are counted after the clear.
  logic [16:0] stray_sum;

  assign stray_sum = 17'(eng_stray) + 17'(stray_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_stray <= '0;
    end else if (stray_clear) begin
      eng_stray <= 16'(stray_count);
    end else if (stray_sum[16]) begin
      eng_stray <= 16'hFFFF;
    end else begin
      eng_stray <= stray_sum[15:0];
    end
  end

  // read back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      if (cal_access) begin
        reg_rdata <= {{(CFG_DATA_W - PORT_W){1'b0}}, cal_read};
      end else if (reg_word == WORD_ENG_STRAY) begin
        reg_rdata <= {16'd0, eng_stray};
      end else if (reg_word == WORD_ID) begin
        reg_rdata <= ID_VALUE;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule

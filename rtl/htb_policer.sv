module htb_policer
  import htb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // slot entering S1
  input  logic                  in_valid,
  input  logic [OP_W-1:0]       in_op,
  input  logic [CLASS_W-1:0]    in_class,
  input  logic [BYTES_W-1:0]    in_bytes,
  input  logic [CFG_DATA_W-1:0] in_wdata,

  // outcome in S6
  output logic                  out_valid,
  output logic [OP_W-1:0]       out_op,
  output logic                  out_admit,
  output logic [1:0]            out_status,
  output logic [CFG_DATA_W-1:0] out_rdata,

  // aggregate bucket configuration
  input  logic                  agg_write,
  input  logic [PAIR_W-1:0]     agg_wdata,
  output logic [PAIR_W-1:0]     agg_cfg,

  // raw state or configuration write
  input  logic                  raw_write,
  input  logic                  raw_config,
  input  logic [CLASS_W-1:0]    raw_class,
  input  logic [WORD_W-1:0]     raw_word,
  output logic                  pipeline_empty,

  // error events, bit 0 configuration word, bit 1 state word
  output logic [1:0]            ecc_single,
  output logic [1:0]            ecc_double,

  output logic                  init_busy
);

  localparam int SOURCES = BYPASS_DEPTH + 1;
  localparam int NEED_W = BYTES_W + TOKEN_SHIFT;

  // valid bits
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic h7_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      h7_valid <= 1'b0;
    end else begin
      s2_valid <= in_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      h7_valid <= s6_valid;
    end
  end

  assign pipeline_empty = !(in_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid);

  // stage clocks
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic h7_clk;
  logic h8_clk;

  htb_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  htb_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  htb_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  htb_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  htb_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  htb_clock_gate u_h7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (h7_clk)
  );

  htb_clock_gate u_h8_gate (
    .clk         (clk),
    .enable      (h7_valid),
    .test_enable (scan_en),
    .gated_clk   (h8_clk)
  );

  // time counter
  logic [TIME_W-1:0] time_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

  // initialization pass
  logic [CLASS_W-1:0] init_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_class <= '0;
    end else if (init_busy) begin
      init_class <= init_class + 1'b1;
      if (&init_class) begin
        init_busy <= 1'b0;
      end
    end
  end

  // stage registers
  logic [OP_W-1:0]       s2_op;
  logic [CLASS_W-1:0]    s2_class;
  logic [BYTES_W-1:0]    s2_bytes;
  logic [PAIR_W-1:0]     s2_pair;
  logic [SOURCES-1:0]    s2_source;

  logic [OP_W-1:0]       s3_op;
  logic [CLASS_W-1:0]    s3_class;
  logic [BYTES_W-1:0]    s3_bytes;
  logic [PAIR_W-1:0]     s3_pair;
  logic [SOURCES-1:0]    s3_source;
  logic [DATA_W-1:0]     s3_memory_cfg;
  logic [DATA_W-1:0]     s3_memory_state;
  logic [WORD_W-1:0]     s3_memory_count;
  logic [1:0]            s3_single;
  logic [1:0]            s3_double;

  logic [OP_W-1:0]       s4_op;
  logic [CLASS_W-1:0]    s4_class;
  logic [BYTES_W-1:0]    s4_bytes;
  logic [2:0]            s4_source;
  logic [DATA_W-1:0]     s4_cfg;
  logic [TIME_W-1:0]     s4_time;
  logic [REFILL_W-3:0]   s4_committed_sum;
  logic [REFILL_W-2:1]   s4_committed_carry;
  logic [REFILL_W-3:0]   s4_peak_sum;
  logic [REFILL_W-2:1]   s4_peak_carry;
  logic                  s4_idle_full;
  logic [BUCKET_W-2:0]   s4_committed_far;
  logic [BUCKET_W-2:0]   s4_peak_far;
  logic [WORD_W-1:0]     s4_count_base;
  logic [1:0]            s4_single;
  logic [1:0]            s4_double;

  logic [OP_W-1:0]            s5_op;
  logic [CLASS_W-1:0]         s5_class;
  logic [BYTES_W-1:0]         s5_bytes;
  logic                       s5_loop;
  logic [TIME_W-1:0]          s5_time;
  logic [WORD_W-2:0]          s5_cfg_word;
  logic [BUCKET_W-1:0]        s5_committed_prior;
  logic [NEED_W:1]            s5_committed_threshold;
  logic [TOKEN_W:TOKEN_SHIFT] s5_committed_saturate_at;
  logic [TOKEN_W:TOKEN_SHIFT] s5_committed_charged_full;
  logic [BUCKET_W-1:0]        s5_peak_prior;
  logic [NEED_W:1]            s5_peak_threshold;
  logic [TOKEN_W:TOKEN_SHIFT] s5_peak_saturate_at;
  logic [TOKEN_W:TOKEN_SHIFT] s5_peak_charged_full;
  logic [WORD_W-1:0]          s5_count_prior;
  logic [1:0]                 s5_single;
  logic [1:0]                 s5_double;

  logic [OP_W-1:0]       s6_op;
  logic [CLASS_W-1:0]    s6_class;
  logic [TIME_W-1:0]     s6_time;
  logic [WORD_W-2:0]     s6_cfg_word;
  logic [TOKEN_W-1:0]    s6_committed;
  logic [TOKEN_W-1:0]    s6_peak;
  logic [WORD_W-1:0]     s6_count;
  logic                  s6_admit;
  logic [1:0]            s6_status;
  logic [1:0]            s6_single;
  logic [1:0]            s6_double;

  logic [DATA_W-1:0]     h7_cfg;
  logic [TOKEN_W-1:0]    h7_committed;
  logic [TOKEN_W-1:0]    h7_peak;
  logic [WORD_W-1:0]     h7_count;

  logic [DATA_W-1:0]     h8_cfg;
  logic [TOKEN_W-1:0]    h8_committed;
  logic [TOKEN_W-1:0]    h8_peak;
  logic [WORD_W-1:0]     h8_count;

  // memories
  logic [WORD_W-1:0]     cfg_read;
  logic [WORD_W-1:0]     state_read;
  logic [WORD_W-1:0]     count_read;
  logic                  cfg_write;
  logic [CLASS_W-1:0]    cfg_write_class;
  logic [WORD_W-1:0]     cfg_write_word;
  logic                  state_write;
  logic [CLASS_W-1:0]    state_write_class;
  logic [WORD_W-1:0]     state_write_word;
  logic                  count_write;
  logic [CLASS_W-1:0]    count_write_class;
  logic [WORD_W-1:0]     count_write_word;

  htb_sram_1r1w #(
    .DEPTH (NUM_CLASSES)
  ) u_cfg_sram (
    .clk     (clk),
    .rd_en   (in_valid),
    .rd_addr (in_class),
    .rd_data (cfg_read),
    .wr_en   (cfg_write),
    .wr_addr (cfg_write_class),
    .wr_data (cfg_write_word)
  );

  htb_sram_1r1w #(
    .DEPTH (NUM_CLASSES)
  ) u_state_sram (
    .clk     (clk),
    .rd_en   (in_valid),
    .rd_addr (in_class),
    .rd_data (state_read),
    .wr_en   (state_write),
    .wr_addr (state_write_class),
    .wr_data (state_write_word)
  );

  htb_sram_1r1w #(
    .DEPTH (NUM_CLASSES)
  ) u_count_sram (
    .clk     (clk),
    .rd_en   (in_valid),
    .rd_addr (in_class),
    .rd_data (count_read),
    .wr_en   (count_write),
    .wr_addr (count_write_class),
    .wr_data (count_write_word)
  );

  // S1: nearest same-class slot ahead, bit 0 for the memory word
  logic [BYPASS_DEPTH:1] ahead;
  logic [SOURCES-1:0]    s1_source;

  assign ahead[1] = s2_valid && s2_class == in_class;
  assign ahead[2] = s3_valid && s3_class == in_class;
  assign ahead[3] = s4_valid && s4_class == in_class;
  assign ahead[4] = s5_valid && s5_class == in_class;
  assign ahead[5] = s6_valid && s6_class == in_class;

  always_comb begin
    s1_source = SOURCES'(1);
    for (int j = BYPASS_DEPTH; j >= 1; j--) begin
      if (ahead[j]) begin
        s1_source = '0;
        s1_source[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_op <= in_op;
    s2_class <= in_class;
    s2_bytes <= in_op == OP_POLICE ? in_bytes : '0;
    s2_pair <= in_wdata[PAIR_W-1:0];
    s2_source <= s1_source;
  end

  // S2: check and correction
  logic [DATA_W-1:0] s2_cfg;
  logic [DATA_W-1:0] s2_state;
  logic [1:0]        s2_single;
  logic [1:0]        s2_double;

  htb_secded_dec u_cfg_dec (
    .word         (cfg_read),
    .data         (s2_cfg),
    .single_error (s2_single[0]),
    .double_error (s2_double[0])
  );

  htb_secded_dec u_state_dec (
    .word         (state_read),
    .data         (s2_state),
    .single_error (s2_single[1]),
    .double_error (s2_double[1])
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_class <= s2_class;
    s3_bytes <= s2_bytes;
    s3_pair <= s2_pair;
    s3_source <= s2_source;
    s3_memory_cfg <= s2_cfg;
    s3_memory_state <= s2_state;
    s3_memory_count <= count_read;
    s3_single <= s2_single;
    s3_double <= s2_double;
  end

  // S3: configuration in force, from the newest same-class slot or the memory
  logic [DATA_W-1:0] s3_cfg_in;
  logic [DATA_W-1:0] s3_cfg;

  always_comb begin
    s3_cfg_in = '0;
    if (s3_source[0] && !s3_double[0]) begin
      s3_cfg_in = s3_memory_cfg;
    end
    if (s3_source[1]) begin
      s3_cfg_in = s4_cfg;
    end
    if (s3_source[2]) begin
      s3_cfg_in = s5_cfg_word[DATA_W-1:0];
    end
    if (s3_source[3]) begin
      s3_cfg_in = s6_cfg_word[DATA_W-1:0];
    end
    if (s3_source[4]) begin
      s3_cfg_in = h7_cfg;
    end
    if (s3_source[5]) begin
      s3_cfg_in = h8_cfg;
    end
  end

  always_comb begin
    s3_cfg = s3_cfg_in;
    if (s3_op == OP_WRITE_C) begin
      s3_cfg[CFG_CBS_LSB +: PAIR_W] = s3_pair;
    end
    if (s3_op == OP_WRITE_P) begin
      s3_cfg[CFG_PBS_LSB +: PAIR_W] = s3_pair;
    end
  end

  // S3: refill of the memory word in carry-save form
  logic [TIME_W-1:0]  s3_elapsed;
  logic [RATE_W-1:0]  s3_cir;
  logic [RATE_W-1:0]  s3_pir;
  logic [RATE_W-1:0]  s3_cir_less;
  logic [RATE_W-1:0]  s3_pir_less;
  logic [RATE_W-1:0]  s3_cir_times;
  logic [RATE_W-1:0]  s3_pir_times;
  logic [TOKEN_W-1:0] s3_committed;
  logic [TOKEN_W-1:0] s3_peak;
  logic [REFILL_W-1:0] s3_committed_sum;
  logic [REFILL_W-1:0] s3_committed_carry;
  logic [REFILL_W-1:0] s3_peak_sum;
  logic [REFILL_W-1:0] s3_peak_carry;
  logic                s3_age_full;

  assign s3_elapsed = time_count - s3_memory_state[ST_TIME_LSB +: TIME_W];
  assign s3_cir = s3_memory_cfg[CFG_CIR_LSB +: RATE_W];
  assign s3_pir = s3_memory_cfg[CFG_PIR_LSB +: RATE_W];

  // a double error zeroes the configuration, or the tokens at the slot's own time
  assign s3_cir_less = s3_double[0] ? '0 : s3_cir;
  assign s3_pir_less = s3_double[0] ? '0 : s3_pir;
  assign s3_cir_times = |s3_double ? '0 : s3_cir;
  assign s3_pir_times = |s3_double ? '0 : s3_pir;
  assign s3_committed = s3_double[1] ? '0 : s3_memory_state[ST_TC_LSB +: TOKEN_W];
  assign s3_peak = s3_double[1] ? '0 : s3_memory_state[ST_TP_LSB +: TOKEN_W];

  htb_refill u_committed_refill (
    .elapsed   (s3_elapsed),
    .rate      (s3_cir_times),
    .rate_less (s3_cir_less),
    .tokens    (s3_committed),
    .sum       (s3_committed_sum),
    .carry     (s3_committed_carry)
  );

  htb_refill u_peak_refill (
    .elapsed   (s3_elapsed),
    .rate      (s3_pir_times),
    .rate_less (s3_pir_less),
    .tokens    (s3_peak),
    .sum       (s3_peak_sum),
    .carry     (s3_peak_carry)
  );

  // S3: refill of a result three to five cycles old, with the configuration that result carried
  logic [2:0]          s3_steps;
  logic [TOKEN_W-1:0]  s3_far_committed;
  logic [TOKEN_W-1:0]  s3_far_peak;
  logic [WORD_W-1:0]   s3_count_base;
  logic [DATA_W-1:0]   s3_far_cfg;
  logic [BUCKET_W-1:0] s3_committed_far;
  logic [BUCKET_W-1:0] s3_peak_far;

  assign s3_steps[0] = s3_source[4];
  assign s3_steps[1] = s3_source[3] || s3_source[4];
  assign s3_steps[2] = s3_source[5];

  // only registered words feed this refill, so the S3 configuration loop stays out of it
  always_comb begin
    s3_far_cfg = s6_cfg_word[DATA_W-1:0];
    s3_far_committed = s6_committed;
    s3_far_peak = s6_peak;
    s3_count_base = s3_memory_count;
    if (s3_source[3]) begin
      s3_count_base = s6_count;
    end
    if (s3_source[4]) begin
      s3_far_cfg = h7_cfg;
      s3_far_committed = h7_committed;
      s3_far_peak = h7_peak;
      s3_count_base = h7_count;
    end
    if (s3_source[5]) begin
      s3_far_cfg = h8_cfg;
      s3_far_committed = h8_committed;
      s3_far_peak = h8_peak;
      s3_count_base = h8_count;
    end
  end

  htb_history_refill u_committed_far (
    .rate   (s3_far_cfg[CFG_CIR_LSB +: RATE_W]),
    .full   ({s3_far_cfg[CFG_CBS_LSB +: BURST_W], TOKEN_SHIFT'(0)}),
    .tokens (s3_far_committed),
    .steps  (s3_steps),
    .prior  (s3_committed_far)
  );

  htb_history_refill u_peak_far (
    .rate   (s3_far_cfg[CFG_PIR_LSB +: RATE_W]),
    .full   ({s3_far_cfg[CFG_PBS_LSB +: BURST_W], TOKEN_SHIFT'(0)}),
    .tokens (s3_far_peak),
    .steps  (s3_steps),
    .prior  (s3_peak_far)
  );

  // age of the stored time
  logic                  age_write;
  logic [CLASS_W-1:0]    age_write_class;
  logic                  age_write_msb;

  htb_age_table u_age (
    .clk            (clk),
    .time_count     (time_count),
    .write          (age_write),
    .write_class    (age_write_class),
    .write_time_msb (age_write_msb),
    .read_class     (s3_class),
    .read_full      (s3_age_full)
  );

  // sum bits 28 and 29 of a refill are always one, carry bit 29 always zero and carry bit 0 always one.
  // These bits are not registered, nor is bit 21 of a far refill, which always equals bit 20.
  always_ff @(posedge s4_clk) begin
    s4_op <= s3_op;
    s4_class <= s3_class;
    s4_bytes <= s3_bytes;
    s4_source <= s3_source[2:0];
    s4_cfg <= s3_cfg;
    s4_time <= time_count;
    s4_committed_sum <= s3_committed_sum[REFILL_W-3:0];
    s4_committed_carry <= s3_committed_carry[REFILL_W-2:1];
    s4_peak_sum <= s3_peak_sum[REFILL_W-3:0];
    s4_peak_carry <= s3_peak_carry[REFILL_W-2:1];
    s4_idle_full <= s3_age_full && !s3_double[1];
    s4_committed_far <= s3_committed_far[BUCKET_W-2:0];
    s4_peak_far <= s3_peak_far[BUCKET_W-2:0];
    s4_count_base <= s3_count_base;
    s4_single <= s3_source[0] ? s3_single : '0;
    s4_double <= s3_source[0] ? s3_double : '0;
  end

  // S4: bucket constants and tokens one cycle before the slot's time
  logic [TOKEN_W-1:0]  s4_need;
  logic [RATE_W-1:0]   s4_cir;
  logic [RATE_W-1:0]   s4_pir;
  logic [TOKEN_W-1:0]  s4_cbs;
  logic [TOKEN_W-1:0]  s4_pbs;
  logic [WORD_W-1:0]   s4_count_prior;
  logic [BUCKET_W-1:0] s4_committed_prior;
  logic [BUCKET_W-1:0] s4_committed_threshold;
  logic [BUCKET_W-1:0] s4_committed_saturate_at;
  logic [BUCKET_W-1:0] s4_committed_charged_full;
  logic [BUCKET_W-1:0] s4_peak_prior;
  logic [BUCKET_W-1:0] s4_peak_threshold;
  logic [BUCKET_W-1:0] s4_peak_saturate_at;
  logic [BUCKET_W-1:0] s4_peak_charged_full;
  logic [WORD_W-1:0]   s4_cfg_word;

  assign s4_need = TOKEN_W'({s4_bytes, TOKEN_SHIFT'(0)});
  assign s4_cir = s4_cfg[CFG_CIR_LSB +: RATE_W];
  assign s4_pir = s4_cfg[CFG_PIR_LSB +: RATE_W];
  assign s4_cbs = {s4_cfg[CFG_CBS_LSB +: BURST_W], TOKEN_SHIFT'(0)};
  assign s4_pbs = {s4_cfg[CFG_PBS_LSB +: BURST_W], TOKEN_SHIFT'(0)};

  assign s4_count_prior = s4_source[2] ? s6_count : s4_count_base;

  htb_bucket_prepare u_committed_prepare (
    .rate           (s4_cir),
    .full           (s4_cbs),
    .need           (s4_need),
    .from_memory    (s4_source[0]),
    .refill_sum     ({2'b11, s4_committed_sum}),
    .refill_carry   ({1'b0, s4_committed_carry, 1'b1}),
    .idle_full      (s4_idle_full),
    .from_near      (s4_source[2]),
    .near_tokens    (s6_committed),
    .far_prior      ({s4_committed_far[BUCKET_W-2], s4_committed_far}),
    .prior          (s4_committed_prior),
    .threshold      (s4_committed_threshold),
    .saturate_at    (s4_committed_saturate_at),
    .charged_full   (s4_committed_charged_full)
  );

  htb_bucket_prepare u_peak_prepare (
    .rate           (s4_pir),
    .full           (s4_pbs),
    .need           (s4_need),
    .from_memory    (s4_source[0]),
    .refill_sum     ({2'b11, s4_peak_sum}),
    .refill_carry   ({1'b0, s4_peak_carry, 1'b1}),
    .idle_full      (s4_idle_full),
    .from_near      (s4_source[2]),
    .near_tokens    (s6_peak),
    .far_prior      ({s4_peak_far[BUCKET_W-2], s4_peak_far}),
    .prior          (s4_peak_prior),
    .threshold      (s4_peak_threshold),
    .saturate_at    (s4_peak_saturate_at),
    .charged_full   (s4_peak_charged_full)
  );

  htb_secded_enc u_cfg_enc (
    .data (s4_cfg),
    .word (s4_cfg_word)
  );

  // need and burst are multiples of 16 tokens, so the low four bits of every constant are zero or those of the
  // negated rate, and bit 0 of a threshold is bit 0 of its rate. The registers keep one sign bit of each constant
  // and leave out the bits that other registers hold.
  always_ff @(posedge s5_clk) begin
    s5_op <= s4_op;
    s5_class <= s4_class;
    s5_bytes <= s4_bytes;
    s5_loop <= s4_source[1];
    s5_time <= s4_time;
    s5_cfg_word <= {s4_cfg_word[WORD_W-1], s4_cfg_word[WORD_W-3:0]};
    s5_committed_prior <= s4_committed_prior;
    s5_committed_threshold <= s4_committed_threshold[NEED_W:1];
    s5_committed_saturate_at <= s4_committed_saturate_at[TOKEN_W:TOKEN_SHIFT];
    s5_committed_charged_full <= s4_committed_charged_full[TOKEN_W:TOKEN_SHIFT];
    s5_peak_prior <= s4_peak_prior;
    s5_peak_threshold <= s4_peak_threshold[NEED_W:1];
    s5_peak_saturate_at <= s4_peak_saturate_at[TOKEN_W:TOKEN_SHIFT];
    s5_peak_charged_full <= s4_peak_charged_full[TOKEN_W:TOKEN_SHIFT];
    s5_count_prior <= s4_count_prior;
    s5_single <= s4_single;
    s5_double <= s4_double;
  end

  // aggregate bucket constants, refreshed every cycle since the bucket refills without a slot
  logic                       agg_load;
  logic [RATE_W-1:0]          agg_rate;
  logic [TOKEN_W-1:0]         agg_full;
  logic [TOKEN_W-1:0]         agg_tokens;
  logic [BUCKET_W-1:0]        s4_agg_threshold;
  logic [BUCKET_W-1:0]        s4_agg_saturate_at;
  logic [BUCKET_W-1:0]        s4_agg_charged_full;
  logic [NEED_W:0]            s5_agg_threshold;
  logic [TOKEN_W:TOKEN_SHIFT] s5_agg_saturate_at;
  logic [TOKEN_W:TOKEN_SHIFT] s5_agg_charged_full;
  logic [RATE_W-1:0]          s5_agg_rate;
  logic [TOKEN_W-1:0]         s5_agg_full;

  assign agg_rate = agg_cfg[BURST_W +: RATE_W];
  assign agg_full = {agg_cfg[BURST_W-1:0], TOKEN_SHIFT'(0)};

  // the S5 constants follow the register a cycle later, so a new burst is loaded into the tokens then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_cfg <= '0;
      agg_load <= 1'b0;
    end else begin
      agg_load <= agg_write;
      if (agg_write) begin
        agg_cfg <= agg_wdata;
      end
    end
  end

  assign s4_agg_threshold = BUCKET_W'(s4_need) - BUCKET_W'(agg_rate);
  assign s4_agg_saturate_at = BUCKET_W'(agg_full) - BUCKET_W'(agg_rate);
  assign s4_agg_charged_full = BUCKET_W'(agg_full) - BUCKET_W'(s4_need);

  always_ff @(posedge clk) begin
    s5_agg_threshold <= s4_agg_threshold[NEED_W:0];
    s5_agg_saturate_at <= s4_agg_saturate_at[TOKEN_W:TOKEN_SHIFT];
    s5_agg_charged_full <= s4_agg_charged_full[TOKEN_W:TOKEN_SHIFT];
  end

  // zero rate and burst hold the tokens at zero in the first cycle after a short reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_agg_rate <= '0;
      s5_agg_full <= '0;
    end else begin
      s5_agg_rate <= agg_rate;
      s5_agg_full <= agg_full;
    end
  end

  // S5: conformance and token update, one cycle loop through the S6 registers
  logic [RATE_W-1:0]  s5_cir;
  logic [RATE_W-1:0]  s5_pir;
  logic [TOKEN_W-1:0] s5_cbs;
  logic [TOKEN_W-1:0] s5_pbs;
  logic               s5_police;
  logic               s5_admit;
  logic               s5_green;
  logic               s5_drop;
  logic               committed_conform;
  logic               peak_conform;
  logic               agg_conform;
  logic [TOKEN_W-1:0] committed_refilled;
  logic [TOKEN_W-1:0] committed_charged;
  logic [TOKEN_W-1:0] peak_refilled;
  logic [TOKEN_W-1:0] peak_charged;
  logic [TOKEN_W-1:0] agg_refilled;
  logic [TOKEN_W-1:0] agg_charged;
  logic [TOKEN_W-1:0] s5_committed;
  logic [TOKEN_W-1:0] s5_peak;
  logic [1:0]         s5_status;
  logic [WORD_W-1:0]  s5_count_in;
  logic [WORD_W-1:0]  s5_raised;
  logic [WORD_W-1:0]  s5_count;

  assign s5_cir = s5_cfg_word[CFG_CIR_LSB +: RATE_W];
  assign s5_pir = s5_cfg_word[CFG_PIR_LSB +: RATE_W];
  assign s5_cbs = {s5_cfg_word[CFG_CBS_LSB +: BURST_W], TOKEN_SHIFT'(0)};
  assign s5_pbs = {s5_cfg_word[CFG_PBS_LSB +: BURST_W], TOKEN_SHIFT'(0)};

  // constants to full width
  logic [BUCKET_W-1:0] committed_threshold;
  logic [BUCKET_W-1:0] committed_saturate_at;
  logic [BUCKET_W-1:0] committed_charged_full;
  logic [BUCKET_W-1:0] peak_threshold;
  logic [BUCKET_W-1:0] peak_saturate_at;
  logic [BUCKET_W-1:0] peak_charged_full;
  logic [BUCKET_W-1:0] agg_threshold;
  logic [BUCKET_W-1:0] agg_saturate_at;
  logic [BUCKET_W-1:0] agg_charged_full;

  assign committed_threshold = {{(BUCKET_W-NEED_W-1){s5_committed_threshold[NEED_W]}}, s5_committed_threshold, s5_cir[0]};
  assign committed_saturate_at = {s5_committed_saturate_at[TOKEN_W], s5_committed_saturate_at, committed_threshold[TOKEN_SHIFT-1:0]};
  assign committed_charged_full = {s5_committed_charged_full[TOKEN_W], s5_committed_charged_full, TOKEN_SHIFT'(0)};
  assign peak_threshold = {{(BUCKET_W-NEED_W-1){s5_peak_threshold[NEED_W]}}, s5_peak_threshold, s5_pir[0]};
  assign peak_saturate_at = {s5_peak_saturate_at[TOKEN_W], s5_peak_saturate_at, peak_threshold[TOKEN_SHIFT-1:0]};
  assign peak_charged_full = {s5_peak_charged_full[TOKEN_W], s5_peak_charged_full, TOKEN_SHIFT'(0)};
  assign agg_threshold = {{(BUCKET_W-NEED_W-1){s5_agg_threshold[NEED_W]}}, s5_agg_threshold};
  assign agg_saturate_at = {s5_agg_saturate_at[TOKEN_W], s5_agg_saturate_at, agg_threshold[TOKEN_SHIFT-1:0]};
  assign agg_charged_full = {s5_agg_charged_full[TOKEN_W], s5_agg_charged_full, TOKEN_SHIFT'(0)};

  htb_bucket_test u_committed_test (
    .loop_select  (s5_loop),
    .loop_tokens  (s6_committed),
    .prior        (s5_committed_prior),
    .threshold    (committed_threshold),
    .saturate_at  (committed_saturate_at),
    .charged_full (committed_charged_full),
    .rate         (s5_cir),
    .full         (s5_cbs),
    .conform      (committed_conform),
    .refilled     (committed_refilled),
    .charged      (committed_charged)
  );

  htb_bucket_test u_peak_test (
    .loop_select  (s5_loop),
    .loop_tokens  (s6_peak),
    .prior        (s5_peak_prior),
    .threshold    (peak_threshold),
    .saturate_at  (peak_saturate_at),
    .charged_full (peak_charged_full),
    .rate         (s5_pir),
    .full         (s5_pbs),
    .conform      (peak_conform),
    .refilled     (peak_refilled),
    .charged      (peak_charged)
  );

  htb_bucket_test u_agg_test (
    .loop_select  (1'b1),
    .loop_tokens  (agg_tokens),
    .prior        ('0),
    .threshold    (agg_threshold),
    .saturate_at  (agg_saturate_at),
    .charged_full (agg_charged_full),
    .rate         (s5_agg_rate),
    .full         (s5_agg_full),
    .conform      (agg_conform),
    .refilled     (agg_refilled),
    .charged      (agg_charged)
  );

  assign s5_police = s5_valid && s5_op == OP_POLICE;
  assign s5_admit = s5_police && peak_conform && agg_conform;
  assign s5_green = s5_admit && committed_conform;
  assign s5_drop = s5_police && !s5_admit;

  always_comb begin
    if (s5_op == OP_WRITE_C) begin
      s5_committed = s5_cbs;
    end else if (s5_green) begin
      s5_committed = committed_charged;
    end else begin
      s5_committed = committed_refilled;
    end

    if (s5_op == OP_WRITE_P) begin
      s5_peak = s5_pbs;
    end else if (s5_admit) begin
      s5_peak = peak_charged;
    end else begin
      s5_peak = peak_refilled;
    end
  end

  always_comb begin
    if (!s5_drop) begin
      s5_status = RSP_RESULT;
    end else if (!peak_conform) begin
      s5_status = RSP_DROP_CLASS;
    end else begin
      s5_status = RSP_DROP_AGGREGATE;
    end
  end

  assign s5_count_in = s5_loop ? s6_count : s5_count_prior;
  assign s5_raised[CNT_GREEN_LSB +: 32] = s5_count_in[CNT_GREEN_LSB +: 32] + 32'(s5_bytes);
  assign s5_raised[CNT_DROP_LSB +: 32] = s5_count_in[CNT_DROP_LSB +: 32] + 32'(s5_bytes);

  always_comb begin
    s5_count = s5_count_in;
    if (s5_green) begin
      s5_count[CNT_GREEN_LSB +: 32] = s5_raised[CNT_GREEN_LSB +: 32];
    end
    if (s5_drop) begin
      s5_count[CNT_DROP_LSB +: 32] = s5_raised[CNT_DROP_LSB +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_tokens <= '0;
    end else if (agg_load) begin
      agg_tokens <= agg_full;
    end else if (s5_admit) begin
      agg_tokens <= agg_charged;
    end else begin
      agg_tokens <= agg_refilled;
    end
  end

  always_ff @(posedge s6_clk) begin
    s6_op <= s5_op;
    s6_class <= s5_class;
    s6_time <= s5_time;
    s6_cfg_word <= s5_cfg_word;
    s6_committed <= s5_committed;
    s6_peak <= s5_peak;
    s6_count <= s5_count;
    s6_admit <= s5_admit;
    s6_status <= s5_status;
    s6_single <= s5_single;
    s6_double <= s5_double;
  end

  // S6: encode and write back
  logic [DATA_W-1:0] s6_state;
  logic [WORD_W-1:0] s6_state_word;

  always_comb begin
    s6_state = '0;
    if (init_busy) begin
      s6_state[ST_TIME_LSB +: TIME_W] = time_count;
    end else begin
      s6_state[ST_TC_LSB +: TOKEN_W] = s6_committed;
      s6_state[ST_TP_LSB +: TOKEN_W] = s6_peak;
      s6_state[ST_TIME_LSB +: TIME_W] = s6_time;
    end
  end

  htb_secded_enc u_state_enc (
    .data (s6_state),
    .word (s6_state_word)
  );

  // the spare bit of the configuration word is always zero and is not registered at S5 and S6
  assign cfg_write = init_busy || s6_valid || (raw_write && raw_config);
  assign cfg_write_class = init_busy ? init_class : raw_write ? raw_class : s6_class;
  assign cfg_write_word = init_busy ? '0 : raw_write ? raw_word : {s6_cfg_word[WORD_W-2], 1'b0, s6_cfg_word[WORD_W-3:0]};

  assign state_write = init_busy || s6_valid || (raw_write && !raw_config);
  assign state_write_class = init_busy ? init_class : raw_write ? raw_class : s6_class;
  assign state_write_word = raw_write ? raw_word : s6_state_word;

  assign count_write = init_busy || s6_valid;
  assign count_write_class = init_busy ? init_class : s6_class;
  assign count_write_word = init_busy ? '0 : s6_count;

  assign age_write = state_write;
  assign age_write_class = state_write_class;
  assign age_write_msb = state_write_word[ST_TIME_LSB + TIME_W - 1];

  // outcome
  assign out_valid = s6_valid;
  assign out_op = s6_op;
  assign out_admit = s6_admit;
  assign out_status = s6_status;
  assign ecc_single = s6_valid ? s6_single : '0;
  assign ecc_double = s6_valid ? s6_double : '0;

  always_comb begin
    case (s6_op)
      OP_READ_C: out_rdata = CFG_DATA_W'(s6_cfg_word[CFG_CBS_LSB +: PAIR_W]);
      OP_READ_P: out_rdata = CFG_DATA_W'(s6_cfg_word[CFG_PBS_LSB +: PAIR_W]);
      OP_READ_STATE_LO: out_rdata = s6_state_word[0 +: CFG_DATA_W];
      OP_READ_STATE_HI: out_rdata = s6_state_word[CFG_DATA_W +: CFG_DATA_W];
      OP_READ_GREEN: out_rdata = s6_count[CNT_GREEN_LSB +: CFG_DATA_W];
      OP_READ_DROP: out_rdata = s6_count[CNT_DROP_LSB +: CFG_DATA_W];
      default: out_rdata = '0;
    endcase
  end

  // bypass history after write back
  always_ff @(posedge h7_clk) begin
    h7_cfg <= s6_cfg_word[DATA_W-1:0];
    h7_committed <= s6_committed;
    h7_peak <= s6_peak;
    h7_count <= s6_count;
  end

  always_ff @(posedge h8_clk) begin
    h8_cfg <= h7_cfg;
    h8_committed <= h7_committed;
    h8_peak <= h7_peak;
    h8_count <= h7_count;
  end

  // caller contract
  // registers can start at random in simulation, so the checks wait until a reset has been seen
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(in_valid && init_busy));
      assert (!(raw_write && !pipeline_empty));
    end
  end

endmodule

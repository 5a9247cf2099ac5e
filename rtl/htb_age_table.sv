module htb_age_table
  import htb_pkg::*;
(
  input  logic                clk,
  input  logic [TIME_W-1:0]   time_count,
  input  logic                write,
  input  logic [CLASS_W-1:0]  write_class,
  input  logic                write_time_msb,
  input  logic [CLASS_W-1:0]  read_class,
  output logic                read_full
);

  logic [AGE_W-1:0] age [NUM_CLASSES];
  logic             half_wrap;
  logic             next_msb;

  // bit 15 of the time counter changes at the coming edge
  assign half_wrap = &time_count[TIME_W-2:0];
  assign next_msb = time_count[TIME_W-1] ^ half_wrap;

  // the initialization pass writes every class, so no reset is needed
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (write && write_class == CLASS_W'(c)) begin
        age[c] <= {1'b0, write_time_msb != next_msb};
      end else if (half_wrap && age[c] != AGE_FULL) begin
        age[c] <= age[c] + 1'b1;
      end
    end
  end

  assign read_full = age[read_class] == AGE_FULL;

endmodule

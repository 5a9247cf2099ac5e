module htb_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // command kinds
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int IDLE_TRANSFER = 2;
  localparam int BUSY_TRANSFER = 3;
  localparam int UNSELECTED = 4;
  localparam int PAIR = 5;
  localparam int AFTER_FOREIGN = 6;

  // one command at a time, submitted by the tests
  int command = READ;
  bit first_write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic [2:0] size;
  bit second_write;
  logic [15:0] second_address;
  logic [31:0] second_wdata;
  int submitted = 0;
  int completed = 0;
  int foreign_cycles = 0;
  logic [31:0] rdata;
  bit failed;
  logic [31:0] second_rdata;
  bit second_failed;
  bit aborted;

  // another slave's wait states, shown on hready while set
  bit foreign_wait = 0;

  int errors = 0;
  longint cycle = 0;
  int timeout = 4000;
  int accesses = 0;
  int reset_cycles = 0;

  assign hready = foreign_wait ? 1'b0 : hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void error(string message);
    errors++;
    $display("ERROR ahb hclk %0d: %s", cycle, message);
  endfunction

  function automatic int submit(int kind, bit is_write, logic [15:0] where, logic [31:0] data, logic [2:0] width);
    command = kind;
    first_write = is_write;
    address = where;
    wdata = data;
    size = width;
    submitted++;
    return submitted;
  endfunction

  function automatic void second(bit is_write, logic [15:0] where, logic [31:0] data);
    second_write = is_write;
    second_address = where;
    second_wdata = data;
  endfunction

  // the slave's reset is synchronous, so judge hreadyout only once the reset has acted
  always @(posedge hclk) begin
    cycle++;
    reset_cycles = hresetn ? 0 : reset_cycles + 1;
    if (reset_cycles > 4 && !hreadyout) begin
      error("hreadyout low during hresetn");
    end
  end

  // bus phases of the command in progress
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ADDRESS = 1;
  localparam int PHASE_DATA = 2;
  localparam int PHASE_SECOND = 3;
  localparam int PHASE_CHECK_IDLE = 4;
  localparam int PHASE_UNSELECTED = 5;
  localparam int PHASE_FOREIGN = 6;

  int phase = PHASE_IDLE;
  int waits;
  bit error_first;
  int foreign_left;

  function automatic void present(bit is_write, logic [15:0] where, logic [2:0] width, logic [1:0] trans, bit select);
    hsel <= select;
    haddr <= where;
    htrans <= trans;
    hwrite <= is_write;
    hsize <= width;
  endfunction

  function automatic void release_bus();
    hsel <= 1'b0;
    htrans <= IDLE;
    haddr <= 16'(cycle * 4);
    hwrite <= 1'b0;
  endfunction

  function automatic void finish();
    release_bus();
    phase = PHASE_IDLE;
    completed++;
  endfunction

  function automatic void start_data(bit is_write, logic [31:0] data);
    if (is_write) begin
      hwdata <= data;
    end
    waits = 0;
    error_first = 0;
  endfunction

  // one edge of a data phase; 1 when the transfer has ended
  function automatic bit data_edge(output logic [31:0] value, output bit bad);
    value = '0;
    bad = 0;
    if (!hreadyout) begin
      if (hresp) begin
        if (error_first) begin
          error("ERROR response longer than two cycles");
        end
        error_first = 1;
      end else if (error_first) begin
        error("hresp fell in the middle of an ERROR response");
      end
      waits++;
      if (waits > timeout) begin
        error($sformatf("transfer at %h never completes", address));
        return 1;
      end
      return 0;
    end
    if (hresp && !error_first) begin
      error("ERROR response without its first cycle");
    end
    if (!hresp && error_first) begin
      error("ERROR response ends with OKAY");
    end
    if (waits == 0) begin
      error("transfer completed with no wait state");
    end
    bad = hresp;
    value = hrdata;
    accesses++;
    return 1;
  endfunction

  always @(posedge hclk) begin
    logic [31:0] value;
    bit bad;
    if (phase != PHASE_IDLE && !hresetn) begin
      aborted = 1;
      foreign_wait <= 1'b0;
      finish();
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (completed < submitted) begin
            aborted = 0;
            failed = 0;
            rdata = '0;
            second_failed = 0;
            second_rdata = '0;
            case (command)
              IDLE_TRANSFER, BUSY_TRANSFER: present(1'b1, address, size, command == IDLE_TRANSFER ? IDLE : 2'b01, 1'b1);
              UNSELECTED: present(1'b1, address, size, NONSEQ, 1'b0);
              AFTER_FOREIGN: present(1'b1, 16'h0000, 3'd2, NONSEQ, 1'b0);
              default: present(first_write, address, size, NONSEQ, 1'b1);
            endcase
            phase = command == AFTER_FOREIGN ? PHASE_FOREIGN : PHASE_ADDRESS;
            foreign_left = foreign_cycles;
          end
        end
        PHASE_FOREIGN: begin
          present(first_write, address, 3'd2, NONSEQ, 1'b1);
          foreign_wait <= 1'b1;
          if (foreign_left == 0) begin
            foreign_wait <= 1'b0;
            phase = PHASE_ADDRESS;
          end
          foreign_left--;
        end
        PHASE_ADDRESS: begin
          if (hready) begin
            case (command)
              IDLE_TRANSFER, BUSY_TRANSFER: begin
                release_bus();
                phase = PHASE_CHECK_IDLE;
              end
              UNSELECTED: begin
                release_bus();
                hwdata <= wdata;
                phase = PHASE_UNSELECTED;
              end
              PAIR: begin
                present(second_write, second_address, 3'd2, NONSEQ, 1'b1);
                start_data(first_write, wdata);
                phase = PHASE_DATA;
              end
              default: begin
                release_bus();
                start_data(first_write, wdata);
                phase = PHASE_DATA;
              end
            endcase
          end
        end
        PHASE_DATA: begin
          if (data_edge(value, bad)) begin
            rdata = value;
            failed = bad;
            if (command == PAIR) begin
              release_bus();
              start_data(second_write, second_wdata);
              phase = PHASE_SECOND;
            end else begin
              finish();
            end
          end
        end
        PHASE_SECOND: begin
          if (data_edge(value, bad)) begin
            second_rdata = value;
            second_failed = bad;
            finish();
          end
        end
        PHASE_CHECK_IDLE: begin
          if (!hreadyout || hresp) begin
            error($sformatf("%s answered with hreadyout %0d hresp %0d", command == IDLE_TRANSFER ? "IDLE" : "BUSY", hreadyout, hresp));
          end
          finish();
        end
        default: begin
          finish();
        end
      endcase
    end
  end

endmodule

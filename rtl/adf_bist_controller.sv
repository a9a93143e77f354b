module adf_bist_controller import adf_pkg::*; (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [TABLES*BANKS-1:0] bank_fail,
  input  logic [TABLES-1:0]       format_fail,
  output logic                    bist_run,
  output logic                    bist_read,
  output logic                    bist_write,
  output logic [7:0]              bist_addr,
  output logic                    bist_invert,
  output logic                    bist_checker,
  output logic [63:0]             status
);

  localparam int MACROS = TABLES * BANKS + TABLES;

  // march elements 0 to 5, then element 6 idles for the last fail flags
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  logic       begin_run;
  logic       ending;
  logic [2:0] element;
  logic       second;

  assign begin_run = start & ~bist_run;

  // sequencer
  logic double;
  logic down;
  logic last_address;

  assign double = element != 3'd0 && element < LAST_ELEMENT;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_address = down ? bist_addr == 8'd0 : bist_addr == 8'd255;

  // the drain counts its four cycles on the low address bits
  assign ending = element == DRAIN && bist_addr[1:0] == 2'd3;

  logic [2:0] element_next;
  logic       second_next;
  logic [7:0] address_next;
  logic       checker_next;

  always_comb begin
    element_next = element;
    second_next = 1'b0;
    address_next = bist_addr;
    checker_next = bist_checker;
    if (begin_run) begin
      element_next = 3'd0;
      address_next = 8'd0;
      checker_next = 1'b1;
    end else if (double && !second) begin
      second_next = 1'b1;
    end else if (!last_address) begin
      address_next = down ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else if (element == LAST_ELEMENT && bist_checker) begin
      element_next = 3'd0;
      address_next = 8'd0;
      checker_next = 1'b0;
    end else begin
      element_next = element + 3'd1;
      address_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
    end
  end

  // operation decode
  logic double_next;
  logic read_next;
  logic write_next;
  logic invert_next;

  assign double_next = element_next != 3'd0 && element_next < LAST_ELEMENT;
  assign read_next = element_next == LAST_ELEMENT || (double_next && !second_next);
  assign write_next = element_next == 3'd0 || (double_next && second_next);
  // elements 1 and 3 run r0, w1 and elements 2 and 4 run r1, w0. the inverted
  // operation is therefore the second in odd elements and the first in even ones
  assign invert_next = double_next && second_next == element_next[0];

  // broadcast registers
  logic advance;
  logic sequence_clk;

  assign advance = begin_run | bist_run;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_run <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_run <= begin_run | (bist_run & ~ending);
      bist_read <= advance & read_next;
      bist_write <= advance & write_next;
    end
  end

  adf_clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    element <= element_next;
    second <= second_next;
    bist_addr <= address_next;
    bist_invert <= invert_next;
    bist_checker <= checker_next;
  end

  // address of each operation, four cycles late to meet its fail flags
  logic [3:0][7:0] address_delay;

  always_ff @(posedge sequence_clk) begin
    address_delay <= {address_delay[2:0], bist_addr};
  end

  // status
  logic [MACROS-1:0] fails;
  logic [MACROS-1:0] sticky;
  logic              done;
  logic              failed;
  logic              record;
  logic              record_clk;
  logic [4:0]        first_next;
  logic [4:0]        first_macro;
  logic [7:0]        first_address;

  assign fails = {format_fail, bank_fail};
  assign failed = |sticky;
  assign record = bist_run & ~failed & (|fails);

  always_comb begin
    first_next = 5'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fails[m]) begin
        first_next = 5'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || begin_run) begin
      sticky <= '0;
      done <= 1'b0;
    end else if (bist_run) begin
      sticky <= sticky | fails;
      done <= ending;
    end
  end

  adf_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    first_macro <= first_next;
    first_address <= address_delay[3];
  end

  // the first failure fields are not reset and read as zero until a
  // failure has been recorded
  assign status = {
    12'd0,
    sticky,
    8'd0,
    first_address & {8{failed}},
    7'd0,
    first_macro & {5{failed}},
    failed,
    done & ~failed,
    done,
    bist_run
  };

endmodule

`timescale 1ns/1ps

module xcheck_tb;

  import adf_pkg::*;

  localparam int RESET_CYCLES = 9;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORTED = 10;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [3:0]             hit_valid = '0;
  logic [27:0]            hit_action = '0;
  logic [31:0]            hit_line = '0;
  logic [23:0]            hit_offset = '0;
  logic [3:0]             hit_error;
  logic [1023:0]          op_data;
  logic [3:0]             op_valid;
  logic                   cfg_in_valid = 1'b0;
  logic                   cfg_in_head = 1'b0;
  logic [63:0]            cfg_in_data = '0;
  logic                   cfg_in_ready;
  logic                   cfg_out_valid;
  logic                   cfg_out_head;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_ready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  percheron_adf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit_valid    (hit_valid),
    .hit_action   (hit_action),
    .hit_line     (hit_line),
    .hit_offset   (hit_offset),
    .hit_error    (hit_error),
    .op_data      (op_data),
    .op_valid     (op_valid),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_head  (cfg_in_head),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_ready (cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_head (cfg_out_head),
    .cfg_out_data (cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;

  // A write of the table-enable register (target 4) is turned into a write of the
  // read-only status register. An enabled table would read format entries that no
  // one has written, and their unknown bits are not a fault of the reset.
  function automatic logic [63:0] random_flit(input logic head);
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    // hop counts and lengths of 0 or 1, so that many requests execute here
    if (head) begin
      flit[63:59] = 5'd0;
      flit[53:52] = $urandom_range(1, 0);
      if (flit[51:47] == 5'd4) begin
        flit[51:47] = 5'd6;
      end
    end
    return flit;
  endfunction

  int  cycle = 0;
  int  faults = 0;
  bit  head_known = 1'b0;

  task automatic judge(input string name, input logic [3:0] value);
    if ((^value) === 1'bx) begin
      faults++;
      if (faults <= REPORTED) begin
        $display("cycle %0d: %s is unknown", cycle, name);
      end
    end
  endtask

  // reset, then random hits and flits
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      cycle++;

      judge("hit_error", hit_error);
      judge("op_valid", op_valid);
      judge("cfg_in_ready", cfg_in_ready);
      judge("cfg_out_valid", cfg_out_valid);
      judge("cfg_out_head", cfg_out_head);
      if (cfg_out_valid === 1'b1) begin
        head_known = 1'b1;
      end

      hit_valid = $urandom;
      hit_action = $urandom;
      hit_line = $urandom;
      hit_offset = $urandom;
      cfg_in_valid = $urandom_range(1, 0);
      cfg_in_head = $urandom_range(3, 0) == 0;
      cfg_in_data = random_flit(cfg_in_head);
      cfg_out_ready = $urandom_range(3, 0) != 0;
    end

    if (!head_known) begin
      $display("no flit left on cfg_out, so cfg_out_head was never seen in use");
      faults++;
    end
    if (faults == 0) begin
      $display("XCHECK PASS %0d cycles after a reset of %0d", RUN_CYCLES, RESET_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module sdf_tb;

  import adf_sram_fault_pkg::*;

  localparam realtime PERIOD = 0.943;
  localparam int RESET_CYCLES = 12;
  localparam int BIST_CYCLES = 5200;
  localparam int LINES = 4;
  localparam int ENTRIES = 4;
  localparam int REPORTED = 10;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    hit_valid = '0;
  logic [27:0]   hit_action = '0;
  logic [31:0]   hit_line = '0;
  logic [23:0]   hit_offset = '0;
  logic [3:0]    hit_error;
  logic [1023:0] op_data;
  logic [3:0]    op_valid;
  logic          cfg_in_valid = 1'b0;
  logic          cfg_in_head = 1'b0;
  logic [63:0]   cfg_in_data = '0;
  logic          cfg_in_ready;
  logic          cfg_out_valid;
  logic          cfg_out_head;
  logic [63:0]   cfg_out_data;
  logic          cfg_out_ready = 1'b1;
  logic          scan_en = 1'b0;
  logic [37:0]   scan_in = '0;
  logic [37:0]   scan_out;

  // The block's clock leads the testbench's by the block's mean clock arrival, as a chip
  // tree balanced to that mean would clock it, so that inputs change and outputs are
  // sampled at the times the port budgets count from.
  int   lead_ps = 0;
  logic led_clk = 1'b0;
  wire  block_clk = lead_ps == 0 ? clk : led_clk;

  initial void'($value$plusargs("lead_ps=%d", lead_ps));

  always @(clk) begin
    led_clk <= #(PERIOD - lead_ps / 1000.0) clk;
  end

  percheron_adf dut (
    .clk          (block_clk),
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

  always #(PERIOD / 2) clk = ~clk;

  // Inputs change at the falling edge. Outputs are sampled 10 ps before the rising edge,
  // because with the routed delays they settle well after the falling edge. The cycle
  // count moves at the rising edge, so that it is stable at both points.
  int   cycle = 0;
  int   faults = 0;
  event sample;

  always @(posedge clk) begin
    cycle++;
    #(PERIOD - 0.010);
    -> sample;
  end

  task automatic fault(input string text);
    faults++;
    if (faults <= REPORTED) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // returned flits
  logic [63:0] returned [$];
  bit          returned_head [$];

  always @(sample) begin
    if (rst_n && cfg_out_valid === 1'b1) begin
      returned.push_back(cfg_out_data);
      returned_head.push_back(cfg_out_head);
    end else if (rst_n && cfg_out_valid !== 1'b0) begin
      fault("cfg_out_valid is unknown");
    end
  end

  task automatic send(input bit head, input logic [63:0] data);
    cfg_in_valid = 1'b1;
    cfg_in_head = head;
    cfg_in_data = data;
    do begin
      @(sample);
    end while (cfg_in_ready !== 1'b1);
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  function automatic logic [63:0] header(input int opcode, input int length, input int target, input int address);
    logic [63:0] flit;
    flit = '0;
    flit[57:56] = 2'(opcode);
    flit[53:52] = 2'(length);
    flit[51:47] = 5'(target);
    flit[7:0] = 8'(address);
    return flit;
  endfunction

  // waits for the answer of one request and keeps its data flits
  logic [63:0] data [4];

  task automatic answer(input int target, input int length);
    int waited;
    logic [63:0] flit;
    waited = 0;
    while (returned.size() < length + 1 && waited < BIST_CYCLES + 1000) begin
      @(negedge clk);
      waited++;
    end
    if (returned.size() < length + 1) begin
      fault($sformatf("no answer to the request of target %0d", target));
      return;
    end
    flit = returned.pop_front();
    if (!returned_head.pop_front() || flit[55] !== 1'b1 || flit[54] !== 1'b0 || flit[51:47] != 5'(target)) begin
      fault($sformatf("answer header %h to the request of target %0d", flit, target));
    end
    for (int i = 0; i < length; i++) begin
      data[i] = returned.pop_front();
      void'(returned_head.pop_front());
    end
  endtask

  task automatic write(input int target, input int address, input logic [127:0] word, input int length);
    send(1'b1, header(1, length, target, address));
    send(1'b0, word[63:0]);
    if (length == 2) begin
      send(1'b0, word[127:64]);
    end
    answer(target, length);
  endtask

  // BIST start, then a table-enable write that waits for the end of the run and a status
  // read behind it
  task automatic bist(input logic [63:0] expected, input string name);
    int started;
    send(1'b1, header(1, 1, 5, 0));
    send(1'b0, 64'h1);
    started = cycle;
    answer(5, 1);
    send(1'b1, header(1, 1, 4, 0));
    send(1'b0, 64'h0);
    send(1'b1, header(0, 0, 6, 0));
    answer(4, 1);
    answer(6, 1);
    if (data[0] !== expected) begin
      fault($sformatf("BIST %s: status %h, expected %h", name, data[0], expected));
    end else begin
      $display("BIST %s: status %h after %0d cycles", name, data[0], cycle - started);
    end
  endtask

  // contents written, as the lookups see them
  logic [63:0]  format_entry [4][ENTRIES];
  logic [127:0] bank_word [4][4][LINES];

  function automatic logic [255:0] slice(input int table_index, input int action, input int line, input int offset);
    logic [7:0] entry [32];
    logic [7:0] result [32];
    logic [63:0] format;
    logic [255:0] bits;
    int size;
    int source;
    int width;
    int place;
    int byte_index;
    format = format_entry[table_index][action];
    size = 2 << format[3:1];
    for (int i = 0; i < 32; i++) begin
      entry[i] = 8'h00;
      result[i] = 8'h00;
      byte_index = offset + i;
      if (i < size && byte_index < 64) begin
        entry[i] = bank_word[table_index][byte_index / 16][line][8 * (byte_index % 16) +: 8];
      end
    end
    for (int k = 0; k < 8; k++) begin
      source = format[7 * k + 8 +: 5];
      width = 1 << format[7 * k + 13 +: 2];
      place = k < 4 ? 8 * k : 8 * (k - 4) + 4;
      for (int j = 0; j < width; j++) begin
        if (place + j < 32 && source + j < 32) begin
          result[place + j] = result[place + j] | entry[source + j];
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      bits[8 * i +: 8] = result[i];
    end
    return bits;
  endfunction

  function automatic bit fails(input int table_index, input int action, input int offset);
    logic [63:0] format;
    format = format_entry[table_index][action];
    return format[0] !== 1'b1 || format[3:1] > 3'd4 || offset + (2 << format[3:1]) > 64;
  endfunction

  // expected answers of each table by the cycle of the hit
  localparam int DUE = 16;

  bit           due_hit [4][DUE];
  bit           due_error [4][DUE];
  logic [255:0] due_slice [4][DUE];
  int           hits = 0;
  int           answered = 0;
  int           errors_seen = 0;

  always @(sample) begin
    if (rst_n) begin
      for (int t = 0; t < 4; t++) begin
        if (hit_error[t] !== 1'b0 && hit_error[t] !== 1'b1 || op_valid[t] !== 1'b0 && op_valid[t] !== 1'b1) begin
          fault($sformatf("table %0d: hit_error %b, op_valid %b", t, hit_error[t], op_valid[t]));
        end else begin
          if (hit_error[t] != (due_hit[t][(cycle - 4) % DUE] && due_error[t][(cycle - 4) % DUE])) begin
            fault($sformatf("table %0d: hit_error %b for the hit of cycle %0d", t, hit_error[t], cycle - 4));
          end
          if (op_valid[t] != (due_hit[t][(cycle - 7) % DUE] && !due_error[t][(cycle - 7) % DUE])) begin
            fault($sformatf("table %0d: op_valid %b for the hit of cycle %0d", t, op_valid[t], cycle - 7));
          end else if (op_valid[t] && op_data[256 * t +: 256] !== due_slice[t][(cycle - 7) % DUE]) begin
            fault($sformatf("table %0d: op_data %h, expected %h", t, op_data[256 * t +: 256],
                            due_slice[t][(cycle - 7) % DUE]));
          end
          answered += hit_error[t] + op_valid[t];
          errors_seen += hit_error[t];
        end
        due_hit[t][(cycle + 1) % DUE] = 1'b0;
      end
    end
  end

  // configuration of the window, then a hit on every table in every cycle
  task automatic workload(input int window);
    logic [63:0] format;
    logic [127:0] word;
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < ENTRIES; a++) begin
        format = {$urandom, $urandom};
        format[0] = a != ENTRIES - 1;
        format[3:1] = $urandom_range(4, 0);
        format_entry[t][a] = format;
        write(t, a, {64'h0, format}, 1);
      end
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < LINES; l++) begin
          word = {$urandom, $urandom, $urandom, $urandom};
          bank_word[t][b][l] = word;
          write(16 + 4 * t + b, l, word, 2);
        end
      end
    end
    write(4, 0, 128'hF, 1);

    repeat (window) begin
      for (int t = 0; t < 4; t++) begin
        int action;
        int line;
        int offset;
        action = $urandom_range(ENTRIES - 1, 0);
        line = $urandom_range(LINES - 1, 0);
        offset = $urandom_range(63, 0);
        hit_valid[t] = 1'b1;
        hit_action[7 * t +: 7] = 7'(action);
        hit_line[8 * t +: 8] = 8'(line);
        hit_offset[6 * t +: 6] = 6'(offset);
        due_hit[t][cycle % DUE] = 1'b1;
        due_error[t][cycle % DUE] = fails(t, action, offset);
        due_slice[t][cycle % DUE] = slice(t, action, line, offset);
        hits++;
      end
      @(negedge clk);
    end
    hit_valid = '0;
    repeat (12) begin
      @(negedge clk);
    end
  endtask

  initial begin
    string scope;
    int window;
    int bist_runs;
    int stuck_macro;
    int stuck_address;
    logic [63:0] expected;
    realtime began;

    window = 300;
    void'($value$plusargs("window=%d", window));
    if ($value$plusargs("sdf=%s", scope)) begin
      $sdf_annotate(scope, dut);
    end
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < DUE; i++) begin
        due_hit[t][i] = 1'b0;
      end
      for (int a = 0; a < ENTRIES; a++) begin
        format_entry[t][a] = '0;
      end
    end

    began = $realtime;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end

    bist_runs = 1;
    void'($value$plusargs("bist=%d", bist_runs));
    if (bist_runs != 0) begin
      bist(64'h6, "clean");
    end
    workload(window);
    if (answered != hits) begin
      fault($sformatf("%0d hits, %0d answered", hits, answered));
    end
    $display("WORKLOAD %0d hits on four tables, %0d answered, %0d fetch errors", hits, answered, errors_seen);

    // A stuck bit in one macro, which the next run must report with its macro and address.
    // The models compare the scope with their own names, in which the hierarchy of an
    // escaped name is written with /.
    if ($value$plusargs("fault_scope=%s", scope)) begin
      stuck_macro = 0;
      stuck_address = 0;
      void'($value$plusargs("fault_macro=%d", stuck_macro));
      void'($value$plusargs("fault_address=%d", stuck_address));
      fault_scope = scope;
      fault_address = stuck_address;
      fault_bit = 0;
      expected = 64'hA;
      expected[8:4] = 5'(stuck_macro);
      expected[23:16] = 8'(stuck_address);
      expected[32 + stuck_macro] = 1'b1;
      bist(expected, $sformatf("with a stuck bit in %s word %0d", scope, stuck_address));
    end

    $display("ran %0d cycles, %.1f us", cycle, ($realtime - began) / 1000.0);
    if (faults == 0) begin
      $display("SDF BENCH PASS %0d cycles", cycle);
    end else begin
      $display("SDF BENCH FAIL %0d faults", faults);
    end
    $finish;
  end

endmodule

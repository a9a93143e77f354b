module adf_table import adf_pkg::*; (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            lk_valid,
  input  logic [7:0]                      lk_line,
  input  logic [5:0]                      lk_offset,

  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [1:0]                      cfg_bank,
  input  logic [7:0]                      cfg_addr,
  input  logic                            cfg_wvalid,
  input  logic                            cfg_whigh,
  input  logic [63:0]                     cfg_wdata,

  input  logic [2:0]                      fmt_size,
  input  logic [EXTRACTORS*DESC_BITS-1:0] fmt_desc,
  input  logic                            fmt_error,

  input  logic                            bist_run,
  input  logic                            bist_read,
  input  logic                            bist_write,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_invert,
  input  logic                            bist_checker,

  input  logic                            scan_en,
  input  logic [TABLE_CHAINS-1:0]         scan_in,

  output logic                            slice_valid,
  output logic [255:0]                    slice_data,
  output logic                            cfg_rvalid,
  output logic [63:0]                     cfg_rdata,
  output logic [3:0]                      bist_fail,
  output logic [TABLE_CHAINS-1:0]         scan_out
);

  // chains are stitched by the flow, so scan_in stays unread here
  assign scan_out = '0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // address flop (E2)
  logic [BANKS-1:0] slot_banks;
  logic             e2_lookup;
  logic             e2_slot_read;
  logic [BANKS-1:0] e2_ce;
  logic [BANKS-1:0] e2_we;
  logic [1:0]       e2_bank;
  logic [7:0]       e2_line;
  logic [5:0]       e2_offset;

  assign slot_banks = {BANKS{cfg_valid}} & (BANKS'(1) << cfg_bank);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e2_lookup <= 1'b0;
      e2_slot_read <= 1'b0;
      e2_ce <= '0;
      e2_we <= '0;
    end else begin
      e2_lookup <= lk_valid;
      e2_slot_read <= cfg_valid & ~cfg_write;
      e2_ce <= slot_banks | {BANKS{lk_valid}};
      e2_we <= slot_banks & {BANKS{cfg_write}};
    end
  end

  always_ff @(posedge clk) begin
    e2_bank <= cfg_bank;
    e2_line <= cfg_valid ? cfg_addr : lk_line;
    e2_offset <= lk_offset;
  end

  // write buffer
  logic         write_low_enable;
  logic         write_high_enable;
  logic         write_low_clk;
  logic         write_high_clk;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [127:0] write_buffer;

  assign write_low_enable = cfg_wvalid & ~cfg_whigh;
  assign write_high_enable = cfg_wvalid & cfg_whigh;

  adf_clock_gate u_write_low_gate (
    .clk        (clk),
    .enable     (write_low_enable),
    .test_enable(scan_en),
    .gated_clk  (write_low_clk)
  );

  adf_clock_gate u_write_high_gate (
    .clk        (clk),
    .enable     (write_high_enable),
    .test_enable(scan_en),
    .gated_clk  (write_high_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_low <= cfg_wdata;
  end

  always_ff @(posedge write_high_clk) begin
    write_high <= cfg_wdata;
  end

  assign write_buffer = {write_high, write_low};

  // bist operation
  logic       bist_run_q;
  logic       bist_read_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_invert_q;
  logic       bist_checker_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_run_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      bist_run_q <= bist_run;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_invert_q <= bist_invert;
    bist_checker_q <= bist_checker;
  end

  // banks
  logic [BANKS-1:0]        ram_ce;
  logic [BANKS-1:0]        ram_we;
  logic [BANKS-1:0][7:0]   ram_addr;
  logic [BANKS-1:0][127:0] ram_wdata;
  logic [BANKS-1:0][127:0] ram_rdata;
  logic [BANKS-1:0][127:0] bank_data;

  adf_bank_collar u_collar0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .func_ce     (e2_ce[0]),
    .func_we     (e2_we[0]),
    .func_addr   (e2_line),
    .func_wdata  (write_buffer),
    .bist_run    (bist_run_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_invert (bist_invert_q),
    .bist_checker(bist_checker_q),
    .ram_ce      (ram_ce[0]),
    .ram_we      (ram_we[0]),
    .ram_addr    (ram_addr[0]),
    .ram_wdata   (ram_wdata[0]),
    .ram_rdata   (ram_rdata[0]),
    .data        (bank_data[0]),
    .bist_fail   (bist_fail[0])
  );

  adf_bank_collar u_collar1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .func_ce     (e2_ce[1]),
    .func_we     (e2_we[1]),
    .func_addr   (e2_line),
    .func_wdata  (write_buffer),
    .bist_run    (bist_run_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_invert (bist_invert_q),
    .bist_checker(bist_checker_q),
    .ram_ce      (ram_ce[1]),
    .ram_we      (ram_we[1]),
    .ram_addr    (ram_addr[1]),
    .ram_wdata   (ram_wdata[1]),
    .ram_rdata   (ram_rdata[1]),
    .data        (bank_data[1]),
    .bist_fail   (bist_fail[1])
  );

  adf_bank_collar u_collar2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .func_ce     (e2_ce[2]),
    .func_we     (e2_we[2]),
    .func_addr   (e2_line),
    .func_wdata  (write_buffer),
    .bist_run    (bist_run_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_invert (bist_invert_q),
    .bist_checker(bist_checker_q),
    .ram_ce      (ram_ce[2]),
    .ram_we      (ram_we[2]),
    .ram_addr    (ram_addr[2]),
    .ram_wdata   (ram_wdata[2]),
    .ram_rdata   (ram_rdata[2]),
    .data        (bank_data[2]),
    .bist_fail   (bist_fail[2])
  );

  adf_bank_collar u_collar3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .func_ce     (e2_ce[3]),
    .func_we     (e2_we[3]),
    .func_addr   (e2_line),
    .func_wdata  (write_buffer),
    .bist_run    (bist_run_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_invert (bist_invert_q),
    .bist_checker(bist_checker_q),
    .ram_ce      (ram_ce[3]),
    .ram_we      (ram_we[3]),
    .ram_addr    (ram_addr[3]),
    .ram_wdata   (ram_wdata[3]),
    .ram_rdata   (ram_rdata[3]),
    .data        (bank_data[3]),
    .bist_fail   (bist_fail[3])
  );

  adf_action_ram u_bank0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(ram_rdata[0])
  );

  adf_action_ram u_bank1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(ram_rdata[1])
  );

  adf_action_ram u_bank2 (
    .clk  (clk),
    .ce   (ram_ce[2]),
    .we   (ram_we[2]),
    .addr (ram_addr[2]),
    .wdata(ram_wdata[2]),
    .rdata(ram_rdata[2])
  );

  adf_action_ram u_bank3 (
    .clk  (clk),
    .ce   (ram_ce[3]),
    .we   (ram_we[3]),
    .addr (ram_addr[3]),
    .wdata(ram_wdata[3]),
    .rdata(ram_rdata[3])
  );

  // sram cycle (E3)
  logic       e3_lookup;
  logic       e3_steered;
  logic       e3_slot_read;
  logic [1:0] e3_bank;
  logic [5:0] e3_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e3_lookup <= 1'b0;
      e3_steered <= 1'b0;
      e3_slot_read <= 1'b0;
    end else begin
      e3_lookup <= e2_lookup;
      // the lookup is steered if bist_run_q owns the banks in its sram cycle
      e3_steered <= bist_run_q;
      e3_slot_read <= e2_slot_read;
    end
  end

  always_ff @(posedge clk) begin
    e3_bank <= e2_bank;
    e3_offset <= e2_offset;
  end

  // format controls (E4)
  logic                            e4_lookup;
  logic                            e4_steered;
  logic                            e4_error;
  logic                            e4_slot_read;
  logic [1:0]                      e4_bank;
  logic [5:0]                      e4_offset;
  logic                            format_clk;
  logic [2:0]                      e4_size;
  logic [EXTRACTORS*DESC_BITS-1:0] e4_desc;
  logic                            e4_good;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e4_lookup <= 1'b0;
      e4_steered <= 1'b0;
      e4_error <= 1'b0;
      e4_slot_read <= 1'b0;
    end else begin
      e4_lookup <= e3_lookup;
      e4_steered <= e3_steered;
      e4_error <= fmt_error;
      e4_slot_read <= e3_slot_read;
    end
  end

  always_ff @(posedge clk) begin
    e4_bank <= e3_bank;
    e4_offset <= e3_offset;
  end

  adf_clock_gate u_format_gate (
    .clk        (clk),
    .enable     (e3_lookup),
    .test_enable(scan_en),
    .gated_clk  (format_clk)
  );

  always_ff @(posedge format_clk) begin
    e4_size <= fmt_size;
    e4_desc <= fmt_desc;
  end

  assign e4_good = e4_lookup & ~e4_error & ~e4_steered;

  // rotated entry (E5)
  logic [511:0]                    line_data;
  logic [255:0]                    entry_next;
  logic                            entry_clk;
  logic                            e5_valid;
  logic [255:0]                    e5_entry;
  logic [EXTRACTORS*DESC_BITS-1:0] e5_desc;

  assign line_data = bank_data;

  adf_rotator u_rotator (
    .line  (line_data),
    .offset(e4_offset),
    .size  (e4_size),
    .entry (entry_next)
  );

  adf_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (e4_good),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    e5_entry <= entry_next;
    e5_desc <= e4_desc;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= e4_good;
    end
  end

  // read holding register
  logic         hold_clk;
  logic         hold_valid;
  logic [127:0] hold_word;

  adf_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (e4_slot_read),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= bank_data[e4_bank];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= e4_slot_read;
    end
  end

  // extractors
  logic [63:0] fields [EXTRACTORS];
  logic [255:0] slice_next;

  for (genvar k = 0; k < EXTRACTORS; k++) begin : g_extractor
    adf_extractor u_extractor (
      .entry     (e5_entry),
      .descriptor(e5_desc[DESC_BITS*k +: DESC_BITS]),
      .field     (fields[k])
    );
  end

  always_comb begin
    slice_next = '0;
    for (int k = 0; k < EXTRACTORS; k++) begin
      slice_next = slice_next | ({192'b0, fields[k]} << (8 * (k < 4 ? 8 * k : 8 * (k - 4) + 4)));
    end
  end

  // slice register (E6)
  logic slice_clk;

  adf_clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (e5_valid),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_data <= slice_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= e5_valid;
    end
  end

  // read return, low half first
  logic read_high;
  logic read_enable;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_high <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_high <= hold_valid;
      cfg_rvalid <= hold_valid | read_high;
    end
  end

  assign read_enable = hold_valid | read_high;

  adf_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= read_high ? hold_word[127:64] : hold_word[63:0];
  end

endmodule

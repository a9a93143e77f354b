module adf_hit_stage import adf_pkg::*; (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            hit_valid,
  input  logic [6:0]                      hit_action,
  input  logic [7:0]                      hit_line,
  input  logic [5:0]                      hit_offset,
  input  logic                            table_enable,

  input  logic                            mem_request,
  input  logic                            mem_format,
  input  logic                            mem_write,
  input  logic [6:0]                      mem_entry,
  input  logic [63:0]                     mem_wdata,
  input  logic                            mem_force,
  output logic                            mem_grant,

  input  logic                            bist_run,
  input  logic                            bist_read,
  input  logic                            bist_write,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_invert,
  input  logic                            bist_checker,
  output logic                            bist_fail,

  output logic                            lk_valid,
  output logic [7:0]                      lk_line,
  output logic [5:0]                      lk_offset,
  output logic                            cfg_valid,

  output logic [2:0]                      fmt_size,
  output logic [EXTRACTORS*DESC_BITS-1:0] fmt_desc,
  output logic                            fmt_error,
  output logic                            hit_error,

  output logic                            read_valid,
  output logic [63:0]                     read_data
);

  // hit capture (E1)
  // keep the port paths free of logic by registering the reset of the capture
  // cycle beside the valid and applying it in cycle 1
  logic       capture_clk;
  logic       e1_valid;
  logic       e1_accept;
  logic [6:0] e1_action;

  adf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (hit_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    e1_action <= hit_action;
    lk_line <= hit_line;
    lk_offset <= hit_offset;
  end

  always_ff @(posedge clk) begin
    e1_valid <= hit_valid;
    e1_accept <= reset_n;
  end

  // slot
  logic bist_select;
  logic e1_hit;
  logic slot;
  logic e1_bad;
  logic e1_good;
  logic format_read;
  logic format_write;

  assign e1_hit = e1_valid & e1_accept;

  // no grant while the collar still holds the sram, which it does for one
  // cycle after bist_run falls
  assign slot = mem_request & ~bist_select & (~e1_hit | mem_force);
  assign mem_grant = slot;

  assign lk_valid = e1_hit & ~slot;
  assign cfg_valid = slot & ~mem_format;
  assign format_read = slot & mem_format & ~mem_write;
  assign format_write = slot & mem_format & mem_write;

  // a hit fails here when its slot is taken, its table is off, or either
  // its own format read or the partition's action reads go to the bist side.
  // the table enable is taken now and not with the format checks, because a
  // hit offered before an enable write is received must see the old value
  assign e1_bad = e1_hit & (slot | ~table_enable | bist_run | bist_select);
  assign e1_good = e1_hit & ~e1_bad;

  // format sram (address latched at E2)
  logic        func_read;
  logic [6:0]  func_raddr;
  logic        ram_read;
  logic [6:0]  ram_raddr;
  logic        ram_write;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        bist_load;
  logic [63:0] format;

  assign func_read = e1_good | format_read;
  assign func_raddr = format_read ? mem_entry : e1_action;

  adf_format_collar u_collar (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .func_read   (func_read),
    .func_raddr  (func_raddr),
    .func_write  (format_write),
    .func_waddr  (mem_entry),
    .func_wdata  (mem_wdata),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .select      (bist_select),
    .ram_read    (ram_read),
    .ram_raddr   (ram_raddr),
    .ram_write   (ram_write),
    .ram_waddr   (ram_waddr),
    .ram_wdata   (ram_wdata),
    .bist_load   (bist_load),
    .data        (format),
    .bist_fail   (bist_fail)
  );

  adf_format_ram u_format (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (ram_read),
    .read_address (ram_raddr),
    .read_data    (ram_rdata),
    .write_enable (ram_write),
    .write_address(ram_waddr),
    .write_data   (ram_wdata)
  );

  // sram cycle (E2)
  logic       e2_good;
  logic       e2_bad;
  logic       e2_format_read;
  logic       e2_offset_clk;
  logic [5:0] e2_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e2_good <= 1'b0;
      e2_bad <= 1'b0;
      e2_format_read <= 1'b0;
    end else begin
      e2_good <= e1_good;
      e2_bad <= e1_bad;
      e2_format_read <= format_read;
    end
  end

  adf_clock_gate u_e2_offset_gate (
    .clk        (clk),
    .enable     (e1_good),
    .test_enable(scan_en),
    .gated_clk  (e2_offset_clk)
  );

  always_ff @(posedge e2_offset_clk) begin
    e2_offset <= lk_offset;
  end

  // format register (E3)
  logic       format_enable;
  logic       format_clk;
  logic       e3_good;
  logic       e3_bad;
  logic       e3_format_read;
  logic       e3_offset_clk;
  logic [5:0] e3_offset;

  assign format_enable = e2_good | e2_format_read | bist_load;

  adf_clock_gate u_format_gate (
    .clk        (clk),
    .enable     (format_enable),
    .test_enable(scan_en),
    .gated_clk  (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e3_good <= 1'b0;
      e3_bad <= 1'b0;
      e3_format_read <= 1'b0;
    end else begin
      e3_good <= e2_good;
      e3_bad <= e2_bad;
      e3_format_read <= e2_format_read;
    end
  end

  adf_clock_gate u_e3_offset_gate (
    .clk        (clk),
    .enable     (e2_good),
    .test_enable(scan_en),
    .gated_clk  (e3_offset_clk)
  );

  always_ff @(posedge e3_offset_clk) begin
    e3_offset <= e2_offset;
  end

  // format checks
  logic [6:0] entry_end;
  logic       format_error;

  assign fmt_size = format[3:1];
  assign fmt_desc = format[8 +: EXTRACTORS*DESC_BITS];

  assign entry_end = {1'b0, e3_offset} + (7'd2 << fmt_size);
  assign format_error = ~format[0] | (fmt_size > 3'd4) | (entry_end > 7'd64);
  assign fmt_error = e3_bad | format_error;

  // hit_error (E4)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_error <= 1'b0;
    end else begin
      hit_error <= e3_bad | (e3_good & format_error);
    end
  end

  // read beat of a format read
  assign read_valid = e3_format_read;
  assign read_data = format & {64{e3_format_read}};

endmodule

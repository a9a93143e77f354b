module percheron_adf import adf_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             hit_valid,
  input  logic [27:0]            hit_action,
  input  logic [31:0]            hit_line,
  input  logic [23:0]            hit_offset,
  output logic [3:0]             hit_error,
  output logic [1023:0]          op_data,
  output logic [3:0]             op_valid,
  input  logic                   cfg_in_valid,
  input  logic                   cfg_in_head,
  input  logic [63:0]            cfg_in_data,
  output logic                   cfg_in_ready,
  output logic                   cfg_out_valid,
  output logic                   cfg_out_head,
  output logic [63:0]            cfg_out_data,
  input  logic                   cfg_out_ready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the flow stitches the top chains, which leaves their scan_in bits unread here
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // configuration agent
  logic        mem_valid;
  logic [1:0]  mem_table;
  logic        mem_format;
  logic        mem_write;
  logic [1:0]  mem_bank;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_force;
  logic [3:0]  mem_grant;
  logic [3:0]  part_wvalid;
  logic        part_whigh;
  logic [63:0] part_wdata;
  logic        mem_rvalid;
  logic [63:0] mem_rdata;
  logic [3:0]  table_enable;
  logic        bist_start;
  logic        bist_run;
  logic [63:0] bist_status;

  adf_config_agent u_agent (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_head  (cfg_in_head),
    .cfg_in_data  (cfg_in_data),
    .cfg_in_ready (cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_head (cfg_out_head),
    .cfg_out_data (cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .mem_valid    (mem_valid),
    .mem_table    (mem_table),
    .mem_format   (mem_format),
    .mem_write    (mem_write),
    .mem_bank     (mem_bank),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_force    (mem_force),
    .mem_grant    (mem_grant),
    .part_wvalid  (part_wvalid),
    .part_whigh   (part_whigh),
    .part_wdata   (part_wdata),
    .mem_rvalid   (mem_rvalid),
    .mem_rdata    (mem_rdata),
    .table_enable (table_enable),
    .bist_start   (bist_start),
    .bist_running (bist_run),
    .bist_status  (bist_status)
  );

  logic [TABLES-1:0] mem_request;

  assign mem_request = {TABLES{mem_valid}} & (TABLES'(1) << mem_table);

  // bist controller
  logic                         bist_read;
  logic                         bist_write;
  logic [7:0]                   bist_addr;
  logic                         bist_invert;
  logic                         bist_checker;
  logic [TABLES-1:0][BANKS-1:0] bank_fail;
  logic [TABLES-1:0]            format_fail;

  adf_bist_controller u_bist (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .bank_fail   (bank_fail),
    .format_fail (format_fail),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .status      (bist_status)
  );

  // hit stages and partitions
  logic [TABLES-1:0]                           lk_valid;
  logic [TABLES-1:0][7:0]                      lk_line;
  logic [TABLES-1:0][5:0]                      lk_offset;
  logic [TABLES-1:0]                           cfg_valid;
  logic [TABLES-1:0][2:0]                      fmt_size;
  logic [TABLES-1:0][EXTRACTORS*DESC_BITS-1:0] fmt_desc;
  logic [TABLES-1:0]                           fmt_error;
  logic [TABLES-1:0]                           format_rvalid;
  logic [TABLES-1:0][63:0]                     format_rdata;
  logic [TABLES-1:0]                           slice_valid;
  logic [TABLES-1:0][255:0]                    slice_data;
  logic [TABLES-1:0]                           cfg_rvalid;
  logic [TABLES-1:0][63:0]                     cfg_rdata;

  adf_hit_stage u_hit0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid[0]),
    .hit_action  (hit_action[6:0]),
    .hit_line    (hit_line[7:0]),
    .hit_offset  (hit_offset[5:0]),
    .table_enable(table_enable[0]),
    .mem_request (mem_request[0]),
    .mem_format  (mem_format),
    .mem_write   (mem_write),
    .mem_entry   (mem_addr[6:0]),
    .mem_wdata   (mem_wdata),
    .mem_force   (mem_force),
    .mem_grant   (mem_grant[0]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (format_fail[0]),
    .lk_valid    (lk_valid[0]),
    .lk_line     (lk_line[0]),
    .lk_offset   (lk_offset[0]),
    .cfg_valid   (cfg_valid[0]),
    .fmt_size    (fmt_size[0]),
    .fmt_desc    (fmt_desc[0]),
    .fmt_error   (fmt_error[0]),
    .hit_error   (hit_error[0]),
    .read_valid  (format_rvalid[0]),
    .read_data   (format_rdata[0])
  );

  adf_table u_table0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .lk_valid    (lk_valid[0]),
    .lk_line     (lk_line[0]),
    .lk_offset   (lk_offset[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (mem_write),
    .cfg_bank    (mem_bank),
    .cfg_addr    (mem_addr),
    .cfg_wvalid  (part_wvalid[0]),
    .cfg_whigh   (part_whigh),
    .cfg_wdata   (part_wdata),
    .fmt_size    (fmt_size[0]),
    .fmt_desc    (fmt_desc[0]),
    .fmt_error   (fmt_error[0]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS +: TABLE_CHAINS]),
    .slice_valid (slice_valid[0]),
    .slice_data  (slice_data[0]),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .bist_fail   (bank_fail[0]),
    .scan_out    (scan_out[TOP_CHAINS +: TABLE_CHAINS])
  );

  adf_hit_stage u_hit1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid[1]),
    .hit_action  (hit_action[13:7]),
    .hit_line    (hit_line[15:8]),
    .hit_offset  (hit_offset[11:6]),
    .table_enable(table_enable[1]),
    .mem_request (mem_request[1]),
    .mem_format  (mem_format),
    .mem_write   (mem_write),
    .mem_entry   (mem_addr[6:0]),
    .mem_wdata   (mem_wdata),
    .mem_force   (mem_force),
    .mem_grant   (mem_grant[1]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (format_fail[1]),
    .lk_valid    (lk_valid[1]),
    .lk_line     (lk_line[1]),
    .lk_offset   (lk_offset[1]),
    .cfg_valid   (cfg_valid[1]),
    .fmt_size    (fmt_size[1]),
    .fmt_desc    (fmt_desc[1]),
    .fmt_error   (fmt_error[1]),
    .hit_error   (hit_error[1]),
    .read_valid  (format_rvalid[1]),
    .read_data   (format_rdata[1])
  );

  adf_table u_table1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .lk_valid    (lk_valid[1]),
    .lk_line     (lk_line[1]),
    .lk_offset   (lk_offset[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (mem_write),
    .cfg_bank    (mem_bank),
    .cfg_addr    (mem_addr),
    .cfg_wvalid  (part_wvalid[1]),
    .cfg_whigh   (part_whigh),
    .cfg_wdata   (part_wdata),
    .fmt_size    (fmt_size[1]),
    .fmt_desc    (fmt_desc[1]),
    .fmt_error   (fmt_error[1]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS+TABLE_CHAINS +: TABLE_CHAINS]),
    .slice_valid (slice_valid[1]),
    .slice_data  (slice_data[1]),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .bist_fail   (bank_fail[1]),
    .scan_out    (scan_out[TOP_CHAINS+TABLE_CHAINS +: TABLE_CHAINS])
  );

  adf_hit_stage u_hit2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid[2]),
    .hit_action  (hit_action[20:14]),
    .hit_line    (hit_line[23:16]),
    .hit_offset  (hit_offset[17:12]),
    .table_enable(table_enable[2]),
    .mem_request (mem_request[2]),
    .mem_format  (mem_format),
    .mem_write   (mem_write),
    .mem_entry   (mem_addr[6:0]),
    .mem_wdata   (mem_wdata),
    .mem_force   (mem_force),
    .mem_grant   (mem_grant[2]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (format_fail[2]),
    .lk_valid    (lk_valid[2]),
    .lk_line     (lk_line[2]),
    .lk_offset   (lk_offset[2]),
    .cfg_valid   (cfg_valid[2]),
    .fmt_size    (fmt_size[2]),
    .fmt_desc    (fmt_desc[2]),
    .fmt_error   (fmt_error[2]),
    .hit_error   (hit_error[2]),
    .read_valid  (format_rvalid[2]),
    .read_data   (format_rdata[2])
  );

  adf_table u_table2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .lk_valid    (lk_valid[2]),
    .lk_line     (lk_line[2]),
    .lk_offset   (lk_offset[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (mem_write),
    .cfg_bank    (mem_bank),
    .cfg_addr    (mem_addr),
    .cfg_wvalid  (part_wvalid[2]),
    .cfg_whigh   (part_whigh),
    .cfg_wdata   (part_wdata),
    .fmt_size    (fmt_size[2]),
    .fmt_desc    (fmt_desc[2]),
    .fmt_error   (fmt_error[2]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS+2*TABLE_CHAINS +: TABLE_CHAINS]),
    .slice_valid (slice_valid[2]),
    .slice_data  (slice_data[2]),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .bist_fail   (bank_fail[2]),
    .scan_out    (scan_out[TOP_CHAINS+2*TABLE_CHAINS +: TABLE_CHAINS])
  );

  adf_hit_stage u_hit3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid[3]),
    .hit_action  (hit_action[27:21]),
    .hit_line    (hit_line[31:24]),
    .hit_offset  (hit_offset[23:18]),
    .table_enable(table_enable[3]),
    .mem_request (mem_request[3]),
    .mem_format  (mem_format),
    .mem_write   (mem_write),
    .mem_entry   (mem_addr[6:0]),
    .mem_wdata   (mem_wdata),
    .mem_force   (mem_force),
    .mem_grant   (mem_grant[3]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .bist_fail   (format_fail[3]),
    .lk_valid    (lk_valid[3]),
    .lk_line     (lk_line[3]),
    .lk_offset   (lk_offset[3]),
    .cfg_valid   (cfg_valid[3]),
    .fmt_size    (fmt_size[3]),
    .fmt_desc    (fmt_desc[3]),
    .fmt_error   (fmt_error[3]),
    .hit_error   (hit_error[3]),
    .read_valid  (format_rvalid[3]),
    .read_data   (format_rdata[3])
  );

  adf_table u_table3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .lk_valid    (lk_valid[3]),
    .lk_line     (lk_line[3]),
    .lk_offset   (lk_offset[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (mem_write),
    .cfg_bank    (mem_bank),
    .cfg_addr    (mem_addr),
    .cfg_wvalid  (part_wvalid[3]),
    .cfg_whigh   (part_whigh),
    .cfg_wdata   (part_wdata),
    .fmt_size    (fmt_size[3]),
    .fmt_desc    (fmt_desc[3]),
    .fmt_error   (fmt_error[3]),
    .bist_run    (bist_run),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_invert (bist_invert),
    .bist_checker(bist_checker),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS+3*TABLE_CHAINS +: TABLE_CHAINS]),
    .slice_valid (slice_valid[3]),
    .slice_data  (slice_data[3]),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .bist_fail   (bank_fail[3]),
    .scan_out    (scan_out[TOP_CHAINS+3*TABLE_CHAINS +: TABLE_CHAINS])
  );

  // read return
  // mask cfg_rdata with cfg_rvalid, because a partition holds its last beat
  always_comb begin
    mem_rvalid = (|format_rvalid) | (|cfg_rvalid);
    mem_rdata = '0;
    for (int t = 0; t < TABLES; t++) begin
      mem_rdata = mem_rdata | format_rdata[t] | (cfg_rdata[t] & {64{cfg_rvalid[t]}});
    end
  end

  // operand register (E7)
  adf_operand_register u_operand (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .slice_valid(slice_valid),
    .slice_data (slice_data),
    .op_valid   (op_valid),
    .op_data    (op_data)
  );

endmodule

module adf_config_agent import adf_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,          // port reset, drives only the cfg_in_ready register
  input  logic        reset_n,        // registered reset of the top, clears everything else
  input  logic        cfg_in_valid,
  input  logic        cfg_in_head,
  input  logic [63:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic        cfg_out_head,
  output logic [63:0] cfg_out_data,
  input  logic        cfg_out_ready,
  output logic        mem_valid,
  output logic [1:0]  mem_table,
  output logic        mem_format,
  output logic        mem_write,
  output logic [1:0]  mem_bank,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic        mem_force,
  input  logic [3:0]  mem_grant,
  output logic [3:0]  part_wvalid,
  output logic        part_whigh,
  output logic [63:0] part_wdata,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,
  output logic [3:0]  table_enable,
  output logic        bist_start,
  input  logic        bist_running,
  input  logic [63:0] bist_status
);

  localparam logic [63:0] STATUS_BITS = 64'h000f_ffff_00ff_01ff;

  typedef enum logic [2:0] {
    COLLECT,
    DECIDE,
    EXECUTE,
    LOAD_LOW,
    LOAD_HIGH,
    ACCESS,
    READ_WAIT,
    SEND
  } state_t;

  state_t state;

  // input buffer
  logic        buffer_ready;
  logic [1:0]  buffer_count;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  slot_head;
  logic [63:0] slot_data [2];
  logic        push;
  logic        pop;
  logic        flit_valid;
  logic        flit_head;
  logic [63:0] flit_data;

  assign cfg_in_ready = buffer_ready;
  assign push = cfg_in_valid && buffer_ready;
  assign flit_valid = buffer_count != 2'd0;
  assign flit_head = slot_head[read_slot];
  assign flit_data = slot_data[read_slot];

  // ready ignores cfg_in_valid and rises only when the buffer would be empty apart from a
  // flit arriving now. the second slot takes the flit sent while ready is falling.
  always_ff @(posedge clk) begin
    buffer_ready <= rst_n && (buffer_count == 2'd0 || (buffer_count == 2'd1 && pop));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (push)
        write_slot <= !write_slot;
      if (pop)
        read_slot <= !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_head[write_slot] <= cfg_in_head;
      slot_data[write_slot] <= cfg_in_data;
    end
  end

  // request store
  logic [63:0] header;
  logic [63:0] data [3];
  logic        open;
  logic [1:0]  received;
  logic        beat;
  logic [1:0]  send_index;
  logic [5:0]  wait_cycles;

  logic [5:0]  hop;
  logic [1:0]  opcode;
  logic        done;
  logic [1:0]  length;
  logic [4:0]  target;
  logic [7:0]  address;

  assign hop = header[63:58];
  assign opcode = header[57:56];
  assign done = header[55];
  assign length = header[53:52];
  assign target = header[51:47];
  assign address = header[7:0];

  // target decode
  logic       is_format;
  logic       is_register;
  logic       is_action;
  logic       is_write;
  logic [1:0] target_flits;
  logic       legal;

  assign is_format = target[4:2] == 3'd0;
  assign is_register = target == 5'd4 || target == 5'd5 || target == 5'd6;
  assign is_action = target[4];
  assign is_write = opcode[0];
  assign target_flits = is_action ? 2'd2 : 2'd1;

  assign legal = !opcode[1]
              && (is_format || is_register || is_action)
              && length == (is_write ? target_flits : 2'd0)
              && !(is_format && address[7])
              && !(is_write && target == 5'd6);

  // collection
  logic take_header;
  logic take_data;
  logic cut_short;
  logic complete;

  assign take_header = state == COLLECT && flit_valid && flit_head && !open;
  assign take_data = state == COLLECT && flit_valid && !flit_head && open;
  assign cut_short = state == COLLECT && flit_valid && flit_head && open;
  assign pop = state == COLLECT && flit_valid && !cut_short;

  assign complete = (take_header && flit_data[53:52] == 2'd0)
                 || (take_data && received + 2'd1 == length)
                 || cut_short;

  // decision
  logic [63:0] forward;
  logic        execute;

  always_comb begin
    forward = header;
    execute = 1'b0;
    if (received != length) begin
      forward[55] = 1'b1;
      forward[54] = 1'b1;
      forward[53:52] = received;
    end else if (!done && hop != 6'd0) begin
      forward[63:58] = hop - 6'd1;
    end else if (!done && !legal) begin
      forward[55] = 1'b1;
      forward[54] = 1'b1;
    end else if (!done) begin
      forward[55] = 1'b1;
      forward[53:52] = is_write ? length : target_flits;
      execute = 1'b1;
    end
  end

  // registers
  logic        busy;
  logic        enable_write;
  logic        start_write;
  logic        register_read;
  logic [63:0] register_value;

  assign busy = bist_running || bist_start;
  assign enable_write = is_write && target == 5'd4;
  assign start_write = is_write && target == 5'd5 && data[0][0] && !busy;
  assign register_read = state == EXECUTE && is_register && !is_write;

  assign register_value = target[1] ? bist_status & STATUS_BITS
                        : target[0] ? {63'd0, bist_running}
                        : {60'd0, table_enable};

  // memory access
  logic [3:0] table_select;
  logic       granted;
  logic       read_beat;

  assign mem_table = is_action ? target[3:2] : target[1:0];
  assign mem_format = !is_action;
  assign mem_write = is_write;
  assign mem_bank = target[1:0];
  assign mem_addr = address;
  assign mem_wdata = data[0];
  assign part_wdata = data[0];

  assign granted = mem_valid && mem_grant[mem_table];
  assign read_beat = state == READ_WAIT && mem_rvalid;

  assign table_select = 4'b0001 << target[3:2];

  // output
  logic        out_load;
  logic [63:0] send_flit;

  assign out_load = reset_n && state == SEND && (!cfg_out_valid || cfg_out_ready);

  always_comb begin
    case (send_index)
      2'd0: send_flit = header;
      2'd1: send_flit = data[0];
      2'd2: send_flit = data[1];
      default: send_flit = data[2];
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= COLLECT;
      open <= 1'b0;
      received <= 2'd0;
      beat <= 1'b0;
      send_index <= 2'd0;
      wait_cycles <= 6'd0;
      mem_valid <= 1'b0;
      mem_force <= 1'b0;
      part_wvalid <= 4'd0;
      part_whigh <= 1'b0;
      table_enable <= 4'd0;
      bist_start <= 1'b0;
      cfg_out_valid <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      case (state)
        COLLECT: begin
          if (take_header) begin
            open <= 1'b1;
            received <= 2'd0;
          end
          if (take_data)
            received <= received + 2'd1;
          if (complete) begin
            open <= 1'b0;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (execute)
            state <= EXECUTE;
          else
            state <= SEND;
        end

        EXECUTE: begin
          if (is_register) begin
            if (!(enable_write && busy))
              state <= SEND;
            if (enable_write && !busy)
              table_enable <= data[0][3:0];
            if (start_write) begin
              bist_start <= 1'b1;
              table_enable <= 4'd0;
            end
          end else if (!busy) begin
            if (is_action && is_write) begin
              part_wvalid <= table_select;
              state <= LOAD_LOW;
            end else begin
              mem_valid <= 1'b1;
              state <= ACCESS;
            end
          end
        end

        LOAD_LOW: begin
          part_whigh <= 1'b1;
          state <= LOAD_HIGH;
        end

        LOAD_HIGH: begin
          part_wvalid <= 4'd0;
          part_whigh <= 1'b0;
          mem_valid <= 1'b1;
          state <= ACCESS;
        end

        ACCESS: begin
          if (granted) begin
            mem_valid <= 1'b0;
            mem_force <= 1'b0;
            wait_cycles <= 6'd0;
            if (is_write)
              state <= SEND;
            else
              state <= READ_WAIT;
          end else if (wait_cycles == 6'd63) begin
            mem_force <= 1'b1;
          end else begin
            wait_cycles <= wait_cycles + 6'd1;
          end
        end

        READ_WAIT: begin
          if (mem_rvalid) begin
            beat <= 1'b1;
            if (is_format || beat) begin
              beat <= 1'b0;
              state <= SEND;
            end
          end
        end

        SEND: begin
          if (out_load) begin
            send_index <= send_index + 2'd1;
            if (send_index == length) begin
              send_index <= 2'd0;
              state <= COLLECT;
            end
          end
        end
      endcase

      if (out_load)
        cfg_out_valid <= 1'b1;
      else if (cfg_out_ready)
        cfg_out_valid <= 1'b0;
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (take_header)
      header <= flit_data;
    if (state == DECIDE)
      header <= forward;

    for (int i = 0; i < 3; i++) begin
      if (take_data && received == 2'(i))
        data[i] <= flit_data;
    end

    if (register_read)
      data[0] <= register_value;
    if (read_beat)
      data[2'(beat)] <= mem_rdata;

    // the halves are swapped for the high-half load and swapped back after it, so that
    // part_wdata comes straight from the data[0] flops
    if (state == LOAD_LOW || state == LOAD_HIGH) begin
      data[0] <= data[1];
      data[1] <= data[0];
    end

    if (out_load) begin
      cfg_out_data <= send_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_out_head <= 1'b0;
    end else if (out_load) begin
      cfg_out_head <= send_index == 2'd0;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import adf_sram_fault_pkg::*;

  logic [127:0] mem [256];
  string        own_name;

  function automatic string strip_name(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        result = {result, name.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // %m must be taken here and not inside a function, which would add the
  // function name to the path
  initial begin
    own_name = strip_name($sformatf("%m"));
  end

  function automatic logic [127:0] read_word(logic [7:0] address);
    logic [127:0] word;
    word = mem[address];
    if (contains(own_name, fault_scope) && fault_address == int'(address) && fault_bit >= 0 && fault_bit < 128) begin
      word[fault_bit] = 1'b1;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

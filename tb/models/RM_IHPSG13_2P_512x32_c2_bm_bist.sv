// Two-port 512x32 SRAM model with stuck cells
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_value = '0;
  int          stuck_address = -1;
  logic [31:0] a_stuck_mask = '0;
  logic [31:0] a_stuck_value = '0;
  logic [31:0] b_stuck_mask = '0;
  logic [31:0] b_stuck_value = '0;

  // Pins after the BIST select
  logic        a_clk;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clk;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // True when every dot-separated part of the pattern occurs in the path in order, so that a flattened netlist
  // name matches as well as the RTL hierarchy
  function automatic bit path_matches(input string path, input string pattern);
    int from = 0;
    int start = 0;
    for (int i = 0; i <= pattern.len(); i++)
      if (i == pattern.len() || pattern.getc(i) == ".") begin
        string part = pattern.substr(start, i - 1);
        bit    found = 0;
        for (int j = from; j + part.len() <= path.len() && !found; j++)
          if (path.substr(j, j + part.len() - 1) == part) begin
            found = 1;
            from = j + part.len();
          end
        if (!found)
          return 0;
        start = i + 1;
      end
    return 1;
  endfunction

  // True for a port name or a word number
  function automatic bit address_known(input string text);
    if (text == "A" || text == "B")
      return 1;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        return 0;
    return text.len() > 0 && text.atoi() < 512;
  endfunction

  // Read the faults from +sram_fault=INSTANCE:ADDRESS:BIT:VALUE[,...], one stuck word per macro. An address of A
  // or B sticks the bit in that port's read data at every address instead, so that only that port's compare
  // can find it.
  function automatic void read_faults(input string macro_path);
    string faults;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      int start = 0;
      for (int i = 0; i <= faults.len(); i++)
        if (i == faults.len() || faults.getc(i) == ",") begin
          string fault = faults.substr(start, i - 1);
          string fields [$];
          int    field_start = 0;
          for (int j = 0; j <= fault.len(); j++)
            if (j == fault.len() || fault.getc(j) == ":") begin
              fields.push_back(fault.substr(field_start, j - 1));
              field_start = j + 1;
            end
          if (fields.size() != 4 || !address_known(fields[1]) || fields[3].atoi() > 1)
            $error("%s: cannot read fault '%s'", macro_path, fault);
          else if (path_matches(macro_path, fields[0]) && fields[2].atoi() > 31)
            $error("%s: no bit %0d in fault '%s'", macro_path, fields[2].atoi(), fault);
          else if (path_matches(macro_path, fields[0]) && fields[1] == "A") begin
            a_stuck_mask[fields[2].atoi()] = 1'b1;
            a_stuck_value[fields[2].atoi()] = fields[3].atoi() != 0;
            $display("%s: bit %0d of port A read data stuck at %0d", macro_path, fields[2].atoi(), fields[3].atoi());
          end else if (path_matches(macro_path, fields[0]) && fields[1] == "B") begin
            b_stuck_mask[fields[2].atoi()] = 1'b1;
            b_stuck_value[fields[2].atoi()] = fields[3].atoi() != 0;
            $display("%s: bit %0d of port B read data stuck at %0d", macro_path, fields[2].atoi(), fields[3].atoi());
          end else if (path_matches(macro_path, fields[0]) && stuck_address >= 0 && stuck_address != fields[1].atoi())
            $error("%s: a second stuck word in fault '%s'", macro_path, fault);
          else if (path_matches(macro_path, fields[0])) begin
            stuck_address = fields[1].atoi();
            stuck_mask[fields[2].atoi()] = 1'b1;
            stuck_value[fields[2].atoi()] = fields[3].atoi() != 0;
            $display("%s: bit %0d of word %0d stuck at %0d", macro_path, fields[2].atoi(), stuck_address,
                     fields[3].atoi());
          end
          start = i + 1;
        end
    end
  endfunction

  initial
    read_faults($sformatf("%m"));

  // Apply the stuck bits to a stored word
  function automatic logic [31:0] stored(input logic [8:0] address, input logic [31:0] word);
    if (int'(address) == stuck_address)
      return (word & ~stuck_mask) | (stuck_value & stuck_mask);
    return word;
  endfunction

  // Port A; a read at the edge of a write gives the old word
  always @(posedge a_clk) begin
    if (a_men && a_ren)
      A_DOUT <= (stored(a_addr, memory[a_addr]) & ~a_stuck_mask) | (a_stuck_value & a_stuck_mask);
    if (a_men && a_wen)
      memory[a_addr] <= stored(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
  end

  // Port B
  always @(posedge b_clk) begin
    if (b_men && b_ren)
      B_DOUT <= (stored(b_addr, memory[b_addr]) & ~b_stuck_mask) | (b_stuck_value & b_stuck_mask);
    if (b_men && b_wen)
      memory[b_addr] <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
  end

endmodule

// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 node bank macro
// ============================================================================
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // ---------------------------------------------------------------- stuck cell
  // +ram_fault=PATH,ROW,BIT,VALUE holds one cell of the instance whose
  // hierarchical name ends in PATH at VALUE. Escapes and blanks are dropped
  // from the name first, so that netlist names match the RTL's.
  logic       stuck = 1'b0;
  logic [7:0] stuck_row = '0;
  int         stuck_bit = 0;
  logic       stuck_value = 1'b0;
  string      instance_name = $sformatf("%m");

  initial begin
    string fault;
    string text;
    string name;
    int    row;
    int    index;
    int    value;
    if ($value$plusargs("ram_fault=%s", fault)) begin
      text = "";
      foreach (fault[i])
        text = {text, (fault[i] == ",") ? " " : fault.substr(i, i)};
      if ($sscanf(text, "%s %d %d %d", name, row, index, value) == 4) begin
        text = "";
        foreach (instance_name[i])
          if (instance_name[i] != "\\" && instance_name[i] != " ")
            text = {text, instance_name.substr(i, i)};
        if (text.len() >= name.len() && text.substr(text.len() - name.len(), text.len() - 1) == name) begin
          stuck       = 1'b1;
          stuck_row   = 8'(row);
          stuck_bit   = index;
          stuck_value = value != 0;
        end
      end
    end
  end

  function automatic logic [63:0] stored(logic [7:0] row);
    logic [63:0] word = mem[row];
    if (stuck && row == stuck_row)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // one access per edge; a write leaves the read data unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= stored(addr_in);
      end
    end
  end

endmodule

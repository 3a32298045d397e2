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
  // +ram_fault=PATH,ROW,BIT,VALUE holds one cell of the instance named by
  // PATH at VALUE. Netlist simulation renames instances: escapes and blanks
  // are dropped, a flattened name may gain a "u_" prefix, and wrapper scopes
  // may stand between PATH's parts. So the parts of PATH must appear in
  // order among the instance name's parts, the last ones at its end.
  logic       stuck = 1'b0;
  logic [7:0] stuck_row = '0;
  int         stuck_bit = 0;
  logic       stuck_value = 1'b0;
  string      instance_name = $sformatf("%m");

  function automatic void split_path(string path, ref string parts[$]);
    string part = "";
    parts.delete();
    foreach (path[i]) begin
      if (path[i] == ".") begin
        parts.push_back(part);
        part = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        part = {part, path.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic bit same_part(string wanted, string found);
    return found == wanted || found == {"u_", wanted};
  endfunction

  function automatic bit names_instance(string path);
    string wanted[$];
    string found[$];
    int    next;
    split_path(path, wanted);
    split_path(instance_name, found);
    if (found.size() < 2 || wanted.size() < 2)
      return 0;
    if (!same_part(wanted[wanted.size() - 1], found[found.size() - 1]) ||
        !same_part(wanted[wanted.size() - 2], found[found.size() - 2]))
      return 0;
    next = 0;
    foreach (found[i]) begin
      if (next < wanted.size() && same_part(wanted[next], found[i]))
        next++;
    end
    return next == wanted.size();
  endfunction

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
      if ($sscanf(text, "%s %d %d %d", name, row, index, value) == 4 && names_instance(name)) begin
        stuck       = 1'b1;
        stuck_row   = 8'(row);
        stuck_bit   = index;
        stuck_value = value != 0;
        $display("ram_fault: %s row %0d bit %0d held at %0d", instance_name, row, index, value);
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

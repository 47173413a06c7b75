// Behavioural model of the kit macro fakeram_256x128, with an optional stuck bit

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] stuck = '0;

  // +stuck=NAME:BIT holds read bit BIT at 1 in every instance whose path contains NAME
  initial begin
    string setting;
    string path;
    string name;
    int split;
    int index;
    path = $sformatf("%m");
    split = -1;
    if ($value$plusargs("stuck=%s", setting))
      for (int i = 0; i < setting.len(); i++)
        if (setting.getc(i) == ":")
          split = i;
    if (split > 0) begin
      name = setting.substr(0, split - 1);
      index = setting.substr(split + 1, setting.len() - 1).atoi();
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name && index <= 127) begin
          stuck[index] = 1'b1;
          $display("%s: read bit %0d stuck at 1", path, index);
          break;
        end
    end
  end

  // Read data is registered at the edge and unknown after an idle edge, as in
  // the kit's model, but a write replaces the word instead of ORing into it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | stuck;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

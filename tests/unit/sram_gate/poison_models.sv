// Macro models that spoil the read data at every clk edge that does not access the macro

// The bench's own models leave rd_out unknown after an idle edge of their clock, which a gated
// macro no longer sees, so a reader that samples rd_out late would now pass. These models watch
// the bench's free-running clk instead and put a random word on rd_out at each of its edges
// without ce_in, so every reader must take the data at the edge right after its access.
module poison_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] stuck = '0;
  int               poisoned = 0;

  // +stuck=NAME:BIT holds read bit BIT at 1 in every macro whose path contains NAME
  initial begin
    string setting;
    string path;
    int split;
    path = $sformatf("%m");
    split = -1;
    if ($value$plusargs("stuck=%s", setting)) begin
      for (int i = 0; i < setting.len(); i++) begin
        if (setting.getc(i) == ":") begin
          split = i;
        end
      end
    end
    if (split > 0) begin
      string name;
      int bit_index;
      name = setting.substr(0, split - 1);
      bit_index = setting.substr(split + 1, setting.len() - 1).atoi();
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name && bit_index < WIDTH) begin
          stuck[bit_index] = 1'b1;
          break;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck;
    end
  end

  always @(posedge rlm_tb.clk) begin
    if (!ce_in) begin
      rd_out <= {(WIDTH + 31) / 32{$urandom}};
      poisoned++;
    end
  end

  final begin
    $display("POISON %m: %0d idle edges", poisoned);
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  poison_sram #(.WIDTH(64)) model (.*);

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  poison_sram #(.WIDTH(128)) model (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  poison_sram #(.WIDTH(32)) model (.*);

endmodule

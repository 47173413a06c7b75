// Node on the register ring. Every word is registered at the pins and leaves
// from the output flops one cycle later, two ring_clk cycles after it came in.
// A frame is a header with sof, an address and a data word, and the node acts
// on the data word: a write to this node is passed to the register file, and
// a read has its data word replaced by the register's value on the way through.
// After reset nothing is forwarded or decoded until the next sof.

module rlm_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h10
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  // Word position in the frame
  typedef enum logic [1:0] {
    WAIT_HEADER  = 2'd0,
    WAIT_ADDRESS = 2'd1,
    WAIT_DATA    = 2'd2
  } position_t;

  logic [15:0] word_data;
  logic        word_valid;
  logic        word_sof;
  logic        aligned;
  position_t   position;
  logic        header_write;
  logic        header_read;
  logic        data_word;
  logic        read_reply;

  // Pin registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_data <= '0;
      word_valid <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      word_data <= ring_in_data;
      word_valid <= ring_in_valid;
      word_sof <= ring_in_valid & ring_in_sof;
    end
  end

  // Frame tracking
  // A sof starts a new frame wherever it comes, which discards a frame cut
  // short. Words after the data word are forwarded but not decoded.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      position <= WAIT_HEADER;
      header_write <= 1'b0;
      header_read <= 1'b0;
      reg_address <= '0;
    end else if (word_sof) begin
      aligned <= 1'b1;
      position <= WAIT_ADDRESS;
      header_write <= (word_data[15:12] == OP_WRITE) && (word_data[7:0] == NODE_ID);
      header_read <= (word_data[15:12] == OP_READ) && (word_data[7:0] == NODE_ID);
    end else if (word_valid) begin
      case (position)
        WAIT_ADDRESS: begin
          reg_address <= word_data;
          position <= WAIT_DATA;
        end
        WAIT_DATA: begin
          position <= WAIT_HEADER;
        end
        default: ;
      endcase
    end
  end

  // Register access
  assign data_word = word_valid && !word_sof && (position == WAIT_DATA);
  assign reg_write = data_word && header_write && ring_rst_n;
  assign reg_wdata = word_data;
  assign read_reply = data_word && header_read;

  // Output registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out_data <= read_reply ? reg_rdata : word_data;
      ring_out_valid <= word_valid && (aligned || word_sof);
      ring_out_sof <= word_sof;
    end
  end

endmodule

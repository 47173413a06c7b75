// STATUS checks of the bench, included by rlm_tb.sv

  // Every STATUS read that leaves the node
  // A read frame of this node that leaves on ring_out was decoded, so its data word holds the register.
  // Checking starts once ring_rst_n has been seen asserted, since a random start state may leave the
  // node in a frame.
  logic status_watch_armed = 1'b0;
  int status_word_position = 3;
  logic status_read_here = 1'b0;
  logic status_address_here = 1'b0;

  always @(posedge ring_clk) begin
    logic [15:0] value;
    if (!ring_rst_n) begin
      status_watch_armed <= 1'b1;
      status_word_position = 3;
    end else if (status_watch_armed && ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1) begin
        status_word_position = 0;
        status_read_here = ring_out_data[15:12] == 4'h2 && ring_out_data[11:0] == {4'h0, NODE_ID};
      end else if (status_word_position < 3) begin
        status_word_position++;
        if (status_word_position == 1)
          status_address_here = ring_out_data === REG_STATUS;
        if (status_word_position == 2 && status_read_here && status_address_here) begin
          value = ring_out_data;
          status_rules: assert (value[0] === |value[7:5] && value[1] === |value[10:8] && !(value[11] && !value[0])
                                && value[15:12] === VERSION)
          else
            fail($sformatf("STATUS leaves the node as %04h: bit 0 must be the OR of 7:5, bit 1 the OR of 10:8, bit 11 only with bit 0, and 15:12 version %0d",
                           value, VERSION));
        end
      end
    end
  end

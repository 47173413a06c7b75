// STATUS checks of the bench, included by rlm_tb.sv: the rules of every STATUS read, and trains of
// back-to-back reads across a change

  // Program operations
  localparam logic [7:0] OP_STATUS_TRAIN = 8'h2A;
  localparam logic [7:0] OP_STATUS_TRAIN_CHECK = 8'h2B;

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

  // Trains of STATUS reads
  // A train is sent as back-to-back read frames, optionally with an apply frame and idle words among
  // them, while the program goes on. Its check waits for the answers: each must show the sticky bits
  // as they were or as they became, never one after the other, so in simulation every read shows
  // each bit with the same lag. A change is seen when the train holds both.
  task automatic status_train(input int frames, input int apply_after, input int idle);
    ring_answers.delete();
    for (int frame = 0; frame < frames; frame++) begin
      if (apply_after > 0 && frame == apply_after) begin
        ring_tx.push_back({1'b0, 1'b1, 1'b1, 4'h1, 4'h0, NODE_ID});
        ring_tx.push_back({1'b0, 1'b0, 1'b1, 16'h0001});
        ring_tx.push_back({1'b0, 1'b0, 1'b1, 16'h0001});
        repeat (idle)
          ring_tx.push_back(19'h0);
      end
      ring_tx.push_back({1'b0, 1'b1, 1'b1, 4'h2, 4'h0, NODE_ID});
      ring_tx.push_back({1'b0, 1'b0, 1'b1, REG_STATUS});
      ring_tx.push_back({1'b0, 1'b0, 1'b1, READ_FILL});
    end
  endtask

  task automatic status_train_check(input logic [15:0] earlier, input logic [15:0] later, input int least,
                                    input logic both);
    logic [15:0] value;
    logic [47:0] answer;
    int old_reads;
    int new_reads;
    logic changed;
    ring_wait_sent();
    repeat (RING_DELAY + RING_LOOP + 2)
      @(posedge ring_clk);
    old_reads = 0;
    new_reads = 0;
    changed = 1'b0;
    foreach (ring_answers[i]) begin
      answer = ring_answers[i];
      if (answer[47:32] != {4'h2, 4'h0, NODE_ID} || answer[31:16] != REG_STATUS)
        continue;
      value = answer[15:0] & STATUS_STICKY;
      if (value == (later & STATUS_STICKY) && (changed || value != (earlier & STATUS_STICKY))) begin
        changed = 1'b1;
        new_reads++;
      end else if (value == (earlier & STATUS_STICKY) && !changed) begin
        old_reads++;
      end else begin
        fail($sformatf("STATUS read %0d of a train reads %04h, expected %04h before the change or %04h after it",
                       old_reads + new_reads, value, earlier & STATUS_STICKY, later & STATUS_STICKY));
        return;
      end
    end
    if (old_reads + new_reads < least)
      fail($sformatf("%0d STATUS reads of a train came back, at least %0d expected", old_reads + new_reads, least));
    else if (both && (old_reads == 0 || new_reads == 0))
      fail($sformatf("a STATUS train does not span its change (%0d reads before, %0d after)", old_reads, new_reads));
    else
      $display("STATUS train: %0d reads before the change, %0d after", old_reads, new_reads);
  endtask

  // Operations of this file; handled is 0 for a word that is not one of them
  task automatic status_operation(input logic [63:0] word, output logic handled);
    handled = 1'b1;
    case (word[63:56])
      OP_STATUS_TRAIN:
        status_train(int'(word[7:0]), int'(word[15:8]), int'(word[23:16]));
      OP_STATUS_TRAIN_CHECK:
        status_train_check(word[15:0], word[31:16], int'(word[39:32]), word[40]);
      default:
        handled = 1'b0;
    endcase
  endtask

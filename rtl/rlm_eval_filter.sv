// Evaluation filter: per-carrier BLER averages and the indication queue.
// Each BLER updates the carrier's slow and fast averages (U0.16 with 12 guard bits) over
// three cycles and counts a symbol. When the count reaches the period, the slow average above
// Q_OUT gives out-of-sync, else the fast average below Q_IN gives in-sync. A BLER takes its
// carrier's configuration once, at the input register, and carries PERIOD, Q_OUT and Q_IN down
// the pipeline, so an apply never splits one BLER between two configurations. Indications wait
// in a queue behind a two-entry port slice, 8 in all, and the slice's registers drive ind_data
// and ind_valid.

module rlm_eval_filter
  import rlm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_early,

  input  logic               sym_valid,
  input  logic [1:0]         sym_carrier,
  input  logic [15:0]        sym_bler,

  input  carrier_cfg_t [2:0] cfg,
  input  logic               tables_blocked,

  output logic [31:0]        ind_data,
  output logic               ind_valid,
  input  logic               ind_ready,
  output logic [2:0]         ev_overflow_carrier
);

  localparam int GUARD = 12;
  localparam int WIDTH = 16 + GUARD;

  // Per-carrier state
  logic [WIDTH-1:0] slow [3];
  logic [WIDTH-1:0] fast [3];
  logic [2:0]       primed;
  logic [15:0]      symbol_count [3];
  logic [7:0]       indication_count [3];

  // Input register
  logic        input_valid;
  logic [1:0]  input_carrier;
  logic [15:0] input_bler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      input_carrier <= sym_carrier;
      input_bler <= sym_bler;
    end
  end

  // Carrier 3 never gets past accept, so it may select carrier 2 below
  carrier_cfg_t     input_cfg;
  logic [WIDTH-1:0] input_slow;
  logic [WIDTH-1:0] input_fast;
  logic             input_primed;

  always_comb begin
    case (input_carrier)
      2'd0: begin
        input_cfg = cfg[0];
        input_slow = slow[0];
        input_fast = fast[0];
        input_primed = primed[0];
      end
      2'd1: begin
        input_cfg = cfg[1];
        input_slow = slow[1];
        input_fast = fast[1];
        input_primed = primed[1];
      end
      default: begin
        input_cfg = cfg[2];
        input_slow = slow[2];
        input_fast = fast[2];
        input_primed = primed[2];
      end
    endcase
  end

  // Differences to the new BLER, with the rounding half added
  logic                  accept;
  logic [3:0]            slow_shift_in;
  logic [3:0]            fast_shift_in;
  logic [WIDTH-1:0]      slow_half;
  logic [WIDTH-1:0]      fast_half;
  logic [WIDTH-1:0]      target;
  logic                  round_valid;
  logic [1:0]            round_carrier;
  logic                  round_primed;
  logic [15:0]           round_period;
  logic [15:0]           round_q_out;
  logic [15:0]           round_q_in;
  logic [3:0]            slow_shift;
  logic [3:0]            fast_shift;

  // The rounding half can carry the difference past 2^28 for shifts of 13 and up, so the
  // difference gets one bit more than the step, which fits in WIDTH + 1 bits after the shift.
  logic signed [WIDTH+1:0] slow_rounded;
  logic signed [WIDTH+1:0] fast_rounded;
  logic signed [WIDTH+1:0] slow_shifted;
  logic signed [WIDTH+1:0] fast_shifted;

  assign target = {input_bler, {GUARD{1'b0}}};
  assign accept = input_valid && input_carrier != 2'd3 && input_cfg.enable && !tables_blocked;
  assign slow_shift_in = input_primed ? input_cfg.slow_shift : 4'd0;
  assign fast_shift_in = input_primed ? input_cfg.fast_shift : 4'd0;
  assign slow_half = slow_shift_in == 4'd0 ? '0 : WIDTH'(1) << (slow_shift_in - 4'd1);
  assign fast_half = fast_shift_in == 4'd0 ? '0 : WIDTH'(1) << (fast_shift_in - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      round_carrier <= input_carrier;
      round_primed <= input_primed;
      round_period <= input_cfg.period;
      round_q_out <= input_cfg.q_out;
      round_q_in <= input_cfg.q_in;
      slow_rounded <= $signed({2'b0, target}) - $signed({2'b0, input_slow}) + $signed({2'b0, slow_half});
      fast_rounded <= $signed({2'b0, target}) - $signed({2'b0, input_fast}) + $signed({2'b0, fast_half});
      slow_shift <= slow_shift_in;
      fast_shift <= fast_shift_in;
    end
  end

  // Shifted steps
  assign slow_shifted = slow_rounded >>> slow_shift;
  assign fast_shifted = fast_rounded >>> fast_shift;

  logic                  step_valid;
  logic [1:0]            step_carrier;
  logic                  step_primed;
  logic [15:0]           step_period;
  logic [15:0]           step_q_out;
  logic [15:0]           step_q_in;
  logic signed [WIDTH:0] slow_step;
  logic signed [WIDTH:0] fast_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      step_carrier <= round_carrier;
      step_primed <= round_primed;
      step_period <= round_period;
      step_q_out <= round_q_out;
      step_q_in <= round_q_in;
      slow_step <= slow_shifted[WIDTH:0];
      fast_step <= fast_shifted[WIDTH:0];
    end
  end

  // New averages and symbol count
  logic [WIDTH-1:0] step_slow;
  logic [WIDTH-1:0] step_fast;
  logic [15:0]      step_count;
  logic [WIDTH-1:0] slow_next;
  logic [WIDTH-1:0] fast_next;
  logic [16:0]      count_next;
  logic             period_end;

  always_comb begin
    case (step_carrier)
      2'd0: begin
        step_slow = slow[0];
        step_fast = fast[0];
        step_count = symbol_count[0];
      end
      2'd1: begin
        step_slow = slow[1];
        step_fast = fast[1];
        step_count = symbol_count[1];
      end
      default: begin
        step_slow = slow[2];
        step_fast = fast[2];
        step_count = symbol_count[2];
      end
    endcase
  end

  assign slow_next = step_slow + slow_step[WIDTH-1:0];
  assign fast_next = step_fast + fast_step[WIDTH-1:0];
  assign count_next = step_primed ? {1'b0, step_count} + 17'd1 : 17'd1;
  assign period_end = count_next >= {1'b0, step_period};

  // State update
  // A BLER in the pipeline was taken while its carrier was enabled, so it completes even when an
  // apply disables the carrier meanwhile. A disable clears only primed, and the next BLER, which
  // finds it low, loads the averages and counts from 1.
  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 3; carrier++) begin
      if (!rst_n) begin
        slow[carrier] <= '0;
        fast[carrier] <= '0;
        primed[carrier] <= 1'b0;
        symbol_count[carrier] <= '0;
      end else if (step_valid && step_carrier == 2'(carrier)) begin
        slow[carrier] <= slow_next;
        fast[carrier] <= fast_next;
        primed[carrier] <= 1'b1;
        symbol_count[carrier] <= period_end ? 16'd0 : count_next[15:0];
      end else if (!cfg[carrier].enable) begin
        primed[carrier] <= 1'b0;
      end
    end
  end

  // Decision inputs
  logic        decide_valid;
  logic [1:0]  decide_carrier;
  logic [15:0] decide_slow;
  logic [15:0] decide_fast;
  logic [15:0] decide_q_out;
  logic [15:0] decide_q_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= step_valid & period_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      decide_carrier <= step_carrier;
      decide_q_out <= step_q_out;
      decide_q_in <= step_q_in;
      decide_slow <= slow_next[WIDTH-1:GUARD];
      decide_fast <= fast_next[WIDTH-1:GUARD];
    end
  end

  // Indication word, without the four zero bits [7:4]
  logic [7:0]   decide_count;
  logic         out_of_sync;
  logic         in_sync;
  logic         push;
  logic [27:0]  push_word;

  always_comb begin
    case (decide_carrier)
      2'd0: decide_count = indication_count[0];
      2'd1: decide_count = indication_count[1];
      default: decide_count = indication_count[2];
    endcase
  end

  assign out_of_sync = decide_slow > decide_q_out;
  assign in_sync = decide_fast < decide_q_in;
  assign push = decide_valid && (out_of_sync || in_sync);
  assign push_word = {out_of_sync ? decide_slow : decide_fast, decide_count, out_of_sync, !out_of_sync, decide_carrier};

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 3; carrier++) begin
      if (!rst_n) begin
        indication_count[carrier] <= 8'd0;
      end else if (push && decide_carrier == 2'(carrier)) begin
        indication_count[carrier] <= indication_count[carrier] + 8'd1;
      end
    end
  end

  // Queue: a head register and five entries behind it
  logic [27:0] buffer [5];
  logic [27:0] buffer_head;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  buffer_count;
  logic        queue_valid;
  logic        pop;
  logic [3:0]  held;
  logic        full;
  logic        stored;
  logic        buffer_write;
  logic        buffer_read;
  logic        head_load;
  logic [27:0] head_word;
  logic [27:0] head;

  // Port slice
  logic        port_free;
  logic        skid_valid;
  logic [27:0] skid;
  logic [27:0] port_word;

  // The port, the skid entry, the head and the five entries hold the 8 indications together.
  // The five entries suffice: with the port empty the buffer is empty, and with the skid entry
  // empty it holds no more than a cycle before.
  assign held = 4'(ind_valid) + 4'(skid_valid) + 4'(queue_valid) + 4'(buffer_count);
  assign full = held == 4'd8;
  assign stored = push & !full;

  // The head leaves whenever the skid entry is free, so ind_ready never reaches the queue
  assign pop = queue_valid & !skid_valid;
  assign buffer_read = pop && buffer_count != 3'd0;
  assign buffer_write = stored && queue_valid && !(pop && buffer_count == 3'd0);
  assign head_load = buffer_read || (stored && (!queue_valid || pop));
  assign head_word = buffer_read ? buffer_head : push_word;

  always_comb begin
    case (read_pointer)
      3'd0: buffer_head = buffer[0];
      3'd1: buffer_head = buffer[1];
      3'd2: buffer_head = buffer[2];
      3'd3: buffer_head = buffer[3];
      default: buffer_head = buffer[4];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (head_load) begin
      queue_valid <= 1'b1;
    end else if (pop) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_read) begin
        read_pointer <= read_pointer == 3'd4 ? 3'd0 : read_pointer + 3'd1;
      end
      if (buffer_write) begin
        write_pointer <= write_pointer == 3'd4 ? 3'd0 : write_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(buffer_read);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      if (buffer_write && write_pointer == 3'(entry)) begin
        buffer[entry] <= push_word;
      end
    end
  end

  // ind_ready only enables the port registers and clears the skid entry. A word that the port
  // can't take waits in the skid entry, which is refilled from the head only while it is empty.
  assign port_free = !ind_valid || ind_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (queue_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= head;
    end
  end

  // The early reset clears ind_valid a cycle ahead, so no word is offered at an edge in reset
  always_ff @(posedge clk) begin
    if (!rst_n_early) begin
      ind_valid <= 1'b0;
    end else if (!rst_n) begin
      ind_valid <= 1'b0;
    end else if (port_free) begin
      ind_valid <= skid_valid || queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_word <= skid_valid ? skid : head;
    end
  end

  assign ind_data = {port_word[27:4], 4'd0, port_word[3:0]};

  // An overflow belongs to the carrier of the dropped indication
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overflow_carrier <= '0;
    end else begin
      for (int carrier = 0; carrier < 3; carrier++) begin
        ev_overflow_carrier[carrier] <= push && full && (decide_carrier == 2'(carrier));
      end
    end
  end

endmodule

// Covariance buffer. Four beats of the covariance stream make one 256-bit raw
// entry, which is written into a circular buffer of 256 entries and fed in
// order to the covariance unit. The unit's factor goes into the factored
// buffer at the same index, where the dispatcher reads it once per PRB pair.
// An entry stays allocated until the dispatcher moves its free pointer past
// it, so the stream can run up to 256 entries ahead of the lanes.

module rlm_cov_buffer
  import rlm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic [63:0]  cov_tdata,
  input  logic         cov_tvalid,
  input  logic         cov_tlast,
  input  logic [6:0]   cov_tuser,
  output logic         cov_tready,

  output logic         look_valid,
  output logic [4:0]   look_number,
  output logic [1:0]   look_carrier,
  input  logic         look_advance,

  output logic         head_valid,
  output logic [8:0]   head_first,
  output logic [7:0]   head_count,
  output logic         head_closed,
  output logic         head_overlong,
  output logic         head_partial,
  output logic [8:0]   head_factored,
  output logic         head_done,
  input  logic         head_release,
  input  logic [8:0]   free_pointer,

  input  logic         factor_read_valid,
  input  logic [7:0]   factor_read_index,
  output logic [255:0] factor_data,

  input  logic         bist_active,
  input  logic         bist_start,
  output logic [3:0]   bist_done,
  output logic [3:0]   bist_fail
);

  // Pin registers
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic [6:0]  pin_user;
  logic        pin_ready;
  logic        beat;

  always_ff @(posedge clk) begin
    pin_data <= cov_tdata;
    pin_valid <= cov_tvalid;
    pin_last <= cov_tlast;
    pin_user <= cov_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= cov_tready;
    end
  end

  assign beat = pin_valid & pin_ready;

  // Entry and symbol framing
  logic       discard;
  logic       tail_drop;
  logic       in_symbol;
  logic [1:0] beat_index;
  logic [7:0] symbol_entries;
  logic [8:0] written_pointer;
  logic [8:0] factored_pointer;
  logic [3:0] head_pointer;
  logic [3:0] look_pointer;
  logic [3:0] tail_pointer;

  logic       beat_store;
  logic       symbol_begin;
  logic       entry_end;
  logic [7:0] entry_count;
  logic       entry_at_limit;
  logic       symbol_close;
  logic       close_overlong;
  logic       close_partial;
  logic [2:0] entry_descriptor;

  assign beat_store = beat & ~discard & ~tail_drop;
  assign symbol_begin = beat_store & ~in_symbol;
  assign entry_end = beat_store & ((beat_index == 2'd3) | pin_last);
  assign entry_count = symbol_entries + 8'd1;
  assign entry_at_limit = entry_count == 8'(MAX_ENTRIES);
  assign symbol_close = pin_last | entry_at_limit;
  assign close_overlong = entry_at_limit & ~pin_last;
  assign close_partial = pin_last & (beat_index != 2'd3);
  assign entry_descriptor = in_symbol ? tail_pointer[2:0] - 3'd1 : tail_pointer[2:0];

  // Everything up to and including the first tlast after reset is dropped.
  // A tlast on any beat ends the entry, so a short entry never shifts the
  // beats of the next symbol.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      tail_drop <= 1'b0;
      in_symbol <= 1'b0;
      beat_index <= '0;
      symbol_entries <= '0;
      written_pointer <= '0;
    end else if (beat) begin
      if (discard) begin
        discard <= ~pin_last;
      end else if (tail_drop) begin
        tail_drop <= ~pin_last;
      end else begin
        in_symbol <= 1'b1;
        beat_index <= beat_index + 2'd1;
        if (entry_end) begin
          in_symbol <= ~symbol_close;
          beat_index <= '0;
          symbol_entries <= symbol_close ? 8'd0 : entry_count;
          tail_drop <= close_overlong;
          written_pointer <= written_pointer + 9'd1;
        end
      end
    end
  end

  // Entry assembly
  // The raw write is launched as the last beat lands, and the macro samples
  // the whole entry one cycle later, before the next entry's first beat can
  // replace slice 0.
  logic [63:0] slice [4];

  always_ff @(posedge clk) begin
    if (beat_store) begin
      slice[beat_index] <= pin_data;
    end
  end

  // Descriptor queue
  logic [4:0] desc_number   [8];
  logic [1:0] desc_carrier  [8];
  logic [8:0] desc_first    [8];
  logic [7:0] desc_count    [8];
  logic       desc_closed   [8];
  logic       desc_overlong [8];
  logic       desc_partial  [8];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (symbol_begin && tail_pointer[2:0] == 3'(index)) begin
        desc_number[index] <= pin_user[6:2];
        desc_carrier[index] <= pin_user[1:0];
        desc_first[index] <= written_pointer;
        desc_count[index] <= '0;
        desc_closed[index] <= 1'b0;
        desc_overlong[index] <= 1'b0;
        desc_partial[index] <= 1'b0;
      end
      if (entry_end && entry_descriptor == 3'(index)) begin
        desc_count[index] <= entry_count;
        if (symbol_close) begin
          desc_closed[index] <= 1'b1;
          desc_overlong[index] <= close_overlong;
          desc_partial[index] <= close_partial;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      look_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      if (symbol_begin) begin
        tail_pointer <= tail_pointer + 4'd1;
      end
      if (look_advance) begin
        look_pointer <= look_pointer + 4'd1;
      end
      if (head_release) begin
        head_pointer <= head_pointer + 4'd1;
      end
    end
  end

  // Look view
  // The oldest unpaired descriptor is registered for the dispatcher as well,
  // so the view lags an advance by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= (look_pointer != tail_pointer) & ~look_advance;
    end
  end

  always_ff @(posedge clk) begin
    look_number <= desc_number[look_pointer[2:0]];
    look_carrier <= desc_carrier[look_pointer[2:0]];
  end


  // Head view
  // The head descriptor is registered for the dispatcher, so its view is one
  // cycle behind the queue. The count of its factored entries is formed here
  // too, and head_done says that the symbol is closed and wholly factored. The dispatcher never frees an entry before it is factored, and the
  // head symbol starts at the free pointer, so that difference is never
  // negative.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_pointer != tail_pointer;
    end
  end

  always_ff @(posedge clk) begin
    head_first <= desc_first[head_pointer[2:0]];
    head_count <= desc_count[head_pointer[2:0]];
    head_closed <= desc_closed[head_pointer[2:0]];
    head_overlong <= desc_overlong[head_pointer[2:0]];
    head_partial <= desc_partial[head_pointer[2:0]];
    head_factored <= factored_pointer - desc_first[head_pointer[2:0]];
    head_done <= desc_closed[head_pointer[2:0]]
               & (factored_pointer - desc_first[head_pointer[2:0]] >= {1'b0, desc_count[head_pointer[2:0]]});
  end

  // Stream ready
  // cov_tready is a pin flop. Beside the written entries there can be the
  // one being assembled and up to three more started before a low ready
  // takes effect, so four entries are kept in reserve. Symbols are counted
  // exactly, as in the estimate buffer.
  logic [8:0] occupancy;
  logic [3:0] queue_count;
  logic [3:0] queue_committed;
  logic       ready_next;
  logic [8:0] free_copy;

  // The free pointer comes from the dispatcher across the floorplan, so it
  // is registered here first. Space then shows one cycle late, which costs
  // nothing in the steady state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_copy <= '0;
    end else begin
      free_copy <= free_pointer;
    end
  end

  assign occupancy = written_pointer - free_copy;
  assign queue_count = tail_pointer - head_pointer;
  assign queue_committed = queue_count + 4'(symbol_begin) + 4'(cov_tready);
  assign ready_next = (occupancy < 9'd253) & (queue_committed < 4'd8);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cov_tready <= 1'b0;
    end else begin
      cov_tready <= ready_next;
    end
  end

  // Raw buffer port
  // The entry writer has the port whenever it needs it, and the feed to the
  // covariance unit reads in the other cycles.
  logic         raw_ce;
  logic         raw_we;
  logic [7:0]   raw_address;
  logic [255:0] raw_rdata;
  logic [8:0]   feed_pointer;
  logic         feed_launch;
  logic         feed_stage1;
  logic         feed_stage2;
  logic         unit_in_valid;
  logic         unit_in_ready;
  logic [255:0] unit_in_entry;
  logic [7:0]   unit_in_index;

  assign feed_launch = ~feed_stage1 & ~feed_stage2 & ~unit_in_valid & (feed_pointer != written_pointer) & ~entry_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_ce <= 1'b0;
      raw_we <= 1'b0;
    end else begin
      raw_ce <= entry_end | feed_launch;
      raw_we <= entry_end;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_end) begin
      raw_address <= written_pointer[7:0];
    end else if (feed_launch) begin
      raw_address <= feed_pointer[7:0];
    end
  end

  rlm_sram_256x128 u_raw_low (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (raw_ce),
    .we         (raw_we),
    .addr       (raw_address),
    .wdata      ({slice[1], slice[0]}),
    .rdata      (raw_rdata[127:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  rlm_sram_256x128 u_raw_high (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (raw_ce),
    .we         (raw_we),
    .addr       (raw_address),
    .wdata      ({slice[3], slice[2]}),
    .rdata      (raw_rdata[255:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

  // Feed to the covariance unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_stage1 <= 1'b0;
      feed_stage2 <= 1'b0;
      unit_in_valid <= 1'b0;
      feed_pointer <= '0;
    end else begin
      feed_stage1 <= feed_launch;
      feed_stage2 <= feed_stage1;
      if (feed_stage2) begin
        unit_in_valid <= 1'b1;
      end else if (unit_in_ready) begin
        unit_in_valid <= 1'b0;
      end
      if (unit_in_valid && unit_in_ready) begin
        feed_pointer <= feed_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_stage2) begin
      unit_in_entry <= raw_rdata;
      unit_in_index <= feed_pointer[7:0];
    end
  end

  logic         unit_out_valid;
  logic [255:0] unit_out_w;
  logic [7:0]   unit_out_index;

  rlm_cov_unit u_cov_unit (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (unit_in_valid),
    .in_ready (unit_in_ready),
    .in_entry (unit_in_entry),
    .in_index (unit_in_index),
    .out_valid(unit_out_valid),
    .out_w    (unit_out_w),
    .out_index(unit_out_index)
  );

  // Factored buffer port
  // A dispatcher read wins the port, and the unit's result waits in its
  // write register for a free cycle. That register also drives the macro's
  // write data, so the unit must leave two cycles between results, which it
  // does by a wide margin.
  logic         factored_pending;
  logic [255:0] factored_wdata;
  logic [7:0]   factored_index;
  logic         factored_go;
  logic         factored_ce;
  logic         factored_we;
  logic [7:0]   factored_address;
  logic [255:0] factored_rdata;
  logic         factor_stage1;
  logic         factor_stage2;

  assign factored_go = factored_pending & ~factor_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factored_pending <= 1'b0;
      factored_pointer <= '0;
    end else begin
      if (unit_out_valid) begin
        factored_pending <= 1'b1;
      end else if (factored_go) begin
        factored_pending <= 1'b0;
      end
      if (factored_go) begin
        factored_pointer <= factored_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_out_valid) begin
      factored_wdata <= unit_out_w;
      factored_index <= unit_out_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factored_ce <= 1'b0;
      factored_we <= 1'b0;
    end else begin
      factored_ce <= factor_read_valid | factored_go;
      factored_we <= factored_go;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_read_valid) begin
      factored_address <= factor_read_index;
    end else if (factored_go) begin
      factored_address <= factored_index;
    end
  end

  rlm_sram_256x128 u_factored_low (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (factored_ce),
    .we         (factored_we),
    .addr       (factored_address),
    .wdata      (factored_wdata[127:0]),
    .rdata      (factored_rdata[127:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2])
  );

  rlm_sram_256x128 u_factored_high (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (factored_ce),
    .we         (factored_we),
    .addr       (factored_address),
    .wdata      (factored_wdata[255:128]),
    .rdata      (factored_rdata[255:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3])
  );

  // Factor read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_stage1 <= 1'b0;
      factor_stage2 <= 1'b0;
    end else begin
      factor_stage1 <= factor_read_valid;
      factor_stage2 <= factor_stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_stage2) begin
      factor_data <= factored_rdata;
    end
  end

endmodule

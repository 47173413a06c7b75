// Estimate buffer. Beats of the estimate stream are registered at the pins,
// sorted into symbols and written RE by RE into a circular buffer of 1,024
// REs held in four banks of three 256x64 macros. A queue of up to eight
// symbol descriptors tells the dispatcher where each symbol starts and how
// much of it has been written, and the dispatcher frees space by moving its
// free pointer. A read request wins its bank, and a write that wants the same
// bank in that cycle waits in a one-beat skid register.

module rlm_est_buffer
  import rlm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic [191:0] est_tdata,
  input  logic         est_tvalid,
  input  logic         est_tlast,
  input  logic [6:0]   est_tuser,
  output logic         est_tready,

  output logic         look_valid,
  output logic [4:0]   look_number,
  output logic [1:0]   look_carrier,
  input  logic         look_advance,

  output logic         head_valid,
  output logic [10:0]  head_start,
  output logic [11:0]  head_written,
  output logic         head_closed,
  output logic         head_overlong,
  input  logic         head_release,
  input  logic [10:0]  free_pointer,

  input  logic         read_valid,
  input  logic [9:0]   read_address,
  output logic [191:0] read_data,

  input  logic         bist_active,
  input  logic         bist_start,
  output logic [11:0]  bist_done,
  output logic [11:0]  bist_fail
);

  // Pin registers
  logic [191:0] pin_data;
  logic         pin_valid;
  logic         pin_last;
  logic [6:0]   pin_user;
  logic         pin_ready;
  logic         beat;

  always_ff @(posedge clk) begin
    pin_data <= est_tdata;
    pin_valid <= est_tvalid;
    pin_last <= est_tlast;
    pin_user <= est_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= est_tready;
    end
  end

  assign beat = pin_valid & pin_ready;

  // Symbol framing
  logic        discard;
  logic        tail_drop;
  logic        in_symbol;
  logic [11:0] symbol_res;
  logic [10:0] alloc_pointer;
  logic [3:0]  head_pointer;
  logic [3:0]  look_pointer;
  logic [3:0]  tail_pointer;

  logic        beat_store;
  logic        beat_first;
  logic [11:0] beat_count;
  logic        beat_at_limit;
  logic        beat_close;
  logic        beat_overlong;
  logic [2:0]  beat_descriptor;

  assign beat_store = beat & ~discard & ~tail_drop;
  assign beat_first = beat_store & ~in_symbol;
  assign beat_count = in_symbol ? symbol_res + 12'd1 : 12'd1;
  assign beat_at_limit = beat_count == 12'(MAX_RES);
  assign beat_close = pin_last | beat_at_limit;
  assign beat_overlong = beat_at_limit & ~pin_last;
  assign beat_descriptor = in_symbol ? tail_pointer[2:0] - 3'd1 : tail_pointer[2:0];

  // A reset can end in the middle of a symbol, so everything up to and
  // including the first tlast after it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      tail_drop <= 1'b0;
      in_symbol <= 1'b0;
      symbol_res <= '0;
      alloc_pointer <= '0;
    end else if (beat) begin
      if (discard) begin
        discard <= ~pin_last;
      end else if (tail_drop) begin
        tail_drop <= ~pin_last;
      end else begin
        in_symbol <= ~beat_close;
        symbol_res <= beat_count;
        tail_drop <= beat_overlong;
        alloc_pointer <= alloc_pointer + 11'd1;
      end
    end
  end

  // Skid and write selection
  logic         skid_valid;
  logic [191:0] skid_data;
  logic [9:0]   skid_address;
  logic [2:0]   skid_descriptor;
  logic         skid_close;
  logic         skid_overlong;
  logic         skid_next;

  logic         write_valid;
  logic [191:0] write_data;
  logic [9:0]   write_address;
  logic [2:0]   write_descriptor;
  logic         write_close;
  logic         write_overlong;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank;
  logic         write_go;

  assign write_valid = skid_valid | beat_store;
  assign write_data = skid_valid ? skid_data : pin_data;
  assign write_address = skid_valid ? skid_address : alloc_pointer[9:0];
  assign write_descriptor = skid_valid ? skid_descriptor : beat_descriptor;
  assign write_close = skid_valid ? skid_close : beat_close;
  assign write_overlong = skid_valid ? skid_overlong : beat_overlong;

  // Read requests come from the dispatcher across the floorplan and are
  // registered here before they take a bank.
  logic       request_valid;
  logic [9:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_address <= read_address;
    end
  end

  assign write_bank = {write_address[9], write_address[0]};
  assign read_bank = {request_address[9], request_address[0]};
  assign write_go = write_valid & ~(request_valid & (read_bank == write_bank));

  // Reads come at least three cycles apart, so a full skid always drains in
  // the next cycle. est_tready stays low while the skid is full, which keeps
  // a third beat from arriving behind it.
  assign skid_next = skid_valid ? (~write_go | beat_store) : (beat_store & ~write_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_store && (skid_valid == write_go)) begin
      skid_data <= pin_data;
      skid_address <= alloc_pointer[9:0];
      skid_descriptor <= beat_descriptor;
      skid_close <= beat_close;
      skid_overlong <= beat_overlong;
    end
  end

  // Descriptor queue
  logic [4:0]  desc_number   [8];
  logic [1:0]  desc_carrier  [8];
  logic [10:0] desc_start    [8];
  logic [11:0] desc_written  [8];
  logic        desc_closed   [8];
  logic        desc_overlong [8];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (beat_first && tail_pointer[2:0] == 3'(index)) begin
        desc_number[index] <= pin_user[6:2];
        desc_carrier[index] <= pin_user[1:0];
        desc_start[index] <= alloc_pointer;
      end
    end
  end

  // The RE count goes up as each RE reaches its bank, so a count seen by the
  // dispatcher always covers written data.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (beat_first && tail_pointer[2:0] == 3'(index)) begin
        desc_written[index] <= {11'd0, write_go && write_descriptor == 3'(index)};
        desc_closed[index] <= 1'b0;
        desc_overlong[index] <= 1'b0;
      end else if (write_go && write_descriptor == 3'(index)) begin
        desc_written[index] <= desc_written[index] + 12'd1;
      end
      if (write_go && write_close && write_descriptor == 3'(index)) begin
        desc_closed[index] <= 1'b1;
        desc_overlong[index] <= write_overlong;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      look_pointer <= '0;
      tail_pointer <= '0;
    end else begin
      if (beat_first) begin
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
  // cycle behind the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_pointer != tail_pointer;
    end
  end

  always_ff @(posedge clk) begin
    head_start <= desc_start[head_pointer[2:0]];
    head_written <= desc_written[head_pointer[2:0]];
    head_closed <= desc_closed[head_pointer[2:0]];
    head_overlong <= desc_overlong[head_pointer[2:0]];
  end

  // Stream ready
  // est_tready is a pin flop, so the beat in the pin register and one more
  // that may be taken at the coming edge are counted as if stored. In the
  // steady state each RE that the dispatcher frees then lets in exactly one
  // beat, which goes to the freed address. It reaches that bank before the
  // next read of the bank, so the writer never waits there.
  logic [10:0] occupancy;
  logic [11:0] committed;
  logic [3:0]  queue_count;
  logic [3:0]  queue_committed;
  logic        ready_next;
  logic [10:0] free_copy;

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

  assign occupancy = alloc_pointer - free_copy;
  assign committed = {1'b0, occupancy} + 12'(beat_store) + 12'(est_tready);
  assign queue_count = tail_pointer - head_pointer;
  assign queue_committed = queue_count + 4'(beat_first) + 4'(est_tready);
  assign ready_next = (committed < 12'd1024) & (queue_committed < 4'd8) & ~skid_next;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      est_tready <= 1'b0;
    end else begin
      est_tready <= ready_next;
    end
  end

  // Bank access registers
  // RE address a lives in bank {a[9], a[0]} at word a[8:1]. One 64-bit write
  // register per macro column feeds the four macros of that column.
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_address [4];
  logic [63:0] column_data  [3];
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = request_valid && read_bank == 2'(bank);
      bank_write[bank] = write_go && write_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_read | bank_write;
      bank_we <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank]) begin
        bank_address[bank] <= request_address[8:1];
      end else if (bank_write[bank]) begin
        bank_address[bank] <= write_address[8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      for (int column = 0; column < 3; column++) begin
        column_data[column] <= write_data[64*column +: 64];
      end
    end
  end

  // Macros
  // BIST index of each macro is bank * 3 + column.
  logic [191:0] bank_rdata [4];

  rlm_sram_256x64 u_bank0_col0 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_address[0]),
    .wdata      (column_data[0]),
    .rdata      (bank_rdata[0][63:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  rlm_sram_256x64 u_bank0_col1 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_address[0]),
    .wdata      (column_data[1]),
    .rdata      (bank_rdata[0][127:64]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

  rlm_sram_256x64 u_bank0_col2 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_address[0]),
    .wdata      (column_data[2]),
    .rdata      (bank_rdata[0][191:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2])
  );

  rlm_sram_256x64 u_bank1_col0 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_address[1]),
    .wdata      (column_data[0]),
    .rdata      (bank_rdata[1][63:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3])
  );

  rlm_sram_256x64 u_bank1_col1 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_address[1]),
    .wdata      (column_data[1]),
    .rdata      (bank_rdata[1][127:64]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[4]),
    .bist_fail  (bist_fail[4])
  );

  rlm_sram_256x64 u_bank1_col2 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_address[1]),
    .wdata      (column_data[2]),
    .rdata      (bank_rdata[1][191:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[5]),
    .bist_fail  (bist_fail[5])
  );

  rlm_sram_256x64 u_bank2_col0 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_address[2]),
    .wdata      (column_data[0]),
    .rdata      (bank_rdata[2][63:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[6]),
    .bist_fail  (bist_fail[6])
  );

  rlm_sram_256x64 u_bank2_col1 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_address[2]),
    .wdata      (column_data[1]),
    .rdata      (bank_rdata[2][127:64]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[7]),
    .bist_fail  (bist_fail[7])
  );

  rlm_sram_256x64 u_bank2_col2 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_address[2]),
    .wdata      (column_data[2]),
    .rdata      (bank_rdata[2][191:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[8]),
    .bist_fail  (bist_fail[8])
  );

  rlm_sram_256x64 u_bank3_col0 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_address[3]),
    .wdata      (column_data[0]),
    .rdata      (bank_rdata[3][63:0]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[9]),
    .bist_fail  (bist_fail[9])
  );

  rlm_sram_256x64 u_bank3_col1 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_address[3]),
    .wdata      (column_data[1]),
    .rdata      (bank_rdata[3][127:64]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[10]),
    .bist_fail  (bist_fail[10])
  );

  rlm_sram_256x64 u_bank3_col2 (
    .clk        (clk),
    .rst_n      (ram_rst_n),
    .scan_en    (scan_en),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_address[3]),
    .wdata      (column_data[2]),
    .rdata      (bank_rdata[3][191:128]),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[11]),
    .bist_fail  (bist_fail[11])
  );

  // Read return
  // The macro output is registered beside its bank, and the four-way bank
  // multiplexer feeds the operand register in the next cycle.
  logic         read_stage1;
  logic         read_stage2;
  logic         read_stage3;
  logic [1:0]   read_bank1;
  logic [1:0]   read_bank2;
  logic [1:0]   read_bank3;
  logic [191:0] bank_out [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      read_stage1 <= request_valid;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_bank;
    read_bank2 <= read_bank1;
    read_bank3 <= read_bank2;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_stage2 && read_bank2 == 2'(bank)) begin
        bank_out[bank] <= bank_rdata[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage3) begin
      read_data <= bank_out[read_bank3];
    end
  end

endmodule

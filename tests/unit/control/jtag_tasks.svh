// JTAG driver tasks, included inside a testbench module that declares
// tck, tms, tdi, tdo, tdo_en and TCK_HALF_NS

// One tck period: tms and tdi set while tck is low, tdo sampled just before the rising edge
task automatic jtag_clock(input bit tms_value, input bit tdi_value, output bit tdo_value, output bit tdo_en_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_HALF_NS);
  tdo_value = tdo;
  tdo_en_value = tdo_en;
  tck = 1'b1;
  #(TCK_HALF_NS);
  tck = 1'b0;
endtask

task automatic jtag_move(input bit tms_value);
  bit ignored_tdo;
  bit ignored_en;
  jtag_clock(tms_value, 1'b0, ignored_tdo, ignored_en);
endtask

task automatic jtag_reset();
  repeat (5) jtag_move(1'b1);
  jtag_move(1'b0);
endtask

// From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
task automatic jtag_ir(input logic [3:0] instruction, output logic [3:0] captured, output bit enable_seen);
  bit tdo_value;
  bit en_value;
  enable_seen = 1'b1;
  jtag_move(1'b1);
  jtag_move(1'b1);
  jtag_move(1'b0);
  jtag_move(1'b0);
  for (int index = 0; index < 4; index++) begin
    jtag_clock(index == 3, instruction[index], tdo_value, en_value);
    captured[index] = tdo_value;
    enable_seen &= en_value;
  end
  jtag_move(1'b1);
  jtag_move(1'b0);
endtask

// From Run-Test/Idle through Shift-DR (length bits) and Update-DR back to Run-Test/Idle
task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out, output bit enable_seen);
  bit tdo_value;
  bit en_value;
  data_out = '0;
  enable_seen = 1'b1;
  jtag_move(1'b1);
  jtag_move(1'b0);
  jtag_move(1'b0);
  for (int index = 0; index < length; index++) begin
    jtag_clock(index == length - 1, data_in[index], tdo_value, en_value);
    data_out[index] = tdo_value;
    enable_seen &= en_value;
  end
  jtag_move(1'b1);
  jtag_move(1'b0);
endtask

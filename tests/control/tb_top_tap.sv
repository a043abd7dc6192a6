// TAP controller test
`timescale 1ps / 1ps
module tb_top_tap;

  logic        tck = 1'b0;
  logic        tap_rst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_request_toggle;
  logic [40:0] bist_status = 41'd0;

  top_tap u_tap (
      .clk(tck),
      .rst_n(tap_rst_n),
      .tms(tms),
      .tdi(tdi),
      .tdo(tdo),
      .bist_request_toggle(bist_request_toggle),
      .bist_status(bist_status)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // One tck cycle, sampling tdo before the rising edge
  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #20000;
    tdo_value = tdo;
    tck = 1'b1;
    #20000;
    tck = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    logic unused;
    repeat (count) cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, load an instruction and return to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      cycle(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  // From Run-Test/Idle, shift a data register and return to Run-Test/Idle
  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_reset();
    logic unused;
    tap_rst_n = 1'b0;
    repeat (2) cycle(1'b0, 1'b0, unused);
    tap_rst_n = 1'b1;
    cycle(1'b0, 1'b0, unused);
  endtask

  logic [3:0]  captured_ir;
  logic [63:0] shifted;
  logic [63:0] pattern;
  logic        toggle_before;
  logic        tdo_seen;

  initial begin
    $display("tb_top_tap: IDCODE after reset");
    tap_reset();
    shift_data(40, {24'd0, 8'hA5, 32'd0}, shifted);
    check(shifted[31:0] == 32'h0BF2_E001, $sformatf("IDCODE reads 0x%08x", shifted[31:0]));
    check(shifted[39:32] == 8'h00, "IDCODE register is not 32 bits long");
    shift_data(40, 64'hA5, shifted);
    check(shifted[31:0] == 32'h0BF2_E001 && shifted[39:32] == 8'hA5, "IDCODE length or value wrong on a second scan");

    $display("tb_top_tap: instruction capture");
    load_instruction(4'b1111, captured_ir);
    check(captured_ir == 4'b0001, $sformatf("Capture-IR shifted out %b", captured_ir));

    $display("tb_top_tap: BYPASS and unused codes");
    pattern = 64'h0000_0000_0000_B3C5;
    for (int code = 0; code < 16; code++) begin
      if (code != 4'b0001 && code != 4'b1000 && code != 4'b1001) begin
        load_instruction(4'(code), captured_ir);
        shift_data(17, pattern, shifted);
        check(shifted[16:0] == {pattern[15:0], 1'b0}, $sformatf("code %b is not a 1-bit bypass: %h", code[3:0], shifted[16:0]));
      end
    end

    $display("tb_top_tap: BIST_CONTROL");
    load_instruction(4'b1000, captured_ir);
    toggle_before = bist_request_toggle;
    shift_data(1, 64'd0, shifted);
    check(bist_request_toggle == toggle_before, "update with 0 flipped the request toggle");
    shift_data(1, 64'd1, shifted);
    check(bist_request_toggle == !toggle_before, "update with 1 did not flip the request toggle");
    shift_data(2, 64'b10, shifted);
    check(shifted[1] == 1'b0, "BIST_CONTROL is not a 1-bit register");

    $display("tb_top_tap: tms reset keeps the toggle");
    if (!bist_request_toggle) begin
      shift_data(1, 64'd1, shifted);
    end
    check(bist_request_toggle, "toggle not set before the tms reset");
    toggle_before = bist_request_toggle;
    begin
      logic unused;
      repeat (5) cycle(1'b1, 1'b0, unused);
      cycle(1'b0, 1'b0, unused);
    end
    check(bist_request_toggle == toggle_before, "Test-Logic-Reset through tms changed the toggle");
    shift_data(32, 64'd0, shifted);
    check(shifted[31:0] == 32'h0BF2_E001, "IDCODE not selected after Test-Logic-Reset");

    $display("tb_top_tap: BIST_STATUS");
    bist_status = {40'hF0_0F00_1234, 1'b0};
    idle_cycles(4);
    load_instruction(4'b1001, captured_ir);
    shift_data(42, 64'd1, shifted);
    check(shifted[40:0] == 41'd0, "BIST_STATUS shows data while done is low");
    check(shifted[41] == 1'b1, "BIST_STATUS is not 41 bits long");
    bist_status = {40'hF0_0F00_1234, 1'b1};
    idle_cycles(3);
    shift_data(41, 64'd0, shifted);
    check(shifted[40:0] == {40'hF0_0F00_1234, 1'b1}, $sformatf("BIST_STATUS reads %h", shifted[40:0]));

    $display("tb_top_tap: tdo outside shift states");
    tdo_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      logic bit_out;
      cycle(1'b0, 1'b1, bit_out);
      tdo_seen = tdo_seen | bit_out;
    end
    check(!tdo_seen, "tdo not low in Run-Test/Idle");

    $display("tb_top_tap: trst_n clears the toggle");
    if (!bist_request_toggle) begin
      load_instruction(4'b1000, captured_ir);
      shift_data(1, 64'd1, shifted);
    end
    check(bist_request_toggle, "toggle not set before the reset");
    tap_reset();
    check(!bist_request_toggle, "trst_n did not clear the toggle");

    if (errors == 0) begin
      $display("PASS tb_top_tap");
    end else begin
      $display("FAIL tb_top_tap: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Tile read master testbench
module axi_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pin_rst_n = 1'b0;
  int errors = 0;
  int bad_beat = 0;

  always #1 clk = !clk;

  logic         refill_valid = 1'b0;
  logic         refill_ready;
  logic [5:0]   refill_index = '0;
  logic [31:0]  refill_address = '0;
  logic         write_valid;
  logic [5:0]   write_index;
  logic [2:0]   write_row;
  logic [255:0] write_data;
  logic         write_last;
  logic         idle;
  logic [15:0]  axi_error_count;
  logic [15:0]  axi_unexpected_count;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [255:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;

  top_axi_read u_axi (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_en(1'b0),
      .refill_valid(refill_valid),
      .refill_ready(refill_ready),
      .refill_index(refill_index),
      .refill_address(refill_address),
      .write_valid(write_valid),
      .write_index(write_index),
      .write_row(write_row),
      .write_data(write_data),
      .write_last(write_last),
      .idle(idle),
      .axi_error_count(axi_error_count),
      .axi_unexpected_count(axi_unexpected_count),
      .m_axi_araddr(araddr),
      .m_axi_arlen(arlen),
      .m_axi_arsize(arsize),
      .m_axi_arburst(arburst),
      .m_axi_arvalid(arvalid),
      .m_axi_arready(arready),
      .m_axi_rdata(rdata),
      .m_axi_rresp(rresp),
      .m_axi_rlast(rlast),
      .m_axi_rvalid(rvalid),
      .m_axi_rready(rready)
  );

  // Memory model state
  logic [31:0] burst_unit [$];
  int          burst_beat = 0;
  int          bursts_done = 0;
  int          outstanding = 0;
  int          max_outstanding = 0;
  bit          respond = 1'b0;
  int          error_percent = 0;
  int          error_beats = 0;
  int          stray_pending = 0;
  bit          repeat_beat = 1'b0;
  bit          hold_arready = 1'b0;
  bit          tempt = 1'b0;
  int          reset_transfers = 0;

  // Expected writes, in request order
  logic [5:0]  expected_index [$];
  logic [31:0] expected_unit [$];
  int          written_beats = 0;

  function automatic logic [255:0] beat_data(input logic [31:0] unit, input int row);
    return {8{unit ^ 32'(row * 32'h0101_0101)}};
  endfunction

  // The memory is reset by the pin, as ARESETn. With tempt set it offers an
  // address handshake and a beat in reset, which the master must not take.
  always @(posedge clk) begin
    if (!pin_rst_n) begin
      if (rready || arvalid) begin
        $display("ERROR: rready %0d or arvalid %0d high while the reset pin is low", rready, arvalid);
        errors++;
      end
      if ((arvalid && arready) || (rvalid && rready)) begin
        $display("ERROR: transfer taken while the reset pin is low");
        reset_transfers++;
        errors++;
      end
      arready <= tempt;
      rvalid <= tempt;
      rlast <= 1'b0;
      burst_unit.delete();
      burst_beat = 0;
      outstanding = 0;
    end else begin
      arready <= !hold_arready && ($urandom_range(99) < 60);
      if (arvalid && arready) begin
        if (arlen != 8'd7 || arsize != 3'd5 || arburst != 2'd1 || araddr[7:0] != 8'd0) begin
          $display("ERROR: bad burst fields");
          errors++;
        end
        burst_unit.push_back(araddr[39:8]);
        outstanding++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (burst_unit.size() == 0) begin
          burst_beat = 0;
        end else if (rlast) begin
          void'(burst_unit.pop_front());
          burst_beat = 0;
          bursts_done++;
          outstanding--;
        end else if (repeat_beat) begin
          repeat_beat = 1'b0;
        end else begin
          burst_beat++;
        end
      end
      if ((stray_pending > 0) && (burst_unit.size() == 0) && (!rvalid || rready)) begin
        rvalid <= 1'b1;
        rresp <= 2'd0;
        rlast <= 1'b1;
        stray_pending--;
      end else if (respond && (!rvalid || rready) && (burst_unit.size() > 0) && ($urandom_range(99) < 70)) begin
        rvalid <= 1'b1;
        rdata <= beat_data(burst_unit[0], burst_beat);
        rresp <= ($urandom_range(99) < error_percent) ? 2'($urandom_range(3, 2)) : 2'd0;
        rlast <= burst_beat == 7;
        if (bad_beat != 0 && bursts_done == 3 && burst_beat == 2) begin
          repeat_beat = 1'b1;
          bad_beat = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rvalid && rready && rresp[1]) begin
      error_beats++;
    end
  end

  // Check every cache write against the request order
  always @(posedge clk) begin
    if (rst_n && write_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR: write with no burst expected");
        errors++;
      end else begin
        if (write_index != expected_index[0] || write_row != 3'(written_beats % 8) || write_data != beat_data(expected_unit[0], written_beats % 8) || write_last != ((written_beats % 8) == 7)) begin
          $display("ERROR: write of tile %0d row %0d does not match request %0d", write_index, write_row, expected_index[0]);
          errors++;
        end
        written_beats++;
        if (write_last) begin
          void'(expected_index.pop_front());
          void'(expected_unit.pop_front());
        end
      end
    end
  end

  task automatic request_bursts(input int count);
    for (int burst = 0; burst < count; burst++) begin
      refill_valid <= 1'b1;
      refill_index <= 6'(burst);
      refill_address <= 32'h0012_3400 + 32'(burst * 3);
      expected_index.push_back(6'(burst));
      expected_unit.push_back(32'h0012_3400 + 32'(burst * 3));
      @(posedge clk);
      while (!refill_ready) begin
        @(posedge clk);
      end
    end
    refill_valid <= 1'b0;
  endtask

  task automatic stray(input int count);
    stray_pending = count;
    wait (stray_pending == 0);
    @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("bad_beat=%d", bad_beat));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    pin_rst_n <= 1'b1;
    @(posedge clk);

    $display("axi_tb: 40 bursts with responses held back, at most 32 may be outstanding");
    fork
      request_bursts(40);
    join_none
    repeat (600) @(posedge clk);
    if (max_outstanding != 32) begin
      $display("ERROR: %0d bursts outstanding, expected exactly 32 while responses are held", max_outstanding);
      errors++;
    end
    respond = 1'b1;
    error_percent = 10;
    wait (bursts_done == 40);
    repeat (10) @(posedge clk);
    if (!idle || expected_index.size() != 0) begin
      $display("ERROR: not idle after every burst, %0d writes missing", expected_index.size());
      errors++;
    end
    if (int'(axi_error_count) != error_beats || error_beats == 0) begin
      $display("ERROR: error count %0d, memory sent %0d error beats", axi_error_count, error_beats);
      errors++;
    end

    $display("axi_tb: beats with nothing outstanding are dropped and counted");
    respond = 1'b0;
    stray(3);
    repeat (5) @(posedge clk);
    if (axi_unexpected_count != 16'd3) begin
      $display("ERROR: unexpected count %0d, expected 3", axi_unexpected_count);
      errors++;
    end

    $display("axi_tb: counts saturate");
    stray(70000);
    repeat (5) @(posedge clk);
    if (axi_unexpected_count != 16'hffff) begin
      $display("ERROR: unexpected count %0d did not saturate", axi_unexpected_count);
      errors++;
    end

    $display("axi_tb: core reset with bursts outstanding clears the master");
    respond = 1'b0;
    fork
      request_bursts(6);
    join_none
    repeat (60) @(posedge clk);
    rst_n <= 1'b0;
    pin_rst_n <= 1'b0;
    expected_index.delete();
    expected_unit.delete();
    written_beats = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    pin_rst_n <= 1'b1;
    @(posedge clk);
    if (!idle || axi_unexpected_count != 0 || axi_error_count != 0) begin
      $display("ERROR: master not idle and cleared after reset");
      errors++;
    end
    respond = 1'b1;
    error_percent = 0;
    request_bursts(4);
    wait (bursts_done == 44);
    repeat (10) @(posedge clk);
    if (expected_index.size() != 0 || axi_unexpected_count != 0) begin
      $display("ERROR: traffic after reset incomplete");
      errors++;
    end

    $display("axi_tb: reset pin falls between clk edges with an address waiting");
    respond = 1'b0;
    for (int shot = 0; shot < 8; shot++) begin
      int open_cycles;

      // Let ARVALID wait on a held-low ARREADY
      hold_arready = 1'b1;
      request_bursts(2);
      while (!arvalid) begin
        @(posedge clk);
      end
      repeat (shot * 3) @(posedge clk);

      // Drop the pin at a falling edge and offer both handshakes from there on.
      // The core reset follows two rising edges later, as out of the synchronizer.
      @(negedge clk);
      pin_rst_n = 1'b0;
      tempt = 1'b1;
      expected_index.delete();
      expected_unit.delete();
      written_beats = 0;
      open_cycles = 0;
      for (int edge_count = 1; edge_count <= 6; edge_count++) begin
        @(posedge clk);
        open_cycles += int'(arvalid || rready);
        if (edge_count == 2) begin
          rst_n <= 1'b0;
        end
      end
      tempt = 1'b0;
      repeat (2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      pin_rst_n = 1'b1;
      hold_arready = 1'b0;
      repeat (20) @(posedge clk);
      $display("axi_tb: pin reset %0d after %0d cycles of waiting, ports open in %0d of 6 cycles", shot, shot * 3, open_cycles);
      if (!idle || axi_unexpected_count != 0 || outstanding != 0) begin
        $display("ERROR: master not idle after the pin reset, %0d unexpected beats", axi_unexpected_count);
        errors++;
      end
    end
    $display("axi_tb: %0d transfers taken while the reset pin was low", reset_transfers);

    // Run clean traffic after the pin resets
    respond = 1'b1;
    request_bursts(4);
    wait (bursts_done == 48);
    repeat (10) @(posedge clk);
    if (expected_index.size() != 0 || axi_unexpected_count != 0) begin
      $display("ERROR: traffic after the pin resets incomplete");
      errors++;
    end

    if (errors != 0) begin
      $display("axi_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("axi_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR: axi_tb timed out, %0d bursts done, %0d queued, %0d writes expected, idle %0d", bursts_done, burst_unit.size(), expected_index.size(), idle);
    $fatal(1);
  end

endmodule

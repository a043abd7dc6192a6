// Reference tile read master
module top_axi_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,
    input  logic         scan_en,

    input  logic         refill_valid,
    output logic         refill_ready,
    input  logic [5:0]   refill_index,
    input  logic [31:0]  refill_address,

    output logic         write_valid,
    output logic [5:0]   write_index,
    output logic [2:0]   write_row,
    output logic [255:0] write_data,
    output logic         write_last,

    output logic         idle,
    output logic [15:0]  axi_error_count,
    output logic [15:0]  axi_unexpected_count,

    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,
    input  logic [255:0] m_axi_rdata,
    // Only RRESP bit 1 is needed (SLVERR and DECERR), and RLAST is not
    // needed because every burst is exactly eight beats long
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready
);

  localparam int MAX_OUTSTANDING = 32;
  localparam int REQUEST_DEPTH = 4;

  // Request queue
  logic [5:0]  request_index [REQUEST_DEPTH];
  logic [31:0] request_address [REQUEST_DEPTH];
  logic [1:0]  request_write_pointer;
  logic [1:0]  request_read_pointer;
  logic [2:0]  request_count;
  logic        request_push;
  logic        request_pop;

  // Address channel
  logic        ar_valid_q;
  logic [31:0] ar_tile_q;
  logic [5:0]  ar_index_q;
  logic        ar_accepted;
  logic        ar_load;
  logic [5:0]  outstanding;
  logic        record_valid;
  logic [5:0]  record_index;

  // Outstanding tile indexes, oldest first
  logic [5:0]  burst_index [MAX_OUTSTANDING];
  logic [4:0]  burst_write_pointer;
  logic [4:0]  burst_read_pointer;

  // Read data channel
  logic         ready_q;
  logic         write_clk;
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_error_q;
  logic [2:0]   beat_count;
  logic         beat_expected;
  logic         burst_done;
  logic         count_error;
  logic         count_unexpected;
  logic         count_rst_n;

  assign request_push = refill_valid && refill_ready;
  assign refill_ready = request_count < 3'(REQUEST_DEPTH);

  // Load the address register only when it is free, which keeps ARREADY off
  // its enables. One address every two cycles is still four times the rate
  // of the eight-beat bursts.
  assign ar_accepted = ar_valid_q && m_axi_arready;
  assign ar_load = (request_count != 3'd0) && !ar_valid_q && (outstanding < 6'(MAX_OUTSTANDING));
  assign request_pop = ar_load;

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_index[request_write_pointer] <= refill_index;
      request_address[request_write_pointer] <= refill_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_pointer <= '0;
      request_read_pointer <= '0;
      request_count <= '0;
    end else begin
      if (request_push) begin
        request_write_pointer <= request_write_pointer + 2'd1;
      end
      if (request_pop) begin
        request_read_pointer <= request_read_pointer + 2'd1;
      end
      request_count <= request_count + 3'(request_push) - 3'(request_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (ar_accepted) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_tile_q <= request_address[request_read_pointer];
      ar_index_q <= request_index[request_read_pointer];
    end
  end

  // Gate the valid port with the reset pin
  // The core reset arrives through the synchronizer two clock edges late,
  // and the port must be low from the pin's falling edge on. The pin reaches
  // the port alone: the registers behind it take the ungated valid, so the
  // asynchronous pin reaches no register but its synchronizer. An address
  // counted as taken in the cycles before the core reset arrives was never
  // offered at the port, and the core reset clears the count.
  assign m_axi_arvalid = ar_valid_q && pin_rst_n;
  assign m_axi_araddr = {ar_tile_q, 8'h00};
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // Record each accepted burst in issue order, a cycle after the handshake
  // to keep ARREADY off the enables of the whole table. The first beat is
  // looked up two cycles after the handshake at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= ar_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accepted) begin
      record_index <= ar_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      burst_index[burst_write_pointer] <= record_index;
    end
  end

  // Register the data channel. The ready register has the same input as the
  // counters' reset copy below and is kept apart from it, to stay at the port.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      beat_valid_q <= m_axi_rvalid && ready_q;
    end
  end

  // Sample the port with an enable rather than a clock gate. In simulation a
  // gated clock here races a testbench that drives the port on the clock edge.
  always_ff @(posedge clk) begin
    if (m_axi_rvalid && ready_q) begin
      beat_data_q <= m_axi_rdata;
      beat_error_q <= m_axi_rresp[1];
    end
  end

  // Gate the ready port with the reset pin, as the valid above; the beat
  // registers take the ungated ready
  assign m_axi_rready = ready_q && pin_rst_n;

  // Count beats within the oldest burst
  assign beat_expected = beat_valid_q && (outstanding != 6'd0);
  assign burst_done = beat_expected && (beat_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      burst_write_pointer <= '0;
      burst_read_pointer <= '0;
      outstanding <= '0;
    end else begin
      if (beat_expected) begin
        beat_count <= beat_count + 3'd1;
      end
      if (record_valid) begin
        burst_write_pointer <= burst_write_pointer + 5'd1;
      end
      if (burst_done) begin
        burst_read_pointer <= burst_read_pointer + 5'd1;
      end
      outstanding <= outstanding + 6'(ar_accepted) - 6'(burst_done);
    end
  end

  // Write the beat into the cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_expected;
    end
  end

  // Clock the cache write register only for expected beats
  cell_clock_gate u_write_gate (
      .clk(clk),
      .enable(beat_expected),
      .test_enable(scan_en),
      .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= burst_index[burst_read_pointer];
    write_row <= beat_count;
    write_data <= beat_data_q;
    write_last <= beat_count == 3'd7;
  end

  // Give the counters their own reset copy, because they are placed next to
  // the register crossing, far from the port. They leave reset a cycle after
  // the rest, when no beat can have been taken yet.
  (* keep *)
  always_ff @(posedge clk) begin
    count_rst_n <= rst_n;
  end

  // Count error and unexpected beats, one cycle behind the beat
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      count_error <= 1'b0;
      count_unexpected <= 1'b0;
      axi_error_count <= '0;
      axi_unexpected_count <= '0;
    end else begin
      count_error <= beat_expected && beat_error_q;
      count_unexpected <= beat_valid_q && (outstanding == 6'd0);
      if (count_error && (axi_error_count != 16'hffff)) begin
        axi_error_count <= axi_error_count + 16'd1;
      end
      if (count_unexpected && (axi_unexpected_count != 16'hffff)) begin
        axi_unexpected_count <= axi_unexpected_count + 16'd1;
      end
    end
  end

  assign idle = (request_count == 3'd0) && !ar_valid_q && (outstanding == 6'd0) && !write_valid;

endmodule

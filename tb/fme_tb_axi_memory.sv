// AXI4 read memory model
module fme_tb_axi_memory #(
    parameter int MEMORY_BEATS = 8192,
    parameter int CONFIGS = 4,
    parameter int REFERENCES = 7,
    parameter int MAX_OUTSTANDING = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic         arvalid,
    output logic         arready,
    output logic [255:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready,

    input  int           latency_min,
    input  int           latency_max,
    input  int           arready_percent,
    input  int           rvalid_percent,
    input  int           error_percent,
    input  logic [CONFIGS-1:0] allowed_configs,
    input  logic         reset_checked,
    input  logic         stray_request,
    output logic         stray_done,

    output logic         poison_valid,
    output logic [2:0]   poison_reference,
    output logic [15:0]  poison_tile_x,
    output logic [15:0]  poison_tile_y,

    output int           error_beats,
    output int           stray_beats,
    output int           bursts_read,
    output int           outstanding,
    output int           violations
);

  typedef struct {
    logic [39:0] address;
    int          region;
    logic [1:0]  response;
    longint      due_cycle;
  } burst_t;

  logic [255:0] memory_beats [0:MEMORY_BEATS-1];
  logic [31:0]  config_words [0:CONFIGS*64-1];

  burst_t burst_queue[$];
  longint cycle;
  int     beat_index;
  logic   stray_active;
  logic   ar_pending;
  int     current_beat;
  int     stray_wait;
  logic [39:0] ar_pending_address;

  // Load the reference images and their register settings
  bit log_reads;

  initial begin
    log_reads = $test$plusargs("axi_log");
    $readmemh("tests/cases/memory.hex", memory_beats);
    $readmemh("tests/cases/configs.hex", config_words);
  end

  function automatic logic [31:0] config_field(int config_index, int reference, int field);
    return config_words[config_index * 64 + reference * 8 + field];
  endfunction

  // Find the reference that holds a tile address, or -1 outside every frame
  function automatic int find_region(logic [39:0] address, output int tile_x, output int tile_y);
    for (int c = 0; c < CONFIGS; c++) begin
      if (!allowed_configs[c]) begin
        continue;
      end
      for (int k = 0; k < REFERENCES; k++) begin
        logic [39:0] base;
        logic [39:0] offset;
        logic [31:0] pitch;
        int width;
        int height;
        base = {config_field(c, k, 1)[7:0], config_field(c, k, 0)};
        pitch = config_field(c, k, 2);
        width = int'(config_field(c, k, 3)[12:0]);
        height = int'(config_field(c, k, 3)[28:16]);
        if (pitch == 0 || width == 0 || address < base) begin
          continue;
        end
        offset = address - base;
        if (offset >= 40'(pitch) * 40'((height + 7) / 8)) begin
          continue;
        end
        tile_y = int'(offset / 40'(pitch));
        tile_x = int'((offset % 40'(pitch)) / 256);
        if (tile_x < (width + 31) / 32) begin
          return c * REFERENCES + k;
        end
      end
    end
    tile_x = 0;
    tile_y = 0;
    return -1;
  endfunction

  function automatic logic [255:0] read_beat(burst_t burst, int beat);
    int c;
    int k;
    longint index;
    if (burst.region < 0) begin
      return {8{32'hDEAD_BEEF}};
    end
    c = burst.region / REFERENCES;
    k = burst.region % REFERENCES;
    index = longint'(config_field(c, k, 5)) + longint'((burst.address - {config_field(c, k, 1)[7:0], config_field(c, k, 0)}) / 32) + beat;
    if (index >= MEMORY_BEATS) begin
      return {8{32'hDEAD_BEEF}};
    end
    return burst.response == 2'b00 ? memory_beats[index] : ~memory_beats[index];
  endfunction

  // Address channel, read data channel and protocol checks
  always @(posedge clk) begin
    poison_valid <= 1'b0;
    stray_done <= 1'b0;
    cycle <= cycle + 1;

    if (!rst_n) begin
      // Drop every outstanding read, as the core reset is also ARESETn
      burst_queue.delete();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      beat_index <= 0;
      stray_active <= 1'b0;
      ar_pending <= 1'b0;
      if (reset_checked && arvalid) begin
        $display("[%0t] AXI ERROR: arvalid high while the core reset is applied", $time);
        violations <= violations + 1;
      end
    end else begin

      // Check that a waiting address stays put
      if (ar_pending && (!arvalid || araddr != ar_pending_address)) begin
        $display("[%0t] AXI ERROR: address withdrawn or changed before arready (was %h)", $time, ar_pending_address);
        violations <= violations + 1;
      end
      ar_pending <= arvalid && !arready;
      ar_pending_address <= araddr;

      // Accept an address
      if (arvalid && arready) begin
        burst_t burst;
        int tile_x;
        int tile_y;
        if (arlen != 8'd7 || arsize != 3'd5 || arburst != 2'd1 || araddr[7:0] != 8'd0) begin
          $display("[%0t] AXI ERROR: burst %h len %0d size %0d burst %0d is not an aligned 8-beat INCR of 32 bytes",
                   $time, araddr, arlen, arsize, arburst);
          violations <= violations + 1;
        end
        burst.address = araddr;
        burst.region = find_region(araddr, tile_x, tile_y);
        if (burst.region < 0) begin
          $display("[%0t] AXI ERROR: read of %h lies outside every reference in use", $time, araddr);
          violations <= violations + 1;
        end
        burst.response = 2'b00;
        if (error_percent > 0 && $urandom_range(99) < error_percent) begin
          burst.response = $urandom_range(1) == 0 ? 2'b10 : 2'b11;
          poison_valid <= 1'b1;
          poison_reference <= 3'(burst.region % REFERENCES);
          poison_tile_x <= 16'(tile_x);
          poison_tile_y <= 16'(tile_y);
        end
        burst.due_cycle = cycle + longint'($urandom_range(latency_max, latency_min));
        if (log_reads) begin
          $display("[%0t] AXI read %h: reference %0d of configuration %0d, tile (%0d, %0d), response %0d",
                   $time, araddr, burst.region % REFERENCES, burst.region / REFERENCES, tile_x, tile_y, burst.response);
        end
        burst_queue.push_back(burst);
        bursts_read <= bursts_read + 1;
        if (burst_queue.size() > MAX_OUTSTANDING) begin
          $display("[%0t] AXI ERROR: %0d reads outstanding, more than %0d", $time, burst_queue.size(), MAX_OUTSTANDING);
          violations <= violations + 1;
        end
      end
      arready <= $urandom_range(99) < arready_percent;

      // Retire a beat
      current_beat = beat_index;
      if (rvalid && rready) begin
        if (stray_active) begin
          stray_active <= 1'b0;
          stray_beats <= stray_beats + 1;
          stray_done <= 1'b1;
        end else begin
          if (burst_queue[0].response != 2'b00) begin
            error_beats <= error_beats + 1;
          end
          if (current_beat == 7) begin
            void'(burst_queue.pop_front());
            current_beat = 0;
          end else begin
            current_beat = current_beat + 1;
          end
        end
      end
      beat_index <= current_beat;

      // Withdraw a stray beat that the master never takes
      if (stray_active && !(rvalid && rready)) begin
        stray_wait <= stray_wait + 1;
        if (stray_wait == 255) begin
          $display("[%0t] AXI ERROR: a beat with no read outstanding was not taken within 256 cycles", $time);
          violations <= violations + 1;
          stray_active <= 1'b0;
          stray_done <= 1'b1;
          rvalid <= 1'b0;
        end
      end else begin
        stray_wait <= 0;
      end

      // Offer the next beat, or a beat that no read asked for
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
        if (stray_request && !stray_active && burst_queue.size() == 0) begin
          stray_active <= 1'b1;
          rvalid <= 1'b1;
          rlast <= 1'b1;
          rresp <= 2'b00;
          rdata <= {8{32'h5A5A_C3C3}};
        end else if (burst_queue.size() > 0 && burst_queue[0].due_cycle <= cycle && $urandom_range(99) < rvalid_percent) begin
          rvalid <= 1'b1;
          rlast <= current_beat == 7;
          rresp <= burst_queue[0].response;
          rdata <= read_beat(burst_queue[0], current_beat);
        end
      end
    end
    outstanding <= burst_queue.size();
  end

  initial begin
    cycle = 0;
    error_beats = 0;
    stray_beats = 0;
    bursts_read = 0;
    violations = 0;
    rvalid = 1'b0;
    arready = 1'b0;
    rlast = 1'b0;
    rresp = 2'b00;
    rdata = '0;
    beat_index = 0;
    stray_active = 1'b0;
    ar_pending = 1'b0;
    poison_valid = 1'b0;
    stray_done = 1'b0;
    stray_wait = 0;
    outstanding = 0;
  end

endmodule

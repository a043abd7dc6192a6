// Start position table test
module engine_pos_tb;
  import fme_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic prepare = 1'b0;
  logic prepare_buffer = 1'b0;
  logic [POS_W-1:0] position = '0;
  logic signed [MV_W-1:0] mv = '0;
  logic [SCALE_W-1:0] scale = '0;
  logic signed [ORIGIN_W-1:0] origin = '0;
  logic busy;
  logic done;
  logic read_buffer = 1'b0;
  logic [3:0] read_index = '0;
  logic signed [START_W-1:0] read_start;
  logic [STEP_W-1:0] read_step;

  int errors = 0;
  int checks = 0;
  int wide_checks = 0;
  bit corrupt_scale = 1'b0;

  typedef struct packed {
    logic [POS_W-1:0] position;
    logic signed [MV_W-1:0] mv;
    logic [SCALE_W-1:0] scale;
    logic signed [ORIGIN_W-1:0] origin;
  } block_t;

  block_t held [2];

  engine_pos dut (.*);

  always #5 clk = ~clk;

  // Same arithmetic as scaled_start, with a vector wider than the result port
  function automatic logic signed [START_W-1:0] wide_start(
      input logic [POS_W-1:0] block_position,
      input int mv_eighths,
      input logic [SCALE_W-1:0] block_scale);
    logic signed [47:0] base;
    base = (($signed({35'd0, block_position}) <<< 4) + 2 * 48'(mv_eighths) + 48'sd8) * $signed({32'd0, block_scale})
           - (48'sd8 <<< 14);
    return START_W'(round2_signed(base, 8) + 48'sd32);
  endfunction

  function automatic logic signed [START_W-1:0] expected_start(input block_t block, input int offset);
    int eighths;
    logic signed [START_W-1:0] start;
    eighths = 8 * int'(block.mv) + offset;
    if (eighths >= -16384 && eighths <= 16383) begin
      start = scaled_start(block.position, RES_MV_W'(eighths), block.scale);
    end else begin
      start = wide_start(block.position, eighths, block.scale);
    end
    return start - (START_W'(block.origin) <<< 10);
  endfunction

  task automatic run_block(input block_t block, input logic buffer);
    @(negedge clk);
    position = block.position;
    mv = block.mv;
    scale = corrupt_scale ? block.scale ^ 16'h0001 : block.scale;
    origin = block.origin;
    prepare_buffer = buffer;
    prepare = 1'b1;
    @(negedge clk);
    prepare = 1'b0;
    position = 'x;
    mv = 'x;
    scale = 'x;
    origin = 'x;
    while (!done) @(negedge clk);
    held[buffer] = block;
  endtask

  task automatic check_buffer(input logic buffer);
    block_t block;
    int eighths;
    block = held[buffer];
    read_buffer = buffer;
    for (int index = 0; index < 15; index++) begin
      read_index = 4'(index);
      #1;
      eighths = 8 * int'(block.mv) + index - 7;
      if (eighths < -16384 || eighths > 16383) wide_checks++;
      checks++;
      if (read_start !== expected_start(block, index - 7)) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL buffer %0d pos %0d mv %0d scale %0d origin %0d offset %0d: got %0d expected %0d", buffer,
                   block.position, block.mv, block.scale, block.origin, index - 7, read_start,
                   expected_start(block, index - 7));
        end
      end
    end
    checks++;
    if (read_step !== scaled_step(block.scale)) begin
      errors++;
      $display("FAIL step scale %0d: got %0d expected %0d", block.scale, read_step, scaled_step(block.scale));
    end
  endtask

  function automatic block_t random_block();
    block_t block;
    block.position = POS_W'($urandom);
    block.mv = MV_W'($urandom);
    block.scale = SCALE_W'(1024 + $urandom_range(0, 32768 - 1024));
    block.origin = ORIGIN_W'($urandom);
    case ($urandom_range(0, 7))
      0: block.position = '0;
      1: block.position = '1;
      2: block.mv = -12'sd2048;
      3: block.mv = 12'sd2047;
      4: block.scale = 16'd1024;
      5: block.scale = 16'd32768;
      6: block.origin = $urandom_range(0, 1) ? -14'sd8192 : 14'sd8191;
      default: ;
    endcase
    return block;
  endfunction

  initial begin
    block_t block;
    logic buffer;
    int blocks;
    if ($test$plusargs("corrupt_scale")) corrupt_scale = 1'b1;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 4000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Corners first
    buffer = 1'b0;
    foreach (held[i]) held[i] = '0;
    for (int corner = 0; corner < 32; corner++) begin
      block.position = corner[0] ? 13'h1fff : 13'h0000;
      block.mv = corner[1] ? 12'sd2047 : -12'sd2048;
      block.scale = corner[2] ? 16'd32768 : 16'd1024;
      block.origin = corner[3] ? 14'sd8191 : -14'sd8192;
      if (corner[4]) block.mv = 12'sd0;
      run_block(block, buffer);
      check_buffer(buffer);
      buffer = ~buffer;
    end
    $display("engine_pos: corners done, %0d checks, %0d errors", checks, errors);

    // Random blocks, with the other buffer checked after each fill
    for (int count = 0; count < blocks; count++) begin
      block = random_block();
      run_block(block, buffer);
      check_buffer(buffer);
      if (count > 0) check_buffer(~buffer);
      buffer = ~buffer;
      if (count % 1000 == 999) $display("engine_pos: %0d random blocks, %0d errors", count + 1, errors);
    end

    $display("engine_pos: %0d checks (%0d beyond the 15-bit vector range), %0d errors", checks, wide_checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS engine_pos");
      $finish;
    end else begin
      $fatal(1, "FAIL engine_pos");
    end
  end

endmodule

// Engine partition testbench
module tb_engine;
  import fme_pkg::*;

  parameter int LANES = 4;
  localparam int MAX_BLOCKS = 256;
  localparam int STALL_UNIT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Test inputs from gen_engine.py
  logic [223:0] blocks [MAX_BLOCKS];
  logic [63:0]  windows [MAX_BLOCKS * SLOT_ROWS * ROW_WORDS];
  logic [511:0] sources [MAX_BLOCKS];
  int           block_count;
  int           groups;
  longint       stall_cycles;
  string        case_dir;

  logic                        cand_valid = 1'b0;
  logic                        cand_ready;
  logic [HEADER_W-1:0]         cand_hdr = '0;
  logic                        res_valid;
  logic                        res_ready;
  logic [TAG_W-1:0]            res_tag;
  logic signed [RES_MV_W-1:0]  res_mv_x;
  logic signed [RES_MV_W-1:0]  res_mv_y;
  logic [COST_W-1:0]           res_cost;
  logic                        win_valid = 1'b0;
  logic [SLOT_W-1:0]           win_slot = '0;
  logic [ROW_W-1:0]            win_row = '0;
  logic [WORD_W-1:0]           win_word = '0;
  logic [63:0]                 win_data = '0;
  logic                        src_valid = 1'b0;
  logic                        src_ready;
  logic [SLOT_W-1:0]           src_slot = '0;
  logic [2:0]                  src_row = '0;
  logic [63:0]                 src_data = '0;
  logic                        slot_free_valid;
  logic [SLOT_W-1:0]           slot_free_id;
  logic                        bist_start = 1'b0;
  logic                        bist_done;
  logic [8:0]                  bist_fail;
  logic [ENGINE_CHAINS-1:0]    scan_out;

  fme_engine #(.LANES(LANES)) dut (
      .clk(clk),
      .rst_n(rst_n),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_hdr(cand_hdr),
      .res_valid(res_valid),
      .res_ready(res_ready),
      .res_tag(res_tag),
      .res_mv_x(res_mv_x),
      .res_mv_y(res_mv_y),
      .res_cost(res_cost),
      .win_valid(win_valid),
      .win_slot(win_slot),
      .win_row(win_row),
      .win_word(win_word),
      .win_data(win_data),
      .src_valid(src_valid),
      .src_ready(src_ready),
      .src_slot(src_slot),
      .src_row(src_row),
      .src_data(src_data),
      .slot_free_valid(slot_free_valid),
      .slot_free_id(slot_free_id),
      .bist_start(bist_start),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out)
  );

  // Slot accounting
  logic [3:0] slot_busy = '0;
  logic [3:0] slot_claim = '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_claim[s]) begin
        slot_busy[s] <= 1'b1;
      end else if (slot_free_valid && slot_free_id == 2'(s)) begin
        slot_busy[s] <= 1'b0;
      end
    end
  end

  // Result checks, in completion order
  int     results = 0;
  int     errors = 0;
  longint cycle = 0;
  longint result_cycle [MAX_BLOCKS];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && res_valid && res_ready) begin
      logic [61:0] expected;
      expected = blocks[results][209:148];
      result_cycle[results] <= cycle;
      if ({res_tag, res_mv_x, res_mv_y, res_cost} != expected) begin
        $display("tb_engine: ERROR block %0d tag %h mv (%0d, %0d) cost %0d, expected tag %h mv (%0d, %0d) cost %0d",
                 results, res_tag, res_mv_x, res_mv_y, res_cost, expected[61:46],
                 $signed(expected[45:31]), $signed(expected[30:16]), expected[15:0]);
        errors <= errors + 1;
      end else begin
        $display("tb_engine: block %0d tag %h mv (%0d, %0d) cost %0d at cycle %0d",
                 results, res_tag, res_mv_x, res_mv_y, res_cost, cycle);
      end
      results <= results + 1;
    end
    if (rst_n && (|scan_out)) begin
      $display("tb_engine: ERROR scan_out high outside scan mode");
      errors <= errors + 1;
    end
  end

  // Hold the result port off for the block's stall, once per result
  int stall_left = 0;
  int stalled_result = -1;

  always @(negedge clk) begin
    if (res_valid && stalled_result != results) begin
      stalled_result = results;
      stall_left = STALL_UNIT * int'(blocks[results][223:216]);
      if (stall_left != 0) begin
        $display("tb_engine: holding result %0d for %0d cycles at cycle %0d", results, stall_left, cycle);
      end
    end
    res_ready = stall_left == 0;
    if (stall_left != 0) begin
      stall_left = stall_left - 1;
    end
  end

  // Fill a slot, write the source rows and hand over the header
  task automatic feed_block(input int index);
    logic [1:0] slot;
    int         rows;
    slot = 2'(index % 4);
    rows = int'(blocks[index][215:210]);
    while (slot_busy[slot]) begin
      @(negedge clk);
    end
    slot_claim[slot] = 1'b1;
    @(negedge clk);
    slot_claim[slot] = 1'b0;
    for (int r = 0; r < rows; r++) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        win_valid = 1'b1;
        win_slot = slot;
        win_row = 5'(r);
        win_word = 3'(w);
        win_data = windows[(index * SLOT_ROWS + r) * ROW_WORDS + w];
        @(negedge clk);
      end
    end
    win_valid = 1'b0;
    for (int r = 0; r < 8; r++) begin
      src_valid = 1'b1;
      src_slot = slot;
      src_row = 3'(r);
      src_data = sources[index][64 * r +: 64];
      @(negedge clk);
      while (!src_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    src_valid = 1'b0;
    cand_valid = 1'b1;
    cand_hdr = blocks[index][147:0];
    while (!cand_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cand_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "build/engine_datapath/engine_cases";
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 4;
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      blocks[b] = '0;
    end
    $readmemh({case_dir, "/blocks.hex"}, blocks);
    $readmemh({case_dir, "/windows.hex"}, windows);
    $readmemh({case_dir, "/sources.hex"}, sources);

    // Take every block in the file unless told otherwise. A block has at least eight rows.
    block_count = 0;
    while (block_count < MAX_BLOCKS && blocks[block_count][215:210] != 6'd0) begin
      block_count++;
    end
    void'($value$plusargs("blocks=%d", block_count));
    stall_cycles = 0;
    for (int b = 0; b < block_count; b++) begin
      stall_cycles += STALL_UNIT * longint'(blocks[b][223:216]);
    end
    $display("tb_engine: LANES=%0d, %0d blocks from %s, %0d cycles of result stall",
             LANES, block_count, case_dir, stall_cycles);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    fork
      begin
        for (int b = 0; b < block_count; b++) begin
          feed_block(b);
        end
        wait (results == block_count);
      end
      begin
        repeat (2000 * block_count + stall_cycles + 5000) @(negedge clk);
        $display("tb_engine: ERROR watchdog, %0d of %0d results", results, block_count);
        $fatal(1);
      end
    join_any
    repeat (50) @(negedge clk);
    if (results != block_count) begin
      $display("tb_engine: ERROR %0d results for %0d blocks", results, block_count);
      errors = errors + 1;
    end
    for (int s = 0; s < groups; s++) begin
      if (block_count / groups > 2) begin
        $display("tb_engine: scale group %0d, %0d cycles a block in steady state", s,
                 (result_cycle[(s + 1) * (block_count / groups) - 1] - result_cycle[s * (block_count / groups) + 1])
                 / (block_count / groups - 2));
      end
    end
    if (errors != 0) begin
      $display("tb_engine: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_engine: PASS, %0d results", results);
    $finish;
  end

endmodule

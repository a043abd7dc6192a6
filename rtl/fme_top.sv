// Bittern-FME unit
module fme_top
  import fme_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    reg_clk,
    input  logic                    reg_rst_n,
    input  logic                    tck,
    input  logic                    trst_n,

    input  logic                    cand_valid,
    output logic                    cand_ready,
    input  logic [15:0]             cand_tag,
    input  logic [12:0]             cand_blk_x,
    input  logic [12:0]             cand_blk_y,
    input  logic signed [11:0]      cand_mv_x,
    input  logic signed [11:0]      cand_mv_y,
    input  logic [2:0]              cand_ref,
    input  logic [1:0]              cand_filter_x,
    input  logic [1:0]              cand_filter_y,
    input  logic [15:0]             cand_cost,
    input  logic [511:0]            cand_src,

    output logic                    res_valid,
    input  logic                    res_ready,
    output logic [15:0]             res_tag,
    output logic signed [14:0]      res_mv_x,
    output logic signed [14:0]      res_mv_y,
    output logic [15:0]             res_cost,

    output logic [39:0]             m_axi_araddr,
    output logic [7:0]              m_axi_arlen,
    output logic [2:0]              m_axi_arsize,
    output logic [1:0]              m_axi_arburst,
    output logic                    m_axi_arvalid,
    input  logic                    m_axi_arready,
    input  logic [255:0]            m_axi_rdata,
    input  logic [1:0]              m_axi_rresp,
    input  logic                    m_axi_rlast,
    input  logic                    m_axi_rvalid,
    output logic                    m_axi_rready,

    input  logic                    reg_req,
    input  logic                    reg_write,
    input  logic [7:0]              reg_addr,
    input  logic [31:0]             reg_wdata,
    output logic                    reg_ack,
    output logic [31:0]             reg_rdata,

    input  logic                    tms,
    input  logic                    tdi,
    output logic                    tdo,

    input  logic                    scan_mode,
    input  logic                    scan_en,
    // The top's own chains are stitched by the flow after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [UNIT_CHAINS-1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [UNIT_CHAINS-1:0]  scan_out
);

  // Clocks and resets
  logic reg_clk_tree;
  logic tck_tree;
  logic core_rst_n;
  logic reg_rst_n_sync;
  logic tap_rst_n;
  logic reg_rst_n_core;
  logic trst_n_core;
  logic cdc_rst_n;
  logic mbist_rst_n;
  logic cache_rst_n;
  logic [3:0] fill_rst_n;
  logic [3:0] spine_rst_n;

  // Register port and configuration
  logic              flush_command;
  logic              flush_pending;
  logic              status_configured;
  logic              status_flushing;
  logic              status_bist_busy;
  logic [15:0]       status_axi_errors;
  logic [15:0]       status_axi_unexpected;
  logic [6:0][39:0]  config_base;
  logic [6:0][31:0]  config_pitch;
  logic [6:0][12:0]  config_width;
  logic [6:0][12:0]  config_height;
  logic [6:0][15:0]  config_x_scale;
  logic [6:0][15:0]  config_y_scale;
  logic              cfg_valid;
  logic [6:0][39:0]  cfg_base;
  logic [6:0][31:0]  cfg_pitch;
  logic [6:0][12:0]  cfg_width;
  logic [6:0][12:0]  cfg_height;
  logic [6:0][15:0]  cfg_x_scale;
  logic [6:0][15:0]  cfg_y_scale;
  logic              flush_request;
  logic              config_adopt;
  logic              flush_busy;
  logic              bist_busy;
  logic              drain_bist_busy;
  logic              mbist_busy;
  logic [15:0]       axi_error_count;
  logic [15:0]       axi_unexpected_count;

  // BIST
  logic              bist_request_toggle;
  logic [40:0]       bist_status;
  logic              bist_request;
  logic              bist_go;
  logic              bist_finished;
  logic              bist_active;
  logic              bist_enable;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [127:0]      bist_write_data;
  logic [3:0][127:0] bist_read_data;
  logic [3:0]        engine_bist_start;
  logic [3:0]        engine_bist_done;
  logic [3:0][8:0]   engine_bist_fail;

  // Data path
  logic              invalidate;
  logic              axi_idle;
  logic              cache_idle;
  logic              refill_valid;
  logic              refill_ready;
  logic [5:0]        refill_index;
  logic [31:0]       refill_address;
  logic              write_valid;
  logic [5:0]        write_index;
  logic [2:0]        write_row;
  logic [255:0]      write_data;
  logic              write_last;
  logic [3:0]        lookup_valid;
  logic [3:0]        lookup_pin;
  logic [3:0][2:0]   lookup_ref;
  logic [3:0][7:0]   lookup_tile_x;
  logic [3:0][9:0]   lookup_tile_y;
  logic [3:0][31:0]  lookup_address;
  logic [3:0]        lookup_done;
  logic [5:0]        lookup_index;
  logic [3:0]        release_pins;
  logic [63:0]       tile_valid;
  logic [3:0]        read_valid;
  logic [3:0][1:0]   read_bank;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0][127:0] read_data;

  // Dispatch to the fill contexts
  logic [3:0]         fill_start;
  logic [2:0]         fill_ref;
  logic [12:0]        fill_blk_x;
  logic [12:0]        fill_blk_y;
  logic signed [11:0] fill_mv_x;
  logic signed [11:0] fill_mv_y;
  logic [15:0]        fill_x_scale;
  logic [15:0]        fill_y_scale;
  logic [1:0]         fill_slot;
  logic [12:0]        fill_width;
  logic [12:0]        fill_height;
  logic [31:0]        fill_base;
  logic [23:0]        fill_pitch;
  logic [3:0]         fill_idle;
  logic [3:0]         fill_done;
  logic [3:0][13:0]   fill_origin_x;
  logic [3:0][13:0]   fill_origin_y;
  logic [3:0]         slot_claim;
  logic [1:0]         claim_slot;
  logic [3:0][3:0]    slot_busy;
  logic [3:0]         result_taken;

  // Top side of the spine edge
  logic [3:0]           core_cand_valid;
  engine_header_t [3:0] core_cand_hdr;
  logic [3:0]           core_src_valid;
  logic [1:0]           core_src_slot;
  logic [2:0]           core_src_row;
  logic [63:0]          core_src_data;
  logic [3:0]           core_res_ready;
  logic [3:0]           core_win_valid;
  logic [3:0][1:0]      core_win_slot;
  logic [3:0][4:0]      core_win_row;
  logic [3:0][2:0]      core_win_word;
  logic [3:0][63:0]     core_win_data;

  logic [3:0]           spine_cand_valid;
  engine_header_t [3:0] spine_cand_hdr;
  logic [3:0]           spine_src_valid;
  logic [3:0][1:0]      spine_src_slot;
  logic [3:0][2:0]      spine_src_row;
  logic [3:0][63:0]     spine_src_data;
  logic [3:0]           spine_res_ready;
  logic [3:0]           spine_win_valid;
  logic [3:0][1:0]      spine_win_slot;
  logic [3:0][4:0]      spine_win_row;
  logic [3:0][2:0]      spine_win_word;
  logic [3:0][63:0]     spine_win_data;
  logic [3:0]           spine_bist_start;

  logic [3:0]           edge_cand_ready;
  logic [3:0]           edge_res_valid;
  logic [3:0][15:0]     edge_res_tag;
  logic [3:0][14:0]     edge_res_mv_x;
  logic [3:0][14:0]     edge_res_mv_y;
  logic [3:0][15:0]     edge_res_cost;
  logic [3:0]           edge_src_ready;
  logic [3:0]           edge_slot_free_valid;
  logic [3:0][1:0]      edge_slot_free_id;
  logic [3:0]           edge_bist_done;
  logic [3:0][8:0]      edge_bist_fail;

  logic [3:0]           returned_cand_ready;
  logic [3:0]           returned_res_valid;
  logic [3:0][15:0]     returned_res_tag;
  logic [3:0][14:0]     returned_res_mv_x;
  logic [3:0][14:0]     returned_res_mv_y;
  logic [3:0][15:0]     returned_res_cost;
  logic [3:0]           returned_src_ready;
  logic [3:0]           returned_slot_free_valid;
  logic [3:0][1:0]      returned_slot_free_id;

  logic [3:0][ENGINE_CHAINS-1:0] engine_scan_out;

  // ------------------------------------------------------------------
  // Clocks, resets, registers, TAP and BIST

  top_clocks u_clocks (
      .clk(clk),
      .reg_clk(reg_clk),
      .tck(tck),
      .scan_mode(scan_mode),
      .reg_clk_tree(reg_clk_tree),
      .tck_tree(tck_tree)
  );

  top_reset u_reset (
      .clk(clk),
      .reg_clk_tree(reg_clk_tree),
      .tck_tree(tck_tree),
      .scan_mode(scan_mode),
      .rst_n(rst_n),
      .reg_rst_n(reg_rst_n),
      .trst_n(trst_n),
      .core_rst_n(core_rst_n),
      .reg_rst_n_sync(reg_rst_n_sync),
      .tap_rst_n(tap_rst_n),
      .reg_rst_n_core(reg_rst_n_core),
      .trst_n_core(trst_n_core)
  );

  top_regs u_regs (
      .clk(reg_clk_tree),
      .rst_n(reg_rst_n_sync),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .flush_command(flush_command),
      .flush_pending(flush_pending),
      .status_configured(status_configured),
      .status_flushing(status_flushing),
      .status_bist_busy(status_bist_busy),
      .status_axi_errors(status_axi_errors),
      .status_axi_unexpected(status_axi_unexpected),
      .config_base(config_base),
      .config_pitch(config_pitch),
      .config_width(config_width),
      .config_height(config_height),
      .config_x_scale(config_x_scale),
      .config_y_scale(config_y_scale)
  );

  top_cdc u_cdc (
      .reg_clk(reg_clk_tree),
      .reg_rst_n(reg_rst_n_sync),
      .flush_command(flush_command),
      .flush_pending(flush_pending),
      .config_base(config_base),
      .config_pitch(config_pitch),
      .config_width(config_width),
      .config_height(config_height),
      .config_x_scale(config_x_scale),
      .config_y_scale(config_y_scale),
      .status_configured(status_configured),
      .status_flushing(status_flushing),
      .status_bist_busy(status_bist_busy),
      .status_axi_errors(status_axi_errors),
      .status_axi_unexpected(status_axi_unexpected),
      .clk(clk),
      .rst_n(cdc_rst_n),
      .reg_rst_n_core(reg_rst_n_core),
      .config_adopt(config_adopt),
      .flush_busy(flush_busy),
      .bist_busy(bist_busy),
      .axi_error_count(axi_error_count),
      .axi_unexpected_count(axi_unexpected_count),
      .cfg_valid(cfg_valid),
      .cfg_base(cfg_base),
      .cfg_pitch(cfg_pitch),
      .cfg_width(cfg_width),
      .cfg_height(cfg_height),
      .cfg_x_scale(cfg_x_scale),
      .cfg_y_scale(cfg_y_scale),
      .flush_request(flush_request)
  );

  top_tap u_tap (
      .clk(tck_tree),
      .rst_n(tap_rst_n),
      .tms(tms),
      .tdi(tdi),
      .tdo(tdo),
      .bist_request_toggle(bist_request_toggle),
      .bist_status(bist_status)
  );

  top_mbist u_mbist (
      .clk(clk),
      .rst_n(mbist_rst_n),
      .trst_n_core(trst_n_core),
      .bist_request_toggle(bist_request_toggle),
      .bist_request(bist_request),
      .bist_go(bist_go),
      .bist_finished(bist_finished),
      .bist_busy(mbist_busy),
      .cache_bist_active(bist_active),
      .cache_bist_enable(bist_enable),
      .cache_bist_write(bist_write),
      .cache_bist_address(bist_address),
      .cache_bist_write_data(bist_write_data),
      .cache_bist_read_data(bist_read_data),
      .engine_bist_start(engine_bist_start),
      .engine_bist_done(engine_bist_done),
      .engine_bist_fail(engine_bist_fail),
      .bist_status(bist_status)
  );

  // Core reset copies
  // The groups away from the ports take their reset from their own flops,
  // placed near each group, so the synchronizer drives few loads. The keep
  // attribute stops synthesis from merging the copies. These groups leave
  // reset a cycle after the dispatch, the result queue and the read master,
  // which keep the direct reset so that the port handshakes drop as early as
  // before. Each engine takes the copy of its spine registers, since a direct
  // reset from the synchronizer crossed the die in one cycle and missed setup
  // at the engines by 169 ps after the top's tree; the engine registers it
  // again at its edge. In scan mode the pin reaches every group directly.
  localparam int RESET_COPIES = 11;

  logic [RESET_COPIES-1:0] reset_copy_q;
  logic [RESET_COPIES-1:0] reset_copy;

  for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy_q[copy] <= core_rst_n;
    end
  end

  assign reset_copy = scan_mode ? {RESET_COPIES{core_rst_n}} : reset_copy_q;
  assign cdc_rst_n = reset_copy[0];
  assign mbist_rst_n = reset_copy[1];
  assign cache_rst_n = reset_copy[2];
  assign fill_rst_n = reset_copy[6:3];
  assign spine_rst_n = reset_copy[10:7];

  // Report BIST from the drain request until intake resumes
  assign bist_busy = drain_bist_busy || mbist_busy;

  // ------------------------------------------------------------------
  // Reference data path

  top_axi_read u_axi_read (
      .clk(clk),
      .rst_n(core_rst_n),
      .pin_rst_n(rst_n),
      .scan_en(scan_en),
      .refill_valid(refill_valid),
      .refill_ready(refill_ready),
      .refill_index(refill_index),
      .refill_address(refill_address),
      .write_valid(write_valid),
      .write_index(write_index),
      .write_row(write_row),
      .write_data(write_data),
      .write_last(write_last),
      .idle(axi_idle),
      .axi_error_count(axi_error_count),
      .axi_unexpected_count(axi_unexpected_count),
      .m_axi_araddr(m_axi_araddr),
      .m_axi_arlen(m_axi_arlen),
      .m_axi_arsize(m_axi_arsize),
      .m_axi_arburst(m_axi_arburst),
      .m_axi_arvalid(m_axi_arvalid),
      .m_axi_arready(m_axi_arready),
      .m_axi_rdata(m_axi_rdata),
      .m_axi_rresp(m_axi_rresp),
      .m_axi_rlast(m_axi_rlast),
      .m_axi_rvalid(m_axi_rvalid),
      .m_axi_rready(m_axi_rready)
  );

  top_tile_cache u_cache (
      .clk(clk),
      .rst_n(cache_rst_n),
      .invalidate(invalidate),
      .lookup_valid(lookup_valid),
      .lookup_pin(lookup_pin),
      .lookup_ref(lookup_ref),
      .lookup_tile_x(lookup_tile_x),
      .lookup_tile_y(lookup_tile_y),
      .lookup_address(lookup_address),
      .lookup_done(lookup_done),
      .lookup_index(lookup_index),
      .release_pins(release_pins),
      .tile_valid(tile_valid),
      .read_valid(read_valid),
      .read_bank(read_bank),
      .read_address(read_address),
      .read_grant(read_grant),
      .read_data(read_data),
      .refill_valid(refill_valid),
      .refill_ready(refill_ready),
      .refill_index(refill_index),
      .refill_address(refill_address),
      .write_valid(write_valid),
      .write_index(write_index),
      .write_row(write_row),
      .write_data(write_data),
      .write_last(write_last),
      .idle(cache_idle),
      .bist_active(bist_active),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .bist_read_data(bist_read_data)
  );

  for (genvar engine = 0; engine < 4; engine++) begin : g_fill
    top_window_fill u_fill (
        .clk(clk),
        .rst_n(fill_rst_n[engine]),
        .pin_rst_n(rst_n),
        .invalidate(invalidate),
        .start(fill_start[engine]),
        .idle(fill_idle[engine]),
        .start_ref(fill_ref),
        .start_blk_x(fill_blk_x),
        .start_blk_y(fill_blk_y),
        .start_mv_x(fill_mv_x),
        .start_mv_y(fill_mv_y),
        .start_x_scale(fill_x_scale),
        .start_y_scale(fill_y_scale),
        .start_slot(fill_slot),
        .start_width(fill_width),
        .start_height(fill_height),
        .start_base(fill_base),
        .start_pitch(fill_pitch),
        .done(fill_done[engine]),
        .done_origin_x(fill_origin_x[engine]),
        .done_origin_y(fill_origin_y[engine]),
        .claim(slot_claim[engine]),
        .claim_slot(claim_slot),
        .slot_free_valid(returned_slot_free_valid[engine]),
        .slot_free_id(returned_slot_free_id[engine]),
        .slot_busy(slot_busy[engine]),
        .lookup_valid(lookup_valid[engine]),
        .lookup_pin(lookup_pin[engine]),
        .lookup_ref(lookup_ref[engine]),
        .lookup_tile_x(lookup_tile_x[engine]),
        .lookup_tile_y(lookup_tile_y[engine]),
        .lookup_address(lookup_address[engine]),
        .lookup_done(lookup_done[engine]),
        .lookup_index(lookup_index),
        .release_pins(release_pins[engine]),
        .tile_valid(tile_valid),
        .read_valid(read_valid[engine]),
        .read_bank(read_bank[engine]),
        .read_address(read_address[engine]),
        .read_grant(read_grant[engine]),
        .read_data(read_data),
        .win_valid(core_win_valid[engine]),
        .win_slot(core_win_slot[engine]),
        .win_row(core_win_row[engine]),
        .win_word(core_win_word[engine]),
        .win_data(core_win_data[engine])
    );
  end

  top_dispatch u_dispatch (
      .clk(clk),
      .rst_n(core_rst_n),
      .pin_rst_n(rst_n),
      .scan_en(scan_en),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_tag(cand_tag),
      .cand_blk_x(cand_blk_x),
      .cand_blk_y(cand_blk_y),
      .cand_mv_x(cand_mv_x),
      .cand_mv_y(cand_mv_y),
      .cand_ref(cand_ref),
      .cand_filter_x(cand_filter_x),
      .cand_filter_y(cand_filter_y),
      .cand_cost(cand_cost),
      .cand_src(cand_src),
      .cfg_valid(cfg_valid),
      .cfg_base(cfg_base),
      .cfg_pitch(cfg_pitch),
      .cfg_width(cfg_width),
      .cfg_height(cfg_height),
      .cfg_x_scale(cfg_x_scale),
      .cfg_y_scale(cfg_y_scale),
      .flush_request(flush_request),
      .config_adopt(config_adopt),
      .bist_request(bist_request),
      .bist_go(bist_go),
      .bist_finished(bist_finished),
      .flush_busy(flush_busy),
      .bist_busy(drain_bist_busy),
      .invalidate(invalidate),
      .axi_idle(axi_idle),
      .cache_idle(cache_idle),
      .engine_cand_valid(core_cand_valid),
      .engine_cand_hdr(core_cand_hdr),
      .engine_cand_ready(returned_cand_ready),
      .engine_src_valid(core_src_valid),
      .engine_src_slot(core_src_slot),
      .engine_src_row(core_src_row),
      .engine_src_data(core_src_data),
      .engine_src_ready(returned_src_ready),
      .result_taken(result_taken),
      .fill_start(fill_start),
      .fill_ref(fill_ref),
      .fill_blk_x(fill_blk_x),
      .fill_blk_y(fill_blk_y),
      .fill_mv_x(fill_mv_x),
      .fill_mv_y(fill_mv_y),
      .fill_x_scale(fill_x_scale),
      .fill_y_scale(fill_y_scale),
      .fill_slot(fill_slot),
      .fill_width(fill_width),
      .fill_height(fill_height),
      .fill_base(fill_base),
      .fill_pitch(fill_pitch),
      .fill_idle(fill_idle),
      .fill_done(fill_done),
      .fill_origin_x(fill_origin_x),
      .fill_origin_y(fill_origin_y),
      .slot_claim(slot_claim),
      .claim_slot(claim_slot),
      .slot_busy(slot_busy)
  );

  top_result u_result (
      .clk(clk),
      .rst_n(core_rst_n),
      .pin_rst_n(rst_n),
      .engine_res_valid(returned_res_valid),
      .engine_res_ready(core_res_ready),
      .engine_res_tag(returned_res_tag),
      .engine_res_mv_x(returned_res_mv_x),
      .engine_res_mv_y(returned_res_mv_y),
      .engine_res_cost(returned_res_cost),
      .result_taken(result_taken),
      .res_valid(res_valid),
      .res_ready(res_ready),
      .res_tag(res_tag),
      .res_mv_x(res_mv_x),
      .res_mv_y(res_mv_y),
      .res_cost(res_cost)
  );

  // ------------------------------------------------------------------
  // Port registers on the spine edge

  // Clock each data group of the spine only with its valid
  for (genvar engine = 0; engine < 4; engine++) begin : g_spine
    always_ff @(posedge clk) begin
      if (!spine_rst_n[engine]) begin
        spine_cand_valid[engine] <= 1'b0;
        spine_src_valid[engine] <= 1'b0;
        spine_res_ready[engine] <= 1'b0;
        spine_win_valid[engine] <= 1'b0;
        spine_bist_start[engine] <= 1'b0;
        returned_cand_ready[engine] <= 1'b0;
        returned_res_valid[engine] <= 1'b0;
        returned_src_ready[engine] <= 1'b0;
        returned_slot_free_valid[engine] <= 1'b0;
        engine_bist_done[engine] <= 1'b0;
        engine_bist_fail[engine] <= '0;
      end else begin
        spine_cand_valid[engine] <= core_cand_valid[engine];
        spine_src_valid[engine] <= core_src_valid[engine];
        spine_res_ready[engine] <= core_res_ready[engine];
        spine_win_valid[engine] <= core_win_valid[engine];
        spine_bist_start[engine] <= engine_bist_start[engine];
        returned_cand_ready[engine] <= edge_cand_ready[engine];
        returned_res_valid[engine] <= edge_res_valid[engine];
        returned_src_ready[engine] <= edge_src_ready[engine];
        returned_slot_free_valid[engine] <= edge_slot_free_valid[engine];
        engine_bist_done[engine] <= edge_bist_done[engine];
        engine_bist_fail[engine] <= edge_bist_fail[engine];
      end
    end

    logic header_clk;
    logic source_clk;
    logic window_clk;
    logic result_clk;

    cell_clock_gate u_header_gate (
        .clk(clk),
        .enable(core_cand_valid[engine]),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    cell_clock_gate u_source_gate (
        .clk(clk),
        .enable(core_src_valid[engine]),
        .test_enable(scan_en),
        .gated_clk(source_clk)
    );

    cell_clock_gate u_window_gate (
        .clk(clk),
        .enable(core_win_valid[engine]),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    cell_clock_gate u_result_gate (
        .clk(clk),
        .enable(edge_res_valid[engine]),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    engine_header_t header_q;
    logic [1:0]     source_slot_q;
    logic [2:0]     source_row_q;
    logic [63:0]    source_data_q;
    logic [1:0]     window_slot_q;
    logic [4:0]     window_row_q;
    logic [2:0]     window_word_q;
    logic [63:0]    window_data_q;
    logic [15:0]    result_tag_q;
    logic [14:0]    result_mv_x_q;
    logic [14:0]    result_mv_y_q;
    logic [15:0]    result_cost_q;

    always_ff @(posedge header_clk) begin
      header_q <= core_cand_hdr[engine];
    end

    always_ff @(posedge source_clk) begin
      source_slot_q <= core_src_slot;
      source_row_q <= core_src_row;
      source_data_q <= core_src_data;
    end

    always_ff @(posedge window_clk) begin
      window_slot_q <= core_win_slot[engine];
      window_row_q <= core_win_row[engine];
      window_word_q <= core_win_word[engine];
      window_data_q <= core_win_data[engine];
    end

    always_ff @(posedge result_clk) begin
      result_tag_q <= edge_res_tag[engine];
      result_mv_x_q <= edge_res_mv_x[engine];
      result_mv_y_q <= edge_res_mv_y[engine];
      result_cost_q <= edge_res_cost[engine];
    end

    assign spine_cand_hdr[engine] = header_q;
    assign spine_src_slot[engine] = source_slot_q;
    assign spine_src_row[engine] = source_row_q;
    assign spine_src_data[engine] = source_data_q;
    assign spine_win_slot[engine] = window_slot_q;
    assign spine_win_row[engine] = window_row_q;
    assign spine_win_word[engine] = window_word_q;
    assign spine_win_data[engine] = window_data_q;
    assign returned_res_tag[engine] = result_tag_q;
    assign returned_res_mv_x[engine] = result_mv_x_q;
    assign returned_res_mv_y[engine] = result_mv_y_q;
    assign returned_res_cost[engine] = result_cost_q;
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      returned_slot_free_id[engine] <= edge_slot_free_id[engine];
    end
  end

  // ------------------------------------------------------------------
  // Engines

  fme_engine u_engine0 (
      .clk(clk),
      .rst_n(spine_rst_n[0]),
      .cand_valid(spine_cand_valid[0]),
      .cand_ready(edge_cand_ready[0]),
      .cand_hdr(spine_cand_hdr[0]),
      .res_valid(edge_res_valid[0]),
      .res_ready(spine_res_ready[0]),
      .res_tag(edge_res_tag[0]),
      .res_mv_x(edge_res_mv_x[0]),
      .res_mv_y(edge_res_mv_y[0]),
      .res_cost(edge_res_cost[0]),
      .win_valid(spine_win_valid[0]),
      .win_slot(spine_win_slot[0]),
      .win_row(spine_win_row[0]),
      .win_word(spine_win_word[0]),
      .win_data(spine_win_data[0]),
      .src_valid(spine_src_valid[0]),
      .src_ready(edge_src_ready[0]),
      .src_slot(spine_src_slot[0]),
      .src_row(spine_src_row[0]),
      .src_data(spine_src_data[0]),
      .slot_free_valid(edge_slot_free_valid[0]),
      .slot_free_id(edge_slot_free_id[0]),
      .bist_start(spine_bist_start[0]),
      .bist_done(edge_bist_done[0]),
      .bist_fail(edge_bist_fail[0]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[ENGINE_CHAINS*0 +: ENGINE_CHAINS]),
      .scan_out(engine_scan_out[0])
  );

  fme_engine u_engine1 (
      .clk(clk),
      .rst_n(spine_rst_n[1]),
      .cand_valid(spine_cand_valid[1]),
      .cand_ready(edge_cand_ready[1]),
      .cand_hdr(spine_cand_hdr[1]),
      .res_valid(edge_res_valid[1]),
      .res_ready(spine_res_ready[1]),
      .res_tag(edge_res_tag[1]),
      .res_mv_x(edge_res_mv_x[1]),
      .res_mv_y(edge_res_mv_y[1]),
      .res_cost(edge_res_cost[1]),
      .win_valid(spine_win_valid[1]),
      .win_slot(spine_win_slot[1]),
      .win_row(spine_win_row[1]),
      .win_word(spine_win_word[1]),
      .win_data(spine_win_data[1]),
      .src_valid(spine_src_valid[1]),
      .src_ready(edge_src_ready[1]),
      .src_slot(spine_src_slot[1]),
      .src_row(spine_src_row[1]),
      .src_data(spine_src_data[1]),
      .slot_free_valid(edge_slot_free_valid[1]),
      .slot_free_id(edge_slot_free_id[1]),
      .bist_start(spine_bist_start[1]),
      .bist_done(edge_bist_done[1]),
      .bist_fail(edge_bist_fail[1]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[ENGINE_CHAINS*1 +: ENGINE_CHAINS]),
      .scan_out(engine_scan_out[1])
  );

  fme_engine u_engine2 (
      .clk(clk),
      .rst_n(spine_rst_n[2]),
      .cand_valid(spine_cand_valid[2]),
      .cand_ready(edge_cand_ready[2]),
      .cand_hdr(spine_cand_hdr[2]),
      .res_valid(edge_res_valid[2]),
      .res_ready(spine_res_ready[2]),
      .res_tag(edge_res_tag[2]),
      .res_mv_x(edge_res_mv_x[2]),
      .res_mv_y(edge_res_mv_y[2]),
      .res_cost(edge_res_cost[2]),
      .win_valid(spine_win_valid[2]),
      .win_slot(spine_win_slot[2]),
      .win_row(spine_win_row[2]),
      .win_word(spine_win_word[2]),
      .win_data(spine_win_data[2]),
      .src_valid(spine_src_valid[2]),
      .src_ready(edge_src_ready[2]),
      .src_slot(spine_src_slot[2]),
      .src_row(spine_src_row[2]),
      .src_data(spine_src_data[2]),
      .slot_free_valid(edge_slot_free_valid[2]),
      .slot_free_id(edge_slot_free_id[2]),
      .bist_start(spine_bist_start[2]),
      .bist_done(edge_bist_done[2]),
      .bist_fail(edge_bist_fail[2]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[ENGINE_CHAINS*2 +: ENGINE_CHAINS]),
      .scan_out(engine_scan_out[2])
  );

  fme_engine u_engine3 (
      .clk(clk),
      .rst_n(spine_rst_n[3]),
      .cand_valid(spine_cand_valid[3]),
      .cand_ready(edge_cand_ready[3]),
      .cand_hdr(spine_cand_hdr[3]),
      .res_valid(edge_res_valid[3]),
      .res_ready(spine_res_ready[3]),
      .res_tag(edge_res_tag[3]),
      .res_mv_x(edge_res_mv_x[3]),
      .res_mv_y(edge_res_mv_y[3]),
      .res_cost(edge_res_cost[3]),
      .win_valid(spine_win_valid[3]),
      .win_slot(spine_win_slot[3]),
      .win_row(spine_win_row[3]),
      .win_word(spine_win_word[3]),
      .win_data(spine_win_data[3]),
      .src_valid(spine_src_valid[3]),
      .src_ready(edge_src_ready[3]),
      .src_slot(spine_src_slot[3]),
      .src_row(spine_src_row[3]),
      .src_data(spine_src_data[3]),
      .slot_free_valid(edge_slot_free_valid[3]),
      .slot_free_id(edge_slot_free_id[3]),
      .bist_start(spine_bist_start[3]),
      .bist_done(edge_bist_done[3]),
      .bist_fail(edge_bist_fail[3]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[ENGINE_CHAINS*3 +: ENGINE_CHAINS]),
      .scan_out(engine_scan_out[3])
  );

  // ------------------------------------------------------------------
  // Gate the engine chains outside scan mode
  // The top's own chain outputs stay low until the flow stitches them.

  always_comb begin
    scan_out = '0;
    for (int engine = 0; engine < 4; engine++) begin
      scan_out[ENGINE_CHAINS*engine +: ENGINE_CHAINS] = engine_scan_out[engine] & {ENGINE_CHAINS{scan_mode}};
    end
  end

endmodule

// Configuration and status crossings
module top_cdc (
    input  logic              reg_clk,
    input  logic              reg_rst_n,
    input  logic              flush_command,
    output logic              flush_pending,
    input  logic [6:0][39:0]  config_base,
    input  logic [6:0][31:0]  config_pitch,
    input  logic [6:0][12:0]  config_width,
    input  logic [6:0][12:0]  config_height,
    input  logic [6:0][15:0]  config_x_scale,
    input  logic [6:0][15:0]  config_y_scale,
    output logic              status_configured,
    output logic              status_flushing,
    output logic              status_bist_busy,
    output logic [15:0]       status_axi_errors,
    output logic [15:0]       status_axi_unexpected,
    input  logic              clk,
    input  logic              rst_n,
    input  logic              reg_rst_n_core,
    input  logic              config_adopt,
    input  logic              flush_busy,
    input  logic              bist_busy,
    input  logic [15:0]       axi_error_count,
    input  logic [15:0]       axi_unexpected_count,
    output logic              cfg_valid,
    output logic [6:0][39:0]  cfg_base,
    output logic [6:0][31:0]  cfg_pitch,
    output logic [6:0][12:0]  cfg_width,
    output logic [6:0][12:0]  cfg_height,
    output logic [6:0][15:0]  cfg_x_scale,
    output logic [6:0][15:0]  cfg_y_scale,
    output logic              flush_request
);

  localparam int SNAPSHOT_W = 36;
  localparam logic [1:0] LINK_SETTLE_CYCLES = 2'd3;

  // Register side state
  logic                  flush_toggle;
  logic                  snapshot_toggle_reg;
  logic                  snapshot_ack;
  logic                  flush_ack_reg;
  logic                  core_flushing_reg;

  // Core side state
  logic                  flush_toggle_core;
  logic                  flush_seen;
  logic                  flush_event;
  logic                  snapshot_ack_core;
  logic                  snapshot_toggle;
  logic [SNAPSHOT_W-1:0] snapshot;
  logic [1:0]            link_settle;
  logic                  link_ready;
  logic                  flushing;
  logic                  staged_valid;

  logic [6:0][39:0]      staged_base;
  logic [6:0][31:0]      staged_pitch;
  logic [6:0][12:0]      staged_width;
  logic [6:0][12:0]      staged_height;
  logic [6:0][15:0]      staged_x_scale;
  logic [6:0][15:0]      staged_y_scale;

  // Raise the flush request toggle
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      flush_toggle <= 1'b0;
    end else if (flush_command && !flush_pending) begin
      flush_toggle <= !flush_toggle;
    end
  end

  assign flush_pending = flush_toggle != flush_ack_reg;

  // Receive the status snapshot
  cell_sync u_snapshot_sync (
      .clk(reg_clk),
      .rst_n(1'b1),
      .data_in(snapshot_toggle),
      .data_out(snapshot_toggle_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      snapshot_ack <= 1'b0;
      flush_ack_reg <= 1'b0;
      status_configured <= 1'b0;
      core_flushing_reg <= 1'b0;
      status_bist_busy <= 1'b0;
      status_axi_errors <= 16'd0;
      status_axi_unexpected <= 16'd0;
    end else if (snapshot_toggle_reg != snapshot_ack) begin
      snapshot_ack <= snapshot_toggle_reg;
      {flush_ack_reg, status_configured, core_flushing_reg, status_bist_busy,
       status_axi_errors, status_axi_unexpected} <= snapshot;
    end
  end

  assign status_flushing = flush_pending || core_flushing_reg;

  // Track the register-side reset
  // Toggle edges are not trusted until the reset view has been released
  // for LINK_SETTLE_CYCLES, so a toggle cleared by that reset is never
  // seen as an edge.
  always_ff @(posedge clk) begin
    if (!reg_rst_n_core) begin
      link_settle <= LINK_SETTLE_CYCLES;
    end else if (link_settle != 2'd0) begin
      link_settle <= link_settle - 2'd1;
    end
  end

  assign link_ready = link_settle == 2'd0;

  // Detect the flush request
  // The history is reloaded from the synchronized level while the link
  // settles, so an edge made by the register reset is never an event.
  cell_sync u_flush_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(flush_toggle),
      .data_out(flush_toggle_core)
  );

  assign flush_event = link_ready && flush_toggle_core != flush_seen;

  always_ff @(posedge clk) begin
    if (!link_ready) begin
      flush_seen <= flush_toggle_core;
    end else if (flush_event) begin
      flush_seen <= flush_toggle_core;
    end
  end

  // Send the status snapshot
  // This handshake belongs to the register reset only, so a core reset
  // never disturbs it and STATUS shows the core in reset.
  cell_sync u_snapshot_ack_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(snapshot_ack),
      .data_out(snapshot_ack_core)
  );

  always_ff @(posedge clk) begin
    if (!link_ready) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_toggle == snapshot_ack_core) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (link_ready && snapshot_toggle == snapshot_ack_core) begin
      snapshot <= {flush_seen, cfg_valid, flushing || flush_busy, bist_busy,
                   axi_error_count, axi_unexpected_count};
    end
  end

  // Stage the configuration when the flush request crosses
  always_ff @(posedge clk) begin
    if (flush_event) begin
      staged_base <= config_base;
      staged_pitch <= config_pitch;
      staged_width <= config_width;
      staged_height <= config_height;
      staged_x_scale <= config_x_scale;
      staged_y_scale <= config_y_scale;
    end
  end

  // Run the flush
  // A register reset seen before config_adopt cancels the adoption, so the
  // configuration in use stays as it was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      staged_valid <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_request <= flush_event && !flushing;
      if (config_adopt && flushing) begin
        flushing <= 1'b0;
      end else if (flush_event) begin
        flushing <= 1'b1;
      end
      if (!link_ready) begin
        staged_valid <= 1'b0;
      end else if (flush_event) begin
        staged_valid <= !(config_adopt && flushing);
      end else if (config_adopt && flushing) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // Adopt the staged copy
  // A flush request that crosses in the adoption cycle is adopted directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_base <= '0;
      cfg_pitch <= '0;
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_x_scale <= '0;
      cfg_y_scale <= '0;
    end else if (config_adopt && flushing && flush_event) begin
      cfg_valid <= 1'b1;
      cfg_base <= config_base;
      cfg_pitch <= config_pitch;
      cfg_width <= config_width;
      cfg_height <= config_height;
      cfg_x_scale <= config_x_scale;
      cfg_y_scale <= config_y_scale;
    end else if (config_adopt && flushing && staged_valid) begin
      cfg_valid <= 1'b1;
      cfg_base <= staged_base;
      cfg_pitch <= staged_pitch;
      cfg_width <= staged_width;
      cfg_height <= staged_height;
      cfg_x_scale <= staged_x_scale;
      cfg_y_scale <= staged_y_scale;
    end
  end

endmodule

# Unit top sign-off configuration
include = ["signoff/fme_top.limits.toml", "signoff/fme_top.bumps.toml", "signoff/fme_top.coverage.toml"]
design = "designs/fme_top.json"
patience = 3

[files]
synth = "build/fme_top/1_synth.v"
odb = "build/fme_top/final.odb"
gds = "build/fme_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fme_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fme_top_bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The engine is hardened once and placed four times
[[macro]]
name = "fme_engine"
lef = "handoff/fme_engine.lef"
gds = "build/fme_engine/final.gds"
lib = { slow = "handoff/fme_engine_slow.lib", typical = "handoff/fme_engine_typical.lib", fast = "handoff/fme_engine_fast.lib" }

# Scan pins in the functional modes, 40% of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# The bumps that feed the grid, as the floorplan placed them
[[rebuilt]]
committed = "signoff/fme_top.bumps.toml"
built = "build/fme_top/bumps.toml"

# Scan lockup latches, placed where a chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch places where a chain passes between the clk, reg_clk and tck trees; each is open while its launching clock is low"

# AXI read fields that the unit never varies
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one reference tile row of 256 bytes: aligned to 256 bytes, 8 beats (ARLEN 7) of 32 bytes (ARSIZE 5), incrementing (ARBURST 1)"

# AXI read response signals that the unit does not need
[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "the read master counts its 8 beats itself, so RLAST carries nothing new; RRESP bit 1 alone marks SLVERR and DECERR, and EXOKAY cannot come back for a read that is not exclusive"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n", "trst_n"]
to = ["u_reset.u_core_sync.sync_stage1", "u_reset.u_reg_sync.sync_stage1", "u_reset.u_reg_core_sync.sync_stage1", "u_reset.u_tap_sync.sync_stage1", "u_reset.u_tap_core_sync.sync_stage1"]
reason = "the reset synchronizers, one in each pin's own domain and one on clk for the core views of reg_rst_n and trst_n. With scan_mode held at 0 the bypass muxes pass only the synchronized levels"

# BIST mode keeps scan off, so the same chains apply
[[crossing]]
scheme = "reset"
modes = ["bist"]
from = ["rst_n", "reg_rst_n", "trst_n"]
to = ["u_reset.u_core_sync.sync_stage1", "u_reset.u_reg_sync.sync_stage1", "u_reset.u_reg_core_sync.sync_stage1", "u_reset.u_tap_sync.sync_stage1", "u_reset.u_tap_core_sync.sync_stage1"]
reason = "the reset synchronizers as in func, because scan_mode is held at 0 in this mode too and no pin bypasses its synchronizer"

# Flush request and configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.flush_toggle"]
to = ["u_cdc.u_flush_sync.sync_stage1"]
reason = "flush request toggle into u_flush_sync, whose edges become flush events once the register reset has settled"

[[crossing]]
scheme = "qualified"
from = ["u_regs.base_low", "u_regs.base_high", "u_regs.pitch", "u_regs.width", "u_regs.height", "u_regs.x_scale", "u_regs.y_scale"]
to = ["u_cdc.staged_*", "u_cdc.cfg_*"]
reason = "configuration words, which u_regs holds while flush_pending is high, from the CONTROL write until the acknowledge returns in the status snapshot. The staged copy, and cfg_* when the adoption falls in the same cycle, load only on flush_event out of u_flush_sync"

# Status snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snapshot_toggle", "u_cdc.snapshot_ack"]
to = ["u_cdc.u_snapshot_sync.sync_stage1", "u_cdc.u_snapshot_ack_sync.sync_stage1"]
reason = "status snapshot handshake, with the request toggle into u_snapshot_sync on reg_clk and the acknowledge toggle into u_snapshot_ack_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot"]
to = ["u_cdc.flush_ack_reg", "u_cdc.status_configured", "u_cdc.core_flushing_reg", "u_cdc.status_bist_busy", "u_cdc.status_axi_errors", "u_cdc.status_axi_unexpected"]
reason = "status snapshot, loaded with each flip of snapshot_toggle and held until the acknowledge returns. The register side takes it only while the toggle out of u_snapshot_sync differs from snapshot_ack"

# BIST request and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request_toggle", "u_mbist.status_done"]
to = ["u_mbist.u_request_sync.sync_stage1", "u_tap.u_done_sync.sync_stage1"]
reason = "BIST status handshake, with the request toggle into u_request_sync on clk and the done bit into u_done_sync on tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_fail"]
to = ["u_tap.data_shift"]
reason = "BIST fail bits, loaded with the rise of status_done and unchanged until the next run ends. Capture-DR takes them only while the done bit out of u_done_sync reads 1"


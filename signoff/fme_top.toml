# Unit top sign-off configuration
include = "signoff/fme_top.limits.toml"
design = "designs/fme_top.json"
patience = 3

[files]
synth = "build/fme_top/synth.v"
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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

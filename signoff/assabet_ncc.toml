include = "signoff/assabet_ncc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/assabet_ncc.v"
def = "build/place/assabet_ncc.def"
gds = "build/final/assabet_ncc.gds"

[[mode]]
name = "func"
sdc = ["constraints/assabet_ncc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assabet_ncc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/assabet_ncc.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan is stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched into sixteen chains after the first global placement"

# The chip's TopMetal2 straps land on five taps a rail, three north and two south.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 431.52, 2139.38], ["TopMetal1", 1294.56, 2139.38], ["TopMetal1", 2157.60, 2139.38], ["TopMetal1", 647.52, 95.00], ["TopMetal1", 1942.08, 95.00]]
sources.VSS = [["TopMetal1", 431.52, 2099.38], ["TopMetal1", 1294.56, 2099.38], ["TopMetal1", 2157.60, 2099.38], ["TopMetal1", 647.52, 31.00], ["TopMetal1", 1942.08, 31.00]]

include = "signoff/beam_searcher.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/beam_searcher/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beam_searcher/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beam_searcher/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en and scan_mode are 0 in functional use"

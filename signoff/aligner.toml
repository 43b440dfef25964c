include = "signoff/aligner.limits.toml"
design = "designs/aligner.json"
patience = 4

[files]
synth = "build/aligner/results/ihp-sg13g2/aligner/base/1_2_yosys.v"
def = "build/aligner/results/ihp-sg13g2/aligner/base/6_final.def"
gds = "build/aligner/results/ihp-sg13g2/aligner/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/aligner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aligner_shift.sdc"]

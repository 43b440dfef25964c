include = ["signoff/aligner.limits.toml", "signoff/include/aligner_top.toml"]
design = "designs/aligner.json"
patience = 4

[files]
synth = "build/aligner/results/ihp-sg13g2/aligner/base/1_2_yosys.v"
def = "build/aligner/results/ihp-sg13g2/aligner/base/6_final.def"
gds = "build/aligner/results/ihp-sg13g2/aligner/base/6_final.gds"


include = ["signoff/launeddas_wbd.limits.toml", "signoff/launeddas_wbd.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/launeddas_wbd.v"
odb = "build/flow/final/launeddas_wbd.odb"
gds = "build/flow/final/launeddas_wbd.gds"

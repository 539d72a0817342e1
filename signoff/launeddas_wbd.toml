include = ["signoff/launeddas_wbd.limits.toml", "signoff/launeddas_wbd.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/launeddas_wbd.v"
odb = "build/flow/final/launeddas_wbd.odb"
gds = "build/flow/final/launeddas_wbd.gds"

# POWER
# Release 1.5 recovers at least 15% of release 1.4's 23.41 mW on the held workload at the typical corner.

[[goal]]
figure = "power_mw"
max = 19.90

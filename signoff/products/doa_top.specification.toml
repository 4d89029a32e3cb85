# Top of the specification
include = "signoff/doa_top.power.toml"

[vars]
build = "build"
design = "design.json"
engine_signoff = "build/signoff/doa_engine"

# Top of the specification
include = "signoff/doa_top.power.toml"

[vars]
build = "build"
engine_signoff = "build/signoff/doa_engine"

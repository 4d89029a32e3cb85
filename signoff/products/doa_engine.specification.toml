# Engine of the specification
[vars]
build = "build"
design = "designs/doa_engine.json"

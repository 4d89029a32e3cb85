# Engine of the specification
[vars]
build = "build"

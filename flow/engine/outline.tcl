# Engine outline of the specification

# Size the core for 54% utilization of cells and macros
set utilization 0.54

# Engine outline of the derivative compact

# Set the core width in sites
# At 2,500 sites (135.0 um) the synthesized cells and macros start at 65.0%
# utilization. At 2,400 sites the flat hold check at FF failed.
set sites 2500

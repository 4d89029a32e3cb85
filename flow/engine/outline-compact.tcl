# Engine outline of the derivative compact

# Set the core width in sites
set sites 2608

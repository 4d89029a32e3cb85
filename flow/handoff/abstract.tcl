# Top abstract

# Block every layer that the top uses, whole, so that integration routes no
# wire across the block and joins it only at its pins.
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "abstract written to $::env(LEF)"

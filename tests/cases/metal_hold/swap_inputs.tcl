# Input swap on eco1's engine

# Swap the two inputs of eight NAND2 and NOR2 gates spread over the engine.
# The function stays as it is, and the sixteen nets get new pins, which is
# what the metal-only route has to reroute alone.
foreach name {_052822_ _056938_ _062891_ _066572_ _069739_ _075965_ _079318_ _082535_} {
  set inst [[ord::get_db_block] findInst $name]
  set net_a [[[$inst findITerm A] getNet] getName]
  set net_b [[[$inst findITerm B] getNet] getName]
  eco_connect $name A $net_b
  eco_connect $name B $net_a
}

# Input swap on eco1's top

# Swap the two inputs of six NAND2 and NOR2 gates along the spine.
# The function stays as it is, and the twelve nets get new pins, which is
# what the metal-only route has to reroute alone.
foreach name {_05844_ _06862_ _07278_ _07567_ _08347_ _08807_} {
  set inst [[ord::get_db_block] findInst $name]
  set net_a [[[$inst findITerm A] getNet] getName]
  set net_b [[[$inst findITerm B] getNet] getName]
  eco_connect $name A $net_b
  eco_connect $name B $net_a
}

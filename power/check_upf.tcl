# Power intent against a netlist

source flow/common/platform.tcl
set design $::env(DESIGN)
set netlist $::env(NETLIST)
set upf $::env(UPF)
set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES)}]

# Link the netlist with every cell's abstract
read_layout_views
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set netlist_name [file tail $netlist]

# Record what the UPF declares, and every name it takes from the netlist
# read_upf has no command for most of what the file says, so each command
# below checks its names, and only domains and strategies reach the database.
set problems {}
set found {}
set supply_ports {}
set supply_nets {}
set supply_sets {}
set domains {}
set states {}
set strategies {}

proc problem {text} {
  lappend ::problems $text
  puts "upf check: FAIL, $text"
}

proc resolved {kind name} {
  dict lappend ::found $kind $name
}

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} { return "" }
  return [lindex $arguments $index+1]
}

proc net_name {object} {
  set net [$object getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

proc find_instance {command name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    problem "$command: no instance $name in $::netlist_name"
  } else {
    resolved instance $name
  }
  return $inst
}

# A port of the design, whole or as a bus of bits
proc find_port {command name} {
  if {[$::block findBTerm $name] ne "NULL"} {
    resolved port $name
    return 1
  }
  foreach bterm [$::block getBTerms] {
    if {[string match "$name\\\[*\\\]" [$bterm getName]]} {
      resolved port $name
      return 1
    }
  }
  problem "$command: no port $name in $::netlist_name"
  return 0
}

proc declared {command kind name list} {
  if {$name ni $list} { problem "$command: $name is not a $kind that the UPF declares" }
}

proc upf_version {args} {}

proc create_supply_port {name args} {
  lappend ::supply_ports $name
  if {$::supplies} {
    if {[$::block findBTerm $name] eq "NULL"} {
      problem "create_supply_port: no port $name in $::netlist_name"
    } else {
      resolved "supply port" $name
    }
  }
}

proc create_supply_net {name args} {
  lappend ::supply_nets $name
  if {$::supplies} {
    if {[$::block findNet $name] eq "NULL"} {
      problem "create_supply_net: no net $name in $::netlist_name"
    } else {
      resolved "supply net" $name
    }
  }
}

proc connect_supply_net {net args} {
  declared "connect_supply_net" "supply net" $net $::supply_nets
  foreach port [option $args -ports] {
    if {[regexp {^(.+)/([^/]+)$} $port -> instance pin]} {
      set inst [find_instance "connect_supply_net $net" $instance]
      if {$inst eq "NULL"} { continue }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        problem "connect_supply_net $net: [[$inst getMaster] getName] $instance has no supply pin $pin"
        continue
      }
      resolved "supply pin" $port
      if {$::supplies && [net_name $iterm] ne $net} {
        problem "connect_supply_net $net: $port is on net '[net_name $iterm]' in $::netlist_name"
      }
    } else {
      declared "connect_supply_net $net" "supply port" $port $::supply_ports
      set bterm [$::block findBTerm $port]
      if {$::supplies && $bterm ne "NULL" && [net_name $bterm] ne $net} {
        problem "connect_supply_net $net: port $port is on net '[net_name $bterm]' in $::netlist_name"
      }
    }
  }
}

proc create_supply_set {name args} {
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] eq "-function"} {
      set net [lindex [lindex $args [incr index]] 1]
      declared "create_supply_set $name" "supply net" $net $::supply_nets
    }
  }
  lappend ::supply_sets $name
}

proc add_power_state {object args} {
  if {$object ni $::supply_sets && $object ni $::domains} {
    problem "add_power_state: $object is neither a supply set nor a domain"
  }
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] ne "-state"} { continue }
    set state [lindex $args [incr index]]
    dict lappend ::states $object [lindex $state 0]
    set logic [option [lindex $state 1] -logic_expr]
    foreach {- set value} [regexp -all -inline {(\w+)\s*==\s*(\w+)} $logic] {
      if {![dict exists $::states $set] || $value ni [dict get $::states $set]} {
        problem "add_power_state $object: no state $value of $set"
      }
    }
  }
}

proc set_port_attributes {args} {
  foreach port [option $args -ports] {
    find_port "set_port_attributes" $port
  }
  foreach key {-driver_supply -receiver_supply} {
    set set [option $args $key]
    if {$set ne ""} { declared "set_port_attributes" "supply set" $set $::supply_sets }
  }
}

# Pass domains and strategies to read_upf after their names are checked
rename create_power_domain native_create_power_domain
proc create_power_domain {name args} {
  set elements [option $args -elements]
  foreach element $elements {
    find_instance "create_power_domain $name" $element
  }
  set supply [option $args -supply]
  if {$supply ne ""} {
    declared "create_power_domain $name" "supply set" [lindex $supply 1] $::supply_sets
  }
  if {[llength $elements]} {
    native_create_power_domain -elements $elements $name
  } else {
    native_create_power_domain $name
  }
  dict set ::domains $name $elements
}

rename set_isolation native_set_isolation
proc set_isolation {name args} {
  set domain [option $args -domain]
  if {![dict exists $::domains $domain]} {
    problem "set_isolation $name: no domain $domain"
    return
  }
  foreach element [option $args -elements] {
    set pin ""
    if {![regexp {^([^/]+)/(.+)$} $element -> instance pin]} { set instance $element }
    set inst [find_instance "set_isolation $name" $instance]
    if {$instance ni [dict get $::domains $domain]} {
      problem "set_isolation $name: $instance is not an element of $domain"
    }
    if {$pin ne "" && $inst ne "NULL" && [$inst findITerm $pin] eq "NULL"} {
      problem "set_isolation $name: no pin $element in $::netlist_name"
    }
  }
  foreach key {-isolation_supply -source -sink} {
    set set [option $args $key]
    if {$set ne ""} { declared "set_isolation $name" "supply set" $set $::supply_sets }
  }

  # Find the signal as a net, or as a driving pin of an instance
  set signal [option $args -isolation_signal]
  if {$signal ne ""} {
    if {[$::block findNet $signal] ne "NULL"} {
      resolved "isolation signal" $signal
    } elseif {[regexp {^(.+)/([^/]+)$} $signal -> instance pin]
              && [set inst [$::block findInst $instance]] ne "NULL"
              && [set iterm [$inst findITerm $pin]] ne "NULL"} {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        problem "set_isolation $name: $signal is not an output pin"
      } else {
        resolved "isolation signal" $signal
      }
    } else {
      problem "set_isolation $name: no net or pin $signal in $::netlist_name"
    }
  }
  if {"-no_isolation" in $args} { return }

  set known {}
  foreach key {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
    set value [option $args $key]
    if {$value ne ""} { lappend known $key $value }
  }
  native_set_isolation {*}$known $name
  lappend ::strategies [list $name [option $args -elements] $signal]
}

# Read the power intent
# A command that the file uses and this check does not know stops read_upf,
# so nothing in the file goes unchecked.
if {[catch {read_upf -file $upf} message]} {
  problem "read_upf stopped: $message"
}

# Report every name found
puts "upf check: [file tail $upf] against $netlist_name"
dict for {kind names} $found {
  set names [lsort -unique $names]
  dict set found $kind $names
  puts [format "  %-17s %3d found: %s" $kind [llength $names] [join [lrange $names 0 3]][expr {[llength $names] > 4 ? " ..." : ""}]]
}
if {!$supplies} {
  puts "  supply ports and nets are declared by the UPF, and checked in the netlist with supplies"
}
foreach domain [$block getPowerDomains] {
  puts "  power domain [$domain getName]: [llength [$domain getElements]] elements in the database"
}

# Follow each clamp signal to the gates on its engine's outputs
# Synthesis merges the clamps into the result merge's select logic, so the
# signal is traced forward through buffers and inverters and through at most
# four gates of more inputs. Every loaded output of the strategy's elements
# must reach, past its own buffers, a gate in that cone, so a strategy that
# names another engine's enable fails here.
# The signal must also be the clamp enable itself: the net that, past the
# buffers of repair, sits on an input of the gates on the engine's outputs.
# A net ahead of it, such as the enable register alone, fails here.
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc input_count {master} {
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}

proc forward_cone {net gates} {
  set cone {}
  set inputs {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net passed
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![dict exists $inputs [$master getName]]} { dict set inputs [$master getName] [input_count $master] }
      set count [expr {$passed + ([dict get $inputs [$master getName]] > 1)}]
      if {$count > $gates} { continue }
      if {[dict exists $cone [$inst getName]] && [dict get $cone [$inst getName]] <= $count} { continue }
      dict set cone [$inst getName] $count
      if {[sequential $master]} { continue }
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend frontier [list [$out getNet] $count]
        }
      }
    }
  }
  return $cone
}

# Find the net that drives a pin, back through buffers
proc buffered_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[sequential $master] || [input_count $master] != 1 || [string match INV* [$master getName]]} { break }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Find the first gates that an output drives, past buffers and inverters
proc first_gates {iterm} {
  set gates {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} { dict set gates "port [[lindex [$net getBTerms] 0] getName]" 1 }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[sequential $master] || [input_count $master] > 1} {
        dict set gates [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return [dict keys $gates]
}

# A strategy on an engine pin takes that pin from its engine's strategy
set claimed {}
foreach strategy $strategies {
  foreach element [lindex $strategy 1] {
    if {[string match */* $element]} { dict set claimed $element 1 }
  }
}

foreach strategy $strategies {
  lassign $strategy name elements signal
  if {![dict exists $found "isolation signal"] || $signal ni [dict get $found "isolation signal"]} { continue }
  set net [$block findNet $signal]
  if {$net eq "NULL"} {
    regexp {^(.+)/([^/]+)$} $signal -> instance pin
    set net [[[$block findInst $instance] findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    problem "set_isolation $name: $signal drives nothing"
    continue
  }
  set cone [forward_cone $net 4]
  set outputs 0
  set unloaded {}
  set open 0
  set enabled {}
  set nearest {}
  foreach element $elements {
    set pin ""
    if {![regexp {^([^/]+)/(.+)$} $element -> instance pin]} { set instance $element }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { continue }
    set iterms [expr {$pin eq "" ? [$inst getITerms] : [list [$inst findITerm $pin]]}]
    foreach iterm $iterms {
      if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
      if {$pin eq "" && [dict exists $claimed $instance/[[$iterm getMTerm] getName]]} { continue }
      set gates [first_gates $iterm]
      if {![llength $gates]} {
        lappend unloaded [[$iterm getMTerm] getName]
        continue
      }
      incr outputs
      set clamped 0
      foreach gate $gates {
        if {[dict exists $cone $gate]} { set clamped 1 }
      }
      if {!$clamped} {
        incr open
        if {$open <= 3} { puts "  $name: $instance/[[$iterm getMTerm] getName] drives no gate that $signal reaches" }
      }

      # Record the gates that take the signal on an input, and the nearest
      # nets of its cone that the gates take otherwise
      foreach gate $gates {
        if {[string match "port *" $gate]} { continue }
        foreach input [[$block findInst $gate] getITerms] {
          if {[[$input getMTerm] getIoType] ne "INPUT" || [$input getNet] eq "NULL"} { continue }
          set root [buffered_root [$input getNet]]
          if {$root eq "NULL"} { continue }
          if {[$root getName] eq [$net getName]} {
            dict set enabled $gate 1
          } elseif {[dict exists $cone [set source [driver_of $root]]]} {
            dict set nearest [$root getName] "$source [dict get $cone $source]"
          }
        }
      }
    }
  }
  if {$open} {
    problem "set_isolation $name: $open of $outputs outputs of $elements drive no gate that $signal reaches"
  } else {
    puts "  $name: all $outputs loaded outputs of $elements are gated by logic that $signal reaches,\
          [llength $unloaded] unloaded ([join [lsort $unloaded]])"
  }
  if {![dict size $enabled]} {
    set first [lsort -integer -index 1 [lmap {root source} $nearest {list $root [lindex $source 1]}]]
    set depth [lindex $first 0 1]
    set takes [lmap item $first {if {[lindex $item 1] == $depth} {lindex $item 0} else continue}]
    problem "set_isolation $name: $signal is on no clamp gate of $elements, whose clamp gates take\
             [expr {[llength $takes] ? [join $takes { and }] : {no net that it drives}}]"
  } else {
    puts "  $name: [$net getName] is on an input of [dict size $enabled] clamp gates of $elements"
  }
}
if {![llength $strategies]} {
  puts "  no isolation strategy"
}

# Hold the top to one switched domain of eight clamped engines
if {$design eq "doa_top"} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "doa_engine"} { lappend engines [$inst getName] }
  }
  if {![dict exists $domains PD_ENGINE]} {
    problem "no domain PD_ENGINE"
  } elseif {[lsort [dict get $domains PD_ENGINE]] ne [lsort $engines]} {
    problem "PD_ENGINE holds [dict get $domains PD_ENGINE], the netlist's engines are $engines"
  }
  set clamped {}
  foreach strategy $strategies {
    foreach element [lindex $strategy 1] { lappend clamped [lindex [split $element /] 0] }
  }
  set clamped [lsort -unique $clamped]
  if {$clamped ne [lsort $engines]} {
    problem "the isolation strategies cover $clamped, not every engine"
  }
}

if {[llength $problems]} {
  puts "$design upf: FAIL, [llength $problems] problems in [file tail $upf] against $netlist_name"
  exit 1
}
set count 0
dict for {kind names} $found { incr count [llength $names] }
puts "$design upf: PASS, all $count names of [file tail $upf] found in $netlist_name"

# Scan flop swap

source $::env(FLOORPLAN_SETTINGS)

set db [ord::get_db]
set block [ord::get_db_block]

# Pair every plain flop with its mux-D scan twin
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set enable_net [[$block findBTerm $::scan_enable_port] getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block $::scan_enable_port]
  [$block findBTerm $::scan_enable_port] connect $enable_net
}

# Find the flops first, so that new instances are not visited
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Rebuild each flop as its twin on the same nets and name
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set twin [odb::dbInst_create $block $master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Report what the chains will hold
set kept 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr kept
  }
}
puts "scan swap: $swapped flops replaced, $kept other sequential cells kept (clock gates, latches)"

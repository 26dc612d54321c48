# Buffers at the partition outputs

# Repair leaves the nets that a partition pin drives as they are, and a ring
# hop or result bus then runs unbuffered across the spine. Put a buffer at
# each partition output pin, so that repair can size and split the wire behind
# it like any other net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
set hops 0

foreach engine [$block getInsts] {
  if { [[$engine getMaster] getName] ne "pcl_engine" } {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }

    # Leave a ring hop from one partition straight to the next unbuffered,
    # since a buffer in the spine would pull it out of the channel and back
    set cells_loaded 0
    foreach load [$net getITerms] {
      if { ![[[$load getInst] getMaster] isBlock] } {
        set cells_loaded 1
      }
    }
    if { !$cells_loaded && [llength [$net getBTerms]] == 0 } {
      incr hops
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name "partition_buffer_$added"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block "${name}_in"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    if { $found } {
      $buffer setLocation $x $y
    }
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "partition buffers: $added buffers at the partition outputs, $hops ring hops left unbuffered"

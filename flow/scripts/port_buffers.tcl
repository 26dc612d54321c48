# A buffer at every port that switches

# Port buffering puts a buffer on each port before global placement. A port can
# still end up bare: the scan stitch after global placement joins each chain's
# last flop to its scan_out port, which takes the port off its buffer, and a port
# may meet logic where a repair has dropped its buffer. Give each such port one
# buffer beside its pin. Ports named in PORT_BUFFER_SKIP (the clock and the
# test straps, which sign-off holds constant) are left as they are.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if { $buffer_master == "NULL" } {
  error "port buffers: no cell $::env(PORT_BUFFER_CELL)"
}
set skip $::env(PORT_BUFFER_SKIP)

proc port_buffer_is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![$master isSequential]
    && [regexp {^sg13g2_buf_[0-9]+$} [$master getName]] }]
}

# A port is buffered when its net holds exactly one cell pin besides the port,
# and that pin belongs to a buffer
proc port_buffer_needed { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    return 0
  }
  # A port on a tie cell does not switch
  foreach iterm $iterms {
    if { [$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 } {
    return [expr { ![port_buffer_is_buffer [[lindex $iterms 0] getInst]] }]
  }
  return 1
}

set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set skipped 0
  foreach pattern $skip {
    if { [string match $pattern $name] } {
      set skipped 1
    }
  }
  set net [$bterm getNet]
  if { $skipped || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { ![port_buffer_needed $bterm] } {
    continue
  }
  set io [$bterm getIoType]
  if { $io ne "INPUT" && $io ne "OUTPUT" } {
    continue
  }
  # The port keeps its net, whose name the netlist gives the port; the cells
  # move to a new net behind the buffer
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set a [$buffer findITerm A]
  set x [$buffer findITerm X]
  if { $io eq "INPUT" } {
    $a connect $net
    $x connect $inner
  } else {
    $a connect $inner
    $x connect $net
  }
  # Stand the buffer at its pin, inside the core, for legalization to settle
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set px [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set py [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  # The placement repair takes out buffers that it finds idle, and it took the
  # scan input ports' buffers in runs R13 and R14; a don't-touch keeps them
  $buffer setDoNotTouch 1
  puts "port buffers: $name ($io) gets [$buffer getName]"
  incr added
}
global_connect
puts "port buffers: $added ports buffered"

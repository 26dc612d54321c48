# Parasitics of a routed layout as the sign-off corners read them

# The platform's RC settings give each cut a tenth of the via resistance in the
# kit's technology LEF, and the kit's extraction rules have one corner. The
# sign-off corners read the LEF's via resistance, and scale the extracted
# capacitance up at the slow corner (max RC) and down at the fast one (min RC).

# RESISTANCE of each cut layer in a technology LEF, as a list of layer and ohms
proc kit_cut_resistance { lef } {
  set fh [open $lef]
  set cuts {}
  set layer ""
  set is_cut 0
  while { [gets $fh line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if { $key eq "LAYER" && [llength $words] == 2 } {
      set layer [lindex $words 1]
      set is_cut 0
    } elseif { $key eq "TYPE" && $layer ne "" } {
      set is_cut [expr {[lindex $words 1] eq "CUT"}]
    } elseif { $key eq "RESISTANCE" && $is_cut && [string is double -strict [lindex $words 1]] } {
      lappend cuts $layer [lindex $words 1]
      set is_cut 0
    } elseif { $key eq "END" && [lindex $words 1] eq $layer } {
      set layer ""
      set is_cut 0
    } elseif { $key eq "VIA" || $key eq "Via" } {
      break
    }
  }
  close $fh
  return $cuts
}

# Extract with the technology LEF's via resistance into SPEF, then write a copy
# for each corner of SCALES (a list of corner and capacitance factor) beside it,
# named ROOT_CORNER.spef, with a comment after its C_UNIT line that names the
# corner, so that a reader can tell the corner's file from the typical one.
# Returns a list of corner and file.
proc corner_parasitics { label rules spef scales } {
  set tech [ord::get_db_tech]
  set cuts [kit_cut_resistance $::env(TECH_LEF)]
  if { [llength $cuts] == 0 } {
    error "$label: no cut resistance in $::env(TECH_LEF)"
  }
  foreach {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      error "$label: cut layer $name of the technology LEF is not in the database"
    }
    $layer setResistance $ohms
  }
  puts "$label: cut resistance from the technology LEF: $cuts"
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set files {}
  foreach {corner scale} $scales {
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set done 0
    while { [gets $in line] >= 0 } {
      if { !$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
        set line "*C_UNIT [expr {$value * $scale}] $unit\n// corner $corner: via resistance\
          of the technology LEF, capacitance x$scale"
        set done 1
      }
      puts $out $line
    }
    close $in
    close $out
    if { !$done } {
      error "$label: $spef has no C_UNIT line"
    }
    lappend files $corner $scaled
  }
  return $files
}

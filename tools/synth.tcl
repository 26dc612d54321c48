# Synthesis of one level

# Take the level, output folder, thread count and sources
lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]
if {$level ni {pcl_engine stewartia_pcl} || $out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl pcl_engine|stewartia_pcl OUT_DIR THREADS RTL_FILES.."
}
file mkdir $out_dir
set_thread_count $threads
puts "synth: $level with $threads threads into $out_dir"

# Read the kit, standard cells first so that they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $cell_lib
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty {*}$macro_libs

# Give the wire estimate the process layers, or it falls back to the wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep scan flops, latches, delay and physical cells out of mapping. Flops stay the Q-only
# kind, which the layout flow swaps for sg13g2_sdfrbpq. The test-enable clock gate is not
# barred here because the RTL instantiates it and clock gating is not inferred.
set_dont_use -quiet {
    sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_IOPad*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the RTL; the top takes the engine as a hardened block, unless SYNTH_FLAT asks for
# the engines inside, as the mutant proofs do
if {$level eq "stewartia_pcl" && ![info exists ::env(SYNTH_FLAT)]} {
    read_rtl -top $level -blackbox pcl_engine {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}

# Keep every register of the RTL under its own name and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Time against the functional mode
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the mean clock arrival at the registers, so drop the estimated tree depth
# that would otherwise be added to the inputs and taken from the outputs.
set_clock_latency 0 [get_clocks clk]

# Hold the instantiated clock gates, also those whose enable is constant.
# Registers are passed over by name, since they have no cell to ask yet.
set gates {}
foreach cell [get_cells -hierarchical -quiet *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build, keeping the inner stages for the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and the reference for equivalence
write_netlist $out_dir/synth.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Report cells, area and timing
report_cell_usage > $out_dir/cells.txt
report_design_area >> $out_dir/cells.txt
report_results > $out_dir/timing.txt
report_checks -path_count 10 -digits 3 >> $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
puts "synth: [llength [get_cells -hierarchical *]] cells written to $out_dir/synth.v"

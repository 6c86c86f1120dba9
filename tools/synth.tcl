# Words: the output folder, then the sources in elaboration order.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_dir [expr {[info exists env(SYNTH_LIBERTY_DIR)] ? $env(SYNTH_LIBERTY_DIR) : "$kit/sg13g2_stdcell/lib"}]
set sdc [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/fcrx_func.sdc"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count 8

# LIBRARIES
# The standard cells come first, since the first file sets the units.
read_liberty $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The platform's LEF views are those that layout and sign-off read.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro $macros {
    set view $platform/$macro.lef
    read_lef [expr {[file exists $view] ? $view : "$kit/sg13g2_sram/lef/$macro.lef"}]
}

# DESIGN
read_rtl -top fcrx -arrays words $sources

# REGISTERS
# Every register of the RTL keeps its flop, under its own name and polarity, so the
# equivalence and netlist checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname $sdc]] $sdc

# BUILD
file mkdir $out_dir/1_synth_stages
synthesize -stages $out_dir/1_synth_stages

# RESULTS
report_results > $out_dir/1_synth_results.rpt
report_cell_usage -flat > $out_dir/1_synth_cells.rpt
report_design_area > $out_dir/1_synth_area.rpt
report_checks -path_count 20 > $out_dir/1_synth_paths.rpt
write_register_record -flat $out_dir/1_synth_registers.tsv
write_netlist -flat $out_dir/1_synth.v

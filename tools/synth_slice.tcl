# ============================================================================
# synth_slice.tcl : gatesyn script of the hardened slice
# ============================================================================

# Output folder, constraints, RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

# ---------------------------------------------------------------- libraries
# Slow corner only, the macros last, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Pad cells would otherwise serve as buffers. The rest are the platform's
# barred cells.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- registers
# Registers stay as written, so that the RTL checks and scan see each one,
# and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ---------------------------------------------------------------- design
read_rtl -top mobara_slice {*}$rtl_files
link_design mobara_slice

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff $sdc_file

# The SRAM read data must reach its capture registers with nothing between.
# Both banks are read on port A only.
set sram_cells [get_cells -hierarchical -filter "is_macro == true"]
set read_pins  [get_pins -of_objects $sram_cells -filter "direction == output && name =~ A_DOUT*"]
set_dont_touch [get_nets -of_objects $read_pins]

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

write_netlist $out_dir/mobara_slice.v

# ---------------------------------------------------------------- reports
report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
report_check_types -violators

# ============================================================================
# synth_chip.tcl : gatesyn script of the chip top level
# ============================================================================
# gatesyn tools/synth_chip.tcl OUT_DIR SDC RTL...
# The slice comes in as a black box from the timing view in $SLICE_VIEWS.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views    $::env(SLICE_VIEWS)

set_thread_count 4

# ---------------------------------------------------------------- libraries
# Slow corner only, standard cells first, since the first library sets the
# units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $views/mobara_slice_slow.lib

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef
read_lef -library $views/mobara_slice.lef
flow_source $platform/setRC.tcl

# Pad cells would otherwise serve as buffers.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The pads drive and load the ports.
set_port_buffer -none

# ---------------------------------------------------------------- registers
# Registers stay as written, so that the RTL checks and scan see each one,
# and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ---------------------------------------------------------------- design
read_rtl -top mobara_chip {*}$rtl_files
link_design mobara_chip
read_sdc $sdc_file

# ---------------------------------------------------------------- build
synthesize -stages $out_dir/stages

write_netlist $out_dir/mobara_chip.v

# ---------------------------------------------------------------- reports
report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
report_check_types -violators

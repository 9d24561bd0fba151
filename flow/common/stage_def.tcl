# ============================================================================
# stage_def.tcl : DEF and netlist of one saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$::env(STAGE).v

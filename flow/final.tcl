# Fill and final database
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

read_db $results/7_eco.odb

# Fill
# Every row is filled, as the DRC deck wants, with fillers of all three
# threshold voltages so that each gap matches the implant beside it. Decap
# cells are left out, because placed after routing they can break spacing
# to the wires.
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/final_drc.rpt

# Final outputs
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v

# Floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/stage.tcl
source $flow_dir/floorplan/macros.tcl
source $flow_dir/floorplan/scan_cells.tcl
source $flow_dir/floorplan/spare_cells.tcl
source $flow_dir/floorplan/$level.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $level
source $flow_dir/common/timing.tcl

# Lay out outline, macros and pins
source $flow_dir/floorplan/[dict get {tdec_engine engine_plan.tcl tdec_top top_plan.tcl} $level]

# Swap in scan flops
source $flow_dir/floorplan/scan_swap.tcl

report_stage floorplan
write_stage floorplan

source [file dirname [info script]]/top_setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design agg_top
source [file dirname [info script]]/top_cells.tcl

set report [open $::env(TOP_BUILD)/synth_cells.txt w]
puts $report [cell_summary [ord::get_db_block]]
close $report
puts [cell_summary [ord::get_db_block]]

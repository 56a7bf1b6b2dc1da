# Stage 10, finish

set corners {slow fast}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] final_report.tcl]
load_stage 9_route

set checks [final_checks 10_finish]
save_stage 10_finish
final_report 10_finish $checks

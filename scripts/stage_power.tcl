# Power of a stage's layout at the typical corner, on the workload activity that a
# sign-off run recorded for the same netlist. Wires are estimated from placement, so
# stages compare with each other and not with sign-off's extracted figure.
source flow/fcrx/setup.tcl
set corner typ_1p20V_25C
read_libraries
read_def $::env(STAGE_DEF)
read_constraints
estimate_parasitics -placement
if {[regexp {^[4-6]_} [file tail $::env(STAGE_DEF)]]} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY
# Pins that the run did not record keep the activity that the timer propagates.
namespace eval ::so {}
source $::env(ACTIVITY)

report_power

set sdc_mode shift
set grade_dir [file dirname [info script]]
set sdc_dir [file dirname $grade_dir]

source $grade_dir/clocks.tcl
source $sdc_dir/boundary.tcl
source /opt/signoff/sdc.tcl
source $sdc_dir/scan.tcl

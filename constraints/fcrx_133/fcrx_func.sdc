set sdc_mode func
set grade_dir [file dirname [info script]]
set sdc_dir [file dirname $grade_dir]

source $grade_dir/clocks.tcl
source $sdc_dir/boundary.tcl
source /opt/signoff/sdc.tcl
source $sdc_dir/mac.tcl
source $grade_dir/fabric.tcl
source $sdc_dir/regport.tcl
source $sdc_dir/scan.tcl
source $grade_dir/crossings.tcl

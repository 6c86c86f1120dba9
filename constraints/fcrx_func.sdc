set sdc_mode func
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl
source $sdc_dir/boundary.tcl
source /opt/signoff/sdc.tcl
source $sdc_dir/mac.tcl
source $sdc_dir/fabric.tcl
source $sdc_dir/regport.tcl
source $sdc_dir/scan.tcl
source $sdc_dir/crossings.tcl

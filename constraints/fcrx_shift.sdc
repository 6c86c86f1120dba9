set sdc_mode shift
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl
source $sdc_dir/boundary.tcl
source /opt/signoff/sdc.tcl
source $sdc_dir/scan.tcl

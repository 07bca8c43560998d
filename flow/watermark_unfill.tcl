# Watermark ECO: remove the fillers

source $::env(PIBC_ROOT)/flow/watermark_common.tcl
wm_open 2_unfill

# Free the filled sites, since the new cells may take no start cell's place
set before [llength [$block getInsts]]
remove_fillers
puts "wm_unfill: removed [expr {$before - [llength [$block getInsts]]}] fillers"
wm_close 2_unfill

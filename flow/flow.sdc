# pibc flow constraints

source $::env(PIBC_ROOT)/constraints/func.sdc

# Lift the functional mode's hold on scan_en, so that the flow buffers its
# net and repairs hold on the shift paths at the core clock. The enable's own
# timing is signed off in the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

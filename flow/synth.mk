# pibc synthesis settings

# Map for delay at the clock period, without the stock adder map
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE =

# Keep the units as modules
export PIBC_UNITS = desc_in resid_in block_seq pal_build idx_write idx_read \
  bv_check ref_fetch ref_align recon wb_stage axi_port apb_regs
export SYNTH_CANONICALIZE_TCL = $(PIBC_ROOT)/flow/synth_keep.tcl

# pibc units kept as modules

# Each unit stays a module, so that cells and area can be counted by unit, and
# everything below it is flattened into it. slang names a module after its
# instance (recon$pibc.u_recon), the Verilog frontend after the module.
foreach unit $::env(PIBC_UNITS) {
  setattr -mod -set keep_hierarchy 1 $unit "$unit\$*"
}

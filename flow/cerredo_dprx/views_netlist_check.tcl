source $::env(VIEWS_VARS)
foreach library $::env(SLOW_LIB_FILES) {
  yosys read_liberty -lib $library
}
yosys read_verilog $::env(VIEWS_NETLIST)
yosys hierarchy -check -top cerredo_dprx
yosys stat

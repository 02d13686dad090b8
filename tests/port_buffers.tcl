read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source flow/checks.tcl
read_def $::env(CASE)
check_port_buffers {clk}

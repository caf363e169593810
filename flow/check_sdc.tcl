source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC_FILE)} result]
set messages [sta::redirect_string_end]
if {$failed} {
  append messages "ERROR $result\n"
}
set count 0
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    puts "SDC $line"
    incr count
  }
}
if {$count > 0} {
  exit 1
}

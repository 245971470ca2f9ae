read_db $::env(NETLIST_DB)

# Cells such as taps and fill have no function and are left out on request.
if {[info exists ::env(NETLIST_LEAVE_OUT)] && $::env(NETLIST_LEAVE_OUT) ne ""} {
  write_verilog -remove_cells $::env(NETLIST_LEAVE_OUT) $::env(NETLIST_FILE)
} else {
  write_verilog $::env(NETLIST_FILE)
}

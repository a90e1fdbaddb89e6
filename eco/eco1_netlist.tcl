source flow/setup.tcl

# Each synthesized netlist becomes a database of its own, so that the ECO can walk
# both with the same calls as the layout.
read_design $::env(ECO_NETLIST)
write_db $::env(ECO_NETLIST_DB)

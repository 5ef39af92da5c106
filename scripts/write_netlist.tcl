# Netlist of a database

set_thread_count $::env(THREADS)
read_db $::env(ODB)
write_verilog $::env(NETLIST)

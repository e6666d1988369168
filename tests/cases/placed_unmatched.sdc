# Unmatched pattern
set_load 5 [get_ports no_such_port]

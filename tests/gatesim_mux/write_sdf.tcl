source flow/settings.tcl

read_db $::env(ODB)
read_spef $::env(SPEF)

# Inputs and outputs see the drivers and loads of the mode constraints. No
# clock or case analysis is set, so every arc of both mux sides gets a delay
# and the clock nets keep their real slews.
source constraints/ports.tcl

write_sdf -divider / -digits 2 -no_timestamp $::env(SDF)
puts "sdf: $::env(SDF) at $::env(CORNER)"

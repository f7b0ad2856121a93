# Fault for the reset crossing check: the clear and set arcs left at OpenSTA's default
# No path then passes a register's clear or set pin, and the check must fail rather than report nothing.
set ::sta_preset_clear_arcs_enabled 0
puts "fault: sta_preset_clear_arcs_enabled 0"

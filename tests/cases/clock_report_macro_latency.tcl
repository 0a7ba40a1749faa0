# One SRAM clock pin of the core clock at the top is reached 3 ns later than
# its tree gives, which puts it past the insertion target, so the report must
# fail on it as long as macro pins count as leaves.
set pin [get_pins [lindex [macro_pins [leaf_pins core]] 0]]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 3.0
puts "clock report case: [get_full_name $pin] reached 3 ns late"

# Parasitics of a routed partition

read_db $::env(NCS_DATABASE)

# Extract with the platform's rules
set platform $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(NCS_SPEF)
puts "Parasitics written to $::env(NCS_SPEF)"

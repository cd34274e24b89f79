# The router's estimates follow the platform's wire values unless extraction rules are read, and those
# values put clock branches up to 1 ns off their extracted delay, so estimates are made from the rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# Hook of the clock tree stage (LAYOUT_ESTIMATE_HOOK, set by tools.mk).
# laypnr's estimates foretell the extraction of the routed wires once it has
# the kit's extraction rules; -flow keeps them in force when the platform's
# setRC.tcl is sourced again. OpenROAD has no such command, and without this
# hook the stage estimates from the platform's wire values.
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules

# the tool's own forecast of extraction from global routes, one of the correlation attempts
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

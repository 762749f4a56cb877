# The router's own extraction hands its result to the timer without a SPEF in between.
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Wire estimates from the extraction rules
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

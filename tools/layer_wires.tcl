# Wire estimates back on layer values

set_extraction_rules_file ""

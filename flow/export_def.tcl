# Database to DEF

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_VERILOG)
puts "export: [file tail $::env(EXPORT_DB)] written as DEF and Verilog"

source flow/common/spare_list.tcl
read_db $::env(SPARES_DB)
write_spares $::env(SPARES_OUT)
puts "written $::env(SPARES_OUT)"

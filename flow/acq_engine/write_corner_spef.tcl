source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

# extracted parasitics of one corner, with sign-off's capacitance scale
read_db $::env(SPEF_DB)
set extract_cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(SPEF_CORNER)]
source flow/acq_corr/extract.tcl
write_spef $::env(SPEF_OUT)

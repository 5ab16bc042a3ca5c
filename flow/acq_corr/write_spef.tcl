source flow/acq_corr/settings.tcl
set timing_corners slow
source flow/common/views.tcl

# extracted parasitics at the slow corner, with sign-off's capacitance scale, for a session that must keep the
# database's wires as they are, since extraction rewrites the router's small patches into wires that the detailed
# router then refuses (DRT-1010)
read_db $::env(SPEF_DB)
set extract_cap_scale 1.12
source flow/acq_corr/extract.tcl
write_spef $::env(SPEF_OUT)

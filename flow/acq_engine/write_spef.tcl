source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

# extracted parasitics of a routed database, written as SPEF for a session that must keep the database's wires as
# they are, since extraction rewrites the router's small patches into wires that the detailed router then refuses
# (DRT-1010)
read_db $::env(SPEF_DB)
source flow/acq_corr/extract.tcl
write_spef $::env(SPEF_OUT)

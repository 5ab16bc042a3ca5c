# release 1.3 on release 1.2's base, in metal only (doc/plan.rst, section Release 1.3 change in metal only)
source flow/acq_corr/settings.tcl
set timing_corners slow
source flow/common/views.tcl
source flow/common/eco_patch.tcl

eco_revision_stage flow/acq_corr/eco_revision1.tsv

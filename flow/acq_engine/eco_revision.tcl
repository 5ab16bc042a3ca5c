# release 1.3 on release 1.2's base, in metal only (doc/plan.rst, section Release 1.3 change in metal only)
# the partitions keep their pins, so the base's database, which holds the partition as the abstract of its base,
# serves unchanged
source flow/acq_engine/settings.tcl
set timing_corners slow
source flow/acq_engine/views.tcl
source flow/common/eco_patch.tcl

eco_revision_stage flow/acq_engine/eco_revision1.tsv

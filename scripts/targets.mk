TARGETS := build/targets
TARGET_CORR_DB ?= $(CORR)/6_final.odb
TARGET_TOP_DB ?= $(TOP)/6_final.odb
DROP_CORR ?= build/signoff/acq_corr
DROP_TOP ?= build/signoff/acq_engine

.PHONY: utilization utilization-negative channels channels-negative drop-split drop-split-negative vdda-density \
  vdda-density-negative

# the layouts are read as they stand, so these targets never start a rebuild of either level

# utilization of both levels, at the floorplan and on the final layout
utilization:
	@mkdir -p $(TARGETS)
	status=0; \
	for level in partition top; do \
	  if [ $$level = partition ]; then dir=$(CORR); final=$(TARGET_CORR_DB); else dir=$(TOP); final=$(TARGET_TOP_DB); fi; \
	  UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=$$level UTILIZATION_DB=$$dir/2_2_macros.odb $(OPENROAD) \
	    scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_$$level.log || status=1; \
	  UTILIZATION_STAGE=final UTILIZATION_LEVEL=$$level UTILIZATION_DB=$$final $(OPENROAD) \
	    scripts/utilization.tcl 2>&1 | tee -a $(TARGETS)/utilization_$$level.log || status=1; \
	done; \
	exit $$status

# the check must refuse a partition with a fourth SRAM, and a top whose partitions it cannot find
utilization-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/crowd_partition.tcl
	! UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=partition UTILIZATION_DB=$(TARGETS)/negative/crowded_partition.odb \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_negative.log
	grep -q "^FAIL  utilization partition: [0-9.]*% at the floorplan" $(TARGETS)/utilization_negative.log
	! UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=top UTILIZATION_DB=$(TARGET_CORR_DB) $(OPENROAD) \
	  scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_unmeasured.log
	grep -q "^FAIL  utilization top: 0 partitions" $(TARGETS)/utilization_unmeasured.log

# channels between the partitions
channels:
	@mkdir -p $(TARGETS)
	CHANNELS_DB=$(TARGET_TOP_DB) $(OPENROAD) scripts/channels.tcl 2>&1 | tee $(TARGETS)/channels.log

channels-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/fill_channel.tcl
	! CHANNELS_DB=$(TARGETS)/negative/filled_channels.odb $(OPENROAD) scripts/channels.tcl 2>&1 \
	  | tee $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr0-u_corr1: [0-9.]* um wide" $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr1-u_corr2: 1 instances channel_buffer" $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr2-u_corr3: 1 signal nets routed through it channel_wire" $(TARGETS)/channels_negative.log

# static drop shared between the levels
drop-split:
	@mkdir -p $(TARGETS)
	python3 scripts/drop_split.py $(DROP_CORR) $(DROP_TOP) 2>&1 | tee $(TARGETS)/drop_split.log

# the check must refuse a partition over its share, a sum over the limit and a top without a VDDA figure
raise_partition_vdd := (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("^[0-9.eE+-]+ %"; "1.2 %")
raise_top_vdd := (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("^[0-9.eE+-]+ %"; "1.9 %")

drop-split-negative:
	rm -rf $(TARGETS)/negative/drop
	mkdir -p $(TARGETS)/negative/drop/partition $(TARGETS)/negative/drop/top/ir
	jq '$(raise_partition_vdd)' $(DROP_CORR)/report.json > $(TARGETS)/negative/drop/partition/report.json
	jq '$(raise_top_vdd) | del(.checks.ir.items[] | select(.name == "drop/VDDA"))' \
	  $(DROP_TOP)/report.json > $(TARGETS)/negative/drop/top/report.json
	cp $(DROP_TOP)/ir/*.log $(DROP_TOP)/ir/*.tcl $(TARGETS)/negative/drop/top/ir/
	rm $(TARGETS)/negative/drop/top/ir/VDDA.*
	! python3 scripts/drop_split.py $(TARGETS)/negative/drop/partition $(TARGETS)/negative/drop/top 2>&1 \
	  | tee $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  VDD in the partition: 1.2000%, share 1.0%" $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  VDD in all: 3.1000%, limit 3.0%" $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  .*/top/report.json: no drop figure for VDDA" $(TARGETS)/drop_split_negative.log

# current density on the analog supply
vdda-density:
	@mkdir -p $(TARGETS)
	DENSITY_DB=$(TARGET_TOP_DB) $(OPENROAD) scripts/vdda_density.tcl 2>&1 | tee $(TARGETS)/vdda_density.log

vdda-density-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/weaken_analog_straps.tcl
	! DENSITY_DB=$(TARGETS)/negative/weak_analog_straps.odb $(OPENROAD) scripts/vdda_density.tcl 2>&1 \
	  | tee $(TARGETS)/vdda_density_negative.log
	grep -q "^FAIL  VDDA VDDA_2: worst strap 0.80 um on TopMetal2" $(TARGETS)/vdda_density_negative.log
	grep -q "^FAIL  VSSA VSSA_2: worst via group 1 cuts on TopVia2" $(TARGETS)/vdda_density_negative.log

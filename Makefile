FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
RTL_DIRS ?= rtl
PARTITIONS := llrc_slice llrc_aligner
SIZING_ENTRIES := 32 64 128
TABLE_ENTRIES ?=

export TMPDIR := /tmp
export FLOW_HOME PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export SDC_DIR := $(CURDIR)/constraints
export CLOCK_PERIOD_PS := 888.8

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all partitions views sizing FORCE $(PARTITIONS)

all: partitions

partitions: $(PARTITIONS)

views: $(foreach level,$(PARTITIONS),$(level)-views)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes: its stamp holds a hash of them and is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha1sum $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): $(@F) inputs changed"; fi
endef

# Runs one stage in a level's folder, with its log in logs/ and its wall time in logs/STAGE.time.
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(2): $(1)"
	@start=$$(date +%s); \
	if ! $(3) > $(2)/logs/$(1).log 2>&1; then tail -n 20 $(2)/logs/$(1).log; echo "$(2): $(1) failed"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(2)/logs/$(1).time
endef

YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
ROUTE_THREADS ?= 8
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(name).lef)
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RTL_SOURCES = $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
top_source = $(firstword $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/$(1).sv)))
SS_LOGIC_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(notdir $(basename \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))))

# The package, rewritten in build/ when TABLE_ENTRIES is given.
package_for = $(if $(2),$(BUILD_DIR)/$(1)/entries_$(2)/llrc_pkg.sv,$(firstword $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/llrc_pkg.sv))))

$(BUILD_DIR)/%/llrc_pkg.sv: $(firstword $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/llrc_pkg.sv)))
	@mkdir -p $(@D)
	sed -E 's/(localparam int TABLE_ENTRIES = )[0-9]+;/\1$(lastword $(subst _, ,$(notdir $(@D))));/' $< > $@
	grep -q 'TABLE_ENTRIES = $(lastword $(subst _, ,$(notdir $(@D))));' $@

# PARTITION FLOW
# synth, floorplan, pdn, scan, global_place, place and report, each from the previous stage's database.
define partition_flow
$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_ENV = LEVEL=$(1) OUT_DIR=$$($(1)_DIR)
$(1)_COMMON := flow/setup.tcl flow/settings/cells.tcl flow/settings/$(1).tcl

$$($(1)_DIR)/lib/.unzipped:
	@mkdir -p $$(@D)
	for lib in $(SS_LOGIC_LIBS); do gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$$$lib.gz > $$(@D)/$$$$lib; done
	touch $$@

$$($(1)_DIR)/synth.stamp: FORCE $(call package_for,$(1),$(TABLE_ENTRIES))
	$$(call stamp,$(RTL_SOURCES) $(call package_for,$(1),$(TABLE_ENTRIES)) flow/synth.tcl flow/settings/cells.tcl,$(YOSYS_VERSION) $(RTL_DIRS))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.stamp $$($(1)_DIR)/lib/.unzipped
	$$(call run_stage,synth,$$($(1)_DIR),env $$($(1)_ENV) LIB_DIR=$$($(1)_DIR)/lib \
	  RTL_FILES="$(call package_for,$(1),$(TABLE_ENTRIES)) $(call top_source,$(1))" RTL_LIBRARY="$(RTL_DIRS)" \
	  yosys -c flow/synth.tcl)

$$($(1)_DIR)/floorplan.stamp: FORCE $$($(1)_DIR)/synth.v
	$$(call stamp,$$($(1)_DIR)/synth.v flow/floorplan_$(subst llrc_,,$(1)).tcl $$($(1)_COMMON),$(OPENROAD_VERSION))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	$$(call run_stage,floorplan,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/floorplan_$(subst llrc_,,$(1)).tcl)

$$($(1)_DIR)/pdn.stamp: FORCE $$($(1)_DIR)/floorplan.odb
	$$(call stamp,$$($(1)_DIR)/floorplan.odb flow/pdn_partition.tcl $$($(1)_COMMON),$(OPENROAD_VERSION))

$$($(1)_DIR)/pdn.odb: $$($(1)_DIR)/pdn.stamp
	$$(call run_stage,pdn,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/pdn_partition.tcl)

$$($(1)_DIR)/scan.stamp: FORCE $$($(1)_DIR)/pdn.odb
	$$(call stamp,$$($(1)_DIR)/pdn.odb flow/scan_swap.tcl $$($(1)_COMMON),$(OPENROAD_VERSION))

$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/scan.stamp
	$$(call run_stage,scan,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/scan_swap.tcl)

$$($(1)_DIR)/global_place.stamp: FORCE $$($(1)_DIR)/scan.odb
	$$(call stamp,$$($(1)_DIR)/scan.odb flow/global_place.tcl $$($(1)_COMMON) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/global_place.odb: $$($(1)_DIR)/global_place.stamp
	$$(call run_stage,global_place,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/global_place.tcl)

$$($(1)_DIR)/place.stamp: FORCE $$($(1)_DIR)/global_place.odb
	$$(call stamp,$$($(1)_DIR)/global_place.odb flow/place.tcl $$($(1)_COMMON) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.stamp
	$$(call run_stage,place,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/place.tcl)

$$($(1)_DIR)/report.stamp: FORCE $$($(1)_DIR)/place.odb
	$$(call stamp,$$($(1)_DIR)/place.odb flow/report_place.tcl $$($(1)_COMMON) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/place_report.txt: $$($(1)_DIR)/report.stamp
	$$(call run_stage,report,$$($(1)_DIR),env $$($(1)_ENV) MODE=func openroad -no_init -exit flow/report_place.tcl)
	$$(call run_stage,report_shift,$$($(1)_DIR),env $$($(1)_ENV) MODE=shift openroad -no_init -exit flow/report_place.tcl)

# BACK END
# Tree, scan stitch, repair, global and detailed route, the final database and its GDS, each from the stage before.
$(1)_BACKEND := $$($(1)_COMMON) flow/backend.tcl

$$($(1)_DIR)/cts.stamp: FORCE $$($(1)_DIR)/place.odb
	$$(call stamp,$$($(1)_DIR)/place.odb flow/cts.tcl flow/channel_clock.tcl $$($(1)_BACKEND) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

# After the placement report, so that a level runs one stage at a time.
$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.stamp | $$($(1)_DIR)/place_report.txt
	$$(call run_stage,cts,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/cts.tcl)

$$($(1)_DIR)/stitch.stamp: FORCE $$($(1)_DIR)/cts.odb
	$$(call stamp,$$($(1)_DIR)/cts.odb flow/scan_stitch.tcl $$($(1)_BACKEND),$(OPENROAD_VERSION))

$$($(1)_DIR)/stitch.odb: $$($(1)_DIR)/stitch.stamp
	$$(call run_stage,scan_stitch,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/scan_stitch.tcl)

$$($(1)_DIR)/repair.stamp: FORCE $$($(1)_DIR)/stitch.odb
	$$(call stamp,$$($(1)_DIR)/stitch.odb flow/repair.tcl $$($(1)_BACKEND) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/repair.odb: $$($(1)_DIR)/repair.stamp
	$$(call run_stage,repair,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/repair.tcl)

$$($(1)_DIR)/global_route.stamp: FORCE $$($(1)_DIR)/repair.odb
	$$(call stamp,$$($(1)_DIR)/repair.odb flow/global_route.tcl $$($(1)_BACKEND) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/global_route.odb: $$($(1)_DIR)/global_route.stamp
	$$(call run_stage,global_route,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/global_route.tcl)

$$($(1)_DIR)/route.stamp: FORCE $$($(1)_DIR)/global_route.odb
	$$(call stamp,$$($(1)_DIR)/global_route.odb flow/detail_route.tcl $$($(1)_BACKEND),$(OPENROAD_VERSION))

$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.stamp
	$$(call run_stage,detail_route,$$($(1)_DIR),env $$($(1)_ENV) ROUTE_THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit flow/detail_route.tcl)

# A repair round on the routed block, with the extracted parasitics, where timing, slew or capacitance miss.
$$($(1)_DIR)/eco.stamp: FORCE $$($(1)_DIR)/route.odb
	$$(call stamp,$$($(1)_DIR)/route.odb flow/eco.tcl $$($(1)_BACKEND) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/eco.stamp
	$$(call run_stage,eco,$$($(1)_DIR),env $$($(1)_ENV) ROUTE_THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit flow/eco.tcl)

$$($(1)_DIR)/final.stamp: FORCE $$($(1)_DIR)/eco.odb
	$$(call stamp,$$($(1)_DIR)/eco.odb flow/finish.tcl $$($(1)_COMMON),$(OPENROAD_VERSION))

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.stamp
	$$(call run_stage,finish,$$($(1)_DIR),env $$($(1)_ENV) openroad -no_init -exit flow/finish.tcl)

$$($(1)_DIR)/final.def: $$($(1)_DIR)/final.odb ;

$$($(1)_DIR)/gds.stamp: FORCE $$($(1)_DIR)/final.def
	$$(call stamp,$$($(1)_DIR)/final.def flow/stream_gds.py,$(KLAYOUT_VERSION) $(STREAM_LEFS) $(STREAM_GDS))

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/gds.stamp
	$$(call run_stage,gds,$$($(1)_DIR),klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" -rd gds_files="$(STREAM_GDS)" \
	  -rd allow_empty='fakeram_.*' -rd out_file=$$@ -r flow/stream_gds.py)

# A small picture of the GDS, for the run records.
$$($(1)_DIR)/final.png: $$($(1)_DIR)/final.gds flow/layout_image.py
	klayout -zz -rd in_gds=$$< -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out_file=$$@ \
	  -rd width=$$(if $$(filter llrc_aligner,$(1)),800,520) -rd height=$$(if $$(filter llrc_aligner,$(1)),500,800) \
	  -r flow/layout_image.py

# HAND-OFF VIEWS
# LEF, netlist, SPEF and Liberty from the final database, with each corner's Liberty written in a session of its own.
$$($(1)_DIR)/views.stamp: FORCE $$($(1)_DIR)/final.odb
	$$(call stamp,$$($(1)_DIR)/final.odb flow/abstract.tcl flow/pin_limits.tcl $$($(1)_COMMON) constraints/$(1)_func.sdc,$(OPENROAD_VERSION))

$$($(1)_DIR)/views/$(1)_ss.lib: $$($(1)_DIR)/views.stamp
	$$(call run_stage,views_ss,$$($(1)_DIR),env $$($(1)_ENV) CORNER=SS openroad -no_init -exit flow/abstract.tcl)

$$($(1)_DIR)/views/$(1)_tt.lib: $$($(1)_DIR)/views/$(1)_ss.lib
	$$(call run_stage,views_tt,$$($(1)_DIR),env $$($(1)_ENV) CORNER=TT openroad -no_init -exit flow/abstract.tcl)

$$($(1)_DIR)/views/$(1)_ff.lib: $$($(1)_DIR)/views/$(1)_tt.lib
	$$(call run_stage,views_ff,$$($(1)_DIR),env $$($(1)_ENV) CORNER=FF openroad -no_init -exit flow/abstract.tcl)

$$($(1)_DIR)/views/$(1)_func.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/views/$(1)_shift.sdc: constraints/$(1)_shift.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_VIEWS := $$(foreach corner,ss tt ff,$$($(1)_DIR)/views/$(1)_$$(corner).lib) \
  $$($(1)_DIR)/views/$(1)_func.sdc $$($(1)_DIR)/views/$(1)_shift.sdc

# FINAL REPORT
# Slack at both corners in both modes from the extracted parasitics, one session each.
$(1)_FINAL_REPORTS := $$(foreach mode,func shift,$$(foreach corner,ss ff,$$($(1)_DIR)/reports/final_$$(mode)_$$(corner).txt))

$$($(1)_DIR)/reports/final_%.txt: $$($(1)_DIR)/views/$(1)_ff.lib flow/final_report.tcl flow/backend.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	$$(call run_stage,final_$$*,$$($(1)_DIR),env $$($(1)_ENV) MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CORNER=$$(word 2,$$(subst _, ,$$*)) openroad -no_init -exit flow/final_report.tcl)

$$($(1)_DIR)/final_report.txt: $$($(1)_FINAL_REPORTS)
	cat $$^ > $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global_place $(1)-place $(1)-report clean-$(1)
.PHONY: $(1)-cts $(1)-scan_stitch $(1)-repair $(1)-global_route $(1)-detail_route $(1)-eco $(1)-final $(1)-gds $(1)-views
.PHONY: $(1)-final_report $(1)-image
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-pdn: $$($(1)_DIR)/pdn.odb
$(1)-scan: $$($(1)_DIR)/scan.odb
$(1)-global_place: $$($(1)_DIR)/global_place.odb
$(1)-place: $$($(1)_DIR)/place.odb
$(1)-report: $$($(1)_DIR)/place_report.txt
$(1)-cts: $$($(1)_DIR)/cts.odb
$(1)-scan_stitch: $$($(1)_DIR)/stitch.odb
$(1)-repair: $$($(1)_DIR)/repair.odb
$(1)-global_route: $$($(1)_DIR)/global_route.odb
$(1)-detail_route: $$($(1)_DIR)/route.odb
$(1)-eco: $$($(1)_DIR)/eco.odb
$(1)-final: $$($(1)_DIR)/final.odb
$(1)-gds: $$($(1)_DIR)/final.gds
$(1)-views: $$($(1)_VIEWS)
$(1)-final_report: $$($(1)_DIR)/final_report.txt
$(1)-image: $$($(1)_DIR)/final.png
$(1): $(1)-gds $(1)-views $(1)-final_report

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_flow,$(level))))

# TABLE SIZE
# Slice synthesis at each accepted table size, from rewritten copies of the package.
SIZING_DIR := $(BUILD_DIR)/llrc_slice/sizing

$(SIZING_DIR)/entries_%/synth.v: $(BUILD_DIR)/llrc_slice/lib/.unzipped $(SIZING_DIR)/entries_%/llrc_pkg.sv $(RTL_SOURCES) flow/synth.tcl
	$(call run_stage,synth,$(@D),env LEVEL=llrc_slice OUT_DIR=$(@D) LIB_DIR=$(BUILD_DIR)/llrc_slice/lib \
	  RTL_FILES="$(@D)/llrc_pkg.sv $(call top_source,llrc_slice)" RTL_LIBRARY="$(RTL_DIRS)" \
	  yosys -c flow/synth.tcl)

$(BUILD_DIR)/llrc_slice/sizing.txt: $(foreach entries,$(SIZING_ENTRIES),$(SIZING_DIR)/entries_$(entries)/synth.v)
	{ echo "llrc_slice synthesis at each table size, written by make sizing (standard cells, macros left out)"; \
	  printf "%-8s %-8s %-8s %-14s %s\n" entries cells flops "cell area um2" "SLVT share"; \
	  for entries in $(SIZING_ENTRIES); do \
	    stat=$(SIZING_DIR)/entries_$$entries/synth_stat.txt; \
	    awk -v entries=$$entries ' \
	      /^standard cells:/ { cells = $$3; flops = $$5; area = $$7; sub(/,/, "", cells); sub(/,/, "", flops) } \
	      /^SLVT share/ { share = $$0; sub(/.*\(/, "", share); sub(/\).*/, "", share) } \
	      END { printf "%-8s %-8s %-8s %-14s %s\n", entries, cells, flops, area, share }' $$stat; \
	  done; } > $@
	cat $@

sizing: $(BUILD_DIR)/llrc_slice/sizing.txt

-include flow/top.mk
-include flow/own.mk
-include flow/signoff.mk
-include flow/handoff.mk

# PAGE STORE PROOF IN CI
CI_STEPS += page_store_proof

.PHONY: ci-page_store_proof

ci-page_store_proof:
	$(call ci_step,page_store_proof,scripts/page_store_proof.sh)

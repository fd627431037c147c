# TOP LEVEL FLOW
# synth, floorplan, pdn, scan, place, stitch, cts, balance, global_route, detail_route, eco, final, views and gds of llrc, with the
# partitions as their views (LEF and Liberty at SS and FF) and, for the GDS, their final layouts. SLICE_VIEWS,
# ALIGNER_VIEWS, SLICE_GDS and ALIGNER_GDS may point at other files of the same kind.
TOP_DIR := $(BUILD_DIR)/llrc
SLICE_VIEWS ?= $(BUILD_DIR)/llrc_slice/views
ALIGNER_VIEWS ?= $(BUILD_DIR)/llrc_aligner/views
TOP_ENV = LEVEL=llrc OUT_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) ALIGNER_VIEWS=$(ALIGNER_VIEWS)
PARTITION_LEFS = $(SLICE_VIEWS)/llrc_slice.lef $(ALIGNER_VIEWS)/llrc_aligner.lef
PARTITION_LIBS = $(SLICE_VIEWS)/llrc_slice_ss.lib $(ALIGNER_VIEWS)/llrc_aligner_ss.lib
PARTITION_CORNER_LIBS = $(PARTITION_LIBS) $(SLICE_VIEWS)/llrc_slice_ff.lib $(ALIGNER_VIEWS)/llrc_aligner_ff.lib
SLICE_GDS ?= $(BUILD_DIR)/llrc_slice/final.gds
ALIGNER_GDS ?= $(BUILD_DIR)/llrc_aligner/final.gds
TOP_SETTINGS = flow/setup.tcl flow/settings/cells.tcl flow/settings/llrc.tcl
TOP_BACKEND = $(TOP_SETTINGS) flow/top_backend.tcl $(PARTITION_CORNER_LIBS) constraints/llrc_func.sdc

.PHONY: llrc llrc-synth llrc-floorplan llrc-pdn llrc-scan llrc-place llrc-stitch llrc-cts llrc-balance llrc-global_route \
  llrc-detail_route llrc-eco llrc-final llrc-views llrc-gds llrc-bumps llrc-picture clean-llrc

# A stage reruns when the content of its inputs changes: its stamp holds their hash and is rewritten only then.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha1sum $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): $(@F) inputs changed"; fi
endef

# One stage, with its log and wall time in logs/.
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(TOP_DIR): $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(TOP_DIR)/logs/$(1).log 2>&1; then tail -n 20 $(TOP_DIR)/logs/$(1).log; echo "$(TOP_DIR): $(1) failed"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(TOP_DIR)/logs/$(1).time
endef

# A partition's LEF is written beside its slow-corner Liberty.
$(BUILD_DIR)/llrc_slice/views/llrc_slice.lef: $(BUILD_DIR)/llrc_slice/views/llrc_slice_ss.lib ;
$(BUILD_DIR)/llrc_aligner/views/llrc_aligner.lef: $(BUILD_DIR)/llrc_aligner/views/llrc_aligner_ss.lib ;

$(TOP_DIR)/lib/.unzipped:
	@mkdir -p $(@D)
	for lib in $(SS_LOGIC_LIBS); do gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > $(@D)/$$lib; done
	touch $@

$(TOP_DIR)/synth.stamp: FORCE $(call package_for,llrc,$(TABLE_ENTRIES))
	$(call top_stamp,$(RTL_SOURCES) $(call package_for,llrc,$(TABLE_ENTRIES)) flow/top_synth.tcl flow/settings/cells.tcl,$(YOSYS_VERSION) $(RTL_DIRS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp $(TOP_DIR)/lib/.unzipped
	$(call top_stage,synth,env $(TOP_ENV) LIB_DIR=$(TOP_DIR)/lib \
	  RTL_FILES="$(call package_for,llrc,$(TABLE_ENTRIES)) $(call top_source,llrc)" RTL_LIBRARY="$(RTL_DIRS)" \
	  yosys -c flow/top_synth.tcl)

$(TOP_DIR)/floorplan.stamp: FORCE $(TOP_DIR)/synth.v $(PARTITION_LEFS)
	$(call top_stamp,$(TOP_DIR)/synth.v $(PARTITION_LEFS) flow/top_floorplan.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call top_stage,floorplan,env $(TOP_ENV) openroad -no_init -exit flow/top_floorplan.tcl)

$(TOP_DIR)/pdn.stamp: FORCE $(TOP_DIR)/floorplan.odb
	$(call top_stamp,$(TOP_DIR)/floorplan.odb flow/top_pdn.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call top_stage,pdn,env $(TOP_ENV) openroad -no_init -exit flow/top_pdn.tcl)

$(TOP_DIR)/scan.stamp: FORCE $(TOP_DIR)/pdn.odb
	$(call top_stamp,$(TOP_DIR)/pdn.odb flow/scan_swap.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	$(call top_stage,scan,env $(TOP_ENV) openroad -no_init -exit flow/scan_swap.tcl)

$(TOP_DIR)/place.stamp: FORCE $(TOP_DIR)/scan.odb $(PARTITION_LIBS)
	$(call top_stamp,$(TOP_DIR)/scan.odb $(PARTITION_LIBS) flow/top_place.tcl $(TOP_SETTINGS) constraints/llrc_func.sdc,$(OPENROAD_VERSION))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call top_stage,place,env $(TOP_ENV) openroad -no_init -exit flow/top_place.tcl)

$(TOP_DIR)/stitch.stamp: FORCE $(TOP_DIR)/place.odb
	$(call top_stamp,$(TOP_DIR)/place.odb flow/top_stitch.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stitch.stamp
	$(call top_stage,stitch,env $(TOP_ENV) openroad -no_init -exit flow/top_stitch.tcl)

# Each partition's insertion delay at SS and FF, measured on its views, for the trunk's balance.
PARTITION_TIMING_VIEWS = $(foreach corner,ss ff,$(SLICE_VIEWS)/llrc_slice.v $(SLICE_VIEWS)/llrc_slice_$(corner).spef \
  $(SLICE_VIEWS)/llrc_slice_views_$(corner).sdc $(ALIGNER_VIEWS)/llrc_aligner.v $(ALIGNER_VIEWS)/llrc_aligner_$(corner).spef \
  $(ALIGNER_VIEWS)/llrc_aligner_views_$(corner).sdc)

$(TOP_DIR)/insertion.stamp: FORCE $(PARTITION_TIMING_VIEWS)
	$(call top_stamp,$(sort $(PARTITION_TIMING_VIEWS)) flow/top_insertion.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/insertion.txt: $(TOP_DIR)/insertion.stamp
	@rm -f $@.new
	$(call top_stage,insertion,sh -c 'for views in "llrc_slice $(SLICE_VIEWS)" "llrc_aligner $(ALIGNER_VIEWS)"; do \
	  set -- $$views; for corner in SS FF; do \
	  env $(TOP_ENV) PARTITION=$$1 VIEWS=$$2 CORNER=$$corner INSERTION_FILE=$@.new \
	  openroad -no_init -exit flow/top_insertion.tcl || exit 1; done; done')
	mv $@.new $@

$(TOP_DIR)/cts.stamp: FORCE $(TOP_DIR)/stitch.odb $(TOP_DIR)/insertion.txt
	$(call top_stamp,$(TOP_DIR)/stitch.odb $(TOP_DIR)/insertion.txt flow/top_cts.tcl $(TOP_BACKEND),$(OPENROAD_VERSION))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call top_stage,cts,env $(TOP_ENV) openroad -no_init -exit flow/top_cts.tcl)

$(TOP_DIR)/balance.stamp: FORCE $(TOP_DIR)/cts.odb $(TOP_DIR)/insertion.txt
	$(call top_stamp,$(TOP_DIR)/cts.odb $(TOP_DIR)/insertion.txt flow/top_balance.tcl $(TOP_BACKEND),$(OPENROAD_VERSION))

$(TOP_DIR)/balance.odb: $(TOP_DIR)/balance.stamp
	$(call top_stage,balance,env $(TOP_ENV) openroad -no_init -exit flow/top_balance.tcl)

$(TOP_DIR)/global_route.stamp: FORCE $(TOP_DIR)/balance.odb
	$(call top_stamp,$(TOP_DIR)/balance.odb flow/top_global_route.tcl $(TOP_BACKEND),$(OPENROAD_VERSION))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.stamp
	$(call top_stage,global_route,env $(TOP_ENV) openroad -no_init -exit flow/top_global_route.tcl)

$(TOP_DIR)/detail_route.stamp: FORCE $(TOP_DIR)/global_route.odb
	$(call top_stamp,$(TOP_DIR)/global_route.odb flow/top_detail_route.tcl $(TOP_SETTINGS),$(OPENROAD_VERSION))

$(TOP_DIR)/route.odb: $(TOP_DIR)/detail_route.stamp
	$(call top_stage,detail_route,env $(TOP_ENV) openroad -no_init -exit flow/top_detail_route.tcl)

# The ECO stage repairs the routed database on its extracted parasitics and routes the changed nets again.
$(TOP_DIR)/eco.stamp: FORCE $(TOP_DIR)/route.odb
	$(call top_stamp,$(TOP_DIR)/route.odb flow/top_eco.tcl $(TOP_BACKEND),$(OPENROAD_VERSION))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(call top_stage,eco,env $(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/top_eco.tcl)

$(TOP_DIR)/final.stamp: FORCE $(TOP_DIR)/eco.odb
	$(call top_stamp,$(TOP_DIR)/eco.odb flow/top_final.tcl $(TOP_BACKEND),$(OPENROAD_VERSION))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call top_stage,final,env $(TOP_ENV) openroad -no_init -exit flow/top_final.tcl)

# The abstract of llrc for chip integration, one corner a session; its LEF comes with the slow corner.
$(TOP_DIR)/views.stamp: FORCE $(TOP_DIR)/final.odb
	$(call top_stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef flow/top_abstract.tcl flow/pin_limits.tcl flow/settings/llrc_views.tcl $(TOP_BACKEND) \
	  $(SLICE_VIEWS)/llrc_slice_tt.lib $(ALIGNER_VIEWS)/llrc_aligner_tt.lib,$(OPENROAD_VERSION))

$(TOP_DIR)/views/llrc_ss.lib: $(TOP_DIR)/views.stamp
	$(call top_stage,views_ss,env $(TOP_ENV) CORNER=SS openroad -no_init -exit flow/top_abstract.tcl)

$(TOP_DIR)/views/llrc_tt.lib: $(TOP_DIR)/views.stamp
	$(call top_stage,views_tt,env $(TOP_ENV) CORNER=TT openroad -no_init -exit flow/top_abstract.tcl)

$(TOP_DIR)/views/llrc_ff.lib: $(TOP_DIR)/views.stamp
	$(call top_stage,views_ff,env $(TOP_ENV) CORNER=FF openroad -no_init -exit flow/top_abstract.tcl)

$(TOP_DIR)/views/llrc.lef: $(TOP_DIR)/views/llrc_ss.lib ;

# The GDS holds the partitions' final layouts, so it waits for them.
TOP_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS) $(ALIGNER_GDS)
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PARTITION_LEFS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(SLICE_GDS) $(ALIGNER_GDS) flow/top_gds.py
	$(call top_stage,gds,klayout -zz -r flow/top_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd gds="$(abspath $(TOP_GDS_FILES))" \
	  -rd def_file=$(TOP_DIR)/final.def -rd top=llrc -rd allow_empty='fakeram_.*' -rd out=$@)

# The bumps' feed points for sign-off's [power] table, kept in signoff/ with the configuration that includes them,
# and the layout picture of the README.
signoff/llrc.bumps.toml: $(TOP_DIR)/pdn.odb flow/top_bumps.tcl $(TOP_SETTINGS)
	$(call top_stage,bumps,env $(TOP_ENV) BUMPS_FILE=$(CURDIR)/$@ openroad -no_init -exit flow/top_bumps.tcl)

runs/llrc.png: $(TOP_DIR)/final.gds $(TOP_DIR)/final.def flow/top_picture.py
	$(call top_stage,picture,klayout -zz -r flow/top_picture.py -rd gds=$(TOP_DIR)/final.gds \
	  -rd def_file=$(TOP_DIR)/final.def -rd width=800 \
	  -rd lefs="$(foreach name,fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(name).lef)" -rd out=$@)

llrc-synth: $(TOP_DIR)/synth.v
llrc-floorplan: $(TOP_DIR)/floorplan.odb
llrc-pdn: $(TOP_DIR)/pdn.odb
llrc-scan: $(TOP_DIR)/scan.odb
llrc-place: $(TOP_DIR)/place.odb
llrc-stitch: $(TOP_DIR)/stitch.odb
llrc-cts: $(TOP_DIR)/cts.odb
llrc-balance: $(TOP_DIR)/balance.odb
llrc-global_route: $(TOP_DIR)/global_route.odb
llrc-detail_route: $(TOP_DIR)/route.odb
llrc-eco: $(TOP_DIR)/eco.odb
llrc-final: $(TOP_DIR)/final.odb
llrc-views: $(foreach corner,ss tt ff,$(TOP_DIR)/views/llrc_$(corner).lib)
llrc-gds: $(TOP_DIR)/final.gds
llrc-bumps: signoff/llrc.bumps.toml
llrc-picture: runs/llrc.png
llrc: llrc-gds llrc-views llrc-bumps

clean-llrc:
	rm -rf $(TOP_DIR)

# FLOORPLAN AND SCAN TARGETS
# Levels in CHECK_LEVELS are held to the plan from their databases and settings, those in CHECK_SETTINGS_ONLY
# from their settings alone.
CHECK_LEVELS ?= llrc_slice llrc_aligner llrc
CHECK_SETTINGS_ONLY ?=

.PHONY: check-floorplan check-floorplan-cases

check-floorplan:
	env CHECK_LEVELS="$(CHECK_LEVELS)" CHECK_SETTINGS_ONLY="$(CHECK_SETTINGS_ONLY)" CHECK_BUILD=$(BUILD_DIR) \
	  CHECK_SETTINGS=flow/settings openroad -no_init -exit scripts/check_floorplan.tcl

# Each bad case must make the check fail with the misses that its expected.txt lists.
check-floorplan-cases:
	@mkdir -p $(TOP_DIR)/check_cases
	@for case in tests/cases/floorplan_*; do \
	  log=$(TOP_DIR)/check_cases/$$(basename $$case).log; \
	  if env $$(cat $$case/check.env) CHECK_BUILD=$$case CHECK_SETTINGS=$$case/settings \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a bad case"; exit 1; \
	  fi; \
	  grep -q '^check_floorplan: ' $$log || { echo "$$case: the check did not finish"; tail -n 5 $$log; exit 1; }; \
	  while read -r line; do \
	    grep -qxF -- "$$line" $$log || { echo "$$case: missing '$$line'"; exit 1; }; \
	  done < $$case/expected.txt; \
	  echo "$$case: failed as expected"; \
	done

# The view pin-limit step on a small block: a good case passes and each bad case stops with its message.
.PHONY: check-pin-limits-cases
check-pin-limits-cases:
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CASE_DIR=tests/cases/pin_limits_bad OUT_DIR=$(TOP_DIR)/pin_limits_cases \
	  openroad -no_init -exit scripts/pin_limits_cases.tcl

# CONTINUOUS INTEGRATION
# Every step runs, failed or not, and the last line counts them. The slice is taken through global placement,
# which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply. The early constraint checks judge the slice on that database and the other levels on their netlists.
CI_LEVELS := llrc_slice llrc_aligner llrc
CI_CHECKS ?= lock,design,bench,mutants
CI_JOBS ?= 4
CI_DIR := $(TOP_DIR)/ci
CI_STEPS := $(foreach level,$(CI_LEVELS),signoff-$(level)) coverage flow-llrc_slice flow-llrc_aligner flow-llrc \
  $(foreach level,$(CI_LEVELS),early-$(level)) floorplan floorplan-cases pin-limits-cases

define ci_step
	@mkdir -p $(CI_DIR)
	@echo "ci $(1): started"
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	  echo "ci $(1): passed"; touch $(CI_DIR)/$(1).pass; \
	else \
	  echo "ci $(1): FAILED, the log's end:"; tail -n 25 $(CI_DIR)/$(1).log; exit 1; \
	fi
endef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@echo "ci wall time: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci $$step: not passed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(foreach level,$(CI_LEVELS),ci-signoff-$(level)):
	$(call ci_step,$(@:ci-%=%),signoff run signoff/$(@:ci-signoff-%=%).toml --only $(CI_CHECKS) -j 4 --out $(BUILD_DIR)/signoff/$(@:ci-signoff-%=%))

# Coverage runs from RTL freeze on, at the top only: every level's bench is the top's, and the top's run measures
# every module of the design from the same twelve runs.
ci-coverage:
	$(call ci_step,coverage,signoff run signoff/llrc.toml --only coverage -j 4 --out $(BUILD_DIR)/signoff/llrc_coverage)

ci-flow-llrc_slice:
	$(call ci_step,flow-llrc_slice,$(MAKE) --no-print-directory llrc_slice-global_place)

ci-flow-llrc_aligner:
	$(call ci_step,flow-llrc_aligner,$(MAKE) --no-print-directory llrc_aligner-pdn)

ci-flow-llrc:
	$(call ci_step,flow-llrc,$(MAKE) --no-print-directory llrc-synth)

ci-early-llrc_slice: ci-flow-llrc_slice
	$(call ci_step,early-llrc_slice,signoff run signoff/llrc_slice.toml -j 2 --early $(BUILD_DIR)/llrc_slice/global_place.odb)

ci-early-llrc_aligner: ci-flow-llrc_aligner
	$(call ci_step,early-llrc_aligner,signoff run signoff/llrc_aligner.toml -j 2 --early $(BUILD_DIR)/llrc_aligner/synth.v)

ci-early-llrc: ci-flow-llrc
	$(call ci_step,early-llrc,signoff run signoff/llrc.toml -j 2 --early $(TOP_DIR)/synth.v)

# The top is placed only against the partitions' placed views, which CI doesn't build, so its settings alone are held.
ci-floorplan: ci-flow-llrc_slice ci-flow-llrc_aligner
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS="llrc_slice llrc_aligner" CHECK_SETTINGS_ONLY=llrc)

ci-floorplan-cases:
	$(call ci_step,floorplan-cases,$(MAKE) --no-print-directory check-floorplan-cases)

ci-pin-limits-cases:
	$(call ci_step,pin-limits-cases,$(MAKE) --no-print-directory check-pin-limits-cases)

# ----------------------------------------------------------------------
# Makefile   Build and check targets of the talus block
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_THREADS ?= 8
export ROUTE_THREADS ?= 12

# Wires that ECO round 2 (flow/eco_slew.tcl) routes again: all or touched
export ECO_SLEW_SCOPE ?= all

# Empty keeps the RTL's default fetch queue depth, 2 or 3 overrides it
export FQ_DEPTH     ?=

DESIGN      := talus
BUILD       := build/$(DESIGN)
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs

# Start and end of every stage and sign-off run, one line each
# ("<epoch seconds> start|end <log path>"), which scripts/stage_times.py
# turns into the table of stage times
STAGE_TIMES := build/stage_times.txt
stage_time   = date -u "+%s $(1) $(2)" >> $(STAGE_TIMES)

YOSYS       ?= yosys
OPENROAD    ?= openroad -exit -no_init -no_splash

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES   := $(sort $(wildcard rtl/*.sv))
endif

COMMON      := flow/common.tcl
# The flow stages read the functional constraints only; the shift mode's
# are read by the sign-off alone
SDC_FILES   := flow/talus_func.sdc
PIN_FILES   := flow/pins/north.pins flow/pins/south.pins flow/pins/west.pins

SYNTH_IN     = flow/synth.tcl $(COMMON) $(RTL_FILES) $(wildcard design.json)
FLOORPLAN_IN = flow/floorplan.tcl $(COMMON) $(SDC_FILES) $(PIN_FILES) $(BUILD)/1_synth.v
PDN_IN       = flow/pdn.tcl $(COMMON) $(SDC_FILES) $(BUILD)/2_floorplan.odb
SCAN_IN      = flow/scan.tcl $(COMMON) $(SDC_FILES) $(BUILD)/3_pdn.odb
PLACE_IN     = flow/place.tcl $(COMMON) $(SDC_FILES) $(BUILD)/4_scan.odb
STITCH_IN    = flow/stitch.tcl $(COMMON) $(SDC_FILES) $(BUILD)/5_place.odb
CTS_IN       = flow/cts.tcl $(COMMON) $(SDC_FILES) $(BUILD)/6_stitch.odb
ROUTE_IN     = flow/route.tcl $(COMMON) $(SDC_FILES) $(BUILD)/7_cts.odb
DETAIL_IN    = flow/detail.tcl $(COMMON) $(BUILD)/8_global.odb
ECO_IN       = flow/eco.tcl flow/eco_route.tcl flow/eco_ports.tcl flow/eco_skew.tcl flow/routed.tcl $(COMMON) $(SDC_FILES) $(BUILD)/8_route.odb
ECO_SLEW_IN  = flow/eco_slew.tcl flow/eco_split.tcl flow/eco_route.tcl flow/eco_ports.tcl flow/eco_skew.tcl flow/routed.tcl flow/eco_probe.tcl $(COMMON) $(SDC_FILES) $(BUILD)/9_eco.odb
# ECO round 3 reads the extraction that ECO round 2 writes of its database
ECO_HOLD_IN  = flow/eco_hold.tcl flow/eco_swap.tcl flow/routed.tcl $(COMMON) $(SDC_FILES) $(BUILD)/9_eco_slew.odb $(BUILD)/9_eco_slew_after.spef
FINAL_IN     = flow/final.tcl flow/final_timing.tcl flow/finish.tcl flow/routed.tcl flow/eco_ports.tcl $(COMMON) $(SDC_FILES) $(BUILD)/9_eco_hold.odb

# Content stamps. A stage reruns when the content of its inputs changes,
# never on dates alone. The recipe rewrites a stamp only when the hash of
# the stage's inputs differs from the one recorded, so its date moves only
# with content. Settings that change the result are hashed with the files.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "FQ_DEPTH=$(FQ_DEPTH) FLOW_THREADS=$(FLOW_THREADS)$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_IN))

$(STAMPS)/floorplan.sha: FORCE | $(BUILD)/1_synth.v
	$(call content_stamp,$(FLOORPLAN_IN))

$(STAMPS)/pdn.sha: FORCE | $(BUILD)/2_floorplan.odb
	$(call content_stamp,$(PDN_IN))

$(STAMPS)/scan.sha: FORCE | $(BUILD)/3_pdn.odb
	$(call content_stamp,$(SCAN_IN))

$(STAMPS)/place.sha: FORCE | $(BUILD)/4_scan.odb
	$(call content_stamp,$(PLACE_IN))

$(STAMPS)/stitch.sha: FORCE | $(BUILD)/5_place.odb
	$(call content_stamp,$(STITCH_IN))

$(STAMPS)/cts.sha: FORCE | $(BUILD)/6_stitch.odb
	$(call content_stamp,$(CTS_IN))

$(STAMPS)/route.sha: FORCE | $(BUILD)/7_cts.odb
	$(call content_stamp,$(ROUTE_IN))

$(STAMPS)/detail.sha: FORCE | $(BUILD)/8_global.odb
	$(call content_stamp,$(DETAIL_IN), ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/eco.sha: FORCE | $(BUILD)/8_route.odb
	$(call content_stamp,$(ECO_IN), ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/eco_slew.sha: FORCE | $(BUILD)/9_eco.odb
	$(call content_stamp,$(ECO_SLEW_IN), ROUTE_THREADS=$(ROUTE_THREADS) ECO_SLEW_SCOPE=$(ECO_SLEW_SCOPE))

$(STAMPS)/eco_hold.sha: FORCE | $(BUILD)/9_eco_slew.odb
	$(call content_stamp,$(ECO_HOLD_IN))

$(STAMPS)/final.sha: FORCE | $(BUILD)/9_eco_hold.odb
	$(call content_stamp,$(FINAL_IN))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

#   synth        Yosys synthesis           build/talus/1_synth.v
#   floorplan    outline, macros, pins     build/talus/2_floorplan.odb
#   pdn          power grid                build/talus/3_pdn.odb
#   scan         scan flop swap            build/talus/4_scan.odb
#   place        placement and repair      build/talus/5_place.odb
#   stitch       scan chains by location   build/talus/6_stitch.odb
#   cts          clock trees and repair    build/talus/7_cts.odb
#   route        global route and repair   build/talus/8_global.odb
#   detail       detailed route            build/talus/8_route.odb
#   eco          repair on extracted wires build/talus/9_eco.odb
#   eco-slew     slew repair, new wires    build/talus/9_eco_slew.odb
#   eco-hold     hold by threshold swaps   build/talus/9_eco_hold.odb
#   final        fill, views and stream    build/talus/final.odb, final.def, final.v
#   gds          the streamed layout       build/talus/final.gds
#   floorplan-picture  macros and cells by unit  runs/floorplan.png
#   signoff      rev A and rev B to GDS and views, signoff and the project's checks
#   signoff-reva rev A alone
#   check-memory RAM and swap for signoff at SIGNOFF_JOBS cores (by default
#                the largest count up to 2 that the machine holds)
#   flow-ci      the flow through placement
#   ci           checks run on every landing
#   sim          testbench runs
#   model        Murphi models
#   clean        remove build/talus

.PHONY: synth floorplan pdn scan place stitch flow-ci

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
stitch:    $(BUILD)/6_stitch.odb
cts:       $(BUILD)/7_cts.odb
route:     $(BUILD)/8_global.odb
detail:    $(BUILD)/8_route.odb
eco:       $(BUILD)/9_eco.odb
eco-slew:  $(BUILD)/9_eco_slew.odb
eco-hold:  $(BUILD)/9_eco_hold.odb
final:     $(BUILD)/final.odb
gds:       $(BUILD)/final.gds
flow-ci:   place

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/1_synth)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log
	@$(call stage_time,end,$(LOGS)/1_synth)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/2_floorplan)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
	@$(call stage_time,end,$(LOGS)/2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/3_pdn)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	@$(call stage_time,end,$(LOGS)/3_pdn)

$(BUILD)/4_scan.odb: $(STAMPS)/scan.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/4_scan)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/4_scan.log
	@$(call stage_time,end,$(LOGS)/4_scan)

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/5_place)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log
	@$(call stage_time,end,$(LOGS)/5_place)

$(BUILD)/6_stitch.odb: $(STAMPS)/stitch.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/6_stitch)
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/6_stitch.log
	@$(call stage_time,end,$(LOGS)/6_stitch)

.PHONY: cts route detail eco eco-slew eco-hold final gds

$(BUILD)/7_cts.odb: $(STAMPS)/cts.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/7_cts)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log
	@$(call stage_time,end,$(LOGS)/7_cts)

$(BUILD)/8_global.odb: $(STAMPS)/route.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/8_route)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/8_route.log
	@$(call stage_time,end,$(LOGS)/8_route)

$(BUILD)/8_route.odb: $(STAMPS)/detail.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/8_detail)
	$(OPENROAD) flow/detail.tcl 2>&1 | tee $(LOGS)/8_detail.log
	@$(call stage_time,end,$(LOGS)/8_detail)

$(BUILD)/9_eco.odb: $(STAMPS)/eco.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/9_eco)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/9_eco.log
	@$(call stage_time,end,$(LOGS)/9_eco)

$(BUILD)/9_eco_slew.odb: $(STAMPS)/eco_slew.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/9_eco_slew)
	$(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(LOGS)/9_eco_slew.log
	@$(call stage_time,end,$(LOGS)/9_eco_slew)

$(BUILD)/9_eco_hold.odb: $(STAMPS)/eco_hold.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/9_eco_hold)
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/9_eco_hold.log
	@$(call stage_time,end,$(LOGS)/9_eco_hold)

# One run writes the database, DEF, netlist, GDS and the layout picture
$(BUILD)/final.odb $(BUILD)/final.gds &: $(STAMPS)/final.sha
	@mkdir -p $(LOGS)
	@$(call stage_time,start,$(LOGS)/10_final)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/10_final.log
	@$(call stage_time,end,$(LOGS)/10_final)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: ci clean

# The function checks run beside the flow, each sign-off run in a folder
# of its own. Every step runs; the last line counts them.
CI_OUT := build/signoff

ci:
	@mkdir -p $(CI_OUT) $(LOGS)
	@passed=0; failed=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out $(CI_OUT)/ci-function > $(LOGS)/ci-function.log 2>&1 & function_job=$$!; \
	step() { name=$$1; shift; if "$$@"; then passed=$$((passed+1)); echo "ci: $$name passed"; \
	  else failed=$$((failed+1)); echo "ci: $$name FAILED"; fi; }; \
	step flow $(MAKE) --no-print-directory flow-ci; \
	step early signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_place.odb -j 8 --out $(CI_OUT)/ci-early; \
	step floorplan $(OPENROAD) scripts/check_floorplan.tcl; \
	step function wait $$function_job; \
	tail -n 12 $(LOGS)/ci-function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off outside CI. Rev A is signed off first, then the rev B ECO
# is run on its database and signed off. The own checks run even when
# signoff fails, so that one run lists every miss, and the summary at the
# end judges both against signoff/pending. SIGNOFF_FLAGS passes flags to
# both signoff runs, such as --record to rewrite runs/signoff.csv from a
# closing run.
.PHONY: signoff signoff-reva signoff-run-reva check-memory

SIGNOFF_FLAGS ?=

# Cores of a full sign-off run: the largest count up to SIGNOFF_JOBS_MAX
# that the machine's RAM and swap hold by scripts/check_memory.py's
# figures (43 GiB for -j 1, 60 GiB for -j 2), so a 48 GB machine without
# swap runs at -j 1. A count given on the command line or in the
# environment is kept, and the memory check holds the machine to it.
SIGNOFF_JOBS_MAX ?= 2
ifeq ($(origin SIGNOFF_JOBS),undefined)
SIGNOFF_JOBS := $(shell python3 scripts/check_memory.py --fit $(SIGNOFF_JOBS_MAX))
endif

# The memory check runs ahead of the first stage. signoff runs it once and
# clears MEMORY_CHECK for the revisions, which take its job count.
MEMORY_CHECK ?= check-memory

check-memory:
	python3 scripts/check_memory.py $(SIGNOFF_JOBS)

# Results that each revision leaves in its build folder for the summary
SIGNOFF_RESULTS := signoff.log signoff.status own_checks.status

# Pending-list key of each own check
OWN_CHECK_KEYS := check-scan-shift=scan_shift \
                  check-reset-x=reset_xcheck \
                  check-targets=check_targets \
                  check-clocks=check_clocks

SIGNOFF_SUMMARY = python3 scripts/signoff_summary.py --pending signoff/pending $(addprefix --key ,$(OWN_CHECK_KEYS))

# A revision's run fails only when its database or views can't be built.
# Rev B is then skipped after rev A, because it would start the same
# stages again on its way to rev A's database.
signoff: check-memory
	@rm -f $(addprefix $(BUILD)/,$(SIGNOFF_RESULTS)) $(addprefix $(REVB)/,$(SIGNOFF_RESULTS))
	@mkdir -p build; $(call stage_time,start,make-signoff)
	-$(MAKE) --no-print-directory signoff-run-reva MEMORY_CHECK= SIGNOFF_JOBS=$(SIGNOFF_JOBS) && $(MAKE) --no-print-directory signoff-run-revb MEMORY_CHECK= SIGNOFF_JOBS=$(SIGNOFF_JOBS)
	@$(call stage_time,end,make-signoff)
	@python3 scripts/stage_times.py $(STAGE_TIMES)
	@$(SIGNOFF_SUMMARY) --revision A=$(BUILD) --revision B=$(REVB)

signoff-reva: signoff-run-reva
	@$(SIGNOFF_SUMMARY) --revision A=$(BUILD)

signoff-run-reva: $(MEMORY_CHECK) .WAIT gds views
	@rm -f $(addprefix $(BUILD)/,$(SIGNOFF_RESULTS))
	@$(call stage_time,start,$(BUILD)/signoff)
	status=0; signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) 2>&1 | tee $(BUILD)/signoff.log || status=$$?; echo $$status > $(BUILD)/signoff.status
	@$(call stage_time,end,$(BUILD)/signoff)
	-$(MAKE) --no-print-directory own-checks

# Project checks. Each is a target of its own. own-checks runs them all,
# writes a result line for each that the summary reads, and fails if any
# fails.
OWN_CHECKS += check-scan-shift check-reset-x check-targets check-clocks

.PHONY: own-checks check-scan-shift check-reset-x check-targets check-clocks

# Checks of list $(1), results to file $(2)
define own_checks
	@mkdir -p $(dir $(2))
	@failed=""; rm -f $(2).new; \
	for check in $(1); do \
	  result=pass; \
	  $(MAKE) --no-print-directory $$check || { result=fail; failed="$$failed $$check"; }; \
	  echo "$$check $$result" >> $(2).new; \
	done; \
	mv $(2).new $(2); \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi
endef

own-checks:
	$(call own_checks,$(OWN_CHECKS),$(BUILD)/own_checks.status)

check-scan-shift:
	python3 scripts/scan_shift.py

check-reset-x:
	python3 scripts/reset_xcheck.py

check-targets:
	$(OPENROAD) scripts/check_targets.tcl

check-clocks:
	$(OPENROAD) scripts/check_clocks.tcl

# Readable floorplan picture of the final database for the README
# (runs/floorplan.png, committed, regenerated here)
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/final.odb
	PICTURE_DEF=$(BUILD)/final.def QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/floorplan_picture.py

# IR feed points for the sign-off power check (committed, regenerated here)
.PHONY: power-sources
power-sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) scripts/power_sources.tcl

clean:
	rm -rf $(BUILD)

# Testbench (sim) and Murphi models (model)
-include tb/bench.mk
-include model/murphi/model.mk

# Hand-off views of both revisions and the rev B I/O ECO
-include flow/views.mk
-include eco/revb.mk

# ----------------------------------------------------------------------
# revb.mk   Rev B I/O ECO on the rev A routed database
# ----------------------------------------------------------------------

REVB        := build/talus_revb
REVB_STAMPS := $(REVB)/stamps
REVB_LOGS   := $(REVB)/logs

# Both stages read the incremental routing procs, whose detailed route
# runs on ROUTE_THREADS
REVB_PINS_IN  = eco/revb.tcl flow/eco_route.tcl $(COMMON) $(SDC_FILES) flow/pins/east_rev_b.pins $(BUILD)/final.odb
REVB_FINAL_IN = eco/revb_final.tcl flow/eco_route.tcl flow/eco_swap.tcl flow/finish.tcl flow/routed.tcl $(COMMON) $(SDC_FILES) $(REVB)/1_pins.odb $(REVB)/1_pins.spef

$(REVB_STAMPS)/pins.sha: FORCE | $(BUILD)/final.odb
	@mkdir -p $(REVB_STAMPS)
	$(call content_stamp,$(REVB_PINS_IN), ROUTE_THREADS=$(ROUTE_THREADS))

$(REVB_STAMPS)/final.sha: FORCE | $(REVB)/1_pins.odb
	@mkdir -p $(REVB_STAMPS)
	$(call content_stamp,$(REVB_FINAL_IN), ROUTE_THREADS=$(ROUTE_THREADS))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

#   revb                 pin move, repair, fill and stream   build/talus_revb/final.odb, final.gds
#   signoff-revb         the ECO and its views, signoff at the rev B limits, the own checks below
#   check-frozen-macros  macro places and supply shapes of rev B against rev A
#   floorplan-picture-revb  runs/floorplan_revb.png from the rev B DEF

.PHONY: revb signoff-revb check-frozen-macros

revb: $(REVB)/final.gds

# Pin move, edge buffers and the reroute of the touched nets, with the
# extracted parasitics that the repair stage reads
$(REVB)/1_pins.odb: $(REVB_STAMPS)/pins.sha
	@mkdir -p $(REVB_LOGS)
	@$(call stage_time,start,$(REVB_LOGS)/1_pins)
	$(OPENROAD) eco/revb.tcl 2>&1 | tee $(REVB_LOGS)/1_pins.log
	@$(call stage_time,end,$(REVB_LOGS)/1_pins)

# Repair on those parasitics, fill, database, DEF, netlist and GDS
$(REVB)/final.odb $(REVB)/final.gds &: $(REVB_STAMPS)/final.sha
	@mkdir -p $(REVB_LOGS)
	@$(call stage_time,start,$(REVB_LOGS)/2_final)
	$(OPENROAD) eco/revb_final.tcl 2>&1 | tee $(REVB_LOGS)/2_final.log
	@$(call stage_time,end,$(REVB_LOGS)/2_final)

# As for rev A, the own checks run even when signoff fails, so that one
# run lists every miss
.PHONY: signoff-run-revb
signoff-revb: signoff-run-revb
	@$(SIGNOFF_SUMMARY) --revision B=$(REVB)

signoff-run-revb: $(MEMORY_CHECK) .WAIT revb views-revb
	@rm -f $(addprefix $(REVB)/,$(SIGNOFF_RESULTS))
	@$(call stage_time,start,$(REVB)/signoff)
	status=0; signoff run signoff/$(DESIGN)_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_revb 2>&1 | tee $(REVB)/signoff.log || status=$$?; echo $$status > $(REVB)/signoff.status
	@$(call stage_time,end,$(REVB)/signoff)
	-$(MAKE) --no-print-directory own-checks-revb

# The rev A checks on the rev B database, and the frozen macros and grid
OWN_CHECKS_REVB := check-scan-shift-revb check-reset-x check-targets-revb check-clocks-revb check-frozen-macros

OWN_CHECK_KEYS  += check-scan-shift-revb=scan_shift \
                   check-targets-revb=check_targets \
                   check-clocks-revb=check_clocks \
                   check-frozen-macros=check_frozen_macros

.PHONY: own-checks-revb check-scan-shift-revb check-targets-revb check-clocks-revb

own-checks-revb:
	$(call own_checks,$(OWN_CHECKS_REVB),$(REVB)/own_checks.status)

check-scan-shift-revb:
	python3 scripts/scan_shift.py $(REVB)/final.v

check-targets-revb:
	TARGETS_REVISION=B TARGETS_DB=$(REVB)/final.odb $(OPENROAD) scripts/check_targets.tcl

check-clocks-revb:
	CLOCKS_DB=$(REVB)/final.odb CLOCKS_SPEF=$(REVB)/final.spef CLOCKS_REPORT=$(REVB)/check_clocks.txt \
	  $(OPENROAD) scripts/check_clocks.tcl

check-frozen-macros:
	$(OPENROAD) scripts/check_frozen_macros.tcl

# Readable floorplan picture of the rev B database (runs/floorplan_revb.png,
# committed, regenerated here by scripts/floorplan_picture.py)
.PHONY: floorplan-picture-revb
floorplan-picture-revb: $(REVB)/final.odb
	PICTURE_DEF=$(REVB)/final.def PICTURE_PNG=runs/floorplan_revb.png QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/floorplan_picture.py

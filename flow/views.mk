# ----------------------------------------------------------------------
# views.mk   Hand-off views of rev A and rev B
# ----------------------------------------------------------------------

# LEF, GDS, netlist, SPEF, SDC and pin files come from one session, and
# each Liberty model from a session of its own corner
VIEW_CORNERS := ss tt ff
VIEWS_IN      = flow/views.tcl $(COMMON) flow/talus_func.sdc flow/talus_shift.sdc $(sort $(wildcard flow/pins/*.pins))

# Stamp and views of the revision built in folder $(1)
define view_rules
$(1)/stamps/views.sha: FORCE | $(1)/final.odb
	@mkdir -p $(1)/stamps
	$$(call content_stamp,$(VIEWS_IN) $(1)/final.odb)

$(1)/views/talus.lef: $(1)/stamps/views.sha
	@mkdir -p $(1)/logs
	@$(call stage_time,start,$(1)/logs/views)
	VIEWS_BUILD=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views.log
	@$(call stage_time,end,$(1)/logs/views)

$(1)/views/talus_%.lib: $(1)/stamps/views.sha
	@mkdir -p $(1)/logs
	@$(call stage_time,start,$(1)/logs/views_$$*)
	VIEWS_BUILD=$(1) VIEWS_CORNER=$$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$*.log
	@$(call stage_time,end,$(1)/logs/views_$$*)
endef

$(eval $(call view_rules,$(BUILD)))
$(eval $(call view_rules,build/talus_revb))

#   views        rev A views     build/talus/views/
#   views-revb   rev B views     build/talus_revb/views/

.PHONY: views views-revb

views:      $(BUILD)/views/talus.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/talus_$(corner).lib)
views-revb: build/talus_revb/views/talus.lef $(foreach corner,$(VIEW_CORNERS),build/talus_revb/views/talus_$(corner).lib)

# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both revisions
# ----------------------------------------------------------------------------

# The Makefile reads this file before it names its folders and levels, so the
# targets take their names from here (BUILD on make's command line still
# moves them), and the prerequisites that need the Makefile's functions wait
# for the second expansion.
HANDOFF_BUILD   := $(or $(BUILD),build)
HANDOFF         := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_TOP     := brx
HANDOFF_PART    := brx_port
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

.PHONY: handoff handoff-A handoff-B handoff-test
handoff: handoff-A handoff-B

# ============================================================== Sources =====

# Every view leaves the list of files that it was made from under the work
# folder, and the manifest takes their checksums from there
handoff_from     = $(patsubst $(HANDOFF)/%,$(HANDOFF_WORK)/%,$@).from
handoff_note     = mkdir -p $(dir $(handoff_from)) && printf '%s\n' $(1) > $(handoff_from)
handoff_copy     = mkdir -p $(@D) && cp $< $@ && $(call handoff_note,$<)
handoff_kit_libs = $(LIBS_$(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))) $(MACRO_LIBS)

# $(1) revision
handoff_views    = $(foreach level,$(HANDOFF_TOP) $(HANDOFF_PART),$(addprefix $(HANDOFF)/$(1)/$(level)/$(level),\
                     .gds .lef .v _pins.csv $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
                     $(HANDOFF_MODES:%=_%.sdc)))

# ========================================================= Both levels =====

# $(1) revision, $(2) level, $(3) layout folder
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_BUILD)/$(3)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_BUILD)/$(3)/final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: constraints/$(2)_%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(2)/$(2)_pins.csv: $(HANDOFF_BUILD)/$(3)/final.def scripts/pin_plan.py
	mkdir -p $$(@D) && python3 scripts/pin_plan.py $$< -o $$@
	$$(call handoff_note,$$^)
endef

# ============================================================ Partition =====

# The partition's views are those that the top was laid out with. Each
# corner's extraction is written by the session of that corner's model.
# $(1) revision, $(2) layout folder
define handoff_partition
$(HANDOFF)/$(1)/$(HANDOFF_PART)/$(HANDOFF_PART).lef: $(HANDOFF_BUILD)/$(2)/$(HANDOFF_PART).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(HANDOFF_PART)/$(HANDOFF_PART)_%.lib: $(HANDOFF_BUILD)/$(2)/$(HANDOFF_PART)_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(HANDOFF_PART)/$(HANDOFF_PART)_%.spef: $(HANDOFF_BUILD)/$(2)/$(HANDOFF_PART)_%.lib
	mkdir -p $$(@D) && cp $(HANDOFF_BUILD)/$(2)/views_$$*.spef $$@
	$$(call handoff_note,$(HANDOFF_BUILD)/$(2)/views_$$*.spef)
endef

# ================================================================== Top =====

# The kit has one set of extraction rules, so every corner's SPEF of the top
# is the last stage's extraction. Each corner's model is written in a session
# of its own with the partition's model of the same corner.
# $(1) revision, $(2) layout folder, $(3) partition's layout folder
define handoff_top
$(HANDOFF)/$(1)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: $(HANDOFF_BUILD)/$(2)/$$$$(call last_stage,$(2)).odb \
    flow/$(HANDOFF_TOP)/views.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call FLOW_ENV,$(2)) DB_IN=$$< VIEW_DIR=$$(@D) \
	  $$(call run_pnr,flow/$(HANDOFF_TOP)/views.tcl,$(HANDOFF_WORK)/$(1)/$(HANDOFF_TOP)_views_lef.log)
	$$(call handoff_note,$$^)

$(HANDOFF)/$(1)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_BUILD)/$(2)/$$$$(call last_stage,$(2)).odb \
    $(HANDOFF_BUILD)/$(2)/$$$$(call last_stage,$(2)).spef $(HANDOFF_BUILD)/$(3)/$(HANDOFF_PART)_%.lib \
    $(HANDOFF_WORK)/$(HANDOFF_TOP)_views.sdc flow/$(HANDOFF_TOP)/views.tcl $$$$(call handoff_kit_libs,$$$$*)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call FLOW_ENV,$(2)) CORNER=$$* DB_IN=$$< VIEW_SPEF=$$(word 2,$$^) \
	  VIEW_SDC=$(HANDOFF_WORK)/$(HANDOFF_TOP)_views.sdc VIEW_DIR=$$(@D) \
	  $$(call run_pnr,flow/$(HANDOFF_TOP)/views.tcl,$(HANDOFF_WORK)/$(1)/$(HANDOFF_TOP)_views_$$*.log)
	$$(call handoff_note,$$^)

$(HANDOFF)/$(1)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_BUILD)/$(2)/$$$$(call last_stage,$(2)).spef
	$$(handoff_copy)
endef

# The models leave out the input drivers, which would count into every arc
$(HANDOFF_WORK)/$(HANDOFF_TOP)_views.sdc: constraints/$(HANDOFF_TOP)_func.sdc
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

# ============================================================= Revision =====

# README, manifest and the check that the views agree, once all are made
# $(1) revision, $(2) top's layout folder, $(3) partition's layout folder
define handoff_revision
$(HANDOFF)/$(1)/README.rst $(HANDOFF)/$(1)/MANIFEST.tsv &: $(call handoff_views,$(1)) scripts/handoff_record.py
	python3 scripts/handoff_record.py $(HANDOFF)/$(1) --revision $(1) --sources $(HANDOFF_WORK)/$(1) \
	  --top $(HANDOFF_TOP) --partition $(HANDOFF_PART) \
	  --stage $(HANDOFF_TOP)=$$(call last_stage,$(2)) --stage $(HANDOFF_PART)=$$(call last_stage,$(3))

$(HANDOFF)/$(1)/views_check.log: $(call handoff_views,$(1)) scripts/check_views.py
	python3 scripts/check_views.py $(HANDOFF)/$(1) --levels $(HANDOFF_TOP) $(HANDOFF_PART) \
	  --corners $(HANDOFF_CORNERS) | tee $$@

handoff-$(1): $(HANDOFF)/$(1)/README.rst $(HANDOFF)/$(1)/MANIFEST.tsv $(HANDOFF)/$(1)/views_check.log
endef

$(foreach rev,A B,$(eval $(call handoff_level,$(rev),$(HANDOFF_TOP),$(HANDOFF_TOP)$(if $(filter B,$(rev)),_revb))))
$(foreach rev,A B,$(eval $(call handoff_level,$(rev),$(HANDOFF_PART),$(HANDOFF_PART)$(if $(filter B,$(rev)),_revb))))
$(eval $(call handoff_partition,A,$(HANDOFF_PART)))
$(eval $(call handoff_partition,B,$(HANDOFF_PART)_revb))
$(eval $(call handoff_top,A,$(HANDOFF_TOP),$(HANDOFF_PART)))
$(eval $(call handoff_top,B,$(HANDOFF_TOP)_revb,$(HANDOFF_PART)_revb))
$(eval $(call handoff_revision,A,$(HANDOFF_TOP),$(HANDOFF_PART)))
$(eval $(call handoff_revision,B,$(HANDOFF_TOP)_revb,$(HANDOFF_PART)_revb))

# ================================================================= Test =====

# The check must fail on revision A's views with one pin of the partition's
# slow model renamed
HANDOFF_BAD := $(HANDOFF_WORK)/bad_pin
handoff-test: $(call handoff_views,A)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -rs $(abspath $(HANDOFF)/A/$(HANDOFF_TOP) $(HANDOFF)/A/$(HANDOFF_PART)) $(HANDOFF_BAD)/
	rm $(HANDOFF_BAD)/$(HANDOFF_PART)/$(HANDOFF_PART)_slow.lib
	sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF)/A/$(HANDOFF_PART)/$(HANDOFF_PART)_slow.lib \
	  > $(HANDOFF_BAD)/$(HANDOFF_PART)/$(HANDOFF_PART)_slow.lib
	if cmp -s $(HANDOFF)/A/$(HANDOFF_PART)/$(HANDOFF_PART)_slow.lib $(HANDOFF_BAD)/$(HANDOFF_PART)/$(HANDOFF_PART)_slow.lib; then \
	  echo "handoff-test: no pin scan_en to rename"; exit 1; fi
	if python3 scripts/check_views.py $(HANDOFF_BAD) --levels $(HANDOFF_TOP) $(HANDOFF_PART) \
	    > $(HANDOFF_BAD)/views_check.log; then \
	  cat $(HANDOFF_BAD)/views_check.log; echo "handoff-test: the check passed a renamed pin"; exit 1; fi
	grep 'scan_enable' $(HANDOFF_BAD)/views_check.log
	@echo "handoff-test: the check failed on the renamed pin, as it must"

# ----------------------------------------------------------------------------
# eco2.mk : ECO 2, metal-only change of the partition on release 1.3
# ----------------------------------------------------------------------------

# ECO 2 changes the partition's soft bits. Its patches go on a copy of the
# frozen files after ECO 1's, so the patched design holds both changes. Each
# revision's partition is changed on its released layout, and the ECO 1 top
# of the same revision is signed off again with the changed partition.
ECO2         := eco2
ECO2_DIR     := $(BUILD)/$(ECO2)
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/$(ECO2)/rtl.patch $(wildcard eco/$(ECO2)/bench.patch)
ECO2_PARTS   := $(PARTITION)_$(ECO2) $(PARTITION)_revb_$(ECO2)
ECO2_TOPS    := $(TOP)_$(ECO2) $(TOP)_revb_$(ECO2)
eco2_base    = $(patsubst %_$(ECO2),%,$(1))

.PHONY: eco2-src eco2-synth eco2-cones

# ============================================================ Sources =====

# The key names its own text, since a key takes the KEY_TEXT of the target
# that asks for it and the synthesis keys set theirs
$(ECO2_DIR)/src.key: KEY_FILES = $(ECO1_FROZEN) $(ECO2_PATCHES) scripts/eco_design.py
$(ECO2_DIR)/src.key: KEY_TEXT = eco2 sources
$(ECO2_SRC)/done: $(ECO2_DIR)/src.key
	rm -rf $(@D) && mkdir -p $(@D)/tests
	cp --parents $(ECO1_FROZEN) $(@D)/
	cp -r tests/cases $(@D)/tests/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(@D) < $$patch; done
	cd $(@D) && python3 model/make_cases.py > make_cases.log
	python3 scripts/eco_design.py $(@D)/design.json $(@D) > $(ECO2_DIR)/design.json
	python3 scripts/eco_design.py $(@D)/designs/$(PARTITION).json $(@D) > $(ECO2_DIR)/$(PARTITION).json
	touch $@
eco2-src: $(ECO2_SRC)/done

ECO2_RTL           = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_RTL_PARTITION = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_$(PARTITION)))

# ========================================================== Synthesis =====

# The patched partition is synthesized as the base was. Its netlist is what
# the ECO layouts are proved against and what the cone comparison reads.
$(ECO2_DIR)/$(PARTITION)/synth.key: KEY_FILES = $(ECO2_RTL_PARTITION) constraints/$(PARTITION)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(ECO2_DIR)/$(PARTITION)/synth.key: $(ECO2_SRC)/done
$(ECO2_DIR)/$(PARTITION)/synth.key: KEY_TEXT = $(SYNTH_EFFORT)
$(ECO2_DIR)/$(PARTITION)/synth.v: $(ECO2_DIR)/$(PARTITION)/synth.key
	@$(call run_synth,$(PARTITION),$(ECO2_RTL_PARTITION),constraints/$(PARTITION)_func.sdc,$(@D),)
	@cat $(@D)/cells.txt

# The top's own logic is ECO 1's, so its patched synthesis is ECO 1's
$(ECO2_DIR)/$(TOP)/synth.key: KEY_FILES = $(ECO2_RTL) constraints/$(TOP)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(ECO2_DIR)/$(TOP)/synth.key: $(ECO2_SRC)/done
$(ECO2_DIR)/$(TOP)/synth.key: KEY_TEXT = $(SYNTH_EFFORT)
$(ECO2_DIR)/$(TOP)/synth.v: $(ECO2_DIR)/$(TOP)/synth.key
	@$(call run_synth,$(TOP),$(ECO2_RTL),constraints/$(TOP)_func.sdc,$(@D),$(PARTITION))
	@cat $(@D)/cells.txt
eco2-synth: $(ECO2_DIR)/$(PARTITION)/synth.v $(ECO2_DIR)/$(TOP)/synth.v

$(ECO2_DIR)/cones.txt: $(BUILD)/$(PARTITION)/synth.v $(ECO2_DIR)/$(PARTITION)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --liberty "$(LIBS_SLOW)" $(BUILD)/$(PARTITION)/synth.v $(ECO2_DIR)/$(PARTITION)/synth.v > $@.new
	mv $@.new $@
	@cat $@
eco2-cones: $(ECO2_DIR)/cones.txt

# ============================================================= Layout =====

# Each revision's partition changes on its released routed layout, from
# which its views are written again. The stage runs with four threads, as
# the partition's layout does.
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/eco2.key: KEY_FILES = flow/$(PARTITION)/eco2.tcl flow/$(PARTITION)/setup.tcl $(wildcard flow/common/*.tcl) \
    $(BUILD)/$(call eco2_base,$(layout))/final.def $(ECO2_DIR)/cones.txt constraints/$(PARTITION)_func.sdc \
    constraints/$(PARTITION)_shift.sdc tools/tools.mk))
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/eco2.key: $(BUILD)/$(call eco2_base,$(layout))/final.def $(ECO2_DIR)/cones.txt))
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/eco2.odb: override THREADS := 4))
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/eco2.odb: $(BUILD)/$(layout)/eco2.key ; \
	$(call FLOW_ENV,$(call eco2_base,$(layout))) OUT_DIR=$(BUILD)/$(layout) THREADS=4 \
	  BASE_DB=$(BUILD)/$(call eco2_base,$(layout))/$(call last_stage,$(call eco2_base,$(layout))).odb \
	  CONES=$(ECO2_DIR)/cones.txt \
	  $$(call run_pnr,flow/$(PARTITION)/eco2.tcl,$(BUILD)/$(layout)/eco2.log)))

$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/final.def: $(BUILD)/$(layout)/eco2.odb ; cp $(BUILD)/$(layout)/eco2.def $$@))
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/final.v: $(BUILD)/$(layout)/eco2.odb ; \
	DB_IN=$$< NETLIST_OUT=$$@ $$(call run_pnr,tools/write_netlist.tcl,$$(@D)/final_netlist.log)))

# Views of the changed partition, each corner's timing model in a session of
# its own, from the base's view constraints
$(foreach layout,$(ECO2_PARTS),$(eval \
$(BUILD)/$(layout)/$(PARTITION).lef: $(BUILD)/$(layout)/eco2.odb flow/$(PARTITION)/views.tcl ; \
	$(call FLOW_ENV,$(call eco2_base,$(layout))) OUT_DIR=$(BUILD)/$(layout) DB_IN=$(BUILD)/$(layout)/eco2.odb \
	  $$(call run_pnr,flow/$(PARTITION)/views.tcl,$(BUILD)/$(layout)/views_lef.log)))
$(foreach layout,$(ECO2_PARTS),$(foreach corner,$(VIEW_CORNERS),$(eval \
$(BUILD)/$(layout)/$(PARTITION)_$(corner).lib: $(BUILD)/$(layout)/eco2.odb $(BUILD)/$(call eco2_base,$(layout))/views.sdc ; \
	$(call FLOW_ENV,$(call eco2_base,$(layout))) OUT_DIR=$(BUILD)/$(layout) DB_IN=$(BUILD)/$(layout)/eco2.odb \
	  VIEW_SDC=$(BUILD)/$(call eco2_base,$(layout))/views.sdc CORNER=$(corner) \
	  $$(call run_pnr,flow/$(PARTITION)/views.tcl,$(BUILD)/$(layout)/views_$(corner).log))))

.PHONY: eco2-layout
eco2-layout: $(foreach layout,$(ECO2_PARTS),$(BUILD)/$(layout)/final.gds $(BUILD)/$(layout)/final.v \
               $(BUILD)/$(layout)/$(PARTITION).lef $(call PARTITION_VIEWS,$(layout)))

# The ECO 1 top of each revision is the top of ECO 2 as it stands. Its
# database, netlist and DEF are ECO 1's, and only its GDS is merged again,
# with the changed partition.
$(foreach layout,$(ECO2_TOPS),$(foreach file,eco2.odb eco2.def eco2.spef,$(eval \
$(BUILD)/$(layout)/$(file): $(BUILD)/$(call eco2_base,$(layout))_$(ECO1)/eco1.odb ; \
	mkdir -p $$(@D) && cp $(BUILD)/$(call eco2_base,$(layout))_$(ECO1)/$(subst eco2,eco1,$(file)) $$@)))
$(foreach layout,$(ECO2_TOPS),$(eval \
$(BUILD)/$(layout)/final.v: $(BUILD)/$(call eco2_base,$(layout))_$(ECO1)/final.v ; mkdir -p $$(@D) && cp $$< $$@))
$(foreach layout,$(ECO2_TOPS),$(eval \
$(BUILD)/$(layout)/final.def: $(BUILD)/$(layout)/eco2.def ; cp $$< $$@))
eco2-layout: $(foreach layout,$(ECO2_TOPS),$(BUILD)/$(layout)/final.gds $(BUILD)/$(layout)/final.v)

# ======================================================== Equivalence =====

# The ECO partitions are proved equal to the patched RTL, and revision B's
# to revision A's
$(ECO2_DIR)/$(PARTITION)/ref.key: KEY_FILES = $(ECO2_RTL_PARTITION) tools/tools.mk
$(ECO2_DIR)/$(PARTITION)/ref.key: $(ECO2_SRC)/done
$(ECO2_DIR)/$(PARTITION)/ref.v: $(ECO2_DIR)/$(PARTITION)/ref.key
	@echo "reference of the patched $(PARTITION)"; \
	$(call run_ref,$(PARTITION),$(ECO2_RTL_PARTITION),$@,$(BOXES_$(PARTITION)),$(SCAN_OUTPUTS)) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eco2_rtl_inputs = rm -rf $(1) && mkdir -p $(1)/in \
                  && cp $(ECO2_DIR)/$(PARTITION)/ref.v $(ECO2_DIR)/$(PARTITION)/ref.v.boxes $(1)/in/ \
                  && tclsh tools/strip_ports.tcl $(2) $(1)/in/net.v $(SCAN_OUTPUTS) \
                  && cp -r $(ECO2_DIR)/$(PARTITION)/stages $(1)/in/

define eco2_equivalence
$(BUILD)/$(1)/eq_final/pass: $(ECO2_DIR)/$(PARTITION)/ref.v $(BUILD)/$(1)/final.v
	$$(call eco2_rtl_inputs,$(REAL_BUILD)/$(1)/eq_final,$(BUILD)/$(1)/final.v)
	$$(call run_equiv,$(REAL_BUILD)/$(1)/eq_final,$(PARTITION),$(CLOCKS_$(PARTITION)),$(FUNC_HOLD))
	touch $$@
endef
$(foreach layout,$(ECO2_PARTS),$(eval $(call eco2_equivalence,$(layout))))

$(BUILD)/$(PARTITION)_revb_$(ECO2)/eq_revb/pass: $(BUILD)/$(PARTITION)_$(ECO2)/final.v \
    $(BUILD)/$(PARTITION)_revb_$(ECO2)/final.v $(ECO2_DIR)/$(PARTITION)/ref.v
	folder=$(REAL_BUILD)/$(PARTITION)_revb_$(ECO2)/eq_revb; rm -rf $$folder && mkdir -p $$folder/in \
	  && cp $(ECO2_DIR)/$(PARTITION)/ref.v.boxes $$folder/in/ \
	  && tclsh tools/strip_ports.tcl $(BUILD)/$(PARTITION)_$(ECO2)/final.v $$folder/in/golden.v $(SCAN_OUTPUTS) \
	  && tclsh tools/strip_ports.tcl $(BUILD)/$(PARTITION)_revb_$(ECO2)/final.v $$folder/in/net.v $(SCAN_OUTPUTS)
	$(call run_equiv,$(REAL_BUILD)/$(PARTITION)_revb_$(ECO2)/eq_revb,$(PARTITION),$(CLOCKS_$(PARTITION)),$(FUNC_HOLD))
	touch $@

.PHONY: eco2-equiv
eco2-equiv: $(ECO2_PARTS:%=$(BUILD)/%/eq_final/pass) $(BUILD)/$(PARTITION)_revb_$(ECO2)/eq_revb/pass

# ========================================================== Sign-off =====

# The partitions' runs follow their base levels' runs. The tops' runs read
# their partition's run and follow ECO 1's, so at most two tops' runs go at
# once.
ECO2_CONFIGS := $(ECO2_PARTS) $(ECO2_TOPS)
$(foreach config,$(ECO2_PARTS),$(eval \
$(BUILD)/signoff/$(config).status: $(BUILD)/$(config)/final.gds $(BUILD)/$(config)/final.v \
    $(ECO2_DIR)/$(PARTITION)/synth.v $(ECO2_SRC)/done FORCE \
    | $(BUILD)/signoff/$(call eco2_base,$(config)).status ; \
	@mkdir -p $$(@D) && rm -f $$@; status=0; \
	$(SIGNOFF) run signoff/$(config).toml $(SIGNOFF_FLAGS) -j 4 --out $(BUILD)/signoff/$(config) || status=$$$$?; \
	echo $$$$status > $$@))
$(foreach config,$(ECO2_TOPS),$(eval \
$(BUILD)/signoff/$(config).status: $(BUILD)/$(config)/final.gds $(BUILD)/$(config)/final.v \
    $(ECO2_DIR)/$(TOP)/synth.v $(ECO2_SRC)/done $(call PARTITION_VIEWS,$(call block_of,$(config))) \
    $(BUILD)/$(call block_of,$(config))/$(PARTITION).lef FORCE \
    | $(BUILD)/signoff/$(call block_of,$(config)).status $(BUILD)/signoff/$(call eco2_base,$(config))_$(ECO1).status ; \
	@mkdir -p $$(@D) && rm -f $$@; status=0; \
	$(SIGNOFF) run signoff/$(config).toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/$(config) || status=$$$$?; \
	echo $$$$status > $$@))

# ========================================================= Own checks =====

# The base levels' own checks on each revision's ECO 2 top with its ECO 2
# partition, the partition's clock tree alone, and the floorplan checks of
# both levels, whose starting utilization is that of the base's floorplan
$(foreach rev,A B,$(eval \
own-$(rev)_$(ECO2): $(BUILD)/$(TOP)$(call own_revision,$(rev))_$(ECO2)/final.v \
    $(BUILD)/$(PARTITION)$(call own_revision,$(rev))_$(ECO2)/final.v ; \
	@$$(call own_eco2,$(rev),$(TOP)$(call own_revision,$(rev))_$(ECO2),$(PARTITION)$(call own_revision,$(rev))_$(ECO2),$(TOP)$(call own_revision,$(rev)),$(PARTITION)$(call own_revision,$(rev)))))

# $(1) revision, $(2) ECO top, $(3) ECO partition, $(4) base top, $(5) base partition
own_eco2 = mkdir -p $(OWN_DIR)/$(2); status=0; \
	$(MAKE) reset-x SIM_BUILD=$(OWN_DIR)/$(2)/sim \
	  RESET_X_NETLIST="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" || status=1; \
	$(MAKE) scan-shift SIM_BUILD=$(OWN_DIR)/$(2)/sim \
	  SCAN_SHIFT_NETLIST="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" || status=1; \
	python3 scripts/slvt_share.py $(BUILD)/$(3)/final.v $(BUILD)/$(2)/final.v || status=1; \
	CLOCK_SCOPE=partition DESIGN=$(PARTITION) SDC=constraints/$(PARTITION)_func.sdc \
	  NETLIST=$(call signoff_netlist,$(3)) SPEF=$(call signoff_spef,$(3),SS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/clock_tree.tcl || status=1; \
	CLOCK_SCOPE=block DESIGN=$(TOP) PARTITION=$(PARTITION) SDC=constraints/$(TOP)_func.sdc \
	  NETLIST="$(call signoff_netlist,$(2)) $(call signoff_netlist,$(3))" \
	  SPEF=$(call signoff_spef,$(2),SS) PARTITION_SPEF=$(call signoff_spef,$(3),SS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/clock_tree.tcl || status=1; \
	DESIGN=$(TOP) PARTITION=$(PARTITION) OUT_DIR=$(OWN_DIR)/$(2)/flat_timing \
	  NETLIST="$(call signoff_netlist,$(2)) $(call signoff_netlist,$(3))" \
	  TOP_SPEF_SLOW=$(call signoff_spef,$(2),SS) TOP_SPEF_FAST=$(call signoff_spef,$(2),FF) \
	  PARTITION_SPEF_SLOW=$(call signoff_spef,$(3),SS) PARTITION_SPEF_FAST=$(call signoff_spef,$(3),FF) \
	  FUNC_SDC=constraints/$(TOP)_func.sdc SHIFT_SDC=constraints/$(TOP)_shift.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	$(call FLOW_ENV,$(5)) python3 scripts/check_floorplan.py $(PARTITION) --revision $(1) \
	  --def $(BUILD)/$(3)/final.def --spares $(BUILD)/$(5)/spares.rpt \
	  --floorplan-def $(BUILD)/$(5)/floorplan.def || status=1; \
	$(call FLOW_ENV,$(4)) python3 scripts/check_floorplan.py $(TOP) --revision $(1) \
	  --def $(BUILD)/$(2)/final.def --spares $(BUILD)/$(4)/spares.rpt \
	  --floorplan-def $(BUILD)/$(4)/floorplan.def || status=1; \
	exit $$status

.PHONY: eco2-own $(foreach rev,A B,own-$(rev)_$(ECO2))
eco2-own: $(foreach rev,A B,own-$(rev)_$(ECO2))
	python3 scripts/revb_pins.py $(BUILD)/$(TOP)_$(ECO2)/final.def $(BUILD)/$(TOP)_revb_$(ECO2)/final.def

# ============================================================== Views =====

# The partition's abstract must equal the base's byte for byte, and the
# timing models' arcs at the soft bit outputs are compared with the base's
ECO2_TEST_DIR := $(OWN_DIR)/eco2_tests
.PHONY: eco2-views eco2-views-test
eco2-views: $(foreach layout,$(ECO2_PARTS),$(BUILD)/$(layout)/$(PARTITION).lef $(call PARTITION_VIEWS,$(layout)))
	@mkdir -p $(ECO2_TEST_DIR); status=0; \
	$(foreach layout,$(ECO2_PARTS),\
	  if cmp -s $(BUILD)/$(call eco2_base,$(layout))/$(PARTITION).lef $(BUILD)/$(layout)/$(PARTITION).lef; then \
	    echo "eco2-views $(layout): abstract equal to the base's"; \
	  else echo "eco2-views $(layout): FAIL, the abstract differs from the base's"; status=1; fi; \
	  python3 scripts/lib_arcs.py --pins 'sym_data*' $(foreach corner,$(VIEW_CORNERS),\
	    $(BUILD)/$(call eco2_base,$(layout))/$(PARTITION)_$(corner).lib $(BUILD)/$(layout)/$(PARTITION)_$(corner).lib) \
	    | tee $(ECO2_TEST_DIR)/$(layout)_arcs.txt || status=1;) \
	exit $$status

# The comparison must fail on a copy of a model with one arc's value changed
# and on one that lacks a pin
eco2-views-test: $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib scripts/lib_arcs.py
	@mkdir -p $(ECO2_TEST_DIR); status=0; \
	tests/cases/lib_arcs/run_cases.sh $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib $(ECO2_TEST_DIR)/lib_arcs || status=1; \
	exit $$status

# ============================================================= Tests =====

.PHONY: eco2-cones-test eco2-stage-test eco2-check-test eco2-diff eco2-spares

# The cone comparison must read a partition netlist, whose instance names
# hold a $ unescaped, and find nothing between it and itself
eco2-cones-test: $(BUILD)/$(PARTITION)/synth.v scripts/eco_cones.py
	@mkdir -p $(ECO2_TEST_DIR); status=0; \
	python3 scripts/eco_cones.py --liberty "$(LIBS_SLOW)" $< $< > $(ECO2_TEST_DIR)/same.txt || status=1; \
	if grep -q '^# changed 0, only in base 0, only in patched 0$$' $(ECO2_TEST_DIR)/same.txt \
	    && grep -q '^# compare points: [1-9][0-9]* in the base' $(ECO2_TEST_DIR)/same.txt; then \
	  echo "eco2-cones-test same: PASS, $$(grep -m 1 '^# compare points' $(ECO2_TEST_DIR)/same.txt)"; \
	else echo "eco2-cones-test same: FAIL, see $(ECO2_TEST_DIR)/same.txt"; status=1; fi; \
	exit $$status

# The stage must stop on a changed point that its fix does not cover
eco2-stage-test: $(ECO2_DIR)/cones.txt $(BUILD)/$(PARTITION)/final.def
	@mkdir -p $(ECO2_TEST_DIR)/stage; \
	{ cat $(ECO2_DIR)/cones.txt; echo 'changed pin u_carrier.cr_soft[1]$$_DFF_P_/D cone 5 cells, 1 of 4096 values differ'; } \
	  > $(ECO2_TEST_DIR)/stage/cones.txt; \
	if ( $(call FLOW_ENV,$(PARTITION)) OUT_DIR=$(ECO2_TEST_DIR)/stage THREADS=4 BASE_DB=$(BUILD)/$(PARTITION)/eco.odb \
	    CONES=$(ECO2_TEST_DIR)/stage/cones.txt $(call run_pnr,flow/$(PARTITION)/eco2.tcl,$(ECO2_TEST_DIR)/stage/eco2.log) ) \
	    > $(ECO2_TEST_DIR)/stage/make.log 2>&1; then \
	  echo "eco2-stage-test: FAIL, the stage took a point that it has no fix for"; exit 1; \
	elif grep -q 'eco2: changed soft bits 0 1 4, where the fix covers 0 and 4' $(ECO2_TEST_DIR)/stage/eco2.log; then \
	  echo "eco2-stage-test: PASS, $$(grep -m 1 'where the fix covers' $(ECO2_TEST_DIR)/stage/eco2.log | sed 's/^Error: //')"; \
	else echo "eco2-stage-test: FAIL, see $(ECO2_TEST_DIR)/stage/eco2.log"; exit 1; fi

# The router's check of the joined wiring must find a short that is drawn
# into revision A's ECO layout
eco2-check-test: $(BUILD)/$(PARTITION)_$(ECO2)/eco2.odb
	@mkdir -p $(ECO2_TEST_DIR)/check; \
	if ( $(call FLOW_ENV,$(PARTITION)) OUT_DIR=$(ECO2_TEST_DIR)/check THREADS=4 DB_IN=$< \
	    $(call run_pnr,tests/cases/eco_check/short.tcl,$(ECO2_TEST_DIR)/check/short.log) ) \
	    > $(ECO2_TEST_DIR)/check/make.log 2>&1; then \
	  echo "eco2-check-test: FAIL, the check passed a short"; exit 1; \
	elif grep -q 'the router.s check finds [1-9][0-9]* violations' $(ECO2_TEST_DIR)/check/short.log \
	    && grep -q 'Short' $(ECO2_TEST_DIR)/check/check_drc.rpt; then \
	  echo "eco2-check-test: PASS, $$(grep -m 1 'the router.s check finds' $(ECO2_TEST_DIR)/check/short.log)"; \
	else echo "eco2-check-test: FAIL, see $(ECO2_TEST_DIR)/check/short.log"; exit 1; fi

# Each ECO partition's netlist against its base: exactly the pins that the
# stage moved, no cell added, removed or resized, and the spares as listed
eco2-diff: $(foreach layout,$(ECO2_PARTS),$(BUILD)/$(layout)/final.v)
	@mkdir -p $(ECO2_TEST_DIR); status=0; \
	$(foreach layout,$(ECO2_PARTS),python3 scripts/eco_netlist_diff.py $(BUILD)/$(call eco2_base,$(layout))/final.v \
	  $(BUILD)/$(layout)/final.v --changes $(BUILD)/$(layout)/eco2_changes.txt \
	  --spares $(BUILD)/$(layout)/eco2_spares.txt --out $(ECO2_TEST_DIR)/$(layout)_diff.txt \
	  > $(ECO2_TEST_DIR)/$(layout)_diff.log 2>&1 || status=1; tail -n 3 $(ECO2_TEST_DIR)/$(layout)_diff.log;) \
	exit $$status

# The partition's spare groups with the list of the spares that ECO 2 took,
# and what is left in each group
eco2-spares: $(ECO2_PARTS:%=$(BUILD)/%/final.def)
	@mkdir -p $(SPARE_DIR); status=0; \
	$(foreach layout,$(ECO2_PARTS),python3 scripts/spare_cells.py --def $(BUILD)/$(layout)/final.def \
	  --plan flow/spares.txt --level $(PARTITION) --report $(BUILD)/$(call eco2_base,$(layout))/spares.rpt \
	  --platform-dir $(PLATFORM_DIR) --used $(BUILD)/$(layout)/eco2_spares.txt \
	  --out $(SPARE_DIR)/$(layout)_final.txt || status=1;) \
	exit $$status

# ============================================================ Hand-off =====

# The ECO 2 partitions' views and the ECO 2 tops' views, in handoff/A_eco2
# and handoff/B_eco2
$(foreach rev,A B,$(eval $(call handoff_level,$(rev)_$(ECO2),$(HANDOFF_TOP),$(HANDOFF_TOP)$(if $(filter B,$(rev)),_revb)_$(ECO2))))
$(foreach rev,A B,$(eval $(call handoff_level,$(rev)_$(ECO2),$(HANDOFF_PART),$(HANDOFF_PART)$(if $(filter B,$(rev)),_revb)_$(ECO2))))
$(eval $(call handoff_partition,A_$(ECO2),$(HANDOFF_PART)_$(ECO2)))
$(eval $(call handoff_partition,B_$(ECO2),$(HANDOFF_PART)_revb_$(ECO2)))
$(eval $(call handoff_top,A_$(ECO2),$(HANDOFF_TOP)_$(ECO2),$(HANDOFF_PART)_$(ECO2)))
$(eval $(call handoff_top,B_$(ECO2),$(HANDOFF_TOP)_revb_$(ECO2),$(HANDOFF_PART)_revb_$(ECO2)))

# $(1) revision, $(2) top's layout folder, $(3) partition's layout folder
define eco2_handoff_revision
$(HANDOFF)/$(1)_$(ECO2)/README.rst $(HANDOFF)/$(1)_$(ECO2)/MANIFEST.tsv &: $(call handoff_views,$(1)_$(ECO2)) scripts/handoff_record.py
	python3 scripts/handoff_record.py $(HANDOFF)/$(1)_$(ECO2) --revision $(1) --eco $(ECO2) \
	  --sources $(HANDOFF_WORK)/$(1)_$(ECO2) --top $(HANDOFF_TOP) --partition $(HANDOFF_PART) \
	  --stage $(HANDOFF_TOP)=$(ECO1) --stage $(HANDOFF_PART)=$(ECO2)

$(HANDOFF)/$(1)_$(ECO2)/views_check.log: $(call handoff_views,$(1)_$(ECO2)) scripts/check_views.py
	python3 scripts/check_views.py $(HANDOFF)/$(1)_$(ECO2) --levels $(HANDOFF_TOP) $(HANDOFF_PART) \
	  --corners $(HANDOFF_CORNERS) | tee $$@

handoff-$(1)_$(ECO2): $(HANDOFF)/$(1)_$(ECO2)/README.rst $(HANDOFF)/$(1)_$(ECO2)/MANIFEST.tsv $(HANDOFF)/$(1)_$(ECO2)/views_check.log
endef
$(eval $(call eco2_handoff_revision,A,$(HANDOFF_TOP)_$(ECO2),$(HANDOFF_PART)_$(ECO2)))
$(eval $(call eco2_handoff_revision,B,$(HANDOFF_TOP)_revb_$(ECO2),$(HANDOFF_PART)_revb_$(ECO2)))
.PHONY: eco2-handoff handoff-A_$(ECO2) handoff-B_$(ECO2)
eco2-handoff: handoff-A_$(ECO2) handoff-B_$(ECO2)

# ============================================================== Picture =====

# Each ECO 2 partition coloured by unit, with its used spares ringed and the
# wires of its changed nets drawn (doc/images, committed with this generator)
.PHONY: eco2-pictures
eco2-pictures: $(foreach layout,$(ECO2_PARTS),doc/images/$(layout)_spares.png)
doc/images/%_eco2_spares.png: $(BUILD)/%_eco2/final.def scripts/unit_map.py
	python3 scripts/unit_map.py --level $(PARTITION) --def $< $(CELL_LEFS:%=--lef %) $(MACRO_LEFS:%=--lef %) \
	  --used $(BUILD)/$*_eco2/eco2_spares.txt --nets $(BUILD)/$*_eco2/eco2_nets.txt --out $@

# ================================================================= CI =====

# Sources, lock and bench of the four ECO 2 levels run in CI
$(foreach config,$(ECO2_CONFIGS),$(eval CHECK_GROUPS_$(config) := lock,design,bench))
$(ECO2_CONFIGS:%=check-%): $(ECO2_SRC)/done
ci-rest: $(ECO2_CONFIGS:%=check-%) eco2-unit

# The carrier's and the packer's unit benches on the patched copy, with its
# vectors written by the patched model
.PHONY: eco2-unit
eco2-unit: $(ECO2_SRC)/done
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(abspath tools/sim.mk) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SIM_BUILD=$(REAL_BUILD)/$(ECO2)/sim unit-tb_brx_eq_carrier unit-tb_brx_packer

# ============================================================ Top held =====

# Each ECO 2 top's layout and netlist must equal ECO 1's byte for byte: every
# layer held, no cell changed and no net rerouted. The frozen check of the
# sign-off command does not take a start that equals the final layout, so
# this check stands in for that table. Its test must fail on a copy of the
# DEF with one wire moved by a track.
.PHONY: eco2-top-same eco2-top-same-test
eco2-top-same: $(foreach layout,$(ECO2_TOPS),$(BUILD)/$(layout)/final.def $(BUILD)/$(layout)/final.v)
	@status=0; \
	$(foreach layout,$(ECO2_TOPS),$(foreach file,final.def final.v,\
	  if cmp -s $(BUILD)/$(call eco2_base,$(layout))_$(ECO1)/$(file) $(BUILD)/$(layout)/$(file); then \
	    echo "eco2-top-same $(layout)/$(file): equal to ECO 1's, $$(sha256sum $(BUILD)/$(layout)/$(file) | cut -c1-8)"; \
	  else echo "eco2-top-same $(layout)/$(file): FAIL, differs from ECO 1's"; status=1; fi;)) \
	exit $$status

eco2-top-same-test: $(BUILD)/$(TOP)_$(ECO1)/final.def
	@mkdir -p $(ECO2_TEST_DIR); \
	awk 'moved == 0 && /^ *\+ ROUTED M2 \( [0-9]+ [0-9]+ \)/ { $$5 = $$5 + 36; moved = 1 } { print }' $< \
	  > $(ECO2_TEST_DIR)/moved_wire.def; \
	lines=$$(diff $< $(ECO2_TEST_DIR)/moved_wire.def | grep -c '^>' || true); \
	if [ "$$lines" != 1 ]; then \
	  echo "eco2-top-same-test: FAIL, the copy has $$lines changed lines, not one moved wire"; exit 1; \
	elif cmp -s $< $(ECO2_TEST_DIR)/moved_wire.def; then \
	  echo "eco2-top-same-test: FAIL, the comparison passed a moved wire"; exit 1; \
	else echo "eco2-top-same-test: PASS, the comparison fails on the copy with one wire moved by a track"; fi

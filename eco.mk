# ----------------------------------------------------------------------------
# eco.mk : ECO 1, metal-only change of the top on release 1.3
# ----------------------------------------------------------------------------

# The released RTL, bench and model stay as they are, so that make rebuilds
# the released databases. The change is a set of patches that make applies
# to a copy of them, from which the patched synthesis, cases and bench come.
ECO1         := eco1
ECO1_DIR     := $(BUILD)/$(ECO1)
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/$(ECO1)/rtl.patch $(wildcard eco/$(ECO1)/bench.patch)
ECO1_FROZEN  := $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv tb/unit/*.sv model/*.py designs/*.json)) design.json
ECO1_LAYOUTS := $(TOP)_$(ECO1) $(TOP)_revb_$(ECO1)
base_of      = $(patsubst %_$(ECO1),%,$(1))

.PHONY: eco1-src eco1-synth eco1-cones eco1-layout

# ============================================================ Sources =====

# The copy holds the frozen files with the patches applied and the bench's
# cases written again by the patched model
$(ECO1_DIR)/src.key: KEY_FILES = $(ECO1_FROZEN) $(ECO1_PATCHES) scripts/eco_design.py
$(ECO1_DIR)/src.key: KEY_TEXT = eco1 sources
$(ECO1_SRC)/done: $(ECO1_DIR)/src.key
	rm -rf $(@D) && mkdir -p $(@D)/tests
	cp --parents $(ECO1_FROZEN) $(@D)/
	cp -r tests/cases $(@D)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(@D) < $$patch; done
	cd $(@D) && python3 model/make_cases.py > make_cases.log
	python3 scripts/eco_design.py $(@D)/design.json $(@D) > $(ECO1_DIR)/design.json
	touch $@
eco1-src: $(ECO1_SRC)/done

ECO1_RTL      = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

# ========================================================== Synthesis =====

# The patched RTL is synthesized as the base was, with the partition a black
# box. Its netlist is what the ECO layouts are proved against.
$(ECO1_DIR)/$(TOP)/synth.key: KEY_FILES = $(ECO1_RTL) constraints/$(TOP)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(ECO1_DIR)/$(TOP)/synth.key: $(ECO1_SRC)/done
$(ECO1_DIR)/$(TOP)/synth.key: KEY_TEXT = $(SYNTH_EFFORT)
$(ECO1_DIR)/$(TOP)/synth.v: $(ECO1_DIR)/$(TOP)/synth.key
	@$(call run_synth,$(TOP),$(ECO1_RTL),constraints/$(TOP)_func.sdc,$(@D),$(PARTITION))
	@cat $(@D)/cells.txt
eco1-synth: $(ECO1_DIR)/$(TOP)/synth.v

# Registers, clock gates and outputs whose next state differs between the
# base synthesis and the patched one, by random simulation of each cone
$(ECO1_DIR)/cones.txt: $(BUILD)/$(TOP)/synth.v $(ECO1_DIR)/$(TOP)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --liberty "$(LIBS_SLOW)" $(BUILD)/$(TOP)/synth.v $(ECO1_DIR)/$(TOP)/synth.v > $@.new
	mv $@.new $@
	@cat $@
eco1-cones: $(ECO1_DIR)/cones.txt

# ============================================================= Layout =====

# Each revision's ECO starts from its released routed layout and changes only
# the wiring and the spare cells' connections
$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/eco1.key: KEY_FILES = flow/brx/eco1.tcl flow/brx/setup.tcl $(wildcard flow/common/*.tcl) \
    $(BUILD)/$(call base_of,$(layout))/final.def $(ECO1_DIR)/cones.txt constraints/$(TOP)_func.sdc \
    tools/tools.mk tools/layout_hooks.tcl $(call PARTITION_VIEWS,$(call block_of,$(call base_of,$(layout))))))
$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/eco1.key: $(BUILD)/$(call base_of,$(layout))/final.def $(ECO1_DIR)/cones.txt))
$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/eco1.odb: override THREADS := 8))
$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/eco1.odb: $(BUILD)/$(layout)/eco1.key ; \
	$(call FLOW_ENV,$(call base_of,$(layout))) OUT_DIR=$(BUILD)/$(layout) THREADS=8 \
	  BASE_DB=$(BUILD)/$(call base_of,$(layout))/$(call last_stage,$(call base_of,$(layout))).odb \
	  CONES=$(ECO1_DIR)/cones.txt \
	  $$(call run_pnr,flow/brx/eco1.tcl,$(BUILD)/$(layout)/eco1.log)))

$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/final.def: $(BUILD)/$(layout)/eco1.odb ; cp $(BUILD)/$(layout)/eco1.def $$@))
$(foreach layout,$(ECO1_LAYOUTS),$(eval \
$(BUILD)/$(layout)/final.v: $(BUILD)/$(layout)/eco1.odb ; \
	DB_IN=$$< NETLIST_OUT=$$@ $$(call run_pnr,tools/write_netlist.tcl,$$(@D)/final_netlist.log)))
eco1-layout: $(ECO1_LAYOUTS:%=$(BUILD)/%/final.gds) $(ECO1_LAYOUTS:%=$(BUILD)/%/final.v)

# ======================================================== Equivalence =====

# The ECO netlists are proved equal to the patched RTL, and revision B's to
# revision A's, as the base netlists are
$(ECO1_DIR)/$(TOP)/ref.key: KEY_FILES = $(ECO1_RTL) tools/tools.mk
$(ECO1_DIR)/$(TOP)/ref.key: $(ECO1_SRC)/done
$(ECO1_DIR)/$(TOP)/ref.v: $(ECO1_DIR)/$(TOP)/ref.key
	@echo "reference of the patched $(TOP)"; \
	$(call run_ref,$(TOP),$(ECO1_RTL),$@,$(BOXES_$(TOP)),$(SCAN_OUTPUTS)) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eco1_rtl_inputs = rm -rf $(1) && mkdir -p $(1)/in \
                  && cp $(ECO1_DIR)/$(TOP)/ref.v $(ECO1_DIR)/$(TOP)/ref.v.boxes $(1)/in/ \
                  && tclsh tools/strip_ports.tcl $(2) $(1)/in/net.v $(SCAN_OUTPUTS) \
                  && cp -r $(ECO1_DIR)/$(TOP)/stages $(1)/in/

define eco1_equivalence
$(BUILD)/$(1)/eq_final/pass: $(ECO1_DIR)/$(TOP)/ref.v $(BUILD)/$(1)/final.v
	$$(call eco1_rtl_inputs,$(REAL_BUILD)/$(1)/eq_final,$(BUILD)/$(1)/final.v)
	$$(call run_equiv,$(REAL_BUILD)/$(1)/eq_final,$(TOP),$(CLOCKS_$(TOP)),$(FUNC_HOLD))
	touch $$@
endef
$(foreach layout,$(ECO1_LAYOUTS),$(eval $(call eco1_equivalence,$(layout))))

$(BUILD)/$(TOP)_revb_$(ECO1)/eq_revb/pass: $(BUILD)/$(TOP)_$(ECO1)/final.v $(BUILD)/$(TOP)_revb_$(ECO1)/final.v $(ECO1_DIR)/$(TOP)/ref.v
	folder=$(REAL_BUILD)/$(TOP)_revb_$(ECO1)/eq_revb; rm -rf $$folder && mkdir -p $$folder/in \
	  && cp $(ECO1_DIR)/$(TOP)/ref.v.boxes $$folder/in/ \
	  && tclsh tools/strip_ports.tcl $(BUILD)/$(TOP)_$(ECO1)/final.v $$folder/in/golden.v $(SCAN_OUTPUTS) \
	  && tclsh tools/strip_ports.tcl $(BUILD)/$(TOP)_revb_$(ECO1)/final.v $$folder/in/net.v $(SCAN_OUTPUTS)
	$(call run_equiv,$(REAL_BUILD)/$(TOP)_revb_$(ECO1)/eq_revb,$(TOP),$(CLOCKS_$(TOP)),$(FUNC_HOLD))
	touch $@

.PHONY: eco1-equiv
eco1-equiv: $(ECO1_LAYOUTS:%=$(BUILD)/%/eq_final/pass) $(BUILD)/$(TOP)_revb_$(ECO1)/eq_revb/pass

# ========================================================== Sign-off =====

# Each ECO level's run follows its base level's, so that at most two tops'
# runs go at once. The top's views of its partition are those of the base.
# The DRC deck's second draw of windows (--seed 7) runs on each ECO top
# beside the rest, since it takes little memory.
ECO1_CONFIGS := $(ECO1_LAYOUTS)
$(foreach config,$(ECO1_CONFIGS),$(eval \
$(BUILD)/signoff/$(config).status: $(BUILD)/$(config)/final.gds $(BUILD)/$(config)/final.v \
    $(ECO1_DIR)/$(TOP)/synth.v $(ECO1_SRC)/done \
    $(call PARTITION_VIEWS,$(call block_of,$(config))) FORCE \
    | $(BUILD)/signoff/$(call base_of,$(config)).status ; \
	@mkdir -p $$(@D) && rm -f $$@; status=0; \
	$(SIGNOFF) run signoff/$(config).toml $(SIGNOFF_FLAGS) -j 6 --out $(BUILD)/signoff/$(config) || status=$$$$?; \
	echo $$$$status > $$@))
$(foreach config,$(ECO1_CONFIGS),$(eval \
$(BUILD)/signoff/$(config).drc7.status: $(BUILD)/$(config)/final.gds $(BUILD)/$(config)/final.v FORCE ; \
	@mkdir -p $$(@D) && rm -f $$@; status=0; \
	$(SIGNOFF) run signoff/$(config).toml --only drc --seed 7 -j 2 --out $(BUILD)/signoff/$(config).drc7 \
	  || status=$$$$?; \
	echo $$$$status > $$@))

# ========================================================= Own checks =====

# The base levels' own checks on the ECO layouts, with the partition of the
# same revision, and the ECO's own: the netlist against its base, and the
# spare groups with the list of the spares that the ECO took
$(foreach rev,A B,$(eval \
own-$(rev)_$(ECO1): $(BUILD)/$(TOP)$(call own_revision,$(rev))_$(ECO1)/final.v \
    $(BUILD)/$(PARTITION)$(call own_revision,$(rev))/final.v ; \
	@$$(call own_eco1,$(rev),$(TOP)$(call own_revision,$(rev))_$(ECO1),$(PARTITION)$(call own_revision,$(rev)),$(TOP)$(call own_revision,$(rev)))))

# $(1) revision, $(2) ECO layout, $(3) partition layout, $(4) base layout
own_eco1 = mkdir -p $(OWN_DIR)/$(2); status=0; \
	$(MAKE) reset-x SIM_BUILD=$(OWN_DIR)/$(2)/sim \
	  RESET_X_NETLIST="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" || status=1; \
	$(MAKE) scan-shift SIM_BUILD=$(OWN_DIR)/$(2)/sim \
	  SCAN_SHIFT_NETLIST="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" || status=1; \
	python3 scripts/slvt_share.py $(BUILD)/$(3)/final.v $(BUILD)/$(2)/final.v || status=1; \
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
	$(call FLOW_ENV,$(4)) python3 scripts/check_floorplan.py $(TOP) --revision $(1) \
	  --def $(BUILD)/$(2)/final.def --spares $(BUILD)/$(4)/spares.rpt || status=1; \
	exit $$status

.PHONY: eco1-own $(foreach rev,A B,own-$(rev)_$(ECO1))
eco1-own: $(foreach rev,A B,own-$(rev)_$(ECO1))
	python3 scripts/revb_pins.py $(BUILD)/$(TOP)_$(ECO1)/final.def $(BUILD)/$(TOP)_revb_$(ECO1)/final.def

# ============================================================= Tests =====

# The cone comparison must find nothing between a netlist and itself, and the
# one register behind a gate that is inverted in a copy
ECO1_TEST_DIR := $(OWN_DIR)/eco1_tests
.PHONY: eco1-cones-test eco1-stage-test eco1-diff eco1-diff-test
eco1-cones-test: $(BUILD)/$(TOP)/synth.v scripts/eco_cones.py scripts/invert_gate.py
	@mkdir -p $(ECO1_TEST_DIR); status=0; \
	python3 scripts/eco_cones.py --liberty "$(LIBS_SLOW)" $< $< > $(ECO1_TEST_DIR)/same.txt || status=1; \
	if grep -q '^# changed 0, only in base 0, only in patched 0$$' $(ECO1_TEST_DIR)/same.txt; then \
	  echo "eco1-cones-test same: PASS, nothing changed"; \
	else echo "eco1-cones-test same: FAIL, see $(ECO1_TEST_DIR)/same.txt"; status=1; fi; \
	python3 scripts/invert_gate.py $< $(ECO1_TEST_DIR)/inverted.v > $(ECO1_TEST_DIR)/inverted.log; \
	python3 scripts/eco_cones.py --liberty "$(LIBS_SLOW)" $< $(ECO1_TEST_DIR)/inverted.v > $(ECO1_TEST_DIR)/inverted.txt || status=1; \
	if grep -q '^# changed [1-9]' $(ECO1_TEST_DIR)/inverted.txt && grep -q '^changed pin ' $(ECO1_TEST_DIR)/inverted.txt; then \
	  echo "eco1-cones-test inverted: PASS, $$(grep -m 1 '^changed pin' $(ECO1_TEST_DIR)/inverted.txt)"; \
	else echo "eco1-cones-test inverted: FAIL, see $(ECO1_TEST_DIR)/inverted.txt"; status=1; fi; \
	exit $$status

# The stage must stop on a changed point that its fix does not cover
eco1-stage-test: $(ECO1_DIR)/cones.txt $(BUILD)/$(TOP)/final.def
	@mkdir -p $(ECO1_TEST_DIR)/stage; \
	{ cat $(ECO1_DIR)/cones.txt; echo 'changed pin u_grant.overlap$$_DFFE_PP_/D cone 1 cells, 1 of 4096 values differ'; } \
	  > $(ECO1_TEST_DIR)/stage/cones.txt; \
	if ( $(call FLOW_ENV,$(TOP)) OUT_DIR=$(ECO1_TEST_DIR)/stage THREADS=8 BASE_DB=$(BUILD)/$(TOP)/$(call last_stage,$(TOP)).odb \
	    CONES=$(ECO1_TEST_DIR)/stage/cones.txt $(call run_pnr,flow/brx/eco1.tcl,$(ECO1_TEST_DIR)/stage/eco1.log) ) \
	    > $(ECO1_TEST_DIR)/stage/make.log 2>&1; then \
	  echo "eco1-stage-test: FAIL, the stage took a point that it has no fix for"; exit 1; \
	elif grep -q 'eco1: changed point u_grant.overlap.* has no fix here' $(ECO1_TEST_DIR)/stage/eco1.log; then \
	  echo "eco1-stage-test: PASS, $$(grep -m 1 'has no fix here' $(ECO1_TEST_DIR)/stage/eco1.log | sed 's/^Error: //')"; \
	else echo "eco1-stage-test: FAIL, see $(ECO1_TEST_DIR)/stage/eco1.log"; exit 1; fi

# Each ECO netlist against its base: exactly the pins that the stage moved,
# no cell added, removed or resized, and the spares as the stage listed them
eco1-diff: $(foreach layout,$(ECO1_LAYOUTS),$(BUILD)/$(layout)/final.v)
	@mkdir -p $(ECO1_TEST_DIR); status=0; \
	$(foreach layout,$(ECO1_LAYOUTS),python3 scripts/eco_netlist_diff.py $(BUILD)/$(call base_of,$(layout))/final.v \
	  $(BUILD)/$(layout)/final.v --changes $(BUILD)/$(layout)/eco1_changes.txt \
	  --spares $(BUILD)/$(layout)/eco1_spares.txt --out $(ECO1_TEST_DIR)/$(layout)_diff.txt \
	  > $(ECO1_TEST_DIR)/$(layout)_diff.log 2>&1 || status=1; tail -n 3 $(ECO1_TEST_DIR)/$(layout)_diff.log;) \
	exit $$status

eco1-diff-test:
	@tests/cases/eco_diff/run_cases.sh

# The spare groups of each ECO layout, with the list of the spares that the
# stage took: those drive their nets, every other spare is still tied and
# unloaded, and the cells left in each group are listed
.PHONY: eco1-spares
eco1-spares: $(ECO1_LAYOUTS:%=$(BUILD)/%/final.def)
	@mkdir -p $(SPARE_DIR); status=0; \
	$(foreach layout,$(ECO1_LAYOUTS),python3 scripts/spare_cells.py --def $(BUILD)/$(layout)/final.def \
	  --plan flow/spares.txt --level brx --report $(BUILD)/$(call base_of,$(layout))/spares.rpt \
	  --regions $(BUILD)/$(call base_of,$(layout))/regions.rpt --lef $(BUILD)/$(call block_of,$(layout))/$(PARTITION).lef \
	  --platform-dir $(PLATFORM_DIR) --used $(BUILD)/$(layout)/eco1_spares.txt \
	  --out $(SPARE_DIR)/$(layout)_final.txt || status=1;) \
	exit $$status

# ============================================================ Hand-off =====

# The ECO tops' views, beside the partition of the same revision, in
# handoff/A_eco1 and handoff/B_eco1
$(foreach rev,A B,$(eval $(call handoff_level,$(rev)_$(ECO1),$(HANDOFF_TOP),$(HANDOFF_TOP)$(if $(filter B,$(rev)),_revb)_$(ECO1))))
$(foreach rev,A B,$(eval $(call handoff_level,$(rev)_$(ECO1),$(HANDOFF_PART),$(HANDOFF_PART)$(if $(filter B,$(rev)),_revb))))
$(eval $(call handoff_partition,A_$(ECO1),$(HANDOFF_PART)))
$(eval $(call handoff_partition,B_$(ECO1),$(HANDOFF_PART)_revb))
$(eval $(call handoff_top,A_$(ECO1),$(HANDOFF_TOP)_$(ECO1),$(HANDOFF_PART)))
$(eval $(call handoff_top,B_$(ECO1),$(HANDOFF_TOP)_revb_$(ECO1),$(HANDOFF_PART)_revb))

# $(1) revision, $(2) top's layout folder, $(3) partition's layout folder
define eco1_handoff_revision
$(HANDOFF)/$(1)_$(ECO1)/README.rst $(HANDOFF)/$(1)_$(ECO1)/MANIFEST.tsv &: $(call handoff_views,$(1)_$(ECO1)) scripts/handoff_record.py
	python3 scripts/handoff_record.py $(HANDOFF)/$(1)_$(ECO1) --revision $(1) --eco $(ECO1) \
	  --sources $(HANDOFF_WORK)/$(1)_$(ECO1) --top $(HANDOFF_TOP) --partition $(HANDOFF_PART) \
	  --stage $(HANDOFF_TOP)=$(ECO1) --stage $(HANDOFF_PART)=$$(call last_stage,$(3))

$(HANDOFF)/$(1)_$(ECO1)/views_check.log: $(call handoff_views,$(1)_$(ECO1)) scripts/check_views.py
	python3 scripts/check_views.py $(HANDOFF)/$(1)_$(ECO1) --levels $(HANDOFF_TOP) $(HANDOFF_PART) \
	  --corners $(HANDOFF_CORNERS) | tee $$@

handoff-$(1)_$(ECO1): $(HANDOFF)/$(1)_$(ECO1)/README.rst $(HANDOFF)/$(1)_$(ECO1)/MANIFEST.tsv $(HANDOFF)/$(1)_$(ECO1)/views_check.log
endef
$(eval $(call eco1_handoff_revision,A,$(HANDOFF_TOP)_$(ECO1),$(HANDOFF_PART)))
$(eval $(call eco1_handoff_revision,B,$(HANDOFF_TOP)_revb_$(ECO1),$(HANDOFF_PART)_revb))
.PHONY: eco1-handoff handoff-A_$(ECO1) handoff-B_$(ECO1)
eco1-handoff: handoff-A_$(ECO1) handoff-B_$(ECO1)

# ============================================================== Picture =====

# Each ECO top coloured by unit as the base's picture is, with its used
# spares ringed and the wires of its changed nets drawn (doc/images,
# committed with this generator)
.PHONY: eco1-pictures
eco1-pictures: $(foreach layout,$(ECO1_LAYOUTS),doc/images/$(layout)_spares.png)
doc/images/%_eco1_spares.png: $(BUILD)/%_eco1/final.def $(BUILD)/%/regions.rpt scripts/unit_map.py
	python3 scripts/unit_map.py --def $< --regions $(BUILD)/$*/regions.rpt $(CELL_LEFS:%=--lef %) \
	  --lef $(BUILD)/$(call block_of,$*)/$(PARTITION).lef --used $(BUILD)/$*_eco1/eco1_spares.txt \
	  --nets $(BUILD)/$*_eco1/eco1_nets.txt --out $@

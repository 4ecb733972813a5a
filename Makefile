# ----------------------------------------------------------------------------
# Makefile : synthesis, layout, equivalence and sign-off of Conegliano-BRX
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.SECONDEXPANSION:

include tools/tools.mk
include handoff.mk
include tools/sim.mk

.PHONY: all synth equiv equiv-place equiv-revb layout signoff validate early check ci floorplan-check clean FORCE
all: synth

# ============================================================== Sources =====

# build is a link to the build cache, which a fresh machine may lack
BUILD       := build
REAL_BUILD  := $(shell mkdir -p "$$(readlink -f $(BUILD))" && readlink -f $(BUILD))

RTL         := rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION   := brx_port
TOP         := brx

# ========================================================= Content keys =====

# A stage depends on its key, which is rewritten only when the contents of
# its inputs or its settings change, so new dates alone redo nothing. Makes
# that run beside each other, such as the own checks of both revisions, may
# compute one key at once, so each writes a file of its own first.
$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(KEY_FILES); echo '$(KEY_TEXT)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# ============================================================ Synthesis =====

synth: $(BUILD)/$(PARTITION)/synth.v $(BUILD)/$(TOP)/synth.v
synth-$(PARTITION): $(BUILD)/$(PARTITION)/synth.v
synth-$(TOP): $(BUILD)/$(TOP)/synth.v

# The partition reads only its own files, so changes at the top leave it alone
RTL_$(PARTITION) := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(PARTITION).json"))["files"]))')

$(BUILD)/$(PARTITION)/synth.key: KEY_FILES = $(RTL_$(PARTITION)) constraints/$(PARTITION)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/$(PARTITION)/synth.key: KEY_TEXT = $(SYNTH_EFFORT)
$(BUILD)/$(PARTITION)/synth.v: $(BUILD)/$(PARTITION)/synth.key
	@$(call run_synth,$(PARTITION),$(RTL_$(PARTITION)),constraints/$(PARTITION)_func.sdc,$(@D),)
	@cat $(@D)/cells.txt

# The partition is a hardened block at the top, so it stays a black box here
$(BUILD)/$(TOP)/synth.key: KEY_FILES = $(RTL) constraints/$(TOP)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
$(BUILD)/$(TOP)/synth.key: KEY_TEXT = $(SYNTH_EFFORT)
$(BUILD)/$(TOP)/synth.v: $(BUILD)/$(TOP)/synth.key
	@$(call run_synth,$(TOP),$(RTL),constraints/$(TOP)_func.sdc,$(@D),$(PARTITION))
	@cat $(@D)/cells.txt

# ========================================================== Equivalence =====

# Each netlist is proved against the RTL in functional mode, with the scan
# outputs taken off both sides
SCAN_OUTPUTS  := scan_out
FUNC_HOLD     := scan_en=0 scan_mode=0
CLOCKS_$(PARTITION) := clk
CLOCKS_$(TOP)       := clk ring_clk
BOXES_$(PARTITION)  :=
BOXES_$(TOP)        := $(PARTITION)

.PHONY: equiv-final equiv-selftest
equiv: equiv-$(PARTITION) equiv-$(TOP)
equiv-$(PARTITION): $(BUILD)/$(PARTITION)/eq_synth/pass
equiv-$(TOP): $(BUILD)/$(TOP)/eq_synth/pass
equiv-place: $(BUILD)/$(PARTITION)/eq_place/pass
equiv-final: $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)/eq_final/pass \
               $(BUILD)/$(level)_revb/eq_final/pass $(BUILD)/$(level)_revb/eq_revb/pass)

$(BUILD)/%/ref.key: KEY_FILES = $(RTL) tools/tools.mk
$(BUILD)/%/ref.v: $(BUILD)/%/ref.key
	@echo "reference of $*"; $(call run_ref,$*,$(RTL),$@,$(BOXES_$*),$(SCAN_OUTPUTS)) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# Both revisions are laid out from the level's synthesized netlist, so a job
# of either takes the level's reference and the stages of its synthesis. The
# stages only guide the checker, which believes nothing in them.
# $(call rtl_inputs,job folder,level,netlist)
rtl_inputs = rm -rf $(1) && mkdir -p $(1)/in \
             && cp $(BUILD)/$(2)/ref.v $(BUILD)/$(2)/ref.v.boxes $(1)/in/ \
             && tclsh tools/strip_ports.tcl $(3) $(1)/in/net.v $(SCAN_OUTPUTS) \
             && if [ -d $(BUILD)/$(2)/stages ]; then cp -r $(BUILD)/$(2)/stages $(1)/in/; fi

# $(1) level, $(2) layout folder, $(3) job name, $(4) netlist
define equivalence
$(BUILD)/$(2)/$(3)/pass: $(BUILD)/$(1)/ref.v $(4)
	$$(call rtl_inputs,$(REAL_BUILD)/$(2)/$(3),$(1),$(4))
	$$(call run_equiv,$(REAL_BUILD)/$(2)/$(3),$(1),$(CLOCKS_$(1)),$(FUNC_HOLD))
	touch $$@
endef
$(eval $(call equivalence,$(PARTITION),$(PARTITION),eq_synth,$(BUILD)/$(PARTITION)/synth.v))
$(eval $(call equivalence,$(TOP),$(TOP),eq_synth,$(BUILD)/$(TOP)/synth.v))
$(eval $(call equivalence,$(PARTITION),$(PARTITION),eq_place,$(BUILD)/$(PARTITION)/place.v))
$(foreach level,$(PARTITION) $(TOP),$(foreach folder,$(level) $(level)_revb,$(eval \
  $(call equivalence,$(level),$(folder),eq_final,$(BUILD)/$(folder)/final.v))))

# Revision B's final netlist against revision A's, each without its chains,
# which the layouts stitch by location
equiv-revb: $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)_revb/eq_revb/pass)

# $(call revision_inputs,job folder,level,netlist)
revision_inputs = rm -rf $(1) && mkdir -p $(1)/in \
                  && cp $(BUILD)/$(2)/ref.v.boxes $(1)/in/ \
                  && tclsh tools/strip_ports.tcl $(BUILD)/$(2)/final.v $(1)/in/golden.v $(SCAN_OUTPUTS) \
                  && tclsh tools/strip_ports.tcl $(3) $(1)/in/net.v $(SCAN_OUTPUTS)

define revision_b
$(BUILD)/$(1)_revb/eq_revb/pass: $(BUILD)/$(1)/final.v $(BUILD)/$(1)_revb/final.v $(BUILD)/$(1)/ref.v
	$$(call revision_inputs,$(REAL_BUILD)/$(1)_revb/eq_revb,$(1),$(BUILD)/$(1)_revb/final.v)
	$$(call run_equiv,$(REAL_BUILD)/$(1)_revb/eq_revb,$(1),$(CLOCKS_$(1)),$(FUNC_HOLD))
	touch $$@
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call revision_b,$(level))))

# Revision B's partition with one gate inverted must be proved unequal both
# to the RTL and to revision A. A proof that ends without an answer fails the
# test as well, since it shows nothing.
SELFTEST    := $(PARTITION)_revb/eq_selftest

$(BUILD)/$(SELFTEST)/mutant.v: $(BUILD)/$(PARTITION)_revb/final.v scripts/invert_gate.py
	mkdir -p $(@D) && python3 scripts/invert_gate.py $< $@ | tee $(@D)/mutation.txt

# $(call expect_unequal,job folder)
expect_unequal = if ( $(call run_equiv,$(1),$(PARTITION),$(CLOCKS_$(PARTITION)),$(FUNC_HOLD)) ); then \
                   echo "$(1): proved equal"; status=1; \
                 else tclsh tools/eqcheck_verdict.tcl $(1) unequal || status=1; fi

equiv-selftest: $(BUILD)/$(SELFTEST)/mutant.v $(BUILD)/$(PARTITION)/ref.v $(BUILD)/$(PARTITION)/final.v
	@status=0; \
	$(call rtl_inputs,$(REAL_BUILD)/$(SELFTEST)/rtl,$(PARTITION),$<); \
	$(call expect_unequal,$(REAL_BUILD)/$(SELFTEST)/rtl); \
	$(call revision_inputs,$(REAL_BUILD)/$(SELFTEST)/revision_a,$(PARTITION),$<); \
	$(call expect_unequal,$(REAL_BUILD)/$(SELFTEST)/revision_a); \
	if [ $$status = 0 ]; then echo "equiv-selftest: PASS"; else echo "equiv-selftest: FAIL"; fi; \
	exit $$status

# ================================================================ Layout =====

# Each stage script flow/LEVEL/STAGE.tcl runs in a session of its own. It
# opens the previous stage's database in OUT_DIR, saves OUT_DIR/STAGE.odb
# and OUT_DIR/STAGE.def, and takes its inputs from the variables below.
# Stages without a script are left out.
STAGES      := floorplan pins pdn place clock route eco patch

# Layout folders: the level's name, and NAME_revb for revision B
LAYOUTS     := $(PARTITION) $(PARTITION)_revb $(TOP) $(TOP)_revb
level_of     = $(patsubst %_revb,%,$(1))
revision_of  = $(if $(filter %_revb,$(1)),B,A)
stages_of    = $(foreach stage,$(STAGES),$(if $(wildcard flow/$(call level_of,$(1))/$(stage).tcl),$(stage)))
last_stage   = $(lastword $(call stages_of,$(1)))

# The top places the partition of the same revision from the abstract of its
# routed layout, and revision B keeps revision A's outline and pin plan
ABSTRACT_STAGE := eco
block_of     = $(if $(filter $(TOP) $(TOP)_revb,$(1)),$(PARTITION)$(if $(filter %_revb,$(1)),_revb))
first_inputs = $(BUILD)/$(call level_of,$(1))/synth.v \
               $(if $(call block_of,$(1)),$(BUILD)/$(call block_of,$(1))/$(PARTITION).lef) \
               $(if $(filter $(TOP)_revb,$(1)),$(BUILD)/$(PARTITION)/$(PARTITION).lef $(BUILD)/$(TOP)/pins.odb)

$(foreach layout,$(PARTITION) $(PARTITION)_revb,$(eval \
$(BUILD)/$(layout)/$(PARTITION).lef: $(BUILD)/$(layout)/$(ABSTRACT_STAGE).odb flow/$(PARTITION)/views.tcl ; \
	$$(call FLOW_ENV,$(layout)) $$(call run_pnr,flow/$(PARTITION)/views.tcl,$(BUILD)/$(layout)/views_lef.log)))

FLOW_ENV     = REVISION=$(call revision_of,$(1)) \
               NETLIST=$(BUILD)/$(call level_of,$(1))/synth.v \
               SDC=constraints/$(call level_of,$(1))_func.sdc \
               SDC_SHIFT=constraints/$(call level_of,$(1))_shift.sdc \
               OUT_DIR=$(BUILD)/$(1) \
               PORT_LEF=$(if $(call block_of,$(1)),$(BUILD)/$(call block_of,$(1))/$(PARTITION).lef) \
               PORT_LEF_A=$(BUILD)/$(PARTITION)/$(PARTITION).lef \
               PIN_PLAN_A=$(BUILD)/$(TOP)/pin_plan.txt \
               THREADS=$(THREADS) \
               PLATFORM_DIR=$(PLATFORM_DIR)

# Layouts repeat exactly only at a fixed thread count, so each level's is
# pinned: the top routes with eight, the partition with four
layout_threads = $(if $(filter $(TOP) $(TOP)_revb,$(1)),8,4)

# The ECO stages' procedures are read by the ECO stages alone, and the
# extraction script by its own rule
FLOW_COMMON := $(filter-out flow/common/eco.tcl flow/common/extract_open.tcl,$(wildcard flow/common/*.tcl))

# $(1) layout, $(2) stage, $(3) previous stage or - for the first
define layout_stage
$(BUILD)/$(1)/$(2).odb: override THREADS := $(call layout_threads,$(1))
$(BUILD)/$(1)/$(2).key: KEY_FILES = flow/$(call level_of,$(1))/$(2).tcl \
    $(wildcard flow/$(call level_of,$(1))/setup.tcl flow/$(call level_of,$(1))/*.txt) $(FLOW_COMMON) flow/spares.txt \
    constraints/$(call level_of,$(1))_func.sdc constraints/$(call level_of,$(1))_shift.sdc \
    $(if $(filter-out -,$(3)),$(BUILD)/$(1)/$(3).odb,$(call first_inputs,$(1))) tools/tools.mk
$(BUILD)/$(1)/$(2).key: $(if $(filter-out -,$(3)),$(BUILD)/$(1)/$(3).odb,$(call first_inputs,$(1)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	$(FLOW_ENV) $$(call run_pnr,flow/$(call level_of,$(1))/$(2).tcl,$(BUILD)/$(1)/$(2).log)
$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# $(call chain,layout,previous stage,stages left) makes the rules in order
chain        = $(if $(3),$(eval $(call layout_stage,$(1),$(firstword $(3)),$(2)))$(call chain,$(1),$(firstword $(3)),$(wordlist 2,99,$(3))))
$(foreach layout,$(LAYOUTS),$(call chain,$(layout),-,$(call stages_of,$(layout))))

layout: $(foreach layout,$(LAYOUTS),$(if $(call last_stage,$(layout)),$(BUILD)/$(layout)/$(call last_stage,$(layout)).odb))

# ================================================================= Final =====

CELL_GDS    := $(VT_TAGS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

# The final database is the last stage's, whatever the chain holds
$(foreach layout,$(LAYOUTS),$(if $(call last_stage,$(layout)),$(eval \
$(BUILD)/$(layout)/final.def: $(BUILD)/$(layout)/$(call last_stage,$(layout)).odb ; \
	cp $(BUILD)/$(layout)/$(call last_stage,$(layout)).def $$@)))

# The router's DEF merged with the cells' layouts and, at the top, the
# partition's, whose abstract the merge reads for the macro. The SRAM views
# have no layout, so their cells stay empty.
$(BUILD)/%/final.gds: $(BUILD)/%/final.def $$(if $$(call block_of,$$*),$(BUILD)/$$(call block_of,$$*)/final.gds \
    $(BUILD)/$$(call block_of,$$*)/$(PARTITION).lef)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(call block_of,$*),$(BUILD)/$(call block_of,$*)/$(PARTITION).lef)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(call level_of,$*) -rd in_def=$< -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd in_files="$(CELL_GDS) $(if $(call block_of,$*),$(BUILD)/$(call block_of,$*)/final.gds)" \
	  -rd seal_file= -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(@D)/final_gds.log 2>&1 \
	  || { tail -20 $(@D)/final_gds.log; exit 1; }

# Timing views of the partition for the top, one session a corner, since a
# session with several corners gives every view the slow clock to output
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(PARTITION)_$(corner).lib)
$(foreach layout,$(PARTITION) $(PARTITION)_revb,$(foreach corner,$(VIEW_CORNERS),$(eval \
$(BUILD)/$(layout)/$(PARTITION)_$(corner).lib: $(BUILD)/$(layout)/final.def $(BUILD)/$(layout)/views.sdc ; \
	$(call FLOW_ENV,$(layout)) CORNER=$(corner) \
	  $$(call run_pnr,flow/$(PARTITION)/views.tcl,$(BUILD)/$(layout)/views_$(corner).log))))

# The models leave out the input drivers, which would count into every arc,
# and the scan ports' case analysis and false paths, so that the top can time
# its chains through the partition in shift mode
$(foreach layout,$(PARTITION) $(PARTITION)_revb,$(eval \
$(BUILD)/$(layout)/views.sdc: constraints/$(PARTITION)_func.sdc ; \
	mkdir -p $$(@D) && grep -Ev '^(set_driving_cell|set_case_analysis|set_false_path)' $$< > $$@))

# Hand-off views of each revision: abstract, timing models with the SDC and
# parasitics that they were written from, GDS and netlist
$(foreach layout,$(PARTITION) $(PARTITION)_revb,$(eval \
$(layout)-views: $(BUILD)/$(layout)/$(PARTITION).lef $(call PARTITION_VIEWS,$(layout)) \
                 $(BUILD)/$(layout)/final.gds $(BUILD)/$(layout)/final.v))
.PHONY: $(PARTITION)-views $(PARTITION)_revb-views

# The top's stages from placement on time the partition by these views
TIMED_STAGES := place clock route eco patch

# The top's stages apply the layout tool's hooks, and its eco stage the
# tool's routed repair
$(foreach layout,$(TOP) $(TOP)_revb,$(foreach stage,$(call stages_of,$(layout)),$(eval \
$(BUILD)/$(layout)/$(stage).key: KEY_FILES += tools/layout_hooks.tcl)))
$(foreach stage,eco patch,$(BUILD)/$(TOP)/$(stage).key $(BUILD)/$(TOP)_revb/$(stage).key): KEY_FILES += tools/layout_repair.tcl

$(foreach layout,$(TOP) $(TOP)_revb,$(foreach stage,$(TIMED_STAGES),$(eval \
$(BUILD)/$(layout)/$(stage).key: KEY_FILES += $(call PARTITION_VIEWS,$(call block_of,$(layout))))))
$(foreach layout,$(TOP) $(TOP)_revb,$(foreach stage,$(TIMED_STAGES),$(eval \
$(BUILD)/$(layout)/$(stage).key: $(call PARTITION_VIEWS,$(call block_of,$(layout))))))

# The top's patch stage balances the partition clock branches on parasitics
# of OpenROAD's extractor, the one that sign-off uses, since the layout tool's
# extractor reads the clock trunk lighter (flow/common/extract_open.tcl)
EXTRACT_OPEN := openroad -no_splash -exit flow/common/extract_open.tcl
$(foreach layout,$(TOP) $(TOP)_revb,$(eval \
$(BUILD)/$(layout)/eco_open.spef: $(BUILD)/$(layout)/eco.odb flow/common/extract_open.tcl \
    flow/common/util.tcl flow/common/kit.tcl ; \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD)/$(call block_of,$(layout))/$(PARTITION).lef" \
	  DEF_IN=$(BUILD)/$(layout)/eco.def SPEF_OUT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXTRACT_OPEN) > $(BUILD)/$(layout)/eco_open.log 2>&1 || { tail -20 $(BUILD)/$(layout)/eco_open.log; exit 1; }))
$(foreach layout,$(TOP) $(TOP)_revb,$(eval \
$(BUILD)/$(layout)/patch.key: KEY_FILES += $(BUILD)/$(layout)/eco_open.spef))
$(foreach layout,$(TOP) $(TOP)_revb,$(eval \
$(BUILD)/$(layout)/patch.key: $(BUILD)/$(layout)/eco_open.spef))

# Netlists of the placed partition, for the equivalence check in CI, and of
# every final layout
$(BUILD)/$(PARTITION)/place.v: $(BUILD)/$(PARTITION)/place.odb
	DB_IN=$< NETLIST_OUT=$@ $(call run_pnr,tools/write_netlist.tcl,$(@D)/place_netlist.log)

$(foreach layout,$(LAYOUTS),$(if $(call last_stage,$(layout)),$(eval \
$(BUILD)/$(layout)/final.v: $(BUILD)/$(layout)/$(call last_stage,$(layout)).odb ; \
	DB_IN=$$< NETLIST_OUT=$$@ $$(call run_pnr,tools/write_netlist.tcl,$$(@D)/final_netlist.log))))

# ============================================================== Sign-off =====

CONFIGS     := $(PARTITION) $(PARTITION)_revb $(TOP) $(TOP)_revb
LEVELS      := $(PARTITION) $(TOP)

# A release runs each level with the release bars (SIGNOFF_FLAGS=--release)
SIGNOFF_FLAGS ?=

# Whole runs, each on its layout and its partition's views, into a folder of
# its own. With make -j the runs go beside the layouts. At most two tops' runs
# go at once: two took 30.8 GB at their common peak, against 47 GB, and a
# third would not fit. Every run and check goes on after a failure, and the
# target fails at the end if any failed.
signoff_jobs   = $(if $(filter $(TOP) $(TOP)_revb,$(1)),6,4)
signoff_inputs = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v \
                 $(call PARTITION_VIEWS,$(PARTITION)$(if $(filter %_revb,$(1)),_revb))
$(foreach config,$(CONFIGS),$(eval \
$(BUILD)/signoff/$(config).status: $(call signoff_inputs,$(config)) FORCE ; \
	@mkdir -p $$(@D) && rm -f $$@; status=0; \
	$(SIGNOFF) run signoff/$(config).toml $(SIGNOFF_FLAGS) -j $(call signoff_jobs,$(config)) --out $(BUILD)/signoff/$(config) \
	  || status=$$$$?; \
	echo $$$$status > $$@))

# A top's run reads its partition's finished run (levels, macro power), and a
# run empties its folder when it starts, so the partition's run goes first
$(BUILD)/signoff/$(TOP).status: | $(BUILD)/signoff/$(PARTITION).status
$(BUILD)/signoff/$(TOP)_revb.status: | $(BUILD)/signoff/$(PARTITION)_revb.status

# The own checks follow the whole runs, whose netlists and parasitics they read
signoff:
	@$(MAKE) -k $(CONFIGS:%=$(BUILD)/signoff/%.status); status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k equiv-final equiv-selftest revb-pins-test scan-shift-test scan-shift-break clock-tree-test hold-classes-test spare-cells-test || status=1; \
	$(MAKE) -k mutant-proofs || status=1; \
	$(MAKE) -k handoff handoff-test || status=1; \
	for config in $(CONFIGS); do \
	  [ "$$(cat $(BUILD)/signoff/$$config.status 2>/dev/null)" = 0 ] \
	    || { echo "signoff: $$config did not pass"; status=1; }; \
	done; \
	exit $$status

# ============================================================ Own checks =====

# The project's own checks on the final layouts of both revisions (see the
# checks document). The timing checks read the netlists and the parasitics
# that the sign-off runs extracted at each corner, so they run after them.
OWN_DIR     := $(BUILD)/own
signoff_netlist = $(BUILD)/signoff/$(1)/layout/final.v
signoff_spef    = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
own_revision = $(if $(filter B,$(1)),_revb)

.PHONY: own-checks $(foreach rev,A B,own-$(rev))
own-checks: own-A own-B spare-cells
	python3 scripts/revb_pins.py $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)_revb/final.def

# Revision B pin check on its cases: the good pair must pass and every bad
# case must fail with the faults named, and no others
# case : revision A : revision B : fault kinds, sorted
REVB_PIN_DIR   := tests/cases/revb_pins
REVB_PIN_CASES := good:rev_a:rev_b: \
                  north_moved:rev_a:rev_b_north_moved:north \
                  too_wide:rev_a:rev_b_too_wide:width \
                  east_unmoved:rev_a:rev_b_east_unmoved:east \
                  scan_moved:rev_a:rev_b_scan_moved:east \
                  scan_missing:rev_a:rev_b_scan_missing:pins \
                  strip:rev_a_strip:rev_b_strip:strip \
                  several:rev_a:rev_b_bad:east,north,south,width

.PHONY: revb-pins-test
revb-pins-test:
	@mkdir -p $(OWN_DIR)/revb_pins; status=0; \
	for entry in $(REVB_PIN_CASES); do \
	  IFS=: read -r name rev_a rev_b wanted <<< "$$entry"; \
	  log=$(OWN_DIR)/revb_pins/$$name.log; code=0; \
	  python3 scripts/revb_pins.py $(REVB_PIN_DIR)/$$rev_a.def $(REVB_PIN_DIR)/$$rev_b.def > $$log 2>&1 || code=$$?; \
	  found=$$(sed -n 's/^  \([a-z]*\): .*/\1/p' $$log | sort -u | paste -sd, -); \
	  if [ "$$found" = "$$wanted" ] && [ $$code = $$([ -n "$$wanted" ] && echo 1 || echo 0) ]; then \
	    printf '%-14s PASS  exit %s  faults: %s\n' $$name $$code "$${found:-none}"; \
	  else \
	    printf '%-14s FAIL  exit %s  faults: %s, wanted %s\n' $$name $$code "$${found:-none}" "$${wanted:-none}"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Spare cells of each final layout against the plan and the layout's own
# report of the groups it placed. A placed layout's spare registers are still
# on their clock's root net.
SPARE_DIR   := $(OWN_DIR)/spare_cells
spare_check  = python3 scripts/spare_cells.py --def $(BUILD)/$(1)/$(2).def --plan flow/spares.txt \
               --level $(call level_of,$(1)) --report $(BUILD)/$(1)/spares.rpt --platform-dir $(PLATFORM_DIR) \
               $(if $(filter place,$(2)),--before-tree) \
               $(if $(call block_of,$(1)),--regions $(BUILD)/$(1)/regions.rpt \
                 --lef $(BUILD)/$(call block_of,$(1))/$(PARTITION).lef) --out $(SPARE_DIR)/$(1)_$(2).txt

.PHONY: spare-cells spare-cells-test
spare-cells: $(LAYOUTS:%=$(BUILD)/%/final.def)
	@mkdir -p $(SPARE_DIR); status=0; \
	$(foreach layout,$(LAYOUTS),$(call spare_check,$(layout),final) || status=1;) \
	exit $$status

# Spare cell check on its cases: the good layouts must pass, every bad case
# must fail with the faults named and no others, and the garbled ones must
# stop with an error. An ECO case also names the list of the spares it used.
# case : layout : report : regions or - : level : stage : exit code : fault kinds, sorted : used list
SPARE_CASE_DIR := tests/cases/spares
SPARE_CASES    := good:port:port:-:brx_port:final:0: \
                  placed:port_placed:port:-:brx_port:place:0: \
                  top:top:top:regions:brx:final:0: \
                  missing:port_missing:port:-:brx_port:final:1:missing \
                  untied:port_untied:port:-:brx_port:final:1:untied \
                  output:port_output:port:-:brx_port:final:1:output \
                  reach:port_reach:port:-:brx_port:final:1:reach \
                  gated:port_gated:port:-:brx_port:final:1:gated \
                  clock:port_clock:port:-:brx_port:final:1:clock \
                  root:port_root:port:-:brx_port:final:1:root \
                  leaf:port_leaf:port:-:brx_port:final:1:clock \
                  scan:port_scan:port:-:brx_port:final:1:mix,scan \
                  tie:port_tie:port:-:brx_port:final:1:tie \
                  fanout:port_fanout:port:-:brx_port:final:1:fanout \
                  region:top_region:top:regions:brx:final:1:region \
                  domain:top_domain:top:regions:brx:final:1:domain \
                  mixclock:top_reach:top:regions:brx:final:1:reach \
                  eco_good:eco_top:top:regions:brx:final:0::eco_used \
                  eco_unlisted:eco_top:top:regions:brx:final:1:output,untied:eco_unlisted \
                  eco_tied:eco_tied:top:regions:brx:final:1:used:eco_used \
                  eco_kind:eco_top:top:regions:brx:final:1:used:eco_kind \
                  eco_net:eco_top:top:regions:brx:final:1:used:eco_net \
                  eco_absent:eco_top:top:regions:brx:final:1:used:eco_absent \
                  eco_garbled:eco_top:top:regions:brx:final:2::eco_garbled \
                  garbled:port_garbled:port:-:brx_port:final:2:

spare-cells-test:
	@mkdir -p $(SPARE_DIR)/cases; status=0; \
	for entry in $(SPARE_CASES); do \
	  IFS=: read -r name layout report regions level stage wanted_code wanted used <<< "$$entry"; \
	  log=$(SPARE_DIR)/cases/$$name.log; code=0; \
	  python3 scripts/spare_cells.py --def $(SPARE_CASE_DIR)/$$layout.def --plan $(SPARE_CASE_DIR)/plan.txt \
	    --level $$level --report $(SPARE_CASE_DIR)/$$report.rpt --platform-dir $(PLATFORM_DIR) \
	    $$([ $$stage = final ] || echo --before-tree) \
	    $$([ $$regions = - ] || echo --regions $(SPARE_CASE_DIR)/$$regions.rpt) \
	    $$([ -z "$$used" ] || echo --used $(SPARE_CASE_DIR)/$$used.txt) > $$log 2>&1 || code=$$?; \
	  found=$$(sed -n 's/^  \([a-z]*\): .*/\1/p' $$log | sort -u | paste -sd, -); \
	  if [ "$$found" = "$$wanted" ] && [ $$code = $$wanted_code ]; then \
	    printf '%-12s PASS  exit %s  faults: %s\n' $$name $$code "$${found:-none}"; \
	  else \
	    printf '%-12s FAIL  exit %s  faults: %s, wanted exit %s and %s, see %s\n' $$name $$code "$${found:-none}" \
	      $$wanted_code "$${wanted:-none}" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Clock tree check on its cases: each case must end with its exit code and
# print its line (dots stand for spaces)
# case : netlist : parasitics : exit code : line
CLOCK_TREE_DIR   := tests/cases/clock_tree
CLOCK_TREE_CASES := tree:tree:tree:0:3.registers,.1.SRAM.clock.pin.left.out \
                    untraced:untraced:untraced:1:no.clock.reaches.1.of.4.register.clock.pins \
                    bare:tree:bare:1:1.drivers.without.parasitics

.PHONY: clock-tree-test
clock-tree-test:
	@mkdir -p $(OWN_DIR)/clock_tree; status=0; \
	for entry in $(CLOCK_TREE_CASES); do \
	  IFS=: read -r name netlist parasitics wanted_code wanted_line <<< "$$entry"; \
	  log=$(OWN_DIR)/clock_tree/$$name.log; code=0; \
	  CLOCK_SCOPE=partition DESIGN=clock_tree_case SDC=$(CLOCK_TREE_DIR)/tree.sdc \
	    NETLIST=$(CLOCK_TREE_DIR)/$$netlist.v SPEF=$(CLOCK_TREE_DIR)/$$parasitics.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_splash -exit scripts/clock_tree.tcl > $$log 2>&1 || code=$$?; \
	  line=$$(grep -m 1 "$$wanted_line" $$log || true); \
	  if [ $$code = $$wanted_code ] && [ -n "$$line" ]; then \
	    printf '%-9s PASS  exit %s  %s\n' $$name $$code "$$line"; \
	  else \
	    printf '%-9s FAIL  exit %s, wanted %s and the line %s, see %s\n' $$name $$code $$wanted_code "$$wanted_line" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The shift check on two faulty copies of revision A's final top netlist
# (tests/cases/scan_shift/break_netlist.py): a flop whose scan input skips the
# flop before it must fail the tracing script with a flop on no chain, and a
# clock gate whose test enable is joined to its functional enable must leave
# a chain unknown in the simulation
SCAN_BREAK_DIR    := $(OWN_DIR)/scan_break
SCAN_BREAK_SCRIPT ?= tests/cases/scan_shift/break_netlist.py
scan-shift-break: $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v
	@rm -rf $(SCAN_BREAK_DIR) && mkdir -p $(SCAN_BREAK_DIR)
	@python3 $(SCAN_BREAK_SCRIPT) $(BUILD)/$(TOP)/final.v $(SCAN_BREAK_DIR)
	@status=0; \
	for name in moved_si test_enable; do \
	  case $$name in \
	    moved_si)    pattern='scan flops on no chain' ;; \
	    test_enable) pattern=' [1-9][0-9]* unknown +FAIL$$' ;; \
	  esac; \
	  log=$(SCAN_BREAK_DIR)/$$name.log; got=0; \
	  $(MAKE) --no-print-directory scan-shift SIM_BUILD=$(SCAN_BREAK_DIR)/$$name \
	    SCAN_SHIFT_NETLIST="$(SCAN_BREAK_DIR)/$$name.v $(BUILD)/$(PARTITION)/final.v" > $$log 2>&1 || got=$$?; \
	  if [ $$got -ne 0 ] && grep -qE "$$pattern" $$log; then \
	    echo "scan-shift-break $$name: PASS, the check failed: $$(grep -E "$$pattern" $$log | head -1)"; \
	  else \
	    echo "scan-shift-break $$name: FAIL, exit $$got, no line like '$$pattern'"; status=1; \
	  fi; \
	done; \
	exit $$status
.PHONY: scan-shift-break

# $(1) revision, A or B
# Each check runs after a failure of another, and the target fails at the end
# if any failed
define own_checks
own-$(1): $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)$(call own_revision,$(1))/final.v)
	@mkdir -p $(OWN_DIR)/$(1); status=0; \
	$(MAKE) reset-x SIM_BUILD=$(OWN_DIR)/$(1)/sim \
	  RESET_X_NETLIST="$(BUILD)/$(TOP)$(call own_revision,$(1))/final.v $(BUILD)/$(PARTITION)$(call own_revision,$(1))/final.v" \
	  || status=1; \
	$(MAKE) scan-shift SIM_BUILD=$(OWN_DIR)/$(1)/sim \
	  SCAN_SHIFT_NETLIST="$(BUILD)/$(TOP)$(call own_revision,$(1))/final.v $(BUILD)/$(PARTITION)$(call own_revision,$(1))/final.v" \
	  || status=1; \
	python3 scripts/slvt_share.py $(BUILD)/$(PARTITION)$(call own_revision,$(1))/final.v \
	  $(BUILD)/$(TOP)$(call own_revision,$(1))/final.v || status=1; \
	CLOCK_SCOPE=partition DESIGN=$(PARTITION) SDC=constraints/$(PARTITION)_func.sdc \
	  NETLIST=$(call signoff_netlist,$(PARTITION)$(call own_revision,$(1))) \
	  SPEF=$(call signoff_spef,$(PARTITION)$(call own_revision,$(1)),SS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/clock_tree.tcl || status=1; \
	CLOCK_SCOPE=block DESIGN=$(TOP) PARTITION=$(PARTITION) SDC=constraints/$(TOP)_func.sdc \
	  NETLIST="$(call signoff_netlist,$(TOP)$(call own_revision,$(1))) $(call signoff_netlist,$(PARTITION)$(call own_revision,$(1)))" \
	  SPEF=$(call signoff_spef,$(TOP)$(call own_revision,$(1)),SS) \
	  PARTITION_SPEF=$(call signoff_spef,$(PARTITION)$(call own_revision,$(1)),SS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -exit scripts/clock_tree.tcl || status=1; \
	DESIGN=$(TOP) PARTITION=$(PARTITION) OUT_DIR=$(OWN_DIR)/$(1)/flat_timing \
	  NETLIST="$(call signoff_netlist,$(TOP)$(call own_revision,$(1))) $(call signoff_netlist,$(PARTITION)$(call own_revision,$(1)))" \
	  TOP_SPEF_SLOW=$(call signoff_spef,$(TOP)$(call own_revision,$(1)),SS) \
	  TOP_SPEF_FAST=$(call signoff_spef,$(TOP)$(call own_revision,$(1)),FF) \
	  PARTITION_SPEF_SLOW=$(call signoff_spef,$(PARTITION)$(call own_revision,$(1)),SS) \
	  PARTITION_SPEF_FAST=$(call signoff_spef,$(PARTITION)$(call own_revision,$(1)),FF) \
	  FUNC_SDC=constraints/$(TOP)_func.sdc SHIFT_SDC=constraints/$(TOP)_shift.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	$(foreach level,$(PARTITION) $(TOP),$(call FLOW_ENV,$(level)$(call own_revision,$(1))) \
	  python3 scripts/check_floorplan.py $(level) --revision $(1) --def $(BUILD)/$(level)$(call own_revision,$(1))/final.def \
	  || status=1;) \
	exit $$$$status
endef
$(foreach rev,A B,$(eval $(call own_checks,$(rev))))

# ========================================================== Hold buffers =====

# Hold buffers of each top layout by stage and by the path they serve. The
# targets read the stage DEFs already in the build folder and never lay out.
HOLD_STAGES := place clock route eco patch
HOLD_CASE   := tests/cases/hold_classes/undriven_hold.def

.PHONY: hold-classes hold-classes-test
hold-classes: hold-classes-$(TOP) hold-classes-$(TOP)_revb

hold-classes-%:
	python3 scripts/hold_classes.py --label $* $(CELL_LEFS:%=--lef %) \
	  --lef $(BUILD)/$(call block_of,$*)/$(PARTITION).lef $(HOLD_STAGES:%=$(BUILD)/$*/%.def)

# The case leaves the input of hold3 undriven, and the script must stop there
hold-classes-test:
	@mkdir -p $(OWN_DIR); log=$(OWN_DIR)/hold_classes_test.log; \
	if python3 scripts/hold_classes.py $(CELL_LEFS:%=--lef %) $(HOLD_CASE) > $$log 2>&1; then \
	  echo "hold-classes-test FAIL: the undriven hold buffer was accepted"; exit 1; \
	elif grep -q "no driver for hold3/A" $$log; then \
	  echo "hold-classes-test PASS: $$(tail -n 1 $$log)"; \
	else \
	  echo "hold-classes-test FAIL: $$(tail -n 1 $$log)"; exit 1; \
	fi

# Pictures of the routed tops, each cell coloured by its unit and the
# placement regions outlined (doc/images, committed with this generator)
.PHONY: unit-pictures
unit-pictures: $(foreach layout,$(TOP) $(TOP)_revb,doc/images/$(layout)_units.png)
doc/images/%_units.png: $(BUILD)/%/final.def $(BUILD)/%/regions.rpt
	python3 scripts/unit_map.py --def $< --regions $(BUILD)/$*/regions.rpt $(CELL_LEFS:%=--lef %) \
	  --lef $(BUILD)/$(call block_of,$*)/$(PARTITION).lef --out $@

validate:
	$(foreach config,$(CONFIGS),$(SIGNOFF) validate signoff/$(config).toml;)

# ======================================================== Mutant proofs =====

# Survivors of the mutant draw that no stimulus at the ports can tell from
# the design are proved equal to it at the ports of their unit, each beside
# a mutant of the same unit that must be found unequal. The proofs of the
# neighbouring units give burst control its environment, and the order
# proof its replay order, each with a case that must fail.
# name : model in tb/proofs : task : mutant in tests/cases/mutants :
# holds, fails (a counterexample) or unproved (the induction does not close)
MUTANT_PROOFS := \
  wclk_inverted:prebuf:-:wclk_inverted:holds \
  rdata_bit0:prebuf:-:rdata_bit0:fails \
  replay_index_bit4:burst_ctrl:-:replay_index_bit4:holds \
  replay_index_bit7:burst_ctrl:-:replay_index_bit7:fails \
  forward_wait_kept:burst_induct:forward:forward_wait_kept:holds \
  forward_wait_always:burst_induct:forward:forward_wait_always:fails \
  est_count_forward:burst_induct:forward:est_count_late:fails \
  forward_wait_kept_free:burst_ctrl:-:forward_wait_kept:fails \
  cr_done_stuck:burst_induct:finish:cr_done_stuck:holds \
  eq_done_stuck:burst_induct:finish:eq_done_stuck:fails \
  est_count_finish:burst_induct:finish:est_count_late:fails \
  cr_done_stuck_free:burst_ctrl:-:cr_done_stuck:fails \
  replay_order:burst_order:rules:-:holds \
  replay_order_short_gap:burst_order:short_gap:-:unproved \
  shifter_tags:tag_pipeline:shifter:-:holds \
  equalizer_tags:tag_pipeline:equalizer:-:holds \
  carrier_tags:tag_pipeline:carrier:-:holds \
  carrier_tags_early:tag_pipeline:carrier:cr_done_early:fails \
  records_read:tag_pipeline:records:-:holds
PROOF_DIR   := $(BUILD)/proofs
PROOF_JOBS  ?= 4

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(PROOF_DIR); \
	printf '%s\n' $(MUTANT_PROOFS) | tr ':' ' ' | xargs -P $(PROOF_JOBS) -L 1 sh -c \
	  'python3 scripts/mutant_proof.py "$$0" tb/proofs/$$1.sby "$$2" \
	     $$([ "$$3" = - ] && echo - || echo tests/cases/mutants/$$3.patch) "$$4" --out $(PROOF_DIR)' \
	  | tee $(PROOF_DIR)/summary.txt; \
	passed=$$(grep -c ' PASS ' $(PROOF_DIR)/summary.txt || true); \
	echo "mutant proofs: $$passed of $(words $(MUTANT_PROOFS)) passed"; \
	[ "$$passed" = $(words $(MUTANT_PROOFS)) ]

# Sources, bench, coverage and the lock of each level. Mutants are drawn
# over every module at the top, which holds the partition's RTL too.
CHECK_GROUPS_$(PARTITION) := lock,design,bench,coverage
CHECK_GROUPS_$(TOP)       := lock,design,bench,coverage,mutants
check: $(foreach level,$(LEVELS),check-$(level))
check-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CHECK_GROUPS_$*) -j $(THREADS) --out $(BUILD)/signoff/$*.check

# Constraints and taps before routing: the placed partition, the top by its
# netlist
early_$(PARTITION) := $(BUILD)/$(PARTITION)/place.def
early_$(TOP)       := $(BUILD)/$(TOP)/synth.v
early: $(foreach level,$(LEVELS),early-$(level))
early-%: $$(early_$$*)
	$(SIGNOFF) run signoff/$*.toml --early $(early_$*) --out $(BUILD)/signoff/$*.early

$(BUILD)/$(PARTITION)/place.def: $(BUILD)/$(PARTITION)/place.odb

# =================================================================== CI =====

# The top's mutants take the longest, so they run beside the rest
ci: validate unit reset-x scan-shift-test clock-tree-test hold-classes-test spare-cells-test
	$(MAKE) -j 2 check-$(TOP) ci-rest

ci-rest: check-$(PARTITION) synth $(PARTITION)-place equiv-place early floorplan-check
.PHONY: ci-rest

# Floorplan and scan targets held against the placed partition
floorplan-check: $(BUILD)/$(PARTITION)/place.odb
	$(call FLOW_ENV,$(PARTITION)) python3 scripts/check_floorplan.py
	@mkdir -p $(SPARE_DIR)
	$(call spare_check,$(PARTITION),place)

# ================================================================= Clean =====

clean:
	rm -rf $(addprefix $(REAL_BUILD)/,$(LAYOUTS) signoff)

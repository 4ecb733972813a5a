# ----------------------------------------------------------------------------
# sim.mk : simulator and linter runs for the benches
# ----------------------------------------------------------------------------

.PHONY: unit reset-x scan-shift scan-shift-test lint lint-rtl lint-unit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM          ?= poppy
LINTER       := verilator
SIM_BUILD    ?= build/sim
SIM_SEED     ?= 1
SIM_TIMEOUT  ?= 600
SIM_OPTIONS  := --timescale 1ns/1ps

SIM_RTL      := rtl/brx_pkg.sv $(filter-out rtl/brx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS   := $(sort $(wildcard tb/models/*.sv))
SIM_SRAMS    := $(sort $(wildcard tb/models/fake*.sv))
EQ_TAPS      := $(shell sed -n 's/^ *localparam int TAPS *= *\([0-9]*\);.*/\1/p' rtl/brx_pkg.sv)

# A bench fails on its exit code, on a time-out, and on a vector file that
# the simulator could not open, because a bench without vectors can end with
# nothing compared.
SIM_NO_FILE  := Unable to open the file

# $(call sim_run,log,top,files and options)
sim_run       = timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) $(3) --top $(2) --seed $(SIM_SEED) \
                  > $(1) 2>&1 || { grep -v '^ *Time:' $(1) | tail -20; exit 1; }; \
                ! grep -q '$(SIM_NO_FILE)' $(1) || { grep '$(SIM_NO_FILE)' $(1); exit 1; }

# ---------------------------------------------------------------- Vectors -----

$(SIM_BUILD)/vectors/acquisition/done: tb/unit/acquisition_vectors.py model/acquisition.py
	@mkdir -p $(@D)
	python3 tb/unit/acquisition_vectors.py $(@D) > $(@D)/generate.log
	@touch $@

$(SIM_BUILD)/vectors/eq_carrier/done: model/eq_carrier_vectors.py model/eq_carrier.py rtl/brx_pkg.sv
	@mkdir -p $(@D)
	python3 model/eq_carrier_vectors.py --taps $(EQ_TAPS) --out $(@D) > $(@D)/generate.log
	@touch $@

VECTORS_tb_brx_frontend   := acquisition
VECTORS_tb_brx_ifest      := acquisition
VECTORS_tb_brx_shifter    := acquisition
VECTORS_tb_brx_eq_carrier := eq_carrier

# ----------------------------------------------------------- Unit benches -----

UNIT_BENCHES := $(patsubst tb/unit/%.sv,%,$(sort $(wildcard tb/unit/tb_*.sv)))

# $(1) bench; each run is timed into its own line of the summary
define unit_bench
.PHONY: unit-$(1)
unit-$(1): $(if $(VECTORS_$(1)),$(SIM_BUILD)/vectors/$(VECTORS_$(1))/done)
	@mkdir -p $(SIM_BUILD)/unit
	@rm -f $(SIM_BUILD)/unit/$(1).result
	@start=$$$$(date +%s.%N); \
	$(call sim_run,$(SIM_BUILD)/unit/$(1).log,$(1),$(SIM_RTL) $(SIM_MODELS) tb/unit/$(1).sv \
	  $(if $(VECTORS_$(1)),+vectors=$(SIM_BUILD)/vectors/$(VECTORS_$(1))));  \
	end=$$$$(date +%s.%N); \
	printf '%-22s PASS %6.1f s\n' $(1) $$$$(echo "$$$$end - $$$$start" | bc) \
	  | tee $(SIM_BUILD)/unit/$(1).result
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_bench,$(bench))))

# Every bench runs even after a failure; the summary names the failures
unit:
	@start=$$(date +%s); status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(UNIT_BENCHES:%=unit-%) || status=$$?; \
	for bench in $(UNIT_BENCHES); do \
	  [ -f $(SIM_BUILD)/unit/$$bench.result ] || printf '%-22s FAIL  see %s\n' $$bench $(SIM_BUILD)/unit/$$bench.log; \
	done; \
	echo "unit benches: $$(ls $(SIM_BUILD)/unit/*.result 2>/dev/null | wc -l) of $(words $(UNIT_BENCHES)) passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ------------------------------------------------------ Four-state reset -----

# Empty for the RTL; for a netlist, the top's and the partition's files, in
# which case the kit's cell models are read with every threshold flavour
RESET_X_NETLIST ?=
RESET_X_CELLS   := $(SIM_BUILD)/cells
STDCELL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
STDCELL_FILES   := INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 \
                   SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101

# The kit models only the R cells. The L and SL copies rename the modules
# and drop the shared primitives, which the R copy of INVBUF defines first.
$(RESET_X_CELLS)/done: $(STDCELL_FILES:%=$(STDCELL_DIR)/asap7sc7p5t_%.v) $(STDCELL_DIR)/empty.v
	@rm -rf $(@D) && mkdir -p $(@D)
	@for vt in R L SL; do \
	  for name in $(STDCELL_FILES) empty; do \
	    source=$(STDCELL_DIR)/asap7sc7p5t_$$name.v; \
	    [ $$name = empty ] && source=$(STDCELL_DIR)/empty.v; \
	    if [ $$vt = R ]; then cp $$source $(@D)/$${vt}_$$name.v; \
	    else sed -e '/^primitive/,/^endprimitive/d' \
	             -e "s/^\(module [A-Za-z0-9]*_ASAP7_75t_\)R\b/\1$$vt/" $$source > $(@D)/$${vt}_$$name.v; fi; \
	  done; \
	done
	@touch $@

RESET_X_FILES = $(if $(RESET_X_NETLIST),\
                  -nospecify $(RESET_X_NETLIST) \
                  $(foreach vt,R L SL,$(foreach name,$(STDCELL_FILES) empty,$(RESET_X_CELLS)/$(vt)_$(name).v)) \
                  $(SIM_SRAMS),\
                  $(SIM_RTL) $(SIM_MODELS)) tb/reset_x_tb.sv

reset-x: $(if $(RESET_X_NETLIST),$(RESET_X_CELLS)/done $(RESET_X_NETLIST))
	@mkdir -p $(SIM_BUILD)
	@echo "four-state reset simulation of $(if $(RESET_X_NETLIST),$(RESET_X_NETLIST),the RTL)"
	@start=$$(date +%s.%N); \
	$(call sim_run,$(SIM_BUILD)/reset_x.log,reset_x_tb,$(RESET_X_FILES)); \
	grep '^ *reset_x\|unknown in' $(SIM_BUILD)/reset_x.log; \
	printf 'reset_x took %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)

# ------------------------------------------------------------ Scan shift -----

# The top's and the partition's netlists; the chains expected of them are
# traced from the same files
SCAN_SHIFT_NETLIST ?=
SCAN_SHIFT_CELLS   := $(SIM_BUILD)/shift_cells
SCAN_SHIFT_CHAINS  := $(SIM_BUILD)/scan_chains.txt
SCAN_SHIFT_DELAY   := 0.02

# Every register and latch of the kit gets a clock-to-output delay, so that a
# flop late on the clock tree still samples its neighbour's old value, in
# whatever order a simulator takes zero-delay events. Clock gates keep none,
# and every other module of the file must be changed exactly once.
$(SCAN_SHIFT_CELLS)/done: $(RESET_X_CELLS)/done
	@rm -rf $(@D) && mkdir -p $(@D)
	@for vt in R L SL; do \
	  source=$(RESET_X_CELLS)/$${vt}_SEQ_RVT_TT_220101.v; \
	  target=$(@D)/$${vt}_SEQ_RVT_TT_220101.v; \
	  sed 's/^\([[:space:]]*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #$(SCAN_SHIFT_DELAY) (\2, \3);/' $$source > $$target; \
	  registers=$$(grep -c '^module' $$source); gates=$$(grep -c '^module ICG' $$source); \
	  delayed=$$(grep -c '^[[:space:]]*buf #$(SCAN_SHIFT_DELAY) ' $$target || true); \
	  [ $$delayed -eq $$((registers - gates)) ] || \
	    { echo "$$target: $$delayed delayed outputs for $$((registers - gates)) registers"; exit 1; }; \
	done
	@touch $@

SCAN_SHIFT_FILES = -nospecify $(SCAN_SHIFT_NETLIST) \
                   $(foreach vt,R L SL,$(foreach name,$(STDCELL_FILES) empty,\
                     $(if $(filter SEQ_%,$(name)),$(SCAN_SHIFT_CELLS),$(RESET_X_CELLS))/$(vt)_$(name).v)) \
                   $(SIM_SRAMS) tb/scan_shift_tb.sv

# The netlists are no prerequisites, so that a missing one fails in the
# tracing script instead of starting a layout
scan-shift: $(RESET_X_CELLS)/done $(SCAN_SHIFT_CELLS)/done
	@[ -n "$(SCAN_SHIFT_NETLIST)" ] || { echo "scan-shift: SCAN_SHIFT_NETLIST is empty"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	@echo "scan shift simulation of $(SCAN_SHIFT_NETLIST)"
	@start=$$(date +%s.%N); rm -f $(SCAN_SHIFT_CHAINS); \
	python3 scripts/scan_chains.py $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_CHAINS) > $(SIM_BUILD)/scan_chains.log 2>&1 \
	  || { cat $(SIM_BUILD)/scan_chains.log; exit 1; }; \
	tail -1 $(SIM_BUILD)/scan_chains.log; \
	$(call sim_run,$(SIM_BUILD)/scan_shift.log,scan_shift_tb,$(SCAN_SHIFT_FILES) +chains=$(SCAN_SHIFT_CHAINS)); \
	grep '^ *scan_shift' $(SIM_BUILD)/scan_shift.log; \
	printf 'scan_shift took %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc)

# The bench's own cases, on a model that holds the block's ports and short
# chains alone: the good expectation passes all 43 chains, an expectation of
# the 36 chains before the ports were widened stops on the seven chains
# without one, and the ring chain stitched on bit 36 fails chains 35 and 36
# on their clocks. Each case must end with the exit code and the line listed.
SCAN_SHIFT_CASE_DIR := tests/cases/scan_shift
scan-shift-test:
	@mkdir -p $(SIM_BUILD)/scan_shift_cases
	@status=0; \
	for name in good old_count ring_on_36; do \
	  case $$name in \
	    good)       want=0; text='43 chains, 43 pass, 0 fail' ;; \
	    old_count)  want=1; text='7 chains without expectation' ;; \
	    ring_on_36) want=1; text='43 chains, 41 pass, 2 fail' ;; \
	  esac; \
	  log=$(SIM_BUILD)/scan_shift_cases/$$name.log; \
	  got=0; timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) $(SCAN_SHIFT_CASE_DIR)/brx_chains.sv \
	    tb/scan_shift_tb.sv --top scan_shift_tb --seed $(SIM_SEED) \
	    +chains=$(SCAN_SHIFT_CASE_DIR)/$$name.txt > $$log 2>&1 || got=$$?; \
	  if [ $$got -eq $$want ] && grep -qF "$$text" $$log; then \
	    echo "scan-shift-test $$name: PASS (exit $$got, $$text)"; \
	  else \
	    echo "scan-shift-test $$name: FAIL (exit $$got, expected $$want and '$$text')"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------- Lint -----

LINT_OPTIONS := --lint-only --timing --timescale 1ns/1ps

lint: lint-rtl lint-unit

# Both levels, every warning
lint-rtl:
	$(LINTER) $(LINT_OPTIONS) -Wall --top-module brx $(SIM_RTL) $(SIM_MODELS)
	$(LINTER) $(LINT_OPTIONS) -Wall --top-module brx_port $(SIM_RTL) $(SIM_MODELS)
	$(SIM) sim --lint-only $(SIM_OPTIONS) $(SIM_RTL) $(SIM_MODELS) --top brx

# Benches must build in the linter too, with its default warnings
lint-unit:
	@for bench in $(UNIT_BENCHES) reset_x_tb; do \
	  file=tb/unit/$$bench.sv; [ -f $$file ] || file=tb/$$bench.sv; \
	  echo "lint $$bench"; \
	  $(LINTER) $(LINT_OPTIONS) --top-module $$bench $(SIM_RTL) $(SIM_MODELS) $$file || exit 1; \
	done

# -------------------------------------------------------- Timing scripts -----

# The clock tree and flat timing scripts run in the layout tool, which reads a
# flat hierarchy with a SPEF for each partition copy as sta does (within
# 0.3 ps on a small block) in a tenth of the time
TIMING_SHELL  = $(PNR) -no_splash -exit

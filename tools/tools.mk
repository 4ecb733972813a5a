# ----------------------------------------------------------------------------
# tools.mk : tool names, libraries and options for make
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Tools -----

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQCHECK      := eqcheck
SIGNOFF      := signoff
THREADS      ?= 4

# ------------------------------------------------------------- Platform -----

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES     := LVT RVT SLVT
VT_TAGS      := L R SL

# Cell libraries by corner, every threshold mixed
cell_libs     = $(foreach vt,$(VT_NAMES),\
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SLOW    := $(call cell_libs,SS)
LIBS_TYPICAL := $(call cell_libs,TT)
LIBS_FAST    := $(call cell_libs,FF)

# SRAM macros, typical view only; their Liberty is read last
MACROS       := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS   := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(VT_TAGS:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef)

# DFFHQx4 has no scan twin, so the scan swap after the floorplan needs
# DFFHQN flops; scan flops, latches and falling-edge flops stay out
DONT_USE     := DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# ------------------------------------------------------------ Synthesis -----

# The synthesis script reads SYNTH_* from the environment
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ENV     = SYNTH_TOP='$(1)' \
                SYNTH_RTL='$(2)' \
                SYNTH_SDC='$(3)' \
                SYNTH_OUT='$(4)' \
                SYNTH_BLACKBOX='$(5)' \
                SYNTH_LIBS='$(LIBS_SLOW)' \
                SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
                SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
                SYNTH_DONT_USE='$(DONT_USE)' \
                SYNTH_EFFORT='$(SYNTH_EFFORT)' \
                SYNTH_THREADS='$(THREADS)'

# $(call run_synth,top,rtl files,sdc,out folder,black boxes)
run_synth     = echo "synthesis of $(1)"; \
                $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
                || { tail -40 $(4)/synth.log; exit 1; }; \
                grep -h 'FLOW-04[0-2]' $(4)/synth.log >> $(4)/cells.txt

# ---------------------------------------------------------- Equivalence -----

# The checker refuses paths through links and inputs in its own folder, so
# every job runs in the real build folder with its inputs in in/
EQCHECK_WALL ?= 3000
EQCHECK_JOB  := tools/eqcheck_job.tcl

# $(call run_ref,top,rtl files,out file,black boxes,removed outputs)
run_ref       = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIBS_SLOW) $(MACRO_LIBS)) \
                  $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(5)) \
                  --threads $(THREADS) -o $(3) $(2)

# $(call run_equiv,job folder,top,clocks,constants)
run_equiv   = tclsh $(EQCHECK_JOB) $(1) $(2) '$(3)' '$(4)' \
                  '$(LIBS_SLOW) $(MACRO_LIBS)' $(EQCHECK_WALL) $(THREADS) \
                && cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
                || { tail -20 $(1)/eqcheck.log; exit 1; }

# ------------------------------------------------------------ Layout -----

# A stage script runs in its own session: $(call run_pnr,script,log)
run_pnr       = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
                || { tail -40 $(2); exit 1; }

# ---------------------------------------------------------- Simulation -----

# $(call run_sim,file list,top,seed)
run_sim       = $(SIM) sim -f $(1) --top $(2) --seed $(3)

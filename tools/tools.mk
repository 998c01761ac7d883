# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and pinned thread counts for the Makefile
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_THREADS  := 8
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_CMD       = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)
SYNTH_LINT      = $(SYNTH) lint --threads $(SYNTH_THREADS)
SYNTH_LINT_RUN  = $(SYNTH_LINT) --top $(TOP) -G LANES=$(1) $(addprefix --ours ,$(LINT_MODELS)) \
                  $(addprefix -I,$(RTL_INC)) $(RTL_FILES)

# Flattened instance names join their levels with this
SYNTH_SEPARATOR := .

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR            := laypnr
PNR_THREADS    := 8
PNR_CMD         = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# Hooks that the layout scripts source, for the tool's own options
PNR_HOOKS       = CLOCK_TREE_HOOK=tools/clock_tree.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM            := poppy
SIM_THREADS    := 4
SIM_CMD         = $(SIM) sim --threads $(SIM_THREADS)
SIM_TOP         = --top $(1)

# Netlists run on the kit's cell models with their timing blocks off
SIM_NO_TIMING  := -nospecify

# ----------------------------------------------------------------------------
# Equivalence checking
# ----------------------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_THREADS  := 8
EQUIV_WALL_S   := 1800
EQUIV_JOB      := tools/eqcheck_job.yaml
EQUIV_CMD       = $(EQUIV) --config

# The reference that the netlist is proved against is written by synthesis
EQUIV_REF_CMD   = $(SYNTH) ref --threads $(EQUIV_THREADS)

# The checker refuses paths through links and inputs in its own folder, so
# each run has a real folder $(1) and reads copies in $(1)/in.

# Reference of the RTL, without the outputs $(2)
define EQUIV_REFERENCE
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_REF_CMD) --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix -I,$(RTL_INC)) $(addprefix --remove-port ,$(2)) -o $(1)/in/reference.v \
	  --findings $(1)/findings.txt $(RTL_FILES) > $(1)/reference.log 2>&1
endef

# Job from the template $(2), with the hints of synthesis
define EQUIV_JOB_FILL
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	golden_x=free; \
	if grep -Eq '^(x|z|undriven|full_case|parallel_case) ' $(1)/findings.txt; then \
	  golden_x=dont_care; \
	  echo "equivalence: the RTL leaves values open, so its x may take any value:"; \
	  grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' $(1)/findings.txt; \
	fi; \
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(2) > $(1)/job.yaml
endef

# The exit code is kept in $(1)/exit_code, so that a test can tell a
# difference from no answer
define EQUIV_CHECK
	cd "$$(realpath $(1))" && status=0 && { $(EQUIV_CMD) job.yaml > run.log 2>&1 || status=$$?; } \
	  && echo $$status > exit_code && { test $$status -eq 0 || { tail -5 run.log; exit 1; }; }
endef

define EQUIV_RECIPE
	$(call EQUIV_REFERENCE,$(EQUIV_DIR))
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	$(call EQUIV_JOB_FILL,$(EQUIV_DIR),$(EQUIV_JOB))
	@# Keys that the hints ask for, such as clock gates taken as enables
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/in/hints/hints.lec | tee -a $(EQUIV_DIR)/job.yaml
	$(call EQUIV_CHECK,$(EQUIV_DIR))
	tail -1 $(EQUIV_DIR)/run.log | tee $@
endef

# ----------------------------------------------------------------------------
# Equivalence checking of the routed netlist
# ----------------------------------------------------------------------------

EQUIV_ROUTED_JOB := tools/eqcheck_routed_job.yaml

# Exit code of a proof that found a difference, as against 2, no answer
EQUIV_EXIT_DIFFERENT := 1

# The checker drops instances of cells without a function, such as the tap
# and filler cells, and counts them in its claim. The copy goes without
# them, so that the job can stop at any other drop (no_guess).
EQUIV_PHYSICAL_CELLS := TAPCELL\w*|FILLER\w*|DECAP\w*

# $(1) is the routed netlist and $(2) the run's folder. The outputs in
# $(SCAN_OUTPUTS) are taken off both designs, since the chains drive them
# in the layout and the RTL ties them low. The keys that the hints ask for
# are left out, because no_guess refuses a key that changes nothing, and
# clock_gates: as_enables is one in the routed netlist.
define EQUIV_ROUTED_RECIPE
	$(call EQUIV_REFERENCE,$(2),$(SCAN_OUTPUTS))
	python3 scripts/strip_netlist.py $(1) $(2)/in/netlist.v --drop-cells '$(EQUIV_PHYSICAL_CELLS)' \
	  --drop-ports $(SCAN_OUTPUTS) | tee $(2)/strip.log
	$(call EQUIV_JOB_FILL,$(2),$(EQUIV_ROUTED_JOB))
	$(call EQUIV_CHECK,$(2))
	tail -1 $(2)/run.log | tee $@
endef

# ----------------------------------------------------------------------------
# Versions, part of the content stamps of the stages
# ----------------------------------------------------------------------------

SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -1)
PNR_VERSION    := $(shell $(PNR) --version 2>/dev/null | head -1)
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null | head -1)

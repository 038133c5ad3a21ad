# Trigger card build, test and release flow

BUILD_DIR ?= build
TOP       := $(BUILD_DIR)/top
# The committed seed and the three others that the sign-off reports, the
# four seeds of the current netlist that came furthest in router1
# (closure run 14)
SEED      ?= 16
SEEDS     ?= 16 4 22 10
PYTHON    ?= python3
DATDIR    := $(shell yosys-config --datdir 2>/dev/null)

DEVICE    := --85k --package CABGA381 --speed 8
LPF       := --lpf constraints/pins.lpf --lpf constraints/timing.lpf

export TMPDIR ?= /tmp

RTL_PACKAGES = $(sort $(wildcard rtl/common/*_pkg.sv)) \
               $(sort $(filter-out rtl/common/%,$(wildcard rtl/*/*_pkg.sv)))
RTL_SOURCES  = $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv rtl/*/*.sv)))
MODELS       = $(sort $(wildcard sim/ecp5/*.v))

.PHONY: all ci full lint synth pack pnr pnr-record hold placement-png bit seeds pinproof unit unit-model \
        tb-short tb-long tb-case check-flow check-marker mutant-build mutant-check mutants clean-top

all: ci

# Flow checks
check-flow:
	$(PYTHON) tools/check_frozen.py
	$(PYTHON) tools/check_pins.py constraints/pins.lpf
	$(PYTHON) tools/check_clocks.py constraints/timing.lpf

# Lint
lint: $(TOP)/files.f
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module zt_card \
	  flow/lint.vlt $(RTL_PACKAGES) $(RTL_SOURCES) $(MODELS)
	mkdir -p $(TOP)
	iverilog -g2012 -o $(TOP)/elaborate.vvp -s zt_card $(RTL_PACKAGES) $(RTL_SOURCES) $(MODELS)
	yosys -q -p "read_slang -f $(TOP)/files.f --top zt_card; hierarchy -check -top zt_card"

# Synthesis
$(TOP)/files.f: FORCE
	mkdir -p $(TOP)
	list=$@.$$$$; printf '%s\n' "-v $(DATDIR)/ecp5/cells_bb.v" $(RTL_PACKAGES) $(RTL_SOURCES) > $$list; \
	  cmp -s $$list $@ || mv $$list $@; rm -f $$list

# Synthesis reruns when the content of its inputs changes, not their dates,
# because a new checkout gives every file a new date
$(TOP)/inputs.sha: FORCE $(TOP)/files.f
	sum=$@.$$$$; cat $(TOP)/files.f $(RTL_PACKAGES) $(RTL_SOURCES) flow/synth.py flow/lonely_controls.py flow/replicas.py flow/ff_constants.v | sha256sum > $$sum; \
	  cmp -s $$sum $@ || mv $$sum $@; rm -f $$sum

$(TOP)/zt_card.json: $(TOP)/inputs.sha
	ZT_TOP=$(TOP) yosys -q -l $(TOP)/synth.log -y flow/synth.py

synth: $(TOP)/zt_card.json

# Divider phase samplers on rising core edges, markers through a DCCA
check-marker: $(TOP)/zt_card.json
	$(PYTHON) tools/check_marker.py $<

# Packing places I/O and clock primitives on the frozen pins. The marker
# check comes first because packing is the CI step that follows synthesis.
pack: $(TOP)/zt_card.json check-marker
	nextpnr-ecp5 $(DEVICE) $(LPF) --json $< --pack-only -l $(TOP)/pack.log -q

# Place and route, fails when any clock misses its constraint
pnr: $(TOP)/zt_card.json
	mkdir -p $(TOP)/seed$(SEED)
	sha256sum $< > $(TOP)/seed$(SEED)/netlist.sha
	nextpnr-ecp5 $(DEVICE) $(LPF) --json $< --placer static --seed $(SEED) \
	  --report $(TOP)/seed$(SEED)/report.json --placed-svg $(TOP)/seed$(SEED)/placed.svg \
	  --textcfg $(TOP)/seed$(SEED)/zt_card.config -l $(TOP)/seed$(SEED)/pnr.log -q \
	  --sdf $(TOP)/seed$(SEED)/zt_card.sdf --write $(TOP)/seed$(SEED)/routed.json
	$(PYTHON) flow/timing_report.py $(TOP)/seed$(SEED)/report.json $(TOP)/seed$(SEED)/pnr.log

# Figures of a run that may have failed, for the run records
pnr-record:
	$(PYTHON) flow/timing_report.py --record $(TOP)/seed$(SEED)/report.json $(TOP)/seed$(SEED)/pnr.log

# Hold and clock crossings from the routed delays of the last run of a seed
hold:
	$(PYTHON) flow/sdf_timing.py $(TOP)/seed$(SEED)/zt_card.sdf --netlist $(TOP)/seed$(SEED)/routed.json \
	  --constraints constraints/timing.lpf --report $(TOP)/seed$(SEED)/report.json \
	  --table $(TOP)/seed$(SEED)/crossings.md

# Placed cells only, for the run records (rsvg-convert from librsvg2-bin)
PNG ?= $(TOP)/seed$(SEED)/placed.png
placement-png:
	sed -e '/<rect.*fill="none"/d' -e 's/#FF8080/#C00000/g' -e 's/stroke="#FF3030"/stroke="#C00000" stroke-width="6"/g' $(TOP)/seed$(SEED)/placed.svg > $(TOP)/seed$(SEED)/used.svg
	rsvg-convert -w 800 -b white $(TOP)/seed$(SEED)/used.svg -o $(PNG)

# Packs only a run that met timing, reusing it when it routed the same netlist
bit: $(TOP)/zt_card.json
	sha256sum $< | cmp -s - $(TOP)/seed$(SEED)/netlist.sha && test -f $(TOP)/seed$(SEED)/zt_card.config \
	  || $(MAKE) --no-print-directory pnr SEED=$(SEED)
	$(PYTHON) flow/timing_report.py $(TOP)/seed$(SEED)/report.json $(TOP)/seed$(SEED)/pnr.log > /dev/null
	ecppack --compress $(TOP)/seed$(SEED)/zt_card.config $(TOP)/seed$(SEED)/zt_card.bit

seeds: $(TOP)/zt_card.json
	status=0; for seed in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$seed || status=1; done; exit $$status

# Placement proof of the pin file with every I/O primitive
pinproof:
	mkdir -p $(TOP)/pin_proof
	yosys -q -l $(TOP)/pin_proof/synth.log -p "read_slang -v $(DATDIR)/ecp5/cells_bb.v flow/pin_proof.sv; \
	  synth_ecp5 -top zt_pin_proof -json $(TOP)/pin_proof/proof.json"
	nextpnr-ecp5 $(DEVICE) --lpf constraints/pins.lpf --lpf flow/pin_proof.lpf --json $(TOP)/pin_proof/proof.json \
	  --placer static --seed 1 --textcfg $(TOP)/pin_proof/proof.config -l $(TOP)/pin_proof/pnr.log -q
	ecppack $(TOP)/pin_proof/proof.config $(TOP)/pin_proof/proof.bit

# Unit tests, every tests/unit/*/run.sh and the model's Python tests
UNITS      := $(patsubst tests/unit/%/run.sh,%,$(sort $(wildcard tests/unit/*/run.sh)))
UNIT_TESTS := $(addprefix unit-,$(UNITS) model)
UNIT_JOBS  ?= 5

unit:
	$(MAKE) --no-print-directory -k -j $(UNIT_JOBS) -O $(UNIT_TESTS)

unit-model:
	@start=$$(date +%s); PYTHONPATH=model $(PYTHON) -m unittest discover -s tests/unit/model; \
	  status=$$?; echo "unit-model: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

unit-%:
	@start=$$(date +%s); PYTHON=$(PYTHON) bash tests/unit/$*/run.sh; \
	  status=$$?; echo "unit-$*: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# Short top-level testbench runs
TB_JOBS ?= 2

# A case listed in tests/known_misses.tsv still runs and prints its failure
# with the listed reason; it does not fail the step, but the step fails if it
# passes, so the list follows the card. tb-case runs one case.
CASE ?= tb_short

tb-short tb-case:
	$(PYTHON) tools/run_tb.py -j $(TB_JOBS) $(if $(filter tb-case,$@),tests/cases/$(CASE).json,--all-short)

# The long set that a release adds, with the same known-miss rule
tb-long:
	$(PYTHON) tools/run_tb.py -j $(TB_JOBS) --all-long

# Planted faults. A fault is checked by the flow checks and the unit tests
# of its unit, all of them for the shared files and the core, and the top
# tests for the card and the grid. An RTL fault also runs the short case of
# the top-level testbench, the one case of the set that every fault check
# needs to pass on the unmodified card. The rest of the short set and the
# four-state check of the result lanes at start-up are left out while they
# fail on the card. MUTANT_FILES names the faulty files, and every unit test
# runs when it is empty.
MUTANT_JOBS  ?= 3
MUTANT_FILES ?=

mutant_units = $(if $(filter rtl/zt_card.sv rtl/link/zt_grid.sv,$1),top )$(if $(filter rtl/common/% rtl/zt_core.sv,$1),$(UNITS) model,$(filter $(word 2,$(subst /, ,$1)),$(UNITS)))
MUTANT_UNITS = $(if $(MUTANT_FILES),$(sort $(foreach file,$(MUTANT_FILES),$(call mutant_units,$(file)))),$(UNITS) model)

mutant-build: lint

MUTANT_CARD  = $(if $(filter rtl/%,$(MUTANT_FILES)),tb-case)

mutant-check: check-flow
	$(if $(MUTANT_UNITS)$(MUTANT_CARD),$(MAKE) --no-print-directory -k -j 3 -O $(addprefix unit-,$(MUTANT_UNITS)) \
	  $(MUTANT_CARD))

mutants:
	$(PYTHON) tools/mutants.py run --jobs $(MUTANT_JOBS)


ci:
	PYTHON=$(PYTHON) bash flow/ci.sh

full: ci tb-long coverage netlist-smoke seeds hold bit

clean-top:
	rm -rf $(TOP)

FORCE:

# Sign-off checks of the testbench: line coverage of the short set, the
# smoke case on the synthesized netlist, and the four-state run in Icarus
.PHONY: coverage netlist-smoke four-state signoff

coverage:
	$(PYTHON) tools/coverage.py -j $(TB_JOBS)

netlist-smoke:
	$(PYTHON) tools/netlist_smoke.py

four-state:
	$(PYTHON) tools/four_state.py

signoff: coverage four-state netlist-smoke

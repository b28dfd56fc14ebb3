DESIGN := zomba_srf
THREADS ?= 8
BUILD := build
SETUP := $(BUILD)/setup
RESULTS := $(BUILD)/$(DESIGN)
LOGS := $(RESULTS)/logs
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
KIT := $(PDK_ROOT)/sky130A
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LIB_SLOW := $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(SETUP)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/$(DESIGN)_*.sdc)

include tools/tools.mk

# the layout scripts find the set-up and their databases here
export SETUP_DIR = $(SETUP)
export RESULTS_DIR = $(RESULTS)

.PHONY: all setup cells-check synth floorplan place cts grt route eco final views correlation picture early bench equiv agreement agreement-cases \
	check flow-check floorplan-check margins congestion-map channel-demand signoff model clean FORCE
.DELETE_ON_ERROR:

all: check

# a stage runs when the sha256 of its inputs differs from the one in its stamp, whatever the dates.
# $(1) holds the input files and $(2) the recipe, as one shell command.
define by_content
	@mkdir -p $(@D) $(LOGS)
	@sum=$$(cat $(1) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $@; ( $(2) ) && echo "$$sum" > $@; \
	fi
endef

# technology set-up
CELL_LISTS := $(wildcard flow/cells/*.txt)
KIT_INPUTS := $(LIB_SLOW) \
	$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(wildcard $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre)

setup: $(SETUP)/setup.stamp

cells-check:
	@rm -rf $(SETUP)/cells && mkdir -p $(SETUP)/cells
	tclsh flow/cells/generate.tcl $(SETUP)/cells
	diff -r --exclude=generate.tcl flow/cells $(SETUP)/cells

$(SETUP)/setup.stamp: cells-check FORCE
	$(call by_content,flow/setup/setup.tcl flow/cells/generate.tcl $(CELL_LISTS) $(KIT_INPUTS),tclsh flow/setup/setup.tcl $(SETUP))

# synthesis, with the equivalence reference of the same RTL
synth: $(RESULTS)/synth.stamp

$(RESULTS)/synth.stamp: $(SETUP)/setup.stamp FORCE
	$(call by_content,$(SETUP)/setup.stamp design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,\
	  mkdir -p $(RESULTS)/reports && \
	  $(SYNTHESIZE) $(RESULTS) $(THREADS) $(RTL_FILES) 2>&1 | tee $(LOGS)/1_synth.log && \
	  $(REFERENCE) -o $(RESULTS)/1_ref.v --findings $(RESULTS)/1_ref.findings $(RTL_FILES) 2>&1 | tee $(LOGS)/1_ref.log)

# layout stages, each a script of flow/ that reads the database of the one before
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES) tools/tools.mk

define layout_stage
$(1): $(RESULTS)/$(1).stamp

$(RESULTS)/$(1).stamp: $(RESULTS)/$(2).stamp FORCE
	$$(call by_content,$(RESULTS)/$(2).stamp flow/$(1).tcl $(3) $(LAYOUT_COMMON),\
	  test -f flow/$(1).tcl && $$(RUN_LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,synth,flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl))
$(eval $(call layout_stage,gplace,floorplan))
$(eval $(call layout_stage,scan_stitch,gplace))
$(eval $(call layout_stage,dplace,scan_stitch))
$(eval $(call layout_stage,cts,dplace,flow/clock_report.tcl flow/clock.tcl tools/cts_tree.tcl))
$(eval $(call layout_stage,grt,cts,tools/grt_repair.tcl tools/estimate.tcl))
$(eval $(call layout_stage,route,grt))
$(eval $(call layout_stage,eco,route,tools/extract.tcl flow/extract.tcl flow/clock.tcl))

# The final stage fills the rows and writes the DEF and GDS, then times the
# DEF by OpenROAD's timer, one process a corner side by side, on the ECO's
# last extraction; its figures are the flow's final slack.
final: $(RESULTS)/final.stamp

$(RESULTS)/final.stamp: $(RESULTS)/eco.stamp FORCE
	$(call by_content,$(RESULTS)/eco.stamp flow/final.tcl flow/final_timing.tcl scripts/final_timing.py scripts/def_to_gds.py scripts/fill_holes.py $(LAYOUT_COMMON),\
	  $(RUN_LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/final.log && \
	  rm -f $(RESULTS)/reports/final_slow.tsv $(RESULTS)/reports/final_fast.tsv && \
	  for corner in slow fast; do \
	    FINAL_TIMING_CORNER=$$corner openroad -no_init -no_splash -threads 1 -exit flow/final_timing.tcl \
	      > $(LOGS)/final_timing_$$corner.log 2>&1 & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  grep -h '^final timing\|ERROR\|^Error' $(LOGS)/final_timing_slow.log $(LOGS)/final_timing_fast.log; \
	  test $$status -eq 0 && python3 scripts/final_timing.py --reports $(RESULTS)/reports)

place: dplace

# picture of the latest layout, drawn by OpenROAD from its DEF
PICTURE_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/4_cts.def) $(RESULTS)/3_place.def)

picture: place
	@mkdir -p $(LOGS)
	PICTURE_DEF=$(PICTURE_DEF) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	  2>&1 | tee $(LOGS)/picture.log

# wires across each channel and RAM row on the global routes, and the
# smallest outline at the aspect ratio that they ask for
channel-demand: grt
	$(RUN_LAYOUT) flow/channel_demand.tcl 2>&1 | tee $(LOGS)/channel_demand.log
	python3 scripts/outline_from_demand.py --demand $(RESULTS)/reports/channel_demand.txt \
	  --floorplan $(RESULTS)/reports/floorplan.rpt --use 0.9

# the global router's overflow, as a picture
congestion-map: grt
	python3 scripts/congestion_map.py --congestion $(RESULTS)/reports/grt_congestion.rpt \
	  --floorplan $(RESULTS)/reports/floorplan.rpt --out $(RESULTS)/congestion.png

# constraints and taps on the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# netlist against the RTL, on the last netlist that the flow wrote
EQUIV_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb) $(RESULTS)/1_synth.v)

equiv: synth
	$(EQUIV_CHECK) $(RESULTS) $(EQUIV_NETLIST) $(THREADS) 2>&1 | tee $(LOGS)/equiv.log

# A count above zero passes only with its key in signoff/pending, and a
# missing or unreadable count fails.
define listed_miss
count=$$(cat $(1) 2>/dev/null); \
if ! [[ "$$count" =~ ^[0-9]+$$ ]]; then echo "$(1): no count"; exit 1; fi; \
echo "$$count $(3)"; \
if [ "$$count" != 0 ] && ! grep -q '^$(2) ' signoff/pending; then echo "$(2) is not listed in signoff/pending"; exit 1; fi
endef

# what CI runs: the flow to the GDS, then the checks on it
LAYOUT_STAGES := floorplan gplace scan_stitch dplace cts grt route eco final
BUILT_STAGES := $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard flow/$(stage).tcl),$(stage)))

flow-check: synth
	@for stage in $(LAYOUT_STAGES); do \
	  if [ ! -f flow/$$stage.tcl ]; then echo "flow ends before $$stage: flow/$$stage.tcl is not written yet"; exit 1; fi; \
	  $(MAKE) --no-print-directory $$stage || exit 1; \
	done
	@$(call listed_miss,$(RESULTS)/reports/grt_overflow.txt,grt_overflow,gcell edges over capacity after global route)
	@$(call listed_miss,$(RESULTS)/reports/route_violations.txt,router_drc,router violations after detailed route)
	@$(call listed_miss,$(RESULTS)/reports/eco_violations.txt,router_drc,router violations after the ECO)
	@report=$(RESULTS)/reports/final_slack.txt; \
	setup=$$(awk '$$1 == "setup_wns_ns" {print $$2}' $$report); hold=$$(awk '$$1 == "hold_wns_ns" {print $$2}' $$report); \
	if ! [[ "$$setup" =~ ^-?[0-9.]+$$ && "$$hold" =~ ^-?[0-9.]+$$ ]]; then echo "$$report: no final slack"; exit 1; fi; \
	echo "final slack on the extracted layout: setup $$setup ns, hold $$hold ns"; \
	if [[ "$$setup" == -* || "$$hold" == -* ]] && ! grep -q '^zomba_srf:slack ' signoff/pending; then \
	  echo "negative slack is not listed in signoff/pending"; exit 1; fi

# hand-off views of the final layout, one session each: the abstract and
# netlist, each mode's constraints, and each corner's parasitics and timing
# model alone. The GDS joins them once the views agree with each other, and
# the check is seen to fail when the fast model stands in for the slow one.
VIEWS := $(RESULTS)/views
VIEW_CORNERS := ss tt ff
VIEW_SESSIONS := abstract func shift $(VIEW_CORNERS)
VIEW_CHECK = $${PYTHON_EXE:-python3} scripts/check_views.py --views $(VIEWS) --design $(DESIGN) \
	--platform $(SETUP)/platform.tcl --settings flow/settings.tcl --port pa_op_valid

views: $(RESULTS)/views.stamp

$(RESULTS)/views.stamp: $(RESULTS)/final.stamp FORCE
	$(call by_content,$(RESULTS)/final.stamp flow/views.tcl tools/extract.tcl flow/extract.tcl scripts/check_views.py $(LAYOUT_COMMON),\
	  rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
	  for session in $(VIEW_SESSIONS); do \
	    VIEW_SESSION=$$session $(RUN_LAYOUT) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$session.log || exit 1; \
	  done && \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds && \
	  $(VIEW_CHECK) --corners $(VIEW_CORNERS) 2>&1 | tee $(LOGS)/views_check.log && \
	  { $(VIEW_CHECK) --corners ff ss --models-only > $(LOGS)/views_check_reversed.log 2>&1; test $$? -eq 1; })

# RC table against extraction of the routed layout, per layer and on the
# worst endpoints. Each result has its own key, and a miss passes only while
# signoff/pending lists that key. A report that cannot be judged (exit 2)
# always fails.
CORRELATION_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/5_route.odb)

correlation: final
	CORRELATION_DB=$(CORRELATION_DB) $(RUN_LAYOUT) flow/correlation.tcl 2>&1 | tee $(LOGS)/correlation.log
	python3 scripts/rc_correlation.py --report $(RESULTS)/reports/rc_correlation.txt --pending signoff/pending
	python3 scripts/rc_correlation.py --report tests/cases/rc_correlation/layer_out_of_range.txt; test $$? -eq 1
	python3 scripts/rc_correlation.py --report tests/cases/rc_correlation/layer_out_of_range.txt \
	  --pending tests/cases/rc_correlation/pending_endpoints.txt; test $$? -eq 1
	python3 scripts/rc_correlation.py --report tests/cases/rc_correlation/truncated.txt; test $$? -eq 2

# the flow's final timing against sign-off's on the same layout, after a
# sign-off run: worst setup at ss and hold at ff within 0.03 ns, and each of
# the 1,000 worst setup endpoints within 1% of the period. A miss (exit 1)
# passes only while signoff/pending lists it.
agreement: agreement-cases
	@python3 scripts/signoff_agreement.py --flow $(RESULTS)/reports/final_endpoints.tsv \
	  --signoff $(BUILD)/signoff/$(DESIGN)/timing/func; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^signoff_agreement ' signoff/pending; then echo "sign-off agreement: listed in signoff/pending"; \
	elif [ $$status -ne 0 ]; then exit 1; fi

agreement-cases:
	python3 scripts/final_timing.py --reports tests/cases/final_timing; test $$? -eq 1
	$${PYTHON_EXE:-python3} scripts/fill_holes.py --self-test
	python3 scripts/signoff_agreement.py --flow tests/cases/signoff_agreement/final_endpoints.tsv \
	  --signoff tests/cases/signoff_agreement/func --endpoints 4; test $$? -eq 1
	python3 scripts/signoff_agreement.py --flow tests/cases/signoff_agreement/final_endpoints_truncated.tsv \
	  --signoff tests/cases/signoff_agreement/func --endpoints 4; test $$? -eq 2

# floorplan and scan targets held on the placed design, and the check seen to fail on a bad case
floorplan-check: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
	  --chains $(RESULTS)/scan_chains.txt --pending signoff/pending 2>&1 | tee $(LOGS)/check_floorplan.log
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/keepout.def --only keepout; test $$? -eq 1
	python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/keepout.def --only keepout \
	  --pending tests/cases/check_floorplan/pending_outline.txt; test $$? -eq 1
	python3 scripts/check_floorplan.py --floorplan tests/cases/check_floorplan/aspect.def --only aspect; test $$? -eq 1
	python3 scripts/check_floorplan.py --floorplan tests/cases/check_floorplan/aspect.def --only aspect \
	  --pending tests/cases/check_floorplan/pending_outline.txt; test $$? -eq 1
	python3 scripts/check_floorplan.py --chains tests/cases/check_floorplan/chain_return.txt --only chain_clocks; test $$? -eq 1

# setup slack after each stage that the flow reached, against the stage margins, and the check seen to fail
# The final stage is looked for when the recipe runs, since CI builds it in the same make call.
margins:
	@stages="place cts grt"; if [ -f $(RESULTS)/reports/final_slack.txt ]; then stages="$$stages final"; \
	else echo "stage margins: final not reached, the flow stops before it"; fi; \
	echo "python3 scripts/stage_margins.py --reports $(RESULTS)/reports --stages $$stages --pending signoff/pending"; \
	python3 scripts/stage_margins.py --reports $(RESULTS)/reports --stages $$stages --pending signoff/pending
	python3 scripts/stage_margins.py --reports tests/cases/stage_margins --stages place cts; test $$? -eq 1
	python3 scripts/stage_margins.py --reports tests/cases/stage_margins --stages cts --pending tests/cases/stage_margins/pending; test $$? -eq 1

check: bench flow-check early floorplan-check equiv scan-sim scan-sim-bad margins correlation views agreement-cases

# Everything is rebuilt, then the sign-off command and the project's own
# checks run, and either one's failure fails the target. SIGNOFF_ARGS
# passes options to the command, such as --record for a release run.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) clean
	$(MAKE) final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) flow-check floorplan-check equiv scan-sim four-state margins correlation views agreement || status=1; \
	exit $$status

# model checks, outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is not written yet"; exit 1
endif

# further fragments (testbench targets, hand-off views) are included here
-include $(wildcard tb/*.mk)

clean:
	rm -rf $(RESULTS) $(SETUP) $(BUILD)/signoff

FORCE:

# Release 1.3's constant commit on release 1.2's final database: synthesis
# of the patched copy, the size of the change against release 1.2's
# netlist, the layout change and the equivalence of its netlist.

ECO_RESULTS := $(BUILD)/$(DESIGN)_$(ECO)
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_LAYOUT := eco/$(ECO)/layout.tcl
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))')

.PHONY: eco-synth eco-size eco-layout eco-equiv eco-all

eco-all: eco-equiv

# patched copy, with the script and settings of the base synthesis. The
# copy's RTL is the input, so a change of the testbench patch alone leaves
# the synthesis and the layout as they are.
eco-synth: $(ECO_RESULTS)/synth.stamp

$(ECO_RESULTS)/synth.stamp: $(ECO_COPY)/copy.stamp $(SETUP)/setup.stamp FORCE
	$(call by_content,$(ECO_RTL_FILES) $(SETUP)/setup.stamp $(SDC_FILES) tools/synth.tcl tools/tools.mk,\
	  mkdir -p $(ECO_RESULTS)/reports $(ECO_LOGS) && start=$$(date +%s) && \
	  $(SYNTHESIZE) $(ECO_RESULTS) $(THREADS) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_LOGS)/1_synth.log && \
	  $(REFERENCE) -o $(ECO_RESULTS)/1_ref.v --findings $(ECO_RESULTS)/1_ref.findings $(ECO_RTL_FILES) \
	    2>&1 | tee $(ECO_LOGS)/1_ref.log && \
	  echo "eco-synth: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/synth.time)

# points of the new netlist whose fan-in cone is new or differs from release
# 1.2's, and the cells that the layout must add for them
eco-size: $(ECO_RESULTS)/size.stamp

$(ECO_RESULTS)/size.stamp: $(ECO_RESULTS)/synth.stamp $(RESULTS)/final.stamp FORCE
	$(call by_content,$(ECO_RESULTS)/synth.stamp $(RESULTS)/final.stamp scripts/eco_cones.py,\
	  mkdir -p $(ECO_RESULTS)/reports $(ECO_LOGS) && start=$$(date +%s) && \
	  python3 scripts/eco_cones.py --base $(RESULTS)/1_synth.v --new $(ECO_RESULTS)/1_synth.v \
	    --layout $(RESULTS)/6_final.v --liberty $(LIB_SLOW) \
	    --lef $(SETUP)/sky130_fd_sc_hd.lef $(SETUP)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    --changes $(ECO_RESULTS)/eco_changes.txt \
	    --points $(ECO_RESULTS)/reports/eco_points.txt --report $(ECO_RESULTS)/reports/eco_size.txt \
	    2>&1 | tee $(ECO_LOGS)/size.log && \
	  echo "eco-size: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/size.time)

# the change on release 1.2's final database, to a filled, routed and
# extracted layout with its GDS
eco-layout: $(ECO_RESULTS)/layout.stamp

$(ECO_RESULTS)/layout.stamp: $(ECO_RESULTS)/size.stamp $(RESULTS)/final.stamp FORCE
	$(call by_content,$(ECO_RESULTS)/size.stamp $(RESULTS)/final.stamp $(wildcard eco/$(ECO)/*.tcl) \
	  $(LAYOUT_COMMON) flow/clock.tcl tools/extract.tcl tools/route_first.tcl scripts/def_to_gds.py,\
	  mkdir -p $(ECO_LOGS) && start=$$(date +%s) && \
	  ECO_BASE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS) $(RUN_LAYOUT) $(ECO_LAYOUT) 2>&1 | tee $(ECO_LOGS)/layout.log && \
	  echo "eco-layout: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/layout.time)

# the ECO's final netlist against the patched RTL
eco-equiv: eco-layout
	@mkdir -p $(ECO_LOGS)
	start=$$(date +%s); \
	$(EQUIV_CHECK) $(ECO_RESULTS) $(ECO_RESULTS)/6_final.v $(THREADS) 2>&1 | tee $(ECO_LOGS)/equiv.log; \
	status=$$?; echo "eco-equiv: $$(( $$(date +%s) - start )) s, exit $$status" | tee $(ECO_LOGS)/equiv.time; exit $$status

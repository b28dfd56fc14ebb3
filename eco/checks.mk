# the project's own checks on the ECO's layout, beside those of release 1.2
ECO_SCAN_WORK := $(BUILD)/eco_scan_sim
ECO_FOUR_STATE_WORK := $(BUILD)/eco_four_state
ECO_VIEWS := $(ECO_RESULTS)/views

.PHONY: eco-checks eco-scan-sim eco-four-state eco-floorplan-check eco-final-slack eco-views

eco-checks: eco-equiv eco-scan-sim eco-four-state eco-floorplan-check eco-final-slack eco-views

# every chain, the new flops with them, with the clocks in phase and with pclk late
eco-scan-sim: eco-layout
	@mkdir -p $(ECO_SCAN_WORK) $(LOGS)
	@for input in $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt $(SCAN_MODELS); do \
	  if [ ! -f $$input ]; then echo "scan shift: $$input is missing"; exit 1; fi; \
	done
	rm -f $(ECO_SCAN_WORK)/netlist.v
	NETLIST_ODB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(ECO_SCAN_WORK)/netlist.v $(SCAN_NETLIST) \
	  2>&1 | tee $(LOGS)/eco_scan_netlist.log
	test -s $(ECO_SCAN_WORK)/netlist.v
	python3 scripts/scan_shift.py probes --chains $(ECO_RESULTS)/scan_chains.txt --out $(ECO_SCAN_WORK)/flops.sv
	printf '%s\n' $(abspath $(SCAN_MODELS) $(ECO_SCAN_WORK)/netlist.v $(ECO_SCAN_WORK)/flops.sv tb/scan_shift_tb.sv) \
	  > $(ECO_SCAN_WORK)/files.f
	@for lag in $(SCAN_PCLK_LAGS); do \
	  log=$(LOGS)/eco_scan_sim_pclk_lag_$$lag.log; \
	  echo "scan shift: pclk $$lag ns behind clk, log in $$log"; \
	  timeout $(SCAN_TIME_LIMIT) $(SCAN_SIMULATE) $(ECO_SCAN_WORK)/files.f +chains=$(ECO_RESULTS)/scan_chains.txt \
	    +pclk_lag_ns=$$lag > $$log 2>&1; \
	  status=$$?; \
	  grep -E $(SCAN_TABLE) $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $$log; then \
	    echo "scan shift: FAIL (exit $$status)"; exit 1; \
	  fi; \
	done

# the patched RTL and its synthesized netlist from an unknown start
eco-four-state: eco-synth
	@mkdir -p $(ECO_FOUR_STATE_WORK)
	@printf '%s\n' $(FOUR_STATE_MODELS) $(ECO_RTL_FILES) tb/four_state_tb.sv > $(ECO_FOUR_STATE_WORK)/rtl.f
	$(call four_state_run,$(FOUR_STATE_SIMULATE),$(ECO_FOUR_STATE_WORK)/rtl.f,$(ECO_FOUR_STATE_WORK)/rtl.log)
	@printf '%s\n' $(FOUR_STATE_MODELS) $(ECO_RESULTS)/1_synth.v tb/four_state_tb.sv > $(ECO_FOUR_STATE_WORK)/netlist.f
	$(call four_state_run,$(FOUR_STATE_NETLIST_SIMULATE),$(ECO_FOUR_STATE_WORK)/netlist.f,$(ECO_FOUR_STATE_WORK)/netlist.log)

# floorplan and scan targets on the final layout, with release 1.2's floorplan for the outline
eco-floorplan-check: eco-layout
	python3 scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def --floorplan $(RESULTS)/2_floorplan.def \
	  --chains $(ECO_RESULTS)/scan_chains.txt --pending signoff/pending 2>&1 | tee $(LOGS)/eco_check_floorplan.log

# setup and hold on the extracted layout, where negative slack passes only while it is listed
eco-final-slack: eco-layout
	@report=$(ECO_RESULTS)/reports/final_slack.txt; \
	setup=$$(awk '$$1 == "setup_wns_ns" {print $$2}' $$report); hold=$$(awk '$$1 == "hold_wns_ns" {print $$2}' $$report); \
	if ! [[ "$$setup" =~ ^-?[0-9.]+$$ && "$$hold" =~ ^-?[0-9.]+$$ ]]; then echo "$$report: no final slack"; exit 1; fi; \
	echo "ECO final slack on the extracted layout: setup $$setup ns, hold $$hold ns"; \
	if [[ "$$setup" == -* || "$$hold" == -* ]] && ! grep -q '^zomba_srf_const_commit:slack ' signoff/pending; then \
	  echo "negative slack is not listed in signoff/pending"; exit 1; fi

# hand-off views of the ECO's layout, one session each, whose abstract and pins
# must equal release 1.2's
eco-views: eco-layout views
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	@for session in $(VIEW_SESSIONS); do \
	  RESULTS_DIR=$(ECO_RESULTS) VIEW_SESSION=$$session $(RUN_LAYOUT) flow/views.tcl 2>&1 \
	    | tee $(LOGS)/eco_views_$$session.log || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/$(DESIGN).gds
	$${PYTHON_EXE:-python3} scripts/check_views.py --views $(ECO_VIEWS) --design $(DESIGN) \
	  --platform $(SETUP)/platform.tcl --settings flow/settings.tcl --port pa_op_valid --corners $(VIEW_CORNERS) \
	  2>&1 | tee $(LOGS)/eco_views_check.log
	@python3 scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef; status=$$?; \
	if [ $$status -eq 3 ] && grep -q '^eco_abstract_antenna ' signoff/pending; then \
	  echo "ECO abstract: antenna figures listed in signoff/pending"; \
	elif [ $$status -ne 0 ]; then exit 1; fi
	sed '0,/RECT  0 /s/RECT  0 /RECT  0.5 /' $(ECO_VIEWS)/$(DESIGN).lef > $(ECO_RESULTS)/moved_pin.lef
	python3 scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(ECO_RESULTS)/moved_pin.lef; test $$? -eq 1
	sed -E '0,/ANTENNAPARTIALMETALAREA [0-9.]+/s//&1/' $(ECO_VIEWS)/$(DESIGN).lef > $(ECO_RESULTS)/antenna_changed.lef
	python3 scripts/compare_abstracts.py $(VIEWS)/$(DESIGN).lef $(ECO_RESULTS)/antenna_changed.lef; test $$? -eq 3

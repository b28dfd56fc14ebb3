# four-state simulation of the RTL and of the synthesized netlist from an unknown start
FOUR_STATE_WORK := $(BUILD)/four_state
FOUR_STATE_TIME_LIMIT := 300
FOUR_STATE_MODELS := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(KIT)/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
FOUR_STATE_BAD_INPUT := vf_valid
FOUR_STATE_BAD_OUTPUT := vf_ready

.PHONY: four-state four-state-rtl four-state-netlist four-state-bad four-state-check

four-state: four-state-rtl four-state-netlist

# $(1) simulator command, $(2) file list, $(3) log
define four_state_run
	@status=0; \
	timeout $(FOUR_STATE_TIME_LIMIT) $(1) $(2) > $(3) 2>&1 || status=$$?; \
	grep -E '^ERROR' $(3) | head -20; \
	sed -n '/control outputs sampled/,/^FOUR-STATE/p' $(3); \
	if [ $$status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $(3); then \
	  echo "four-state: FAIL (exit $$status), log in $(3)"; exit 1; \
	fi
endef

$(FOUR_STATE_WORK)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FOUR_STATE_MODELS) $(RTL_FILES) tb/four_state_tb.sv > $@

four-state-rtl: $(FOUR_STATE_WORK)/rtl.f
	$(call four_state_run,$(FOUR_STATE_SIMULATE),$<,$(FOUR_STATE_WORK)/rtl.log)

four-state-netlist: synth
	@mkdir -p $(FOUR_STATE_WORK)
	@printf '%s\n' $(FOUR_STATE_MODELS) $(RESULTS)/1_synth.v tb/four_state_tb.sv > $(FOUR_STATE_WORK)/netlist.f
	$(call four_state_run,$(FOUR_STATE_NETLIST_SIMULATE),$(FOUR_STATE_WORK)/netlist.f,$(FOUR_STATE_WORK)/netlist.log)

# the RTL run with one input unknown for a cycle after reset, which must fail and name the output behind it
four-state-bad: $(FOUR_STATE_WORK)/rtl.f
	@status=0; \
	timeout $(FOUR_STATE_TIME_LIMIT) $(FOUR_STATE_SIMULATE) $< +x_input=$(FOUR_STATE_BAD_INPUT) \
	  > $(FOUR_STATE_WORK)/bad.log 2>&1 || status=$$?; \
	grep -E 'driven to x|unknown control output|^FOUR-STATE' $(FOUR_STATE_WORK)/bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_WORK)/bad.log; then \
	  echo "four-state: the unknown $(FOUR_STATE_BAD_INPUT) went unseen (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q 'unknown control output $(FOUR_STATE_BAD_OUTPUT) ' $(FOUR_STATE_WORK)/bad.log; then \
	  echo "four-state: the run failed without naming $(FOUR_STATE_BAD_OUTPUT)"; exit 1; \
	fi; \
	echo "four-state: the unknown $(FOUR_STATE_BAD_INPUT) is seen on $(FOUR_STATE_BAD_OUTPUT), as expected"

# in CI both runs must pass, and the failing case must fail
four-state-check: synth
	@rm -f $(FOUR_STATE_WORK)/rtl.log $(FOUR_STATE_WORK)/netlist.log
	@$(MAKE) --no-print-directory four-state
	@$(MAKE) --no-print-directory four-state-bad

check: four-state-check

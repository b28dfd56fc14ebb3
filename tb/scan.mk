# scan shift simulation of the netlist that the hand-off views carry, which
# holds the ECO's hold buffers and repeaters on the scan links
SCAN_WORK := $(BUILD)/scan_sim
SCAN_NETLIST_FILE := $(VIEWS)/$(DESIGN).v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_CASES := $(wildcard tests/cases/scan_shift/*.txt)
SCAN_TIME_LIMIT := 600
SCAN_PCLK_LAGS := 0 10
SCAN_MODELS := $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(KIT)/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_TABLE := '^ *[0-9]+ +[0-9]+ +[0-9a-z]+ +[0-9]+ +(pass|fail)$$|^chain +expected|SCAN SHIFT|first (wrong|flop)'

.PHONY: scan-netlist scan-sim scan-sim-bad

scan-netlist: views
	@mkdir -p $(SCAN_WORK) $(LOGS)
	@for input in $(SCAN_NETLIST_FILE) $(SCAN_CHAINS) $(SCAN_MODELS); do \
	  if [ ! -f $$input ]; then echo "scan shift: $$input is missing"; exit 1; fi; \
	done
	@echo "scan shift: netlist $(SCAN_NETLIST_FILE)"
	rm -f $(SCAN_WORK)/netlist.v
	cp $(SCAN_NETLIST_FILE) $(SCAN_WORK)/netlist.v
	python3 scripts/scan_shift.py probes --chains $(SCAN_CHAINS) --out $(SCAN_WORK)/flops.sv
	printf '%s\n' $(abspath $(SCAN_MODELS) $(SCAN_WORK)/netlist.v $(SCAN_WORK)/flops.sv tb/scan_shift_tb.sv) \
	  > $(SCAN_WORK)/files.f

# every chain with the clocks in phase, then with pclk 10 ns late
scan-sim: scan-netlist
	@for lag in $(SCAN_PCLK_LAGS); do \
	  log=$(LOGS)/scan_sim_pclk_lag_$$lag.log; \
	  echo "scan shift: pclk $$lag ns behind clk, log in $$log"; \
	  timeout $(SCAN_TIME_LIMIT) $(SCAN_SIMULATE) $(SCAN_WORK)/files.f +chains=$(SCAN_CHAINS) +pclk_lag_ns=$$lag \
	    > $$log 2>&1; \
	  status=$$?; \
	  grep -E $(SCAN_TABLE) $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $$log; then \
	    echo "scan shift: FAIL (exit $$status)"; exit 1; \
	  fi; \
	done

# each case edits a copy of the netlist, and the run must fail on that chain alone
scan-sim-bad: scan-netlist
	@test -n "$(SCAN_CASES)"
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  log=$(LOGS)/scan_sim_bad_$$name.log; \
	  python3 scripts/scan_shift.py edit --netlist $(SCAN_WORK)/netlist.v --chains $(SCAN_CHAINS) \
	    --case $$case --out $(SCAN_WORK)/netlist_$$name.v || exit 1; \
	  sed "s|/netlist\.v$$|/netlist_$$name.v|" $(SCAN_WORK)/files.f > $(SCAN_WORK)/files_$$name.f; \
	  echo "scan shift: case $$case, log in $$log"; \
	  timeout $(SCAN_TIME_LIMIT) $(SCAN_SIMULATE) $(SCAN_WORK)/files_$$name.f +chains=$(SCAN_CHAINS) > $$log 2>&1; \
	  status=$$?; \
	  grep -E $(SCAN_TABLE) $$log | grep -v ' pass$$'; \
	  if [ $$status -eq 0 ]; then echo "scan shift: the run passed on case $$case"; exit 1; fi; \
	  python3 scripts/scan_shift.py expect --log $$log --case $$case || exit 1; \
	done

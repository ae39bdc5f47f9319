# GATE-LEVEL SIMULATION
# NETLIST, CHAINS, GATE_BUILD and LINK_WINDOWS are the final layout's, set in the Makefile.
GATE_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS ?= $(sort $(wildcard models/*.sv))
GATE_THREADS ?= 4
GATE_TIMEOUT ?= 900
RESET_PLUSARGS ?=

# Four states from an all-X start, with the cells' zero path delays and timing checks left out
GATE_SIM = timeout $(GATE_TIMEOUT) poppy sim --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
    -nospecify --timescale 1ns/1ps +incdir+tb/gate

.PHONY: gate-scan gate-bist gate-reset gate-capture

# The kit's models cover RVT only, so every LVT cell of the netlist gets a wrapper of its RVT
# model. The same step fails on any cell that has no model at all.
define gate_inputs
	@test -n "$(GATE_CELLS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@test -f "$(NETLIST)" || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(GATE_BUILD)/$(1)
	python3 scripts/cell_aliases.py --netlist $(NETLIST) --kit $(GATE_CELLS) --models $(MACRO_MODELS) \
	    --out $(GATE_BUILD)/$(1)/aliases.v
	@printf '%s\n' $(abspath $(GATE_CELLS) $(GATE_BUILD)/$(1)/aliases.v $(MACRO_MODELS) $(NETLIST)) \
	    > $(GATE_BUILD)/$(1)/netlist.f
endef

# Only an exit code of 0 together with the bench's own PASS line counts, so a crash, a timeout
# or a run that stops early fails.
define gate_run
	@start=$$(date +%s); \
	$(GATE_SIM) -f $(GATE_BUILD)/$(1)/netlist.f $(2) tb/gate/mfc_gate_$(1)_tb.sv --top mfc_gate_$(1)_tb \
	    > $(GATE_BUILD)/$(1)/sim.log 2>&1; \
	status=$$?; \
	tail -n 30 $(GATE_BUILD)/$(1)/sim.log; \
	echo "gate $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(GATE_BUILD)/$(1)/sim.log"; \
	test $$status -eq 0 && grep -q '^gate $(1): PASS' $(GATE_BUILD)/$(1)/sim.log
endef

gate-scan:
	$(call gate_inputs,scan)
	@rm -f $(GATE_BUILD)/scan/scan_chains.svh
	python3 scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) \
	    --out $(GATE_BUILD)/scan/scan_chains.svh
	$(call gate_run,scan,+incdir+$(GATE_BUILD)/scan)

gate-bist:
	$(call gate_inputs,bist)
	$(call gate_run,bist,)

# LINK_WINDOWS gives each link's least low window over every functional reset of the run,
# +fab_link_low_cycles=N and +rfl_link_low_cycles=N. RESET_PLUSARGS
# takes the reset bench's fault options, such as +rst_cycles=2 or +trst_shift=-1
gate-reset:
	$(call gate_inputs,reset)
	$(call gate_run,reset,$(LINK_WINDOWS) $(RESET_PLUSARGS))

# The collar table names the nets that feed each bypass register, found from the cells'
# Liberty functions. COLLAR_NETLIST lets a changed copy of the netlist be simulated against
# the nets of the released one. CAPTURE_PLUSARGS takes the capture bench's fault option
# +ungated_prediction.
COLLAR_NETLIST ?= $(NETLIST)
CAPTURE_PLUSARGS ?=

gate-capture:
	$(call gate_inputs,capture)
	@rm -f $(GATE_BUILD)/capture/scan_chains.svh $(GATE_BUILD)/capture/scan_flops.svh \
	    $(GATE_BUILD)/capture/collar_nets.svh
	python3 scripts/scan_chains.py --chains $(CHAINS) --netlist $(NETLIST) \
	    --out $(GATE_BUILD)/capture/scan_chains.svh --flops $(GATE_BUILD)/capture/scan_flops.svh
	python3 scripts/collar_nets.py --chains $(CHAINS) --netlist $(COLLAR_NETLIST) --liberty $(LAYOUT_SLOW_LIBS) \
	    --out $(GATE_BUILD)/capture/collar_nets.svh
	$(call gate_run,capture,+incdir+$(GATE_BUILD)/capture $(CAPTURE_PLUSARGS))

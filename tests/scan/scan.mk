# SCAN SHIFT
# Each chain's length comes from tracing its SCD connections in the netlist, and the simulator
# then shifts a pattern through all chains at once. Only the check's SCAN PASS line passes.
SCAN_BUILD = build/scan
SCAN_THREADS = 3
SCAN_TIMEOUT = 1800
SCAN_PART_NETLIST = build/fsi_part/final.v

# Until the top is routed, its synthesis netlist stands in, in which chains 0 and 1 are still
# tied low, so the chip target fails on those two.
SCAN_TOP_NETLIST = $(firstword $(wildcard build/fsi_top/final.v) build/fsi_top/synth.v)

SCAN_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	sg13g2_io/verilog/sg13g2_io.v) tests/scan/bondpad.v

# $(call scan_shift,run,top,chains,netlists,defines)
define scan_shift
rm -rf $(SCAN_BUILD)/$(1)
mkdir -p $(SCAN_BUILD)/$(1)
@for file in $(abspath $(SCAN_CELL_MODELS) $(4) tests/scan/scan_shift_tb.sv); do \
	test -f $$file || { echo "scan: $$file is missing" >&2; exit 1; }; \
	echo $$file; \
done > $(SCAN_BUILD)/$(1)/files.f
python3 scripts/scan_chains.py trace --top $(2) --chains $(3) \
	$(foreach netlist,$(4),--netlist $(netlist)) $(foreach model,$(SCAN_CELL_MODELS),--cells $(model)) \
	--out $(SCAN_BUILD)/$(1)/chains.json --stimulus $(SCAN_BUILD)/$(1)/stimulus.mem \
	--cycles $(SCAN_BUILD)/$(1)/cycles > $(SCAN_BUILD)/$(1)/trace.log 2>&1 \
	|| { cat $(SCAN_BUILD)/$(1)/trace.log; exit 1; }
cat $(SCAN_BUILD)/$(1)/trace.log
cd $(SCAN_BUILD)/$(1) && timeout $(SCAN_TIMEOUT) $(call sim_files,files.f,scan_shift_tb,$(SCAN_THREADS), \
	$(5) $(SIM_NO_TIMING) $(call sim_parameter,CYCLES,$$(cat cycles)) +stimulus=stimulus.mem +record=shifted.txt) \
	> sim.log 2>&1 || { cat sim.log; exit 1; }
grep -q '^SHIFT DONE' $(SCAN_BUILD)/$(1)/sim.log || { cat $(SCAN_BUILD)/$(1)/sim.log; exit 1; }
python3 scripts/scan_chains.py check --chains $(SCAN_BUILD)/$(1)/chains.json \
	--shifted $(SCAN_BUILD)/$(1)/shifted.txt > $(SCAN_BUILD)/$(1)/check.log 2>&1; \
	cat $(SCAN_BUILD)/$(1)/check.log
grep -q '^SCAN PASS' $(SCAN_BUILD)/$(1)/check.log
endef

scan-shift-part:
	$(call scan_shift,part,fsi_part,2,$(SCAN_PART_NETLIST))

scan-shift-chip:
	$(call scan_shift,chip,fsi_top,10,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),-DCHIP_LEVEL)

.PHONY: scan-shift-part scan-shift-chip

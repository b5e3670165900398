# EQUIVALENCE
# Each level's RTL, as gatesyn ref writes it, is proved against the level's last netlist by
# eqcheck. A second run of the level's own synthesis script writes the inner stages that guide
# the search. It gives the same netlist as the level's synthesis and takes a few seconds.
ifndef fsi_part_GDS_STAMP
$(error tools/equiv.mk needs the level rules of the Makefile: include it after them)
endif

# eqcheck refuses a path through a symbolic link, so the working folders take the real path of
# build/. It also refuses inputs in its working folder, so they go one folder below it (in/).
EQUIV_DIR := $(shell readlink -f build)/equiv
EQUIV_THREADS = 4
EQUIV_BUDGET = 1800

# The flow's stamps are the prerequisites. Set EQUIV_PART_NEEDS or EQUIV_TOP_NEEDS empty to check
# the netlist that is there without running the flow first.
EQUIV_PART_NETLIST = build/fsi_part/final.v
EQUIV_PART_NEEDS = $(fsi_part_GDS_STAMP)
EQUIV_TOP_NETLIST = build/fsi_top/final.v
EQUIV_TOP_NEEDS = $(fsi_top_GDS_STAMP)

# The RTL ties the level's own chains low at scan_out, and the netlist drives them from the
# chains stitched after placement. The whole port goes, so at the top the partitions' chains
# are not followed to the pins either.
fsi_part_EQUIV_REMOVE = scan_out
fsi_top_EQUIV_REMOVE = scan_out

# A NAND turned into a NOR (same pins), for the run that has to fail
EQUIV_BAD_CHANGE = 0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /

equiv_macro_libs = $(foreach macro,$($(1)_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# $(call equiv_run,level,netlist,folder[,sed change of the netlist])
# The folder's file result gets one word: equivalent (exit 0 and eqcheck's verdict line),
# different (exit 1), undecided (exit 2, also at the end of the budget), refused (exit 3 or 4)
# or failed (anything else, the outer timeout among it). Only equivalent passes.
# eqcheck takes a cell marked pad_cell for a black box, which would stop the scan_en constant at
# its pad. The level's pad libraries (its _LIBS) are therefore read without that mark, so the
# pads count as the buffers that their functions describe.
define equiv_run
rm -rf $(3)
mkdir -p $(3)/in
test -f $(2) || { echo "equiv: $(2) is missing" >&2; exit 1; }

SYNTH_TOP=$($(1)_TOP) SYNTH_FILES="$(abspath $($(1)_RTL))" SYNTH_MACROS="$($(1)_MACROS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_SDC=$(abspath $($(1)_SDC)) SYNTH_OUT=$(3)/synth.v \
	SYNTH_LIBS="$($(1)_LIBS)" SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	EDA_NO_STAMP=1 TMPDIR=/tmp EQUIV_STAGES=$(3)/in/stages \
	$(SYNTH_EXE) $(abspath tools/equiv/synth_stages.tcl) > $(3)/synth.log 2>&1
cmp -s $(3)/synth.v $(or $($(1)_EQUIV_SYNTH),build/$(1)/synth.v) || echo "equiv: the stages come from another netlist than $(or $($(1)_EQUIV_SYNTH),build/$(1)/synth.v)"

$(SYNTH_EXE) ref --top $($(1)_TOP) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
	$(addprefix --lib ,$(SLOW_CELLS) $($(1)_LIBS) $(call equiv_macro_libs,$(1))) \
	$(addprefix --remove-port ,$($(1)_EQUIV_REMOVE)) --threads $(EQUIV_THREADS) \
	--findings $(3)/in/ref.findings -o $(3)/in/ref.v $(abspath $($(1)_RTL)) > $(3)/ref.log 2>&1

python3 tools/equiv/remove_ports.py $(2) $(3)/netlist.v $(addprefix --remove-port ,$($(1)_EQUIV_REMOVE))
sed -e '$(4)' $(3)/netlist.v > $(3)/in/net.v
$(if $(4),! cmp -s $(3)/netlist.v $(3)/in/net.v)

libs=; for lib in $(SLOW_CELLS) $(call equiv_macro_libs,$(1)); do \
	test -f $$lib || { echo "equiv: $$lib is missing" >&2; exit 1; }; \
	libs="$$libs$${libs:+, }'$$(readlink -f $$lib)'"; \
done; \
for lib in $($(1)_LIBS); do \
	test -f $$lib || { echo "equiv: $$lib is missing" >&2; exit 1; }; \
	sed -e '/pad_cell *: *true/d' $$lib > $(3)/in/$$(basename $$lib) || exit 1; \
	libs="$$libs, 'in/$$(basename $$lib)'"; \
done; \
sed -e "s|@LIBERTY@|$$libs|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	tools/equiv/$(or $($(1)_EQUIV_JOB),$(1)).yaml > $(3)/job.yaml
! grep -n @ $(3)/job.yaml

cd $(3) && { timeout $$(( $(EQUIV_BUDGET) + 600 )) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	echo $$? > eqcheck.rc; }
grep -v 'generated-by\|size of diff' $(3)/eqcheck.out | cut -c1-1000
case $$(cat $(3)/eqcheck.rc) in \
	0) grep -q 'Verdict: EQUIVALENT (exit 0): the Lean checker accepted' $(3)/eqcheck.out \
		&& echo equivalent || echo failed ;; \
	1) echo different ;; \
	2) echo undecided ;; \
	3|4) echo refused ;; \
	*) echo failed ;; \
esac > $(3)/result
echo "equiv: $(1) against $(2)$(if $(4), with one change,) is $$(cat $(3)/result)"
test "$$(cat $(3)/result)" = equivalent
endef

equiv-part: $(EQUIV_PART_NEEDS)
	$(call equiv_run,fsi_part,$(EQUIV_PART_NETLIST),$(EQUIV_DIR)/fsi_part)

equiv-part-bad: $(EQUIV_PART_NEEDS)
	$(call equiv_run,fsi_part,$(EQUIV_PART_NETLIST),$(EQUIV_DIR)/fsi_part_bad,$(EQUIV_BAD_CHANGE))

equiv-top: $(EQUIV_TOP_NEEDS)
	$(call equiv_run,fsi_top,$(EQUIV_TOP_NETLIST),$(EQUIV_DIR)/fsi_top)

.PHONY: equiv-part equiv-part-bad equiv-top

# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(LAYOUT) --version 2>/dev/null; $(EQUIVALENCE) --version 2>/dev/null)

# SYNTHESIS
# The script reads the slow corner, the technology LEF and the RTL list of design.json.
# QUEUE_DEPTH, when set, builds from a copy of the package with another write queue depth.
define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/dsib.v
	mkdir -p $(SYNTH_DIR)
	timeout 1800 $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) constraints/func.sdc $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SV-276\|MAP-008' $(SYNTH_DIR)/synth.log || true
endef

# LAYOUT
# The flow's scripts source the hooks that hold laypnr's own commands
export HOOK_DIR := tools/hooks

# The layout stages' keys hold this command line, so a change of its thread count reruns them
LAYOUT_COMMAND := $(LAYOUT) -threads 4 -no_splash -exit

# $(1) is the stage's script and $(2) its log
define lay_out
	timeout 3600 $(LAYOUT_COMMAND) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# SIMULATION
# The four-state check of the RTL after reset, the scan shift through every chain of a netlist, and the
# testbench's runs from random registers and memories
FOURSTATE_CHECK := tools/fourstate.sh
SCAN_SHIFT_CHECK := tools/scan_shift.sh
RANDOM_START := tools/random_start.sh
# The memory self-test's unit bench
MBIST_UNIT := tools/mbist_unit.sh

# EQUIVALENCE
# $(1) is the working folder, $(2) the netlist, $(3) the RTL files and $(4) the synthesis folder.
# The placed design is proved against the RTL in functional mode. Scan outputs leave both designs,
# scan_en is held at 0, and both clocks are listed. With two clocks the control rule is off, so
# glitches and crossings are left to the sign-off's own checks. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its inputs one below.
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

define prove_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQUIV_LIBERTY) $(1)/in/
	$(SYNTHESIS) ref --top dsib $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  -o $(1)/in/reference.v --findings $(1)/in/reference.findings $(3) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(PYTHON) tools/remove_ports.py --top dsib --port scan_out $(2) > $(1)/in/netlist.v
	if [ -d $(4)/stages ]; then cp -r $(4)/stages $(1)/in/stages; fi
	$(PYTHON) tools/equivalence_job.py --dir $(1) > $(1)/job.yaml
	cd $$(realpath $(1)) && timeout 1500 $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -20 equivalence.log; exit 1; }
	grep -h 'Verdict' $(1)/equivalence.log
endef

# The view check's one known finding: axi_clk, divided outside the block, has no path from clk
export VIEWS_KNOWN_FINDING := *STA-1062*axi_clk*

# Writes the netlist of a laid-out database for the proof
define write_layout_netlist
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl
	$(call lay_out,$(2).tcl,$(2).log)
endef

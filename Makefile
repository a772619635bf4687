PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
CI_DIR := build/ci
EQUIV_DIR := $(CI_DIR)/equiv

# INSTALLED KITS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# DESIGN
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# A write queue depth other than the package's, for size trials only: make synth QUEUE_DEPTH=5
ifdef QUEUE_DEPTH
SYNTH_DIR := build/synth/depth_$(QUEUE_DEPTH)
SYNTH_PACKAGE := $(SYNTH_DIR)/dsib_pkg.sv
SYNTH_SOURCES = $(patsubst rtl/dsib_pkg.sv,$(SYNTH_PACKAGE),$(RTL_FILES))
else
SYNTH_PACKAGE :=
SYNTH_SOURCES = $(RTL_FILES)
endif

include tools/tools.mk

# LAYOUT SETTINGS
-include flow/config.mk
export DESIGN_NAME ?= dsib
export FLOW_DIR ?= flow
export RESULTS_DIR ?= $(LAYOUT_DIR)
export NETLIST ?= $(SYNTH_DIR)/dsib.v
export SDC_FILE ?= constraints/func.sdc

# The layout reads the platform's views, which are the ones that the sign-off reads
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS ?= $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
export SLOW_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib

# STAGE INPUTS
# A stage's key holds the scripts that it runs and sources, the files that they read, the kit's views
# among them, and the settings that they take, so that a change elsewhere in the Makefile or the flow
# leaves its result alone.
SDC_FILES := constraints/func.sdc constraints/shift.sdc
STAGE_KIT_FILES := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
STAGE_KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STAGE_FILES_floorplan := flow/setup.tcl flow/scan.tcl flow/clock_gates.tcl flow/floorplan.tcl flow/pdn.tcl $(SDC_FILES) $(STAGE_KIT_FILES)
STAGE_FILES_place := flow/setup.tcl flow/scan.tcl flow/place.tcl flow/spares.tcl $(SDC_FILES) $(STAGE_KIT_FILES)
STAGE_FILES_cts := flow/setup.tcl flow/clock_gates.tcl flow/cts.tcl $(HOOK_DIR)/cts.tcl $(SDC_FILES) $(STAGE_KIT_FILES)
STAGE_FILES_route := flow/setup.tcl flow/clock_gates.tcl flow/route.tcl $(HOOK_DIR)/route.tcl $(SDC_FILES) $(STAGE_KIT_FILES)
STAGE_FILES_finish := flow/finish.tcl scripts/stream_gds.py scripts/route_picture.tcl $(STAGE_KIT_FILES) $(STAGE_KIT_GDS)
STAGE_FILES_eco := flow/setup.tcl flow/scan.tcl flow/eco.tcl $(HOOK_DIR)/route.tcl $(SDC_FILES) $(STAGE_KIT_FILES)

# The settings of each stage by name; a stage's key holds their values. Every layout stage's key also
# holds the layout tool's command line, whose thread count can change a result.
STAGE_SETTINGS_all := DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_COMMAND
STAGE_SETTINGS_floorplan := $(STAGE_SETTINGS_all) FP_DIE_WIDTH FP_DIE_HEIGHT FP_KEEPOUT_WIDTH FP_KEEPOUT_HEIGHT \
  FP_SPINE_HEIGHT FP_ROW_GAP FP_CHANNEL FP_CORE_MARGIN FP_MACRO_HALO FP_REGISTER_WIDTH FP_PIN_TABLE
STAGE_SETTINGS_place := $(STAGE_SETTINGS_all) PLACE_DENSITY SCAN_CHAINS SCAN_STRIPE_WIDTH SPARE_CENTROID SPARE_REACH_UM SPARE_REACH_PLAN
STAGE_SETTINGS_cts := $(STAGE_SETTINGS_all)
STAGE_SETTINGS_route := $(STAGE_SETTINGS_all)
STAGE_SETTINGS_finish := $(STAGE_SETTINGS_all) PDK_ROOT
stage_settings = $(foreach name,$(STAGE_SETTINGS_$(1)),$(name)=$($(name)))

.PHONY: eco-frozen reference-rtl gating-proofs power-breakdown synth floorplan place cts route finish check-place check-floorplan floorplan-faults equiv early bench model ci signoff eco-src eco-synth eco eco-equiv clock-leaves guard-paths release eco-bench mutant-proofs random-start unit-benches clock-gates eco-clock-gates clock-gates-faults macro-power macro-power-faults macro-power-share compact-mbist-ir rtl-proofs reference-eco-rtl guard-proof signoff-memory FORCE

# INPUT RECORDS
# Each stage keeps the hashes of its inputs in a file that is rewritten only when they change,
# so a stage is redone when an input's content changes and never for a date alone. CI steps that
# share a stage record its inputs at the same time, so each writes a file of its own and moves it.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next.$$$$ && { echo '$(TOOL_VERSIONS)'; echo '$(2)'; } >> $@.next.$$$$ \
	  && if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi \
	  || { rm -f $@.next.$$$$; exit 1; }
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/dsib.v

$(SYNTH_PACKAGE): rtl/dsib_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(WRITE_QUEUE_DEPTH *= *)[0-9]+/\1$(QUEUE_DEPTH)/' $< > $@
	grep -q 'WRITE_QUEUE_DEPTH *= *$(QUEUE_DEPTH);' $@

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_PACKAGE) FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call record_inputs,design.json $(SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/dsib.v: $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

# FLOORPLAN AND PLACEMENT
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.def

$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_DIR)/dsib.v FORCE
	$(call record_inputs,$(SYNTH_DIR)/dsib.v $(STAGE_FILES_floorplan) $(FP_PIN_TABLE),$(call stage_settings,floorplan))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call lay_out,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log)

$(LAYOUT_DIR)/2_place.sha256: $(LAYOUT_DIR)/1_floorplan.sha256 FORCE | $(LAYOUT_DIR)/1_floorplan.odb
	$(call record_inputs,$(LAYOUT_DIR)/1_floorplan.sha256 $(STAGE_FILES_place),$(call stage_settings,place))

$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.def &: $(LAYOUT_DIR)/2_place.sha256
	$(call lay_out,flow/place.tcl,$(LAYOUT_DIR)/2_place.log)

# The placed design fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply
check-place: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(CI_DIR)
	$(call lay_out,scripts/check_placed.tcl,$(CI_DIR)/check_place.log)
	grep -h '^Check:\|^FAIL' $(CI_DIR)/check_place.log
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(CI_DIR)/check_place.log; then exit 1; fi

# Floorplan and scan targets held against the placed design
check-floorplan: $(LAYOUT_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/2_place.def --netlist $(SYNTH_DIR)/dsib.v --stage place

# Each fault that tests/cases/floorplan_spares/damage.sh knows goes into a copy of the placed DEF, and
# the check must fail on every copy with the expected line
FLOORPLAN_FAULTS := island_removed input_untied island_moved island_loose
FLOORPLAN_FAULTS_DIR := build/floorplan_faults

floorplan-faults: $(LAYOUT_DIR)/2_place.def
	@mkdir -p $(FLOORPLAN_FAULTS_DIR)
	@for fault in $(FLOORPLAN_FAULTS); do \
	  copy=$(FLOORPLAN_FAULTS_DIR)/$$fault; \
	  sh tests/cases/floorplan_spares/damage.sh $$fault $(LAYOUT_DIR)/2_place.def $$copy || exit 1; \
	  if $(PYTHON) scripts/check_floorplan.py $$copy/2_place.def --netlist $(SYNTH_DIR)/dsib.v --stage place \
	      > $$copy.log 2>&1; then \
	    echo "floorplan-faults: the check passed with $$fault"; exit 1; \
	  fi; \
	  grep -E -f $$copy/expected $$copy.log > /dev/null \
	    || { cat $$copy.log; echo "floorplan-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "floorplan-faults: $$fault: $$(grep -m1 -E -f $$copy/expected $$copy.log | cut -c1-160)"; \
	  rm -rf $$copy; \
	done

# EQUIVALENCE
# The last netlist of the CI flow, the placed one, against the RTL
EQUIV_NETLIST := $(CI_DIR)/2_place.v

$(EQUIV_NETLIST): $(LAYOUT_DIR)/2_place.sha256 | $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(@D)
	$(call write_layout_netlist,$(LAYOUT_DIR)/2_place.odb,$@)

equiv: $(EQUIV_NETLIST)
	$(call prove_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(RTL_FILES),$(SYNTH_DIR))

# CLOCK TREE, ROUTING AND FINISH
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_place.sha256 FORCE | $(LAYOUT_DIR)/2_place.odb
	$(call record_inputs,$(LAYOUT_DIR)/2_place.sha256 $(STAGE_FILES_cts),$(call stage_settings,cts))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sha256
	$(call lay_out,flow/cts.tcl,$(LAYOUT_DIR)/3_cts.log)

$(LAYOUT_DIR)/4_route.sha256: $(LAYOUT_DIR)/3_cts.sha256 FORCE | $(LAYOUT_DIR)/3_cts.odb
	$(call record_inputs,$(LAYOUT_DIR)/3_cts.sha256 $(STAGE_FILES_route),$(call stage_settings,route))

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_route.sha256
	$(call lay_out,flow/route.tcl,$(LAYOUT_DIR)/4_route.log)

$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/4_route.sha256 FORCE | $(LAYOUT_DIR)/4_route.odb
	$(call record_inputs,$(LAYOUT_DIR)/4_route.sha256 $(STAGE_FILES_finish),$(call stage_settings,finish))

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/final.sha256
	$(call lay_out,flow/finish.tcl,$(LAYOUT_DIR)/final.log)

# ECO SOURCES
# The change's RTL and testbench are patches on a copy of the frozen sources, which stay as they are
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v tests/unit/*))

eco-src: $(ECO_SRC)/applied.sha256

$(ECO_SRC)/applied.sha256: FORCE
	$(call record_inputs,$(ECO_PATCHES) $(ECO_BASE_SOURCES))
	@if [ ! -f $(ECO_SRC)/applied -o $@ -nt $(ECO_SRC)/applied ]; then \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/applied; \
	  mkdir -p $(ECO_SRC)/tests; \
	  cp -r rtl tb $(ECO_SRC)/; \
	  cp -r tests/unit $(ECO_SRC)/tests/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  touch $(ECO_SRC)/applied; \
	fi

# COMPACT DERIVATIVE SOURCES
# The derivative is the change's sources with the memory self-test: patches on a copy of its own,
# and the self-test's two units beside them.
COMPACT_SRC := build/compact/src
COMPACT_PATCHES := compact/rtl.patch $(wildcard compact/tb.patch)
COMPACT_NEW_RTL := compact/rtl/mbist_ctrl.sv compact/rtl/mbist_bank.sv
COMPACT_RTL_FILES = $(addprefix $(COMPACT_SRC)/,$(filter-out rtl/dsib.sv,$(RTL_FILES)) $(addprefix rtl/,$(notdir $(COMPACT_NEW_RTL))) rtl/dsib.sv)

compact-src: $(COMPACT_SRC)/applied.sha256

$(COMPACT_SRC)/applied.sha256: $(ECO_SRC)/applied.sha256 FORCE
	$(call record_inputs,$(ECO_SRC)/applied.sha256 $(COMPACT_PATCHES) $(COMPACT_NEW_RTL))
	@if [ ! -f $(COMPACT_SRC)/applied -o $@ -nt $(COMPACT_SRC)/applied ]; then \
	  rm -rf $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/applied; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(COMPACT_SRC)/; \
	  for patch in $(COMPACT_PATCHES); do \
	    patch -p1 -s -d $(COMPACT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  cp $(COMPACT_NEW_RTL) $(COMPACT_SRC)/rtl/; \
	  touch $(COMPACT_SRC)/applied; \
	fi

# ECO
# The changed RTL is synthesized by the base's script, the logic that it adds is found against the base's
# routed netlist, and the stage patches it into the base's routed database.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BASE_NETLIST := $(SYNTH_DIR)/dsib.v

eco-synth: $(ECO_SYNTH_DIR)/dsib.v
eco: $(ECO_LAYOUT_DIR)/final.gds

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied.sha256 FORCE
	$(call record_inputs,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

# Registers that both builds hold take the base's names, whose tags of the kind of cell two builds can
# choose apart. The overrides are private, so that the base's synthesis, a prerequisite, keeps its own folder.
$(ECO_SYNTH_DIR)/dsib.v: private override SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/dsib.v: private override SYNTH_SOURCES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/dsib.v: $(ECO_SYNTH_DIR)/inputs.sha256 $(ECO_BASE_NETLIST)
	$(synthesize)
	$(PYTHON) scripts/eco_register_names.py $(ECO_BASE_NETLIST) $@ \
	  --also $(ECO_SYNTH_DIR)/registers.tsv $$(grep -rl 'dfrbp\|\$$_' $(ECO_SYNTH_DIR)/stages)

$(ECO_DIR)/patch.sha256: $(ECO_SYNTH_DIR)/dsib.v $(LAYOUT_DIR)/final.sha256 FORCE | $(LAYOUT_DIR)/final.v
	$(call record_inputs,$(ECO_SYNTH_DIR)/dsib.v $(SYNTH_DIR)/dsib.v $(LAYOUT_DIR)/final.v scripts/eco_patch.py)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.sha256
	$(PYTHON) scripts/eco_patch.py $(LAYOUT_DIR)/final.v $(SYNTH_DIR)/dsib.v $(ECO_SYNTH_DIR)/dsib.v \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(word 1,$(SLOW_LIB_FILES)) \
	  --below-three '(?P<stem>u_queue_[ab]\.(read|write)_pointer)\[(?P<bit>[01])\]' \
	  --inserted 'scan_out*' --touched u_regs. u_scan. --out $@ | tee $(ECO_DIR)/patch.log

$(ECO_LAYOUT_DIR)/4_route.sha256: $(ECO_DIR)/patch.sha256 FORCE | $(ECO_DIR)/patch.tcl
	$(call record_inputs,$(ECO_DIR)/patch.sha256 $(LAYOUT_DIR)/4_route.sha256 $(STAGE_FILES_eco),$(call stage_settings,route))

$(ECO_LAYOUT_DIR)/4_route.odb: $(ECO_LAYOUT_DIR)/4_route.sha256
	ECO_BASE_DB=$(LAYOUT_DIR)/4_route.odb ECO_PATCH=$(ECO_DIR)/patch.tcl RESULTS_DIR=$(ECO_LAYOUT_DIR) \
	  $(call lay_out,flow/eco.tcl,$(ECO_LAYOUT_DIR)/4_route.log)
	grep -h '^ECO:' $(ECO_LAYOUT_DIR)/4_route.log

# The change's routed netlist against the changed RTL, in two steps: the resynthesized netlist against
# the changed RTL, and the routed netlist against the resynthesized one, whose cones the patch copied
eco-equiv: $(ECO_LAYOUT_DIR)/final.v
	$(call prove_equivalence,$(ECO_DIR)/equiv_synth,$(ECO_SYNTH_DIR)/dsib.v,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR))
	$(call prove_equivalence,$(ECO_DIR)/equiv,$(ECO_LAYOUT_DIR)/final.v,$(ECO_SYNTH_DIR)/dsib.v,$(ECO_DIR)/equiv_no_stages)

$(ECO_LAYOUT_DIR)/final.sha256: $(ECO_LAYOUT_DIR)/4_route.sha256 FORCE | $(ECO_LAYOUT_DIR)/4_route.odb
	$(call record_inputs,$(ECO_LAYOUT_DIR)/4_route.sha256 $(STAGE_FILES_finish),$(call stage_settings,finish))

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v &: $(ECO_LAYOUT_DIR)/final.sha256
	RESULTS_DIR=$(ECO_LAYOUT_DIR) $(call lay_out,flow/finish.tcl,$(ECO_LAYOUT_DIR)/final.log)

# The change's frozen except list names the base cells that the stage removed or moved: make eco-frozen
# writes it after a new base, and make signoff compares it
ECO_FROZEN_LISTS = --removed $(ECO_LAYOUT_DIR)/removed.txt --moved $(ECO_LAYOUT_DIR)/moved.txt

eco-frozen: $(ECO_LAYOUT_DIR)/4_route.odb
	$(PYTHON) scripts/eco_frozen.py signoff/dsib_eco_common.toml $(ECO_FROZEN_LISTS) --write

# Leaves of the clock tree beside the flops that the tear-guard change adds next to, with their room
# under the fanout limit
CLOCK_LEAVES_FLOPS := u_regs.cfg_prio$$_DFFE_PP_ u_regs.w_prio$$_DFFE_PP_ u_scan.prio$$_DFFE_PP_

clock-leaves: $(LAYOUT_DIR)/4_route.odb
	@mkdir -p build/records
	CLOCK_LEAVES_DB=$(LAYOUT_DIR)/4_route.odb CLOCK_LEAVES_FLOPS='$(CLOCK_LEAVES_FLOPS)' \
	  $(call lay_out,scripts/clock_leaves.tcl,build/records/clock_leaves.log)
	grep -h '^Leaves:\|^Site\|^  leaf' build/records/clock_leaves.log

# Worst setup path through each bank's guard compare and into its copy of GUARD, with the sign-off's
# slow parasitics; GUARD_CHECK=min with the fast libraries and parasitics gives hold
GUARD_SIGNOFF_DIR ?= build/signoff/dsib
GUARD_LAYOUT ?= $(LAYOUT_DIR)/final.def
GUARD_SPEF ?= $(GUARD_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
GUARD_CHECK ?= max
GUARD_LIB_FILES ?= $(SLOW_LIB_FILES)
GUARD_RECORD ?= build/records/guard_paths_$(GUARD_CHECK).log

guard-paths:
	@mkdir -p $(dir $(GUARD_RECORD))
	GUARD_LAYOUT=$(GUARD_LAYOUT) GUARD_SPEF=$(GUARD_SPEF) GUARD_CHECK=$(GUARD_CHECK) GUARD_LIB_FILES='$(GUARD_LIB_FILES)' \
	  $(call lay_out,scripts/guard_paths.tcl,$(GUARD_RECORD))
	grep -h '^Guard\|^[0-9] ' $(GUARD_RECORD)

# Clock slew at every clock pin and the enable and test enable checks of every clock gate, in each mode
# at the slow and fast corners, on a final layout with the sign-off's parasitics of it. Shift holds
# scan_en, so the test enables are timed in the other modes only.
CLOCK_GATE_MODES ?= func:constraints/func.sdc shift:constraints/shift.sdc capture:constraints/capture.sdc
CLOCK_GATE_HELD ?= shift
CLOCK_SLEW_LIMIT ?= 0.15
CLOCK_GATES_SIGNOFF_DIR ?= build/signoff
CLOCK_GATES_BASE_SIGNOFF ?= $(CLOCK_GATES_SIGNOFF_DIR)/dsib
CLOCK_GATES_RECORD ?= build/records/clock_gates

# $(1) is the final DEF, $(2) the sign-off's folder of it and $(3) the record, without its extension
define check_clock_gates
	@mkdir -p $(dir $(3))
	GATES_LAYOUT=$(1) GATES_SPEF_DIR=$(2)/parasitics GATES_MODES='$(CLOCK_GATE_MODES)' GATES_HELD='$(CLOCK_GATE_HELD)' \
	  GATES_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) GATES_REPORT=$(3).tsv \
	  $(call lay_out,scripts/check_clock_gates.tcl,$(3).log)
	grep -h '^Gates:\|^FAIL' $(3).log
endef

clock-gates:
	$(call check_clock_gates,$(LAYOUT_DIR)/final.def,$(CLOCK_GATES_BASE_SIGNOFF),$(CLOCK_GATES_RECORD))

eco-clock-gates:
	$(call check_clock_gates,$(ECO_LAYOUT_DIR)/final.def,$(CLOCK_GATES_SIGNOFF_DIR)/dsib_eco,$(CLOCK_GATES_RECORD)_eco)

# Each constraint case in tests/cases/clock_gates, a slew limit under the layout's worst clock slew
# and the change's parasitics must fail the check on the base layout
clock-gates-faults:
	@for case in tests/cases/clock_gates/*.sdc; do \
	  if $(MAKE) --no-print-directory clock-gates CLOCK_GATE_MODES=capture:$$case \
	      CLOCK_GATES_RECORD=build/records/clock_gates_$$(basename $$case .sdc) > /dev/null 2>&1; then \
	    echo "$$case: the check passed"; exit 1; \
	  fi; \
	  grep -h '^FAIL' build/records/clock_gates_$$(basename $$case .sdc).log || exit 1; \
	done
	@if $(MAKE) --no-print-directory clock-gates CLOCK_SLEW_LIMIT=0.1 \
	    CLOCK_GATES_RECORD=build/records/clock_gates_slew > /dev/null 2>&1; then \
	  echo "slew limit 0.1 ns: the check passed"; exit 1; \
	fi
	@grep -h '^FAIL' build/records/clock_gates_slew.log
	@if $(MAKE) --no-print-directory clock-gates CLOCK_GATES_BASE_SIGNOFF=$(CLOCK_GATES_SIGNOFF_DIR)/dsib_eco \
	    CLOCK_GATES_RECORD=build/records/clock_gates_parasitics > /dev/null 2>&1; then \
	  echo "the change's parasitics: the check passed"; exit 1; \
	fi
	@grep -h '^FAIL' build/records/clock_gates_parasitics.log

# COMPACT DERIVATIVE
# The second chip's block: the change's sources with the memory self-test, synthesized afresh and laid out from the start on
# an outline of its own, by the base's stage scripts with the settings of flow/compact.mk.
# COMPACT_SETTINGS and COMPACT_DIR name another outline and folder, for floorplan studies.
COMPACT_SETTINGS ?= flow/compact.mk
COMPACT_DIR ?= build/compact
COMPACT_SYNTH_DIR := build/compact/synth
COMPACT_LAYOUT_DIR := $(COMPACT_DIR)/layout
COMPACT_ENV = $(shell sed -nE 's/^export ([A-Z_0-9]+) \?= (.*)$$/\1=\2/p' $(COMPACT_SETTINGS))
COMPACT_PIN_TABLE = $(patsubst FP_PIN_TABLE=%,%,$(filter FP_PIN_TABLE=%,$(COMPACT_ENV)))

.PHONY: compact-src compact-synth compact-pins compact-floorplan compact-place compact-cts compact-route compact compact-study \
  compact-pin-edges

compact-synth: $(COMPACT_SYNTH_DIR)/dsib.v
compact-floorplan: $(COMPACT_LAYOUT_DIR)/1_floorplan.odb
compact-place: $(COMPACT_LAYOUT_DIR)/2_place.def
compact-cts: $(COMPACT_LAYOUT_DIR)/3_cts.odb
compact-route: $(COMPACT_LAYOUT_DIR)/4_route.odb
compact: $(COMPACT_LAYOUT_DIR)/final.gds

# The pin table follows the outline; it is committed, and rewritten only by this target
compact-pins:
	mkdir -p $(dir $(COMPACT_PIN_TABLE))
	$(PYTHON) scripts/compact_pins.py --settings $(COMPACT_SETTINGS) --base-table $(ABSTRACT_TABLE) --out $(COMPACT_PIN_TABLE)

$(COMPACT_SYNTH_DIR)/inputs.sha256: $(COMPACT_SRC)/applied.sha256 FORCE
	$(call record_inputs,$(COMPACT_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(COMPACT_SYNTH_DIR)/dsib.v: private override SYNTH_DIR = $(COMPACT_SYNTH_DIR)
$(COMPACT_SYNTH_DIR)/dsib.v: private override SYNTH_SOURCES = $(COMPACT_RTL_FILES)
$(COMPACT_SYNTH_DIR)/dsib.v: $(COMPACT_SYNTH_DIR)/inputs.sha256
	$(synthesize)

# $(1) is the stage
compact_settings = $(COMPACT_ENV) $(call stage_settings,$(1))
compact_run = env $(COMPACT_ENV) RESULTS_DIR=$(COMPACT_LAYOUT_DIR) NETLIST=$(COMPACT_SYNTH_DIR)/dsib.v

$(COMPACT_LAYOUT_DIR)/1_floorplan.sha256: $(COMPACT_SYNTH_DIR)/dsib.v FORCE
	$(call record_inputs,$(COMPACT_SYNTH_DIR)/dsib.v $(STAGE_FILES_floorplan) $(COMPACT_PIN_TABLE),$(call compact_settings,floorplan))

$(COMPACT_LAYOUT_DIR)/1_floorplan.odb: $(COMPACT_LAYOUT_DIR)/1_floorplan.sha256
	$(compact_run) $(call lay_out,flow/floorplan.tcl,$(COMPACT_LAYOUT_DIR)/1_floorplan.log)
	grep -h '^Floorplan:' $(COMPACT_LAYOUT_DIR)/1_floorplan.log

$(COMPACT_LAYOUT_DIR)/2_place.sha256: $(COMPACT_LAYOUT_DIR)/1_floorplan.sha256 FORCE | $(COMPACT_LAYOUT_DIR)/1_floorplan.odb
	$(call record_inputs,$(COMPACT_LAYOUT_DIR)/1_floorplan.sha256 $(STAGE_FILES_place),$(call compact_settings,place))

$(COMPACT_LAYOUT_DIR)/2_place.odb $(COMPACT_LAYOUT_DIR)/2_place.def &: $(COMPACT_LAYOUT_DIR)/2_place.sha256
	$(compact_run) $(call lay_out,flow/place.tcl,$(COMPACT_LAYOUT_DIR)/2_place.log)
	grep -h '^Spares: [0-9]\|reach islands\|^Place: densest' $(COMPACT_LAYOUT_DIR)/2_place.log

$(COMPACT_LAYOUT_DIR)/3_cts.sha256: $(COMPACT_LAYOUT_DIR)/2_place.sha256 FORCE | $(COMPACT_LAYOUT_DIR)/2_place.odb
	$(call record_inputs,$(COMPACT_LAYOUT_DIR)/2_place.sha256 $(STAGE_FILES_cts),$(call compact_settings,cts))

$(COMPACT_LAYOUT_DIR)/3_cts.odb: $(COMPACT_LAYOUT_DIR)/3_cts.sha256
	$(compact_run) $(call lay_out,flow/cts.tcl,$(COMPACT_LAYOUT_DIR)/3_cts.log)

$(COMPACT_LAYOUT_DIR)/4_route.sha256: $(COMPACT_LAYOUT_DIR)/3_cts.sha256 FORCE | $(COMPACT_LAYOUT_DIR)/3_cts.odb
	$(call record_inputs,$(COMPACT_LAYOUT_DIR)/3_cts.sha256 $(STAGE_FILES_route),$(call compact_settings,route))

$(COMPACT_LAYOUT_DIR)/4_route.odb: $(COMPACT_LAYOUT_DIR)/4_route.sha256
	$(compact_run) $(call lay_out,flow/route.tcl,$(COMPACT_LAYOUT_DIR)/4_route.log)

# REPAIR
# The last misses of the routed layout are mended by a scripted stage on its database. The layout tool's
# antenna check passes nets that OpenROAD's, the sign-off's, fails, so OpenROAD lists them from the routed
# DEF; the stage puts a diode beside each listed pin and routes those nets again, and OpenROAD must then
# find none.
STAGE_FILES_repair := flow/setup.tcl flow/clock_gates.tcl flow/repair.tcl $(HOOK_DIR)/route.tcl scripts/antenna_nets.tcl \
  $(SDC_FILES) $(STAGE_KIT_FILES)

# $(1) is the DEF, $(2) the report and $(3) the list
define list_antenna_nets
	ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) ANTENNA_NETS=$(3) \
	  timeout 3600 $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/antenna_nets.tcl > $(3).log 2>&1 \
	  || { tail -30 $(3).log; exit 1; }
	grep -h '^Antenna:' $(3).log
endef

$(COMPACT_LAYOUT_DIR)/5_repair.sha256: $(COMPACT_LAYOUT_DIR)/4_route.sha256 FORCE | $(COMPACT_LAYOUT_DIR)/4_route.odb
	$(call record_inputs,$(COMPACT_LAYOUT_DIR)/4_route.sha256 $(STAGE_FILES_repair),$(call compact_settings,route))

$(COMPACT_LAYOUT_DIR)/5_repair.odb: $(COMPACT_LAYOUT_DIR)/5_repair.sha256
	$(call list_antenna_nets,$(COMPACT_LAYOUT_DIR)/4_route.def,$(COMPACT_LAYOUT_DIR)/antenna_route.rpt,$(COMPACT_LAYOUT_DIR)/antenna_nets.txt)
	$(compact_run) REPAIR_ANTENNA_NETS=$(COMPACT_LAYOUT_DIR)/antenna_nets.txt \
	  $(call lay_out,flow/repair.tcl,$(COMPACT_LAYOUT_DIR)/5_repair.log)
	grep -h '^Repair:' $(COMPACT_LAYOUT_DIR)/5_repair.log
	$(call list_antenna_nets,$(COMPACT_LAYOUT_DIR)/5_repair.def,$(COMPACT_LAYOUT_DIR)/antenna_repair.rpt,$(COMPACT_LAYOUT_DIR)/antenna_left.txt)
	test ! -s $(COMPACT_LAYOUT_DIR)/antenna_left.txt || { echo "repair: antenna misses remain"; rm -f $@; exit 1; }

$(COMPACT_LAYOUT_DIR)/final.sha256: $(COMPACT_LAYOUT_DIR)/5_repair.sha256 FORCE | $(COMPACT_LAYOUT_DIR)/5_repair.odb
	$(call record_inputs,$(COMPACT_LAYOUT_DIR)/5_repair.sha256 $(STAGE_FILES_finish),$(call compact_settings,finish))

$(COMPACT_LAYOUT_DIR)/final.def $(COMPACT_LAYOUT_DIR)/final.gds $(COMPACT_LAYOUT_DIR)/final.v &: $(COMPACT_LAYOUT_DIR)/final.sha256
	$(compact_run) FINISH_DB=$(COMPACT_LAYOUT_DIR)/5_repair.odb $(call lay_out,flow/finish.tcl,$(COMPACT_LAYOUT_DIR)/final.log)

# Floorplan study: the tree stage's database through global route alone, with overflow, the worst paths
# and the congestion report, in $(COMPACT_DIR)/study
compact-study: $(COMPACT_LAYOUT_DIR)/3_cts.odb
	@mkdir -p $(COMPACT_DIR)/study
	$(compact_run) STUDY_DIR=$(COMPACT_DIR)/study $(call lay_out,scripts/global_route_study.tcl,$(COMPACT_DIR)/study/global_route.log)
	grep -h -i 'total overflow\|^Total\|^worst slack\|^tns\|^Study:' $(COMPACT_DIR)/study/global_route.log

# The study's guides against the tracks in the two gcell rows outside each memory's pin edge
compact-pin-edges:
	$(PYTHON) scripts/pin_edge_tiles.py --guides $(COMPACT_DIR)/study/route.guide --grid $(COMPACT_DIR)/study/gcell_grid.txt \
	  --def $(COMPACT_LAYOUT_DIR)/1_floorplan.def --macro-lef $(ADDITIONAL_LEFS) --tech-lef $(TECH_LEF) \
	  > $(COMPACT_DIR)/study/pin_edges.rpt
	grep -h '^Pin edges: row' $(COMPACT_DIR)/study/pin_edges.rpt

# The derivative's routed netlist against its RTL, from which it was synthesized afresh
compact-equiv: $(COMPACT_LAYOUT_DIR)/final.v
	$(call prove_equivalence,$(COMPACT_DIR)/equiv,$(COMPACT_LAYOUT_DIR)/final.v,$(COMPACT_RTL_FILES),$(COMPACT_SYNTH_DIR))

# The placed netlist against the same RTL, for CI
compact-place-equiv: $(COMPACT_LAYOUT_DIR)/2_place.sha256 | $(COMPACT_LAYOUT_DIR)/2_place.odb
	@mkdir -p $(COMPACT_DIR)/ci
	$(call write_layout_netlist,$(COMPACT_LAYOUT_DIR)/2_place.odb,$(COMPACT_DIR)/ci/2_place.v)
	$(call prove_equivalence,$(COMPACT_DIR)/ci/equiv,$(COMPACT_DIR)/ci/2_place.v,$(COMPACT_RTL_FILES),$(COMPACT_SYNTH_DIR))

# The placed design's constraints, macros and supplies, as check-place does for the base
compact-check-place: $(COMPACT_LAYOUT_DIR)/2_place.odb
	@mkdir -p $(COMPACT_DIR)/ci
	$(compact_run) $(call lay_out,scripts/check_placed.tcl,$(COMPACT_DIR)/ci/check_place.log)
	grep -h '^Check:\|^FAIL' $(COMPACT_DIR)/ci/check_place.log
	if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(COMPACT_DIR)/ci/check_place.log; then exit 1; fi

compact-early: $(COMPACT_LAYOUT_DIR)/2_place.def
	signoff run signoff/dsib_compact.toml -j 4 --early $(COMPACT_LAYOUT_DIR)/2_place.def --out $(COMPACT_DIR)/ci/early

compact-clock-gates:
	$(call check_clock_gates,$(COMPACT_LAYOUT_DIR)/final.def,$(CLOCK_GATES_SIGNOFF_DIR)/dsib_compact,$(CLOCK_GATES_RECORD)_compact)

compact-fourstate: compact-src
	FOURSTATE_OUT=$(COMPACT_DIR)/fourstate $(FOURSTATE_CHECK) $(COMPACT_RTL_FILES)

# The self-test's unit bench on the project's behavioural memory model with its injected faults, then on a
# copy of mbist_bank whose compare drops one bit, which the bench must fail
compact-mbist-unit: compact-src
	BUILD_DIR=$(CURDIR)/$(COMPACT_DIR)/mbist_unit $(MBIST_UNIT)
	FAULT=compare BUILD_DIR=$(CURDIR)/$(COMPACT_DIR)/mbist_unit $(MBIST_UNIT)

# The derivative's own testbench, its coverage and its mutants
compact-bench: compact-src
	signoff run signoff/dsib_compact.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/compact_bench

.PHONY: compact-equiv compact-place-equiv compact-check-place compact-early compact-clock-gates \
  compact-fourstate compact-mbist-unit compact-bench

# SIGN-OFF
early: $(LAYOUT_DIR)/2_place.def
	signoff run signoff/dsib.toml -j 4 --early $(LAYOUT_DIR)/2_place.def --out $(CI_DIR)/early

bench:
	signoff run signoff/dsib.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

eco-bench: eco-src
	signoff run signoff/dsib_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/eco_bench

# Every level: the first chip's base and tear-guard change, and the compact derivative. The three sign-off
# runs, each on four cores, go through the sign-off queue while the project's own checks run, and the
# target fails if any of them fails.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_INPUTS := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v \
  $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v \
  $(COMPACT_LAYOUT_DIR)/final.def $(COMPACT_LAYOUT_DIR)/final.gds $(COMPACT_LAYOUT_DIR)/final.v

# SIGN-OFF QUEUE
# A run starts only while the measured peaks of the runs in progress and its own fit in the machine's
# memory less 4 GiB, which the own checks beside them share. Runs start in the order given, the base
# revision first and then the longest. make signoff-memory measures the peaks, each run alone.
SIGNOFF_PEAKS := runs/signoff_memory.csv
SIGNOFF_QUEUE := $(PYTHON) scripts/signoff_queue.py --peaks $(SIGNOFF_PEAKS)
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/queue.txt
RELEASE_SUMMARY := $(SIGNOFF_LOGS)/release_queue.txt

# $(1) is the queue's summary and $(2) the configuration; fails unless the summary holds exit code 0 for it
signoff_passed = test "$$(awk -F, '$$1 == "$(2)" {print $$2}' $(1))" = 0

signoff: $(SIGNOFF_INPUTS) | compact-src
	mkdir -p $(SIGNOFF_LOGS) $(RECORDS_DIR)
	rm -f $(SIGNOFF_SUMMARY) $(RECORDS_DIR)/signoff_memory.txt \
	  $(addprefix $(SIGNOFF_LOGS)/,base.log eco.log compact.log)
	status=0; \
	$(SIGNOFF_QUEUE) --summary $(SIGNOFF_SUMMARY) \
	  --job dsib $(SIGNOFF_LOGS)/base.log 'signoff run signoff/dsib.toml -j 4 $(SIGNOFF_FLAGS)' \
	  --job dsib_compact $(SIGNOFF_LOGS)/compact.log 'signoff run signoff/dsib_compact.toml -j 4 $(SIGNOFF_FLAGS)' \
	  --job dsib_eco $(SIGNOFF_LOGS)/eco.log 'signoff run signoff/dsib_eco.toml -j 4 $(SIGNOFF_FLAGS)' \
	  > $(SIGNOFF_LOGS)/queue.log 2>&1 & queue=$$!; \
	echo "== base revision: own checks"; \
	$(PYTHON) scripts/check_tm2_spacing.py $(LAYOUT_DIR)/final.gds || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/final.def --netlist $(SYNTH_DIR)/dsib.v --stage place || status=1; \
	$(MAKE) --no-print-directory floorplan-faults || status=1; \
	$(MAKE) --no-print-directory rtl-proofs || status=1; \
	$(FOURSTATE_CHECK) || status=1; \
	$(SCAN_SHIFT_CHECK) $(LAYOUT_DIR)/final.v build/scan || status=1; \
	$(MAKE) --no-print-directory abstract-faults || status=1; \
	echo "== change revision: own checks"; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(PYTHON) scripts/check_grid_frozen.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def --layers Metal5 || status=1; \
	$(PYTHON) scripts/eco_frozen.py signoff/dsib_eco_common.toml $(ECO_FROZEN_LISTS) || status=1; \
	$(PYTHON) scripts/check_tm2_spacing.py $(ECO_LAYOUT_DIR)/final.gds || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_LAYOUT_DIR)/final.def --netlist $(ECO_SYNTH_DIR)/dsib.v --stage place || status=1; \
	$(FOURSTATE_CHECK) $(ECO_RTL_FILES) || status=1; \
	$(SCAN_SHIFT_CHECK) $(ECO_LAYOUT_DIR)/final.v $(ECO_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory eco-abstract || status=1; \
	$(MAKE) --no-print-directory guard-proof || status=1; \
	$(MAKE) --no-print-directory macro-power-faults || status=1; \
	echo "== compact derivative: own checks"; \
	$(MAKE) --no-print-directory compact-equiv || status=1; \
	$(PYTHON) scripts/check_tm2_spacing.py $(COMPACT_LAYOUT_DIR)/final.gds || status=1; \
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_LAYOUT_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-faults || status=1; \
	$(MAKE) --no-print-directory compact-fourstate || status=1; \
	$(SCAN_SHIFT_CHECK) $(COMPACT_LAYOUT_DIR)/final.v $(COMPACT_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory compact-abstract-faults || status=1; \
	$(MAKE) --no-print-directory views-compact || status=1; \
	$(MAKE) --no-print-directory compact-mbist-unit || status=1; \
	wait $$queue || status=1; \
	echo "== sign-off queue"; cat $(SIGNOFF_LOGS)/queue.log; \
	cp $(SIGNOFF_SUMMARY) $(RECORDS_DIR)/signoff_memory.txt || status=1; \
	$(call signoff_passed,$(SIGNOFF_SUMMARY),dsib) || status=1; \
	echo "== base revision: sign-off"; tail -n 3 $(SIGNOFF_LOGS)/base.log; \
	$(MAKE) --no-print-directory clock-gates || status=1; \
	$(call macro_power,dsib) || status=1; \
	$(call signoff_passed,$(SIGNOFF_SUMMARY),dsib_eco) || status=1; \
	echo "== change revision: sign-off"; tail -n 3 $(SIGNOFF_LOGS)/eco.log; \
	$(MAKE) --no-print-directory eco-clock-gates || status=1; \
	$(call macro_power,dsib_eco) || status=1; \
	$(MAKE) --no-print-directory guard-paths GUARD_LAYOUT=$(ECO_LAYOUT_DIR)/final.def \
	  GUARD_SIGNOFF_DIR=build/signoff/dsib_eco GUARD_RECORD=build/records/guard_paths_eco_max.log || status=1; \
	$(MAKE) --no-print-directory guard-paths GUARD_LAYOUT=$(ECO_LAYOUT_DIR)/final.def GUARD_CHECK=min \
	  GUARD_LIB_FILES='$(FAST_LIB_FILES)' GUARD_SPEF=build/signoff/dsib_eco/parasitics/fast_1p32V_m40C.spef \
	  GUARD_RECORD=build/records/guard_paths_eco_min.log || status=1; \
	$(call signoff_passed,$(SIGNOFF_SUMMARY),dsib_compact) || status=1; \
	echo "== compact derivative: sign-off"; tail -n 3 $(SIGNOFF_LOGS)/compact.log; \
	$(MAKE) --no-print-directory compact-clock-gates || status=1; \
	$(call macro_power,dsib_compact) || status=1; \
	echo "== compact derivative: IR drop at the self-test's power"; \
	$(MAKE) --no-print-directory compact-mbist-ir || status=1; \
	exit $$status

# The release: after a make signoff that wrote the record (SIGNOFF_FLAGS=--record), every configuration
# again with the release bars, which compare the figures with that record and allow nothing open
release:
	mkdir -p $(SIGNOFF_LOGS) $(RECORDS_DIR)
	rm -f $(RELEASE_SUMMARY) $(RECORDS_DIR)/release_memory.txt \
	  $(addprefix $(SIGNOFF_LOGS)/release_,base.log eco.log compact.log)
	status=0; \
	$(SIGNOFF_QUEUE) --summary $(RELEASE_SUMMARY) \
	  --job dsib $(SIGNOFF_LOGS)/release_base.log 'signoff run signoff/dsib.toml -j 4 --release --out build/release/dsib' \
	  --job dsib_compact $(SIGNOFF_LOGS)/release_compact.log \
	    'signoff run signoff/dsib_compact.toml -j 4 --release --out build/release/dsib_compact' \
	  --job dsib_eco $(SIGNOFF_LOGS)/release_eco.log 'signoff run signoff/dsib_eco.toml -j 4 --release --out build/release/dsib_eco' \
	  || status=1; \
	cp $(RELEASE_SUMMARY) $(RECORDS_DIR)/release_memory.txt || status=1; \
	$(call signoff_passed,$(RELEASE_SUMMARY),dsib) || status=1; \
	echo "== base revision: release"; tail -n 3 $(SIGNOFF_LOGS)/release_base.log; \
	$(call signoff_passed,$(RELEASE_SUMMARY),dsib_eco) || status=1; \
	echo "== change revision: release"; tail -n 3 $(SIGNOFF_LOGS)/release_eco.log; \
	$(call signoff_passed,$(RELEASE_SUMMARY),dsib_compact) || status=1; \
	echo "== compact derivative: release"; tail -n 3 $(SIGNOFF_LOGS)/release_compact.log; \
	exit $$status

# The peaks that the sign-off queue reads: the three runs one at a time, each in a folder of its own. The
# committed table is replaced only when every run passed, because a failed run can end before its peak.
SIGNOFF_MEMORY_DIR := build/signoff_memory

signoff-memory: $(SIGNOFF_INPUTS) | compact-src
	mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_MEMORY_DIR)
	$(PYTHON) scripts/signoff_queue.py --measure --peaks $(SIGNOFF_MEMORY_DIR)/peaks.csv \
	  --summary $(SIGNOFF_MEMORY_DIR)/queue.txt \
	  --job dsib $(SIGNOFF_LOGS)/memory_base.log 'signoff run signoff/dsib.toml -j 4 --out $(SIGNOFF_MEMORY_DIR)/dsib' \
	  --job dsib_compact $(SIGNOFF_LOGS)/memory_compact.log \
	    'signoff run signoff/dsib_compact.toml -j 4 --out $(SIGNOFF_MEMORY_DIR)/dsib_compact' \
	  --job dsib_eco $(SIGNOFF_LOGS)/memory_eco.log 'signoff run signoff/dsib_eco.toml -j 4 --out $(SIGNOFF_MEMORY_DIR)/dsib_eco'
	cp $(SIGNOFF_MEMORY_DIR)/peaks.csv $(SIGNOFF_PEAKS)

model:
	$(MAKE) -C model/murphi

# Mutants of the sign-off's extra draws that change no output, proved against the RTL, with three changed
# copies that must fail
mutant-proofs:
	MUTANT_PROOF_JOBS=$(MUTANT_PROOF_JOBS) BUILD_DIR=$(CURDIR)/build/unit sh tests/unit/run_equivalent_mutants.sh

# UNIT BENCHES
# The unit benches of the base and the change; the change's copies come patched from eco-src and run on its
# RTL.
UNIT_SCRIPTS := run_scan_regs.sh run_bank.sh run_link_window.sh

unit-benches: eco-src
	for script in $(UNIT_SCRIPTS); do \
	  BUILD_DIR=$(CURDIR)/build/unit/base sh tests/unit/$$script > /dev/null || exit 1; \
	  BUILD_DIR=$(CURDIR)/build/unit/eco sh $(ECO_SRC)/tests/unit/$$script > /dev/null || exit 1; \
	  echo "$$script: base and change pass"; \
	done

# RANDOM START
# The top testbench's reset runs on the RTL of every revision, from random values in every register and
# memory, once for each seed. A run is one word, with commas between its plusargs. The damaged copies of
# tests/random_start/run_faults.sh, each without the reset of one register that reaches a port, must fail
# first.
RANDOM_START_DIR := build/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RUNS_base ?= test=resets,period_ns=10.0 test=reset_lengths,seed=3,period_ns=10.0 test=reset_lengths,seed=4,axi_phase=1,period_ns=10.0
RANDOM_START_RUNS_eco ?= test=resets,period_ns=10.0 test=guard_config,period_ns=10.0

random-start: eco-src
	RANDOM_START_SEEDS='$(RANDOM_START_SEEDS)' RANDOM_START_RUNS='$(RANDOM_START_RUNS_base)' \
	  tests/random_start/run_faults.sh $(RANDOM_START) $(RANDOM_START_DIR)/faults
	RANDOM_START_SEEDS='$(RANDOM_START_SEEDS)' RANDOM_START_RUNS='$(RANDOM_START_RUNS_base)' \
	  $(RANDOM_START) design.json $(RANDOM_START_DIR)/base
	RANDOM_START_SEEDS='$(RANDOM_START_SEEDS)' RANDOM_START_RUNS='$(RANDOM_START_RUNS_eco)' \
	  $(RANDOM_START) eco/design.json $(RANDOM_START_DIR)/eco

# CI
# Independent steps run side by side, and a step starts once the steps it needs have passed and
# its threads fit in CI_CORES. Each step's output goes to build/ci/logs and its time to
# build/ci/times.txt. A failed step fails the target, and the steps that need it do not run.
# The longest steps and the head of the layout chain are listed first, so that they start first;
# a later step that fits in the free cores starts before an earlier one that does not.
CI_STEPS := bench eco-bench rtl-proofs gating-proofs mutant-proofs synth guard-proof place check-place \
  check-floorplan floorplan-faults equiv early compact-place compact-check-place compact-check-floorplan \
  compact-floorplan-faults compact-place-equiv compact-early unit-benches random-start \
  compact-abstract-cases compact-mbist-unit compact-bench
CI_AFTER := place:synth check-place:place check-floorplan:place floorplan-faults:place equiv:place early:place \
  compact-check-place:compact-place compact-check-floorplan:compact-place compact-floorplan-faults:compact-place \
  compact-place-equiv:compact-place compact-early:compact-place
CI_CORES ?= $(shell nproc)
MUTANT_PROOF_JOBS ?= 2
GATING_PROOF_JOBS ?= 2
RTL_PROOF_JOBS ?= 2

# The last_col proof and its lemma run two engines each, so the mutant proofs take two cores a job
CI_THREADS = mutant-proofs:$(shell echo $$((2 * $(MUTANT_PROOF_JOBS)))) gating-proofs:$(GATING_PROOF_JOBS) \
  rtl-proofs:$(RTL_PROOF_JOBS) guard-proof:1 bench:4 eco-bench:4 synth:4 place:4 check-place:4 equiv:4 \
  early:4 unit-benches:4 random-start:2 compact-place:4 compact-check-place:4 \
  compact-check-floorplan:1 compact-floorplan-faults:1 compact-place-equiv:4 compact-early:4 compact-abstract-cases:1 \
  compact-mbist-unit:2 compact-bench:4

# The steps share the change's and the derivative's sources, which are copied once before any of them
# starts
ci: eco-src compact-src
	$(PYTHON) scripts/run_ci.py --out $(CI_DIR) --cores $(CI_CORES) --make '$(MAKE)' \
	  --after '$(CI_AFTER)' --threads '$(CI_THREADS)' $(CI_STEPS)

# VIEWS
# Hand-off views of a finished revision, from its layout folder as it stands: make views, or views-base
# and views-eco alone. VIEWS_LAYOUT_<revision> names another folder.
VIEWS_DIR := build/views
VIEWS_LAYOUT_base ?= $(LAYOUT_DIR)
VIEWS_LAYOUT_eco ?= $(ECO_DIR)/layout
VIEWS_LAYOUT_compact ?= $(COMPACT_LAYOUT_DIR)
VIEWS_REVISIONS ?= base $(if $(wildcard $(VIEWS_LAYOUT_eco)/final.gds),eco) \
  $(if $(wildcard $(VIEWS_LAYOUT_compact)/final.gds),compact)
# The derivative has no keep-out, so its abstract obstructs the whole rectangle
views-compact: FP_KEEPOUT_WIDTH = 0
views-compact: FP_KEEPOUT_HEIGHT = 0
export TYP_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# The typical SPEF comes from OpenROAD's extractor, which the sign-off uses, and the slow and fast
# SPEF are that extraction with the capacitance scaled as the sign-off scales it for the platform's rules
OPENROAD ?= openroad
VIEWS_CAP_SCALE_slow := 1.12
VIEWS_CAP_SCALE_fast := 0.88

# Every mode's constraints go into the views, each from constraints/<mode>.sdc unless VIEWS_SDC_<mode>
# names another file. Timing models by mode, one session a corner.
VIEWS_MODES := func shift capture
views_sdc = $(or $(VIEWS_SDC_$(1)),$(dir $(SDC_FILE))$(1).sdc)
VIEWS_MODEL_CORNERS_func := slow typ fast
VIEWS_MODEL_CORNERS_shift := slow fast
VIEWS_MODEL_CORNERS_capture := slow fast
export VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS_$(mode)),\
  dsib_$(if $(filter func,$(mode)),,$(mode)_)$(corner)))

# $(1) is the layout folder and $(2) the views folder. The routed database and the finished DEF are copied
# first and compared afterwards, so that a rerun of the flow meanwhile fails the build instead of mixing
# two layouts.
define build_views
	test $(1)/final.gds -nt $(1)/final.odb && test $(1)/final.def -nt $(1)/final.odb \
	  || { echo "views: $(1) holds no finished layout"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/source
	cp $(1)/final.odb $(2)/source/final.odb
	cp $(1)/final.def $(2)/source/final.def
	cp $(1)/final.gds $(2)/dsib.gds
	cmp -s $(1)/final.odb $(2)/source/final.odb && cmp -s $(1)/final.def $(2)/source/final.def \
	  && cmp -s $(1)/final.gds $(2)/dsib.gds && test $(1)/final.gds -nt $(1)/final.odb \
	  || { echo "views: $(1) changed while it was copied"; exit 1; }
	VIEWS_STEP=layout VIEWS_SOURCE=$(2)/source/final.odb VIEWS_DIR=$(2) \
	  $(call lay_out,flow/views.tcl,$(2)/layout.log)
	VIEWS_STEP=parasitics VIEWS_SOURCE_DEF=$(2)/source/final.def VIEWS_DIR=$(2) \
	  timeout 3600 $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/views.tcl > $(2)/parasitics.log 2>&1 \
	  || { tail -30 $(2)/parasitics.log; exit 1; }
	$(foreach corner,slow fast,sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_SCALE_$(corner)) PF/' \
	  $(2)/dsib_typ.spef > $(2)/dsib_$(corner).spef &&) true
	$(foreach mode,$(VIEWS_MODES),grep -Ev '^\s*(set_driving_cell|set_load)\s' $(call views_sdc,$(mode)) \
	  > $(2)/$(mode)_model.sdc && ! grep -E 'set_driving_cell|set_load' $(2)/$(mode)_model.sdc &&) true
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS_$(mode)),VIEWS_STEP=model VIEWS_MODE=$(mode) \
	  VIEWS_CORNER=$(corner) VIEWS_SOURCE=$(2)/source/final.odb VIEWS_DIR=$(2) \
	  $(call lay_out,flow/views.tcl,$(2)/model_$(mode)_$(corner).log);))
	$(foreach mode,$(VIEWS_MODES),VIEWS_STEP=sdc VIEWS_MODE=$(mode) VIEWS_SDC=$(call views_sdc,$(mode)) \
	  VIEWS_SOURCE=$(2)/source/final.odb VIEWS_DIR=$(2) $(call lay_out,flow/views.tcl,$(2)/sdc_$(mode).log);)
endef

# Each view is read back by the tool that uses it at the chip level. The netlist, SPEF and SDC of each
# mode are timed again in OpenROAD, the sign-off's timer, whose slacks are the ones to compare with the
# sign-off's. The layout tool's timer counts the capture clock at an output delay's reference pin early,
# which takes 10% of that pin's clock latency off the slack of a path between ports.
define check_views
	$(PYTHON) scripts/check_views.py $(1) $(foreach corner,slow fast,--cap-scale $(corner)=$(VIEWS_CAP_SCALE_$(corner))) \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS_$(mode)),--model $(mode)=$(corner)))
	$(foreach check,abstract $(VIEWS_MODES) supplies,VIEWS_CHECK=$(check) VIEWS_DIR=$(1) \
	  $(call lay_out,scripts/check_views.tcl,$(1)/check_$(check).log);)
	$(foreach mode,$(VIEWS_MODES),VIEWS_CHECK=timing VIEWS_MODE=$(mode) VIEWS_DIR=$(1) \
	  timeout 3600 $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/check_views.tcl > $(1)/timing_$(mode).log 2>&1 \
	  || { tail -30 $(1)/timing_$(mode).log; exit 1; };)
	grep -h '^Check:' $(foreach check,abstract $(VIEWS_MODES) supplies,$(1)/check_$(check).log) \
	  $(foreach mode,$(VIEWS_MODES),$(1)/timing_$(mode).log)
	if grep -E '\[(WARNING|ERROR) [A-Z]+-[0-9]+\] .*(not found|does nothing|unknown)' $(1)/*.log; then exit 1; fi
endef

.PHONY: views check-views views-faults
views: $(addprefix views-,$(VIEWS_REVISIONS))

views-%: FORCE
	@test -n "$(VIEWS_LAYOUT_$*)" || { echo "views: no layout folder for revision $*"; exit 1; }
	$(call build_views,$(VIEWS_LAYOUT_$*),$(VIEWS_DIR)/$*)
	$(call check_views,$(VIEWS_DIR)/$*)

# The read-back alone, on any folder of views: make check-views VIEWS_CHECK_DIR=folder
check-views: FORCE
	@test -d "$(VIEWS_CHECK_DIR)" || { echo "check-views: no folder of views in VIEWS_CHECK_DIR"; exit 1; }
	$(call check_views,$(VIEWS_CHECK_DIR))

# After make views, each fault that tests/cases/views/damage.sh knows goes into a copy of the base views,
# and the read-back must fail on every copy
VIEWS_FAULTS := capture_sdc_port capture_model_missing capture_fast_from_slow func_sdc_port lef_pin lef_overlap pg_open \
  spef_net
VIEWS_FAULTS_DIR := build/views_faults

views-faults: FORCE
	@mkdir -p $(VIEWS_FAULTS_DIR)
	@for fault in $(VIEWS_FAULTS); do \
	  sh tests/cases/views/damage.sh $$fault $(VIEWS_DIR)/base $(VIEWS_FAULTS_DIR)/$$fault || exit 1; \
	  if $(MAKE) --no-print-directory check-views VIEWS_CHECK_DIR=$(VIEWS_FAULTS_DIR)/$$fault \
	      > $(VIEWS_FAULTS_DIR)/$$fault.log 2>&1; then \
	    echo "views-faults: the read-back passed with $$fault"; exit 1; \
	  fi; \
	  echo "views-faults: $$fault: $$(grep -m1 -h -E 'FAIL|Error|not found' $(VIEWS_FAULTS_DIR)/$$fault.log)"; \
	  rm -rf $(VIEWS_FAULTS_DIR)/$$fault; \
	done

# SAME ABSTRACT
# Both revisions keep the die and pins of release 1.1.1, so the chip takes them without a change. The die,
# every pin's shape, layer and placement in the final DEF, and the size and pins of the LEF that the views'
# layout step writes of the same layout, must equal the table in flow/abstract_1_1_1.txt, from which the
# floorplan also places the pins. The LEF's obstructions on every layer of the block and its OVERLAP shape
# must cover exactly the die less the PLL keep-out, both taken from the floorplan's figures, and no pin
# may lie in the keep-out. ABSTRACT_LAYOUT_<revision> names another layout folder.
ABSTRACT_DIR := build/abstract
ABSTRACT_TABLE := flow/abstract_1_1_1.txt
ABSTRACT_LAYOUT_base ?= $(LAYOUT_DIR)
ABSTRACT_LAYOUT_eco ?= $(ECO_LAYOUT_DIR)
ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
ABSTRACT_SHAPE = --die $(FP_DIE_WIDTH) $(FP_DIE_HEIGHT) --keep-out $(FP_KEEPOUT_WIDTH) $(FP_KEEPOUT_HEIGHT) \
  --layers $(ABSTRACT_LAYERS)

# $(1) is the layout folder and $(2) the folder for its LEF
define write_abstract
	test $(1)/final.def -nt $(1)/final.odb || { echo "abstract: $(1) holds no finished layout"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	VIEWS_STEP=layout VIEWS_SOURCE=$(1)/final.odb VIEWS_DIR=$(2) $(call lay_out,flow/views.tcl,$(2)/layout.log)
endef

.PHONY: abstract eco-abstract abstract-table abstract-faults

abstract:
	$(call write_abstract,$(ABSTRACT_LAYOUT_base),$(ABSTRACT_DIR)/base)
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LAYOUT_base)/final.def --lef $(ABSTRACT_DIR)/base/dsib.lef \
	  --table $(ABSTRACT_TABLE) $(ABSTRACT_SHAPE)

eco-abstract:
	$(call write_abstract,$(ABSTRACT_LAYOUT_eco),$(ABSTRACT_DIR)/eco)
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_LAYOUT_eco)/final.def --lef $(ABSTRACT_DIR)/eco/dsib.lef \
	  --table $(ABSTRACT_TABLE) $(ABSTRACT_SHAPE)

abstract-table:
	@test -n "$(RELEASE_1_1_1_BUILD)" -a -d "$(RELEASE_1_1_1_BUILD)/layout" \
	  || { echo "abstract-table: RELEASE_1_1_1_BUILD names no build folder"; exit 1; }
	$(call write_abstract,$(RELEASE_1_1_1_BUILD)/layout,$(ABSTRACT_DIR)/release_1_1_1/base)
	$(call write_abstract,$(RELEASE_1_1_1_BUILD)/eco/layout,$(ABSTRACT_DIR)/release_1_1_1/eco)
	$(PYTHON) scripts/check_abstract.py $(RELEASE_1_1_1_BUILD)/layout/final.def $(RELEASE_1_1_1_BUILD)/eco/layout/final.def \
	  --lef $(ABSTRACT_DIR)/release_1_1_1/base/dsib.lef $(ABSTRACT_DIR)/release_1_1_1/eco/dsib.lef \
	  --revisions base change --source "run f10 of release 1.1.1" --write $(ABSTRACT_TABLE)

# After the base revision passes, each fault that tests/cases/abstract_1_1_1/damage.sh knows goes into a
# copy of its DEF, its LEF or the table, and the check must fail on every copy with the expected line
ABSTRACT_FAULTS := def_pin_moved lef_pin_moved def_pin_layer lef_pin_layer def_die lef_size lef_obstruction \
  lef_obstruction_keepout lef_obstruction_layer lef_overlap lef_overlap_missing lef_pin_keepout \
  def_pins_empty def_pins_missing table_line
ABSTRACT_FAULTS_DIR := build/abstract_faults

abstract-faults: abstract
	@mkdir -p $(ABSTRACT_FAULTS_DIR)
	@for fault in $(ABSTRACT_FAULTS); do \
	  copy=$(ABSTRACT_FAULTS_DIR)/$$fault; \
	  sh tests/cases/abstract_1_1_1/damage.sh $$fault $(ABSTRACT_LAYOUT_base)/final.def $(ABSTRACT_DIR)/base/dsib.lef \
	    $(ABSTRACT_TABLE) $$copy || exit 1; \
	  if $(PYTHON) scripts/check_abstract.py $$copy/final.def --lef $$copy/dsib.lef --table $$copy/abstract.txt \
	      $(ABSTRACT_SHAPE) > $$copy.log 2>&1; then \
	    echo "abstract-faults: the check passed with $$fault"; exit 1; \
	  fi; \
	  grep -E -f $$copy/expected $$copy.log > /dev/null \
	    || { cat $$copy.log; echo "abstract-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "abstract-faults: $$fault: $$(grep -m1 -E -f $$copy/expected $$copy.log)"; \
	  rm -rf $$copy; \
	done

# REFERENCE RTL
# The RTL of a release, copied from its commit into tests/cases by make reference-rtl for the proofs below
RELEASE_1_0_1 := f8ee7f8
RELEASE_1_1_1 := 7b90256

# $(1) is the release, $(2) its commit and $(3) the folder
define write_reference_rtl
	rm -rf $(3)
	mkdir -p $(3)
	for file in $$(git ls-tree --name-only $(2) rtl/); do \
	  git show $(2):$$file > $(3)/$$(basename $$file) || exit 1; \
	done
	printf '%s\n' 'Release $(1) RTL' '=================' '' \
	  'Generated by ``make reference-rtl`` from ``rtl/`` at commit $(2) (release $(1)).' \
	  'Edit nothing here: run the target again.' > $(3)/README.rst
endef

reference-rtl:
	$(call write_reference_rtl,1.0.1,$(RELEASE_1_0_1),tests/cases/rtl_1_0_1)
	$(call write_reference_rtl,1.1.1,$(RELEASE_1_1_1),tests/cases/rtl_1_1_1)

# CLOCK GATING PROOFS
# Each unit's miter proves the gated RTL equal to the release 1.0.1 RTL at the unit's ports.
gating-proofs:
	GATING_PROOF_JOBS=$(GATING_PROOF_JOBS) BUILD_DIR=$(CURDIR)/build/gating sh tests/gating/run_miters.sh

# GUARD BROADCAST PROOF
# The change's RTL of release 1.1.1 in tests/cases/rtl_1_1_1_eco is generated from that release's commit by
# make reference-eco-rtl: its rtl/ with its eco/rtl.patch applied, and that patch beside it. The miter proves
# the change's guard broadcast equal to that release's, with three faulty copies that must fail.
reference-eco-rtl:
	rm -rf tests/cases/rtl_1_1_1_eco build/reference_eco
	mkdir -p tests/cases/rtl_1_1_1_eco build/reference_eco/rtl
	for file in $$(git ls-tree --name-only $(RELEASE_1_1_1) rtl/); do \
	  git show $(RELEASE_1_1_1):$$file > build/reference_eco/$$file || exit 1; \
	done
	git show $(RELEASE_1_1_1):eco/rtl.patch > tests/cases/rtl_1_1_1_eco/rtl.patch
	patch -p1 -s -d build/reference_eco --no-backup-if-mismatch < tests/cases/rtl_1_1_1_eco/rtl.patch
	cp build/reference_eco/rtl/*.sv tests/cases/rtl_1_1_1_eco/
	printf '%s\n' 'Release 1.1.1 change RTL' '========================' '' \
	  'Generated by ``make reference-eco-rtl`` from ``rtl/`` at commit $(RELEASE_1_1_1) (release 1.1.1)' \
	  'with that commit'"'"'s ``eco/rtl.patch`` (kept here as ``rtl.patch``) applied.' \
	  'Edit nothing here: run the target again.' > tests/cases/rtl_1_1_1_eco/README.rst

guard-proof: eco-src
	BUILD_DIR=$(CURDIR)/build/guard_proof sh tests/eco_guard/run_miter.sh

# MACRO ACCESS POWER
# The power step weights a macro's access energy by the product of its enables' separate duties, although
# the enables of an access are asserted together, so it gives the macros a thirtieth of their access power.
# Each power run's configuration adds the rest to every macro through power.macro_mw. The script counts
# each macro's writes and reads in the run's activity, prices them from the Liberty that the power step
# read, and fails where the configured share or the sign-off's macro total is more than 2% off its count.
# An access counts at the port that A_BIST_EN selects, the functional one (A_CLK) or the self-test's
# (A_BIST_CLK), each priced from its own clock pin. Each link writes the 320 x 240 frame as 19,200 full
# words and the scan-out reads the frame once, so the workload makes 38,400 writes and 19,200 reads. Each
# damaged run in tests/cases/macro_power must fail with its message, and the good ones must pass. A case
# whose counts are not the workload's gives them in its options.txt.
RECORDS_DIR := build/records
MACRO_POWER_RUNS ?= build/signoff
MACRO_POWER_CONFIGS := dsib dsib_eco dsib_compact dsib_idle dsib_eco_idle
MACRO_POWER_CASE_WORKLOAD := --writes 38400 --reads 19200
MACRO_POWER_WORKLOAD_dsib := $(MACRO_POWER_CASE_WORKLOAD)
MACRO_POWER_WORKLOAD_dsib_eco := $(MACRO_POWER_CASE_WORKLOAD)
MACRO_POWER_WORKLOAD_dsib_compact := $(MACRO_POWER_CASE_WORKLOAD)
MACRO_POWER_CASES := $(sort $(dir $(wildcard tests/cases/macro_power/*/expected.txt)))

# The workload frame's energy from the sign-off's power stays within 5% of release 1.2's (run f11:
# 35,102 nJ in the base revision and 35,371 nJ in the change, with the counted macro power).
MACRO_POWER_ENERGY_MAX_dsib := 36857.1
MACRO_POWER_ENERGY_MAX_dsib_eco := 37139.5
# The derivative's bound is 5% over its own frame energy in release 1.4 (34,997 nJ)
MACRO_POWER_ENERGY_MAX_dsib_compact := 36746.8

# $(1) is the configuration's name; its run is $(MACRO_POWER_RUNS)/$(MACRO_POWER_PREFIX)$(1)
define macro_power
	mkdir -p $(RECORDS_DIR) && \
	$(PYTHON) scripts/macro_power.py $(MACRO_POWER_RUNS)/$(MACRO_POWER_PREFIX)$(1) --config signoff/$(1).toml \
	  $(MACRO_POWER_WORKLOAD_$(1)) $(if $(MACRO_POWER_ENERGY_MAX_$(1)),--energy-max $(MACRO_POWER_ENERGY_MAX_$(1))) \
	  > $(RECORDS_DIR)/macro_power_$(1).next && \
	mv $(RECORDS_DIR)/macro_power_$(1).next $(RECORDS_DIR)/macro_power_$(1).txt && \
	tail -n 1 $(RECORDS_DIR)/macro_power_$(1).txt
endef

macro_power_case_options = $$(cat $(1)options.txt 2>/dev/null || echo '$(MACRO_POWER_CASE_WORKLOAD)')

macro-power-faults:
	mkdir -p $(RECORDS_DIR)
	$(PYTHON) scripts/macro_power.py tests/cases/macro_power/good --config tests/cases/macro_power/good/config.toml \
	  $(MACRO_POWER_CASE_WORKLOAD) > $(RECORDS_DIR)/macro_power_case.txt
	$(PYTHON) scripts/macro_power.py tests/cases/macro_power/bist_good --config tests/cases/macro_power/bist_good/config.toml \
	  $(call macro_power_case_options,tests/cases/macro_power/bist_good/) > $(RECORDS_DIR)/macro_power_case_bist.txt
	for case in $(MACRO_POWER_CASES); do \
	  if $(PYTHON) scripts/macro_power.py $$case --config $${case}config.toml $(call macro_power_case_options,$${case}) \
	      > /dev/null 2> $(RECORDS_DIR)/macro_power_case.log; then \
	    echo "macro-power: $$case passed"; exit 1; fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $(RECORDS_DIR)/macro_power_case.log \
	    || { cat $(RECORDS_DIR)/macro_power_case.log; echo "macro-power: $$case failed for another reason"; exit 1; }; \
	done
	if $(PYTHON) scripts/macro_power.py tests/cases/macro_power/good --config tests/cases/macro_power/good/config.toml \
	    $(MACRO_POWER_CASE_WORKLOAD) --energy-max 35000 > /dev/null 2> $(RECORDS_DIR)/macro_power_case.log; then \
	  echo "macro-power: the good case passed under an energy bound below its own"; exit 1; fi
	grep -qF "over the bound of 35000.0 nJ" $(RECORDS_DIR)/macro_power_case.log
	@echo "macro-power: both good cases passed and $(words $(MACRO_POWER_CASES)) damaged cases and an energy bound failed"

# After make signoff and make power-breakdown, the runs of all four power configurations
macro-power: macro-power-faults
	status=0; $(foreach name,$(MACRO_POWER_CONFIGS),{ $(call macro_power,$(name)); } || status=1;) exit $$status

# The power.macro_mw that a power run's count gives, for a configuration that has none yet or whose
# workload changed: make macro-power-share MACRO_SHARE_RUN=build/signoff/NAME. A configuration that sets
# power.workload is named too, MACRO_SHARE_CONFIG=signoff/NAME.toml, so that its run is recognized.
macro-power-share:
	@test -f "$(MACRO_SHARE_RUN)/report.json" || { echo "macro-power-share: MACRO_SHARE_RUN names no sign-off run"; exit 1; }
	$(PYTHON) scripts/macro_power.py $(MACRO_SHARE_RUN) --share $(if $(MACRO_SHARE_CONFIG),--config $(MACRO_SHARE_CONFIG)) \
	  | tail -n 1

# SELF-TEST POWER
# A test runs all ten macros in every cycle, about 140 mW of macro power against 4.4 mW in the workload
# frame, and most of the current is drawn in the macros, so the drop is measured at the test's own power
# on the final layout and not scaled from the workload. The share must come from the test's own count:
# with the enable high in every cycle the power step already gives about 78% of the access power, so the
# workload's share would set the macros about 19% low. Between mbist_from_ns and mbist_to_ns the
# bench runs the test's operations alone. A window of W ns at the 10 ns period holds W / 10 cycles, in
# each of which every macro makes one access at its BIST port and none at A_CLK, so the count must be
# 10 x W / 10 accesses at A_BIST_CLK (409,600 for the 40,960 operation cycles of a whole test).
COMPACT_MBIST_RUN := $(MACRO_POWER_RUNS)/$(MACRO_POWER_PREFIX)dsib_compact_mbist
MACRO_POWER_WORKLOAD_dsib_compact_mbist := --writes 0 --reads 0 --bist-per-cycle 1

compact-mbist-ir: $(COMPACT_LAYOUT_DIR)/final.def $(COMPACT_LAYOUT_DIR)/final.gds $(COMPACT_LAYOUT_DIR)/final.v | compact-src
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/dsib_compact_mbist.toml --only power,ir -j 4 --out $(COMPACT_MBIST_RUN) \
	  > $(SIGNOFF_LOGS)/compact_mbist.log 2>&1 || { tail -n 20 $(SIGNOFF_LOGS)/compact_mbist.log; exit 1; }
	tail -n 3 $(SIGNOFF_LOGS)/compact_mbist.log
	$(call macro_power,dsib_compact_mbist)

# RTL PROOFS
# Each unit that differs from release 1.1.1 is proved equal to that release's RTL at its ports, once for
# each parameter set that the top uses, with every reset free in every cycle.
rtl-proofs:
	RTL_PROOF_JOBS=$(RTL_PROOF_JOBS) BUILD_DIR=$(CURDIR)/build/rtl_proofs sh tests/rtl_proofs/run_miters.sh

# POWER BREAKDOWN
# After make signoff, the power of both revisions by unit and clock group, and the same for the idle-link
# window, which its own configurations run, each macro with its configured share of the access power.
# The idle runs' own count must agree with that share. The breakdown must first fail on each damaged
# table in tests/cases/power_breakdown. Outside CI, because it needs the routed layouts.
POWER_RECORDS := build/records/power
POWER_CASES := $(sort $(dir $(wildcard tests/cases/power_breakdown/*/expected.txt)))

power-breakdown: eco-src
	mkdir -p $(POWER_RECORDS)
	for case in $(POWER_CASES); do \
	  config=$$(test -f $${case}config.toml && echo "--config $${case}config.toml"); \
	  if $(PYTHON) scripts/power_breakdown.py $$case $$config > /dev/null 2> $(POWER_RECORDS)/case.log; then \
	    echo "power-breakdown: $$case passed"; exit 1; fi; \
	  grep -qF "$$(cat $$case/expected.txt)" $(POWER_RECORDS)/case.log \
	    || { cat $(POWER_RECORDS)/case.log; echo "power-breakdown: $$case failed for another reason"; exit 1; }; \
	done
	status=0; \
	signoff run signoff/dsib_idle.toml -j 4 --only power > $(POWER_RECORDS)/dsib_idle.log 2>&1 & base=$$!; \
	signoff run signoff/dsib_eco_idle.toml -j 4 --only power > $(POWER_RECORDS)/dsib_eco_idle.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	tail -n 3 $(POWER_RECORDS)/dsib_idle.log $(POWER_RECORDS)/dsib_eco_idle.log; \
	$(call macro_power,dsib_idle) || status=1; \
	$(call macro_power,dsib_eco_idle) || status=1; \
	for name in dsib dsib_eco dsib_idle dsib_eco_idle; do \
	  $(PYTHON) scripts/power_breakdown.py build/signoff/$$name --config signoff/$$name.toml \
	    --tsv $(POWER_RECORDS)/$$name.tsv > $(POWER_RECORDS)/$$name.txt || status=1; \
	  tail -n 1 $(POWER_RECORDS)/$$name.txt; \
	done; \
	exit $$status

# COMPACT DERIVATIVE CHECKS
# The derivative's floorplan and abstract are held to its own targets: the settings in flow/compact.mk,
# the area bound of its limits and its own pin table. Its settings have the names of the first chip's,
# which this file exports, so each is read from the derivative's settings file by name.
compact_setting = $(shell sed -n 's/^export $(1) *?= *//p' $(COMPACT_SETTINGS))
COMPACT_FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --level dsib_compact --config $(COMPACT_SETTINGS) \
  --limits signoff/dsib_compact.limits.toml --netlist $(COMPACT_SYNTH_DIR)/dsib.v --stage place

.PHONY: compact-check-floorplan compact-floorplan-faults compact-abstract compact-abstract-faults compact-abstract-cases

compact-check-floorplan: $(COMPACT_LAYOUT_DIR)/2_place.def
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_LAYOUT_DIR)/2_place.def

# Each fault that tests/cases/floorplan_compact/damage.sh knows goes into a copy of the derivative's placed
# DEF, and the check must fail on every copy with the expected line
COMPACT_FLOORPLAN_FAULTS := keepout_left_in rows_cut pin_wrong_edge flop_beyond_reach island_mix
COMPACT_FLOORPLAN_FAULTS_DIR := build/compact_floorplan_faults

compact-floorplan-faults: $(COMPACT_LAYOUT_DIR)/2_place.def
	@mkdir -p $(COMPACT_FLOORPLAN_FAULTS_DIR)
	@for fault in $(COMPACT_FLOORPLAN_FAULTS); do \
	  copy=$(COMPACT_FLOORPLAN_FAULTS_DIR)/$$fault; \
	  sh tests/cases/floorplan_compact/damage.sh $$fault $(COMPACT_LAYOUT_DIR)/2_place.def $$copy || exit 1; \
	  if $(COMPACT_FLOORPLAN_CHECK) $$copy/2_place.def > $$copy.log 2>&1; then \
	    echo "$@: the check passed with $$fault"; exit 1; \
	  fi; \
	  grep -E -f $$copy/expected $$copy.log > /dev/null \
	    || { cat $$copy.log; echo "$@: $$fault failed for another reason"; exit 1; }; \
	  echo "$@: $$fault: $$(grep -m1 -E -f $$copy/expected $$copy.log | cut -c1-160)"; \
	  rm -rf $$copy; \
	done

# The derivative has no keep-out, so the LEF's obstructions on every layer and its OVERLAP shape must cover
# the whole die of its settings. Its pin table holds the DEF's pins, and the LEF's size and pins must follow
# from it. The views' layout step reads the keep-out from the environment.
COMPACT_ABSTRACT_TABLE = $(call compact_setting,FP_PIN_TABLE)
COMPACT_ABSTRACT_SHAPE = --die $(call compact_setting,FP_DIE_WIDTH) $(call compact_setting,FP_DIE_HEIGHT) \
  --keep-out $(call compact_setting,FP_KEEPOUT_WIDTH) $(call compact_setting,FP_KEEPOUT_HEIGHT) \
  --layers $(ABSTRACT_LAYERS) --lef-from-table

compact-abstract: export FP_KEEPOUT_WIDTH = $(call compact_setting,FP_KEEPOUT_WIDTH)
compact-abstract: export FP_KEEPOUT_HEIGHT = $(call compact_setting,FP_KEEPOUT_HEIGHT)
compact-abstract:
	$(call write_abstract,$(COMPACT_LAYOUT_DIR),$(ABSTRACT_DIR)/compact)
	$(PYTHON) scripts/check_abstract.py $(COMPACT_LAYOUT_DIR)/final.def --lef $(ABSTRACT_DIR)/compact/dsib.lef \
	  --table $(COMPACT_ABSTRACT_TABLE) $(COMPACT_ABSTRACT_SHAPE)

# Each fault that tests/cases/abstract_compact/damage.sh knows goes into a copy of the DEF, the LEF or the
# table, and the check must fail on every copy with the expected line. $(1) is the DEF, $(2) the LEF, $(3)
# the table, $(4) the check's shape arguments and $(5) the folder of the copies.
COMPACT_ABSTRACT_FAULTS := def_pin_moved lef_pin_moved def_pin_layer supply_pin_moved def_die lef_size \
  lef_obstruction lef_obstruction_flat lef_obstruction_layer lef_overlap_missing keepout_left_in def_pins_missing table_line

define compact_abstract_faults
	@mkdir -p $(5)
	@for fault in $(COMPACT_ABSTRACT_FAULTS); do \
	  copy=$(5)/$$fault; \
	  sh tests/cases/abstract_compact/damage.sh $$fault $(1) $(2) $(3) $$copy || exit 1; \
	  if $(PYTHON) scripts/check_abstract.py $$copy/final.def --lef $$copy/dsib.lef --table $$copy/abstract.txt \
	      $(4) > $$copy.log 2>&1; then \
	    echo "$@: the check passed with $$fault"; exit 1; \
	  fi; \
	  grep -E -f $$copy/expected $$copy.log > /dev/null \
	    || { cat $$copy.log; echo "$@: $$fault failed for another reason"; exit 1; }; \
	  echo "$@: $$fault: $$(grep -m1 -E -f $$copy/expected $$copy.log | cut -c1-160)"; \
	  rm -rf $$copy; \
	done
endef

compact-abstract-faults: compact-abstract
	$(call compact_abstract_faults,$(COMPACT_LAYOUT_DIR)/final.def,$(ABSTRACT_DIR)/compact/dsib.lef,\
	  $(COMPACT_ABSTRACT_TABLE),$(COMPACT_ABSTRACT_SHAPE),build/compact_abstract_faults)

# The small case in tests/cases/abstract_compact passes, and fails with every fault; no layout is needed
COMPACT_ABSTRACT_CASE := tests/cases/abstract_compact
COMPACT_ABSTRACT_CASE_SHAPE := --die 4290.84 2037.42 --keep-out 0 0 --layers $(ABSTRACT_LAYERS) --lef-from-table

compact-abstract-cases:
	$(PYTHON) scripts/check_abstract.py $(COMPACT_ABSTRACT_CASE)/final.def --lef $(COMPACT_ABSTRACT_CASE)/dsib.lef \
	  --table $(COMPACT_ABSTRACT_CASE)/pins.txt $(COMPACT_ABSTRACT_CASE_SHAPE)
	$(call compact_abstract_faults,$(COMPACT_ABSTRACT_CASE)/final.def,$(COMPACT_ABSTRACT_CASE)/dsib.lef,\
	  $(COMPACT_ABSTRACT_CASE)/pins.txt,$(COMPACT_ABSTRACT_CASE_SHAPE),build/compact_abstract_cases)


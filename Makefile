SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export TMPDIR := /tmp

# RTL
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/efw_pkg.sv $(filter-out rtl/efw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# LEVELS is set only for the depth study, into a folder of its own.
LEVELS ?=
SYNTH_DIR ?= build/synth$(if $(LEVELS),-levels$(LEVELS))
FLOW_DIR  ?= build/flow$(if $(LEVELS),-levels$(LEVELS))
# The flow reads the SDC with scan_en and test_mode free, the timing report the functional one.
SDC_FILE  ?= $(firstword $(wildcard constraints/flow.sdc) $(FLOW_DIR)/provisional_func.sdc)
REPORT_SDC ?= $(firstword $(wildcard constraints/func.sdc) $(SDC_FILE))

SDC_INPUTS := $(sort $(SDC_FILE) $(REPORT_SDC) $(wildcard constraints/*.sdc))

# A speed grade other than the 103 MHz one reads the kit update's files, which its stamps follow.
GRADE ?= efw
GRADE_FILES ?=

export RTL_FILES SYNTH_DIR FLOW_DIR SDC_FILE REPORT_SDC LEVELS GRADE

OPENROAD := openroad -no_init -no_splash -exit
YOSYS    := yosys -q

# Content stamps: a stamp is rewritten only when its inputs' hash changes, so stages
# rebuild on a change of content, never on a date alone.
define hash_stamp
@mkdir -p $(@D)
@hash=$$( { echo "$(2)"; sha256sum $(1); } | sha256sum | cut -c1-64 ); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
endef

.PHONY: flow synth floorplan place_global place reports check_floorplan FORCE
.PHONY: scan cts clock_skew global_route route eco_route final gds signoff

flow: reports check_floorplan

FORCE:

# SYNTHESIS
synth: $(SYNTH_DIR)/efw.v

$(SYNTH_DIR)/stamps/synth.sha: FORCE
	$(call hash_stamp,$(RTL_FILES) flow/synth.tcl flow/tie_clock_gates.tcl flow/settings.tcl $(GRADE_FILES) \
	  scripts/check_clock_gates.tcl,LEVELS=$(LEVELS))

$(SYNTH_DIR)/efw.v: $(SYNTH_DIR)/stamps/synth.sha
	$(YOSYS) -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
	NETLIST=$@ $(OPENROAD) scripts/check_clock_gates.tcl 2>&1 | tee $(SYNTH_DIR)/clock_gates.rpt
	@grep -A3 "Chip area\|Number of cells" $(SYNTH_DIR)/cells_no_buffers.rpt | head -20

$(FLOW_DIR)/1_synth.v: $(SYNTH_DIR)/efw.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# FLOORPLAN, MACROS, PINS, SCAN FLOPS AND POWER GRID
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/stamps/floorplan.sha: FORCE | $(FLOW_DIR)/1_synth.v
	$(call hash_stamp,$(FLOW_DIR)/1_synth.v $(SDC_INPUTS) flow/floorplan.tcl flow/pdn.tcl flow/grid_shorts.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log

# PLACEMENT
place_global: $(FLOW_DIR)/3_place_global.odb

$(FLOW_DIR)/stamps/place_global.sha: FORCE | $(FLOW_DIR)/2_floorplan.odb
	$(call hash_stamp,$(FLOW_DIR)/2_floorplan.odb $(SDC_INPUTS) flow/place_global.tcl flow/place_guides.tcl flow/capture_flops.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/3_place_global.odb: $(FLOW_DIR)/stamps/place_global.sha
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(FLOW_DIR)/3_place_global.log

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/stamps/place.sha: FORCE | $(FLOW_DIR)/3_place_global.odb
	$(call hash_stamp,$(FLOW_DIR)/3_place_global.odb $(SDC_INPUTS) flow/place_detail.tcl flow/mirror_cells.tcl flow/spare_cells.tcl flow/capture_flops.tcl flow/share_ties.tcl flow/port_buffers.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place.sha
	$(OPENROAD) flow/place_detail.tcl 2>&1 | tee $(FLOW_DIR)/3_place.log

# REPORTS
reports: $(FLOW_DIR)/summary.txt

$(FLOW_DIR)/stamps/reports.sha: FORCE | $(FLOW_DIR)/3_place.odb
	$(call hash_stamp,$(FLOW_DIR)/3_place.odb $(SDC_INPUTS) \
	  $(SYNTH_DIR)/cells_no_buffers.rpt flow/report.tcl flow/route_setup.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/summary.txt: $(FLOW_DIR)/stamps/reports.sha
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_DIR)/report.log

# SCAN CHAINS
scan: $(FLOW_DIR)/4_scan.odb

$(FLOW_DIR)/stamps/scan.sha: FORCE | $(FLOW_DIR)/3_place.odb
	$(call hash_stamp,$(FLOW_DIR)/3_place.odb $(SDC_INPUTS) flow/scan.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/stamps/scan.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/4_scan.log

check_floorplan: $(FLOW_DIR)/4_scan.odb
	ODB=$< FLOORPLAN_ODB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# CLOCK TREE
cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/stamps/cts.sha: FORCE | $(FLOW_DIR)/4_scan.odb
	$(call hash_stamp,$(FLOW_DIR)/4_scan.odb $(SDC_INPUTS) flow/cts.tcl flow/mirror_cells.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/stamps/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/5_cts.log

clock_skew: $(FLOW_DIR)/clock_skew.rpt

$(FLOW_DIR)/clock_skew.rpt: $(FLOW_DIR)/5_cts.odb scripts/clock_skew.tcl
	ODB=$< $(OPENROAD) scripts/clock_skew.tcl 2>&1 | tee $@.log
	grep -v "^\[INFO\|^CONSTRAINTS" $@.log > $@

# Stage delays of the clock buffers over a wire, at the slow corner
.PHONY: buffer_delays
buffer_delays:
	$(OPENROAD) scripts/buffer_delays.tcl 2>&1 | grep -v "^\[INFO"

# ROUTING
global_route: $(FLOW_DIR)/6_global_route.odb

$(FLOW_DIR)/stamps/global_route.sha: FORCE | $(FLOW_DIR)/5_cts.odb
	$(call hash_stamp,$(FLOW_DIR)/5_cts.odb $(SDC_INPUTS) flow/route_global.tcl flow/sram_diodes.tcl flow/route_setup.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/stamps/global_route.sha
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(FLOW_DIR)/6_global_route.log

route: $(FLOW_DIR)/7_route.odb

$(FLOW_DIR)/stamps/route.sha: FORCE | $(FLOW_DIR)/6_global_route.odb
	$(call hash_stamp,$(FLOW_DIR)/6_global_route.odb $(SDC_INPUTS) flow/route_detail.tcl flow/route_setup.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/stamps/route.sha
	$(OPENROAD) flow/route_detail.tcl 2>&1 | tee $(FLOW_DIR)/7_route.log

# TIMING ECO ON THE ROUTED DATABASE
# Three passes at 103 MHz. The 120 MHz grade runs a fourth, which only trims the clock tree.
ECO_PASSES ?= 3
export ECO_PASSES
eco_route: $(FLOW_DIR)/7_eco.odb

# ECO_SIZE=1 adds a last step that sizes up slow drivers on paths still under the setup margin.
ECO_SIZE ?=
$(FLOW_DIR)/stamps/eco.sha: FORCE | $(FLOW_DIR)/7_route.odb
	$(call hash_stamp,$(FLOW_DIR)/7_route.odb flow/route_eco.tcl flow/clock_trim.tcl flow/route_setup.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES) $(SDC_INPUTS) $(if $(ECO_SIZE),flow/route_size.tcl),ECO_PASSES=$(ECO_PASSES)$(if $(ECO_SIZE), ECO_SIZE))

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/stamps/eco.sha
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  name=7_eco$$pass; if [ $$pass -eq $(ECO_PASSES) ]; then name=7_eco; fi; \
	  ECO_PASS=$$pass $(OPENROAD) flow/route_eco.tcl 2>&1 | tee $(FLOW_DIR)/$$name.log; \
	done
	$(if $(ECO_SIZE),$(OPENROAD) flow/route_size.tcl 2>&1 | tee $(FLOW_DIR)/7_size.log)

# FINAL DATABASE, NETLIST AND GDS
FINAL_DIR ?= build/final
export FINAL_DIR

final: $(FINAL_DIR)/efw.odb

$(FLOW_DIR)/stamps/final.sha: FORCE | $(FLOW_DIR)/7_eco.odb
	$(call hash_stamp,$(FLOW_DIR)/7_eco.odb $(SDC_INPUTS) flow/final.tcl flow/route_setup.tcl flow/load.tcl flow/wire_rc.tcl flow/settings.tcl $(GRADE_FILES))

$(FINAL_DIR)/efw.odb: $(FLOW_DIR)/stamps/final.sha
	@mkdir -p $(FINAL_DIR)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/8_final.log

gds: $(FINAL_DIR)/efw.gds

$(FINAL_DIR)/efw.gds: $(FINAL_DIR)/efw.odb flow/gds.py flow/settings.tcl
	$(OPENROAD) flow/gds.tcl 2>&1 | tee $(FLOW_DIR)/9_gds.log

# FLOW TIMING ON THE FINAL DATABASE
# One session for each mode and corner, as sign-off times them, for comparison with its figures.
.PHONY: timing_table
timing_table: $(FINAL_DIR)/efw.odb
	@mkdir -p $(FLOW_DIR)/timing
	for mode in func shift; do for corner in slow typ fast; do \
	  ODB=$(FINAL_DIR)/efw.odb SPEF=$(FINAL_DIR)/efw.spef MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) -threads 2 scripts/timing_table.tcl > $(FLOW_DIR)/timing/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	grep -h "^TIMING" $(FLOW_DIR)/timing/*.log | tee $(FLOW_DIR)/timing_table.txt
	test $$(wc -l < $(FLOW_DIR)/timing_table.txt) -eq 24

# SIGN-OFF
# The frozen database, its two ECOs, the 120 MHz grade and the two derivatives are built to
# GDS, sign-off judges each with its own configuration, and the project's own checks run on each.
# Every step runs, and a target fails at its end if any step failed. Each recording run rewrites only its own variant's rows of
# runs/signoff.csv.
PYTHON_EXE ?= python3
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff_base signoff_eco signoff_metal signoff_efw120 signoff_efw3 signoff_efw2mp
signoff:
	$(MAKE) -j 6 signoff_base signoff_eco signoff_metal signoff_efw120 signoff_efw3 signoff_efw2mp

define signoff_steps
@mkdir -p build/signoff; failed=""; \
$(6) RCX_RULES=$(3) scripts/views.sh $(1) $(2) > build/signoff/views-$(4).log 2>&1 || failed="$$failed views"; \
signoff run $(or $(5),signoff/efw.toml -D variant=$(4)) --record --out build/signoff/$(4) -j $(SIGNOFF_JOBS) \
  > build/signoff/signoff-$(4).log 2>&1 || failed="$$failed signoff"; \
tail -n 1 build/signoff/signoff-$(4).log; \
python3 -c 'import json, sys; sys.exit(json.load(open("build/signoff/$(4)/report.json"))["verdict"] != "PASS")' \
  || failed="$$failed signoff-verdict"; \
scripts/project_checks.sh $(4) $(1) build/signoff/checks-$(4) || failed="$$failed project-checks"; \
if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL ($(4)):$$failed"; exit 1; fi; \
echo "MAKE SIGNOFF PASS ($(4))"
endef

signoff_base: $(FINAL_DIR)/efw.odb $(FINAL_DIR)/efw.gds
	$(call signoff_steps,$(FINAL_DIR),build/views,,base)

signoff_eco: eco
	$(call signoff_steps,$(ECO_DIR),build/views-eco,$(ECO_DIR)/rcx_raised.rules,eco)

signoff_metal: metal metal_synth
	$(call signoff_steps,$(METAL_DIR),build/views-metal,$(ECO_DIR)/rcx_raised.rules,metal)

# HAND-OFF VIEWS
# VARIANT=eco reads the ECO database, whose parasitics come from the kit update's extraction rules.
# VARIANT=efw120 reads the 120 MHz grade's database with its settings, functional SDC and sources,
# VARIANT=efw3 the three-level derivative's and VARIANT=efw2mp the two-megapixel derivative's.
VARIANT ?= base
VIEWS_ENV :=
ifeq ($(VARIANT),eco)
VIEWS_SOURCE := build/eco
VIEWS_DIR    := build/views-eco
RCX_RULES    ?= build/eco/rcx_raised.rules
else ifeq ($(VARIANT),metal)
VIEWS_SOURCE := build/metal
VIEWS_DIR    := build/views-metal
RCX_RULES    ?= build/eco/rcx_raised.rules
else ifeq ($(VARIANT),efw120)
VIEWS_SOURCE := build/efw120/final
VIEWS_DIR    := build/efw120/views
RCX_RULES    ?= build/eco/rcx_raised.rules
VIEWS_ENV    := GRADE=efw120 FUNC_SDC=constraints/efw120/func.sdc DESIGN_JSON=build/efw120/src/design.json
else ifeq ($(VARIANT),efw3)
VIEWS_SOURCE := build/efw3/final
VIEWS_DIR    := build/efw3/views
RCX_RULES    ?= build/eco/rcx_raised.rules
VIEWS_ENV    := GRADE=efw3 FUNC_SDC=constraints/func.sdc DESIGN_JSON=build/efw3/src/design.json
else ifeq ($(VARIANT),efw2mp)
VIEWS_SOURCE := build/efw2mp/final
VIEWS_DIR    := build/efw2mp/views
RCX_RULES    ?= build/eco/rcx_raised.rules
VIEWS_ENV    := GRADE=efw2mp FUNC_SDC=constraints/func.sdc DESIGN_JSON=build/efw2mp/src/design.json
else ifeq ($(VARIANT),base)
VIEWS_SOURCE := $(FINAL_DIR)
VIEWS_DIR    := build/views
else
$(error VARIANT is base, eco, metal, efw120, efw3 or efw2mp)
endif
RCX_RULES ?=
THREADS ?= 3

.PHONY: views model_check model_check_bad
views:
ifneq ($(VARIANT),base)
	@[ -n "$(RCX_RULES)" ] || { echo "VIEWS FAIL the $(VARIANT) variant needs RCX_RULES, the rules with the update's capacitance"; exit 1; }
endif
	$(VIEWS_ENV) RCX_RULES=$(RCX_RULES) THREADS=$(THREADS) scripts/views.sh $(VIEWS_SOURCE) $(VIEWS_DIR)

# Port slacks of the typical, slow and fast models in a wrapper against the flat block.
model_check:
	$(VIEWS_ENV) THREADS=$(THREADS) scripts/model_check.sh $(VIEWS_DIR)

# The same check on a typical model whose setup arc at s_axil_wdata[0] is 0.2 ns longer must
# fail at that port.
model_check_bad:
	@rm -rf build/model_check_bad && mkdir -p build/model_check_bad/model
	python3 scripts/change_arc.py $(VIEWS_DIR)/efw_typ.lib build/model_check_bad/model/efw_typ.lib \
	  "s_axil_wdata[0]" setup_rising 0.2
	@if CORNERS=typ OUT_DIR=build/model_check_bad/run scripts/model_check.sh $(VIEWS_DIR) build/model_check_bad/model \
	  > build/model_check_bad/check.log 2>&1; then echo "MODEL CHECK passed a changed arc"; exit 1; fi
	grep -E '^s_axil_wdata\[0\] +setup .* over ' build/model_check_bad/check.log
	@echo "MODEL CHECK caught the changed arc"

# POWER FIGURES
# Full-load and idle power at the typical and slow corners, from the views' parasitics.
.PHONY: power_figures
power_figures:
	$(VIEWS_ENV) THREADS=$(THREADS) OUT_DIR=build/power/figures-$(VARIANT) \
	  $(if $(filter metal,$(VARIANT)),DESIGN_JSON=$(METAL_SRC)/design.json) \
	  scripts/power_figures.sh $(VIEWS_SOURCE)/efw.v $(VIEWS_DIR)

# CONTINUOUS INTEGRATION
.PHONY: ci test
ci:
	bash scripts/ci.sh

# The bench alone, through sign-off.
test:
	signoff run signoff/efw.toml --only lock,design,bench --out build/signoff/test -j 4

# DIGESTS OF THE RELEASED DATABASES
# flow/digests.txt holds the synthesized netlists and placed databases of efw, efw120 and efw3 as
# the release build made them, and CI compares its own build with it. It is written only from a
# release build, by make digests DIGEST_BUILD=<that build folder>, and a changed digest is a flow change.
DIGEST_BUILD ?= build
.PHONY: digests digests_check
digests:
	scripts/digests.sh write $(DIGEST_BUILD)

digests_check:
	scripts/digests.sh check $(DIGEST_BUILD)

# SIMULATION CHECKS
.PHONY: xcheck scan_shift gate_idle long_stalls
xcheck: $(SYNTH_DIR)/efw.v
	scripts/xcheck.sh rtl
	scripts/xcheck.sh netlist $(SYNTH_DIR)/efw.v

scan_shift: $(FLOW_DIR)/4_scan.odb
	scripts/scan_shift.sh $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/scan_chains.txt

gate_idle: $(SYNTH_DIR)/efw.v
	scripts/gate_idle.sh rtl
	scripts/gate_idle.sh netlist $(SYNTH_DIR)/efw.v

long_stalls:
	scripts/long_stalls.sh

# SUPPLY FEED POINTS FOR SIGN-OFF
# A derivative writes its own file, for example make efw2mp_feed_points FEED_FILE=signoff/efw2mp.feed.toml.
FEED_FILE ?= signoff/efw.feed.toml
.PHONY: feed_points
feed_points: $(FLOW_DIR)/2_floorplan.odb
	ODB=$< OUT=$(FEED_FILE) $(OPENROAD) scripts/feed_points.tcl

# IDLE POWER
.PHONY: idle_power
idle_power: $(FINAL_DIR)/efw.odb
	scripts/idle_power.sh $(FINAL_DIR)/efw.v $(FINAL_DIR)/efw.spef

# LAYOUT PICTURE
.PHONY: picture
picture: $(FINAL_DIR)/efw.odb
	@mkdir -p build/picture
	ODB=$< OUT=build/picture/efw.boxes $(OPENROAD) scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/efw.boxes build/picture/efw-units.png --source $<

# KIT-UPDATE ECO
# The kit update is applied to the kit's own views at build time, and the frozen database is closed
# under it by ECO. ECO_START is that database, which make rebuilds like any other target. Pass an
# absolute path to start from a copy that make must not rebuild. ECO_KIND=timing runs the same stage
# as the flow's timing ECO, with the kit's rules and no banned cell, into a folder of its own.
ECO_KIND  ?= kit
ECO_DIR   ?= build/eco$(if $(filter timing,$(ECO_KIND)),-timing)
ECO_START ?= $(FINAL_DIR)/efw.odb
KIT_DIR   := $(PDK_ROOT)/ihp-sg13g2
KIT_RULES := $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_TECH_LEF := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_LIBERTY  := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_FLOW  := eco/eco.tcl eco/procs.tcl eco/extract.tcl flow/load.tcl flow/settings.tcl flow/route_setup.tcl flow/wire_rc.tcl
ECO_UPDATE := $(if $(filter kit,$(ECO_KIND)),$(addprefix $(ECO_DIR)/,rcx_raised.rules cell_swaps.txt wire_rc.tcl))
export ECO_DIR ECO_KIND ECO_START

.PHONY: eco_rules eco eco_check eco_bad_inputs

eco_rules: $(ECO_DIR)/rcx_raised.rules

$(ECO_DIR)/stamps/eco_rules.sha: FORCE
	$(call hash_stamp,eco/kit_update.py eco/check_rules.py flow/wire_rc.tcl $(KIT_LIBERTY) $(KIT_RULES) $(KIT_TECH_LEF))

$(ECO_DIR)/rcx_raised.rules: $(ECO_DIR)/stamps/eco_rules.sha
	$(PYTHON_EXE) eco/kit_update.py --out $(ECO_DIR) | tee $(ECO_DIR)/kit_update.log
	$(PYTHON_EXE) eco/check_rules.py $(KIT_RULES) $@ $(KIT_TECH_LEF)

eco: $(ECO_DIR)/efw.odb $(ECO_DIR)/efw.gds $(if $(ECO_UPDATE),eco_check)

$(ECO_DIR)/stamps/eco.sha: FORCE | $(ECO_START) $(firstword $(ECO_UPDATE))
	$(call hash_stamp,$(ECO_START) $(ECO_UPDATE) $(SDC_INPUTS) $(ECO_FLOW),ECO_KIND=$(ECO_KIND))

$(ECO_DIR)/efw.odb: $(ECO_DIR)/stamps/eco.sha
	$(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log

$(ECO_DIR)/efw.gds: $(ECO_DIR)/efw.odb flow/gds.py flow/gds.tcl flow/settings.tcl
	FINAL_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(ECO_DIR)/gds.log

eco_check: $(ECO_DIR)/efw.odb
	$(PYTHON_EXE) eco/check_banned.py $(ECO_DIR)/efw.v $(ECO_DIR)/banned_cells.txt

# METAL-ONLY ECO
# The revised block (STATUS.DONE, ID 0x45465702) is made in the metal layers of the kit-update
# database, on spare cells. Its RTL, bench and cases are copies with the patches of eco/ applied,
# and their synthesis is the equivalence reference.
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_INPUTS := $(RTL_FILES) tb/efw_tb.sv $(sort $(wildcard tests/cases/*.json)) design.json \
  eco/done.patch $(wildcard eco/done_bench.patch) $(sort $(wildcard eco/cases/*)) \
  model/efw_model.py model/gen_vectors.py eco/metal_src.sh
metal_rtl = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

.PHONY: metal_src metal_synth metal_bench

metal_src: $(METAL_SRC)/design.json

$(METAL_DIR)/stamps/src.sha: FORCE
	$(call hash_stamp,$(METAL_INPUTS))

$(METAL_SRC)/design.json: $(METAL_DIR)/stamps/src.sha
	PYTHON=$(PYTHON_EXE) bash eco/metal_src.sh $(METAL_SRC)

# The synthesis stage runs again in a make of its own, on the revised files and into its own folder.
metal_synth: $(METAL_SRC)/design.json
	RTL_FILES="$(metal_rtl)" $(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth

# The change itself, from the kit-update database, with the update's rules and banned cells.
.PHONY: metal metal_check
metal: $(METAL_DIR)/efw.odb $(METAL_DIR)/efw.gds metal_check

$(METAL_DIR)/stamps/metal.sha: FORCE | $(ECO_DIR)/efw.odb
	$(call hash_stamp,$(ECO_DIR)/efw.odb $(ECO_UPDATE) $(SDC_INPUTS) eco/metal.tcl $(ECO_FLOW))

$(METAL_DIR)/efw.odb: $(METAL_DIR)/stamps/metal.sha
	METAL_DIR=$(METAL_DIR) $(OPENROAD) eco/metal.tcl 2>&1 | tee $(METAL_DIR)/metal.log

$(METAL_DIR)/efw.gds: $(METAL_DIR)/efw.odb flow/gds.py flow/gds.tcl flow/settings.tcl
	FINAL_DIR=$(METAL_DIR) FLOW_DIR=$(METAL_DIR) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(METAL_DIR)/gds.log

metal_check: $(METAL_DIR)/efw.odb
	$(PYTHON_EXE) eco/check_banned.py $(METAL_DIR)/efw.v $(ECO_DIR)/banned_cells.txt

# The revised bench on the revised RTL, through sign-off.
metal_bench: $(METAL_SRC)/design.json $(ECO_DIR)/rcx_raised.rules
	signoff run signoff/efw.toml -D variant=metal --only lock,design,bench --out build/signoff/metal-bench -j 4

# 120 MHZ GRADE
# Revision 2 closed at 8.333 ns on the kit update, from synthesis on, in folders of its own. Its
# sources are the revised copies with the grade's timing patch, and every stage reads the grade's
# settings, constraints and the update's wire values and extraction rules.
GRADE_DIR := build/efw120
GRADE_SRC := $(GRADE_DIR)/src
GRADE_INPUTS := $(METAL_INPUTS) eco/grade_src.sh $(wildcard eco/efw120_timing.patch)
GRADE_KIT := $(ECO_DIR)/wire_rc.tcl $(ECO_DIR)/rcx_raised.rules $(ECO_DIR)/banned_cells.txt
grade_rtl = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=efw120 GRADE_FILES="$(GRADE_KIT)" RTL_FILES="$(grade_rtl)" ECO_PASSES=4 \
  SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow FINAL_DIR=$(GRADE_DIR)/final \
  SDC_FILE=constraints/efw120/flow.sdc REPORT_SDC=constraints/efw120/func.sdc

.PHONY: efw120 efw120_src efw120_synth signoff_efw120

efw120_src: $(GRADE_SRC)/design.json

$(GRADE_DIR)/stamps/src.sha: FORCE
	$(call hash_stamp,$(GRADE_INPUTS))

$(GRADE_SRC)/design.json: $(GRADE_DIR)/stamps/src.sha
	PYTHON=$(PYTHON_EXE) bash eco/grade_src.sh $(GRADE_SRC)

efw120_synth: efw120_src eco_rules
	$(GRADE_MAKE) synth

# Any stage of the flow on the grade, for example make efw120_cts.
efw120_%: efw120_src eco_rules
	$(GRADE_MAKE) $*

efw120: efw120_src eco_rules
	$(GRADE_MAKE) gds reports check_floorplan
	$(PYTHON_EXE) eco/check_banned.py $(GRADE_DIR)/final/efw.v $(ECO_DIR)/banned_cells.txt

signoff_efw120: efw120
	$(call signoff_steps,$(GRADE_DIR)/final,$(GRADE_DIR)/views,$(ECO_DIR)/rcx_raised.rules,efw120,signoff/efw120.toml,GRADE=efw120 FUNC_SDC=constraints/efw120/func.sdc)

# PROOFS
# The 120 MHz grade's registered column compare, by k-induction, outside CI. The second target
# runs the same proof on two copies with a wrong compare, and passes only if neither proof does.
.PHONY: prove_col_before_last prove_col_before_last_bad

prove_col_before_last: efw120_src
	mkdir -p $(GRADE_DIR)/formal
	sby -f -d $(GRADE_DIR)/formal/prove formal/col_before_last.sby prove

prove_col_before_last_bad: efw120_src
	mkdir -p $(GRADE_DIR)/formal
	sed "s/(next_col == LAST_COLUMN - 11'd1)/(next_col == LAST_COLUMN - 11'd2)/" $(GRADE_SRC)/rtl/efw_input.sv \
	  > $(GRADE_DIR)/formal/efw_input_early.sv
	sed "s/(next_col == LAST_COLUMN - 11'd1)/(next_col == 11'd1)/" $(GRADE_SRC)/rtl/efw_input.sv \
	  > $(GRADE_DIR)/formal/efw_input_column_one.sv
	grep -q "(next_col == LAST_COLUMN - 11'd2)" $(GRADE_DIR)/formal/efw_input_early.sv
	grep -q "(next_col == 11'd1)" $(GRADE_DIR)/formal/efw_input_column_one.sv
	sby -f -d $(GRADE_DIR)/formal/early formal/col_before_last.sby early
	sby -f -d $(GRADE_DIR)/formal/column_one formal/col_before_last.sby column_one

# THREE-LEVEL DERIVATIVE
# Revision 3 (revision 2 with LEVELS = 3 and ID 0x45465703) at 103 MHz on the kit update, from
# synthesis on, in folders of its own and on an outline of its own.
EFW3_DIR := build/efw3
EFW3_SRC := $(EFW3_DIR)/src
EFW3_INPUTS := $(METAL_INPUTS) eco/efw3_src.sh eco/efw3.patch
efw3_rtl = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(EFW3_SRC)/design.json"))["files"]))')
EFW3_MAKE = $(MAKE) --no-print-directory GRADE=efw3 GRADE_FILES="$(GRADE_KIT)" RTL_FILES="$(efw3_rtl)" ECO_SIZE=1 \
  SYNTH_DIR=$(EFW3_DIR)/synth FLOW_DIR=$(EFW3_DIR)/flow FINAL_DIR=$(EFW3_DIR)/final \
  FEED_FILE=signoff/efw3.feed.toml

.PHONY: efw3 efw3_src signoff_efw3

efw3_src: $(EFW3_SRC)/design.json

$(EFW3_DIR)/stamps/src.sha: FORCE
	$(call hash_stamp,$(EFW3_INPUTS))

$(EFW3_SRC)/design.json: $(EFW3_DIR)/stamps/src.sha
	PYTHON=$(PYTHON_EXE) bash eco/efw3_src.sh $(EFW3_SRC)

# Any stage of the flow on the derivative, for example make efw3_cts.
efw3_%: efw3_src eco_rules
	$(EFW3_MAKE) $*

efw3: efw3_src eco_rules
	$(EFW3_MAKE) gds reports check_floorplan
	$(PYTHON_EXE) eco/check_banned.py $(EFW3_DIR)/final/efw.v $(ECO_DIR)/banned_cells.txt

signoff_efw3: efw3
	$(call signoff_steps,$(EFW3_DIR)/final,$(EFW3_DIR)/views,$(ECO_DIR)/rcx_raised.rules,efw3,signoff/efw3.toml,GRADE=efw3 DESIGN_JSON=$(EFW3_SRC)/design.json)

# TWO-MEGAPIXEL DERIVATIVE
# Revision 4 (revision 3 with 1920-pixel lines, frames up to 1088 lines and ID 0x45465704) at
# 103 MHz on the kit update, from synthesis on, in folders of its own.
EFW2MP_DIR := build/efw2mp
EFW2MP_SRC := $(EFW2MP_DIR)/src
EFW2MP_INPUTS := $(EFW3_INPUTS) eco/efw2mp_src.sh eco/efw2mp.patch eco/efw2mp_bench.patch \
  $(sort $(wildcard tests/cases/efw2mp/*.json))
efw2mp_rtl = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(EFW2MP_SRC)/design.json"))["files"]))')
EFW2MP_MAKE = $(MAKE) --no-print-directory GRADE=efw2mp GRADE_FILES="$(GRADE_KIT)" RTL_FILES="$(efw2mp_rtl)" \
  SYNTH_DIR=$(EFW2MP_DIR)/synth FLOW_DIR=$(EFW2MP_DIR)/flow FINAL_DIR=$(EFW2MP_DIR)/final \
  FEED_FILE=signoff/efw2mp.feed.toml

.PHONY: efw2mp efw2mp_src signoff_efw2mp

efw2mp_src: $(EFW2MP_SRC)/design.json

$(EFW2MP_DIR)/stamps/src.sha: FORCE
	$(call hash_stamp,$(EFW2MP_INPUTS))

$(EFW2MP_SRC)/design.json: $(EFW2MP_DIR)/stamps/src.sha
	PYTHON=$(PYTHON_EXE) bash eco/efw2mp_src.sh $(EFW2MP_SRC)

# Any stage of the flow on the derivative, for example make efw2mp_cts.
efw2mp_%: efw2mp_src eco_rules
	$(EFW2MP_MAKE) $*

efw2mp: efw2mp_src eco_rules
	$(EFW2MP_MAKE) gds reports check_floorplan
	$(PYTHON_EXE) eco/check_banned.py $(EFW2MP_DIR)/final/efw.v $(ECO_DIR)/banned_cells.txt

signoff_efw2mp: efw2mp
	$(call signoff_steps,$(EFW2MP_DIR)/final,$(EFW2MP_DIR)/views,$(ECO_DIR)/rcx_raised.rules,efw2mp,signoff/efw2mp.toml,GRADE=efw2mp DESIGN_JSON=$(EFW2MP_SRC)/design.json)

# Each ECO check on a bad input of its own, which it must fail.
eco_bad_inputs: $(ECO_DIR)/rcx_raised.rules $(SYNTH_DIR)/efw.v
	KIT_RULES=$(KIT_RULES) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_LIBERTY=$(KIT_LIBERTY) NETLIST=$(SYNTH_DIR)/efw.v \
	  PYTHON=$(PYTHON_EXE) bash eco/bad_inputs.sh

LANES ?= 24
THREADS ?= 4
BUILD ?= build

MAKEFLAGS += --no-print-directory
SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c

include tools/tools.mk

RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/srch_func.sdc
SHIFT_SDC := constraints/srch_shift.sdc
SIGNOFF_CONFIG := signoff/srch.toml

export SRCH_THREADS := $(THREADS)
export SRCH_SDC := $(FUNC_SDC)

# CONTENT STAMPS

# $(1): stage folder, $(2): input files, $(3): settings, $(4): commands.
# A stage reruns only when the sha256 of its inputs and settings differs from
# the stamp of its last good run. File dates are never used, because the
# checkout is laid anew while the build folder is kept.
define stage
	@mkdir -p $(BUILD)/$(1)
	@stamp=$$( { sha256sum $(2) Makefile tools/tools.mk; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(BUILD)/$(1)/stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "$(1): inputs unchanged since the last run"; \
	else \
		rm -f $(BUILD)/$(1)/stamp; \
		echo "$(1): running"; \
		$(4); \
		echo $$stamp > $(BUILD)/$(1)/stamp; \
	fi
endef

.PHONY: all floor-faults enable-faults enable-faults-control compare-views-doc bench-revb-floor layouts signoff-runs release revb-floor-sources revb-floor-synth revb-floor-final signoff-revb-floor eco-eq-floor four-state-revb-floor eq-routed revb-unchanged release-hashes compare-views compare-views-fault revb revb-picture eco-checks-floor eco-checks-merge signoff signoff-run four-state-revb revb-sources revb-synth revb-eq-synth bench-revb tb-revb tb-revb-floor eco-merge-A eco-merge-fault eco-floor-edits eco-floor-fault eco-merge-edits eco-equivalence scan-shift-final synth floorplan place picture check-floorplan check-floorplan-routed eq eq-synth early ci-flow versions ci tools-present bench-judge-fault \
	model-check bench four-state floorplan-fault floorplan-fault-routed shift-timing scan-shift \
	cts route final gds routed-picture clock-figures clock-figures-fault sram-branches \
	views check-views views-fault pin-table

# DEFAULT
# make alone rebuilds the routed GDS; make signoff runs every sign-off check on it.

all: gds

# Each step runs even when an earlier one failed, and the last line counts them. The block is
# signed off only when the sign-off command ends SIGNOFF PASS on all nine configurations and every
# own script passes. All layouts are built first; their sign-off runs then go side by side.
SIGNOFF_STEPS := signoff-runs \
	clock-figures scan-shift-final four-state check-floorplan-routed eq-routed views-A \
	eco-checks-floor eco-eq-floor four-state-revb-floor floor-faults views-B-floor \
	eco-checks-merge eco-eq four-state-revb views-B \
	eco-checks-spare eco-eq-spare four-state-revb-spare spare-sites-fault views-B-spare \
	eco-checks-metal eco-eq-metal four-state-revb-metal spare-picture views-B-metal \
	released-unchanged compare-views views-fault compare-views-fault \
	check-floorplan-compact floorplan-fault-compact eco-checks-compact eq-compact four-state-compact \
	spare-sites-fault-compact compact-picture views-compact \
	eco-checks-compact-metal eq-compact-metal four-state-compact-metal compact-spare-picture views-compact-metal \
	compare-views-compact compact-table \
	eco-checks-revc eq-revc four-state-revc spare-sites-fault-revc revc-feed-points revc-picture \
	spare-flops-fault-revc revc-spare-picture views-C compare-views-C revc-table revb-at-8138 path-classes-revc \
	eco-checks-revc-metal cells-unchanged-revc-metal masks-revc-metal revc-metal-faults eq-revc-metal \
	four-state-revc-metal spare-sites-fault-revc-metal revc-metal-feed-points revc-metal-picture views-C-metal \
	compare-views-C-metal path-classes-revc-metal overflow-premises-fault

signoff: layouts
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step THREADS=$(CI_THREADS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Revision A's routed layout, then both ECO stages on it, the spare pool and the metal step, the
# synthesized netlists that the sign-off configurations of revisions B name, the compact
# derivative, stepping C and its metal stage.
layouts: gds
	$(MAKE) revb
	$(MAKE) revb-synth
	$(MAKE) revb-floor-final
	$(MAKE) revb-floor-synth
	$(MAKE) spare-layouts
	$(MAKE) compact-layouts
	$(MAKE) revc-layouts
	$(MAKE) revc-metal-layouts

# The five revisions' sign-off runs, at most SIGNOFF_PARALLEL at a time, each on SIGNOFF_JOBS cores
# and in its own folder, the next one starting as soon as one ends. Five side by side ran out of the
# machine's 47 GB and one was killed; three side by side fit. RELEASE=1 applies the release bars,
# with folders of their own.
SIGNOFF_JOBS ?= 5
SIGNOFF_PARALLEL ?= 3
SIGNOFF_CONFIGS := srch:signoff/srch.toml srch_revb_floor:signoff/srch_revb_floor.toml srch_revb:signoff/srch_revb.toml \
	srch_revb_spare:signoff/srch_revb_spare.toml srch_revb_metal:signoff/srch_revb_metal.toml \
	srch_compact:signoff/srch_compact.toml srch_compact_metal:signoff/srch_compact_metal.toml \
	srch_revc:signoff/srch_revc.toml srch_revc_metal:signoff/srch_revc_metal.toml
SIGNOFF_PREFIX := $(if $(RELEASE),release_,)

# The function checks of the revisions read their patched RTL and testbench from the source stages,
# so these are brought up to date first: a testbench change then reaches every configuration's bench
# even on a build whose layouts are already made (R33). The stages copy and patch files only.
signoff-runs: revb-sources revb-floor-sources revc-sources revc-metal-sources
	@mkdir -p $(BUILD)/signoff
	@for pair in $(SIGNOFF_CONFIGS); do \
		while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n || true; done; \
		name=$(SIGNOFF_PREFIX)$${pair%%:*}; \
		echo "starting $$name"; \
		signoff run $${pair#*:} -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release,) --out $(BUILD)/signoff/$$name \
			> $(BUILD)/signoff/$$name.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for pair in $(SIGNOFF_CONFIGS); do \
		name=$(SIGNOFF_PREFIX)$${pair%%:*}; \
		tail -n 1 $(BUILD)/signoff/$$name.log; \
		tail -n 1 $(BUILD)/signoff/$$name.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of $$name did not pass"; failed=1; }; \
	done; \
	test $$failed -eq 0

release:
	$(MAKE) signoff-runs RELEASE=1

signoff-run: gds
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/srch 2>&1 | tee $(BUILD)/signoff/srch.log
	@tail -n 1 $(BUILD)/signoff/srch.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of srch did not pass"; exit 1; }

# SYNTHESIS

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl $(FUNC_SDC),LANES=$(LANES) THREADS=$(THREADS),\
		rm -rf $(BUILD)/synth/stages; \
		export SRCH_OUT=$(BUILD)/synth SRCH_LANES=$(LANES); \
		$(SYNTHESIZE))

# LAYOUT

# The compact derivative runs these stages in its own build folder with its own floorplan, grid and
# placement scripts, from the floor-only netlist (make compact-layout).
SYNTH_NETLIST ?= $(BUILD)/synth/srch.v
FLOORPLAN_DEPENDS ?= synth
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
PLACE_TCL ?= flow/place.tcl
FLOORPLAN_SCRIPTS = flow/setup.tcl $(FLOORPLAN_TCL) flow/scan_swap.tcl $(PDN_TCL)
PLACE_SCRIPTS = flow/setup.tcl $(PLACE_TCL) flow/scan_stitch.tcl flow/report_place.tcl

floorplan: $(FLOORPLAN_DEPENDS)
	$(call stage,floorplan,$(FLOORPLAN_SCRIPTS) $(FUNC_SDC) $(SYNTH_NETLIST),THREADS=$(THREADS),\
		export SRCH_NETLIST=$(SYNTH_NETLIST) SRCH_IN= SRCH_OUT=$(BUILD)/floorplan; \
		$(call RUN_LAYOUT,$(BUILD)/floorplan/floorplan.log,$(FLOORPLAN_TCL)))

place: floorplan
	$(call stage,place,$(PLACE_SCRIPTS) $(FUNC_SDC) $(BUILD)/floorplan/srch.odb,THREADS=$(THREADS),\
		export SRCH_NETLIST=$(SYNTH_NETLIST) SRCH_IN=$(BUILD)/floorplan/srch.odb SRCH_OUT=$(BUILD)/place; \
		$(call RUN_LAYOUT,$(BUILD)/place/place.log,$(PLACE_TCL)))

picture: place
	$(call stage,picture,flow/setup.tcl flow/picture.tcl $(BUILD)/place/srch.def,,\
		export SRCH_IN=$(BUILD)/place/srch.def SRCH_OUT=$(BUILD)/place QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
			|| { tail -n 25 $(BUILD)/picture/picture.log; exit 1; })

# Checks hold no outputs of their own, so they run every time.
check-floorplan: place
	@mkdir -p $(BUILD)/check_floorplan
	python3 flow/check_floorplan.py $(BUILD)/place/srch.def | tee $(BUILD)/check_floorplan/check.log

# The same targets on the routed layout, whose scan links also pass clock-tree and hold buffers. The
# chain order is held to the record that the stitch wrote at placement.
check-floorplan-routed: final
	@mkdir -p $(BUILD)/check_floorplan
	python3 flow/check_floorplan.py $(BUILD)/final/srch.def --chains $(BUILD)/place/scan_chains.txt \
		| tee $(BUILD)/check_floorplan/check_routed.log

# REVISION B SOURCES
# Revision B is revision A's RTL and testbench with the ECO patches applied in order. The floor
# patch comes first, so that the merge-rule patch can be left out (REVB_ECOS=floor).
REVB_ECOS ?= floor merge
REVB_NAME ?= revb
REVB := $(BUILD)/$(REVB_NAME)
REVB_PATCHES := $(foreach eco,$(REVB_ECOS),$(wildcard eco/$(eco)_rtl.patch eco/$(eco)_tb.patch))

revb-sources:
	$(call stage,$(REVB_NAME)/src,$(RTL) $(wildcard tb/*.sv tb/*.sh) $(REVB_PATCHES),REVB_ECOS=$(REVB_ECOS),\
		rm -rf $(REVB)/src/rtl $(REVB)/src/tb; \
		cp -r rtl tb $(REVB)/src/; \
		for patch in $(REVB_PATCHES); do \
			echo "applying $$patch"; \
			patch -d $(REVB)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
		done)

# The patched RTL goes through the synthesis stage of revision A, in its own build folder, so its
# stamp is taken on the patched files.
REVB_RTL = $(sort $(wildcard $(REVB)/src/rtl/*.sv))

revb-synth: revb-sources
	$(MAKE) synth BUILD=$(REVB) RTL="$(REVB_RTL)"

revb-eq-synth: revb-synth
	$(MAKE) eq-synth BUILD=$(REVB) RTL="$(REVB_RTL)"

# REVISION B BENCH
# The sign-off command's function checks on revision B and on revision B without the merge rule,
# each with its own design description. tb-revb and tb-revb-floor run the same benches in
# Verilator and in the simulator. The floor-only build (its own copy in build/revb_floor) must give
# revision A's reports on revision A's cases and its own reports (.rpt_bfloor.hex) on the revb_
# cases.
REVB_BENCH_ENV = TB_ROOT=$(CURDIR) TB_DESIGN=designs/srch_revb.json TB_JOBS=$(THREADS)
REVB_FLOOR_BENCH_ENV = TB_ROOT=$(CURDIR) TB_DESIGN=designs/srch_revb_floor.json TB_JOBS=$(THREADS)
REVB_FLOOR := $(BUILD)/revb_floor/src

# The function checks take every core by default, as bench does. At THREADS=4 revision B's took
# 471 s of CI's time against 241 s, with the same mutant and coverage figures.
bench-revb: revb-sources
	signoff run signoff/srch_revb.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff/bench_revb

bench-revb-floor: revb-floor-sources
	signoff run signoff/srch_revb_floor.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff/bench_revb_floor

# The bench script's output is judged by tests/bench_judge.sh: every run must pass, and a summed
# Verilator time above the script's budget is printed as a listed miss (README, Open). The script's
# own exit status also counts the budget line, so the judgement, not that status, decides; a script
# that stops early leaves no closing count, which the judgement fails.
tb-revb: revb-sources
	@mkdir -p $(BUILD)/revb/tb
	$(REVB_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb/tb bash $(REVB)/src/tb/run_bench.sh all > $(BUILD)/revb/tb/bench.txt 2>&1 || true
	cat $(BUILD)/revb/tb/bench.txt
	bash tests/bench_judge.sh $(BUILD)/revb/tb/bench.txt

tb-revb-floor: revb-floor-sources
	@mkdir -p $(BUILD)/revb_floor/tb
	$(REVB_FLOOR_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb_floor/tb bash $(REVB_FLOOR)/tb/run_bench.sh all > $(BUILD)/revb_floor/tb/bench.txt 2>&1 || true
	cat $(BUILD)/revb_floor/tb/bench.txt
	bash tests/bench_judge.sh $(BUILD)/revb_floor/tb/bench.txt

# The judgement itself on made-up outputs, good and bad.
bench-judge-fault:
	bash tests/bench_judge_fault.sh $(BUILD)/bench_judge_fault

# Faults planted in the floor logic of the floor-only build, each run through its floor, apb and
# resetmin runs in the simulator; every fault must be caught (tests/floor_faults.py).
floor-faults: revb-floor-sources
	python3 tests/floor_faults.py --source $(REVB_FLOOR) --work $(BUILD)/revb_floor/floor_faults --jobs $(THREADS)

# Mutants 6 and 98 of revision A's draw, which the main bench leaves, written by hand into copies of
# the RTL; the enable bench's held-clock and missed-count runs must fail on them and pass on the
# unchanged RTL (tests/enable_faults.py). enable-faults-control adds a change that alters nothing,
# which the script must report as a miss.
enable-faults:
	python3 tests/enable_faults.py --work $(BUILD)/enable_faults --jobs 3

enable-faults-control:
	status=0; python3 tests/enable_faults.py --work $(BUILD)/enable_faults_control --jobs 3 --control || status=$$?; \
		test $$status -eq 1

# Revision A's RTL and testbench with the floor patch alone.
revb-floor-sources:
	$(MAKE) revb-sources REVB_ECOS=floor REVB_NAME=revb_floor

revb-floor-synth:
	$(MAKE) revb-synth REVB_ECOS=floor REVB_NAME=revb_floor

# FUNCTIONAL ECOS
# An ECO is computed on the routed netlist that it starts from, against the synthesized netlist of
# its target RTL, and is written as edits of the routed database (edits.tcl) with a report and the
# patched netlist. The patched netlist is then proved equal to the target RTL. The routed netlist
# is read as it stands, so these targets do not rebuild the layout.
ECO := $(BUILD)/eco
ECO_MERGE = python3 flow/eco_merge_points.py $(addprefix --lib ,$(SLOW_LIBS)) --vectors 8192 --seed 1

# Merge rule alone on revision A
eco-merge-A:
	@test -s $(BUILD)/final/srch.v || { echo "$(BUILD)/final/srch.v is missing"; exit 1; }
	$(MAKE) revb-synth REVB_ECOS=merge BUILD=$(ECO)/merge_A
	$(ECO_MERGE) --start $(BUILD)/final/srch.v --new $(ECO)/merge_A/revb/synth/srch.v --out $(ECO)/merge_A
	$(MAKE) eco-equivalence BUILD=$(ECO)/merge_A/revb RTL="$$(echo $(ECO)/merge_A/revb/src/rtl/*.sv)" \
		ECO_NETLIST=$(ECO)/merge_A/srch.v ECO_PROOF=$(ECO)/merge_A/eq

# The signature check must find the routed netlist unpatched to differ from the merge rule's.
eco-merge-fault:
	@test -s $(ECO)/merge_A/revb/synth/srch.v || { echo "run make eco-merge-A first"; exit 1; }
	@if $(ECO_MERGE) --unpatched --start $(BUILD)/final/srch.v --new $(ECO)/merge_A/revb/synth/srch.v \
		--out $(ECO)/merge_fault > /dev/null; then \
		echo "eco-merge-fault: the unpatched netlist passed the signature check"; exit 1; \
	fi
	@grep 'compare points differ' $(ECO)/merge_fault/report.txt

# Threshold floor on revision A, against revision B without the merge rule
ECO_FLOOR = python3 flow/eco_floor_points.py $(addprefix --lib ,$(SLOW_LIBS)) --vectors 8192 --seed 1

eco-floor-edits:
	@test -s $(BUILD)/final/srch.v || { echo "$(BUILD)/final/srch.v is missing"; exit 1; }
	$(MAKE) revb-synth REVB_ECOS=floor BUILD=$(ECO)/floor
	$(ECO_FLOOR) --start $(BUILD)/final/srch.v --new $(ECO)/floor/revb/synth/srch.v --out $(ECO)/floor
	$(MAKE) eco-equivalence BUILD=$(ECO)/floor/revb RTL="$$(echo $(ECO)/floor/revb/src/rtl/*.sv)" \
		ECO_NETLIST=$(ECO)/floor/srch.v ECO_PROOF=$(ECO)/floor/eq

# The signature check must fail on the routed netlist unpatched, and with the read-back and error
# registers or the threshold register left as they were.
eco-floor-fault:
	@test -s $(ECO)/floor/revb/synth/srch.v || { echo "run make eco-floor-edits first"; exit 1; }
	@for run in unpatched:--unpatched apb:--leave=apb threshold:--leave=threshold; do \
		name=$${run%%:*}; \
		if $(ECO_FLOOR) $${run#*:} --start $(BUILD)/final/srch.v --new $(ECO)/floor/revb/synth/srch.v \
			--out $(ECO)/floor_fault/$$name > /dev/null; then \
			echo "eco-floor-fault: the $$name netlist passed the signature check"; exit 1; \
		fi; \
		echo "$$name: $$(grep 'compare points differ' $(ECO)/floor_fault/$$name/report.txt)"; \
	done

# Merge rule on the floor-patched netlist, against revision B with both patches
# The merge rule starts from the routed netlist of the floor stage, repair buffers included, or on the
# compact derivative from its own routed layout (MERGE_START=final).
MERGE_START ?= eco_floor
eco-merge-edits:
	@test -s $(BUILD)/$(MERGE_START)/srch.v || { echo "$(BUILD)/$(MERGE_START)/srch.v is missing: make eco-floor first"; exit 1; }
	$(MAKE) revb-synth BUILD=$(ECO)/merge
	$(ECO_MERGE) $(ECO_MERGE_ARGS) --start $(BUILD)/$(MERGE_START)/srch.v --new $(ECO)/merge/revb/synth/srch.v --out $(ECO)/merge
	$(MAKE) eco-equivalence BUILD=$(ECO)/merge/revb RTL="$$(echo $(ECO)/merge/revb/src/rtl/*.sv)" \
		ECO_NETLIST=$(ECO)/merge/srch.v ECO_PROOF=$(ECO)/merge/eq

# Called with BUILD set to the target's folder, so that its synthesis stages serve as hints.
eco-equivalence:
	@mkdir -p $(ECO_PROOF)
	$(call EQUIVALENCE,$(ECO_PROOF),$(ECO_NETLIST))

# EQUIVALENCE

eq: place synth
	$(call stage,eq,$(RTL) $(BUILD)/place/srch.odb $(BUILD)/synth/srch.v tools/eq_job.yaml tools/strip_ports.py tools/write_netlist.tcl,LANES=$(LANES) THREADS=$(THREADS),\
		$(PLACED_NETLIST); \
		$(call EQUIVALENCE,$(BUILD)/eq,$(BUILD)/eq/srch_placed.v))

eq-synth: synth
	$(call stage,eq_synth,$(RTL) $(BUILD)/synth/srch.v tools/eq_job.yaml tools/strip_ports.py,LANES=$(LANES) THREADS=$(THREADS),\
		$(call EQUIVALENCE,$(BUILD)/eq_synth,$(BUILD)/synth/srch.v))

# SCAN

# Shift-mode constraints on the stitched placement, and the slacks of that mode.
shift-timing: place
	@mkdir -p $(BUILD)/shift_timing
	export SRCH_IN=$(BUILD)/place/srch.odb SRCH_OUT=$(BUILD)/shift_timing SRCH_SDC=$(SHIFT_SDC); \
		$(call RUN_LAYOUT,$(BUILD)/shift_timing/shift_timing.log,flow/shift_timing.tcl)
	@cat $(BUILD)/shift_timing/shift_timing.rpt

# The same on the final netlist, whose chains hold the hold buffers of the routed design.
scan-shift-final: final
	@mkdir -p $(BUILD)/scan_shift_final
	python3 tests/scan_shift/scan_shift.py --netlist $(BUILD)/final/srch.v \
		--chains $(BUILD)/place/scan_chains.txt --work $(BUILD)/scan_shift_final --simulator "$(SCAN_SIMULATOR)"

# Shift through every chain of the placed netlist, then the same on a copy with two chains broken.
scan-shift: place
	@mkdir -p $(BUILD)/scan_shift
	$(SCAN_NETLIST)
	python3 tests/scan_shift/scan_shift.py --netlist $(BUILD)/scan_shift/srch_placed.v \
		--chains $(BUILD)/place/scan_chains.txt --work $(BUILD)/scan_shift --simulator "$(SCAN_SIMULATOR)"

# CLOCK TREE, ROUTING AND GDS

CTS_SCRIPTS := flow/setup.tcl flow/cts.tcl flow/clock_figures.tcl
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl
FINAL_SCRIPTS := flow/setup.tcl flow/finish.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

cts: place
	$(call stage,cts,$(CTS_SCRIPTS) $(FUNC_SDC) $(BUILD)/place/srch.odb,THREADS=$(THREADS),\
		export SRCH_IN=$(BUILD)/place/srch.odb SRCH_OUT=$(BUILD)/cts; \
		$(call RUN_LAYOUT,$(BUILD)/cts/cts.log,flow/cts.tcl); \
		grep -E '^(slow|typ|fast) ' $(BUILD)/cts/cts.log; \
		export SRCH_IN=$(BUILD)/cts/srch.odb SRCH_SPEF_DIR=; \
		$(call RUN_LAYOUT,$(BUILD)/cts/clock_figures.log,flow/clock_figures.tcl); \
		grep -E '^(PASS|FAIL|clock figures)' $(BUILD)/cts/clock_figures.log)

route: cts
	$(call stage,route,$(ROUTE_SCRIPTS) $(FUNC_SDC) $(BUILD)/cts/srch.odb,THREADS=$(THREADS),\
		export SRCH_IN=$(BUILD)/cts/srch.odb SRCH_OUT=$(BUILD)/route; \
		$(call RUN_LAYOUT,$(BUILD)/route/route.log,flow/route.tcl); \
		grep -E '^(global route|antenna round)' $(BUILD)/route/route.log)

final: route
	$(call stage,final,$(FINAL_SCRIPTS) $(FUNC_SDC) $(BUILD)/route/srch.odb,THREADS=$(THREADS),\
		export SRCH_IN=$(BUILD)/route/srch.odb SRCH_OUT=$(BUILD)/final; \
		$(call RUN_LAYOUT,$(BUILD)/final/final.log,flow/finish.tcl); \
		cat $(BUILD)/final/final_report.txt)

# The merged GDS lies beside the final DEF, where the sign-off configuration looks for both.
gds: final
	$(call stage,gds,flow/gds.py $(BUILD)/final/srch.def,,\
		$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final/srch.def $(BUILD)/final/srch.gds > $(BUILD)/gds/gds.log 2>&1 \
			|| { tail -n 25 $(BUILD)/gds/gds.log; exit 1; }; \
		tail -n 1 $(BUILD)/gds/gds.log)

routed-picture: final
	$(call stage,routed_picture,flow/setup.tcl flow/picture.tcl $(BUILD)/final/srch.def,,\
		export SRCH_IN=$(BUILD)/final/srch.def SRCH_OUT=$(BUILD)/final QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/routed_picture/picture.log 2>&1 \
			|| { tail -n 25 $(BUILD)/routed_picture/picture.log; exit 1; })

revb-picture:
	@mkdir -p $(BUILD)/revb/picture
	export SRCH_IN=$(ROUTED_B)/srch.def SRCH_OUT=$(BUILD)/revb/picture QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/revb/picture/picture.log 2>&1 \
			|| { tail -n 25 $(BUILD)/revb/picture/picture.log; exit 1; }

# Insertion delay and skew of clk_core at each corner and in each region of the floorplan, with
# each corner's own extracted RC. The cts stage prints the same figures from the placement estimate.
CLOCK_FIGURES := $(BUILD)/clock_figures

clock-figures: final
	@mkdir -p $(CLOCK_FIGURES)
	rm -f $(CLOCK_FIGURES)/slow.spef $(CLOCK_FIGURES)/typ.spef $(CLOCK_FIGURES)/fast.spef
	export SRCH_IN=$(BUILD)/final/srch.odb SRCH_OUT=$(CLOCK_FIGURES); \
		$(call RUN_LAYOUT,$(CLOCK_FIGURES)/extract.log,flow/extract.tcl)
	export SRCH_IN=$(BUILD)/final/srch.odb SRCH_SPEF_DIR=$(CLOCK_FIGURES); \
		status=0; \
		$(LAYOUT) -log $(CLOCK_FIGURES)/clock_figures.log flow/clock_figures.tcl > /dev/null || status=$$?; \
		grep -E '^(PASS|FAIL|clock figures|region|(slow|typ|fast) +clk_core tree)' $(CLOCK_FIGURES)/clock_figures.log \
			|| tail -n 25 $(CLOCK_FIGURES)/clock_figures.log; \
		exit $$status

clock-figures-fault: clock-figures
	sh tests/clock_figures_fault.sh "$(LAYOUT)" $(BUILD)/final/srch.odb $(CLOCK_FIGURES)

# HAND-OFF VIEWS
# A revision's views are built from its routed folder into build/views/REVISION: A from the frozen
# layout, B-floor from the floor stage alone (revision B without the merge rule), B from the layout
# with both ECOs. make views-B and views-B-floor need ROUTED_DEPENDS_B or ROUTED_DEPENDS_B-floor set
# to the target that builds that folder, or the folder built beforehand (make layouts).

ROUTED_A := $(BUILD)/final
ROUTED_B := $(BUILD)/revb/final
ROUTED_B-floor := $(BUILD)/revb_floor/final
ROUTED_DEPENDS_A ?= gds
ROUTED_DEPENDS_B ?=
ROUTED_DEPENDS_B-floor ?=
VIEW_SCRIPTS = flow/views.tcl flow/extract.tcl flow/corner_spef.py $(FUNC_SDC) $(SHIFT_SDC)

views: views-A

check-views: check-views-A

.SECONDEXPANSION:
views-%: $$(ROUTED_DEPENDS_$$*)
	@test -n "$(ROUTED_$*)" || { echo "revision $*: no routed folder"; exit 1; }
	@for file in srch.odb srch.gds; do \
		test -s $(ROUTED_$*)/$$file || { echo "revision $*: $(ROUTED_$*)/$$file is missing"; exit 1; }; \
	done
	$(call stage,views/$*,$(VIEW_SCRIPTS) $(ROUTED_$*)/srch.odb $(ROUTED_$*)/srch.gds,THREADS=$(THREADS),\
		$(call VIEWS,$(ROUTED_$*),$(BUILD)/views/$*))
	python3 flow/check_views.py $(BUILD)/views/$* | tee $(BUILD)/views/$*/reports/check.log

check-views-%:
	python3 flow/check_views.py $(BUILD)/views/$*

views-fault:
	sh tests/views_fault.sh $(BUILD)/views/A

# The five revisions' abstracts and slow models side by side. It fails when an abstract differs
# from revision A's in size, pins or obstructions. doc/views_compare.rst is a copy of its report
# from the clean-checkout run that the README names (make compare-views-doc).
COMPARE_VIEWS := $(BUILD)/views/compare
compare-views:
	@mkdir -p $(COMPARE_VIEWS)
	python3 flow/compare_views.py --rev A=$(BUILD)/views/A --rev B-floor=$(BUILD)/views/B-floor \
		--rev B=$(BUILD)/views/B --rev B-spare=$(BUILD)/views/B-spare --rev B-metal=$(BUILD)/views/B-metal \
		--corner slow --out $(COMPARE_VIEWS)/views_compare.rst \
		--title "Hand-off views of the five revisions compared"

compare-views-doc: compare-views
	cp $(COMPARE_VIEWS)/views_compare.rst doc/views_compare.rst

compare-views-fault:
	sh tests/compare_views_fault.sh $(BUILD)/views/A

# Generated from the routed DEF into the integration notes.
pin-table:
	python3 flow/pin_table.py $(ROUTED_A)/srch.def doc/pins.rst

# EARLY SIGN-OFF

early: place
	@mkdir -p $(BUILD)/early
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/srch.def --out $(BUILD)/signoff/early 2>&1 | tee $(BUILD)/early/early.log

# FUNCTION

model-check:
	python3 model/test_model.py
	python3 model/gen_revb_reports.py --check
	python3 model/gen_revc_metal_reports.py --check

# The sign-off command's function checks on the RTL and the testbench.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

# Four states from an unknown start: the reset run, in which the bench
# fails on any unknown control output once a reset has been released.
four-state:
	TB_WORK=$(BUILD)/four_state bash tb/run_bench.sh team "+test=resets +seed=1"

four-state-revb: revb-sources
	$(REVB_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb/four_state bash $(REVB)/src/tb/run_bench.sh team "+test=resets +seed=1"

floorplan-fault: place
	sh tests/floorplan_fault.sh $(BUILD)/place/srch.def

floorplan-fault-routed: final
	sh tests/floorplan_fault.sh $(BUILD)/final/srch.def $(BUILD)/place/scan_chains.txt

# CI
# Each step runs even when an earlier one failed, and the last line counts them. The steps run one at
# a time, each with CI_THREADS cores (eight, a fixed count, so that each run repeats exactly), and
# each function check runs once.
CI_THREADS ?= 8

CI_STEPS := tools-present model-check bench-judge-fault bench enable-faults bench-revb tb-revb-floor floor-faults four-state ci-flow floorplan-fault scan-shift \
	ci-compact ci-revc tb-revc-metal overflow-premises

tools-present:
	@$(TOOLS_PRESENT)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step THREADS=$(CI_THREADS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) eq
	$(MAKE) early

versions:
	@$(TOOL_VERSIONS)

# SRAM CLOCK BRANCHES
# Leaf and branch of each SRAM's clock against those of its input registers, their skew and the hold
# cells on its inputs, on the routed database with wires extracted for each corner.
sram-branches: clock-figures
	@mkdir -p $(BUILD)/sram_branches
	export SRCH_IN=$(BUILD)/final/srch.odb SRCH_OUT=$(BUILD)/sram_branches SRCH_SPEF_DIR=$(CLOCK_FIGURES); \
		$(call RUN_LAYOUT,$(BUILD)/sram_branches/sram_branches.log,flow/sram_branches.tcl)
	@cat $(BUILD)/sram_branches/sram_branches.rpt

# ECO STAGES
# Revision B takes two ECOs on revision A's routed database: the threshold floor first, then the
# merge rule, which can be left out. A stage applies an edits file (the functional patch against the
# netlist of the database it starts from) on that database, routes the changed nets, extracts each
# corner and times both modes. eco-merge starts from eco_floor, or from final with ECO_FROM=final,
# which gives the merge rule alone. The start must have been built beforehand (make gds, then
# make eco-floor): the stages do not depend on it, so that an edit of this file does not rebuild
# revision A. Each edits file must be computed against the netlist of its stage's start.
ECO_FROM ?= eco_floor
ECO_EDITS_eco_floor ?= $(BUILD)/eco/floor/edits.tcl
ECO_EDITS_eco_merge ?= $(if $(filter final,$(ECO_FROM)),$(BUILD)/eco/merge_A/edits.tcl,$(BUILD)/eco/merge/edits.tcl)
ECO_EDITS_eco_test := tests/cases/eco_mechanics.tcl
ECO_LAST ?= eco_merge
ECO_SCRIPTS := flow/setup.tcl flow/eco_apply.tcl flow/eco_timing.tcl flow/extract.tcl flow/corner_spef.py flow/gds.py
ECO_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

# The chain record of each start: revision A's from the stitch, an ECO stage's from that stage.
chains_of = $(if $(filter final,$(1)),$(BUILD)/place/scan_chains.txt,$(BUILD)/$(1)/scan_chains.txt)

.PHONY: eco-floor eco-merge eco-test eco-stage eco-checks eco-faults revb-final signoff-revb eco-eq eco-eq-run

eco-floor:
	$(MAKE) eco-stage STAGE=eco_floor FROM=final

eco-merge:
	$(MAKE) eco-stage STAGE=eco_merge FROM=$(ECO_FROM)

# The synthetic edits of tests/cases exercise the stage's mechanics on revision A: clock leaves,
# scan chains, placement, routing and counting. They are not a change of function.
eco-test:
	$(MAKE) eco-stage STAGE=eco_test FROM=final

eco-stage:
	@test -n "$(STAGE)" -a -n "$(FROM)" || { echo "eco-stage needs STAGE and FROM"; exit 1; }
	@for file in $(BUILD)/$(FROM)/srch.odb $(BUILD)/$(FROM)/srch.def $(call chains_of,$(FROM)) $(ECO_EDITS_$(STAGE)); do \
		test -s $$file || { echo "$(STAGE): $$file is missing"; exit 1; }; \
	done
	$(call stage,$(STAGE),$(ECO_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_EDITS_$(STAGE)) $(BUILD)/$(FROM)/srch.odb $(call chains_of,$(FROM)),THREADS=$(THREADS) FROM=$(FROM),\
		python3 flow/eco_count.py --predict $(ECO_EDITS_$(STAGE)) $(BUILD)/$(FROM)/srch.def; \
		export SRCH_IN=$(BUILD)/$(FROM)/srch.odb SRCH_OUT=$(BUILD)/$(STAGE) SRCH_EDITS=$(ECO_EDITS_$(STAGE)) \
			SRCH_CHAINS=$(call chains_of,$(FROM)); \
		$(call RUN_LAYOUT,$(BUILD)/$(STAGE)/eco.log,flow/eco_apply.tcl); \
		export SRCH_IN=$(BUILD)/$(STAGE)/srch.odb; \
		$(call RUN_LAYOUT,$(BUILD)/$(STAGE)/extract.log,flow/extract.tcl); \
		for pair in $(ECO_MODES); do \
			SRCH_MODE=$${pair%%:*} SRCH_SDC=$${pair#*:} SRCH_SPEF_DIR=$(BUILD)/$(STAGE) \
				$(call RUN_LAYOUT,$(BUILD)/$(STAGE)/timing_$${pair%%:*}.log,flow/eco_timing.tcl); \
		done; \
		$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/$(STAGE)/srch.def $(BUILD)/$(STAGE)/srch.gds > $(BUILD)/$(STAGE)/gds.log 2>&1 \
			|| { tail -n 25 $(BUILD)/$(STAGE)/gds.log; exit 1; }; \
		tail -n 1 $(BUILD)/$(STAGE)/gds.log; \
		cat $(BUILD)/$(STAGE)/eco_report.txt $(BUILD)/$(STAGE)/timing_func.txt $(BUILD)/$(STAGE)/timing_shift.txt)

# ECO CHECKS
# On a stage against its start: changed cells within 1% of the start's, macros, pins, grid and
# clock tree as they were, the floorplan and scan targets with the stage's chain record, a shift
# through every chain of its netlist, and the clock figures at every corner on its own extraction.
# Each step runs even when an earlier one failed, and the last line counts them.
ECO_CHECK_STEPS = \
	"python3 flow/eco_count.py $(BUILD)/$(FROM)/srch.def $(BUILD)/$(STAGE)/srch.def --list $(BUILD)/$(STAGE)/changed_cells.txt $(ECO_COUNT_ARGS)" \
	"python3 flow/eco_frozen.py $(BUILD)/$(FROM)/srch.def $(BUILD)/$(STAGE)/srch.def" \
	"python3 flow/check_floorplan.py $(BUILD)/$(STAGE)/srch.def --chains $(BUILD)/$(STAGE)/scan_chains.txt $(FLOORPLAN_ARGS)" \
	"python3 tests/scan_shift/scan_shift.py --netlist $(BUILD)/$(STAGE)/srch.v --chains $(BUILD)/$(STAGE)/scan_chains.txt \
		--work $(BUILD)/$(STAGE)/scan_shift --simulator '$(SCAN_SIMULATOR)'" \
	"SRCH_IN=$(BUILD)/$(STAGE)/srch.odb SRCH_SPEF_DIR=$(BUILD)/$(STAGE) $(LAYOUT) -log $(BUILD)/$(STAGE)/clock_figures.log \
		flow/clock_figures.tcl > /dev/null; status=\$$?; grep -E '^(PASS|FAIL|clock figures)' $(BUILD)/$(STAGE)/clock_figures.log; exit \$$status"

eco-checks:
	@test -n "$(STAGE)" -a -n "$(FROM)" || { echo "eco-checks needs STAGE and FROM"; exit 1; }
	@passed=0; failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
		echo "=== $${step%% *} $$(echo $$step | cut -d' ' -f2)"; \
		if bash -o pipefail -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$(STAGE) checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each own check of the ECO stage must fail on a bad input: the cell count on a budget of 10 cells,
# the frozen check on edited DEFs, and the floorplan and clock checks on their fault sets. The scan
# shift runs its own broken netlist every time.
eco-faults:
	@test -n "$(STAGE)" -a -n "$(FROM)" || { echo "eco-faults needs STAGE and FROM"; exit 1; }
	@if python3 flow/eco_count.py $(BUILD)/$(FROM)/srch.def $(BUILD)/$(STAGE)/srch.def --budget 10; then \
		echo "MISS: the cell count passed a budget of 10"; exit 1; \
	else echo "cell count: failed on a budget of 10 as it must"; fi
	python3 tests/eco_frozen_fault.py $(BUILD)/$(FROM)/srch.def $(BUILD)/$(STAGE)/srch.def
	sh tests/floorplan_fault.sh $(BUILD)/$(STAGE)/srch.def $(BUILD)/$(STAGE)/scan_chains.txt
	sh tests/clock_figures_fault.sh "$(LAYOUT)" $(BUILD)/$(STAGE)/srch.odb $(BUILD)/$(STAGE)

# REVISION B
# Both ECOs in order on revision A's routed database: each patch is computed against the netlist
# of the layout it is applied to.
revb: gds
	$(MAKE) eco-floor-edits
	$(MAKE) eco-floor
	$(MAKE) eco-merge-edits
	$(MAKE) eco-merge
	$(MAKE) revb-final

eco-checks-floor:
	$(MAKE) eco-checks STAGE=eco_floor FROM=final

eco-checks-merge:
	$(MAKE) eco-checks STAGE=eco_merge FROM=eco_floor

# REVISION B LAYOUT
# The last ECO stage is revision B's routed layout, where its sign-off configuration and the
# hand-off views look for it.
revb-final:
	@for file in srch.odb srch.def srch.gds srch.v srch.sdc srch_settings.json scan_chains.txt; do \
		test -s $(BUILD)/$(ECO_LAST)/$$file || { echo "revb-final: $(BUILD)/$(ECO_LAST)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(ROUTED_B) && mkdir -p $(ROUTED_B)
	cd $(BUILD)/$(ECO_LAST) && cp srch.odb srch.def srch.gds srch.v srch.sdc srch_settings.json scan_chains.txt $(CURDIR)/$(ROUTED_B)/

signoff-revb: revb-final revb-synth
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/srch_revb.toml -j $(THREADS) --out $(BUILD)/signoff/srch_revb 2>&1 | tee $(BUILD)/signoff/srch_revb.log
	@tail -n 1 $(BUILD)/signoff/srch_revb.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of srch_revb did not pass"; exit 1; }

# The routed netlist of the last stage against revision B's RTL, with the hints of its synthesis.
eco-eq: revb-synth
	$(MAKE) eco-eq-run BUILD=$(REVB) RTL="$(REVB_RTL)" ECO_NETLIST=$(CURDIR)/$(BUILD)/$(ECO_LAST)/srch.v

EQ_DIR ?= $(BUILD)/eq_eco
eco-eq-run:
	@mkdir -p $(EQ_DIR)
	$(call EQUIVALENCE,$(EQ_DIR),$(ECO_NETLIST))

# REVISION B WITHOUT THE MERGE RULE
# Its layout is the floor stage as make revb builds it, the database that the merge stage starts
# from. The stage already ends with fill, antenna repair, the GDS, the routed netlist and the chain
# record, so the revision's folder is a copy of it, and the merge stage's start is not touched.
ROUTED_B_FLOOR := $(BUILD)/revb_floor/final

revb-floor-final:
	@for file in srch.odb srch.def srch.gds srch.v srch.sdc srch_settings.json scan_chains.txt; do \
		test -s $(BUILD)/eco_floor/$$file || { echo "revb-floor-final: $(BUILD)/eco_floor/$$file is missing"; exit 1; }; \
	done
	rm -rf $(ROUTED_B_FLOOR) && mkdir -p $(ROUTED_B_FLOOR)
	cd $(BUILD)/eco_floor && cp srch.odb srch.def srch.gds srch.v srch.sdc srch_settings.json scan_chains.txt $(CURDIR)/$(ROUTED_B_FLOOR)/

signoff-revb-floor: revb-floor-final revb-floor-synth
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/srch_revb_floor.toml -j $(THREADS) --out $(BUILD)/signoff/srch_revb_floor 2>&1 | tee $(BUILD)/signoff/srch_revb_floor.log
	@tail -n 1 $(BUILD)/signoff/srch_revb_floor.log | grep -q '^SIGNOFF PASS' || { echo "sign-off of srch_revb_floor did not pass"; exit 1; }

# The floor stage's routed netlist against the RTL with the floor patch alone.
eco-eq-floor: revb-floor-synth
	$(MAKE) eco-eq-run BUILD=$(BUILD)/revb_floor RTL="$$(echo $(REVB_FLOOR)/rtl/*.sv)" \
		ECO_NETLIST=$(CURDIR)/$(BUILD)/eco_floor/srch.v

four-state-revb-floor: revb-floor-sources
	$(REVB_FLOOR_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb_floor/four_state bash $(REVB_FLOOR)/tb/run_bench.sh team "+test=resets +seed=1"

# Revision A's routed netlist against its RTL (the eq stage proves the placed one).
eq-routed: final synth
	$(MAKE) eco-eq-run EQ_DIR=$(BUILD)/eq_routed ECO_NETLIST=$(CURDIR)/$(BUILD)/final/srch.v

# RELEASE 1.0 LAYOUTS
# Revision B's routed DEF and netlist, and those of the floor stage that it starts from, as release 1.0
# built them at THREADS=8. runs/release-1.0.sha256 was written by make release-hashes on the build of
# that release. Layouts from the mended reset crossing differ: revb-unchanged passes on the build of
# commit 3b3ac3c, and make signoff no longer runs it.
RELEASE_FILES := eco_floor/srch.def eco_floor/srch.v revb/final/srch.def revb/final/srch.v

revb-unchanged:
	@test "$(THREADS)" = 8 || { echo "revb-unchanged: release 1.0 was built at THREADS=8, not $(THREADS)"; exit 1; }
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release-1.0.sha256

release-hashes:
	cd $(BUILD) && sha256sum $(RELEASE_FILES) > $(CURDIR)/runs/release-1.0.sha256

# RELEASED LAYOUTS
# The final DEF and netlist of each of the nine configurations of release 1.6 (revision A, B without
# the merge rule, B, B base, B metal, compact base, compact metal, stepping C and stepping C metal)
# must stay byte for byte those of its build at THREADS=8, as runs/release-1.6.sha256 holds them. make
# released-hashes writes that file once all nine are laid out from the mended reset crossing; until
# then released-unchanged fails. The layouts of releases 1.2 to 1.5 came from the RTL before the mend:
# released-unchanged-1.5 holds a build to their hash files (runs/release-1.3.sha256, 1.4 and 1.5;
# release-1.2.sha256 holds the same five files as 1.3), and it passes on the build of commit 3b3ac3c.
# make signoff no longer runs it.
RELEASED_FILES := final/srch.def final/srch.v revb_floor/final/srch.def revb_floor/final/srch.v \
	revb/final/srch.def revb/final/srch.v revb_spare/final/srch.def revb_spare/final/srch.v \
	revb_metal/final/srch.def revb_metal/final/srch.v compact/base/srch.def compact/base/srch.v \
	compact_metal/final/srch.def compact_metal/final/srch.v revc/routed/srch.def revc/routed/srch.v \
	revc_metal/final/srch.def revc_metal/final/srch.v

released-unchanged:
	@test "$(THREADS)" = 8 || { echo "released-unchanged: release 1.6 was built at THREADS=8, not $(THREADS)"; exit 1; }
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release-1.6.sha256

released-unchanged-1.5:
	@test "$(THREADS)" = 8 || { echo "released-unchanged-1.5: release 1.5 was built at THREADS=8, not $(THREADS)"; exit 1; }
	cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release-1.3.sha256 && sha256sum -c $(CURDIR)/runs/release-1.4.sha256 \
		&& sha256sum -c $(CURDIR)/runs/release-1.5.sha256

released-hashes:
	cd $(BUILD) && sha256sum $(RELEASED_FILES) > $(CURDIR)/runs/release-1.6.sha256

# STEPPING B WITH SPARE CELLS
# Revision B base is the floor stage with a spare pool added (an all-layer step). Its targeted part
# takes the masters and places of the cells that the merge stage adds on the same database, the
# general part clusters of common gates. Revision B metal takes the merge rule on B base by metal
# and vias alone: a trial of the merge stage on B base gives the cells and nets, and each cell is
# mapped onto the nearest free spare of its function. Both start from stages that make revb builds
# beforehand, and do not depend on them, so that an edit of this file does not rebuild them.
SPARE := $(BUILD)/spare_base
METAL := $(BUILD)/spare_metal
SPARE_SCRIPTS := flow/setup.tcl flow/spare_sites.tcl flow/spare_pool.tcl flow/spare_plan.py flow/eco_count.py
METAL_SCRIPTS := flow/setup.tcl flow/spare_trial_start.tcl flow/eco_apply.tcl flow/spare_trial.tcl flow/spare_metal.tcl flow/mask_diff.py
FINISH_SCRIPTS := flow/extract.tcl flow/eco_timing.tcl flow/corner_spef.py flow/gds.py

# $(1): stage folder. Extraction at each corner, timing of both modes, and the GDS.
FINISH_STAGE = export SRCH_IN=$(1)/srch.odb SRCH_OUT=$(1) SRCH_EDITS=; \
	$(call RUN_LAYOUT,$(1)/extract.log,flow/extract.tcl); \
	for pair in $(ECO_MODES); do \
		SRCH_MODE=$${pair%%:*} SRCH_SDC=$${pair\#*:} SRCH_SPEF_DIR=$(1) \
			$(call RUN_LAYOUT,$(1)/timing_$${pair%%:*}.log,flow/eco_timing.tcl); \
	done; \
	$(KLAYOUT_PYTHON) flow/gds.py $(1)/srch.def $(1)/srch.gds > $(1)/gds.log 2>&1 \
		|| { tail -n 25 $(1)/gds.log; exit 1; }; \
	tail -n 1 $(1)/gds.log; \
	cat $(1)/timing_func.txt $(1)/timing_shift.txt

.PHONY: spare-base spare-metal spare-metal-edits revb-spare-final revb-metal-final spare-layouts spare-sites-fault \
	eco-checks-spare eco-checks-metal eco-eq-spare eco-eq-metal four-state-revb-spare four-state-revb-metal spare-picture spare-table-doc

# On B base against the floor stage, and on B metal against B base, where no cell may change.
eco-checks-spare:
	$(MAKE) eco-checks STAGE=spare_base FROM=eco_floor

eco-checks-metal:
	$(MAKE) eco-checks STAGE=spare_metal FROM=spare_base ECO_COUNT_ARGS="--budget 0"

# Each final routed netlist against its patched RTL: the floor patch alone for B base, both patches
# for B metal.
eco-eq-spare: revb-floor-synth
	$(MAKE) eco-eq-run BUILD=$(BUILD)/revb_floor RTL="$$(echo $(REVB_FLOOR)/rtl/*.sv)" \
		ECO_NETLIST=$(CURDIR)/$(SPARE)/srch.v EQ_DIR=$(BUILD)/eq_spare

eco-eq-metal: revb-synth
	$(MAKE) eco-eq-run BUILD=$(REVB) RTL="$(REVB_RTL)" ECO_NETLIST=$(CURDIR)/$(METAL)/srch.v EQ_DIR=$(BUILD)/eq_metal

# The four-state reset run of each revision's RTL, in a folder of its own.
four-state-revb-spare: revb-floor-sources
	$(REVB_FLOOR_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb_spare/four_state bash $(REVB_FLOOR)/tb/run_bench.sh team "+test=resets +seed=1"

four-state-revb-metal: revb-sources
	$(REVB_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/revb_metal/four_state bash $(REVB)/src/tb/run_bench.sh team "+test=resets +seed=1"

# The pool's start is the floor stage, or on the compact derivative its own routed layout
# (SPARE_FROM=final, whose chain record is the stitch's).
SPARE_FROM ?= eco_floor
SPARE_START := $(BUILD)/$(SPARE_FROM)
# The targeted part comes from the merge stage's DEF; stepping C's general pool has none
# (SPARE_PATCH= SPARE_PLAN_ARGS=--general).
SPARE_PATCH ?= $(BUILD)/eco_merge/srch.def
SPARE_PLAN_ARGS ?= --patch $(SPARE_PATCH)

spare-base:
	@for file in $(SPARE_START)/srch.odb $(SPARE_START)/srch.def $(call chains_of,$(SPARE_FROM)) $(SPARE_PATCH); do \
		test -s $$file || { echo "spare-base: $$file is missing: make revb first"; exit 1; }; \
	done
	$(call stage,spare_base,$(SPARE_SCRIPTS) $(FINISH_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(SPARE_START)/srch.odb $(SPARE_PATCH) $(call chains_of,$(SPARE_FROM)),THREADS=$(THREADS),\
		python3 flow/spare_plan.py --start $(SPARE_START)/srch.def $(SPARE_PLAN_ARGS) \
			--lib $(word 1,$(SLOW_LIBS)) --out $(SPARE)/plan.txt; \
		export SRCH_IN=$(SPARE_START)/srch.odb SRCH_OUT=$(SPARE) SRCH_PLAN=$(SPARE)/plan.txt; \
		$(call RUN_LAYOUT,$(SPARE)/spare.log,flow/spare_pool.tcl); \
		cp $(call chains_of,$(SPARE_FROM)) $(SPARE)/scan_chains.txt; \
		$(call FINISH_STAGE,$(SPARE)); \
		python3 flow/mask_diff.py $(SPARE_START)/srch.def $(SPARE)/srch.def --out $(SPARE)/masks.txt | tail -n 3; \
		cat $(SPARE)/spare_report.txt)

# The merge rule's patch against B base's netlist, proved equal to revision B's RTL.
spare-metal-edits:
	@test -s $(SPARE)/srch.v || { echo "$(SPARE)/srch.v is missing: make spare-base first"; exit 1; }
	$(MAKE) revb-synth BUILD=$(ECO)/merge
	$(ECO_MERGE) $(ECO_MERGE_ARGS) --start $(SPARE)/srch.v --new $(ECO)/merge/revb/synth/srch.v --out $(ECO)/merge_spare
	$(MAKE) eco-equivalence BUILD=$(ECO)/merge/revb RTL="$$(echo $(ECO)/merge/revb/src/rtl/*.sv)" \
		ECO_NETLIST=$(ECO)/merge_spare/srch.v ECO_PROOF=$(ECO)/merge_spare/eq

spare-metal:
	@for file in $(SPARE)/srch.odb $(SPARE)/srch.def $(SPARE)/scan_chains.txt $(ECO)/merge_spare/edits.tcl; do \
		test -s $$file || { echo "spare-metal: $$file is missing"; exit 1; }; \
	done
	$(call stage,spare_metal,$(METAL_SCRIPTS) $(FINISH_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(SPARE)/srch.odb $(SPARE)/scan_chains.txt $(ECO)/merge_spare/edits.tcl,THREADS=$(THREADS),\
		export SRCH_IN=$(SPARE)/srch.odb SRCH_OUT=$(METAL)/trial; \
		$(call RUN_LAYOUT,$(METAL)/trial_start.log,flow/spare_trial_start.tcl); \
		export SRCH_IN=$(METAL)/trial/trial_start.odb SRCH_EDITS=$(ECO)/merge_spare/edits.tcl \
			SRCH_CHAINS=$(SPARE)/scan_chains.txt SRCH_TRIAL=1; \
		$(call RUN_LAYOUT,$(METAL)/trial.log,flow/eco_apply.tcl); \
		grep -E '^trial ' $(METAL)/trial.log; \
		export SRCH_IN=$(SPARE)/srch.odb SRCH_OUT=$(METAL) SRCH_TRIAL= SRCH_TRIAL_RESULT=$(METAL)/trial/trial.txt; \
		$(call RUN_LAYOUT,$(METAL)/metal.log,flow/spare_metal.tcl); \
		cp $(SPARE)/scan_chains.txt $(METAL)/scan_chains.txt; \
		$(call FINISH_STAGE,$(METAL)); \
		python3 flow/mask_diff.py $(SPARE)/srch.def $(METAL)/srch.def --out $(METAL)/masks.txt; \
		head -n 8 $(METAL)/eco_report.txt)

# Each revision's routed folder, where its sign-off configuration and views look for it.
ROUTED_B-spare := $(BUILD)/revb_spare/final
ROUTED_B-metal := $(BUILD)/revb_metal/final
STAGE_FILES := srch.odb srch.def srch.gds srch.v srch.sdc srch_settings.json scan_chains.txt

revb-spare-final:
	$(call COPY_FINAL,$(SPARE),$(ROUTED_B-spare))

revb-metal-final:
	$(call COPY_FINAL,$(METAL),$(ROUTED_B-metal))

COPY_FINAL = for file in $(STAGE_FILES); do \
		test -s $(1)/$$file || { echo "$(1)/$$file is missing"; exit 1; }; \
	done; \
	rm -rf $(2) && mkdir -p $(2); \
	cd $(1) && cp $(STAGE_FILES) $(CURDIR)/$(2)/

spare-layouts:
	$(MAKE) spare-base
	$(MAKE) spare-metal-edits
	$(MAKE) spare-metal
	$(MAKE) revb-spare-final
	$(MAKE) revb-metal-final

# The site map must refuse a place once a Metal1 wire or a Via1 lies on it.
spare-sites-fault:
	@mkdir -p $(BUILD)/spare_sites_fault
	export SRCH_IN=$(SPARE_START)/srch.odb; \
		$(call RUN_LAYOUT,$(BUILD)/spare_sites_fault/fault.log,tests/spare_sites_fault.tcl)
	@grep -E '^(site map|planted|MISS)' $(BUILD)/spare_sites_fault/fault.log

# B metal with used spares in highlight group 0 and unused ones in group 1, the whole block and the
# east region. doc/images/srch_revb_metal_spares*.png are copies of these.
spare-picture:
	@mkdir -p $(BUILD)/spare_picture
	export SRCH_IN=$(METAL)/srch.def SRCH_OUT=$(BUILD)/spare_picture QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/spare_picture.tcl > $(BUILD)/spare_picture/picture.log 2>&1 \
			|| { tail -n 25 $(BUILD)/spare_picture/picture.log; exit 1; }
	@grep '^spares:' $(BUILD)/spare_picture/picture.log

# The pool by region and type, used and left after the merge rule. doc/spare_pool.rst, which the
# integration notes include, is written from the clean-checkout run that the README names.
RUN ?= working build
SPARE_TABLE ?= doc/spare_pool.rst
spare-table-doc:
	python3 flow/spare_table.py --pool $(SPARE)/spare_cells.txt --metal $(METAL)/srch.def --run "$(RUN)" \
		--out $(SPARE_TABLE)

# COMPACT DERIVATIVE
# Stepping B base's function laid out anew in the 2,200 x 1,400 um slot of the cost-down chip. The
# floor-only netlist goes through the layout stages in build/compact with the derivative's own
# floorplan, grid and placement scripts (flow/compact). The merge rule's trial on that layout gives
# the pool's targeted part; the pool makes compact base, and the merge rule by metal compact metal,
# by the stages of B base and B metal. Revision A's folders are not touched. The merge rule's patch
# script draws 30% of its words with one field of bits drawn anew, since this netlist has partial
# energy compares that pass for whole ones on the default draws.
COMPACT := $(BUILD)/compact
COMPACT_TARGETS := flow/compact/floorplan_targets.json
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT) SYNTH_NETLIST=$(CURDIR)/$(BUILD)/revb_floor/synth/srch.v FLOORPLAN_DEPENDS= \
	FLOORPLAN_TCL=flow/compact/floorplan.tcl PDN_TCL=flow/compact/pdn.tcl PLACE_TCL=flow/compact/place.tcl \
	MERGE_START=final SPARE_FROM=final FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)" \
	ECO_MERGE_ARGS="--folded-compares --fields 0.3"
# The floorplan check holds the derivative to its own targets and to revision A's pin order.
COMPACT_FLOORPLAN_ARGS = --targets $(COMPACT_TARGETS) --order-of $(CURDIR)/$(BUILD)/final/srch.def
ROUTED_compact := $(COMPACT)/base
ROUTED_compact-metal := $(BUILD)/compact_metal/final

.PHONY: released-unchanged released-unchanged-1.5 released-hashes ci-compact compact-layout compact-layouts compact-base-final compact-metal-final check-floorplan-compact \
	floorplan-fault-compact compact-regions eco-checks-compact eco-checks-compact-metal eq-compact eq-compact-metal \
	four-state-compact four-state-compact-metal spare-sites-fault-compact compact-picture compact-spare-picture \
	compare-views-compact compare-views-compact-doc compact-table compact-table-doc compact-spare-table-doc

compact-layout: revb-floor-synth
	$(COMPACT_MAKE) gds

compact-layouts: compact-layout
	$(MAKE) revb-synth BUILD=$(ECO)/merge
	$(COMPACT_MAKE) eco-merge-edits
	$(COMPACT_MAKE) eco-stage STAGE=eco_merge FROM=final
	$(COMPACT_MAKE) spare-base
	$(COMPACT_MAKE) spare-metal-edits
	$(COMPACT_MAKE) spare-metal
	$(MAKE) compact-base-final
	$(MAKE) compact-metal-final

compact-base-final:
	$(call COPY_FINAL,$(COMPACT)/spare_base,$(ROUTED_compact))

compact-metal-final:
	$(call COPY_FINAL,$(COMPACT)/spare_metal,$(ROUTED_compact-metal))

# The floorplan and scan targets with the derivative's own settings, on its layout before the pool,
# and each of them seen to fail on its fault: a die wider or taller than the slot, revision A's
# layout against the derivative's targets, and two report pins out of revision A's order.
check-floorplan-compact:
	@mkdir -p $(COMPACT)/check_floorplan
	python3 flow/check_floorplan.py $(COMPACT)/final/srch.def --chains $(COMPACT)/place/scan_chains.txt \
		$(COMPACT_FLOORPLAN_ARGS) | tee $(COMPACT)/check_floorplan/check.log

floorplan-fault-compact:
	FLOORPLAN_TARGETS=$(COMPACT_TARGETS) FLOORPLAN_REFERENCE=$(BUILD)/final/srch.def \
		sh tests/floorplan_fault.sh $(COMPACT)/final/srch.def $(COMPACT)/place/scan_chains.txt

# CI: the derivative placed from the floor-only netlist, with its floorplan check and faults against
# revision A's placement, which ci-flow builds.
ci-compact: revb-floor-synth
	$(COMPACT_MAKE) place
	python3 flow/check_floorplan.py $(COMPACT)/place/srch.def --targets $(COMPACT_TARGETS) --order-of $(BUILD)/place/srch.def
	FLOORPLAN_TARGETS=$(COMPACT_TARGETS) FLOORPLAN_REFERENCE=$(BUILD)/place/srch.def sh tests/floorplan_fault.sh $(COMPACT)/place/srch.def

# Cell density and global-route congestion per region, at placement and on each routed layout.
REGIONS_OF ?= $(COMPACT)/place
compact-regions:
	@mkdir -p $(REGIONS_OF)/regions
	export SRCH_IN=$(REGIONS_OF)/srch.odb SRCH_OUT=$(REGIONS_OF)/regions; \
		$(call RUN_LAYOUT,$(REGIONS_OF)/regions/regions.log,flow/compact/regions.tcl)
	@grep -E 'GRT-0018|GRT-9011|global route: not run' $(REGIONS_OF)/regions/regions.log

# Own checks of compact base against its layout before the pool, and of compact metal against
# compact base, where no cell may change.
eco-checks-compact:
	$(COMPACT_MAKE) eco-checks STAGE=spare_base FROM=final

eco-checks-compact-metal:
	$(COMPACT_MAKE) eco-checks STAGE=spare_metal FROM=spare_base ECO_COUNT_ARGS="--budget 0"

eq-compact: revb-floor-synth
	$(MAKE) eco-eq-run BUILD=$(BUILD)/revb_floor RTL="$$(echo $(REVB_FLOOR)/rtl/*.sv)" \
		ECO_NETLIST=$(CURDIR)/$(ROUTED_compact)/srch.v EQ_DIR=$(BUILD)/eq_compact

eq-compact-metal: revb-synth
	$(MAKE) eco-eq-run BUILD=$(REVB) RTL="$(REVB_RTL)" ECO_NETLIST=$(CURDIR)/$(ROUTED_compact-metal)/srch.v \
		EQ_DIR=$(BUILD)/eq_compact_metal

four-state-compact: revb-floor-sources
	$(REVB_FLOOR_BENCH_ENV) TB_WORK=$(CURDIR)/$(COMPACT)/four_state bash $(REVB_FLOOR)/tb/run_bench.sh team "+test=resets +seed=1"

four-state-compact-metal: revb-sources
	$(REVB_BENCH_ENV) TB_WORK=$(CURDIR)/$(BUILD)/compact_metal/four_state bash $(REVB)/src/tb/run_bench.sh team "+test=resets +seed=1"

spare-sites-fault-compact:
	$(COMPACT_MAKE) spare-sites-fault

# doc/images/srch_compact*.png are copies of these.
compact-picture:
	@mkdir -p $(COMPACT)/picture
	export SRCH_IN=$(ROUTED_compact)/srch.def SRCH_OUT=$(COMPACT)/picture QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT)/picture/picture.log 2>&1 \
			|| { tail -n 25 $(COMPACT)/picture/picture.log; exit 1; }

compact-spare-picture:
	$(COMPACT_MAKE) spare-picture SRCH_PICTURE_AREA="1700 400 2200 950"

# The two compact abstracts must be identical. Their slow models are compared with each other and
# with those of B base and B metal, which have revision A's outline.
compare-views-compact:
	@mkdir -p $(COMPARE_VIEWS)
	python3 flow/compare_views.py --rev compact=$(BUILD)/views/compact --rev compact-metal=$(BUILD)/views/compact-metal \
		--corner slow --out $(COMPARE_VIEWS)/compact_pair.rst --title "Compact base and compact metal" \
		--made-by "make compare-views-compact"
	python3 flow/compare_views.py --rev B-spare=$(BUILD)/views/B-spare --rev compact=$(BUILD)/views/compact \
		--corner slow --outlines-differ --out $(COMPARE_VIEWS)/compact_base.rst --title "B base and compact base" \
		--made-by "make compare-views-compact"
	python3 flow/compare_views.py --rev B-metal=$(BUILD)/views/B-metal --rev compact-metal=$(BUILD)/views/compact-metal \
		--corner slow --outlines-differ --out $(COMPARE_VIEWS)/compact_metal.rst --title "B metal and compact metal" \
		--made-by "make compare-views-compact"

compare-views-compact-doc: compare-views-compact
	cat $(COMPARE_VIEWS)/compact_pair.rst <(echo) $(COMPARE_VIEWS)/compact_base.rst <(echo) \
		$(COMPARE_VIEWS)/compact_metal.rst > doc/views_compare_compact.rst

# The compact pool by region and type, used and left after the merge rule, for the integration notes
# (doc/spare_pool_compact.rst, from the clean-checkout run that the README names).
compact-spare-table-doc:
	$(COMPACT_MAKE) spare-table-doc SPARE_TABLE=doc/spare_pool_compact.rst RUN="$(RUN)"

# B base against compact base and B metal against compact metal, from the sign-off reports, the
# layouts, the region report of each routed layout, the clock figures of its checks and the routing
# stage's global route. doc/compact_compare.rst is a copy of its table from the run that the README
# names (make compact-table-doc).
COMPACT_TABLE_REVS = B_base:$(BUILD)/signoff/srch_revb_spare/report.json:$(ROUTED_B-spare)/srch.def:$(ROUTED_B-spare)/regions/regions.txt:$(SPARE)/clock_figures.log:$(BUILD)/route/route.log \
	B_metal:$(BUILD)/signoff/srch_revb_metal/report.json:$(ROUTED_B-metal)/srch.def:$(ROUTED_B-metal)/regions/regions.txt:$(METAL)/clock_figures.log:$(BUILD)/route/route.log \
	compact_base:$(BUILD)/signoff/srch_compact/report.json:$(ROUTED_compact)/srch.def:$(ROUTED_compact)/regions/regions.txt:$(COMPACT)/spare_base/clock_figures.log:$(COMPACT)/route/route.log \
	compact_metal:$(BUILD)/signoff/srch_compact_metal/report.json:$(ROUTED_compact-metal)/srch.def:$(ROUTED_compact-metal)/regions/regions.txt:$(COMPACT)/spare_metal/clock_figures.log:$(COMPACT)/route/route.log

compact-table:
	@for folder in $(ROUTED_B-spare) $(ROUTED_B-metal) $(ROUTED_compact) $(ROUTED_compact-metal); do \
		$(MAKE) compact-regions REGIONS_OF=$$folder > /dev/null || exit 1; \
	done
	python3 flow/compact_table.py $(foreach rev,$(COMPACT_TABLE_REVS),--rev $(rev)) \
		--pair B_base compact_base --pair B_metal compact_metal --run "$(RUN)" \
		--title "Stepping B and the compact derivative compared" --out $(BUILD)/compact_compare.rst

compact-table-doc: compact-table
	cp $(BUILD)/compact_compare.rst doc/compact_compare.rst

# STEPPING C
# Revision B's function synthesized whole at clk_core 8.138 ns (122.88 MHz) from a copy of revision
# B's RTL (REVC_ECOS adds stepping C's own patch when it has one), and laid out anew in build/revc
# by revision A's floorplan, grid, placement, tree and routing scripts with stepping C's own SDC.
# Revision A's folders are not touched.
REVC := $(BUILD)/revc
REVC_ECOS ?=
REVC_FUNC_SDC := constraints/srch_revc_func.sdc
REVC_SHIFT_SDC := constraints/srch_revc_shift.sdc
REVC_RTL = $(sort $(wildcard $(REVC)/src/rtl/*.sv))
REVC_MAKE = $(MAKE) BUILD=$(REVC) RTL="$(REVC_RTL)" FUNC_SDC=$(REVC_FUNC_SDC) SHIFT_SDC=$(REVC_SHIFT_SDC) \
	SPARE_FROM=final SPARE_PATCH= SPARE_PLAN_ARGS=--general FLOORPLAN_ARGS="--order-of $(CURDIR)/$(BUILD)/final/srch.def"
ROUTED_C := $(REVC)/routed

.PHONY: revc-sources revc-synth revc-layout revc-layouts revc-final eco-checks-revc eq-revc four-state-revc \
	spare-sites-fault-revc revc-feed-points revc-picture revc-spare-picture compare-views-C compare-views-C-doc \
	revc-table revc-table-doc revb-at-8138 revc-spare-table-doc spare-flops-fault-revc ci-revc path-classes-revc

revc-sources:
	$(MAKE) revb-sources REVB_ECOS="floor merge $(REVC_ECOS)" REVB_NAME=revc

revc-synth: revc-sources
	$(REVC_MAKE) synth

revc-layout: revc-synth
	$(REVC_MAKE) gds

# The general pool on the routed layout by B base's stage, and the signed-off folder.
revc-layouts: revc-layout
	$(REVC_MAKE) spare-base
	$(MAKE) revc-final

revc-final:
	$(call COPY_FINAL,$(REVC)/spare_base,$(ROUTED_C))

# OWN CHECKS OF STEPPING C
# On the signed-off layout against the layout before the pool: the pool's cell count within 1% and
# no old cell moved, macros, pins, grid and clock tree as they were, the floorplan and scan targets
# with revision A's settings and pin order, a shift through every chain of its netlist, and the clock
# figures at every corner and in every region on its own extraction.
eco-checks-revc:
	$(REVC_MAKE) eco-checks STAGE=spare_base FROM=final

# The routed netlist against revision B's RTL, with the hints of stepping C's synthesis.
eq-revc: revb-sources
	$(MAKE) eco-eq-run BUILD=$(REVC) RTL="$(REVB_RTL)" ECO_NETLIST=$(CURDIR)/$(ROUTED_C)/srch.v EQ_DIR=$(BUILD)/eq_revc

four-state-revc: revc-sources
	TB_ROOT=$(CURDIR) TB_DESIGN=designs/srch_revc.json TB_JOBS=$(THREADS) TB_WORK=$(CURDIR)/$(REVC)/four_state \
		bash $(REVC)/src/tb/run_bench.sh team "+test=resets +seed=1"

spare-sites-fault-revc:
	$(REVC_MAKE) spare-sites-fault

# The sign-off feed points written from stepping C's DEF must be revision A's (signoff/srch_power.toml).
revc-feed-points:
	@mkdir -p $(REVC)/power
	python3 flow/power_sources.py $(ROUTED_C)/srch.def $(REVC)/power/srch_power.toml
	diff <(tail -n +2 signoff/srch_power.toml) <(tail -n +2 $(REVC)/power/srch_power.toml)
	@echo "feed points: stepping C's equal revision A's"

# doc/images/srch_revc_*.png are copies of these.
revc-picture:
	@mkdir -p $(REVC)/picture
	export SRCH_IN=$(ROUTED_C)/srch.def SRCH_OUT=$(REVC)/picture QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(REVC)/picture/picture.log 2>&1 \
			|| { tail -n 25 $(REVC)/picture/picture.log; exit 1; }

revc-spare-picture:
	$(REVC_MAKE) spare-picture METAL=$(ROUTED_C)

# Stepping C's views with its own SDC; its abstract must equal revision A's, and its slow model is
# compared with revision B's.
ROUTED_DEPENDS_C ?=
views-C: FUNC_SDC := $(REVC_FUNC_SDC)
views-C: SHIFT_SDC := $(REVC_SHIFT_SDC)
views-C: export SRCH_SDC := $(REVC_FUNC_SDC)

compare-views-C:
	@mkdir -p $(COMPARE_VIEWS)
	python3 flow/compare_views.py --rev A=$(BUILD)/views/A --rev C=$(BUILD)/views/C \
		--corner slow --out $(COMPARE_VIEWS)/revc_abstract.rst --title "Revision A and stepping C" \
		--made-by "make compare-views-C"
	python3 flow/compare_views.py --rev B=$(BUILD)/views/B --rev C=$(BUILD)/views/C \
		--corner slow --out $(COMPARE_VIEWS)/revc_revb.rst --title "Revision B and stepping C" \
		--made-by "make compare-views-C"

compare-views-C-doc: compare-views-C
	cat $(COMPARE_VIEWS)/revc_revb.rst <(echo) $(COMPARE_VIEWS)/revc_abstract.rst > doc/views_compare_revc.rst

# Revision B against stepping C, from the sign-off reports, the layouts, the region report of each
# routed layout, the clock figures of its checks and the routing stage's global route.
# doc/revc_compare.rst is a copy of its table from the run that the README names.
REVC_TABLE_REVS = B:$(BUILD)/signoff/srch_revb/report.json:$(ROUTED_B)/srch.def:$(ROUTED_B)/regions/regions.txt:$(BUILD)/eco_merge/clock_figures.log:$(BUILD)/route/route.log \
	C:$(BUILD)/signoff/srch_revc/report.json:$(ROUTED_C)/srch.def:$(ROUTED_C)/regions/regions.txt:$(REVC)/spare_base/clock_figures.log:$(REVC)/route/route.log

revc-table:
	@for folder in $(ROUTED_B) $(ROUTED_C); do \
		$(MAKE) compact-regions REGIONS_OF=$$folder > /dev/null || exit 1; \
	done
	python3 flow/compact_table.py $(foreach rev,$(REVC_TABLE_REVS),--rev $(rev)) \
		--pair B C --run "$(RUN)" --title "Revision B and stepping C compared" --made-by "make revc-table" --cell-counts \
		--out $(BUILD)/revc_compare.rst

revc-table-doc: revc-table
	cp $(BUILD)/revc_compare.rst doc/revc_compare.rst

revc-spare-table-doc:
	python3 flow/spare_table.py --general --pool $(REVC)/spare_base/spare_cells.txt --metal $(ROUTED_C)/srch.def \
		--run "$(RUN)" --out doc/spare_pool_revc.rst

# STEPPING B AT 122.88 MHZ
# Revision B's and B metal's routed layouts timed with stepping C's limits and SDC by the sign-off
# command's timing checks. A record of whether stepping B parts run at the faster clock, not a
# sign-off: its verdict is written down and does not fail make signoff.
REVB_8138_CHECKS := design,parasitics,slack,corners,constrained,clocks,exceptions,sdc,electrical
revb-at-8138:
	@mkdir -p $(BUILD)/signoff
	@for config in srch_revb_8138 srch_revb_metal_8138; do \
		signoff run runs/timing_8138/$$config.toml -j $(THREADS) --only $(REVB_8138_CHECKS) \
			--out $(BUILD)/signoff/$$config > $(BUILD)/signoff/$$config.log 2>&1 || true; \
		grep -E '^(PASS|FAIL|ERROR) +(slack|corners|constrained|clocks)|^SIGNOFF' $(BUILD)/signoff/$$config.log \
			|| { echo "$$config: no verdict"; tail -n 5 $(BUILD)/signoff/$$config.log; exit 1; }; \
	done

# Each check that leaves out tied spare flip-flops must count one again once an input is untied.
spare-flops-fault-revc:
	SRCH_SDC=$(REVC_FUNC_SDC) sh tests/spare_flops_fault.sh "$(LAYOUT)" $(REVC)/spare_base $(REVC)/spare_base

# CI: stepping C synthesized at 8.138 ns and placed, with revision A's floorplan targets and pin order.
ci-revc: revc-synth
	$(REVC_MAKE) place
	python3 flow/check_floorplan.py $(REVC)/place/srch.def --order-of $(BUILD)/place/srch.def

# Worst setup path by class on a routed layout at the slow corner with its own extraction, and the
# list loop's worst path in full: stepping C, and revision B at 8.138 ns with stepping C's SDC.
path-classes-revc:
	export SRCH_IN=$(ROUTED_C)/srch.odb SRCH_SPEF_DIR=$(REVC)/spare_base SRCH_OUT=$(REVC)/path_classes SRCH_SDC=$(REVC_FUNC_SDC); \
		$(call RUN_LAYOUT,$(REVC)/path_classes.log,flow/path_classes.tcl)
	export SRCH_IN=$(ROUTED_B)/srch.odb SRCH_SPEF_DIR=$(BUILD)/eco_merge SRCH_OUT=$(REVB)/path_classes_8138 SRCH_SDC=$(REVC_FUNC_SDC); \
		$(call RUN_LAYOUT,$(REVB)/path_classes_8138.log,flow/path_classes.tcl)

# STEPPING C METAL
# The report's OVERFLOW flag (bit 54) on stepping C's routed database by metal and vias alone: one
# spare flop and pooled gates of the path list's and the report's clusters are wired in, and only
# the new connections are routed, with every other wire held. The RTL is stepping C's with
# eco/overflow_rtl.patch, synthesized in build/revc_metal as the equivalence reference.
REVCM := $(BUILD)/revc_metal
REVCM_STAGE := $(REVCM)/stage
ROUTED_C-metal := $(REVCM)/final
REVCM_RTL = $(sort $(wildcard $(REVCM)/src/rtl/*.sv))
REVCM_MAKE = $(MAKE) BUILD=$(REVCM) RTL="$(REVCM_RTL)" FUNC_SDC=$(REVC_FUNC_SDC) SHIFT_SDC=$(REVC_SHIFT_SDC)
# The used flop takes the name that synthesis of the patched RTL gives the register, and its
# output net the register's name.
REVCM_REGISTER := u_pathlist.overflow_q$$_DFFE_PP0P_
REVCM_SCRIPTS := flow/setup.tcl flow/eco_rectify.py flow/eco_merge_points.py flow/overflow_points.py \
	flow/overflow_metal.tcl flow/trim_def.py flow/overflow_route.tcl flow/splice_def.py flow/overflow_finish.tcl \
	flow/mask_count.py flow/mask_diff.py flow/cells_unchanged.py
# The new wiring's layers, and the masks that it may change. A branch of a net with wiring above
# Metal3 is routed up to Metal3 too, from its anchor pin with its old wiring held (runs/ has the
# attempts).
REVCM_LAYERS := Metal1-Metal3
REVCM_MASKS := Metal1,Via1,Metal2,Via2,Metal3
REVCM_ENV = SRCH_THREADS=$(THREADS) SRCH_SDC=$(REVC_FUNC_SDC) SRCH_LAYERS=$(REVCM_LAYERS) \
	SRCH_TOP_LAYER=$(lastword $(subst -, ,$(REVCM_LAYERS))) SRCH_ROUTE_MODE=held SRCH_ROUTE_NETS=$(REVCM_STAGE)/route_nets.txt

.PHONY: revc-metal-sources revc-metal-synth revc-metal-stage revc-metal-final revc-metal-layouts eco-checks-revc-metal \
	cells-unchanged-revc-metal masks-revc-metal revc-metal-faults eq-revc-metal four-state-revc-metal \
	spare-sites-fault-revc-metal revc-metal-feed-points revc-metal-picture revc-metal-picture-doc compare-views-C-metal \
	path-classes-revc-metal bench-revc-metal tb-revc-metal compare-views-C-metal-doc overflow-premises overflow-premises-fault

revc-metal-sources:
	$(MAKE) revb-sources REVB_ECOS="floor merge overflow" REVB_NAME=revc_metal

revc-metal-synth: revc-metal-sources
	$(REVCM_MAKE) synth

# Points, edits, the trim of the nets that lose a pin, the routing pass spliced into the DEF, the checks and the database, then extraction, timing, the GDS and the
# masks against stepping C.
revc-metal-stage: FUNC_SDC := $(REVC_FUNC_SDC)
revc-metal-stage: SHIFT_SDC := $(REVC_SHIFT_SDC)
revc-metal-stage:
	@for file in srch.odb srch.def srch.v srch.gds scan_chains.txt srch_settings.json; do \
		test -s $(ROUTED_C)/$$file || { echo "revc-metal-stage: $(ROUTED_C)/$$file is missing"; exit 1; }; \
	done
	$(call stage,revc_metal/stage,$(REVCM_SCRIPTS) $(FINISH_SCRIPTS) $(REVC_FUNC_SDC) $(REVC_SHIFT_SDC) \
		$(addprefix $(ROUTED_C)/,srch.odb srch.def srch.v srch.gds scan_chains.txt srch_settings.json),THREADS=$(THREADS),\
		python3 flow/overflow_points.py --start $(ROUTED_C)/srch.v $(addprefix --lib ,$(SLOW_LIBS)) \
			--out $(REVCM_STAGE)/points.txt > $(REVCM_STAGE)/points.log || { tail -n 5 $(REVCM_STAGE)/points.log; exit 1; }; \
		export $(REVCM_ENV); \
		SRCH_IN=$(ROUTED_C)/srch.odb SRCH_OUT=$(REVCM_STAGE)/edit SRCH_POINTS=$(REVCM_STAGE)/points.txt \
			SRCH_CHAINS=$(ROUTED_C)/scan_chains.txt SRCH_REGISTER='$(REVCM_REGISTER)' \
			$(call RUN_LAYOUT,$(REVCM_STAGE)/edit.log,flow/overflow_metal.tcl); \
		python3 flow/trim_def.py $(REVCM_STAGE)/edit/edited.def $(REVCM_STAGE)/edit/trim_pins.txt \
			--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(REVCM_STAGE)/trimmed.def \
			--route-nets $(REVCM_STAGE)/edit/route_nets.txt --route-out $(REVCM_STAGE)/route_nets.txt || exit 1; \
		SRCH_PASS=shallow SRCH_EDITED_DEF=$(REVCM_STAGE)/trimmed.def SRCH_OUT=$(REVCM_STAGE)/shallow \
			$(call RUN_LAYOUT,$(REVCM_STAGE)/route_shallow.log,flow/overflow_route.tcl); \
		python3 flow/splice_def.py $(REVCM_STAGE)/trimmed.def $(REVCM_STAGE)/shallow/routed_nets.def \
			$(REVCM_STAGE)/shallow/routed.txt --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
			--out $(REVCM_STAGE)/spliced_shallow.def || exit 1; \
		SRCH_SPLICED_DEF=$(REVCM_STAGE)/spliced_shallow.def SRCH_SETTINGS=$(ROUTED_C)/srch_settings.json SRCH_OUT=$(REVCM_STAGE) \
			$(call RUN_LAYOUT,$(REVCM_STAGE)/finish.log,flow/overflow_finish.tcl); \
		cp $(REVCM_STAGE)/edit/scan_chains.txt $(REVCM_STAGE)/scan_chains.txt; \
		$(call FINISH_STAGE,$(REVCM_STAGE)); \
		head -n 11 $(REVCM_STAGE)/edit/edits.txt; \
		cat $(REVCM_STAGE)/finish.txt; \
		python3 flow/mask_diff.py $(ROUTED_C)/srch.def $(REVCM_STAGE)/srch.def --out $(REVCM_STAGE)/mask_diff.txt | tail -n 3; \
		$(KLAYOUT_PYTHON) flow/mask_count.py $(ROUTED_C)/srch.gds $(REVCM_STAGE)/srch.gds --allow $(REVCM_MASKS) \
			--threads $(THREADS) --out $(REVCM_STAGE)/masks.txt)

revc-metal-final:
	$(call COPY_FINAL,$(REVCM_STAGE),$(ROUTED_C-metal))

revc-metal-layouts: revc-metal-synth
	$(MAKE) revc-metal-stage
	$(MAKE) revc-metal-final

# OWN CHECKS OF STEPPING C METAL
# The ECO checks against stepping C: the cell count takes the used flop, which changes its name, as
# one cell removed and one added, so its budget is 2; the exact check of every cell's master and
# place with the rename is cells-unchanged-revc-metal. The masks check fails on any mask outside
# REVCM_MASKS.
eco-checks-revc-metal:
	$(MAKE) eco-checks STAGE=revc_metal/stage FROM=revc/routed ECO_COUNT_ARGS="--budget 2" \
		FUNC_SDC=$(REVC_FUNC_SDC) SHIFT_SDC=$(REVC_SHIFT_SDC) FLOORPLAN_ARGS="--order-of $(CURDIR)/$(BUILD)/final/srch.def"

cells-unchanged-revc-metal:
	python3 flow/cells_unchanged.py $(ROUTED_C)/srch.def $(ROUTED_C-metal)/srch.def \
		--rename $$(sed -n 's/^flop: \([^ ]*\) as \([^ ]*\),.*/\1=\2/p' $(REVCM_STAGE)/edit/edits.txt)

masks-revc-metal:
	$(KLAYOUT_PYTHON) flow/mask_count.py $(ROUTED_C)/srch.gds $(ROUTED_C-metal)/srch.gds --allow $(REVCM_MASKS) \
		--threads $(THREADS)

# Both own checks of the stage on bad inputs: a cell moved by one site, and a box on Metal5.
revc-metal-faults:
	sh tests/metal_stage_faults.sh "$(KLAYOUT_PYTHON)" $(ROUTED_C) $(ROUTED_C-metal) $(REVCM)/faults $(REVCM_MASKS)

# The sign-off command's function checks on stepping C metal's patched RTL and bench, and the same
# bench in the simulator. Its Verilator pass runs once, with the OVERFLOW monitor bound into the path
# list (make overflow-premises), which judges every run as run_bench.sh does and fails on any miss.
bench-revc-metal: revc-metal-sources
	signoff run signoff/srch_revc_metal.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff/bench_revc_metal

tb-revc-metal: revc-metal-sources
	TB_ROOT=$(CURDIR) TB_DESIGN=designs/srch_revc_metal.json TB_JOBS=$(THREADS) TB_WORK=$(CURDIR)/$(REVCM)/tb \
		bash $(REVCM)/src/tb/run_bench.sh team

# The premises of the two surviving faults of the OVERFLOW register, counted by a monitor bound into
# the path list over the bench's Verilator runs, and two planted RTL faults that must make it fail.
overflow-premises: revc-metal-sources
	@mkdir -p $(REVCM)/premises
	TB_JOBS=$(THREADS) bash tests/overflow_premises.sh $(REVCM)/premises

overflow-premises-fault: revc-metal-sources
	@mkdir -p $(REVCM)/premises_fault
	TB_JOBS=$(THREADS) bash tests/overflow_premises.sh $(REVCM)/premises_fault --faults

eq-revc-metal: revc-metal-synth
	$(MAKE) eco-eq-run BUILD=$(REVCM) RTL="$(REVCM_RTL)" ECO_NETLIST=$(CURDIR)/$(ROUTED_C-metal)/srch.v EQ_DIR=$(BUILD)/eq_revc_metal

four-state-revc-metal: revc-metal-sources
	TB_ROOT=$(CURDIR) TB_DESIGN=designs/srch_revc_metal.json TB_JOBS=$(THREADS) TB_WORK=$(CURDIR)/$(REVCM)/four_state \
		bash $(REVCM)/src/tb/run_bench.sh team "+test=resets +seed=1"

spare-sites-fault-revc-metal:
	$(MAKE) spare-sites-fault SPARE_START=$(ROUTED_C-metal) BUILD=$(REVCM)

revc-metal-feed-points:
	@mkdir -p $(REVCM)/power
	python3 flow/power_sources.py $(ROUTED_C-metal)/srch.def $(REVCM)/power/srch_power.toml
	diff <(tail -n +2 signoff/srch_power.toml) <(tail -n +2 $(REVCM)/power/srch_power.toml)
	@echo "feed points: stepping C metal's equal revision A's"

# doc/images/srch_revc_metal_change.png is a copy of this.
revc-metal-picture:
	@mkdir -p $(REVCM)/picture
	export SRCH_IN=$(ROUTED_C-metal)/srch.def SRCH_OUT=$(REVCM)/picture SRCH_ROUTE_NETS=$(REVCM_STAGE)/route_nets.txt \
		QT_QPA_PLATFORM=offscreen; \
		openroad -no_init -no_splash -exit flow/overflow_picture.tcl > $(REVCM)/picture/picture.log 2>&1 \
			|| { tail -n 25 $(REVCM)/picture/picture.log; exit 1; }
	@grep '^picture:' $(REVCM)/picture/picture.log

revc-metal-picture-doc: revc-metal-picture
	cp $(REVCM)/picture/srch_revc_metal_change.png doc/images/srch_revc_metal_change.png

views-C-metal: FUNC_SDC := $(REVC_FUNC_SDC)
views-C-metal: SHIFT_SDC := $(REVC_SHIFT_SDC)
views-C-metal: export SRCH_SDC := $(REVC_FUNC_SDC)

# Stepping C metal's abstract must equal stepping C's; the slow models are compared arc by arc.
compare-views-C-metal:
	@mkdir -p $(COMPARE_VIEWS)
	python3 flow/compare_views.py --rev C=$(BUILD)/views/C --rev C-metal=$(BUILD)/views/C-metal \
		--corner slow --out $(COMPARE_VIEWS)/revc_metal.rst --title "Stepping C and stepping C metal" \
		--made-by "make compare-views-C-metal"

compare-views-C-metal-doc: compare-views-C-metal
	cp $(COMPARE_VIEWS)/revc_metal.rst doc/views_compare_revc_metal.rst

path-classes-revc-metal:
	export SRCH_IN=$(ROUTED_C-metal)/srch.odb SRCH_SPEF_DIR=$(REVCM_STAGE) SRCH_OUT=$(REVCM)/path_classes SRCH_SDC=$(REVC_FUNC_SDC); \
		$(call RUN_LAYOUT,$(REVCM)/path_classes.log,flow/path_classes.tcl)

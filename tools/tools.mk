KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# SYNTHESIS

# Any SDC line that synthesis could not run (SDC-002) fails the stage.
SYNTHESIZE = status=0; \
	start=$$SECONDS; \
	gatesyn tools/synth.tcl $(RTL) > $(BUILD)/synth/synth.log 2>&1 || status=$$?; \
	echo "wall_seconds $$((SECONDS - start))" > $(BUILD)/synth/runtime.txt; \
	grep -E '^(Warning|ERROR)' $(BUILD)/synth/synth.log || true; \
	if [ $$status -ne 0 ]; then echo "synthesis failed ($$status), see $(BUILD)/synth/synth.log"; exit 1; fi; \
	if grep -q 'SDC-002' $(BUILD)/synth/synth.log; then echo "synthesis skipped SDC lines"; exit 1; fi; \
	grep -E '^(cells|registers|area|worst slack|cpu)' $(BUILD)/synth/synth.log; \
	cat $(BUILD)/synth/cells.txt $(BUILD)/synth/runtime.txt

# LAYOUT

LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)

# $(1): log, $(2): script. The log's tail is shown when the script fails.
RUN_LAYOUT = $(LAYOUT) -log $(1) $(2) > /dev/null || { tail -n 25 $(1); exit 1; }

# Written from the placed database, so it holds the swapped scan flops.
PLACED_NETLIST = export SRCH_IN=$(BUILD)/place/srch.odb SRCH_OUT=$(BUILD)/eq; \
	$(call RUN_LAYOUT,$(BUILD)/eq/netlist.log,tools/write_netlist.tcl)

# EQUIVALENCE

# $(1): stage folder, $(2): netlist to prove. The checker refuses inputs in its
# working folder and paths through links, so it runs in the resolved stage
# folder with its inputs one level below.
EQUIVALENCE = rm -rf $(1)/in && mkdir -p $(1)/in; \
	python3 tools/strip_ports.py $(2) $(1)/in/srch.v srch scan_out; \
	gatesyn ref --top srch $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
		|| { tail -n 25 $(1)/ref.log; exit 1; }; \
	cp -r $(BUILD)/synth/stages $(1)/in/stages; \
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|' tools/eq_job.yaml > $(1)/in/job.yaml; \
	status=0; \
	(cd $$(realpath $(1)) && eqcheck --config in/job.yaml > eqcheck.out 2>&1) || status=$$?; \
	grep -E 'Verdict' $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equivalence failed ($$status), see $(1)/eqcheck.out"; exit 1; fi

# PRESENCE
# Every tool that the build and CI call, checked before any stage runs.
TOOLS_NEEDED := signoff gatesyn laypnr poppy eqcheck openroad verilator yosys python3
TOOLS_PRESENT = missing=0; \
	for tool in $(TOOLS_NEEDED); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	test $$missing -eq 0

# SCAN SHIFT

SCAN_NETLIST = export SRCH_IN=$(BUILD)/place/srch.odb SRCH_OUT=$(BUILD)/scan_shift; \
	$(call RUN_LAYOUT,$(BUILD)/scan_shift/netlist.log,tools/write_netlist.tcl)

# The netlist is simulated from X without timing, with the top given.
SCAN_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --top scan_shift_tb

# HAND-OFF VIEWS

# $(1): routed folder, $(2): views folder. Extraction, the abstract and the netlists take one session.
# Each corner's timing model takes one of its own, with that corner alone loaded, and each mode's SDC
# is written in one session and read back in a fresh one. A warning while the written SDC is read
# back fails the build, because a constraint that matches nothing is only a warning there.
VIEW_CORNERS := slow typ fast
VIEW_MODES = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
VIEWS = rm -rf $(2) && mkdir -p $(2)/logs; \
	cp $(1)/srch.gds $(2)/srch.gds; \
	export SRCH_IN=$(1)/srch.odb SRCH_OUT=$(2); \
	$(call RUN_LAYOUT,$(2)/logs/extract.log,flow/extract.tcl); \
	SRCH_VIEW=layout $(call RUN_LAYOUT,$(2)/logs/layout.log,flow/views.tcl); \
	for corner in $(VIEW_CORNERS); do \
		SRCH_VIEW=model SRCH_CORNER=$$corner SRCH_SDC=$(FUNC_SDC) \
			$(call RUN_LAYOUT,$(2)/logs/model_$$corner.log,flow/views.tcl); \
		grep -E '^timing model' $(2)/logs/model_$$corner.log; \
	done; \
	for pair in $(VIEW_MODES); do \
		mode=$${pair%%:*}; \
		SRCH_VIEW=constraints SRCH_MODE=$$mode SRCH_SDC=$${pair\#*:} \
			$(call RUN_LAYOUT,$(2)/logs/sdc_$$mode.log,flow/views.tcl); \
		SRCH_VIEW=readback SRCH_MODE=$$mode $(call RUN_LAYOUT,$(2)/logs/readback_$$mode.log,flow/views.tcl); \
		if grep -E '^\[(WARNING|ERROR)' $(2)/logs/readback_$$mode.log; then \
			echo "srch_$$mode.sdc: warnings on reading it back"; exit 1; \
		fi; \
	done

# ECO
# $(1): stage folder, $(2): RTL files. Synthesis as in make synth, into the stage folder.
ECO_SYNTHESIZE = mkdir -p $(1)/synth; rm -rf $(1)/synth/stages; \
	SRCH_OUT=$(1)/synth SRCH_LANES=$(LANES) gatesyn tools/synth.tcl $(2) > $(1)/synth/synth.log 2>&1 \
		|| { tail -n 25 $(1)/synth/synth.log; exit 1; }; \
	if grep -q 'SDC-002' $(1)/synth/synth.log; then echo "synthesis skipped SDC lines"; exit 1; fi; \
	cat $(1)/synth/cells.txt

# $(1): stage folder, $(2): netlist to prove, $(3): RTL files. As EQUIVALENCE, against the
# patched RTL and with the hints of its own synthesis.
ECO_EQUIVALENCE = rm -rf $(1)/eq/in && mkdir -p $(1)/eq/in; \
	python3 tools/strip_ports.py $(2) $(1)/eq/in/srch.v srch scan_out; \
	gatesyn ref --top srch $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(1)/eq/in/ref.findings -o $(1)/eq/in/ref.v $(3) > $(1)/eq/ref.log 2>&1 \
		|| { tail -n 25 $(1)/eq/ref.log; exit 1; }; \
	cp -r $(1)/synth/stages $(1)/eq/in/stages; \
	sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|' tools/eq_job.yaml > $(1)/eq/in/job.yaml; \
	status=0; \
	(cd $$(realpath $(1)/eq) && eqcheck --config in/job.yaml > eqcheck.out 2>&1) || status=$$?; \
	grep -E 'Verdict' $(1)/eq/eqcheck.out || tail -5 $(1)/eq/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equivalence failed ($$status), see $(1)/eq/eqcheck.out"; exit 1; fi

# tool commands, each pinned to four threads
THREADS := 4
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy sim
EQ := eqcheck
# the open tool that checks antennas on the routed DEF
ANTENNA_CHECK := openroad -no_init -no_splash -threads $(THREADS) -exit
# the open extractor that sign-off runs, for reports that stand for it
EXTRACT := openroad -no_init -no_splash -threads $(THREADS) -exit
# crosstalk checks: timer sessions on the router's timing engine, four at a time
SI_CHECK := PNR="laypnr -no_init -no_splash -threads 2 -exit" flow/si/check.sh

# synthesis
SYNTH_SDC := constraints/$(NAME)_func.sdc

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages $(BUILD)/synth/hints
	SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_FILES="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(BUILD)/synth/synth.log

# layout stages
$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/floorplan.sha256
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/1_floorplan.log flow/floorplan.tcl

$(BUILD)/2_place.odb $(BUILD)/2_place.def &: $(BUILD)/place.sha256
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/2_place.log flow/place.tcl

$(BUILD)/3_cts.odb $(BUILD)/3_cts.def &: $(BUILD)/cts.sha256
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/3_cts.log flow/cts.tcl

$(BUILD)/4_groute.odb $(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/route.sha256
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/5_route.log flow/route.tcl

$(COUPLING)/hold_func.tsv $(COUPLING)/hold_shift.tsv $(COUPLING)/setup_func.tsv &: $(BUILD)/coupling.sha256
	rm -rf $(COUPLING)
	mkdir -p $(COUPLING)
	BMD_BUILD=$(BUILD) BMD_EXTRACT_DEF=$(BUILD)/5_route.def BMD_EXTRACT_SPEF=$(COUPLING)/route BMD_EXTRACT_CORNERS="ff ss" \
		$(EXTRACT) flow/extract.tcl > $(BUILD)/logs/coupling_extract.log 2>&1 || { tail $(BUILD)/logs/coupling_extract.log; exit 1; }
	for item in hold:func:ff hold:shift:ff setup:func:ss; do \
		check=$${item%%:*}; corner=$${item##*:}; mode=$${item#*:}; mode=$${mode%%:*}; \
		if [ ! -s $(COUPLING)/windows_$${mode}_$$corner.tsv ]; then \
			BMD_BUILD=$(BUILD) BMD_SI_DB=$(BUILD)/5_route.odb BMD_CORNER=$$corner BMD_MODE=$$mode BMD_SI_TASK=windows \
				BMD_SI_SPEF=$(COUPLING)/route_$$corner.spef BMD_SI_OUT=$(COUPLING)/windows_$${mode}_$$corner.tsv \
				$(PNR) -log $(BUILD)/logs/coupling_windows_$${mode}_$$corner.log flow/si/timing.tcl > /dev/null || exit 1; \
			for side in late early; do \
				python3 flow/si/couple.py --spef $(COUPLING)/route_$$corner.spef --out $(COUPLING)/$${side}_$${mode}_$$corner.spef \
					--side $$side --windows $(COUPLING)/windows_$${mode}_$$corner.tsv --report $(COUPLING)/$${side}_$${mode}_$$corner.txt \
					--factor 2 > /dev/null || exit 1; \
			done; \
		fi; \
		BMD_BUILD=$(BUILD) BMD_CHECK=$$check BMD_MODE=$$mode BMD_COUPLING=$(COUPLING) \
			$(PNR) -log $(BUILD)/logs/coupling_$${check}_$$mode.log flow/coupling.tcl > /dev/null || exit 1; \
		grep '^coupling ' $(BUILD)/logs/coupling_$${check}_$$mode.log; \
	done
	rm -f $(COUPLING)/*.spef

$(BUILD)/5_closure.odb $(BUILD)/5_closure.def &: $(BUILD)/closure.sha256
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/5_closure.log flow/closure.tcl

$(BUILD)/5_antenna.odb $(BUILD)/5_antenna.def &: $(BUILD)/antenna.sha256
	BMD_BUILD=$(BUILD) BMD_ROUTED=$(BUILD)/5_closure.odb BMD_ANTENNA_CHECK="$(ANTENNA_CHECK)" $(PNR) -log $(BUILD)/logs/5_antenna.log flow/antenna.tcl

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(BUILD)/final.sha256
	BMD_BUILD=$(BUILD) BMD_ANTENNA_CHECK="$(ANTENNA_CHECK)" $(PNR) -log $(BUILD)/logs/6_final.log flow/final.tcl

# clock report of a layout stage of a level in both modes; a stage whose report fails keeps no pass mark
$(LEVEL_BUILD)/reports/clock_%.pass: $(LEVEL_BUILD)/%.odb flow/clock_report.tcl $(SDC)
	rm -f $@
	mkdir -p $(LEVEL_BUILD)/logs
	for mode in func shift; do \
		BMD_BUILD=$(LEVEL_BUILD) BMD_VIEWS=$(VIEWS) BMD_CLOCK_DB=$< BMD_MODE=$$mode \
			$(PNR) -log $(LEVEL_BUILD)/logs/clock_$*_$$mode.log flow/clock_report.tcl > /dev/null || status=1; \
		grep -E '^(clk|ring_clk|FAIL|clock)' $(LEVEL_BUILD)/reports/clock_$*_$$mode.rpt; \
	done; exit $${status:-0}
	touch $@

# clock sinks of one layout at ss in the functional mode: each sink's arrival and the tree cells on its path
.PHONY: clock-sinks
clock-sinks:
	@mkdir -p $(dir $(CLOCK_SINKS))
	BMD_BUILD=$(CLOCK_BUILD) BMD_VIEWS=$(CLOCK_VIEWS) BMD_CLOCK_DB=$(CLOCK_DB) BMD_CLOCK_SINKS=$(CLOCK_SINKS) \
		$(PNR) -log $(basename $(CLOCK_SINKS)).log flow/clock_sinks.tcl > /dev/null || { status=$$?; tail -n 3 $(basename $(CLOCK_SINKS)).log; exit $$status; }
	@tail -n 1 $(basename $(CLOCK_SINKS)).log

# reset tree report of the final layout: levels, delays, recovery and removal at ss and ff, limits on its pins
$(BUILD)/reports/reset_6_final.pass: $(BUILD)/6_final.odb flow/reset_report.tcl flow/settings.tcl $(SDC)
	rm -f $@
	BMD_BUILD=$(BUILD) $(PNR) -log $(BUILD)/logs/reset_6_final.log flow/reset_report.tcl > /dev/null || { grep -E '^(FAIL|reset)' $(BUILD)/reports/reset_6_final.rpt; exit 1; }
	grep -E '^(corner|levels|FAIL|reset report)' $(BUILD)/reports/reset_6_final.rpt
	touch $@

# hand-off views of a level: abstract and netlists in one session, then each corner's SPEF, and each mode's
# Liberty and SDC at each corner, in a session of their own with that corner alone
HANDOFF_RUN = mkdir -p $(LEVEL_BUILD)/logs && BMD_BUILD=$(LEVEL_BUILD) BMD_VIEWS=$(VIEWS)
handoff_view = $(HANDOFF_RUN) BMD_CORNER=$* BMD_MODE=$(2) $(PNR) -log $(LEVEL_BUILD)/logs/handoff_$(1)_$(2)_$*.log flow/handoff_$(1).tcl

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v &: $(HANDOFF)/inputs.sha256
	$(HANDOFF_RUN) $(PNR) -log $(LEVEL_BUILD)/logs/handoff_abstract.log flow/handoff_abstract.tcl

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/inputs.sha256
	$(HANDOFF_RUN) BMD_CORNER=$* $(PNR) -log $(LEVEL_BUILD)/logs/handoff_parasitics_$*.log flow/handoff_parasitics.tcl

$(HANDOFF)/$(TOP)_func_%.lib: $(HANDOFF)/$(TOP)_%.spef
	$(call handoff_view,timing,func)

$(HANDOFF)/$(TOP)_shift_%.lib: $(HANDOFF)/$(TOP)_%.spef
	$(call handoff_view,timing,shift)

$(HANDOFF)/$(TOP)_func_%.sdc: $(HANDOFF)/$(TOP)_%.spef
	$(call handoff_view,sdc,func)

$(HANDOFF)/$(TOP)_shift_%.sdc: $(HANDOFF)/$(TOP)_%.spef
	$(call handoff_view,sdc,shift)

# netlist of a layout stage, for the equivalence check
$(BUILD)/%.v: $(BUILD)/%.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/logs/$*_netlist.tcl
	$(PNR) -log $(BUILD)/logs/$*_netlist.log $(BUILD)/logs/$*_netlist.tcl

# equivalence of a netlist with the rtl; the scan outputs are taken off both sides and scan_en is held low
# the checker refuses paths through links, so it runs in the real folder with its inputs one level below
# each netlist has a folder of its own, so that a pass of one is never taken for another
EQ_NETLIST ?= $(BUILD)/2_place.v
EQ_DIR = $(BUILD)/eqcheck/$(basename $(notdir $(EQ_NETLIST)))

# the proof runs again when the content of the netlist or the rtl changes, also where make is told to take
# the netlist as old (the ECO level's -o), which had left a pass of an earlier ECO netlist standing
$(EQ_DIR).sha256: $(EQ_NETLIST) $(RTL) $(SRAM_LIB) tools/drop_spares.py FORCE
	$(stamp)

$(EQ_DIR)/pass: $(EQ_DIR).sha256
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/with_spares.v
	python3 tools/drop_spares.py < $(EQ_DIR)/in/with_spares.v > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth/hints $(EQ_DIR)/in/hints
	cp $(CELL_LIB_SLOW) $(SRAM_LIB) $(EQ_DIR)/in/
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: ['in/$(notdir $(CELL_LIB_SLOW))', 'in/$(notdir $(SRAM_LIB))']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk', 'ring_clk']" \
		"control_rule: off" \
		"registers: paired" \
		"cloned_gates: allow" \
		"constants: {scan_en: 0}" \
		"hints: ['in/hints']" \
		"budget_wall_s: 900" \
		"threads: $(THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ) --config job.yaml; status=$$?; \
	case $$status in \
		0) echo "equivalence: PASS, $(EQ_NETLIST)";; \
		2) echo "equivalence: FAIL, no answer (exit 2) on $(EQ_NETLIST), see $(EQ_DIR)/eqcheck.log"; exit 1;; \
		*) echo "equivalence: FAIL (exit $$status) on $(EQ_NETLIST), see $(EQ_DIR)/eqcheck.log"; exit 1;; \
	esac
	touch $@

# four-state gate-level run from unknown, without timing: $(call SIM_GATES,FILE_LIST,TOP)
SIM_GATES = $(SIM) -f $(1) --top $(2) -nospecify --threads $(THREADS) --build-threads $(THREADS)

# four-state RTL bench run from unknown, one run a call: $(call SIM_BENCH,FILE_LIST,TOP,PLUSARGS)
SIM_BENCH = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) $(3)

# functional ECO on the final base layout, then the base's antenna and final stages in the ECO folder
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/5_route.odb $(ECO_BUILD)/5_route.def &: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(ECO_SRC)/patched \
		flow/eco.tcl flow/eco_scan.tcl flow/eco_entries.py flow/congestion.tcl $(SETTINGS) $(SDC)
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)/logs
	BMD_BUILD=$(ECO_BUILD) BMD_BASE=$(BUILD) $(PNR) -log $(ECO_BUILD)/logs/5_eco.log flow/eco.tcl

# the ECO's closing report: the base's and the ECO's layouts timed on the open extractor's wires
ECO_REPORT_RUN = BMD_BUILD=$(ECO_BUILD) BMD_BASE=$(BUILD) BMD_EXTRACT="$(EXTRACT)" BMD_REPORT_LAYOUT=$(1) \
	$(PNR) -log $(ECO_BUILD)/logs/5_eco_report_$(1).log flow/eco_report.tcl

$(ECO_BUILD)/reports/5_eco.rpt: $(ECO_BUILD)/5_route.odb $(BUILD)/6_final.odb flow/eco_report.tcl flow/extract.tcl $(SETTINGS) $(SDC)
	$(call ECO_REPORT_RUN,base)
	$(call ECO_REPORT_RUN,eco)

$(ECO_BUILD)/5_antenna.odb $(ECO_BUILD)/5_antenna.def &: $(ECO_BUILD)/5_route.odb flow/antenna.tcl flow/antenna_check.tcl flow/congestion.tcl
	BMD_BUILD=$(ECO_BUILD) BMD_METAL_ONLY=$(SPARES) BMD_ANTENNA_CHECK="$(ANTENNA_CHECK)" $(PNR) -log $(ECO_BUILD)/logs/5_antenna.log flow/antenna.tcl

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds &: $(ECO_BUILD)/5_antenna.odb flow/final.tcl flow/gds_pins.py
	BMD_BUILD=$(ECO_BUILD) BMD_ANTENNA_CHECK="$(ANTENNA_CHECK)" $(PNR) -log $(ECO_BUILD)/logs/6_final.log flow/final.tcl

$(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(ECO_BUILD)/logs/6_final_netlist.tcl
	$(PNR) -log $(ECO_BUILD)/logs/6_final_netlist.log $(ECO_BUILD)/logs/6_final_netlist.tcl

$(ECO_BUILD)/reports/clock_6_final.pass: $(ECO_BUILD)/6_final.odb flow/clock_report.tcl $(SDC)
	rm -f $@
	for mode in func shift; do \
		BMD_BUILD=$(ECO_BUILD) BMD_CLOCK_DB=$< BMD_MODE=$$mode $(PNR) -log $(ECO_BUILD)/logs/clock_6_final_$$mode.log flow/clock_report.tcl > /dev/null || status=1; \
		grep -E '^(clk|ring_clk|FAIL|clock)' $(ECO_BUILD)/reports/clock_6_final_$$mode.rpt; \
	done; exit $${status:-0}
	touch $@

# the base's reset report on the ECO's final layout, which keeps the base's reset tree
$(ECO_BUILD)/reports/reset_6_final.pass: $(ECO_BUILD)/6_final.odb flow/reset_report.tcl flow/settings.tcl $(SDC)
	rm -f $@
	BMD_BUILD=$(ECO_BUILD) $(PNR) -log $(ECO_BUILD)/logs/reset_6_final.log flow/reset_report.tcl > /dev/null || { grep -E '^(FAIL|reset)' $(ECO_BUILD)/reports/reset_6_final.rpt; exit 1; }
	grep -E '^(corner|levels|FAIL|reset report)' $(ECO_BUILD)/reports/reset_6_final.rpt
	touch $@
endif

# what the ECO revision needs of each spare type: both revisions synthesized with the combinational
# cells limited to the spare mix, and compared module by module
SPARE_NEED := $(BUILD)/spare_need
# the modules whose source the ECO's patch changes, and the synchronizer of which it adds a copy
SPARE_NEED_MODULES := bmd bmd_parser bmd_ring bmd_sync
SPARE_NEED_RUN = SYNTH_OUT=$(SPARE_NEED)/$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_FILES="$(2)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SPARE_BARRED="$$(python3 tools/spare_need.py --barred $(CELL_LIB_SLOW) flow/settings.tcl)" \
	$(SYNTH) tools/spare_need.tcl > $(SPARE_NEED)/$(1).log 2>&1 || { tail -20 $(SPARE_NEED)/$(1).log; exit 1; }

$(SPARE_NEED)/need.rpt: $(RTL) $(ECO_SRC)/patched tools/spare_need.tcl tools/spare_need.py flow/settings.tcl $(SRAM_LIB)
	@mkdir -p $(SPARE_NEED)
	$(call SPARE_NEED_RUN,base,$(RTL))
	$(call SPARE_NEED_RUN,eco,$(ECO_RTL))
	python3 tools/spare_need.py --base $(SPARE_NEED)/base/cells.txt --eco $(SPARE_NEED)/eco/cells.txt \
		--modules $(SPARE_NEED_MODULES) > $@
	tail -n 25 $@

.PHONY: spare-need
spare-need: $(SPARE_NEED)/need.rpt

# the crosstalk-delay check's hold cells and worst setup paths of one level, attributed by kind, on sign-off's
# parasitics of that level: make si-attribution [LEVEL=bmd_eco]
.PHONY: si-attribution
si-attribution:
	rm -rf $(LEVEL_BUILD)/si/attribution
	mkdir -p $(LEVEL_BUILD)/si/attribution
	for item in hold:func:ff_n40C_1v95:ff hold:shift:ff_n40C_1v95:ff setup:func:ss_100C_1v60:ss; do \
		set -- $$(echo $$item | tr : ' '); check=$$1; mode=$$2; spef=$$3; corner=$$4; \
		BMD_BUILD=$(LEVEL_BUILD) BMD_VIEWS=$(VIEWS) BMD_CORNER=$$corner BMD_MODE=$$mode BMD_SI_CHECK=$$check \
			BMD_SI_SPEF=build/signoff/$(LEVEL)/parasitics/$$spef.spef BMD_SI_OUT=$(LEVEL_BUILD)/si/attribution \
			$(PNR) -log $(LEVEL_BUILD)/si/attribution/$${check}_$${mode}_$$corner.log flow/si/attribution.tcl > /dev/null || exit 1; \
	done
	python3 flow/si/attribution.py --dir $(LEVEL_BUILD)/si/attribution --report $(LEVEL_BUILD)/si/attribution.txt

# a final layout timed at this grade's clk period on sign-off's parasitics of its level, with the crosstalk-delay
# check, by start and end unit: make grade-paths GRADE=80 PATHS_BUILD=build/bmd times release 1.4.1's base at 12.5 ns
PATHS_BUILD ?= $(BUILD)
PATHS_PARASITICS ?= build/signoff/$(notdir $(PATHS_BUILD))/parasitics
PATHS_OUT ?= $(PATHS_BUILD)/grade$(GRADE)
PATHS_SESSION = BMD_BUILD=$(PATHS_BUILD) BMD_MODE=$(1) BMD_CORNER=$(2) BMD_GRADE_TASKS="$(3)" BMD_GRADE_OUT=$(PATHS_OUT)/timing \
	BMD_GRADE_SPEF=$(PATHS_PARASITICS)/$(4).spef $(PNR) -log $(PATHS_OUT)/timing/$(1)_$(2).log flow/grade_paths.tcl > /dev/null

.PHONY: grade-paths
grade-paths:
	rm -rf $(PATHS_OUT)
	mkdir -p $(PATHS_OUT)/timing
	$(SI_CHECK) delay $(PATHS_BUILD) $(PATHS_PARASITICS) $(PATHS_OUT)/si_delay > $(PATHS_OUT)/si_delay.log 2>&1; \
		status=$$?; tail -n 1 $(PATHS_OUT)/si_delay.log; test $$status -le 1
	$(call PATHS_SESSION,func,ss,plain ready paths,ss_100C_1v60) & pids="$$!"; \
	$(call PATHS_SESSION,func,ff,plain ready,ff_n40C_1v95) & pids="$$pids $$!"; \
	$(call PATHS_SESSION,shift,ss,plain,ss_100C_1v60) & pids="$$pids $$!"; \
	$(call PATHS_SESSION,shift,ff,plain,ff_n40C_1v95) & pids="$$pids $$!"; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	python3 flow/grade_paths.py --timing $(PATHS_OUT)/timing --si $(PATHS_OUT)/si_delay/delay.rpt --period $(CLK_PERIOD) \
		--report $(PATHS_OUT)/report.txt

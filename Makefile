TOP := bmd
# speed grade: 75 has clk at 13.333 ns, 80 at 12.5 ns, in the same outline and pins; each grade has
# its own constraints, levels and build folders (bmd and bmd_eco, bmd80 and bmd80_eco)
GRADE ?= 75
GRADES := 75 80
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE): the block has the grades $(GRADES))
endif
export BMD_GRADE := $(GRADE)
NAME := $(TOP)$(filter-out 75,$(GRADE))
CLK_PERIOD := $(if $(filter 75,$(GRADE)),13.333,12.5)
# the base carries spare cells and the ECO revision is made in metal on them; SPARES=0 builds the base
# without spares and the ECO revision with new cells, as release 1.1, in folders of their own
SPARES ?= 1
export BMD_SPARES := $(SPARES)
VARIANT := $(if $(filter 1,$(SPARES)),,_nospares)
BUILD := build/$(NAME)$(VARIANT)
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref

# kit views
CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SIGNOFF_SDC_DIR := /opt/signoff

# run-time copies of the sram views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS := $(BUILD)/views
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef
CELL_LEF := $(VIEWS)/sky130_fd_sc_hd.lef

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(NAME)_func.sdc constraints/$(NAME)_shift.sdc
SETTINGS := flow/settings.tcl

# hand-off views of the final layout of one level: make handoff LEVEL=$(NAME)_eco for the ECO revision
LEVEL ?= $(NAME)
LEVEL_BUILD := $(if $(filter $(NAME),$(LEVEL)),$(BUILD),build/$(NAME)$(VARIANT)_eco)
HANDOFF := $(LEVEL_BUILD)/handoff
CORNERS := ss tt ff
MODES := func shift

# the functional ECO's copy of the tree with the patches of eco/ applied, and its layout
ECO_BUILD := build/$(NAME)$(VARIANT)_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_TREE := rtl tb model tests doc constraints design.json
COUPLING := $(BUILD)/coupling

.PHONY: all synth floorplan place cts route closure antenna antenna-check final gds views handoff handoff-check level-database views-handoff equiv picture doc-pictures area-table signoff-early signoff signoff-grade ci clean FORCE
.PHONY: eco-src eco-synth eco eco-final eco-gds eco-equiv eco-check eco-signoff
.PHONY: eco-bench eco-bench-compiled eco-bench-four-state
.DELETE_ON_ERROR:

all: place

include tools/tools.mk

# a stage reruns only when the content of its inputs changes, never for a newer date alone
define stamp
@mkdir -p $(@D) $(BUILD)/logs
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

views: $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF)

$(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) &: flow/make_views.py
	python3 flow/make_views.py --pdk-root $(PDK_ROOT) --out $(VIEWS)

# synthesis
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: $(RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(SRAM_LIB) FORCE
	$(stamp)

# floorplan: outline, macros, pins, taps, power grid, scan flops
floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/floorplan.sha256: $(BUILD)/synth/$(TOP).v $(SETTINGS) flow/floorplan.tcl $(wildcard flow/scan_swap.tcl flow/pdn.tcl) flow/$(TOP)_pins.tsv $(SDC) $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) FORCE
	$(stamp)

# global placement, scan stitching and detailed placement
place: $(BUILD)/2_place.odb

$(BUILD)/place.sha256: $(BUILD)/1_floorplan.odb $(SETTINGS) flow/place.tcl flow/crosstalk.tcl $(wildcard flow/scan_stitch.tcl) flow/regions.tcl flow/reset_tree.tcl flow/eco_hooks.tcl flow/spares.tcl $(SDC) FORCE
	$(stamp)

# clock tree, timing repair at both corners and detailed placement
cts: $(BUILD)/3_cts.odb $(BUILD)/reports/clock_3_cts.pass

$(BUILD)/cts.sha256: $(BUILD)/2_place.odb $(SETTINGS) flow/cts.tcl flow/crosstalk.tcl flow/eco_hooks.tcl $(SDC) FORCE
	$(stamp)

# global route, antenna repair, detailed route and fill
route: $(BUILD)/5_route.odb

$(BUILD)/route.sha256: $(BUILD)/3_cts.odb $(SETTINGS) flow/route.tcl flow/crosstalk.tcl flow/congestion.tcl $(SDC) FORCE
	$(stamp)

# closure on the routed layout: scan chains that end on a register loading every cycle end on an enabled one
closure: $(BUILD)/5_closure.odb

# each capture register's coupling share of its hold slack at ff and setup slack at ss on the routed layout,
# by the crosstalk-delay check's timing with switching windows, for the closure stage's repair
$(BUILD)/coupling.sha256: $(BUILD)/5_route.odb $(BUILD)/5_route.def $(SETTINGS) flow/coupling.tcl flow/extract.tcl \
		flow/si/timing.tcl flow/si/couple.py tools/tools.mk $(SDC) $(CELL_LEF) $(SRAM_LEF) FORCE
	$(stamp)

$(BUILD)/closure.sha256: $(BUILD)/5_route.odb $(COUPLING)/hold_func.tsv $(COUPLING)/hold_shift.tsv $(COUPLING)/setup_func.tsv \
		$(SETTINGS) flow/closure.tcl \
		flow/crosstalk.tcl flow/congestion.tcl $(SDC) FORCE
	$(stamp)

# antenna check of the routed layout by the open tool, and diodes, buffers or new routes until it is clean
antenna: $(BUILD)/5_antenna.odb

$(BUILD)/antenna.sha256: $(BUILD)/5_closure.odb $(SETTINGS) flow/antenna.tcl flow/antenna_check.tcl flow/congestion.tcl $(CELL_LEF) $(SRAM_LEF) $(SDC) FORCE
	$(stamp)

# the open tool's antenna check on any DEF of the layout: make antenna-check ANTENNA_DEF=FILE
ANTENNA_DEF ?= $(BUILD)/6_final.def

antenna-check: $(CELL_LEF) $(SRAM_LEF)
	@mkdir -p $(BUILD)/logs
	BMD_BUILD=$(BUILD) BMD_ANTENNA_DEF=$(ANTENNA_DEF) BMD_ANTENNA_REPORT=$(BUILD)/reports/antenna_check.rpt \
		$(ANTENNA_CHECK) flow/antenna_check.tcl > $(BUILD)/logs/antenna_check.log 2>&1 || { tail $(BUILD)/logs/antenna_check.log; exit 1; }
	@grep '^antenna check' $(BUILD)/logs/antenna_check.log
	@grep -q '^antenna check: 0 nets' $(BUILD)/logs/antenna_check.log

# final database, DEF and layout stream with the cells' and the SRAM's layouts
final: $(BUILD)/6_final.def $(BUILD)/reports/6_final.pass $(BUILD)/reports/clock_6_final.pass $(BUILD)/reports/reset_6_final.pass

gds: $(BUILD)/6_final.gds

$(BUILD)/final.sha256: $(BUILD)/5_antenna.odb $(SETTINGS) flow/final.tcl flow/antenna_check.tcl flow/gds_pins.py $(CELL_LEF) $(SDC) FORCE
	$(stamp)

# the final report lists every miss of timing, routing rules, antennas of both checks and wiring
$(BUILD)/reports/6_final.pass: $(BUILD)/6_final.def
	@grep -E '^(setup|hold|router|antenna|wiring|FAIL)' $(BUILD)/reports/6_final.rpt
	@! grep -q '^FAIL' $(BUILD)/reports/6_final.rpt
	touch $@

# hand-off views: layout, abstract and netlists, SPEF of each corner, and Liberty and SDC of each mode at each corner
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _power.v) \
	$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib $(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_SCRIPTS := $(addprefix flow/handoff_,abstract.tcl parasitics.tcl timing.tcl sdc.tcl)

# the ECO level's layout is built by its own targets, so its hand-off first stops on a missing database
ifneq ($(LEVEL),$(NAME))
handoff handoff-check: level-database
endif

handoff: $(HANDOFF_VIEWS)

views-handoff: handoff

level-database:
	@test -f $(LEVEL_BUILD)/6_final.odb -a -f $(LEVEL_BUILD)/6_final.gds || \
		{ echo "$(LEVEL): no final layout in $(LEVEL_BUILD) (6_final.odb, 6_final.gds); make eco-final builds it"; exit 1; }

$(HANDOFF)/inputs.sha256: $(LEVEL_BUILD)/6_final.odb $(SETTINGS) $(HANDOFF_SCRIPTS) $(SDC) $(SRAM_LIB) FORCE
	$(stamp)

$(HANDOFF)/$(TOP).gds: $(LEVEL_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# what each view holds: pins, corners, clock-to-output order of the models, reference registers of the constraints
handoff-check: $(HANDOFF_VIEWS) flow/check_handoff.py
	python3 flow/check_handoff.py --level $(LEVEL_BUILD) --design $(TOP) > $(LEVEL_BUILD)/reports/handoff_check.rpt; \
		status=$$?; grep -E '^(FAULT|handoff check)' $(LEVEL_BUILD)/reports/handoff_check.rpt; exit $$status

# clock sinks of a layout (rule in tools/tools.mk), and two such dumps compared:
# make clock-sinks CLOCK_BUILD=FOLDER CLOCK_SINKS=FILE, make clock-sinks-compare CLOCK_BEFORE=FILE CLOCK_AFTER=FILE
CLOCK_BUILD ?= $(LEVEL_BUILD)
CLOCK_DB ?= $(CLOCK_BUILD)/6_final.odb
CLOCK_VIEWS ?= $(if $(wildcard $(CLOCK_BUILD)/views),$(CLOCK_BUILD)/views,$(VIEWS))
CLOCK_SINKS ?= $(CLOCK_BUILD)/reports/clock_sinks_$(basename $(notdir $(CLOCK_DB)))_func_ss.tsv
CLOCK_NAMES ?= before after

.PHONY: clock-sinks-compare
clock-sinks-compare:
	python3 flow/clock_sinks.py $(CLOCK_BEFORE) $(CLOCK_AFTER) --names $(CLOCK_NAMES)

# equivalence of the last placed netlist with the rtl
equiv: $(EQ_DIR)/pass

# picture of the placed layout
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/2_place.def
	printf '%s\n' "read_lef $(TECH_LEF)" "read_lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef" "read_lef $(SRAM_LEF)" \
		"read_def $<" "save_image -resolution 2 $@" > $(BUILD)/logs/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(BUILD)/logs/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail $(BUILD)/logs/picture.log; exit 1; }

# the README's picture of the final layout and the specification's picture of the placed one, committed in doc/
doc-pictures: $(BUILD)/6_final.def $(BUILD)/2_place.def flow/picture.tcl
	BMD_BUILD=$(BUILD) BMD_PICTURE_DEF=$(BUILD)/6_final.def BMD_PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/doc_picture.log 2>&1 || { tail $(BUILD)/logs/doc_picture.log; exit 1; }
	BMD_BUILD=$(BUILD) BMD_PICTURE_DEF=$(BUILD)/2_place.def BMD_PICTURE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl >> $(BUILD)/logs/doc_picture.log 2>&1 || { tail $(BUILD)/logs/doc_picture.log; exit 1; }

# placed cells and cell area by kind and by the stage that inserted them, side by side for several final layouts:
# make area-table AREA_RELEASES="1.2=DIR@COMMIT 1.3=DIR@COMMIT"
AREA_RELEASES ?= $(NAME)=$(BUILD)@$(shell git rev-parse --short HEAD)
AREA_TABLE ?= build/area_table.rst

area-table: $(CELL_LEF) $(SRAM_LEF) flow/area_table.py
	@mkdir -p $(dir $(AREA_TABLE))
	python3 flow/area_table.py --lef $(CELL_LEF) --lef $(SRAM_LEF) $(foreach release,$(AREA_RELEASES),--release $(release)) --out $(AREA_TABLE)

# the specification's constraints and taps on the placed design
signoff-early: $(BUILD)/2_place.def
	signoff run signoff/$(NAME).toml --early $(BUILD)/2_place.def

# gate-level checks on a netlist of the layout; one in the build folder is first written from its stage
CHECK_NETLIST ?= $(BUILD)/2_place.v
CHECK_DIR := $(BUILD)/checks
.PHONY: scan-check xcheck

# shift through every scan chain at 20 MHz
scan-check: $(filter $(BUILD)/%,$(CHECK_NETLIST))
	@tests/netlist/scan_check.sh $(CHECK_NETLIST) $(CHECK_DIR)/scan

# control outputs known after each reset, from an unknown start
xcheck: $(filter $(BUILD)/%,$(CHECK_NETLIST))
	@tests/netlist/xcheck.sh $(CHECK_NETLIST) $(CHECK_DIR)/reset $(call SIM_GATES,$(CHECK_DIR)/reset/files.f,reset_x_tb)

# sign-off of both levels: the base from the RTL to GDS and the ECO revision on the base's database, each with its
# equivalence, hand-off views, sign-off command and own checks; one line a step, each logged to
# build/bmd/logs/signoff-LEVEL-STEP.log, and one count over both levels
SIGNOFF_ECO := $(NAME)_eco
SIGNOFF_ECO_BUILD := $(ECO_BUILD)
SIGNOFF_STEPS := $(addprefix $(NAME):,layout equiv views pins final-report clock-report reset-report run si-glitch si-delay budgets floorplan-check scan-check xcheck) \
	$(addprefix $(SIGNOFF_ECO):,layout equiv views pins clock-report reset-report run si-glitch si-delay budgets frozen-check scan-check xcheck)

# both grades side by side, each in a make of its own with its own log, and one count over all levels;
# make signoff SIGNOFF_GRADES=80 signs off one grade
SIGNOFF_GRADES ?= $(GRADES)

signoff:
	@mkdir -p build; pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory signoff-grade GRADE=$$grade > build/signoff-grade-$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || true; done
	@$(MAKE) --no-print-directory signoff-count

# each grade's log and one count over all levels; a log without its closing count is a failure
.PHONY: signoff-count
signoff-count:
	@passed=0; failed=0; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "== grade $$grade"; cat build/signoff-grade-$$grade.log; \
		count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' build/signoff-grade-$$grade.log | tail -n 1 | \
			sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/'); \
		if [ -z "$$count" ]; then echo "grade $$grade: FAIL, no count in build/signoff-grade-$$grade.log"; failed=$$((failed + 1)); continue; fi; \
		passed=$$((passed + $${count% *})); failed=$$((failed + $${count#* })); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	exit $$((failed > 0))

# a step after a failed layout is not run, because its prerequisites would start the failed stage again;
# the ECO is made on the base's database, so a failed base layout stops both levels
signoff-grade:
	@mkdir -p $(BUILD)/logs; passed=0; failed=0; blocked=""; \
	for pair in $(SIGNOFF_STEPS); do \
		level=$${pair%%:*}; step=$${pair#*:}; target=signoff-$$level-$$step; log=$(BUILD)/logs/$$target.log; \
		case " $$blocked " in *" $$level "*) failed=$$((failed + 1)); echo "$$target: FAIL, not run without a layout"; continue;; esac; \
		if $(MAKE) --no-print-directory $$target > $$log 2>&1; then \
			passed=$$((passed + 1)); verdict=$$(grep -E '^(SIGNOFF [A-Z]+|equivalence: |handoff check: |glitch check: |crosstalk delay: |budgets: |pins: )' $$log | tail -n 1); \
			echo "$$target: PASS$${verdict:+ ($$verdict)}"; \
		else \
			failed=$$((failed + 1)); verdict=$$(grep -E '^(SIGNOFF [A-Z]+|equivalence: |handoff check: |glitch check: |crosstalk delay: |budgets: |pins: )' $$log | tail -n 1); \
			echo "$$target: FAIL$${verdict:+ ($$verdict)}, see $$log"; \
			if [ $$step = layout ]; then blocked="$$blocked $$level"; [ $$level = $(NAME) ] && blocked="$$blocked $(SIGNOFF_ECO)"; fi; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	exit $$((failed > 0))

.PHONY: $(foreach pair,$(SIGNOFF_STEPS),signoff-$(subst :,-,$(pair)))

# base level
signoff-$(NAME)-layout: gds

# the routed netlist against the rtl; no answer from the checker is a failure
signoff-$(NAME)-equiv: $(BUILD)/6_final.v
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(BUILD)/6_final.v

signoff-$(NAME)-views:
	$(MAKE) --no-print-directory handoff-check LEVEL=$(NAME)

signoff-$(NAME)-final-report: $(BUILD)/reports/6_final.pass

signoff-$(NAME)-clock-report: $(BUILD)/reports/clock_6_final.pass

signoff-$(NAME)-reset-report: $(BUILD)/reports/reset_6_final.pass

# sign-off feeds the supplies at both ends of the met5 straps of the final layout
signoff/$(NAME)_power.toml: $(BUILD)/6_final.def flow/power_sources.py
	python3 flow/power_sources.py $< > $@.next
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# the configuration names the files of build/bmd
signoff-$(NAME)-run: signoff/$(NAME)_power.toml
	@test "$(BUILD)" = build/$(NAME) || { echo "signoff/$(NAME).toml judges build/$(NAME), not $(BUILD)"; exit 1; }
	signoff run signoff/$(NAME).toml

# crosstalk glitch and delay bounds of the final layout on the parasitics of sign-off's last run
signoff-$(NAME)-si-glitch signoff-$(NAME)-si-delay: signoff-$(NAME)-si-%:
	$(SI_CHECK) $* $(BUILD) build/signoff/$(NAME)/parasitics $(BUILD)/si/$*

signoff-$(NAME)-floorplan-check: ci-floorplan-check

# the SRAM reads' and the loops' budgets, and the paths by unit, on sign-off's parasitics of the level
signoff-$(NAME)-budgets:
	$(MAKE) --no-print-directory grade-paths PATHS_BUILD=$(BUILD)

signoff-$(SIGNOFF_ECO)-budgets:
	$(MAKE) --no-print-directory grade-paths PATHS_BUILD=$(SIGNOFF_ECO_BUILD)

# the abstract's outline and pins, and the final layout's to the database unit, equal to release 1.4.1's,
# so that the data chip takes either grade and either release in one place
ABSTRACT_PIN_TABLE := signoff/$(TOP)_abstract_pins.tsv
PIN_TABLE := flow/$(TOP)_pins.tsv

signoff-$(NAME)-pins:
	python3 flow/pin_table.py --lef $(BUILD)/handoff/$(TOP).lef --against $(ABSTRACT_PIN_TABLE)
	python3 flow/pin_table.py --def $(BUILD)/6_final.def --against $(PIN_TABLE)

signoff-$(NAME)-scan-check:
	$(MAKE) --no-print-directory scan-check CHECK_NETLIST=$(BUILD)/6_final.v

signoff-$(NAME)-xcheck:
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(BUILD)/6_final.v

# ECO level: its layout (build/bmd_eco/6_final.odb, .def, .gds) and its equivalence come from the ECO targets
# the layout alone; its clock report is a step of its own, so that a missed clock limit leaves the other checks to run
signoff-$(SIGNOFF_ECO)-layout:
	$(MAKE) --no-print-directory eco-gds $(SIGNOFF_ECO_BUILD)/reports/5_eco.rpt $(SIGNOFF_ECO_BUILD)/reports/6_final.pass
	@test -f $(SIGNOFF_ECO_BUILD)/6_final.odb -a -f $(SIGNOFF_ECO_BUILD)/6_final.gds || \
		{ echo "eco-final left no 6_final.odb and 6_final.gds in $(SIGNOFF_ECO_BUILD)"; exit 1; }

signoff-$(SIGNOFF_ECO)-equiv:
	$(MAKE) --no-print-directory eco-equiv

signoff-$(SIGNOFF_ECO)-views:
	$(MAKE) --no-print-directory handoff-check LEVEL=$(SIGNOFF_ECO)

signoff-$(SIGNOFF_ECO)-clock-report:
	$(MAKE) --no-print-directory $(SIGNOFF_ECO_BUILD)/reports/clock_6_final.pass LEVEL=$(SIGNOFF_ECO)

signoff-$(SIGNOFF_ECO)-reset-report: $(SIGNOFF_ECO_BUILD)/reports/reset_6_final.pass

signoff-$(SIGNOFF_ECO)-run: eco-synth
	@test "$(ECO_BUILD)" = build/$(SIGNOFF_ECO) || { echo "signoff/$(SIGNOFF_ECO).toml judges build/$(SIGNOFF_ECO), not $(ECO_BUILD)"; exit 1; }
	signoff run signoff/$(SIGNOFF_ECO).toml

signoff-$(SIGNOFF_ECO)-si-glitch signoff-$(SIGNOFF_ECO)-si-delay: signoff-$(SIGNOFF_ECO)-si-%:
	$(SI_CHECK) $* $(SIGNOFF_ECO_BUILD) build/signoff/$(SIGNOFF_ECO)/parasitics $(SIGNOFF_ECO_BUILD)/si/$*

# the crosstalk-delay check's worst paths timed again with the late coupling at three times its value, as a
# measurement of the bound's limit and not a check; sign-off's parasitics lie beside the level's folder
.PHONY: si-factor3 eco-si-factor3
si-factor3:
	SI_FACTOR=3 $(SI_CHECK) factor $(BUILD) $(dir $(BUILD))signoff/$(NAME)/parasitics $(BUILD)/si/factor3

eco-si-factor3:
	SI_FACTOR=3 $(SI_CHECK) factor $(SIGNOFF_ECO_BUILD) $(dir $(SIGNOFF_ECO_BUILD))signoff/$(SIGNOFF_ECO)/parasitics \
		$(SIGNOFF_ECO_BUILD)/si/factor3

# the ten worst victim nets of each class at ff, from the glitch check's results of the same level
SI_NETS = python3 flow/si/worst_nets.py --def $(1)/6_final.def --spef build/signoff/$(2)/parasitics/ff_n40C_1v95.spef \
	--nets $(1)/si/glitch/nets.tsv --report $(1)/si/worst_nets.rpt

.PHONY: si-nets eco-si-nets
si-nets:
	$(call SI_NETS,$(BUILD),$(NAME))

eco-si-nets:
	$(call SI_NETS,$(SIGNOFF_ECO_BUILD),$(SIGNOFF_ECO))

# what the sign-off command's frozen table cannot see: the macros unmoved and exactly three flops added
signoff-$(SIGNOFF_ECO)-pins:
	python3 flow/pin_table.py --lef $(SIGNOFF_ECO_BUILD)/handoff/$(TOP).lef --against $(ABSTRACT_PIN_TABLE)
	python3 flow/pin_table.py --def $(SIGNOFF_ECO_BUILD)/6_final.def --against $(PIN_TABLE)

signoff-$(SIGNOFF_ECO)-frozen-check:
	$(MAKE) --no-print-directory eco-check

# the gate-level checks read the ECO's hand-off netlist, which the views step writes from its final database
signoff-$(SIGNOFF_ECO)-scan-check:
	$(MAKE) --no-print-directory scan-check CHECK_NETLIST=$(SIGNOFF_ECO_BUILD)/handoff/$(TOP).v CHECK_DIR=$(SIGNOFF_ECO_BUILD)/checks

signoff-$(SIGNOFF_ECO)-xcheck:
	$(MAKE) --no-print-directory xcheck CHECK_NETLIST=$(SIGNOFF_ECO_BUILD)/handoff/$(TOP).v CHECK_DIR=$(SIGNOFF_ECO_BUILD)/checks

# functional ECO: the patches in eco/ applied to a copy of the tree, the patched rtl synthesized
# for the equivalence checks, and the routed base layout changed in place under build/bmd_eco

# the stage's own rules, left out where a recursive call builds in the ECO folder
ifneq ($(BUILD),$(ECO_BUILD))
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL) $(wildcard tb/*) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# the ECO stage on the final base layout with its closing report, then the base's antenna and final stages on its result
eco: $(ECO_BUILD)/5_route.odb $(ECO_BUILD)/reports/5_eco.rpt

eco-final: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/5_eco.rpt $(ECO_BUILD)/reports/6_final.pass \
	$(ECO_BUILD)/reports/clock_6_final.pass

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/reports/6_final.pass: $(ECO_BUILD)/6_final.def
	@grep -E '^(setup|hold|router|antenna|wiring|FAIL)' $(ECO_BUILD)/reports/6_final.rpt
	@! grep -q '^FAIL' $(ECO_BUILD)/reports/6_final.rpt
	touch $@

# the routed ECO netlist proven equal to the patched rtl; the ECO folder's layout comes from the ECO stage, never from its own stages
eco-equiv: $(ECO_BUILD)/6_final.v $(ECO_SRC)/patched eco-synth
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" EQ_NETLIST=$(ECO_BUILD)/6_final.v \
		-o $(ECO_BUILD)/6_final.v -o $(ECO_BUILD)/6_final.odb

# macros unmoved and exactly the three new flops, against the base layout; a metal-only revision adds no
# flop, and its final database uses exactly the spares that the ECO stage took
eco-check: $(ECO_BUILD)/6_final.def $(BUILD)/6_final.def
	python3 tests/netlist/eco_frozen.py --base $(BUILD)/6_final.def --eco $(ECO_BUILD)/6_final.def \
		--flops $(if $(filter 1,$(SPARES)),0,3)
ifeq ($(SPARES),1)
	python3 flow/spare_report.py --def $(ECO_BUILD)/6_final.def --base $(BUILD)/6_final.def \
		--expect-used $$(sed -n 's/.*spare cells used \([0-9]*\).*/\1/p' $(ECO_BUILD)/reports/5_eco_changes.rpt) \
		--frozen signoff/$(NAME)_eco.toml > $(ECO_BUILD)/reports/spares.rpt; status=$$?; cat $(ECO_BUILD)/reports/spares.rpt; exit $$status
endif

eco-signoff: $(ECO_BUILD)/6_final.def eco-equiv eco-check
	signoff run signoff/$(NAME)_eco.toml
endif

# the ECO bench: every run of eco/design.json in both simulators, from the patched copy's root
ECO_DESIGN := eco/design$(filter-out 75,$(GRADE)).json
ECO_BENCH := $(abspath $(ECO_BUILD))/bench
SRAM_MODEL := $(KIT)/sky130_sram_macros/verilog/$(SRAM).v

eco-bench: eco-bench-compiled eco-bench-four-state

eco-bench-compiled: $(ECO_SRC)/patched
	cd $(ECO_SRC) && BMD_TB_BUILD=$(ECO_BENCH)/compiled BMD_TB_PERIOD_NS=$(CLK_PERIOD) tb/run.sh

eco-bench-four-state: $(ECO_SRC)/patched $(ECO_DESIGN)
	@mkdir -p $(ECO_BENCH)/logs
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
		$(ECO_DESIGN) $(SRAM_MODEL) $(ECO_SRC)/tb/cells.v > $(ECO_BENCH)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN) > $(ECO_BENCH)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
		log=$(ECO_BENCH)/logs/$$(echo "$$name" | tr '=,' '__').log; \
		$(call SIM_BENCH,$(ECO_BENCH)/files.f,bmd_tb,$$run +cases=tests/cases +period_ns=$(CLK_PERIOD)) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then \
			passed=$$((passed + 1)); echo "PASS $$name"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m 1 '^ERROR\|BENCH FAIL' $$log || echo "exit $$status, see $$log")"; \
		fi; \
	done < $(ECO_BENCH)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# continuous integration: every step runs, and any failure fails the whole
CI_STEPS := model sources crossing si-tools synth place placed-check equiv early floorplan-check \
	grade80-sources grade80-crossing grade80-early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
		else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step FAILED"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	exit $$((failed > 0))

ci-model:
	python3 model/test_model.py

ci-sources:
	signoff run signoff/$(NAME).toml --only lock,design,bench,mutants,coverage

# the configuration crossing with one bit's path at its bound, swept across a STRIPE edge
crossing ci-crossing:
	BMD_CROSSING_BUILD=build/crossing$(filter-out 75,$(GRADE)) BMD_CROSSING_PERIOD_NS=$(CLK_PERIOD) tests/crossing/run.sh

# the crosstalk tools on small nets with known answers and on bad inputs
ci-si-tools:
	python3 tests/si/test_si.py

ci-synth: synth

ci-place: place

# supplies connected and macros legal on the placed design
ci-placed-check: $(BUILD)/2_place.def $(SRAM_LEF)
	PLACED_DEF=$(BUILD)/2_place.def SRAM_LEF=$(SRAM_LEF) openroad -no_init -no_splash -exit .ci/check_placed.tcl > $(BUILD)/logs/placed_check.log 2>&1; \
	status=$$?; grep -E '^(FAULT|checked)' $(BUILD)/logs/placed_check.log; test $$status -eq 0

ci-equiv: equiv

ci-early: signoff-early

# the 80 MHz grade: its bench at 12.5 ns, its crossing sweep, and its constraints on its own placed layout
ci-grade80-sources:
	signoff run signoff/$(TOP)80.toml --only lock,design,bench

ci-grade80-crossing:
	$(MAKE) --no-print-directory crossing GRADE=80

ci-grade80-early:
	$(MAKE) --no-print-directory signoff-early GRADE=80

ci-floorplan-check: $(BUILD)/1_floorplan.def $(BUILD)/2_place.def $(SRAM_LEF) $(CELL_LEF)
	BMD_BUILD=$(BUILD) python3 flow/check_floorplan.py --floorplan $(BUILD)/1_floorplan.def --placed $(BUILD)/2_place.def

clean:
	rm -rf $(BUILD)

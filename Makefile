FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Runs repeat exactly only at a fixed thread count, so each stage's count is pinned to the
# one that built the recorded database. Synthesis and the checks take NUM_CORES.
NUM_CORES = 4
STAGE_THREADS = 8
STAGE_THREADS_grt_repair = 6
STAGE_THREADS_global_route = 6
STAGE_THREADS_detail_route = 12
STAGE_THREADS_post_route = 12
STAGE_THREADS_antenna = 12

# The first detailed route runs its 64 passes. The shorts that it leaves over bank 4 stop
# changing after about 50 passes, and every later route of the block would run all 64 on them
# again, about a minute each, so the routes after it end earlier (runs/closure_routed.rst).
# The first passes of a route are the ones that route new and changed nets.
DRT_BOUNDS = DRT_END_ITER=20 DRT_ANTENNA_END_ITER=10
STAGE_ENV_antenna = $(DRT_BOUNDS)
STAGE_ENV_post_route = $(DRT_BOUNDS)
stage_threads = $(or $(STAGE_THREADS_$(1)),$(STAGE_THREADS))

FLOW_SDC ?= constraints/xeng_func.sdc
export FLOW_SDC

BUILD = build/flow
LOGS = $(BUILD)/logs
RTL = $(sort $(wildcard rtl/*.sv))
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/orfs NUM_CORES=$(NUM_CORES) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
ORFS_RESULTS = build/orfs/results/ihp-sg13g2/xeng/base

.PHONY: synth floorplan place route post_route final_pass gds flow-ci check-floorplan timing-eco FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/reports/7.58/setup_paths.rpt $(BUILD)/place.png
flow-ci: $(BUILD)/stitch.odb check-floorplan

# INPUTS OF EACH STAGE
synth_inputs = $(RTL) flow/config.mk constraints/xeng_func.sdc
common_inputs = flow/setup.tcl $(FLOW_SDC)
floorplan_inputs = $(common_inputs) flow/floorplan.tcl
macros_inputs = $(common_inputs) flow/macros.tcl
pins_inputs = $(common_inputs) flow/pins.tcl
scan_inputs = $(common_inputs) flow/scan.tcl
pdn_inputs = $(common_inputs) flow/pdn.tcl
global_place_inputs = $(common_inputs) flow/global_place.tcl flow/fences.tcl flow/mouths.tcl flow/netedit.tcl
stitch_inputs = $(common_inputs) flow/stitch.tcl
cts_inputs = $(common_inputs) flow/cts.tcl flow/clock_arrival.tcl flow/clock_balance.tcl flow/netedit.tcl
grt_repair_inputs = $(common_inputs) flow/grt_repair.tcl flow/route_setup.tcl
global_route_inputs = $(common_inputs) flow/global_route.tcl flow/route_setup.tcl
route_drt_inputs = $(common_inputs) flow/detail_route.tcl
route_inputs = $(common_inputs) flow/antenna.tcl flow/routed.tcl flow/netedit.tcl
post_route_inputs = $(common_inputs) flow/post_route.tcl flow/routed.tcl flow/extract.tcl flow/route_setup.tcl flow/netedit.tcl flow/padding.tcl flow/clock_trim.tcl flow/clock_arrival.tcl flow/repeaters.tcl
place_inputs = $(common_inputs) flow/detail_place.tcl flow/mouths.tcl flow/corners.tcl flow/netedit.tcl

# A stamp is rewritten only when the content of its inputs changes, so a file that is
# touched but not changed redoes nothing.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > $(LOGS)/synth.log 2>&1
	$(ORFS) synth >> $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
define stage
	@mkdir -p $(LOGS)
	$(STAGE_ENV_$(1)) openroad -exit -no_init -threads $(call stage_threads,$(1)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	$(call stage,floorplan)

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb $(BUILD)/macros.stamp
	$(call stage,macros)

$(BUILD)/pins.odb: $(BUILD)/macros.odb $(BUILD)/pins.stamp
	$(call stage,pins)

$(BUILD)/scan.odb: $(BUILD)/pins.odb $(BUILD)/scan.stamp
	$(call stage,scan)

$(BUILD)/pdn.odb: $(BUILD)/scan.odb $(BUILD)/pdn.stamp
	$(call stage,pdn)

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(BUILD)/global_place.stamp
	$(call stage,global_place)

$(BUILD)/stitch.odb: $(BUILD)/global_place.odb $(BUILD)/stitch.stamp
	$(call stage,stitch)

$(BUILD)/place.odb: $(BUILD)/stitch.odb $(BUILD)/place.stamp
	$(call stage,detail_place)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.stamp
	$(call stage,cts)

$(BUILD)/grt_repair.odb: $(BUILD)/cts.odb $(BUILD)/grt_repair.stamp
	$(call stage,grt_repair)

$(BUILD)/global_route.odb: $(BUILD)/grt_repair.odb $(BUILD)/global_route.stamp
	$(call stage,global_route)

$(BUILD)/route_drt.odb: $(BUILD)/global_route.odb $(BUILD)/route_drt.stamp
	$(call stage,detail_route)

$(BUILD)/route.odb: $(BUILD)/route_drt.odb $(BUILD)/route.stamp
	$(call stage,antenna)

# Repair on extracted parasitics, the changed nets routed again (flow/post_route.tcl).
$(BUILD)/post_route.odb: $(BUILD)/route.odb $(BUILD)/post_route.stamp
	$(call stage,post_route)

# GDS
# KLayout streams the routed DEF with the kit's cell and SRAM layouts. Its technology file
# is generated beside the DEF, because the LEF paths in it count from the DEF's folder.
# The SRAM LEFs also define bit-cell kit macros that no instance uses and that have no
# layout of their own; they may stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds

# $(1) is the routed database, $(2) the name of the final files beside it.
define write_gds
	echo "read_db $(1); write_def $(BUILD)/$(2).def; write_db $(BUILD)/$(2).odb" > $(BUILD)/write_$(2).tcl
	$(OPENROAD) $(BUILD)/write_$(2).tcl > $(LOGS)/write_$(2).log 2>&1
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
		--reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map > $(LOGS)/klayout_tech.log 2>&1
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=xeng -rd in_def=$(BUILD)/$(2).def \
		-rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(BUILD)/$(2).gds -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds_$(2).log 2>&1 \
		|| { tail -30 $(LOGS)/gds_$(2).log; exit 1; }
endef

# The last repair on the routed database, the changed nets routed again (flow/final_pass.tcl).
STAGE_THREADS_final_pass = 12
STAGE_ENV_final_pass = $(DRT_BOUNDS)
final_pass_inputs = $(common_inputs) flow/final_pass.tcl flow/electrical.tcl flow/capture_skew.tcl flow/routed.tcl flow/extract.tcl flow/route_setup.tcl flow/netedit.tcl flow/padding.tcl flow/clock_trim.tcl flow/clock_skew.tcl flow/clock_arrival.tcl
$(BUILD)/final_pass.odb: $(BUILD)/post_route.odb $(BUILD)/final_pass.stamp
	$(call stage,final_pass)

$(BUILD)/final.gds: $(BUILD)/final_pass.odb
	$(call write_gds,$(BUILD)/final_pass.odb,final)

$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/final.gds ;

route: $(BUILD)/route.odb
post_route: $(BUILD)/post_route.odb
final_pass: $(BUILD)/final_pass.odb
gds: $(BUILD)/final.gds

# REPORTS
$(BUILD)/reports/7.58/setup_paths.rpt: $(BUILD)/place.odb flow/timing.tcl
	$(call stage,timing)

timing-eco: $(BUILD)/place.odb
	@mkdir -p $(LOGS)
	CORE_PERIOD=7.27 $(OPENROAD) flow/timing.tcl > $(LOGS)/timing_7.27.log 2>&1 || { tail -30 $(LOGS)/timing_7.27.log; exit 1; }

# Both periods at once: setup at the slow corner and hold at the fast one. PERIODS_DIR and
# PERIODS_STAGE name the database. Without both SPEF files the parasitics are estimated.
PERIODS_DIR ?= $(BUILD)
PERIODS_STAGE ?= route
.PHONY: report-periods
report-periods: $(PERIODS_DIR)/$(PERIODS_STAGE).odb
	@mkdir -p $(LOGS)
	FLOW_DIR=$(PERIODS_DIR) PERIODS_STAGE=$(PERIODS_STAGE) PERIODS_REPORT=$(BUILD)/reports/periods_$(PERIODS_STAGE).rpt \
		$(if $(PERIODS_SPEF_SLOW),PERIODS_SPEF_SLOW=$(PERIODS_SPEF_SLOW)) $(if $(PERIODS_SPEF_FAST),PERIODS_SPEF_FAST=$(PERIODS_SPEF_FAST)) \
		$(OPENROAD) flow/report_periods.tcl > $(LOGS)/periods_$(PERIODS_STAGE).log 2>&1 \
		|| { tail -30 $(LOGS)/periods_$(PERIODS_STAGE).log; exit 1; }
	cat $(BUILD)/reports/periods_$(PERIODS_STAGE).rpt

# PICTURES
# OpenROAD writes the geometry of a database beside the picture, and KLayout draws it in one
# of three modes. Each picture names the database and the run.
PICTURES = $(BUILD)/pictures
PICTURE_RUN ?= commit $(shell git describe --always --dirty)
PICTURE_INPUTS = flow/picture_data.tcl flow/picture.py
.PHONY: pictures
pictures: $(PICTURES)/floorplan.png $(PICTURES)/clock_tree.png $(PICTURES)/congestion.png

define picture
	@mkdir -p $(@D) $(LOGS)
	PICTURE_DB=$(1) PICTURE_DATA=$(basename $@).txt $(OPENROAD) flow/picture_data.tcl \
		> $(LOGS)/picture_$(notdir $(basename $@)).log 2>&1 || { tail -30 $(LOGS)/picture_$(notdir $(basename $@)).log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -nc -r flow/picture.py -rd mode=$(2) -rd data_file=$(basename $@).txt \
		-rd congestion_file=$(BUILD)/reports/route/congestion.rpt -rd title="xeng $(notdir $(1)), $(PICTURE_RUN)" \
		-rd image_file=$@ >> $(LOGS)/picture_$(notdir $(basename $@)).log 2>&1 \
		|| { tail -30 $(LOGS)/picture_$(notdir $(basename $@)).log; exit 1; }
endef

$(BUILD)/place.png: $(BUILD)/place.odb $(PICTURE_INPUTS)
	$(call picture,$(BUILD)/place.odb,floorplan)

$(PICTURES)/floorplan.png: $(BUILD)/cts.odb $(PICTURE_INPUTS)
	$(call picture,$(BUILD)/cts.odb,floorplan)

$(PICTURES)/clock_tree.png: $(BUILD)/route.odb $(PICTURE_INPUTS)
	$(call picture,$(BUILD)/route.odb,clock)

# The map reads the congestion report of the global route stage.
$(PICTURES)/congestion.png: $(BUILD)/global_route.odb $(PICTURE_INPUTS)
	$(call picture,$(BUILD)/global_route.odb,congestion)

# CHECKS
check-floorplan: $(BUILD)/stitch.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# VERIFICATION
.PHONY: test model-test check-clears signoff-function signoff-early cell-count

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# The structural checks must pass on the RTL and reject each patched copy: the first case puts an
# asynchronous clear on a list flop, the others let an asynchronously cleared flop reach the
# fan-in of the list and request flops.
CLEARS_CASES = list_enable_async_clear idle_async_set ready_copy_async_clear
check-clears:
	@mkdir -p build/checks
	yosys -c scripts/check_clears.tcl > build/checks/clears.log 2>&1 || { tail -5 build/checks/clears.log; exit 1; }
	python3 scripts/check_fanin.py build/checks/clears.json > build/checks/fanin.log || { cat build/checks/fanin.log; exit 1; }
	tail -1 build/checks/fanin.log
	for case in $(CLEARS_CASES); do \
		bad=build/checks/bad_$$case; \
		rm -rf $$bad && mkdir -p $$bad && cp -r rtl $$bad/ && \
		(cd $$bad && patch -s -p1 < $(CURDIR)/tests/cases/$$case.patch) || exit 1; \
		if RTL_DIR=$$bad/rtl CLEARS_JSON=$$bad/clears.json yosys -c scripts/check_clears.tcl > $$bad/clears.log 2>&1; then \
			python3 scripts/check_fanin.py $$bad/clears.json > $$bad/fanin.log; \
			grep -q "^CHECK FAIL fanin" $$bad/fanin.log || { echo "check_fanin passed $$case"; exit 1; }; \
		else \
			grep -q "Assertion failed" $$bad/clears.log || { echo "check_clears broke on $$case"; tail -5 $$bad/clears.log; exit 1; }; \
		fi; \
	done
	@echo "check_clears and check_fanin: pass on rtl/, fail on each patched copy"

# SCAN SHIFT AND FOUR-STATE RESET CHECKS
# Each must pass on the real input and fail, for its own reason, on the bad ones.
CHECKS = build/checks
SCAN_DB ?= $(BUILD)/route.odb
SCAN_CASES = scan_cut_chain scan_swap_scd
.PHONY: check-scan check-reset-x

# The run on the database and the runs on its bad copies are independent, so make -j runs them
# side by side.
SCAN_BAD_TARGETS = $(addprefix check-scan-,$(SCAN_CASES))
.PHONY: check-scan-good $(SCAN_BAD_TARGETS)
check-scan: check-scan-good $(SCAN_BAD_TARGETS)
	@echo "scan_shift: passes on $(SCAN_DB), fails on $(SCAN_CASES)"
check-scan-good: $(SCAN_DB)
	@mkdir -p $(CHECKS)
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(CHECKS)/scan python3 scripts/scan_shift.py
$(SCAN_BAD_TARGETS): check-scan-%: $(SCAN_DB)
	@mkdir -p $(CHECKS)
	SCAN_DB=$(SCAN_DB) BAD_DB=$(CHECKS)/$*.odb openroad -exit -no_init -threads 1 \
		tests/cases/$*.tcl > $(CHECKS)/$*.log 2>&1
	if SCAN_DB=$(CHECKS)/$*.odb SCAN_WORK=$(CHECKS)/$* python3 scripts/scan_shift.py \
		> $(CHECKS)/$*.out 2>&1; then echo "scan_shift passed $*"; exit 1; fi
	grep -qE '^chain [0-7]: .*FAIL|^scan flops on no chain' $(CHECKS)/$*.out \
		|| { echo "scan_shift did not reach its verdict on $*"; exit 1; }
	@echo "scan_shift: fails on $*, made from $(SCAN_DB)"

check-reset-x:
	@mkdir -p $(CHECKS)
	XCHECK_WORK=$(CHECKS)/reset_xcheck python3 scripts/reset_xcheck.py
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad && cp -r rtl $(CHECKS)/reset_bad/
	cd $(CHECKS)/reset_bad && patch -s -p1 < $(CURDIR)/tests/cases/reset_tvalid_unreset.patch
	if RTL_DIR=$(CHECKS)/reset_bad/rtl XCHECK_WORK=$(CHECKS)/reset_xcheck_bad python3 scripts/reset_xcheck.py \
		> $(CHECKS)/reset_xcheck_bad.log 2>&1; then echo "reset_xcheck passed a bad input"; exit 1; fi
	grep -q '^XCHECK FAIL m_axis_tvalid' $(CHECKS)/reset_xcheck_bad.log
	@echo "reset_xcheck: passes on rtl/, fails on the patched copy"

# CLOCK TREE
# Insertion and skew at the slow corner over every register and SRAM clock pin; it must fail
# with four delay cells in front of the farthest SRAM clock pin.
CLOCK_DB ?= $(BUILD)/cts.odb
.PHONY: check-clock-tree
check-clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS)
	CLOCK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) CLOCK_REPORT=$(CHECKS)/clock_tree.rpt $(OPENROAD) scripts/check_clock_tree.tcl \
		> $(CHECKS)/clock_tree.log 2>&1; echo $$? > $(CHECKS)/clock_tree.status
	grep -E '^(FAIL|CLOCK TREE)' $(CHECKS)/clock_tree.rpt
	if CLOCK_DB=$(CLOCK_DB) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) CLOCK_REPORT=$(CHECKS)/clock_tree_bad.rpt CLOCK_DAMAGE=tests/cases/clock_tree_late_sram.tcl \
		$(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_bad.log 2>&1; then \
		echo "check_clock_tree passed a bad input"; exit 1; fi
	grep -qE '^FAIL core_clk insertion .* at g_bank.*7.*u_macro/B_CLK' $(CHECKS)/clock_tree_bad.rpt \
		|| { echo "check_clock_tree did not name the late SRAM clock pin"; exit 1; }
	@echo "check_clock_tree: fails with a late SRAM clock pin, naming it"
	test "$$(cat $(CHECKS)/clock_tree.status)" = 0

# THE 137.5 MHz ECO
# Each round is a stage on the database of the round before; the first starts from the
# base's final.odb. ECO_ROUNDS is the number of rounds that the revision uses (at most three).
ECO_ROUNDS = 3
STAGE_THREADS_eco_round = 8
eco_round_inputs = $(common_inputs) flow/eco_round.tcl flow/electrical.tcl flow/routed.tcl flow/extract.tcl flow/route_setup.tcl flow/netedit.tcl flow/padding.tcl flow/clock_trim.tcl flow/clock_skew.tcl flow/clock_arrival.tcl
eco_round1_inputs = $(eco_round_inputs)
eco_round2_inputs = $(eco_round_inputs)
eco_round3_inputs = $(eco_round_inputs)
define eco_stage
	@mkdir -p $(LOGS)
	ECO_ROUND=$(1) $(DRT_BOUNDS) openroad -exit -no_init -threads $(call stage_threads,eco_round) flow/eco_round.tcl \
		> $(LOGS)/eco_round$(1).log 2>&1 || { tail -30 $(LOGS)/eco_round$(1).log; exit 1; }
endef

$(BUILD)/eco_round1.odb: $(BUILD)/final.gds $(BUILD)/eco_round1.stamp
	$(call eco_stage,1)

$(BUILD)/eco_round2.odb: $(BUILD)/eco_round1.odb $(BUILD)/eco_round2.stamp
	$(call eco_stage,2)

$(BUILD)/eco_round3.odb: $(BUILD)/eco_round2.odb $(BUILD)/eco_round3.stamp
	$(call eco_stage,3)

$(BUILD)/eco.gds: $(BUILD)/eco_round$(ECO_ROUNDS).odb
	$(call write_gds,$(BUILD)/eco_round$(ECO_ROUNDS).odb,eco)

$(BUILD)/eco.odb $(BUILD)/eco.def: $(BUILD)/eco.gds ;

# Every round's netlist is proved equivalent to the frozen one, each in its own folder.
ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
.PHONY: eco eco-equiv
eco-equiv: $(BUILD)/final.v $(foreach round,$(ECO_ROUND_LIST),$(BUILD)/eco_round$(round).odb)
	@mkdir -p $(CHECKS)
	for round in $(ECO_ROUND_LIST); do \
		signoff run signoff/xeng_eco.toml -D database=eco_round$$round --only equiv -j 4 \
			--out build/signoff/eco_round$${round}_equiv > $(CHECKS)/eco_round$${round}_equiv.log 2>&1; \
		python3 -c "import json, sys; status = json.load(open(sys.argv[1]))['checks']['equiv']['status']; \
			print('eco round $$round equiv:', status); sys.exit(status != 'pass')" \
			build/signoff/eco_round$${round}_equiv/report.json || exit 1; \
	done

eco: $(BUILD)/eco.gds
	$(MAKE) eco-equiv check-eco-count

include flow/views.mk

# ECO INSTANCE COUNT
# Over all rounds at most 3% of the frozen instances may change, no sequential cell may be
# added, and the SRAMs and the clock tree's nets keep their places and ends. The check must
# pass on the ECO database and a legal case, and fail on each bad case for its own reason.
ECO_DB ?= $(BUILD)/eco.odb
ECO_FROZEN ?= $(BUILD)/final.odb
ECO_COUNT = openroad -exit -no_init -threads 1 scripts/eco_count.tcl
ECO_CASES = eco_many_resized eco_added_flop eco_clock_swap eco_macro_moved
.PHONY: check-eco-count

check-eco-count: $(ECO_DB)
	@mkdir -p $(CHECKS)
	ECO_FROZEN=$(ECO_FROZEN) ECO_DB=$(ECO_DB) $(ECO_COUNT) > $(CHECKS)/eco_count.log 2>&1 \
		|| { sed -n '/^frozen database/,$$p' $(CHECKS)/eco_count.log; exit 1; }
	sed -n '/^frozen database/,$$p' $(CHECKS)/eco_count.log
	for case in eco_legal $(ECO_CASES); do \
		ECO_FROZEN=$(ECO_FROZEN) CASE_DB=$(CHECKS)/$$case.odb openroad -exit -no_init -threads 1 \
			tests/cases/$$case.tcl > $(CHECKS)/$$case.log 2>&1 || exit 1; \
	done
	ECO_FROZEN=$(ECO_FROZEN) ECO_DB=$(CHECKS)/eco_legal.odb $(ECO_COUNT) > $(CHECKS)/eco_legal.out 2>&1 \
		|| { echo "eco_count failed the legal case"; exit 1; }
	for case in $(ECO_CASES); do \
		if ECO_FROZEN=$(ECO_FROZEN) ECO_DB=$(CHECKS)/$$case.odb $(ECO_COUNT) > $(CHECKS)/$$case.out 2>&1; then \
			echo "eco_count passed $$case"; exit 1; fi; \
	done
	grep -q '^ECO COUNT FAIL: 2950 instances changed[^;]*$$' $(CHECKS)/eco_many_resized.out
	grep -q '^ECO COUNT FAIL: sequential instances added: 1$$' $(CHECKS)/eco_added_flop.out
	grep -q '^ECO COUNT FAIL: clock nets with another driver or loads: 2$$' $(CHECKS)/eco_clock_swap.out
	grep -q '^ECO COUNT FAIL: macros moved, resized or removed: 1$$' $(CHECKS)/eco_macro_moved.out
	rm -f $(CHECKS)/eco_missing.odb
	if ECO_FROZEN=$(ECO_FROZEN) ECO_DB=$(CHECKS)/eco_missing.odb $(ECO_COUNT) > $(CHECKS)/eco_missing.out 2>&1; then \
		echo "eco_count passed a missing database"; exit 1; fi
	grep -q '^ECO COUNT FAIL: $(CHECKS)/eco_missing.odb not found$$' $(CHECKS)/eco_missing.out
	@echo "eco_count: passes on $(ECO_DB) and eco_legal, fails on $(ECO_CASES) and a missing database"

# ECO SIGN-OFF FILES
# The ECO level's limits and design description are the base's with the 137.5 MHz clocks.
signoff/xeng_eco.limits.toml designs/xeng_eco.json &: signoff/xeng.limits.toml design.json scripts/eco_config.py
	python3 scripts/eco_config.py

# The committed files must be what the generator writes now, and the generator must stop on
# limits without the axil_clk entry.
.PHONY: check-eco-config
check-eco-config:
	@mkdir -p $(CHECKS)
	python3 scripts/eco_config.py --out-limits $(CHECKS)/xeng_eco.limits.toml --out-design $(CHECKS)/xeng_eco.json
	cmp signoff/xeng_eco.limits.toml $(CHECKS)/xeng_eco.limits.toml
	cmp designs/xeng_eco.json $(CHECKS)/xeng_eco.json
	if python3 scripts/eco_config.py --limits tests/cases/eco_limits_no_axil.toml \
		--out-limits $(CHECKS)/bad.limits.toml --out-design $(CHECKS)/bad.json > $(CHECKS)/eco_config_bad.log 2>&1; then \
		echo "eco_config passed limits without axil_clk"; exit 1; fi
	grep -q 'entries named axil_clk, expected 1' $(CHECKS)/eco_config_bad.log
	@echo "eco_config: the committed files are current, and it fails on limits without axil_clk"

# Every ECO round is proved against this netlist of the frozen database.
$(BUILD)/final.v: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	echo "read_db $<; write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $@" > $(BUILD)/write_frozen.tcl
	$(OPENROAD) $(BUILD)/write_frozen.tcl > $(LOGS)/write_frozen.log 2>&1

# Each sign-off run empties its own folder, so every target has one.
signoff-function:
	signoff run signoff/xeng.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-early: $(BUILD)/global_place.odb
	signoff run signoff/xeng.toml --early $(BUILD)/global_place.odb --out build/signoff/early

# WHOLE SIGN-OFF
# Rebuilds everything to both GDS files, runs the whole sign-off of the base (xeng) and then of
# the 137.5 MHz ECO (xeng_eco), and then the project's own checks on both final databases.
# The verdicts decide the exit status, after the own checks have run. SIGNOFF_ARGS=--record
# renews runs/signoff.csv, which holds both levels.
SIGNOFF_OUT = build/signoff/xeng
SIGNOFF_ECO_OUT = build/signoff/xeng_eco
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-base signoff-eco own-checks
signoff-base: $(BUILD)/final.gds
	@mkdir -p $(CHECKS)
	signoff run signoff/xeng.toml $(SIGNOFF_ARGS) -j 8 --out $(SIGNOFF_OUT) > $(CHECKS)/signoff.log 2>&1; echo $$? > $(CHECKS)/signoff.status
	tail -3 $(CHECKS)/signoff.log

signoff-eco: $(BUILD)/eco.gds $(BUILD)/final.v
	@mkdir -p $(CHECKS)
	signoff run signoff/xeng_eco.toml $(SIGNOFF_ARGS) -j 8 --out $(SIGNOFF_ECO_OUT) > $(CHECKS)/signoff_eco.log 2>&1; echo $$? > $(CHECKS)/signoff_eco.status
	tail -3 $(CHECKS)/signoff_eco.log

# Each own check runs on both revisions; a failure is reported and the rest still run.
own-checks:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/own_failed
	$(MAKE) check-floorplan || echo check-floorplan >> $(CHECKS)/own_failed
	$(MAKE) check-reset-x || echo check-reset-x >> $(CHECKS)/own_failed
	$(MAKE) -j 3 check-scan SCAN_DB=$(BUILD)/final.odb || echo "check-scan final" >> $(CHECKS)/own_failed
	$(MAKE) -j 3 check-scan SCAN_DB=$(BUILD)/eco.odb || echo "check-scan eco" >> $(CHECKS)/own_failed
	$(MAKE) check-clock-tree CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		|| echo "check-clock-tree final" >> $(CHECKS)/own_failed
	cp $(CHECKS)/clock_tree.rpt $(CHECKS)/clock_tree_final.rpt
	$(MAKE) check-clock-tree CLOCK_DB=$(BUILD)/eco.odb CLOCK_SPEF=$(SIGNOFF_ECO_OUT)/parasitics/slow_1p08V_125C.spef \
		|| echo "check-clock-tree eco" >> $(CHECKS)/own_failed
	cp $(CHECKS)/clock_tree.rpt $(CHECKS)/clock_tree_eco.rpt
	$(MAKE) eco-equiv || echo eco-equiv >> $(CHECKS)/own_failed
	$(MAKE) check-eco-count || echo check-eco-count >> $(CHECKS)/own_failed
	@if [ -s $(CHECKS)/own_failed ]; then echo "own checks failed:"; cat $(CHECKS)/own_failed; exit 1; fi
	@echo "own checks: all passed on both revisions"

# signoff exits with 0 on an OPEN verdict too, so each level's verdict line must say PASS.
signoff: signoff-base signoff-eco
	$(MAKE) own-checks; echo $$? > $(CHECKS)/own.status
	test "$$(cat $(CHECKS)/signoff.status)" = 0
	test "$$(cat $(CHECKS)/signoff_eco.status)" = 0
	grep -qE '^SIGNOFF PASS xeng([^_]|$$)' $(CHECKS)/signoff.log || { echo "xeng is not SIGNOFF PASS"; exit 1; }
	grep -qE '^SIGNOFF PASS xeng_eco([^_a-z]|$$)' $(CHECKS)/signoff_eco.log || { echo "xeng_eco is not SIGNOFF PASS"; exit 1; }
	test "$$(cat $(CHECKS)/own.status)" = 0

cell-count:
	REPORT=build/checks/cells_by_unit.txt yosys -q -c scripts/count_cells.tcl

# The bench and mutants (eight jobs) and the small checks run beside the flow (eight threads
# in global placement); the early sign-off and the three scan-shift runs then run side by side.
test:
	$(MAKE) -j 6 model-test check-clears check-reset-x check-eco-config signoff-function flow-ci
	$(MAKE) -j 4 signoff-early check-scan SCAN_DB=$(BUILD)/stitch.odb

# ------------------------------------------------------------------------------
# Makefile
# Build stages of the merger block
# ------------------------------------------------------------------------------

NUM_THREADS ?= 8
BUILD       := build/hyalite_rmw
LOGS        := $(BUILD)/logs
RTL_FILES   := $(sort $(wildcard rtl/*.sv))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/platform.tcl

export BUILD_DIR   := $(BUILD)
export NUM_THREADS
export TMPDIR      ?= /tmp

PYTHON_EXE ?= python3

OPENROAD := openroad -no_init -exit

# An object that matched nothing in the constraints is an error.
UNMATCHED := STA-[0-9]+\] .*(not found|no valid objects)

.PHONY: all ci ci-flow synth floorplan pdn scan place cts grt route swap final gds check-floorplan clean FORCE

all: place

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stage depends on a stamp that holds the sha256 of its inputs (and of
# the RTL file list). The stamp is rewritten only when the hash changes, so
# a stage is redone for new content and never for a new date.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.inputs:     flow/synth.tcl $(RTL_FILES)
$(BUILD)/floorplan.inputs: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v
$(BUILD)/pdn.inputs:       flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb
$(BUILD)/scan.inputs:      flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/3_pdn.odb
$(BUILD)/place.inputs:     flow/place.tcl flow/scan_trace.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/4_scan.odb
$(BUILD)/cts.inputs:       flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/5_place.odb
$(BUILD)/grt.inputs:       flow/grt.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/4_1_cts.odb
$(BUILD)/route.inputs:     flow/route.tcl $(FLOW_COMMON) $(BUILD)/5_1_grt.odb
$(BUILD)/eco.inputs:       flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/5_2_route.odb
$(BUILD)/swap.inputs:      flow/eco_swap.sh flow/eco_swap.tcl flow/eco.tcl scripts/targets/limits.tcl \
                           scripts/targets/offsets.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/5_2_route.odb
$(BUILD)/final.inputs:     flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/5_3_swap.odb
$(BUILD)/gds.inputs:       flow/gds.py $(BUILD)/6_final.def
$(BUILD)/check.inputs:     flow/check_floorplan.tcl flow/scan_trace.tcl $(FLOW_COMMON) $(BUILD)/ci_placed.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/4_1_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_2_route.odb
swap:      $(BUILD)/5_3_swap.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	    || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt | head -1

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	    || (grep -v "STA-1212" $(LOGS)/2_floorplan.log | tail -20; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 \
	    || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/4_scan.odb: $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan_swap.tcl > $(LOGS)/4_scan.log 2>&1 \
	    || (tail -20 $(LOGS)/4_scan.log; exit 1)

# Global placement, stitching and the constraint checks only
$(BUILD)/ci_placed.odb: $(BUILD)/place.inputs
	PLACE_REPAIR=0 $(OPENROAD) flow/place.tcl > $(LOGS)/5_place_ci.log 2>&1 \
	    || (tail -20 $(LOGS)/5_place_ci.log; exit 1)
	@! grep -E "$(UNMATCHED)" $(LOGS)/5_place_ci.log

$(BUILD)/5_place.odb: $(BUILD)/place.inputs
	PLACE_REPAIR=1 $(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 \
	    || (tail -20 $(LOGS)/5_place.log; exit 1)
	@! grep -E "$(UNMATCHED)" $(LOGS)/5_place.log

$(BUILD)/4_1_cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_1_cts.log 2>&1 \
	    || (tail -20 $(LOGS)/4_1_cts.log; exit 1)
	@cat $(BUILD)/reports/4_cts_timing.txt

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(OPENROAD) flow/grt.tcl > $(LOGS)/5_1_grt.log 2>&1 \
	    || (tail -20 $(LOGS)/5_1_grt.log; exit 1)
	@cat $(BUILD)/reports/5_1_grt_timing.txt

$(BUILD)/5_2_route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 \
	    || (tail -20 $(LOGS)/5_2_route.log; exit 1)

# Hold misses that remain after routing are mended by swapping cells on their
# data paths to a slower threshold flavour of the same outline, which needs
# no new route (flow/eco_swap.sh, run record Threshold Swap ECO).
SWAP_THREADS ?= 2

$(BUILD)/5_3_swap.odb: $(BUILD)/swap.inputs
	SWAP_THREADS=$(SWAP_THREADS) flow/eco_swap.sh $(BUILD) > $(LOGS)/5_3_swap.log 2>&1 \
	    || (tail -20 $(LOGS)/5_3_swap.log; exit 1)
	@tail -8 $(LOGS)/5_3_swap.log

# The buffer-insertion ECO stage stands outside the chain, and the final stage still reads
# the routed database (run record ECO on the Routed Layout). It runs in three
# sessions: extraction, the repairs with the incremental global route, and
# the detailed route alone, with no timer in memory.
ECO_THREADS ?= 8
ECO_RUN     := NUM_THREADS=$(ECO_THREADS) /usr/bin/time -v

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	@for phase in extract repair route; do \
	    log=$(LOGS)/5_3_eco_$$phase.log; \
	    ECO_PHASE=$$phase $(ECO_RUN) $(OPENROAD) flow/eco.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep -E "Elapsed|Maximum resident" $$log; \
	done
	@cat $(BUILD)/reports/5_3_eco_timing.txt

# The DEF and the netlist come with the final database.
$(BUILD)/6_final.odb: $(BUILD)/final.inputs
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 \
	    || (tail -20 $(LOGS)/6_final.log; exit 1)
	@cat $(BUILD)/reports/6_final_timing.txt

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 \
	    || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -1 $(LOGS)/6_gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
VIEW_THREADS := 4
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hyalite_rmw_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hyalite_rmw_$(mode)_$(corner).sdc))

.PHONY: views views-check

$(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(BUILD)/views_abstract.inputs: flow/views.tcl $(FLOW_COMMON) $(BUILD)/6_final.odb
$(BUILD)/views_liberty.inputs:  flow/views_liberty.tcl flow/views_corner.tcl $(FLOW_COMMON) $(SDC_FILES) \
                                $(BUILD)/6_final.odb $(BUILD)/6_final.spef
$(BUILD)/views_sdc.inputs:      flow/views_sdc.tcl flow/views_corner.tcl $(FLOW_COMMON) $(SDC_FILES) \
                                $(BUILD)/6_final.odb $(BUILD)/6_final.spef

views: $(VIEWS)/hyalite_rmw.lef $(VIEWS)/hyalite_rmw.v $(VIEWS)/hyalite_rmw_physical.v \
       $(VIEW_LIBS) $(VIEW_SDCS) $(VIEWS)/hyalite_rmw.spef $(VIEWS)/hyalite_rmw.gds

$(VIEWS)/hyalite_rmw.lef $(VIEWS)/hyalite_rmw.v $(VIEWS)/hyalite_rmw_physical.v &: $(BUILD)/views_abstract.inputs
	NUM_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/views.tcl > $(LOGS)/7_views.log 2>&1 \
	    || (tail -20 $(LOGS)/7_views.log; exit 1)

# One session a corner, each about 2.3 GB
$(VIEWS)/hyalite_rmw_%.lib: $(BUILD)/views_liberty.inputs
	VIEW_CORNER=$* NUM_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/views_liberty.tcl \
	    > $(LOGS)/7_views_$*_lib.log 2>&1 \
	    || (tail -20 $(LOGS)/7_views_$*_lib.log; exit 1)

# One session a mode and corner, named hyalite_rmw_MODE_CORNER.sdc
$(VIEWS)/hyalite_rmw_%.sdc: $(BUILD)/views_sdc.inputs
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) NUM_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) flow/views_sdc.tcl > $(LOGS)/7_views_$*_sdc.log 2>&1 \
	    || (tail -20 $(LOGS)/7_views_$*_sdc.log; exit 1)
	@! grep -E "$(UNMATCHED)" $(LOGS)/7_views_$*_sdc.log

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS)/hyalite_rmw.spef: $(BUILD)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/hyalite_rmw.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Each mode at each corner in a top of its own: LEF, Liberty, SDC
views-check: views
	@status=0; \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(LOGS)/views_check_$${mode}_$${corner}.log; \
	        if VIEW_MODE=$$mode VIEW_CORNER=$$corner NUM_THREADS=$(VIEW_THREADS) \
	                $(OPENROAD) tests/views/read_back.tcl > $$log 2>&1 \
	            && ! grep -E "$(UNMATCHED)" $$log; then \
	            tail -1 $$log; \
	        else \
	            grep -E "READ-BACK|Error" $$log | tail -10; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

$(BUILD)/check_floorplan.log: $(BUILD)/check.inputs
	CHECK_DB=$(BUILD)/ci_placed.odb $(OPENROAD) flow/check_floorplan.tcl > $@.new 2>&1 \
	    || (grep -v "PSM-0039" $@.new | tail -30; exit 1)
	@mv $@.new $@
	@tail -3 $@

check-floorplan: $(BUILD)/check_floorplan.log

ci-flow: $(BUILD)/ci_placed.odb check-floorplan

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

MURPHI := build/murphi

.PHONY: model
model:
	mkdir -p $(MURPHI)
	rumur --threads 2 --deadlock-detection stuck -o $(MURPHI)/rmw_messages.c model/murphi/rmw_messages.m
	cc -O2 -mcx16 -o $(MURPHI)/rmw_messages $(MURPHI)/rmw_messages.c -lpthread
	$(MURPHI)/rmw_messages > $(MURPHI)/rmw_messages.log
	rumur --threads 2 --deadlock-detection stuttering -o $(MURPHI)/tracker_pipeline.c model/murphi/tracker_pipeline.m
	cc -O2 -mcx16 -o $(MURPHI)/tracker_pipeline $(MURPHI)/tracker_pipeline.c -lpthread
	$(MURPHI)/tracker_pipeline > $(MURPHI)/tracker_pipeline.log

# ------------------------------------------------------------------------------
# Own checks: four-state simulation and scan shift
# ------------------------------------------------------------------------------

.PHONY: xcheck xcheck-netlist scan-check scan-check-ci scan-enable-check scan-enable-check-ci

xcheck:
	tests/xcheck/run_xcheck.sh rtl

xcheck-netlist: $(BUILD)/1_synth.v
	tests/xcheck/run_xcheck.sh netlist $(BUILD)/1_synth.v

scan-check: $(BUILD)/5_place.odb
	tests/scan/run_scan.sh $(BUILD)/5_place.odb $(BUILD)/reports/5_scan_chains.txt

scan-check-ci: $(BUILD)/ci_placed.odb
	tests/scan/run_scan.sh $(BUILD)/ci_placed.odb $(BUILD)/reports/5_scan_chains.txt

# Every register must be a scan flop whose SE pin follows scan_en.
SCAN_ENABLE_DB ?= $(BUILD)/6_final.odb

scan-enable-check:
	SCAN_DB=$(SCAN_ENABLE_DB) $(OPENROAD) tests/scan/check_scan_enable.tcl

scan-enable-check-ci: $(BUILD)/ci_placed.odb
	SCAN_DB=$(BUILD)/ci_placed.odb $(OPENROAD) tests/scan/check_scan_enable.tcl

# ------------------------------------------------------------------------------
# Targets that sign-off does not judge
# ------------------------------------------------------------------------------

TARGET_DB   ?= $(BUILD)/6_final.odb
TARGET_SPEF ?= $(wildcard $(BUILD)/6_final.spef)

# ------------------------------------------------------------------------------
# Sign-off: every stage from a clean checkout, the sign-off command, then the
# project's own scripts. Each part runs even if an earlier one failed, and
# the target fails if any did.
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/hyalite_rmw.toml

.PHONY: signoff
signoff: $(BUILD)/6_final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) scan-enable-check || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) offset-table OFFSET_TABLE=$(BUILD)/reports/offset_table.rst || status=1; \
	tests/scan/run_scan.sh $(BUILD)/6_final.odb $(BUILD)/reports/5_scan_chains.txt $(BUILD)/6_final.spef || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

.PHONY: targets
targets:
	python3 scripts/targets/targets.py --db $(TARGET_DB) --floorplan $(BUILD)/2_floorplan.odb \
	    $(if $(TARGET_SPEF),--spef $(TARGET_SPEF)) --threads $(NUM_THREADS) --out $(BUILD)/reports/targets

# ------------------------------------------------------------------------------
# Offset table for the documents
# ------------------------------------------------------------------------------

OFFSET_TABLE ?= doc/offset_table.rst

.PHONY: offset-table
offset-table:
	TARGET_DB=$(TARGET_DB) TARGET_SPEF=$(TARGET_SPEF) TARGET_OFFSETS=scripts/targets/offsets.tcl \
	    $(if $(OFFSET_JUDGE),TARGET_JUDGE="$(OFFSET_JUDGE)") \
	    TARGET_RST=$(OFFSET_TABLE) $(OPENROAD) scripts/targets/offset_table.tcl

# ------------------------------------------------------------------------------
# Port timing for the integration notes
# ------------------------------------------------------------------------------

PORT_TIMING ?= $(BUILD)/reports/port_timing.rst
PORT_RUN    ?=

.PHONY: port-timing
port-timing:
	@test -n "$(PORT_RUN)" || { echo "port-timing: name the run with PORT_RUN"; exit 1; }
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        PORT_MODE=$$mode PORT_CORNER=$$corner TARGET_DB=$(TARGET_DB) TARGET_SPEF=$(TARGET_SPEF) \
	            PORT_OUT=$(BUILD)/reports/port_slack_$${mode}_$${corner}.txt NUM_THREADS=4 \
	            $(OPENROAD) scripts/integration/port_slack.tcl > $(LOGS)/port_slack_$${mode}_$${corner}.log 2>&1 \
	            || { tail -20 $(LOGS)/port_slack_$${mode}_$${corner}.log; exit 1; }; \
	    done; \
	done
	python3 scripts/integration/port_table.py --folder $(BUILD)/reports --run $(PORT_RUN) > $(PORT_TIMING)
	@cat $(PORT_TIMING)

# ------------------------------------------------------------------------------
# Block picture
# ------------------------------------------------------------------------------

.PHONY: picture
picture: $(BUILD)/hyalite_rmw_block.png

$(BUILD)/hyalite_rmw_block.png: flow/block_image.py $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/block_image.py $(BUILD)/6_final.odb $@ > $(LOGS)/block_image.log 2>&1 \
	    || (tail -20 $(LOGS)/block_image.log; exit 1)
	@cat $(LOGS)/block_image.log

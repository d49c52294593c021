# evm_slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/evm_slice
export DESIGN_JSON ?= design.json
export SDC_FUNC ?= constraints/func.sdc
# Threads of every tool. The detailed router is the largest process: on run R2 its first pass peaked at
# 33.1 GB with 4 threads and 36.1 GB with 8, in half the time. Run S9's router took 12 threads, peaked
# at 39.9 GB (7.2 GB of the machine's 47 to spare) and reached 0 violations after its seventh pass in
# 8,352 s. It is the only route of the present flow that converged, so the count stays at 12.
export NUM_THREADS ?= 12
# Outline height in um (a multiple of 2.16); empty sizes the outline from synthesis at 54%.
# Frozen with the RTL at the height that synthesis of the frozen RTL gives, so that the outline and
# the committed bump feeds stay put when a later change moves the cell area a little.
export OUTLINE_H ?= 222.48
export LANES ?=
# 1 runs global placement in timing-driven mode
export GPL_TIMING_DRIVEN ?= 0

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
CONSTRAINTS := $(wildcard $(dir $(SDC_FUNC))*)
OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON := flow/setup.tcl flow/common.tcl

# Each stage logs to BUILD_DIR and appends its wall time and peak memory to BUILD_DIR/runtime.txt
define timed
	@mkdir -p $(BUILD_DIR)
	@start=$$(date +%s); \
	/usr/bin/time -f %M -o $(BUILD_DIR)/$(2).memory $(1) > $(BUILD_DIR)/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s $$(( $$(tail -1 $(BUILD_DIR)/$(2).memory) / 1024 )) MB" | tee -a $(BUILD_DIR)/runtime.txt
endef

.PHONY: synth floorplan scan global place cts grt route eco final gds views cell-mix check-floorplan-final signoff-command signoff ci-place clean ci function early check-floorplan xcheck model-check cases picture FORCE

# Content stamps
# A stage runs again when the content of its inputs or its settings changes, not their dates: a new
# checkout dates every file anew while the build folder under the cache is kept. Each stamp is
# rewritten only when its checksum changes, and the stage's database depends on the stamp.
# flow/stamp.sh leaves the comment lines of scripts and constraints out of the checksum.
define stamp
$$(BUILD_DIR)/$(1).inputs: FORCE
	@mkdir -p $$(BUILD_DIR)
	@sum=$$$$(bash flow/stamp.sh '$(3)' $(2)) || exit 1; \
	[ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ] || echo "$$$$sum" > $$@
endef

# Clock tree
# SETUP_REPAIR=0 leaves setup alone after the tree (hold and design rules are always repaired)
export SETUP_REPAIR ?= 1
# SETUP_REPAIR_GRT=1 repairs setup on global-route parasitics too, GRT_SETUP_MARGIN ps beyond zero
# (run S2r: 1,558 endpoints from -177.5 to -3.9 ps in 4 minutes). Run S3 repaired with 10 ps, and its
# routed wires then cost 47 ps or more (-46.9 ps at sign-off, 493 endpoints behind long high-fanout
# nets), so the margin was 30 ps. On run S9 the worst endpoint's path lost 24.8 ps from the global
# routes to sign-off (u_chan_est.u_write_queue store_q[261]: +23.2 ps there, -1.6 ps at sign-off),
# so the margin is now 40 ps, and setup is repaired again after hold (flow/global_route.tcl).
export SETUP_REPAIR_GRT ?= 1
export GRT_SETUP_MARGIN ?= 40
# Design rules after setup repair at global route aim GRT_SLEW_MARGIN percent under the slew limit
# (run S3's routed slews ran up to 25% over the global route's estimate, run S9's up to 48% on
# 100 um nets behind INVx1 drivers)
export GRT_SLEW_MARGIN ?= 40
# Hold target above zero, in ps, at both corners
export HOLD_MARGIN ?= 10
# More hold uncertainty, in ps, at the SRAM clock pins and at the registers on port paths while the
# global-route stage repairs hold (flow/global_route.tcl says why)
export HOLD_EXTRA_SRAM ?= 10
export HOLD_EXTRA_PORT ?= 30
# Clock leaves whose register or SRAM clock pins read over GRT_LEAF_SLEW ps at the slow corner on the
# global routes have their buffer moved or split there (flow/clock_leaves.tcl), and over ECO_LEAF_SLEW
# ps on the routed parasitics in the routed ECO
export GRT_LEAF_SLEW ?= 55
export ECO_LEAF_SLEW ?= 55

# Detailed routing in segments
# The first segment routes passes 0 to DR_FIRST_END (counted from 0) from the global routes and stops
# early once no violation is left. A continuation reads the last segment's database, keeps its wires and
# runs DR_MORE_PASSES passes more, up to DR_SEGMENTS segments in all, so every saved segment is a restart
# point. On this block a continuation does not fit the machine: its first pass holds every routed wire
# as a fixed shape in each worker and reached 33.8 GB a tenth of the way in (run R2), and from run L5's
# pass-0 database it stopped after 10 minutes of its first pass with errors DRT-1231 (flop pins without an
# access point), so DR_SEGMENTS is 1.
# The first segment ends after pass 4, and the local repair below takes what is left. Run L3's router
# left 319 violations after pass 3 and 213 after pass 4, then took 11 passes more, about 80 minutes by
# the difference of its 11,915 s from run S11's 6,986 s (whose passes after 3 met under 80
# violations), to reach 15 in one spot on M6 over u_cb_ram[0], which no later pass mended; on run L4's
# machine, whose pass 0 took 2.5 times run S9's, those passes alone would take about 3.4 hours.
export DR_FIRST_END ?= 4
export DR_MORE_PASSES ?= 4
export DR_SEGMENTS ?= 1
# The local repair (ROUTE_REPAIR=1, flow/route_repair.py) routes again, in a scratch session where every
# other net's wires are fixed shapes, only the nets that the last segment's violations name and, with
# REPAIR_HOLD=1, the nets of a hold repair to REPAIR_HOLD_MARGIN ps on the routed parasitics, for up to
# REPAIR_DR_END passes. A trial on run L3's routing (15 violations, hold -1.3 ps at FF; 25 hold buffers,
# 59 nets, before the nets at new cells' M1 were added) reached 0 violations after 12 passes, in
# 12 minutes at 13.8 GB, where a pass of the router over the whole routed database takes 30 to 40 minutes
# at 42 GB (runs E3 to E5).
export ROUTE_REPAIR ?= 1
export REPAIR_HOLD ?= 1
export REPAIR_HOLD_MARGIN ?= 5
export REPAIR_DR_END ?= 20
# The routed ECO (ECO=1) repairs design rules, setup and hold on the routed database, with the
# parasitics that a session of their own extracted from it (flow/extract_route.tcl), moves or splits
# clock leaves whose clock pins read too much slew, and routes the nets that it touched; ECO_DR_END
# is its router's last pass (it stops early with no violation left), and ECO_DR_THREADS its thread
# count. The router sweeps the whole die on every pass whatever the edit: on S9's routed database
# (runs E3 to E5, 12 threads) each pass took 30 to 40 minutes at 42 GB, and with 27 nets touched (E5)
# it met 2,066 violations after its first pass and about 1,800 after its second. That does not fit a
# session beside sign-off, so the routed ECO is off by default and the metal-free ECO below runs.
export ECO_DR_END ?= 15
export ECO_DR_THREADS ?= $(NUM_THREADS)
export ECO ?= 0
# Hold target of the routed ECO, in ps (flow/eco.tcl says why it is not HOLD_MARGIN)
export ECO_HOLD_MARGIN ?= 0
# The metal-free ECO (ECO_VT=1, the default when ECO=0) swaps cells between their LVT and SLVT
# twins, which share every metal shape, on the extracted routed database: LVT to SLVT on paths under
# ECO_SETUP_MARGIN ps of setup slack at the slow corner (the routed ECO's setup margin too), undone where hold then misses, and SLVT to
# LVT on hold misses where setup keeps ECO_HOLD_SETUP_GUARD ps, for up to ECO_ROUNDS rounds. With
# ECO=0 and ECO_VT=0 the routed database passes on unchanged.
export ECO_VT ?= 1
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_SETUP_GUARD ?= 20
export ECO_ROUNDS ?= 6

# Synthesis reads the top, the files and the clocks of design.json, and the bench's entries there
# leave it alone
DESIGN_KEYS := $(shell python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print(json.dumps([d["top"], d["files"], d["inc"], d["clocks"]]))' $(DESIGN_JSON) 2>/dev/null)
$(eval $(call stamp,synth,$(RTL) flow/setup.tcl flow/synth.tcl,LANES=$(LANES) $(DESIGN_KEYS)))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl,OUTLINE_H=$(OUTLINE_H)))
$(eval $(call stamp,scan,$(FLOW_COMMON) flow/scan.tcl,))
$(eval $(call stamp,global_place,$(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/stitch.tcl,GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN)))
$(eval $(call stamp,place,$(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl,))
$(eval $(call stamp,cts,$(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/clock_trunk.tcl,SETUP_REPAIR=$(SETUP_REPAIR) HOLD_MARGIN=$(HOLD_MARGIN)))
$(eval $(call stamp,global_route,$(CONSTRAINTS) $(FLOW_COMMON) flow/routing_layers.tcl flow/clock_leaves.tcl flow/global_route.tcl,SETUP_REPAIR=$(SETUP_REPAIR) SETUP_REPAIR_GRT=$(SETUP_REPAIR_GRT) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_EXTRA_SRAM=$(HOLD_EXTRA_SRAM) HOLD_EXTRA_PORT=$(HOLD_EXTRA_PORT) GRT_LEAF_SLEW=$(GRT_LEAF_SLEW)))
$(eval $(call stamp,route,$(CONSTRAINTS) $(FLOW_COMMON) flow/routing_layers.tcl flow/route.tcl,DR_FIRST_END=$(DR_FIRST_END) NUM_THREADS=$(NUM_THREADS)))
$(eval $(call stamp,route_more,$(CONSTRAINTS) $(FLOW_COMMON) flow/routing_layers.tcl flow/route.tcl flow/route_segments.sh flow/route_finish.tcl flow/extract_route.tcl flow/route_repair_def.tcl flow/route_repair.py flow/route_splice.py flow/route_repair_save.tcl,DR_MORE_PASSES=$(DR_MORE_PASSES) DR_SEGMENTS=$(DR_SEGMENTS) NUM_THREADS=$(NUM_THREADS) ROUTE_REPAIR=$(ROUTE_REPAIR) REPAIR_HOLD=$(REPAIR_HOLD) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) REPAIR_DR_END=$(REPAIR_DR_END)))
$(eval $(call stamp,eco,$(CONSTRAINTS) $(FLOW_COMMON) flow/routing_layers.tcl flow/extract_route.tcl flow/clock_leaves.tcl flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl,ECO=$(ECO) SETUP_REPAIR=$(SETUP_REPAIR) HOLD_MARGIN=$(HOLD_MARGIN) ECO_DR_END=$(ECO_DR_END) ECO_DR_THREADS=$(ECO_DR_THREADS) NUM_THREADS=$(NUM_THREADS) ECO_VT=$(ECO_VT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ECO_ROUNDS=$(ECO_ROUNDS) ECO_LEAF_SLEW=$(ECO_LEAF_SLEW) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)))
$(eval $(call stamp,final,$(CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl,))

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
global: $(BUILD_DIR)/global.odb
place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(call timed,env TMPDIR=/tmp yosys -c flow/synth.tcl,synth)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.inputs
	$(call timed,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/scan.inputs
	$(call timed,$(OPENROAD) flow/scan.tcl,scan)

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/global_place.inputs
	$(call timed,$(OPENROAD) flow/global_place.tcl,global_place)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/global.odb $(BUILD_DIR)/place.inputs
	$(call timed,$(OPENROAD) flow/place.tcl,place)

cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/cts.inputs
	$(call timed,$(OPENROAD) flow/cts.tcl,cts)

# Routing, final database and GDS
export PYTHON_EXE ?= python3
DESIGN := evm_slice

grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/global_route.inputs
	$(call timed,$(OPENROAD) flow/global_route.tcl,global_route)

$(BUILD_DIR)/route_0.odb: $(BUILD_DIR)/grt.odb $(BUILD_DIR)/route.inputs
	$(call timed,env ROUTE_FROM=grt ROUTE_TO=route_0 DR_END=$(DR_FIRST_END) $(OPENROAD) flow/route.tcl,route_0)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route_0.odb $(BUILD_DIR)/route_more.inputs
	$(call timed,bash flow/route_segments.sh,route_segments)

eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.inputs
ifeq ($(ECO),1)
	$(call timed,$(OPENROAD) flow/extract_route.tcl,eco_extract)
	$(call timed,$(OPENROAD) flow/eco.tcl,eco)
else ifeq ($(ECO_VT),1)
	$(call timed,$(OPENROAD) flow/eco_vt.tcl,eco_vt)
	$(call timed,$(OPENROAD) flow/eco_vt_apply.tcl,eco_vt_apply)
else
	cp $< $@
endif

# The DEF, netlist and SPEF are written in the same session as final.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/final.inputs
	$(call timed,$(OPENROAD) flow/final.tcl,final)

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/gds.py
	$(call timed,$(PYTHON_EXE) flow/gds.py $(DESIGN) $(BUILD_DIR)/final.def $@,gds)

# Hand-off views
# make views builds every hand-off file from the final layout and needs sign-off's report of the same
# run for the IR drop, so it comes after make signoff-command. The LEF, Liberty and SDC (timing-views)
# are what sign-off holds equal to their committed copies in views/, which make copy-views refreshes.
VIEWS := $(BUILD_DIR)/views
VIEWS_RUN := $(notdir $(BUILD_DIR))
VIEWS_SIGNOFF := build/signoff/$(VIEWS_RUN)
COMMITTED_VIEWS := views
# A compressed GDS over this size stays out of the views, and the index gives its SHA-256 instead
GDS_LIMIT_MB ?= 100
TIMING_VIEWS := $(addprefix $(VIEWS)/$(DESIGN),.lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)
VIEW_FILES := $(TIMING_VIEWS) $(addprefix $(VIEWS)/$(DESIGN),.gds.sha256 .v.gz .spef.gz _scan_chains.txt \
  _tone_pins.rst _clock_tree_func.rpt _clock_tree_shift.rpt _cell_mix.rpt _ir.rpt)

.PHONY: timing-views copy-views

views: $(VIEWS)/index.rst
timing-views: $(TIMING_VIEWS)

$(VIEWS)/index.rst: $(VIEW_FILES) scripts/handoff_index.py FORCE
	python3 scripts/handoff_index.py --views $(VIEWS) --run $(VIEWS_RUN) --commit "$$(git rev-parse HEAD)" \
	  $$(git diff-index --quiet HEAD -- . ':!runs/signoff.csv' || echo --modified) --gds-limit-mb $(GDS_LIMIT_MB)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(CONSTRAINTS) $(FLOW_COMMON) flow/views_timing.tcl
	$(call timed,env VIEW_CORNER=$* $(OPENROAD) flow/views_timing.tcl,views_$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(CONSTRAINTS) $(FLOW_COMMON) flow/views_sdc.tcl scripts/timing_corners.tcl
	$(call timed,env VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl,views_$*)

$(VIEWS)/$(DESIGN).lef: $(BUILD_DIR)/final.odb $(FLOW_COMMON) flow/views_lef.tcl
	$(call timed,$(OPENROAD) flow/views_lef.tcl,views_lef)

$(VIEWS)/$(DESIGN).gds.sha256: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	gzip -n -c $< > $(VIEWS)/$(DESIGN).gds.gz
	@if [ $$(stat -c %s $(VIEWS)/$(DESIGN).gds.gz) -gt $$(( $(GDS_LIMIT_MB) * 1000000 )) ]; then \
	  echo "the compressed GDS is over $(GDS_LIMIT_MB) MB, so only its SHA-256 goes into the views"; \
	  rm $(VIEWS)/$(DESIGN).gds.gz; \
	fi
	sha256sum $< | sed 's|  .*|  $(DESIGN).gds|' > $@

$(VIEWS)/$(DESIGN).v.gz: $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS)
	{ echo "// evm_slice scan-inserted netlist of the final layout, written by flow/final.tcl"; cat $<; } | gzip -n > $@

$(VIEWS)/$(DESIGN).spef.gz: $(BUILD_DIR)/final.spef
	@mkdir -p $(VIEWS)
	gzip -n -c $< > $@

$(VIEWS)/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt scripts/handoff_chains.tcl
	$(call timed,env ODB=$< CHAINS=$(BUILD_DIR)/scan_chains.txt OUTPUT=$@ $(OPENROAD) scripts/handoff_chains.tcl,views_chains)

# The floorplan stage writes the outline and the tone pin list beside its database. A missing one
# stops here with the way to rebuild it, rather than with make's bare "No rule to make target".
$(BUILD_DIR)/outline.mk $(BUILD_DIR)/tone_pins.txt: $(BUILD_DIR)/floorplan.odb
	@test -f $@ || { echo "$@ is written by the floorplan stage with floorplan.odb: delete that database to rebuild both"; exit 1; }

$(VIEWS)/$(DESIGN)_tone_pins.rst: $(BUILD_DIR)/final.odb $(BUILD_DIR)/outline.mk $(BUILD_DIR)/tone_pins.txt scripts/handoff_tone_pins.tcl
	$(call timed,env ODB=$< OUTLINE=$(BUILD_DIR)/outline.mk TONE_PINS=$(BUILD_DIR)/tone_pins.txt OUTPUT=$@ \
	  $(OPENROAD) scripts/handoff_tone_pins.tcl,views_tone_pins)

$(VIEWS)/$(DESIGN)_clock_tree_%.rpt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(CONSTRAINTS) scripts/clock_tree_report.tcl \
  scripts/timing_corners.tcl scripts/handoff_report.tcl
	$(call timed,env ODB=$< SPEF=$(BUILD_DIR)/final.spef MODE=$* tclsh scripts/handoff_report.tcl scripts/clock_tree_report.tcl $@,views_clock_tree_$*)

$(VIEWS)/$(DESIGN)_cell_mix.rpt: $(BUILD_DIR)/final.odb scripts/cell_mix.tcl scripts/handoff_report.tcl
	$(call timed,env ODB=$< tclsh scripts/handoff_report.tcl scripts/cell_mix.tcl $@,views_cell_mix)

$(VIEWS)/$(DESIGN)_ir.rpt: $(BUILD_DIR)/final.odb $(wildcard $(VIEWS_SIGNOFF)/report.json) scripts/handoff_ir.py
	python3 scripts/handoff_ir.py --signoff $(VIEWS_SIGNOFF) --odb $< --limits signoff/evm_slice.limits.toml \
	  --run $(VIEWS_RUN) --output $@

copy-views: $(TIMING_VIEWS)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(TIMING_VIEWS) $(COMMITTED_VIEWS)/

# The rest of the hand-off set, once make views has written it, goes into views/ too, except the GDS, the
# netlist and the SPEF: the requirements keep GDS, netlists and SPEF out of the repository, so views/
# gives their SHA-256 in the index, and make gds and make views rebuild them bit for bit.
COMMITTED_REPORTS := $(addprefix $(VIEWS)/$(DESIGN),.gds.sha256 _scan_chains.txt _tone_pins.rst _clock_tree_func.rpt \
  _clock_tree_shift.rpt _cell_mix.rpt _ir.rpt) $(VIEWS)/index.rst
# It builds nothing and stops on a missing file, so it never reruns a stage in a build folder whose stamps
# come from another commit.
.PHONY: copy-handoff
copy-handoff:
	@for file in $(TIMING_VIEWS) $(COMMITTED_REPORTS); do test -f $$file || { echo "$$file is missing: run make views first"; exit 1; }; done
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(TIMING_VIEWS) $(COMMITTED_REPORTS) $(COMMITTED_VIEWS)/
	rm -f $(COMMITTED_VIEWS)/$(DESIGN).gds.gz $(COMMITTED_VIEWS)/$(DESIGN).v.gz $(COMMITTED_VIEWS)/$(DESIGN).spef.gz

# The project's own layout checks
# Each runs on the final database with its extracted parasitics by default. CHECK_ODB=.../cts.odb
# with CHECK_SPEF empty runs the clock checks on the tree stage, with wires estimated from placement;
# CHECK_ODB=.../grt.odb, CHECK_SPEF empty and CHECK_PARASITICS=global_routing estimate them along the
# global routes.
CHECK_ODB ?= $(BUILD_DIR)/final.odb
CHECK_SPEF ?= $(BUILD_DIR)/final.spef
CHECK_PARASITICS ?= placement
CHECK_STAGE = $(basename $(notdir $(CHECK_ODB)))

clock-tree-report-%:
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) PARASITICS=$(CHECK_PARASITICS) MODE=$* REPORT=$(BUILD_DIR)/clock_tree_$(CHECK_STAGE)_$*.rpt \
	  $(OPENROAD) scripts/clock_tree_report.tcl

clock-slew-%:
	ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) PARASITICS=$(CHECK_PARASITICS) MODE=$* REPORT=$(BUILD_DIR)/clock_slew_$(CHECK_STAGE)_$*.rpt \
	  $(OPENROAD) scripts/clock_slew.tcl

cell-mix:
	ODB=$(CHECK_ODB) REPORT=$(BUILD_DIR)/cell_mix.rpt $(OPENROAD) scripts/cell_mix.tcl

check-floorplan-final:
	ODB=$(CHECK_ODB) STAGE=placed OUTLINE=$(BUILD_DIR)/outline.mk REPORT=$(BUILD_DIR)/check_floorplan_final.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/final.odb scripts/power_sources.tcl
	ODB=$< OUTPUT=$@ $(OPENROAD) scripts/power_sources.tcl

# Sign-off: every stage to GDS and the views, then the sign-off command and the project's own
# scripts. Each check runs to its verdict whatever the others gave, and the target fails if any did.
SIGNOFF_RUN = $(notdir $(BUILD_DIR))
OWN_CHECKS := scan-shift xcheck bench-lanes2 check-floorplan-final clock-tree-report-func clock-tree-report-shift \
  clock-slew-func clock-slew-shift cell-mix

# The project's own checks run one after another beside the sign-off command, each with its log in
# BUILD_DIR/check_NAME.log, and the hand-off views come last, because they take the IR drop from the
# sign-off report of the run. A check that leaves no verdict line counts as failed.

# SIGNOFF_RECORD=1 (the default) writes the run's figures to runs/signoff.csv (signoff's --record), so a
# whole run leaves its record in the checkout, and the views' index ignores that one change
SIGNOFF_RECORD ?= 1
signoff-command: $(BUILD_DIR)/final.gds $(BUILD_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -D run=$(SIGNOFF_RUN) -j $(NUM_THREADS) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) \
	  --out build/signoff/$(SIGNOFF_RUN)

signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/power_sources.toml timing-views
	@failed=0; summary=""; rm -f $(BUILD_DIR)/own_checks.txt; \
	( for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD_DIR)/check_$$check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; fi; \
	  done > $(BUILD_DIR)/own_checks.txt ) & own=$$!; \
	if $(MAKE) --no-print-directory signoff-command; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	summary="$$verdict signoff-command\n"; \
	wait $$own || true; \
	for check in $(OWN_CHECKS); do \
	  verdict=$$(awk -v c=$$check '$$2 == c { print $$1 }' $(BUILD_DIR)/own_checks.txt 2>/dev/null); \
	  [ "$$verdict" = PASS ] || { verdict=FAIL; failed=1; }; \
	  summary="$$summary$$verdict $$check (log: $(BUILD_DIR)/check_$$check.log)\n"; \
	done; \
	if $(MAKE) --no-print-directory views; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	summary="$$summary$$verdict views\n"; \
	printf "\nSign-off verdicts of $(BUILD_DIR):\n$$summary" | tee $(BUILD_DIR)/signoff_verdicts.txt; \
	exit $$failed

# CI: synthesis to global placement, then the checks that stop a landing
ci-place: $(BUILD_DIR)/global.odb $(FLOW_COMMON) flow/check_place.tcl
	$(call timed,$(OPENROAD) flow/check_place.tcl,check_place)

# Function: lock, design.json, the testbench on the RTL and the mutants
SIGNOFF_CONFIG := signoff/evm_slice.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage
function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(NUM_THREADS) --out build/signoff/function

# Constraints and taps on the globally placed database
early: $(BUILD_DIR)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/global.odb -j $(NUM_THREADS) --out build/signoff/early

# Floorplan and scan targets on the globally placed database
check-floorplan: $(BUILD_DIR)/global.odb
	ODB=$(BUILD_DIR)/global.odb STAGE=placed OUTLINE=$(BUILD_DIR)/outline.mk REPORT=$(BUILD_DIR)/check_floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Four-state run: no control output unknown after reset
xcheck:
	tests/xcheck/run.sh

# Every testbench run on a copy of the RTL with LANES = 2, which the sign-off bench cannot build because it sets
# no parameter
.PHONY: bench-lanes2
bench-lanes2:
	LANES2_WORK=$(BUILD_DIR)/bench_lanes2 tests/lanes2/run.sh

# The splice of the local route repair (flow/route_splice.py) on small DEFs, with three bad inputs
.PHONY: route-splice-test
route-splice-test:
	SPLICE_WORK=$(BUILD_DIR)/route_splice_test tests/route_splice/run.sh

# The local route repair (flow/route_segments.sh and the scripts it runs) on a small routed design, with a
# supply net among the nets that the router's report names, and one bad input
.PHONY: route-repair-test
route-repair-test:
	REPAIR_WORK=$(BUILD_DIR)/route_repair_test REPAIR_THREADS=$(NUM_THREADS) tests/route_repair/run.sh

# Reference model self-check, and the cases it writes
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Small layout picture of a database (default: the placed one)
PICTURE_ODB ?= $(BUILD_DIR)/placed.odb
picture:
	ODB=$(PICTURE_ODB) OUT=$(BUILD_DIR)/layout_dump.txt $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(BUILD_DIR)/layout_dump.txt $(BUILD_DIR)/layout.png

# The landing checks
ci: model-check xcheck bench-lanes2 route-splice-test route-repair-test function ci-place early check-floorplan

clean:
	rm -rf $(BUILD_DIR)

# Scan shift simulation through every chain, on the final database unless SCAN_ODB names another
SCAN_ODB ?= $(BUILD_DIR)/final.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: scan-shift scan-shift-bad
scan-shift:
	ODB=$(SCAN_ODB) CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(BUILD_DIR)/scan_shift SCAN_THREADS=$(NUM_THREADS) tests/scan/run.sh

# The same check on a copy of the netlist with chains 3 and 9 broken, which must fail on those two
scan-shift-bad:
	ODB=$(SCAN_ODB) CHAINS=$(SCAN_CHAINS) SCAN_WORK=$(BUILD_DIR)/scan_shift SCAN_THREADS=$(NUM_THREADS) tests/scan/bad_input.sh

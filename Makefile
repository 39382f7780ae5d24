# Munia-ME build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_BUILD   ?= build/flow
FLOW_VARIANT ?= base
NUM_CORES    := 8

# The platform overwrites DONT_USE_CELLS in its own config, so it is set here,
# on the flow's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(FLOW_BUILD)/results/asap7/munia_me/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts grt route finish check-floorplan early flow-ci bumps clean-flow

synth floorplan place cts grt route finish:
	$(ORFS) $@

# Hold the placed database to the floorplan and scan targets
check-floorplan: place
	$(MAKE) --no-print-directory floorplan-check

# The same check on the database as it stands, without rebuilding a stage
.PHONY: floorplan-check
floorplan-check:
	$(ORFS) run FLOW_VARIANT=base NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Check constraints and taps of the placed database in every mode and corner
early: place
	signoff run signoff/munia_me.toml -j 4 --early $(RESULTS)/3_place.odb

flow-ci: check-floorplan early

# Repair the routed block with the sign-off run's parasitics, as variant eco
ECO_RESULTS    = $(FLOW_BUILD)/results/asap7/munia_me/eco
ECO_PARASITICS ?= build/signoff/full/parasitics
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	mkdir -p $(FLOW_BUILD)/reports/asap7/munia_me/eco
	cp $(FLOW_BUILD)/reports/asap7/munia_me/$(FLOW_VARIANT)/scan_chains.txt $(FLOW_BUILD)/reports/asap7/munia_me/eco/
	rm -f $(FLOW_BUILD)/reports/asap7/munia_me/eco/eco_blocked_cells.txt
	for attempt in 1 2 3; do \
	  $(ORFS_ECO) run ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=eco_$$attempt && break; \
	  [ $$attempt -lt 3 ] && [ -f $(FLOW_BUILD)/reports/asap7/munia_me/eco/eco_blocked_cells.txt ] || exit 1; \
	  echo "eco: attempt $$attempt stopped on a pin without access point, starting again"; \
	done
	$(ORFS_ECO) do-6_report do-gds

# Print the [power] feed points under the bumps for the sign-off configuration
bumps: floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps

# Write the pin file and the frozen check's start DEF from the pin placement
# of a release 1.1 build (PIN_SOURCE_ODB, its commit PIN_SOURCE_COMMIT)
PIN_SOURCE_ODB    ?= $(RESULTS)/3_2_place_iop.odb
PIN_SOURCE_COMMIT ?= 7eb1be1

.PHONY: pin-file
pin-file:
	PIN_SOURCE_ODB=$(PIN_SOURCE_ODB) PIN_SOURCE_COMMIT=$(PIN_SOURCE_COMMIT) \
	  PIN_FILE=flow/pins_1_1.txt PIN_DEF=flow/die_1_1.def \
	  openroad -exit -no_splash -threads 1 flow/pin_file.tcl

# Report a global-route trial: cells, hold cells, slack and clock arrivals
.PHONY: grt-report
grt-report:
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/grt_report.tcl RUN_LOG_NAME_STEM=grt_report

# Compare the flow's hold slack at global route with sign-off's on extracted
# wires, endpoint by endpoint (SIGNOFF_OUT names the sign-off run)
.PHONY: hold-gap
hold-gap:
	$(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap
	tclsh flow/hold_gap_tables.tcl $(FLOW_BUILD)/reports/asap7/munia_me/$(FLOW_VARIANT)/hold_gap.tsv $(SIGNOFF_OUT)/timing \
	  | tee $(FLOW_BUILD)/reports/asap7/munia_me/$(FLOW_VARIANT)/hold_gap.txt

# Draw a database's cells by unit (PICTURE_STAGE and FLOW_VARIANT pick it)
PICTURE_STAGE ?= 5_1_grt
PICTURE       ?= build/pictures/$(FLOW_VARIANT)_$(PICTURE_STAGE).png

.PHONY: picture
picture:
	mkdir -p $(dir $(PICTURE))
	echo 'read_db $(RESULTS)/$(PICTURE_STAGE).odb; source flow/layout_boxes.tcl' > $(PICTURE:.png=.tcl)
	LAYOUT_BOXES=$(PICTURE:.png=.boxes) openroad -exit -no_splash $(PICTURE:.png=.tcl)
	$(PYTHON_EXE) flow/layout_image.py $(PICTURE:.png=.boxes) $(PICTURE) 700

# Report power at SS, for the leakage of a database (FLOW_VARIANT picks it)
.PHONY: leakage-ss
leakage-ss:
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/leakage_ss.tcl RUN_LOG_NAME_STEM=leakage_ss

# Break the hold buffers down by endpoint class, unit, mode and corner. Each
# mode is timed in a session of its own, as sign-off does, and a last step
# joins the two into the tables.
HOLD_VARIANT ?= $(FLOW_VARIANT)
HOLD_STAGE   ?= 5_1_grt

ORFS_HOLD = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(HOLD_VARIANT) \
	NUM_CORES=2 \
	DONT_USE_CELLS="$(DONT_USE)" \
	HOLD_REPORT_STAGE=$(HOLD_STAGE) \
	RUN_SCRIPT=$(CURDIR)/flow/hold_report.tcl

.PHONY: hold-report
hold-report:
	$(ORFS_HOLD) run HOLD_REPORT_STEP=func RUN_LOG_NAME_STEM=hold_report_func
	$(ORFS_HOLD) run HOLD_REPORT_STEP=shift RUN_LOG_NAME_STEM=hold_report_shift
	$(ORFS_HOLD) run HOLD_REPORT_STEP=tables RUN_LOG_NAME_STEM=hold_report

clean-flow:
	rm -rf $(FLOW_BUILD)

# Function checks: lock, design, testbench, mutants and coverage
SIGNOFF_CORES ?= 6

.PHONY: bench mutants function ci

bench:
	signoff run signoff/munia_me.toml --only design,bench --out build/signoff/bench

mutants:
	signoff run signoff/munia_me.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

function:
	signoff run signoff/munia_me.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

# Tall-tile run at 16 and 8 columns. The sign-off bench builds the design at
# its default of 8 columns and may not override a parameter, so the script
# compiles a copy of the top with the default changed.
TALL_TILE_COLUMNS ?= 16 8

.PHONY: bench-16
bench-16:
	tests/bench/tall_tile.sh $(TALL_TILE_COLUMNS)

# Continuous integration: the function checks and the tall-tile run beside the
# flow through placement
ci:
	$(MAKE) --no-print-directory -j 2 function flow-ci bench-16

# Own checks beside sign-off
# CHECK_STAGE picks the database: 3_place, 4_cts, 5_1_grt or 6_final. The
# clock tree check reads sign-off's SS parasitics on the final database.
.PHONY: xcheck check-clock-tree check-vt-mix check-scan own-checks
CHECK_STAGE    ?= 6_final
SIGNOFF_OUT    ?= build/signoff/full
CLOCK_WIRES_3_place = placement
CLOCK_WIRES_4_cts   = placement
CLOCK_WIRES_5_1_grt = global_routing
CLOCK_WIRES_6_final = spef:$(SIGNOFF_OUT)/parasitics/SS.spef

xcheck:
	tests/xcheck/run.sh

check-clock-tree:
	CLOCK_TREE_ODB=$(RESULTS)/$(CHECK_STAGE).odb CLOCK_TREE_PARASITICS=$(CLOCK_WIRES_$(CHECK_STAGE)) \
	CLOCK_TREE_LISTING=build/checks/clock_tree/$(CHECK_STAGE).txt \
	openroad -exit -no_splash -threads 3 tests/checks/clock_tree.tcl

check-vt-mix:
	VT_MIX_INPUT=$(RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_splash -threads 3 tests/checks/vt_mix.tcl

# Check the scan chains, then shift through every chain
check-scan:
	CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb openroad -exit -no_splash -threads 4 tests/scan/check_chains.tcl
	tests/scan/run_shift.sh $(RESULTS)/$(CHECK_STAGE).odb $(FLOW_BUILD)/reports/asap7/munia_me/$(FLOW_VARIANT)/scan_chains.txt build/dft/shift

# Run every own check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in xcheck check-clock-tree check-vt-mix check-scan floorplan-check; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Rebuild the design from a clean build folder to GDS, extract it for the ECO
# stage, sign off the ECO database with the own checks, recover its Vt mix,
# sign off the recovered database with the own checks, and write and check the
# hand-off views. It takes hours, so it stays out of CI. SIGNOFF_FLAGS passes
# --record or --release to both sign-off runs.
.PHONY: gds signoff
gds:
	$(ORFS) finish
	$(ORFS) gds

BASE_SIGNOFF_OUT ?= build/signoff/base
SIGNOFF_FLAGS    ?=

signoff:
	rm -rf $(FLOW_BUILD) build/signoff build/checks build/dft $(VIEWS_DIR)
	$(MAKE) --no-print-directory gds
	signoff run signoff/munia_me.toml -j 8 --only parasitics --out $(BASE_SIGNOFF_OUT)
	$(MAKE) --no-print-directory eco ECO_PARASITICS=$(BASE_SIGNOFF_OUT)/parasitics
	@status=0; \
	signoff run signoff/munia_me.toml -j 8 -D results=$(ECO_RESULTS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=eco CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory recovery RECOVERY_PARASITICS=$(SIGNOFF_OUT)/parasitics || exit 1; \
	$(MAKE) --no-print-directory recovery-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=recovery CHECK_STAGE=6_final \
	  SIGNOFF_OUT=$(RECOVERY_SIGNOFF_OUT) VT_MIX_AFTER_RECOVERY=1 || status=1; \
	$(MAKE) --no-print-directory views VIEWS_PARASITICS=$(RECOVERY_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_PARASITICS=$(RECOVERY_SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

# Hand-off views
# VIEWS_ODB is the final database, and VIEWS_PARASITICS holds the extracted
# parasitics of the sign-off run on it. Each timing session loads one corner.
VIEWS_VARIANT    ?= recovery
VIEWS_ODB        ?= $(FLOW_BUILD)/results/asap7/munia_me/$(VIEWS_VARIANT)/6_final.odb
VIEWS_PARASITICS ?= build/signoff/recovery/parasitics
VIEWS_DIR        ?= build/views
VIEWS_CORNERS     = SS FF
VIEWS_MODES       = func shift

ORFS_VIEWS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(VIEWS_VARIANT) \
	NUM_CORES=2 \
	DONT_USE_CELLS="$(DONT_USE)" \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS)) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views views-layout views-liberty views-sdc check-views

views: views-layout views-liberty views-sdc

# Copy the layout and parasitics, and write the abstract and netlist
views-layout:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_ODB:.odb=.gds) $(VIEWS_DIR)/munia_me.gds
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_PARASITICS)/$$corner.spef $(VIEWS_DIR)/munia_me_$$corner.spef || exit 1; \
	done
	$(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views

# Write a timing model of each corner in a session of its own
views-liberty:
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  $(ORFS_VIEWS) run VIEWS_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Write each mode's constraints with the port delays resolved at each corner
views-sdc:
	mkdir -p $(VIEWS_DIR)
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(ORFS_VIEWS) run VIEWS_MODE=$$mode VIEWS_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	      RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	  done; \
	done

# Read the views back against the final database, and fail at the end if any
# part failed
check-views:
	@failed=""; \
	for part in layout $(VIEWS_CORNERS); do \
	  $(ORFS_VIEWS) run VIEWS_CHECK=$$part RUN_SCRIPT=$(CURDIR)/tests/checks/views.tcl \
	    RUN_LOG_NAME_STEM=check_views_$$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: failed:$$failed"; exit 1; fi; \
	echo "views: all parts passed"

# Vt recovery of the closed block, as variant recovery
# RECOVERY_FROM is the closed variant, and RECOVERY_PARASITICS holds the
# extracted parasitics of the sign-off run on it. The func session raises the
# cells, and the shift session lowers again any that a shift path needs.
RECOVERY_FROM        ?= eco
RECOVERY_PARASITICS  ?= $(SIGNOFF_OUT)/parasitics
RECOVERY_RESULTS     = $(FLOW_BUILD)/results/asap7/munia_me/recovery
RECOVERY_REPORTS     = $(FLOW_BUILD)/reports/asap7/munia_me/recovery
RECOVERY_SIGNOFF_OUT ?= build/signoff/recovery

ORFS_RECOVERY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=recovery \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	RECOVERY_PARASITICS=$(abspath $(RECOVERY_PARASITICS)) \
	RUN_SCRIPT=$(CURDIR)/eco/recovery.tcl

.PHONY: recovery recovery-signoff

recovery:
	mkdir -p $(RECOVERY_RESULTS) $(RECOVERY_REPORTS)
	cp $(FLOW_BUILD)/results/asap7/munia_me/$(RECOVERY_FROM)/6_final.odb \
	  $(FLOW_BUILD)/results/asap7/munia_me/$(RECOVERY_FROM)/6_final.sdc \
	  $(FLOW_BUILD)/results/asap7/munia_me/$(RECOVERY_FROM)/1_2_yosys.v $(RECOVERY_RESULTS)/
	cp $(FLOW_BUILD)/reports/asap7/munia_me/$(RECOVERY_FROM)/scan_chains.txt $(RECOVERY_REPORTS)/
	$(ORFS_RECOVERY) run RECOVERY_MODE=func RUN_LOG_NAME_STEM=recovery_func
	$(ORFS_RECOVERY) run RECOVERY_MODE=shift RUN_LOG_NAME_STEM=recovery_shift
	$(ORFS_RECOVERY) do-6_report do-gds

# Sign off the recovered block, then hold it to the Vt mix after recovery
recovery-signoff:
	@status=0; \
	signoff run signoff/munia_me_recovery.toml -j 8 -D results=$(RECOVERY_RESULTS) \
	  -D closed=$(FLOW_BUILD)/results/asap7/munia_me/$(RECOVERY_FROM) $(SIGNOFF_FLAGS) \
	  --out $(RECOVERY_SIGNOFF_OUT) || status=1; \
	VT_MIX_AFTER_RECOVERY=1 VT_MIX_INPUT=$(RECOVERY_RESULTS)/6_final.odb \
	  openroad -exit -no_splash -threads 3 tests/checks/vt_mix.tcl || status=1; \
	exit $$status

# Metal-only fix of the recovered block with spare cells, as variant metal
# METAL_ECO_PATCH is the fix in eco/, METAL_ECO_FROM the variant that it
# starts from and METAL_ECO_PARASITICS the extracted parasitics of the
# sign-off run on that variant. RTL and testbench patches of the same name
# (eco/NAME*.patch) are applied to a copy by metal-eco-rtl.
METAL_ECO_PATCH      ?= eco/rehearsal.tcl
METAL_ECO_FROM       ?= recovery
METAL_ECO_PARASITICS ?= $(RECOVERY_SIGNOFF_OUT)/parasitics
METAL_ECO_RESULTS     = $(FLOW_BUILD)/results/asap7/munia_me/metal
METAL_ECO_REPORTS     = $(FLOW_BUILD)/reports/asap7/munia_me/metal
METAL_SIGNOFF_OUT    ?= build/signoff/metal
METAL_RTL_PATCHES    ?= $(wildcard $(basename $(METAL_ECO_PATCH))*.patch)
METAL_RTL_COPY        = $(FLOW_BUILD)/metal_rtl
METAL_RTL_RESULTS     = $(FLOW_BUILD)/results/asap7/munia_me/metal_rtl
METAL_SYNTH          ?= $(if $(METAL_RTL_PATCHES),$(METAL_RTL_RESULTS),$(METAL_ECO_RESULTS))/1_2_yosys.v

ORFS_METAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=metal \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	METAL_ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) \
	METAL_ECO_PARASITICS=$(abspath $(METAL_ECO_PARASITICS))

.PHONY: metal-eco metal-eco-rtl metal-eco-signoff

metal-eco:
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	cp $(FLOW_BUILD)/results/asap7/munia_me/$(METAL_ECO_FROM)/6_final.odb \
	  $(FLOW_BUILD)/results/asap7/munia_me/$(METAL_ECO_FROM)/6_final.sdc \
	  $(FLOW_BUILD)/results/asap7/munia_me/$(METAL_ECO_FROM)/1_2_yosys.v $(METAL_ECO_RESULTS)/
	cp $(FLOW_BUILD)/reports/asap7/munia_me/$(METAL_ECO_FROM)/scan_chains.txt $(METAL_ECO_REPORTS)/
	rm -f $(METAL_ECO_REPORTS)/metal_eco_blocked_cells.txt
	for attempt in 1 2 3; do \
	  blocked=$$(cat $(METAL_ECO_REPORTS)/metal_eco_blocked_cells.txt 2>/dev/null | wc -l); \
	  $(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco_$$attempt && break; \
	  [ $$attempt -lt 3 ] && [ $$(cat $(METAL_ECO_REPORTS)/metal_eco_blocked_cells.txt 2>/dev/null | wc -l) -gt $$blocked ] || exit 1; \
	  echo "metal-eco: attempt $$attempt stopped on a pin without access point, starting again"; \
	done
	$(ORFS_METAL) do-6_report do-gds

# Apply the fix's RTL and testbench patches to a copy and synthesize it
metal-eco-rtl:
	@if [ -z "$(METAL_RTL_PATCHES)" ]; then echo "metal-eco-rtl: no patch $(basename $(METAL_ECO_PATCH))*.patch"; exit 1; fi
	rm -rf $(METAL_RTL_COPY) $(METAL_RTL_RESULTS)
	mkdir -p $(METAL_RTL_COPY)
	cp -r rtl tb design.json $(METAL_RTL_COPY)/
	for patch in $(METAL_RTL_PATCHES); do \
	  echo "metal-eco-rtl: applying $$patch"; \
	  patch -p1 --forward --batch -d $(METAL_RTL_COPY) < $$patch || exit 1; \
	done
	sources=$$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" \
	  $(abspath $(METAL_RTL_COPY))) && \
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(FLOW_BUILD)) \
	  FLOW_VARIANT=metal_rtl \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  VERILOG_FILES="$$sources" \
	  $(abspath $(METAL_RTL_RESULTS))/1_2_yosys.v

# Sign off the fixed block against the database that it started from
metal-eco-signoff:
	signoff run signoff/munia_me_metal.toml -j 8 -D results=$(METAL_ECO_RESULTS) \
	  -D start=$(FLOW_BUILD)/results/asap7/munia_me/$(METAL_ECO_FROM) \
	  -D synth=$(METAL_SYNTH) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT)

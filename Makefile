# SETTINGS
NUM_CORES ?= 8
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_ARGS ?=

BUILD_DIR := $(abspath $(BUILD))
WORK      := $(BUILD_DIR)/flow
VIEWS     := $(BUILD_DIR)/sram_views
STAMPS    := $(BUILD_DIR)/stamps
RESULTS   := $(WORK)/results/sky130hd/atyrau_demod/base
CONFIG    := $(CURDIR)/flow/config.mk
TOML      := signoff/atyrau_demod.toml
FILL_LAYERS := $(BUILD_DIR)/klayout/sky130hd_fill.lyt

ORFS = $(MAKE) --no-print-directory -C $(WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) SRAM_VIEWS=$(VIEWS) NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)

.PHONY: views synth floorplan globalplace place cts globalroute route final eco handoff handoff-views hold-document integration-tables signoff
.PHONY: ci ci-flow check-floorplan test-floorplan-check early own-checks test-own-checks picture clean

# STAGE RUNNER
# A stage runs again only when the hash of its inputs changes: the settings in
# flow/config.mk up to the end of its own section, the files that section
# names, its extra files, FLOW_ARGS and the stamp of the stage before it.
# $(1) stage, $(2) config section, $(3) extra files, $(4) stage before,
# $(5) result that must exist, $(6) ORFS targets
define run_stage
	@mkdir -p $(STAMPS) $(WORK)
	@section=$$(awk -v header='# $(2)' 'done && /^# [A-Z][A-Z ]*$$/ {exit} $$0 == header {done = 1} {print}' $(CONFIG)); \
	named=$$(printf '%s\n' "$$section" | sed -n '/^# $(2)$$/,$$p' | grep -o '$$(FLOW_DIR)/[A-Za-z0-9_./-]*' | sed 's|^$$(FLOW_DIR)|flow|' | sort -u); \
	hash=$$( { printf '%s\n' "$$section" '$(FLOW_ARGS)'; \
	  sha256sum $$named $(3) /dev/null; \
	  cat $(if $(4),$(STAMPS)/$(4),/dev/null); } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(RESULTS)/$(5) ]; then \
	  echo "$(1): inputs unchanged, kept $(5)"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running $(6)"; \
	  start=$$(date +%s); \
	  $(ORFS) $(6) && echo "$$hash" > $(STAMPS)/$(1) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s, $(RESULTS)/$(5)"; \
	fi; \
	[ -f $(STAMPS)/$(1) ]
endef

# SRAM VIEWS
views:
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum flow/sram_views.py | cut -c1-64); \
	if [ "$$(cat $(STAMPS)/views 2>/dev/null)" != "$$hash" ] || [ ! -d $(VIEWS) ]; then \
	  python3 flow/sram_views.py $(VIEWS) && echo "$$hash" > $(STAMPS)/views; \
	fi

# FLOW STAGES
synth: views
	$(call run_stage,synth,SYNTHESIS,$(wildcard rtl/*.sv) $(wildcard constraints/*.sdc),views,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,FLOORPLAN,,synth,2_floorplan.odb,do-floorplan)

globalplace: floorplan
	$(call run_stage,globalplace,PLACEMENT,,floorplan,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: globalplace
	$(call run_stage,place,PLACEMENT,,globalplace,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,CLOCK TREE,,place,4_cts.odb,do-cts)

globalroute: cts
	$(call run_stage,globalroute,ROUTING,,cts,5_1_grt.odb,do-5_1_grt)

route: globalroute
	$(call run_stage,route,ROUTING,,globalroute,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route $(FILL_LAYERS)
	$(call run_stage,final,FINISHING,,route,6_final.gds,do-finish do-gds KLAYOUT_TECH_FILE=$(FILL_LAYERS))

# The kit's layer map has no fill layers, so the stock stream puts density
# fill on layers that no deck reads. The copy maps metN.FILL to the kit's fill
# datatype.
$(FILL_LAYERS): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(@D)
	sed "s|'met5.short : 72/15'|&;'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'|" $< > $@
	grep -q "met5.FILL : 59/28" $@

# ECO
# The ECO runs on the routed database as a script of its own and writes the
# database and GDS that the hand-off and sign-off read.
ECO_GDS_INPUTS = $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) \
  $(patsubst %.lef,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds,$(notdir $(wildcard $(VIEWS)/*.lef)))
ECO_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(WORK)/reports/sky130hd/atyrau_demod/base \
  SRAM_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME)

eco: final
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum flow/eco.sh flow/eco.tcl flow/clock_taps.tcl flow/extract.tcl flow/extract_session.tcl flow/hooks/clock_figures.tcl; cat $(STAMPS)/final; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/eco ] && [ "$$(cat $(STAMPS)/eco)" = "$$hash" ] && [ -f $(RESULTS)/7_eco.gds ]; then \
	  echo "eco: inputs unchanged, kept 7_eco.gds"; \
	else \
	  rm -f $(STAMPS)/eco; start=$$(date +%s); \
	  env $(ECO_ENV) flow/eco.sh $(NUM_CORES) $(WORK)/logs/sky130hd/atyrau_demod/base/7_eco.log && \
	  klayout -zz -rd design_name=atyrau_demod -rd in_def=$(RESULTS)/7_eco.def \
	    -rd in_files="$(ECO_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(RESULTS)/7_eco.gds \
	    -rd tech_file=$(WORK)/objects/sky130hd/atyrau_demod/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  echo "$$hash" > $(STAMPS)/eco && echo "eco: done in $$(( $$(date +%s) - start )) s" || \
	  tail -20 $(WORK)/logs/sky130hd/atyrau_demod/base/7_eco.log; \
	fi; \
	[ -f $(STAMPS)/eco ]

# HAND-OFF VIEWS
# The views are built from the ECO's database, one openroad session for each
# corner and mode, the three corners side by side on one thread each. They are
# built again when a script, the constraints, the SRAM views or the database
# change, and every view must read back before the stamp is written.
# HANDOFF_FROM=DIR builds them from another run's 7_eco.odb and 7_eco.gds.
HANDOFF         := $(BUILD_DIR)/handoff
HANDOFF_FROM    ?= $(RESULTS)
HANDOFF_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SCRIPTS  = flow/handoff.tcl flow/port_slack.tcl flow/extract.tcl constraints/func.sdc constraints/shift.sdc scripts/handoff_readback.py
HANDOFF_ENV      = RESULTS_DIR=$(HANDOFF_FROM) HANDOFF=$(HANDOFF) SRAM_VIEWS=$(VIEWS)

handoff: eco
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(HANDOFF_SCRIPTS) $(VIEWS)/*.lib $(VIEWS)/*.lef; \
	  sha256sum $(HANDOFF_FROM)/7_eco.odb $(HANDOFF_FROM)/7_eco.gds; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/handoff ] && [ "$$(cat $(STAMPS)/handoff)" = "$$hash" ] && [ -f $(HANDOFF)/check/readback.txt ]; then \
	  echo "handoff: inputs unchanged, kept $(HANDOFF)"; \
	else \
	  rm -rf $(HANDOFF) $(STAMPS)/handoff; mkdir -p $(HANDOFF); start=$$(date +%s); \
	  cp $(HANDOFF_FROM)/7_eco.gds $(HANDOFF)/atyrau_demod.gds; \
	  pids=""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    ( for mode in func shift; do \
	        env $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	          openroad -exit -no_splash -threads 1 flow/handoff.tcl > $(HANDOFF)/$$mode.$$corner.log 2>&1 || \
	          { echo "handoff: $$mode at $$corner failed, see $(HANDOFF)/$$mode.$$corner.log"; exit 1; }; \
	      done ) & pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  echo "handoff: views written in $$(( $$(date +%s) - start )) s"; \
	  [ $$status = 0 ] && python3 scripts/handoff_readback.py --views $(HANDOFF) --sram-views $(VIEWS) \
	    > $(HANDOFF)/check/readback.log 2>&1; \
	  grep '^readback:' $(HANDOFF)/check/readback.log; \
	  [ -f $(HANDOFF)/check/readback.txt ] && echo "$$hash" > $(STAMPS)/handoff; \
	  echo "handoff: done in $$(( $$(date +%s) - start )) s"; \
	fi; \
	[ -f $(STAMPS)/handoff ]

# HOLD DOCUMENT
# The hold report by domain pair and corner, from the own hold script on the
# hand-off parasitics and sign-off's figures for the same database. RUN names
# the run in the document.
RUN ?=

hold-document: handoff
	@[ -n "$(RUN)" ] || { echo "hold-document: name the run that built the database, RUN=Rnn"; exit 1; }
	python3 scripts/hold_document.py --odb $(HANDOFF_FROM)/7_eco.odb --sram-views $(VIEWS) \
	  --spef '$(HANDOFF)/atyrau_demod_{corner}.spef' --signoff-report $(SIGNOFF_OUT)/report.json \
	  --run $(RUN) --work $(HANDOFF)/check/hold --out doc/generated/hold_report.rst

# The pin, supply-pin and clock-insertion tables of doc/integration.rst, which
# are committed with the run named by RUN.
integration-tables: handoff
	@[ -n "$(RUN)" ] || { echo "integration-tables: name the run that built the database, RUN=Rnn"; exit 1; }
	openroad -python -exit scripts/integration_tables.py --odb $(HANDOFF_FROM)/7_eco.odb \
	  --figures $(HANDOFF)/check --run $(RUN) --out-dir doc/generated

# SIGN-OFF
# The signoff command judges the ECO's database and GDS; the project's own checks follow,
# and the target fails if either does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco
	signoff run $(TOML) $(SIGNOFF_ARGS); status=$$?; $(MAKE) own-checks || status=1; exit $$status

# OWN CHECKS
SIGNOFF_OUT := $(BUILD_DIR)/signoff/atyrau_demod
OWN         := $(BUILD_DIR)/own
OWN_TIMING   = ODB=$(SIGNOFF_OUT)/layout/final.odb SRAM_VIEWS=$(VIEWS) SPEF_DIR=$(SIGNOFF_OUT)/parasitics FLOW_HOME=$(FLOW_HOME)

own-checks:
	@status=0; \
	python3 scripts/scan_shift.py --netlist $(SIGNOFF_OUT)/layout/final.v --chains $(RESULTS)/scan_chains.txt --build $(OWN)/scan_shift || status=1; \
	python3 scripts/xprop_sim.py --build $(OWN)/xprop || status=1; \
	$(OWN_TIMING) OUTPUT=$(OWN)/hold openroad -exit -no_splash scripts/hold_report.tcl || status=1; \
	$(OWN_TIMING) OUTPUT=$(OWN)/clock openroad -exit -no_splash scripts/clock_report.tcl || status=1; \
	ODB=$(SIGNOFF_OUT)/layout/final.odb SRAM_VIEWS=$(VIEWS) SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  openroad -exit -no_splash scripts/sram_pin_slew.tcl || status=1; \
	openroad -python -exit scripts/utilization.py $(RESULTS)/2_floorplan.odb $(RESULTS)/6_final.odb || status=1; \
	exit $$status

test-own-checks:
	python3 tests/own/run.py --odb $(SIGNOFF_OUT)/layout/final.odb --floorplan-odb $(RESULTS)/2_floorplan.odb \
	  --chains $(RESULTS)/scan_chains.txt --netlist $(SIGNOFF_OUT)/layout/final.v --sram-views $(VIEWS) --build $(OWN)/faults

early: globalplace
	signoff run $(TOML) --early $(RESULTS)/3_3_place_gp.odb

# LAYOUT PICTURE
# Drawn from the ECO's database, or the flow's when the ECO has not run.
# PICTURE_ODB names another stage's database, and PICTURE_CAPTION adds the
# run to the caption.
PICTURE         := $(BUILD_DIR)/picture
PICTURE_ODB     ?= $(firstword $(wildcard $(RESULTS)/7_eco.odb $(RESULTS)/6_final.odb))
PICTURE_CAPTION ?=

picture:
	@[ -n "$(PICTURE_ODB)" ] || { echo "picture: neither 7_eco.odb nor 6_final.odb in $(RESULTS)"; exit 1; }
	@mkdir -p $(PICTURE)
	openroad -python -exit scripts/layout_dump.py $(PICTURE_ODB) $(PICTURE)/layout.json
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py -rd shapes=$(PICTURE)/layout.json \
	  -rd png=$(PICTURE)/layout.png -rd small=$(PICTURE)/layout-small.png -rd caption="$(PICTURE_CAPTION)"

# CONTINUOUS INTEGRATION
ci-flow: globalplace

check-floorplan: globalplace
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(CONFIG)

test-floorplan-check: globalplace
	openroad -python -exit tests/floorplan/test_check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(CONFIG) $(BUILD_DIR)/floorplan_faults

ci:
	scripts/ci.sh

clean:
	rm -rf $(WORK) $(STAMPS) $(VIEWS)
